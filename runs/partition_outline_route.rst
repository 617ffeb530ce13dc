Partition, taller outline and its detailed route
================================================

The partition on its taller outline (``DIE_AREA = 0 0 1422.5 1527.12``, 128.5 um taller than the
outline of runs/partition_dfi_band.rst), RTL of 3f2007a, flow of commit 634a856 (the outline of commit 3fbdc48; the padding option of
flow/common/route.tcl is new there and off unless set). The
database after the clock tree is that of the outline trial in runs/partition_dfi_band.rst; this
record takes it on to global and detailed routing, and tries two changes at global routing.

.. image:: partition_outline_route.png

Floorplan check
---------------

``make LEVEL=sched_channel check-floorplan`` on this placement:

.. list-table::
   :header-rows: 1

   * - stage
     - utilization
     - other misses
   * - global placement (where CI stops)
     - 52.9% (target 53% +- 3)
     - 59 tie cells of the SRAM's own logic inside its keep-out, not yet legalized
   * - detailed placement
     - 59.0%, after repair_design's buffers (SLEW_MARGIN 70)
     - none; copies 29.8 um apart, four chains of 1,625 to 1,628 flops

Global route
------------

.. list-table::
   :header-rows: 1

   * - setting
     - result
   * - Metal2 held back by 0.3, Metal3 by 0.1 (the flow's setting)
     - 0 overflow after 17 extra iterations, 10.18 m; Metal2 to Metal5 at 74.3%, 68.2%, 57.3%,
       31.4%; 11 minutes at 3 threads
   * - Metal2 0.5, Metal3 0.3, to leave Metal2 room for pin access
     - overflow still there after 50 extra iterations; the router then dropped the clock's
       non-default rule (GRT-0273) and began another 50. Stopped after 50 minutes.
   * - the flow's setting, with one free site on each side of every cell, legalized once the
       fences are gone (``ROUTE_CELL_PADDING = 1``)
     - legalization moved cells 3.1 um on average, 86.7 um at most; 0 overflow after 22 extra
       iterations, 10.76 m (+5.7%), Metal2 at 76.6%

The flow's own padding variable (``CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 1``) stops detailed
placement with signal 11 in ``dpl::Opendp::placeGroups`` while the copy fences stand, so the
padding trial legalizes with padding in the global route hook, after the fences are removed
(flow/common/route.tcl, off unless ``ROUTE_CELL_PADDING`` is set).

Detailed route
--------------

``make LEVEL=sched_channel route-chunks``, 8 threads, from the flow's global route:

.. list-table::
   :header-rows: 1

   * - pass
     - 1,398.6 um outline (runs/partition_dfi_band.rst, 10 threads)
     - 1,527.1 um outline
   * - 0
     - 135,323
     - 119,399 (39 minutes)
   * - 1
     - 103,608
     - 88,365 (37 minutes)
   * - 2
     - 103,390
     - 84,977
   * - 3
     - 53,494
     - 35,417
   * - 4
     - 41,240
     - 25,380
   * - 5
     - 35,955
     - 21,196
   * - 6 (end of the first chunk, saved)
     - 32,482
     - 18,836

Passes took 35 to 40 minutes each on a machine that also ran the top, CI and, for about two hours,
the padding trial below at 4 threads. Each pass on the taller outline left 12 to 41% fewer violations
than the same pass on the earlier one.

The first chunk's report lists 14,859 markers (shorts stop at 10,000 there): Metal2 shorts 5,552,
Metal2 spacing 3,735, Metal3 shorts 2,191, Metal4 shorts 1,538. Nine in ten lie in x 200 to 1,000 um,
y 400 to 1,000 um, the copy state band and the free rows beside it, as on the earlier outline; the
south band of DFI registers and the banks under the SRAM are nearly clean. Lower cell density in those
free rows is the next thing to judge there.

The padding trial's own detailed route (4 threads, from its global route) had 25,479 violations at
30% of pass 0, against 23,898 at the same point without padding, and was stopped there: one free
site beside every cell gave no fewer violations where the first pass had reached, for 5.7% more
wire.

The second chunk was running when this record was written; its database is not part of these figures.

Not run: the route's later chunks, antenna repair, fill, GDS, the partition's views and its sign-off
run.

