RXA specification
=================

The RXA block aligns the receive streams of the handset's four antennas for the modem's two cell groups. The
LTE group is sampled on the handset's own grid, which follows the LTE anchor cell. The NR group comes from an
unsynchronized gNB and drifts in timing and frequency, so we resample it onto the same grid and correct its
timing with slips. Each antenna has a lane that buffers both groups in SRAM rings and delivers aligned samples to
the demodulators. A tracker measures timing and frequency error on the antenna-combined stream, and loop
filters in the top level close both loops by broadcasting slips and a resampler rate to all lanes.

The block runs at 1,105.92 MHz in ASAP7 and carries 614.4 Msps per lane (four NR carriers at 122.88 Msps and
four LTE carriers at 30.72 Msps). Two RTL revisions share one outline, pin set, macro placement and power grid.
The base revision applies a slip at the next read of each carrier and flags it at egress, and the final
revision defers it to the next cyclic prefix (section Final revision). What the ports and registers show is
specified in the interface specification.

Levels and partitions
---------------------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Cells (estimate)
     - Cells (trial netlist)
     - SRAMs
   * - Top
     - ``rxa``
     - 1
     - 10,000 own
     - 10,417 own
     - none
   * - Lane partition
     - ``rxa_lane``
     - ``u_lane0`` to ``u_lane3``
     - 22,000 each
     - about 40,000 each (estimate)
     - two ``fakeram_256x128`` (``u_ring_lte``, ``u_ring_nr``)
   * - Tracker partition
     - ``rxa_tracker``
     - ``u_tracker``
     - 19,000
     - 26,128
     - two ``fakeram_256x64`` (``u_hist_lte``, ``u_hist_nr``)

The estimates gave about 117,000 cells and ten SRAMs for the block. The trial netlist comes to about 197,000
cells mapped with ABC (section Sizes), because the lane and the tracker are about 1.8 and 1.4 times their
estimates. Both partitions are hardened once and placed as copies, all four lanes in orientation R0, so their
internal timing is identical.

The resampler length ``RESAMPLER_TAPS`` moves the lane's size most. Any length from 4 to 8 gives the same
throughput, and we set it once, after the first synthesis, to the length at which a lane comes nearest
22,000 cells. At the flow's synthesis the trial netlist has 58,192 cells with 6 taps and 53,200 with 4 (run
lane-5), so ``RESAMPLER_TAPS`` is 4 in ``rxa_pkg``. Only 4 to 6 taps fit the read side's fetch timing (section
NR phase accumulator and resampler), and the lane bench passes at 4 and at 6.

Data flow
---------

Data flows south to north through each lane, and the loops close through the tracker and the top.

#. The DFE delivers one sample a cycle at most to each lane (32-bit I/Q, a 3-bit tag naming group and
   carrier, and valid), without backpressure.
#. A packer per carrier collects four samples into a 128-bit word, which goes to the group's ring.
#. Each group's ring is one single-port 256x128 SRAM with a 64-word sub-ring per carrier.
#. The read side moves a read position per carrier by the read advance and the slip term, fetches words
   into a small window and unpacks samples from it.
#. The NR group passes a Farrow resampler that maps it onto the LTE-locked grid. The LTE group is read one
   sample per output.
#. Egress staging puts both groups on a fixed 36-cycle grid toward the demodulators.
#. A decimator per group takes the group's reference carrier from egress, shifts its frequency, filters and
   decimates it, and sends it to the tracker.
#. The tracker co-phases and sums the four lanes' streams per group, correlates them, and reports timing and
   frequency errors once per symbol.
#. The top's loop filters turn those errors into slips, phase steps and the NR rate, and broadcast them to
   all lanes with equal delay. The top also holds the AXI4-Lite register file and the uplink pass-through.

Rates and port use
~~~~~~~~~~~~~~~~~~

A 36-cycle egress period holds 16 NR samples (four per carrier) and 4 LTE samples (one per carrier). That is
20 samples in 36 cycles, 0.5556 samples a cycle, or 614.4 Msps at 1,105.92 MHz. An NR carrier gives one sample
every 9 cycles (122.88 Msps) and an LTE carrier one every 36 cycles (30.72 Msps).

Each ring's port alternates write and read cycles, so it has 18 write and 18 read cycles a period. The NR ring
takes 16 samples, four words, a period and the LTE ring one word. On the read side an NR carrier moves 4
samples a period and at most 11 (five rounds of at most 2, and one slip), so it crosses at most three word
boundaries. The NR read side therefore needs 4 fetches a period and at most 12, and the LTE read side at most
4, against 18 read cycles.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Loads
     - Relation
   * - ``core_clk``
     - 904.225 ps (1,105.92 MHz)
     - lanes, tracker, loop filters, broadcast, shadow configuration, status
     - main clock
   * - ``cfg_clk``
     - 1,808.45 ps (552.96 MHz)
     - AXI4-Lite slave and register file
     - ``core_clk`` divided by two, edge-aligned at the pins, timed as synchronous
   * - ``ul_clk``
     - 1,017.253 ps (983.04 MHz)
     - the two uplink stages only
     - asynchronous to both, and no signal crosses to or from it

- Setup is signed off at SS (0.63 V, 100 C) with 5% OCV, and hold at SS and FF. Uncertainty is 27 ps for
  setup and 8 ps for hold in every mode.
- The SDC creates ``core_clk`` and ``cfg_clk`` on their ports with aligned rising edges, so a path from
  ``cfg_clk`` to ``core_clk`` or back has one core period. ``ul_clk`` is in a clock group of its own.
- Mode ``func`` holds ``scan_en`` and ``test_mode`` at 0. Mode ``shift`` holds both at 1 and runs every
  clock at 5 ns (200 MHz).

Resets
------

There is one asynchronous active-low reset per clock domain (``core_rst_n``, ``cfg_rst_n`` and
``ul_rst_n``). Each passes the synchronizer wrapper ``rxa_reset_sync``, which has two stages with
asynchronous clear and then two plain stages on the ungated clock. Assertion and release both reach the logic on
a clock edge, because the plain stages follow the synchronizer. The synchronized core reset then passes two
further register stages to each of the five partitions and to the top's own core logic. In ``test_mode`` the
wrapper's output is the port itself.

Beyond the synchronizers, only control registers are reset, and they are reset synchronously:

- Every valid bit, pointer, counter and state register, every output register, and the register file's
  fields are reset.
- Registers that hold pure data have no reset. These are the lane's window words, packer slots, write-queue
  data, resampler and decimator pipelines, and the tracker's pipeline data.

ASAP7's scan flops have no reset of their own, so every synchronous reset costs a gate in front of its flop.
We spend that gate only where a value is seen before it is written. The data outputs that travel with a valid
(``dmd_`` and ``dec_``) are 0 in every cycle in which that valid is 0, so no unreset data reaches a port. The
tracker's timing, frequency and peak outputs hold their last values, which are 0 after reset. A four-state
simulation of the whole top (``make check-reset-x``) shows no control or data pin unknown after reset.

What each reset alone does:

- The core reset restarts all traffic logic and clears the core-domain status (sticky flags, counters, loop
  state). The register file is kept. The shadow configuration reloads from the register file as the reset
  ends, and the top starts every enabled group again by itself.
- The cfg reset returns the register file to its reset values and idles the AXI slave. The shadow
  configuration and the traffic are untouched, so traffic keeps the last applied configuration.
- The ul reset clears the two uplink stages (valid and data to 0) and nothing else.

No port accepts a transfer while the logic behind it is in reset, as the interface specification states for
each port.

Minimum lengths
~~~~~~~~~~~~~~~

We do not count on the asynchronous clear to stretch a short pulse. A reset must stay asserted at its port
until its assertion would have passed every stage on a clock edge, so that a release that meets the clear
still leaves every flop cleared. The count runs in rising edges of the domain's own clock, with that clock
running.

.. list-table::
   :header-rows: 1

   * - Stage that the assertion passes
     - ``core_rst_n``
     - ``cfg_rst_n``
     - ``ul_rst_n``
   * - synchronizer, two stages with asynchronous clear
     - edges 1, 2
     - edges 1, 2
     - edges 1, 2
   * - two plain stages
     - edges 3, 4
     - edges 3, 4
     - edges 3, 4
   * - two distribution stages to the partition pins
     - edges 5, 6
     - none
     - none
   * - clearing edge at every flop, the gated ones included
     - edge 7
     - edge 5
     - edge 5
   * - minimum length
     - 7 core cycles (6.33 ns)
     - 5 cfg cycles (9.04 ns)
     - 5 ul cycles (5.09 ns)

The last row's edge also clears the registers behind a clock gate. Each gate is opened while its domain's
synchronized reset is asserted, and its latch takes that enable in the low phase before the clearing edge. That
half cycle is the latch cycle, and it is why the clearing edge is counted as a cycle of its own. The partitions'
boundary registers for valid bits, pulses and control fields clear on edge 7 with the rest. Their data registers
(samples, rate, step and frequency shift) have no reset and copy the pins in every cycle. The top's broadcast
and shadow registers see the reset through the same two stages, so no pulse in flight between the top and a
partition survives the reset.

After release the synchronizer's output rises on the fourth edge, or the fifth if its first stage resolves late.
The partition pins and the top's core logic see the release two edges later, all in the same cycle. The resets
may be asserted and released in any order. Each then acts as if alone, and the shadow configuration takes
whatever the register file holds in the cycle in which the core reset ends.

Lane
----

Write side
~~~~~~~~~~

- Ingress registers capture ``dfe_data``, ``dfe_tag`` and ``dfe_valid`` every cycle at the boundary.
- A packer per carrier collects four consecutive accepted samples into a word, sample 4k + j in bits
  [32j+31 : 32j]. Carrier c's word k has SRAM address {c[1:0], k[5:0]}.
- Full words enter the group's write queue (four entries, carrier tagged). A per-carrier write pointer (8 bits,
  whose low 6 bits address the sub-ring) counts words written.
- The lead of a carrier is its words written less its read base (the oldest word that the read side holds or
  needs). Each carrier counts the turns of its write pointer less those of its read base (4 bits, signed), up at
  a write that takes the pointer from 255 to 0 and down when the read base does the same, so the lead is 256
  times the count plus the 8-bit pointer difference. It stays exact while either side stops and the other runs
  on. The count holds at -8 and 7, which covers leads of -2,048 to 2,047 words, beyond the 1,820 NR words that a
  READ_DELAY of 65,535 cycles gives.
- A write overflows when its carrier's lead is 64 words or more.
- Four entries are enough at one sample a cycle. A packer completes a word at most once in four of its own
  samples, and write slots come every second cycle, so at most four words can be pending and a fifth entry
  cannot arise.
- One full-word register per packer would not be enough. Let carriers c2, c0 and c1 each hold three samples,
  and let the next samples arrive as c2, c0, c1, c1, c1, c1, c1 in cycles t - 2 to t + 4, with SRAM write
  cycles at t - 2, t, t + 2 and t + 4. The words of c2 and c0 are written first, so c1's first word reaches
  the SRAM only at the edge that starts cycle t + 5, while its next word completes in cycle t + 4.

Read side
~~~~~~~~~

- Each carrier keeps a read position ``n`` (8 bits within its 256-sample sub-ring and a wrap bit) and a
  window of words (NR four words, LTE two). The window serves samples x[n] to x[n + TAPS - 1] (NR) or x[n]
  (LTE).
- Each output moves ``n`` by the read advance plus the slip term. When ``n`` crosses a word boundary, the
  carrier queues a fetch of the next word it will need (NR word (n >> 2) + 3, LTE word (n >> 2) + 1).
- A fetch underflows when its word is not yet written. The fetched word less the write pointer is 256 times
  the fetched word's turns past the read base, less the count, less 1 when the word is below the write pointer
  in 8 bits, plus a number from 0 to 255, so the sign of the turns decides. A fetched word lies at most seven
  words past the read base (NR word (n >> 2) + 3, LTE (n >> 2) + 1), so its bits 7:3 and those of the read
  base tell whether it is in the read base's next turn.
- A read start sets the read base back to word 0 without a turn. One that comes after the read side has moved
  since its write start therefore leaves the count short by the read base's turns. The top sends a write start
  before each read start, and the read base stays at word 0 between them.
- The read-position update, with its slip term and its occupancy compare against the write pointer, closes
  pointer to pointer in one cycle. The SRAM address is registered from the next position in the write cycle
  before each read cycle, and the SRAM read and the unpack follow directly.

NR phase accumulator and resampler
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The resampler is a cubic Farrow filter with 4 taps (``RESAMPLER_TAPS``). The read side can serve 4 to 6 taps.
With 7 or 8, an inserted round leaves too little time for a window fetch to land.

One phase accumulator per lane serves the four NR carriers. Its state is a 24-bit unsigned fraction ``frac``.
Each processed round R takes a rate word and a pending phase step by the rule in the interface specification
(section Loop inputs) and computes, in 26-bit signed arithmetic::

   sum = frac + 2**24 + rate_R + (step_R << 8)
   advance_R = sum >> 24
   frac = sum mod 2**24

The rate clamp (section Loop filters) and the step's range of half a sample keep ``advance_R`` at 0, 1 or 2.
The first round after a read start does no update (``n`` = 0, ``frac`` = 0). Every later round updates first
and then moves carrier c to n_c(R) = n_c(R - 1) + advance_R + slip_c, with mu_R = frac[23:8] after the update.

The resampler uses ``round(a, s) = (a + 2**(s-1)) >>> s`` and ``sat_w``, which clamps to w signed bits. For
carrier c in round R, with n = n_c(R) and mu = mu_R as a 16-bit unsigned fraction, each of I and Q is::

   v_m = round(sum over k of farrow_coeff(TAPS, m, k) * x[n + k], 14)     m = 0 to 3
   h2  = round(v_3 * mu, 16) + v_2
   h1  = round(h2 * mu, 16) + v_1
   y   = sat_16(round(h1 * mu, 16) + v_0)

The coefficients are 18-bit signed with 14 fraction bits, ``v_m`` fits 20 bits signed, and every intermediate
is exact at 22 bits signed. ``mu`` is multiplied as the signed value {0, mu}. The LTE output is x[n] exactly.

Decimators
~~~~~~~~~~

One decimator per group takes the group's egress samples of the carrier that ``ctl_<g>_ref_carrier`` names, as
they leave, and is cleared at read start and at group disable.

- Oscillator. A 16-bit phase ``p`` is 0 at the first input after a clear. Every later input first adds its
  correction to ``p``, modulo 2^16. The input then takes i = p[15:8], and ``p`` adds ``shift``, the value of
  ``ctl_<g>_freq_shift`` as the input leaves. With the 12-bit table values c and s at i, the shifted sample is
  w_I = sat_16(round(x_I c + x_Q s, 11)) and w_Q = sat_16(round(x_Q c - x_I s, 11)).
- Correction. With R the NR round of the input's output, and round() as in the resampler::

     correction = slip * shift + round(shift_R * step_R, 16)

  ``slip`` is the output's slip term (1 for an advance, -1 for a retard, else 0), ``step_R`` the phase step
  that round R took (0 if none), and ``shift_R`` the value of ``ctl_nr_freq_shift`` at round R's sampling
  instant (interface specification, section Loop inputs). ``shift_R`` and ``step_R`` are signed 16-bit values,
  and the step term lies within +-2^14. In LTE the step term is 0.
- Filter. NR decimates by 4 with 16 coefficients that sum to 256, LTE by 2 with 8 that sum to 128. After each
  input k with k mod D = D - 1, acc = sum of h[i] w[k - i] (w of a negative index is 0), and the output is
  sat_8(round(acc, 16)) for NR and sat_8(round(acc, 15)) for LTE.
- The decimated rates are 30.72 Msps (NR) and 15.36 Msps (LTE), one sample every 36 and 72 cycles, and the
  useful symbol is 1,024 decimated samples in both groups.

The shift keeps an off-centre NR sync block. A block 30 MHz above the centre of a 100 MHz carrier lies outside
the 15.36 MHz left on each side after decimating by 4, and a shift of 30/122.88 turn a sample (16,000 in
units of 2^-16 turn) brings it to the centre.

The oscillator counts outputs, so the shift is a fixed frequency on the gNB's sample grid at any NR rate (16,000
is exactly 1,000 subcarriers). A slip or a phase step moves the read against the stream, and without the
correction the next CP correlation would see the reference turned by ``shift`` for each sample moved, 0.244 turn
at 16,000. That breaks the frequency accuracy (section Loop filters) whenever the timing loop acts. The rate
word's part of the advance gets no correction, because an output that follows the rate moves one sample of the
gNB's stream, and omitted or inserted rounds need none, because each output counts once. An oscillator that
followed the whole read position would add shift x 4,096 x d to every CP angle at a rate deviation d, that is
655 at 10 ppm and a shift of 16,000, the whole of the accuracy.

Each decimator is time-shared. One mixer multiplier serves an input over four cycles, and the filter is a
polyphase multiply-accumulate, so an input must follow the previous one by at least 4 cycles. NR reference
samples are 9 cycles apart, and an inserted round puts them 5 and then 4 apart. LTE samples of different
carriers are at least 9 cycles apart, so LTE keeps its spacing whatever the reference carrier. In NR a change of
``ctl_nr_ref_carrier`` inside a round can bring two inputs closer than 4 cycles, which is why the reference
carrier may change only as the interface specification states (section Requests that meet).

The decimator takes ``slip`` and the round's step term with each egress sample, in the same cycle. Both are
fixed when the read side moves the output's position, and the step term needs one 16 x 16 product a step. A
round takes at most one step and rounds are at least 4 cycles apart, so one serial multiplier that takes up to 4
cycles a product serves every round, well within the 40 cycles from the round's sampling instant to its first
output. The correction is one more addend of ``p`` in the cycle in which the input arrives, ahead of the table
index, so the mixer keeps its four multiplier steps per input and the decimated outputs keep their latency.

Clock gating
~~~~~~~~~~~~

One gate per group clocks that group's write side, read side and decimator, with the registered group enable
or the asserted reset as its enable. Further gates serve register banks that load rarely.

Tracker
-------

Per group and per decimated sample (a sample exists when lane 0's ``dec_<g>_valid`` is 1, and lane k counts
only if its own valid is 1 in that cycle):

#. Co-phasing. Lane k's 8-bit sample is rotated by its quadrant q_k, as (I, Q), (Q, -I), (-I, -Q) or
   (-Q, I) for q = 0 to 3, in 9-bit arithmetic. The quadrants change only at symbol starts and are 0 after
   reset.
#. Combining. The four rotated samples are summed (11 bits) and requantized per component to
   r = sat_6(round(sum, 5)), a 12-bit sample.
#. Co-phasing estimate. Over each symbol the tracker sums each lane's power P_k = sum(\|I_k\| + \|Q_k\|) and
   its cross term C_k = sum s_k conj(s_ref) against the reference lane. At the symbol start that ends the
   symbol, q_k = quadrant(C_k) for every other lane and q_ref = 0, and the lane with the largest P_k (the
   lowest index on ties) becomes the next reference. quadrant(a, b) is 0 if \|b\| <= a, else 1 if
   \|a\| < b, else 2 if \|b\| <= -a, else 3. The reference is lane 0 after reset.
#. History. r is written to the group's 256x64 SRAM, five samples a word (sample 5w + j in bits
   [12j+11 : 12j], bits 63:60 zero), 1,280 samples in a circle. Samples before the first written one read 0.
#. CP correlation. p(n) = r(n) conj(r(n - N)) with N = 1,024, M(n) is the sum of p over the last L samples
   (L the decimated normal CP, exact in 21 bits signed), and metric(n) = \|Re M\| + \|Im M\|.
#. Peak search. Over each symbol of the symbol counter the tracker keeps the index j of the largest metric
   (the first on ties) and M there. At the symbol's end, with S the symbol's length, err_timing = j + 1 if
   j < floor(S / 2), else j - (S - 1), so that an aligned peak (j = S - 1) gives 0, a late one a positive
   error and an early one a negative error. err_freq = cordic_angle(M), ``err_<g>_valid`` pulses and
   ``sts_<g>_peak`` = min(metric, 65,535).
#. Sync correlator. A boxcar sums eight samples, u(m) = sum of r(8m + i) for i = 0 to 7, and a matched filter
   gives y(m) = sum of c_j u(m - j) over the 127 sync chips (c_j = +1 or -1). Over each long-CP period the
   tracker keeps the symbol index in which the largest \|Re y\| + \|Im y\| fell. At the period's end the long-CP
   symbol index becomes that index plus ``ctl_<g>_sync_offset``, modulo the period.

The symbol counter counts decimated samples from 0 in each symbol. A symbol is N + L_long samples long if its
index equals the long-CP symbol index, else N + L_normal. At the wrap the index steps modulo the long-CP
period, and ``err_<g>_symbol_start`` pulses with ``err_<g>_symbol_long`` set if the new symbol has the long
CP. The counter starts at 0 (symbol 0 long) at the group's first sample after reset or enable. CP lengths at
the decimated rate are the carrier-rate lengths shifted right by 2 (NR) or 1 (LTE).

The CORDIC is exact. From (x, y) = M sign-extended to 26 bits and z = 0, if x < 0 it negates x and y and sets
z = 32,768. For i = 0 to 15, if y >= 0 it sets (x, y, z) to (x + (y >>> i), y - (x >>> i), z + atan_i), and
otherwise to (x - (y >>> i), y + (x >>> i), z - atan_i). The result is z mod 2^16 as a signed angle, in units of
2^-16 turn per useful symbol.

History depth. The moving sum reads r(n - L - N) in the cycle in which r(n) is written, so the history must
hold N + L + 1 samples. Five 12-bit samples a 64-bit word give 1,280, which allows a decimated normal CP L of
at most 255 samples, that is ``cp_normal`` of at most 511 in LTE and 1,023 in NR. The reset values (L = 72 in
both groups) leave 183 samples in hand.

Time sharing. Each group's units (co-phasing, correlators, matched filter and CORDIC) are time-multiplexed
over a window of 9 cycles, so a group's decimated samples must be at least 9 cycles apart. The lanes give at
least 36 in NR and 72 in LTE.

Top
---

Shadow configuration and start sequence
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every configuration field that reaches a ``ctl_`` pin or a loop filter has a core-domain shadow register,
loaded from the register file on APPLY and as the core reset ends (interface specification, section
AXI4-Lite). The cfg reset never reaches it. ``ctl_`` leaves the top through the same stages to every
partition, so a change spread over several registers takes effect in one cycle in every lane.

The start sequence (interface specification, section Start sequence) waits READ_DELAY cycles between the
write start and the read start. The reset values fill each sub-ring half before reading starts. 128 samples of
an NR carrier take 128 x 9 = 1,152 cycles, and of an LTE carrier 128 x 36 = 4,608 cycles. That leaves 128
samples of room for slips and drift on either side.

Loop filters
~~~~~~~~~~~~

Each group's filter updates once per ``err_<g>_valid``. The timing error e (decimated samples) becomes
E = 4e (NR) or 2e (LTE) carrier samples, with 16 fraction bits.

- Proportional path. A += Kp E (32-bit signed, 2^-16 sample). If A >= 2^16 the filter sends one advance slip
  and subtracts 2^16. If A <= -2^16 it sends one retard slip and adds 2^16. At most one slip per update.
- NR only. After the slip decision the remainder goes out as a phase step, step = sat_16(A) with a
  ``loop_nr_step_valid`` pulse, and A -= step. LTE keeps its remainder in A.
- Integral path (NR). I += Ki E (2^-24 of rate, 32-bit signed, saturated to 24 bits where used).
- Frequency estimator. F += (Kf (f - F)) >>> 16 with f = err_freq. F is reported in status.
- NR rate = sat_24(I + ((F x NR_INV_CARRIER) >>> 16)), or NR_RATE_OVERRIDE when its bit 31 is set, clamped
  to +-2^20 (+-6.25%).
- With a group's loop disabled (LOOP_CONTROL) there are no slips and no steps, the accumulators (A, I and F) are
  held at 0, and the rate is the override if set, else 0.
- A group disable leaves its filter's state as it is, and the core reset clears it.

The resampler does not rotate the carrier, so the frequency filter is an estimator and not a loop through the
resampler. For NR its output, scaled by NR_INV_CARRIER, is the feed-forward part of the rate word, and the
timing loop's integral path trims the rest.

Once it has settled, each group's F must stay within 655 of the carrier offset's CP angle while the timing loop
slips and steps. That is 1% of the subcarrier spacing, in 2^-16 turn per useful symbol. A residual offset of 1%
leaves the inter-carrier interference at the demodulator about 35 dB below the signal, and at 30 kHz it is
300 Hz, close to a handset's frequency accuracy of 0.1 ppm at 3.5 GHz (350 Hz). This accuracy is the reason why
the decimators' oscillators turn with every slip and phase step (section Decimators). ``rxa_tb +test=shift_slips``
checks F against it with the NR shift at 16,000 and a 10 ppm offset of carrier and sample clock.

Slip broadcast
~~~~~~~~~~~~~~

A slip decided in cycle D passes the loop output register and one broadcast register per lane in the channel,
reaches every lane's ``loop_`` pins in cycle D + 3, and is held in the lane's input register (``slip_q``) in
cycle D + 4. The lane's loop delay then brings it to the read position at the sampling instant that the
interface's loop input rule names, which is D + 41 for LTE and D + 32 for NR. An NR request that arrives while
carriers 0 to 2 of a round form their outputs is held until carrier 3's step (up to D + 35), so that every
carrier takes it in the next round.
The per-group symbol-start strobe and its long-CP mark take the same stages. Every lane therefore applies a
slip to the same sample.

The loop filters use serial multipliers, since they update only once per symbol. A slip therefore reaches the
lanes' ``loop_slip`` pins 25 cycles after the ``err_<g>_valid`` that caused it. The NR phase step leaves with the
slip, and the update's rate word reaches the lanes' pins 64 cycles after ``err_nr_valid``, unless an APPLY meets
the update (interface specification, section Requests that meet).

Uplink
~~~~~~

``ul_in_data[255:0]`` and ``ul_in_valid`` pass two register stages on ``ul_clk``, the first at the west edge
and the second at the east edge, and leave on ``ul_out_data`` and ``ul_out_valid``. Only the ul reset clears
them.

Floorplan
---------

The floorplan below follows the trial netlist's measured areas. The first cut was made from the estimates,
and these of its figures no longer hold:

- the die of 360 x 176 um (2.05:1), the lane of 86 x 112 um, and the tracker and south band of 143 x 48 um
- the top regions of 106.5 x 48 um and the top's 8% utilization
- the 62 um DFE drop to lanes 1 and 2, the clock tree's coordinates and the 350 um uplink crossing
- the power estimate and the scan chain lengths

The 12 um channel and its wire count, the pin counts and sides, the macro orientations and the layers still
hold. The outline joins the sign-off limits at RTL freeze, and until then it follows each partition's measured
area.

Coordinates are in um from the die's south-west corner. The die is 496 x 234 um (2.12:1, long east-west).

.. list-table::
   :header-rows: 1

   * - Region
     - x
     - y
     - Size
     - First cut
   * - lane k (k = 0 to 3)
     - 2 + 124k to 122 + 124k
     - 76 to 232
     - 120 x 156
     - 86 x 112
   * - channel
     - 2 to 494
     - 64 to 76
     - 12 tall
     - 12 tall
   * - tracker
     - 157 to 339
     - 2 to 64
     - 182 x 62
     - 143 x 48
   * - west top region
     - 2 to 157
     - 2 to 64
     - 155 x 62
     - 106.5 x 48
   * - east top region
     - 339 to 494
     - 2 to 64
     - 155 x 62
     - 106.5 x 48

- Lanes 0 to 3 form a row along the north edge, west to east, 4 um apart. Ingress enters each lane's south
  edge and egress leaves its north edge straight to the die pins.
- The south band holds the tracker in the middle and the top's own regions west and east of it. The west region
  holds the AXI slave and register file, the shadow configuration, uplink stage 1, the reset synchronizers and
  the loop filters next to the tracker's west edge. The east region holds uplink stage 2.
- In each lane the two SRAMs stand upright against the west and east core edges and the south edge, both in
  R0, so that their pins lie on their west edges (``u_ring_lte`` at the west edge, ``u_ring_nr`` at the east
  edge, pins facing the centre column). The west SRAM's nets cross it on M5 and M6 to the centre column. The
  first cut mirrored the west SRAM (MY) to face its pins inward. It was set in R0 while a detailed routing
  fault on its pins was traced, and it stays so. The fault's cause was the pins' centres, 12 nm off the M4
  tracks, and the lane's SRAMs now stand 36 nm above the core's south edge (see the run records, lane-6 to
  lane-8). Packers, pointers, read side and unpack sit in
  the centre column between them, and the resampler and egress staging use the full width of the north part
  above them.
- In the tracker the two SRAMs stand upright at its west and east ends, flush with the core edge and its
  south edge, both in R0 as in the lane, so the west one's pins face the core's west edge and its nets
  cross it on M5 and M6. No macro is turned by 90 degrees.
- Lane 1 sends ``dec_`` straight down into the tracker's north edge. Lane 2's ``dec_`` pins lie over the
  tracker's east end (x = 338 to 343), so its bus turns west in the channel. Lanes 0 and 3 send theirs through
  the west and east regions to the ends of the tracker's north edge, where its ``err_``, ``ctl_`` and ``sts_``
  pins also sit. Lane 3's path is the longest, about 140 um, within the 150 um that the tracker's ``dec_``
  input budget allows.

Sizes
~~~~~

Utilization is standard-cell area over the core area less the SRAMs and their keep-outs.

.. list-table:: Trial netlist
   :header-rows: 1

   * - Figure
     - Lane
     - Tracker
   * - estimate
     - 22,000 cells
     - 19,000 cells
   * - cells mapped with ABC
     - about 40,000 (estimate, scaled from 6 taps)
     - 26,128
   * - cells in the flow
     - 53,200 at synthesis (the flow's synthesis runs without ABC), 52,335 placed without tap cells, 2,648 of
       them buffers (run lane-5)
     - 30,553 placed with tap cells and fill (run tracker-1)
   * - flops
     - 8,915
     - 7,377
   * - cell area placed
     - 8,016 um2
     - 5,034 um2
   * - utilization target
     - 52%
     - 54%
   * - outline
     - 120 x 156 um
     - 182 x 62 um
   * - utilization measured
     - 52.1% placed (run lane-5)
     - 53.2% placed (run tracker-1)

The lane's figures are for ``RESAMPLER_TAPS`` = 4, the length nearest the estimate (section Levels and
partitions). The lane was mapped with ABC only with 6 taps, at about 44,000 cells. Four taps take the flow's
synthesis from 58,192 cells to 53,200 (run lane-5), 8.6% fewer, so we estimate about 40,000 cells with ABC.

Both partitions are over their estimates. Before the lane was repipelined, its resampler alone was 20,697 cells
mapped with ABC (the run record Lane area and first placed timing lists the units). In the tracker the sync
correlators' delay lines hold 4,608 flops. The function was not cut, so the outlines follow the measured area.

- The lane's outline is the one in the lane's flow configuration, 120 x 156 um. Synthesis with 4 taps gives
  7,273 um2 of cells and 8,915 flops, and the scan flops add 0.073 um2 each, so the cells take 7,924 um2. At
  52% they need 15,238 um2 of rows, and the two SRAMs with their 1 um halos take 3,012 um2 more. The first
  cut's aspect of 86:112 then gives a core of 118.4 x 154.2 um, which stands 0.54 um inside the die on every
  side. The final revision's 8% fills the outline to about 56%.
- Global routing of the placed lane uses 20.8% of its resources, with no overflow (run lane-5).
- The tracker's outline is 182 x 62 um, from its measured cell area at 54% with the first cut's aspect of
  143:48. The south band is therefore 62 um tall and not 48. The band still holds the upright 42 um SRAMs with
  about 19 um above them.
- The die's width is four lanes, three 4 um gaps and 2 um at each side, 4 x 120 + 12 + 4 = 496 um.
- The die's height is 2 + 62 + 12 + 156 + 2 = 234 um, which gives 2.12:1. That is still about 2:1, long
  east-west, and the channel keeps its 12 um. For a lane of W x H um the die is (4W + 16) x (H + 78) um, so a
  new lane outline carries straight through to the die.
- The top's 10,417 cells (about 1,510 um2 with scan flops) spread over about 27,000 um2 of regions, channel and
  gaps, about 6%. These regions are mostly routing.

The first cut is kept below because it shows the method. It sized both partitions from the estimates at
0.14 um2 a cell and gave each SRAM 4.3 um of keep-out on its two open sides. The flow now uses a 1 um halo.

.. list-table:: First cut (from the estimates, no longer holds)
   :header-rows: 1

   * - Figure
     - Lane
     - Tracker
   * - cells (estimate)
     - 22,000
     - 19,000
   * - cell area
     - 3,080 um2
     - 2,660 um2
   * - utilization target
     - 52%
     - 54%
   * - free area needed
     - 5,923 um2
     - 4,926 um2
   * - SRAMs
     - 2 x 16.72 x 84 = 2,809 um2
     - 2 x 16.72 x 42 = 1,404 um2
   * - keep-outs
     - 2 x 452 = 903 um2
     - 2 x 271 = 542 um2
   * - core area needed
     - 9,635 um2
     - 6,872 um2
   * - outline
     - 86 x 112 = 9,632 um2
     - 143 x 48 = 6,864 um2
   * - utilization in the outline
     - 52.0% (56.2% with the final's 8%)
     - 54.1%

The first cut took the tracker's height from the upright 42 um SRAM and 6 um above it, 48 um, and its width
as 6,864 / 48 = 143 um. It took the die's width as 360 um, which gave four lanes of 86 um and a lane height of
9,632 / 86 = 112 um, and the die's height as 2 + 48 + 12 + 112 + 2 = 176 um (2.05:1). The aspects of both
partitions come from that cut.

Channel and pins
~~~~~~~~~~~~~~~~

Over the tracker's span (x from 157 to 339) the channel between the tracker and lanes 1 and 2 is held to
12 um, and only the channel carries the top's east-west wires there, because over a partition only M7
(vertical) is the top's. The worst cut lies between lanes 1 and 2 (x = 248). Its wires are those of the first
cut, since the buses did not change.

.. list-table::
   :header-rows: 1

   * - East-west wires at x = 248
     - Count
   * - uplink bus, stage 1 to stage 2
     - 257
   * - ``ctl_`` bus to lanes 2 and 3
     - 116
   * - ``loop_`` bus to the broadcast registers of lanes 2 and 3
     - 53
   * - ``sts_`` of lanes 2 and 3 (``sts_nr_drift`` of lane 0 only is read)
     - 16
   * - core and ul clock trunks
     - 4
   * - total
     - 446

The 12 um offers 333 tracks on M2, 250 on M4 and 187 on M6, 770 in all, so the cut runs at 58% of its
horizontal tracks. M4 and M6 alone (437 tracks) cannot hold it, so we keep the channel over the tracker free
of top cells except the broadcast registers of lanes 1 and 2 and route on M2 as well. This is the tightest
routing resource in the block, and the top's global routing report is its check. Vertical crossings (the DFE
buses of lanes 1 and 2 on M7, ``dec_`` of lanes 1 and 2) use only vertical layers.

The top has 1,078 pins. The south edge has the DFE buses (4 x 36) below their lanes, ``core_clk``,
``core_rst_n`` and the 14 test pins. The north edge has the egress buses (4 x 72) above their lanes. The west
edge has the 112 AXI pins, the 257 uplink inputs, ``cfg_clk``, ``ul_clk``, ``cfg_rst_n`` and ``ul_rst_n``,
all between y = 2 and 76 beside the south band and the channel (373 pins in 74 um, on M4 and M6 alternately).
The east edge has the 257 uplink outputs at the same height. The DFE pins of lanes 1 and 2 lie on the
tracker's stretch of the south edge, so they are placed on M7 and cross the tracker on M7, about 74 um from
pin to lane (62 um in the first cut).

A lane has 335 pins. All but the 72 egress pins sit on its south edge, in the centre column between its SRAMs.
The tracker has 312 pins on its north edge.

Layers
~~~~~~

Partitions route signals and power on M1 to M6, and their supply pins are their M6 straps. The top routes
signals on M1 to M7, with only M7 over the partitions, and has M8 and M9 for power. A partition's abstract
obstructs M1 to M5, and the top obstructs M6 over it between its supply straps. The global router treats the
layer above a block's fully obstructed top layer as out of reach, so an abstract that obstructed M6 too left
the top no M7 over the partitions.

The global router routes a net that has no pin on a top cell only on its pins' layer and above. Between two
partitions' M5 pins that leaves M6 as the only east-west layer, and the ``dec_`` buses and the scan links
between partitions then filled M6 in the channel. Each such net gets a buffer in the channel 2 um from its
driving partition, so that both halves may use M2 and M4. Nets that run straight from a partition pin to its
die pin (the egress buses) keep none.

Timing budget
-------------

Core cycle at SS
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - ps
   * - period
     - 904.2
   * - setup uncertainty
     - -27.0
   * - flop clock-to-output and setup
     - about -90
   * - left for logic, wire and OCV
     - 787
   * - 5% OCV on that path (787 / 1.05)
     - -37
   * - logic and wire
     - about 750

At about 28 ps a gate level at SS in LVT, 750 ps holds about 26 levels. The two single-cycle loops (the read
position with its slip term and occupancy compare, and the phase accumulator with its carry into the read
advance) must each fit that alone, which is why the read-position loop does not end at the SRAM address pin.

With 6 taps the repipelined lane's trial netlist placed at a setup WNS of -7.8 ps at SS, with a TNS of -12.2 ps
over 3 endpoints, and a hold WNS of -8.3 ps at FF before the clock tree (run lane-4, before timing repair). Both
loops met timing there and stayed single-cycle, with the phase fraction at +5.4 ps, the read advance at
+8.8 ps and every read position positive.

With 4 taps in the 120 x 156 um outline the trial netlist places at a setup WNS of -31.1 ps at SS, with a TNS
of -444.3 ps over 39 endpoints, and a hold WNS of -6.2 ps at FF before the clock tree (run lane-5, before
timing repair). The worst paths are the NR decimator's mixer into its filter and the Farrow filter's v stage,
and the shorter resampler did not shorten either of them. The read advance is 9.5 ps short, and no other
endpoint of the two loops fails. Both loops stay single-cycle. A tighter synthesis target and timing repair
after the clock tree are to close the rest.

SRAM paths (estimate)
~~~~~~~~~~~~~~~~~~~~~

The SRAM figures rest on the typical-only view, so every figure in this section is an estimate. The read takes
218 ps and setup and hold 50 ps, each taken at a 10% derate (240 ps and 55 ps).

- Inputs. The address, write data and enables come from registers that drive the pins alone. The 50 ps hold
  holds at every corner, so at FF, where clock-to-output is about 15 ps, each input needs about 45 ps of hold
  buffers, which take 60 to 115 ps at SS. Clock-to-output, those buffers and 55 ps of setup come to about
  215 ps, well inside the cycle.
- Outputs. 877 ps less the 240 ps read and about 45 ps of setup leaves 592 ps, and 5% OCV on the logic
  leaves 564 ps. We give the unpack and the resampler's first stage 550 ps. The SRAM's clock pin hangs on the
  register tree one buffer ahead of its neighbouring registers, and the 15 ps or so that this gives the read
  path is kept as margin.

Port budgets
~~~~~~~~~~~~

Port budgets count from the mean clock arrival at the port registers, which may sit 45 ps from it (5% of the
period). We take 0.5 ps per um for a buffered top-level wire at SS. A 100 um piece of M6 has 1.19 kOhm and
17.6 fF, so its own delay is about 10 ps, and the repeater driving it about 30 ps.

.. list-table::
   :header-rows: 1

   * - Top-level port
     - Outside
     - Inside
     - Path inside
   * - DFE ingress (south)
     - 360 ps
     - 517 ps
     - port buffer and about 74 um to the lane's input register
   * - egress (north)
     - 450 ps
     - 427 ps
     - the lane's output register, 2 um and the port buffer
   * - AXI4-Lite (west, ``cfg_clk``)
     - 800 ps
     - 981 ps each way
     - registers within 30 um of the pins
   * - uplink in (west, ``ul_clk``)
     - 410 ps
     - 580 ps
     - to stage 1 at the west edge
   * - uplink out (east, ``ul_clk``)
     - 460 ps
     - 530 ps
     - from stage 2 at the east edge

Stage 1 to stage 2 crosses about 484 um in 990 ps (1,017 ps less uncertainty), against about 242 ps of wire and
75 ps of clock-to-output and setup.

At each partition boundary the cycle (877 ps after uncertainty) is split into the partition's share inside
and the rest outside. Inputs and outputs of a partition are registered at the boundary, so each share holds one
register's timing and a short wire.

.. list-table::
   :header-rows: 1

   * - Partition pins
     - Outside
     - Inside
     - Outside path and its estimate
   * - lane ``dfe_``
     - 480 ps
     - 397 ps
     - 360 ps at the die pin, then 120 ps for the port buffer, the M7 drop to the lane and the 45 ps
       window
   * - lane ``dmd_``
     - 530 ps
     - 347 ps
     - 450 ps at the die pin, then 80 ps for 2 um, the port buffer and the window
   * - lane ``loop_``, ``ctl_``
     - 627 ps
     - 250 ps
     - broadcast register within 50 um (about 115 ps), or the shadow register up to 300 um away (about 240 ps)
   * - lane ``sts_``
     - 627 ps
     - 250 ps
     - up to 300 um to the status registers (about 225 ps)
   * - lane ``dec_``
     - 627 ps
     - 250 ps
     - the top's wiring and the tracker's share
   * - tracker ``dec<k>_``
     - 600 ps
     - 277 ps
     - the lane's 250 ps, then 350 ps for up to 150 um through the channel and the top's regions
   * - tracker ``ctl_``, ``err_``, ``sts_``
     - 627 ps
     - 250 ps
     - within 40 um of the loop filters and the shadow registers
   * - lane and tracker ``core_rst_n``
     - 150 ps
     - 727 ps
     - the last reset stage stands at the partition's edge, and the inside fans out to every register

The DFE drop from the die pin to lanes 1 and 2 is about 74 um in the current floorplan, against 62 um in the
first cut, for which the lane's 120 ps were set. At the first cut's rate (about 60 ps for 62 um) it takes
about 12 ps more, which leaves that allowance about full. The top's ingress timing will show whether it holds.

The shadow configuration's ``ctl_`` nets reach every lane, and 52 of them the tracker too, from one driver in
the west region. Each partition's pins of such a net are driven by a buffer of their own in the channel, 2 um
outside the partition's edge, and the buffers are chained outwards from the driver in the order in which the
channel passes the partitions, so that no wire passes more than one lane's width (124 um) unbuffered. Without
them the net to lane 3 ran 372 um with about 1.5 ns of slew at the pin, which a partition's view does not
check.

Paths between ``cfg_clk`` and ``core_clk`` (register file to shadow registers, status to the read mux) have
one core period, because the clocks are edge-aligned. Both ends sit in the west region.

Clock tree
----------

- Each partition builds its own tree from its ``core_clk`` pin on the south edge, estimated on M5 (19 ohm/um),
  with a BUFx24 at the pin and BUFx12 stages after it. The SRAM clock pins are taken off before the tree is
  built and hung on the register tree after it, each behind a buffer of its own beside the pin.
- The lane has two levels of clock gating. The group gates (one per group, LTE 2,400 and NR 4,900 registers
  behind them) stand near the middle of the core, at about (45, 73) and (55, 73) um, where the placer puts them
  between their loads. Two tree stages run from the pin to them, so the common trunk covers the first 60 to
  70 ps at SS. From each group gate three stages reach the 66 bank gates, which stand beside their banks (32 to
  144 registers each, within 20 to 40 um), and two or three stages of leaf clusters (up to 30 registers within
  50 um) follow each bank gate. The 515 registers that no gate serves are mostly port registers along the south
  and north edges. They hang on a branch of their own from the pin, padded with delay buffers to the mean
  arrival of all registers.
- A gate drives the root of its subtree, so it is an ICGx3, whose stage takes about as long as a tree buffer's.
  As ICGx1 it took 62 ps at SS against 24 ps for a buffer, and the free branch was padded to match. The tree
  builder inserts no delay buffers of its own, since post_cts.tcl trims the free branch from the registers'
  measured arrivals.
- A gated register is thus 10 or 11 stages from the pin, of about 30 ps each at SS with the gates. Insertion
  (lane-11 at the tree stage, ``make check-clocks``): lane 327 ps at SS and 201 ps at FF, tracker 238 ps and
  147 ps, with port registers within 18 ps of the mean. The first plan's 200 ps assumed one level of gating.
  Each further stage costs about 3 ps of hold pessimism (10% of a stage under 5% OCV) on paths that split above
  it, which is what the shallower tree buys back.
- The scan chains are stitched by location before the tree exists. After it, each chain is threaded again
  through its own flops leaf by leaf (scan_reorder.tcl), keeping its flops and both ends. In the lane, links
  between flops on different leaves fall from 6,708 to 1,455, and with them the shift paths that cross the tree.
- Hold repair keeps a 10 ps margin. On the lane's final layout (lane-10, second ECO), the flow's own extraction
  read hold 7 to 9 ps better than sign-off's parasitics at the 95th percentile of endpoints within 20 ps of
  failing, and 11 to 16 ps at the 99th, so a smaller margin would leave hundreds of endpoints to the ECO.
- The partition's measured insertion is in its views, and the top's branch to it is matched to it.
- The top's core tree runs from the ``core_clk`` pin on the south edge (M7) up to a trunk buffer mid-channel,
  then to one buffer midway between lanes 0 and 1 and one midway between lanes 2 and 3, each of which feeds a
  buffer beside its two lanes' clock pins. The two halves are mirror images, so the four lanes' clock pins get
  the same arrival. The tracker's buffer hangs on the trunk and is padded so that the tracker's registers clock
  with the lanes' registers (pin arrival plus the insertion delay in each partition's slow view).
- Top registers clock with the partitions' internal registers. The tree builder builds the top's register and
  clock-gate tree, and a delay chain between the ``core_clk`` pin and its root brings the mean of the top's
  registers to the partitions' internal arrival. The chain is shared by every top register, so on-chip
  variation cancels on the paths between them. The ``cfg_clk`` tree gets the same kind of chain, to the mean of
  the ``core_clk`` registers, so the register file and the shadow and status registers clock together.
- The ``ul_clk`` trunk runs from its west pin to the middle of the channel and branches equally west and east,
  about 242 um each way, so both uplink stages stay within 30 ps of the mean arrival against a window of 51 ps
  (5% of the period). A tree that followed the bus east would clock stage 2 some 120 to 200 ps after stage 1.
- Port registers on ``core_clk`` must sit within 45 ps of the mean arrival, and clock pin slew stays under
  60 ps at the typical corner.

Power
-----

- Partitions keep the kit's standard grid. M1 and M2 follow the rows at 0.54 um, and M5 (0.12 um wide) and M6
  (0.288 um wide) straps run at 5.4 um. The M5 straps cross each SRAM and drop vias to its M4 supply rails.
  The M6 straps are the partition's supply pins.
- The top's grid has M7 straps over the whole die, joined to every partition's M6 straps, and an M8 and M9
  mesh. The grid is fed on M9 at the chip's bumps, VDD and VSS each on a 50 um pitch, with VSS offset by 25 um
  in x and y. Under every bump column lies a group of three 2 um M9 straps of its own rail, 5.6 um apart and
  within the 16 um pad, and M8 does the same under every bump row. The groups alternate VDD and VSS every
  25 um. M8 and M9 allow 2 um at most, and a single 1.6 um strap a rail left the top at 2.4% with each
  partition's current spread along its pins (runs/top_grid.rst).
- Static IR drop is divided between the levels, since the drops add. The top grid gets 1.5% and each
  partition 0.5%, 2% per rail in total (10.5 mV and 3.5 mV of 0.7 V).

Power estimate
~~~~~~~~~~~~~~

The SRAMs count 3 mW per 256x128 and 1.5 mW per 256x64, 27 mW for the ten. For the logic we take the trial
netlist's flops (8,915 a lane in run lane-5, 7,377 in the tracker and about 1,970 in the top, 45,000 in all),
with about 1.5 fF of clock pin and tree wire each. At 0.7 V and 1,105.92 MHz that is 0.81 uW a flop, 36.6 mW
before gating. The remaining 152,000 cells (mapped with ABC, the lanes estimated) at 10% activity and 1.5 fF
add about 12.3 mW. The block then draws about 76 mW, 0.65 W/mm2 over its 0.116 mm2, or 110 mA spread over 36
bumps a rail (about 3 mA a bump). A lane draws about 16 mW, 6 mW of it in its SRAMs, on 18,720 um2. The first
cut's figures (60 mW over 0.063 mm2 and 21 bumps a rail) no longer hold. These figures are estimates until the
workload run's activity gives measured power.

Vt plan
-------

LVT is the main library, and the flops, clock buffers and clock gates are LVT. SLVT is used only where repair
needs it, on the two single-cycle loops, the unpack after the SRAM and the resampler's multipliers, and stays
at 25% of cells or less at every level. The share is measured on each level's final netlist. The lane's placed
trial netlist (runs lane-4 and lane-5) has no SLVT.

Scan
----

Every flop except the synchronizers' two stages with asynchronous clear is a scan flop, and every chain stays
inside one clock domain. Each partition has four chains on ``core_clk``. At the top, chains 0 to 3 pass chain k
of every partition and the top's own core flops, chain 4 holds the ``cfg_clk`` flops and chain 5 the ``ul_clk``
flops. ``scan_en`` drives every clock gate's test enable. The flow stitches the chains after placement by
location, and ASAP7's scan flop has only an inverted output, so chains invert. With the trial netlist, the
lane's four chains hold 2,228 or 2,229 flops each (run lane-5). Chains 0 to 3 then hold about 10,760 partition
flops each and their share of the top's core flops, and a load takes about 55 us at 200 MHz.

Verification plan
-----------------

A bit-exact reference model (SystemVerilog classes, no view of DUT internals) comes before the RTL. Three
self-checking benches are written from this specification by authors other than the RTL's. Together each
bench's runs take under 40 s.

.. list-table::
   :header-rows: 1

   * - Bench run
     - What it covers
   * - ``rxa_lane_tb +test=workload``
     - sustained traffic, every egress and decimated sample against the model, ``FIGURE egress_samples_per_cycle``
   * - ``rxa_lane_tb +test=slips``
     - slips in both directions at every slot, the NR retard rule, a new slip over a pending one, phase steps,
       a read start while reading
   * - ``rxa_lane_tb +test=rate``
     - NR rate words of both signs, the drift count with round omission and insertion, every NR sample
   * - ``rxa_lane_tb +test=reset``
     - reset in mid-traffic with loop requests inside it, the first cycle after reset, a short reset
   * - ``rxa_lane_tb +test=enable``
     - starts while a group is disabled, group disable and enable in mid-traffic, a write start while reading
   * - ``rxa_lane_tb +test=decimator``
     - reference carrier and frequency shift, decimated samples
   * - ``rxa_lane_tb +test=overflow``
     - overflow and underflow pulses against the model's bounds
   * - ``rxa_lane_tb +test=random``
     - random loop inputs and read delays, reference carrier and shift changed in traffic
   * - ``rxa_tracker_tb +test=late``
     - symbol ends placed early, aligned and late against the symbol counter and on each side of the half
       symbol, in both groups, with odd and even symbol lengths; err_timing against the sign rule worked out in
       the bench and against the model. It took the place of ``+test=timing`` (normal CP against the model),
       since a bench runs at most twelve runs and the other runs give normal-CP errors of both signs too
   * - ``rxa_tracker_tb +test=cophase``
     - antennas at different quadrants and powers, the reference lane's choice
   * - ``rxa_tracker_tb +test=longcp``
     - long-CP symbols, the long-CP mark, frame timing from the sync correlator
   * - ``rxa_tracker_tb +test=freq``
     - frequency offsets, the CORDIC angle
   * - ``rxa_tracker_tb +test=history``
     - the full history depth, a decimated normal CP of 255 in both groups
   * - ``rxa_tracker_tb +test=silent``
     - a silent lane, dropped and stray lane samples, the reference lane's phase
   * - ``rxa_tracker_tb +test=disable``
     - group disables at every point of a symbol, outputs due on the disable edge
   * - ``rxa_tracker_tb +test=reset``, ``+test=enable``, ``+test=random``
     - reset and enable in mid-symbol, random inputs and CP lengths
   * - ``rxa_tb +test=workload``
     - four aligned streams, a drifting NR group, AXI traffic, 614.4 Msps per lane, activity for power
   * - ``rxa_tb +test=registers``
     - every register, byte strobes, unmapped addresses, a write and a read to one address in one cycle
   * - ``rxa_tb +test=late_start``
     - one lane's DFE stream starting late, all lanes on the same sample
   * - ``rxa_tb +test=resets``
     - each reset alone in mid-traffic and all together at the minimum length, an access in the first cycle
       after each reset, resets in each cycle of a transfer between the clocks
   * - ``rxa_tb +test=status``
     - back-to-back single-cycle events counted exactly, a clear against an event
   * - ``rxa_tb +test=uplink``
     - the pass-through and its reset
   * - ``rxa_tb +test=loops``
     - a constant NR carrier and sample clock offset removed by the frequency estimator's feed-forward, an NR
       sync block 30 MHz off the carrier's centre found through the decimator's shift, LTE and NR slips
       against the loop model

Beyond the benches:

- Sign-off (``signoff run signoff/NAME.toml``) at each level runs the benches on RTL and netlists (gate
  simulation from random starts and from all ones), coverage, mutants, equivalence, crossings, timing in both
  modes at SS and FF, and the layout and deck checks.
- The four-state reset simulation (Icarus) starts the top with every flop unknown, with a group disabled,
  asserts the resets for their minimum lengths with the clocks running, and fails if any control pin of the
  top or of a partition is unknown after reset (``make check-reset-x``, in CI). Data pins are reported and do
  not fail it. It runs once with the LTE group alone and once with the NR group alone, and a clock gate model
  that passes no edge on an unknown enable.
- The scan shift simulation flushes a pattern through every chain of the final netlist in mode ``shift``
  and checks each chain's length and inversion (``make check-scan-flush``). Uplink stages and slip latency
  have checks of their own (``make check-uplink-stages``, ``make check-slip-latency``). All four are in
  the document on our own checks, each with the bad case that it fails.
- A floorplan check in CI holds the placed design to the floorplan and scan targets (utilization, keep-outs,
  pin sides, macro orientation, chains, routing layers).
- A flat timing run reads every level's final netlist and parasitics together.

Final revision
--------------

The final revision defers each slip to a slip point inside the next cyclic prefix of the carrier being read, so
that a dropped or repeated sample falls in a CP and never in a symbol's useful part. The slip point lies a
quarter of the normal CP into the symbol (72 NR and 36 LTE samples at the reset values). A slip that becomes
pending in a CP before that CP's slip point counts that CP as its next one and is applied there, so the loop's
slips land in the same CP as in the base. Each lane gains a symbol timer per carrier (four NR, four LTE) and a
deferral term in the read-position update, and the top gains two status registers. ``ctl_defer_enable``
(CONTROL bits 3:2) turns deferral on per group. With it off, the lane ports, egress, slip flags and STATUS are
exactly as in the base, and only the register map differs (section Registers below). The rules as seen at the
pins are in the interface specification (section Slip deferral). This section gives the design behind them.

The four carriers of a group come from one cell group and share its symbol timing, so one strobe per group
serves all of them. Phase steps are not deferred, because they move the NR sampling phase by at most half a
sample and neither drop nor repeat one.

Symbol timer
~~~~~~~~~~~~

Each carrier's timer holds T, the number of the carrier's outputs up to its next slip point, and s, the index
within the long-CP period of the symbol that holds that slip point (index 0 has the long CP). The slip point is
output H = ``ctl_<g>_cp_normal`` >> 2 of the timer's symbol, counting from 0 at the symbol's first output.

- The timer counts outputs, as the tracker's symbol counter does, and not read positions. The strobes come
  from that counter, so the timer agrees with its loads at any NR rate, and the timing loop holds the signal
  on the same grid. Neither the round's advance nor the slip term moves the timer, so it takes nothing from the
  read-position loop. An omitted NR round has no outputs and moves no timer, and an inserted round's outputs
  count like any other.
- An output with T of 1 or less is a slip point. It sets T to Y(s), the length of symbol s
  (``ctl_<g>_symbol_len`` plus the long CP for s = 0, else the normal CP), and then steps s modulo
  ``ctl_<g>_long_cp_period``. Every other output takes 1 from T.
- The first output after a read start sets T = H and s = 0, because the tracker's symbol counter begins with a
  long symbol at the group's first decimated sample, which this output begins. After a RESTART or a second read
  start the tracker's counter runs on, and the first strobe puts the timer right.
- Each strobe loads T = H - K, and s = 0 if it has the long-CP mark (next section). Between strobes the timer
  runs on by itself, with the long CP every ``ctl_<g>_long_cp_period`` symbols, so a lost strobe does no harm
  while the timing holds.

For any field values T stays between H - K, which is at least -14, and 8,191 + 1,023 = 9,214, so it has 15
bits with its sign, and s has 5 bits.

The tracker counts a symbol as 1,024 decimated samples plus the CP shifted right by 2 (NR) or 1 (LTE). The
timer and the tracker therefore count the same symbol only if ``ctl_<g>_symbol_len`` is 4,096 (NR) or 2,048
(LTE) and both CP lengths are multiples of 4 (NR) or 2 (LTE). The normal CP must also be at least 60 (NR) or 16
(LTE), so that H exceeds K and the slip point follows the load. The interface specification lists these limits
(section Slip deferral) with the outcome for other values, which the rules above define as well. The reset
values meet them.

Strobe and sample index
~~~~~~~~~~~~~~~~~~~~~~~

A strobe marks decimated sample m + 1 as the first of a symbol. On the group's reference carrier c_ref that
symbol begins with output k0 = 4 (m + 1) (NR) or 2 (m + 1) (LTE), the first output that enters decimated
sample m + 1. The strobe reaches the lanes a fixed number of cycles after output k0 - 1 leaves the lane in
cycle u.

.. list-table::
   :header-rows: 1

   * - Event
     - NR
     - LTE
   * - output k0 - 1 of the reference carrier leaves the lane
     - u
     - u
   * - decimated sample m at the tracker's pins
     - u + 11
     - u + 12
   * - ``err_<g>_symbol_start`` at the tracker's pins (79 cycles)
     - u + 90
     - u + 91
   * - ``loop_symbol_start`` at the lanes' pins (cycle t), after the loop filter's two registers and the
       broadcast register
     - u + 93
     - u + 94
   * - load threshold on the carrier 0 slot
     - t + 36 = u + 129
     - t + 19 = u + 113
   * - carrier 0 slot of the loaded round or period, without drift rounds
     - u + 135 - c_ref
     - u + 144 - 9 c_ref
   * - loaded output and the position in the symbol that it is given (K)
     - k0 + 14, K = 14
     - k0 + 3, K = 3

NR carrier c leaves c cycles after carrier 0 of its round, and LTE carrier c leaves 9c cycles after carrier 0
of its period. The load takes a whole NR round or a whole egress period, so all four carriers get the same
value whatever their slot. The reference carrier's slot only moves the strobe against the threshold, and the
thresholds lie between two rounds (NR) or two periods (LTE) for every reference carrier, with at least 3 cycles
(NR) and 4 cycles (LTE) to spare on either side. The thresholds lie 4 cycles (NR) and 21 cycles (LTE) before
the one for a slip at the pins in the same cycle (t + 40).

Loaded at output K of the strobe's symbol, T = H - K puts the next slip point at output H of that same symbol.
An unmarked strobe keeps s, which in lock already names the strobe's symbol, since the timer has not yet
reached that symbol's slip point. K counts outputs and is exact, except that an omitted or inserted NR round
between k0 and the load moves the loaded output by one round. The NR timer is then one output off until the
next strobe, which the slip point's margins absorb.

The decimation filters delay the tracker's view by about 7.5 NR and 3.5 LTE samples, so in lock the timer's
symbol starts about 4 NR or 2 LTE samples after the signal's CP begins, and the slip point lies about 76 (NR) or
38 (LTE) samples into the signal's CP. A slip stays inside the CP while the signal is up to about 75 (NR) or 37
(LTE) samples late against the tracker's grid, or up to about 210 (NR) or 105 (LTE) samples early. In lock the
demodulator must start its FFT window more than about 80 (NR) or 40 (LTE) samples into the CP, so that no slip
falls inside the window.

Deferral term and loop timing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The base lane signs off with +0.77 ps of setup at SS (run lane-10 ECO 2), so the final must not lengthen the
read-position loop or load its nets. The loop stays single-cycle, position to next position, and everything
that deferral adds is computed a cycle ahead.

- Each NR carrier keeps two registered slip enables, ``en_zero`` for a round advance of 0 and ``en_move`` for an
  advance of 1 or 2. They are formed in the cycle before use from the pending slip p and its direction r (or a
  request arriving in that cycle), the group's deferral enable, the carrier's due flag and the test of the timer
  for the next output, SP (T of 1 or less). Both also carry the inverted first-output flag, which is known a
  cycle ahead.

  .. list-table::
     :header-rows: 1

     * - Deferral
       - ``en_zero``
       - ``en_move``
     * - off
       - p and not r
       - p
     * - on
       - p and not r and SP
       - p and (SP or due)

- ``en_zero`` implies ``en_move`` in both cases. In the step cycle the slip term is valid when
  ``en_zero | a[0] & en_move | a[1] & en_move``, with a the round's advance register (0, 1 or 2 in binary).
  Because the enables nest, an advance of 0 needs no decoding, and this is one AO221 in place of the base's
  one complex gate of pending slip, direction, first flag and advance. The direction comes from the registered
  r, as in the base, so the loop gains no gate level.
- An LTE carrier's advance is always 1, so it keeps one enable, p with deferral off and p and SP with it on.
- A retard that is pending at an NR slip point with deferral on, where the round's advance is 0, is not applied
  there, because a position never moves back. The carrier sets its due flag, and the retard is applied at its
  next output with an advance of 1 or more. A new request clears the flag. With at most one phase step a loop
  update, no two rounds in a row have an advance of 0, so in the loop's own use the retard waits one round.
- The timer is updated in the cycle after the output from registered copies of the output's step, slip-point
  and load flags, and the due flag in the same cycle from the slip-point flag and the pending register, which
  still holds a retard that was not applied. Neither reads the advance or the slip term, so no net of the loop
  gains a load. The enables take the new T and due flag in the cycle after that. A carrier's outputs are at
  least 4 cycles apart (an inserted round and the next round 0), so the enables are ready a cycle before its
  next output, and the timer's logic never shares a cycle with the position loop.
- The deferral enable passes the lane's loop delay beside the slip, so it follows the loop-input rule. The
  strobe and its mark pass a shorter delay of their own and arm a load for the next round or period that
  meets the threshold. The first output after a read start goes through the same timer update as a load.

Slips in the final
~~~~~~~~~~~~~~~~~~

The requirement that a slip reach every lane's read pointer within 4 cycles of the loop decision, on the same
sample in all four lanes, reads as follows in the final. The decision is in every lane's input register in
cycle D + 4 and in every read position's pending register in D + 41 (LTE) or D + 32 to D + 35 (NR), as in the base
(section Slip broadcast). With deferral on it is then applied at the carrier's next slip point, which is the
same output in all four lanes, since their timers load from the same strobe in the same cycle and count the
same outputs. The interface specification states this reading (section Slip deferral). The slip-latency check
runs on the final with deferral on as well, and then also requires every flagged output to be a slip point.

With the loop filters' 25 cycles (section Slip broadcast), a slip reaches the lanes' pins 87 (NR) or 88 (LTE)
cycles after output k0 - 1 left. It therefore becomes pending 13 or 14 NR outputs, or 2 to 4 LTE outputs, after
k0, which is 58 (NR) or 32 (LTE) outputs ahead of the slip point at output H of the same symbol. Every loop slip
is thus applied in the CP of the symbol that follows its measurement, as in the base, and that symbol's own
timing error already includes it. The loop delay with deferral is the base's, one update.

The linearised loops are then the base's. With Kp the proportional gain (field / 2^16) and
Gi = 4,384 x Ki / 2^24 the integral path's gain per NR symbol (Ki the field value), the NR timing loop's
characteristic polynomial is z^2 - (2 - Kp - Gi) z + (1 - Kp). It is stable for Kp above 0 and
0 < Gi < 4 - 2 Kp, that is a Ki field below (4 - 2 Kp) x 3,827, or 11,481 at Kp = 0.5. The LTE loop has no
integral path and is stable for every Kp the field holds. NR gains must stay inside this bound in both
revisions, with deferral on or off.

A slip is lost only if a newer request replaces it before its slip point. The loop sends at most one a symbol,
so that needs a timer away from the tracker's grid (strobes lost, or a load that passes over a slip point). The
filter has then debited the lost slip and LTE_SLIPS or NR_SLIPS has counted it, and its whole sample shows in
the next timing error, which the loop corrects as any other.

Registers
~~~~~~~~~

Deferral needs no configuration of its own beyond the enable. The symbol length, both CP lengths and the
long-CP period are the numerology fields that the tracker already uses. The two added registers, LTE_SYMBOLS
and NR_SYMBOLS, count the strobes and long-CP marks that the top sends to the lanes, so that software can see
that the timers have their reference and that the long CP comes at the expected period. They are listed in the
interface specification (section Register map).

With deferral off, the register map is where the final differs from the base. REVISION reads 0x0001_0001, and
0x0A8 and 0x0AC answer OKAY with the symbol counts, where the base answers SLVERR and reads 0. CONTROL bits
3:2 are held and read back in both revisions.

Size and flow
~~~~~~~~~~~~~

- The final adds about 8% to the lane's logic (about 3,200 cells on the trial netlist's lane mapped with ABC),
  about 56% utilization in the same outline. The timers are 8 x 20 flops with their counters, and the rest is
  the enables, the four NR due flags, the strobe and enable delays and the loads.
- Every input the final reads (strobe, long-CP mark, both CP lengths, long-CP period, symbol length, deferral
  enable) is a lane pin from the base revision onward. The base lane lists those it does not read as unread
  inputs, with that reason.
- Frozen from the base are the outline, the pins, the macro placement and the power grid. The final's flow
  starts from the base's floorplan with these, and everything else is rebuilt. Sign-off of the final compares
  its outline, pin locations and macro locations with the base's.

Verification of the final
~~~~~~~~~~~~~~~~~~~~~~~~~

- ``rxa_lane_tb +test=defer`` drives strobes with each reference carrier and against every slot of a round and
  a period, slips before, at and after slip points, both directions and a replacement, a retard at a slip point
  with an advance of 0 and a new request while it is due, deferral switched with slips pending, lost, early and
  late strobes, long-CP marks, and rate carries, phase steps and drift rounds at slip points. Every case of the
  interface specification's table of deferral events is covered.
- ``rxa_lane_tb +test=defer_rate`` holds the NR rate deviation at +0.4%, -0.4% and both clamp values, with a
  strobe every 4,384 outputs and a slip in every symbol, and requires each slip at the carrier's first slip
  point after it became pending.
- ``rxa_lane_tb +test=defer_numerology`` runs the numerology limits' extremes and values outside them (a
  long-CP period of 0, a normal CP below the limit, another symbol length, CPs off their multiple) against the
  model's rules.
- Every other lane bench run also runs on the final with deferral off, with egress exactly as in the base.
- ``rxa_tb +test=loops`` runs with deferral on and checks every slip at a slip point in all four lanes, and
  ``+test=registers`` covers REVISION, LTE_SYMBOLS and NR_SYMBOLS, with another unmapped address in place of
  0x0A8.
- ``rxa_tb +test=defer_step`` runs the NR loop with deferral off and on, once with the signal stepped 10 samples
  late at Kp 0.25 and once with a clock offset at Kp 0.5 and a Ki field of 2,411. With deferral on, every slip
  must be applied in the symbol that follows its measurement, at a slip point inside the signal's CP, and the
  timing error must return within one decimated sample of 0 as it does with deferral off.
- ``make check-slip-latency`` runs on the final with deferral on, and placed timing of the final lane at SS
  reports the read-position loop's worst path against the base's.
- Sign-off compares the final's outline, pin locations and macro locations with the base's.

Rows 25 to 31 of the design review come from the review of this section. The final is not built yet, so none
of these runs exists.
