# Spare cells

source flow/load.tcl
load_design $build/global_place.def

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Areas that take no cells: the banks, the keep-out and the corridor, each with its halo
set blocked {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend blocked [list [expr {[$box xMin] / double($dbu) - $macro_row_halo}] \
            [expr {[$box yMin] / double($dbu) - $macro_row_halo}] [expr {[$box xMax] / double($dbu) + $macro_row_halo}] \
            [expr {[$box yMax] / double($dbu) + $macro_row_halo}]]
    }
}
lappend blocked [keepout_box $keepout_halo] [sensor_corridor_box $sensor_corridor_halo]

proc free_point {x y} {
    foreach box $::blocked {
        lassign $box left bottom right top
        if {$x >= $left && $x <= $right && $y >= $bottom && $y <= $top} {
            return 0
        }
    }
    return 1
}

# Sample the standard-cell area every 2 um
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set step 2.0
set samples {}
for {set y [expr {$core_bottom + $step / 2}]} {$y < $core_top} {set y [expr {$y + $step}]} {
    for {set x [expr {$core_left + $step / 2}]} {$x < $core_right} {set x [expr {$x + $step}]} {
        if {[free_point $x $y]} {
            lappend samples [list $x $y]
        }
    }
}
puts [format "spares: standard-cell area about %.0f um2" [expr {[llength $samples] * $step * $step}]]

# Keep the points where a whole cluster fits, clear of the core's edge and the blocked areas
set half [expr {$spare_stack_width / 2 + 0.5}]
set sites {}
foreach sample $samples {
    lassign $sample x y
    if {$x - $half < $core_left || $x + $half > $core_right || $y - $half < $core_bottom || $y + $half > $core_top} {
        continue
    }
    if {[free_point [expr {$x - $half}] [expr {$y - $half}]] && [free_point [expr {$x + $half}] [expr {$y - $half}]] &&
        [free_point [expr {$x - $half}] [expr {$y + $half}]] && [free_point [expr {$x + $half}] [expr {$y + $half}]]} {
        lappend sites $sample
    }
}

proc nearest_sample {x y candidates} {
    set best ""
    set best_distance 1e30
    foreach sample $candidates {
        lassign $sample sx sy
        set distance [expr {($sx - $x) ** 2 + ($sy - $y) ** 2}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set best $sample
        }
    }
    return $best
}

# Put one cluster in each grid square with enough standard-cell area
# It stands at the free point nearest the square's centre.
set columns [expr {int(ceil(($core_right - $core_left) / $spare_pitch))}]
set rows [expr {int(ceil(($core_top - $core_bottom) / $spare_pitch))}]
foreach sample $samples {
    lassign $sample x y
    set column [expr {min(int(($x - $core_left) / $spare_pitch), $columns - 1)}]
    set row [expr {min(int(($y - $core_bottom) / $spare_pitch), $rows - 1)}]
    incr area($column,$row)
}
foreach sample $sites {
    lassign $sample x y
    set column [expr {min(int(($x - $core_left) / $spare_pitch), $columns - 1)}]
    set row [expr {min(int(($y - $core_bottom) / $spare_pitch), $rows - 1)}]
    lappend square($column,$row) $sample
}
set points {}
set needed [expr {$spare_min_share * $spare_pitch * $spare_pitch / ($step * $step)}]
for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
        if {![info exists square($column,$row)] || $area($column,$row) < $needed} {
            continue
        }
        set centre_x [expr {$core_left + ($column + 0.5) * $spare_pitch}]
        set centre_y [expr {$core_bottom + ($row + 0.5) * $spare_pitch}]
        lassign [nearest_sample $centre_x $centre_y $square($column,$row)] x y
        lappend points [list $x $y grid 1 0]
    }
}
set grid_count [llength $points]

# Add clusters around the logic most likely to change
# Names are matched without the escapes of their brackets.
foreach entry $spare_focus {
    lassign $entry group patterns clusters core_flops ring_flops
    set count 0
    set sum_x 0.0
    set sum_y 0.0
    foreach inst [$block getInsts] {
        set name [string map {\\ {}} [$inst getName]]
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                lassign [$inst getLocation] x y
                set sum_x [expr {$sum_x + $x / double($dbu)}]
                set sum_y [expr {$sum_y + $y / double($dbu)}]
                incr count
                break
            }
        }
    }
    if {$count == 0} {
        stop_flow "no cell of $group matches $patterns"
    }
    set centre_x [expr {$sum_x / $count}]
    set centre_y [expr {$sum_y / $count}]
    for {set k 0} {$k < $clusters} {incr k} {
        set radius [expr {$clusters > 1 ? $spare_focus_radius : 0.0}]
        set angle [expr {2 * acos(-1) * $k / $clusters}]
        lassign [nearest_sample [expr {$centre_x + $radius * cos($angle)}] [expr {$centre_y + $radius * sin($angle)}] \
            $sites] x y
        lappend points [list $x $y $group $core_flops $ring_flops]
    }
    puts [format "spares: %s, %d cells around %.1f %.1f, %d clusters" $group $count $centre_x $centre_y $clusters]
}

# Measure the reach of the clusters over the standard-cell area
set farthest 0.0
foreach sample $samples {
    lassign $sample sx sy
    set nearest 1e30
    foreach point $points {
        lassign $point x y
        set nearest [expr {min($nearest, ($x - $sx) ** 2 + ($y - $sy) ** 2)}]
    }
    set farthest [expr {max($farthest, $nearest)}]
}
puts [format "spares: %d clusters, %d on the grid, every sample point within %.1f um of one" \
    [llength $points] $grid_count [expr {sqrt($farthest)}]]

# Create the clusters
# Every input is tied low by the cluster's own tie cell and every output stays open. The
# flip-flops take their domain's clock at the root, the scan enable, and scan input later from
# the stitching.
set scan_enable [$block findNet $scan_enable_port]
foreach domain {core_clk ring_clk} {
    set clock_net($domain) [[$block findBTerm $domain] getNet]
    if {$clock_net($domain) eq "NULL"} {
        stop_flow "no net on clock port $domain"
    }
}
lassign $spare_tie tie_master tie_pin
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set stack_width [expr {round($spare_stack_width * $dbu)}]
set record [open $build/reports/spares.txt w]
puts $record "cluster\tkind\tinstance\tmaster\tdomain\tx\ty"
set created 0
set flops 0
set cluster 0
foreach point $points {
    lassign $point x y group core_flops ring_flops
    set prefix [format "%sc%02d_" $spare_prefix $cluster]
    set members [list core_flop $spare_flop $core_flops ring_flop $spare_flop $ring_flops tie $tie_master 1]
    lappend members {*}$spare_cells
    set low [odb::dbNet_create $block ${prefix}low]

    # Stack the cluster's cells in short rows around the point, so that legalization keeps them
    # together
    set offset 0
    set level 0
    set origin_x [expr {round(($x - $spare_stack_width / 2) * $dbu)}]
    set origin_y [expr {round(($y - $spare_stack_width / 2) * $dbu)}]
    foreach {kind master_name count} $members {
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} {
            stop_flow "no cell $master_name for spare $kind"
        }
        for {set k 0} {$k < $count} {incr k} {
            set name [expr {$kind eq "tie" ? "${prefix}tie" : "${prefix}${kind}_$k"}]
            set inst [odb::dbInst_create $block $master $name]
            set domain -
            if {$kind eq "tie"} {
                [$inst findITerm $tie_pin] connect $low
            } elseif {[string match *_flop $kind]} {
                set domain [expr {$kind eq "core_flop" ? "core_clk" : "ring_clk"}]
                [$inst findITerm D] connect $low
                [$inst findITerm SE] connect $scan_enable
                [$inst findITerm CLK] connect $clock_net($domain)
                incr flops
            } else {
                foreach iterm [$inst getITerms] {
                    if {[$iterm isInputSignal]} {
                        $iterm connect $low
                    }
                }
            }
            if {$offset > 0 && $offset + [$master getWidth] > $stack_width} {
                set offset 0
                incr level
            }
            $inst setLocation [expr {$origin_x + $offset}] [expr {$origin_y + $level * $row_height}]
            $inst setPlacementStatus PLACED
            set offset [expr {$offset + [$master getWidth]}]
            puts $record [format "%02d\t%s\t%s\t%s\t%s\t%.3f\t%.3f" $cluster $kind $name $master_name $domain $x $y]
            incr created
        }
    }
    incr cluster
}
close $record
global_connect
hold_spares
puts "spares: $created cells in $cluster clusters, $flops of them flip-flops"

# Put each identifier bit's idle tie cell beside the one that drives the bit
set pairs {}
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[string match $id_tie_cells $name]} {
        dict lappend pairs [regsub {\.u_(high|low)$} $name {}] $inst
    }
}
dict for {bit cells} $pairs {
    set driving {}
    set idle {}
    foreach inst $cells {
        set loads 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {[$iterm isOutputSignal] && $net ne "NULL"} {
                set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
            }
        }
        if {$loads > 0} {
            lappend driving $inst
        } else {
            lappend idle $inst
        }
    }
    if {[llength $driving] != 1 || [llength $idle] != 1} {
        stop_flow "identifier bit $bit has [llength $driving] driving and [llength $idle] idle tie cells"
    }
    lassign [[lindex $driving 0] getLocation] x y
    set width [[[lindex $driving 0] getMaster] getWidth]
    [lindex $idle 0] setLocation [expr {$x + $width}] $y
    [lindex $idle 0] setPlacementStatus PLACED
}
puts "spares: [dict size $pairs] identifier bits, each tie cell beside its partner"
if {[dict size $pairs] != 8} {
    stop_flow "[dict size $pairs] identifier bits found, 8 expected"
}

check_supplies -floorplanning
report_stage spares
save_stage spares
