# Design loading for every stage

set build $::env(BUILD_DIR)
set tech $::env(TECH_DIR)
source $tech/libraries.tcl
source $tech/cells.tcl
source $tech/layers.tcl
source flow/settings.tcl
if {[info exists ::env(LEVEL_SETTINGS)] && $::env(LEVEL_SETTINGS) ne ""} {
    source $::env(LEVEL_SETTINGS)
}
source flow/checks.tcl
source flow/reports.tcl

# Options of the place-and-route tool beyond OpenROAD's
set tree_options {}
proc apply_wire_options {} {
    if {[info exists ::wire_crowding]} {
        stop_flow "the tech setup gives crowding factors, which only the place-and-route tool's options apply"
    }
}
if {[info exists ::env(PLACE_ROUTE_OPTIONS)]} {
    source $::env(PLACE_ROUTE_OPTIONS)
}

proc load_design {{checkpoint ""} {corners slow}} {
    global tech_lef cell_lefs macro_lefs macro_libs tech dont_use signal_layers clock_layers

    # Read views
    # A database checkpoint carries its own LEF data.
    set database [expr {[file extension $checkpoint] eq ".odb"}]
    if {!$database} {
        read_lef $tech_lef
        foreach lef [concat $cell_lefs $macro_lefs] {
            read_lef $lef
        }
    }
    if {[llength $corners] > 1} {
        define_corners {*}$corners
        foreach corner $corners {
            foreach lib [concat [set ::${corner}_libs] $macro_libs] {
                read_liberty -corner $corner $lib
            }
        }
    } else {
        foreach lib [concat [set ::${corners}_libs] $macro_libs] {
            read_liberty $lib
        }
    }

    # Read the netlist or the last checkpoint
    if {$checkpoint eq ""} {
        read_verilog $::env(NETLIST)
        link_design $::env(TOP)
    } elseif {$database} {
        read_db $checkpoint
    } else {
        read_def $checkpoint
    }

    # Apply constraints and wire values
    # Behind a built tree the port budgets count from the registers' mean clock arrival.
    read_constraints $::env(FLOW_SDC)
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
        set_propagated_clock [all_clocks]
    }
    source $tech/rc.tcl
    apply_wire_options
    set_dont_use $dont_use
    if {$checkpoint ne ""} {
        set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
    }

    # Join supply pins
    add_global_connection -net VDD -pin_pattern {^VDD$} -power
    add_global_connection -net VSS -pin_pattern {^VSS$} -ground
    global_connect

    # Keep repair off the spare cells, on a level that has them
    if {[info exists ::spare_prefix]} {
        hold_spares
    }
}

# Spare cells and the identifier's tie cells, with their names unescaped
proc spare_cells {} {
    global spare_prefix id_tie_cells
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [string map {\\ {}} [$inst getName]]
        if {[string match ${spare_prefix}* $name] || [string match $id_tie_cells $name]} {
            lappend found $inst
        }
    }
    return $found
}

# Mark the spare gates, tie cells and their nets dont-touch
# The spare flip-flops stay free, so that the clock tree builder can take them as sinks.
proc hold_spares {} {
    set held 0
    foreach inst [spare_cells] {
        if {[string match SDF* [[$inst getMaster] getName]]} {
            continue
        }
        $inst setDoNotTouch 1
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                $net setDoNotTouch 1
            }
        }
        incr held
    }
    puts "spares: $held spare and identifier cells held from repair"
}

proc save_stage {name} {
    global build
    write_def $build/$name.def
    write_db $build/$name.odb
}

proc report_stage {name} {
    global build
    report_design_area
    report_design_area > $build/reports/$name.area.rpt
}

# Keep-out box in um, with an optional halo around it
proc keepout_box {{halo 0.0}} {
    global keepout_size keepout_x_share keepout_y_share
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set x [expr {$keepout_x_share * [$die dx] / double($dbu)}]
    set y [expr {$keepout_y_share * [$die dy] / double($dbu)}]
    set half [expr {$keepout_size / 2 + $halo}]
    lmap value [list [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]] {
        expr {round($value * 1000) / 1000.0}
    }
}

# Sensor corridor in um, from the foot of the keep-out straight down to the die's south edge
# It leaves the keep-out at the middle of its south edge, or flush with its west or east end.
proc sensor_corridor_box {{halo 0.0}} {
    global sensor_corridor_width sensor_corridor_position
    lassign [keepout_box] left bottom right top
    set width $sensor_corridor_width
    switch $sensor_corridor_position {
        centre {set centre [expr {($left + $right) / 2}]}
        west {set centre [expr {$left + $width / 2}]}
        east {set centre [expr {$right - $width / 2}]}
        default {stop_flow "sensor corridor position $sensor_corridor_position is not centre, west or east"}
    }
    set half [expr {$width / 2 + $halo}]
    lmap value [list [expr {$centre - $half}] 0.0 [expr {$centre + $half}] $bottom] {
        expr {round($value * 1000) / 1000.0}
    }
}

# Time on parasitics extracted from the routed wires
proc time_extracted {spef} {
    global rcx_rules
    extract_parasitics -ext_model_file $rcx_rules
    write_spef $spef
    read_spef $spef
}
