Partition, copy state dealt to the triplets by a trial placement
================================================================

The partition on its taller outline, RTL of 3f2007a, the flow of commit 1142d29 with
``STATE_ORDER = placement`` (flow/sched_channel/fences.tcl), 8 threads, its own build folder. The
first routed layout (record "Partition, first pass to GDS and sign-off on an unconverged route")
left 97% of the router's violations in the middle fifth of the core, and this run tries the first
cause found there.

.. image:: partition_state_order.png

The picture is the database after the clock tree, drawn as in the earlier records.

Cause
-----

Each copy's own state (465 flops a copy outside the banks: the copy's ``state`` vector of 228 bits,
the timing set ``cfg_timing_q`` of 82, the two ranks' state of 64 each, and a few flags) is split
into eight equal parts, one in each triplet of the state band. The parts were taken in name order,
so on the first routed layout the timing set stood in the westmost triplet (x 14 to 208 um), the
ranks' state in the next three (x 190 to 568 um) and the ``state`` vector east of them, although the
timing set and the ranks' state feed every bank and the select logic. Counting the final database's
cells by module (a script read in OpenROAD, not committed), all of the ranks' 4,300 cells lay west of
x = 900 um, and the region of the router's violations held the densest logic of the core (68%
against 59% elsewhere, 0.165 signal pins per um2 against 0.125, in 50 um bins).

Fix
---

With ``STATE_ORDER = placement``, the floorplan hook that builds the copy fences first runs a global
placement with the bank and DFI fences only, reads where each copy state register settles, and deals
the registers to the triplets from west to east in the order of their mean x over the three copies,
so that the three copies of a register still share a triplet. The cells are then unplaced again, and
the flow goes on as before. The log names each triplet's first and last register (copy A)::

   copy state triplet 0: u_reset_sync/stage1_q$_DFF_PN0_ to cfg_timing_q[65]$_DFF_PN1_
   copy state triplet 3: state[1922]$_DFF_PN0_ to rank_0/state[35]$_DFF_PN0_
   copy state triplet 7: next_state[1875]$_DFF_PN0_ to rank_1/state[60]$_DFF_PN0_

The ranks' state now lies in the eastern half, and the select logic's mean x moved from about 790 to
about 630 um.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - by name (first routed layout)
     - by trial placement (this run)
   * - placement wirelength (HPWL)
     - 7.557 m
     - 7.265 m
   * - after the tree, OpenSTA with placement parasitics, ``test_mode`` and ``scan_en`` held at 0
     - -0.25 ns, TNS -3.50 ns, 49 endpoints
     - -0.73 ns, TNS -53.61 ns, 253 endpoints
   * - global route
     - 10.18 m, 0 overflow after 17 extra iterations
     - 9.87 m, 0 overflow after 9
   * - Metal2 to Metal5 use at global route
     - 74.3%, 68.2%, 57.3%, 31.4%
     - 74.3%, 66.9%, 55.6%, 27.6%
   * - detailed route, pass 0
     - 119,399
     - 106,247
   * - pass 1
     - 88,365
     - 77,966
   * - pass 2
     - 84,977
     - 74,791
   * - pass 3
     - 35,417
     - 22,642

The worst paths after the tree are the same kind in both: a copy's ``state[1877]`` fans out across
the whole core to every bank and ends, through the bank's logic and voter, at a bank's hit select or
report register. One placement each cannot separate the ordering from the placement's own spread,
which earlier records put at up to 1.2 ns on one RTL.

A second trial held back 0.45 of Metal2 and 0.2 of Metal3 at global route on this placement, as the
route that converged on the earlier RTL did; its overflow was not cleared after 26 extra iterations
(15 minutes), and it was stopped to free memory for the top's DRC.

Each of the router's first three passes left 11 to 12% fewer violations than on the first routed
layout. The route was then stopped in its pass 3 (31 minutes a pass, 8 threads), before the first
chunk had saved its database: a watch on the machine's free memory stopped it when the top's DRC
deck (31 GB) and a second deck part (7 GB) left 0.7 GB free, so that the top's DRC could end. Started again from the same global route once that DRC had ended,
it repeated passes 0 to 2 to the violation (106,247, 77,966 and 74,791), as the router does at a
fixed thread count. Its pass 3 left 22,642 violations, 36% fewer than the 35,417 of the first
routed layout's pass 3 and close to that route's 21,196 after pass 5. The route was stopped again in
its pass 4 by the end of the machine session, before its first chunk (passes 0 to 6) had saved a
database, so passes 4 to 6 were not compared.

Outcome
-------

``STATE_ORDER = placement`` is the partition's setting from commit 423f5da on, on the strength of
the router's first four passes and the shorter global route. The setup after the tree (-0.73 ns
against -0.25) is left to the partition's ECO on the routed database.

The ``make signoff`` run from a clean clone of commit f0903ec (the same partition flow, 8 threads)
placed and routed the partition again from its RTL. Its router repeated the trial's passes to the
violation, and went on:

.. list-table::
   :header-rows: 1

   * - after pass
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
   * - copy state by name (first routed layout)
     - 119,399
     - 88,365
     - 84,977
     - 35,417
     - 25,380
     - 21,196
     - 18,836
   * - by trial placement, clean clone
     - 106,247
     - 77,966
     - 74,791
     - 22,642
     - 14,902
     - 11,396
     - 9,107

Pass 6 left 52% fewer violations than the first routed layout's, and the first chunk saved its
database (about 35 minutes a pass on 8 threads, 4 hours for the chunk). The run was then stopped
in the router's own resumed chunk, the clone brought to the commit that resumes chunks at the next
pass, and ``make signoff`` started again there, so that its second chunk steps on from pass 7; that
chunk was lost at the session's stop before it saved.

Second chunk
------------

``make signoff`` was started again in the clone on commit ea2b760 (same route chunk code), 8 threads,
beside other runs of 4 threads each. The chunk resumed from the first chunk's database in single-step
mode; its incremental pass found the saved violations again, and the router's passes 7 to 9 followed
(``5_2_route_chunk2.log``)::

   [INFO DRT-0199]   Number of violations = 9383.
   [INFO DRT-0199]   Number of violations = 7964.
   [INFO DRT-0199]   Number of violations = 7001.
   [INFO DRT-0199]   Number of violations = 6298.
   route chunk 5_2_route_chunk2.odb: 6298 violations left

About 26 minutes a pass, 1 h 22 min for the chunk with loading and the incremental pass. The pace is
15%, 12% and 10% fewer a pass. Carried on at 10%, pass 48, the last chunk's end, would leave about
100; the passes from 10 on raise the marker costs (the router's schedule), whose effect on this
route is not known yet.

Third and fourth chunks
-----------------------

The third chunk, on the same commit, found 6,496 violations on the second chunk's database and took
them to 4,476, 3,503 and 2,871 after passes 10 to 12 (marker cost 24 to 32 in the router's schedule,
against 8 to 16 before), 54 minutes for the chunk. ``make signoff`` was then started again on commit
30bfef0 (the partition's ECO stage), and the fourth chunk found 2,988 and left 2,492, 2,327, 2,184
and 2,022 after passes 13 to 16, about 15 minutes a pass::

   route chunk 5_2_route_chunk3.odb: 2871 violations left
   route chunk 5_2_route_chunk4.odb: 2022 violations left

The higher marker costs took 30%, 22% and 18% a pass in the third chunk, and the fourth is back at 6
to 8%.

Fifth chunk
-----------

Pass 17 is the schedule's first pass that rips up every net in its windows (ripup mode 1, drc cost
8), 1 h 10 min; it left 6,129 violations, and passes 18 to 20 took them to 2,831, 2,255 and 2,055::

   route chunk 5_2_route_chunk5.odb: 2055 violations left

.. image:: partition_route_chunk5.png

The chunk's report (kept before the next chunk deletes it), drawn in magenta over the saved
database: 910 Metal2 shorts, 467 Metal2 spacing, 270 Metal3 shorts, 184 Metal4 shorts, 112 Metal5
shorts and 112 spacing markers on Metal3 to Metal5. 1,851 of the 2,055 lie in the middle fifth of the
core's width and 1,727 in the second fifth of its height, most of them in one window of about 200 x
120 um (x 560 to 760 um, y 520 to 640 um), in the band between the lower and middle bank blocks.
Read from the database, that window holds 1,329 cells with 15,430 um2 of cell area (64%, against
about 59% over the core): the three copies' issued and control voters (``u_copy_*/u_vote_issued``,
``u_copy_*/u_vote_control``), the DFI voters (``u_dfi_*/u_vote``), the SRAM port voter
(``u_vote_sram``) and 422 cells at the partition's own level, each voter taking its inputs from all
three copies. The nets most often in the markers are such nets (``sram_address_vote[4]``,
``u_copy_a/net10331``) and the supplies. The rest of the core is nearly clean after pass 20.

The sixth chunk left 1,899, 1,807, 1,802 and 1,730 after passes 21 to 24 (4 to 5% a pass)::

   route chunk 5_2_route_chunk6.odb: 1730 violations left

Its report was deleted by the seventh chunk before it could be kept. The seventh chunk (passes 25 to
32) was running when this record was written. At this pace the route will not be clean by pass 48.
