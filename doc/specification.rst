bafoussam-sched specification
=============================

bafoussam_sched is the DDR2 command scheduler of the four-channel memory controller in a
radiation-hardened payload processor, built in IHP SG13G2. It accepts read and write addresses on
AXI4, splits each burst into 64-byte line requests, protects each request with a SEC-DED code and
passes it through a two-clock FIFO to the scheduler of its channel. Each channel queues its requests
per bank, and three scheduler copies, voted against each other, pick one legal DDR2 command per
controller cycle. Commands leave on DFI at a 1:2 ratio, and a completion tag for each column command
goes to the data-path block.

The design is hardened as two levels. The top level, ``bafoussam_sched``, holds the front end, the
clock mux, the register ring node and eight two-port SRAMs. The partition, ``sched_channel``, holds one
channel's queue and its three scheduler copies, and is placed four times as ``u_channel0`` to
``u_channel3`` from west to east. Everything seen at the ports and registers is specified in the
Interface document.

Data flow
---------

A request moves north to south through its channel's column of the floorplan, from the AXI pins
through its FIFO to its partition and out of the DFI pins below it.

.. list-table::
   :header-rows: 1
   :widths: 22 12 16 50

   * - unit
     - level
     - clock
     - function
   * - AXI front end
     - top
     - ``sys_clk``
     - accepts AR and AW, holds the write-data credits, splits bursts into lines, maps each line
       and adds the SEC-DED check bits
   * - line slice (four)
     - top
     - ``sys_clk``
     - two-entry valid/ready register slice beside each FIFO, which gives the line's wire across the
       arm a cycle of its own
   * - request FIFO (four)
     - top
     - ``sys_clk`` to controller
     - 256 entries in a 256x32 and a 256x16 two-port SRAM, Gray pointers with two-flop
       synchronizers, flush handshake
   * - clock mux
     - top
     - ``mc_fast``, ``mc_slow``
     - glitch-free mux for the controller clock, test muxes and the mux's reset synchronizers
   * - tag slice (four)
     - top
     - controller
     - two-entry valid/ready register slice about halfway between each partition and the notch,
       which drives the tag ports and takes ``dpN_tag_ready`` into flops
   * - rate sequencer
     - top
     - controller
     - runs the rate change and drives ``cfg_*`` and ``ctl_self_refresh``
   * - ring node
     - top
     - ``ring_clk``
     - register ring node and register file
   * - queue
     - partition
     - controller
     - SEC-DED correction into a two-entry input buffer, steering to the bank, 32 entries per bank in
       a 256x48 single-port SRAM, refill into the look-ahead flops
   * - scheduler copies
     - partition
     - controller
     - ``u_copy_a``, ``u_copy_b``, ``u_copy_c``, each with a voter and its bank and rank state
   * - outputs
     - partition
     - controller
     - DFI output registers, with the tag of each column command, in three copies and voted, then the
       tag FIFO

The front end takes an accepted burst into an entry register, so that the AXI inputs meet flops
after a few gates, and splits one burst at a time at one line per ``sys_clk`` cycle. Each line is
mapped to channel, rank, bank, row and column, coded into a 48-bit word (41 data bits and 7 check
bits) and passed through its channel's line slice into the FIFO. The FIFO is written on port A in
``sys_clk`` and read on port B in the controller clock. Its read data is registered at the SRAM pins
in the top and again at the partition input.

In the partition the word is corrected into the input buffer, coded again, steered to its bank and
enqueued in the queue SRAM at address bank x 32 + slot. A bank holds at most 32 entries, counting those
in the look-ahead flops. The oldest ``LOOKAHEAD`` entries of each bank are held in flops, and each
scheduler copy sees 8 x ``LOOKAHEAD`` candidates. The selected command is voted into each copy's
command register, applied to the copies' state and sent on DFI in the next cycle, and each column
command's tag passes through the tag FIFO and the top's tag slice to the data-path block.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock (SDC name)
     - port
     - period (ns)
     - setup uncertainty (ns)
     - hold uncertainty (ns)
     - source
   * - ``sys_clk``
     - ``sys_clk``
     - 10.000
     - 0.300
     - 0.050
     - fabric
   * - ``mc_fast``
     - ``mc_fast_clk``
     - 7.273
     - 0.219
     - 0.050
     - clock generator
   * - ``mc_slow``
     - ``mc_slow_clk``
     - 10.000
     - 0.300
     - 0.050
     - clock generator
   * - ``ring_clk``
     - ``ring_clk``
     - 50.000
     - 1.500
     - 0.050
     - register ring
   * - ``scan_clk``
     - ``scan_clk``
     - 40.000
     - 1.200
     - 0.050
     - tester

The setup uncertainty is 3% of each period. The controller clock is the output of the glitch-free
mux between ``mc_fast`` and ``mc_slow``, and it also leaves the top on ``mc_clk_out`` for the PHYs and
the data-path block. The DRAM runs at twice the controller clock, 275 MHz at the fast rate and 200 MHz
at the slow one. ``sys_clk``, ``ring_clk`` and the controller clock are mutually asynchronous, and
``mc_fast`` and ``mc_slow`` are asynchronous to each other.

The mux holds an enable flop and a count of falling edges for each source, with a two-flop
synchronizer in that source's domain. These flops switch on the falling edge and are held in three
copies, voted at each AND gate. A source is enabled only once it has been selected for three of its
own falling edges and the other one's enable has been seen low in a sample taken after the first of
them, so no output phase is shorter than half a period of ``mc_fast`` (3.636 ns). No enable is ever
cleared asynchronously. A controller reset sets the select to ``mc_slow``, the mux switches by its
normal sequence, and ``mc_clk_out`` keeps running through the reset. Because the reset deselects
``mc_fast`` and selects ``mc_slow`` at the same moment, ``mc_slow`` stays closed until a fast enable
that opened just before the reset is seen closed.

.. list-table::
   :header-rows: 1

   * - mode
     - controller clock
     - how the constraints set it
   * - ``fast``
     - ``mc_fast``
     - the slow enable is held at 0 by case analysis
   * - ``slow``
     - ``mc_slow``
     - the fast enable is held at 0 by case analysis
   * - ``shift``
     - ``scan_clk``
     - test muxes held by ``test_mode`` pass ``scan_clk`` at five roots

In mode ``shift`` the five roots are ``sys_clk``, ``ring_clk``, ``mc_fast`` and ``mc_slow`` ahead of
the glitch-free mux, so that the mux's flops shift, and the controller clock after it. No generated
clock is created on the mux. The partition's clock port ``clk`` carries ``mc_fast``, ``mc_slow`` or
``scan_clk`` by mode, under those names.

Each crossing is bounded by ``set_max_delay -ignore_clock_latency`` together with
``set_false_path -hold``, never by clock groups. The crossings are these:

- the four request FIFOs, from ``sys_clk`` to the controller clock, with their flush handshakes both
  ways,
- the timing-set and rate handshake from ``ring_clk`` to the controller clock,
- status from the controller clock to ``ring_clk``,
- the rate select from the controller clock into the mux synchronizers of both sources,
- the mux enables between the two sources.

Resets
------

Each domain has its own active-low reset. It is asserted asynchronously and released through a
two-flop synchronizer in its domain. The partitions take ``mc_rst_n`` raw on ``rst_n`` and synchronize
it once for each copy, in that copy's stripes. In test mode the reset synchronizers pass the raw
reset, and the tester controls the resets directly.

The FIFO logic takes each reset through a second two-flop stage after the reset synchronizer, so
the reset reaches it at a clock edge both when asserted and when released. A FIFO is emptied by a
four-phase flush handshake. On a reset of its side, the write side stops writing and raises a flush
request, which the read side takes through a two-flop synchronizer. While the request is up, the read
side holds its pointer equal to the synchronized write pointer, which discards all words in the FIFO,
and acknowledges. The write side writes again once the acknowledge has fallen. A reset of the read
side first asks the write side for the same handshake. Neither side clears logic of the other domain,
and the pointers themselves have no reset, because a pointer that jumps to 0 would cross as a mixed
value.

.. list-table::
   :header-rows: 1
   :widths: 14 14 36 36

   * - reset
     - minimum length
     - what it clears
     - why the length is enough
   * - ``sys_rst_n``
     - 8 ``sys_clk`` cycles (80 ns)
     - the front end, the write-data credits, the write sides of the four FIFOs. Requests in the
       front end or in a FIFO are lost, and those already in a partition complete.
     - The write sides raise their flush requests 3 cycles after assertion (30 ns). The read sides
       take them and acknowledge within 4 controller cycles (40 ns at the slow rate), and the FIFOs
       are emptied while the reset is still asserted, with 10 ns to spare. The handshake closes after
       release, and writing resumes when it has.
   * - ``mc_rst_n``
     - 16 ``mc_slow_clk`` cycles (160 ns)
     - the rate select (back to slow), the sequencer, the read sides of the four FIFOs, the
       partitions. Requests in a FIFO or a queue are lost, DRAM contents are lost, and the DRAM is
       initialized again.
     - The mux disables ``mc_fast`` at its next falling edge and enables ``mc_slow`` at the fourth
       falling edge of it (at most 40 ns). The read sides then take the reset through the second
       stage and ask the write sides to hold (3 cycles, 30 ns), which they do within 4 ``sys_clk``
       cycles (40 ns). All four write sides stop writing within about 110 ns, with 50 ns to spare,
       and the read sides discard the FIFO contents after release.
   * - ``ring_rst_n``
     - 4 ``ring_clk`` cycles (200 ns)
     - the ring node and the register file, back to their reset values. A rate change already
       captured by the controller completes.
     - The ring side drops its status request at assertion, and the controller side lowers the
       acknowledge within 3 controller cycles (30 ns). The ring side therefore leaves reset with
       the status handshake closed, and its first sample after reset is coherent. A rate handshake
       already acknowledged is left to finish.

The lengths are the package constants ``SYS_RESET_CYCLES``, ``MC_RESET_CYCLES`` and
``RING_RESET_CYCLES``. The figures in nanoseconds are estimates from the synchronizer depths and are
to be confirmed in simulation.

When resets overlap, each domain behaves as it would alone, and both flush handshakes of a FIFO run
until both sides are out of reset. After the last release the FIFOs and queues are empty, the rate
is slow with the default slow timing set active, the register file holds its reset values and the
DRAM is initialized again if ``mc_rst_n`` was among them. The order in which overlapping resets are
released does not change this end state.

Rate change
-----------

The rate changes only while all ranks of all channels are in self-refresh. A change runs in these
steps:

1. A ring write of ``RATE_CONTROL`` with a target that differs from the current rate starts a change.
   A write made during a change is kept, and once that change is complete the last target written
   is compared with the rate in the same way. The ring side captures the target's timing set when
   the change starts and passes target and set to the controller domain by a handshake.
2. Once all channels are ready, the sequencer sets ``ctl_self_refresh`` on all four channels.
3. Each channel stops issuing commands for requests, precharges all banks of both ranks, enters
   self-refresh on both ranks and sets ``sts_self_refresh``.
4. When all four channels report self-refresh, the sequencer changes the rate select (held in three
   copies), and the mux switches by its normal sequence.
5. When the mux reports the new clock, the sequencer drives the new set on ``cfg_*`` with one cycle
   of ``cfg_load``, which loads it into the active sets of all three copies.
6. The sequencer clears ``ctl_self_refresh``. Each channel exits self-refresh, waits ``t_xsr``,
   writes the mode register with DLL reset and the new CAS latency and write recovery, clears
   ``sts_self_refresh`` and resumes.
7. When all four channels have cleared ``sts_self_refresh``, the change is complete and
   ``RATE_STATUS`` shows it.

Requests keep being accepted on AXI during a change, and queued requests stay queued. After any
reset of the controller domain the rate is slow and ``TIMING_SLOW_DEFAULT`` is active, whatever the
register file holds.

Scheduler
---------

Each scheduler copy holds a full set of look-ahead fields, queue pointers, bank state (open row and
timers), rank state (``t_rrd``, ``t_faw`` window, ``t_wtr``, refresh and power state), bus state,
active timing set and a command register. Timers are down counters whose expiry flags are registered
one cycle ahead, so the select reads flags and not comparisons.

Per bank, the candidate is the oldest row hit among the bank's look-ahead entries. If there is none,
it is the head entry's PRECHARGE (another row is open) or ACTIVATE (the bank is idle). The head is the
oldest entry of the bank, which decides age within each bank. Across banks the classes are served in
this order:

.. list-table::
   :header-rows: 1
   :widths: 8 30 62

   * - order
     - class
     - members
   * - 1
     - maintenance
     - a due REFRESH and the PRECHARGE all ahead of it
   * - 2
     - aged
     - bank heads whose wait count has reached ``AGE_THRESHOLD``
   * - 3
     - hit
     - banks whose candidate is a row hit (READ or WRITE)
   * - 4
     - non-hit
     - banks whose candidate is a PRECHARGE or ACTIVATE

Initialization, self-refresh entry and exit, and their mode-register writes run as sequences during
which no command for a request is issued. Only legal commands take part. A candidate whose timing
rule is not met, whose rank is held by the blocking rule below, or that is a column command while
the tag FIFO is full is masked out, and the cycle goes to the next class. Within the aged, hit and
non-hit classes a masked rotating-priority encoder (the arbiter of the paper on an area-efficient
3-D NoC switch, section "Arbitration logic") grants from the bank after the last one granted in that
class. The three classes have separate pointers, so a hit stream in one bank does not freeze the
rotation of the non-hit class.

Aging and the blocking rule
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each bank head has a wait count of the column commands issued on the channel while it is the head.
``AGE_THRESHOLD`` is 16 column commands, and the over-threshold flag is registered a cycle ahead.
A due refresh and an aged head are selected separately, at most one of each, and each stays selected
until it has been served. When both have a legal command the refresh is taken first, because
maintenance is the first class. Until a selected one has been served, any column command that would
restart a timer it waits for is blocked:

- while a selected head waits for its PRECHARGE, no column command goes to its bank,
- while a selected head waits for its column command, no other column command is issued,
- while a refresh of rank r is selected, no ACTIVATE, READ or WRITE goes to rank r.

A selected head of rank r thus waits for a selected refresh of rank r, and a refresh waits for no
column command.
This makes aging and refresh real bounds. The fairness bound below is derived for the fast default
set, which is the worst of the two defaults. It counts column commands on the channel from the
acceptance of a request whose bank holds no older request to its column command, while no word ahead
of it waits at the partition input.

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - part of the wait
     - column commands
   * - front end, FIFO and queue pipeline (12 controller cycles)
     - 6
   * - wait count up to ``AGE_THRESHOLD``
     - 16
   * - eight aged heads served in rotation, each leaving at most 19 cycles for other columns
       (``t_wr`` 7, ``t_rp`` 3, ``t_faw`` 6, ``t_rcd`` 3)
     - 80
   * - one refresh per rank, each leaving 28 cycles for columns to the other rank
       (``t_wr`` 7, ``t_rp`` 3, ``t_rfc`` 18)
     - 28
   * - bound
     - 130

The fairness run holds each watched request to this bound of 130 column commands.

Refresh
~~~~~~~

Each rank has an interval counter and an owed count. The owed count grows by one every ``t_refi``
cycles and falls by one with each REFRESH to the rank, and a refresh is due while it is nonzero. A
due refresh issues PRECHARGE all to the rank once all its open banks allow it, and REFRESH ``t_rp``
later. Because refresh comes first, needs no tag and is protected by the blocking rule, the owed
count stays far below the DDR2 limit of 8 postponed refreshes, at which it saturates. The counters
start when ``sts_ready`` is set. Self-refresh entry issues no separate REFRESH, and its REFRESH with
CKE low counts against the owed count. The counters restart with nothing owed when the channel
resumes after self-refresh and clears ``sts_self_refresh``.

The two ranks fall due together, and the second is selected when the first has been served. A
selected refresh waits only for its rank's banks to allow PRECHARGE all, at most the longest of
``t_ras``, ``t_wr`` and ``t_rtp`` after the rank's last command, then for ``t_rp``, and the
pipeline adds up to 4 cycles. A due refresh is therefore served within twice the sum of these, 22
cycles with the slow default set and 28 with the fast one, and from the second REFRESH to a rank
after the counters start, each follows the one before by at most ``t_refi`` and that bound.

Same-address order
~~~~~~~~~~~~~~~~~~

Two requests to one address (same rank, bank, row and column) are never reordered, and reads and
writes to one address issue in acceptance order. Such requests share a bank and a hit status, they
reach the look-ahead flops in arrival order, and the oldest hit of a bank wins. Order between
different addresses is free.

Command register
~~~~~~~~~~~~~~~~

Each copy registers the command that it selects, voted like the rest of its state. In the next cycle
the registered command is applied to the bank, rank and bus state and goes to the DFI output
registers, so every command reaches DFI two cycles after its select and the DFI order is the select
order. The select of cycle t therefore reads the state left by the commands of cycle t-2 and earlier,
together with the registered command of cycle t-1, and blocks what that command forbids in cycle t:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - registered command
     - blocked in the next cycle
   * - READ or WRITE
     - every READ and WRITE, and every command from its bank's queue
   * - ACTIVATE
     - every ACTIVATE to its rank, and every command from its bank's queue
   * - PRECHARGE
     - every command from its bank's queue
   * - any command to rank r
     - PRECHARGE all, REFRESH and self-refresh entry to rank r
   * - PRECHARGE all, REFRESH, self-refresh entry or mode-register write
     - every command for a request

A bank's queue holds requests of both ranks, so the queue block also holds the other rank's bank of
that number for one cycle. It keeps the select away from the issued entry and from hit flags that the
registered command is about to change. The other blocks cover every timing rule that follows a
command by two or more cycles. All fields of both default sets and the BL8 column spacing are at least
two cycles, except ``t_rrd`` of the slow set (one cycle) and ``t_mrd``, which the sequencer times. At
the slow rate an ACTIVATE therefore cannot follow an ACTIVATE to the same rank in the next cycle, and
that cycle is lost. The column block costs nothing, because BL8 spaces columns two cycles apart, and
the block after a maintenance command costs a cycle after each PRECHARGE all and REFRESH.

Every timer that a command starts is loaded with the distance less two, because the command reaches
the timer a cycle after its select. A distance of two or less loads 0. The sequencer's own wait counter starts in the cycle of the
select, and a rank's CKE rises in the cycle in which the sequencer decides it. The DFI ``cke`` is
taken from the rank's next state, so a self-refresh entry shows CKE low together with its REFRESH.

The select starts from registers. Each copy sends the rank conditions of the next cycle (READ,
WRITE, ACTIVATE and PRECHARGE allowed, per rank) to its banks, and each bank registers, one cycle
ahead, whether it holds a row hit, the oldest hit's rank and kind and whether its timing is met, the
head's rank, the open state of its bank and whether its command's timing is met, and whether the
head is a hit. It also registers which look-ahead slots hold the head and the oldest hit, so the
entry fields that the command register reads back are selected by flops, and the head's row itself,
the only head field that a command takes. The next values come from
the entries that stay in the look-ahead flops, or from the incoming entry when none stays, because an
incoming entry is younger than all others. The tag room is
not registered with the candidates, because its value a cycle ahead would depend on the tag that the
data path takes at the port in that cycle. The shared logic registers it instead, from the tags that
the tag FIFO and the DFI output register hold after the edge, and each copy applies it to its column
candidates at the select. A column is selected only while these two hold at most one tag. A tag taken
in the present cycle is not counted off, which can hold a column for one cycle when the FIFO is nearly
full.

The selected refresh is served when the command register holds its REFRESH. An aged head is served
when the command register holds its column, which the register marks as selected in the aged class,
because a column selected in the cycle in which the target was set belongs to another entry.

Queue and refill pipeline
-------------------------

The queue SRAM port makes one access per cycle. Refill reads go first, and enqueue writes take the
other cycles. Each bank keeps a count of its entries from enqueue until they leave the flops,
including reads and writes in flight. The SRAM tail advances only when the write is done. A request
bypasses the SRAM into a free look-ahead slot only when its bank has nothing in the SRAM and no read or
write in flight, so entries reach the flops in arrival order. These rules are checked in the pipeline
model (see Verification). A bypass also waits while a refill lands in the flops of any bank, so each
copy picks the source of the incoming entry once for all its banks. The SRAM holds at most 30 entries
of a bank, so the count of entries in the SRAM is the difference of the tail and head pointers.

Each bank registers its queue flags a cycle ahead, from its next pointers, its next look-ahead valid
bits and the reads in flight of the next cycle, so that the port decision and the take start from
flops and not from pointer arithmetic or counts. The flags equal in every cycle the values that the
pointers and counts of that cycle give.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - bank flag
     - set for the next cycle when
   * - ``empty``
     - the bank's part of the SRAM holds no entry
   * - ``write_room``
     - the SRAM holds fewer than 32 - ``LOOKAHEAD`` entries of the bank
   * - ``read_need``
     - the SRAM is not empty, and the look-ahead entries and reads in flight are fewer than
       ``LOOKAHEAD``
   * - ``read_need_column``
     - the same against ``LOOKAHEAD`` + 1. It asks for the read in a cycle in which the command
       register holds a column of the bank, because that column frees its slot.
   * - ``bypass_room``
     - the SRAM is empty, no read is in flight and a look-ahead slot is free

A word held in the correction register counts as a read in flight. Each copy registers with the
correction register the bank of its word and whether that word blocks its bank and is loaded, and
it registers the source of the next incoming entry and whether a bypass must wait for a refill word
or a corrected entry. A request's source names the input buffer entry that will be at the head,
which the copy takes from its own take. The copy forms the take and the SRAM enable, write and
address for both buffer entries, from the bank flags and each entry's bank field, and a second copy
of the buffer's read pointer picks one of the two at the end. The buffer's output multiplexer, which
still feeds the encoder ahead of the SRAM, is thus off the take, the SRAM pins and the look-ahead
loads, and the decoder's outcome reaches only a few flags of each copy.

A refill takes four edges:

.. list-table::
   :header-rows: 1

   * - cycle
     - step
   * - t
     - a column command is selected
   * - t+1
     - the command in the command register frees its look-ahead slot at the end of the cycle. The
       refill read already counts the slot as free, and its address leaves the voted pointers.
   * - t+2
     - the SRAM reads, and its output is registered at the end of the cycle
   * - t+3
     - the word is loaded into the look-ahead flops as read at the end of the cycle, and its syndrome
       is formed
   * - t+4
     - the new entry is a candidate

A row-hit stream in one bank issues at t, t+2, t+4 and so on. With ``LOOKAHEAD`` of 1 the next entry
is ready only at t+4, and the stream gets one column every three to four cycles (25 to 33 per 100
cycles) and cannot reach 50. ``LOOKAHEAD`` 1 is ruled out. With 2 the stream holds 50 per 100 with no
slack, and it loses a cycle whenever another bank's refill takes the port at t+1.

Upset refill words
~~~~~~~~~~~~~~~~~~

A word whose syndrome is not zero at t+3 has been loaded as read, and its fields and the bank's
registered flags can be wrong. The copies therefore register the corrected entry and the outcome at
the end of t+3, and the bank is blocked for one cycle:

.. list-table::
   :header-rows: 1

   * - cycle
     - step
   * - t+3
     - the word is loaded as read, and each copy registers the corrected entry and whether it is
       uncorrectable in its correction register
   * - t+4
     - the bank offers no candidate. At the end of the cycle the corrected entry replaces the word
       as read, with the same age, or an uncorrectable word is removed.
   * - t+5
     - the corrected entry is a candidate

The blocked cycle is spent on every word with a nonzero syndrome, so also on a word whose only error
is in a check bit. A command selected at t+3 or earlier never refers to the word as read, because the
flags that it was selected from were registered before the word arrived.

While a corrected entry is loaded, no other entry is loaded in any bank. A refill word that arrives
in that cycle is decoded, held in the correction register for one cycle and loaded in the next one,
and its bank is not blocked, because its flags never saw the word. An uncorrectable held word is
dropped. The held word counts as a read in flight of its bank, so no further refill is asked for its
look-ahead slot, and a bypass waits for it as it waits for a landing refill. Refill words in
consecutive cycles are each delayed by one cycle in this way until a cycle without one. Each word is
decoded and counted once, in the cycle after it is registered at the SRAM output. These rules are
checked in the pipeline model with upsets (see Verification).

``LOOKAHEAD`` is 2, the least value that the port schedule allows. The workload run, with one-bank
hit streams and a second bank trickling requests in, measures exactly 50 column commands per 100
cycles at this value, so there is no slack. A third entry would add a full set of entry fields, age
bits and hit flags to every bank of all three copies. The partition's unit tests run at both values.

.. list-table::
   :header-rows: 1

   * - ``LOOKAHEAD``
     - hit columns per 100 cycles
     - partition cells without buffers and ties
   * - 2
     - 50 (Top level, first mutation run, commit 9af461e)
     - 73,615 (Budgets, section Select-and-vote loop)
   * - 3
     - to be measured
     - to be measured

Triple modular redundancy
-------------------------

Three copies of the scheduler run in lockstep. Each copy has a voter, and its state registers
load the majority of the three copies' next states, so an upset copy is corrected at the next edge.
A copy's state holds its control state with the correction register, its command register, its active
timing set, the rank state and, for each bank, the look-ahead entries, the open rows and the bank state
with its queue pointers and flags. The look-ahead state
includes ``held``, a registered copy of the look-ahead valid bits that steers the entry loads. Each
copy also registers ``cfg_load``, ``cfg_*`` and ``ctl_self_refresh`` as they enter, so no port reaches
the voted state in the cycle in which it changes. The partition's shared logic takes the majority of
the three. The DFI outputs and the tag of each column command are registered in three copies and
voted. The DFI ports take the vote directly, and the tags pass from it through the tag FIFO. All TMR
state in the partition has a reset. In the top, the FIFO pointers, flags and handshake state and the
mux enables have none. The flush handshake brings the pointers into step, and the mux's reset term
sets the enables at a clock edge. Synthesis must keep the three copies apart, because it merges equal
registers.

Three register groups in the partition are clock gated: the open rows of each bank and the active
timing set, in each copy, and the single refill register. The look-ahead entries are not gated. A
copy's gate opens on its functional enable (the voted ACTIVATE enable for the rows, its registered
``cfg_load`` for the timing set), while its own reset is asserted, and whenever the group differs from
the current value of one other copy (A compares with B, B with C and C with A). The compare is on
register outputs, so it settles one comparator delay after the edge and stays off the select-and-vote
loop. A single upset is still corrected, because the upset copy differs from both others and its own
compare sees it. The copy then reloads the voted next state, whose hold term gives the value of the
two good copies. A good copy whose partner is upset also opens and reloads the same value. The reset
term gives the gate a defined enable in a simulation that starts with reset asserted. The refill
register opens on the voted read-valid flag or during reset and, being coded, needs no compare.

Each partition counts the cycles in which the copies disagree and the corrected and uncorrectable
SEC-DED words. The disagreement compare covers the registered copy state and the three DFI output
registers. The counts are readable over the ring, and the testbench requires them to be zero when
no upset is injected, so that a fault in one copy is not hidden by the voting. Disagreements are
counted from the second cycle after the last copy has left reset, because a copy released after the
others holds its reset state for one more edge. Counting starts no later than the fifth cycle after
the second copy has left reset, so that a copy stuck in reset is still counted. A reset of one copy
alone, as from an upset synchronizer, does not stop it.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - level
     - held in three copies and voted
   * - partition
     - the scheduler copies with their voters and correction gates, a reset synchronizer per copy,
       the DFI and tag output registers
   * - top
     - the FIFO Gray pointers, their synchronizers, the empty and full flags, the read decision with
       the binary read pointer and its successor, the SRAM address and read enable registers, the
       write stage and read pipeline valid flags, the valid flags of the line and tag slices, the
       flush requests and acknowledges with their synchronizers, the mux enables with their counts
       and synchronizers, the sequencer's state with ``ctl_self_refresh``, ``cfg_load`` and the rate
       select, and a reset synchronizer per copy for each of these groups

Words in the FIFO SRAMs, the queue SRAM and the registers that carry coded words (the line slices,
the FIFO write stage, the SRAM read registers and skid buffer, and the refill register) are protected
by the SEC-DED code instead. The following parts are neither triplicated nor coded and are exposed
to single upsets:

- the front end ahead of the SEC-DED encoder (the entry register, the registered readys, burst
  splitter, address map, write credit counter, AR and AW turn), where an upset can corrupt or lose a
  request or miscount a credit,
- the ring node and the register file, where an upset changes a timing field or the rate target until
  it is rewritten,
- the sequencer's captured target and timing set, which drive ``cfg_*``, where an upset can load a
  wrong set into all three copies at the next ``cfg_load``,
- the partition's input buffer (two entries of corrected data with their error flags, the pointers
  with the read pointer's second copy, the count and the registered ready), where an upset can lose,
  repeat or corrupt a request. The data is coded again behind the buffer, so a flipped data bit
  enters the queue with valid check bits and is not counted.
- the tag FIFO (four tags, the output register, the pointers, the count and the registered tag room),
  which is held once, where an upset can lose, repeat or corrupt a tag or let a fifth tag wait at the
  top's ports, and the two tag entries of each tag slice, where an upset corrupts a tag,
- the disagreement flag with its start delay, the registered error increments, the status counts and
  the status crossing, which are diagnostic only.

SEC-DED code
------------

The code is a Hsiao (48,41) code with word[40:0] as data and word[47:41] as check bits. The column of
data bit j in the parity-check matrix is the j-th 7-bit value in this order: the 35 values of weight 3
in ascending order, then the 6 smallest values of weight 5 in ascending order (31, 47, 55, 59, 61,
62). Check bit i is the XOR of the data bits whose column has bit i set. The matrix is
``SECDED_MATRIX`` in the package.

.. list-table::
   :header-rows: 1

   * - syndrome
     - outcome
   * - zero
     - no error
   * - equal to a data column
     - that data bit is corrected, counted as corrected
   * - of weight 1
     - a check bit is in error, the data is used as is, counted as corrected
   * - any other nonzero value
     - uncorrectable, counted, and the word is dropped with no command and no tag

Single errors are corrected and double errors detected. Words are decoded at the partition input and
again on each refill from the queue SRAM. The queue stores the corrected word with fresh check bits,
so an error in the FIFO is counted once. The outcome is looked up from the seven syndrome bits, and
not formed from the 41 data bit matches. A refill word reaches the look-ahead flops as read, and
its correction only one cycle later and only when the syndrome is not zero (section Queue and refill
pipeline), so the decoder is not on the path into the banks. The correction bits are cleared outside
a refill. These words can serve as test vectors:

.. list-table::
   :header-rows: 1

   * - data word[40:0]
     - check word[47:41]
     - word
   * - ``41'h000_0000_0001``
     - ``7'h07``
     - ``48'h0E00_0000_0001``
   * - ``41'h100_0000_0000``
     - ``7'h3E``
     - ``48'h7D00_0000_0000``
   * - ``41'h1FF_FFFF_FFFF``
     - ``7'h40``
     - ``48'h81FF_FFFF_FFFF``

DDR2 commands and timing sets
-----------------------------

The address map (Interface, section Address map) fits DDR2 parts of 1 Gb in x8 organization, with 8
banks, 14 row bits and 10 column bits (a 1 KB page), and eight parts per rank for the 64-bit data bus.
The fast rate runs such a part at a DRAM clock of 275 MHz (3.636 ns), and the slow rate a DDR2-400
part at 200 MHz (5.000 ns). All fields are counted in controller cycles, each of two DRAM clocks.

A field is derived from the part's figure in DRAM clocks, rounded up, and then halved and rounded up.
Write latency is CAS latency less one, and a BL8 burst occupies 4 DRAM clocks. ``t_refi`` is rounded
down, because it is a maximum average interval.

.. list-table::
   :header-rows: 1
   :widths: 16 30 26 14 14

   * - field
     - rule
     - DRAM figure
     - slow
     - fast
   * - ``cas_latency``
     - CL, written to MR
     - tAA 15 ns
     - 3
     - 5
   * - ``write_recovery``
     - WR, written to MR
     - tWR 15 ns
     - 3
     - 5
   * - ``t_rcd``
     - ACTIVATE to READ or WRITE
     - tRCD 15 ns
     - 2
     - 3
   * - ``t_rp``
     - PRECHARGE to ACTIVATE
     - tRPA (tRP 15 ns + 1 clock), since it also spaces PRECHARGE all
     - 2
     - 3
   * - ``t_ras``
     - ACTIVATE to PRECHARGE
     - tRAS 45 ns
     - 5
     - 7
   * - ``t_rc``
     - ACTIVATE to ACTIVATE
     - tRC 60 ns
     - 6
     - 9
   * - ``t_rrd``
     - ACTIVATE to ACTIVATE, other bank of the rank
     - tRRD 7.5 ns
     - 1
     - 2
   * - ``t_faw``
     - window holding at most 4 ACTIVATE to a rank
     - tFAW 37.5 ns
     - 4
     - 6
   * - ``t_wr``
     - WRITE to PRECHARGE
     - WL + 4 + WR clocks (9 and 13)
     - 5
     - 7
   * - ``t_wtr``
     - WRITE to READ, same rank
     - WL + 4 + tWTR (10 ns slow, 7.5 ns fast) clocks (8 and 11)
     - 4
     - 6
   * - ``t_rtw``
     - READ to WRITE, any rank
     - 4 + 2 clocks
     - 3
     - 3
   * - ``t_rtp``
     - READ to PRECHARGE
     - 2 + max(tRTP 7.5 ns, 2 clocks) (4 and 5)
     - 2
     - 3
   * - ``t_rfc``
     - REFRESH to any command to the rank
     - tRFC 127.5 ns
     - 13
     - 18
   * - ``t_refi``
     - average interval between REFRESH to a rank
     - tREFI 7.8 us
     - 780
     - 1072
   * - ``t_xsr``
     - self-refresh exit to any command
     - tXSRD 200 clocks
     - 100
     - 100
   * - ``t_mrd``
     - MODE REGISTER SET to any command
     - tMRD 2 clocks
     - 1
     - 1
   * - ``t_rtr``
     - column commands to different ranks
     - 4 + 2 clocks for the strobe handover between ranks
     - 3
     - 3

Rules without a field are fixed: the same bank unless stated, column to column on one rank 2 cycles
(BL8), at most 8 refreshes postponed, and REFRESH only with all banks of the rank precharged and
``t_rp`` met. The DFI encoding of each command is in the Interface document, section DFI. Note that
tREFI of 7.8 us holds for a DRAM case temperature up to 85 C. Above it the ring must load half the
count (390 slow, 536 fast).

The reset values are ``TIMING_SLOW_DEFAULT`` and ``TIMING_FAST_DEFAULT`` in the package.

Mode registers
~~~~~~~~~~~~~~

The mode registers are written with BL8, sequential bursts, additive latency 0 and the active set's
CAS latency and write recovery. Bits not listed are 0.

.. list-table::
   :header-rows: 1

   * - register
     - ``dfi_bank``
     - ``dfi_address``
     - slow default
     - fast default
   * - MR with DLL reset
     - 0
     - [2:0] = 3, [6:4] = CL, [8] = 1, [11:9] = WR - 1
     - ``14'h0533``
     - ``14'h0953``
   * - MR
     - 0
     - as above with [8] = 0
     - ``14'h0433``
     - ``14'h0853``
   * - EMR1
     - 1
     - [2] = 1 (75 ohm termination, DLL enabled, full drive strength), [9:7] = 0 (OCD exit)
     - ``14'h0004``
     - ``14'h0004``
   * - EMR1 with OCD default
     - 1
     - as EMR1 with [9:7] = 7
     - ``14'h0384``
     - ``14'h0384``
   * - EMR2
     - 2
     - 0
     - ``14'h0000``
     - ``14'h0000``
   * - EMR3
     - 3
     - 0
     - ``14'h0000``
     - ``14'h0000``

Initialization
~~~~~~~~~~~~~~

After every reset of the controller domain, each channel initializes its DRAM as follows. Each command
is issued to rank 0 and then to rank 1 before the next one, and the spacing of the timing set applies
after each command.

1. CKE is held low for ``INIT_CKE_CYCLES`` (20,000) controller cycles, which is 200 us at the slow
   rate that a controller reset selects.
2. CKE rises, and after ``t_xsr`` cycles PRECHARGE all is issued.
3. EMR2, EMR3 and EMR1 (DLL enabled) are written.
4. MR is written with DLL reset.
5. PRECHARGE all is issued, followed by two REFRESH per rank.
6. MR is written without DLL reset.
7. 100 cycles after the last MR write, EMR1 is written with OCD default and then with OCD exit. The
   wait is fixed, so these writes come at least 200 DRAM clocks after the DLL reset whatever timing
   set is loaded.
8. After ``t_xsr`` cycles, ``sts_ready`` is set.

No command for a request is issued before ``sts_ready``. DRAM contents do not survive a controller
reset, because the DRAM is initialized again even when only ``mc_rst_n`` was asserted. This keeps the
DRAM and the scheduler's bank and rank state in step.

Self-refresh
~~~~~~~~~~~~

Self-refresh entry issues PRECHARGE all to a rank that has an open bank, and then REFRESH with CKE
low, rank 0 first when both are ready. While in self-refresh, phase 0 is deselect and CKE stays low.
Exit raises CKE on both ranks with deselect, waits ``t_xsr``, writes MR with DLL reset to rank 0 and
then rank 1, ``t_mrd`` apart, and resumes 100 cycles after the second write. This fixed wait keeps
every READ at least 200 DRAM clocks after its rank's DLL reset, whatever timing set is loaded. The
exit sequence uses the set that ``cfg_load`` has just loaded.

Floorplan
---------

The outline is an L around the data-path block, which holds the southeast notch. The die is the L's
bounding box, and the notch has no rows, cells, pins or wires. The partition's outline follows its
first synthesis.

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - region
     - size
     - contents
   * - partition
     - 1,422.5 x 1,527.12 um
     - queue SRAM in the north-east corner with its pins facing south, copies in stripes below it,
       DFI voters along the south edge
   * - south leg
     - 5,800 x 1,537.12 um
     - the four partitions in a row, 10 um from the south edge, with 30 um plain channels
   * - north arm
     - full width x 600 um
     - per channel a 256x32 (R0, pins south) and a 256x16 (MX, pins north) back to back, one row
       (3.78 um) apart, above its partition, a strip below for the read side and the partition interface, a strip above for the
       write side and the AXI front end
   * - notch
     - 700 x 1,537.12 um
     - the data-path block, not part of this design
   * - die
     - 6,500 x 2,137.12 um
     - the bounding box

The main sizes follow from the SRAMs and the cell counts.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - size
     - derivation
   * - partition area
     - The 75,908 cells of the RTL of 3f2007a (without buffers and ties) and the 256x48 SRAM
       (596.48 x 118.78 um) take about 1,142,000 um² at global placement, which at 53% needs about
       2,155,000 um² of core: 1,420.58 x 1,519.56 um inside the rows. The first synthesis (72,186
       cells, about 1,020,000 um²) set a height of 1,398.6 um, which this RTL filled to 57.8%. The
       outline is kept close to square, because each copy is spread over the whole partition by its
       stripes, so the select loop of a copy spans about half the outline's perimeter. An outline 800 um wide, as first planned, needed 3,198 um
       of height once placement in the stripes converged, and its loop wires alone exceeded the period.
   * - partition width and channels
     - The width of 1,422.5 um plus one 30 um channel is 35 pitches of the top's 41.5 um TopMetal1
       straps, so the straps of every partition lie alike. Four partitions, three channels and 10 um
       at each end make a leg of 5,800 um. The channels stay under the 40 um allowed for plain
       channels.
   * - gaps between FIFO stacks
     - A stack is 702.83 um wide (the 256x32) and 273.94 um tall (two SRAMs of 136.97 um). Centred
       over the partitions at their pitch of 1,452.5 um, the stacks leave gaps of 749.67 um.
   * - north arm
     - The stacks take 274 um of the 600 um. The lower strip, between the partitions and the
       stacks, is 190 um tall, because under each stack the read side, the timing-set bus to all four
       partitions, the status counters, the ring and the tags run side by side there, up to 550 nets,
       and Metal3 and Metal5 give about 3.7 tracks a micron. A lower strip of 99 um overflowed in
       global routing. The upper strip keeps about 136 um for the write side and the AXI front end.
   * - copy stripes
     - Stripes of 30.24 um with gaps of 29.76 um repeat A, B, C across the width, a pitch of 60 um,
       in eight triplets. Each bank's register group takes two adjacent triplets and one block of
       rows, split by name across the two, so four banks stand side by side under the SRAM and four
       above the DFI registers, with each copy's own state in a band between the two rows. A bank's
       own logic then stays beside its flops, and only its report and control buses cross to the
       select logic. The copy state is dealt to the triplets from west to east in the order in which
       a trial placement without the copy fences puts its registers, because dealt by name it put the
       timing set and the ranks' state, which feed every bank, at the west edge, and after the router's
       pass 3 the route had 36% more violations. An earlier arrangement that split each bank into a
       half under the SRAM and a half above the DFI registers joined flops about 600 um apart, and its
       global route did not clear its overflow. The DFI registers of each copy stand in a band 22.7 um
       tall along the south edge, split by name across all eight triplets. A single stripe 166 um tall in the middle
       triplet left the rows beside it free, and the lower banks' logic settled there, below its
       flops, which overflowed the vertical layers of the global route along the block's lower edge.
       The rows gained go to two free bands of about 110 um above and below the copy state. The
       copies' logic sits in the gaps beside their flops. Copies A and C of one triplet
       are 120 um apart centre to centre, under the 130 um allowed for voter wires. Each stripe is
       filled to 55%, below the placement density of 62%, because global placement cannot spread a
       fuller stripe.

Both ports of each FIFO SRAM have their pins on one edge, and each SRAM's port registers sit on its pin
side. The 256x32's write data and address are registered in the lower strip from ``sys_clk``, and the
256x16's read data and address in the upper strip in the controller clock. These registered buses
cross the stack through the 127 um gaps on Metal1 to Metal4, or over the SRAMs on TopMetal1, because
the SRAMs block Metal1 to Metal4 and Metal5 runs east to west. Each partition's tags run
east in the lower strip to its tag slice, whose flags share the copy regions below the stack two
channels further east (the last stack for channels 2 and 3), and from the slice's flops on to the
notch's north edge. The slice thus splits the tag wire of about 5 mm from ``u_channel0`` into two
halves with a cycle each. Each line slice's flags share the copy regions of its FIFO's write side in
the upper strip. The glitch-free mux, the test clock muxes, the reset synchronizers and the
ring node sit at the west end, close to their pins.

In the partition the flops of each copy are held in a separate set of vertical stripes, so that flops
of different copies stay at least 20 um apart against multi-bit upsets. The three copies of each
register group (a bank's state, for example) are bound to adjacent stripes of one or two triplets
and one band of rows, and bit n of every copy lies in the same triplet, which keeps the voter wires
under about 130 um. The fences are removed before global routing, once every copy flop is placed,
because antenna repair cannot legalize its diodes beside a fenced flop. Combinational cells, clock buffers and
shared flops may sit anywhere. In the top, each copy of the triplicated flops is placed in a
placement region of that copy, next to its logic in the strips. The regions are inclusive, so other
cells may sit in them. A region fills the strip's height, and exclusive regions pushed the copies'
shared logic out of the strip, which stretched the FIFO read side over more than 400 um. The regions
of different copies are 24 um apart, so flops of different copies are at least 24 um apart. The
floorplan check (``scripts/check_floorplan.tcl``) measures every pair of flops of different copies on
the placed database of either level and fails below 20 um. At the partition it also expects 53% utilization
within 3%.

.. list-table::
   :header-rows: 1

   * - level
     - pins by edge
   * - top
     - AXI on the north edge, DFI on the south edge of the leg below each partition, the data-path
       link on the notch's north edge, ring, clocks, resets and test on the west edge
   * - partition
     - DFI on the south edge, all other pins on the north edge

Every top port that switches has a buffer between it and logic. Each DFI output that leaves a
partition's south edge is buffered in the 10 um margin under the partition, where the keep-out
otherwise leaves no rows. The two lowest rows (3.78 um each, 7.56 um in all) run the whole length of
the leg and end 2.44 um under the partitions, which leaves their pins reachable. Each buffer
(``sg13g2_buf_4``) is fixed in them straight under its partition pin before global placement. The
phase 1 DFI outputs that the partition ties get no buffer, because they never switch. Ports that
join a partition pin on its north edge (``mc_rst_n``, ``scan_en``, ``test_mode`` and
``scan_in[0]`` to ``scan_in[3]``) are buffered at the port like every other port. The rows' rails meet the
top's TopMetal1 straps in the channels. Under the partitions, the short strap ends that reach those
rails are carried up onto the partitions' own supply straps at the south edge, as the top's straps
are at the north edge. The VSS strap ends drop a via stack onto the rail at the die's edge, so the DFI pins are kept 1 um
clear of them. The floorplan check lets these rows into the partitions' keep-out, at least 2 um
under the partitions, and allows only those buffers on them.

.. list-table::
   :header-rows: 1

   * - level
     - signal routing
     - power grid
   * - partition
     - Metal1 to Metal5
     - Metal5 and TopMetal1, with Metal5 straps across the SRAM's Metal4 supply pins
   * - top
     - Metal1 to TopMetal1
     - TopMetal1 straps fed from the chip's TopMetal2, which belongs to the chip

The partition's rails rise to its TopMetal1 straps through a via stack at every crossing, and each
stack blocks Metal2 to Metal5 across the strap's width. Its straps are therefore 2.2 um wide, a VDD
and a VSS strap in every 41.5 um, each in line with one of the top's 4 um straps, which end at the
partition's north edge and join it there. At 4 um the stacks covered 19% of the width, and global
routing counted 12% fewer Metal2 and Metal4 tracks than at 2.2 um.

Every partition supply strap is also one of the top's supply pins, at its own width and length, so
that the chip's TopMetal2 feeds each partition wherever it crosses it. Fed only from the north edge,
the partitions' 2.2 um straps carried their whole current down 1,527 um, and the top's static drop
was 1.21% at the partitions' middle.

Static IR drop is limited to 3% per rail in total. It is shared as 2% (24 mV at 1.2 V) inside the
partition and 1% (12 mV) from the top's supply pins to the partition's pins and the top's cells,
because the drops of the two levels add.

Clock tree
----------

The controller clock has one tree for both rates. The chip matches the neighbours to an insertion of
5.1 ns, which makes 5.1 ns a target and not a ceiling.

.. list-table::
   :header-rows: 1

   * - target, at the slow corner
     - value
   * - mean insertion from the mux output to the controller registers of both levels
     - 5.1 ns within 0.1 ns
   * - window holding every controller register and SRAM clock pin
     - 0.8 ns
   * - skew among the flops of the select-and-vote loop in the partition
     - 0.2 ns

The padding delay sits at the root after the test mux, where it is common to all internal paths.
The partition's latency, taken from its abstract, is counted into the top's tree.

Scan and clock gating
---------------------

All flops are scan flops. Each partition has four chains stitched by location. The top has eight
scan ports. Ports 0 to 3 carry the partitions' chains in series from ``u_channel0`` to
``u_channel3``, and each then returns to the west edge through three or four of the top's
controller-clock flops in the north arm, at most 1.5 mm apart, so that no scan output is driven
across the die in one cycle of mode fast. Ports 4 to 7 carry the top's chains per clock domain, with a lockup latch
wherever a chain changes domain. No chain ends on the first stage of a synchronizer. The mux's
falling-edge flops head their chain. Shifting can leave both enables set and the synchronizers in any
state, so in test mode the mux is held in reset and its counts of falling edges are cleared whenever
``scan_en`` is low. Its own synchronizers release it after ``test_mode`` falls, and it then starts on
the selected source. During shift the tester drives the reset on ``mc_rst_n``, so every flop of the
mux can shift. To leave test mode, ``scan_en`` must be low for at least one
``scan_clk`` period (40 ns) before ``test_mode`` falls. Shift runs at 25 MHz on ``scan_clk``.

Clock gates are ``sg13g2_slgcp_1`` behind the ``clock_gate`` wrapper, with the test enable on
``scan_en``.

Budgets
-------

Latency
~~~~~~~

An accepted address must reach ACTIVATE at an idle channel within 3 ``sys_clk`` plus 12 controller
cycles. An idle channel has empty queues, all banks precharged, and no refresh due or in progress.

.. list-table::
   :header-rows: 1
   :widths: 70 15 15

   * - step
     - ``sys_clk``
     - controller
   * - accept into the entry register
     - 1
     -
   * - burst registers
     - 1
     -
   * - map and code into the line slice
     - 1
     -
   * - FIFO write stage
     - 1
     -
   * - FIFO write with the Gray pointer update
     - 1
     -
   * - pointer synchronizer
     -
     - 2
   * - empty flag and read address
     -
     - 1
   * - SRAM read (5.3 ns at the slow corner) into the register at its pins
     -
     - 1
   * - correction into the partition input buffer
     -
     - 1
   * - bypass into the look-ahead flops
     -
     - 1
   * - select and vote into the command register
     -
     - 1
   * - command register into the DFI output registers
     -
     - 1
   * - DFI output register
     -
     - 1
   * - synchronizer phase
     -
     - 1
   * - total
     - 5
     - 10

The entry register and the line slice cost the front end two ``sys_clk`` cycles beyond the
budget's three, which is 2.75 cycles of ``mc_fast`` and 2 of ``mc_slow``. With the command register
the planned sum is therefore 12.75 controller cycles at the fast rate, over the 12 allowed, although
the synchronizer phase and the empty-flag cycle are not both spent in full on one request. The
workload run measures ``idle_activate_mc_cycles`` of 11. Each SRAM read output goes straight
into a flip-flop, because the read access alone takes 5.3 ns of the 7.273 ns period at the slow corner.

Select-and-vote loop
~~~~~~~~~~~~~~~~~~~~

The loop runs from the registered candidate flags of the banks and the copies' command registers
through the aged, hit and non-hit classes, the 8-way masked rotating-priority encoders and the voter
back to the command registers, in one cycle of ``mc_fast`` at the slow corner. The bank, rank and bus
next states take the registered command and are off the loop, and so are the flags that they
register for the next select. Each copy's flops are spread over the partition in the copy stripes, so
about 2 ns of the budget below is kept for wire.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - item
     - ns
   * - period of ``mc_fast``
     - 7.273
   * - scan flop clock to output, 0.37 ns with 5% late derate
     - -0.389
   * - scan flop setup
     - -0.340
   * - setup uncertainty
     - -0.219
   * - skew among the loop's flops
     - -0.200
   * - 5% derates on the clock branches that launch and capture do not share (about 2.5 ns of tree,
       estimate)
     - -0.250
   * - left for logic and wires at 5% late derate
     - 5.876
   * - left for logic and wires before derate
     - about 5.6

The quick estimates below come from the partition alone, synthesized as the flow does it (ABC area
script, slow library), placed by OpenROAD on an 800 x 2,500 um core with the SRAM at the north edge
and without copy stripes, swapped to scan flops, repaired, and timed in mode ``fast`` at the slow
corner with an ideal clock. The logic-only figure is the repaired netlist without wire parasitics.

.. list-table:: quick estimates, worst setup slack in ns, mode fast, slow corner
   :header-rows: 1

   * - RTL
     - loop, logic only
     - partition, logic only
     - partition placed, 400 repair passes
     - loop placed, 400 repair passes
     - cells without buffers and ties
   * - without the command register (commit 0e7e16b)
     - -0.30
     - -0.30
     - -3.90
     - -3.90
     - 72,186
   * - with the command register
     - +2.33
     - +1.00
     - -2.30
     - -2.09
     - 73,615

Below 2 ns of logic-only slack there remain only paths outside the loop: the refill word's correction
into the look-ahead flops and the banks' registered flags (+1.00 ns), the SRAM read into the refill
register, which is the macro's access time (+1.20 ns), the queue port decision through the input
buffer's take and the SRAM enable (+1.22 ns), and the port paths of ``dp_tag_*`` and
``ctl_self_refresh`` (+1.35 to +1.87 ns). Placed, the refill path is the worst. The placed figures
rest on a placement without the copy stripes.

Ports
~~~~~

Port budgets count from the mean clock arrival at the registers, in modes ``fast`` and ``slow``.
The top's budgets are the external delay at its ports.

.. list-table::
   :header-rows: 1

   * - top ports
     - input
     - output
     - clock
     - fast
     - slow
   * - ``axi_*``
     - 5.0 ns
     - 5.0 ns
     - ``sys_clk``
     - 5.0 ns
     - 5.0 ns
   * - ``dfi*``
     -
     - 45%
     - controller
     - 3.273 ns
     - 4.500 ns
   * - ``dp*``
     - 35%
     - 35%
     - controller
     - 2.546 ns
     - 3.500 ns
   * - ``ring_*``
     - 40%
     - 40%
     - ``ring_clk``
     - 20.0 ns
     - 20.0 ns
   * - ``sys_rst_n``
     - 10.0 ns maximum delay to its synchronizers
     -
     -
     -
     -
   * - ``mc_rst_n``
     - 7.273 ns maximum delay to its synchronizers, the mux's reset synchronizers and the
       partitions' ``rst_n``
     -
     -
     -
     -
   * - ``ring_rst_n``
     - 40 ns maximum delay
     -
     -
     -
     -
   * - all others
     - 30%
     - 30%
     - their own
     -
     -

Scan chain 7 holds only the glitch-free mux's own flops, which take the falling edge about 0.6 ns
into the tree at the slow corner, 5.1 ns ahead of the controller registers. Its ``scan_in`` counts
from the falling edge at the mux's ``mc_fast`` flops in both modes, because a 30% window from the
controller registers' mean arrival would hold one of those falling edges at the fast corner. Its
``scan_out`` counts from the controller clock's mean arrival in mode ``slow``, since it leaves
between two rising edges there at both corners, and from the falling edge at the mux's ``mc_slow``
flops in mode ``fast``.

The resets are asynchronous and get a maximum delay instead of a budget. To its three synchronizer
copies a reset gets one period of the fastest clock there, so that the copies see the release within one
cycle of each other. Every other path from a reset, ``ring_rst_n`` included, passes through a
synchronizer's clear or, in test mode, its bypass, and gets 40 ns, because the tester changes the resets
at most once a ``scan_clk`` cycle. The partition's budgets are the top's, plus an allowance for the
top-level path between the partition pin and the top's pin or register. The allowances are estimates,
to be replaced by the delays measured at the first top placement.

.. list-table::
   :header-rows: 1

   * - partition pins
     - top budget
     - top path allowance (estimate)
     - partition budget
     - fast
     - slow
   * - ``dfi_*`` outputs
     - 45%
     - 0.25 ns for the port buffer and 10 um to the south edge
     - 45% + 0.25 ns
     - 3.523 ns
     - 4.750 ns
   * - ``dp_tag_*`` outputs, ``dp_tag_ready``
     - register in the top (tag slice)
     - up to 2.9 ns of wire and next-state logic to the slice about halfway to the notch, its 0.5 ns
       setup and half of the 0.8 ns clock window
     - 3.8 ns
     - 3.800 ns
     - 3.800 ns
   * - ``req_*``, ``cfg_*``, ``ctl_*``, ``sts_*``, ``scan_*``, ``test_mode``
     - register in the top
     - 0.45 ns clock to output, 0.35 ns of wire and half of the 0.8 ns clock window
     - 30%
     - 2.182 ns
     - 3.000 ns
   * - ``rst_n``
     - 7.273 ns maximum delay
     - about 2 ns of wire from the west edge to ``u_channel3``
     - 5.0 ns maximum delay to the reset synchronizers, 40 ns to all other paths
     -
     -

In mode ``shift`` all ports of both levels have 30% of ``scan_clk``.

The partition keeps the paths behind its pins short. ``req_ready`` leaves a register, and the tag
outputs leave a register of the tag FIFO that is loaded with the slot under the next read pointer,
the same value that a read multiplexer would give in the next cycle. ``req_word`` ends in the input
buffer after the correction. The buffer's slot under the write pointer is free while ``req_ready`` is
high and loads the port on every such edge, so ``req_valid`` only moves the write pointer and the
count and does not enable the data flops. ``dp_tag_ready`` ends in the tag FIFO's count, read
pointer and output register and in the tag room register. The output register's next value is formed
for both outcomes of the pop, so the ready only selects between them. ``cfg_*`` and
``ctl_self_refresh`` end in each copy's input registers.

Size
----

.. list-table::
   :header-rows: 1

   * - level
     - cells planned
     - cells at synthesis, without buffers and ties
     - sign-off cell setting
     - SRAMs
   * - ``sched_channel``
     - 17,000
     - 73,615 (Budgets, section Select-and-vote loop)
     - 34,000
     - one RM_IHPSG13_1P_256x48_c2_bm_bist
   * - ``bafoussam_sched`` front end
     - 12,000
     - 12,842
     - 24,000
     - four RM_IHPSG13_2P_256x32_c2_bm_bist, four RM_IHPSG13_2P_256x16_c2_bm_bist
   * - whole design
     - 80,000
     - about 302,000
     -
     - 12

The partition is about four times its planned size. Every state bit of the scheduler is held in three
flops, each copy has its own voter for the bit, and the disagreement compare adds two XOR gates per
bit, so the triplicated state with its voting and compare dominates the count. Synthesis may not
exceed 1.5 times the sign-off setting (51,000 cells at the partition and 36,000 at the top), so the
partition's size check is open. No logic is added or removed to reach a size.

Known limits
------------

These weaknesses of the design are known.

- A ``RATE_CONTROL`` write made during ``mc_rst_n``, or after it before a fresh status sample has
  reached the ring domain, is compared with the rate from before the reset. After a reset taken at
  the fast rate, a write of fast there is dropped while ``RATE_CONTROL`` reads 1 and the rate stays
  slow (Interface, section Register map).
- The partition's disagreement count compares only the registered copy state and the DFI output
  registers. Every copy register loads the majority of the three next states, so a permanent fault in
  one copy's next-state logic reaches no register and is never counted. It stays hidden until a
  second fault in another copy turns the vote.
- In the top, the copies of the clock mux enables and their synchronizers and of the FIFO pointers,
  flags and handshake state are voted but not compared, and report no disagreement. A permanent
  fault in one copy is hidden in the same way.
- The parts that are neither triplicated nor coded are exposed to single upsets, as listed in section
  Triple modular redundancy. In the partition these are the input buffer, the tag FIFO and the status
  registers.

The saturation of the status counts at 0xFFFF cannot be reached in a run of the testbench's length,
so it is not checked there.

Verification
------------

The specification and a SystemVerilog reference model came before the RTL. Two small Murphi models
check the ordering rules, and each counterexample is written up as a directed test case. The pipeline
model follows the queue and refill pipeline cycle by cycle with the bypass and tail rules, the
command register and the correction of upset refill words above, at two banks, two slots, two
look-ahead entries and two rows, and with upsets at one row. The message model covers the request
port with its flush handshake and the rate-change handshake. Every run of the specified rules passes, and
every variant with a rule removed gives its counterexample (Protocol models, section Results).

Unit tests check the top's FIFO, clock mux, ring node, front end with its burst splitting, resets
and rate handshake, and the partition's code, scheduling, ordering, initialization, refresh (also
under a tag stall of 12 refresh intervals), self-refresh, DLL relock, upset correction and its count
with copies released from reset up to 20 cycles apart at ``LOOKAHEAD`` 2 and 3. The clock mux test
sweeps ``mc_rst_n`` and the release from test mode over the handover window. In every partition test a checker in each copy holds the banks' registered queue flags in
every cycle to the values that the pointers, look-ahead valid bits and reads in flight give. The
partition's ``sram_upset`` test flips one or two bits of queued words in the SRAM model and must see
a blocked bank, a held refill word and a dropped word, and ``sram_row_upset`` flips a row bit of
every queued word, so that words as read look like hits that they are not. The top's unit checks are
also run on broken designs and must fail there.

The top-level testbench has four runs (``workload``, ``rate_switch``, ``resets`` and ``traffic``). It
checks each DFI command against a DDR2 timing and state checker and a scoreboard of accepted
requests. The checker holds the initialization order with its OCD writes, the DLL relock before a
READ and the refresh interval of each rank. Directed cases send unaligned INCR bursts (``workload``),
stall the tag link of an aged head for 10 refresh intervals (``traffic``) and assert ``mc_rst_n``
just after the handover to ``mc_fast`` (``rate_switch``). It reads every channel's disagreement, corrected and uncorrectable counts over the ring at
the end of each run and before the controller resets that would clear them, and requires them to be
zero, or in the ``traffic`` run exactly the number of upsets that it injected. That run carries its
own models of the three SRAM macros, which wrap the kit's functional core and flip chosen bits of
chosen words as they are stored. Single upsets in every check bit and every data bit of
request words (in the FIFO SRAMs) and of queued words (in the queue SRAM) must be corrected, counted
once and issued unchanged, and a double upset must be counted as uncorrectable and dropped with no
command and no tag. The ``resets`` run also applies ``mc_rst_n`` in test mode with ``scan_clk`` held, which clears
each register through its reset pin alone, and then gives ``scan_clk`` edges. A copy register without
a reset disagrees with its copies only until the first edge, which the disagreement count does not
count, so this case shows no such register. The testbench prints two figures, which sign-off holds to
their bounds.

.. list-table::
   :header-rows: 1
   :widths: 28 58 14

   * - figure
     - definition
     - bound
   * - ``hit_columns_per_100_cycles``
     - Column commands per 100 controller cycles on read-only and write-only row-hit streams to one
       rank, least
       over the channels. A channel's stream is cut into segments at each refresh, mode-register and
       self-refresh command. A segment of n column commands from cycle f to cycle l counts n columns
       over l - f + 2 cycles, and segments of fewer than 2 columns are left out.
     - at least 50
   * - ``idle_activate_mc_cycles``
     - For a request sent alone to an idle channel, the time from its AXI handshake edge to the
       controller edge that launches its ACTIVATE on DFI, less 3 ``sys_clk`` periods, in controller
       cycles rounded up, largest seen. A request whose channel issues any other command in between
       is left out.
     - at most 12

The bench also prints, for information, the sustained column rate with refresh and turnarounds and
the number of requests and columns left out of each figure. The tests that cover each finding of the
design review are listed in the Design review document.
