Top level, hold ECO as a flow variant
=====================================

The routed top of r3 (runs/top_detailed_route.rst), with the partition as its clock-stage views and
its cell empty in the GDS, gets its hold repair as flow variant ``eco``:
``make LEVEL=bafoussam_sched eco`` runs ``flow/common/eco.tcl`` twice on the routed database, once
with the flow's constraints and once with mode shift's, and then the variant's own final report and
GDS. Each round repairs hold only, routes the touched nets again, and repairs antennas until the
router's own check is clean. The sign-off configuration of the top now reads the variant's
``6_final.odb`` and ``6_final.gds``. Three threads were used.

.. image:: top_hold_eco.png

Parasitics
----------

The trial on r3 read the sign-off command's parasitics, which ``make`` does not have before a
sign-off run. The first round now reads the final report's extraction (``6_final.spef``) and each
round writes the extraction of its own output for the next. Extraction in the same session ahead of
the repair stopped the router::

   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(0.48, 1539.3) end=(166.56, 1540.14), layer Metal3 on net mc_clk_out

so it runs after ``write_db``. With this extraction the flow round found more to repair than with
the command's parasitics (89 buffers against 13 in the trial).

Mode shift
----------

The first shift round read its constraints before the parasitics and without ``clock_tree_built``,
so ``at_mean_arrival`` gave the ideal clock edge, and the port budgets counted from 0 ns while the
registers' clock arrives about 2.3 ns later::

   Startpoint: dp3_tag_ready (input port clocked by scan_clk)
   Endpoint: u_tag_slice3/u_spare_valid/u_copy_c/q$_DFF_PN0_
              -1.980   slack (VIOLATED)

That round's repair (-4.111 ns, 314 endpoints) was stopped and its database dropped. The script now
reads the parasitics, sets ``::clock_tree_built`` and only then reads the constraints, as the
sign-off command does. The shift round then starts from -0.199 ns at 28 endpoints.

Antennas
--------

The first complete variant failed the command's antenna check on 9 nets, all on hold buffers that
the repair had put at the far end of long nets::

   fail nets: 9 nets break an antenna rule: net5854 on Metal3 at wire5857/A (ratio 248.52, at most 200.00),
   dp0_tag_ready on Metal5 at u_tag_slice0/hold9190/A (ratio 961.33, at most 200.00) ...

Each round now runs ``repair_antennas`` and the detailed route again while ``check_antennas`` finds
a violation.

.. list-table::
   :header-rows: 1

   * - round
     - hold before, mode
     - buffers
     - route after repair, violations per iteration
     - antenna rounds
   * - flow constraints
     - -0.707 ns, 730 endpoints (scan enable pins, which the flow leaves free)
     - 89
     - 5,352, 656, 632, 25, 0
     - 1 (5 nets), then 271, 22, 10, 0
   * - mode shift
     - -0.199 ns, 28 endpoints
     - 10
     - 276, 226, 230, 9, 0
     - 1 (4 nets), then 24, 2, 2, 0

Results
-------

``signoff run signoff/bafoussam_sched.toml --only timing,antenna,routing,placement,equiv`` on the
variant:

.. list-table::
   :header-rows: 1

   * - figure
     - r3
     - r3 with the hold ECO
   * - setup, mode fast, slow corner
     - -0.488 ns, 57 endpoints
     - -0.495 ns, 57 endpoints
   * - hold, modes fast and slow
     - -0.192 ns
     - met
   * - hold, mode shift
     - -0.259 ns
     - met
   * - output hold
     - -0.024 ns on ``axi_awready``
     - met
   * - antenna, routing, placement, equivalence
     - pass
     - pass
   * - slew and capacitance
     - 8 and 16 pins over
     - 4 slew pins (the diodes beside partition inputs), 7 capacitance pins (``u_sequencer``
       fanout, two FIFO SRAM read outputs)

Not run here: power and IR drop (the partition's GDS of the new grid did not exist yet), DRC and LVS.
The setup miss on the request path from the FIFO read side into the partitions is unchanged.

Slew and capacitance repair in the ECO, not kept
------------------------------------------------

A second form of the script ran ``repair_design`` (the flow's margins) ahead of the hold repair in
each round. On global-route estimates it found 150 slew, 7 fanout and 28 capacitance violations,
resized 105 cells and inserted 98 buffers, and the first round's route then took 15 iterations and
an antenna round of 35 nets. The same sign-off groups on that variant:

.. list-table::
   :header-rows: 1

   * - figure
     - hold ECO
     - with repair_design
   * - setup, mode fast, slow corner
     - -0.495 ns, 57 endpoints
     - -0.384 ns, 53 endpoints
   * - slew, slow corner
     - 4 pins over
     - 30 pins over (worst 3.41 ns at a diode beside a partition input)
   * - capacitance, slow corner
     - 7 pins over
     - 27 pins over (worst 524.9 fF at a new wire buffer, at most 300)
   * - port skew, mode slow
     - 0.500 ns (at most 0.5)
     - met

The new wire buffers drive routed nets that are longer than the estimate that placed them, so the
repair made the electrical misses worse, and the script keeps hold repair alone.
