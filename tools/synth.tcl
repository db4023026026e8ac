# Synthesis with gatesyn

set tech $::env(TECH_DIR)
set out $::env(SYNTH_DIR)
file mkdir $out
source $tech/libraries.tcl
source $tech/cells.tcl
set_thread_count $::env(THREADS)

# Read the slow corner, macro views last
# The first library sets the units, so the cells (ps, fF) go ahead of the SRAM (ns, pF).
read_liberty {*}$slow_libs
read_liberty {*}$macro_libs
set_dont_use $dont_use
set_tie_cells -high $tie_high -low $tie_low
read_lef $tech_lef {*}$cell_lefs {*}$macro_lefs
flow_source $tech/rc.tcl

# Keep every register of the RTL
# The sign-off RTL check pairs registers by name and stored value.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the design
set parameters {}
foreach assignment $::env(SYNTH_PARAMETERS) {
    lappend parameters -parameter $assignment
}
read_rtl -top $::env(TOP) {*}$parameters {*}$::env(RTL_FILES)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Build for the slow corner
synthesize -effort $::env(SYNTH_EFFORT) -stages $out/stages

# Write netlist and reports
write_netlist $out/$::env(TOP).v
write_register_record $out/registers.tsv
report_results > $out/results.txt
report_cell_usage -flat > $out/cell_usage.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
report_self_check > $out/self_check.txt
