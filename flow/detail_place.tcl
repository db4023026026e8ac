# Repair and detailed placement

source flow/load.tcl
load_design $build/stitch.def

# Buffer the ports
buffer_ports

# Legalize before the repair
# The repair must see legal positions, because legalizing after it moved cells of the worst
# paths by up to 15 um and cost 140 ps.
detailed_placement

# Fix the spares where legalization put them
# Later moves would pull the spare flip-flops towards their scan neighbours.
if {[info exists spare_prefix]} {
    foreach inst [spare_cells] {
        $inst setPlacementStatus FIRM
    }
    puts "place: [llength [spare_cells]] spare and identifier cells fixed where legalized"
}

# Repair slew, load and setup on placed wires
estimate_parasitics -placement
repair_design
repair_timing -setup

# Legalize
detailed_placement
improve_placement
check_placement -verbose
check_supplies

# Report placed timing
estimate_parasitics -placement
report_worst_slack -max
report_tns
report_growing_paths detail_place
report_checks -path_delay max -group_path_count 20 -format end > $build/reports/detail_place.endpoints.rpt
report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {slew cap fanout} > $build/reports/detail_place.paths.rpt

report_stage detail_place
save_stage detail_place
write_verilog -remove_cells [list $tap_cell] $build/detail_place.v
