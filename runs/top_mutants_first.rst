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
