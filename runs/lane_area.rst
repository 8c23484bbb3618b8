Lane area and first placed timing (lane-1, lane-2)
==================================================

The first complete lane RTL synthesized to 98,083 cells with 9,499 flops, against a plan of 22,000 cells,
and placed at -248 ps. The outline then had to grow to 148 x 192 um to hold it at 52%.

.. code-block:: text

   REPORT setup_slack_slow -248.2
   REPORT cells 107531
   REPORT flops 9499
   REPORT cell_area_um2 13689.5
   REPORT utilization 0.547
   PATH 1 slack -248.2 depth 31 u_nr.u_window.taps[82] -> u_nr.u_resampler.u_farrow_i.partial_low[2][32]
   wns max -228.15   (after clock tree and repair_timing, 1,780 s)

Cause
-----

- The unit counts, each synthesized alone and mapped with ABC, were: resampler 27.4k, NR window 10.0k, NR
  decimator 10.1k, LTE decimator 7.8k, the two write sides 8.3k, LTE read side 3.8k.
- The decimators computed every product in parallel, although a reference sample arrives at most once every
  4 cycles and an output is due every 36 (NR) or 72 (LTE) cycles.
- Every flop carried a synchronous reset, which costs an AND gate per flop in ASAP7 because its scan flops
  have none, and register banks that load rarely held their value through multiplexers.
- The flow's synthesis runs without ABC (SYNTH_ARGS = -noabc), which adds about 40% on this RTL against an
  ABC mapping of the same netlist.

Fix
---

- Decimators time-shared: one mixer multiplier over four cycles, and a polyphase multiply-accumulate filter.
- Booth-recoded multipliers in the Horner steps and the mixer, exact integer identities in the Farrow sums
  (the antisymmetric m = 3 row), an oscillator table folded by quarter-wave symmetry and checked against all
  256 entries.
- No reset on pure data registers (reset kept on every valid bit, pointer, counter, state and output), and
  clock gates on the window, packer and queue banks (69 gates).

.. list-table::
   :header-rows: 1

   * - Unit (ABC mapping)
     - Cells before
     - Cells after
   * - resampler
     - 27,371
     - 20,697
   * - NR window
     - 10,011
     - 6,663
   * - NR decimator
     - 10,065
     - 3,635
   * - LTE decimator
     - 7,762
     - 2,929
   * - lane
     - 69,905
     - 43,915

lane-2 placed an intermediate snapshot (61,517 cells at synthesis) at -244.6 ps. Its failing paths are all
in arithmetic, each about 30 gate levels where about 22 fit in a cycle: the constant tap sums and the three
Horner steps of the resampler, the mixer table to product and the filter sum to ``dec_``, and the phase
increment after the grid decode. The single-cycle loops of the plan meet timing (phase fraction +69 ps, read
advance +41 ps, read positions +172 ps). These stages are being given registers in the RTL. Not run yet: the
lane at 43,915 cells through the flow, and the lane after that repipelining.
