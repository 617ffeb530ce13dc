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

![partition after its clock tree](runs/partition_slew_target.png)

The partition `sched_channel` after its clock tree (record "Partition, slew target for
repair_design" in `runs/`): copy A, B and C flops in red, blue and yellow stripes, each bank's flops
in one block of rows across two stripe triplets, four banks under the queue SRAM (purple, north-east)
and four above the DFI registers, with the copies' own state in the band between them.

## Status

Not signed off. The figures below come from the run records named in the last column; the partition's
routed figures and its sign-off items come from commit d6717cf's RTL with the flow of commit 46ab689,
and the sign-off command's results from runs on commit e8f8c00. The partition reached GDS from a
detailed route that was limited to 3 of its 64 passes, so its layout is far from clean. The top
reached its clock tree, and its global route did not clear its overflow in the north arm. The RTL is
not frozen. A CI trial from a clean clone on commit fded7dd passed in about 36 minutes on a
busy machine ("ci: 10 passed, 0 failed", one listed miss, the floorplan check at global placement);
later commits change only documents, the pending list and a Makefile rule that CI does not use.

| target | specification | measured | run |
|---|---|---|---|
| column commands per 100 cycles on row-hit streams | at least 50 | 50 | bench workload, commit b594da7 |
| AXI accept to ACTIVATE at an idle channel, beyond 3 sys_clk | at most 12 controller cycles | 11 | bench workload, commit b594da7 |
| shortest phase of mc_clk_out over 42 rate switches | at least 3.636 ns | 3.636 ns | bench rate_switch, commit b594da7 |
| setup slack, slow corner, mode fast, partition | at least 0 | -1.99 ns after the clock tree (flow); -4.23 ns signed off on the limited route | Partition, slew target for repair_design; `signoff run --only timing` |
| setup slack, slow corner, mode fast, top | at least 0 | -4.79 ns after the clock tree (flow), worst on the scan_in[7] budget | Top level, controller clock tree and first global route |
| hold slack | at least 0 | partition +0.05 after the tree, -0.072 ns signed off (3 SRAM data pins); top +0.05 after the tree | same |
| controller clock insertion, slow corner | 5.1 ns within 0.1 ns, window 0.8 ns | 5.115 ns mean, window 0.54 ns (placed, partitions as views); flat 5.026 ns, 0.720 ns | Top level, controller clock tree and first global route |
| copies of one register, clock arrival | within 0.2 ns | 0.248 ns (partition's own tree) | same, own script clock_tree |
| partition utilization | 53% at the start | 53% at global placement, 59.7% after repair_design | Partition, slew target for repair_design |
| flops of different copies apart | at least 20 um | 29.8 um partition, 24.0 um top | same, and Top level, timing on the new floorplan |
| plain channels between partitions | under 40 um | 30.0 um | Top level, timing on the new floorplan |
| global route overflow | 0 | partition 0; top 6,501 edges after 20 iterations, stopped | both records above |
| detailed route, partition | clean | 91,742 router violations after 3 passes; 31,574 in the command's routing check; 80 antenna nets | Partition, slew target; `signoff run --only layout` |
| partition cells | 17,000 planned (sign-off setting 34,000, at most 1.5 times) | 75,908 without buffers and ties | `signoff run --only logic` |
| equivalence, RTL match, structure, crossings, gate-level bench, coverage (partition) | pass | pass on the final netlist | `signoff run --only logic`, `--only coverage,gatesim` |
| line and branch coverage | 90% | 99.4% / 98.4% partition, 98.9% / 97.5% top | sign-off coverage, commit 5da84b5 |
| mutants caught, all / control | 85% / 70% | partition 17 of 19 not equivalent (89.5%) / 19 of 20; top passes with 4 survivors of 30 and 2 of 20 | `signoff run --only mutants`, commit e8f8c00 |
| static IR drop, both levels together | 3% per rail | not run on a routed layout (placed estimate 4.34% / 4.95%) | own script ir_drop |
| LVS, partition | clean | 2,565 shorts, 9 of 10 items pass | `signoff run --only decks` |
| DRC, partition | clean | 3 of 14 items pass (Metal2 spacing 14,121 hits, Metal4 spacing 1,651) | `signoff run --only decks` |

Closed: the specification and review table (R1 to R22), the protocol models (`make model`), the RTL
of both levels, with each scheduler copy's registered command and the partition's inputs, tag room and
request ready registered, the testbench and reference model (four runs pass, both figures within
bounds), the unit tests with upset injection and copy comparison (44 top, 23 partition), the
constraints of modes fast, slow and shift with assertions behind the same-clock hold exceptions,
lock, design, bench, coverage and mutants at both levels, placement of both levels with copy
separation, chains and channels held by the floorplan check, the partition's global route without
overflow, the top's controller clock tree at its insertion target, and the project's own sign-off
scripts (scan shift, four-state netlist simulation, flat timing, controller clock tree, IR drop of
both levels, each seen to fail on a bad input).

Open, each listed in `signoff/pending` where a check measures it: a clean detailed route of the
partition (the router needs about 27 minutes a pass and left 91,742 violations after three, mostly
Metal2 spacing and shorts at 59.7% utilization); the top's global route, which overflows in the
north arm's strips beside the FIFO stacks and under the partitions' north edges; timing at both
levels (the partition's refill path from the SRAM output register through the SEC-DED decoder to
the banks in the south row, and its tag outputs; the top's scan_in[7] budget and the partition-view
ports); the partition's size against the sign-off setting; the power workload's period in the
sign-off configuration, without which the command runs neither power nor IR drop; the copies' 0.2 ns
skew in the partition's tree; the top's GDS and every top-level sign-off item; the hand-off views
(`make views` is written, but needs routed levels); and the RTL freeze. The review rows R21 and R22
change the plan and have not had an independent reading. Surviving mutants that still want better
tests: a check-bit decode and one flip line of the SEC-DED decoders and the tag FIFO's push
condition (partition), and one copy's logic in the clock mux and the scheduler copies' enqueue terms, a check-bit decode, and two FIFO read-side terms (top), which the
voters mask at every port and only the unit benches' copy comparisons see. The tag room is a single
shared flop, listed among the exposed parts of the specification.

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
| `make signoff` | both levels to GDS, the sign-off command at each, then `make signoff-scripts` (the partition's detailed route takes hours, and the top's global route does not clear its overflow yet) |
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
