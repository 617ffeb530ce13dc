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

![top level after its first placement](runs/top_first_placement.png)

The top level after its first placement (record "Top level, first placement" in `runs/`): four
partitions along the south, the FIFO stacks above them, the notch for the data-path block at the
east, the top's triplicated flops in red, blue and yellow.

## Status

Not signed off. The design is at the trial-netlist stage: full RTL at full size, the testbench,
constraints for three modes, and both levels placed on their designed floorplans. The figures
below come from the run records named in the last column. CI passed on commit 6897484 in a
trial from a clean clone (35 minutes, "ci: 10 passed, 0 failed", one listed miss); later commits
change only documents, records and the reasons in `signoff/pending`.

| target | specification | measured | run |
|---|---|---|---|
| column commands per 100 cycles on row-hit streams | at least 50 | 50.00 | bench workload, commit 74c8880 |
| AXI accept to ACTIVATE at an idle channel, beyond 3 sys_clk | at most 12 controller cycles | 7 | bench workload, commit 74c8880 |
| shortest phase of mc_clk_out over 42 rate switches | at least 3.636 ns | 3.636 ns | bench rate_switch |
| setup slack, slow corner, mode fast, partition | at least 0 (this stage: -0.36) | -21.27 placed (old RTL); -3.90 estimate on the current RTL | Partition, first placement; Partition RTL timing |
| setup slack, slow corner, mode fast, top | at least 0 (this stage: -0.36) | -12.97 placed (RTL of c3ae6f3) | Top level, first placement |
| partition utilization at placement | 53% | 41.9% at 800 x 3,198 um | Partition, first placement |
| flops of different copies apart | at least 20 um | 24.0 um at both levels | both first placements |
| plain channels between partitions | under 40 um | 30.0 um | Top level, first placement |
| partition cells | 17,000 planned (sign-off setting 34,000, at most 1.5 times) | about 72,000 without buffers | Partition RTL timing |
| mutants caught, all / control, top | 26 of 30 / 14 of 20 | 24 of 30 / control passes, on the draw of commit 6897484 (27 / 16 on the first draw after the better bench) | Top level, first mutation run |
| mutants caught, all / control, partition | 26 of 30 / 14 of 20 | 15 / 7 | Partition, first mutation run |
| line and branch coverage | 90% | passed (coverage check) | sign-off function checks |
| clock insertion 5.1 ns within 0.1 ns, skew 0.8 ns, copies 0.2 ns | | not built (trial tree: copies 0.314 ns) | |
| static IR drop | 2% partition, 1% top | not run | |
| DRC, LVS, antennas | clean | not run | |

Closed: the specification and review table, the protocol models (`make model`, all specified
rules pass and every unprotected variant gives its counterexample), the RTL of both levels, the
testbench and reference model (four runs pass, both figures within bounds), the unit tests with
upset injection (41 top, 19 partition), the constraints of modes fast, slow and shift, lock,
design, bench and coverage at both levels, and placement of both levels with copy separation,
chains and channels held by the floorplan check.

Open, each listed in `signoff/pending` where a check measures it: placed timing at both levels
(the partition is four times its planned size and 800 um wide, so its wires are long), the
partition's utilization (placement in the copy stripes does not converge below 3,198 um), the
partition's size against the sign-off setting, mutants at both levels, the clock trees, routing,
GDS, sign-off of every layout check, the views for hand-off, and the project's own sign-off
scripts (flat timing, clock insertion, scan shift, four-state netlist simulation, IR drop of
both levels). The false hold paths inside one clock in the top's constraints (the sequencer's
and the clock mux's synchronizers, which share a clock in modes fast and slow) rest on the unit
tests' late-settling synchronizer model, with no proof or assertion tied to them yet. The RTL is
not frozen.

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
| `make ci` | the test command: unit tests, sign-off function checks (lock, design, bench, mutants) at both levels, the partition through placement with its floorplan check, the partition's views, and `signoff run --early` at both levels; ends with a line "N passed, N failed" |
| `make unit` | unit tests of both levels |
| `make model` | the Murphi models (about 8 minutes, outside CI) |
| `make LEVEL=sched_channel synth floorplan place cts route final` | the flow of one level, a database per stage under `build/` |
| `make LEVEL=sched_channel abstract` | the partition's LEF and Liberty, one session a corner |
| `make LEVEL=... check-floorplan` | holds a placed database to the floorplan and scan targets |
| `make LEVEL=... picture` | a small layout picture of a stage, for the run records |
| `make signoff` | both levels to GDS and the sign-off command at each (routing does not converge yet) |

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
| `scripts/` | CI, the floorplan check and the layout picture |
| `doc/` | specification, interface, review table |
| `runs/` | run table and records |
