RXA interface specification
===========================

The block has three levels with ports of their own. The top ``rxa`` holds four lanes ``rxa_lane`` and one
tracker ``rxa_tracker``. Every partition port is on ``core_clk``, every partition input is registered at the
boundary, and every partition output comes from a register. Samples are 32 bits, with I in [31:16] and Q in
[15:0], each signed. A per-group pair of bits is [0] for LTE and [1] for NR. A pulse is one cycle long.

Top ports
---------

.. list-table:: Clocks, resets and test
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``core_clk``
     - in
     - 1
     -
     - 1,105.92 MHz
   * - ``cfg_clk``
     - in
     - 1
     -
     - ``core_clk`` divided by two, rising edges aligned with it
   * - ``ul_clk``
     - in
     - 1
     -
     - 983.04 MHz, asynchronous to the others
   * - ``core_rst_n``, ``cfg_rst_n``, ``ul_rst_n``
     - in
     - 1 each
     - asynchronous
     - reset of each domain, active low
   * - ``scan_en``
     - in
     - 1
     - all
     - scan shift, also the clock gates' test enable
   * - ``test_mode``
     - in
     - 1
     - all
     - bypasses the reset synchronizers
   * - ``scan_in``, ``scan_out``
     - in, out
     - 6 each
     - chains 0 to 3 ``core_clk``, 4 ``cfg_clk``, 5 ``ul_clk``
     - scan chains

.. list-table:: DFE ingress and demodulator egress, lane k = 0 to 3
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``dfek_data``
     - in
     - 32
     - ``core_clk``
     - sample
   * - ``dfek_tag``
     - in
     - 3
     - ``core_clk``
     - [2] group (0 LTE, 1 NR), [1:0] carrier
   * - ``dfek_valid``
     - in
     - 1
     - ``core_clk``
     - a sample is present
   * - ``dmdk_lte_data``, ``dmdk_nr_data``
     - out
     - 32
     - ``core_clk``
     - aligned sample
   * - ``dmdk_lte_carrier``, ``dmdk_nr_carrier``
     - out
     - 2
     - ``core_clk``
     - carrier of the sample
   * - ``dmdk_lte_valid``, ``dmdk_nr_valid``
     - out
     - 1
     - ``core_clk``
     - a sample is present
   * - ``dmdk_lte_slip``, ``dmdk_nr_slip``
     - out
     - 1
     - ``core_clk``
     - this sample is the first that a slip moved

.. list-table:: AXI4-Lite slave and uplink
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``axi_awaddr``, ``axi_araddr``
     - in
     - 12
     - ``cfg_clk``
     - byte address
   * - ``axi_awprot``, ``axi_arprot``
     - in
     - 3
     - ``cfg_clk``
     - not used
   * - ``axi_awvalid``, ``axi_wvalid``, ``axi_bready``, ``axi_arvalid``, ``axi_rready``
     - in
     - 1
     - ``cfg_clk``
     - handshakes
   * - ``axi_awready``, ``axi_wready``, ``axi_bvalid``, ``axi_arready``, ``axi_rvalid``
     - out
     - 1
     - ``cfg_clk``
     - handshakes
   * - ``axi_wdata``, ``axi_rdata``
     - in, out
     - 32
     - ``cfg_clk``
     - data
   * - ``axi_wstrb``
     - in
     - 4
     - ``cfg_clk``
     - byte strobes
   * - ``axi_bresp``, ``axi_rresp``
     - out
     - 2
     - ``cfg_clk``
     - OKAY (0) or SLVERR (2)
   * - ``ul_in_data``, ``ul_in_valid``
     - in
     - 256, 1
     - ``ul_clk``
     - uplink bus from the west
   * - ``ul_out_data``, ``ul_out_valid``
     - out
     - 256, 1
     - ``ul_clk``
     - the same, two ``ul_clk`` cycles later, at the east

Lane ports
----------

Lane k's ``dfe_`` and ``dmd_`` ports are the top's ``dfek_`` and ``dmdk_`` ports. Its ``dec_`` outputs go to
the tracker's ``dec<k>_`` inputs. ``loop_`` and ``ctl_`` come from the top, equal in every lane, and
``sts_`` returns to it.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``core_clk``
     - in
     - 1
     -
   * - ``core_rst_n``
     - in
     - 1
     - synchronous reset, active low
   * - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, in, out
     - 1, 1, 4, 4
     - test (``test_mode`` is unread in the partitions)
   * - ``dfe_data``, ``dfe_tag``, ``dfe_valid``
     - in
     - 32, 3, 1
     - DFE ingress
   * - ``dmd_lte_*``, ``dmd_nr_*`` (data, carrier, valid, slip)
     - out
     - 32, 2, 1, 1 each
     - egress
   * - ``dec_lte_data``, ``dec_nr_data``
     - out
     - 16
     - decimated reference, {I[7:0], Q[7:0]}
   * - ``dec_lte_valid``, ``dec_nr_valid``
     - out
     - 1
     - pulse with each decimated sample
   * - ``loop_write_start``, ``loop_read_start``
     - in
     - 2
     - per-group start pulses
   * - ``loop_slip``
     - in
     - 2
     - per-group pulse, one slip request
   * - ``loop_slip_retard``
     - in
     - 2
     - direction with ``loop_slip``: 1 holds the read back one sample (repeats one), 0 advances it (drops one)
   * - ``loop_nr_rate``
     - in
     - 24
     - signed rate deviation, rate = 1 + loop_nr_rate x 2^-24
   * - ``loop_nr_step``, ``loop_nr_step_valid``
     - in
     - 16, 1
     - signed one-shot phase step in 2^-16 sample, and its pulse
   * - ``loop_symbol_start``, ``loop_symbol_long``
     - in
     - 2, 2
     - per-group symbol start and long-CP mark (final revision, unread in the base)
   * - ``ctl_group_enable``
     - in
     - 2
     - group enables
   * - ``ctl_lte_ref_carrier``, ``ctl_nr_ref_carrier``
     - in
     - 2
     - the decimator's reference carrier
   * - ``ctl_lte_freq_shift``, ``ctl_nr_freq_shift``
     - in
     - 16
     - the decimator's frequency shift, signed, 2^-16 turn per input sample
   * - ``ctl_defer_enable``
     - in
     - 2
     - slip deferral (final revision, unread in the base)
   * - ``ctl_lte_symbol_len``, ``ctl_nr_symbol_len``
     - in
     - 13
     - useful symbol length at the carrier rate (final revision, unread in the base)
   * - ``ctl_lte_cp_normal``, ``ctl_lte_cp_long``, ``ctl_nr_cp_normal``, ``ctl_nr_cp_long``
     - in
     - 10
     - CP lengths at the carrier rate (final revision, unread in the base)
   * - ``ctl_lte_long_cp_period``, ``ctl_nr_long_cp_period``
     - in
     - 5
     - symbols from one long CP to the next (final revision, unread in the base)
   * - ``sts_input_ready``
     - out
     - 2
     - level, every carrier of the group has had a valid sample since the group was enabled
   * - ``sts_first_word``
     - out
     - 2
     - level, the group's ring holds its first word since write start
   * - ``sts_overflow``, ``sts_underflow``
     - out
     - 2
     - event pulses per group
   * - ``sts_nr_drift``
     - out
     - 4
     - signed NR drift count D, saturated

Tracker ports
-------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``core_clk``, ``core_rst_n``, ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     -
     -
     - as in the lane
   * - ``dec0_lte_data`` to ``dec3_lte_data``, ``dec0_nr_data`` to ``dec3_nr_data``
     - in
     - 16
     - decimated samples of lanes 0 to 3
   * - ``dec0_lte_valid`` to ``dec3_nr_valid``
     - in
     - 1
     - their pulses
   * - ``ctl_group_enable``
     - in
     - 2
     - group enables
   * - ``ctl_lte_cp_normal``, ``ctl_lte_cp_long``, ``ctl_nr_cp_normal``, ``ctl_nr_cp_long``
     - in
     - 10
     - CP lengths at the carrier rate
   * - ``ctl_lte_long_cp_period``, ``ctl_nr_long_cp_period``
     - in
     - 5
     - symbols from one long CP to the next
   * - ``ctl_lte_sync_offset``, ``ctl_nr_sync_offset``
     - in
     - 5
     - symbols from the sync peak's symbol to the next long-CP symbol
   * - ``err_lte_timing``, ``err_nr_timing``
     - out
     - 16
     - signed timing error, decimated samples
   * - ``err_lte_freq``, ``err_nr_freq``
     - out
     - 16
     - signed frequency error, 2^-16 turn per useful symbol
   * - ``err_lte_valid``, ``err_nr_valid``
     - out
     - 1
     - pulse once per symbol, timing and frequency hold until the next
   * - ``err_lte_symbol_start``, ``err_nr_symbol_start``
     - out
     - 1
     - pulse at each symbol start of the symbol counter
   * - ``err_lte_symbol_long``, ``err_nr_symbol_long``
     - out
     - 1
     - with the start pulse, the new symbol has the long CP
   * - ``sts_lte_peak``, ``sts_nr_peak``
     - out
     - 16
     - CP metric at the last peak, saturated

The arithmetic behind the tracker's outputs is in the specification, section Tracker.

Tracker timing
--------------

- A group's decimated samples must reach the tracker at least 9 cycles apart. The lanes give at least 36
  cycles in NR and 72 in LTE.
- The decimated normal CP must be at most 255 samples, so ``ctl_lte_cp_normal`` may be at most 511 and
  ``ctl_nr_cp_normal`` at most 1,023. The 1,280-sample history must hold N + L + 1 samples.
- ``err_<g>_valid``, ``err_<g>_timing``, ``err_<g>_freq`` and ``sts_<g>_peak`` change 51 cycles after the
  cycle in which a symbol's last sample is at the tracker's pins. ``err_<g>_symbol_start`` and
  ``err_<g>_symbol_long`` follow 79 cycles after that cycle.
- ``err_<g>_symbol_start`` pulses only when the symbol counter wraps. The first symbol after reset, or after
  the group's enable rises, has no start pulse.
- A rising ``ctl_group_enable[g]`` restarts all of the group's state as after reset.
- A falling ``ctl_group_enable[g]`` stops the group. Outputs due up to the edge at which the tracker takes
  the disable still appear, and later ones do not. While the group is disabled its timing, frequency and peak
  outputs either hold or are 0, and a testbench must accept either.

Egress grid
-----------

Each lane has a grid counter e (0 to 35). It is 0 while ``core_rst_n`` is sampled 0 and counts from the first
rising edge at which it is sampled 1, so all lanes agree. The egress grid is e delayed by the lane's fixed egress
latency, and an egress period starts in a cycle P in which its phase is 0. Within a period the slots are:

.. list-table::
   :header-rows: 1

   * - Cycles from P
     - NR port
     - LTE port
   * - 0 to 3
     - round 0, carriers 0 to 3
     -
   * - 4
     -
     - carrier 0
   * - 9 to 12
     - round 1, carriers 0 to 3
     -
   * - 13
     -
     - carrier 1
   * - 18 to 21
     - round 2, carriers 0 to 3
     -
   * - 22
     -
     - carrier 2
   * - 27 to 30
     - round 3, carriers 0 to 3
     -
   * - 31
     -
     - carrier 3
   * - 32 to 35
     - inserted round, carriers 0 to 3 (section NR drift)
     -

No two egress samples leave a lane in one cycle. ``dmd_*_data``, ``dmd_*_carrier`` and ``dmd_*_slip`` are 0
in every cycle in which ``dmd_*_valid`` is 0. A testbench may check the pattern relative to the first valid
sample rather than the absolute phase of e.

Loop inputs
-----------

An output that leaves at egress cycle u has the sampling instant u - S, with S = 40. Loop inputs at the pins in
cycles up to u - S apply to it, and later ones do not. The sampling instant of an NR round is that of its
carrier 0 output. The lane pads its internal latency so that this rule holds exactly.

- Slip. A pulse on ``loop_slip[g]``, with ``loop_slip_retard[g]``, at the pins in cycle t makes a request
  pending for each carrier of group g. A carrier applies it to its first output whose sampling instant is t or
  later, with a slip term of +1 (advance) or -1 (retard), and that output has ``dmd_<g>_slip`` = 1. In the
  final revision deferral can hold it longer (section Slip deferral).
- Rate. Each processed NR round takes ``loop_nr_rate`` as it stands at the pins at the round's sampling
  instant.
- Phase step. A pulse on ``loop_nr_step_valid`` in cycle t makes ``loop_nr_step`` pending, and the first
  processed round whose sampling instant is t or later takes it, once.
- An LTE output moves its carrier's position by 1 plus the slip term. An NR output moves it by the round's
  advance plus the slip term (specification, section NR phase accumulator and resampler).
- A reference carrier's output that applies a slip, or whose round takes a phase step, also turns the group's
  decimator oscillator by the samples moved. A step's turn uses ``ctl_nr_freq_shift`` as it stands at the pins
  at the round's sampling instant (specification, section Decimators).

Starts, overflow and underflow
------------------------------

- Write start. A pulse on ``loop_write_start[g]`` at the pins in cycle t starts the group's write side. Each
  carrier's first accepted sample is its first valid sample at the pins in cycle t + 1 or later, and it becomes
  that carrier's sample index 0. A valid sample is accepted only while ``ctl_group_enable[g]`` is 1 and the
  group's write side has started. All other samples are discarded.
- Read start. A pulse on ``loop_read_start[g]`` at the pins in cycle t starts the read side. Output begins at
  round 0 of the first egress period whose P is t + 80 or later, each carrier's first output at position 0
  with phase 0 and a slip flag of 0.
- Overflow. A write of carrier c's word k overflows when k less the oldest word that the read side still holds
  or needs is 64 or more (before read start that word is 0). The write still happens, and
  ``sts_overflow[g]`` pulses once for it.
- Underflow. A fetch of a word that the write side has not written yet underflows. The samples it gives are
  unspecified, the positions keep their rule, and ``sts_underflow[g]`` pulses once for it.
- The lane follows each carrier's lead (words written less the oldest word held) exactly from -2,048 to 2,047
  words, which covers every READ_DELAY. Beyond that range its count of turns holds, so the lead it sees is 256
  words short (or over) for each turn past the end, from then on. A read start after the read base has passed
  word 255 since the write start leaves the lead short by 256 words for each such turn. The top sends a write
  start before every read start (specification, section Write side).

NR drift
--------

D is the NR drift, D = n_0 - (4Q - 1), where n_0 is carrier 0's position after the last processed round and Q
the number of egress periods begun since read start, in 9-bit wrap-aware signed arithmetic. A decision is
taken for each period start P after the first, at P's sampling instant P - S, before round 0 of P updates and
with Q still counting up to the previous period.

- D of 1 or more omits round 0 of the period. The round gives no outputs, does no phase update and moves no
  position.
- D of -1 or less adds an inserted round after round 3 (slots P + 32 to P + 35), which updates and outputs like
  any other round.
- Otherwise the period has four rounds. The first period after a read start has neither.

``sts_nr_drift`` shows D of the latest decision, saturated to 4 bits signed. It changes in cycle P - 11, 11
cycles before the period P whose decision it shows, and holds until the next decision. A write start, group
disable or reset sets it to 0, and it stays 0 until the first decision after the next read start. A read start
while reading also sets it to 0.

Slip deferral
-------------

This section holds for the final revision. The base revision reads none of ``ctl_defer_enable``,
``loop_symbol_start``, ``loop_symbol_long`` and the lane's ``ctl_<g>_symbol_len``, ``ctl_<g>_cp_normal``,
``ctl_<g>_cp_long`` and ``ctl_<g>_long_cp_period``, and its slips follow section Loop inputs alone.

With deferral on, a carrier applies a slip only at a slip point of its symbol timer, an output a quarter of the
normal CP into the timer's symbol, so that the sample it drops or repeats lies in a cyclic prefix. A slip that is
pending before the slip point of the CP in progress is applied in that CP.

Symbol timer
~~~~~~~~~~~~

Each carrier has a symbol timer with a count T, the carrier's outputs up to its next slip point, and a symbol
index s, the index within the long-CP period of the symbol that holds that slip point. With the group's
``ctl_`` values, Y_long = symbol_len + cp_long and Y_normal = symbol_len + cp_normal, and Y(s) is Y_long for
s = 0 and Y_normal for any other s. H = cp_normal >> 2 is the slip point's place in the symbol (72 for NR and
36 for LTE at the reset values), and K is 14 for NR and 3 for LTE.

- The first output after a read start sets T = H and s = 0.
- Every later output of the carrier is a slip point if T is 1 or less. A slip point sets T = Y(s) and then sets
  s to s + 1, or to 0 if s + 1 is ``ctl_<g>_long_cp_period`` or more. Any other output sets T = T - 1.
- A loaded output (below) sets T = H - K, and s = 0 if its strobe had the long-CP mark. An unmarked strobe
  leaves s as it is. The load takes the place of the count, and the output's slip-point test uses T before the
  load.
- Every output counts as one, whatever its advance and slip term, and the outputs of an inserted NR round
  count. An omitted NR round has no outputs and moves no timer.

These rules hold for any field values, and T stays between -14 and 9,214. After a load at output K of the
strobe's symbol, counting from 0, the next slip point is output H of the same symbol.

Strobe load
~~~~~~~~~~~

A pulse on ``loop_symbol_start[g]`` at the pins in cycle t, with ``loop_symbol_long[g]`` in the same cycle as
its long-CP mark, loads one output of every carrier of the group:

- NR: the outputs of the first processed round whose carrier 0 output leaves in cycle t + 36 or later.
- LTE: the outputs of the first egress period whose LTE carrier 0 slot (P + 4) is in cycle t + 19 or later.

A strobe is ignored if the round or period that it selects holds the first outputs after a read start, so a
strobe loads nothing while the group is stopped or waits for its first outputs. Two strobes that select the
same round or period load it once, with the later strobe's mark. ``loop_symbol_long`` is read only with a
strobe.

Deferral rule
~~~~~~~~~~~~~

``ctl_defer_enable[g]`` applies like a loop input: its value at the pins in cycle t holds for the outputs
whose sampling instant is t or later. An output for which deferral is enabled applies a pending slip only if
it is a slip point, or if the slip is a due retard. A retard becomes due when it is pending at an NR slip point
with deferral enabled and the round's advance there is 0. It is then applied at the carrier's next output with
an advance of 1 or more, unless a new request replaces it first. The other slip rules hold as before: a request
becomes pending at its sampling instant, a new request replaces a pending one, a retard is never applied with
an advance of 0, and requests before the first output or for a group that is not reading are discarded. With
deferral disabled the base rules hold alone. The timers run in both cases. The output that applies a slip has
``dmd_<g>_slip`` = 1.

Slip latency
~~~~~~~~~~~~

A slip that the top's loop filter decides in cycle D is at every lane's ``loop_slip`` pins in D + 3 and in
every lane's input register in D + 4, and is pending in each carrier's read position from D + 41 (LTE) or
D + 32 to D + 35 (NR, held to the end of a round's steps), as in the base. The final meets the rule that a slip reach every lane's read pointer within 4
cycles of the decision in this form. With deferral on, the pending slip is then applied at the carrier's next
slip point. Every lane loads its timers from the same strobe in the same cycle and counts the same outputs, so
all four lanes apply the slip to the same output, with the same sample index, in the same cycle.

Numerology
~~~~~~~~~~

The timers count the same symbols as the tracker only with the values below, which the reset values meet.

.. list-table::
   :header-rows: 1

   * - Field
     - NR
     - LTE
   * - ``symbol_len``
     - 4,096
     - 2,048
   * - ``cp_normal``
     - a multiple of 4 from 60 to 1,020
     - a multiple of 2 from 16 to 510
   * - ``cp_long``
     - a multiple of 4 from ``cp_normal`` to 1,020
     - a multiple of 2 from ``cp_normal`` to 1,022
   * - ``long_cp_period``
     - 1 to 31
     - 1 to 31

With any other value the timers follow the rules above as they stand, and slips are still applied only as the
deferral rule says, but the slip points need not match the tracker's symbols and can fall outside the CP. A
``long_cp_period`` of 0 acts as 1 in the timers and the tracker, so every symbol has the long CP. The tracker's
own limits are in section Tracker timing.

Deferral events that meet
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Events
     - Outcome
   * - A slip pending at a slip point
     - Applied to that output. Every carrier of the group takes it in the same round (NR) or period (LTE), and
       every lane in the same cycle.
   * - A slip at the pins in a cycle between the sampling instants of the outputs at one slip point
     - Carriers whose output there has its sampling instant at or after that cycle apply it at this slip point,
       and the others at their next one.
   * - A slip that becomes pending after a carrier's slip point, inside the CP or later
     - Waits for the carrier's next slip point. No output is flagged before then.
   * - A slip pending at an NR slip point whose round advance is 0
     - An advance slip is applied there. A retard becomes due and is applied at the carrier's next output with an
       advance of 1 or more.
   * - A new slip while one is deferred or due
     - Replaces it in every carrier that has not applied it, and waits for the carrier's next slip point. The
       older one is never applied or flagged. LTE_SLIPS or NR_SLIPS counts both.
   * - An advance and a retard sent before the same slip point
     - Only the later one is pending and applied. The two never add or cancel.
   * - Deferral turned on while a slip is pending
     - From the first output whose sampling instant is at or after the change's pin cycle, a carrier that has
       not applied the slip waits for its next slip point.
   * - Deferral turned off while a slip is deferred or due
     - Each carrier that still has it pending applies it to its first output whose sampling instant is at or
       after the change's pin cycle, and a retard to the first such output with an advance of 1 or more.
   * - Group disable, write start or core reset while a slip is deferred
     - The slip and the timers are cleared with the group's read side, and no output is flagged. The timers
       start again at the next read start.
   * - A read start while reading, with a slip deferred
     - The slip is discarded at the first output, as in the base, and the timers start again there. The
       tracker's symbol counter runs on, so the timer may differ from it until the next strobe.
   * - No strobe for one or more symbols
     - The timer runs on and takes every ``ctl_<g>_long_cp_period``-th symbol after the last marked strobe, or
       after the read start, as long. Deferred slips apply at its slip points.
   * - A strobe early or late against the timer
     - The load sets T and s as stated. Slip points follow from T alone, so a load can pass over a slip point,
       and a deferred slip then waits for the next one, or give a symbol a second slip point.
   * - A strobe whose loaded output is also a slip point
     - The slip-point test and the slip use T before the load, and the load then sets T and s as stated.
   * - The long-CP symbol
     - A marked strobe sets s = 0, so the slip point of its symbol sets T = Y_long, and the next slip point comes
       cp_long - cp_normal outputs later than after a normal symbol.
   * - A rate deviation, phase step, rate carry or drift round
     - Each output counts as one whatever its advance, so none of them moves the timer except through the
       outputs that an omitted round removes or an inserted round adds.
   * - A strobe while the group is not reading, or selecting the first outputs after a read start
     - Ignored.
   * - APPLY that changes a symbol length, CP length or long-CP period while the group reads
     - Slip points are unspecified until the group is restarted.
   * - Deferral disabled throughout
     - Every lane output, egress sample, slip flag and STATUS bit is as in the base revision, and the timers,
       LTE_SYMBOLS and NR_SYMBOLS still run. The register map differs from the base in REVISION (0x0001_0001)
       and in 0x0A8 and 0x0AC, which answer OKAY with the symbol counts where the base answers SLVERR and reads
       0. CONTROL bits 3:2 are held and read back in both revisions.

Lane status and decimated outputs
---------------------------------

- ``sts_input_ready[g]`` is 0 in reset and while ``ctl_group_enable[g]`` is 0. It becomes 1 once each of
  the group's four carriers has had a valid sample at the pins, counted from the cycle in which the enable is
  1, at a fixed latency of at most 12 cycles that is the same in every lane.
- ``sts_first_word[g]`` is 1 from at most 12 cycles after carrier 0's first word is complete at the pins
  until reset, group disable or a new write start.
- ``dec_<g>_valid`` pulses once per decimated sample, 11 cycles (NR) or 12 cycles (LTE) after the egress
  sample that completes it, in every lane. ``dec_<g>_data`` is 0 in every cycle in which ``dec_<g>_valid`` is
  0.

Top level
---------

Start sequence
~~~~~~~~~~~~~~

For each group, when the applied group enable rises, on a RESTART write, or as the core reset ends with the
group enabled, the top waits until all four lanes' ``sts_input_ready[g]`` are 1, then sends
``loop_write_start[g]``, and sends ``loop_read_start[g]`` READ_DELAY cycles later. Slips, starts and the
symbol strobe reach every lane in the same cycle, so all four lanes deliver the same sample index in the same
cycle.

AXI4-Lite
~~~~~~~~~

- Data is 32 bits. Addresses are byte addresses, and bits [1:0] are ignored.
- AW and W may come in either order or together, and B follows once both are taken. A write is accepted in
  the cycle of its later handshake. The slave holds one write and one read at a time. ``axi_awready`` stays
  0 from the AW handshake and ``axi_wready`` from the W handshake until the write's B handshake, and
  ``axi_arready`` stays 0 from an AR handshake until its R handshake. AW and W are therefore never accepted
  while B is pending, and AR never while R is pending.
- A mapped address answers OKAY and an unmapped one SLVERR. An unmapped write changes nothing, and an
  unmapped read returns 0.
- ``axi_wstrb`` is honoured per byte, and a write-only register acts only on bits in strobed bytes. A write to
  a read-only register is ignored. A read of a write-only register returns 0. Unlisted bits read 0.
- Reads of configuration registers return the register file's contents, not the shadow values in use. A read
  returns the value after each write accepted in or before the cycle of its AR handshake, and no later write.
- ``axi_awready``, ``axi_wready`` and ``axi_arready`` are 0 in every cycle in which the synchronized cfg reset
  is asserted, and no response is valid then. The readies are gated by that reset combinationally, so no
  transfer is taken at the edge at which the slave clears.
- An APPLY write loads every shadow field in one core cycle, at most 4 core cycles after the write is
  accepted, and the new values reach every partition's ``ctl_`` pins in the same cycle. RESTART and
  STATUS_CLEAR act in the core domain within the same 4 core cycles.
- Status lives in the core domain as levels, sticky flags and counters. A read returns status at most 4 core
  cycles older than its AR handshake, so no event is lost between two reads.

Register map
~~~~~~~~~~~~

Gains are unsigned with 16 fraction bits. Fields hold their reset value until written.

.. list-table::
   :header-rows: 1
   :widths: 8 18 6 68

   * - Offset
     - Name
     - Access
     - Fields (reset value)
   * - 0x000
     - REVISION
     - RO
     - [31:0] 0x0001_0000 in the base revision, 0x0001_0001 in the final
   * - 0x004
     - CONTROL
     - RW
     - [1:0] group enable (0), [3:2] slip deferral enable (0), held in both revisions and acted on by the final
       only
   * - 0x008
     - APPLY
     - WO
     - [0] write 1 to copy the whole configuration to the shadow registers
   * - 0x00C
     - RESTART
     - WO
     - [1:0] write 1 to run group g's start sequence again
   * - 0x010
     - LTE_REF
     - RW
     - [1:0] reference carrier (0), [31:16] frequency shift, signed (0)
   * - 0x014
     - NR_REF
     - RW
     - [1:0] reference carrier (0), [31:16] frequency shift, signed (0)
   * - 0x018
     - LTE_READ_DELAY
     - RW
     - [15:0] core cycles from write start to read start (4608)
   * - 0x01C
     - NR_READ_DELAY
     - RW
     - [15:0] core cycles from write start to read start (1152)
   * - 0x020
     - LTE_TIMING_GAIN
     - RW
     - [15:0] Kp (0), [31:16] Ki (0)
   * - 0x024
     - NR_TIMING_GAIN
     - RW
     - [15:0] Kp (0), [31:16] Ki (0)
   * - 0x028
     - FREQ_GAIN
     - RW
     - [15:0] LTE Kf (0), [31:16] NR Kf (0)
   * - 0x02C
     - NR_INV_CARRIER
     - RW
     - [23:0] signed scale from the filtered NR frequency error to the rate deviation (0)
   * - 0x030
     - LTE_NUMEROLOGY
     - RW
     - [12:0] symbol length (2048), [25:16] normal CP (144)
   * - 0x034
     - LTE_CP
     - RW
     - [9:0] long CP (160), [20:16] long-CP period (7), [28:24] sync offset (0)
   * - 0x038
     - NR_NUMEROLOGY
     - RW
     - [12:0] symbol length (4096), [25:16] normal CP (288)
   * - 0x03C
     - NR_CP
     - RW
     - [9:0] long CP (352), [20:16] long-CP period (14), [28:24] sync offset (0)
   * - 0x040
     - NR_RATE_OVERRIDE
     - RW
     - [23:0] signed rate deviation (0), used when [31] is 1 (0)
   * - 0x044
     - LOOP_CONTROL
     - RW
     - [0] LTE loop enable (0), [1] NR loop enable (0)
   * - 0x080
     - STATUS
     - RO
     - [3:0] LTE overflow of lanes 0 to 3, [7:4] NR overflow, [11:8] LTE underflow, [15:12] NR underflow,
       all sticky (0). [17:16] write started per group (0), [19:18] reading per group (0)
   * - 0x084
     - STATUS_CLEAR
     - WO
     - [15:0] write 1 to clear the matching sticky bit of STATUS
   * - 0x088
     - LTE_SLIPS
     - RO
     - [15:0] LTE slip requests sent, both directions, wrapping (0)
   * - 0x08C
     - NR_SLIPS
     - RO
     - [15:0] NR slip requests sent, wrapping (0)
   * - 0x090
     - LTE_FREQ
     - RO
     - [15:0] filtered LTE frequency error F, signed (0)
   * - 0x094
     - NR_FREQ
     - RO
     - [15:0] filtered NR frequency error F, signed (0)
   * - 0x098
     - NR_RATE
     - RO
     - [23:0] NR rate deviation in use, signed (0)
   * - 0x09C
     - LTE_TIMING
     - RO
     - [15:0] last LTE timing error, signed (0)
   * - 0x0A0
     - NR_TIMING
     - RO
     - [15:0] last NR timing error, signed (0)
   * - 0x0A4
     - NR_DRIFT
     - RO
     - [3:0] lane 0's ``sts_nr_drift`` (0)
   * - 0x0A8
     - LTE_SYMBOLS
     - RO
     - [15:0] LTE symbol starts sent to the lanes, wrapping (0), [31:16] those with the long-CP mark, wrapping
       (0). Final revision only
   * - 0x0AC
     - NR_SYMBOLS
     - RO
     - [15:0] NR symbol starts sent to the lanes, wrapping (0), [31:16] those with the long-CP mark, wrapping
       (0). Final revision only

STATUS bit 16 + g is 1 while all four lanes report ``sts_first_word[g]``. Bit 18 + g is 1 from the top's
``loop_read_start[g]`` until the group is disabled, restarted or reset. A READ_DELAY of 0 acts as 1. The core
reset clears every RO register except REVISION. The cfg reset returns every RW register to its reset
value.

LTE_SYMBOLS and NR_SYMBOLS count each pulse that the top sends on the group's ``loop_symbol_start``, and the
marked ones on ``loop_symbol_long``. In the base revision their addresses are unmapped. The final revision's
symbol timers need the numerology fields within the limits of section Slip deferral (Numerology), which also
gives the outcome for other values.

Requests that meet
------------------

Where two requests can meet on one address or resource, the outcome is as follows. Where the table says the
order is free, a testbench must accept either outcome.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Requests
     - Outcome
   * - AXI write and read of one configuration register
     - Section AXI4-Lite gives the outcome.
   * - STATUS_CLEAR and an event on the same sticky bit in the same core cycle
     - The event wins and the bit stays set.
   * - Status event and a read within 4 core cycles of each other
     - The order is free. The event shows in this read or the next.
   * - A slip and a resampler carry in one NR round
     - Both apply, so a carrier moves by the round's advance plus the slip term (up to 3). A retard is not
       applied to an output whose round advance is 0. It stays pending to the carrier's next round, so a
       position never moves back.
   * - A new slip while one is pending
     - The new request replaces the pending one in every carrier that has not applied it, and the older
       request is never applied.
   * - A new phase step while one is pending
     - The new step replaces the pending one.
   * - A slip or phase step and an omitted round
     - Both stay pending to the next processed round.
   * - A slip or phase step before the first output after a read start
     - Discarded if it is at the pins no later than the sampling instant of the carrier's first output (for a
       step, of the first round).
   * - A slip and a disabled group
     - A slip for a group that is disabled, or not reading, is discarded.
   * - A write start or read start while the group is disabled
     - Ignored.
   * - Group disable during traffic
     - Samples of the group are discarded from the cycle in which the disable is at the lane pins. Outputs
       already in the lane may still leave for 60 cycles, and none leaves after that until the group is
       started again by a write start and a read start.
   * - A write start while started
     - The group restarts as after reset, with its pointers at 0 and its read side stopped. Outputs of the
       old stream may still leave for 60 cycles.
   * - A read start while reading
     - The read side restarts exactly as at the first read start, from words 0 to 3 (NR) or 0 and 1 (LTE) as
       the ring holds them then. The write side is unaffected, and the overflow and underflow rules hold as
       stated.
   * - APPLY during traffic
     - Every field changes in one cycle in every lane. Gains act from the next loop update. NR_INV_CARRIER,
       NR_RATE_OVERRIDE and LOOP_CONTROL act at once: a loop that the APPLY disables clears A, I and F, and the
       rate at the lanes' pins takes its new value within 83 cycles of the APPLY's fields at the ``ctl_`` pins,
       where the loop's last rate may show first. The frequency shift acts from the decimator's next input. A phase step's turn takes the shift at
       its round's sampling instant (section Loop inputs). A change of group enable runs or stops the start
       sequence. A change of numerology leaves the decimated stream and the tracker's errors unspecified until
       the group is restarted, so software restarts the group after such a change. The tracker's errors are
       also unspecified after a change of reference carrier until the group is restarted.
   * - APPLY during a loop update
     - The update may take each gain old or new. The order is free.
   * - APPLY that changes a reference carrier
     - The decimator takes each egress sample of the carrier named at the lane pins as the sample leaves. The
       reference carrier may be changed only by an APPLY while the group's traffic is stopped, or by one whose
       change reaches the lanes between two rounds. A change inside an NR round can bring two reference
       samples closer than the 4 cycles that the decimator needs, and its output is then unspecified. LTE
       samples are at least 9 cycles apart, so in LTE every change meets the rule.
   * - APPLY during a core reset
     - No effect of its own. The shadow registers load from the register file as the core reset ends.
   * - RESTART during a start sequence, or of a disabled group
     - The sequence starts again from its wait for ``sts_input_ready``. A disabled group never completes
       the wait, and enabling it later starts it.
   * - cfg reset during an AXI transaction
     - The transaction is dropped without a response.
   * - cfg reset during an APPLY write
     - The order is free. The shadow registers either take the whole register file as it stood before the
       reset or keep their old values, never a mix.
   * - AXI read of status during a core reset
     - Returns the reset values.
