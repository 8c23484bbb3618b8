RXA design review
=================

The plan was reviewed against the requirements before design work began. Each finding below has a failing
case worked through the plan step by step, and the plan was fixed as the table says.

Findings of the review
----------------------

.. list-table::
   :header-rows: 1
   :widths: 4 33 8 30 25

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - An NR offset of 0.1 ppm at 3.5 GHz (0.073 rad a symbol) is never removed, because the rate word does not
       rotate the carrier, and a PI filter on the angle runs away.
     - serious
     - The frequency filter is an estimator, and its output scaled by NR_INV_CARRIER feeds the NR rate word.
       The timing loop's integral path trims the rate.
     - ``rxa_tb +test=loops`` with a constant offset of 10 ppm on a 700 MHz NR carrier and its sample clock.
       Over four NR symbols the last two CP angles and F come within 1/16 of the offset's angle, the rate word's
       feed-forward within 1/16 of the clock offset, and the sticky overflow and underflow flags stay clear. Every
       slip and loop register read is checked against the model.
   * - 2
     - The CP moving sum reaches back more than N + L samples (over 1,100 at the longest CP), but 1,024
       16-bit samples fill the 256x64.
     - serious
     - Samples are requantized to 6-bit I and Q, five a word, 1,280 a group.
     - ``rxa_tracker_tb +test=history`` and ``+test=longcp``
   * - 3
     - An NR sync block 30 MHz from a 100 MHz carrier's centre falls outside the 15.36 MHz left after
       decimating by 4.
     - serious
     - A programmable frequency shift ahead of each decimator, per group on ``ctl_`` pins from the base.
     - ``rxa_lane_tb +test=decimator``, and ``rxa_tb +test=loops`` with a sync block 30 MHz above the centre of
       the NR reference carrier and a shift of 16,000. The first long-CP period's decision moves the long CP
       onto the stream's long-CP symbol, and a model of the same egress without the shift finds less than a
       quarter of the sync metric.
   * - 4
     - Adding the rate word at every NR output reads 16 samples for every 4 written per carrier.
     - minor
     - One addition per round of four outputs, with one fraction and one advance for the round.
     - every NR sample against the model in ``rxa_lane_tb +test=rate`` and ``+test=workload``
   * - 5
     - Two cycles of skew between DFE streams leave the lanes one sample apart for good.
     - minor, serious with 7
     - Cycle-aligned DFE streams are an integration requirement, and the read start is common.
     - integration notes, section DFE streams, and ``rxa_tb +test=late_start``
   * - 6
     - A cfg reset alone returns the live gains, enables and numerology to reset values in mid-traffic.
       Keeping the reset off the register file instead leaves ``ctl_`` unknown at power-up.
     - serious
     - A core-domain shadow configuration, loaded on APPLY and as the core reset ends, which the cfg reset
       never touches.
     - ``rxa_tb +test=resets`` (cfg reset alone with egress unchanged), and the top's four-state reset
       simulation (``make check-reset-x``), in which no ``ctl_`` pin is unknown after reset.
   * - 7
     - After a core reset, a group enable or a late DFE start, a lane one air sample behind stays behind, and
       a DFE that starts after a fixed read delay underflows the rings.
     - serious
     - Equal register stages for reset and enables to every lane, input and first-word reports from each
       lane, and a common write start and read start from the top.
     - ``rxa_tb +test=late_start`` and ``+test=resets``
   * - 8
     - The final revision's symbol timer has no phase reference, so deferred slips land about 700 samples into
       an NR symbol, and a single CP length drifts 64 samples a slot.
     - serious
     - A per-group symbol-start strobe on ``loop_`` from the tracker's symbol timing, and both CP lengths and
       the long-CP period on ``ctl_``, all lane pins from the base.
     - ``rxa_tracker_tb +test=longcp`` for the strobe. The final revision's bench and its sign-off comparison
       of pins with the base are not built yet.
   * - 9
     - A clock gate whose enable resets to 0 passes no edge in reset, so the flops behind it stay unknown in
       four-state simulation and random in gate simulation.
     - serious
     - Every gate is open while its domain's reset is asserted, and its latch cycle counts in the minimum
       reset length.
     - the top's four-state reset simulation with each group alone (``make check-reset-x``, with the bad case
       of a gate left closed in reset). Sign-off gate simulation from random starts is not run yet.
   * - 10
     - A one-cycle core pulse launched on an odd core edge is gone by the next cfg edge.
     - minor
     - Sticky flags and counters in the core domain, read as levels.
     - ``rxa_tb +test=status`` for the sticky flags and their clears, ``+test=loops`` for the slip counters
   * - 11
     - The structure check fails the base lane's unread final-revision inputs.
     - minor
     - The base lane lists them as allowed unread inputs, with the frozen-pins reason.
     - the structure check of ``signoff run signoff/rxa_lane.toml``, not run yet (no final netlist)
   * - 12
     - A ``ul_clk`` tree that follows the bus east clocks stage 2 some 120 to 200 ps after stage 1, against a
       51 ps window.
     - serious
     - A balanced tree with its trunk at mid-channel keeps both stages within 30 ps of the mean. The lanes'
       clock pins get the same treatment on ``core_clk``.
     - the top's sign-off ``clocks`` check, not run yet (the top has no clock tree)
   * - 13
     - With the read-pointer loop ending at the SRAM address pin, clock-to-output, 55 ps of setup, OCV and 60
       to 115 ps of hold buffers leave 610 to 670 ps for about 23 gate levels (an estimate, from the
       typical-only SRAM view).
     - serious
     - The address is registered from the next pointer in the cycle before each read cycle, and the loop
       closes pointer to pointer.
     - runs lane-1, lane-2, lane-4 and lane-5 in the runs table, placed at SS. In lane-4, after the
       repipelining, the phase fraction is at +5.4 ps, the read advance at +8.8 ps and the read positions
       positive, and both loops are still single-cycle. In lane-5, with 4 taps, the read advance is 9.5 ps
       short before timing repair, and the loops' other endpoints pass.
   * - 14
     - A 36 um tracker forces the 42 um SRAMs to turn by 90 degrees, which lays the M4 pins along M4, removes
       the M4 to M5 supply crossings and is outside what the macro placer offers.
     - serious
     - A 48 um south band, the tracker at 143 x 48 um, lanes at 86 x 112 um and the die at 360 x 176 um. The
       measured sizes have since changed these figures (row 21), and the SRAMs still stand upright.
     - the macro orientation item of ``make check-floorplan LEVEL=rxa_tracker``
   * - 15
     - The DFE pins of lanes 1 and 2 lie over the tracker, which fills M1 to M6, and the flow's default
       vertical pin layer is M5.
     - minor
     - Those pins are on M7, about 74 um from pin to lane in the current floorplan.
     - the pin layer item of the top's floorplan check, not built yet (the top has no floorplan), and the
       top's ingress timing at sign-off, not run yet

Further cases from reading the plan
-----------------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 33 8 30 25

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 16
     - Steady NR clock drift reads each NR ring faster or slower than it is written, until it empties or fills.
     - serious
     - The drift count D omits a round when the read runs ahead and inserts one when it falls behind.
     - ``rxa_lane_tb +test=rate``
   * - 17
     - A plain sum of the four antennas can cancel when their phases differ by half a turn.
     - serious
     - Each antenna is co-phased by a quadrant rotation against the strongest antenna.
     - ``rxa_tracker_tb +test=cophase``
   * - 18
     - The lanes cannot tell which symbol has the long CP, and their pins are frozen.
     - serious
     - A per-group long-CP mark beside the symbol-start strobe, on the tracker's ``err_`` and the lanes'
       ``loop_`` pins, derived from the sync correlator's frame timing. The final revision's use of it is not
       built yet.
     - ``rxa_tracker_tb +test=longcp``
   * - 19
     - A lane whose DFE stream starts late stays misaligned.
     - serious
     - The lanes discard samples until every lane reports input on every carrier, and then all get one write
       start.
     - ``rxa_tb +test=late_start``
   * - 20
     - A reset's assertion reaches synchronous logic unsynchronized and can corrupt the live configuration.
     - serious
     - Two plain flops follow each synchronizer, so assertion also lands on a clock edge.
     - ``rxa_tb +test=resets``, and the top's four-state reset simulation (``make check-reset-x``).

Findings from the trial netlist
-------------------------------

The first synthesis of every level changed the floorplan (row 21), and the top bench's closed-loop run found
the timing error's sign fault and two weaker points of the loops (rows 22 to 24).

.. list-table::
   :header-rows: 1
   :widths: 4 33 8 30 25

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 21
     - The lane maps to 43,915 cells with ABC and the tracker to 26,128, against estimates of 22,000 and
       19,000. The tracker's cell area with scan flops (about 5,080 um2) fills 93% of the first cut's
       143 x 48 um less its SRAMs, against a target of 54%, and the lane does not fit its 86 x 112 um at 52%.
     - serious
     - The function is not cut, and the floorplan follows the measured area. ``RESAMPLER_TAPS`` is 4, the
       length within 4 to 8 that comes nearest 22,000 cells. The lane's outline is the one in its flow
       configuration (52%, aspect 86:112), now 120 x 156 um, the tracker is 182 x 62 um (54%), the south band
       62 um and the die 496 x 234 um (2.12:1). The outline joins the limits at RTL freeze.
     - the runs table (lane-1, lane-2, lane-4, lane-5 and tracker-1), with the 4-tap lane placed at 52.1% in
       its outline in lane-5
   * - 22
     - The tracker's timing error was j - (S - 1) for a peak at index j of a symbol of S samples, never
       positive. A peak one sample late fell at index 0 of the next symbol and read as a whole symbol early,
       so the loops could only retard and could not hold a stream that drifts late.
     - serious
     - The error wraps at half a symbol: j + 1 for j < floor(S / 2), else j - (S - 1).
     - ``rxa_tracker_tb +test=late`` (early, aligned and late peaks and both sides of the half symbol, odd and
       even S), and ``rxa_tb +test=loops`` (an LTE advance slip from a positive error, then a retard slip)
   * - 23
     - With a group's decimator shift on, every slip or NR phase step moves the shifted reference by 0.244
       turn per sample moved, and the next symbol's CP correlation then sees a turned carrier, so the
       frequency estimate is disturbed whenever the timing loop acts.
     - serious
     - The oscillator still counts outputs, and an input whose output applied a slip or whose round took a
       phase step also adds slip x shift + round(shift_R x step_R, 16), the turn of the samples moved, with the
       step's shift taken at its round's sampling instant (specification, section Decimators). The rate word's
       part of the read advance gets no turn, because an oscillator that followed the whole read position would
       add shift x 4,096 x d to every CP angle at a rate deviation d, 655 at 10 ppm. F must stay within 655 of
       the offset's angle (specification, section Loop filters). The lane carries the slip direction with each
       egress sample and forms each round's step turn in a serial multiplier (rxa_lane_step_turn.sv).
       ``rxa_tb +test=loops`` still holds the NR timing gains at 0 until its third update.
     - ``rxa_tb +test=shift_slips``, and the decimated samples of ``rxa_lane_tb +test=decimator``,
       ``+test=workload`` and ``+test=random`` against the model. On the base RTL, with the NR shift at 16,000
       and a 10 ppm offset, shift_slips holds F within 655 of the offset's angle while the loop follows a drift
       with the tracker's symbol ends within 5 decimated samples of the stream's, because each slip and step then
       lands in the next CP. After a 400-sample timing step every slip and half-sample step falls between a CP
       and its copy and turns the CP angle by about 24,000, so F is 24,700 to 32,400 from the offset's angle in
       the last three updates. The lane runs with a turn (decimator, workload, random with seeds 1 to 3) fail on
       the base RTL against the corrected model in a decimated sample after their first turn, as they should,
       and the six lane runs without one pass. On the fixed lane every lane run passes, and shift_slips brings
       F to within 1,331 of the offset's angle after the step (-1,331, +1,204 and -1,141 in the last three
       updates), which still misses 655: with a move between a CP and its copy, the 4-tap resampler's phase at
       the shifted band differs by 2 to 8 degrees between mu of 0.25 and 0.75 (a numerical estimate), so a
       half-sample step turns the CP angle by about 1,500 to 1,750. The run stays in as a miss, run by
       ``make bench-misses``: sign-off's coverage and mutant checks need every run of the top bench to pass,
       so it stands apart from them. Traced in the simulation: with the timing gain held at 0 (no moves) the
       errors after the step are 216, 52 and 74, and the error's sign follows the fractional position, as the
       4-tap estimate predicts (-1,606, +1,596 and -1,479 against -1,688, +2,050 and -1,922 measured). With a
       6-tap resampler, in a scratch copy only, the run passes (largest error -335) and the other top runs
       still pass. Six taps cost lane area and are not decided; bounding the rule to moves outside the
       correlated span, or deferring steps, is open as well.
   * - 24
     - The CP metric sums over the normal CP, so the timing error of a long-CP symbol is uncertain by up to
       the difference of the two CP lengths (16 decimated samples at NR, about 10 seen).
     - minor
     - None. The long-CP symbol is one in seven or fourteen, and the proportional gain averages it.
     - ``rxa_tb +test=loops`` (error of -505 against -495 seen)

Findings from the review of the final revision
----------------------------------------------

The final revision's design (specification, section Final revision, and interface specification, section Slip
deferral) was reviewed in the same way before its RTL is written, and both documents were fixed as the rows
below say. The tests named here were written from the fixed documents afterwards.

.. list-table::
   :header-rows: 1
   :widths: 4 33 8 30 25

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 25
     - Each deferred slip went on the timer's first CP sample (output k0), which in lock lies about 4 NR samples
       after the signal's CP start, while loop slips become pending 13 or 14 NR outputs (2 to 4 LTE) after k0.
       With NR at Kp 0.25 and the signal stepped 10 samples late, the base applies the slip at k0 + 14, 9
       samples into the CP. The final held it to k0 + 4,384, where it dropped about the fifth-last useful
       sample of the symbol before, and every loop slip waited a symbol.
     - serious
     - Slips are applied at a slip point H = cp_normal >> 2 outputs into the timer's symbol (72 NR, 36 LTE at
       the reset values). A load sets T = H - K, so a slip pending before a CP's slip point is applied in that
       CP. Loading Y - K + H instead would pass over that slip point. Loop slips land in the same CP as in the
       base, about 76 (NR) or 38 (LTE) samples into the signal's CP, with about 75 (NR) or 37 (LTE) samples of
       late timing and 210 (NR) or 105 (LTE) of early timing in hand. T is 15 bits with its sign, and the
       demodulator's FFT window must start beyond the slip point.
     - ``rxa_lane_tb +test=defer`` passes. ``rxa_tb +test=defer_step`` (signal stepped 10 samples late,
       deferral off and on) fails in both halves alike, as a listed miss (``make bench-misses``): traced in
       the simulation, the tracker's NR timing error near lock is off the stream's true timing by about 4
       decimated samples (standard deviation), because the CP metric is flat within 3% over 12 samples and the
       aligned peak sits on the search window's last sample, so a window can report the previous symbol's
       peak again. The tracker's RTL and model agree on every symbol, so the fault is in the peak search
       (specification, section Tracker), which does not meet the one-sample accuracy that the plan asks of
       the timing error. Deferral is not involved.
   * - 26
     - The NR timer counted read positions, but the strobes count outputs, so a tracker symbol spans
       4,384 (1 + d) positions at a rate deviation d. At d = -0.4% the timer still holds 3.5 when the next
       strobe reloads it, no CP start comes, and every deferred slip is replaced and never applied, while the
       loop filter debits it and NR_SLIPS counts it. Every deviation below -0.32% fails this way.
     - minor, a failure below -0.32%
     - The timers count outputs, as the tracker's symbol counter does. An output with T of 1 or less is a slip
       point whatever its advance, and a retard that meets an advance of 0 there becomes due and is applied at
       the carrier's next output with an advance of 1 or more. The slip term does not move the timer either,
       because the strobes follow the tracker's grid and not the signal. A slip is now lost only to a newer
       request before its slip point, which the loop's one slip a symbol does not send while strobes arrive,
       and the next timing error shows the lost sample.
     - ``rxa_lane_tb +test=defer_rate`` (rate deviation of +0.4%, -0.4% and both clamp values) and the due
       retard cases of ``rxa_lane_tb +test=defer``, both passing
   * - 27
     - With the whole-sample part of the correction one update later, the NR loop's characteristic polynomial
       is z^3 - (2 - Gi) z^2 + (1 + Kp) z - Kp, with Gi = 4,384 Ki / 2^24 for the Ki field. It is stable only
       for Gi < 1 - Kp, against Gi < 4 - 2 Kp in the base. At Kp 0.5 and a Ki field of 2,411 (Gi 0.63) the
       base's poles lie at 0.71 and the final's at 1.04.
     - serious
     - Row 25 removes the extra delay, so the loop delay is the base's one update. The plan states the bound
       that then holds in both revisions: z^2 - (2 - Kp - Gi) z + (1 - Kp), stable for Kp above 0 and
       0 < Gi < 4 - 2 Kp, that is a Ki field below (4 - 2 Kp) x 3,827.
     - ``rxa_tb +test=defer_step`` at Kp 0.5 and a Ki field of 2,411, deferral off and on. It fails in both
       halves alike (row 25): the +7 timing error that the peak search reports near lock drives the rate,
       through that integral gain, to 4,024 ppm, where the CP correlation loses the peak. The loop's stability
       bound itself is not what fails.
   * - 28
     - The claim that deferral adds no gate level to the read-position loop holds only if the slip enables
       nest, which the plan did not say. With enables that do not nest, the step cycle must decode an advance
       of 0, and a timer distance taken from the slip-term net loads the loop, which signs off at +0.77 ps.
     - minor
     - The plan gives the form. Each NR carrier has two registered enables, ``en_zero`` within ``en_move``
       (deferral off p & ~r and p, on p & ~r & SP and p & (SP | due), SP being the timer's test for the next
       output), and both carry the first-output flag. The slip term is valid on
       ``en_zero | a[0] & en_move | a[1] & en_move``, one AO221 against the base's one complex gate. The timer
       takes registered output flags and the due flag the pending register, so no net of the loop gains a load.
     - placed timing of the final lane at SS (final-1, +187.5 ps on the loop against the base's +176.7 ps)
       and the routed final lane (final-2), see the runs table
   * - 29
     - The interface specification gave no reading of the rule that a slip reach every lane's read pointer
       within 4 cycles of the decision, on the same sample, for a slip that then waits for a CP, so no check
       could hold the final to it.
     - minor
     - The interface specification (section Slip deferral) now states that the decision is in every lane's
       input register in D + 4 and pending in D + 32 (NR) or D + 41 (LTE), and that it is applied at the
       carrier's next slip point, on the same output and sample in all four lanes.
     - ``make check-slip-latency-final``: the final with deferral on, five decisions a group in both
       directions, passes (every lane's input register in D + 4, pending in D + 41 for LTE and D + 32 for NR,
       each slip applied at the next slip point on the same output in all four lanes, and every flagged output
       a slip point of a symbol timer that the check rebuilds from the lane pins). Its bad case, a timer that
       marks its slip point one output early, fails. The due retard (section Slip deferral) is not exercised:
       the run holds the NR rate and phase steps at 0, and fails if the pins show otherwise, so an output that
       applies a due retard, which is no slip point, would be read as a miss. A replacement in the same
       direction and deferral switched during a run are not exercised either.
   * - 30
     - "With deferral off the final behaves exactly as the base" contradicts the register map. REVISION
       differs, and 0x0A8 and 0x0AC answer OKAY with counts where the base answers SLVERR and reads 0.
     - minor
     - The claim now covers lane outputs, egress, slip flags and STATUS, and the plan and the interface
       specification list the register differences.
     - the final lane's bench runs with deferral off against the model, whose deferral-off path is the
       base's, and ``rxa_tb +test=registers`` on the final, all passing
   * - 31
     - The interface specification gave neither legal numerology values for the timers nor the outcome for
       other values. A long-CP period of 0, a symbol length other than 4,096 (NR) or CPs off a multiple of 4
       leave the timer off the tracker's symbols, and a testbench cannot tell what to expect.
     - minor
     - The interface specification (section Slip deferral) lists the legal values (symbol length 4,096 NR and
       2,048 LTE, CPs multiples of 4 or 2, a normal CP of at least 60 or 16 so that the slip point follows the
       load, a long CP no shorter than the normal, long-CP period 1 to 31), and the register map refers to
       them. The timer rules hold for any value, a long-CP period of 0 acts as 1, and with other values the
       slip points need not lie in a CP.
     - ``rxa_lane_tb +test=defer_numerology``, passing
