Partition, first mutation run
=============================

``signoff run signoff/sched_channel.toml --only lock,design,bench,mutants`` in the first CI
trial, on commit bf7eb7f (bench of commit 4064c1b). The partition is tested where it stands, by
the top-level bench. The bench passed (7 of 7); mutants took 25.6 minutes on 4 cores.

::

   OPEN  mutants      0 of 2 items passed, 1537 s
           fail all: 50 % (at least 85), 15 of 30 caught (54 others proved equivalent, 1 set aside)
           fail control: 35 % (at least 70), 7 of 20 caught (14 others proved equivalent, 1 set aside)

Of the 28 survivors, 22 sit in the next-state logic of one scheduler copy (an arbiter mask bit,
a legality term, an aging or refresh target term, a maintenance phase match). Every copy register
loads the majority of the three next states, so such a fault reaches no register and no port,
and the disagreement count, which compares registered state and the DFI registers only, does not
see it either. The proof that would set them aside as equivalent did not finish within its minute
on a design of this size. Four more are copy state that is never reset (``u_copy_c.bank_4.state``,
``rank_1.state`` of copies B and C): from a start of zeros they equal their reset value. The last
two are a check-bit error decode and a single flip line of the refill decoder, which need an
error in a stored SEC-DED word that no port can create, and the tag FIFO's pop term
(``pop_ready`` stuck at 0 in ``tags_held``).

A second CI trial on commit d2f6a12 (same RTL and bench) gave 15 of 30 and 8 of 20: the proofs
that run out of time are not the same from run to run.

What would catch the first group is a design change, not a test: comparing the copies' next
states as well as their registered state in the disagreement count. It is listed as a known limit
of the design; neither the design nor the draw was changed for this run. The tag FIFO survivor
and the never-reset copy state need better tests: a tag count read back at the end of a run, and
the disagreement count read after a reset from a random start state.
