# Functional ECO on the released routed database

source flow/load.tcl
set ::clock_tree_built 1
set released $::env(RELEASED_DIR)
load_design $released/final.odb $timing_corners
set_wire_rc -clock -layer $clock_wire_layer
source $::env(ECO_PATCH)
set prefix $::env(ECO_PREFIX)
file mkdir $build/reports

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
foreach pair $scan_pairs {
    lassign $pair plain scan
    set scan_master($plain) $scan
}

# Clear the dont-touch marks that an earlier ECO left in the start
# Each ECO marks the cells and nets that it must leave alone, and the marks stay in its database.
foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
}
foreach net [$block getNets] {
    $net setDoNotTouch 0
}

# Stop on a new name that the start already holds
# A net created by a name that exists would join that net unseen until equivalence.
set new_names {}
foreach cell $eco_cells {
    lappend new_names [lindex $cell 0]
}
set leaf_names [lmap leaf $eco_leaves {lindex $leaf 0}]
set new_nets {}
foreach item [concat $eco_pins $eco_reconnect] {
    set net [lindex $item 2]
    if {$net ni $leaf_names && $net ni $new_nets} {
        lappend new_nets $net
    }
}
set collisions 0
foreach name $new_names {
    if {[$block findInst $name] ne "NULL"} {
        puts "eco: FAIL, new cell $name already exists in the start"
        incr collisions
    }
}
foreach name $new_nets {
    if {[$block findNet $name] ne "NULL"} {
        puts "eco: FAIL, new net $name already exists in the start"
        incr collisions
    }
}
foreach name [concat $new_names $new_nets] {
    if {![string match $prefix* $name]} {
        puts "eco: FAIL, new name $name lacks the prefix $prefix"
        incr collisions
    }
}
if {$collisions} {
    stop_flow "$collisions new names collide with the start or lack the prefix"
}
puts "eco: [llength $new_names] new cells and [llength $new_nets] new nets, none in the start"

# Time the released layout on its own extraction
read_spef $released/final.spef
report_timing_summary function_eco_before
report_checks -from [get_cells u_alloc.occupancy*] -to [get_cells u_alloc.ready_q*] -format full_clock_expanded \
    > $build/reports/function_eco_before.occupancy.rpt
report_checks -path_delay max -format full_clock_expanded > $build/reports/function_eco_before.worst.rpt
set edited_registers [concat {*}[lmap pattern [split [expr {[info exists ::env(ECO_EDITED)] ? $::env(ECO_EDITED) : ""}]] {
    get_cells $pattern
}]]
if {[llength $edited_registers]} {
    report_checks -to $edited_registers -format full_clock_expanded > $build/reports/function_eco_before.edited.rpt
}

# Note what the release holds
set released_insts {}
foreach inst [$block getInsts] {
    dict set released_insts [$inst getName] [$inst getPlacementStatus]
}

proc sequential {inst} {
    regexp {^(DFF|SDF|DLL|DHL|ICG|ASYNC|fakeram)} [[$inst getMaster] getName]
}

proc find_released {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        stop_flow "the released layout has no instance $name"
    }
    return $inst
}

proc location {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Centre of the released registers that the patch touches
set anchors {}
foreach leaf $eco_leaves {
    lassign $leaf net kind owner pin
    if {$kind eq "pin"} {
        lappend anchors [location [find_released $owner]]
    }
}
foreach item $eco_reconnect {
    lappend anchors [location [find_released [lindex $item 0]]]
}
set centre [list [expr {round([tcl::mathop::+ {*}[lmap a $anchors {lindex $a 0}]] / double([llength $anchors]))}] \
    [expr {round([tcl::mathop::+ {*}[lmap a $anchors {lindex $a 1}]] / double([llength $anchors]))}]]
puts "eco: patch centre at [expr {[lindex $centre 0] / double($dbu)}] [expr {[lindex $centre 1] / double($dbu)}] um"

# Sinks that a port reaches through buffers and inverter pairs, at its own polarity
proc port_sinks {port} {
    set bterm [[ord::get_db_block] findBTerm $port]
    if {$bterm eq "NULL"} {
        stop_flow "no port $port"
    }
    set sinks {}
    set pending [list [list [$bterm getNet] 0]]
    while {[llength $pending]} {
        set pending [lassign $pending item]
        lassign $item net inverted
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(BUF|HB|INV)} $master]} {
                set flip [expr {[string match INV* $master] ? !$inverted : $inverted}]
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend pending [list [$output getNet] $flip]
                    }
                }
            } elseif {!$inverted} {
                lappend sinks $iterm
            }
        }
    }
    return $sinks
}

# Net of the released sink nearest the patch, filtered by a pin name and a test
proc nearest_sink_net {port pin {test {}}} {
    global centre
    set best ""
    set best_distance 0
    foreach iterm [port_sinks $port] {
        if {[[$iterm getMTerm] getName] ne $pin} {
            continue
        }
        if {$test ne "" && ![{*}$test $iterm]} {
            continue
        }
        set here [distance [location [$iterm getInst]] $centre]
        if {$best eq "" || $here < $best_distance} {
            set best $iterm
            set best_distance $here
        }
    }
    if {$best eq ""} {
        stop_flow "no released $pin pin on $port near the patch"
    }
    return [$best getNet]
}

# Clock pins of flip-flops on the port's tree, behind its buffers and ahead of any clock gate
proc clock_leaf_pins {port} {
    set bterm [[ord::get_db_block] findBTerm $port]
    set pins {}
    set pending [list [$bterm getNet]]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(BUF|CKINV|INV)} $master]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend pending [$output getNet]
                    }
                }
            } elseif {[regexp {^(DFF|SDF)} $master] && [[$iterm getMTerm] getName] eq "CLK"} {
                lappend pins $iterm
            }
        }
    }
    if {![llength $pins]} {
        stop_flow "no flip-flop on a leaf of $port"
    }
    return $pins
}

# Leaf net of the nearest such flip-flop
# A leaf takes at most a few new clock pins, so that its slew and the skew hold.
set clock_leaf_share 4
set clock_leaf_added [dict create]
proc clock_leaf_net {pins here} {
    global clock_leaf_share clock_leaf_added
    set best ""
    set best_distance 0
    foreach iterm $pins {
        set net [$iterm getNet]
        if {[dict exists $clock_leaf_added $net] && [dict get $clock_leaf_added $net] >= $clock_leaf_share} {
            continue
        }
        set distance [distance [location [$iterm getInst]] $here]
        if {$best eq "" || $distance < $best_distance} {
            set best $iterm
            set best_distance $distance
        }
    }
    return [$best getNet]
}

# Resolve the nets that the cones read from the release
set leaf_net [dict create]
foreach leaf $eco_leaves {
    lassign $leaf net kind owner pin
    switch $kind {
        pin {
            set iterm [[find_released $owner] findITerm $pin]
            if {$iterm eq "NULL"} {
                stop_flow "$owner has no pin $pin"
            }
            if {[$iterm getNet] eq "NULL"} {
                $iterm connect [odb::dbNet_create $block "${owner}_$pin"]
            }
            dict set leaf_net $net [$iterm getNet]
        }
        port {
            dict set leaf_net $net [nearest_sink_net $owner [expr {$owner eq $scan_enable_port ? "SE" : "A"}]]
        }
        clock {
            set clock_pins($net) [clock_leaf_pins $owner]
            dict set leaf_net $net [clock_leaf_net $clock_pins($net) $centre]
        }
        default {
            stop_flow "unknown leaf kind $kind"
        }
    }
}
set touched_nets [lsort -unique [dict values $leaf_net]]
puts "eco: [dict size $leaf_net] nets read from the release"

# Make room and open incremental routing
remove_fillers
global_route -start_incremental

# Create the cones and the new registers
# New flip-flops go in as their scan twins, so that they join the chains.
set new_insts {}
foreach cell $eco_cells {
    lassign $cell name master
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    if {$inst eq "NULL"} {
        stop_flow "could not create $name ($master)"
    }
    lappend new_insts $inst
}
set new_flops {}
foreach register $eco_registers {
    lassign $register name master
    if {[info exists scan_master($master)]} {
        set master $scan_master($master)
    }
    if {[$block findInst $name] ne "NULL"} {
        stop_flow "the release already holds $name"
    }

    # Brackets inside a flat instance name are escaped, as the netlist reader stores them
    set inst [odb::dbInst_create $block [$db findMaster $master] [string map {[ \\[ ] \\]} $name]]
    lappend new_insts $inst
    if {[string match SDF* $master]} {
        lappend new_flops $inst
    }
}

# Connect them
proc patch_net {name} {
    global leaf_net
    if {[dict exists $leaf_net $name]} {
        return [dict get $leaf_net $name]
    }
    set block [ord::get_db_block]
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
    }
    return $net
}
foreach item $eco_pins {
    lassign $item name pin net
    set iterm [[$block findInst $name] findITerm $pin]
    if {$iterm eq "NULL"} {
        stop_flow "$name has no pin $pin"
    }
    $iterm connect [patch_net $net]
}

# Move the changed registers onto their new cones
set dead_nets {}
foreach item $eco_reconnect {
    lassign $item name pin net
    set iterm [[find_released $name] findITerm $pin]
    set old [$iterm getNet]
    $iterm disconnect
    $iterm connect [patch_net $net]
    lappend dead_nets $old
}

# Sweep the gates that drive nothing now
set removed_names {}
while {[llength $dead_nets]} {
    set dead_nets [lassign $dead_nets net]
    if {[catch {$net getName}]} {
        continue
    }
    set loads [llength [$net getBTerms]]
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        } elseif {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$loads} {
        lappend touched_nets $net
        continue
    }
    if {$driver ne "" && ![sequential $driver] && [dict exists $released_insts [$driver getName]]} {
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend dead_nets [$iterm getNet]
            }
        }
        lappend removed_names [$driver getName]
        odb::dbInst_destroy $driver
    }
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
    }
}
puts "eco: [llength $new_insts] cells added, [llength $removed_names] dead gates removed"

# Place the new cells beside what they connect to
foreach inst $new_insts {
    $inst setLocation {*}$centre
}
for {set round 0} {$round < 8} {incr round} {
    foreach inst $new_insts {
        set xs {}
        set ys {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
                continue
            }
            foreach other [$net getITerms] {
                if {[$other getInst] ne $inst} {
                    lassign [location [$other getInst]] x y
                    lappend xs $x
                    lappend ys $y
                }
            }
        }
        if {[llength $xs]} {
            $inst setLocation [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
                [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
        }
    }
}

# Drive each new clock gate's flip-flops through a clock buffer, as the tree drives the
# release's gated branches, so that the gate's weak output does not set their clock slew
set gate_buffer [$db findMaster [lindex $clock_buffers 1]]
foreach gate $new_insts {
    if {![string match ICG* [[$gate getMaster] getName]]} {
        continue
    }
    set gated [[$gate findITerm GCLK] getNet]
    set buffered [odb::dbNet_create $block "${prefix}[$gated getName]_buffered"]
    set buffer [odb::dbInst_create $block $gate_buffer "${prefix}clkbuf_[$gated getName]"]
    set xs {}
    set ys {}
    foreach iterm [$gated getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [location [$iterm getInst]] x y
            lappend xs $x
            lappend ys $y
            $iterm disconnect
            $iterm connect $buffered
        }
    }
    [$buffer findITerm A] connect $gated
    [$buffer findITerm Y] connect $buffered
    $buffer setLocation [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
        [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    lappend new_insts $buffer
    puts "eco: [$gate getName] drives [llength $xs] flip-flops through [$buffer getName]"
}
foreach inst $new_insts {
    $inst setPlacementStatus PLACED
}

# Legalize only the new cells, with every released cell locked
proc lock_released {status} {
    global released_insts
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[dict exists $released_insts $name] && [dict get $released_insts $name] eq "PLACED"} {
            $inst setPlacementStatus $status
        }
    }
}
lock_released LOCKED
detailed_placement
lock_released PLACED
check_placement -verbose

# Hang each new clock pin on the tree leaf nearest to it
foreach item $eco_pins {
    lassign $item name pin net
    if {![info exists clock_pins($net)]} {
        continue
    }
    set iterm [[$block findInst $name] findITerm $pin]
    set leaf [clock_leaf_net $clock_pins($net) [location [$iterm getInst]]]
    dict incr clock_leaf_added $leaf
    $iterm disconnect
    $iterm connect $leaf
    lappend touched_nets $leaf
    puts "eco: $name/$pin on clock net [$leaf getName]"
}

# Scan enable and chains for the new flip-flops
# Each goes into the core chain whose nearest flip-flop lies closest, after that flip-flop, and
# no chain takes more than its share, so the chains stay balanced.
set scan_enable_net [nearest_sink_net $scan_enable_port SE]
set chain_file [open $released/reports/scan_chains.txt]
set chain_lines [lrange [split [string trim [read $chain_file]] \n] 1 end]
close $chain_file
set chains [dict create]
foreach line $chain_lines {
    lassign [split $line \t] chain position name clock
    dict lappend chains $chain [list $name $clock]
}
set chain_share [expr {([llength $new_flops] + 3) / 4}]
set added [dict create]
foreach flop $new_flops {
    [$flop findITerm SE] connect $scan_enable_net
    set here [location $flop]
    set best ""
    dict for {chain members} $chains {
        if {$chain == $ring_chain || ([dict exists $added $chain] && [dict get $added $chain] >= $chain_share)} {
            continue
        }
        set index 0
        foreach member $members {
            lassign $member name clock
            set next [lindex $members [expr {$index + 1}] 0]
            if {![string match $synchronizer_first_stage $name] && ![string match $synchronizer_first_stage $next]} {
                set here_distance [distance [location [$block findInst $name]] $here]
                if {$best eq "" || $here_distance < $best_distance} {
                    set best [list $chain $index]
                    set best_distance $here_distance
                }
            }
            incr index
        }
    }
    if {$best eq ""} {
        stop_flow "no chain can take [$flop getName]"
    }
    lassign $best chain index
    set members [dict get $chains $chain]

    # Splice the flip-flop in after the chosen member
    set after [$block findInst [lindex $members $index 0]]
    set next_name [lindex $members [expr {$index + 1}] 0]
    if {$next_name eq ""} {
        set target [$block findBTerm "$scan_out_port\[$chain\]"]
    } else {
        set target [[$block findInst $next_name] findITerm SI]
    }
    set link [$target getNet]
    $target disconnect
    [$flop findITerm SI] connect $link
    set output [[$flop findITerm QN] getNet]
    if {$output eq "NULL"} {
        set output [odb::dbNet_create $block "[$flop getName]_scan"]
        [$flop findITerm QN] connect $output
    }
    $target connect $output
    lappend touched_nets $link $output
    dict set chains $chain [linsert $members [expr {$index + 1}] [list [$flop getName] core_clk]]
    dict incr added $chain
}
set record [open $build/reports/scan_chains.txt w]
puts $record "chain\tposition\tinstance\tclock"
dict for {chain members} $chains {
    set position 0
    foreach member $members {
        puts $record "$chain\t$position\t[lindex $member 0]\t[lindex $member 1]"
        incr position
    }
}
close $record
dict for {chain count} $added {
    puts "scan: chain $chain takes $count new flip-flops, [llength [dict get $chains $chain]] in all"
}
lappend touched_nets $scan_enable_net

# Balance each new clock gate's branch against the flip-flops around it
# The gate's own delay puts its flip-flops late, so its clock pin moves up the tree to the
# buffer output whose arrival, plus that delay, comes nearest the neighbours' arrival. Wires
# are estimated from placement from here on, for the new nets as for the released ones.
estimate_parasitics -placement
set tree_outputs {}
set pending [list [[$block findBTerm core_clk] getNet]]
while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [regexp {^BUF} [[$inst getMaster] getName]]} {
            set output [lindex [lmap other [$inst getITerms] {expr {[$other isOutputSignal] ? $other : [continue]}}] 0]
            if {[$output getNet] ne "NULL"} {
                lappend tree_outputs $output
                lappend pending [$output getNet]
            }
        }
    }
}
proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}
proc mean_arrival {iterms} {
    global slow_corner
    set sum 0.0
    foreach iterm $iterms {
        set arrival [clock_arrival [pin_name $iterm] $slow_corner]
        if {$arrival eq ""} {
            stop_flow "no clock arrival at [pin_name $iterm]"
        }
        set sum [expr {$sum + $arrival}]
    }
    expr {$sum / [llength $iterms]}
}
set clock_gate_reach [expr {round(40 * $dbu)}]
foreach gate $new_insts {
    if {![string match ICG* [[$gate getMaster] getName]]} {
        continue
    }
    set here [location $gate]
    set sinks {}
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} {
            lappend sinks $iterm
            continue
        }
        foreach sink [[[$inst findITerm Y] getNet] getITerms] {
            if {[$sink isInputSignal]} {
                lappend sinks $sink
            }
        }
    }
    set neighbours [lsort -real -index 0 [lmap iterm [lindex [array get clock_pins] 1] {
        list [distance [location [$iterm getInst]] $here] $iterm
    }]]
    set target [mean_arrival [lmap item [lrange $neighbours 0 19] {lindex $item 1}]]
    set through [expr {[mean_arrival $sinks] - [clock_arrival [pin_name [$gate findITerm CLK]] $slow_corner]}]
    set want [expr {$target - $through}]
    set best ""
    foreach output $tree_outputs {
        if {[distance [location [$output getInst]] $here] > $clock_gate_reach} {
            continue
        }
        set miss [expr {abs([clock_arrival [pin_name $output] $slow_corner] - $want)}]
        if {$best eq "" || $miss < $best_miss} {
            set best $output
            set best_miss $miss
        }
    }
    if {$best eq ""} {
        stop_flow "no clock buffer within reach of [$gate getName]"
    }
    set clock_pin [$gate findITerm CLK]
    lappend touched_nets [$clock_pin getNet] [$best getNet]
    $clock_pin disconnect
    $clock_pin connect [$best getNet]
    puts [format "eco: %s clock from %s, neighbours at %.1f ps, gate and its net %.1f ps, tap missed by %.1f ps" \
        [$gate getName] [[$best getNet] getName] $target $through $best_miss]
}

# Repair only the patch
# Released cells stay as they are, and so do released nets the patch leaves alone; the repair
# may size and buffer the new logic and the nets it joins.
foreach inst [$block getInsts] {
    if {[dict exists $released_insts [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}
set open_nets [dict create]
foreach net $touched_nets {
    dict set open_nets $net 1
}
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND} && ![string match $prefix* [$net getName]]
            && ![string match *_scan [$net getName]] && ![dict exists $open_nets $net]} {
        $net setDoNotTouch 1
    }
}
repair_design
repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $eco_hold_margin
lock_released LOCKED
detailed_placement
lock_released PLACED
check_placement -verbose

# Route the changed nets
foreach net [lsort -unique $touched_nets] {
    if {![catch {$net getName}] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental -congestion_report_file $build/reports/function_eco.congestion.rpt
detailed_route -output_drc $build/reports/function_eco.drc.rpt -verbose 1
filler_placement $fill_cells
global_connect
check_placement -verbose
check_supplies

# Check the routing
drt::check_drc -output_file $build/reports/final.drc.rpt
set report [open $build/reports/final.drc.rpt]
set markers [regexp -all {violation type} [read $report]]
close $report
set antennas [check_antennas -report_file $build/reports/final.antenna.rpt]
report_figure function_eco "$markers router markers, $antennas antenna violations"
if {$markers || $antennas} {
    stop_flow "the routed layout is not clean"
}

# Count the change
set added_count 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $released_insts $name] && ![string match FILLER* $name]} {
        incr added_count
    }
}
set record [open $build/reports/function_eco.removed.txt w]
puts $record [join $removed_names \n]
close $record
report_figure function_eco "$added_count cells added, [llength $removed_names] removed"

# Write the views and time the extracted layout
save_stage final
write_verilog -remove_cells [concat [list $tap_cell] $fill_cells] $build/final.v
time_extracted $build/final.spef
report_tree function_eco
report_port_skew function_eco
report_timing_summary function_eco
report_checks -from [get_cells u_alloc.occupancy*] -to [get_cells u_alloc.ready_q*] -format full_clock_expanded \
    > $build/reports/function_eco.occupancy.rpt
report_checks -path_delay max -format full_clock_expanded > $build/reports/function_eco.worst.rpt
if {[llength $edited_registers]} {
    report_checks -to $edited_registers -format full_clock_expanded > $build/reports/function_eco.edited.rpt
}
report_stage function_eco
