# Hardwood-QSC top level, from the specification
kind = "block"
kit = "asap7"
cells = 32000                  # twice the 16,000-cell estimate of the top's own logic

[limits]
ir_drop_pct = 1.9              # top share of 2.4% at peak (3% at 1.25 times peak); slice has 0.4

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk_cfg"
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = "upd*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "mem_*"
modes = ["func"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "*"                     # clocks, resets and test ports
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[goal]]
figure = "bench_hit_updates_per_cycle"
min = 4.0

[[goal]]
figure = "bench_slice_hit_updates_per_cycle"   # each slice one a cycle when its banks alternate, under sustained load
min = 1.0

[[goal]]
figure = "bench_hit_latency_max_cycles"
max = 12

[[goal]]
figure = "die_area_um2"        # 2 x 4 slices, 10 um channels and the spine, fixed at RTL freeze
max = 207000
