# Sign-off set-up shared by every level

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

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.request", "u_ring.acknowledge"]
reason = "four-phase request and acknowledge of the register bridge, each through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset_sync.u_stage2"]
reason = "the ring node sees the core's synchronized reset through a two-flop synchronizer, so it answers failed while the core is in reset"

[[crossing]]
scheme = "qualified"
from = ["u_ring.command_register", "u_ring.data_register"]
reason = "command, address and write data are held in the ring half from the start of an access until its acknowledge, and the core reads them only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_ring.core_read_data", "u_ring.core_ok"]
reason = "read data and result are held in the core half from the end of an access, and the ring reads them only after the synchronized acknowledge"
