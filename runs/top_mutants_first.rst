Top level, first mutation run
=============================

``signoff run signoff/bafoussam_sched.toml --only mutants,coverage`` on commit 9af461e, the
first commit whose bench passed all four runs under the sign-off command (34 s for the runs,
hit_columns_per_100_cycles 50, idle_activate_mc_cycles 7). Coverage passed. Mutants took
24.6 minutes on 6 cores.

::

   FAIL  mutants      0 of 2 items passed, 1476 s
           fail all: 76.667 % (at least 85), 23 of 30 caught (24 others proved equivalent, 1 set aside)
           fail control: 60 % (at least 70), 12 of 20 caught (15 others proved equivalent, 2 set aside)

Eight of the fifteen survivors sit in one of the three copies of a triplicated register (a bank
state or a DFI command copy never reset, an open-row bit stuck, an arbiter request inverted, a
clock-mux enable copy stuck), where the voters hide them at the outputs. The design counts every
cycle in which the copies disagree, readable over the ring, so a bench that reads those counts
for every channel and requires zero can see them. The others need stimulus that the bench did
not give: more than 127 outstanding write credits, a reset while a FIFO is being read (flush), a
full FIFO behind a stalled channel, a check-bit error in a refill word, and counter saturation.

The survivors got better tests in the bench (see the runs table for the rerun). Neither the
design nor the draw was changed.

Rerun of the first draw with the better bench (commit 4064c1b), on the frozen mutant build of
the first run, each run with +signoff_mutant=N:

.. list-table::
   :header-rows: 1

   * - draw
     - before
     - after
     - bar
   * - all modules
     - 23 of 30
     - 27 of 30
     - 26
   * - control logic
     - 12 of 20
     - 16 of 20
     - 14

.. list-table:: survivors still open
   :header-rows: 1

   * - mutant
     - why the bench cannot see it
   * - 5, check-bit error decode in a refill word
     - needs a single check-bit error in a queue SRAM word, which no port can create
   * - 20 and 111, one copy of a clock-mux enable
     - the mux votes its copies and reports no disagreement, so one faulty copy changes nothing
   * - 54 and 109, one copy's next-state logic
     - every copy register loads the majority of the three next states, so the fault reaches no
       register and no disagreement count
   * - 107, read issued during a flush
     - every read issued during a flush is dropped, and the FIFO is empty in the last flush cycle
   * - 115, third skid register load
     - that register never holds a live word while the SRAM pin register changes

The design weaknesses behind 20, 54, 109 and 111 are listed in the specification's known limits:
the partition compares only the registered copy state and the DFI registers, and the clock mux
and the FIFO pointer copies report no disagreement. A permanent fault in one copy's next-state
logic therefore stays hidden until a second fault. The next mutation run draws again, because the
RTL changed after this draw.

In the CI trial on commit 6897484 the draw was new, because the RTL had changed: 24 of 30 over all
modules (bar 26) and the control-logic item passed. The survivors of that draw are one clock-mux
enable copy, the same check-bit decode constant, four single-copy next-state terms in the
partitions, and two FIFO read-side terms (``ahead_equal``, ``skid_load[2]``).
