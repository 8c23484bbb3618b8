Lane repipelining (lane-3, lane-4)
==================================

After the area pass the lane placed at -240.5 ps with 716 failing endpoints (lane-3). Every long path ended in
a ripple-carry chain, for example 24 majority gates in series in the 26-bit phase add.

.. code-block:: text

   lane-3  REPORT setup_slack_slow -240.5   (716 endpoints, TNS -81,666 ps, 11,193 buffers)
   lane-4  REPORT setup_slack_slow -7.8
   lane-4  PATH 1 slack -7.8 depth 20 u_nr.u_decimator.u_mixer.mixed_valid -> u_nr.u_decimator.u_filter.add_product[19]
   lane-4  PATH 3 slack -0.4 depth 19 u_nr.u_read.u_phase.increment_held[2] -> u_nr.u_read.u_phase.mu[15]
   lane-4  REPORT cells 57014   REPORT buffers 2551   REPORT utilization 0.520

Cause
-----

Synthesis maps for a 904 ps target that leaves out clock-to-output, setup, uncertainty and wires. The Farrow
sums, at about 1,245 ps in synthesis terms, set the bar for every other path, so the mapper rebuilt adders
everywhere as ripple chains to save area, and the placer's repair then added 11,193 buffers without closing
them.

Fix
---

.. list-table::
   :header-rows: 1

   * - Change
     - Path
     - Slack before and after (ps)
   * - Farrow rows formed from all taps and registered as sum and carry words of a carry-save compressor
     - window taps to partial sums
     - -208 to +52
   * - the next stage is one two-word add
     - partial sums to v
     - -194 to +23
   * - Horner products (Booth rows, v and the rounding bit) through one compressor into sum and carry
     - mu or previous result to products
     - -180 to +100
   * - the second Horner stage is one add and saturation
     - products to result
     - -192 to +17
   * - mixer product in carry-save form, the rounding constant taken in with it
     - table to product
     - -158 to +118
   * - decimation filter reads its accumulator one cycle ahead (inputs come at least 4 cycles apart)
     - add target to accumulator
     - -204 to +44
   * - a register holds each completed filter sum before rounding (one cycle more to ``dec_``)
     - add target to output
     - -241 to met
   * - NR prepare slot decoded one phase early
     - grid to increment
     - -164 to +47

Arithmetic, every pin cycle but the ``dec_`` latency, and the single-cycle loops are unchanged. Once the
resampler's depth was cut, paths that were never edited recovered too: the phase loop went from -172 to +9 ps
and the egress carrier to mixer phase path from -145 to +92 ps. All lane bench runs pass on the new RTL.

Open: three endpoints between -7.8 and -0.4 ps at placement, fast-corner hold of -8.3 ps before the tree
(hold is repaired after the tree), and the synthesis target of 904 ps, which leaves paths near zero slack
exposed to later growth. Not run on this RTL: the clock tree, routing, and timing with extracted parasitics.

