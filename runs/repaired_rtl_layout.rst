Both levels laid out again on the repaired RTL
==============================================

Both levels were built again from synthesis on the repaired RTL (record "RTL repairs: initialization,
unaligned INCR bursts, DLL relock, refresh behind a tag stall, mux reset, disagreement count"), with
the flow of commit e1a31ab: the partition with 8 threads to its clock tree and 10
threads in detailed routing, the top with 4 threads on the partition's clock-stage views
(``make LEVEL=sched_channel abstract ABSTRACT_SOURCE=4_cts``, one session a corner). For comparison,
the partition was also built to global route on the RTL of 3f2007a on the same machine, with the same
flow and 8 threads.

Partition
---------

.. list-table::
   :header-rows: 1

   * - figure
     - RTL of 3f2007a
     - repaired RTL
   * - cells after the clock tree (buffers and ties)
     - 92,215 (13,690)
     - 91,779 (13,735)
   * - cell area after the clock tree
     - 1,289,002 um2
     - 1,292,528 um2
   * - setup after the tree's repair, flow estimate, mode fast, slow corner
     - -1.32 ns, TNS -90.1 ns
     - -0.09 ns, TNS -0.38 ns
   * - hold after the tree's repair
     - +0.05 ns
     - +0.05 ns
   * - global route
     - 9.87 m, 0 overflow
     - 9.94 m, 0 overflow
   * - Metal2 to Metal5 use at global route
     - 74.3%, 66.9%, 55.6%, 27.6%
     - 74.6%, 66.8%, 56.3%, 28.3%
   * - detailed route after passes 0 to 9
     - 106,247, 77,966, 74,791, 22,642, 14,902, 11,396, 9,107, 7,964, 7,001, 6,298 (the clean clone's
       run, 8 threads)
     - 108,360, 78,917, 76,196, 24,419, 16,249, 12,071, 9,600, 8,298, 7,727, 7,232 (10 threads)
   * - detailed route after passes 10 to 16
     - 4,476, 3,503, 2,871, 2,492, 2,327, 2,184, 2,022
     - 5,176, 4,012, 3,411, 3,022, 2,760, 2,570, 2,430 (10 threads)
   * - detailed route after passes 17 to 24
     - 6,129 after pass 17, 2,055 after pass 20, 1,730 after pass 24
     - 5,625, 2,453, 1,662, 1,498, 1,447, 1,345, 1,341, 1,270 (10 threads)
   * - detailed route after passes 25 to 28
     - -
     - 2,533, 1,553, 1,351, 1,088 (6 threads); 990 after pass 29 (14 threads, chunk not saved)

The global route on the RTL of 3f2007a repeated the clean clone's (9.87 m, the same use on each
layer), so its placement is taken to be that of the route whose chunks reached 1,730 violations after pass 24 (record
"Partition, copy state dealt to the triplets by a trial placement"). On the repaired RTL the tree's
setup repair found 69 rebuffer cells in runs of three or more, which the clock stage removes before
it repairs again, and none on the earlier RTL. The slack after the tree differs by 1.2 ns between
the two RTLs, within the spread that earlier records put on the placement alone, so it is not read as
a gain of the repairs. The detailed route of the repaired RTL leaves 2 to 15% more violations than
the earlier one after each of its first ten passes, at about 35 minutes a pass beside the top's
route and a CI run.

.. image:: repaired_rtl_partition_grt.png

The partition at global route (``make LEVEL=sched_channel STAGE=5_1_grt picture``): copy A, B and C
flops in red, blue and yellow stripes, with four banks under the queue SRAM (purple), the copies' own
state in the middle and four banks above the DFI registers along the south edge, other flops in green
and logic in grey.

A map of the global route's guides on the RTL of 3f2007a, in 40 um tiles (``gui::dump_heatmap`` has no data in a batch
session) shows the horizontal layers busiest in the middle of the core. In the logic band between the
lower banks and the copies' state, where the earlier route left most of its violations after pass 20, the guides
on Metal3 and Metal5 are among the densest of the core, while Metal5 near the west and east edges is almost
empty. Cell area and pin count in that band are no higher than in the other band, so the window is
one of wiring that converges on the copies' select logic and voters, not of crowded cells. No
placement change was made from it.

.. image:: repaired_rtl_partition_route.png

The router's report after pass 5 on the repaired RTL (12,071 markers, kept before the next chunk
deleted the stage's report), drawn in magenta over the first chunk's database after pass 6
(``make LEVEL=sched_channel STAGE=5_2_route_chunk1 MARKERS=... picture``). 6,660 markers (55%) lie in
the middle fifth of the core's width and 6,342 (53%) in the second fifth of its height, most of them
in the logic bands on either side of the copies' state and in the state band itself, west of the
middle. The densest 100 um tiles are those from (500, 400) um (1,063 markers), (700, 500) and
(600, 900). 1,542 lie in the window where the earlier route left most of its violations after pass
20 (x 560 to 760 um, y 520 to 640 um). By kind: Metal2 shorts 5,453, Metal2 spacing 2,739, Metal3
shorts 1,644, Metal4 shorts 1,044, Metal5 shorts 432, and 752 spacing markers on Metal3 to Metal5.

Top
---

.. list-table::
   :header-rows: 1

   * - figure
     - repaired RTL
   * - setup after the tree's repair, flow estimate
     - -0.05 ns
   * - hold after the tree's repair
     - +0.05 ns
   * - global route
     - 3.68 m, 0 overflow
   * - detailed route
     - 22,561 after pass 0, 529 after pass 6, 321 after pass 9, 79 after pass 16, 15 after pass 24, 0 after pass 39
   * - antenna repair
     - 133 antenna violations after the route, then 8, 3 and 0 after the three rounds and their
       routes, which ended with 11, 21 and 24 router violations left (the first from 7,115, the second
       from 385), so the routed database holds 24

.. image:: repaired_rtl_top_route.png

The top after its route's last chunk (``make LEVEL=bafoussam_sched STAGE=5_2_route_chunk8 picture``):
the four partitions and the FIFO SRAMs as macros, the front end's flops in the north arm.

Partition route, passes 10 to 28
--------------------------------

The second session resumed the route at its newest saved chunk (``make LEVEL=sched_channel
NUM_CORES=10 route-chunks`` in the same build), at about 13 minutes a pass for passes 10 to 16 and 5 to
12 minutes for passes 18 to 24, beside the top's ECO at 4 threads. From pass 18 on the repaired RTL's
route stays below the earlier RTL's (1,498 against 2,055 after pass 20, 1,270 against 1,730 after
pass 24). Passes 17 and 25 are the schedule's steps that rip up every net in their windows, and the
count rose after each (5,625 and 2,533). Chunks now end every four passes from pass 16 on
(``ROUTE_CHUNK_ENDS``), and each keeps a copy of its own report (``5_2_route_chunkN_drc.rpt``). The
route was restarted at 6 threads after pass 24 to make room for the trial below. Its seventh chunk
left 1,088 after pass 28 (saved). The eighth (passes 29 to 32, 14 threads) left 990 after pass 29
and was running, not yet saved, when this section was written.

.. image:: repaired_rtl_partition_chunk6.png

The router's 1,270 markers after pass 24, in magenta over the sixth chunk's database. By kind: Metal2
shorts 617, Metal2 spacing 308, Metal3 shorts 122, Metal4 shorts 99, Metal5 shorts 50, and 73
spacing markers on Metal3 to Metal5. Nearly all lie in the two logic bands on either side of the
copies' state band, the densest 50 um tiles being those from (650, 900) um (131 markers),
(450, 450) um (109) and (650, 850) um (109). The banks' stripes, the queue SRAM and the DFI band are
nearly clean.

Trial: cells spread in the crowded windows
------------------------------------------

A script on the sixth chunk's database (not committed) took the 50 um tiles with 30 markers or
more and their neighbours (72 tiles), gave each of the 10,446 cells inside one free site on each side,
locked the other 81,333 cells, legalized (average move 0.6 um), and took the wires off the 10,637 nets
of moved cells and of the report's markers, to be routed again along their global guides in a chunk
of passes 25 to 28 at 4 threads. The chunk's first step, which routes the unrouted nets, stood at
21,330 markers at 50% and 61,158 at 90% of the die, against 1,380 at the same step of the
unchanged route, and the trial was stopped. So many rerouted nets reopen the route far more than the
spreading gains, and the spread is not taken into the flow.

Top, final stage, ECO and sign-off
----------------------------------

The final stage had been cut in its report's pictures and was run again (``make
LEVEL=bafoussam_sched NUM_CORES=4 final``). ``make LEVEL=bafoussam_sched NUM_CORES=4 eco`` then ran
every round with the flow of commit a74b04c. The first round's route ended with no router violation,
so the 24 markers of the routed database were cleared by the round's own route, and the new step that
routes the nets of markers left after the antenna rounds again (flow/common/eco_common.tcl,
flow/common/route_chunk.tcl) had nothing to do in any round. The capacitance buffer of commit fc33f51
was placed once, after u_status/_5_/Y (358.2 fF against 300 before the ECO).

The sign-off command ran on the top's database before and after the ECO, with an untracked
configuration that reads the partition's clock-stage views and leaves the partition's GDS out (``--only
logic,layout,timing`` and, after the ECO, ``gatesim``; drc and lvs not run):

.. list-table::
   :header-rows: 1

   * - figure
     - before the ECO (base 6_final)
     - after the ECO
   * - groups passed
     - 15 (routing, slack, clocks, electrical, sdc fail)
     - 18 (slack, electrical, sdc fail), gatesim 8 of 8
   * - router check
     - 3 shorts at u_fifo2's read side (the 24 markers)
     - pass
   * - setup, slow corner
     - -0.815 ns, mode fast, 54 endpoints (a FIFO skid count to its clock gate)
     - -0.064 ns in modes fast and slow, 1 endpoint, u_fifo1/u_write/u_state/u_copy_c/q[0] to
       u_line_slice1/u_main_gate/u_cell/GATE
   * - hold
     - -0.282 ns at axi_arready in mode shift, -0.007 ns at a FIFO SRAM input
     - met in every mode and corner (+0.028 ns)
   * - slew and capacitance
     - 12 slew pins (3.217 ns at an antenna diode), 3 capacitance pins (u_sequencer/_210_/Y 1,318 fF)
     - 4 slew pins at 2.52 ns against 2.507 (ANTENNA_545/A and u_fifo1/u_sram_high/wire5927/A);
       capacitance passes
   * - clocks
     - clock slew 205.7 ps against 150 at the typical corner, port skew 1.272 ns in mode shift
     - pass
   * - port budgets
     - scan_in[7] in modes fast and slow, scan_out[7] in mode fast
     - the same: scan_in[7] [-5.263, -3.081] ns in mode fast (the listed fault of the command),
       [0.010, 2.192] ns in mode slow (min at most 0), scan_out[7] [-0.0165, 2.983] ns in mode fast
       (max at least 3)
   * - power, IR drop
     - 35.51 mW, drop passes
     - 35.53 mW, drop passes (453 VSS pin shapes)
   * - note
     - the power counts the partitions only as far as their clock-stage views state any, an estimate
       (358.1 mW on the earlier top with the routed partition's views)
     -

The flow's own extraction read the last round's setup at +0.188 ns, where sign-off reads -0.064 ns, a
larger gap than the 0.10 to 0.25 ns that the last round's margin of 0.3 ns was set from. The path
runs through weak drivers on long nets that the electrical rounds left inside the slew limit: the
register's own output drives 200 fF at a 1.25 ns slew, u_fifo1/u_write/_413_ (inv_1) 224 fF at
1.14 ns, and u_line_slice1/_115_ (nand2_1) 246.7 fF at 2.29 ns into the gate's enable, where the
gate's setup alone takes 0.637 ns. With slews this slow the two extractions differ most. These
figures rest on the partition's clock-stage views and are estimates for the top as it will be built
on the final partition.

Not run
-------

The partition's route had not converged when this record was written, so its ECO stage, views,
sign-off, DRC and LVS were not run, and the top was routed on the partition's clock-stage views. The
top's DRC and LVS were not run on this layout, nor the project's own scripts at either level.
