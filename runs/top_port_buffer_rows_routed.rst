Top with port buffer rows, routed on the partition's clock-stage views
======================================================================

Repaired RTL (03f6dea, unchanged since), top flow of commit 5eb6225 (unchanged at c3c6bf4), on the
abstract and Liberty of the partition's clock-stage database of the record "Partition route with
Metal3 held back by 0.25" (``make LEVEL=sched_channel abstract ABSTRACT_SOURCE=4_cts``, one session
a corner). The top was built from synthesis to its final stage at 4 threads (``make
LEVEL=bafoussam_sched NUM_CORES=4 final``), beside the partition's route at 14. The ECO stage was
not run, so every figure here is of the base flow.

.. image:: top_port_buffer_rows_routed.png

The top's final stage: the four partitions (purple, along the south) with the FIFO SRAMs and the
front end above them (``make LEVEL=bafoussam_sched STAGE=6_final picture``).

Route
-----

The detailed route, with the flow's antenna rounds, took 3 hours 13 minutes and ended with no
router violation and no net over the antenna ratio in the router's check (the last rounds: 6, 1, 1
and 0 violations; one antenna net found and repaired). So the router reaches the partition pins
and the fixed DFI buffers under them, between the via stacks on the rows' rails.

Sign-off's electrical group
---------------------------

``signoff run`` with the top's configuration changed to read this base flow's database and the
partition's clock-stage views (an untracked copy, since the committed one reads the ECO's), with
``--only electrical``, 409 s:

.. code-block:: text

   FAIL  electrical   15 of 28 items passed
     port_buffers: 1 ports meet logic with no buffer or pad between: scan_clk
     slew, each mode, slow corner: 21 pins over; worst partition_antenna_777/A 3.173 ns,
       partition_antenna_846/A 2.976 ns (at most 2.507)
     capacitance, each mode, slow corner: 3 pins over; worst u_status/_5_/Y 394.5 fF (at most 300),
       u_sequencer/_202_/Y 1241 fF (at most 1200); typical and fast corners: u_status/_5_/Y
       352.6 and 310.7 fF

The port buffer check now fails on one port where it failed on 121: the 120 switching DFI outputs
pass with their fixed buffers, and the one port left is ``scan_clk``. ``buffer_ports`` does not
buffer clock inputs; why the other clock ports meet a buffer first and this one does not has not
been read. The slew and capacitance misses are on this base
database before the ECO, whose electrical rounds buffer such drivers and nets (after the whole ECO
of the earlier top, u_status/_5_/Y was buffered and no slew pin was over).

Not run
-------

The ECO, the other sign-off groups, DRC and LVS were not run on this layout, and the partition's
final views do not exist yet. A buffer on ``scan_clk`` has not been added to the flow.
