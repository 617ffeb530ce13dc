Top ECO, a last round that sizes mode fast's setup paths after the shift rounds
================================================================================

The top of the record "Top ECO, clock leaves cut at their widest gap and setup sized after the hold
rounds" (RTL of 3f2007a, same routed database), with one more ECO round run on that record's result
``eco/6_final.odb`` and its parasitics, 4 threads, beside a partition route and a top layout. Flow
of the commit that adds this record.

.. image:: top_eco_fast_round.png

The picture is the final database, drawn as in that record (partitions and FIFO SRAMs purple, copy
flops red, blue and yellow, other flops green).

Cause
-----

Sign-off of that record read one setup miss, in mode fast at the slow corner::

   fail setup/fast/slow_1p08V_125C: -0.015141 ns, dp1_tag_ready to u_tag_slice1/u_main_valid/u_copy_b/q

The tag input has hold buffers for mode shift, put in by the two shift rounds after the round with
the flow's constraints had sized mode fast's paths. The shift rounds time mode shift alone, in which
this input's setup budget counts from ``scan_clk`` at 40 ns, so their own setup sizing does not see
the path. A round with the flow's constraints after them had put hold buffers on ``scan_in[2]``
instead (-0.122 ns), since the flow's constraints leave ``scan_en`` free.

Fix
---

A last round of ``make eco`` reads mode fast's constraints (``fast.sdc`` ahead of the level's common
file, ``scan_en`` and ``test_mode`` held at 0), sizes setup paths and repairs hold in that mode
(flow/common/eco.tcl with ``ECO_SETUP_MARGIN`` and ``ECO_SETUP_SEQUENCE``). Three forms were run on
the same input, each followed by ``signoff run --only slack`` (4 threads, a folder of its own):

.. list-table::
   :header-rows: 1

   * - setup margin, moves
     - the round's own reading (flow extraction, both corners)
     - sign-off, mode fast, slow corner
   * - 0.1 ns, sizes and pin swaps
     - +0.105 ns before, 1 pin swap
     - not run: the tag input, +0.105 ns in the flow's extraction, is outside the margin
   * - 0.3 ns, sizes and pin swaps
     - +0.082 ns before, +0.119 ns after (3 cells sized up, 5 pin swaps)
     - -0.005644 ns, ``u_fifo1/u_read/u_skid_count/u_copy_c/q[1]`` to ``u_channel1/req_word[25]``
   * - 0.3 ns, sizes alone
     - +0.082 ns before and after (8 cells sized up)
     - +0.014567 ns, the same skid counter path; the tag input over +0.079 ns

The flow's extraction had read the request word paths 0.10 ns and the ``sts_ready`` paths about 0.25
ns lighter than sign-off (record "Top level, electrical and setup round of the ECO"), hence the
electrical rounds' margin of 0.3 ns here too. With pin swaps the skid counter's voter took a different input arc: its path went
through ``u_vote/_12_`` (nor2_2, 0.177 ns) where it had gone through ``u_vote/_10_`` (nand2_2, 0.117
ns), which the round read as +0.037 ns better and sign-off as 0.022 ns worse. The round without pin
swaps is the one in the flow. Its hold repair in mode fast found no violation. The same round was run
once more after the ECO rounds' shared end (routing, antenna repair, fill, database and extraction)
moved into one file of procedures (flow/common/eco_common.tcl): its database and its SPEF, apart from
the header's date, are the same byte for byte.

Results
-------

``signoff run`` with the groups placement, macros, grid, routing, antenna, power, ir, corners,
parasitics, slack, clocks, electrical, sdc, constrained, exceptions, equiv, structure and crossings,
``-j 3``, on the result with its final report and GDS written again (``make do-6_report do-gds
FLOW_VARIANT=eco``). Every group passes but electrical (121 ports without a buffer) and sdc (the
listed fault of the command at ``scan_in[7]``)::

   PASS  slack        78 of 78 items passed, 640 s
   FAIL  electrical   27 of 28 items passed, 636 s
           fail port_buffers: 121 ports meet logic with no buffer or pad between: dfi0_address_p0[0], ...
   FAIL  sdc          32 of 33 items passed, 975 s
           fail input_delay/fast: scan_in[7]: [-5.323, -3.141] ns against the mean clock arrival at slow_1p08V_125C (min at most 0, max at least 2.1819)
   figures: ... setup_slack_ns=0.014567 hold_slack_ns=0.036005 ...

(The run used a copy of the configuration under another name that points at the partition's base
views, since the configuration now reads the partition's ECO views, which this layout does not have;
the pending rows, listed under the configuration's own name, were not applied, so the two groups
read FAIL where the real configuration reads OPEN.)

.. list-table::
   :header-rows: 1

   * - item
     - before (record named above)
     - with the last round
   * - setup, mode fast, slow corner
     - -0.015141 ns, ``dp1_tag_ready``
     - +0.014567 ns, ``u_channel1/req_word[25]``
   * - setup, modes slow and shift, slow corner
     - +0.537, +1.872 ns
     - +0.537, +1.863 ns
   * - hold, worst over modes and corners
     - +0.036010 ns
     - +0.036005 ns
   * - port skew, mode shift, slow corner; clock slew
     - 0.961 ns; 96.5 ps
     - 0.961 ns; 96.5 ps
   * - placed cells, cell area
     - 24,442, 495,465 um2
     - 24,444, 495,547 um2

The slack group's pending row is removed. Not run on this result: drc, lvs and the function groups,
and the project's own scripts (flat_timing, clock_tree, offset_budget), whose inputs include a
partition sign-off folder that this machine no longer holds for the partition that this top was laid
out on. The whole ``make eco`` was not run again with the new round; the round here took the
stage's written result as input, where the stage gives it the second shift round's output before the
partitions' supply pins are added to the top.
