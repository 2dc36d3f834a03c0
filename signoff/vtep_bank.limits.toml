# vtep_bank: one table bank, hardened and placed eight times
kind = "block"
kit = "asap7"
cells = 44000

# IR drop share of the partition; the top holds the rest of 2.5%
[limits]
ir_drop_pct = 0.8

[routing]
top_layer = "M5"
top_supply_layer = "M5"

# SRAM power for IR drop
[power]
macro_mw.fakeram_256x128 = 3.0

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]
