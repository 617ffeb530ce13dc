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

![partition, repaired RTL, detailed route](runs/partition_metal3_route.png)

The partition `sched_channel` of the repaired RTL in its detailed route after pass 24, with the
router's 17 markers left then (record "Partition route with Metal3 held back by 0.25"): copy A, B
and C flops in red, blue and yellow stripes, each bank's flops in one block of rows, four banks under
the queue SRAM (purple, north-east) and four above the DFI registers along the south edge, and the
copies' own state in the band between them.

## Status

Not signed off. The RTL was frozen at commit 3f2007a and repaired at commit 03f6dea for six faults
that tests showed (record "RTL repairs: initialization, unaligned INCR bursts, DLL relock, refresh
behind a tag stall, mux reset, disagreement count"). Initialization ends with the OCD default and OCD
exit writes of EMR1, an INCR burst ends at its size-aligned start plus its bytes, no command follows a
DLL reset within 100 controller cycles, a due refresh is selected apart from an aged head, each mux
enable opens only on a view of the other enable taken after its own source was selected, and the
disagreement count starts once every copy is out of reset. Each repair has a unit test and a
top-level bench check that fail on 3f2007a and pass on 03f6dea. An RTL change needs a reason from a
report, a review or a failing test.

**Where the layout stands.** The last finished layout of both levels, and the hand-off views that
`make views` collected from it, are of the RTL and flow of commit 3f2007a, which has all six faults.
The layout of the repaired RTL is not finished at either level: no `signoff run` passes on it, and
`make views` has not been run on it. Every layout figure below and in the table names its RTL.

**Partition, repaired RTL** (flow of commit 077c121; record "Partition route with Metal3 held back
by 0.25"). Built again from synthesis: after the clock tree the flow estimates setup at -0.42 ns and
hold at +0.06 ns; global route 9.91 m without overflow, setup -0.264 ns and hold -0.040 ns (one scan
data pin) after the repair on the global routes. The detailed route left 65,475 router violations
after pass 0, 369 after pass 9, 21 after pass 20, 17 after pass 24, 12 after pass 32 (at four
places on Metal2 in the middle of the upper logic band, two of them against the clock's input and
root nets) and 10 after pass 36; it was running on in passes 37 to 40 at commit time. 144 nets stood over the antenna ratio after pass 24, before any
antenna repair. Fill, the ECO stage, the views, the slack on the routed wires, sign-off, DRC and LVS
have not been run on this route.

**Top, repaired RTL**, laid out so far only on the partition's clock-stage views, which makes its
figures estimates for the top on the final partition. After its whole ECO (electrical rounds of
commit 7486a2b; record "Top ECO with a buffer after drivers over the slew limit, and the partition's
second route"), setup is +0.196 ns and hold +0.018 ns in every mode and corner, and the worst slew
2.504 ns against 2.507. The command's electrical group fails 121 ports that join a partition pin
with no buffer, and its sdc group fails the port budget of `scan_in[7]` in mode fast, a listed fault
of the command, which the script `offset_budget` passes. DRC, LVS and the project's other scripts
were not run on it. The top flow now fixes a buffer under each of the 120 switching DFI partition
pins, in two rows along the die's south edge (commit 5eb6225; record "Top port buffers in rows under
the partitions"); built to global route only, on the same views: 3.68 m without overflow, setup
-0.243 ns and hold +0.050 ns after the repair on the global routes; the 88 phase 1 DFI outputs, held
constant, keep no buffer. Built again to its final stage, without the ECO (record "Top with port
buffer rows, routed on the partition's clock-stage views"), it routes with no router violation and
no antenna net, and the command's electrical group finds one port without a buffer, `scan_clk`, in
place of 121, besides slew and capacitance misses that the ECO's electrical rounds are to repair.

**Layout of 3f2007a, the hand-off views.** The partition's routed layout, a route stopped after
pass 6 and taken to GDS (record "Partition, first pass to GDS and sign-off on an unconverged
route"), gave `SIGNOFF OPEN` with 21 checks passing and routing, antenna, DRC, LVS, setup in mode
fast (-2.391 ns) and 6 slew pins open. The top on that partition's abstract was taken through its
whole ECO (records "Top ECO, a last round that sizes mode fast's setup paths after the shift rounds"
and "Top level laid out again with a row between each FIFO's SRAMs, on the state-order partition's
views"), with setup and hold met in every mode and corner. The project's own scripts on those
layouts: scan shift through all 8 chains, the four-state simulation and IR drop of both levels pass,
and flat timing and the controller clock script fail.

**Wire loads.** The sign-off command scales every extracted capacitance by 1.12 at the slow corner
and 0.88 at the fast one. The ECO rounds and the views read each corner's parasitics with that scale,
and the partition's placement and global route estimate wires with it (record "Wire loads at
sign-off's scale, and the partition's first route of the repaired RTL taken to GDS"); the top's
stages before its ECO use the platform's values.

The measured outline:

| level | die | core in the floorplan | utilization |
|---|---|---|---|
| `sched_channel` | 1,422.5 x 1,527.12 um | 1,420.58 x 1,519.56 um from (0.96, 3.78) | 52.9% at global placement from the 53% start (CI run on 25d4439), 59.0% after repair_design and 63.4% routed (first routed layout, RTL 3f2007a) |
| `bafoussam_sched` | 6,500 x 2,137.12 um | 6,498.08 x 2,133.34 um from (0.96, 0) | 70.7% with the partitions and SRAMs as macros (sign-off placement check on the top laid out again, RTL 3f2007a) |

**CI.** The last run of `.ci/run` from a clean clone with an empty HOME, on commit d513aac, passed
in 38 minutes. The floorplan check at global placement is a gate in CI (record "Partition floorplan
check as a CI gate at global placement").

Figures in the table are of the RTL of 3f2007a unless they name the repaired RTL.

| target | specification | measured | run |
|---|---|---|---|
| column commands per 100 cycles on row-hit streams | at least 50 | 50 | bench workload, commit 9dab604; again in the partition's whole sign-off run |
| AXI accept to ACTIVATE at an idle channel, beyond 3 sys_clk | at most 12 controller cycles | 11 | bench workload, commit 9dab604; again in the partition's whole sign-off run |
| shortest phase of mc_clk_out over 42 rate switches | at least 3.636 ns | 3.636 ns | bench rate_switch, commit b594da7 |
| setup slack, slow corner, mode fast, partition | at least 0 | repaired RTL: -0.264 ns after the repair on the global routes (flow estimate; not signed off). RTL 3f2007a: -2.391 ns signed off on its routed layout (1,557 of 13,090 endpoints; mode slow +0.255 ns), on nets that the unconverged route left long, with no ECO | Partition route with Metal3 held back by 0.25; Partition, first pass to GDS and sign-off on an unconverged route |
| setup slack, slow corner, mode fast, top | at least 0 | repaired RTL on the partition's clock-stage views, after the whole ECO: +0.196 ns signed off in every mode (estimate for the top on the final partition). RTL 3f2007a: +0.014567 ns signed off after the ECO's last round in mode fast (modes slow +0.537 ns and shift +1.863 ns) | Top ECO with a buffer after drivers over the slew limit, and the partition's second route; Top ECO, a last round that sizes mode fast's setup paths after the shift rounds |
| hold slack | at least 0 | repaired RTL: partition -0.040 ns after the repair on the global routes (flow estimate, one scan data pin); top on the partition's clock-stage views +0.018 ns (a removal check at the fast corner) after the whole ECO, in every mode and corner (estimate). RTL 3f2007a: partition +0.0115 ns, top +0.036 ns, signed off in every mode and corner; flat timing of both levels -0.067 ns in mode shift at one top port | Partition route with Metal3 held back by 0.25; Top ECO with a buffer after drivers over the slew limit, and the partition's second route; Partition, first pass to GDS; Top ECO, a last round that sizes mode fast's setup paths after the shift rounds; own script flat_timing |
| controller clock insertion, slow corner | 5.1 ns within 0.1 ns, window 0.8 ns | flat on the routed layouts: 4.982 ns mean, window 0.666 ns (4.994 ns and 0.694 ns with the earlier top; 5.026 ns and 0.720 ns on the placed databases) | own script clock_tree, Top level placed and routed again on the routed partition's abstract |
| copies of one register, clock arrival | within 0.2 ns | 0.215 ns on the routed layouts (partition's own tree; 0.248 ns placed) | same |
| partition utilization | 53% at the start | 52.9% at global placement on the taller outline, 59.0% after repair_design, 63% of the core after routing (RTL 3f2007a) | CI run on 30707ad; Partition, first pass to GDS |
| flops of different copies apart | at least 20 um | 29.8 um partition, 24.0 um top | Partition, taller outline; Top level, timing on the new floorplan |
| plain channels between partitions | under 40 um | 30.0 um | Top level, north arm and global route |
| global route overflow | 0 | repaired RTL: partition 0 (9.91 m); top 0 on the partition's clock-stage views (3.68 m, with the port buffer rows) | Partition route with Metal3 held back by 0.25; Top port buffers in rows under the partitions |
| detailed route, partition | clean | not finished. Repaired RTL, flow of commit 077c121: 17 router violations after pass 24, 12 after pass 32 and 10 after pass 36, running on in passes 37 to 40 at commit time. RTL 3f2007a: routed layout stopped after pass 6 and passes 0 to 2 again, 19,055 router violations, in the command's routing check 17,783 rule hits and 6,167 shorts, 189 antenna nets not repaired | Partition route with Metal3 held back by 0.25; Partition, first pass to GDS and sign-off on an unconverged route |
| detailed route and antenna, top | clean | repaired RTL on the partition's clock-stage views: routing and antenna checks pass after the whole ECO, slew within its limit (2.504 ns against 2.507), 121 ports without a buffer; the same on the top of 3f2007a; with the port buffer rows, before the ECO, no router violation and no antenna net, 1 port without a buffer (scan_clk) | Top ECO with a buffer after drivers over the slew limit, and the partition's second route; Top ECO, clock leaves cut at their widest gap and setup sized after the hold rounds; Top with port buffer rows, routed on the partition's clock-stage views |
| partition power, mode fast, workload | figure | 80.6 mW (first routed layout, typical corner; clock 46.2 mW) | Partition, first pass to GDS |
| static IR drop, partition | 2% per rail | 0.070% (first routed layout) | same |
| top power, mode fast, workload, and static IR drop | figure; 1% per rail | 358.1 mW, 323.0 mW of it in the partitions' and SRAMs' views; drop 0.064% (0.77 mV) with the partitions' straps as top supply pins (1.21% on the earlier top, fed only from the partitions' north edges) | Top level placed and routed again on the routed partition's abstract |
| static IR drop, both levels together | 3% per rail | 0.070% VDD, 0.063% VSS on the routed layouts (1.47% and 1.43% before the partitions' straps became top supply pins) | own script ir_drop, Top level placed and routed again on the routed partition's abstract |
| partition cells | 17,000 planned (sign-off setting 34,000, at most 1.5 times) | 78,897 without buffers and ties on the final netlist; 82,386 synthesized cells (RTL 3f2007a) | Partition, first pass to GDS |
| equivalence, RTL match, structure, crossings, gate-level bench (both levels) | pass | pass on the final netlists of the first routed partition and of the top after its ECO | the two records above |
| line and branch coverage | 90% | repaired RTL: 99.7% / 99.1% partition, 99.2% / 97.6% top (CI run on e1a31ab); RTL of 3f2007a: 99.7% / 99.1% partition (whole sign-off run), 99.2% / 97.7% top (its sign-off groups on the routed partition's views) | sign-off coverage |
| mutants caught, all / control | 85% / 70% | repaired RTL: partition 16 of 18 / 16 of 20, top 28 of 30 / 18 of 20 (CI run on e1a31ab, and the function groups on c0d079a); RTL of 3f2007a: partition 19 of 19 / 19 of 20 (whole sign-off run), top 29 of 30 / 18 of 20 (its sign-off groups on the routed partition's views) | sign-off mutants |
| scan shift through every chain, four-state outputs after reset | pass | pass on the final netlists: 8 top chains of 42 to 6,516 flops through the partitions' chains; no control output unknown | own scripts scan_shift and four_state, Top level placed and routed again on the routed partition's abstract |
| LVS, partition | clean | first routed layout: 544 shorts, 9 of 10 items pass | Partition, first pass to GDS |
| DRC, partition | clean | first routed layout: 3 of 11 rules pass (Metal2 spacing 2,321 hits, Metal4 spacing 445) | same |
| DRC and LVS, top | clean | no DRC verdict (the kit's maximal deck stopped by the out-of-memory killer at 32.9 GB, three times in all); the other deck parts: the partitions' own violations, 3,072 off-grid Metal1 pins inside the partitions' queue SRAMs, and 5,791 Metal2 spacing markers where the FIFO SRAMs abut; LVS 12 of 13 items pass (the partition's inside is not shown clean while its own run is open) | Top level placed and routed again on the routed partition's abstract |

Closed: the specification and review table (R1 to R22 and R27), the protocol models (`make model`), the RTL
of both levels (frozen at commit 3f2007a, repaired at commit 03f6dea), the testbench and reference model (four runs pass, both figures within bounds; the
traffic run upsets check and data bits of words in all three SRAM kinds through the bench's own
models of the macros, and the workload runs most of its controller cycles at the fast period, which
the power check needs), the unit tests with upset injection and copy comparison (47 top, 43
partition, on the repaired RTL), the constraints of modes fast, slow and shift, lock, design, bench, coverage and mutants
at both levels, placement of both levels with copy separation, chains and channels held by the
floorplan check, global routes of both levels without overflow, the top's layout of 3f2007a on the routed partition's
abstract, its routing, antenna, macros and static drop checks and its hold in every mode and corner, on the top of the
repaired RTL after its ECO the command's routing, antenna, clocks, gatesim, power, IR and slack groups, setup and hold
in every mode and corner (on the partition's clock-stage views), the partition's power and IR
drop in the sign-off command, and of the project's own sign-off scripts on the routed layouts: scan
shift, four-state netlist simulation and IR drop of both levels (each script seen to fail on a bad
input).

Open, each listed in `signoff/pending` where a check measures it:

- the partition's layout of the repaired RTL (flow of commit 077c121): the end of its route (10
  router violations after pass 36, the route running on at commit time), its ECO
  stage, views, sign-off, DRC and LVS, and then the top on the final partition views with its ECO
  and sign-off;
- the port budget of `scan_in[7]` in mode fast, listed as a fault of the command, with the script
  `offset_budget` in its place (it passes on the top after its last ECO, with no tolerance);
- the top port `scan_clk`, which meets logic with no buffer (the 120 switching DFI outputs now have
  theirs, seen by the command's electrical group on a top routed on the partition's clock-stage
  views, before its ECO);
- the partition's floorplan check at detailed placement, where `make signoff` runs it (58.9% after
  repair_design against 53% +- 3; at global placement, where CI runs it, it passes at 52.9%), and the
  partition's size against the sign-off setting;
- the top's DRC (no verdict, since the kit's maximal deck needs more memory than this machine had
  beside other runs) and LVS, which cannot show the partition's inside clean while its own run is open;
- flat timing and the controller clock script (RTL 3f2007a: the partition's setup miss, 67 ps of hold
  at one port in mode shift, mean insertion 4.982 ns against 5.1 +- 0.1, copies 0.215 ns apart against
  0.2);
- `make signoff` and `make views` from a clean checkout, which have not ended, since the partition's
  route takes longer than a session;
- the design review rows R23 to R26, R28 and R29, from a second reading of the plan as changed by R21
  and R22: the select-and-vote loop and the refill path stretched across the partition with no wire
  budget (serious), the latency table's sum and the unenforced 130 um voter bound (moderate), and a
  possible tCKE shortfall at a self-refresh exit close to its entry and figures of the floorplan
  (minor).

Weaknesses:

- Surviving mutants without a better test in the sign-off bench: the partition's tag FIFO output
  register without reset (the top's tag slice does not define its data while `dpN_tag_valid` is low,
  so the bench cannot observe it; the partition's unit test `tag_reset` catches it), and at the top one
  copy's running flop in the clock mux (the mux enables have no disagreement compare, a known limit of
  the specification), the FIFO read side's ahead_equal term (the FIFO then reads a word every second
  cycle, which the queue SRAM's port hides and for which the specification gives no rate) and its third
  skid slot's load (it reloads the word that the SRAM output still holds). The DFI command and tag logs
  of all four runs match the unmutated design cycle by cycle for each.
- On the repaired RTL, lost resets of the bank registers `head_open` and `head_rank` in one copy, an
  inverted bank control bit in one copy's next-state logic, and one copy's reset synchronizer stuck
  high in a partition at the top survive, because the voting corrects them and they differ only in the
  first cycle after a release, which the disagreement count no longer sees. No test at the ports can
  catch these four kinds on this RTL.
- The aged target is the lowest-numbered aged bank, where the specification's fairness table speaks
  of a rotation, and the fairness bound was not derived again for the refresh target selected apart.
- The mux's longest output stop at a handover grew from about 40 to about 54 ns, which no document
  bounds, and its new wait counts are not voted. An upset in the first cycle after an aligned release
  of the copies is not counted. The relock wait holds every command of the channel for 100 cycles, not
  only its READs.
- The tag room, the tag FIFO's output register and the input buffer with the second copy of its read
  pointer are held once, listed among the exposed parts of the specification. The partition's input
  buffer loads `req_word` on every ready cycle, which adds toggling that has not been measured.
- The Murphi models pass with the time limit raised to 1,800 s on a loaded machine
  (`MURPHI_TIME_LIMIT`).
- The top's figures on the repaired RTL rest on the partition's clock-stage views, so they are
  estimates for the top on the final partition.
- On the top's last ECO the FIFO read address net u_fifo2/read_address[3] meets the slew limit by
  3.4 ps with its driver unchanged, and why its slew fell by 0.16 ns from the ECO before was not
  traced. The electrical rounds buffer a driver only where its own output is over the slew limit, not
  where its loads are.
- The partition's router violations still gather in the middle of the upper logic band, where global
  routing loads every layer at once; the route stood at 17 from pass 22 to pass 24, and new global
  and detailed routes for the nets in those violations made them worse (139 after seven passes).
  Holding Metal3 back by 0.25 brought the route to its tail sooner, but from pass 32 on it stands no
  lower than the route with 0.1 did (10 against 6 after pass 36).
- The top's port buffers are fixed and kept from resizing, so the ECO's electrical rounds cannot
  size them. The floorplan check lets the two port buffer rows into the partitions' keep-out, at
  least 2 um under the partitions, and allows only those buffers there. Under the partitions a via
  stack from Metal1 to TopMetal1 stands about every 20.75 um on each row's rail, and whether the
  router reaches the partition pins and buffers around them has not been tried. Their supply joins
  rely on pdngen keeping the strap ends below each partition in line with the partition's straps.
- Only the partition's placement and global route estimate wires at sign-off's scale. The top's
  stages before its ECO still use the platform's values, since its layout was not built again; its ECO
  rounds read the scaled parasitics. The electrical rounds' margins (0.3 ns of setup, 30% of a slew or
  capacitance limit) were set while the flow read its wires unscaled and were not derived again.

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
| `make LEVEL=... route-finish` | ends a route whose count has stopped falling at its last saved chunk: antennas are repaired, the nets in the router's violations get new wires, and `final` goes on from it |
| `make LEVEL=sched_channel route-stop` | ends a route that has not converged at its last saved chunk (the router's first passes again, no antenna repair), so that `final`, the views and sign-off can run on it |
| `make LEVEL=... eco` | the ECO on a routed database as flow variant `eco`: two rounds that repair slew, capacitance and the worst setup paths on the extracted wires (every round reads them with sign-off's capacitance scale at each corner); at the top a clock round that pads the clock of port registers behind the controller clock's wide gate and of the ring clock's status gate and splits clock leaves near the clock slew limit; hold rounds with the flow's constraints and mode shift's, each sizing setup paths under 0.1 ns after its hold repair; a last round that sizes mode fast's setup paths; then its final report and GDS. Both levels' sign-off configurations, the top's flow (once the partition's ECO views exist) and `make views` read this variant; `ECO_ROUTE_END_ITER` and `ECO_SKIP_ANTENNAS` shorten its routing on a route that has not converged |
| `make LEVEL=sched_channel abstract FLOW_VARIANT=eco ABSTRACT_SOURCE=6_final` | the partition's LEF and Liberty from its ECO, one session a corner |
| `make LEVEL=sched_channel abstract` | the partition's LEF and Liberty, one session a corner |
| `make LEVEL=... check-floorplan` | holds a placed database to the floorplan and scan targets |
| `make LEVEL=... picture` | a small layout picture of a stage, for the run records; `MARKERS=` a detailed-route report draws its violations over it |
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
