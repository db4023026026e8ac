# Timing model constraints
# Units are ps and fF, as in the ASAP7 libraries.

# Clocks
# The timing model writer counts the clock port's driving cell into every arc, about 25 ps, so
# these constraints set no driving cell. Uncertainty and port budgets are the integrator's.
create_clock -name core_clk -period 943 [get_ports core_clk]
create_clock -name ring_clk -period 4000 [get_ports ring_clk]

# Test controls
# Scan shift is off in functional operation.
set_case_analysis 0 [get_ports scan_en]
# The reset synchronizers are in use, not bypassed, in functional operation.
set_case_analysis 0 [get_ports scan_mode]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAM has only a typical view, so its delays get twice the derate.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram7_*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram7_*]

# Resets
# The resets are asynchronous and reach only the reset synchronizers, which resolve the release.
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]

# Crossings between core_clk and ring_clk
# The clocks are unrelated, so no hold check applies between them.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
