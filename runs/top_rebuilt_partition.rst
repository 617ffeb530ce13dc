Top level placed and routed again on the routed partition's abstract
======================================================================

The top, RTL of 3f2007a, flow of commit 1142d29 with the supply pin stage of this record, on the
partition's first routed layout (runs/partition_first_gds.rst) as LEF and Liberty at three corners.
The earlier top (runs/top_routed_partition.rst) had been laid out on the partition's clock-stage
abstract and only timed on the routed views, and the command's macros check failed on the six
places where the two LEFs differ. This top is placed, routed and taken through its ECO on the routed
abstract itself.

.. image:: top_rebuilt_partition.png

The picture is the final database (the four partitions and eight FIFO SRAMs purple, copy flops red,
blue and yellow, other flops green): ``openroad scripts/layout_picture.tcl`` and
``scripts/layout_picture.py`` on ``eco/6_final.odb``, as ``make picture`` does for a base stage.

Steps
-----

.. list-table::
   :header-rows: 1

   * - step
     - result
     - time
   * - floorplan to detailed route, 8 threads (synthesized netlist kept)
     - global route 0 overflow, 3.75 m; after the tree -0.05 ns setup (TNS -0.20 ns), +0.05 ns hold;
       detailed route 0 violations after pass 13 and two antenna rounds
     - about 1.5 hours
   * - ``make LEVEL=bafoussam_sched eco``, 7 threads: two electrical rounds, the clock round, the
       hold rounds of modes fast and slow, shift, and shift at the fast corner alone
     - every round's detailed route clean; the electrical rounds ended at +0.067 ns setup on the
       flow's extraction; the clock round padded one port register (0.400 ns early) and split two
       clock leaves
     - about 80 minutes; the electrical rounds ran in an earlier session, whose stop ended the chain
       in the clock round, and the rounds from the clock round on were run again from their output
   * - supply pins (new, below), final report and GDS
     - 272 partition straps made top supply pins
     - 8 minutes

Supply pins over the partitions
-------------------------------

The earlier top's static drop was 1.21% against 1% per rail. The command's IR check feeds each net
over the top's supply pins, which were the top's own TopMetal1 straps: in the north arm, and in the
channels between partitions. Over a partition the top draws no strap, since the abstract blocks
TopMetal1 there, so each partition was fed only from the north ends of its own 2.2 um straps, and
the drop was largest at the partition's middle (each partition is solved as one load at its centre,
``u_channel3,VDD,Metal1,5084.8600,773.5600,1.185442`` in the check's voltage file). In the chip,
TopMetal2 crosses the partitions as well, so each partition strap is now also one of the top's
supply pins, at its own width and length (flow/bafoussam_sched/supply_pins.tcl, a stage of ``make
eco`` after its last round, since the pins add no metal and route nothing). The IR check then reads::

   note: static, with ideal supplies: VSS over its 453 pin shapes on TopMetal1; VDD over its 451 pin shapes on TopMetal1

and a drop of 0.064% (0.77 mV).

Sign-off
--------

``signoff run signoff/bafoussam_sched.toml --only`` every group but drc, ``-j 6``, its own folder,
signoff 1.6d, beside the partition's route trial (8 threads). Verdict: ``SIGNOFF FAIL
bafoussam_sched (not signed off): 22 passed; failed: macros, ir, slack, sdc; open: lvs, clocks,
electrical, levels; not applicable: frozen, rebuilt, faults; not run: drc``. Three of the four
failures are pending rows that no longer fail (macros, ir, and the scan_out[7] budget), removed with
this record; the fourth is a new setup miss. Lines from its log:

.. code-block:: text

   FAIL  slack        77 of 78 items passed, 520 s
           fail setup/fast/slow_1p08V_125C: -4.1e-05 ns (at least 0), u_fifo1/u_read/u_skid_count/u_copy_c/q[1]$_DFF_PN0_/Q
           to u_channel1/req_word[25]; 1 of 9237 endpoints miss, by 4.1e-05 ns in all
   OPEN  electrical   24 of 28 items passed, 516 s
           fail slew/fast/slow_1p08V_125C: 1 pins over; worst partition_antenna_19/A 2.524 ns (at most 2.507)
           fail port_buffers: 121 ports meet logic with no buffer or pad between: dfi0_address_p0[0], ...
   OPEN  clocks       23 of 27 items passed, 766 s
           fail slew/fast/typ_1p20V_25C: 180.34 ps (at most 150), u_status/destination_data[103]$_DFF_PN0_/CLK; 1 of 4150 pins over
           fail port_skew/shift/slow_1p08V_125C/scan_clk: 1.2733 ns (at most 1.2), u_status/destination_data[189]$_DFF_PN0_/CLK
           at 3.055, mean 4.328; 1 of 371 port registers over
   FAIL  macros       15 of 16 items passed, 817 s
           fail pending/*: nothing fails under the pending row bafoussam_sched:macros: remove the row
   FAIL  ir           2 of 3 items passed, 1003 s
           fail pending/*: nothing fails under the pending row bafoussam_sched:ir: remove the row
   OPEN  lvs          12 of 13 items passed, 1126 s
           error inside/sched_channel: nothing shows that this macro is clean: ...

.. list-table::
   :header-rows: 1

   * - check
     - top on the clock-stage abstract (runs/top_routed_partition.rst)
     - top on the routed abstract (this run)
   * - setup, worst mode and corner
     - +0.066 ns
     - -0.000041 ns, mode fast, slow corner, 1 of 9,237 endpoints; mode slow +0.522 ns, shift
       +1.780 ns
   * - hold
     - +0.025 ns
     - +0.014 ns (mode shift, fast corner)
   * - macros
     - LEF differs from the one the layout was made with
     - pass
   * - static drop, 1% per rail
     - 1.21%
     - 0.064% (0.77 mV)
   * - LVS
     - 11 of 13; a top wire touches the partition's Metal4 at its north edge
     - 12 of 13; the partition's inside is not shown clean while its own run is open
   * - slew and capacitance pins
     - 2 slew (antenna diodes on cfg[29], 3.082 ns), 1 capacitance (302.2 fF)
     - 1 slew (the antenna diode on cfg[60], 2.524 ns against 2.507)
   * - clocks
     - port skew in mode shift 1.315 ns
     - port skew in mode shift 1.273 ns; one register clock pin at 180.3 ps against 150 at the
       typical corner
   * - scan port budgets
     - scan_in[7] (listed fault of the command), scan_out[7] 3.3 ps over
     - scan_in[7] only ([-5.305, -3.123] ns, the same listed fault)
   * - power, mode fast, workload
     - 358.2 mW
     - 358.1 mW
   * - routing, antenna, function, logic, crossings, coverage, mutants
     - pass
     - pass

The setup miss is 41 fs on a path into a partition's request word, whose view asks 2.674 ns of
setup there. The electrical rounds, which repair setup on the flow's own extraction with a margin of
0.3 ns, ended at +0.067 ns, and the hold rounds after them add delay and reroute. The clock slew
pin hangs on ``clock_eco_split_2``, one of the buffers with which the clock round splits a leaf near
the clock slew limit; its four loads are spread along a column, and the round's own report after
extraction had it at 0.215 ns at the slow corner (``clock pin u_status/destination_data[103]$_DFF_PN0_/CLK
still at 0.213 ns`` before the last reroute). The slew pin is an antenna diode that repair put on the
sequencer's cfg[60] net after the electrical rounds had judged it.

Own scripts
-----------

``make signoff-offset_budget signoff-scan_shift signoff-four_state TOP_SIGNOFF=<the run's folder>``,
with the partition's folder of its whole run:

.. list-table::
   :header-rows: 1

   * - script
     - result
   * - offset_budget
     - PASS, within the script's 10 ps tolerance only: ``scan_in[7]`` at [-0.004, 2.178] ns against
       [0, 2.182] at the slow corner in modes fast and slow
   * - scan_shift
     - PASS: 8 chains of 6,516, 6,516, 6,516, 6,504, 2,076, 1,518, 497 and 42 flops, no mismatch
   * - four_state
     - PASS: no control output unknown after reset, partition in modes fast and slow and the top

   * - ir_drop
     - PASS: both levels together 0.070% VDD and 0.063% VSS against 3% (the top's share 0.064%, the
       partitions' 0.070%), against 1.47% and 1.43% on the earlier top
   * - clock_tree
     - FAIL: controller clock at the slow corner 4.982 ns mean over 28,140 clock pins (top registers
       5.097, partition registers 4.973, SRAM clock pins 5.036) against 5.1 +- 0.1, window 4.633 to
       5.299 ns; copies of one partition register up to 0.215 ns apart (the partition's own tree)
   * - flat_timing
     - FAIL: setup -2.391 ns in mode fast at the slow corner inside each partition copy (TNS -4,539
       ns), the partition's own miss; hold -0.067 ns in mode shift at the fast corner at the port
       ``axi_arready`` (the earlier top: -0.044 ns at ``ring_out_data[2]``), which the command reads
       met, for the reason given in the pending row; 6 unconstrained endpoints in mode shift, as on the
       earlier top: the first stages of the reset hold synchronizers (``u_mc_reset_a/u_hold/stage1_q`` and five more)

ir_drop, clock_tree and flat_timing ran after the DRC run, once the memory was free
(``make signoff-ir_drop signoff-clock_tree signoff-flat_timing`` with the same folders).

Not done
--------

None of these last misses was repaired: the partition is to change (its route has not converged), and
the top will be laid out again on its next abstract.

DRC
---

``signoff run signoff/bafoussam_sched.toml --only drc -j 2``, its own folder, with a raised
out-of-memory score, beside the partition's route trial (8 threads). The kit's maximal deck part grew
to 32.9 GB, and the machine's out-of-memory killer stopped it after about an hour, as on the earlier
top; a watch on free memory had stopped the partition's route a moment before. The other parts ran
to their end (2 h 49 min in all), and the command gave no verdict:

.. code-block:: text

   OPEN  drc          2 of 3 items passed, 10131 s
           error run: klayout exited with -9: no output; see .../drc/extra.log
           note: black boxes, not checked inside: RM_IHPSG13_2P_256x16_c2_bm_bist, RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)

The reports that the finished parts wrote hold 21,710 markers (counted by rule and place from the
deck's own report files, by a script that is not committed):

.. list-table::
   :header-rows: 1

   * - where
     - markers
   * - inside the partitions
     - M2.b 9,350, M4.b 1,783, M3.b 1,073, M5.b 308, M2.a 216, M5.e 104, V2.b 9, V4.a 4: the
       router's violations of the partition's unconverged route, four times its own run's figures;
       and ``metal1_pin_Offgrid`` 3,072, 768 in each partition, all inside its queue SRAM (the kit's
       macro), which the partition's own run leaves as a black box and the top's run checks, since
       the SRAM is not placed at the top level
   * - the top's own area
     - M2.b 5,791 and NW.b1 27, all at y 1,863.54 um, where each FIFO's 256x32 and 256x16 SRAMs abut
       back to back: the two macros' Metal2 shapes stand 0.06 um apart across the line
       (``edge-pair: (5203.074,1863.51;5203.385,1863.51)|(5203.475,1863.57;5203.275,1863.57)``)

The SRAMs were placed with their backs touching (flow/bafoussam_sched/macros.tcl). Each kit SRAM
brings its Metal2 and n-well within 0.03 um of its edge, so the stack needs a gap between them. The
script now places the 256x16 one row (3.78 um) above the 256x32; the top's floorplan stage was run
with it (each 256x32 ends at y 1,863.54 um and its 256x16 starts at 1,867.32 um, and the grid joins
all 272 partition straps), and the rest of the top's flow waits for the partition's next abstract.
