# Stage setup margins under other constraints

# load_design reads the constraints that FLOW_SDC names, so it is pointed at those to be timed.
set stage $::env(MARGIN_STAGE)
set sdc $::env(MARGIN_SDC)
set out $::env(MARGIN_OUT)
set label [file rootname [file tail $sdc]]
set ::env(FLOW_SDC) $sdc
source flow/load.tcl
file mkdir $out
puts "stage_margins: timing $build/$stage.odb under $sdc"

proc fail {message} {
    puts "stage_margins: FAIL, $message"
    exit 1
}

proc require {path} {
    if {![file exists $path]} {
        fail "missing $path"
    }
}
require $build/$stage.odb

# Rebuild the clocks and wires of the stage's closing report
switch $stage {
    detail_place {
        load_design $build/detail_place.odb
        estimate_parasitics -placement
    }
    cts {
        # Read the constraints again behind the tree, as the stage did, so that the port budgets
        # take their reference register from the built tree.
        load_design $build/cts.odb $timing_corners
        set_wire_rc -clock -layer $clock_wire_layer
        estimate_parasitics -placement
        set ::clock_tree_built 1
        read_constraints $sdc
        set_propagated_clock [all_clocks]
        estimate_parasitics -placement
    }
    global_route {
        # Read the estimate of the replayed stage, one file per corner.
        set ::clock_tree_built 1
        load_design $build/global_route.odb $timing_corners
        set_wire_rc -clock -layer $clock_wire_layer
        foreach corner $timing_corners {
            set spef [string map [list CORNER $corner] $::env(MARGIN_ESTIMATE)]
            require $spef
            read_spef -corner $corner $spef
        }
    }
    eco {
        set ::clock_tree_built 1
        load_design $build/eco.odb $timing_corners
        set_wire_rc -clock -layer $clock_wire_layer
        require $build/eco.spef
        read_spef $build/eco.spef
    }
    default {
        fail "no stage $stage"
    }
}

# Read the worst slack, TNS and hold
proc figure {command pattern} {
    with_output_to_variable text {{*}$command -digits 3}
    if {![regexp "$pattern (\\S+)" $text -> value] || ![string is double -strict $value]} {
        fail "no figure from $command: [string trim $text]"
    }
    return $value
}
set setup [figure {report_worst_slack -max} {worst slack max}]
set total [figure {report_tns -max} {tns max}]
set hold [figure {report_worst_slack -min} {worst slack min}]

# Find the worst setup path
set paths [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack]
if {![llength $paths]} {
    fail "no setup path"
}
set worst [lindex $paths 0]
set start [get_full_name [get_property $worst startpoint]]
set end [get_full_name [get_property $worst endpoint]]
report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {slew cap fanout} > $out/$stage.$label.paths.rpt

# Write the figures
set file [open $out/$stage.$label.txt w]
puts $file "stage $stage"
puts $file "constraints $sdc"
puts $file "setup_wns_ps $setup"
puts $file "setup_tns_ps $total"
puts $file "hold_wns_ps $hold"
puts $file "worst_path $start $end"
close $file
puts [format "stage_margins: %s under %s, setup %.2f ps, TNS %.2f ps, hold %.2f ps, worst path %s to %s" \
    $stage $label $setup $total $hold $start $end]
