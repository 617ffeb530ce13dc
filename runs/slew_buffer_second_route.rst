Top ECO with a buffer after drivers over the slew limit, and the partition's second route
=========================================================================================

Repaired RTL (03f6dea). The top was taken through its whole ECO again with the electrical rounds of
commit 7486a2b, on the partition's clock-stage views, and signed off in every group but DRC and LVS.
The partition placed with the scaled wire loads (record "Wire loads at sign-off's scale, and the
partition's first route of the repaired RTL taken to GDS") was routed in chunks from its global
route, 10 threads.

Top, ECO and sign-off
---------------------

``make LEVEL=bafoussam_sched NUM_CORES=4 eco`` on commit 7abf73a, then the sign-off command on the
ECO's database with an untracked configuration that names the partition's clock-stage views
(``--only logic,layout,timing,gatesim``, ``-j 4``), with the constraints of commit e319621::

   PASS  slack        78 of 78 items passed, 416 s
   FAIL  electrical   27 of 28 items passed, 414 s
       fail port_buffers: 121 ports meet logic with no buffer or pad between: dfi0_address_p0[0], ...
   FAIL  sdc          32 of 33 items passed, 539 s
       fail input_delay/fast: scan_in[7]: [-5.302, -3.12] ns against the mean clock arrival at
       slow_1p08V_125C (min at most 0, max at least 2.1819)
   figures: ... setup_slack_ns=0.19607 hold_slack_ns=0.017968 timed_endpoints=30273

19 groups pass. Setup is +0.196 ns in mode fast, +0.523 ns in mode slow and +2.347 ns in mode shift
at the slow corner. Hold is +0.018 ns at the fast corner in every mode, a removal check from the
controller reset synchronizer to a sequencer flop (u_sequencer/u_ack/u_copy_c/q), and +0.086 ns at
the slow corner.

.. list-table::
   :header-rows: 1

   * - figure
     - ECO of the earlier record
     - this ECO
   * - slew pins over the limit, slow corner
     - 4, worst 2.662 ns at u_fifo2/u_sram_high/wire5902/A
     - 0, worst 2.504 ns at the same pin (limit 2.507)
   * - electrical group
     - slew, port_buffers
     - port_buffers (121 ports)
   * - setup, mode fast, slow corner
     - +0.195 ns
     - +0.196 ns
   * - hold, worst mode and corner
     - +0.051 ns
     - +0.018 ns (removal, fast corner)

The slew limit is met by 3.4 ps, and not by the new rule. The first electrical round put buffers
after four drivers over a limit (u_sequencer/_210_/Y, u_sequencer/_195_/Y, u_status/_5_/Y and
u_channel1/scan_out[1]) and buffers after 13 weak drivers in u_fifo1 and u_fifo3. It did not select
u_fifo2/u_read/u_address/u_vote/_39_, whose own output is under the limit; its net was only listed
among the 129 near a limit, and the driver is the same a21oi_1 as before. Why the slew at the load
fell by 0.16 ns was not traced.

Port budgets of chain 7
-----------------------

A budget on the glitch-free mux's flops took the first flop that matched. The script
``offset_budget``, run on the earlier record's sign-off netlist, read ``scan_in[7]`` in mode fast
at [0.012, 2.193] ns against the register that the port meets, which failed beyond its 10 ps
tolerance. The budget now counts from the port's own register once scan has joined it (commit
e319621), and the tolerance, which had no written reason, is removed. On this ECO's sign-off
netlist::

   mode  corner           port         way     clock    registers  min_ns  max_ns  limit_ns    verdict
   fast  slow_1p08V_125C  scan_in[7]   input   mc_fast  1          0.000   2.182   [0, 2.182]  pass
   fast  slow_1p08V_125C  scan_out[7]  output  mc_slow  1          -0.007  3.000   [0, 3]      pass
   slow  slow_1p08V_125C  scan_in[7]   input   mc_fast  1          0.000   2.184   [0, 2.182]  pass
   offset_budget: PASS

Its self-test (``make signoff-selftest-offset_budget``) still fails on the copy of the constraints
with a tenth of the period, as it must. The sign-off command's own reading of ``scan_in[7]`` in mode
fast stays the listed fault ([-5.302, -3.12] ns).

Partition, second route
-----------------------

Violations after each pass of the router, against the first route of the repaired RTL:

.. list-table::
   :header-rows: 1

   * - passes
     - first route
     - second route
   * - 0 to 6
     - 108,360, 78,917, 76,196, 24,419, 16,249, 12,071, 9,397
     - 111,618, 83,414, 78,735, 27,537, 19,407, 14,331, 11,565
   * - 7 to 9 (resumed chunk: its incremental pass, then 3)
     - 9,600, 8,298, 7,727, 7,232
     - 11,777, 9,796, 8,945, 8,152
   * - 10 to 12
     - 7,371, 5,176, 4,012, 3,411
     - 8,307, 5,496, 4,432, 3,898
   * - 13 to 16
     - 3,503, 3,022, 2,760, 2,570, 2,430
     - 4,006, 3,522, 3,135, 2,930, 2,691
   * - 17 to 20
     - 2,515, 5,625, 2,453, 1,662, 1,498
     - 2,754, 5,955, 2,917, 2,496, 2,045

The second route runs about 10 to 15% above the first, and 37% after pass 20. Its chunks are faster: 20 minutes for passes
10 to 12 and 27 for passes 13 to 16, against 1 hour 45 minutes and 37 minutes on the first route,
which ran beside other runs.

.. image:: partition_route_pass9.png

The violations after pass 9 (magenta) lie in the middle of the two logic bands, between the banks'
stripe blocks, as the 943 that the first route stopped with did: 250 of those 943 lie in the two
100 um bins at x 400 to 600 um, y 400 to 500 um, and 165 in the bin at x 600 to 700 um, y 900 to
1,000 um. Metal2 holds 5,555 of the 8,152 after pass 9, Metal3 1,322, Metal4 979 and Metal5 284.
The hot bins are not denser in cells or pins than cold ones (65 to 86% cell area and 1,160 to
2,120 signal pins a bin, against 57 to 74% and 990 to 2,010), but the global routes load every
layer there at once:

.. list-table::
   :header-rows: 1

   * - 100 um bins
     - Metal2
     - Metal3
     - Metal4
     - Metal5
   * - ten hot bins, in the middle of the logic bands
     - 17.3 to 19.3
     - 18.4 to 20.8
     - 12.1 to 14.9
     - 12.5 to 14.7
   * - eight cold bins, at the same heights near the edges
     - 11.5 to 17.9
     - 8.1 to 18.0
     - 5.2 to 13.6
     - 0.6 to 12.9

(global route guides crossing each 7.2 um gcell, averaged over a bin; a guide that holds only a via
counts too.) The banks' report and control buses and the copies' select logic cross the middle of
the bands, so the through traffic meets the local wiring there, and global routing, which has no
overflow, spreads none of it out.

Global routing was run again on the route's starting database (one thread for the router, 4 for
timing), with tighter adjustments over the 12 bins that held the most violations after pass 9 and the
flow's own elsewhere (Metal2 0.3, Metal3 0.1, Metal4 and Metal5 0.05):

.. list-table::
   :header-rows: 1

   * - adjustments over the 12 bins
     - result
   * - none (the flow's)
     - no overflow, 10.03 m; guides per gcell in the 12 bins Metal2 18.3, Metal3 19.1, Metal4 13.4,
       Metal5 13.5, and 15.5, 15.0, 9.7 and 5.9 in the rest of the core
   * - Metal2 0.5, Metal3 0.4, Metal4 and Metal5 0.3
     - overflow left after 50 extra iterations; stopped in the router's retry without the clock
       nets' non-default rule
   * - Metal2 0.4, Metal3 0.25, Metal4 and Metal5 0.2
     - the same

The middle of the bands has no spare capacity around it to take the through traffic, so a fix must
lower the demand there, by fewer cells or shorter buses in the middle of the bands or a larger
outline, and not only move wires. None of these was tried.

Design review
-------------

The plan as changed by R21 and R22 was read again from the requirements and the plan alone. The
reading gave R23 to R29 in the design review table, two of them serious (the loop and the refill
path stretched across the partition, with no wire budget), and each is listed open there, except
R27, which is no fault of the RTL.

Not run
-------

DRC and LVS were not run on the top. The top's own scripts other than ``offset_budget`` (scan shift,
four-state, IR drop, flat timing, controller clock) were not run on this ECO. The top's figures rest
on the partition's clock-stage views and are estimates for the top on the final partition. The
partition's route had not converged when this record was written, so its ECO, views, sign-off, DRC
and LVS were not run.
