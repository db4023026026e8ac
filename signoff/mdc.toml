include = "signoff/mdc.limits.toml"
design = "design.json"

[files]
synth = "build/mdc/synth/mdc.v"

[[macro]]
name = "fakeram7_256x256"

[[mode]]
name = "func"
sdc = ["constraints/mdc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mdc_shift.sdc"]

# Port budgets that the specification leaves to the project
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.3]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.3]
load_ff = 2.0

[[timing.port]]
name = "*_clk"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "*_rst_n"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "scan_*"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.38]
output_ns = [0.0, 0.38]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 2.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the placement flow swaps the flip-flops for scan flip-flops and stitches the chains; the RTL ties the scan outputs low"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each synchronized by two flip-flops on its own clock"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "scan_mode takes the reset pins around the synchronizers in test, and the tester drives each reset on its own clock"
