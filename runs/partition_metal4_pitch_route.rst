Partition route with Metal4 at 0.42 um and Metal2 held back by 0.4
===================================================================

Repaired RTL (03f6dea, unchanged since), flow of commit 46174ed. The partition was built again from
synthesis (``make LEVEL=sched_channel NUM_CORES=14 cts``, 46 minutes), then globally routed twice
from the same clock-stage database, and routed in chunks (``make LEVEL=sched_channel route-chunks``),
7 threads to pass 9 and 14 threads from pass 10.

.. image:: partition_metal4_pitch_route.png

The partition after the route's fourth chunk (pass 16), with the router's 110 markers in magenta
(``make LEVEL=sched_channel STAGE=5_2_route_chunk4 MARKERS=... picture``).

Cause
-----

The earlier routes of the repaired RTL left most of their violations as Metal2 shorts and spacing
at pin access in the middle of the two logic bands (record "Top ECO with a buffer after drivers over
the slew limit, and the partition's second route"). Metal4 reaches no cell pin, yet its tracks kept
the cells' 0.48 um grid. At the layer's own 0.42 um pitch it has 14% more tracks, which lets global
routing hold back 0.4 of Metal2 in place of 0.3 without overflow, so more vertical wiring goes to
Metal4 and Metal2 keeps room for the vias from the cell pins.

Clock tree
----------

After the tree's repair the flow estimates setup at -0.42 ns (TNS -2.71 ns, worst at a copy C clock
gate enable) and hold at +0.06 ns. The repair removed 131 rebuffer cells found in runs of three or
more.

Global route
------------

.. list-table::
   :header-rows: 1

   * - adjustment Metal2, Metal3, Metal4 and Metal5
     - overflow
     - wire
     - use of Metal2 to Metal5
     - setup, hold after the repair on the global routes
   * - 0.4, 0.1, 0.05, 0.05 (the flow's)
     - 0
     - 9.81 m
     - 73.6%, 65.9%, 57.7%, 29.5%
     - -0.231 ns, +0.050 ns
   * - 0.4, 0.25, 0.05, 0.05 (trial, ``METAL3_ADJUSTMENT=0.25``)
     - 0
     - 9.91 m
     - 73.4%, 69.8%, 58.6%, 36.4%
     - -0.264 ns, -0.040 ns (one scan data pin, ``u_copy_b/cfg_timing_q[0]``)

Detailed route
--------------

Violations after each pass, against the second route of the repaired RTL (Metal4 at 0.48 um,
Metal2 at 0.3). A resumed chunk's first, incremental pass is not counted as a pass.

.. list-table::
   :header-rows: 1

   * - passes
     - second route
     - this route
     - trial with Metal3 at 0.25 (4 threads)
   * - 0 to 6
     - 111,618, 83,414, 78,735, 27,537, 19,407, 14,331, 11,565
     - 79,920, 49,127, 48,037, 12,786, 5,570, 2,908, 1,908 (98 minutes)
     - 65,475, 36,632, 36,874, 7,441, 3,029, then stopped
   * - 7 to 9
     - 9,796, 8,945, 8,152
     - 1,458, 1,211, 911
     -
   * - 10 to 12
     - 5,496, 4,432, 3,898
     - 637, 480, 373
     -
   * - 13 to 16
     - 3,522, 3,135, 2,930, 2,691
     - 240, 187, 171, 110
     -
   * - 17 to 20
     - 5,955, 2,917, 2,496, 2,045 (stopped)
     - 551, 110, 71, 35
     -
   * - 21 to 24
     -
     - 50, 42, 32, 28
     -
   * - 25 to 28
     -
     - 254, 27, 25, 24
     -
   * - 29 to 32
     -
     - 31, 26, 26, 9
     -

The trial with Metal3 held back by 0.25, which moves about 48,000 of Metal3's 439,000 units of global
routing demand to Metal5, left fewer violations than the flow's setting at each of its first five passes
(3,029 against 5,570 after pass 4). It ran at 4 threads, two hours behind, and was stopped after
pass 4 so that the flow's route could take 14 threads. It also left one hold miss of 40 ps at
global route, which the ECO would have to repair. It is not taken into the flow.

After pass 16 the 110 markers are 63 spacing and 47 shorts, 97 of them on Metal2, and they still lie
in the middle of the logic bands, most in the 100 um bins from (400, 400) um (28) and (500, 400) um
(19).

Passes 17, 25 and 33 rip up every net in their windows, as the router's schedule does. Each chunk of
four passes took 8 to 20 minutes at 14 threads. The route was still running, in passes 33 to 36,
when this record was written, so antenna repair, fill, the ECO, the views, sign-off, DRC and LVS of
this layout were not run, and the slack on the routed wires was not read.
