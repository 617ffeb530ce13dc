Partition outline and routing congestion
========================================

A series of floorplan runs on the partition RTL of commit 0e7e16b, before the command register,
two corners, 8 threads, each through placement and a trial clock tree, with global route trials on
the placed tree. They settled the outline, the stripe arrangement and the routing adjustments.

.. image:: partition_state_band.png

The last arrangement: copy A, B and C flops red, blue and yellow in upright stripes, each bank group
split into a half under the SRAM (purple, north-east) and a half above the DFI registers, with the
copies' own state in a band across the middle.

Outline
-------

At 800 um wide the partition needed 3,198 um of height before placement in the stripes converged,
and each copy's select loop then spanned the block's height. A near-square outline of
1,422.5 x 1,398.6 um with eight stripe triplets, one bank group each, converged in about 4 minutes at
53.9% and passes the floorplan check (nearest copies 29.8 um, four chains of 1,317 flops). The first
try used 24 um stripes, which the check rejects (30 to 40 um), so the stripes are 30.24 um with gaps
of 29.76 um.

.. list-table::
   :header-rows: 1

   * - run
     - arrangement
     - placement
     - HPWL um
     - WNS ns after repair_design
   * - p1
     - upright stripes 24 um, groups under the SRAM
     - converged, 53.9%
     - 6.36e6
     - -11.63 (-7.90 after 100 passes of repair_timing)
   * - p2
     - upright stripes 30.24 um, groups under the SRAM
     - converged, 53.9%
     - 6.36e6
     - -12.76
   * - p3
     - stripes along the rows, 30.24 um
     - diverged (GPL-0998, reverted at overflow 0.226), detailed placement stopped after 8 min
     - -
     - -
   * - p4
     - stripes along the rows, 37.8 um, state in two halves
     - converged
     - 6.71e6 (x 3.00e6, y 3.71e6)
     - -
   * - p5
     - upright, groups split around a state band
     - converged
     - 6.61e6
     - -
   * - p6
     - as p5, state band at half fill
     - diverged in four regions, stopped
     - -
     - -
   * - p7
     - as p5, state band centred between the halves
     - converged, 54.0%
     - 6.48e6
     - -13.90

Congestion
----------

On p2 the flow's global route with the stock adjustments (0.65, 0.5, 0.15) ran 30 extra iterations
twice without clearing overflow and was stopped. Trials on the placed tree with two congestion
iterations gave the overflow by layer::

   p2, adjustments 0.35 0.30 0.15, tree rules off
   Metal2          264149        320213          121.22%             1 / 19 / 98672
   Metal4          355773        353912           99.48%             0 / 17 / 81367
   Total          1520242       1146034           75.38%            12 / 40 / 180756

   p2, adjustments 0.15 0.30 0.05
   Metal2          355950        343983           96.64%             0 / 14 / 58380
   Metal4          406507        328302           80.76%             0 / 13 / 55057
   Total          1736140       1144981           65.95%             6 / 31 / 113827

The horizontal layers stayed below 71% used. Binned by 100 um, the vertical overflow lay in a band
from 300 to 800 um across the whole width, along the south edge of the bank groups, where each
copy's select logic had settled. Every bank's report and control buses (about 700 and 600 nets a
copy) ran down to it from the groups above. Stripes along the rows did not move the wire length to
the horizontal layers (p4), because the voter wires then run upright.

Splitting each bank group around a state band in the middle lets the buses reach the select logic
from both sides::

   p5, adjustments 0.15 0.30 0.05
   Metal2          355950        281152           78.99%             0 /  7 / 2855
   Metal4          406507        271916           66.89%             0 /  6 / 2462
   Total          1736140       1036456           59.70%             4 / 14 / 5351

   p7
   Total          1736140       1008865           58.11%             4 / 17 / 7615

What remains lies along the state band's south edge (600 to 750 um). The flow's global route on
p7 with these adjustments and the tree's rules ran 30 iterations and started a second round without
clearing it, and was stopped, so the partition does not route at 53% yet.

Not checked
-----------

Detailed routing, timing after the tree (the RTL changed before it was worth reading), and the copy
skew of the tree.
