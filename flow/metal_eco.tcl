# Change in metal only on the start's routed database: the edit

source flow/load.tcl
set ::clock_tree_built 1
set start $::env(START_DIR)
load_design $start/final.odb $timing_corners
set_wire_rc -clock -layer $clock_wire_layer
source $::env(ECO_MAP)
set block [ord::get_db_block]
file mkdir $build/reports

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]]
    }
    return $inst
}
proc find_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
        set net [[ord::get_db_block] findNet [string map {[ \\[ ] \\]} $name]]
    }
    return $net
}

# Stop on a new net that the start holds
# A new net created by a name that exists would join that net unseen until equivalence.
set new_nets {}
foreach item $eco_connections {
    set name [lindex $item 2]
    if {[string match $eco_prefix* $name] && $name ni $new_nets} {
        lappend new_nets $name
        if {[find_net $name] ne "NULL"} {
            stop_flow "new net $name already exists in the start"
        }
    }
}

# Keep the start's global routes, which the held nets' final database takes
write_guides $build/metal_eco/start.guide

# Free the used spares and the nets that change
# Only the used spares lose dont-touch; the others stay as the start holds them.
foreach name $eco_used {
    set inst [find_inst $name]
    if {$inst eq "NULL"} {
        stop_flow "spare $name is not in the start"
    }
    $inst setDoNotTouch 0
}
foreach name $eco_changed_nets {
    set net [find_net $name]
    if {$net ne "NULL"} {
        $net setDoNotTouch 0
    }
}

# Connect the spares and move the pins
set moved 0
foreach item $eco_connections {
    lassign $item name pin net_name
    set inst [find_inst $name]
    if {$inst eq "NULL"} {
        stop_flow "no cell $name in the start"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        stop_flow "cell $name has no pin $pin"
    }
    set net [find_net $net_name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $net_name]
    }
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
    incr moved
}
report_figure metal_eco "[llength $eco_used] spares used, $moved pins connected, [llength $new_nets] new nets"

# Write the edited netlist for its proof, and the edited layout for the router
write_verilog -remove_cells [concat [list $tap_cell] $fill_cells] $build/metal_eco/edit.v
write_def $build/metal_eco/edit.def
