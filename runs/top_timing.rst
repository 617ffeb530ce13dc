Top level, timing on the new floorplan
======================================

The top was placed on the floorplan of 5da84b5 (die 6,500 x 1,888.6 um, four partitions of
1,422.5 um in a row) with the partition's placed views of that commit, and timed at the slow
corner with placement parasitics in modes fast and slow. The partition's views come from an
unfinished placement, so paths that start or end in a partition are listed apart.

Before, the AXI inputs reached the front end's burst registers through a dozen gates
(``axi_arsize`` to ``u_front/single_q``, -1.95 ns), the FIFO write side's pointer increment failed
in ``sys_clk`` (-1.37 ns), and the FIFO read side failed by up to -7.55 ns in mode fast. The tag
ports of ``u_channel0`` reached the notch 5 mm away in the same cycle (-7.93 ns).

Most of the read side's failure came from placement, not from its depth. Global placement saw
divergence at iteration 200 and reverted::

   [WARNING GPL-0999] Revert to iter:  197 overflow: 0.241 HPWL: 1932767378

with 70% overflow left outside the copy regions, and 1,177 cells lay over the SRAMs and partitions.
Detailed placement moved cells 69 um on average and 379 um at most. At global placement the top's
own logic was within -0.25 ns. The copy regions were exclusive and filled the strips' height, so
the FIFO logic could only sit outside them.

Fixes, in three commits:

- d67b651: an AXI entry register (the ports meet flops through a few gates), a two-entry line slice
  per channel beside its FIFO, the SRAM address and read enable from their own TMR registers, the
  read side's reset registered locally, and inclusive copy regions.
- 3a811fd: a two-entry tag slice per channel about halfway to the notch, and the partition's tag
  budget of 3.8 ns.
- 18d59c4: global placement with ``-max_phi_coef 1.02 -disable_revert_if_diverge``, which converges
  to an overflow of 0.099 and leaves 8.9 um of mean displacement (159 um at most), and the read
  side's rebuild flag registered from the next flush state.

.. list-table::
   :header-rows: 1

   * - mode, group
     - before WNS ns
     - before TNS ns
     - after WNS ns
     - after TNS ns
   * - fast, controller, top only
     - -7.552
     - -407.0
     - met
     - 0
   * - fast, ``sys_clk``, top only
     - -1.953
     - -11.7
     - +0.324
     - 0
   * - fast, paths touching a partition
     - -7.929
     - -1,571.8
     - -4.220
     - -1,153.1
   * - slow, controller, top only
     - -4.906
     - -97.2
     - met
     - 0
   * - slow, ``sys_clk``, top only
     - -1.953
     - -11.7
     - +0.324
     - 0
   * - slow, paths touching a partition
     - -6.238
     - -299.7
     - -1.574
     - -56.5

The worst remaining path enters the top from the partition's ``req_ready``, which its view gives at
6.81 ns, and spends 3.95 ns in the FIFO read side's skid and issue logic. That is more than the
30% that the partition's budget leaves the top, so it fails even once the partition meets its
budget. The others are the sequencer's ``ctl_self_refresh`` and ``cfg_load`` (-3.12 and
-2.08 ns) and the partitions' scan outputs (-3.05 ns), all inside the partition's views.

The floorplan check passes (channels 30.0 um, copies at least 24.0 um apart). The top has 12,842
cells after synthesis without buffers and ties (11,283 before) and 20,279 placed (17,499 before).

The bench measures ``idle_activate_mc_cycles`` 10. With the tag slices, every bench run fails on
the tag rule (``column command with 4 tags not taken by the data path``), because the slices hold
two tags beyond the partition's tag FIFO. With the partition's tag-space flags reduced by two in a
scratch copy, all eleven bench runs pass. Not run: clock tree, routing, sign-off beyond the
function checks.
