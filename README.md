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

![partition after its clock tree](runs/partition_dfi_band.png)

The partition `sched_channel` after its clock tree (record "Partition, DFI registers in a low band" in
`runs/`): copy A, B and C flops in red, blue and yellow stripes, each bank's flops in one block of rows
across two stripe triplets, four banks under the queue SRAM (purple, north-east) and four above the
DFI registers along the south edge, with the copies' own state in the band between them.

## Status

Not signed off, and the RTL is not frozen. The figures below come from the run records named in the
last column. The partition RTL on main is that of commit 3f2007a: refill words are loaded as read
(commit c3f3d7c) and the queue port is decided from registered flags. Its global route did not clear
its overflow on the earlier floorplan, whose tall DFI stripe left free rows under the lower banks
(runs/partition_global_route_queue_flags.rst). The DFI registers now stand in a low band along the
south edge, the free rows sit next to the copy state, and with Metal2 and Metal3 held back by 0.3 and
0.1 the global route clears after 34 iterations with 8% less wiring (runs/partition_dfi_band.rst).
After its clock tree the partition misses setup by 0.16 ns with `test_mode` held as in the sign-off
modes (0.52 ns in the flow, whose constraints leave `test_mode` free), within the 5% target of
0.36 ns. The RTL of 3f2007a filled 57.8% of that core at global placement against the specification's
53%, so the partition is now 128.5 um taller (1,422.5 x 1,527.12 um): 52.9% at global placement, the
global route clears after 17 iterations, and after its tree the partition misses setup by 0.25 ns with
`test_mode` held (runs/partition_outline_route.rst). Its detailed route runs in chunks with a saved
database after each (`make route-chunks`): 119,399, 88,365, 84,977, 35,417, 25,380, 21,196 and 18,836 violations
after passes 0 to 6, against 135,323 to 32,482 on the earlier outline, mostly in the copy state band, and it had not finished when these
figures were taken, so every routed partition figure below (marked "limited route") still comes from
the limited route of commit 46ab689 and the RTL of 01c08e4. Holding Metal2 back by 0.5 did not clear
the global route, and one free site beside every cell gave no fewer violations early in the first pass.

The top on the earlier outline's views, with its SRAM read registers placed at their pins and the ECO's
electrical and setup round, meets setup in every mode and corner in the sign-off command (worst +0.031
ns), misses hold by 0.011 ns at two tag inputs in mode shift, and leaves 6 slew, 3 capacitance and 7
clock slew pins over their limits (runs/top_dfi_band_views.rst). The top was built again on the taller
partition's clock-stage views (die 6,500 x 2,137.12 um), with a buffer at every port but the 215 that
join a partition pin (the flow's own port buffering overflowed the global route under the partitions):
it routes clean. After its ECO, which now runs the clock round ahead of the hold rounds, splits
clock leaves near the clock slew limit and repeats its electrical round, the sign-off command's
timing, antenna, routing and placement groups give setup met in every mode and corner (worst +0.047
ns), hold met in modes fast and slow, clock slew within its limit, no slew pin and one capacitance
pin over (303.4 fF against 300), and 121 ports without a buffer, against 204 before; hold misses by
0.196 ns in mode shift at 33 tag inputs, which the ECO's shift round, with both corners loaded, does
not see; the same round with the fast corner alone, now the ECO's last round, left hold met everywhere (+0.033
ns), and port skew in mode shift is 1.340 ns against 1.2 (runs/top_outline_ports.rst). The GDS has the partition's cell empty. A CI run from a clean clone on commit
30707ad (the taller outline) passed ("ci: 10 passed, 0 failed", one listed miss, the floorplan check at
global placement, now for 59 tie cells in the SRAM's keep-out at 52.9%) in 131 minutes at the lowest
priority on a machine busy with flow runs (59 minutes on 78aedee).

| target | specification | measured | run |
|---|---|---|---|
| column commands per 100 cycles on row-hit streams | at least 50 | 50 | bench workload, commit 9dab604 |
| AXI accept to ACTIVATE at an idle channel, beyond 3 sys_clk | at most 12 controller cycles | 11 | bench workload, commit 9dab604 |
| shortest phase of mc_clk_out over 42 rate switches | at least 3.636 ns | 3.636 ns | bench rate_switch, commit b594da7 |
| setup slack, slow corner, mode fast, partition | at least 0 | -0.25 ns after the clock tree with `test_mode` held at 0 on the taller outline (-0.16 ns on the earlier one; RTL 3f2007a); -4.23 ns signed off on the limited route | Partition, DFI registers in a low band (outline trial); `signoff run --only timing` |
| setup slack, slow corner, mode fast, top | at least 0 | +0.031 ns signed off on the routed top with its ECO, every mode and corner met (partition as clock-stage views of the low DFI band); +0.047 ns on the top of the taller outline with its ECO, every mode and corner met (Top level on the taller partition, with port buffers) | Top level on the partition views of the low DFI band; `signoff run --only timing,antenna,routing,placement` |
| hold slack | at least 0 | partition +0.05 after the tree, -0.072 ns signed off on the limited route (3 SRAM data pins); top -0.011 ns in mode shift at the fast corner (2 tag inputs), +0.040 ns in mode fast, signed off on its ECO; on the taller outline -0.196 ns in mode shift (33 tag inputs), modes fast and slow met | same; Top level on the taller partition, with port buffers |
| controller clock insertion, slow corner | 5.1 ns within 0.1 ns, window 0.8 ns | 5.115 ns mean, window 0.54 ns (placed, partitions as views); flat 5.026 ns, 0.720 ns | Top level, controller clock tree and first global route |
| copies of one register, clock arrival | within 0.2 ns | 0.248 ns (partition's own tree) | same, own script clock_tree |
| partition utilization | 53% at the start | 52.9% at global placement on the taller outline, 59.0% after repair_design (RTL 3f2007a; 57.8% and 64.2% on the earlier outline) | CI run on 30707ad; Partition, taller outline and its detailed route |
| flops of different copies apart | at least 20 um | 29.8 um partition, 24.0 um top | same, and Top level, timing on the new floorplan |
| plain channels between partitions | under 40 um | 30.0 um | Top level, north arm and global route |
| global route overflow | 0 | partition 0 after 17 iterations on the taller outline (34 on the earlier one); top 0 after 6 on it | Partition, taller outline and its detailed route; Top level on the taller partition, with port buffers |
| detailed route, partition | clean | running on the RTL of 3f2007a and the taller outline, 18,836 violations after pass 6, not finished; RTL 97ca201 at 251 violations after pass 13 when the machine stopped; limited route: 31,574 in the command's routing check, 80 antenna nets | Partition, taller outline and its detailed route; Partition, detailed route with Metal2 held back by 0.45 |
| detailed route and antenna, top | clean | routing and antenna checks pass after the ECO on the taller outline; no slew and no clock slew pin over, 1 capacitance pin (303.4 fF against 300), 121 ports without a buffer (6 slew, 3 capacitance and 7 clock slew pins on the earlier outline) | Top level on the taller partition, with port buffers |
| top power and IR drop | figure; 1% per rail | 36.4 mW; IR drop passes | same |
| partition power, mode fast, workload | figure | 67.1 mW (limited route, typical corner) | `signoff run --only power,ir`, commit 9dab604 |
| static IR drop, partition | 2% per rail | 0.044% VDD, 0.041% VSS (limited route) | same |
| partition cells | 17,000 planned (sign-off setting 34,000, at most 1.5 times) | 75,908 without buffers and ties (RTL 01c08e4); 82,387 synthesized cells with RTL 3f2007a | `signoff run --only logic`; Partition, queue port from registered flags |
| equivalence, RTL match, structure, crossings, gate-level bench, coverage (partition) | pass | pass on the final netlist (gatesim again with the bench's SRAM models, commit 7f9705c) | `signoff run --only logic`, `--only coverage,gatesim` |
| line and branch coverage | 90% | 99.7% / 99.1% partition, 99.2% / 97.7% top (RTL 3f2007a, CI run on 78aedee) | sign-off coverage |
| mutants caught, all / control | 85% / 70% | partition 19 of 19 / 19 of 20 (RTL 3f2007a, CI run on 78aedee); top 29 of 30 / 18 of 20 (same run) | `signoff run --only mutants` |
| static IR drop, both levels together | 3% per rail | not run on a routed layout (placed estimate 4.34% / 4.95%) | own script ir_drop |
| LVS, partition | clean | limited route: 2,565 shorts, 9 of 10 items pass | `signoff run --only decks` |
| DRC, partition | clean | limited route: 3 of 14 items pass (Metal2 spacing 14,121 hits, Metal4 spacing 1,651) | `signoff run --only decks` |

Closed: the specification and review table (R1 to R22), the protocol models (`make model`), the RTL
of both levels, the testbench and reference model (four runs pass, both figures within bounds; the
traffic run upsets check and data bits of words in all three SRAM kinds through the bench's own
models of the macros, and the workload runs most of its controller cycles at the fast period, which
the power check needs), the unit tests with upset injection and copy comparison (44 top, 29
partition), the constraints of modes fast, slow and shift, lock, design, bench, coverage and mutants
at both levels, placement of both levels with copy separation, chains and channels held by the
floorplan check, global routes of both levels without overflow (the partition on the RTL of 3f2007a and its taller
outline), the top's controller clock tree at its insertion target, the partition's power and IR drop in the sign-off command, and the project's
own sign-off scripts (scan shift, four-state netlist simulation, flat timing, controller clock tree,
IR drop of both levels, each seen to fail on a bad input).

Open, each listed in `signoff/pending` where a check measures it: the partition's detailed route with
its antenna repair, and its GDS, views and full sign-off run, on the RTL of 3f2007a; the partition's
floorplan check at global placement (52.9% on the taller outline, but 59 tie cells of the SRAM not yet
legalized out of its keep-out there); the top's DRC and LVS (which
wait for the partition's GDS), its one capacitance pin, the 121 ports that join a partition pin without a buffer, its port
skew in mode shift, and a full sign-off run of both levels in one go; timing at both levels (the partition's bank state
and head issue paths, -0.25 ns after the tree on the taller outline; the top's hold in mode shift at 33 tag inputs,
-0.196 ns, with the partition as clock-stage views; `scan_in[7]`'s budget in mode fast, which
counts from the mux's own flops and which the sign-off command reads against the whole controller
clock's mean arrival, listed as a fault of the command with the script `offset_budget` in its place,
tried again with signoff 1.6d with the same result, and which itself misses by 11 ps on the top of
3f2007a because the budget counts from the first of the mux's flops,
runs/top_status_clock_and_scan_ports.rst); the partition's size against the sign-off setting; the copies' 0.2 ns skew in the partition's tree; the hand-off views (`make views` is written,
but needs routed levels); and the RTL freeze. The review rows R21 and R22 change the plan and have not
had an independent reading. Surviving mutants without a better test in the sign-off bench: the
partition's tag FIFO output register without reset (the top's tag slice does not define its data while
`dpN_tag_valid` is low, so the bench, which sees the partition only through the top, cannot observe
it; the partition's unit test `tag_reset` catches it and fails on a forced bad register), and at the
top (CI run on commit 8463c54) one copy's running flop in the clock mux (the mux enables have no
disagreement compare, a known limit of the specification), the FIFO read side's ahead_equal term (the
FIFO then reads a word every second cycle, which the queue SRAM's port hides and for which the
specification gives no rate) and its third skid slot's load (it reloads the word that the SRAM output
still holds); the DFI command and tag logs of all four runs match the unmutated design cycle by cycle
for each. The tag room, the tag FIFO's output register and the input buffer with the second copy of
its read pointer are held once, listed among the exposed parts of the specification. The partition's
input buffer loads `req_word` on every ready cycle, which adds toggling that has not been measured.
The Murphi models pass with the time limit raised to 1,800 s on a loaded machine
(`MURPHI_TIME_LIMIT`).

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
| `make LEVEL=... route-chunks` | detailed routing in chunks from the global route, a saved database after each, so that a stopped route resumes at its last chunk; `route` and `final` then go on from its result |
| `make LEVEL=... eco` | hold repair on a routed database as flow variant `eco`, a round with the flow's constraints and one with mode shift's, at the top a first round that repairs slew, capacitance and the worst setup paths and a last round that pads the clock of port registers behind the controller clock's wide gate, then its final report and GDS (the top's sign-off configuration reads this variant) |
| `make LEVEL=sched_channel abstract` | the partition's LEF and Liberty, one session a corner |
| `make LEVEL=... check-floorplan` | holds a placed database to the floorplan and scan targets |
| `make LEVEL=... picture` | a small layout picture of a stage, for the run records |
| `make signoff` | both levels to GDS, the sign-off command at each, then `make signoff-scripts` (the partition's detailed route takes hours) |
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
