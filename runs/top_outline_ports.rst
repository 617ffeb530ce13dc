Top level on the taller partition, with port buffers
===================================================

The top built again from synthesis on the abstract and clock-stage timing views (one session a
corner) of the partition on its taller outline (runs/partition_outline_route.rst, RTL of 3f2007a).
The leg grows by the same 128.5 um: die 6,500 x 2,137.12 um. Flow of commit 634a856, 5 threads
(7 for the ECO), on a machine that also ran the partition's detailed route (8 threads) and CI.

.. image:: top_outline_ports.png

Port buffers
------------

Sign-off's electrical check wants a buffer at each port that switches; the earlier top joined 204
ports to their logic straight (``DONT_BUFFER_PORTS = 1``).

.. list-table::
   :header-rows: 1

   * - run
     - port buffers
     - global route
   * - the flow's own ``buffer_ports`` (``DONT_BUFFER_PORTS = 0``)
     - 137 input and 208 output buffers (``sg13g2_buf_1``)
     - overflow left after 30 extra iterations (GRT-0116): 1,389 gcells, 1,089 of them on Metal3,
       along the south edge under the partitions, on the dfi port nets and their buffers' nets.
       Stopped, 15 minutes lost.
   * - hook ``flow/bafoussam_sched/ports.tcl``: ports that join a partition pin are kept from
       ``buffer_ports`` by ``set_dont_touch``
     - 130 input and 88 output buffers; 215 port nets left to a partition pin
     - 0 overflow after 6 extra iterations, 3.78 m

The sign-off command counts the ports that join a partition pin too: 121 of them (the dfi outputs
among them) still meet the partition with no buffer between, against 204 ports before. Buffering
them needs room for the buffers in the 10 um under the partitions, which this run does not give.

Flow
----

Placement moved 192 SRAM read registers to their pins. After the clock tree the flow reported WNS
-0.18 ns, TNS -1.20 ns and hold +0.05 ns (the earlier top: WNS 0.00). Detailed routing left 22,038,
7,534, 7,112, 634, 204, 117, 56, 28, 28, 1, 1 and 0 violations after passes 0 to 11, and four antenna
rounds (99, 4, 8 and 5 diodes) each routed clean again; 2 h 12 min on the busy machine.

Sign-off groups before the ECO
------------------------------

The sign-off command's timing, antenna, routing and placement groups on ``base/6_final`` (a copy of
the level's sign-off file pointed at the flow's database, not committed), since the ECO had not
ended:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - setup
     - -0.392 ns in mode fast at the slow corner, 52 of 9,237 endpoints (``u_channel2/sts_self_refresh``
       to ``u_sequencer/u_select``)
   * - hold
     - -0.009 ns in modes fast and slow (one SRAM address pin); -0.170 ns in mode shift at the fast
       corner (32 endpoints, ``dp1_tag_ready`` to ``u_tag_slice1/u_spare_valid``); output hold in
       mode shift -0.256 ns (``axi_arready``, 2 ports)
   * - clocks
     - 1 clock pin over 150 ps at the typical corner (159.86 ps, ``u_status/hold_q[52]``); port skew
       in mode shift 1.250 ns against 1.2 (``u_status/destination_data[189]``)
   * - electrical
     - 6 pins over the slew limit (worst 2.82 ns at a partition input's antenna cell), 5 over
       capacitance (``u_sequencer/_211_/Y`` 1,275 fF), port buffers as above
   * - sdc
     - ``scan_in[7]`` as before (listed as a fault of the command), and ``scan_out[7]`` whose output
       budget now starts 3.3 ps after the mean arrival at the fast corner
   * - placement, antenna, parasitics, routing, corners, constrained, exceptions
     - pass

These are the figures that the ECO starts from; the earlier top's ECO took its own start to setup
+0.031 ns and hold -0.011 ns (runs/top_dfi_band_views.rst).

ECO
---

``make LEVEL=bafoussam_sched eco`` now runs two electrical rounds, then the clock round, then the
hold rounds of the flow's constraints and of mode shift:

- The clock round goes ahead of the hold rounds. Padding a port register moves the register from
  which mode shift counts its port budgets, and after the hold rounds it had left a tag input 11 ps
  short of hold in that mode.
- The clock round also splits a clock leaf whose slowest register pin passes 160 ps at the slow
  corner (about 135 ps at the typical corner, where the status leaves read 0.84 of their slow
  slew) into two halves by location, each behind a ``sg13g2_buf_16`` at its centre. Run on the
  earlier top's ECO database, it split the two status leaves over the limit (6 registers each)
  and the worst register clock pin went from 152.19 to 130.12 ps at the typical corner in OpenSTA
  with the typical libraries. The gate pin ``u_status/u_take_gate`` (0.46 ns, one sink on the ring
  clock's wide buffer) is left as it is; the clock check counts register pins only.
- A second electrical round takes the nets that the first round's buffers and reroute left near a
  limit: on the earlier top a voter reached 2.95 ns at its two buffers after the first round.

On this top:

.. list-table::
   :header-rows: 1

   * - round
     - changes
     - detailed route, violations after each pass
   * - electrical 1
     - 55 cells sized up, 5 pin swaps, 1 drive buffer, 43 nets near a limit repaired (flow WNS
       -0.157 -> +0.093 ns on its extraction), 14 diodes
     - 8,199, 1,093, 999, 100, 23, 11, 11, 0 (pass 4, a "guides tiles" pass, held one thread at 90%
       for about 45 minutes), then an antenna round to 0
   * - electrical 2
     - 10 cells sized up, 1 drive buffer, 23 nets near a limit (flow WNS +0.295 ns), 1 diode
     - 1,887, 379, 335, 8, 0, then an antenna round to 0
   * - clock
     - status hold gate: 195 registers 0.259 ns before the mean arrival, 1 padding cell; one status
       leaf split (7 sinks, 2 buffers)
     - 817, 182, 161, 0, then an antenna round to 0
   * - flow constraints, hold
     - 148 endpoints under the margin (worst -0.321 ns), 29 hold buffers
     - 2,889, 646, 595, 68, 0, then an antenna round to 0
   * - mode shift, hold
     - 4 endpoints (worst -0.304 ns), 4 hold buffers
     - 466, 173, 170, 0, then an antenna round to 0

Sign-off groups after the ECO (``eco/6_final``, the level's own sign-off file):

.. list-table::
   :header-rows: 1

   * - check
     - before the ECO
     - after the ECO
   * - setup, every mode and corner
     - -0.392 ns
     - met, worst +0.047 ns
   * - hold
     - -0.009 ns modes fast and slow; -0.170 ns mode shift; output hold -0.256 ns mode shift
     - met in modes fast and slow; -0.196 ns in mode shift at the fast corner (33 endpoints,
       ``dp1_tag_ready`` to ``u_tag_slice1/u_spare_valid``), -0.195 ns at the typical corner
   * - clock slew at the typical corner
     - 1 pin, 159.86 ps
     - pass
   * - port skew, mode shift
     - 1.250 ns against 1.2
     - 1.340 ns (``u_status/destination_data[189]`` at 2.98 ns, mean 4.32 ns)
   * - slew / capacitance pins
     - 6 / 5
     - 0 / 1 (``u_fifo2/u_read/pin_word_q[40]`` 303.4 fF against 300)
   * - ports without a buffer
     - 121
     - 121
   * - sdc
     - ``scan_in[7]``, ``scan_out[7]``
     - the same two (``scan_out[7]`` 3.3 ps)
   * - placement, antenna, parasitics, routing, corners, constrained, exceptions
     - pass
     - pass

The hold miss in mode shift is the flow's blind spot: the shift round loads both corners, and its
constraints count every port budget in that mode from the register nearest the mean arrival of
``scan_clk``, which it picks from that session; the sign-off command loads one corner at a time and
finds 33 endpoints under 0 at the fast corner where the round found 4. Run again with the fast
corner alone (``CORNERS=fast``, on ``eco/6_1_fill``), the same round found 31 endpoints (worst
-0.146 ns) and inserted 5 hold buffers, and its route ended clean. The sign-off command's timing
group on that database (a copy of the level's sign-off file pointed at it, not committed): slack
passes all 78 items, setup +0.047 ns and hold +0.033 ns in every mode and corner; the capacitance
pin, the port buffers, the port skew in mode shift and the two scan port budgets stay as above. That
round is now the ECO's last (``make eco``: mode shift's round, then the same round with
``CORNERS=fast``), not yet run as part of a whole ``make eco``.

Not run: DRC and LVS (the partition's GDS does not exist),
power and IR drop, the function and logic groups on this netlist, and the project's own scripts.
