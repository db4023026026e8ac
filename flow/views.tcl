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

# Stop on a view that is not there
proc require_view {file} {
    if {![file isfile $file]} {
        puts "views: FAIL, missing $file"
        stop_flow "missing view $file"
    }
}

# Read the kit's LEF and the abstract
proc read_view_lefs {} {
    global tech_lef cell_lefs macro_lefs
    require_view $::env(VIEW_LEF)
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] {
        read_lef $lef
    }
    read_lef $::env(VIEW_LEF)
}

# Signal pins of the abstract
proc abstract_pins {} {
    set master [[ord::get_db] findMaster $::env(TOP)]
    if {$master eq "NULL"} {
        stop_flow "the abstract holds no macro $::env(TOP)"
    }
    lsort [lmap term [$master getMTerms] {
        if {[$term getSigType] in {POWER GROUND}} continue
        $term getName
    }]
}

# Read the netlist with one corner's cells and the SRAM, stopping on any cell without a view
proc link_view_netlist {libs} {
    global macro_libs
    require_view $::env(VIEW_NETLIST)
    foreach lib [concat $libs $macro_libs] {
        read_liberty $lib
    }
    utl::teeStringBegin
    read_verilog $::env(VIEW_NETLIST)
    set failed [catch {link_design $::env(TOP)} message]
    set log [utl::teeStringEnd]
    set unknown [regexp -all -inline -line {^.*not found.*$} $log]
    if {$failed || [llength $unknown]} {
        stop_flow "netlist does not link: $message\n[join [lrange $unknown 0 9] \n]"
    }
}

proc netlist_ports {} {
    lsort [lmap term [[ord::get_db_block] getBTerms] {
        if {[$term getSigType] in {POWER GROUND}} continue
        $term getName
    }]
}

# Die size and component count from a DEF's header
proc def_header {file} {
    set handle [open $file]
    set dbu ""
    set die ""
    set components ""
    while {[gets $handle line] >= 0} {
        regexp {^\s*UNITS DISTANCE MICRONS (\d+)} $line -> dbu
        regexp {^\s*DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> x0 y0 x1 y1
        if {[info exists x1]} {
            set die [list $x0 $y0 $x1 $y1]
        }
        if {[regexp {^\s*COMPONENTS (\d+)} $line -> components]} break
    }
    close $handle
    if {$dbu eq "" || $die eq "" || $components eq ""} {
        stop_flow "$file has no units, die area or component count"
    }
    lassign $die x0 y0 x1 y1
    list [expr {($x1 - $x0) / double($dbu)}] [expr {($y1 - $y0) / double($dbu)}] $components
}

# Late clock-to-output of each output pin at the smallest clock slew and load
# Groups with an sdf_cond hold the early times.
proc clock_to_output {text} {
    set delays [dict create]
    foreach group [lrange [split [string map {"pin(\"" \x01} $text] \x01] 1 end] {
        set pin [string range $group 0 [expr {[string first "\"" $group] - 1}]]
        foreach arc [lrange [split [string map {"timing() \{" \x01} $group] \x01] 1 end] {
            if {![string match "*timing_type : rising_edge;*" $arc] || [string match "*sdf_cond*" $arc]} continue
            foreach pattern {{cell_rise\([^)]*\) \{\s*values\("([^,"]+)} {cell_fall\([^)]*\) \{\s*values\("([^,"]+)}} {
                if {[regexp $pattern $arc -> delay]} {
                    if {![dict exists $delays $pin] || $delay > [dict get $delays $pin]} {
                        dict set delays $pin $delay
                    }
                }
            }
        }
    }
    return $delays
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
        write_spef $out/extracted.spef.dated

        # Blank the header's date line
        # The writer has no option to leave out the time of writing, and a dated file differs on
        # every rebuild.
        set source [open $out/extracted.spef.dated rb]
        set target [open $out/extracted.spef wb]
        set dated 0
        for {set number 0} {!$dated && $number < 20 && [gets $source line] >= 0} {incr number} {
            if {[string match {\*DATE *} $line]} {
                set line {*DATE ""}
                set dated 1
            }
            puts $target $line
        }
        if {$dated} {
            fcopy $source $target
        }
        close $source
        close $target
        if {!$dated} {
            file delete $out/extracted.spef
            stop_flow "the SPEF header has no *DATE line in its first 20 lines"
        }
        file delete $out/extracted.spef.dated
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

    check_abstract {
        # Read the abstract as integration does
        read_view_lefs
        set abstract_pins [abstract_pins]
        set master [[ord::get_db] findMaster $::env(TOP)]

        # Compare the abstract with the die of the routed DEF
        require_view $::env(VIEW_DEF)
        lassign [def_header $::env(VIEW_DEF)] die_width die_height
        set lef_dbu [[ord::get_db_tech] getDbUnitsPerMicron]
        set lef_width [expr {[$master getWidth] / double($lef_dbu)}]
        set lef_height [expr {[$master getHeight] / double($lef_dbu)}]
        if {abs($lef_width - $die_width) > 0.001 || abs($lef_height - $die_height) > 0.001} {
            stop_flow "abstract is $lef_width x $lef_height um, die is $die_width x $die_height um"
        }
        puts "views: abstract is $lef_width x $lef_height um, as the die"

        # Link the netlist and compare its ports with the abstract
        link_view_netlist $slow_libs
        set ports [netlist_ports]
        if {$abstract_pins ne $ports} {
            set extra [lmap name $ports {if {$name in $abstract_pins} continue; set name}]
            set absent [lmap name $abstract_pins {if {$name in $ports} continue; set name}]
            stop_flow "netlist ports missing from the abstract: [lrange $extra 0 9]; abstract pins missing from the netlist: [lrange $absent 0 9]"
        }
        puts "views: netlist linked, [llength $ports] ports, all in the abstract"
        puts "views: check_abstract passed"
    }

    check_models {
        # Read each corner's model and compare its pins with the abstract
        read_view_lefs
        set abstract_pins [abstract_pins]
        set failures {}
        set delays [dict create]
        set voltages {}
        foreach corner {SS TT FF} {
            set file $::env(VIEW_MODEL_$corner)
            require_view $file
            read_liberty $file
            if {[llength [get_lib_cells -quiet */$::env(TOP)]] == 0} {
                lappend failures "$corner model holds no cell $::env(TOP)"
            }
            set handle [open $file]
            set text [read $handle]
            close $handle
            set pins [lsort [lmap {match name} [regexp -all -inline -line {^\s*pin\("([^"]+)"\)} $text] {set name}]]
            if {$pins ne $abstract_pins} {
                lappend failures "$corner model has [llength $pins] pins, the abstract [llength $abstract_pins], and they differ"
            }
            if {![regexp -line {^\s*nom_voltage\s*:\s*([0-9.]+)} $text -> voltage]} {
                lappend failures "$corner model states no nominal voltage"
                set voltage 0
            }
            lappend voltages $voltage
            dict set delays $corner [clock_to_output $text]
            set values [lsort -real [dict values [dict get $delays $corner]]]
            if {[llength $values] == 0} {
                lappend failures "$corner model has no clock-to-output arc"
                continue
            }
            puts [format "views: %s model read, %d pins, %.2f V, late clock-to-output %.1f to %.1f ps on %d outputs" \
                $corner [llength $pins] $voltage [lindex $values 0] [lindex $values end] [llength $values]]
        }
        if {[lsort -real -unique $voltages] ne $voltages} {
            lappend failures "nominal voltages $voltages do not rise from SS to TT to FF"
        }

        # Compare clock-to-output across corners, output by output
        # A fast model with the slow corner's arcs would hide hold misses at the top.
        set compared 0
        foreach {fast slow} {FF TT TT SS} {
            dict for {pin delay} [dict get $delays $fast] {
                if {![dict exists $delays $slow $pin]} {
                    lappend failures "$pin has clock-to-output at $fast but not at $slow"
                    continue
                }
                set other [dict get $delays $slow $pin]
                incr compared
                if {$delay >= $other} {
                    lappend failures "$fast clock-to-output of $pin, $delay ps, is not below $slow, $other ps"
                }
            }
        }
        foreach failure [lrange $failures 0 19] {
            puts "views: FAIL, $failure"
        }
        if {[llength $failures]} {
            stop_flow "[llength $failures] faults in the timing models"
        }
        puts "views: clock-to-output ordered FF < TT < SS on $compared comparisons"
        puts "views: check_models passed"
    }

    check_parasitics {
        # Read one corner's SPEF against the netlist
        set corner $::env(VIEWS_CORNER)
        set file $::env(VIEW_SPEF_$corner)
        require_view $file
        read_view_lefs
        link_view_netlist [dict get $corner_libs $corner]
        utl::teeStringBegin
        read_spef $file
        set log [utl::teeStringEnd]
        set unknown [regexp -all -inline -line {^.*not found.*$} $log]
        if {[llength $unknown]} {
            stop_flow "$corner SPEF names objects that the netlist lacks:\n[join [lrange $unknown 0 9] \n]"
        }

        # Accept an unannotated driver only where it drives no load
        utl::teeStringBegin
        report_parasitic_annotation -report_unannotated
        set report [utl::teeStringEnd]
        if {![regexp {Found (\d+) unannotated drivers} $report -> unannotated]
            || ![regexp {Found (\d+) partially unannotated drivers} $report -> partial]} {
            stop_flow "no annotation summary from the $corner SPEF"
        }
        set block [ord::get_db_block]
        set unloaded 0
        set section ""
        foreach line [split $report \n] {
            if {[regexp {^Found \d+ (unannotated|partially unannotated)} $line -> section]} continue
            set name [string trim $line]
            if {$section ne "unannotated" || $name eq ""} continue
            set term [$block findITerm $name]
            if {$term eq "NULL"} continue
            set net [$term getNet]
            if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] == 1} {
                incr unloaded
            }
        }
        set nets [llength [$block getNets]]
        if {$unannotated > $unloaded || $partial > 0} {
            stop_flow "$corner SPEF leaves [expr {$unannotated - $unloaded}] nets unannotated and $partial partly annotated, of $nets"
        }
        puts "views: $corner SPEF annotates every net with a load, $nets nets, $unloaded unloaded outputs without wire"
        puts "views: check_parasitics passed"
    }

    check_constraints {
        # Read one mode's constraints against the netlist
        set mode $::env(VIEWS_MODE)
        set file $::env(VIEW_SDC_$mode)
        require_view $file
        read_view_lefs
        link_view_netlist $slow_libs
        read_constraints $file
        puts "views: $mode constraints read, [llength [all_clocks]] clocks"
        puts "views: check_constraints passed"
    }

    check_database {
        # Read the place-and-route database and compare its instances with the netlist and DEF
        foreach file [list $::env(VIEW_DB) $::env(VIEW_DEF) $::env(VIEW_NETLIST)] {
            require_view $file
        }
        read_db $::env(VIEW_DB)
        set block [ord::get_db_block]
        if {[$block getName] ne $::env(TOP)} {
            stop_flow "database holds block [$block getName], not $::env(TOP)"
        }
        set placed [dict create]
        set physical 0
        set total 0
        foreach inst [$block getInsts] {
            incr total
            set master [$inst getMaster]
            if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}} {
                incr physical
                continue
            }
            dict incr placed [$master getName]
        }

        # Count the netlist's instances by master
        set handle [open $::env(VIEW_NETLIST)]
        set text [read $handle]
        close $handle
        set listed [dict create]
        foreach {match cell} [regexp -all -inline -line {^\s*([A-Za-z_]\w*)\s+\S+\s+\(} $text] {
            if {[[ord::get_db] findMaster $cell] ne "NULL"} {
                dict incr listed $cell
            }
        }
        set differences {}
        foreach cell [lsort -unique [concat [dict keys $placed] [dict keys $listed]]] {
            set in_database [expr {[dict exists $placed $cell] ? [dict get $placed $cell] : 0}]
            set in_netlist [expr {[dict exists $listed $cell] ? [dict get $listed $cell] : 0}]
            if {$in_database != $in_netlist} {
                lappend differences "$cell $in_database/$in_netlist"
            }
        }
        set logical [expr {$total - $physical}]
        set netlisted [tcl::mathop::+ 0 {*}[dict values $listed]]
        if {[llength $differences]} {
            stop_flow "database holds $logical instances, the netlist $netlisted; masters that differ (database/netlist): [lrange $differences 0 9]"
        }
        puts "views: database holds $logical instances as the netlist, and $physical tap and filler cells"

        # Compare the routed DEF with the database
        lassign [def_header $::env(VIEW_DEF)] die_width die_height components
        set die [$block getDieArea]
        set dbu [$block getDbUnitsPerMicron]
        if {$components != $total} {
            stop_flow "DEF holds $components components, the database $total"
        }
        if {abs([$die dx] / double($dbu) - $die_width) > 0.001 || abs([$die dy] / double($dbu) - $die_height) > 0.001} {
            stop_flow "DEF die is $die_width x $die_height um, the database's differs"
        }
        puts "views: DEF holds the database's $total components and die"
        puts "views: check_database passed"
    }

    default {
        stop_flow "no view step $step"
    }
}
