bafoussam-sched design review
=============================

The plan was reviewed before any design work by readers who had no part in writing it and were given
only the requirements and the plan. They worked concrete cases through it and reported only faults
that they could show with a failing case. Findings R1 to R14 came from that review, and R15 to R20
from a second reading of the plan. R21 came from the quick placed estimates of the partition and
changed the scheduler's pipeline, and R22 from its placement and global route runs. Both change the
plan, and the plan as changed by them was read again in the same way, with only the requirements and
the plan, which gave R23 to R29. The specification carries the fixes of R1 to R22 and of R27. R23 to
R26, R28 and R29 are open.

The last column names the tests and runs that cover each finding. Bench runs are those of the
top-level testbench (``workload``, ``rate_switch``, ``resets`` and ``traffic``). Unit tests are named
as their scripts name them, the top's by bench and test (``fifo_jitter reset_sweep``) and the
partition's with their ``LOOKAHEAD`` (``channel_hits_la2`` and ``_la3``). Murphi runs are named as in
the Protocol models document, section Results. Every test and run named here has run on the committed
sources and passes, unless it is marked not yet run or as a miss that stays open. Those need a placed,
routed or signed-off database, and later work will run them.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 28 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A refill takes four edges. With one look-ahead entry a one-bank hit stream then gets a column
       every three to four cycles (25 to 33 per 100) against the 50 required. With two entries the
       rate is met with no slack, and a cycle is lost whenever another bank's refill takes the
       single SRAM port.
     - serious
     - ``LOOKAHEAD`` is 2, the least value that the port schedule allows. The refill pipeline is
       part of the specification.
     - Bench run ``workload``, with one-bank hit streams alone and with a second bank trickling
       requests, measured ``hit_columns_per_100_cycles`` of 50 at commit 9af461e (Top level, first
       mutation run). Unit tests ``channel_hits_la2`` and ``_la3``.
   * - R2
     - A bank holds e0 and e1 in flops and e2 in the SRAM. The refill read of e2 and a later write e3
       to the same line arrive at one edge, and e3 can take the head slot ahead of e2. A write that
       loses the port after the tail has moved lets a refill read a slot not yet written.
     - serious
     - A per-bank count of entries from enqueue until they leave the flops, with reads and writes in
       flight. The tail moves only when the write is done, and a request bypasses the SRAM only when
       its bank has nothing in the SRAM and nothing in flight.
     - Murphi runs ``pipeline``, ``pipeline_queue_3`` and ``pipeline_lookahead_3`` pass, and
       ``pipeline_bypass``, ``pipeline_tail`` and ``pipeline_both`` show the two cases. Bench run
       ``traffic`` sweeps a write to the line that a refill read is fetching over the refill's
       cycles. Unit tests ``channel_ordering_la2`` and ``_la3``. The second case has no directed
       test and is covered by the model and random traffic only.
   * - R3
     - A refresh costs about 26 cycles in a hit stream (read to precharge, tRP, tRFC of 18 cycles,
       tRCD). The best long-run rate is then 48.9 per 100, and a request at an idle channel just after
       a REFRESH takes about 25 controller cycles. Both figures counted this.
     - moderate
     - The rate is counted on read-only and write-only hit streams in segments cut at each refresh,
       mode-register and self-refresh command. An idle channel has no refresh due or in progress.
       The bench prints what it left out and the sustained rate.
     - The two figures of bench run ``workload``, which also prints the segments cut by refresh.
       Bench run ``traffic`` sends a request during ``t_rfc`` on each channel. Unit tests
       ``channel_latency_la2``, ``channel_refresh_la2`` and their ``_la3`` forms.
   * - R4
     - With one rotating pointer, a hit stream in bank 7 makes bank 7 the last grant before each
       odd cycle, so the non-hit search always starts at bank 0 and banks 0 to 6 are served in a
       fixed order. An older head can also lose to a younger one in another bank.
     - moderate
     - Age is decided within each bank. The hit and non-hit classes rotate with separate pointers.
       A wait count per bank head lifts heads past the threshold into an aged class above the hits.
     - Bench run ``traffic`` keeps bank 0 of channel 0 busy with hits while the other banks get a
       request now and then, and holds their heads to 130 column commands. Unit tests
       ``channel_fairness_la2`` and ``_la3``, with other banks' heads beside a hit stream and an aged
       head behind younger hits.
   * - R5
     - Correction gates that compared each register with the voted next state put about 2.2 ns
       (XOR, OR-reduce, gate setup and gate delay) after the voter, inside the one-cycle loop.
     - moderate
     - Each copy's gate compares the group with the current value of one other copy, off the loop,
       and also opens on the voted functional enable and during reset. An upset copy differs from
       both others, so its own compare opens it. The next state keeps a hold term.
     - Unit tests ``upset_la2`` and ``_la3`` upset a gated open row and a gated timing set, and
       check the correction at the next edge and the disagreement count. Not yet run: the loop's
       placed timing from the partition's placement with the project flow. The quick estimates
       (Specification, section Select-and-vote loop) give +2.33 ns for the logic alone and
       -2.09 ns with wires in mode ``fast`` at the slow corner, after R21.
   * - R6
     - Clearing the mux enables asynchronously on reset cuts a phase short (1.3 ns high against
       3.64 ns), stops ``mc_clk_out`` during reset, and leaves nothing to release a reset
       synchronizer that the mux output clocks.
     - serious
     - The mux has reset synchronizers on the falling edge of each source. Reset sets the
       select to ``mc_slow``, the mux switches by its normal sequence, and no enable is cleared
       asynchronously.
     - Bench run ``rate_switch`` asserts ``mc_rst_n`` in the high phase of ``mc_fast`` and in
       both phases of ``mc_slow``, and bench run ``traffic`` in the low phase of ``mc_fast``. Unit
       tests ``clock_switch_jitter switch`` and ``clock_switch_jitter reset`` hold every phase of
       the output to half a period of ``mc_fast`` and check that it keeps running. The bench passes
       on the top's final netlist after its ECO on the routed partition's views (the command's gatesim
       check), and the four-state simulation of both final netlists leaves no control output unknown
       after reset (Top level on the routed partition, first whole sign-off run).
   * - R7
     - One upset outside the copies corrupts all three. An upset mux enable gives cycles of 4.0 ns
       and 3.27 ns with a 0.27 ns low phase, below the SRAM's 0.4 ns minimum pulse width. One flip
       in the controller reset synchronizer clears all three copies. One flipped Gray bit can replay 181
       stale entries, each a valid SEC-DED word.
     - serious
     - The mux enables and their synchronizers, a reset synchronizer per copy, and the FIFO pointers
       with their synchronizers and flags are held in three copies and voted. The front end ahead of
       the encoder and the ring's register file are listed as exposed.
     - Unit tests ``clock_switch upset`` (each mux flop copy), ``fifo upset`` (pointer copies,
       their synchronizers and the flags) and ``upset_la2`` and ``_la3`` (each copy's reset
       synchronizer and state).
   * - R8
     - The mux's flops, clocked by ``mc_fast`` and ``mc_slow``, get no ``scan_clk`` edge in
       shift. A chain through them stops, and in mode ``shift`` they are unclocked endpoints.
     - serious
     - Test muxes on ``mc_fast`` and ``mc_slow`` ahead of the glitch-free mux as well as after it.
       The mux's falling-edge flops head their chain, and the mux is reset when test mode ends.
     - Unit test ``clock_switch_jitter test_exit`` checks that the mux is in reset when test mode
       ends. The sign-off command's ``constrained`` check (``check_setup``) passes in mode ``shift``
       on the routed top with its hold ECO (Top level, hold ECO as a flow variant). The scan shift
       simulation passes through all eight chains of the final netlists, the partitions' chains
       among them, from two random starts (Top level on the routed partition, first whole sign-off run).
   * - R9
     - With both pointers at 37, ``sys_rst_n`` clears the write Gray pointer, the read side's
       synchronizer captures a mixed value, the FIFO looks non-empty and the old word in slot 37 is
       issued before the flush request arrives.
     - serious
     - Each side's reset starts a flush handshake in which the write side holds while the read side
       moves its pointer to the synchronized write pointer. No pointer is cleared, and R19 gives the
       final form of the handshake.
     - Murphi run ``handshake_flush_late`` shows the case, and ``handshake_requests`` passes. Bench
       run ``resets`` asserts ``sys_rst_n`` and ``mc_rst_n`` in each cycle of a FIFO transfer, with
       the FIFO empty and behind a full bank queue. Unit test ``fifo_jitter reset_sweep``.
   * - R10
     - The rate select into the mux synchronizers was not a listed crossing. In mode ``fast`` both
       ends are ``mc_fast``, so timing sees a half-cycle path from a register at about 5 ns of
       insertion to a falling-edge flop at 0.3 ns, with about -1.2 ns of slack.
     - moderate
     - The select is a listed crossing, bounded by pin with ``set_max_delay`` and
       ``set_false_path -hold``, with a written reason.
     - On the routed top with its hold ECO, the sign-off command's crossings, constrained and
       exceptions checks pass, and the only setup miss in modes ``fast`` and ``slow`` is the request
       path into the partitions (Top level, hold ECO as a flow variant). After the ECO on the routed
       partition's views these checks pass again and setup and hold are met in every mode and corner
       (Top level on the routed partition, first whole sign-off run).
   * - R11
     - An insertion of 5.1 ns was written as a ceiling, but the chip matches the neighbours to
       5.1 ns. An unpadded tree of about 3 ns gives about -1.5 ns of DFI hold at the PHYs and cuts the
       data-path input budget from 2.55 ns to 0.45 ns.
     - serious
     - 5.1 ns is the target. At the slow corner the mean insertion to the controller registers of
       both levels is 5.1 ns within 0.1 ns, all within a 0.8 ns window, with the padding at the root
       after the test mux.
     - The top's clock stage with its own trunks and root padding gives 5.115 ns mean insertion at
       the slow corner over both levels, within a 0.54 ns window, with the partitions as views; the
       flat clock script on the placed databases gives 5.026 ns and 0.720 ns (Top level, controller
       clock tree and first global route). On the routed top with the partition views of 97ca201 the
       195 status hold registers behind the controller clock's wide gate arrived about 0.5 ns before
       the other controller registers, which widens the window to about 0.91 ns; the ECO's clock
       round pads the port registers among them (Top level, status register clock and chain 7's scan
       ports), and the rest waits for the clock stage. On the routed layouts of both levels the flat
       clock script gives 4.994 ns mean insertion at the slow corner over 28,140 clock pins, within a
       0.694 ns window, 6 ps under the target's band (Top level on the routed partition, first whole
       sign-off run), and with the top laid out again on the routed partition's abstract 4.982 ns
       within 0.666 ns, 18 ps under the band, which stays open (Top level placed and routed again on the routed partition's abstract).
   * - R12
     - The loop was given 6.2 ns, but clock to output (0.37 ns), setup (0.34 ns), uncertainty and
       derates leave 6.0 ns at zero skew and about 5.2 ns at 0.8 ns of skew. Nothing tied bit n of
       copy A near bit n of copy C, which could be 640 um apart.
     - serious
     - About 5.6 ns for the loop, with 0.2 ns of skew among the copies' flops. Stripes 36 um wide
       with gaps of 24 um, and the copies of each register group bound to one triplet of stripes
       and one band of rows, so that voter wires stay under about 130 um.
     - The floorplan check finds copies at least 29.8 um apart in the partition (Partition, slew
       target for repair_design), and the copies' next states are compared before the voters in the
       channel unit bench. After the partition's clock tree the worst setup path is the refill path,
       not the loop (-1.99 ns in the flow). Copies of one register are up to 0.248 ns apart in the
       partition's tree against 0.2 ns (clock_tree script, placed), and 0.215 ns on the routed
       layouts (Top level on the routed partition, first whole sign-off run), which stays open. On the partition's first routed layout the worst setup
       path runs from a copy C bank flop through copy C's select logic and copy B's control voter to a
       copy B state flop, -2.391 ns, with a net that the unconverged route left long (Partition, first
       pass to GDS and sign-off on an unconverged route).
   * - R13
     - The FIFO read data was counted as reaching the partition's input register in the same cycle.
       A derated access of 5.66 ns, about 0.25 ns of wire to the far bit, setup and uncertainty leave
       0.81 ns, which the 0.8 ns skew allowance and the clock derate turn negative.
     - serious
     - The read data is registered at the SRAM pins in the top and again at the partition input,
       within the 12-cycle latency.
     - The figure ``idle_activate_mc_cycles`` of bench run ``workload``, 7 at commit 9af461e
       (Top level, first mutation run). Signed off on the routed top with its hold ECO, the worst
       setup path of mode ``fast`` runs from the read side's skid count to the partition's request
       word and misses by 0.495 ns (Top level, hold ECO as a flow variant). On the top after its ECO
       on the routed partition's views, setup is met in every mode and corner, worst +0.066 ns
       (Top level on the routed partition, first whole sign-off run). Laid out again on the routed
       partition's abstract, the same path misses by 41 fs in mode fast at the slow corner, against
       the 2.674 ns of setup that the partition's view asks at its request word (Top level placed and
       routed again on the routed partition's abstract). The ECO's setup sizing after its hold rounds
       met it (Top ECO, clock leaves cut at their widest gap and setup sized after the hold rounds),
       and after the ECO's last round in mode fast it is the worst path of that mode at +0.015 ns, setup
       met in every mode and corner (Top ECO, a last round that sizes mode fast's setup paths after
       the shift rounds).
   * - R14
     - With both ports on one edge, the back-to-back stack points one port of each SRAM away from its
       logic (72 nets a channel across 274 um of SRAM). Metal5 runs east to west and cannot cross the
       stack, and a side-by-side pair would need 4,491 um.
     - moderate
     - Each SRAM's port registers sit on its pin side, the registered buses cross in the 127 um gaps
       between stacks or on TopMetal1, and the stacks are back to back.
     - The top's first global route (Top level, controller clock tree and first global route) did
       not clear its overflow, 5,120 of 6,501 overflowing edges in the north arm's strips beside the
       stacks. With the arm 600 um tall and 190 um between the partitions and the stacks, the global
       route clears its overflow after 5 iterations (Top level, north arm and global route). The
       detailed route converges to 0 violations and the sign-off command's routing check passes on
       it (Top level, detailed routing, and Top level, hold ECO as a flow variant), and again after
       the ECO on the routed partition's views (Top level on the routed partition, first whole sign-off run),
       and on the top laid out again on the routed partition's abstract. There the DRC deck's finished
       parts find Metal2 spacing markers along the line where each stack's two SRAMs abut back to back,
       so the next layout leaves a gap between them (Top level placed and routed again on the routed partition's abstract).
   * - R15
     - AW was accepted without regard to the write data, and a WRITE could be issued on DFI before
       the data-path block held its data.
     - serious
     - The data-path block pulses ``axi_wburst_done`` for each complete buffered burst, and
       ``axi_awready`` is high only while the front end holds such a credit.
     - Bench run ``traffic`` holds AW for its credit while reads go on and builds 200 credits
       ahead of their AW bursts. The scoreboard fails any AW accepted without a credit.
   * - R16
     - A class above the hits did not help an aged head or a due refresh that waits for a timer each
       hit restarts, such as ``t_wr`` before the PRECHARGE it needs, and a hit stream could hold it
       off indefinitely.
     - serious
     - The blocking rule. A due refresh and an aged head are selected apart, at most one of each, and
       until each is served no column command that would restart a timer it waits for is issued.
     - Bench run ``traffic`` as for R4, and the DDR2 checker's service bound for a due refresh
       (Specification, section Refresh) and its limit of 8 postponed refreshes in every run. Unit tests ``channel_fairness_la2``, ``channel_refresh_la2``,
       ``channel_refresh_stall_la2`` and their ``_la3`` forms.
   * - R17
     - A controller reset alone cleared the scheduler's bank and rank state while the DRAM kept its
       open rows and mode registers, and the first commands after the reset broke DDR2 rules.
     - serious
     - A full DDR2 initialization after every ``mc_rst_n``, with DRAM contents lost, and no command
       for a request before ``sts_ready``.
     - Bench run ``resets`` asserts ``mc_rst_n`` alone in mid-traffic and in each cycle of a FIFO
       transfer, checked by the DDR2 timing and state checker. Unit tests ``rate mc_reset`` and
       ``rate_jitter mc_reset``.
   * - R18
     - One upset in a top-level reset synchronizer reset all three FIFO pointer copies at once and
       defeated their triplication.
     - serious
     - A reset synchronizer per copy in the top, and the rate select and flush flags in three copies.
     - Unit test ``fifo upset`` upsets each copy of both sides' reset synchronizers, of the pointer
       and flush synchronizers and of the handshake state. Unit tests ``upset_la2`` and ``_la3`` do the
       same for each copy's reset synchronizer in the partition.
   * - R19
     - The FIFO flush flag was asserted asynchronously into live logic of the other domain, which
       could leave its pointer logic in a mixed state at the next edge.
     - serious
     - Flush requests cross through two-flop synchronizers, and the FIFO logic takes its reset at a
       clock edge. No pointer is cleared. The read pointer is moved to the write pointer while the
       write side holds.
     - Bench run ``resets``, with each reset at its minimum length in each cycle of a transfer
       between clocks. Unit test ``fifo_jitter reset_sweep``, with synchronizers that settle late at
       random. Not yet run: the clock-domain crossing check at sign-off.
   * - R20
     - The top's triplicated flops had no 20 um separation, and one multi-bit upset could reach two
       copies of a FIFO pointer or mux enable.
     - serious
     - Placement regions per copy at the top, 24 um apart, and a copy-separation check of 20 um at
       both levels.
     - The floorplan check (``scripts/check_floorplan.tcl``) measures the nearest flops of different
       copies: at least 24.0 um on the top's first placement and on the partition's (Top level,
       first placement; Partition, first placement). CI runs it on the partition at every landing.

   * - R21
     - Each copy's flops are spread over the whole partition in the copy stripes, so the one-cycle
       select-and-vote loop carried about 1 mm of wire through about 30 gate levels: rank flags,
       slot legality, bank report, the three arbiters, the grant, the bank controls broadcast to all
       banks, the next state and the voter. The quick estimates gave -0.29 ns for the logic alone and
       -3.90 ns placed in mode ``fast`` at the slow corner, against -0.36 ns allowed for the placed
       partition.
     - serious
     - Each copy registers its selected command, voted, and applies it to the bank, rank and bus
       state and to the DFI registers a cycle later. The select blocks what the registered command
       forbids in the next cycle, and starts from candidate flags that each bank registers a cycle
       ahead. A command reaches DFI one cycle later than before, and the refill port schedule is
       unchanged (Specification, section Command register).
     - Unit tests ``channel_*_la2`` and ``_la3`` check every command with the DDR2 checker, and
       ``channel_hits_la2`` measures 50 columns per 100 cycles. Bench run ``workload`` measures
       ``hit_columns_per_100_cycles`` of 50 and ``idle_activate_mc_cycles`` of 11 with the top's
       slices. The quick estimates give +2.33 ns of logic-only slack on the loop (Specification,
       section Select-and-vote loop). In the copy stripes after the clock tree the partition is at
       -4.19 ns, worst at the banks' registered hit flags (Partition with the command register).
   * - R22
     - The partition at its planned outline of 800 um wide needed 3,198 um of height before
       placement converged in the copy stripes, and with every bank group under the SRAM and the
       select logic below them, the banks' report and control buses overflowed the vertical layers
       in global route (113,827 with flat adjustments).
     - serious
     - The partition is near square, 1,422.5 x 1,527.12 um (1,398.6 um until the RTL of 3f2007a
       filled it to 57.8%), with one bank group a stripe triplet,
       and each group is split into a half under the SRAM and a half above the DFI registers, with
       the copies' own state in a band between them (Specification, section Floorplan).
     - Placement converges at 54.0% and the floorplan check passes. Global route trials fell to
       5,351 and 7,615 overflow (Partition outline and routing congestion). Not yet met: the flow's
       global route at 53% did not clear its overflow in an hour (Partition with the command
       register).
   * - R23
     - The stripes spread each copy's select-and-vote loop over the whole partition. From the
       farthest bank's registered flags to a copy's select and on to a command register bit in the
       far triplet is about 2.0 mm, while the loop leaves about 1.9 ns for wire after skew and derate.
       The placed estimate with the command register was already -2.09 ns.
     - serious
     - None in the plan yet. Gathering the loop's flops of all three copies into a few central
       triplets would keep the loop under about 0.7 mm, and move the long wire onto the banks'
       next-flag path, which has about 1 ns of logic slack.
     - Open. The partition's setup in mode ``fast`` is its worst path: -2.856 ns signed off on the
       first route of the repaired RTL, -0.163 ns on the global routes of the partition placed again
       (Wire loads at sign-off's scale, and the partition's first route of the repaired RTL taken to
       GDS).
   * - R24
     - The refill register at the queue SRAM's pins in the north-east corner loads the look-ahead
       flops of a bank in the south-west, 1.6 to 2.5 mm away, in one cycle, and the SRAM address
       from that bank's pointers crosses the same distance. Neither path has a wire budget.
     - serious
     - None in the plan yet. The SRAM could sit at mid-height or in the middle of the north edge, or
       a refill register could stand beside each bank's rows, with LOOKAHEAD derived again.
     - Open, as R23.
   * - R25
     - The Latency table adds up to 5 ``sys_clk`` and 10 controller cycles, 12.75 controller cycles
       at the fast rate against 12. Counted edge by edge from the handshake edge to the edge that loads
       the DFI output register, it is 10 (or 11 where the SRAM read needs its own address edge). The
       fairness bound takes the same pipeline as 12 cycles and 6 columns.
     - moderate
     - None yet. The table and the fairness bound are to be counted again edge by edge.
     - Open. Bench run ``workload`` measures ``idle_activate_mc_cycles`` of 11, at the phases that its
       requests happen to take.
   * - R26
     - The fences hold the three copies of a register bit to one triplet, 120 um across, but not to
       one band of rows. In a bank's block of rows about 500 um tall, a voter wire can be about 620 um
       against the 130 um that the plan states.
     - moderate
     - None yet. The copies of one bit could be placed in one row by script, and a check could fail
       any voter net over 130 um.
     - Open. The floorplan check measures only the 20 um spacing of copies.
   * - R27
     - Timers are loaded with the distance less two. The slow set's ``t_rrd`` of 1 would load 15 into
       a four-bit timer, and the next ACTIVATE to the rank would wait 17 cycles.
     - minor
     - No fault in the RTL, whose loads are 0 for a distance of two or less. The specification now
       says so (section Command register).
     - The RTL's load function was read. The unit tests run the slow set, but a wait that is too long
       breaks no DDR2 rule, so they would not catch such an underflow.
   * - R28
     - CKE rises in the cycle in which the sequencer decides it, while a command reaches DFI a cycle
       after its select, so CKE and command distances on DFI may be a cycle shorter than counted. A
       self-refresh exit decided two cycles after the entry REFRESH would hold CKE low for 2 DRAM
       clocks against tCKE of 3. The DDR2 checker has no tCKE rule.
     - minor
     - Not yet decided. The case has not been worked against the RTL.
     - Open. No test runs a self-refresh exit this close to its entry.
   * - R29
     - Figures of the Floorplan and Size sections disagree: the FIFO stack of two SRAMs a row apart
       is 277.72 um tall, not 273.94 um; the outline is derived from 75,908 cells and Size gives
       73,615; the core width is not a whole number of 0.48 um sites.
     - minor
     - None yet. The sections are to be derived again from one netlist.
     - Open.

The review also worked these cases and found no fault: the IR-drop split of 2% plus 1%, the 30 um
channels, the pin counts per edge and the scan chain lengths at 25 MHz.

The first mutation run of the top level (Top level, first mutation run) caught 27 of 30 mutants and
16 of 20 in control logic once the testbench was improved. Four of the open survivors are faults in
one copy of a voted register or its next-state logic, which the Specification lists under Known
limits.
