# Implementation constraints
# Placement and repair run on the functional constraints with the scan enable left
# free, so the shift paths get hold repair and scan_en gets a buffer tree.
source [file join [file dirname [info script]] mdc_func.sdc]

# scan_en
unset_case_analysis [get_ports scan_en]
set_input_delay {*}$core_edge -max 300 [get_ports scan_en]
set_input_delay {*}$core_edge -min 0 [get_ports scan_en]

# Resets
# Scan shift times the reset pins on their clocks with a hold check at the synchronizers, so
# implementation repairs that hold as well.
unset_path_exceptions -hold -from [get_ports {core_rst_n ring_rst_n}]
