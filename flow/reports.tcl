# Stage reports

# Print a figure under its stage
proc report_figure {stage text} {
    puts "$stage: $text"
}

# Clock latency and skew at each corner, and the slowest register clock pin
proc report_tree {name} {
    global build timing_corners
    with_output_to_variable text {
        foreach corner $timing_corners {
            puts "== corner $corner"
            report_clock_latency -scenes $corner
            report_clock_skew -scenes $corner
        }
    }
    set out [open $build/reports/$name.clock.rpt w]
    puts $out $text
    close $out

    set worst {0 none}
    foreach pin [all_registers -clock_pins] {
        set slew [get_property $pin slew_max]
        if {$slew > [lindex $worst 0]} {
            set worst [list $slew [get_full_name $pin]]
        }
    }
    report_figure clock [format "slowest register clock pin %.1f ps at %s" {*}$worst]
}

# Setup, hold and design rules at each corner
proc report_timing_summary {name} {
    global build timing_corners
    with_output_to_variable setup {report_worst_slack -max -digits 1}
    with_output_to_variable total {report_tns -max -digits 1}
    with_output_to_variable hold {report_worst_slack -min -digits 1}
    report_figure timing "$name [string trim $setup], [string trim $total], [string trim $hold]"
    foreach corner $timing_corners {
        report_checks -scenes $corner -path_delay max -group_path_count 20 -format end > $build/reports/$name.$corner.setup.rpt
        report_checks -scenes $corner -path_delay min -group_path_count 20 -format end > $build/reports/$name.$corner.hold.rpt
    }
    report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {slew cap fanout} > $build/reports/$name.paths.rpt
    report_checks -path_delay min -group_path_count 10 -sort_by_slack -fields {slew cap fanout} > $build/reports/$name.hold_paths.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/$name.limits.rpt
}

# Rising clock arrival at a pin, midway between early and late
proc clock_arrival {pin corner} {
    with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
    if {![regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        return ""
    }
    expr {($early + $late) / 2.0}
}

# Side of the die that a port lies on
proc port_side {bterm} {
    set die [[ord::get_db_block] getDieArea]
    lassign [$bterm getFirstPinLocation] -> x y
    set gaps [list [expr {$x - [$die xMin]}] west [expr {[$die xMax] - $x}] east \
        [expr {$y - [$die yMin]}] south [expr {[$die yMax] - $y}] north]
    lindex [lsort -real -stride 2 -index 0 $gaps] 1
}

# Flip-flops a few cells from each port, by the side of the port
# The test controls are held constant in functional mode, so they start no port path.
proc port_registers {depth} {
    global scan_enable_port test_mode_port
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getSigType] ne "SIGNAL" || [$bterm getNet] eq "NULL" || [$bterm getName] in [list $scan_enable_port $test_mode_port]} {
            continue
        }
        set side [port_side $bterm]
        set output [expr {[$bterm getIoType] eq "OUTPUT"}]
        set nets [list [$bterm getNet]]
        for {set level 0} {$level < $depth && [llength $nets]} {incr level} {
            set next {}
            foreach net $nets {
                foreach iterm [$net getITerms] {
                    if {$output != [$iterm isOutputSignal]} {
                        continue
                    }
                    set inst [$iterm getInst]
                    if {[[$inst getMaster] isBlock] || [string match ICG* [[$inst getMaster] getName]]} {
                        continue
                    }
                    if {[$inst findITerm CLK] ne "NULL"} {
                        dict set found [$inst getName] $side
                        continue
                    }
                    foreach other [$inst getITerms] {
                        if {[$other getNet] ne "NULL" && ($output ? [$other isInputSignal] : [$other isOutputSignal])} {
                            lappend next [$other getNet]
                        }
                    }
                }
            }
            set nets $next
        }
    }
    return $found
}

# Port register clock arrivals against the mean of all registers, at each corner
proc report_port_skew {name} {
    global build timing_corners
    set sides [port_registers 6]
    set out [open $build/reports/$name.port_skew.rpt w]
    foreach corner $timing_corners {
        set arrivals {}
        foreach pin [all_registers -rise_clock core_clk -clock_pins] {
            set cell [get_property [get_property $pin instance] ref_name]
            if {[string match ICG* $cell] || [string match fakeram* $cell]} {
                continue
            }
            set arrival [clock_arrival $pin $corner]
            if {$arrival ne ""} {
                dict set arrivals [get_full_name [get_property $pin instance]] $arrival
            }
        }
        set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
        puts $out [format "corner %s: mean core_clk arrival %.1f ps over %d registers" $corner $mean [dict size $arrivals]]
        foreach side {west east north south} {
            set worst {0 none}
            dict for {register where} $sides {
                if {$where ne $side || ![dict exists $arrivals $register]} {
                    continue
                }
                set gap [expr {[dict get $arrivals $register] - $mean}]
                if {abs($gap) > abs([lindex $worst 0])} {
                    set worst [list $gap $register]
                }
            }
            puts $out [format "  %-5s worst %+.1f ps at %s" $side {*}$worst]
            report_figure clock [format "%s %s port registers at most %+.1f ps from the mean" $corner $side [lindex $worst 0]]
        }
    }
    close $out
}

# Paths that grow with the bank count, each by its worst setup slack
# The bank read counts from each SRAM in turn to the dequeue's select registers, so that the
# farthest bank shows by name.
proc report_growing_paths {stage} {
    set groups {
        "bank rank" {u_alloc.gen_rows*.u_rows.bitmap_free_rows*} {u_alloc.rank_q*}
        "returned banks" {u_unpack.d1_handle*} {u_alloc.gen_rows*.u_rows.next_row*}
    }
    foreach {label from to} $groups {
        set path [find_timing_paths -from [get_cells $from] -to [get_cells $to] -path_delay max]
        if {$path eq ""} {
            stop_flow "no $label path from $from to $to"
        }
        report_figure timing [format "%s %s worst slack %.1f ps" $stage $label [get_property $path slack]]
    }
    set worst {}
    foreach sram [get_cells -filter "ref_name =~ fakeram*" *] {
        set path [find_timing_paths -from $sram -to [get_cells u_unpack.d3_*] -path_delay max]
        if {$path ne "" && ($worst eq "" || [get_property $path slack] < [lindex $worst 0])} {
            set worst [list [get_property $path slack] [get_full_name $sram]]
        }
    }
    if {$worst eq ""} {
        stop_flow "no bank read path to u_unpack.d3_*"
    }
    report_figure timing [format "%s bank read worst slack %.1f ps, from %s" $stage {*}$worst]
}
