bafoussam-sched interface
=========================

``bafoussam_sched`` is seen through the AXI4 read and write address channels in ``sys_clk``, four DFI
command ports and four tag links to the data-path block in the controller clock, the register ring
in ``ring_clk``, and its clock, reset and test pins. Its partition ``sched_channel`` is seen through
a request port, a timing-set and control port, the tag link and the DFI port of one channel. The
design behind the ports, the timing-set values and the bench figures are in the Specification.

Ports of bafoussam_sched
------------------------

Budgets are the external delays at the ports, counted from the mean clock arrival at the registers.
A percentage is of the period of the named clock in the mode being timed. In the constraints the
inputs are driven by an ``sg13g2_buf_4`` and the outputs have a load of 20 fF. N is the channel, 0 to 3.

.. list-table::
   :header-rows: 1
   :widths: 30 8 8 24 30

   * - port
     - width
     - dir
     - clock
     - budget
   * - ``sys_clk``
     - 1
     - in
     - 10.000 ns
     -
   * - ``mc_fast_clk``
     - 1
     - in
     - 7.273 ns
     -
   * - ``mc_slow_clk``
     - 1
     - in
     - 10.000 ns
     -
   * - ``ring_clk``
     - 1
     - in
     - 50.000 ns
     -
   * - ``scan_clk``
     - 1
     - in
     - 40.000 ns
     -
   * - ``mc_clk_out``
     - 1
     - out
     - the controller clock
     -
   * - ``sys_rst_n``
     - 1
     - in
     - asynchronous assert, released in ``sys_clk``
     - 10.0 ns maximum delay to its synchronizers
   * - ``mc_rst_n``
     - 1
     - in
     - asynchronous assert, released in the controller clock
     - 7.273 ns maximum delay to its synchronizers, the mux's reset synchronizers and the partitions'
       ``rst_n``
   * - ``ring_rst_n``
     - 1
     - in
     - asynchronous assert, released in ``ring_clk``
     - 40 ns maximum delay
   * - ``test_mode``, ``scan_en``
     - 1
     - in
     - static in each mode
     -
   * - ``scan_in``
     - 8
     - in
     - ``scan_clk`` in shift, the chain's clock in capture
     - 30%
   * - ``scan_out``
     - 8
     - out
     - ``scan_clk`` in shift, the chain's clock in capture
     - 30%
   * - ``axi_arvalid``, ``axi_awvalid``
     - 1
     - in
     - ``sys_clk``
     - 5.0 ns
   * - ``axi_arready``, ``axi_awready``
     - 1
     - out
     - ``sys_clk``
     - 5.0 ns
   * - ``axi_araddr``, ``axi_awaddr``
     - 33
     - in
     - ``sys_clk``
     - 5.0 ns
   * - ``axi_arid``, ``axi_awid``
     - 8
     - in
     - ``sys_clk``
     - 5.0 ns
   * - ``axi_arlen``, ``axi_awlen``
     - 8
     - in
     - ``sys_clk``
     - 5.0 ns
   * - ``axi_arsize``, ``axi_awsize``
     - 3
     - in
     - ``sys_clk``
     - 5.0 ns
   * - ``axi_arburst``, ``axi_awburst``
     - 2
     - in
     - ``sys_clk``
     - 5.0 ns
   * - ``axi_wburst_done``
     - 1
     - in
     - ``sys_clk``
     - 5.0 ns
   * - ``ring_in_valid``
     - 1
     - in
     - ``ring_clk``
     - 40%
   * - ``ring_in_data``
     - 8
     - in
     - ``ring_clk``
     - 40%
   * - ``ring_out_valid``
     - 1
     - out
     - ``ring_clk``
     - 40%
   * - ``ring_out_data``
     - 8
     - out
     - ``ring_clk``
     - 40%
   * - ``dpN_tag_valid``
     - 1
     - out
     - controller
     - 35%
   * - ``dpN_tag_ready``
     - 1
     - in
     - controller
     - 35%
   * - ``dpN_tag_write``, ``dpN_tag_last``
     - 1
     - out
     - controller
     - 35%
   * - ``dpN_tag_id``
     - 8
     - out
     - controller
     - 35%
   * - ``dpN_tag_line``
     - 6
     - out
     - controller
     - 35%
   * - ``dfiN_address_p0``, ``dfiN_address_p1``
     - 14
     - out
     - controller
     - 45%
   * - ``dfiN_bank_p0``, ``dfiN_bank_p1``
     - 3
     - out
     - controller
     - 45%
   * - ``dfiN_ras_n_p0``, ``dfiN_cas_n_p0``, ``dfiN_we_n_p0`` and the same for ``_p1``
     - 1
     - out
     - controller
     - 45%
   * - ``dfiN_cs_n_p0``, ``dfiN_cs_n_p1``
     - 2
     - out
     - controller
     - 45%
   * - ``dfiN_cke_p0``, ``dfiN_cke_p1``
     - 2
     - out
     - controller
     - 45%
   * - ``dfiN_odt_p0``, ``dfiN_odt_p1``
     - 2
     - out
     - controller
     - 45%

The controller clock is ``mc_fast`` in mode ``fast`` and ``mc_slow`` in mode ``slow``.
``mc_clk_out`` is a forwarded clock, constrained as a generated clock on its port. In mode ``shift``
all budgets are 30% of ``scan_clk``. Every other path from a reset port has a maximum delay of 40 ns,
because it passes through a synchronizer's clear or, in test mode, its bypass. Bit r of a two-bit DFI
field belongs to rank r.

Ports of sched_channel
----------------------

All ports except ``rst_n``, ``test_mode`` and ``scan_en`` are in the domain of ``clk``, the
controller clock. Each budget is the top's own budget for the port plus an allowance for the
top-level path to the top's pin or register (Specification, section Ports). In mode ``shift`` all
budgets are 30% of ``scan_clk``.

.. list-table::
   :header-rows: 1
   :widths: 32 8 8 22 30

   * - port
     - width
     - dir
     - clock
     - budget
   * - ``clk``
     - 1
     - in
     - ``mc_fast``, ``mc_slow`` or ``scan_clk``
     -
   * - ``rst_n``
     - 1
     - in
     - asynchronous, synchronized per copy
     - 5.0 ns maximum delay to the reset synchronizers, 40 ns to all other paths
   * - ``test_mode``, ``scan_en``
     - 1
     - in
     - static in each mode
     - 30%
   * - ``scan_in``
     - 4
     - in
     - ``clk``
     - 30%
   * - ``scan_out``
     - 4
     - out
     - ``clk``
     - 30%
   * - ``req_valid``
     - 1
     - in
     - ``clk``
     - 30%
   * - ``req_ready``
     - 1
     - out
     - ``clk``
     - 30%
   * - ``req_word``
     - 48
     - in
     - ``clk``
     - 30%
   * - ``cfg_load``
     - 1
     - in
     - ``clk``
     - 30%
   * - ``cfg_`` and a timing-set field name
     - as the field
     - in
     - ``clk``
     - 30%
   * - ``ctl_self_refresh``
     - 1
     - in
     - ``clk``
     - 30%
   * - ``sts_ready``, ``sts_self_refresh``
     - 1
     - out
     - ``clk``
     - 30%
   * - ``sts_disagree_count``, ``sts_corrected_count``, ``sts_uncorrectable_count``
     - 16
     - out
     - ``clk``
     - 30%
   * - ``dp_tag_valid``, ``dp_tag_write``, ``dp_tag_last``
     - 1
     - out
     - ``clk``
     - 3.8 ns
   * - ``dp_tag_ready``
     - 1
     - in
     - ``clk``
     - 3.8 ns
   * - ``dp_tag_id``
     - 8
     - out
     - ``clk``
     - 3.8 ns
   * - ``dp_tag_line``
     - 6
     - out
     - ``clk``
     - 3.8 ns
   * - ``dfi_*_p0``, ``dfi_*_p1``
     - as at the top
     - out
     - ``clk``
     - 45% + 0.25 ns

In RTL the scan outputs are tied low, and the chains are inserted by the flow.

Address map
-----------

An AXI byte address has 33 bits and is mapped per 64-byte line.

.. list-table::
   :header-rows: 1

   * - address bits
     - field
   * - [5:0]
     - byte in the line, ignored
   * - [7:6]
     - channel
   * - [14:8]
     - column line (DFI column address {column, 3'b000})
   * - [17:15]
     - bank
   * - [18]
     - rank
   * - [32:19]
     - row

Consecutive lines go to consecutive channels, which spreads a long burst over all four.

AXI address channels
--------------------

A transfer on AR or AW happens at a rising edge of ``sys_clk`` with valid and ready both high. With
the fabric's 128-bit data bus, ``size`` is at most 4, and no burst crosses a 4 KB boundary.
The front end accepts one burst at a time into an entry register, from which the splitter takes it
at the next edge. ``axi_arready`` and ``axi_awready`` are driven by flops that are decided one cycle
ahead, and they are high only while the front end is out of reset and both the entry register and
the splitter are idle. AR and AW take turns, and only the channel holding the turn has its ready
high. The turn passes after each accepted burst, and also, one cycle later, when its holder is not
valid (or is AW without a credit) and the other channel is valid (AW only with a credit). AR holds
the turn after reset.

With no FIFO full, a burst of n lines takes n + 2 ``sys_clk`` cycles while AR and AW alternate,
because the entry register and one cycle without a line follow each burst. When only one channel
has bursts to send, the turn passes to the other channel after each burst and comes back a cycle
later, so each burst takes n + 3 cycles.

Write credits
~~~~~~~~~~~~~

``axi_wburst_done`` is a one-cycle pulse from the data-path block each time it has buffered a
complete write burst (its WLAST). Each cycle in which ``axi_wburst_done`` is high is one credit.
The front end registers each pulse and counts it a cycle later, up
to 255 credits, and ``axi_awready`` is high only while at least one credit is held that no accepted
AW has taken. Each accepted AW takes one credit when it leaves the entry register for the splitter.
Because of this, a WRITE never reaches DFI before its data has been buffered. A pulse while 255
credits are held is lost, so the data-path block must not run more than 255 bursts ahead. An AW that
waits for a credit does not hold back AR.

Burst splitting
~~~~~~~~~~~~~~~

A burst is split into one line request per 64-byte line that it covers, at most 64, at one line per
``sys_clk`` cycle. The lines are numbered 0 to n-1 in issue order (the ``line`` field), and the last
one is flagged ``last``.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - burst
     - lines covered, in issue order
   * - INCR (1)
     - the lines holding a byte from addr to A + ((len + 1) << size) - 1, in ascending order, where A
       is addr with its low ``size`` bits cleared
   * - WRAP (2)
     - the lines of the aligned window of (len + 1) << size bytes that holds addr, starting at the
       line holding addr and wrapping at the top of the window. A window of 64 bytes or less is
       the one line holding addr.
   * - FIXED (0)
     - the line holding addr only

For example, an INCR burst at 0x030 with len 3 and size 4 covers bytes 0x030 to 0x06F and gives two
requests, line 0 to channel 0 and line 1 (last) to channel 1. One at 0x038 with len 0 and size 4
covers bytes 0x038 to 0x03F and gives one request. The outcome of ``size`` above 4, of the reserved
burst type 3 and of a burst whose bytes cross 4 KB is not specified.

A line whose channel FIFO is full waits, and the splitter stalls with it. Nothing is dropped. Because
one burst is split at a time, the lines for other channels wait as well. Each channel has a two-entry
line slice in front of its FIFO, so two lines can wait there before the splitter stalls.

Request word
~~~~~~~~~~~~

Each line request is a 48-bit word, with data in word[40:0] and the Hsiao check bits in
word[47:41] (Specification, section SEC-DED code). The data is ``request_t`` of the package.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - content
   * - [47:41]
     - check
     - SEC-DED check bits
   * - [40]
     - ``write``
     - 1 for AW, 0 for AR
   * - [39]
     - ``rank``
     - address[18]
   * - [38:36]
     - ``bank``
     - address[17:15]
   * - [35:22]
     - ``row``
     - address[32:19]
   * - [21:15]
     - ``column``
     - address[14:8]
   * - [14:7]
     - ``id``
     - the burst's AXI id
   * - [6:1]
     - ``line``
     - the line's number in the burst
   * - [0]
     - ``last``
     - 1 on the burst's last line

The request FIFO holds word[31:0] in its 256x32 SRAM and word[47:32] in its 256x16 SRAM.

Tag link
--------

Each channel sends one tag per column command, in DFI command order, carrying that request's
``write``, ``id``, ``line`` and ``last``. A tag is transferred at a rising edge of the controller clock
with ``dp_tag_valid`` and ``dp_tag_ready`` both high. While valid is high and ready low, valid stays
high and the fields hold. At the top's ports a tag is presented from the second cycle after its
command is on DFI, or later when older tags are still waiting. At the partition's ports it is one
cycle earlier.

Tags wait in the partition's tag FIFO of ``TAG_FIFO_DEPTH`` (4) entries and then in the top's
two-entry tag slice for that channel. The slice's outputs and ``dpN_tag_ready`` meet flops, and its
ready towards the partition is a flop too. In the partition the tag outputs leave the tag FIFO's
output register, and ``dp_tag_ready`` ends in that register, the FIFO's pointer and count registers
and its registered tag room. A column command is not issued while the
tag FIFO, together with a tag still in the DFI output register, holds 2 tags, so at most 4 column
commands have tags not yet taken at the top's ports. Holding ``dp_tag_ready`` low delays tags and,
once 4 are waiting, further column commands, but never a command that has already been issued. The
data-path block therefore takes its data timing from the DFI commands and uses the tags to identify
them in order.

DFI
---

DFI runs at a 1:2 ratio. Each controller cycle carries one command in phase 0, and phase 1 is always
deselect with ``cke`` and ``odt`` equal to phase 0. An idle phase 0 is deselect as well.

.. list-table::
   :header-rows: 1
   :widths: 24 10 12 30 12 12

   * - command
     - ``cs_n``
     - ras, cas, we
     - ``address``
     - ``bank``
     - ``cke`` of the rank
   * - deselect
     - 11
     - 111
     - 0
     - 0
     - as held
   * - ACTIVATE
     - rank
     - 011
     - row
     - bank
     - 1
   * - READ
     - rank
     - 101
     - [9:0] = {column, 3'b000}, [13:10] = 0
     - bank
     - 1
   * - WRITE
     - rank
     - 100
     - [9:0] = {column, 3'b000}, [13:10] = 0
     - bank
     - 1
   * - PRECHARGE
     - rank
     - 010
     - 0
     - bank
     - 1
   * - PRECHARGE all
     - rank
     - 010
     - [10] = 1, others 0
     - 0
     - 1
   * - REFRESH
     - rank
     - 001
     - 0
     - 0
     - 1
   * - self-refresh entry
     - rank
     - 001
     - 0
     - 0
     - 0 in the same cycle
   * - self-refresh exit
     - 11
     - 111
     - 0
     - 0
     - rises
   * - MODE REGISTER SET
     - rank
     - 000
     - register value
     - MR select
     - 1

"rank" in the ``cs_n`` column means low for the target rank only (10 for rank 0, 01 for rank 1).
READ and WRITE never auto-precharge. ``dfi_odt[r]`` is high in the cycle of a WRITE to rank r and
the 3 following cycles. ``dfi_cke[r]`` is low during initialization's wait and in self-refresh, and
high otherwise.

Commands keep the spacing of the active timing set, with the rules and values in the
Specification, section DDR2 commands and timing sets. A checker must also hold these rules: a
READ or WRITE goes only to an open row, an ACTIVATE only to an idle bank, a REFRESH only with all
banks of the rank precharged and ``t_rp`` met, each rank gets one REFRESH per ``t_refi`` on
average with at most 8 postponed and within the service bound of the Specification, section
Refresh, and no READ goes to a rank within 100 cycles of an MR write with
DLL reset to that rank. The mode-register values, the initialization sequence after
a controller reset and the self-refresh sequences are in the same section of the Specification.
No command for a request is issued before ``sts_ready``.

Register ring
-------------

The ring carries frames of 4 bytes on ``ring_in_data``, with ``ring_in_valid`` high on 4 consecutive
``ring_clk`` cycles.

.. list-table::
   :header-rows: 1

   * - byte
     - content
   * - 0
     - node address
   * - 1
     - {write, register[6:0]}
   * - 2
     - data[7:0]
   * - 3
     - data[15:8]

Each byte is forwarded on ``ring_out_data`` one ``ring_clk`` cycle later, and ``ring_out_valid`` is
``ring_in_valid`` delayed by one cycle. When byte 0 equals ``RING_NODE_ADDRESS`` (8'h3a), a write
frame writes the register when its fourth byte arrives, and its bytes are forwarded unchanged. A read
frame to this node leaves with bytes 2 and 3 replaced by the register's value, both taken from one
sample. Frames to other addresses pass unchanged.

A cycle without ``ring_in_valid`` ends a frame. A frame shorter than 4 bytes does nothing, although a
short read frame may leave with byte 2 replaced. Frames may follow each other without a gap, and the
fifth byte of a run of valid bytes is byte 0 of the next frame. Reads of unmapped registers return 0,
and writes to read-only or unmapped registers are ignored.

Register map
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 20 8 56

   * - address
     - name
     - access
     - content
   * - 0x00 to 0x10
     - ``TIMING_SLOW``
     - rw
     - one field each, in the order below, reset to ``TIMING_SLOW_DEFAULT``
   * - 0x20 to 0x30
     - ``TIMING_FAST``
     - rw
     - the same order, reset to ``TIMING_FAST_DEFAULT``
   * - 0x40
     - ``RATE_CONTROL``
     - rw
     - bit 0 target rate (0 slow, 1 fast), reset 0
   * - 0x41
     - ``RATE_STATUS``
     - ro
     - bit 0 current rate, bit 1 change in progress, bit 2 all channels ready
   * - 0x50 + 4n
     - ``DISAGREE_n``
     - ro
     - channel n ``sts_disagree_count``
   * - 0x51 + 4n
     - ``CORRECTED_n``
     - ro
     - channel n ``sts_corrected_count``
   * - 0x52 + 4n
     - ``UNCORRECTABLE_n``
     - ro
     - channel n ``sts_uncorrectable_count``

.. list-table::
   :header-rows: 1

   * - offset
     - field
     - bits
   * - 0x00
     - ``cas_latency``
     - 3
   * - 0x01
     - ``write_recovery``
     - 3
   * - 0x02
     - ``t_rcd``
     - 4
   * - 0x03
     - ``t_rp``
     - 4
   * - 0x04
     - ``t_ras``
     - 5
   * - 0x05
     - ``t_rc``
     - 5
   * - 0x06
     - ``t_rrd``
     - 4
   * - 0x07
     - ``t_faw``
     - 5
   * - 0x08
     - ``t_wr``
     - 4
   * - 0x09
     - ``t_wtr``
     - 4
   * - 0x0a
     - ``t_rtw``
     - 4
   * - 0x0b
     - ``t_rtp``
     - 4
   * - 0x0c
     - ``t_rfc``
     - 7
   * - 0x0d
     - ``t_refi``
     - 12
   * - 0x0e
     - ``t_xsr``
     - 8
   * - 0x0f
     - ``t_mrd``
     - 3
   * - 0x10
     - ``t_rtr``
     - 3

Fields are right-aligned. Unused bits read 0 and are not written. A timing field must be at least
1, and the outcome of a zero field is not specified.

A write of ``RATE_CONTROL`` stores the target, which the ring node then compares with the current
rate (``RATE_STATUS`` bit 0). If they differ, a rate change starts. The change waits until all
channels are ready, and it uses the target's timing set as the registers hold it when the change
starts. A write made while a change is in progress is kept. Once that change is complete, the last
target written is compared with the rate in the same way, so a second change can follow, which takes
the timing set held when it starts. A later write to a timing register therefore takes effect at the
next change to that rate. A write of the current rate starts nothing, so new slow values are used only
after a change to fast and back. After ``ring_rst_n``, ``RATE_CONTROL`` starts no change until it is
written.

``RATE_STATUS`` bit 1 reads 1 from the cycle after a ``RATE_CONTROL`` write frame while a write is
kept or a change is in progress. A change is over when all channels have left self-refresh with the
new set and two fresh status samples have reached the ring domain. After ``ring_rst_n`` bit 1 also
reads 1 until the ring node has taken a status sample with no change in progress. Bit 0 shows the
rate select, which changes once all channels are in self-refresh, before the mux has switched. Bit 2
is the AND of the four channels' ``sts_ready``. Status reaches the ring domain through a handshake
that takes a new sample every 6 ``ring_clk`` cycles while the controller clock runs, so a sample is at
most 9 ``ring_clk`` cycles old when it is read.

The rate that a write is compared with is the last status sample. During ``mc_rst_n``, and after it
until a fresh sample has arrived, that is still the rate from before the reset. A write of fast there,
after a reset taken at the fast rate, starts nothing, and ``RATE_CONTROL`` reads 1 while the rate stays
slow. Once a fresh sample has arrived, ``RATE_STATUS`` reads slow with bit 1 at 0, and a second
write of fast starts the change (Specification, section Known limits).

The count registers are saturating 16-bit counts from the partitions. A read returns one value that
the count held while the frame passed, never a mix of two. They are cleared by ``mc_rst_n`` and not by
``ring_rst_n``. With no upset injected, all of them read 0.

Partition interface
-------------------

A request is transferred at a rising edge of ``clk`` with ``req_valid`` and ``req_ready`` both high.
``req_ready`` leaves a register. It is low during reset and in the three cycles after it. The word is
corrected ahead of a two-entry input buffer, and ``req_ready`` is also low while both entries are full
because the older one waits for room in its bank, which holds 32 entries. A word with an uncorrectable
error is dropped and counted, and gives no command and no tag. A queued word is decoded again when it is
read back from the queue SRAM. An error found there is corrected or dropped and counted in the same way,
and it delays the commands of that bank by one cycle (Specification, section Upset refill words).

``cfg_*`` carries a timing set, sampled in the cycle of the one-cycle ``cfg_load``. Each copy
registers the port, so the set becomes the active set of all three copies one edge after the one that
samples it. The sequencer loads a set only in self-refresh. A load at any other time takes effect in
the same way, and timers that are already running keep their count.

``ctl_self_refresh`` is a level, registered in each copy, so the channel acts on a change one cycle
later. When it is set, the channel stops issuing commands for requests, precharges all banks of both
ranks, enters self-refresh on both ranks and then sets ``sts_self_refresh``. When it is cleared, the
channel exits self-refresh, waits ``t_xsr``, writes MR with DLL reset and the active set's CAS latency
and write recovery, waits 100 cycles for the DLL to relock, clears ``sts_self_refresh`` and
resumes. Queued requests stay queued. If
``ctl_self_refresh`` is cleared before ``sts_self_refresh`` has been set, the entry completes first
and the exit follows.

``sts_ready`` is set when DRAM initialization after reset has finished, and stays set until the next
reset. ``sts_disagree_count`` counts cycles in which the three copies disagree in their registered
state or their DFI output registers once counting has started after reset (Specification, sections
Triple modular redundancy and Known limits). ``sts_corrected_count``
and ``sts_uncorrectable_count`` count words with a corrected and an uncorrectable error at each
decoder. The increments are registered, so a count changes at the end of the cycle after the one that
it counts. All three saturate at 0xFFFF and reset to 0.

Resets at the ports
-------------------

Each reset takes effect at once when asserted, and no port accepts a transfer while the logic behind
it is in reset.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - ports
     - during ``sys_rst_n``
     - during ``mc_rst_n``
     - during ``ring_rst_n``
   * - ``axi_arready``, ``axi_awready``
     - 0
     - as usual, lines written to a FIFO before its write side stops are lost, later lines wait
     - as usual
   * - ``dfiN_*``
     - as usual
     - deselect, ``cke`` 0, ``odt`` 0
     - as usual
   * - ``dpN_tag_valid``
     - as usual
     - 0 from the fourth rising edge of the controller clock after assertion
     - as usual
   * - ``ring_out_valid``
     - as usual
     - as usual
     - 0
   * - ``mc_clk_out``
     - running
     - running, switching to ``mc_slow``
     - running

After ``sys_rst_n`` is released, the AXI readys stay low through the first five rising edges of
``sys_clk``. They rise at the fifth, and the first transfer can happen at the sixth, or one edge later
when the release falls in the recovery window of the synchronizer's first stage. ``axi_awready`` then
waits for the first credit, because the credit count restarts at 0 and a pulse counts only from the
third rising edge after the release, or from the fourth when the release falls in that recovery
window. Lines of bursts accepted before the flush handshakes have closed wait at the FIFO inputs. After
``mc_rst_n`` the DRAM is initialized as in the Specification, section Initialization, and
``RATE_STATUS`` shows the slow rate. After ``ring_rst_n``, bytes presented at the first two rising edges
of ``ring_clk`` are not taken, so a frame that starts there reaches the next node short and does
nothing. The first byte taken is byte 0 of a frame. The partition's ``req_ready`` rises at the third
rising edge of ``clk`` after ``rst_n`` is
released, so the first transfer can happen at the fourth. Its tag fields (``dp_tag_write``,
``dp_tag_id``, ``dp_tag_line`` and ``dp_tag_last``) are 0 from the assertion of ``rst_n`` until
the first tag after the release.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - case
     - outcome
   * - two requests to one line, read or write
     - issued in acceptance order on their channel
   * - requests to different lines, also of one burst
     - order free
   * - AR and AW valid together
     - alternate, AR first after reset
   * - AW valid with no credit
     - AW waits, AR is accepted meanwhile
   * - a line for a full FIFO
     - the splitter stalls and the readys stay low, nothing is dropped
   * - a full bank queue in a partition
     - the word waits at the partition input, and the FIFO fills behind it
   * - tag FIFO full
     - column commands wait, and PRECHARGE, ACTIVATE and REFRESH continue however long
       ``dp_tag_ready`` stays low, so no rank has more than 8 refreshes postponed
   * - a due refresh against traffic
     - once selected, the refresh goes ahead of all traffic, and no ACTIVATE, READ or WRITE goes to
       its rank until it is issued. Traffic to the other rank continues.
   * - a bank head against a hit stream
     - a request whose bank holds no older request is served within 130 column commands of its
       acceptance, while no word ahead of it waits at the partition input (Specification, section
       Aging and the blocking rule)
   * - a rate change against traffic
     - AXI keeps accepting, no command for a request is issued from self-refresh entry until exit,
       and queued requests are kept and issued after it with the new set
   * - a ``RATE_CONTROL`` write during a change
     - kept. When the change is complete, the last target written starts a second change if it
       differs from the rate, with the timing set held when that change starts. After a
       ``ring_rst_n`` during a change, the outcome of a write made before bit 1 reads 0 again is free.
   * - a ``RATE_CONTROL`` write before all channels are ready
     - the change starts at the write, with the timing set held then, and enters self-refresh once
       all channels are ready
   * - a timing-register write during a change
     - taken at the next change to that rate
   * - ``sys_rst_n`` against an AXI transfer
     - no transfer at or after the edge where reset is seen. Requests in the front end or a FIFO
       are lost, and requests already in a partition complete.
   * - ``mc_rst_n`` against traffic
     - requests accepted before release are each either lost or issued once, in order, and those
       in a queue at assertion are lost. Lines written to a FIFO before its write side stops for the
       flush are lost, and with ``mc_rst_n`` alone, lines not yet written then are written after the
       flush and issued. Requests accepted after
       release are kept. Waiting tags and DRAM contents are lost, and the rate returns to slow. A rate
       change already acknowledged is abandoned, and a request not yet acknowledged is served after
       initialization.
   * - ``ring_rst_n`` against a frame
     - the frame in progress does nothing, and a rate change already captured completes
   * - any reset against a word crossing a FIFO
     - the flush handshake empties both sides, and no stale word is read

Write data buffered for lost requests is never asked for by a tag. The data-path block is therefore
expected to be reset together with the reset that lost them.
