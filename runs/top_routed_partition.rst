Top level on the routed partition, first whole sign-off run
===========================================================

The top's routed database of runs/top_outline_ports.rst (taller outline, RTL of 3f2007a, laid out on
the partition's clock-stage abstract), taken through its ECO again on the views of the routed
partition of runs/partition_first_gds.rst: LEF, and Liberty at each corner written in a session of its
own from the partition's final database. The partition's GDS is merged into the top's. Flow of
commit 28e1fd7 (the ECO of commit 4369b9a, with the fast-corner shift round inside ``make eco`` for the
first time), 7 threads, on a machine that also ran the partition's sign-off (4 to 5 threads).

.. image:: top_routed_partition.png

ECO on the routed partition's views
-----------------------------------

``make LEVEL=bafoussam_sched eco`` from ``base/6_final``, 75 minutes. The worst slack that each round
reads on its input, in the flow's own extraction with both corners loaded:

.. list-table::
   :header-rows: 1

   * - round
     - reads on its input
     - repair
   * - electrical, first
     - setup -0.569 ns
     - sizing and swaps, buffers after weak drivers, 41 nets near a slew or capacitance limit
   * - electrical, second
     - setup +0.145 ns
     - the nets near a limit that the first left
   * - clock
     - -
     - port register padding and leaf split
   * - flow constraints
     - hold -0.435 ns
     - 11 hold buffers (174 endpoints found)
   * - mode shift, both corners
     - hold -0.320 ns
     - 3 hold buffers (6 endpoints)
   * - mode shift, fast corner alone
     - hold -0.134 ns
     - 1 hold buffer (30 endpoints)

Every round's detailed route ended clean.

Sign-off
--------

``signoff run signoff/bafoussam_sched.toml -j 7 --record`` on ``eco/6_final``, signoff 1.6d, as one whole
run (``patience = 4``, since the GDS now holds four routed partitions), beside the partition's second
whole run (4 threads). Ten minutes in, with the top's DRC deck parts running side by side (5 to 14 GB
each), the machine ran out of memory, and the kernel's out-of-memory killer stopped the command's own
process (9.6 GB) and two deck parts; the run ended without a verdict and its remaining deck parts were
stopped by hand. The groups that had printed their lines are below. Every group but DRC then ran again
on its own (``--only`` all other groups, ``--record``, 4 threads, its own folder), with the results in
the second table; DRC ran in a run of its own (2 threads, a raised out-of-memory score so that it would
be stopped first). That run was stopped by the out-of-memory killer too, after 2 h 21 min, when the
kit's maximal deck had grown to 33 GB beside the top's flow run; its other two items pass (no shape of
the database missing from the GDS, no cell differing). The top's DRC needs the machine to itself.
Lines from the first run's log:

.. code-block:: text

   OPEN  electrical   21 of 28 items passed, 334 s
           fail slew/fast/slow_1p08V_125C: 2 pins over; worst partition_antenna_41/A 3.082 ns (at most 2.507), ...
           fail capacitance/fast/slow_1p08V_125C: 1 pins over; worst u_fifo1/u_read/u_pointer/u_copy_b/q[0]$_DFF_PN0_/Q 302.2 fF (at most 300)
           fail port_buffers: 121 ports meet logic with no buffer or pad between: dfi0_address_p0[0], ...
   FAIL  slack        78 of 79 items passed, 353 s
           fail pending/*: nothing fails under the pending row bafoussam_sched:slack: remove the row
   OPEN  clocks       26 of 27 items passed, 559 s
           fail port_skew/shift/slow_1p08V_125C/scan_clk: 1.3146 ns (at most 1.2), u_status/destination_data[189]$_DFF_PN0_/CLK at 3.029, mean 4.343; 1 of 371 port registers over
   OPEN  sdc          31 of 33 items passed, 573 s
   FAIL  macros       14 of 15 items passed, 617 s
           fail lef/sched_channel: 6 differences from the LEF that the layout was made with: the obstructions on Metal1, ...

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - slack
     - met in every mode and corner: setup +0.066 ns (mode fast, slow corner), +0.149 ns (mode slow),
       +1.808 ns (mode shift); hold +0.025 ns at the fast corner in each mode, +0.103 typical, +0.112
       slow. Worst slacks read from the command's setup and hold reports of each mode and corner.
   * - electrical
     - 2 pins over the slew limit at the slow corner, both antenna diodes on ``cfg[29]``, which an inv_4
       in the sequencer drives to ``cfg_t_rfc[3]`` of all four partitions (3.082 and 2.727 ns against
       2.507); the ECO's own extraction had that net under 80% of the limit, so its electrical rounds
       left it. One pin over capacitance (302.2 fF against 300). 121 ports without a buffer, as before
   * - clocks
     - port skew in mode shift 1.315 ns against 1.2 (``u_status/destination_data[189]``)
   * - sdc
     - ``scan_in[7]``'s input budget in mode fast ([-5.269, -3.087] ns against the whole clock's mean
       arrival, the command's restatement listed as a tool row) and ``scan_out[7]``'s output budget
       (3.3 ps over), as before
   * - macros
     - the partition's LEF differs from the one that the layout was made with: the routed partition's
       obstructions on Metal1 to TopMetal1 reach 0.335 um from its west edge and 0.115 um from its east
       edge, against 0.96 and 1.22 um in the clock-stage abstract. The top is to be placed and routed
       again on the routed abstract
   * - lock, design, size, structure, equiv, rtl, crossings, bench, coverage, gatesim, placement,
       grid, parasitics, routing, antenna, power, corners, constrained, exceptions
     - pass. The antenna check notes that the partition's inputs carry no ANTENNAGATEAREA in its
       LEF and were not checked

The groups run again on their own (``--only`` every group but drc) gave the same results for the
checks above, and these for the rest:

.. code-block:: text

   PASS  slack        78 of 78 items passed, 566 s
   OPEN  lvs          11 of 13 items passed, 1047 s
           fail macro/sched_channel: 1 faults at the macro's edge: a wire touches its inner Metal4 at (2915.50, 1525.82)
           error inside/sched_channel: nothing shows that this macro is clean: give its SPICE as netlist, or give its gds and sign that off first
   FAIL  ir           0 of 2 items passed, 1069 s
           fail drop/VSS: 1.2055 % (at most 1), 14.5 mV at u_channel3 (5064.11, 773.475)
           fail drop/VDD: 1.2132 % (at most 1), 14.6 mV at u_channel3 (5084.86, 773.56)

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lvs
     - 11 of 13 items pass; a top wire touches the partition's inner Metal4 at its north edge, where the
       top was laid out on the clock-stage abstract; the partition's inside is not shown clean, since
       its own sign-off run is open
   * - ir
     - static drop 1.21% on both rails against 1% per rail, at u_channel3, with the power that the
       routed partition's views carry (an earlier top on the clock-stage views passed)
   * - power
     - 358.2 mW in mode fast on the workload, 323.0 mW of it in the views of the partitions and SRAMs
       (36.4 mW on an earlier top on the partition's clock-stage views; the difference was not analysed)
   * - mutants, coverage
     - 29 of 30 and 18 of 20 in control logic (survivors: a clock mux copy's running flop, the FIFO read
       side's ahead_equal term and its third skid slot's load, as listed); lines 99.2%, branches 97.7%
   * - levels
     - open: the partition's own run is OPEN

Its verdict: ``SIGNOFF FAIL bafoussam_sched (not signed off): 22 passed; failed: ir; open: macros,
lvs, clocks, electrical, sdc, levels; not applicable: frozen, rebuilt, faults, record; not run: drc``.
The static drop is now listed. The run wrote the top's figures to runs/signoff.csv (``--record``).

Own scripts on the routed layouts
---------------------------------

``make signoff-scripts`` on the sign-off folders of the partition's whole run and of the top's first
run (its netlist and parasitics had been written before the stop):

.. list-table::
   :header-rows: 1

   * - script
     - result
   * - offset_budget
     - PASS, but within the script's 10 ps tolerance: ``scan_in[7]`` at [-0.001, 2.181] ns against
       [0, 2.182] at the slow corner in modes fast and slow
   * - scan_shift
     - PASS: 8 chains of 6,516, 6,516, 6,516, 6,504, 2,076, 1,518, 497 and 42 flops (one lockup latch),
       13,056 bits compared on each from two random starts, no mismatch
   * - four_state
     - PASS: no control output unknown after reset, partition in modes fast and slow and the top
   * - flat_timing
     - FAIL: setup WNS -2.391 ns in mode fast at the slow corner, inside each partition copy (TNS -4,538
       ns); hold WNS -0.044 ns in mode shift at the fast corner, ``u_ring_node/out_data[2]`` to the port
       ``ring_out_data[2]`` (TNS -0.142 ns), which the command, timing the partitions by their views,
       reads met; every other mode and corner met. Mode shift's constraints count port budgets from
       the register nearest the mean arrival of ``scan_clk``: the flat run picks a partition register
       (``u_channel3/u_copy_b/bank_1/state[164]``, clock at 2.174 ns with its uncertainty), the
       command a top register (``u_status/u_ack_sync/stage1_q``), from the reports of each
   * - clock_tree
     - FAIL: controller clock at the slow corner 4.994 ns mean over 28,140 clock pins (top registers
       5.052, partition registers 4.989, SRAM clock pins 4.998), window 4.620 to 5.314 ns; copies of
       one partition register up to 0.215 ns apart (against 0.2); at the fast corner 2.253 ns mean and
       0.078 ns between copies
   * - ir_drop
     - PASS: both levels together 1.466% on VDD and 1.425% on VSS at each partition copy (1.213% of it
       the top's grid), against 3%
   * - check-floorplan
     - the top passes; the partition at detailed placement misses its utilization (59.0%), as listed

Hand-off views
--------------

``make LEVEL=bafoussam_sched abstract ABSTRACT_SOURCE=6_final FLOW_VARIANT=eco`` and
``scripts/collect_views.sh`` gathered GDS, LEF, Liberty at three corners, netlist, SPEF and SDC by mode of
both levels into ``build/views``. The top's typical Liberty first had no arcs through the partitions,
since the level's typical library list did not name the partition's typical view; the level's
configuration now adds it for the views. ``make views`` as one command would also place and route the
top again, since the flow's stages depend on the partition's LEF, which is now the routed one; that is
the rebuild that the macros check asks for, and it had not ended when this record was written.

Top placed and routed again on the routed abstract
--------------------------------------------------

At the end of the session the top was built again from its synthesized netlist on the routed
partition's LEF and views (``make LEVEL=bafoussam_sched final``, 6 threads, flow of commit 0083ad9). In
the flow: global route 0 overflow, 3.75 m; after the clock tree WNS -0.05 ns, TNS -0.20 ns, hold +0.05
ns; detailed route 21,163, 7,281, 6,445, 989, 260, 180, 121, 87, 24, 23, 6, 3, 3 and 0 violations after
passes 0 to 13, then two antenna rounds that each routed clean again, 41 minutes in all. Its final
stage, ECO and sign-off had not run when this record was written.

Not run: DRC of the top to its end, the ECO and sign-off of the top built on the routed abstract, an
ECO for the ``cfg[29]`` slew pins.
