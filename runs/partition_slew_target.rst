Partition, slew target for repair_design
========================================

The partition RTL of commit d6717cf (registered tag room and request ready), the flow of commit
f82d29b, two corners, 4 threads through the clock tree.

.. image:: partition_slew_target.png

Cause
-----

After the clock tree of the bank-block layout (runs/partition_bank_blocks.rst) the worst paths ran
through chains of ``sg13g2_buf_1`` fanout buffers that repair_design had built at placement::

   Fanout      Cap     Slew    Delay     Time   Description
        6    0.259    1.641    1.133    3.907 ^ fanout4005/X (sg13g2_buf_1)
        8    0.240    1.517    1.643    5.550 ^ u_copy_c/fanout4003/X (sg13g2_buf_1)
        8    0.118    0.751    0.794    7.512 ^ fanout3416/X (sg13g2_buf_1)
                                      -5.910   slack (VIOLATED)

The kit's Liberty allows 2.5 ns of slew, so repair_design took these edges as legal, and setup
repair after the tree did not resize them. Resizing four of them by hand moved that endpoint's path
by about 2 ns, and the worst slack only to the next copy's equal path.

Fix
---

``SLEW_MARGIN = 70`` makes repair_design fix slews down to 30% of the limit (0.75 ns). A trial on
one placed database (3_3_place_gp of the bank-block run, ideal clocks, the same setup repair of 40
passes on the worst 10% of endpoints) gave:

.. list-table::
   :header-rows: 1

   * - repair_design
     - WNS after it
     - TNS after it
     - WNS after setup repair
     - TNS after setup repair
     - cells
   * - stock
     - -9.63 ns
     - -18,076 ns
     - -5.60 ns
     - -6,873 ns
     - 80,602
   * - slew margin 70
     - -4.88 ns
     - -2,593 ns
     - -2.64 ns
     - -500 ns
     - 85,034

Results
-------

On the new RTL, through the flow:

.. list-table::
   :header-rows: 1

   * - figure
     - bank blocks, RTL 5e09f23, stock slews
     - RTL d6717cf, slew margin 70
   * - synthesized cells
     - 79,240
     - 79,031
   * - utilization at global placement
     - 52.2%
     - 53%
   * - utilization at detailed placement
     - 54.8%
     - 59.7% (floorplan check misses its 53% +- 3 here)
   * - WNS and TNS after the tree's setup repair (flow)
     - -5.91 ns, -8,712 ns
     - -1.99 ns, -393 ns
   * - hold after the tree
     - +0.05 ns
     - +0.05 ns (52 hold buffers)
   * - global route trial, 30 extra iterations
     - no overflow after 12
     - 4 edges left after 30

The worst paths are now the refill path, from the SRAM output register through the SEC-DED decoder
(3.5 ns of logic) and about 1.3 ns of wire to the banks in the south row into their next flags and
report (-2.05 ns at ``u_copy_a/bank_6/report[61]``), and the tag outputs (-1.99 ns at
``dp_tag_line[2]``). A trial of the global route with Metal2 derated by 0.4 instead of 0.15 had not
cleared its overflow after 23 of 30 iterations.

Not checked here: the floorplan check's miss at detailed placement is listed in signoff/pending,
and the copies' skew after this tree was not measured.

Limited detailed route, GDS and sign-off items
----------------------------------------------

Global route on this database cleared its overflow only with Metal3 derated by 0.25 instead of 0.3
and up to 50 extra iterations; at 0.3, 3 edges stayed over and the incremental route after them
stopped (``[ERROR GRT-0116] Global routing finished with congestion``). Antenna repair at global
route inserted 291 diodes and 72 jumpers. A full detailed route was started and stopped after 19
minutes of its first pass, on the pace of the earlier database, and the route was then run with
``DETAILED_ROUTE_END_ITERATION=2`` and ``SKIP_ANTENNA_REPAIR_POST_DRT=1`` on the command line, 12
threads, so that the layout reaches GDS and the sign-off command can run on it::

   [INFO DRT-0199]   Number of violations = 122683.
   [INFO DRT-0199]   Number of violations = 94204.
   [INFO DRT-0199]   Number of violations = 91742.

The committed flow keeps the router's 64 passes and its antenna repair; this database is not what
``make`` builds. ``signoff run signoff/sched_channel.toml --only GROUP`` ran on it by groups, side
by side:

.. list-table::
   :header-rows: 1

   * - group
     - passes
     - fails
   * - logic
     - equiv, rtl, structure, crossings
     - size: 75,908 cells, at most 51,000
   * - layout
     - placement, grid, macros
     - routing: 31,574 rule violations (Metal2 spacing 16,748, Metal2 shorts 12,331); antenna: 80
       nets, worst ratio 385.97; power and IR drop: the workload's period is not given
   * - timing
     - parasitics, corners, clocks, sdc, constrained, exceptions
     - slack: setup -4.23 ns in mode fast (3,306 of 11,538 endpoints, worst into the SRAM address),
       -1.59 ns in mode slow, dp_tag outputs -2.22 ns, hold -0.072 ns on 3 SRAM data inputs;
       electrical: 20 pins over the slew limit, 13 over capacitance
   * - decks
     - 9 of 10 LVS items
     - LVS: 2,565 shorts; DRC: 3 of 14 items pass (M2.b 14,121, M4.b 1,651, M3.b 469, M5.b 292
       hits), 64 minutes
   * - coverage, gatesim
     - both, on the final netlist
     - -

Setup reads 2.2 ns worse than after the tree, mostly on nets that the limited route left long or
detoured. Not run: mutants on this database (they ran on the same RTL, see the README), the
project's own sign-off scripts, and the views.
