# Global route

source flow/load.tcl
set ::clock_tree_built 1
load_design $build/cts.odb $timing_corners
set_wire_rc -clock -layer $clock_wire_layer

# Route on M2 to M7
set_global_routing_layer_adjustment [join $signal_layers -] $route_adjustment
global_route -congestion_report_file $build/reports/global_route.congestion.rpt

# Repair on the routes and route the changes again
estimate_parasitics -global_routing
report_timing_summary global_route_first
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/global_route.congestion.rpt
check_placement -verbose
check_supplies

# Report the routes and the timing
estimate_parasitics -global_routing
report_wire_length -summary -global_route
report_tree global_route
report_port_skew global_route
report_timing_summary global_route
report_growing_paths global_route

# Stop short of detailed routing while setup is far from met
# The router stops on overflow by itself, since no call allows congestion.
with_output_to_variable text {report_worst_slack -max -digits 1}
regexp {worst slack max (\S+)} $text -> worst_slack
if {$worst_slack < -$route_setup_reach * [get_property [get_clocks core_clk] period]} {
    stop_flow "setup misses by $worst_slack ps at global route, too far for detailed routing"
}

report_stage global_route
save_stage global_route
