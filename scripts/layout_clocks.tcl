# Utilization and clock arrivals of the layout

set corner $::env(CHECK_CORNER)
set tech $::env(TECH_DIR)
source $tech/libraries.tcl
set skew_limit 30.0
set failures 0

proc fail {message} {
    global failures
    puts "layout_clocks: FAIL, $message"
    incr failures
}

# Read the views of one corner
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
foreach lib [concat [set ${corner}_libs] $macro_libs] {
    read_liberty $lib
}
read_def $::env(LAYOUT_DEF)
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]

# Read extracted parasitics, else estimate them from placement
if {[info exists ::env(LAYOUT_SPEF)] && $::env(LAYOUT_SPEF) ne ""} {
    set spef [string map [list CORNER $corner] $::env(LAYOUT_SPEF)]
    read_spef $spef
    puts "layout_clocks: $corner corner, parasitics from $spef"
} else {
    source $tech/rc.tcl
    estimate_parasitics -placement
    puts "layout_clocks: $corner corner, parasitics estimated from placement"
}

# Measure utilization
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[string match TAPCELL* [$master getName]]} {
        set tap_area [expr {$tap_area + $area}]
    } elseif {![string match FILLER* [$master getName]] && ![string match DECAP* [$master getName]]} {
        set cell_area [expr {$cell_area + $area}]
    }
}
if {$core_area <= 0 || $cell_area <= 0} {
    fail "no core or no cells in the layout"
} else {
    puts [format "layout_clocks: core %.0f um2, cells %.0f um2, taps %.0f um2, macros %.0f um2" \
        $core_area $cell_area $tap_area $macro_area]
    puts [format "layout_clocks: utilization %.2f%% with taps, %.2f%% without" \
        [expr {100 * ($cell_area + $tap_area + $macro_area) / $core_area}] \
        [expr {100 * ($cell_area + $macro_area) / $core_area}]]
}

# Read the latest rising arrival at each clock pin, sorted
proc arrivals {pins} {
    set values {}
    foreach pin $pins {
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
            fail "no clock arrival at [get_full_name $pin]"
            continue
        }
        lappend values [list $arrival [get_full_name $pin]]
    }
    return [lsort -real -index 0 $values]
}

proc mean {values} {
    set total 0.0
    foreach value $values {
        set total [expr {$total + [lindex $value 0]}]
    }
    expr {$total / [llength $values]}
}

# Measure insertion delay by clock
foreach clock {core_clk ring_clk} {
    set fanout [llength [get_pins -of_objects [get_nets -of_objects [get_ports $clock]] -filter "direction == input"]]
    set values [arrivals [all_registers -clock $clock -clock_pins]]
    if {![llength $values]} {
        fail "no register on $clock"
        continue
    }
    puts [format "layout_clocks: %s port drives %d pins, %d registers, insertion %.1f to %.1f ps, mean %.1f ps" \
        $clock $fanout [llength $values] [lindex $values 0 0] [lindex $values end 0] [mean $values]]
    if {$fanout > 32} {
        puts "layout_clocks: note: the $clock port drives $fanout pins directly, so its tree is not built yet"
    }
}

# Compare the SRAM clock with the bank registers
set sram_pins [get_pins -of_objects [get_cells -filter "ref_name =~ fakeram*"] -filter "name == clk"]
set bank_pins {}
foreach pin [all_registers -clock core_clk -clock_pins] {
    if {[string match {gen_bank\[*\].u_bank.*} [get_full_name $pin]]} {
        lappend bank_pins $pin
    }
}
if {![llength $sram_pins] || ![llength $bank_pins]} {
    fail "no SRAM clock pins or bank registers found"
} else {
    set sram [arrivals $sram_pins]
    set bank [arrivals $bank_pins]
    puts [format "layout_clocks: %d SRAM clock pins at %.1f ps mean, %d bank registers at %.1f ps, SRAM clock %.1f ps early" \
        [llength $sram] [mean $sram] [llength $bank] [mean $bank] [expr {[mean $bank] - [mean $sram]}]]
}

# Hold port registers of each side near their mean arrival
set sides {
    west {{ing_valid ing_data[*] ing_bitmap[*]} {ing_ready}}
    east {{} {egr_valid egr_data[*] egr_bitmap[*]}}
    north {{qm_deq_valid qm_deq_handle[*] qm_deq_last} {qm_enq_valid qm_enq_handle[*]}}
    south {{ring_in_valid ring_in_data[*]} {ring_out_valid ring_out_data[*]}}
}
foreach {side ports} $sides {
    lassign $ports inputs outputs
    set registers {}
    if {[llength $inputs]} {
        set registers [get_fanout -from [get_ports $inputs] -flat -endpoints_only -only_cells]
    }
    if {[llength $outputs]} {
        lappend registers {*}[get_fanin -to [get_ports $outputs] -flat -startpoints_only -only_cells]
    }
    set pins {}
    foreach inst [lsort -unique $registers] {
        lappend pins {*}[get_pins -quiet -of_objects $inst -filter "is_register_clock == 1"]
    }
    set values [arrivals $pins]
    if {![llength $values]} {
        fail "no port register on the $side side"
        continue
    }
    set average [mean $values]
    set early [expr {[lindex $values 0 0] - $average}]
    set late [expr {[lindex $values end 0] - $average}]
    set result [expr {max(-$early, $late) <= $skew_limit ? "pass" : "FAIL"}]
    puts [format "layout_clocks: %s side, %d port registers, mean %.1f ps, %+.1f to %+.1f ps, %s" \
        $side [llength $values] $average $early $late $result]
    if {$result ne "pass"} {
        puts "layout_clocks: earliest [lindex $values 0 1], latest [lindex $values end 1]"
        fail "$side port registers spread beyond $skew_limit ps of their mean"
    }
}

if {$failures} {
    puts "layout_clocks: FAIL at the $corner corner, $failures failures"
    exit 1
}
puts "layout_clocks: PASS at the $corner corner"
