Long READ_DELAY: overflow read as underflow
==========================================

A READ_DELAY of 4,600 cycles or more (NR) or 18,400 or more (LTE) makes the write side lead the read side by
128 words or more. Both lane compares took an 8-bit difference as signed: the write side's lead (head pointer
less the read base) for overflow and the ring port's fetch distance (fetched word less the write pointer) for
underflow. A lead of 128 to 255 words therefore read as a read side ahead of the write side, so STATUS showed
underflow and no overflow, in both revisions. Software that sees underflow alone would take the READ_DELAY for
too short and lengthen it.

Fix
---

The write side counts, per carrier, the turns of its 8-bit lead from 127 to -128 and back, at the carrier's
writes (3 bits, and bits 7:6 of the lead at the last write). The lead moves by a few words between two writes of
a carrier, so a turn shows as bits 7:6 changing between 01 and 10. A lead with a turn, or of 64 to 127 words,
overflows and marks the carrier far, and a fetch of a far carrier does not underflow. The turns hold leads up to
1,919 words, beyond the 1,820 NR words that a READ_DELAY of 65,535 cycles gives. Both revisions have the fix
(commit aaddc46, its arrays packed at 0e17408).

Area
----

The first fix widened the word numbers to 12 bits throughout, and the base lane then failed our bound of 54% at
global placement. Each later version was run through global placement on 6 threads, as CI runs it. The cell
area at global placement also moves by some 20 to 50 um2 with the timing-driven placement's buffering, beyond
the synthesized change.

.. list-table::
   :header-rows: 1

   * - Version
     - Synthesized lane area (um2)
     - Cell area at global placement (um2)
     - Utilization (bound 0.540)
   * - before the fix, 7b603d0
     - 10,289.4
     - 8,207.0
     - 0.534
   * - 12-bit word numbers in the write side, read positions, fetch queue and compare, 0ee375b
     - 10,423.3
     - about 8,353 (8 threads)
     - 0.543, fails
   * - 12-bit lead, 8-bit fetch compare with a far flag, a7888ef
     - 10,370.8
     - 8,306.8 (8 threads)
     - 0.540, fails by 0.2 um2
   * - as a7888ef, far flag taken at writes only, 4eb79fb
     - 10,357.1
     - 8,321.7 (6 and 8 threads alike)
     - 0.541, fails
   * - turns of the 8-bit lead, aaddc46
     - 10,331.3
     - 8,273.1
     - 0.538, passes
   * - as aaddc46, its arrays packed for Icarus Verilog, 0e17408
     - 10,323.4
     - 8,277.6
     - 0.538, passes

Layout
------

Rebuild-6 laid out both lanes with the mend from an empty build folder (flow and ECO of commit d759100, RTL as
0e17408; ``lane_faults.rst`` and ``runs.rst``). Both routed with no violation and give SIGNOFF PASS on their
ECO results (run with ``--record``, since the figures moved with the RTL) and pass the release bars: the base lane setup +12.636 ps at SS
and hold +8.043 ps at FF, 8,819.6 um2 of cells, utilization 57.7% against our 58%; the final lane +11.342 ps and
+6.051 ps, 9,246.8 um2, 60.5% against our 62%, with every clock pin within 60 ps at TT (56.83 ps at worst).

Tests
-----

``+test=read_delay_lead`` (top bench) sets NR_READ_DELAY to 5,029, clears STATUS after the NR read start and
reads it five times 1,000 cycles apart, then does the same for LTE with LTE_READ_DELAY at 20,000.

.. list-table::
   :header-rows: 1

   * - RTL
     - NR, after the clear
     - LTE, after the clear
     - Result
   * - 7b603d0, base and final
     - 0x000F_F000 five times
     - 0x000F_0F00 five times
     - fails, 10 errors
   * - aaddc46 and 0e17408, base and final
     - 0x000F_00F0 five times
     - 0x000F_000F five times
     - passes

The group with the long delay is not compared with the lane model in that test, since the model finds the write
start from the first outputs, which a lapped ring has overwritten. The lane model still counts a fetch of a
lapped ring as a possible underflow, so the lane bench alone does not catch a false underflow at a long lead.

Left as they were
-----------------

- A read start while reading sets every read base back to 0 while the write pointers go on. The lead then
  jumps by the old read base, which the turn count does not see, so the overflow and underflow bits after such a
  read start are as before the fix once the write side has passed word 127.
- The far flag is taken at writes. If a carrier's samples stop while its read side goes on, the flag keeps its
  value, and a read side that overtakes a write side that had led by 64 words or more is not reported as
  underflow.
- The 8-bit fetch compare misreads a read side more than 123 words ahead of its write side, as before.
