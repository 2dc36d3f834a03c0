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


# Supply bumps: VDD and VSS each on a 50 um pitch, staggered by 25 um in both directions. Each
# 16 um bump feeds the M9 strap of its net below it, taken as three points along the strap, 6 um
# apart. The grid puts VDD straps at x = 18.58 um + n * 25 um and VSS straps at x = 6.08 um + n * 25 um,
# so every second strap of each net carries bumps. These points must follow any change of those offsets.
[power]
sources.VDD = [
  ["M9", 18.58, 14.0], ["M9", 18.58, 20.0], ["M9", 18.58, 26.0], ["M9", 68.58, 14.0],
  ["M9", 68.58, 20.0], ["M9", 68.58, 26.0], ["M9", 118.58, 14.0], ["M9", 118.58, 20.0],
  ["M9", 118.58, 26.0], ["M9", 168.58, 14.0], ["M9", 168.58, 20.0], ["M9", 168.58, 26.0],
  ["M9", 218.58, 14.0], ["M9", 218.58, 20.0], ["M9", 218.58, 26.0], ["M9", 268.58, 14.0],
  ["M9", 268.58, 20.0], ["M9", 268.58, 26.0], ["M9", 318.58, 14.0], ["M9", 318.58, 20.0],
  ["M9", 318.58, 26.0], ["M9", 368.58, 14.0], ["M9", 368.58, 20.0], ["M9", 368.58, 26.0],
  ["M9", 418.58, 14.0], ["M9", 418.58, 20.0], ["M9", 418.58, 26.0], ["M9", 468.58, 14.0],
  ["M9", 468.58, 20.0], ["M9", 468.58, 26.0], ["M9", 518.58, 14.0], ["M9", 518.58, 20.0],
  ["M9", 518.58, 26.0], ["M9", 18.58, 64.0], ["M9", 18.58, 70.0], ["M9", 18.58, 76.0],
  ["M9", 68.58, 64.0], ["M9", 68.58, 70.0], ["M9", 68.58, 76.0], ["M9", 118.58, 64.0],
  ["M9", 118.58, 70.0], ["M9", 118.58, 76.0], ["M9", 168.58, 64.0], ["M9", 168.58, 70.0],
  ["M9", 168.58, 76.0], ["M9", 218.58, 64.0], ["M9", 218.58, 70.0], ["M9", 218.58, 76.0],
  ["M9", 268.58, 64.0], ["M9", 268.58, 70.0], ["M9", 268.58, 76.0], ["M9", 318.58, 64.0],
  ["M9", 318.58, 70.0], ["M9", 318.58, 76.0], ["M9", 368.58, 64.0], ["M9", 368.58, 70.0],
  ["M9", 368.58, 76.0], ["M9", 418.58, 64.0], ["M9", 418.58, 70.0], ["M9", 418.58, 76.0],
  ["M9", 468.58, 64.0], ["M9", 468.58, 70.0], ["M9", 468.58, 76.0], ["M9", 518.58, 64.0],
  ["M9", 518.58, 70.0], ["M9", 518.58, 76.0], ["M9", 18.58, 114.0], ["M9", 18.58, 120.0],
  ["M9", 18.58, 126.0], ["M9", 68.58, 114.0], ["M9", 68.58, 120.0], ["M9", 68.58, 126.0],
  ["M9", 118.58, 114.0], ["M9", 118.58, 120.0], ["M9", 118.58, 126.0], ["M9", 168.58, 114.0],
  ["M9", 168.58, 120.0], ["M9", 168.58, 126.0], ["M9", 218.58, 114.0], ["M9", 218.58, 120.0],
  ["M9", 218.58, 126.0], ["M9", 268.58, 114.0], ["M9", 268.58, 120.0], ["M9", 268.58, 126.0],
  ["M9", 318.58, 114.0], ["M9", 318.58, 120.0], ["M9", 318.58, 126.0], ["M9", 368.58, 114.0],
  ["M9", 368.58, 120.0], ["M9", 368.58, 126.0], ["M9", 418.58, 114.0], ["M9", 418.58, 120.0],
  ["M9", 418.58, 126.0], ["M9", 468.58, 114.0], ["M9", 468.58, 120.0], ["M9", 468.58, 126.0],
  ["M9", 518.58, 114.0], ["M9", 518.58, 120.0], ["M9", 518.58, 126.0], ["M9", 18.58, 164.0],
  ["M9", 18.58, 170.0], ["M9", 18.58, 176.0], ["M9", 68.58, 164.0], ["M9", 68.58, 170.0],
  ["M9", 68.58, 176.0], ["M9", 118.58, 164.0], ["M9", 118.58, 170.0], ["M9", 118.58, 176.0],
  ["M9", 168.58, 164.0], ["M9", 168.58, 170.0], ["M9", 168.58, 176.0], ["M9", 218.58, 164.0],
  ["M9", 218.58, 170.0], ["M9", 218.58, 176.0], ["M9", 268.58, 164.0], ["M9", 268.58, 170.0],
  ["M9", 268.58, 176.0], ["M9", 318.58, 164.0], ["M9", 318.58, 170.0], ["M9", 318.58, 176.0],
  ["M9", 368.58, 164.0], ["M9", 368.58, 170.0], ["M9", 368.58, 176.0], ["M9", 418.58, 164.0],
  ["M9", 418.58, 170.0], ["M9", 418.58, 176.0], ["M9", 468.58, 164.0], ["M9", 468.58, 170.0],
  ["M9", 468.58, 176.0], ["M9", 518.58, 164.0], ["M9", 518.58, 170.0], ["M9", 518.58, 176.0],
  ["M9", 18.58, 214.0], ["M9", 18.58, 220.0], ["M9", 18.58, 226.0], ["M9", 68.58, 214.0],
  ["M9", 68.58, 220.0], ["M9", 68.58, 226.0], ["M9", 118.58, 214.0], ["M9", 118.58, 220.0],
  ["M9", 118.58, 226.0], ["M9", 168.58, 214.0], ["M9", 168.58, 220.0], ["M9", 168.58, 226.0],
  ["M9", 218.58, 214.0], ["M9", 218.58, 220.0], ["M9", 218.58, 226.0], ["M9", 268.58, 214.0],
  ["M9", 268.58, 220.0], ["M9", 268.58, 226.0], ["M9", 318.58, 214.0], ["M9", 318.58, 220.0],
  ["M9", 318.58, 226.0], ["M9", 368.58, 214.0], ["M9", 368.58, 220.0], ["M9", 368.58, 226.0],
  ["M9", 418.58, 214.0], ["M9", 418.58, 220.0], ["M9", 418.58, 226.0], ["M9", 468.58, 214.0],
  ["M9", 468.58, 220.0], ["M9", 468.58, 226.0], ["M9", 518.58, 214.0], ["M9", 518.58, 220.0],
  ["M9", 518.58, 226.0], ["M9", 18.58, 264.0], ["M9", 18.58, 270.0], ["M9", 18.58, 276.0],
  ["M9", 68.58, 264.0], ["M9", 68.58, 270.0], ["M9", 68.58, 276.0], ["M9", 118.58, 264.0],
  ["M9", 118.58, 270.0], ["M9", 118.58, 276.0], ["M9", 168.58, 264.0], ["M9", 168.58, 270.0],
  ["M9", 168.58, 276.0], ["M9", 218.58, 264.0], ["M9", 218.58, 270.0], ["M9", 218.58, 276.0],
  ["M9", 268.58, 264.0], ["M9", 268.58, 270.0], ["M9", 268.58, 276.0], ["M9", 318.58, 264.0],
  ["M9", 318.58, 270.0], ["M9", 318.58, 276.0], ["M9", 368.58, 264.0], ["M9", 368.58, 270.0],
  ["M9", 368.58, 276.0], ["M9", 418.58, 264.0], ["M9", 418.58, 270.0], ["M9", 418.58, 276.0],
  ["M9", 468.58, 264.0], ["M9", 468.58, 270.0], ["M9", 468.58, 276.0], ["M9", 518.58, 264.0],
  ["M9", 518.58, 270.0], ["M9", 518.58, 276.0],
]
sources.VSS = [
  ["M9", 31.08, 39.0], ["M9", 31.08, 45.0], ["M9", 31.08, 51.0], ["M9", 81.08, 39.0],
  ["M9", 81.08, 45.0], ["M9", 81.08, 51.0], ["M9", 131.08, 39.0], ["M9", 131.08, 45.0],
  ["M9", 131.08, 51.0], ["M9", 181.08, 39.0], ["M9", 181.08, 45.0], ["M9", 181.08, 51.0],
  ["M9", 231.08, 39.0], ["M9", 231.08, 45.0], ["M9", 231.08, 51.0], ["M9", 281.08, 39.0],
  ["M9", 281.08, 45.0], ["M9", 281.08, 51.0], ["M9", 331.08, 39.0], ["M9", 331.08, 45.0],
  ["M9", 331.08, 51.0], ["M9", 381.08, 39.0], ["M9", 381.08, 45.0], ["M9", 381.08, 51.0],
  ["M9", 431.08, 39.0], ["M9", 431.08, 45.0], ["M9", 431.08, 51.0], ["M9", 481.08, 39.0],
  ["M9", 481.08, 45.0], ["M9", 481.08, 51.0], ["M9", 531.08, 39.0], ["M9", 531.08, 45.0],
  ["M9", 531.08, 51.0], ["M9", 31.08, 89.0], ["M9", 31.08, 95.0], ["M9", 31.08, 101.0],
  ["M9", 81.08, 89.0], ["M9", 81.08, 95.0], ["M9", 81.08, 101.0], ["M9", 131.08, 89.0],
  ["M9", 131.08, 95.0], ["M9", 131.08, 101.0], ["M9", 181.08, 89.0], ["M9", 181.08, 95.0],
  ["M9", 181.08, 101.0], ["M9", 231.08, 89.0], ["M9", 231.08, 95.0], ["M9", 231.08, 101.0],
  ["M9", 281.08, 89.0], ["M9", 281.08, 95.0], ["M9", 281.08, 101.0], ["M9", 331.08, 89.0],
  ["M9", 331.08, 95.0], ["M9", 331.08, 101.0], ["M9", 381.08, 89.0], ["M9", 381.08, 95.0],
  ["M9", 381.08, 101.0], ["M9", 431.08, 89.0], ["M9", 431.08, 95.0], ["M9", 431.08, 101.0],
  ["M9", 481.08, 89.0], ["M9", 481.08, 95.0], ["M9", 481.08, 101.0], ["M9", 531.08, 89.0],
  ["M9", 531.08, 95.0], ["M9", 531.08, 101.0], ["M9", 31.08, 139.0], ["M9", 31.08, 145.0],
  ["M9", 31.08, 151.0], ["M9", 81.08, 139.0], ["M9", 81.08, 145.0], ["M9", 81.08, 151.0],
  ["M9", 131.08, 139.0], ["M9", 131.08, 145.0], ["M9", 131.08, 151.0], ["M9", 181.08, 139.0],
  ["M9", 181.08, 145.0], ["M9", 181.08, 151.0], ["M9", 231.08, 139.0], ["M9", 231.08, 145.0],
  ["M9", 231.08, 151.0], ["M9", 281.08, 139.0], ["M9", 281.08, 145.0], ["M9", 281.08, 151.0],
  ["M9", 331.08, 139.0], ["M9", 331.08, 145.0], ["M9", 331.08, 151.0], ["M9", 381.08, 139.0],
  ["M9", 381.08, 145.0], ["M9", 381.08, 151.0], ["M9", 431.08, 139.0], ["M9", 431.08, 145.0],
  ["M9", 431.08, 151.0], ["M9", 481.08, 139.0], ["M9", 481.08, 145.0], ["M9", 481.08, 151.0],
  ["M9", 531.08, 139.0], ["M9", 531.08, 145.0], ["M9", 531.08, 151.0], ["M9", 31.08, 189.0],
  ["M9", 31.08, 195.0], ["M9", 31.08, 201.0], ["M9", 81.08, 189.0], ["M9", 81.08, 195.0],
  ["M9", 81.08, 201.0], ["M9", 131.08, 189.0], ["M9", 131.08, 195.0], ["M9", 131.08, 201.0],
  ["M9", 181.08, 189.0], ["M9", 181.08, 195.0], ["M9", 181.08, 201.0], ["M9", 231.08, 189.0],
  ["M9", 231.08, 195.0], ["M9", 231.08, 201.0], ["M9", 281.08, 189.0], ["M9", 281.08, 195.0],
  ["M9", 281.08, 201.0], ["M9", 331.08, 189.0], ["M9", 331.08, 195.0], ["M9", 331.08, 201.0],
  ["M9", 381.08, 189.0], ["M9", 381.08, 195.0], ["M9", 381.08, 201.0], ["M9", 431.08, 189.0],
  ["M9", 431.08, 195.0], ["M9", 431.08, 201.0], ["M9", 481.08, 189.0], ["M9", 481.08, 195.0],
  ["M9", 481.08, 201.0], ["M9", 531.08, 189.0], ["M9", 531.08, 195.0], ["M9", 531.08, 201.0],
  ["M9", 31.08, 239.0], ["M9", 31.08, 245.0], ["M9", 31.08, 251.0], ["M9", 81.08, 239.0],
  ["M9", 81.08, 245.0], ["M9", 81.08, 251.0], ["M9", 131.08, 239.0], ["M9", 131.08, 245.0],
  ["M9", 131.08, 251.0], ["M9", 181.08, 239.0], ["M9", 181.08, 245.0], ["M9", 181.08, 251.0],
  ["M9", 231.08, 239.0], ["M9", 231.08, 245.0], ["M9", 231.08, 251.0], ["M9", 281.08, 239.0],
  ["M9", 281.08, 245.0], ["M9", 281.08, 251.0], ["M9", 331.08, 239.0], ["M9", 331.08, 245.0],
  ["M9", 331.08, 251.0], ["M9", 381.08, 239.0], ["M9", 381.08, 245.0], ["M9", 381.08, 251.0],
  ["M9", 431.08, 239.0], ["M9", 431.08, 245.0], ["M9", 431.08, 251.0], ["M9", 481.08, 239.0],
  ["M9", 481.08, 245.0], ["M9", 481.08, 251.0], ["M9", 531.08, 239.0], ["M9", 531.08, 245.0],
  ["M9", 531.08, 251.0],
]
