# vtep_learner: implementation settings beside the locked limits
include = "signoff/vtep_learner.limits.toml"
design = "designs/vtep_learner.json"

[[mode]]
name = "func"
sdc = ["constraints/vtep_learner.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vtep_learner_shift.sdc"]

[files]
synth = "build/vtep_learner/1_synth.v"
odb = "build/vtep_learner/final.odb"
gds = "build/vtep_learner/final.gds"

# The kit's SRAM model ORs writes, so the project's own model stands in
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

# The partition is hardened once and placed eight times, and its RTL is among the design files
[[macro]]
name = "vtep_bank"
lef = "build/bank_views/vtep_bank.lef"
gds = "build/vtep_bank/final.gds"
lib = { slow = "build/bank_views/vtep_bank_SS.lib", typical = "build/bank_views/vtep_bank_TT.lib", fast = "build/bank_views/vtep_bank_FF.lib" }

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains are stitched after synthesis, by the placement flow"

# Register port, cfg_clk to core_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.xfer_toggle"]
modes = ["func"]
reason = "transfer toggle of the register port, two flops in vtep_sync"

[[crossing]]
scheme = "qualified"
from = ["u_regs.xfer_target", "u_regs.xfer_wdata", "u_regs.xfer_busy", "u_regs.stage_*"]
modes = ["func"]
reason = "transfer words, held on the cfg side until the transfer toggle has crossed and been acknowledged"

# Register port, core_clk to cfg_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_command_sync.xfer_ack_toggle", "u_command_sync.done_toggle", "u_command_sync.core_ready"]
modes = ["func"]
reason = "acknowledge and completion toggles and the ready level, two flops in vtep_sync"

[[crossing]]
scheme = "qualified"
from = ["u_engine.cmd_outcome", "u_engine.cmd_result_data", "u_engine.cmd_result_info", "u_command_sync.xfer_dropped"]
modes = ["func"]
reason = "outcome and result words, held on the core side until the completion toggle has crossed"

# Resets are asserted asynchronously and released through the two-flop reset synchronizers
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, released through vtep_reset_sync in their own domain"

# The released cfg reset also restarts the core half of the register port
[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_reset_sync.stages[1]"]
modes = ["func"]
reason = "the cfg reset, released in cfg_clk, enters core_clk through vtep_sync, so the core half leaves reset on a core_clk edge"

# Ports that the locked limits leave to the implementation
[[timing.port]]
name = "core_clk"
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "cfg_clk"
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_pct = [0, 50]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_pct = [0, 50]
load_ff = 5

[[timing.port]]
name = "scan_e*"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "scan_mode"
driver = "BUFx2_ASAP7_75t_R"

# Resets are asynchronous and bounded by set_max_delay, and their input delay only marks them constrained
[[timing.port]]
name = "*_rst_n"
modes = ["func"]
input_ns = [0.0, 0.0]
driver = "BUFx2_ASAP7_75t_R"

# Shift mode: every port is quiet or a chain end, budgeted at 2 ns of the 10 ns tester cycle
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

