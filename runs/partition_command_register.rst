Partition with the command register
===================================

The partition RTL of commit 11739d8 (each copy's registered command, R21) on the outline and stripes
of the previous record, two corners. Run A keeps the 1,422.5 x 1,398.6 um outline (53%); run B, a
trial on a scratch branch, widens it to 1,505.5 x 1,474.2 um (47%). Both ran 6 threads side by side,
through placement, the clock tree with setup repair (worst 10% of endpoints, 40 passes) and hold
repair, and the flow's global route.

.. list-table::
   :header-rows: 1

   * - stage
     - A (53%)
     - B (47%)
   * - cells placed (74,565 before repair)
     - 80,203
     - -
   * - worst setup slack after the tree, ns (flow's report)
     - -3.45 (TNS -6,659)
     - -5.76 (TNS -9,872)
   * - the same in mode fast from the level's constraints, propagated clocks, ns
     - -4.19 (TNS -3,658)
     - -
   * - hold after repair, ns
     - +0.05
     - +0.05
   * - reset recovery, ns
     - +0.85
     - -
   * - global route
     - stopped after 62 minutes in the second round of 30 iterations
     - stopped after 60 minutes in the second round
   * - floorplan check
     - passes at placement (53.9%)
     - utilization miss (47%)

The worst paths after the tree end at the banks' registered hit flags and the look-ahead flops, the
refill path that the quick estimates also left worst, at -4.19 ns. The reset recovery paths that
stood at -3.22 ns before the command register now meet (+0.85 ns).

A first attempt of both runs routed globally without overflow, run A in 6 min 40 s, but on the wrong
layers: the adjustment file had lost its ``set_routing_layers`` line, and the router took TopMetal1
and TopMetal2 as well::

   [INFO GRT-0021] Max routing layer: TopMetal2
   TopMetal1          87815         39384           44.85%             0 /  0 /  0
   TopMetal2          68404         10440           15.26%             0 /  0 /  0

That run's detailed placement after antenna repair also stopped on a DFI flop in its fence
(``DPL-0017 cannot place instance u_dfi_a/command_q[11]``), which is not understood yet. With the
signal layers held to Metal2 to Metal5 again, neither run cleared its overflow in an hour, and both
were stopped. The partition is therefore not routed, and detailed routing, GDS and the layout checks
have not run at either level.

The next fix is the congestion at the state band: spreading the select logic there (a lower local
density, or the copies' state in two bands), and partial blockages at the band's south edge where
the last trial left its overflow.
