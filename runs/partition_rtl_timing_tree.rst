Partition, RTL timing after the clock tree
==========================================

The partition RTL of commit 01c08e4 missed setup after its clock tree by 1.99 ns (TNS -393 ns, the
flow's figure after setup repair, mode fast, slow corner). A static timing run on that clock-stage
database, with placement parasitics and propagated clocks, grouped the failing endpoints by register
and start point. Paths from ``test_mode`` and ``scan_en``, which the flow's constraints leave free,
were set aside. This run changes the RTL behind the worst groups without changing what the ports
see in any cycle, and takes the new RTL through the flow to the clock tree (4 threads, same flow
settings).

.. image:: partition_rtl_timing_tree.png

Changes
-------

.. list-table::
   :header-rows: 1

   * - unit
     - change
     - group
   * - tag FIFO
     - the tag outputs leave an output register loaded with the slot under the next read pointer,
       formed for both outcomes of the pop, so ``dp_tag_ready`` is only the last select
     - tag outputs
   * - input buffer
     - the free slot under the write pointer loads ``req_word`` on every edge while ``req_ready`` is
       high, and ``req_valid`` only moves the pointer and the count
     - ``req_valid`` into the buffer
   * - SEC-DED decoder
     - the outcome (corrected, uncorrectable) is looked up from the seven syndrome bits, not or-ed
       from the 41 matches, and the correction bits are an output of their own with an enable
     - refill
   * - copies and banks
     - the copies take the refill word as read and its correction bits apart, the banks apply the
       correction at the end of their row compares, the new entry's hit flag is formed per rank, the
       head and oldest-hit slot selects are registered a cycle ahead, and the SRAM address is or-ed
       from one-hot terms
     - refill, DFI command, SRAM address

Results
-------

Static timing on the clock-stage database (worst slack in ns; one run each):

.. list-table::
   :header-rows: 1

   * - endpoint group
     - RTL 01c08e4
     - this RTL
   * - refill register to the banks' flags and state
     - -2.05
     - -1.34
   * - tag outputs from the tag FIFO's read pointer
     - -1.99
     - met (+1.18)
   * - input buffer from ``req_valid``
     - -1.48
     - met
   * - bank state from the copy's issue flags
     - -1.33 (241 endpoints)
     - -1.03 (15 endpoints)
   * - DFI command registers from the bank state
     - -1.04
     - -0.81
   * - copy state from the bank state (select loop)
     - -0.96
     - -0.48
   * - SRAM address
     - -0.93
     - -0.07
   * - SRAM write and enable pins
     - -0.57
     - -0.90
   * - request take into ``req_ready`` and the counts
     - -0.56
     - -1.62
   * - flow, after the tree: WNS, TNS
     - -1.99, -393
     - -1.58, -302

Hold after the tree stays +0.05 ns. Synthesized cells fell from 79,031 to 78,558 (75,484 without
buffers and ties). The take path into ``req_ready`` is the same logic as before. Across placements of
unchanged logic this run saw up to 1.2 ns of spread, so each figure above rests on one placement and
is only indicative. A further trial that registered each bank's queue flags a cycle ahead added 900
cells and came out worse (-2.41 ns), and was dropped.

Checks
------

Unit tests (44 top, 23 partition) pass, with a new decoder case in which the disabled correction
passes the word as read. The bench's seven items pass with the same figures (50 column commands
per 100 cycles on hit streams, 11 cycles from an idle accept to ACTIVATE). Mutants: 17 of 17 all and
19 of 20 control, as before, but the control survivor is now ``u_tag_fifo.head_q`` never reset,
which shows only while ``dp_tag_valid`` is low after reset. A scratch lockstep bench, not committed,
ran the RTL of 01c08e4 beside this RTL on random traffic with single and double errors on the port
word, matching upsets in the queue SRAM, long ``dp_tag_ready`` stalls, self-refresh with both timing
sets and three resets a run. It compared every port in every cycle and found no difference over 11
seeds of about 145,000 cycles, and it failed on two broken variants. Not run on this RTL:
equivalence, the gate-level bench and the sign-off command's logic group, modes slow and shift,
routing.

Open
----

The refill path keeps about 2 ns of syndrome, 1.5 ns of match decode and 1 ns of distribution, and
area-mode synthesis shares one corrected row across the three compares. Loading the word as read at
t+3 and, when the syndrome is not zero, blocking that bank for a cycle and loading the corrected
entry (a candidate at t+5) would take it to about +1.4 ns, at one cycle for each corrected or
uncorrectable refill. That changes the cycle behaviour on an upset and needs the pipeline model, the
specification and the bench first. The bank state group runs through ``buf_1`` fanout chains left
by repair_design, the DFI group is mostly wire from eight banks, and the take path and SRAM enables
start at the queue's tail and head compare.

The input buffer's free slot now follows ``req_word`` on every ready cycle, which adds toggling that
was not measured, and an unknown value on ``req_word`` while ``req_valid`` is low now reaches the
buffer. The tag FIFO's output register is held once, like the rest of the tag FIFO.
