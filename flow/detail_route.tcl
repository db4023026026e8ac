# Filler and detailed route

source flow/load.tcl
set ::clock_tree_built 1
load_design $build/global_route.odb $timing_corners
set_wire_rc -clock -layer $clock_wire_layer

# Fill every row
# Fillers go in ahead of the router, since decap cells placed beside routed wires can break
# spacing rules.
filler_placement $fill_cells
global_connect
check_placement -verbose

# Route
detailed_route -output_drc $build/reports/detail_route.drc.rpt -verbose 1
check_antennas -report_file $build/reports/detail_route.antenna.rpt
check_supplies

# Report the extracted timing
time_extracted $build/detail_route.spef
report_wire_length -summary -detailed_route
report_tree detail_route
report_port_skew detail_route
report_timing_summary detail_route

report_stage detail_route
save_stage detail_route
