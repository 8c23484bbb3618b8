Resampler length (lane-5)
=========================

The specification sets RESAMPLER_TAPS once after the first synthesis, within 4 to 8, so that a lane comes
nearest 22,000 cells. The lane bench passes at both lengths that the read side supports (4 to 6; with 7 or 8
taps an inserted round leaves too little time for a window fetch to land).

.. list-table::
   :header-rows: 1

   * - RESAMPLER_TAPS
     - Cells at the flow's synthesis
     - Cell area at synthesis (um2, SRAMs excluded)
     - Placed WNS at SS (ps)
   * - 6 (lane-4)
     - 58,192
     - 7,913
     - -7.8
   * - 4 (lane-5)
     - 53,200
     - 7,273
     - -31.1

Four taps is nearest, so RESAMPLER_TAPS is 4, and the outline shrinks to 120 x 156 um for 52%.

.. code-block:: text

   REPORT setup_slack_slow -31.1
   REPORT hold_slack_fast -6.2
   PATH 1 slack -31.1 depth 23 u_nr.u_decimator.u_mixer.mixed_valid -> u_nr.u_decimator.u_filter.add_product[20]
   PATH 2 slack -28.5 depth 21 u_nr.u_resampler.u_farrow_i.partial_carry[3][3] -> u_nr.u_resampler.u_farrow_i.v[3][19]
   REPORT cells 52335
   REPORT utilization 0.521
   tns max -444.3

The worst paths are the same two stages as in lane-4, now 23 to 31 ps short over 39 of the reported
endpoints, within the 45 ps allowed at placement. One of them is the phase accumulator's read advance, a
single-cycle loop by architecture, 9.5 ps short (``u_nr.u_read.u_phase.increment_held[1]`` to
``advance[1]``, depth 22); it met by 8.8 ps in lane-4, so it is mapping noise at this target rather than a
structural limit, and it must close after the tree. The shorter resampler did not shorten them: the mixer
path does not depend on the tap count, and the v stage adds the same two words. The synthesis target of
904 ps, which leaves out clock-to-output, setup and uncertainty, lets the mapper build these adders slowly;
a tighter synthesis target is the next step, together with timing repair after the clock tree. Not run on
this RTL: the clock tree, routing and extracted timing. A lane at 53,200 cells stays 2.4 times the estimate
of 22,000.

.. image:: rxa_lane_3_place.png
