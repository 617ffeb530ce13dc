Top ECO, clock leaves cut at their widest gap and setup sized after the hold rounds
===================================================================================

The top of the record "Top level placed and routed again on the routed partition's abstract" (RTL
of 3f2007a, same routed database ``base/6_final.odb``), taken through ``make LEVEL=bafoussam_sched
eco`` again with three changes to its stages, 4 threads, beside a partition route, and then from its
clock round on with a fourth, 6 threads. Four of that record's open items came from the ECO's own
stages, and these runs answer them on the same layout, so that the top laid out on the next
partition abstract starts with them.

.. image:: top_eco_touchups.png

The picture is the final database, drawn as in that record (partitions and FIFO SRAMs purple, copy
flops red, blue and yellow, other flops green).

Causes and fixes
----------------

Register clock slew. The clock round splits a clock leaf whose slowest register pin passes 160 ps at
the slow corner. It had sorted the leaf's sinks along its longer side and cut them into halves of
equal count, leaving antenna diodes on the old net. On the status leaf
``clknet_5_30_2_u_status/destination_clk_gated`` (x from 2,981 to 4,360 um) that put
``destination_data[103]`` at x = 3,024 um into the eastern half, whose buffer stood at x = 3,907 um
beside two registers at x = 4,336 and 4,360 um, with a diode at x = 3,041 um::

   clock pin u_status/destination_data[103]$_DFF_PN0_/CLK still at 0.213 ns

Sign-off read 180.3 ps at the typical corner against 150. The cut now goes at the widest gap between
sinks along the longer side, diodes counted with the sinks and each half keeping at least one
register (flow/bafoussam_sched/clock_eco.tcl). The round then reports no register pin over the
limit, only the status take gate's own clock pin (0.373 ns, not a register pin).

Antenna diode slew. ``cfg[60]``, one inverter of the sequencer driving all four partitions, was
not among the nets that either electrical round repaired, since on each round's input it was under
0.8 of its slew limit. Read on the second round's output it stood at 2.214 ns (0.88 of 2.507 ns), and
sign-off read 2.524 ns at the diode ``partition_antenna_19``. The electrical rounds now repair every
net within 30% of a limit (flow/bafoussam_sched/electrical_eco.tcl): 91 and 57 nets in the two
rounds, against 35 and 14.

Setup after hold. The hold rounds' buffers had taken the skid counter's path into
``u_channel1/req_word[25]`` from +0.067 ns (the electrical rounds' last figure on the flow's
extraction) to -0.000041 ns at sign-off. Each hold round now sizes up and swaps pins on paths under
0.1 ns of setup after its hold repair, and repairs hold again (flow/common/eco.tcl). The round with
the flow's constraints found one such path (``u_channel1/req_word[25]``, +0.085 ns) and left +0.130
ns on the flow's extraction.

Port skew in mode shift. Mode shift holds every port register to 1.2 ns of the mean arrival of
``scan_clk`` over all 371 of them, most of which sit at the controller clock's 5.1 ns. The status
destination registers (195, all at ports) hang on ring_clk's wide buffer through the status take gate,
and came 1.27 to 1.29 ns before that mean. Their path in mode shift, read in OpenSTA on the ECO's
output (slow corner)::

   0.309 ^ u_ring_clk_mux/u_cell/X (sg13g2_mux2_2)
   0.463 ^ ring_clk_wide/X (sg13g2_buf_16)
   0.929 ^ u_status/u_take_gate/u_cell/GCLK (sg13g2_slgcp_1)
   2.826 ^ u_status/destination_data[189]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)

The clock round now also pads the clock input of each gate behind ring_clk's wide buffer to the ring
clock's mean arrival, one chain for the whole group, as the clock stage pads the controller clock's
gates (flow/bafoussam_sched/clock_eco.tcl). It read the take gate's group 0.390 ns before the ring
clock's mean and put a dlygate4sd2_1 and a buf_2 ahead of the gate, which also took the gate's own
clock pin off its 0.373 ns slew. The registers that mode shift counts its port budgets from stay among
the controller clock's.

Results
-------

``signoff run signoff/bafoussam_sched.toml --only`` placement, macros, grid, routing, antenna, power,
ir, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, equiv, structure and
crossings, ``-j 4`` and ``-j 6``, a folder of its own for each. With the three stages every group
passes but slack, clocks, electrical (port buffers alone) and sdc (``scan_in[7]``, the listed fault
of the command); with the padded gate the clocks group passes too (its pending row then failed the
run, as it must, and is removed).

.. list-table::
   :header-rows: 1

   * - item
     - before (record named above)
     - three stages
     - and the ring clock's gate padded
   * - setup, mode fast, slow corner
     - -0.000041 ns, ``u_channel1/req_word[25]``
     - -0.005461 ns, ``dp1_tag_ready`` to ``u_tag_slice1/u_main_valid/u_copy_b/q``
     - -0.015141 ns, the same path
   * - hold, worst over modes and corners
     - +0.014 ns
     - +0.026 ns (mode shift, fast corner, ``dp3_tag_ready``)
     - +0.036 ns (fast corner, an SRAM data input)
   * - register clock slew, typical corner
     - 180.3 ps, 1 pin over 150
     - 96.5 ps, none over
     - 96.5 ps, none over
   * - slew pins over Liberty's limit
     - 1 (``partition_antenna_19/A``, 2.524 ns)
     - 0 (worst 0.390 ns of 0.595 at an SRAM address pin)
     - 0
   * - port skew, mode shift, slow corner
     - 1.273 ns (``u_status/destination_data[189]``)
     - 1.293 ns, the same register
     - 0.961 ns (``u_tag_slice1/out_data[1]``, 0.961 ns late)
   * - port skew of ring_clk, slow corner
     - -
     - -
     - 0.168 ns (at most 1.5)
   * - ports without a buffer
     - 121
     - 121
     - 121
   * - placed cells, cell area
     - 24,401, 494,827 um2
     - 24,448, 495,551 um2
     - 24,442, 495,465 um2
   * - power, static drop
     - 358.1 mW, 0.064%
     - 358.1 mW, 0.064%
     - 358.1 mW, 0.064%

The slew, clock slew and port skew items pass. The setup miss moved to a tag input: ``dp1_tag_ready`` needs hold
buffers in mode shift (record "Top level, hold ECO as a flow variant"), and the shift rounds, which time only mode
shift's constraints, ran after the round that sized mode fast's paths.

A last round with the flow's constraints after the shift rounds was tried on this result (its input
the ECO's final database, the same ``flow/common/eco.tcl``). Its hold repair found 19 endpoints at
-0.025 ns on the flow's constraints, which leave ``scan_en`` free, and buffered two of them; sign-off
then read -0.122 ns of setup at ``scan_in[2]`` to ``u_channel0/scan_in[2]`` in mode fast (2
endpoints), and the round's own sizing had only met ``u_channel1/req_word[25]`` again, since
``dp1_tag_ready`` stood above 0.1 ns on the flow's extraction. That round is not in the flow, and
the database was written again from the ECO's output before it.

Not done: a setup repair that sees modes fast and shift together, which the tag input's 15 ps need.
Not run on these results: drc, lvs, size, rtl, the function groups and the project's own scripts.
