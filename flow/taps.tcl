# Tap and end cap cells

source flow/load.tcl
load_design $build/floorplan.def

# Cut rows at the macros and place the taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_row_halo -halo_width_y $macro_row_halo
global_connect

report_stage taps
save_stage taps
