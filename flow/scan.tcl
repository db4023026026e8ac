# Scan flip-flop swap

source flow/load.tcl
load_design $build/grid.def

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet $scan_enable_port]
if {$scan_enable eq "NULL"} {
    stop_flow "no net $scan_enable_port"
}
foreach pair $scan_pairs {
    lassign $pair plain scan
    set scan_master($plain) [$db findMaster $scan]
}

# Replace each plain flip-flop by its scan twin
# The twin has the plain cell's pins plus SE and SI, so the instance is made anew
# under the same name; SI stays open until the chains are stitched.
set swapped 0
foreach inst [$block getInsts] {
    set plain [[$inst getMaster] getName]
    if {![info exists scan_master($plain)]} {
        continue
    }
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set twin [odb::dbInst_create $block $scan_master($plain) $name]
    foreach {pin net} $connections {
        [$twin findITerm $pin] connect $net
    }
    [$twin findITerm SE] connect $scan_enable
    incr swapped
}
global_connect
puts "scan: $swapped flip-flops swapped"

# Count what stays outside the chains
set plain_left 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match DFF* [$master getName]]} {
        puts "scan: [$inst getName] ([$master getName]) stays outside the chains"
        incr plain_left
    }
}
puts "scan: $plain_left flip-flops outside the chains"

report_stage scan
save_stage scan
