Partition ECO stage
===================

``make signoff`` and ``make views`` now take the partition through the same ECO stage as the top
before its final views: ``make LEVEL=sched_channel eco``, then its LEF and Liberty from the ECO's
result, one session a corner (``make LEVEL=sched_channel abstract ABSTRACT_SOURCE=6_final
FLOW_VARIANT=eco``). Flow of the commit that adds this record. Both levels' sign-off configurations,
``make views``, the own scripts' final netlists, and the top's flow read the partition's ECO
variant; the top reads its base views until the ECO's LEF exists, so that a first top layout can
still be made on the partition's clock-stage abstract.

.. image:: partition_first_gds.png

The stage was run on the partition's first routed layout (record "Partition, first pass to GDS and
sign-off on an unconverged route", the picture above; RTL of 3f2007a, copy state dealt by name,
route stopped with 19,055 router violations), in a worktree of its own, 4 threads, beside the
partition's route from a clean clone (8 threads) and a top layout (4 threads). No converged partition
route exists yet, so this is a run of the stage's code, not of the result that sign-off will read.

The stage
---------

The electrical rounds, which had been the top's own, are now the flow's (flow/common/electrical_eco.tcl)
and run at both levels: sizing and pin swaps on setup paths under 0.3 ns, a buffer after each weak
driver on those paths, and the nets within 30% of a slew or capacitance limit repaired. The partition
has no clock round and no supply pin stage. The rounds' routing and antenna repair are one procedure
(flow/common/eco_common.tcl), which on a route stopped before it converged can end each detailed route
after a given pass (``ECO_ROUTE_END_ITER``) and leave antennas to the report (``ECO_SKIP_ANTENNAS``),
as the route-stop stage does.

Runs
----

``make LEVEL=sched_channel eco NUM_CORES=4 ECO_ROUTE_END_ITER=1 ECO_SKIP_ANTENNAS=1``, four times:

1. The first electrical round stopped after its setup sizing, in the walk along the paths under the
   margin that finds weak drivers::

      Error: electrical_eco.tcl, 56 invalid command name "NULL"

2. With a guard that passed over nets missing from the database, it stopped again in the same walk::

      [ERROR STA-2204] get_property NULL is not an object.

   A probe of the walk on the partition's database (2 threads) then showed that
   ``get_nets -of_objects`` gives ``NULL`` for the partition's input ports on those paths
   (``scan_en`` 172 times, ``test_mode`` 74, ``req_word`` 24, ``dp_tag_ready`` 8), where the walk
   expected an empty answer. The guard was dropped, and the walk now ends at either answer, as it
   already did at an empty one.
3. The round stopped at its repair of nets near a limit::

      Error: electrical_eco.tcl, 101 can't read "::env(CAP_MARGIN)": no such variable

   The partition's flow sets no capacitance margin. The round now uses the level's own margins and
   none where the level sets none, as the flow's repair_design does; the partition's flow settings
   are left as they are, since they shape the placement that the clean clone is routing.
4. The round ran to its detailed route. On the flow's extraction, both corners loaded::

      worst slack max -1.817
      tns max -643.889
      [INFO RSZ-0051] Resized 2389 instances: 2389 up, 0 up match, 0 down, 0 VT
      [INFO RSZ-0043] Swapped pins on 1029 instances.
      worst slack max -1.006
      buffers after weak drivers: 133
      nets near a slew or capacitance limit: 21

   Its detailed route (first pass, incremental) had covered 20% of the partition after 24 minutes,
   against about 17 minutes for a whole incremental pass of the clean clone's route on 8 threads.
   It was stopped there, since the round's remaining rounds would have taken hours on this layout.

The rest of the chain was run on a copy of the partition's final database put in the ECO variant's
place (a test of the plumbing, not of the rounds): the variant's final report and GDS (``make
LEVEL=sched_channel do-6_report do-gds FLOW_VARIANT=eco``), its LEF and Liberty at each corner (66
s for the last corner), the top's flow settings (``ADDITIONAL_LEFS``, ``ADDITIONAL_SLOW_LIBS`` and
``ADDITIONAL_GDS`` name the partition's ECO files; the top's floorplan no longer asks for the
partition's base LEF), and ``signoff run signoff/sched_channel.toml --only placement,macros`` on the
ECO variant's files, which both pass.

Not run
-------

The flow, shift and fast rounds at the partition, the whole stage on one route, and sign-off of its
result: they wait for a converged partition route. 2,389 cells sized up in the first round is a large
ECO for a route as congested as this one; whether its reroute converges is not known.
