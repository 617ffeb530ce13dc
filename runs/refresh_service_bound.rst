Refresh service bound in the DDR2 checker
=========================================

A one-line fault in ``sched_copy`` passed every test in CI. In the rank conditions of the next
cycle, the comparison of the refresh target's rank was inverted::

   target_refresh_next[r] = control_next.target_refresh && (control_next.target_rank != r[0]);

A selected refresh then blocks ACTIVATE, READ and WRITE to the other rank and lets them go on to
its own. A hit stream to the target rank keeps its banks from allowing PRECHARGE all (``t_rtp`` or
``t_wr`` after each column), so the REFRESH comes only when the stream ends. In the bench this put
a REFRESH up to about 1,000 cycles late, inside the DDR2 checker's rules of two intervals without a
REFRESH and of 8 postponed refreshes. No check held a due refresh to the blocking rule.

The bound follows from the blocking rule. A selected refresh waits only for its rank's banks to
allow PRECHARGE all (the longest of ``t_ras``, ``t_wr`` and ``t_rtp``), then ``t_rp``, and the
pipeline adds up to 4 cycles. The two ranks fall due together, and the second waits for the first,
so a due refresh is served within twice that sum: 22 cycles with the slow default set and 28 with
the fast one. The specification's Refresh section now gives this bound, and the DDR2 checker fails
a rank with no REFRESH for ``t_refi`` and the bound after its previous one. The first REFRESH after
the counters start is held to the two-interval rule alone, since the checker arms before the
counters start. Each run prints ``refresh_late_worst_cycles``, the latest REFRESH past ``t_refi``
after the one before.

The bench was built with Verilator as the sign-off command builds it (its own command line from
``bench/build.log.cmd``), once from the tree of the commit that adds the check and once with the
fault applied to a copy of ``rtl/sched_copy.sv``, and each run was started by hand with the sign-off
command's arguments (``+test=NAME +seed=N +period_ns=7.273``).

.. list-table::
   :header-rows: 1

   * - run and seeds
     - design as committed
     - with the fault
   * - workload, seeds 1, 11, 12, 13
     - pass, ``refresh_late_worst_cycles`` 8, 8, 10, 10 (28 allowed)
     - fail at every seed: "a due refresh against traffic, no REFRESH to rank 1 for t_refi 1072 and
       28 cycles since the last"
   * - traffic, seeds 4, 11, 12, 13
     - pass, 7, 4, 7, 5
     - seeds 4, 11 and 12 fail (t_refi 780 and 22 cycles); seed 13 passes with 21
   * - rate_switch, seeds 2, 11, 12, 13
     - pass, 0
     - pass, 0
   * - resets, seeds 3, 11, 12, 13
     - pass, 3
     - pass, 3

With the design as committed, workload seeds 14 to 16 and traffic seeds 14 to 16 also pass, the
worst at 13 cycles (workload, seed 15).

The sign-off command's function groups on the same commit, 4 threads per level: lock, design, bench,
coverage and mutants pass at both levels. Mutants caught: partition 16 of 18 over all modules and 16
of 20 in control logic, top 28 of 30 and 18 of 20, the same as before, since the command's draw does
not hold this fault. Its survivors are the ones listed in the README.

Not done: the unit bench of the partition keeps its own DDR2 checker, which has no such bound, and
was not run with the fault.
