Partition RTL timing, quick placed estimates
============================================

Run on the partition RTL from commit 916f306 to commit 0494c47, before the project flow had
a placed database of that RTL. Each step was synthesized as the flow does it (read_slang with
--keep-hierarchy, the ABC area script, slow library), placed by OpenROAD on an 800 x 2,500 um
core with the SRAM at the north edge and no copy stripes, swapped to scan flops, and timed in
mode fast at the slow corner with 5% derates and 0.219 ns uncertainty, ideal clock.

The first estimate's worst path ran from the rank flags through the hit legality and a priority
command mux into the DFI register. The enqueue decision (reads in flight, bypass room of the
decoded bank) was second. Both were cut by deciding per bank, by steering the look-ahead loads
from a registered copy of the valid bits (``held``), and by building the command from one-hot
terms. The remaining worst path runs from the rank ``write_ok`` flag through the hit legality
and the class gating to ``issue_column``, which fans out to all eight banks' timers and wait
counters ahead of the voters.

.. list-table:: WNS / TNS in ns, mode fast, slow corner
   :header-rows: 1

   * - step
     - after repair_design
     - after 400 repair_timing passes
     - logic only (no wire RC)
     - cells without buffers and ties
   * - committed RTL (916f306)
     - -13.89 / -32,966
     - -5.62 / -19,055
     - -1.45 / -356
     - 72,139
   * - per-bank enqueue, one-hot command
     - -13.11 / -25,469
     - -5.93 / -14,384
     - -1.06 / -694
     - 72,886
   * - held valid bits steer the loads
     - -10.55 / -19,144
     - -4.57 / -10,373
     - -1.07 / -108
     - 72,440
   * - registered error counts, pointer input buffer
     - -9.74 / -18,147
     - -3.77 / -8,658
     - -0.57 / -29
     - 72,137
   * - column and head issue from the request flags (0494c47)
     - -10.93 / -20,553
     - -3.90 / -9,680
     - -0.29 / -4.4
     - 72,186

The logic alone is now within the loop budget. What is left is wire and buffer delay across a
partition 2,500 um tall, because the outline was held to the south leg's 800 um width when the
cell count came out about four times the estimate. The placed figures move by about 1 ns with
any netlist change, so each step was judged by its logic-only figure.

Not checked here: the copy stripes, the clock tree, modes slow and shift, hold, and the recovery
paths of each copy's reset (about 1,700 flops on each synchronized reset, -0.3 to -2.0 ns
depending on placement). The next step is the outline: a partition closer to square shortens the
voter and fan-out wires, at the cost of a wider south leg at the top.
