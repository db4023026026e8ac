# Stage checks that stop the flow

proc stop_flow {message} {
    puts "FLOW STOP: $message"
    exit 1
}

# Read the constraints and stop on any name that matches nothing
proc read_constraints {sdc} {
    utl::teeStringBegin
    read_sdc $sdc
    set log [utl::teeStringEnd]
    set unmatched [regexp -all -inline -line {^.*(?:not found|does nothing|no valid objects).*$} $log]
    if {[llength $unmatched]} {
        stop_flow "constraints match nothing:\n[join $unmatched \n]"
    }
    puts "check: constraints read, every name matched"
}

# Stop on endpoints or ports without timing
proc check_constrained {} {
    utl::teeStringBegin
    check_setup -verbose
    set log [utl::teeStringEnd]
    if {[regexp {Warning} $log]} {
        stop_flow "timing setup incomplete:\n$log"
    }
    puts "check: every endpoint constrained"
}

# Stop on a macro off the outline, off the grid, turned or overlapping
proc check_macros {allowed_orientations keepout_halo} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set blocked [lmap value [keepout_box $keepout_halo] {expr {round($value * $dbu)}}]
    set core [$block getCoreArea]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set boxes {}
    set count 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        incr count
        set name [$inst getName]
        set box [$inst getBBox]
        set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            stop_flow "macro $name is not fixed"
        }
        if {[$inst getOrient] ni $allowed_orientations} {
            stop_flow "macro $name is turned [$inst getOrient]"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            stop_flow "macro $name lies outside the core"
        }
        lassign [$inst getOrigin] x y
        if {$x % $grid || $y % $grid} {
            stop_flow "macro $name is off the manufacturing grid"
        }
        foreach {other other_corners} $boxes {
            if {[boxes_overlap $corners $other_corners]} {
                stop_flow "macro $name overlaps $other"
            }
        }
        if {[boxes_overlap $corners $blocked]} {
            stop_flow "macro $name overlaps the keep-out"
        }
        lappend boxes $name $corners
    }
    if {$count == 0} {
        stop_flow "the design holds no macro"
    }
    puts "check: $count macros placed legally"
}

proc boxes_overlap {a b} {
    lassign $a ax1 ay1 ax2 ay2
    lassign $b bx1 by1 bx2 by2
    expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}
}

# Stop on a supply pin off its net or a grid in pieces
proc check_supplies {{stage ""}} {
    set block [ord::get_db_block]
    set loose 0
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                incr loose
                if {$loose <= 10} {
                    puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
                }
            }
        }
    }
    if {$loose} {
        stop_flow "$loose supply pins are unconnected"
    }
    foreach net {VDD VSS} {
        if {[catch {check_power_grid -net $net {*}$stage} message]} {
            stop_flow "grid of $net: $message"
        }
    }
    puts "check: every supply pin on a connected grid"
}
