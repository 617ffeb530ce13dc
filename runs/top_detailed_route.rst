Top level, detailed routing
===========================

The top RTL of commit 33c722b was taken from synthesis to GDS with the partition's new views, whose
TopMetal1 supply straps are 2.2 um wide. Two corners and 5 threads were used, with the 600 um arm and
190 um lower strip of the previous run. The partition stays an abstract, so its cell is empty in the
top's GDS, and every figure below rests on its Liberty views from the clock tree stage.

.. image:: top_detailed_route.png

Partition views
---------------

In the new abstract each TopMetal1 strap spans the eastern 2.2 um of the old 4.0 um strap (x 1,380.26
to 1,382.46 um against 1,378.46 to 1,382.46 um), so it is not centred where the old strap was. Its
three Liberty views are byte for byte those of the previous run. The floorplan joined every supply
pin to the strap that contains it::

   partition supply pins joined to the top grid: 272

Placement, the tree and global routing gave the figures of the previous run. The tree's timing was
unchanged, and global routing again cleared its overflow after 5 extra iterations. TopMetal1 gained
107 units of resource::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          644236         70945           11.01%             0 /  0 /  0
   Metal3          745904        145209           19.47%             0 /  0 /  0
   Metal4          739391         29809            4.03%             0 /  0 /  0
   Metal5         1096776        181338           16.53%             0 /  0 /  0
   TopMetal1         121247          1901            1.57%             0 /  0 /  0
   Total          3347554        429202           12.82%             0 /  0 /  0

Detailed routing
----------------

The router converged without any change to the flow. It took 17.4 minutes, and three rounds of
antenna repair, each followed by a shorter route, brought the stage to 33 minutes. The violations
after each iteration were these.

.. list-table::
   :header-rows: 1

   * - round
     - violations after each iteration
     - antenna nets after it
     - diodes added
   * - first route
     - 18,984, 5,884, 5,423, 381, 74, 11, 8, 8, 0
     - 20
     - 97
   * - repair 1
     - 1,134, 131, 80, 3, 3, 0
     - 4
     - 18
   * - repair 2
     - 257, 97, 78, 0
     - 1
     - 2
   * - repair 3
     - 60, 0
     - 0
     - none

Metal2 and Metal5 held most of the violations at the first iteration. Nearly all were shorts, and
only 7 minimum-width and 35 short violations lay on TopMetal1::

   [INFO DRT-0199]   Number of violations = 18984.
   Viol/Layer      Metal1   Via1 Metal2   Via2 Metal3   Via3 Metal4   Via4 Metal5 To..a1 To..l1
   Metal Spacing        0      0   2080      0    110      0    162      0    251      0      1
   Min Width            0      0      0      0      0      0      0      0      0      0      7
   Short                0     21   4231     31   1662      6    348      8   5262     13     35

The count fell from 5,423 to 381 at the fourth iteration and reached 0 at the ninth, so no run was
stopped. The final database has 1,214 antenna cells: the 916 diodes beside the partitions' pins, 181 from repair
at global routing and 117 from repair after detailed routing. The flow's own check is clean::

   [INFO ANT-0002] Found 0 net violations.
   [INFO ANT-0001] Found 0 pin violations.

The stricter copy of the kit's antenna deck (16 minutes on one thread) flags one net of the top's own
GDS, whose two gates at x 2,725.6 um, y 1,796.3 um and 1,798.3 um see a cumulative ratio of 203.8,
199.9 of it on Metal2. That lies within the 220 that may stand. The deck cannot see a net into the
empty partition cell, so the nets across the partitions' edges are judged only by the flow's check.

The flow's fill now leaves out the decap cells, because decap cells placed after detailed routing
break the Metal1 spacing rule (M1.b). ``6_final.gds`` is written with the partition's cell empty
until the partition's own GDS exists, and then merges it.

Timing after routing
--------------------

``SKIP_REPORT_METRICS`` leaves the final report without timing, so the figures below come from a
session of its own. It reads ``6_final.odb``, the SPEF of the final report and both corners, and
runs each mode in turn, in ns.

.. list-table::
   :header-rows: 1

   * - mode
     - setup WNS
     - TNS
     - worst setup endpoint
     - hold WNS
     - worst hold endpoint
   * - fast
     - -3.21
     - -13.33
     - ``scan_out[0]`` from ``u_channel3``
     - -0.07
     - ``u_sequencer/cfg[22]`` scan input
   * - fast, other than ``scan_out``
     - -0.53
     -
     - ``u_sequencer/u_capture_gate`` from ``u_channel3/sts_ready``
     -
     -
   * - slow
     - -1.37
     - -1.73
     - ``scan_out[0]``, then ``scan_out[2]`` (-0.37), all others met
     - -0.07
     - as in fast
   * - shift
     - +3.26
     - 0
     - ``scan_in[7]``
     - -0.77
     - ``u_tag_slice3/u_spare_valid/u_copy_c`` from ``dp3_tag_ready``
   * - flow
     - -0.53
     - -4.94
     - as in fast
     - -0.58
     - ``u_tag_slice1/spare_q[14]`` scan enable from ``scan_en``

Setup in mode flow lost 0.09 ns from global routing to the extracted layout. Its worst paths now start at ``u_channel3/sts_ready`` and end in the sequencer at the west end
of the arm, ahead of the ``req_valid`` path into ``u_channel2`` (-0.42 ns). Hold after routing misses
by up to 0.77 ns, where the repair at global routing had left +0.05 ns.

The extracted layout also breaks the electrical limits on 56 nets for slew (145 pins) and 38 for
capacitance. The worst is ``mc_rst_n`` to the four partitions' ``rst_n``, one ``sg13g2_buf_4`` driving
5.1 mm::

   Pin                                    Limit    Slew   Slack
   partition_antenna_859/A                 2.51    4.83   -2.32 (VIOLATED)
   u_fifo2/u_sram_high/wire5566/A          2.51    3.46   -0.95 (VIOLATED)

Most of the others are the voted SRAM addresses of the FIFOs, which run to both SRAMs of a stack,
scan links between partitions and 1 mm nets of ``u_ring_registers``. The capacitance misses are up to
0.13 pF over the 0.60 pF limit, on the tag outputs and the timing-set fanout buffers. Repair at global
routing saw one slew and nine capacitance misses, so its estimate is too low for these long nets.

Repair margins and scan outputs
-------------------------------

The flow now repairs with ``SLEW_MARGIN`` 50 and ``CAP_MARGIN`` 30, and the scan stitching returns
chains 0 to 3 west over the arm. A second run (r3) took the same views from synthesis to GDS with both
changes, on 4 threads. Repair at global routing then saw 65 slew and 25 capacitance misses and
inserted 65 buffers. Detailed routing needed 14 iterations and 41 minutes (20,543, 6,701, 5,992, 698,
254, 103, 91, 44, 42, 42, 34, 28, 28, 0), then one antenna round (21 nets, 82 diodes) that routed to
0 in seven iterations.

Each partition chain ended at ``u_channel3``, and its ``scan_out`` port on the west edge got 30% of
the controller period for 5.8 mm of wire. The stitching now hangs 3 or 4 controller-clock flops of the
arm, at most 1.5 mm apart, behind ``u_channel3`` and ends each chain at a flop within 65 um of the west
edge::

   scan chain 0: through 4 partitions and 4 top flops back west
   scan chain 3: through 4 partitions and 3 top flops back west
   scan chain 4: 2077 flops

In capture these flops' scan inputs carry no timed path, and in shift the return paths have 35.6 to
37.1 ns of slack (global-route database). Chain 4 is 15 flops shorter. No budget or exception changes,
since a port entry of the limits can only tighten and the wire is the cause.

Before and after
----------------

Timing is extracted, slow corner setup and worst hold over both corners, in ns.

.. list-table::
   :header-rows: 1

   * - figure
     - previous run (4.0 um straps)
     - this run
     - r3 (margins, scan return)
   * - after the tree, mode flow: WNS, TNS, hold
     - -0.67, -16.11, +0.05
     - -0.67, -16.11, +0.05
     - -0.64, -14.35, +0.05
   * - global route overflow
     - none after 5 iterations
     - none after 5 iterations
     - none after 4 iterations
   * - after repair at global route: WNS, TNS
     - -0.45, -1.45
     - -0.45, -1.4
     - -0.26, -1.0
   * - router violations
     - not run
     - 0 after 9 iterations and 3 antenna rounds
     - 0 after 14 iterations and 1 antenna round
   * - mode fast: setup WNS, TNS
     - not run
     - -3.21, -13.33
     - -0.29, -2.93
   * - mode slow: setup WNS, TNS
     - not run
     - -1.37, -1.73
     - +0.83, 0
   * - mode shift: setup WNS
     - not run
     - +3.26
     - +3.22
   * - ``scan_out[0]`` to ``[3]``, fast
     - -4.00 to -1.57 (placed)
     - -3.21 to -1.40
     - +4.18 to +4.37
   * - ``scan_out[0]`` to ``[3]``, slow
     - -2.20 to +0.23 (placed)
     - -1.37 to +0.44
     - +6.01 to +6.20
   * - hold: fast and slow, shift, flow
     - not run
     - -0.07, -0.77, -0.58
     - -0.16, -0.69, -0.68
   * - slew and capacitance misses
     - not run
     - 145 and 40 pins (56 and 38 nets)
     - 2 and 2 pins (worst slew 2.59 ns)
   * - antenna cells, repair buffers
     - not run
     - 1,214, 2,965
     - 1,140, 3,630

In r3 the worst setup path in mode fast is ``req_word[36]`` into ``u_channel2`` from
``u_fifo2/u_read/u_skid_count`` (-0.29 ns). The hold misses are the same kinds as in this run: the
scan input of ``u_sequencer/cfg[31]`` from ``u_status/hold_q[99]`` in fast and slow, ``dp3_tag_ready``
into ``u_tag_slice3/u_spare_valid`` in shift, and ``scan_en`` to the scan enables of
``u_tag_slice1`` in mode flow. Both runs also have fanout misses of 9 to 26 on repair buffers.

Open items
----------

The hold misses need repair on the routed database, because the repair at global routing left
+0.05 ns that extraction takes away. The shift mode is not part of the flow's own repair. The
stricter antenna deck must run again once the partition's GDS is merged, and on r3. The sign-off
command, DRC and LVS of the top were not run, and the scan shift simulation and the floorplan check
were not run on r3's chains.

Sign-off command on r3
----------------------

``signoff run signoff/bafoussam_sched.toml --only logic,timing,layout`` ran on r3's database, with
the partition read from its clock-stage views (4 threads, about 11 minutes). Size, equivalence,
RTL, crossings, placement, grid, macros, routing, antenna, parasitics, corners, constrained, power
(36.4 mW) and IR drop pass. A second run of structure, clocks, sdc and exceptions after three
configuration fixes (the lockup latch listed under ``[[allow]]``, two reverse-direction scan exceptions
that matched no path removed, the mux's own flops listed as clocked apart for chain 7) passes
structure and exceptions::

   FAIL  slack        67 of 78 items passed
   FAIL  electrical   15 of 28 items passed
   FAIL  clocks       22 of 27 items passed
   FAIL  sdc          31 of 33 items passed
   figures: setup_slack_ns=-0.48773 hold_slack_ns=-0.25912 power_mw=36.421

Setup misses by -0.488 ns in mode fast (57 endpoints, ``u_fifo2`` skid count to
``u_channel2/req_word[36]``), hold by -0.192 ns in fast and slow and -0.259 ns in shift. The misses
are listed in signoff/pending with their figures. DRC, LVS and the function checks were not run on
this database.

Hold ECO trial on r3
--------------------

``flow/common/eco.tcl`` (now ``make LEVEL=bafoussam_sched eco``) ran on r3's ``6_final.odb`` with the
sign-off run's slow and fast parasitics. Its first form stopped twice: setup repair on the routed
database rebuffers from global routes that the database no longer has, and with every placed cell
locked the legalizer found no site for the hold buffers::

   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'u_fifo3/u_read/fanout5465/X' ...
   [ERROR DPL-0036] Detailed placement failed.

With hold repair only and neighbours free to move, it inserted 13 hold buffers (mode flow, +0.051 ns
after repair) and the incremental detailed route converged (6,282, 680, 669, 12, 0 violations).
``signoff run --only timing`` on the result, in a scratch checkout whose ``6_final.odb`` was the
ECO's database:

.. list-table::
   :header-rows: 1

   * - figure
     - r3
     - r3 with the hold ECO
   * - setup, mode fast, slow corner
     - -0.488 ns, 57 endpoints
     - -0.474 ns, 55 endpoints
   * - hold, modes fast and slow, worst corner
     - -0.192 ns
     - met
   * - hold, mode shift
     - -0.259 ns, 51 endpoints at the fast corner
     - -0.214 ns, 14 endpoints (``dp3_tag_ready``)
   * - output hold, mode shift
     - -0.024 ns on ``axi_awready``
     - -0.023 ns

The ECO's database has no GDS or report stage yet, so the sign-off configuration still reads
``6_final.odb``. Mode shift is not part of the flow's constraints, so its hold misses need a second
round against that mode.
