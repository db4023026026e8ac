# Timing ECO on the routed layout

source flow/load.tcl
set ::clock_tree_built 1
load_design $build/detail_route.odb $timing_corners
set_wire_rc -clock -layer $clock_wire_layer

# Time the extracted layout
time_extracted $build/eco_before.spef
report_timing_summary eco_before

# Repair what still fails and route the changes
# Fillers come out first, so that new and resized cells find room, and go back in after.
remove_fillers
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $eco_hold_margin
detailed_placement
global_route -end_incremental
detailed_route -output_drc $build/reports/eco.drc.rpt -verbose 1
filler_placement $fill_cells
global_connect
check_placement -verbose
check_antennas -report_file $build/reports/eco.antenna.rpt
check_supplies

# Report the extracted timing
time_extracted $build/eco.spef
report_tree eco
report_port_skew eco
report_timing_summary eco

report_stage eco
save_stage eco
