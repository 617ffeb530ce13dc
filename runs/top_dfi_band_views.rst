Top level on the partition views of the low DFI band
====================================================

The top built again from synthesis on the abstract and clock-stage timing views of the partition with
its DFI registers in a low band (runs/partition_dfi_band.rst, RTL of 3f2007a), with the SRAM read
register placement and the ECO's electrical and setup round of runs/top_electrical_eco.rst. Flow of
commit 78aedee, 5 threads (4 up to global placement), then ``make LEVEL=bafoussam_sched eco`` and the
sign-off command's timing, antenna, routing and placement groups (``--only
timing,antenna,routing,placement``).

.. image:: top_dfi_band_views.png

Flow
----

Placement moved 192 SRAM read registers to their pins. After the clock tree the flow reported no
setup miss (WNS 0.00) and hold +0.05 ns. Global routing cleared its overflow after 5 extra
iterations. The detailed route left 20,845, 7,545, 7,016, 1,036, 381, 152, 91, 4, 3, 2, 2 and 0
violations after passes 0 to 11, and its antenna rounds routed clean again.

The first run of ``make eco`` stopped in the clock round with signal 11 in OpenSTA's fan-in search
(``sta::Sta::findFaninPins``). Antenna repair had put diodes on the status hold gate's clock net, and
the round took the first diode for a register. The round now leaves out sinks without an output, and
finds 195 registers behind that gate, 0.33 ns before the controller clock's mean arrival, with one
port register padded. In the rerun the electrical round resized 57 cells on 94 setup endpoints and
added two drive buffers, the hold rounds inserted 15 and 3 buffers, and the clock round one padding
cell.

Sign-off groups
---------------

.. list-table::
   :header-rows: 1

   * - check
     - partition views of 3f2007a, electrical round (runs/top_electrical_eco.rst)
     - low DFI band views, rebuilt
   * - setup, every mode and corner
     - -0.149 ns, 2 endpoints
     - met, worst +0.031 ns (``u_fifo2`` skid count to ``u_channel2/req_word[12]``)
   * - hold
     - +0.026 ns
     - -0.011 ns in mode shift at the fast corner, 2 endpoints (``dp3_tag_ready`` to
       ``u_tag_slice3/u_spare_valid``); +0.040 ns in mode fast
   * - clock slew at the typical corner
     - pass
     - 7 pins over 150 ps (worst 152.19 ps, ``u_status/hold_q[16]``)
   * - pins over the slew limit
     - 0
     - 6 (worst 3.288 ns, ``u_fifo1/u_sram_high/wire5679/A`` and the diode beside it)
   * - pins over capacitance, slow corner
     - 0
     - 3 (``u_sequencer/_210_/Y`` 1,237 fF against 1,200, a FIFO write pointer copy 310.5 fF against 300)
   * - parasitics
     - 1 net partial
     - pass
   * - placement, antenna, routing, corners, constrained, exceptions
     - pass
     - pass
   * - sdc
     - 32 of 33 (``scan_in[7]``, listed as a fault of the command)
     - 32 of 33, the same

Setup is met at the top in the sign-off command's timing, which every earlier routed top missed. The electrical round cleared the
misses of the earlier route but not those of this one. Its net repair picks nets within a fifth of
their limits on the flow's extraction, and the sign-off extraction reads these wires heavier, as
the earlier record found, so the new misses sit just outside that margin. The clock slew misses are on
the status hold registers behind the controller clock's wide gate, at 1.5% over the limit. The
partition is still timed from its clock-stage views, so every slack here is an estimate until routed
views replace them.

Not run: DRC and LVS (the partition's GDS does not exist), power and IR drop, the function and logic
groups on this netlist, and the project's own scripts.
