Top port buffers in rows under the partitions
=============================================

The top built from synthesis to global route on the repaired RTL (03f6dea, unchanged since) and the
partition's clock-stage views (abstract and Liberty of its ``4_cts``, one session a corner), flow of
commit 043dbad, 4 threads, beside two partition global routes on the same machine.

Cause
-----

Sign-off's electrical check failed the top with 121 ports that meet logic with no buffer between
(``dfi0_address_p0[0]``, ...). The DFI outputs leave the partitions' south edge 10 um above the die's
edge, and ``cut_rows`` leaves no rows in that margin, because it lies inside the partitions' 10 um
keep-out. When ``buffer_ports`` buffered them, global placement pulled the buffers away and global
routing overflowed along the south edge (runs/top_outline_ports.rst), so the hook kept those nets
from buffering.

Fix
---

The two lowest rows (y = 0 and 3.78 um) are now made before the power grid and run the whole leg,
ending 2.44 um under the partitions. The ports hook fixes an ``sg13g2_buf_4`` (FIRM, do not touch)
straight under each switching DFI pin before global placement, and ``buffer_ports`` takes every
other port. The 88 phase 1 DFI outputs, which the partition ties and the constraints hold by case
analysis, keep no buffer.

The first tries left the new rails unconnected. Rows under the partitions alone, or rows that met
the channels' rows end to end, stopped pdngen::

    [WARNING PDN-0178] Remaining channel (4347.8400, -0.2200) - (5799.7800, 15.3400) on Metal1 for nets: VSS, VDD
    [ERROR PDN-0179] Unable to repair all channels.

With one row for each height across the whole leg the grid builds. Its rails meet the straps in the
channels, and pdngen keeps the ends of the TopMetal1 straps below each partition (up to y = 6.72 um),
which stand in line with the partition's own supply straps. ``partition_power.tcl`` now carries each
of these 272 ends up onto the partition's strap, as it does at the north edge. ``check_power_grid``
then finds every shape of VDD and VSS connected after detailed placement.

The VSS ends drop a via stack onto the rail at the die's edge, where ``place_pins`` does not see it.
In the first pass 44 DFI pins (24 of them buffered ports) sat over one. ``pins.tcl`` now excludes
each end, 1 um on either side, and the second pass, from pin placement on, gave the figures below.

Results
-------

On the globally routed database, from a short OpenROAD session that traces each port through the
buffers to the partition pins:

.. code-block:: text

   buffered: OUTPUT south pin, FIRM sg13g2_buf_4: 120
   south pins: buffer centre at most 0.24 um beside its pin, its top at most 6.58 um under it
   ports straight to a partition pin: 88
     of them phase 1 dfi outputs held constant by case analysis: 88
   other cells in the port buffer rows under the partitions: 0
   buffers per row y: 3780 92 0 28
   port pin to buffer centre, worst dx 3.36 um
   dfi ports under a VSS strap end: 0

The seven inputs that join partition pins on their north edge (``mc_rst_n``, ``scan_en``,
``test_mode``, ``scan_in[0]`` to ``scan_in[3]``) reach them through ``buffer_ports``' buffers and
the repair trees behind them. The floorplan check passes on ``3_place``. The check before this change
reported the eight rows and the buffers as entering the keep-out, and with the change it still
catches a ``buffer_ports`` cell moved into the rows under ``u_channel1``.

.. list-table::
   :header-rows: 1

   * - figure
     - taller partition, 3f2007a (runs/top_outline_ports.rst)
     - repaired RTL (runs/repaired_rtl_layout.rst)
     - this run
   * - ports straight to a partition pin
     - 215 (121 that switch)
     - 215
     - 88, none that switches
   * - port buffers
     - 130 input and 88 output
     - as before
     - 120 fixed under the DFI pins, 225 from ``buffer_ports``
   * - setup after the tree's repair, flow
     - WNS -0.18 ns, TNS -1.20 ns
     - -0.05 ns
     - +0.02 ns, TNS 0 (170 endpoints and -2.970 ns before the repair)
   * - hold after the tree's repair
     - +0.05 ns
     - +0.05 ns
     - +0.05 ns (414 hold buffers)
   * - global route
     - 0 overflow after 6 extra iterations, 3.78 m
     - 0 overflow, 3.68 m
     - 0 overflow after 3 extra iterations, 3.68 m
   * - setup and hold after the global route's repair
     - -
     - -
     - -0.243 ns (6 endpoints, ``u_channel2/req_word[4]`` the worst), hold +0.050 ns

The flow's figures are estimates on the partition's clock-stage views. Timed again in a session of
the flow's libraries on ``4_cts`` and ``5_1_grt``, the DFI outputs keep 2.339 ns and 2.299 ns of setup
(``dfi3_address_p0[4]``, ``dfi2_address_p0[4]``) and 0.480 ns and 0.477 ns of hold, and the buffer adds
0.16 to 0.17 ns at the slow corner, within the 0.25 ns that the partition's DFI budget allows for it.
That session reads the whole design at -0.24 ns of setup, TNS -0.93 ns and +0.03 ns of hold after the
global route. The setup misses after the global route are on the request words into the
partitions, not on the DFI paths. The run of the taller partition gave no setup figure at this stage.

Not run
-------

Detailed routing, the final stage, the ECO and sign-off were not run. The sign-off command's
electrical group extracts the routed wires, and ``--early`` does not run it, so the port buffer
check has not judged this layout, and ``signoff/pending`` keeps its row for the 121 ports. Static IR
drop of the new rails, DRC at the strap ends' via stacks and the router's access to the partition
pins over the buffers were not checked. The first pass's buffer placement and timing were the same
as the second's. The figures rest on the partition's clock-stage views and are estimates.
