Partition, banks in blocks of rows
==================================

The partition RTL of commit 5e09f23 on the outline of 1,422.5 x 1,398.6 um, two corners, 8
threads, the flow of commit 041f5ff: floorplan, placement and clock tree, then global route in the
flow.

.. image:: partition_bank_blocks.png

Copy A, B and C flops are red, blue and yellow, the SRAM is purple in the north-east corner. Banks 0
to 3 stand in the north row and banks 4 to 7 in the south row, each bank's flops across two stripe
triplets, with the copies' own state in the band between the rows and the DFI registers at the
south edge.

Cause
-----

In the arrangement before (runs/partition_outline_congestion.rst, p7) each bank's flops were split
by name into a half under the SRAM and a half above the DFI registers, so a bank's own logic joined
flops about 600 um apart across the state band. Net spans measured on the placed database showed it:

.. list-table::
   :header-rows: 1

   * - nets
     - count
     - sum of x spans m
     - sum of y spans m
     - over 300 um tall
   * - inside one bank, halves apart
     - 42,879
     - 0.52
     - 1.35
     - 1,165
   * - inside one bank, one block
     - 42,813
     - 0.65
     - 0.82
     - 63
   * - between units, halves apart
     - 22,582
     - 1.91
     - 2.13
     - 2,374
   * - between units, one block
     - 22,808
     - 2.15
     - 1.97
     - 1,699

Fix
---

Each bank takes two adjacent triplets (``GROUP_TRIPLETS = 2``) and keeps its flops in one block of
rows, split by name across the two triplets. Four banks fit across the width, so two rows of banks
stand above and below the state band. Stripe width, gap and fill are unchanged.

Results
-------

Global route trials on the placed database, with the flow's adjustments (0.15, 0.3, 0.05) and two
congestion iterations::

   halves apart
   Metal2          355950        272778           76.63%             0 /  5 / 3812
   Metal4          406507        273074           67.18%             1 /  4 / 2014
   Total          1736140       1021091           58.81%            14 / 11 / 6139

   one block
   Metal2          355950        244950           68.82%             0 /  6 / 69
   Metal4          406507        237090           58.32%             0 /  3 / 66
   Total          1736140        991434           57.11%            13 /  9 / 276

The flow's global route on the clock tree's database then cleared every overflow after 12 of its 30
extra iterations, in 113 s::

   Metal2          355950        247090           69.42%             0 /  0 /  0
   Metal3          407061        285853           70.22%             0 /  0 /  0
   Metal4          406507        249827           61.46%             0 /  0 /  0
   Metal5          566622        251272           44.35%             0 /  0 /  0
   Total          1736140       1034042           59.56%             0 /  0 /  0

.. list-table::
   :header-rows: 1

   * - figure
     - halves apart
     - one block
   * - HPWL after detailed placement
     - 6.48e6 um
     - 6.58e6 um
   * - utilization at detailed placement
     - 53.9%
     - 54.8%
   * - floorplan check at detailed placement
     - pass, copies 29.8 um apart
     - pass, copies 29.8 um apart
   * - WNS at placement, ideal clocks, before repair
     - -10.93 ns
     - -9.83 ns
   * - WNS and TNS after the tree's setup repair (flow)
     - -3.45 ns, -3,658 ns
     - -5.91 ns, -8,712 ns
   * - hold after the tree
     - +0.05 ns
     - +0.05 ns
   * - global route
     - overflow not cleared within 60 min, stopped
     - no overflow after 12 iterations

Timing after the tree is worse by about 2.5 ns. The worst paths are no longer the refill decoder's
(no run of rebuffer cells was left after repair here) but the tag outputs and the banks' state
in the north-west bank, through chains of ``sg13g2_buf_1`` fanout buffers of 0.4 to 1.6 ns each that
repair_design builds at placement and setup repair does not resize. That is the next timing work.

The first global route on this database stopped in antenna repair with
``[ERROR DPL-0017] cannot place instance u_copy_a/rank_0/state\[15\]$_DFF_PN0_`` after 584 diodes
were inserted: inside an exclusive fence the legalizer cannot make room beside a fenced flop. The
fences are now removed before global routing (all 75 of them), since every copy flop is placed by
then; the same stop was seen on a DFI flop in an earlier attempt.

Detailed route, stopped
-----------------------

Detailed routing of this database (8 threads, the adjustments above) left 93,366 violations after
its first pass and 66,357 after the second, about 27 minutes a pass, and was stopped::

   [INFO DRT-0199]   Number of violations = 93366.
   Viol/Layer      Metal1   Via1 Metal2   Via2 Metal3   Via3 Metal4   Via4 Metal5
   Metal Spacing        2      0  16395      0    334      0   1093      0   1416
   Recheck            108      0   6224      0   3722      0   2681      0   1606
   Short                0    160  41224    183   6823     33   4208    137   6883

Most are shorts on Metal2, where global route had left 69% of the derated capacity in use. The
run was stopped for the database with the tighter slew target (runs/partition_slew_target.rst),
whose RTL also registers the tag room and the partition's inputs.
