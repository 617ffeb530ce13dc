Partition, Metal2 relief for detailed routing
=============================================

The partition RTL of commit d6717cf, the flow of commit b1d9af8, two corners. Placement and the clock
tree are those of the slew-target run (runs/partition_slew_target.rst): rebuilt from the new grid,
the placed database matched the earlier one cell for cell, and setup after the tree was again
-1.995 ns (TNS -393 ns), hold +0.05 ns.

.. image:: partition_metal2_relief.png

Cause
-----

The earlier route left most of its violations on Metal2, between signal nets, in the gaps between
the copy stripes where the copies' logic sits. In the router's report after its third pass::

   violation type: Short
        srcs: net:u_copy_a/bank_0/lookahead_d\[19\] net:u_copy_b/bank_0/u_vote_lookahead/_088_
        bbox = (3.2600, 893.6150) - (3.3950, 893.9050) on Layer Metal2

.. list-table::
   :header-rows: 1

   * - violation
     - count
   * - Metal2 spacing, signal nets
     - 7,465
   * - Metal2 shorts, signal nets
     - 6,389
   * - Metal2 spacing and shorts against the grid's via stacks
     - 2,159
   * - Metal3, Metal4 and Metal5, all kinds
     - 4,103

Global routing had planned 71 to 75% of Metal2's capacity for wires, but on this layer the detailed
router also needs room for the via from every Metal1 pin. Two things had taken that room. Every
TopMetal1 strap of the grid stands on a via stack at each rail, and the stacks block Metal2 to
Metal5 across the strap's width. At 4.0 um, a strap every 20.75 um covered 19% of the width.

Fix
---

The partition's TopMetal1 straps are 2.2 um wide, each within one of the top's 4.0 um straps, so the
top still joins them (its partition_power.tcl now takes the strap that contains the pin). Global
routing then counts 12% more Metal2 and Metal4 capacity. It also holds back 0.3 of Metal2 instead of
0.15 (``METAL2_ADJUSTMENT``), which moves about 15% of the Metal2 demand to Metal4 and still clears
its overflow after 12 extra iterations.

Trials of the global route alone on the clock-stage database, 30 extra iterations at most:

.. list-table::
   :header-rows: 1

   * - straps um
     - adjustment Metal2, Metal3, Metal4 and 5
     - overflow
     - Metal2 demand
     - Metal4 demand
   * - 4.0
     - 0.15, 0.25, 0.05 (the earlier route)
     - 0
     - 266,668 (74.9%)
     - 258,891 (63.7%)
   * - 2.2
     - 0.15, 0.25, 0.05
     - 0 after 9
     - 287,892 (71.1%)
     - 234,241 (50.4%)
   * - 2.2
     - 0.3, 0.25, 0.05 (this run)
     - 0 after 12
     - 246,172 (74.3%)
     - 276,264 (59.4%)
   * - 2.2
     - 0.35, 0.25, 0.1
     - 10 after 30
     - 241,406
     - 281,412
   * - 2.2
     - 0.45, 0.25, 0.1
     - 49 after 30
     - 220,583
     - 302,212
   * - 2.2
     - 0.45, 0.2, 0.05 (50 extra iterations)
     - 0
     - 210,380 (78.5%)
     - 310,825 (66.9%)
   * - 4.0 and 2.2
     - 0.65, 0.5, 0.15 (the kit's usual)
     - not cleared after 14
     - -
     - -

Results
-------

Violations left by the detailed router after each pass, 8 to 12 threads:

.. list-table::
   :header-rows: 1

   * - pass
     - 4.0 um straps, Metal2 0.15 (earlier)
     - 2.2 um straps, Metal2 0.15
     - 2.2 um straps, Metal2 0.3
   * - 0
     - 122,683
     - 117,233
     - 90,755
   * - 1
     - 94,204
     - stopped in this pass
     - 62,220
   * - 2
     - 91,742 (the limited route ended here)
     - -
     - 61,211
   * - 3
     - -
     - -
     - 16,230
   * - 4
     - -
     - -
     - 9,173
   * - 5
     - -
     - -
     - 6,035

Later passes: 4,798, 4,062, 3,195, 2,424, 1,345 and 982 after passes 6 to 11, so the count now falls by
15 to 45% a pass, at 10 to 25 minutes a pass.
The router's report after pass 5 puts nearly all of the 6,035 left in two places, shown here by
100 um tile (rows are y, columns x, from the origin)::

   y \ x    300  400  500  600  700  800  900
   1200        .    .    .   12  366   21    .
    800        .   14    9  269   18   66  415
    700        2    .    1   81   84  579   77
    600       86  202  359  656  370  855  263
    500        1   72   90  232   49   23   24

The larger one is the copies' state band across the middle of the outline, where every bank's report
and control buses meet the copies' select logic, and the smaller one lies just west of the south-west corner
of the SRAM, near its first pins. Metal2 shorts (2,919) and spacing (1,705) are still most of them. A lower
placement density in the state band, or a taller band, is the next change if the router does not
clear these.

The narrower straps alone took 4% off the first pass, and holding back more of Metal2 a further 23%.
The third pass, the first in which the router rips up whole regions around its markers, took the
count from 61,211 to 16,230. The first pass took 33 minutes on 10 threads, the later ones 10 to 20.

Holding back 0.45 of Metal2 with Metal3 at 0.2 also clears the global route's overflow (after up to
50 extra iterations, Metal2 demand 210,380) and is the next setting to try if the route stalls.

Not run here: the router's later passes at the time of this record, antenna repair after detailed
routing, fill, GDS, views, and the sign-off command on this route. Routing started from the clock
stage database through ORFS's stage targets, since the floorplan stage had been rebuilt only for a
comment in the grid script and its placement matched the earlier one cell for cell.
