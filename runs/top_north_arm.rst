Top level, north arm and global route
=====================================

The top RTL of commit d6717cf with the partition's present views (TopMetal1 straps 4.0 um wide), two
corners, 4 threads: synthesis, floorplan, placement, clock tree and the flow's global route stage with
its repair. The arm is now 600 um tall, with 190 um between the partitions' north edge and the FIFO
stacks, so the die is 6,500 x 2,008.6 um.

.. image:: top_north_arm.png

Cause
-----

The congestion report of the earlier route (iteration 20) put the overflow in three places: over the
stacks of ``u_fifo1`` and ``u_fifo2`` (4,900 of overflow), in the lower strip (2,528, nearly all
horizontal) and up to 200 um inside ``u_channel1`` and ``u_channel2``. 2,363 of its 6,501 edges had
no capacity at all, so those were routes pushed through an SRAM or a partition. Over an SRAM only
Metal5 and TopMetal1 are free, and inside a partition nothing is::

   violation type: Horizontal congestion
        srcs: net:mc_clk_column_1_1_net
        comment: capacity:0 usage:1 overflow:1
        bbox = (2304.0000, 1339.2000) - (2311.2000, 1346.4000) on Layer -

The placed database shows why. Under the middle of ``u_fifo1``'s stack, 388 nets had every pin in the
lower strip and 166 more had pins there and above the stack: the read side, the timing-set bus to all
four partitions, the status counters, the ring and the tags. The strip was 99 um tall and gave 25 to
29 horizontal tracks a 7.2 um gcell on Metal3 and Metal5, about 370 in all. The nets that found no
room there climbed onto Metal5 over the SRAMs, which takes TopMetal1 over the SRAM to get there, or
dropped into the partitions. About 100 nets a stack cross it between the strips (the Gray pointers,
both addresses and the flush handshake), and these fit on TopMetal1 once the detours are gone.

Fix
---

``NORTH_ARM`` is 600 um and the new ``LOWER_STRIP`` sets 190 um from the partitions' edge to the
stacks (stack bottoms at y = 1,598.05 um, 131.4 um left above them), which gives the lower strip about
700 tracks. The copy regions now take at most ``COPY_HEIGHT`` (80 um) of a strip, next to the stack,
so they keep their width and stay at the SRAM pins when the strip grows.

The diodes beside the partitions' inputs take turns over the first three rows above the halo. On
run B's database 291 of the 580 input diodes then sit within 2 um of their pin's x, against 205 in
one row, and 63 are 10 to 50 um off, against 110. A partition output that drives the next
partition's scan input no longer gets a second diode at the corner of that partition's outline. 12
such diodes had stood there, most of them legalized into the 30 um channels near the south edge, so
those scan links ran down a channel and back (916 diodes instead of 928).

With the ring's registers all in the west half, the ring trunk had an east half without taps, and
``flow/bafoussam_sched/clock.tcl`` stopped with an empty buffer. A half without registers now gets
no branch.

Results
-------

Placed timing is the flow's own report after the tree, slow corner, mode flow. Overflow is the
global route's, with up to 30 extra iterations, which the table counts.

.. list-table::
   :header-rows: 1

   * - run
     - arm, lower strip um
     - changes
     - global route overflow
     - WNS ns
     - TNS ns
     - hold ns
   * - before
     - 480, 99
     - none
     - 6,501 edges, 14,281 at iteration 20, not cleared in 30
     - -4.79
     - -104.06
     - +0.05
   * - A
     - 480, 99
     - as this run
     - 4,298 edges, 7,458 at iteration 20, stopped there
     - -0.72
     - -14.83
     - -1.27
   * - B
     - 600, 190
     - copy regions, diodes in three rows, scan budgets, Metal3 adjustment 0.15
     - none after 5 iterations
     - -0.67
     - -16.11
     - +0.05
   * - B, Metal3 0.3
     - 600, 190
     - B's database and diodes
     - none after 4 iterations
     - as B
     - as B
     - as B
   * - B, Metal3 0.3, diodes in one row
     - 600, 190
     - B's database
     - none after 4 iterations
     - as B
     - as B
     - as B
   * - C
     - 560, 160
     - as this run
     - none after 11 iterations
     - -0.31
     - -1.14
     - +0.05
   * - this run
     - 600, 190
     - copy regions, diodes in three rows and none beside a partition load, scan budgets
     - none after 5 iterations, none after repair
     - -0.67
     - -16.11
     - +0.05

The arm's height is what clears the route. The other changes halve the overflow on the old floorplan
but leave thousands of edges, and on the taller arm the Metal3 adjustment and the diode rows make no
difference to the overflow, so Metal3 keeps the shared 0.3. A 160 um strip (run C) also routes, but
needed 11 iterations and still had one edge over at the tenth, so the flow keeps 190 um as margin for
detailed routing. Its worst controller-clock path is the same ``req_valid`` path as here. Run A's
hold miss is on ``u_fifo0/u_read/pin_word_q[39]/SCE`` from ``scan_en``, whose tree also feeds the
mux's falling-edge flops.

The global route stage of this run took 4.5 minutes, 21 s of it routing::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          644236         70945           11.01%             0 /  0 /  0
   Metal3          745904        145209           19.47%             0 /  0 /  0
   Metal4          739391         29809            4.03%             0 /  0 /  0
   Metal5         1096776        181338           16.53%             0 /  0 /  0
   TopMetal1         121140          1901            1.57%             0 /  0 /  0
   Total          3347447        429202           12.82%             0 /  0 /  0

After its repair (44 hold buffers) and the antenna repair (181 diodes), setup at the global route is
-0.45 ns with -1.45 ns TNS, all on ``req_valid`` and ``req_word`` into the partitions from
``u_fifo*/u_read/u_skid_count``, and the flow's hold repair ends at +0.05 ns (0.00 ns in a session of
its own).

Scan port budgets
-----------------

After the earlier tree the flow's worst path was ``scan_in[7]`` (-4.79 ns). Its budget counted from
the controller registers' mean arrival (5.1 ns after the mux), while chain 7 starts and ends in the
mux's own flops, which switch on the falling edge ahead of the tree. Scan data only moves in shift,
where every root carries ``scan_clk``, so in mode flow every scan port now gets the shift budget, 30%
of 40 ns on ``scan_clk``. In modes fast and slow chain 7's ports keep 30% of their clock's period but
count from the falling edge at the mux's flops, as mode slow already did for ``scan_in[7]``. Mode
shift is unchanged.

Port slack on this run's clock-stage database, placement parasitics, both corners, each mode in a
session of its own, in ns (setup, then hold):

.. list-table::
   :header-rows: 1

   * - port
     - mode
     - before
     - after
   * - ``scan_in[7]``
     - flow
     - -4.89, on the earlier database
     - +2.54, +21.90
   * - ``scan_in[7]``
     - fast
     - -4.88, +6.26
     - +0.81, +3.65
   * - ``scan_out[7]``
     - slow
     - +4.23, +0.48
     - +0.94, +5.23
   * - ``scan_out[0]`` to ``scan_out[3]``
     - flow
     - -3.95 to -1.52, on the earlier database
     - +16.06 to +18.49
   * - ``scan_en``
     - flow
     - -3.35, on the earlier database
     - -0.42, -0.11

``scan_out[0]`` to ``scan_out[3]`` still miss in modes fast (-4.00 to -1.57 ns) and slow (-2.20 to
-1.05 ns, ``scan_out[3]`` +0.23 ns). Each leaves ``u_channel3`` at the east end of the leg for a port
on the west edge, about 5.8 mm away, within 30% of the controller period. ``scan_en`` reaches the
mux's falling-edge flops through the same buffers that hold repair pads for the other flops. Its
figure also moves with the register that the budget takes as its reference: on run C's database the
flow reported -0.31 ns in all, and a session of its own read -1.62 ns on ``scan_en``. At this run's
global route it is +0.03 ns.

Partition supply straps
-----------------------

``flow/bafoussam_sched/partition_power.tcl`` joins a partition pin to the top strap whose x-range
contains the pin's, since the partition's straps will be 2.2 um wide with the same centres while the
top's stay 4.0 um. On a copy of the abstract with its 68 TopMetal1 supply shapes narrowed so, the
floorplan joined all 272 pins. The previous rule stopped on the same copy::

   [ERROR FLW-0008] no top strap of VSS over u_channel0 at x 1389.36

Not run: detailed routing, the stricter antenna deck, sign-off of the top, and the flow with the
partition's new abstract.
