# Change in metal only: checks and views of the spliced layout

source flow/load.tcl
set ::clock_tree_built 1
load_design $build/metal_eco/spliced.def $timing_corners
read_guides $build/metal_eco/final.guide
set_wire_rc -clock -layer $clock_wire_layer
source $::env(ECO_MAP)
check_placement -verbose

# Check the routing
drt::check_drc -output_file $build/reports/final.drc.rpt
set report [open $build/reports/final.drc.rpt]
set markers [regexp -all {violation type} [read $report]]
close $report
set antennas [check_antennas -report_file $build/reports/final.antenna.rpt]
report_figure metal_eco "$markers router markers, $antennas antenna violations"
if {$markers || $antennas} {
    stop_flow "the routed layout is not clean"
}
check_supplies

# Write the views and time the extracted layout
save_stage final
write_verilog -remove_cells [concat [list $tap_cell] $fill_cells] $build/final.v
time_extracted $build/final.spef
report_tree metal_eco
report_port_skew metal_eco
report_timing_summary metal_eco
set new_nets {}
foreach item $eco_connections {
    set name [lindex $item 2]
    if {[string match $eco_prefix* $name] && $name ni $new_nets} {
        lappend new_nets $name
    }
}
report_checks -through [get_nets $new_nets] -path_delay max -group_path_count 20 -format full_clock_expanded \
    > $build/reports/metal_eco.new_nets.max.rpt
report_checks -through [get_nets $new_nets] -path_delay min -group_path_count 20 -format full_clock_expanded \
    > $build/reports/metal_eco.new_nets.min.rpt
report_check_types -max_slew -max_capacitance -violators > $build/reports/metal_eco.electrical.rpt
report_stage metal_eco
