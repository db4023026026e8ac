# Growing paths on sign-off's parasitics

# The final layout is timed at the slow corner under the functional constraints, with the
# parasitics that the sign-off command extracted, so that the figures are sign-off's.
set sdc $::env(GROWING_SDC)
set spef $::env(GROWING_SPEF)
set ::env(FLOW_SDC) $sdc
source flow/load.tcl

foreach path [list $build/final.odb $spef $sdc] {
    if {![file exists $path]} {
        puts "growing_paths: FAIL, missing $path"
        exit 1
    }
}
set ::clock_tree_built 1
load_design $build/final.odb
read_spef $spef
puts "growing_paths: $build/final.odb under $sdc with $spef"
report_worst_slack -max
report_growing_paths signoff
