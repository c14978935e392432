# mainmast-twu timewarp unit: implementation settings
include = "signoff/twu.limits.toml"
design = "design.json"

# About 100,000 cells after the tree: give every tool three times its time-out
patience = 3

# The flow's results folder; -D flow=FOLDER judges another run of the flow
[vars]
flow = "build/flow"

[files]
synth = "$flow/1_2_yosys.v"
odb = "$flow/6_final.odb"
gds = "$flow/6_final.gds"

[[macro]]
name = "fakeram_256x64"

# Port budgets in the modes that the specification leaves open. In shift
# the functional ports keep their functional budgets, and in func the scan
# ports take the fabric ports' budget, so every port is timed in both modes.
[[timing.port]]
name = "fill_*"
modes = ["shift"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "treq_*"
modes = ["shift"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "pix_*"
modes = ["shift"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "frame_*"
modes = ["shift"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0.0, 2.25]
output_ns = [0.0, 2.25]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# functional mode first, as the main mode
[[mode]]
name = "func"
sdc = ["constraints/twu_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/twu_shift.sdc"]

# scan chains are stitched into the placed design by the flow
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "Scan flops and chains are inserted after synthesis, so the RTL has no scan path and scan_out is tied low in it."

# APB handshake between pclk and clk
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.reg_req"]
reason = "Four-phase request, a level held until the acknowledge is seen, taken into clk by twu_sync."

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.reg_ack"]
reason = "Four-phase acknowledge, a level held until the request falls, taken into pclk by twu_sync."

[[crossing]]
scheme = "qualified"
from = ["u_apb.reg_addr", "u_apb.reg_wdata", "u_apb.reg_write"]
gated_by = ["u_regs.u_req_sync.q"]
reason = "The request register is still from the cycle before the request rises until the acknowledge has been seen, and clk reads it only in the cycle where the synchronised request first shows."

[[crossing]]
scheme = "qualified"
from = ["u_regs.reg_rdata"]
gated_by = ["u_apb.u_ack_sync.q"]
reason = "The response register has no reset. It is loaded with the acknowledge and holds until the next access, which waits for the request to fall, and pclk loads it only when the synchronised acknowledge shows."

# core reset state for the APB side
[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset.rst"]
reason = "The synchronised core reset, a slow level, tells the APB side to end every access with pslverr while the core is in reset."

# reset pins
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func", "shift"]
reason = "Each reset pin feeds only its own two-flop synchroniser, whose output resets its domain synchronously. The shift mode leaves scan_en free, so the pins reach the synchronisers' first stages there as well."
