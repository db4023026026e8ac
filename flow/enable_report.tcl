# Clock gating checks of the statistics' enables, and the slew on the change's new nets

source flow/load.tcl
set ::clock_tree_built 1
load_design $build/final.odb $timing_corners
set_wire_rc -clock -layer $clock_wire_layer
read_spef -corner slow $build/final.spef
read_spef -corner fast $build/final.spef

# Report the worst setup and hold slack at each enable
foreach gate $::env(ENABLE_GATES) {
    set setup 1e9
    foreach path [find_timing_paths -to $gate/ENA -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 20] {
        set setup [expr {min($setup, [get_property $path slack])}]
    }
    set hold 1e9
    foreach path [find_timing_paths -to $gate/ENA -path_delay min -corner fast -group_path_count 20 -endpoint_path_count 20] {
        set hold [expr {min($hold, [get_property $path slack])}]
    }
    puts [format "enables: %-45s setup %7.1f ps, hold %7.1f ps" $gate $setup $hold]
}

# Report the worst slew at an input on a new net
set nets [get_nets -quiet $::env(NEW_NET_PATTERN)]
set worst 0
set at none
foreach pin [get_pins -quiet -of_objects $nets -filter "direction == input"] {
    set slew [get_property $pin slew_max]
    if {$slew > $worst} {
        set worst $slew
        set at [get_full_name $pin]
    }
}
puts [format "enables: %d new nets, worst slew %.1f ps at %s" [llength $nets] $worst $at]
