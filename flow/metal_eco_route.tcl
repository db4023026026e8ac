# Change in metal only: the router on the new nets and branches
# Every other net, and the kept wiring of the changed nets, comes in as special wiring, which the
# router neither moves nor rips up.

source flow/load.tcl
set ::clock_tree_built 1
load_design $build/metal_eco/scratch.def slow
source $::env(ECO_MAP)

# Route the new nets on the layers below the corridor's crossing layer
# A changed net that keeps wiring above them takes no layer range, since the router would move
# that wiring to meet it; the check of the masks after the splice sees where its branches went.
set routed_nets {}
foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [llength [$net getITerms]] > 1} {
        lappend routed_nets [$net getName]
    }
}
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_net_routing -layers [join $eco_route_layers -] [get_nets $routed_nets]
report_figure metal_eco "[llength $routed_nets] new nets to route on [join $eco_route_layers -]"
global_route -congestion_report_file $build/reports/metal_eco.congestion.rpt
write_guides $build/metal_eco/routed.guide
detailed_route -output_drc $build/reports/metal_eco.drc.rpt -verbose 1
write_def $build/metal_eco/routed.def
