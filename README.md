# bafoussam-sched

bafoussam-sched is the DDR2 command scheduler of a four-channel radiation-hardened memory
controller, in IHP SG13G2 at 137.5 MHz. The top level `bafoussam_sched` takes read and write
addresses on AXI4, splits them into 64-byte line requests, adds SEC-DED check bits and passes
them through a two-clock FIFO per channel (a 256x32 and a 256x16 two-port SRAM) to the
partition `sched_channel`, placed four times. Each partition queues 32 requests per bank in a
256x48 SRAM and runs three scheduler copies with their own voters, which pick one legal DDR2
command per cycle and send it on DFI at a 1:2 ratio. A glitch-free mux gives the controller clock
from `mc_fast` (137.5 MHz) or `mc_slow` (100 MHz); the rate changes in self-refresh, over the
register ring. The specification is `doc/specification.rst`, the ports and registers are in
`doc/interface.rst`.

![partition after placement](runs/partition_state_band.png)

The partition `sched_channel` after placement (record "Partition outline and routing congestion" in
`runs/`): copy A, B and C flops in red, blue and yellow stripes, each bank group split around the
copies' own state in the middle band, the queue SRAM in purple at the north-east corner.

## Status

Not signed off. Both levels are placed at full size on their designed floorplans, the partition also
through its clock tree; neither level is routed, so no GDS, layout check or full sign-off run exists
yet, and the RTL is not frozen. The figures below come from the run records named in the last
column, on the commits given there. A CI trial from a clean clone on commit 0cbf4d2 passed in about
27 minutes ("ci: 10 passed, 0 failed", one listed miss, the floorplan check at global placement);
later commits change only this README.

| target | specification | measured | run |
|---|---|---|---|
| column commands per 100 cycles on row-hit streams | at least 50 | 50 | bench workload, commit 11739d8 |
| AXI accept to ACTIVATE at an idle channel, beyond 3 sys_clk | at most 12 controller cycles | 11 | bench workload, commit 11739d8 |
| shortest phase of mc_clk_out over 42 rate switches | at least 3.636 ns | 3.636 ns | bench rate_switch, commit 11739d8 |
| select-and-vote loop, logic only | about 2 ns left for wire | +2.33 ns | quick estimate, specification section Select-and-vote loop |
| setup slack, slow corner, mode fast, partition | at least 0 (this stage: -0.36) | -4.19 after the clock tree (-3.45 in the flow's report) | Partition with the command register |
| setup slack, slow corner, mode fast, top | at least 0 (this stage: -0.36) | top's own logic met (sys_clk +1.12); -5.85 on paths that start or end in the partition's placed view (req_ready, dp_tag_ready) | top placement on commit 737c2b7 (row in `runs/README.rst`) |
| hold slack after the partition's tree | at least 0 | +0.05 | Partition with the command register |
| partition utilization at placement | 53% | 53.9% at 1,422.5 x 1,398.6 um | Partition outline and routing congestion |
| flops of different copies apart | at least 20 um | 29.8 um partition, 24.0 um top | same, and Top level, timing on the new floorplan |
| plain channels between partitions | under 40 um | 30.0 um | Top level, timing on the new floorplan |
| global route overflow, partition, Metal2 to Metal5 | 0 | not cleared in an hour (trial: 7,615) | Partition with the command register |
| partition cells | 17,000 planned (sign-off setting 34,000, at most 1.5 times) | 74,565 placed before repair | Partition with the command register |
| line and branch coverage | 90% | 99.4% / 98.4% partition, 98.9% / 97.5% top | sign-off coverage, commit 5da84b5 |
| mutants caught, all / control | 26 of 30 / 14 of 20 | top 27 of 30 / 16 of 20 (passes); partition 16 of 19 not equivalent (84.2%, needs 85%) / 19 of 20 | CI trial on commit c8ee97f |
| clock insertion 5.1 ns within 0.1 ns, window 0.8 ns, copies 0.2 ns | | no top tree yet; partition copies 0.300 ns apart (development database) | own script clock_tree |
| static IR drop, both levels together | 3% per rail | not run on a routed layout (placed estimate 4.34% / 4.95%) | own script ir_drop |
| DRC, LVS, antennas | clean | not run | |

Closed: the specification and review table (R1 to R22), the protocol models (`make model`), the RTL
of both levels with each scheduler copy's registered command, the testbench and reference model
(four runs pass, both figures within bounds), the unit tests with upset injection (41 top, 19
partition), the constraints of modes fast, slow and shift, lock, design, bench and coverage at both
levels, placement of both levels with copy separation, chains and channels held by the floorplan
check, and the project's own sign-off scripts (scan shift, four-state netlist simulation, flat
timing, controller clock tree, IR drop of both levels, each seen to fail on a bad input; the first
two pass on placed databases).

Open, each listed in `signoff/pending` where a check measures it: routing of the partition, whose
global route does not clear its overflow at 53% (the voters and the select buses fill the vertical
layers along the copies' state band); placed timing at both levels (partition -4.19 ns after the
tree, worst on the refill path into the banks' registered flags; its req_ready and the path from
dp_tag_ready into the copies' tag room, which the tag room's count of a tag taken in the same cycle
puts there, miss the port budgets); the clock trees' targets; GDS and every layout check; the full
sign-off runs; the hand-off views (`make views` is written, but needs routed levels); the
partition's size against the sign-off setting; the partition's mutants; and the RTL freeze. The
review rows R21 and R22 change the plan and have not had an independent reading. The false hold
paths inside one clock in the top's constraints (the sequencer's and the clock mux's synchronizers)
rest on the unit tests' late-settling synchronizer model, with no proof or assertion tied to them
yet. The top's mutants pass their bars, but three survivors still want better tests: one copy's
`running` term in the clock mux's fast enable, a check-bit decode in the refill correction that no
port reaches, and the bypass condition of one copy (`enqueue_bypass`, `bypass_go`), which the voters
mask.

Note that the sign-off settings give planned sizes of 34,000 cells for the partition and 24,000
for the top, twice the specification's 17,000 and 12,000; the specification gives both, and
the measured size is above either.

## Tools

The project needs the machine's installed tools: the `signoff` command (the project's sign-off;
only SIGNOFF PASS is signed off), OpenROAD with OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with
read_slang, Verilator, Icarus Verilog, KLayout, and the IHP SG13G2 kit (`$PDK_ROOT`). `make model`
needs the Debian package rumur.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: unit tests, sign-off function checks (lock, design, bench, coverage, mutants) at both levels, the partition through global placement with its floorplan check, and `signoff run --early` at both levels; ends with a line "N passed, N failed" |
| `make unit` | unit tests of both levels |
| `make model` | the Murphi models (about 8 minutes, outside CI) |
| `make LEVEL=sched_channel synth floorplan place cts route final` | the flow of one level, a database per stage under `build/` |
| `make LEVEL=sched_channel abstract` | the partition's LEF and Liberty, one session a corner |
| `make LEVEL=... check-floorplan` | holds a placed database to the floorplan and scan targets |
| `make LEVEL=... picture` | a small layout picture of a stage, for the run records |
| `make signoff` | both levels to GDS, the sign-off command at each, then `make signoff-scripts` (routing does not converge yet) |
| `make signoff-scripts` | the project's own sign-off scripts and the floorplan check at both levels; `make signoff-selftests` feeds each a bad input |
| `make views` | the hand-off views of both levels in `build/views`: GDS, LEF, Liberty by corner, netlist, SPEF, SDC by mode |

`build/` is a plain folder or a link to one; nothing under it is committed.

## Layout

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/`, `model/` | the top-level testbench and its reference model; `model/murphi/` the protocol models |
| `tests/unit/` | unit testbenches of both levels, with upset injection |
| `constraints/` | SDC by level and mode |
| `flow/`, `Makefile` | flow settings and hook scripts by level |
| `signoff/`, `designs/` | sign-off configuration, the locked limits and the open items |
| `scripts/` | CI, the floorplan check, the layout picture, `make signoff` and the views; `scripts/signoff/` the project's own sign-off scripts |
| `tests/netlist/` | the benches of the scan shift and four-state netlist simulations |
| `doc/` | specification, interface, review table |
| `runs/` | run table and records |
