Partition, first pass to GDS and sign-off on an unconverged route
=================================================================

The partition on its taller outline, RTL of 3f2007a, flow of commit 28e1fd7. Its detailed route had not
converged (18,836 router violations after pass 6, runs/partition_outline_route.rst), so this run takes
the route as it stands to fill, GDS, abstract and Liberty views and a whole ``signoff run``, to see
every check on a routed partition once, however dirty, and to give the top routed views.

.. image:: partition_first_gds.png

The picture is the final database's cells (copy A, B and C flops red, blue and yellow, other cells
grey, the SRAM purple) with the router's 15,087 reported violations drawn over them as 5 um squares
(magenta): ``make LEVEL=sched_channel picture STAGE=6_final MARKERS=.../5_route_drc.rpt``.

Steps
-----

.. list-table::
   :header-rows: 1

   * - step
     - what it did
     - time
   * - ``make LEVEL=sched_channel route-stop`` (new), 8 threads
     - the router's passes 0 to 2 from the database saved after pass 6 (first chunk): 19,070,
       19,074, 19,055 violations; the stage's database without antenna repair, 189 antenna nets
       reported (207 pins)
     - 6 minutes
   * - ``make LEVEL=sched_channel final``, 8 threads
     - fill, final report with extraction, GDS; 1,368,242 um2 of cells, 63% of the core
     - 4 minutes
   * - ``make LEVEL=sched_channel abstract ABSTRACT_SOURCE=6_final``
     - LEF and Liberty at the slow, typical and fast corners, one session a corner
     - 2 minutes
   * - ``signoff run signoff/sched_channel.toml -j 5``
     - every check
     - 55 minutes (drc the longest, about 50 minutes)

Antenna repair on the unconverged route
---------------------------------------

The first stop ran the flow's antenna repair after the router's passes, with the router's passes 0 to 2
after each diode round. Each round places its diodes and legalizes the placement again (the legalizer
allowed 500 sites and 100 rows of displacement), and those passes, which leave routed nets alone,
ended at 43,221 violations after the first round (307 diodes for 189 nets) and 68,773 after the second
(26 diodes), against 19,055 before. Cells moved by that legalization away from their routed wires would
explain it; the moves were not measured. That run was stopped, and ``route-stop`` now writes the stage's database
without antenna repair (flow/common/route_chunk.tcl, ``ROUTE_CHUNK_SKIP_ANTENNAS``). Antenna repair
belongs after a converged route.

Sign-off
--------

``signoff run signoff/sched_channel.toml -j 5`` on this layout, signoff 1.6d. Its verdict:
``SIGNOFF FAIL sched_channel (not signed off): 21 passed; failed: record; open: size, routing,
antenna, drc, lvs, slack, electrical``. Lines from its log:

.. code-block:: text

   OPEN  antenna      0 of 1 items passed, 148 s
   OPEN  lvs          9 of 10 items passed, 979 s
           fail shorts: 544 shorts: VDD [...] with VSS [...] ...
   OPEN  electrical   25 of 28 items passed, 1406 s
           fail slew/fast/slow_1p08V_125C: 6 pins over; worst _15625_/A 3.078 ns (at most 2.507), ...
   OPEN  slack        59 of 60 items passed, 1409 s
           fail setup/fast/slow_1p08V_125C: -2.3906 ns (at least 0), u_copy_c/bank_1/state[84]$_DFF_PN0_/Q
           to u_copy_b/state[1915]$_DFF_PN1_/D; 1557 of 13090 endpoints miss, by 1155 ns in all
   PASS  power        3 of 3 items passed, 2656 s
   PASS  gatesim      8 of 8 items passed, 2782 s
   OPEN  routing      4 of 16 items passed, 2858 s
           fail rules/Short/Metal2: 7334 ...
           fail shorts: 6167 shorts: ...
   PASS  ir           2 of 2 items passed, 2933 s
   OPEN  drc          3 of 11 items passed, 3281 s
           fail rule/M2.b: 2321 of '5.17. M2.b: Min. Metal2 space or notch: 0.21 μm.' ...
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for sched_channel: run once with --record, and commit it

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, design, bench, coverage, mutants, gatesim, equiv, rtl, structure, crossings, placement,
       macros, grid, parasitics, corners, clocks, constrained, sdc, exceptions, power, ir
     - pass; lines 99.7%, branches 99.1%, mutants 19 of 19 and 19 of 20 in control logic
   * - slack
     - setup -2.391 ns in mode fast at the slow corner (1,557 of 13,090 endpoints); mode fast at the
       typical corner +0.885 ns; mode slow +0.255 ns at the slow corner; mode shift +3.452 ns; hold met
       in every mode and corner (worst +0.0115 ns, fast corner)
   * - electrical
     - 6 pins over the slew limit at the slow corner in each mode (worst 3.078 ns against 2.507)
   * - routing
     - 17,783 rule hits in the router's checker (Metal2 shorts 7,334, Metal2 spacing 3,596, Metal3 shorts
       2,905, Metal4 shorts 1,952, Metal5 shorts 913, Metal4 spacing 579, Metal3 spacing 411, Metal5
       spacing 85, 8 via hits); 6,167 shorts between nets
   * - antenna
     - 189 nets over the ratio of 200 (worst ratio 385.42, at u_copy_b/_4385_/B), no repair
   * - drc
     - 3 of 11 items pass: M2.b 2,321, M4.b 445, M3.b 268, M5.b 77, M2.a 54, M5.e 26, V2.b 2, V4.a 1
   * - lvs
     - 9 of 10 items pass; 544 shorts, VDD with VSS among them, where the router's shorts touch the rails
   * - size
     - 78,897 cells without buffers and ties on the final netlist against at most 51,000
   * - power, ir
     - 80.6 mW in mode fast on the workload (clock 46.2 mW); static drop 0.070% (0.842 mV)
   * - clock tree
     - latency 2.347 ns, skew 0.413 ns, port skew 0.109 ns
   * - record
     - no row for the partition in runs/signoff.csv; a second whole run with ``--record`` writes it

The worst setup path runs from a copy C bank flop to a copy B state flop through copy C's select logic
and copy B's control voter. Its largest stages are a nand2_2 driving 358 fF at a 1.76 ns slew (1.36 ns)
and the nor2_1 after it (1.23 ns): a net that the unconverged route left long. The flow skips
incremental repair after global routing (``SKIP_INCREMENTAL_REPAIR``) and no ECO has run on this
database.

Where the violations are
------------------------

Of the 15,087 violations in the router's report, 97% lie in x 300 to 1,000 um, y 400 to 1,000 um, a
fifth of the core around its middle (picture). Counting the final database's cells by their module
(a script read in OpenROAD, not committed), that region holds 54% of the copies' own select and
control logic (6,587 of 12,198 cells), 64% of their rank state (2,772 of 4,306), 90% of the timing
voters (888 of 984), all of the request decoder (366), a third of the cells outside modules (4,955 of
15,337, mostly repair buffers) and 11% of the bank logic (5,858 of 53,584). The banks' report buses
from the rows above and below meet there, at every copy's select logic.

A second count (also not committed) takes every signal net of at least 100 um half-perimeter whose
pins' box touches that region, by the modules of its driver and loads: 3.37 m in all. The largest
shares are nets inside a copy's own select and control logic (3,022 nets, 0.78 m, 260 um each on
average), nets between cells outside modules (1,882 nets, 0.61 m), bank outputs to the select logic
and to cells outside modules (394 nets, 0.25 m), select logic to the banks (370 and 278 nets, 0.38 m)
and nets inside the bank logic (979 nets, 0.20 m). So the select logic's own nets, not only the banks'
buses, cross long distances there: each copy's state flops stand in stripes across the whole width of
the state band, and the select logic between them spans it.

Placement density trial
-----------------------

The same placement with ``PLACE_DENSITY = 0.58`` in place of 0.62 (4 threads, its own build folder):
global route cleared with 10.23 m of wire against 10.18 m, Metal2 at 74.0% against 74.3%, and the
router's first pass had 24,315 violations at 30%, against 23,898 at that point with 0.62. It was
stopped there. Spreading cells did not reduce the violations in the middle, where wires from every
bank converge; what remains to judge is the routing room over that region (the partition routes on
Metal2 to Metal5, and Metal5 is 31% used) or spreading the select logic itself.

Not run: the route's later chunks, an ECO on the partition, antenna repair after a converged route.
