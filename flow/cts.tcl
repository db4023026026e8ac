# Clock tree

source flow/load.tcl
load_design $build/detail_place.odb $timing_corners

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Buffers of a clock's tree that no clock gate stands ahead of
proc ungated_tree_buffers {port} {
    set found {}
    set nets [list [[[ord::get_db_block] findBTerm $port] getNet]]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [regexp {^BUF} [[$inst getMaster] getName]]} {
                set output [[$inst findITerm Y] getNet]
                if {[lsearch -exact [lmap load [$output getITerms] {[[$load getInst] getMaster] isBlock}] 1] < 0} {
                    lappend found $inst
                }
                lappend nets $output
            }
        }
    }
    return $found
}

# Flip-flops that drive a macro's inputs, through buffers at most
proc macro_input_registers {inst clock_pin} {
    set found {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq $clock_pin || [$iterm getNet] eq "NULL"} {
            continue
        }
        set net [$iterm getNet]
        while {1} {
            set driver ""
            foreach other [$net getITerms] {
                if {[$other isOutputSignal]} {
                    set driver [$other getInst]
                }
            }
            if {$driver eq ""} {
                break
            }
            if {[$driver findITerm CLK] ne "NULL"} {
                lappend found $driver
                break
            }
            if {![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} {
                break
            }
            set net [[$driver findITerm A] getNet]
        }
    }
    return [lsort -unique $found]
}

# Price clock wires on M5
# The kit's clock estimate is a thin lower layer, which overstates the tree's wire delay.
set_wire_rc -clock -layer $clock_wire_layer

# Take the SRAM clock pins off the tree
# The tree builder would give the macros a tree of their own, clocked far from their bank
# registers. They join the register tree once it is built.
set sram_clocks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set pin [$inst findITerm $macro_clock_pin]
        lappend sram_clocks $inst [$pin getNet]
        $pin disconnect
    }
}
puts "cts: [expr {[llength $sram_clocks] / 2}] SRAM clock pins taken off the tree"

# Build the trees
estimate_parasitics -placement
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -sink_clustering_size $clock_cluster_size -apply_ndr none {*}$tree_options

# Hang each SRAM on the tree ahead of its bank registers
# A buffer at the macro's clock pin takes its 25 fF off the tree net. Of the ungated tree
# buffers nearest the arrival aimed at, the one that gives the closest arrival at the pin
# is kept.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
foreach {inst net} $sram_clocks {
    set name [$inst getName]
    set registers [macro_input_registers $inst $macro_clock_pin]
    if {![llength $registers]} {
        stop_flow "no bank register drives $name"
    }
    set clock [[lindex [$net getBTerms] 0] getName]
    set total 0.0
    foreach register $registers {
        set total [expr {$total + [clock_arrival [get_pins [$register getName]/CLK] $slow_corner]}]
    }
    set register_arrival [expr {$total / [llength $registers]}]
    set target [expr {$register_arrival - $macro_clock_advance}]

    # Rank the tree buffers by their arrival and distance
    lassign [[$inst findITerm $macro_clock_pin] getAvgXY] -> pin_x pin_y
    set ranked {}
    foreach buffer [ungated_tree_buffers $clock] {
        lassign [$buffer getLocation] x y
        set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
        set output [get_pins [$buffer getName]/Y]
        set guess [expr {[clock_arrival $output $slow_corner] + $macro_clock_buffer_delay}]
        lappend ranked [list [expr {abs($guess - $target) + $distance * $macro_clock_ps_per_um}] $buffer]
    }

    # Try the best few through a buffer at the pin
    # The new names take no brackets, which the extractor's SPEF would not escape.
    set label [string trim [regsub -all {[^A-Za-z0-9]+} $name _] _]
    set first [lindex [lsort -real -index 0 $ranked] 0 1]
    [$inst findITerm $macro_clock_pin] connect [[$first findITerm Y] getNet]
    set driver [insert_buffer -buffer_cell $macro_clock_buffer -load_pins [list $name/$macro_clock_pin] \
        -location [list [expr {$pin_x / double($dbu)}] [expr {$pin_y / double($dbu)}]] \
        -buffer_name ${label}_clock -net_name ${label}_clock]
    set driver [$block findInst [get_full_name $driver]]
    set best {}
    foreach entry [lrange [lsort -real -index 0 $ranked] 0 [expr {$macro_clock_tries - 1}]] {
        set buffer [lindex $entry 1]
        [$driver findITerm A] disconnect
        [$driver findITerm A] connect [[$buffer findITerm Y] getNet]
        estimate_parasitics -placement
        set pin [get_pins $name/$macro_clock_pin]
        set arrival [clock_arrival $pin $slow_corner]
        if {[get_property $pin slew_max] <= $clock_max_slew
            && ($best eq "" || abs($arrival - $target) < abs([lindex $best 0] - $target))} {
            set best [list $arrival $buffer]
        }
    }
    if {$best eq ""} {
        stop_flow "no tree buffer clocks $name within the slew limit"
    }
    lassign $best arrival buffer
    [$driver findITerm A] disconnect
    [$driver findITerm A] connect [[$buffer findITerm Y] getNet]
    set_dont_touch [get_cells [$driver getName]]
    puts [format "cts: %s clocked at %.1f ps, %.1f ps ahead of its %d bank registers, from %s" \
        $name $arrival [expr {$register_arrival - $arrival}] [llength $registers] [$buffer getName]]
}
estimate_parasitics -placement

# Take the port budgets from the built tree
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_tree cts_tree

# Repair setup, then hold with room at the SRAM pins
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
check_supplies

# Report the tree and the timing
estimate_parasitics -placement
report_tree cts
report_port_skew cts
report_timing_summary cts

report_stage cts
save_stage cts
