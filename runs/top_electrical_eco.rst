Top level, electrical and setup round of the ECO
================================================

The top built on the partition views of 3f2007a (runs/top_partition_views_3f2007a.rst) left three
kinds of miss after its hold ECO. All were worked on a copy of that build with four threads (three
for the second ECO run), and the figures below come from the sign-off command's timing group on
each result.

Causes
------

All six slew misses sit at ``sg13g2_antennanp`` diodes that ``flow/bafoussam_sched/antenna.tcl``
puts beside each partition input. They lie on four broadcast nets that run along the whole south
leg in the lower strip::

   partition_antenna_917/A   2.95 ns   test_mode (net8736), wire8740 (sg13g2_buf_8) at x 1,068 um
                                       to partitions 1 to 3, 4,063 um of Metal5, 0.96 pF
   partition_antenna_54/A    2.80 ns   cfg[34], u_sequencer/_215_ (sg13g2_inv_4) at x 2,651 um
                                       to all four partitions, 1.31 pF

The driver's own slew is 0.21 ns on ``test_mode`` and about 1.9 ns on the ``cfg`` bits, so the slew
at the far partitions is mostly the wire's. East-west wires can only use Metal3 and Metal5 here,
since TopMetal1 runs north-south. The same ``cfg`` nets are the four ``u_sequencer`` capacitance
misses (up to 1,313 fF on an ``sg13g2_inv_4`` that allows 1,200 fF). Repair at global route did not
buffer them because the platform's layer values read Metal5 at 0.086 fF/um, against about
0.22 fF/um extracted on these nets, and the flow's own extraction still reads them about 12% lighter
than the sign-off command's slow corner. The partition pins carry no slew limit in their view, so
the diode is the first pin to show it.

The eight other capacitance misses are read pins of the 256x16 FIFO SRAMs (up to 165 fF against
64 fF). The 256x16 is placed MX with its pins on its north edge, but global placement pulled its read
registers (``u_read/pin_word_q[47:32]``) into the lower strip with the rest of the read side, so each
read pin drove about 300 um of wire across the stack to a wire buffer below it
(``u_fifo1/u_sram_high/u_macro/B_DOUT[5]`` at y 1,872 um, its load at y 1,554 um).

Of the 53 setup misses in mode fast, 45 end at the partitions' ``req_word`` inputs. The worst path
runs from ``u_fifo1/u_read/u_skid_count``, through the vote and four levels of fanout buffers on the
select of 48 muxes, to ``u_fifo1/u_read/_0930_``, an ``sg13g2_a21oi_1`` that drives 88 fF into
``u_channel1/req_word[7]`` at 1.15 ns of slew and takes 0.91 ns. The other eight end at
``u_sequencer/u_ack``, ``u_sequencer/u_state`` and two clock gates, at -0.09 to -0.25 ns. The
``u_ack`` paths start at the partitions' ``sts_ready`` outputs, which drive 164 fF and leave the
partition 5.03 ns after its clock pin.

Fix
---

``flow/bafoussam_sched/electrical_eco.tcl`` is a new first round of ``make LEVEL=bafoussam_sched
eco``, on the routed database and the flow's extraction, ahead of both hold rounds:

- ``repair_timing -setup -sequence "sizeup,swap"`` with a margin of 0.3 ns, since the flow's
  extraction gave the request word paths 0.10 ns and the ``sts_ready`` paths about 0.25 ns more
  slack than the sign-off command. It resized 78 cells (-0.217 to +0.216 ns in the flow's timing).
- a ``sg13g2_buf_4`` beside every stage of a path still inside that margin whose load sees more than
  0.5 ns of slew (one, after ``u_fifo2/u_read/_0932_``).
- every net whose worst pin is within a fifth of its slew or capacitance limit on the flow's
  extraction is repaired alone by the resizer's net repair, on placement estimates and with the
  flow's margins (59 nets: 32 ``cfg`` bits, ``test_mode``, 12 SRAM read nets, FIFO pointer and
  flag crossings, 72 buffers).
- the touched nets are routed again, antennas repaired (18, then 2, then 0 nets), filled and
  extracted, as in the hold rounds.

The first run of the round had no setup margin and took candidates only from pins already over a
limit. It cleared the slew misses and 11 of the 12 capacitance misses, but ``u_sequencer/_217_``
stayed at 1,229 fF, since that net read under 1,200 fF in the flow's extraction, and setup only moved
to -0.219 ns, since the sizing met its paths on the flow's extraction alone. The margins above come
from that run.

The placement cause is fixed for a rebuild as well. ``flow/bafoussam_sched/place.tcl`` now moves
every register that an SRAM output drives alone to that pin, just outside the macro's edge, before
legalization. On a placement of the same netlist (flow variant readreg, with ideal clocks and
placement estimates) the farthest 256x16 read load came from 388 um to 80 um, no SRAM pin was over
its capacitance, ``pin_word_q[37]`` to ``u_channel1/req_word[37]`` kept 1.17 ns of slack (1.72 ns
before, the stack crossing now on the register's side) and the worst placed slack moved from
-0.702 to -0.727 ns. On such a layout the round above finds those read nets short and leaves them.

Results
-------

The sign-off command's groups on the hold ECO's database (``--only timing``), on the first run of
the new round (``--only timing``) and on the second (``--only timing,antenna,routing,placement``):

.. list-table::
   :header-rows: 1

   * - figure
     - ECO as before
     - first run
     - second run
   * - setup, mode fast, slow corner
     - -0.316 ns, 53 endpoints
     - -0.219 ns, 38 endpoints
     - -0.149 ns, 2 endpoints
   * - hold, worst mode and corner
     - +0.037 ns
     - +0.034 ns
     - +0.026 ns
   * - pins over the slew limit, slow corner
     - 6 (2.950 ns)
     - 0
     - 0
   * - pins over capacitance, slow corner
     - 12 (1,313 fF)
     - 1 (1,229 fF)
     - 0
   * - ports without a buffer (DONT_BUFFER_PORTS)
     - 202
     - 202
     - 201
   * - clocks, sdc, constrained, exceptions
     - pass, 32 of 33, pass, pass
     - pass, 32 of 33, pass, pass
     - pass, 32 of 33, pass, pass
   * - parasitics
     - pass
     - pass
     - 1 net with partial parasitics
   * - routing, antenna, placement
     - pass (earlier run on the same database)
     - not run
     - pass

The second run resized 78 cells, put one buffer after a weak driver and 72 buffers on 59 nets, and
the hold rounds then added 19 and 7 hold buffers (15 and 7 before). The two setup misses left are::

   fail setup/fast/slow_1p08V_125C: -0.14899 ns (at least 0), dp0_tag_ready to
        u_tag_slice0/u_main_gate/u_cell/GATE; 2 of 9240 endpoints miss, by 0.1598 ns in all

The first is an input port path (-0.088 ns before) on which a hold round put
``u_tag_slice0/hold9148`` (``sg13g2_dlygate4sd3_1``, 1.15 ns into 116 fF), as in
runs/top_status_clock_and_scan_ports.rst. The second is ``u_channel3/sts_ready`` to
``u_sequencer/u_ack`` at -0.011 ns (-0.250 ns before). The new round cannot reach the first, since it
runs ahead of the hold rounds and leaves ports alone.

The parasitics check failed on one net::

   fail slow_1p08V_125C: 1 of 23850 loaded nets have no or partial parasitics (unrouted or open?): net7474

``net7474`` is a branch of ``scan_en`` from ``wire7477`` to two fanout buffers and a clock gate's
``SCE``, across the gap east of ``u_fifo1``'s stack. The new round's antenna repairs (18, 2 and 0
nets) left nine diodes on it in two groups, beside ``fanout7475`` and ``u_front/fanout7470``, and
seven of its fourteen pins have no capacitance at their nodes in the sign-off extraction. Which pin
the check finds open was not traced, and the net was not mended in this run. The routing and
placement groups pass.

Not run: the rebuild of the top from placement with the new read register step (only its placement
was made), DRC, LVS, power and IR drop on the new GDS, the routing, antenna and placement groups of
the sign-off command, the function checks and the project's ``clock_tree`` and ``flat_timing``
scripts, which wait for a routed partition. The partition is timed by its clock-stage views, as
before.
