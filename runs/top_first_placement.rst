Top level, first placement
==========================

The project flow on the top RTL of 01:45 (commit c3ae6f3), with the partition as a macro from
the abstract of its first placement: 4,010 x 3,688 um, the notch at (3310, 0) to (4010, 3208)
with no rows, the four partitions 10 um from the south edge with 30 um channels, the north arm
480 um tall (400 um did not legalize the read-side registers), 9,993 cells after synthesis and
14,671 placed.

.. image:: top_first_placement.png

The FIFO stacks (256x32 at R0 under a 256x16 at MX) sit above each partition, with the
triplicated flops of the top in regions per copy (red, blue, yellow). The floorplan check passed
after two fixes: a chain that ended on a synchronizer's first stage, and a lockup latch that the
check could not trace. Channels are 30.0 um; copies are at least 24.0 um apart.

Placement timing at the slow corner, ideal clocks, placement parasitics::

   tns max -5340.64
   wns max -12.97

.. list-table::
   :header-rows: 1

   * - group
     - worst slack ns
     - cause
     - fix
   * - mc_fast
     - -12.97
     - FIFO read control, 23 levels from the voted state to the empty flag
     - read decision registered a cycle ahead, pointer and successor held (74c8880)
   * - sys_clk ports
     - -4.50
     - axi_arready through the reset synchronizer, FIFO write control and front end
     - readys from flops (74c8880)
   * - path delay
     - -5.60
     - partition rst_n with a 10.5 ns setup in its view, seen through the test-mode bypass
     - views written with test_mode held at 0
   * - ring_clk, mc_slow
     - -2.27, -3.62
     - crossings timed as synchronous paths
     - the scan swap had dropped every pin-based exception; the floorplan target now restores the
       constraints
   * - scan_clk
     - -1.87
     - scan_en to the clock mux's falling-edge flops through their reset logic
     - scan_en reaches them only through their scan pins

A quick placement of the changed RTL gave the worst read-control endpoint +1.88 ns and the AXI
ports +3.6 ns; that placement is optimistic (no scan swap, no fences), and the flow has not been
rerun on it. The partition's own view still gives setups down to -8.7 ns on ``ctl_self_refresh``,
``cfg_*`` and ``req_valid``, and -4.9 ns on ``scan_in[3:0]``.

Not run: clock tree, routing, sign-off.
