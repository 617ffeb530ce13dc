# bafoussam_sched: the top level, front end and four sched_channel partitions
kind = "block"
kit = "ihp-sg13g2"
cells = 24000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal1"

[[timing.clock]]
name = "sys_clk"
modes = ["fast", "slow"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "mc_fast"
modes = ["fast", "slow"]
period_ns = 7.273
uncertainty_ns = [0.05, 0.219]

[[timing.clock]]
name = "mc_slow"
modes = ["fast", "slow"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "ring_clk"
modes = ["fast", "slow"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.5]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[[timing.clock]]
name = "*"
period_ns = 50.0
uncertainty_ns = [0.05, 0.219]

[[timing.port]]
name = "axi_*"
modes = ["fast", "slow"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "dfi*"
modes = ["fast", "slow"]
output_pct = [0.0, 45.0]

[[timing.port]]
name = "dp*"
modes = ["fast", "slow"]
input_pct = [0.0, 35.0]
output_pct = [0.0, 35.0]

[[timing.port]]
name = "ring_*"
modes = ["fast", "slow"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = "*"
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]
driver = "sg13g2_buf_4"
load_ff = 20.0

[[goal]]
figure = "bench_hit_columns_per_100_cycles"
min = 50

[[goal]]
figure = "bench_idle_activate_mc_cycles"
max = 12
