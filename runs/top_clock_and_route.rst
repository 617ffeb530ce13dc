Top level, controller clock tree and first global route
=======================================================

The top RTL of commit d6717cf, the flow of commit f89cef2 with the partition's views written from
the clock tree database of the slew-target run (runs/partition_slew_target.rst), two corners, 4
threads: synthesis, floorplan, placement, clock tree, then global route, which was stopped.

.. image:: top_clock_tree.png

Clock tree
----------

The stock tree builder ran the controller clock's tree from the mux at the west end across the
6,500 um die (path depth 20 to 21, average sink wire 3,855 um), and then balanced latency across
the clock's trees::

   [INFO CTS-0033] Balancing latency for clock mc_fast
   [INFO CTS-0036]  inserted 1272 delay buffers

Clock arrivals at the controller registers were 24 to 28 ns, hold missed by -22 ns on scan paths,
and the clock-gating check at ``u_clock_switch/u_fast_gate/B`` by -28 ns.

``flow/bafoussam_sched/clock.tcl`` now builds balanced buf_16 trunks from each test mux to one tap
per channel column, runs the tree builder on the branch and gated nets only with
``-no_insertion_delay``, and pads gates, branches and finally the root after the test mux to the
specification's 5.1 ns. A partition's branch counts its clock pin's arrival plus the midpoint of
its view's clock tree path. Measured with OpenSTA on the clock-stage database, one corner a session,
partitions as macros, in ns from the mux output:

.. list-table::
   :header-rows: 1

   * - corner
     - top registers, mean (min to max)
     - partition registers, clk pin plus view
     - SRAM clock pins
     - window
     - both levels, mean
   * - slow
     - 5.169 (4.964 to 5.457)
     - 5.110 (4.917 to 5.307)
     - 5.077 (5.004 to 5.236)
     - 0.540
     - 5.115
   * - fast
     - 2.687 (2.556 to 3.070)
     - 2.712 (2.572 to 2.852)
     - 2.603 (2.561 to 2.666)
     - 0.514
     - 2.710

The project's clock_tree script on the placed databases, with the partition netlist flat, gave a
mean of 5.026 ns at the slow corner over 24,032 clock pins and a window of 0.720 ns. It fails only on
copies of one partition register 0.248 ns apart, which is the partition's own tree. 64 of the top's
4,190 clock pins exceed 150 ps of slew at the typical corner (worst 0.256 ns at
``u_status/hold_q[80]``), where leaf buffers were legalized up to 300 um from their clusters.

After the stage the flow reports setup WNS -4.79 ns and TNS -104 ns (worst on
``u_clock_switch/u_fast_copy_a/u_other_sync/stage1_q/SCD`` from ``scan_in[7]``, whose input budget is
counted from the controller registers' mean arrival although chain 7 starts at the mux's own flops
ahead of the tree) and hold +0.05 ns after 624 hold buffers.

Global route
------------

Antenna diodes were placed beside the partitions' inputs and the gates that their outputs drive
(928 in all) before global routing. The route did not clear its overflow in 30 extra iterations and
had started a second round with the clock rules off when it was stopped. The congestion report of
iteration 20 lists 6,501 edges with 14,281 of overflow, 4,517 of them horizontal. 5,120 edges lie in
the north arm, between and beside the FIFO stacks in the strips above the partitions, and most of the
rest in the 200 um below the partitions' north edge near ``u_channel1`` and ``u_channel2``, where
their pins and the new diodes stand::

   violation type: Horizontal congestion
        srcs: net:u_fifo1/u_sram_low/net5595 net:u_fifo1/read_data\[22\] net:u_fifo1/read_pointer\[16\] ...
        comment: capacity:25 usage:26 overflow:1
        bbox = (2030.4000, 1476.0000) - (2037.6000, 1483.2000) on Layer -

The north arm's logic sits in two strips of about 100 um around stacks that block Metal1 to Metal4,
so its horizontal wires have Metal3 and Metal5 only, and the FIFO read side, the line and tag slices,
the status counters and the ring share them. This is review row R14's case. The next floorplan gives
the arm more height or moves the read side's registers into the gaps between stacks, and spreads the
diodes along the partitions' edges.

Not run: detailed routing, GDS and sign-off of the top.
