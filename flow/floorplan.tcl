# Floorplan

source flow/load.tcl

# Keep each row out of a box, splitting rows that cross it
proc cut_rows_in_box {box} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    lassign [lmap value $box {expr {round($value * $dbu)}}] left bottom right top
    foreach row [$block getRows] {
        set bounds [$row getBBox]
        if {[$bounds yMax] <= $bottom || [$bounds yMin] >= $top || [$bounds xMax] <= $left || [$bounds xMin] >= $right} {
            continue
        }
        set site [$row getSite]
        set step [$row getSpacing]
        lassign [$row getOrigin] x y
        set name [$row getName]
        set orient [$row getOrient]
        set west_sites [expr {($left - $x) / $step}]
        set east_x [expr {$x + $step * (($right - $x + $step - 1) / $step)}]
        set east_sites [expr {([$bounds xMax] - $east_x) / $step}]
        odb::dbRow_destroy $row
        if {$west_sites > 0} {
            odb::dbRow_create $block ${name}_west $site $x $y $orient HORIZONTAL $west_sites $step
        }
        if {$east_sites > 0} {
            odb::dbRow_create $block ${name}_east $site $east_x $y $orient HORIZONTAL $east_sites $step
        }
    }
}

# Ports of the top whose names match any pattern, in natural order
proc ports_matching {patterns} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set name [$bterm getName]
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                lappend names $name
                break
            }
        }
    }
    return [lsort -dictionary $names]
}

# Spread pins evenly over the tracks of one side, layer by layer in turn
proc place_side_pins {names side layers low high {avoid {}}} {
    global pin_length placed_pins
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set width [expr {[$die xMax] / double($dbu)}]
    set height [expr {[$die yMax] / double($dbu)}]
    set count [llength $names]
    foreach layer $layers {
        set share($layer) {}
    }
    for {set i 0} {$i < $count} {incr i} {
        lappend share([lindex $layers [expr {$i % [llength $layers]}]]) [lindex $names $i]
    }
    foreach layer $layers {
        set grid [$block findTrackGrid [$tech findLayer $layer]]
        set coordinates [expr {$side in {west east} ? [$grid getGridY] : [$grid getGridX]}]
        set tracks [lmap value $coordinates {
            set value [expr {$value / double($dbu)}]
            expr {$value >= $low && $value <= $high ? $value : [continue]}
        }]
        foreach {avoid_low avoid_high} $avoid {
            set tracks [lmap value $tracks {expr {$value < $avoid_low || $value > $avoid_high ? $value : [continue]}}]
        }
        set pins $share($layer)
        if {[llength $tracks] < [llength $pins]} {
            stop_flow "$side side: [llength $pins] pins on $layer need more than [llength $tracks] tracks"
        }
        set line_width [expr {[[$tech findLayer $layer] getWidth] / double($dbu)}]
        set j 0
        foreach name $pins {
            set track [lindex $tracks [expr {int(($j + 0.5) * [llength $tracks] / [llength $pins])}]]
            switch $side {
                west {set location [list [expr {$pin_length / 2}] $track]; set size [list $pin_length $line_width]}
                east {set location [list [expr {$width - $pin_length / 2}] $track]; set size [list $pin_length $line_width]}
                south {set location [list $track [expr {$pin_length / 2}]]; set size [list $line_width $pin_length]}
                north {set location [list $track [expr {$height - $pin_length / 2}]]; set size [list $line_width $pin_length]}
            }
            if {[info exists placed_pins($name)]} {
                stop_flow "pin $name is on two sides"
            }
            set placed_pins($name) $side
            place_pin -pin_name $name -layer $layer -location $location -pin_size $size
            incr j
        }
    }
    puts "floorplan: [llength $names] pins on the $side side, layers $layers"
}

# Stop on a port that no side took
proc check_pins_placed {} {
    global placed_pins
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {![info exists placed_pins([$bterm getName])]} {
            stop_flow "port [$bterm getName] has no side"
        }
    }
    puts "check: every port placed on its side"
}

load_design

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach lib [[ord::get_db] getLibs] {
    if {[set found [$lib findSite $site]] ne "NULL"} {
        set site_width [expr {[$found getWidth] / double($dbu)}]
    }
}

# Find the SRAM banks
set banks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        if {![regexp {\[(\d+)\\?\]} [$inst getName] -> number]} {
            stop_flow "no bank number in [$inst getName]"
        }
        lappend banks [list $number $inst]
    }
}
set banks [lsort -integer -index 0 $banks]
set bank_count [llength $banks]
if {$bank_count == 0} {
    stop_flow "no SRAM bank found"
}
set macro_master [[lindex $banks 0 1] getMaster]
set macro_width [expr {[$macro_master getWidth] / double($dbu)}]
set macro_height [expr {[$macro_master getHeight] / double($dbu)}]
puts "floorplan: $bank_count banks of [$macro_master getName], $macro_width x $macro_height um"

# Size the core from the cell and macro area
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {($cell_area + $macro_area) / $core_utilization}]

# Rows and the M4 pin tracks of the macros line up every 2.16 um.
# A level whose outline is fixed gives its core size in its settings instead.
set height_step 2.16
if {[info exists core_size]} {
    lassign $core_size core_width core_height
    puts [format "floorplan: core fixed by the settings, utilization %.1f%%" \
        [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
} else {
    set core_height [expr {$height_step * round(sqrt($core_area / $core_aspect) / $height_step)}]
    set core_width [expr {$site_width * round($core_area / $core_height / $site_width)}]
}
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.3f x %.3f um, die %.3f x %.3f um" \
    $cell_area $macro_area $core_width $core_height $die_width $die_height]

# Make die, rows and tracks
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]] \
    -site $site
source $tech/tracks.tcl
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

set core_left $core_margin
set core_bottom $core_margin
set core_right [expr {$core_margin + $core_width}]
set core_top [expr {$core_margin + $core_height}]

# Place the keep-out
lassign [keepout_box] keepout_left keepout_bottom keepout_right keepout_top
puts [format "floorplan: keep-out %.3f %.3f %.3f %.3f" $keepout_left $keepout_bottom $keepout_right $keepout_top]

# Place the banks in two rows of columns
# Each column's west edge is set from the core's west edge, the keep-out or the sensor corridor,
# as the settings list them. Bank b stands in column b modulo the column count, in the south row
# for the first half of the banks and in the north row for the rest. The north row is flipped top
# to bottom, so that the clock and address pins, near the top of the pin edge when upright, face
# the band between the rows in both rows.
set columns [expr {($bank_count + 1) / 2}]
if {$columns > [llength $bank_columns]} {
    stop_flow "$columns bank columns needed, [llength $bank_columns] set"
}
lassign [sensor_corridor_box] corridor_left - corridor_right
set anchors [dict create core_west $core_left keepout_east $keepout_right corridor_east $corridor_right]
set column_x {}
set column_orient {}
foreach column [lrange $bank_columns 0 [expr {$columns - 1}]] {
    lassign $column anchor offset orientations
    lappend column_x [expr {[dict get $anchors $anchor] + [expr $offset]}]
    lappend column_orient $orientations
}
foreach x $column_x {
    if {$x + $macro_width > $core_right} {
        stop_flow "$columns bank columns do not fit in the core"
    }
}
set pin_tracks [[$block findTrackGrid [[ord::get_db_tech] findLayer $macro_pin_layer]] getGridY]
foreach entry $banks {
    lassign $entry number inst
    set column [expr {$number % $columns}]
    set row [expr {$number / $columns}]
    set x [expr {$site_width * round([lindex $column_x $column] / $site_width)}]
    set y [expr {$row == 0 ? $core_bottom : $core_top - $macro_height}]
    set orient [lindex $column_orient $column $row]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact

    # Move a flipped bank down until its pins lie on the tracks
    set pin_y [[[$inst findITerm $macro_clock_pin] getBBox] yCenter]
    set track_y [lindex [lmap track $pin_tracks {expr {$track <= $pin_y ? $track : [continue]}}] end]
    lassign [$inst getLocation] origin_x origin_y
    set status [$inst getPlacementStatus]
    $inst setPlacementStatus PLACED
    $inst setLocation $origin_x [expr {$origin_y - ($pin_y - $track_y)}]
    $inst setPlacementStatus $status
    set y [expr {[lindex [$inst getLocation] 1] / double($dbu)}]
    puts [format "floorplan: bank %d at %.3f %.3f %s" $number $x $y $orient]
}
check_macros $macro_orientations $keepout_halo
foreach entry $banks {
    set box [[lindex $entry 1] getBBox]
    set corners [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($dbu)}}]
    if {[boxes_overlap $corners [sensor_corridor_box $sensor_corridor_halo]]} {
        stop_flow "bank [lindex $entry 0] stands in the sensor corridor"
    }
}

# Block the keep-out
# Cells keep a halo from it, and routing below M5 stays out of the box itself.
create_blockage -region [keepout_box $keepout_halo]
foreach layer $keepout_route_layers {
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
        {*}[lmap value [keepout_box] {expr {round($value * $dbu)}}]
}
cut_rows_in_box [keepout_box $keepout_halo]

# Block the sensor corridor
# The sensor's wires leave the keep-out through it on M3 and M4, so it takes the keep-out's
# rules. Cells keep a halo from it, so that their pin access stays outside.
lassign [sensor_corridor_box] corridor_left corridor_bottom corridor_right corridor_top
puts [format "floorplan: sensor corridor %.3f %.3f %.3f %.3f" $corridor_left $corridor_bottom $corridor_right $corridor_top]
create_blockage -region [sensor_corridor_box $sensor_corridor_halo]
foreach layer $keepout_route_layers {
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
        {*}[lmap value [sensor_corridor_box] {expr {round($value * $dbu)}}]
}
cut_rows_in_box [sensor_corridor_box $sensor_corridor_halo]

# Place pins by side
# The queue manager's and the south pins use the widest gap between bank columns.
set bank_top [expr {$core_bottom + $macro_height}]
set bank_bottom [expr {$core_top - $macro_height}]
set gap_left 0
set gap_right 0
foreach west [lrange $column_x 0 end-1] east [lrange $column_x 1 end] {
    if {$east - ($west + $macro_width) > $gap_right - $gap_left} {
        set gap_left [expr {$west + $macro_width}]
        set gap_right $east
    }
}
# The egress bus leaves the band straight east, as the ingress bus enters it from the west, so
# that its wires run in one bundle and not spread over the empty strip east of the banks.
place_side_pins [ports_matching {ing_*}] west $west_layers $bank_top $bank_bottom
place_side_pins [ports_matching {egr_*}] east $east_layers $bank_top $bank_bottom
place_side_pins [ports_matching {qm_*}] north $north_layers $gap_left $gap_right
lassign [sensor_corridor_box $sensor_corridor_halo] avoid_left - avoid_right
place_side_pins [ports_matching {ring_* core_* scan_*}] south $south_layers $gap_left $gap_right \
    [list $avoid_left $avoid_right]
check_pins_placed

report_stage floorplan
save_stage floorplan
