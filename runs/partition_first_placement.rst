Partition, first placement
==========================

The project flow on the partition RTL of 01:10 (before commit 916f306 settled it), two corners,
8 threads: synthesis, floorplan with the scan swap, the SRAM at the north edge, copy stripes,
global and detailed placement, then a trial clock tree and global route.

.. image:: partition_first_placement.png

Copy A, B and C flops are red, blue and yellow, other flops green, logic grey, the SRAM purple
(picture from ``make picture LEVEL=sched_channel``, which writes it from the placed database).

Synthesis gave 104,633 cells (5,516 flops, 1.23e6 um2 with the SRAM) against the plan's
17,000. The outline was derived from it: 800 um wide, held by the top's south leg, and 2,529 um
tall for 53% at placement. Global placement did not converge inside the stripes at 2,529 or
2,800 um::

   [WARNING GPL-0998] ... revert to overflow 0.247
   detailed placement ran over 14 minutes and was stopped

Changing the stripe fill (0.55, 0.45), the density (0.62, 0.70, 0.78) and the initial penalty
did not help; 3,198 um converged, which leaves the partition at 41.9%.

.. list-table::
   :header-rows: 1

   * - stage
     - WNS ns (slow)
     - TNS ns
     - hold ns
     - note
   * - placement
     - -21.27
     - -83,671
     -
     - 77,768 cells, 41.9%, copies at least 24.0 um apart, 4 chains of 1,283
   * - clock tree (trial)
     - -21.40
     -
     - +0.05
     - 94 hold buffers; 104 of 1,639 register triplets more than 0.2 ns apart, worst 0.314 ns
   * - global route (trial)
     -
     -
     -
     - stopped after 65 minutes with overflow; no congestion report

The worst path was RTL depth, not layout: ``u_copy_a/bank_6/head_rank`` through the bank legality,
the hit arbiter, bank 6's next state and copy C's look-ahead voter, about 45 cells and 27.8 ns of
data. The RTL was changed since (partition RTL timing record). The picture shows the other cause:
the logic is pulled to the stripes and the SRAM at the north, and the DFI copies at the south
edge stretch a long trail of logic, because the partition is four times taller than wide.

Not run: routing, antenna repair, fill, sign-off. Open: the outline (a shape closer to square,
which widens the top's south leg) and the stripe fences' convergence at 53%.

Rerun on commit bf7eb7f (first CI trial, current RTL, 800 x 3,198 um): global placement
finished, and detailed placement ran for more than 26 minutes on one thread without finishing
and was stopped. CI therefore judges the partition at global placement, where the floorplan check
reads 40.1% utilization and 171 cells not yet legalized out of the SRAM keep-out (first trial: 39.4% and 59).
