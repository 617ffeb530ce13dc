Top level laid out again with a row between each FIFO's SRAMs, on the state-order partition's views
===================================================================================================

The top from synthesis to GDS and through its whole ECO (``make LEVEL=bafoussam_sched final``, then
``make LEVEL=bafoussam_sched eco``), in a worktree of its own, 4 threads, beside the partition's
route from a clean clone (8 threads). RTL of 3f2007a. The top's flow is that of commit ea2b760 and
its ECO that of commit 30bfef0, with the last round in mode fast. The partition is read from the
clock-stage abstract and Liberty (one session a corner) of the partition that the clean clone is
routing (copy state dealt by a trial placement, record "Partition, copy state dealt to the triplets
by a trial placement"), copied with their dates into the worktree; no partition GDS exists yet, so
the partition cells stay empty in this GDS. The partition's pins are placed by the same script
whatever the state order, so the top's pins and channels are those of the earlier top.

.. image:: top_fifo_gap.png

The picture is the routed database before the ECO (partitions and FIFO SRAMs purple, copy flops
red, blue and yellow, other flops green).

Change
------

Each FIFO's 256x32 and 256x16 SRAMs stand one row (3.78 um) apart instead of back to back (the macro
placement script, flow/bafoussam_sched/macros.tcl), since the DRC deck's finished parts had found
5,791 Metal2 spacing and 27 NW.b1 markers along the joint on the earlier top (record "Top level placed
and routed again on the routed partition's abstract").

Flow
----

Synthesis to the final report took 6,721 s, 5,434 s of it in detailed routing. The global route
cleared its overflow after 3 extra iterations (3.69 m). The detailed route left 22,489, 7,540, 7,094
and 727 violations after passes 0 to 3 and 0 after pass 21; three antenna rounds (34, 1 and 1 nets;
111, 2 and 2 diodes) each routed clean again.

The ECO (about 2 hours on 4 threads), as read by each round on its own input, flow extraction:

.. list-table::
   :header-rows: 1

   * - round
     - reads on its input
     - repair
   * - electrical, first
     - setup -0.040 ns
     - 28 cells sized up, 1 pin swap, 1 buffer after a weak driver, 100 nets near a limit
   * - electrical, second
     - setup -0.205 ns
     - 7 cells sized up, 2 pin swaps, 59 nets near a limit
   * - clock
     - -
     - port register padding; no clock leaf split
   * - flow constraints
     - hold -0.444 ns
     - 179 endpoints found, 4 hold buffers
   * - mode shift, both corners
     - hold -0.518 ns
     - 43 endpoints found
   * - mode shift, fast corner alone
     - hold +0.048 ns (under the margin)
     - 2 endpoints found
   * - mode fast, last round
     - hold +0.034 ns, setup +0.229 ns
     - 10 cells sized up, 4 hold endpoints repaired (+0.051 ns)

Every round's detailed route ended clean. This is the first whole ``make eco`` with the last round
in mode fast.

Sign-off
--------

``signoff run`` on ``eco/6_final`` with the groups placement, macros, grid, routing, antenna, power,
ir, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, equiv, structure
and crossings, ``-j 4``, from a copy of the configuration under another name that reads the
partition's base views and no partition GDS (the pending rows, listed under the configuration's own
name, were not applied). 16 groups pass::

   PASS  slack        78 of 78 items passed, 390 s
   PASS  clocks       27 of 27 items passed, 590 s
   FAIL  electrical   24 of 28 items passed, 388 s
           fail capacitance/fast/slow_1p08V_125C: 1 pins over; worst u_tag_slice3/out_data[8]$_DFF_P_/Q 305.9 fF (at most 300)
           fail port_buffers: 121 ports meet logic with no buffer or pad between: dfi0_address_p0[0], ...
   FAIL  sdc          32 of 33 items passed, 591 s
           fail input_delay/fast: scan_in[7]: [-5.4, -3.218] ns against the mean clock arrival at slow_1p08V_125C (min at most 0, max at least 2.1819)
   figures: ... setup_slack_ns=0.053156 hold_slack_ns=0.026365 ...

.. list-table::
   :header-rows: 1

   * - item
     - earlier top, after its ECO (record "Top ECO, a last round that sizes mode fast's setup paths after the shift rounds")
     - this top, after its ECO
   * - setup, slow corner, modes fast, slow, shift
     - +0.015, +0.537, +1.863 ns
     - +0.053, +0.596, +2.828 ns
   * - hold, worst over modes and corners
     - +0.036 ns
     - +0.026 ns
   * - port skew, mode shift; register clock slew
     - 0.961 ns; 96.5 ps
     - 0.986 ns; 108.5 ps
   * - capacitance pins over the limit
     - 0
     - 1 (a tag slice's output register, 305.9 fF against 300)
   * - ports without a buffer
     - 121
     - 121
   * - placed cells, cell area, wire
     - 24,444, 495,547 um2, 3.318 m
     - 24,264, 490,904 um2, 3.278 m
   * - static drop
     - 0.064%
     - 0.058%

The power figure (35.6 mW) leaves out the partitions, whose clock-stage views state no power. The
capacitance miss is new. Read on the ECO's database, its net ``net5340`` runs 1.02 mm from the
register (x 5,004 um) to the output port's buffer ``output5341`` (x 6,027 um), with one scan input
beside the register. Both electrical rounds listed it near its limit (``repairing net5340`` in each
log) and ran the net repair on it, which added no buffer: that repair judges the net on placement
estimates of its wire, with the flow's margins, not on the extraction that listed it.

DRC
---

``signoff run ... --only drc -j 2`` on ``base/6_final.gds`` (before the ECO), in a run of its own,
with its out-of-memory score raised. With the partition cells empty the deck has only the top's own
shapes and the SRAMs to read: the maximal deck part stood at 5.5 GB after 1 h 43 min, where it had
passed 32.9 GB on the earlier top with the partitions' GDS. The front, back and wells parts ended with
no marker (their reports ``front.lyrdb``, ``back.lyrdb`` and ``wells.lyrdb`` hold no item), where the
earlier top had 5,791 Metal2 spacing and 27 NW.b1 markers along the FIFO joints. The maximal deck part was still running after 2 h 25 min (5.5 GB) when this record was
written.
