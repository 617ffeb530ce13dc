Partition route with Metal3 held back by 0.25
=============================================

Repaired RTL (03f6dea, unchanged since), flow of commit 077c121, which holds back 0.25 of Metal3 at
global routing in place of 0.1 (Metal2 0.4, Metal4 and Metal5 0.05, Metal4 tracks at 0.42 um). The
partition was built again from synthesis on a new machine (``make LEVEL=sched_channel NUM_CORES=14
synth cts``, 56 minutes), then globally routed and routed in chunks (``make LEVEL=sched_channel
NUM_CORES=14 route-chunks``).

.. image:: partition_metal3_route.png

The partition after the route's sixth chunk (pass 24), with the router's 17 markers
(``make LEVEL=sched_channel STAGE=5_2_route_chunk6 MARKERS=... picture``).

Cause
-----

The route of the flow of commit 46174ed (record "Partition route with Metal4 at 0.42 um and Metal2
held back by 0.4") left 9 violations after pass 32 and took about three and a half hours to get
there. Its markers were Metal2 spacing and shorts at pin access in the middle of the logic bands. A
trial from that route's clock-stage database with Metal3 held back by 0.25 left fewer violations at
each of its first five passes (3,029 against 5,570 after pass 4): it moves horizontal wiring from
Metal3 to Metal5 and leaves Metal3 room for the vias up from the Metal2 pins. The flow now takes
that setting.

Clock tree and global route
---------------------------

The stages up to the clock tree are the same as the earlier route's, and gave the same figures:
after the tree's repair, setup -0.42 ns (TNS -2.71 ns) and hold +0.06 ns in the flow's estimate.
Global route, from the same database:

.. code-block:: text

   layer    resource  demand  usage   overflow
   Metal2   348767    256026  73.41%  0
   Metal3   561490    391727  69.77%  0
   Metal4   669360    392159  58.59%  0
   Metal5   707637    257566  36.40%  0
   Total wirelength: 9905483 um
   repair on the global routes: setup -0.944 ns (404 endpoints) to -0.264 ns
     (55 endpoints, u_dfi_a/command_q[11]), hold -0.040 ns at u_copy_b/cfg_timing_q[0] (SCD)

The repair on the global routes works on the worst 10% of the endpoints that miss setup
(``TNS_END_PERCENT``) and left 55 of them. The hold miss of 40 ps is on a scan data input, which
the ECO's hold rounds repair.

Detailed route
--------------

Violations after each pass, against the route of the flow of commit 46174ed from the same clock
tree database. A resumed chunk's first, incremental pass is not counted as a pass. Both routes ran at
14 threads from pass 10; passes 0 to 9 of the earlier route ran at 7.

.. list-table::
   :header-rows: 1

   * - passes
     - Metal3 at 0.1 (commit 46174ed)
     - this route, Metal3 at 0.25
   * - 0 to 6
     - 79,920, 49,127, 48,037, 12,786, 5,570, 2,908, 1,908 (98 minutes)
     - 65,475, 36,632, 36,874, 7,441, 3,029, 1,503, 772 (88 minutes)
   * - 7 to 9
     - 1,458, 1,211, 911
     - 536, 413, 369
   * - 10 to 12
     - 637, 480, 373
     - 215, 124, 113
   * - 13 to 16
     - 240, 187, 171, 110
     - 93, 73, 71, 70
   * - 17 to 20
     - 551, 110, 71, 35
     - 374, 31, 23, 21
   * - 21 to 24
     - 50, 42, 32, 28
     - 18, 17, 17, 17
   * - 25 to 28
     - 254, 27, 25, 24
     - 343, 26, 17, 17
   * - 29 to 32
     - 31, 26, 26, 9
     - 17, 13, 12, 12
   * - 33 to 36
     - 449, 9, 9, 6
     - 498, 22, 12, 10

Chunks 2 to 4 took 21 to 33 minutes each. Chunk 5 took 64 minutes, 45 of them in pass 17, which
rips up every net in its windows, while the top's detailed route ran beside it at 4 threads (load
15 on 15 cores). From pass 7 on the router used 2 to 6 cores of its 14 for most of each pass.

After pass 24 the 17 markers are 9 spacing and 8 shorts, 13 on Metal2 and 4 on Metal3, all in the
middle of the upper logic band: the 100 um bins from (400, 700) um (7), (500, 700) um (5),
(800, 800) um (3) and (700, 700) um (2). From pass 22 to pass 24 the count stood at 17.

Route end
---------

With the count standing still, the route was ended after pass 24 rather than after pass 48. The
first try made chunk 6 the last (``make LEVEL=sched_channel NUM_CORES=14 route-chunks
ROUTE_CHUNK_ENDS="6 9 12 16 20 24"``), which repaired antennas first: 144 nets over the ratio in
the router's own check, 201 diodes. A route call on a routed database ends early only once no
violation is left, so with the 17 markers still there its route after the diodes would have run the
schedule again up to pass 24, pass 17 among them, which had taken 45 minutes in chunk 5, and so
in each diode round. It was stopped in its first pass (3,862 violations at 70% of it).

The route's end now gives the nets in the router's violations new wires first, then repairs
antennas, and its routes stop after pass 16 (``ROUTE_FINISH_END_ITER``), before the pass that rips
up every net in its windows. ``make LEVEL=sched_channel NUM_CORES=14 route-finish`` runs that end
from the newest chunk with no further pass of the schedule. On chunk 6, the incremental pass that
finds the violations on the routed database found 109 (the router's count after pass 24 was 17, and
each resumed chunk's incremental pass has found more than the last count, 167 after chunk 5's 21).
The first rerouting took the wires of 56 nets. Its route ran the schedule from pass 0 again and
left 522, 211, 189, 146, 141, 139 and 139 violations after passes 0 to 6, eight times the 17 that
the router had left on those nets, so new wires from new global routes through the middle of the
band do worse here than the router's own later passes. It was stopped in pass 7, and the route
went on in chunks from chunk 6 with the flow's schedule: passes 25 to 28 (chunk 7, 45 minutes)
left 343, 26, 17 and 17, and passes 29 to 32 (chunk 8, 19 minutes) 17, 13, 12 and 12, and passes 33 to 36 (chunk 9,
37 minutes) 498, 22, 12 and 10. Chunk 10 (passes 37 to 40) was running when this record was
written. From pass 32 on this route is no better than the one with Metal3 at 0.1 (12 against 9
after pass 32, 10 against 6 after pass 36): the setting took the route to its tail about an hour
sooner, but does not clear the last places. The route's end went back to repairing antennas first and giving the
violations' nets new wires after the antenna rounds, as before; its routes still stop after pass 16. The antenna repair, fill, the final stage, the ECO, the views, the slack
on the routed wires, sign-off, DRC and LVS of this layout have not been run.

Markers after pass 28
---------------------

The 17 markers after pass 28 stand at seven places, most of which also held markers after pass 24:

.. code-block:: text

   (474.7, 798.8)   Metal2 short      u_copy_c/_1409_ and u_copy_c/_1973_ (2)
   (481.9, 753.8)   Metal3 shorts     u_copy_b/_0012_ with u_copy_c/_1901_ (2), the clock leaf
                                      clknet_8_98__leaf_clk_regs and state_c[1758]
   (587.7, 784.1)   Metal2 spacing    state_b[1732] and state_b[1741] (2)
   (589.3, 773.3)   Metal2            u_copy_c/_1867_ (spacing to itself) and a short with
                                      u_copy_c/_1868_ (2)
   (783.9, 742.9)   Metal2 short      next_a[1741] and the clock root net clknet_0_clk (2)
   (808.2, 863.5)   Metal2 spacing    the clock input net clk and u_input/_165_ (3)
   (1116.9, 1404.6) Metal2 short      u_sram/delaynet_5_mc_fast and the queue SRAM's own shapes

Three of them touch clock nets (the clock input, the tree's root net and one leaf net), and one
lies on the queue SRAM's own shapes. Whether the clock nets' routing rules bar the router's way
there has not been read. The rerouting of the nets in violation takes the nets
of the incremental pass's report (109 markers, 56 nets), not those of the 17.

After pass 32 the 12 markers stand at four of those places, all on Metal2: (474.7, 798.8) (2),
(589.3, 773.1) (4), the clock root net at (783.8, 742.9) (3) and the clock input net at (808.2,
863.5) (3).
