# Power grid

source flow/load.tcl
load_design $build/taps.def

# Core grid
# Rails on M1 and M2 reach vertical straps on M5, and the M8/M9 mesh carries the
# supply from the bumps. M6 and M7 take no straps. M6 is the west-to-east signal
# layer over the banks, and a strap on M7 could join the M5 straps below it only
# through continuous M6 metal, which would wall off every M6 track it crosses.
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins M9 -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M8 -width $mesh_width -pitch $mesh_pitch -offset $mesh_offset
add_pdn_stripe -grid core -layer M9 -width $mesh_width -pitch $mesh_pitch -offset $mesh_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
# Short stacks keep the M6 and M7 landing pads to a few tracks. V6 cuts need
# 45 nm spacing, which the default array misses.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078 -max_rows $stack_rows
# V8 cuts in the default array break the deck's wire rules.
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAM grid
# The M5 straps cross the banks' M4 supply rails.
define_pdn_grid -name banks -macro -cells [join $macro_names |] -halo $macro_row_halo -voltage_domains CORE
add_pdn_connect -grid banks -layers {M4 M5}

pdngen
check_supplies -floorplanning

report_stage grid
save_stage grid
