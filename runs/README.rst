Runs
====

One row for each run that decided something. Slack is at the slow corner in mode fast unless
the record says otherwise; a dash is a figure that the run did not reach.

``signoff.csv`` is generated: the sign-off command writes it (``signoff run ... --record``), and its
record check holds later runs to its figures. The partition's rows come from its second whole run on
the first routed layout, the top's from the run of every group but DRC in the record "Top level on the
routed partition, first whole sign-off run".

.. list-table::
   :header-rows: 1

   * - record
     - RTL
     - level
     - stage reached
     - WNS ns
     - TNS ns
     - hold ns
     - overflow
     - DRC
     - area
     - cells
   * - Partition, first placement
     - 01:10 snapshot
     - sched_channel
     - trial clock tree, global route stopped
     - -21.27 (-21.40 after the tree)
     - -83,671
     - +0.05
     - not converged
     - -
     - 800 x 3,198 um, 41.9%
     - 77,768 placed
   * - Partition RTL timing, quick placed estimates
     - 916f306 to 0494c47
     - sched_channel
     - placement with repair, no stripes
     - -3.90 (logic only -0.29)
     - -9,680
     - -
     - -
     - -
     - 800 x 2,500 um core
     - 72,186 without buffers
   * - Top level, first placement
     - c3ae6f3
     - bafoussam_sched
     - detailed placement
     - -12.97
     - -5,341
     - -
     - -
     - -
     - 4,010 x 3,688 um
     - 14,671 placed
   * - Top level, first mutation run
     - 9af461e, rerun on 4064c1b
     - bafoussam_sched
     - function checks
     - -
     - -
     - -
     - -
     - -
     - -
     - 23, 27 of 30; 24 of 30 on the draw of 6897484
   * - Partition, first mutation run
     - bf7eb7f
     - sched_channel
     - function checks
     - -
     - -
     - -
     - -
     - -
     - -
     - 15 of 30 and 7 of 20 caught
   * - Top level, timing on the new floorplan
     - 5da84b5 and 18d59c4
     - bafoussam_sched
     - detailed placement
     - -7.93 before, -4.22 after (top's own logic met)
     - -1,991 before, -1,153 after
     - -
     - 0.099 after (0.199 reverted before)
     - -
     - 6,500 x 1,888.6 um
     - 17,499 and 20,279 placed
   * - Partition outline and routing congestion
     - 0e7e16b
     - sched_channel
     - trial clock tree, global route trials
     - -12.76 (p2), -13.90 (p7), repair_design only
     - -21,545 (p2), -26,085 (p7)
     - -
     - 113,827 (p2), 5,351 (p5), 7,615 (p7), adjustments 0.15/0.3/0.05
     - -
     - 1,422.5 x 1,398.6 um, 54.0%
     - 78,791 placed (p1)
   * - Partition with the command register
     - 11739d8
     - sched_channel
     - clock tree with repair, global route stopped
     - -3.45 (flow), -4.19 (mode fast, propagated)
     - -6,659 (flow)
     - +0.05
     - not cleared in an hour (Metal2 to Metal5)
     - -
     - 1,422.5 x 1,398.6 um, 53.9% placed
     - 80,203 placed
   * - Top level on the merged RTL (row only; paths as in the README)
     - 737c2b7
     - bafoussam_sched
     - detailed placement
     - -5.85 (top's own logic met, sys_clk +1.12)
     - -1,842
     - -
     - -
     - -
     - 6,500 x 1,888.6 um
     - -
   * - Partition, banks in blocks of rows
     - 5e09f23
     - sched_channel
     - detailed route stopped after two passes
     - -5.91 (flow, after the tree)
     - -8,712
     - +0.05
     - 0 after 12 iterations
     - 93,366, then 66,357
     - 1,422.5 x 1,398.6 um, 54.8% placed
     - 80,602 placed
   * - Partition, slew target for repair_design
     - d6717cf
     - sched_channel
     - detailed route limited to three passes, fill, GDS
     - -1.99 (flow, after the tree)
     - -393
     - +0.05
     - 0 (Metal3 derated 0.25, 50 iterations)
     - 122,683, 94,204, 91,742
     - 1,422.5 x 1,398.6 um, 59.7% placed
     - 79,031 synthesized
   * - Top level, controller clock tree and first global route
     - d6717cf
     - bafoussam_sched
     - clock tree, global route stopped
     - -4.79 (flow, after the tree)
     - -104
     - +0.05
     - 6,501 edges, 14,281 (iteration 20)
     - -
     - 6,500 x 1,888.6 um
     - -
   * - Top level, north arm and global route
     - d6717cf
     - bafoussam_sched
     - global route with repair
     - -0.67 after the tree, -0.45 at global route (flow)
     - -1.45
     - +0.05
     - 0 after 5 iterations
     - -
     - 6,500 x 2,008.6 um
     - 23,650 placed
   * - Partition, Metal2 relief for detailed routing
     - d6717cf
     - sched_channel
     - detailed route, converging, not finished at the time of this table
     - -1.99 (flow, after the tree)
     - -393
     - +0.05
     - 0 after 12 iterations (Metal2 derated 0.3)
     - 90,755, 62,220, 61,211, 16,230, 9,173, 6,035, then 982 after pass 11
     - 1,422.5 x 1,398.6 um, 59.7% placed
     - 79,031 synthesized
   * - Top level, detailed routing (r3: repair margins, scan return)
     - 33c722b
     - bafoussam_sched
     - detailed route, antenna repair, fill, GDS (partition cell empty)
     - -0.29 mode fast, +0.83 mode slow (extracted)
     - -2.93
     - -0.16 fast and slow, -0.69 shift
     - 0 after 4 iterations
     - 0 after 14 iterations and one antenna round
     - 6,500 x 2,008.6 um
     - 23,650 placed before repair
   * - Top level, hold ECO as a flow variant
     - 33c722b
     - bafoussam_sched
     - hold ECO in two rounds (flow constraints, mode shift), antenna repair, final report, GDS
       (partition cell empty)
     - -0.495 signed off
     - -9.68 signed off
     - met in every mode, signed off (99 hold buffers)
     - -
     - 0 after each round's last iteration
     - 6,500 x 2,008.6 um
     - -
   * - Partition, RTL timing after the clock tree
     - 983f688
     - sched_channel
     - clock tree
     - -1.58 (flow, after the tree; -1.99 before)
     - -302
     - +0.05
     - -
     - -
     - 1,422.5 x 1,398.6 um
     - 78,558 synthesized
   * - Partition, detailed route with Metal2 held back by 0.45
     - 01c08e4
     - sched_channel
     - detailed route, not finished at the time of this table
     - -1.99 (flow, after the tree)
     - -393
     - +0.05
     - 0 within 50 iterations (Metal2 0.45, Metal3 0.2)
     - 80,549, 48,926, 46,590, 10,638, 4,632, then 8 after pass 45
     - 1,422.5 x 1,398.6 um, 59.7% placed
     - 79,031 synthesized
   * - Partition, detailed route with Metal2 held back by 0.45 (second route)
     - 97ca201
     - sched_channel
     - detailed route, stopped by the machine in pass 14, no database
     - -1.58 (flow, after the tree)
     - -302
     - +0.05
     - 0 after 36 iterations
     - 83,607 after pass 0, 251 after pass 13
     - 1,422.5 x 1,398.6 um
     - 78,558 synthesized
   * - Partition, refill words loaded as read
     - c3f3d7c
     - sched_channel
     - clock tree
     - -2.64 (flow, after the tree)
     - -374
     - -
     - -
     - -
     - 1,422.5 x 1,398.6 um
     - 81,370 synthesized
   * - Partition, queue port from registered flags
     - 0820698, 3f2007a
     - sched_channel
     - clock tree
     - -0.70 and -0.79 (flow, after the tree; -1.58 for 97ca201)
     - -44.7 and -89.5
     - +0.05
     - -
     - -
     - 1,422.5 x 1,398.6 um
     - 82,850 and 82,387 synthesized
   * - Top level on the partition pins of 97ca201
     - 97ca201
     - bafoussam_sched
     - routed, hold ECO, sign-off timing groups
     - -0.315 (signed off, partition as clock-stage views)
     - -
     - +0.026
     - 0
     - 0 after pass 9
     - 1.3056e7 um2 die
     - -
   * - Top level, slew and capacitance repair in the hold ECO (dropped)
     - 97ca201
     - bafoussam_sched
     - routed, ECO with repair_design, sign-off timing groups
     - -0.288 (signed off, partition as clock-stage views)
     - -
     - +0.032
     - 0
     - 0
     - 1.3056e7 um2 die
     - -
   * - Partition, clock tree with rebuffer runs matched inside the hierarchy
     - 3f2007a
     - sched_channel
     - clock tree
     - -0.44 (flow, after the tree)
     - -11.5
     - +0.05
     - -
     - -
     - 1,422.5 x 1,398.6 um
     - -
   * - Detailed routing resumed from a saved database
     - 97ca201
     - bafoussam_sched
     - detailed route in two sessions
     - -
     - -
     - -
     - 0
     - 551 saved, 3 after 8 passes resumed
     - -
     - -
   * - Partition, global route of the RTL of 3f2007a
     - 3f2007a
     - sched_channel
     - global route, overflow not cleared
     - -0.44 (flow, after the tree)
     - -11.5
     - +0.05
     - 1,344 gcells after 40 iterations (flow); 362 with Metal2 at 0.4
     - -
     - 1,422.5 x 1,398.6 um
     - -
   * - Partition, DFI registers in a low band
     - 3f2007a
     - sched_channel
     - global route (detailed route started)
     - -0.52 (flow, after the tree); -0.16 with test_mode held
     - -1.87
     - +0.05
     - 0 after 34 iterations
     - -
     - 1,422.5 x 1,398.6 um
     - -
   * - Top level on the partition views of the low DFI band
     - 3f2007a
     - bafoussam_sched
     - routed, ECO with its electrical round, sign-off timing, antenna, routing and placement groups
     - +0.031 (signed off, partition as clock-stage views)
     - 0
     - -0.011 (mode shift, fast corner)
     - 0 after 5 iterations
     - 0 after pass 11
     - 1.3056e7 um2 die
     - -
   * - Top level on the partition views of 3f2007a
     - 3f2007a
     - bafoussam_sched
     - routed, hold ECO, sign-off timing groups
     - -0.316 (signed off, partition as clock-stage views)
     - -
     - +0.037
     - 0 after 5 iterations
     - 0 after pass 10
     - 1.3056e7 um2 die
     - -
   * - Top level, status register clock and chain 7's scan ports
     - 97ca201
     - bafoussam_sched
     - routed, hold ECO and clock padding, sign-off timing, routing, antenna and placement groups
     - -0.316 (signed off, partition as clock-stage views)
     - -
     - +0.026
     - 0
     - 0
     - 1.3056e7 um2 die
     - -
   * - Top level, electrical and setup round of the ECO
     - 3f2007a
     - bafoussam_sched
     - routed, electrical and setup round, hold ECO and clock padding, sign-off timing, routing, antenna and placement groups
     - -0.149 (signed off, partition as clock-stage views; -0.316 before)
     - -
     - +0.026
     - 0
     - 0
     - 1.3056e7 um2 die
     - -
   * - Partition, taller outline and its detailed route
     - 3f2007a
     - sched_channel
     - global route; detailed route in chunks, running (pass figures in the record)
     - -0.25 (OpenSTA after the tree, test_mode held at 0)
     - -3.50
     - -
     - 0 after 17 iterations
     - 18,836 after pass 6 (first chunk), running
     - 1,422.5 x 1,527.12 um, 52.9% at global placement
     - -
   * - Top level on the taller partition, with port buffers
     - 3f2007a
     - bafoussam_sched
     - routed, ECO with two electrical rounds and the clock round ahead of the hold rounds, sign-off timing, antenna, routing and placement groups
     - +0.047 (signed off, partition as clock-stage views; -0.392 before the ECO)
     - 0
     - -0.196 (mode shift, fast corner); +0.033 after the round with the fast corner alone
     - 0 after 6 iterations
     - 0 after pass 11 and four antenna rounds
     - 1.3891e7 um2 die
     - -
   * - Partition, first pass to GDS and sign-off on an unconverged route
     - 3f2007a
     - sched_channel
     - route stopped after pass 6 (make route-stop), fill, GDS, views, whole sign-off run; placement density 0.58 trial to 30% of the first pass
     - -2.391 (signed off, mode fast, slow corner)
     - -1,155
     - +0.0115
     - 0 after 17 iterations
     - 19,055 in the router; 17,783 rule hits and 6,167 shorts in sign-off; DRC 3 of 11 rules pass, LVS 544 shorts
     - 1,422.5 x 1,527.12 um, 63% after routing
     - 78,897 without buffers and ties
   * - Top level on the routed partition, first whole sign-off run
     - 3f2007a
     - bafoussam_sched
     - ECO on the routed partition's views, sign-off (whole run stopped by the out-of-memory killer in DRC, other groups run again), own scripts on both routed levels
     - +0.066 (signed off, every mode and corner met)
     - 0
     - +0.025
     - 0 after 6 iterations
     - routing check passes; DRC not run to the end
     - 1.3891e7 um2 die
     - -
   * - Top level placed and routed again on the routed partition's abstract
     - 3f2007a
     - bafoussam_sched
     - floorplan to GDS on the routed partition's LEF and views, ECO, partition straps as top supply pins, sign-off groups but DRC, then DRC alone
     - -0.000041 (signed off, 1 endpoint; modes slow and shift met)
     - -0.000041
     - +0.014
     - 0 after 6 iterations, 3.75 m
     - routing check passes
     - 1.3891e7 um2 die
     - -
   * - Partition, copy state dealt to the triplets by a trial placement
     - 3f2007a
     - sched_channel
     - copy state fences in the order of a trial placement, clock tree, global route, detailed route to pass 3 (stopped once for memory, then again from global route); global route with Metal2 0.45 stopped
     - -0.73 (after the tree, OpenSTA, test_mode held; -0.25 by name)
     - -53.61
     - +0.05
     - 0 after 9 iterations, 9.87 m
     - 22,642 after pass 3 (35,417 by name)
     - 1,422.5 x 1,527.12 um
     - -
   * - Detailed routing resumed from a saved database
     - 3f2007a
     - sched_channel
     - resumed at the router's next pass: the partition's saved route after pass 6, in single-step mode (4 threads)
     - -
     - -
     - -
     - 0
     - 19,070 found on the saved route, 17,174 after pass 7 (17,528 after the router's own resumed pass 3)
     - 1,422.5 x 1,527.12 um
     - -
   * - Top ECO, clock leaves cut at their widest gap and setup sized after the hold rounds
     - 3f2007a
     - bafoussam_sched
     - ECO again on the same routed top with three changed stages, then from its clock round with the ring clock's status gate padded; sign-off groups but drc, lvs and function; a last round with the flow's constraints tried and dropped
     - -0.015141 (signed off, 1 endpoint; -0.005461 before the gate padding, -0.122 with the dropped round)
     - -0.015141
     - +0.036
     - 0 after 6 iterations, 3.75 m
     - routing check passes
     - 1.3891e7 um2 die
     - 24,442 placed
   * - Partition, copy state dealt to the triplets by a trial placement
     - 3f2007a
     - sched_channel
     - ``make signoff`` from a clean clone of f0903ec: synthesis to the detailed route's first chunk (passes 0 to 6), saved; second and third chunks (passes 7 to 12) on ea2b760, fourth to sixth (13 to 24) on 30bfef0, saved
     - -
     - -
     - -
     - 0 after 9 iterations, 9.87 m
     - 9,107 after pass 6 (18,836 by name), 6,298 after pass 9, 2,871 after pass 12, 2,022 after pass 16, 2,055 after pass 20 (most in one 200 x 120 um window of voters), 1,730 after pass 24
     - 1,422.5 x 1,527.12 um
     - -
   * - Top ECO, a last round that sizes mode fast's setup paths after the shift rounds
     - 3f2007a
     - bafoussam_sched
     - one more ECO round on the ECO's result, three forms; sign-off groups but drc, lvs and function on the one kept
     - +0.014567 (signed off; -0.005644 with pin swaps)
     - 0
     - +0.036
     - 0 after 6 iterations, 3.75 m
     - routing check passes
     - 1.3891e7 um2 die
     - 24,444 placed
   * - Partition ECO stage
     - 3f2007a
     - sched_channel
     - the stage's first electrical round on the first routed layout (unconverged), stopped in its detailed route; the rest of the chain on a copy of the final database
     - -1.817 before the round, -1.006 after its sizing (flow extraction)
     - -643.9 before the round
     - -
     - -
     - -
     - -
     - 133 buffers, 2,389 cells sized up
   * - Top level laid out again with a row between each FIFO's SRAMs, on the state-order partition's views
     - 3f2007a
     - bafoussam_sched
     - synthesis to GDS and the whole ECO with its last round in mode fast; sign-off groups but drc, lvs and function; DRC in a run of its own without the partitions' GDS
     - +0.053156 (signed off)
     - 0
     - +0.026
     - 0 after 3 extra iterations, 3.69 m
     - 0 after pass 21 and three antenna rounds; DRC front, back and wells parts no marker
     - 1.3891e7 um2 die
     - 24,264 placed
   * - Partition floorplan check as a CI gate at global placement
     - 3f2007a
     - sched_channel
     - global placement, then detailed placement for the check there
     - -
     - -
     - -
     - -
     - -
     - 1,422.5 x 1,527.12 um, 52.9% (58.9% placed)
     - 72,331 at global placement
   * - RTL repairs: initialization, unaligned INCR bursts, DLL relock, refresh behind a tag stall, mux reset, disagreement count
     - 3f2007a and 03f6dea
     - both
     - unit benches, top-level bench and CI's function checks
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - Both levels laid out again on the repaired RTL
     - 03f6dea
     - sched_channel
     - detailed route, in progress
     - -0.09 after the tree (flow estimate)
     - -0.38
     - +0.05
     - 0, 9.94 m
     - 1,088 after pass 28 (7,232 after pass 9, 1,270 after pass 24)
     - 1,422.5 x 1,527.12 um
     - 91,779 after the tree
   * - Both levels laid out again on the repaired RTL, trial of cells spread in the crowded windows
     - 03f6dea
     - sched_channel
     - first step of a route chunk from pass 24's database, stopped
     - -
     - -
     - -
     - -
     - 61,158 at 90% of the step (1,380 unchanged)
     - 1,422.5 x 1,527.12 um
     - 10,446 cells spread
   * - Both levels laid out again on the repaired RTL
     - 03f6dea
     - bafoussam_sched
     - ECO and sign-off groups (no drc, lvs) on the partition's clock-stage views
     - -0.064 signed off, modes fast and slow (-0.05 after the tree, flow estimate)
     - -0.064
     - +0.028 signed off
     - 0, 3.68 m
     - 0 after pass 39, 24 after three antenna rounds, 0 after the ECO
     - 6,500 x 2,137.12 um
     - -
   * - Wire loads at sign-off's scale, and the partition's first route of the repaired RTL taken to GDS
     - 03f6dea
     - sched_channel
     - route chunk 8, then stopped and taken to GDS
     - -2.856 signed off, slack and electrical groups (-2.197 on the flow's unscaled extraction)
     - -1,253
     - +0.033 signed off
     - 0, 9.94 m
     - 990, 981, 892, 844 after passes 29 to 32; 943 stopped, 244 antenna nets
     - 1,422.5 x 1,527.12 um
     - -
   * - Wire loads at sign-off's scale, trial reroute of the violations' nets
     - 03f6dea
     - sched_channel
     - 551 nets of chunk 7 unrouted and routed again, stopped after three passes
     - -
     - -
     - -
     - -
     - 10,193, 5,580, 4,749
     - 1,422.5 x 1,527.12 um
     - -
   * - Wire loads at sign-off's scale, first ECO round on the stopped route
     - 03f6dea
     - sched_channel
     - first electrical round's detailed route (one pass), stopped
     - -2.856 before, -0.977 after sizing (scaled)
     - -1,518.9 before
     - -
     - -
     - 141,848 after one pass
     - 1,422.5 x 1,527.12 um
     - 3,074 cells sized, 261 buffers
   * - Wire loads at sign-off's scale, partition placed and routed again
     - 03f6dea
     - sched_channel
     - global route with repair, detailed route started
     - -0.163 on the global routes (-0.943 before their repair; -0.16 after the tree), scaled
     - -3.5
     - +0.007
     - 0, 9.96 m
     - in progress
     - 1,422.5 x 1,527.12 um
     - -
   * - Wire loads at sign-off's scale, top ECO again
     - 03f6dea
     - bafoussam_sched
     - whole ECO with the scaled parasitics, sign-off groups (no drc, lvs) on the partition's clock-stage views
     - +0.195 signed off, every mode
     - 0
     - +0.051 signed off
     - 0, 3.68 m
     - 0 after the ECO
     - 6,500 x 2,137.12 um
     - -
   * - Top ECO with a buffer after drivers over the slew limit, and the partition's second route
     - 03f6dea
     - bafoussam_sched
     - whole ECO with the slew-driver rule, sign-off groups (no drc, lvs) on the partition's clock-stage views
     - +0.196 signed off, every mode
     - 0
     - +0.018 signed off (removal, fast corner)
     - 0, 3.68 m
     - 0 after the ECO
     - 6,500 x 2,137.12 um
     - -
   * - Top ECO with a buffer after drivers over the slew limit, and the partition's second route
     - 03f6dea
     - sched_channel
     - detailed route, chunk 5 (passes 17 to 20)
     - -
     - -
     - -
     - 0, 9.96 m
     - 2,045 after pass 20 (1,498 on the first route); running
     - 1,422.5 x 1,527.12 um
     - -
   * - Top ECO with a buffer after drivers over the slew limit, and the partition's second route
     - 03f6dea
     - sched_channel
     - global route again with tighter adjustments over the 12 bins of most violations (two trials)
     - -
     - -
     - -
     - overflow left after 50 extra iterations in both
     - -
     - 1,422.5 x 1,527.12 um
     - -
   * - Top port buffers in rows under the partitions
     - 03f6dea
     - bafoussam_sched
     - global route, on the partition's clock-stage views
     - +0.02 after the tree, -0.243 after the global route's repair
     - 0 after the tree, -0.93 after the global route
     - +0.05 after the tree, +0.050 after the global route's repair
     - 0 after 3 iterations, 3.68 m
     - -
     - 6,500 x 2,137.12 um
     - -
   * - Partition route with Metal4 at 0.42 um and Metal2 held back by 0.4
     - 03f6dea
     - sched_channel
     - detailed route, 6 violations after pass 36, then stopped at the session's end; databases not kept
     - -0.42 after the tree, -0.231 after the global route's repair
     - -2.71 after the tree
     - +0.06 after the tree, +0.050 after the global route's repair
     - 0, 9.81 m
     - 9 router violations after pass 32
     - 1,422.5 x 1,527.12 um
     - -
   * - Partition route with Metal3 held back by 0.25
     - 03f6dea
     - sched_channel
     - detailed route, pass 36 (passes 37 to 40 running)
     - -0.42 after the tree, -0.264 after the global route's repair
     - -2.71 after the tree, -5.1 after the global route's repair
     - +0.06 after the tree, -0.040 after the global route's repair
     - 0, 9.91 m
     - 10 router violations after pass 36
     - 1,422.5 x 1,527.12 um
     - -
   * - Top with port buffer rows, routed on the partition's clock-stage views
     - 03f6dea
     - bafoussam_sched
     - final stage, no ECO; sign-off's electrical group only
     - -
     - -
     - -
     - -
     - 0 router violations, 0 antenna nets
     - 6,500 x 2,137.12 um
     - -
