Partition, DFI registers in a low band
=====================================

The partition RTL of commit 3f2007a, whose global route did not clear its overflow on the floorplan of
runs/partition_global_route_queue_flags.rst. That floorplan kept each copy's DFI registers in one
stripe of the middle triplet, 166 um tall, and left the rest of those rows free. The placer filled them
with the lower banks' logic, whose nets then ran up through the lower bank block to their flops, and
the vertical layers overflowed along the block's lower edge.

The fences now put each copy's DFI registers in a band 22.7 um tall along the south edge, split by name
across all eight triplets as the copy state is, so that the bits of one register of the three copies
stand in one triplet next to their voter. The lower bank block starts at y 56.7 um instead of 200.3,
and the 147 um gained go into two free bands of about 110 um above and below the copy state band (y
540.5 to 763.6 um), where the banks' logic meets the select logic.

.. image:: partition_dfi_band.png

Flop placement from the fence step::

   copy stripes: 8 triplets, 30.24 um wide, 29.76 um apart, 2 triplets and 374.21999999999997 um per group,
   223.01999999999998 um for copy state at 540.54 um, 22.68 um for dfi registers

Global route
------------

Each row starts from the same kind of clock-stage database (the tall stripe's from commit a1b0811,
the low band's from this floorplan), 50 extra iterations at most. The trials of the low band were run
from the clock-stage database in a script of their own with the flow's layer settings, fences removed
and the given adjustments. The last row is the flow's own step, from which detailed routing started.

.. list-table::
   :header-rows: 1

   * - floorplan
     - Metal2, Metal3 held back
     - overflowing gcells
     - wirelength
   * - tall DFI stripe
     - 0.45, 0.2
     - 1,344 after 40 iterations (stopped)
     - -
   * - tall DFI stripe
     - 0.3, 0.1
     - 9 after 50, ``GRT-0116``
     - 11.18 m
   * - low DFI band
     - 0.45, 0.2
     - 1,046 after 20 (stopped), 773 of them horizontal in the copy state band
     - -
   * - low DFI band
     - 0.35, 0.1
     - 56 after 45 (stopped)
     - -
   * - low DFI band
     - 0.3, 0.1
     - 0 after 29 (197, 77, 43, 12 and 5 after 5 to 25)
     - 10.29 m
   * - low DFI band, the flow's step (commit 51ec34a, 10 threads)
     - 0.3, 0.1
     - 0 after 34
     - 10.28 m

With the low band and the stock 0.45 on Metal2 the vertical overflow moved to the upper edge of the
lower bank block (196 gcells at y 400 to 450 um), and the horizontal overflow to the copy state band
between x 300 and 900 um. Holding back less of Metal2 and Metal3 cleared both. The same settings on
the tall stripe left 9 gcells, and the low band's wiring is 8% shorter, so the floorplan change is the
main part of the gain. Final usage of the cleared route::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          331249        251950           76.06%             0 /  0 /  0
   Metal3          543247        393752           72.48%             0 /  0 /  0
   Metal4          464893        276822           59.55%             0 /  0 /  0
   Metal5          566952        240943           42.50%             0 /  0 /  0

A route of the tall stripe's overflowing global route with ``-allow_congestion`` was tried as a
fallback. The flow's own step then stops in its incremental route after power recovery (``GRT-0116``),
and the detailed router refuses guides written with overflow (``DRT-0352 Input route guides are
congested``), so nothing is routed from an overflowing global route.

Clock stage
-----------

.. list-table::
   :header-rows: 1

   * - figure
     - tall DFI stripe (runs/partition_rebuffer_match.rst)
     - low DFI band
   * - flow after the tree: WNS, TNS
     - -0.44, -11.5
     - -0.52, -1.87
   * - OpenSTA, flow constraints: WNS, TNS
     - -0.47, -16.49
     - -0.54, -3.61
   * - the same with ``test_mode`` held at 0, as in modes fast and slow
     - -0.44
     - -0.16, -2.25
   * - hold after the tree
     - +0.05
     - +0.05

The OpenSTA figures use the script of the earlier records (slow corner, flow constraints, propagated
clocks, placement parasitics). The worst path left in the flow's figure is ``test_mode`` into the
clock gate of bank 2's row register in copy C (-0.54 ns), which the sign-off modes set by case
analysis. Without it the worst endpoints are bank state bit 27 of banks 0, 1 and 3 (-0.16 to -0.08
ns) and the copies' head issue flag (-0.16 ns), so placed timing is within the 5% target of -0.36 ns.
Both figures come from one placement each, and the earlier records saw up to 1.2 ns between
placements of one RTL.

Detailed route
--------------

``make route-chunks`` from the flow's global route, 10 threads on a machine shared with a top
rebuild and a CI run. Violations left after each pass, against the earlier full routes of
runs/partition_detailed_route.rst:

.. list-table::
   :header-rows: 1

   * - pass
     - tall stripe, RTL 01c08e4, Metal2 0.3
     - tall stripe, RTL 01c08e4, Metal2 0.45
     - low DFI band, RTL 3f2007a, Metal2 0.3
     - minutes
   * - 0
     - 90,755
     - 80,549
     - 135,323
     - 31
   * - 1
     - 62,220
     - 48,926
     - 103,608
     - 30
   * - 2
     - 61,211
     - 46,590
     - 103,390
     - 31
   * - 3
     - 16,230
     - 10,638
     - 53,494
     - 41
   * - 4
     - 9,173
     - 4,632
     - 41,240
     - 35
   * - 5
     - 6,035
     - 2,969
     - 35,955
     - 29
   * - 6
     - 4,798
     - 2,015
     - 32,482
     - 32

The first chunk (passes 0 to 6) saved its database, and the route was then stopped to free the
machine for the top's ECO and the outline trial below. It converges far more slowly than the earlier
ones. The router's report during pass 5 puts the
violations in the copy state band and the free rows beside it, by 100 um tile (rows are y,
columns x; Metal2 spacing 6,509 and shorts 4,810 of 18,805 markers)::

   y \ x   300   400   500   600   700   800
   800     189   207   176    62   140   238
   700     195   150  1018   558  2453   146
   600      43   656   849   990  1999   633
   500      36   312   722  1875   354   178
   400      37   422  1553   594   342   312

These are the bands where the banks' report and control buses meet the select logic, now with the
free rows beside the copy state filled to the placement density. Of the nets named in the markers,
36% are the copies' own unnamed logic (the select and vote logic inside ``u_copy_a`` to ``u_copy_c``),
17% the copies' registered state (``state_a`` to ``state_c``), 17% unnamed logic at the partition's
top, 8% the banks' and 5% the next-state nets. The next placement should leave these bands less full
(a lower density over the free rows, or padding on the select logic), and be judged at global route
and in the first passes of detailed routing.

Outline trial
-------------

The RTL of 3f2007a fills 57.8% of the core at global placement, against the 53% start of the
specification, which the outline met with the smaller RTL of d6717cf. A trial with the outline
128.5 um taller (``DIE_AREA = 0 0 1422.5 1527.12``, ``CORE_AREA = 0.96 3.78 1421.54 1523.34``, 402
rows; the width stays tied to the top's strap pitch) and otherwise the flow of this record, 3 threads:

.. list-table::
   :header-rows: 1

   * - figure
     - 1,398.6 um outline
     - 1,527.1 um outline
   * - free bands beside the copy state
     - about 110 um each
     - about 174 um each
   * - flow after the tree: WNS, TNS
     - -0.52, -1.87
     - -0.66, -5.24
   * - OpenSTA with ``test_mode`` held at 0: WNS, TNS
     - -0.16, -2.25
     - -0.25, -3.50 (banks 4 and 5's hit select)
   * - global route
     - 0 after 34 iterations, 10.28 m
     - 0 after 17 iterations (32 and 5 gcells after 5 and 10), 10.18 m
   * - usage of Metal2 to Metal5
     - 76.1%, 72.5%, 59.6%, 42.5%
     - 74.3%, 68.2%, 57.3%, 31.4%

The taller outline routes globally with about half the iterations and more room on every layer,
and its placed timing stays within the 5% target. Its detailed route has not been run. It is not
yet the flow's setting: the top's leg grows by the same 128.5 um, and the top has not been built on
it.
