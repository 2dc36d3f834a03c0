# vtep_bank: implementation settings beside the locked limits
include = "signoff/vtep_bank.limits.toml"
design = "designs/vtep_bank.json"

[[mode]]
name = "func"
sdc = ["constraints/vtep_bank.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vtep_bank_shift.sdc"]

[files]
synth = "build/vtep_bank/1_synth.v"
odb = "build/vtep_bank/final.odb"
gds = "build/vtep_bank/final.gds"

# The kit's SRAM model ORs writes, so the project's own model stands in
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "scan flops are swapped in and the chain is stitched after synthesis, by the placement flow"

# Port budgets of the partition: requests arrive at 80% of the period, responses leave by 30%
[[timing.port]]
name = "req_*"
input_pct = [0, 80]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "rst_n"
input_pct = [0, 80]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "scan_in"
input_pct = [0, 80]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "scan_en"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "rsp_*"
output_pct = [0, 70]
load_ff = 5

[[timing.port]]
name = "scan_out"
output_pct = [0, 70]
load_ff = 5

[[timing.port]]
name = "core_clk"
driver = "BUFx4_ASAP7_75t_L"
