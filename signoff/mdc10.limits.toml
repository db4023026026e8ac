# Metadata vector compressor, ten-bank derivative: limits of the specification
kind = "block"
kit = "asap7"
cells = 125000

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw = { fakeram7_256x256 = 6.0 }

# Clocks by mode
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# Port budgets by interface
[[timing.port]]
name = "ing_*"
modes = ["func"]
input_ns = [0.0, 0.38]
output_ns = [0.0, 0.38]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 2.0

[[timing.port]]
name = "egr_*"
modes = ["func"]
output_ns = [0.0, 0.38]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 2.0

[[timing.port]]
name = "qm_*"
modes = ["func"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.47]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 1.8]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 2.0

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_ns = [0.0, 1.8]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 2.0

# Throughput and dequeue latency from the workload run
[[goal]]
figure = "bench_vectors_in_per_cycle"
min = 1.0

[[goal]]
figure = "bench_vectors_out_per_cycle"
min = 1.0

[[goal]]
figure = "bench_dequeue_latency_cycles"
max = 5

# Outline fixed once placed timing met the derivative's bar: die of 292.788 x 246.240 um
# (core 288.468 x 241.920 um at 52%, 1.2:1)
[[goal]]
figure = "die_area_um2"
min = 72095
max = 72097
