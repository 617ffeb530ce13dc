# sched_channel: one channel's scheduler, hardened once and placed four times
kind = "block"
kit = "ihp-sg13g2"
cells = 34000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[timing.clock]]
name = "mc_fast"
modes = ["fast"]
period_ns = 7.273
uncertainty_ns = [0.05, 0.219]

[[timing.clock]]
name = "mc_slow"
modes = ["slow"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[[timing.clock]]
name = "*"
period_ns = 50.0
uncertainty_ns = [0.05, 0.219]
