# Final checks and views

source flow/load.tcl
set ::clock_tree_built 1
load_design $build/eco.odb $timing_corners

# Check placement, routing and antennas
check_placement -verbose
drt::check_drc -output_file $build/reports/final.drc.rpt
set report [open $build/reports/final.drc.rpt]
set markers [regexp -all {violation type} [read $report]]
close $report
set antennas [check_antennas -report_file $build/reports/final.antenna.rpt]
report_figure final "$markers router markers, $antennas antenna violations"
if {$markers || $antennas} {
    stop_flow "the routed layout is not clean"
}
check_supplies

# Write the views
# The database and the DEF are written ahead of extraction, which drops the router's patches.
save_stage final
write_verilog -remove_cells [concat [list $tap_cell] $fill_cells] $build/final.v
time_extracted $build/final.spef
report_figure final "views written"
report_growing_paths final
