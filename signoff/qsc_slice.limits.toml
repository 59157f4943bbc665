# Hardwood-QSC slice partition, from the specification
kind = "block"
kit = "asap7"
cells = 52000                  # twice the 26,000-cell estimate

[limits]
ir_drop_pct = 0.4              # slice share of 2.4% at peak (3% at 1.25 times peak); top has 1.9

[power]
macro_mw.fakeram_256x64 = 3.0  # estimate for each SRAM at 1 GHz

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[goal]]
figure = "die_area_um2"        # outline at 56% utilization, fixed at RTL freeze
max = 20800
