# Hand-off views

set build $::env(BUILD_DIR)
set tech $::env(TECH_DIR)
set out $::env(VIEWS_DIR)
set step $::env(VIEWS_STEP)
source $tech/libraries.tcl
source flow/checks.tcl

set corner_libs [dict create SS $slow_libs TT $typical_libs FF $fast_libs]

# Read the routed database with one corner's Liberty
proc load_final {corner} {
    global build corner_libs macro_libs
    foreach lib [concat [dict get $corner_libs $corner] $macro_libs] {
        read_liberty $lib
    }
    read_db $build/final.odb
    set ::clock_tree_built 1
}

# Read the extraction, then the constraints, then the extraction again
# A set_load after read_spef is timed wrongly until the SPEF is read once more.
proc time_routed {spef sdc} {
    read_spef $spef
    read_constraints $sdc
    set_propagated_clock [all_clocks]
    read_spef $spef
}

switch $step {
    extract {
        # Extract the routed DEF with OpenRCX and the platform rules
        read_lef $tech_lef
        foreach lef [concat $cell_lefs $macro_lefs] {
            read_lef $lef
        }
        read_def $build/final.def

        # Give the cut layers the kit's via resistance, which the technology LEF lacks
        # The kit states it in kohm, and the database takes ohm.
        set handle [open $tech/rc.tcl]
        set vias [regexp -all -inline -line {^set_layer_rc -via (\S+) -resistance (\S+)$} [read $handle]]
        close $handle
        if {[llength $vias] == 0} {
            stop_flow "$tech/rc.tcl gives no via resistance"
        }
        foreach {line via resistance} $vias {
            [[ord::get_db_tech] findLayer $via] setResistance [expr {$resistance * 1000.0}]
        }

        extract_parasitics -ext_model_file $rcx_rules
        write_spef $out/extracted.spef
        puts "views: extraction of $build/final.def written"
    }

    abstract {
        # Write the abstract with every used layer blocked over the die
        read_db $build/final.odb
        write_abstract_lef -bloat_occupied_layers $out/$::env(TOP).lef
        puts "views: abstract written"
    }

    model {
        # Write one corner's timing model in a session of its own
        # With several corners loaded, the fast model got the slow clock-to-output.
        set corner $::env(VIEWS_CORNER)
        load_final $corner
        time_routed $::env(VIEWS_SPEF) $::env(VIEWS_SDC)
        write_timing_model -library_name $::env(TOP)_$corner -cell_name $::env(TOP) $out/$::env(TOP)_$corner.lib
        puts "views: $corner timing model written"
    }

    constraints {
        # Write one mode's constraints with the port budgets resolved on the routed clock tree
        set mode $::env(VIEWS_MODE)
        load_final SS
        time_routed $::env(VIEWS_SPEF) $::env(VIEWS_SDC)
        write_sdc -no_timestamp -digits 4 $out/$::env(TOP)_$mode.sdc
        puts "views: $mode constraints written"
    }

    check {
        # Read the views as integration does
        read_lef $tech_lef
        foreach lef [concat $cell_lefs $macro_lefs] {
            read_lef $lef
        }
        read_lef $out/$::env(TOP).lef
        set master [[ord::get_db] findMaster $::env(TOP)]
        if {$master eq "NULL"} {
            stop_flow "the abstract holds no macro $::env(TOP)"
        }
        set abstract_pins [lsort [lmap term [$master getMTerms] {
            if {[$term getSigType] in {POWER GROUND}} continue
            $term getName
        }]]

        # Compare the abstract with the routed ports and die
        set handle [open $build/final.def]
        set def [read $handle 200000]
        close $handle
        regexp {UNITS DISTANCE MICRONS (\d+)} $def -> dbu
        regexp {DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $def -> x0 y0 x1 y1
        set die_width [expr {($x1 - $x0) / double($dbu)}]
        set die_height [expr {($y1 - $y0) / double($dbu)}]
        set lef_dbu [[ord::get_db_tech] getDbUnitsPerMicron]
        set lef_width [expr {[$master getWidth] / double($lef_dbu)}]
        set lef_height [expr {[$master getHeight] / double($lef_dbu)}]
        if {abs($lef_width - $die_width) > 0.001 || abs($lef_height - $die_height) > 0.001} {
            stop_flow "abstract is $lef_width x $lef_height um, die is $die_width x $die_height um"
        }
        puts "views: abstract is $lef_width x $lef_height um, as the die"

        # Link the netlist against the cells' views and the SRAM
        foreach lib [concat $slow_libs $macro_libs] {
            read_liberty $lib
        }
        read_verilog $out/$::env(TOP).v
        link_design $::env(TOP)
        set ports [lsort [lmap term [[ord::get_db_block] getBTerms] {
            if {[$term getSigType] in {POWER GROUND}} continue
            $term getName
        }]]
        set port_bits [llength $ports]
        if {$abstract_pins ne $ports} {
            stop_flow "abstract pins and netlist ports differ"
        }
        puts "views: netlist linked, $port_bits ports, all in the abstract"

        # Read each model and compare its pins and clock-to-output
        foreach corner {SS TT FF} {
            set file $out/$::env(TOP)_$corner.lib
            read_liberty $file
            if {[llength [get_lib_cells -quiet $::env(TOP)_$corner/$::env(TOP)]] != 1} {
                stop_flow "$corner model holds no cell $::env(TOP)"
            }
            set handle [open $file]
            set text [read $handle]
            close $handle
            set pins [lsort [lmap {match name} [regexp -all -inline -line {^\s*pin\("([^"]+)"\)} $text] {set name}]]
            if {$pins ne $ports} {
                stop_flow "$corner model pins and netlist ports differ"
            }

            # Take the late clock-to-output at the smallest clock slew and load
            # Groups with an sdf_cond hold the early times.
            set delays {}
            foreach group [lrange [split [string map {"timing() \{" \x01} $text] \x01] 1 end] {
                if {![string match "*timing_type : rising_edge;*" $group] || [string match "*sdf_cond*" $group]} continue
                if {[regexp {cell_rise\([^)]*\) \{\s*values\("([^,"]+)} $group -> delay]} {
                    lappend delays $delay
                }
            }
            if {[llength $delays] == 0} {
                stop_flow "$corner model has no clock-to-output arc"
            }
            set delays [lsort -real $delays]
            puts [format "views: %s model read, %d pins, late clock-to-output %.1f to %.1f ps over %d arcs" \
                $corner [llength $pins] [lindex $delays 0] [lindex $delays end] [llength $delays]]
        }
    }

    default {
        stop_flow "no view step $step"
    }
}
