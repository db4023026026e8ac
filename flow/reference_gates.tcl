# Generic gates of the RTL

source $::env(TECH_DIR)/libraries.tcl

# Read the cells that the RTL instantiates, and the SRAM, as black boxes
foreach lib [concat [lsearch -all -inline $slow_libs *SEQ_RVT*] $macro_libs] {
    yosys read_liberty -lib -ignore_miss_func $lib
}

# Read the design without its assertions
set parameters {}
foreach assignment $::env(REFERENCE_PARAMETERS) {
    lappend parameters -G $assignment
}
yosys read_slang --ignore-assertions --top $::env(TOP) {*}$parameters {*}$::env(REFERENCE_FILES)

# Flatten to single-bit gates, with each register's enable and reset in its next state
yosys hierarchy -top $::env(TOP)
yosys proc
yosys flatten
yosys opt_clean
yosys memory_map
yosys techmap
yosys opt_clean
yosys dffunmap
yosys opt_clean
yosys write_json $::env(REFERENCE_OUT)
