Wire loads at sign-off's scale, and the partition's first route of the repaired RTL taken to GDS
==============================================================================================

Repaired RTL (03f6dea). The partition's route of record "Both levels laid out again on the repaired
RTL" was resumed from its seventh chunk, stopped and taken to GDS, and its timing read. The top was
taken through its ECO again on the partition's clock-stage views. Both readings led to the same
cause: the flow timed its wires lighter than sign-off does.

Cause
-----

The sign-off command extracts with the kit's rules as the flow does, then scales every capacitance by
1.12 at the slow corner and by 0.88 at the fast one (the ``*C_UNIT`` line of its SPEF files). The
flow read its own extraction unscaled. On the top's routed and ECO'd database of the earlier record,
in mode fast at the slow corner:

.. list-table::
   :header-rows: 1

   * - reading
     - worst setup
     - u_fifo1/u_write/u_state/u_copy_c/q[0] to u_line_slice1/u_main_gate GATE
     - worst hold
   * - flow extraction, unscaled
     - +0.193 ns
     - +0.572 ns
     - +0.051 ns
   * - flow extraction, scaled per corner
     - -0.064 ns
     - -0.064 ns
     - +0.032 ns
   * - sign-off command
     - -0.064 ns
     - -0.064 ns
     - +0.028 ns

The gap is largest on weak drivers with long wires, where the slew grows with the load (nand2_1
u_line_slice1/_115_ driving 246.7 fF at 2.29 ns). The ECO rounds (electrical, clock, hold and setup)
and the views now read each corner's parasitics with sign-off's scale (``read_corner_spef`` in
flow/common/eco_common.tcl), and the partition's placement and global route estimate their wires with
the same scale (flow/common/parasitics.tcl).

Top, ECO again with the scaled parasitics
-----------------------------------------

``make LEVEL=bafoussam_sched eco`` (4 threads, commit ff74373) from the top's final database of the
earlier record, on the partition's clock-stage views, then the sign-off command with an untracked
configuration that names those views (groups logic, layout, timing and gatesim; no drc, lvs):

.. list-table::
   :header-rows: 1

   * - figure
     - ECO read unscaled (earlier record)
     - ECO read at sign-off's scale
   * - first electrical round, setup before and after its sizing
     - -0.422 to +0.109 ns (flow reading)
     - -0.815 to -0.065 ns (the sign-off reading of the same database was -0.815 ns)
   * - buffers after weak drivers, nets near a limit (first round)
     - 9, 63
     - 13, 129
   * - last round's setup, flow reading
     - +0.188 ns
     - +0.188 ns
   * - setup, sign-off, every mode and corner
     - -0.064 ns (modes fast and slow)
     - +0.195 ns
   * - hold, sign-off, every mode and corner
     - +0.028 ns
     - +0.051 ns
   * - groups passed
     - 18
     - 19 (slack among them)
   * - electrical
     - 4 slew pins at 2.52 ns, 121 ports without a buffer
     - 4 slew pins at 2.662 ns on one net, 121 ports without a buffer
   * - port budgets
     - scan_in[7] in modes fast and slow, scan_out[7] in mode fast
     - scan_in[7] in mode fast (the listed fault of the command, [-5.274, -3.092] ns)

::

   PASS  slack        78 of 78 items passed, 358 s
   FAIL  electrical   24 of 28 items passed, 355 s
       slew/fast/slow_1p08V_125C 4 pins over; worst u_fifo2/u_sram_high/wire5902/A 2.662 ns (at most 2.507)
   FAIL  sdc          32 of 33 items passed, 556 s
   figures: ... setup_slack_ns=0.19544 hold_slack_ns=0.050882 timed_endpoints=30273

The two port budgets of chain 7 that failed before count from one of the glitch-free mux's
falling-edge flops, 10 and 17 ps from the mean arrival of the clock's registers that sign-off counts
from. Where the clock reaches the mux's flops alone, the window is now widened by that offset, to the
next ps, which only tightens it (``scan_in[7]`` in mode slow [-0.010, 2.182] ns, ``scan_out[7]`` in
mode fast [0, 3.017] ns from the flop).

The 4 slew pins are one net, u_fifo2/u_read/u_address/u_vote/_39_/Y to both of the FIFO's SRAMs, over
the limit at the driver's own output. Both electrical rounds read it over (2.66 ns) and left it to the
net repair on placement estimates, which added nothing. The rounds now put a buffer after a driver
that is over the slew limit at its own output, as after one over its capacitance limit. That change
has not been run through the whole ECO.

Partition route, stopped
------------------------

Chunk 8 (passes 29 to 32, 10 threads) started from chunk 7's database, on which the router's first
incremental pass found 1,206 violations, and left 990, 981, 892 and 844. The route was then stopped
(``route-stop``: 943 violations, 244 nets over the antenna ratio, not repaired) and taken through the
final stage to GDS.

A trial before it unrouted the 551 nets named in chunk 7's 1,088 violations and routed them again
from new global routes (4 threads): 10,193, 5,580 and 4,749 violations after the router's first three
passes, where the resumed route stood below 1,000. It was stopped and not taken into the flow.

Timing of the stopped route, mode fast, slow corner, before any ECO:

.. list-table::
   :header-rows: 1

   * - reading
     - worst setup
     - TNS
     - failing endpoints (0 to -1, -1 to -2, below -2 ns)
   * - unscaled
     - -2.197 ns
     - -674.4 ns
     - 823, 201, 10
   * - scaled as at sign-off
     - -2.855 ns
     - -1,253.4 ns
     - 960, 479, 69

The sign-off command's slack and electrical groups on this layout (an untracked configuration that
names the base variant's final database) agree::

   FAIL  slack        58 of 60 items passed, 684 s
       fail setup/fast/slow_1p08V_125C: -2.8555 ns (at least 0), u_copy_a/bank_3/state[66]$_DFF_PN0_/Q to
       u_copy_a/state[1927]$_DFF_PN1_/D; 1508 of 13099 endpoints miss, by 1253 ns in all
       fail setup/slow/slow_1p08V_125C: -0.20948 ns (at least 0), ...; 8 of 13099 endpoints miss
   FAIL  electrical   22 of 28 items passed, 683 s
       fail capacitance/fast/slow_1p08V_125C: 3 pins over; worst u_copy_a/_2435_/Y 354 fF (at most 300),
       u_sram/u_macro/A_DOUT[36] 74.69 fF (at most 64)
   figures: period_ns=7.273 setup_slack_ns=-2.8555 hold_slack_ns=0.032794

The worst path runs from u_copy_a/bank_3/state[66] through copy A's select logic to
u_copy_a/state[1927]. A nor2_2 (u_copy_a/_2435_) drives 354 fF at a 2.30 ns slew (1.72 ns of delay),
and the nand2_2 after it takes 1.39 ns on that edge. After the tree the flow had estimated -0.09 ns for
the whole partition.

The first electrical round of ``make LEVEL=sched_channel eco`` (``ECO_ROUTE_END_ITER=1
ECO_SKIP_ANTENNAS=1``, 10 threads) sized 3,074 cells up, swapped pins on 1,232 and put 261 buffers
after weak drivers (setup -2.856 to -0.977 ns before the buffers), and its detailed route left 141,848
violations after one pass. The stage was stopped there. An ECO on the routed database cannot close
this partition's setup without reopening its route, so the setup has to be met before the detailed
route.

Partition flow, changed
-----------------------

- The slow and fast corners' wire loads are the platform's per-layer values with sign-off's scale.
- Setup and slews are repaired once more on the global routes (``SKIP_INCREMENTAL_REPAIR = 0``), whose
  detours the placement estimate does not see. It had been skipped while setup after the tree was
  -1.32 ns on the RTL of 3f2007a.

Partition, placed and routed again with the changed flow
--------------------------------------------------------

From synthesis to global route on commit 68e8871 (10 threads, a fresh build), beside the top's ECO:

.. list-table::
   :header-rows: 1

   * - figure
     - first route of the repaired RTL
     - with the changed flow
   * - placement repair (slew, fanout, capacitance)
     - 2,931 cells sized, 11,290 buffers in 4,607 nets
     - 3,312 cells sized, 12,269 buffers in 5,001 nets
   * - setup after the tree's repair, flow estimate, slow corner
     - -0.09 ns, TNS -0.38 ns (unscaled)
     - -0.16 ns, TNS -1.58 ns (scaled)
   * - setup on the global routes, before and after their repair
     - not repaired
     - -0.943 ns (640 endpoints) to -0.163 ns, TNS -3.5 ns; 380 cells sized, 122 buffers added, 19
       removed, 206 pin swaps
   * - hold after the global routes' repair
     - -
     - +0.007 ns
   * - global route
     - 9.94 m, 0 overflow
     - 9.96 m, 0 overflow
   * - Metal2 to Metal5 use at global route
     - 74.6%, 66.8%, 56.3%, 28.3%
     - 74.5%, 66.5%, 56.8%, 28.7%

.. image:: partition_signoff_parasitics_grt.png

The global route has no overflow and its setup is within 0.2 ns, so the detailed route was started
(``make LEVEL=sched_channel route-chunks``, 10 threads).

Not run
-------

The new partition's detailed route had not converged when this record was written, so its ECO,
views, sign-off, DRC and LVS were not run, and the top was not built on it. The top's ECO with the
buffer after a driver over the slew limit (commit 7486a2b) had not finished. The stopped first route
had only the sign-off command's slack and electrical groups run on it. DRC, LVS and the project's own
scripts were not run at either level.
