# Functional mode constraints
# Units are ps and fF, as in the ASAP7 libraries.

# core_clk
create_clock -name core_clk -period 943 [get_ports core_clk]
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# ring_clk
create_clock -name ring_clk -period 4000 [get_ports ring_clk]
set_clock_uncertainty -setup 28 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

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

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 2 [get_ports {ing_ready egr_* ring_out_* scan_out[*]}]
set_load 4 [get_ports qm_enq_*]

# Port budgets against the mean register clock arrival
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival core_clk]
set ring_edge [at_mean_arrival ring_clk]

# West, deparser
set_input_delay {*}$core_edge -max 380 [get_ports {ing_valid ing_data[*] ing_bitmap[*]}]
set_input_delay {*}$core_edge -min 0 [get_ports {ing_valid ing_data[*] ing_bitmap[*]}]
set_output_delay {*}$core_edge -max 380 [get_ports ing_ready]
set_output_delay {*}$core_edge -min 0 [get_ports ing_ready]

# East, egress parser
set_output_delay {*}$core_edge -max 380 [get_ports egr_*]
set_output_delay {*}$core_edge -min 0 [get_ports egr_*]

# North, queue manager
set_input_delay {*}$core_edge -max 470 [get_ports {qm_deq_valid qm_deq_handle[*] qm_deq_last}]
set_input_delay {*}$core_edge -min 0 [get_ports {qm_deq_valid qm_deq_handle[*] qm_deq_last}]
set_output_delay {*}$core_edge -max 470 [get_ports qm_enq_*]
set_output_delay {*}$core_edge -min 0 [get_ports qm_enq_*]

# South, configuration ring
set_input_delay {*}$ring_edge -max 1800 [get_ports {ring_in_valid ring_in_data[*]}]
set_input_delay {*}$ring_edge -min 0 [get_ports {ring_in_valid ring_in_data[*]}]
set_output_delay {*}$ring_edge -max 1800 [get_ports ring_out_*]
set_output_delay {*}$ring_edge -min 0 [get_ports ring_out_*]

# South, scan chains
# Chains 0 to 14 are on core_clk and chain 15 on ring_clk.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core_edge -max 300 $core_scan_in
set_input_delay {*}$core_edge -min 0 $core_scan_in
set_output_delay {*}$core_edge -max 300 $core_scan_out
set_output_delay {*}$core_edge -min 0 $core_scan_out
set_input_delay {*}$ring_edge -max 300 [get_ports scan_in[15]]
set_input_delay {*}$ring_edge -min 0 [get_ports scan_in[15]]
set_output_delay {*}$ring_edge -max 300 [get_ports scan_out[15]]
set_output_delay {*}$ring_edge -min 0 [get_ports scan_out[15]]

# South, resets
set_input_delay {*}$core_edge 0 [get_ports core_rst_n]
set_input_delay {*}$ring_edge 0 [get_ports ring_rst_n]
# The resets are asynchronous and reach only the reset synchronizers: bound the wire to one core_clk period.
set_max_delay 943 -ignore_clock_latency -from [get_ports {core_rst_n ring_rst_n}]
# The synchronizers resolve the release, so the removal check is dropped.
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]

# Crossings between core_clk and ring_clk
# The ring request and its held command and data reach the core through a two-flop synchronizer: bound them to one core_clk period.
set_max_delay 943 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
# The acknowledge and the held read data return the same way, bounded alike.
set_max_delay 943 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
# The clocks are unrelated, so no hold check applies from ring to core.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
# Nor from core to ring.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
