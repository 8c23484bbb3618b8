Lane-13: the last two misses of lane-12
=======================================

Lane-12 signed off OPEN on two items. Lane-13 carries one RTL change and one ECO rule for them, and the
views' parasitics fix; it gives SIGNOFF PASS (29 checks).

Setup into the decimator's phase register
-----------------------------------------

Sign-off read -1.54 ps at SS on lane-12 from ``dmd_nr_slip`` to ``u_nr.u_decimator.u_mixer.phase[13]``:

.. code-block:: text

   dmd_nr_slip CLK       388.1 ps (ungated branch: eight delay buffers, 210 ps, after the root)
   dmd_nr_slip QN         433.0
   place8399, rebuffer8709 (8 loads, 63 ps), place8397   542.5
   slip mux, 3:2 compressor, 16-bit adder               1160.5
   phase[13] CLK          306.3 ps after the edge (group 1's gated branch)
   slack                  -1.5 ps

The launch register clocks 82 ps after the capture register, and the port's register also drives the port and
its buffers, which cost the path about 110 ps before the first gate of the sum. The decimator reads the slip
flag only together with ``dmd_nr_valid``, so the lane now gives it a register of its own, ``nr_egress_slip``,
loaded from the resampler's slip flag without the enable and valid terms (rxa_lane.sv, section Egress). The
function at the decimator is unchanged, and the lane bench, its coverage and its mutants pass on the new RTL.
On lane-13 the path is not among the worst: setup at SS is +7.2 ps, on a path into an SRAM's write data.

Slew behind a wide net
----------------------

Lane-12's slew miss was 0.340 ns at FF on 41 loads of one net with 118 loads behind a BUFx24; the ECO's
repair, timing the net before it was routed again, read it under the limit. The ECO now splits any signal net
of more than 100 loads in two halves behind BUFx12f buffers before repair (flow/common/eco.tcl, section Wide
nets). On lane-13 placement formed no net of more than 100 loads, so the rule did not act, and
sign-off's electrical check passes with no slew, load or fanout miss.

Result
------

.. list-table::
   :header-rows: 1

   * - Figure
     - lane-12
     - lane-13
   * - setup at SS (sign-off)
     - -1.54 ps
     - +7.15 ps
   * - hold at FF (sign-off)
     - +4.9 ps
     - +2.85 ps
   * - electrical
     - slew 0.340 ns at FF on 41 pins
     - pass
   * - insertion from the port, SS and FF (our check)
     - 320.5 and 199.0 ps
     - 314.0 and 195.6 ps
   * - port skew at SS (our check)
     - 27.6 ps
     - 17.3 ps
   * - utilization (our check)
     - 58.8%
     - 58.6%, over the 58% bound
   * - cell area (sign-off)
     - 8,976 um2
     - 8,956 um2

The clock figures of both runs are timed on each layout's extraction; our clock check read placement
estimates before (lane-12 341.5 and 209.9 ps). The utilization stays over our bound. About 3,000 BUFx2 hold
buffers make most of the gap between the 52.1% at placement and the final figure; the platform's list bars
the delay cells (HB*xp67), which would take the long hold chains at the lane's inputs in fewer cells, and that
is the next attempt.
