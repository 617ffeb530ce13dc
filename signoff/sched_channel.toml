include = "signoff/sched_channel.limits.toml"
design = "designs/sched_channel.json"

[files]
synth = "build/sched_channel/results/ihp-sg13g2/sched_channel/base/1_2_yosys.v"
odb = "build/sched_channel/results/ihp-sg13g2/sched_channel/eco/6_final.odb"
gds = "build/sched_channel/results/ihp-sg13g2/sched_channel/eco/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

# the top's FIFO memories, needed only by the top-level bench that tests this partition where it stands
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

[[mode]]
name = "fast"
sdc = ["constraints/sched_channel/fast.sdc", "constraints/sched_channel/flow.sdc"]

[[mode]]
name = "slow"
sdc = ["constraints/sched_channel/slow.sdc", "constraints/sched_channel/flow.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sched_channel/shift.sdc", "constraints/sched_channel/flow.sdc"]

# each budget is the top's for that port plus the top-level path from this pin to the top's pin
# dfi gets 45% of the period plus 0.25 ns for the port buffer and the 10 um to the south edge
# dp_tag gets 3.8 ns at both rates for the top's tag slice about halfway to the notch: up to 2.9 ns of wire
# and next-state logic to its flops, their 0.5 ns setup and half of the 0.8 ns clock window
# request, configuration, control and status meet top registers and keep the top's 30% for all others
[[timing.port]]
name = "dfi_*"
modes = ["fast"]
output_ns = [0.0, 3.523]

[[timing.port]]
name = "dfi_*"
modes = ["slow"]
output_ns = [0.0, 4.75]

[[timing.port]]
name = "dp_tag_*"
modes = ["fast", "slow"]
input_ns = [0.0, 3.8]
output_ns = [0.0, 3.8]

[[timing.port]]
name = "*"
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]
driver = "sg13g2_buf_4"
load_ff = 20.0

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["fast", "slow"]
reason = "mc_rst_n arrives unsynchronized and each scheduler copy releases it through its own reset_sync"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "in test mode the reset synchronizers are bypassed, so the tester drives every flop's reset directly"

[[allow]]
what = "constant_output"
names = ["dfi_address_p1", "dfi_bank_p1", "dfi_ras_n_p1", "dfi_cas_n_p1", "dfi_we_n_p1", "dfi_cs_n_p1"]
reason = "phase 1 is always deselect at the 1:2 ratio, so these outputs are tied"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow replaces every flop by a scan flop and stitches the four chains after placement"

# the workload starts at the slow rate after reset and changes to the fast rate, so power is taken from the end of
# that change, where the controller clock runs at mode fast's period
[power]
mode = "fast"
workload = "test=workload,seed=1"
from_ns = "workload_fast_from_ns"
