# Scan chain stitching by location

source flow/load.tcl

# A level with spare cells stitches after its spare stage.
if {[info exists spare_prefix]} {
    load_design $build/spares.def
} else {
    load_design $build/global_place.def
}

set block [ord::get_db_block]

# Net behind buffers, inverters and clock gates
proc source_net {net} {
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            break
        }
        set inst [$driver getInst]
        set inputs [lmap iterm [$inst getITerms] {
            expr {[$iterm isInputSignal] ? $iterm : [continue]}
        }]
        set master [[$inst getMaster] getName]
        if {[llength $inputs] == 1 && [regexp {^(BUF|INV|HB|CKINV)} $master]} {
            set net [[lindex $inputs 0] getNet]
        } elseif {[regexp {^ICG} $master]} {
            set net [[$inst findITerm CLK] getNet]
        } else {
            break
        }
    }
    return $net
}

# Clock port that reaches a flip-flop
proc clock_domain {inst} {
    set net [source_net [[$inst findITerm CLK] getNet]]
    if {$net eq "NULL" || [llength [$net getBTerms]] == 0} {
        return ""
    }
    return [[lindex [$net getBTerms] 0] getName]
}

# Collect scan flip-flops by clock domain
set flops {}
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        set domain [clock_domain $inst]
        if {$domain eq ""} {
            stop_flow "no clock port reaches [$inst getName]"
        }
        dict set flops $inst $domain
    }
}

# Keep each synchronizer's first stage right ahead of its second
# The first stage then feeds only the next flip-flop, and no chain ends on it.
set follower {}
dict for {inst domain} $flops {
    set name [$inst getName]
    if {![string match $synchronizer_first_stage $name]} {
        continue
    }
    set second [$block findInst [string map $synchronizer_next_stage $name]]
    if {$second eq "NULL" || ![dict exists $flops $second] || [dict get $flops $second] ne $domain} {
        stop_flow "no second stage on $domain for synchronizer $name"
    }
    dict set follower $inst $second
}
set followers [dict values $follower]
puts "scan: [dict size $follower] synchronizer pairs kept together"

# Order flip-flops along the die
# Core flip-flops are cut into equal vertical strips, one chain each. A chain runs
# north in the west half of its strip and back south in the east half, so both
# ends lie near the scan pins on the south edge. A synchronizer pair counts as one.
set units(core_clk) {}
set units(ring_clk) {}
dict for {inst domain} $flops {
    if {$inst in $followers} {
        continue
    }
    lassign [$inst getLocation] x y
    lappend units($domain) [list $x $y $inst]
}
foreach domain [array names units] {
    if {$domain ni {core_clk ring_clk}} {
        stop_flow "flip-flops on unknown clock $domain"
    }
    if {[llength $units($domain)] == 0} {
        stop_flow "no scan flip-flops on $domain"
    }
}

proc serpentine {units} {
    set units [lsort -integer -index 0 $units]
    set half [expr {[llength $units] / 2}]
    set west [lsort -integer -index 1 [lrange $units 0 [expr {$half - 1}]]]
    set east [lsort -integer -decreasing -index 1 [lrange $units $half end]]
    return [concat $west $east]
}

set core_chains [expr {$scan_chains - 1}]
set sorted [lsort -integer -index 0 $units(core_clk)]
set total [llength $sorted]
set chains {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set first [expr {$chain * $total / $core_chains}]
    set last [expr {($chain + 1) * $total / $core_chains - 1}]
    lappend chains [serpentine [lrange $sorted $first $last]]
}
set chains [linsert $chains $ring_chain [serpentine $units(ring_clk)]]

# Wire each chain from its scan input to its scan output
proc output_net {inst} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
        $iterm connect $net
    }
    return $net
}

set record [open $build/reports/scan_chains.txt w]
puts $record "chain\tposition\tinstance\tclock"
set dropped_drivers {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set input [$block findBTerm "$scan_in_port\[$chain\]"]
    set output [$block findBTerm "$scan_out_port\[$chain\]"]
    if {$input eq "NULL" || $output eq "NULL"} {
        stop_flow "no scan ports for chain $chain"
    }
    set previous [$input getNet]
    set position 0
    foreach unit [lindex $chains $chain] {
        set inst [lindex $unit 2]
        set members [list $inst]
        if {[dict exists $follower $inst]} {
            lappend members [dict get $follower $inst]
        }
        foreach member $members {
            [$member findITerm SI] connect $previous
            set previous [output_net $member]
            puts $record "$chain\t$position\t[$member getName]\t[dict get $flops $member]"
            incr position
        }
    }
    set tied [$output getNet]
    $output disconnect
    $output connect $previous
    if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0} {
        lappend dropped_drivers $tied
    }
    puts "scan: chain $chain, $position flip-flops"
}
close $record

# Remove the tie cells that held the scan outputs
foreach net [lsort -unique $dropped_drivers] {
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }
    if {$loads == 0} {
        foreach iterm [$net getITerms] {
            odb::dbInst_destroy [$iterm getInst]
        }
        odb::dbNet_destroy $net
    }
}

# Stop on what the placement must not carry on
check_constrained
check_supplies -floorplanning

report_stage stitch
save_stage stitch
write_verilog -remove_cells [list $tap_cell] $build/stitch.v
