Detailed routing resumed from a saved database
==============================================

A partition route takes four to six hours, and two of them were lost before they ended, one to a
machine stop after pass 13. The router writes nothing until it ends, so these trials checked whether
it can go on from a database that an earlier, shorter route saved. They used the top's global route
of runs/top_partition_pins_97ca201.rst, 3 and 4 threads, on a busy machine.

Trials
------

The whole route, for reference, left 19,113, 6,317, 5,666, 551, 180, 105, 11, 4 and 4 violations
after passes 0 to 8 and none after pass 9.

In the first trial one openroad session ran ``detailed_route -droute_end_iter 3`` on the global
route and saved the database (551 violations, as in the whole route), and a second session read it
and ran ``detailed_route -droute_end_iter 12``:

.. list-table::
   :header-rows: 1

   * - pass of the second session
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - violations
     - 799
     - 799
     - 799
     - 288
     - 155
     - 101
     - 12
     - 3

The router keeps the saved wires. It leaves routed nets alone in its first three passes, which
only count the violations, and then goes on at about the pace of the whole route (101 and 12 against
105 and 11). The second session was stopped after pass 7.

The second trial ran ``make route-chunks`` with ``ROUTE_CHUNK_ENDS="2 4"``: the first chunk left
5,666 violations; the second, resumed from it, left 197 and, as the last chunk, repaired antennas
(no pin or net violation left), routed again and wrote ``5_2_route.odb``.

Outcome
-------

``make route-chunks`` (commit bcbb1fd) routes in chunks that end after passes 6, 8, 10, 12, 16, 24, 32
and 48 of the router's schedule, and ``make signoff`` and ``make views`` use it. A chunk that ends
clean, or the last one, finishes the stage. Each resumed chunk spends three passes counting, and the
chunk ends reach the schedule's late passes only in the last chunks. A chunked route is not the same
route as one long run, so its results are compared by their figures, not by identity. Not tried: a
chunk cut off in the middle (it starts again from the last saved database).

Resuming at the next pass
-------------------------

On the partition (record "Partition, taller outline and its detailed route") each resumed chunk
started the router's schedule again at pass 3, so a chunk spent its first passes at the schedule's
low costs and the chunks reached its later passes only at the end. A chunk that does not start at
pass 0 now runs the router in single-step mode (``detailed_route -single_step_dr``,
then ``drt::step_dr`` for each pass with that pass's row of the router's schedule, then
``drt::step_end``). The schedule is typed into flow/common/route_chunk.tcl from the router's
source (the version in the code index, not read out of the installed binary), with its default costs
of 8 for a route shape and 32 for a marker. The growth of the worker size that the router's own run
applies after congested passes is not carried from one chunk to the next.

The trials read the partition's saved chunk after pass 6 (old copy-state order, 18,836 violations at
its end) in a build folder of their own, 4 threads, on a machine that also ran a partition route and
a top ECO.

.. list-table::
   :header-rows: 1

   * - resumed run
     - first pass on the saved database
     - next pass
   * - the router's own run (``detailed_route -droute_end_iter 8``, earlier chunk 2)
     - 19,070 (pass 0, incremental), 19,055 after pass 2
     - 17,528 after pass 3
   * - single step, first step pass 6's row (drc mode)
     - 0, in seconds: a step in drc mode works only where the router knows of a violation, and the
       database keeps none
     - -
   * - single step, first step pass 0's row in incremental mode, then pass 7's row
     - 19,070
     - 17,174 after pass 7 (39 minutes)

The second form is the one committed. One reading in between was wrong: a run of the first form went
on, once it had found no violation, to antenna repair and a plain route, and wrote into the same log
as the third run, whose pass appeared to end at 37,356 violations. The log was written again with a
name of its own and the figures above come from that run alone.

The chunk ends are now 6, 9, 12, 16, 20, 24, 32, 40 and 48. The first chunk is the router's own run
of passes 0 to 6, as before, so a saved first chunk of the earlier ends resumes under the new ones.
Not run: a resumed chunk to its end and the stage's database after it.
