package rxa_lane_model_pkg;

  import rxa_pkg::*;
  import rxa_farrow_pkg::*;
  import rxa_tables_pkg::*;

  localparam int LTE = 0;
  localparam int NR = 1;

  // Upper bound from a word's last sample at the pins to its SRAM write. It only widens the
  // overflow and underflow bounds, so it is set generously.
  localparam int WRITE_LATENCY = 16;
  localparam int UNSET = -32'sh7fffffff;

  typedef struct {
    int        cycle;
    bit        valid;
    bit [1:0]  carrier;
    bit [31:0] data;
    bit        slip;
    bit        known;                // 0 where the specification leaves the data unspecified
  } egress_sample_t;

  typedef struct {
    int        cycle;                // egress cycle of the last input
    bit [15:0] data;
    bit        known;
  } decimated_sample_t;

  typedef struct {
    int cycle;
    int value;
  } change_t;

  typedef struct {
    int cycle;                       // egress cycle
    int slip_term;
    int step_turn;
  } oscillator_move_t;

  // ARITHMETIC

  function automatic longint round_shift(longint value, int shift);
    return (value + (longint'(1) <<< (shift - 1))) >>> shift;
  endfunction

  function automatic longint saturate(longint value, int width);
    longint high;
    longint low;
    high = (longint'(1) <<< (width - 1)) - 1;
    low = -(longint'(1) <<< (width - 1));
    if (value > high) return high;
    if (value < low) return low;
    return value;
  endfunction

  function automatic int wrap_signed(int value, int width);
    int modulus;
    int result;
    modulus = 1 << width;
    result = value % modulus;
    if (result < 0) result += modulus;
    if (result >= modulus / 2) result -= modulus;
    return result;
  endfunction

  function automatic int component_i(bit [31:0] sample);
    return int'($signed(sample[31:16]));
  endfunction

  function automatic int component_q(bit [31:0] sample);
    return int'($signed(sample[15:0]));
  endfunction

  // One Farrow output component from x[n] .. x[n+taps-1] and a 16-bit unsigned fraction.
  function automatic int farrow_component(int window[8], int taps, int mu);
    longint v[4];
    longint accumulator;
    longint h;
    for (int m = 0; m < 4; m++) begin
      accumulator = 0;
      for (int k = 0; k < taps; k++) begin
        accumulator += longint'(farrow_coeff(taps, m, k)) * longint'(window[k]);
      end
      v[m] = round_shift(accumulator, 14);
    end
    h = v[3];
    h = round_shift(h * longint'(mu), 16) + v[2];
    h = round_shift(h * longint'(mu), 16) + v[1];
    return int'(saturate(round_shift(h * longint'(mu), 16) + v[0], 16));
  endfunction

  // DECIMATOR

  class rxa_decimator_model;

    int factor;
    int taps;
    int shift;
    int phase;
    int count;
    int history_i[$];
    int history_q[$];
    bit history_known[$];

    function new(int group);
      factor = (group == NR) ? 4 : 2;
      taps = (group == NR) ? NR_DECIMATION_TAPS : LTE_DECIMATION_TAPS;
      shift = (group == NR) ? 16 : 15;
      clear();
    endfunction

    function void clear();
      phase = 0;
      count = 0;
      history_i.delete();
      history_q.delete();
      history_known.delete();
    endfunction

    function int coefficient(int index);
      if (factor == 4) return int'(nr_decimation_coeff(index));
      return int'(lte_decimation_coeff(index));
    endfunction

    // Takes one input sample; returns 1 with an output after every factor-th input. slip_term is the
    // slip applied to the input's output (-1, 0 or 1) and step_turn the turn of its round's phase step.
    function bit push(bit [31:0] sample, bit known, int freq_shift, output bit [15:0] result,
                      output bit result_known, input int slip_term = 0, input int step_turn = 0);
      longint x_i;
      longint x_q;
      longint cosine;
      longint sine;
      longint accumulator_i;
      longint accumulator_q;
      int out_i;
      int out_q;

      x_i = component_i(sample);
      x_q = component_q(sample);

      // A slip or phase step moves the read against the stream, and the oscillator turns with it
      if (count > 0) phase = (phase + slip_term * freq_shift + step_turn) & 16'hffff;
      cosine = oscillator_cos(phase[15:8]);
      sine = oscillator_sin(phase[15:8]);
      history_i.push_front(int'(saturate(round_shift(x_i * cosine + x_q * sine, 11), 16)));
      history_q.push_front(int'(saturate(round_shift(x_q * cosine - x_i * sine, 11), 16)));
      history_known.push_front(known);
      if (history_i.size() > taps) begin
        void'(history_i.pop_back());
        void'(history_q.pop_back());
        void'(history_known.pop_back());
      end
      phase = (phase + freq_shift) & 16'hffff;

      result = '0;
      result_known = 1'b1;
      count++;
      if (count % factor != 0) return 1'b0;
      accumulator_i = 0;
      accumulator_q = 0;
      for (int i = 0; i < history_i.size(); i++) begin
        accumulator_i += longint'(coefficient(i)) * longint'(history_i[i]);
        accumulator_q += longint'(coefficient(i)) * longint'(history_q[i]);
        if (!history_known[i]) result_known = 1'b0;
      end
      out_i = int'(saturate(round_shift(accumulator_i, shift), 8));
      out_q = int'(saturate(round_shift(accumulator_q, shift), 8));
      result = {out_i[7:0], out_q[7:0]};
      return 1'b1;
    endfunction

  endclass

  // LANE

  // One lane at its pins. In each cycle t, report the levels first (group enables first), then
  // the DFE sample and the pulses of t in either order, then call advance(t) and read
  // egress(g, t), dec_pop(g, ..) and the status functions. A write start in t discards the sample
  // of t whichever comes first, since samples are accepted from t+1. Cycles never decrease. In
  // core reset report nothing and call reset() each cycle. Egress is predicted once
  // set_grid_phase() has given the period start, which a bench learns from the first valid sample
  // after reset. drift_decisions holds the sampling instant (P - S) and D of every decision, and a
  // caller may pop it.
  //
  // At a write start or read start while reading, the old run's outputs whose sampling instant
  // is before the pulse are predicted with their data. That data is marked unknown where the
  // specification leaves it open: a word that was completed less than WRITE_LATENCY cycles before
  // a write start may still have been in the write queue that the restart empties, and a word
  // whose address the new run has already written again may have been fetched after that write.
  // The read side stops at a write start, so the old run's fetches are compared with the old
  // write pointers only, and a fetch that may come after the stop is a possible underflow at most.
  // After a group disable or a write start while reading, old
  // outputs may still leave for 60 cycles but need not, so a bench should also accept none in that
  // window, together with the decimator outputs that depend on them.
  class rxa_lane_model;

    int taps;

    // grid
    bit phase_known;
    int grid_phase;                  // egress periods start at cycles equal to this mod 36
    int processed[2];                // last egress cycle evaluated per group

    // configuration levels at the pins
    bit enabled[2];
    change_t ref_carrier_changes[2][$];
    change_t freq_shift_changes[2][$];
    change_t rate_changes[$];

    // write side
    bit started[2];
    bit seen[8];                     // index g*4+c
    bit [31:0] samples[8][$];
    int word_done[8][$];             // cycle of each word's last sample
    int first_word[2];
    int write_sample_base[8];        // a write start begins a new epoch in the same arrays
    int write_word_base[8];
    int run_sample_base[8];          // epoch that the read side reads
    int run_word_base[8];
    int run_word_limit[8];
    bit run_draining[2];             // the read side still drains an epoch that a write start ended
    int write_start_at[2];           // cycle of the last write start pulse
    int accepted_at[8];              // cycle of the last accepted sample
    int run_stop_at[8];              // write start that ended the epoch being read, or UNSET

    // read side: start and stop requests waiting for their sampling instant
    change_t run_events[2][$];       // value 1 start, 0 stop
    bit reading[2];
    int first_period[2];
    int position[8];
    change_t slips[2][$];            // value 1 retard
    int slip_next[8];
    bit slip_pending[8];
    bit slip_retard[8];
    change_t steps[$];
    int step_next;
    bit step_pending;
    int step_value;
    int frac;
    int round_advance;
    int round_turn;                  // oscillator turn of the round's phase step, 2^-16 turn
    bit round_active;
    bit round_first;
    bit omit_round;
    bit insert_round;
    int drift;                       // D of the last decision
    change_t drift_decisions[$];     // sampling instant of each decision and its D

    // results
    egress_sample_t egress_queue[2][$];
    decimated_sample_t decimated_queue[2][$];
    oscillator_move_t oscillator_moves[2][$];   // outputs with a slip or a step turn
    rxa_decimator_model decimator[2];

    // fault bounds
    int fetch_time[int];             // key (g*4+c) << 20 | word
    int used_word[8];
    bit word_known[int];
    int history_cycle[8][$];
    int history_position[8][$];
    change_t pending_writes[2][$];   // cycle of completion, value carrier << 20 | word
    int overflow_definite[2];
    int overflow_possible[2];
    int underflow_definite[2];
    int underflow_possible[2];

    // event counts, for a bench to show what it reached
    int omitted_rounds;
    int inserted_rounds;
    int deferred_retards;
    int applied_slips[2];

    function new(int resampler_taps = RESAMPLER_TAPS);
      taps = resampler_taps;
      omitted_rounds = 0;
      inserted_rounds = 0;
      deferred_retards = 0;
      applied_slips = '{0, 0};
      decimator[LTE] = new(LTE);
      decimator[NR] = new(NR);
      reset();
    endfunction

    // CONTROL EVENTS

    // Core reset at the pins: every state back to its reset value, grid phase unknown.
    function void reset();
      phase_known = 1'b0;
      grid_phase = 0;
      rate_changes.delete();
      steps.delete();
      step_next = 0;
      step_pending = 1'b0;
      for (int g = 0; g < 2; g++) begin
        enabled[g] = 1'b0;
        ref_carrier_changes[g].delete();
        freq_shift_changes[g].delete();
        slips[g].delete();
        oscillator_moves[g].delete();
        processed[g] = UNSET;
        write_start_at[g] = UNSET;
        for (int c = 0; c < 4; c++) begin
          slip_next[g * 4 + c] = 0;
          accepted_at[g * 4 + c] = UNSET;
        end
        overflow_definite[g] = 0;
        overflow_possible[g] = 0;
        underflow_definite[g] = 0;
        underflow_possible[g] = 0;
        stop_group(g);
      end
      drift = 0;
      drift_decisions.delete();
    endfunction

    function void set_grid_phase(int phase);
      phase_known = 1'b1;
      grid_phase = ((phase % GRID_PERIOD) + GRID_PERIOD) % GRID_PERIOD;
    endfunction

    // A disable stops the write side at once. The read side drains like after a write start.
    function void set_group_enable(int cycle, int g, bit value);
      if (enabled[g] && !value) begin
        clear_write_side(g, 1'b1);
        run_draining[g] = reading[g];
        run_events[g].delete();
        run_events[g].push_back('{cycle, 0});
        decimator[g].clear();
      end
      if (!enabled[g] && value) begin
        for (int c = 0; c < 4; c++) seen[g * 4 + c] = 1'b0;
      end
      enabled[g] = value;
    endfunction

    function void set_ref_carrier(int cycle, int g, int carrier);
      ref_carrier_changes[g].push_back('{cycle, carrier});
    endfunction

    function void set_freq_shift(int cycle, int g, int value);
      freq_shift_changes[g].push_back('{cycle, value & 16'hffff});
    endfunction

    // loop_nr_rate as a signed integer.
    function void set_nr_rate(int cycle, int value);
      rate_changes.push_back('{cycle, value});
    endfunction

    // loop_nr_step_valid pulse with loop_nr_step as a signed integer.
    function void nr_step(int cycle, int value);
      steps.push_back('{cycle, value});
    endfunction

    function void slip(int cycle, int g, bit retard);
      slips[g].push_back('{cycle, int'(retard)});
    endfunction

    // A write start while started restarts the group. Like every loop input, it stops the read
    // side from the output whose sampling instant it reaches.
    function void write_start(int cycle, int g);
      if (!enabled[g]) return;
      for (int c = 0; c < 4; c++) begin
        int index;
        index = g * 4 + c;
        if (started[g] && accepted_at[index] == cycle) begin
          if ((samples[index].size() - write_sample_base[index]) % 4 == 0) void'(word_done[index].pop_back());
          void'(samples[index].pop_back());
        end
      end
      clear_write_side(g, 1'b1);
      write_start_at[g] = cycle;
      for (int c = 0; c < 4; c++) begin
        if (run_stop_at[g * 4 + c] == UNSET) run_stop_at[g * 4 + c] = cycle;
      end
      started[g] = 1'b1;
      run_draining[g] = reading[g];
      run_events[g].push_back('{cycle, 0});
    endfunction

    // The decimator restarts at once, so a draining read side still feeds it.
    function void read_start(int cycle, int g);
      if (!enabled[g]) return;
      run_events[g].push_back('{cycle, 1});
      decimator[g].clear();
    endfunction

    // A valid DFE sample at the pins.
    function void dfe_sample(int cycle, bit [2:0] tag, bit [31:0] data);
      int g;
      int index;
      g = tag[2];
      index = g * 4 + tag[1:0];
      if (!enabled[g]) return;
      seen[index] = 1'b1;
      if (!started[g] || cycle <= write_start_at[g]) return;
      accepted_at[index] = cycle;
      samples[index].push_back(data);
      if ((samples[index].size() - write_sample_base[index]) % 4 == 0) begin
        word_done[index].push_back(cycle);
        pending_writes[g].push_back('{cycle, (int'(tag[1:0]) << 20) | (word_done[index].size() - write_word_base[index] - 1)});
        if (tag[1:0] == 0 && first_word[g] < 0) first_word[g] = cycle;
      end
    endfunction

    // EVALUATION

    function void advance(int cycle);
      for (int g = 0; g < 2; g++) begin
        if (processed[g] == UNSET) processed[g] = cycle - 1;
        while (processed[g] < cycle) begin
          if (!phase_known && (reading[g] || run_events[g].size() > 0)) break;
          processed[g]++;
          evaluate_slot(g, processed[g]);
        end
        classify_writes(g);
      end
    endfunction

    // Expected egress of group g in cycle (after advance(cycle)).
    function egress_sample_t egress(int g, int cycle);
      egress_sample_t sample;
      sample = '{cycle: cycle, valid: 1'b0, carrier: 2'd0, data: 32'd0, slip: 1'b0, known: 1'b1};
      while (egress_queue[g].size() > 0 && egress_queue[g][0].cycle < cycle) void'(egress_queue[g].pop_front());
      if (egress_queue[g].size() > 0 && egress_queue[g][0].cycle == cycle) sample = egress_queue[g].pop_front();
      return sample;
    endfunction

    // Slip term and step turn of group g's output that leaves in the cycle, for a decimator model that
    // takes observed egress. Cycles must not decrease.
    function void oscillator_move(int g, int cycle, output int slip_term, output int step_turn);
      slip_term = 0;
      step_turn = 0;
      while (oscillator_moves[g].size() > 0 && oscillator_moves[g][0].cycle < cycle) void'(oscillator_moves[g].pop_front());
      if (oscillator_moves[g].size() > 0 && oscillator_moves[g][0].cycle == cycle) begin
        slip_term = oscillator_moves[g][0].slip_term;
        step_turn = oscillator_moves[g][0].step_turn;
      end
    endfunction

    // Next expected decimator output of group g, in order.
    function bit dec_pop(int g, output decimated_sample_t sample);
      if (decimated_queue[g].size() == 0) return 1'b0;
      sample = decimated_queue[g].pop_front();
      return 1'b1;
    endfunction

    function bit input_ready(int g);
      return enabled[g] && seen[g * 4] && seen[g * 4 + 1] && seen[g * 4 + 2] && seen[g * 4 + 3];
    endfunction

    function bit write_started(int g);
      return started[g];
    endfunction

    // Cycle of carrier 0's fourth sample since write start, or -1.
    function int first_word_cycle(int g);
      return first_word[g];
    endfunction

    function bit read_active(int g);
      return reading[g] || run_events[g].size() > 0;
    endfunction

    // First egress period of the running read side, or -1.
    function int read_first_period(int g);
      return reading[g] ? first_period[g] : -1;
    endfunction

    // Bounds on the sts_overflow and sts_underflow pulses since reset.
    function void fault_bounds(int g, output int overflow_low, output int overflow_high,
                               output int underflow_low, output int underflow_high);
      overflow_low = overflow_definite[g];
      overflow_high = overflow_possible[g];
      foreach (pending_writes[g][i]) begin
        int index;
        int oldest;
        index = g * 4 + (pending_writes[g][i].value >> 20);
        oldest = (history_position[index].size() > 0) ? (history_position[index][$] >> 2) - 3 : 0;
        if ((pending_writes[g][i].value & 20'hfffff) - oldest >= RING_WORDS) overflow_high++;
      end
      underflow_low = underflow_definite[g];
      underflow_high = underflow_possible[g];
      if (reading[g]) begin
        foreach (fetch_time[key]) begin
          int index;
          int word;
          index = key >> 20;
          word = key & 20'hfffff;
          if (index / 4 == g && word > used_word[index] &&
              (run_word_base[index] + word >= run_word_limit[index] ||
               run_word_base[index] + word >= word_done[index].size() ||
               word_done[index][run_word_base[index] + word] + WRITE_LATENCY >= fetch_time[key])) begin
            underflow_high++;
          end
        end
      end
    endfunction

    // INTERNAL

    // Value of a pin level in a cycle: 0 rate, 1 reference carrier, 2 frequency shift.
    function int level_at(int which, int g, int cycle);
      change_t changes[$];
      case (which)
        0: changes = rate_changes;
        1: changes = ref_carrier_changes[g];
        default: changes = freq_shift_changes[g];
      endcase
      for (int i = changes.size() - 1; i >= 0; i--) begin
        if (changes[i].cycle <= cycle) return changes[i].value;
      end
      return 0;
    endfunction

    // Samples stay when the read side may still drain the old epoch.
    function void clear_write_side(int g, bit keep);
      started[g] = 1'b0;
      first_word[g] = -1;
      pending_writes[g].delete();
      for (int c = 0; c < 4; c++) begin
        int index;
        index = g * 4 + c;
        if (!keep) begin
          samples[index].delete();
          word_done[index].delete();
          run_sample_base[index] = 0;
          run_word_base[index] = 0;
        end
        history_cycle[index].delete();
        history_position[index].delete();
        write_sample_base[index] = samples[index].size();
        write_word_base[index] = word_done[index].size();
        run_word_limit[index] = keep ? write_word_base[index] : 32'h7fffffff;
      end
    endfunction

    function void stop_group(int g);
      clear_write_side(g, 1'b0);
      reading[g] = 1'b0;
      run_events[g].delete();
      decimator[g].clear();
      for (int c = 0; c < 4; c++) seen[g * 4 + c] = 1'b0;
    endfunction

    // Fetches that the old run queued and never used. Each may have been served before the stop,
    // against the old write pointers, so an unwritten word is a possible underflow.
    function void close_fetches(int g, int pulse);
      int stale[$];
      foreach (fetch_time[key]) begin
        int index;
        int word;
        index = key >> 20;
        word = key & 20'hfffff;
        if (index / 4 != g) continue;
        if (word > used_word[index] &&
            (run_word_base[index] + word >= run_word_limit[index] ||
             run_word_base[index] + word >= word_done[index].size() ||
             word_done[index][run_word_base[index] + word] + WRITE_LATENCY >= fetch_time[key])) begin
          underflow_possible[g]++;
        end
        stale.push_back(key);
      end
      foreach (stale[i]) fetch_time.delete(stale[i]);
    endfunction

    function void begin_run(int g, int start);
      int earliest;
      reading[g] = 1'b1;
      earliest = start + READ_START_LEAD;
      first_period[g] = earliest + ((grid_phase - earliest) % GRID_PERIOD + GRID_PERIOD) % GRID_PERIOD;
      for (int c = 0; c < 4; c++) begin
        int index;
        index = g * 4 + c;
        position[index] = 0;
        slip_pending[index] = 1'b0;
        used_word[index] = -1;
        run_sample_base[index] = write_sample_base[index];
        run_word_base[index] = write_word_base[index];
        run_word_limit[index] = 32'h7fffffff;
        run_stop_at[index] = UNSET;
        run_draining[g] = 1'b0;
        history_cycle[index].delete();
        history_position[index].delete();
        begin
          int stale[$];
          foreach (fetch_time[key]) begin
            if ((key >> 20) == index) stale.push_back(key);
          end
          foreach (stale[i]) fetch_time.delete(stale[i]);
        end
        for (int w = 0; w < ((g == NR) ? 4 : 2); w++) fetch_time[(index << 20) | w] = start + 1;
      end
      if (g == NR) begin
        frac = 0;
        drift = 0;
        round_active = 1'b0;
      end
    endfunction

    function void evaluate_slot(int g, int cycle);
      int offset;
      int period;
      int index;

      while (run_events[g].size() > 0 && cycle - LOOP_SAMPLE_LEAD >= run_events[g][0].cycle) begin
        change_t run_event;
        run_event = run_events[g].pop_front();
        if (reading[g]) close_fetches(g, run_event.cycle);
        if (run_event.value == 1) begin_run(g, run_event.cycle);
        else reading[g] = 1'b0;
      end
      if (!reading[g] || cycle < first_period[g]) return;

      offset = ((cycle - grid_phase) % GRID_PERIOD + GRID_PERIOD) % GRID_PERIOD;
      period = (cycle - offset - first_period[g]) / GRID_PERIOD;

      if (g == LTE) begin
        if (offset % 9 != 4) return;
        output_sample(g, offset / 9, cycle, period == 0, 1);
        return;
      end

      // NR rounds
      if (offset < 32) begin
        if (offset % 9 > 3) return;
        index = offset % 9;
      end else begin
        index = offset - 32;
      end
      if (index == 0) begin
        if (offset == 0) begin
          omit_round = 1'b0;
          insert_round = 1'b0;
          if (period > 0) begin
            drift = wrap_signed(position[NR * 4] - (4 * period - 1), 9);
            drift_decisions.push_back('{cycle - LOOP_SAMPLE_LEAD, drift});
            if (drift >= 1) omit_round = 1'b1;
            if (drift <= -1) insert_round = 1'b1;
            omitted_rounds += omit_round;
            inserted_rounds += insert_round;
          end
        end
        round_active = !((offset == 0 && omit_round) || (offset == 32 && !insert_round));
        round_first = (period == 0 && offset == 0);
        if (round_active && !round_first) update_phase(cycle - LOOP_SAMPLE_LEAD);
        if (round_active && round_first) begin
          absorb_steps(cycle - LOOP_SAMPLE_LEAD);
          step_pending = 1'b0;
          round_turn = 0;
        end
      end
      if (!round_active) return;
      output_sample(g, index, cycle, round_first, round_advance);
    endfunction

    function void absorb_steps(int instant);
      while (step_next < steps.size() && steps[step_next].cycle <= instant) begin
        step_pending = 1'b1;
        step_value = steps[step_next].value;
        step_next++;
      end
    endfunction

    function void update_phase(int instant);
      longint sum;
      int rate;
      int step;
      rate = level_at(0, 0, instant);
      absorb_steps(instant);
      step = step_pending ? step_value : 0;
      step_pending = 1'b0;
      sum = longint'(frac) + (longint'(1) <<< 24) + longint'(rate) + (longint'(step) <<< 8);
      round_advance = int'(sum >>> 24);
      frac = int'(sum & 24'hffffff);

      // the shift is signed here, at the round's sampling instant
      round_turn = int'(round_shift(longint'($signed(16'(level_at(2, NR, instant)))) * longint'(step), 16));
    endfunction

    function void output_sample(int g, int carrier, int cycle, bit first, int advance);
      int index;
      int instant;
      int round_instant;
      int move;
      int slip_term;
      int step_turn;
      int old_word;
      int new_word;
      bit flag;
      bit known;
      int window_i[8];
      int window_q[8];
      int width;
      bit [31:0] data;
      egress_sample_t sample;
      int reference_carrier;

      index = g * 4 + carrier;
      instant = cycle - LOOP_SAMPLE_LEAD;

      // Slips are taken at carrier 0's sampling instant for the whole NR round, so that its four
      // carriers slip in the same round.
      round_instant = (g == NR) ? instant - carrier : instant;
      while (slip_next[index] < slips[g].size() && slips[g][slip_next[index]].cycle <= round_instant) begin
        slip_pending[index] = 1'b1;
        slip_retard[index] = slips[g][slip_next[index]].value[0];
        slip_next[index]++;
      end

      flag = 1'b0;
      slip_term = 0;
      if (first) begin
        slip_pending[index] = 1'b0;
        position[index] = 0;
      end else begin
        move = advance;
        if (slip_pending[index]) begin
          if (!slip_retard[index]) begin
            move += 1;
            flag = 1'b1;
            slip_pending[index] = 1'b0;
          end else if (g == LTE || advance > 0) begin
            move -= 1;
            flag = 1'b1;
            slip_pending[index] = 1'b0;
          end else begin
            deferred_retards++;
          end
        end
        applied_slips[g] += flag;
        slip_term = flag ? (slip_retard[index] ? -1 : 1) : 0;
        old_word = position[index] >> 2;
        position[index] += move;
        new_word = position[index] >> 2;
        if (new_word != old_word) fetch_time[(index << 20) | (new_word + ((g == NR) ? 3 : 1))] = instant;
      end
      if (!run_draining[g]) begin
        history_cycle[index].push_back(cycle);
        history_position[index].push_back(position[index]);
      end

      // window and its certainty
      width = (g == NR) ? taps : 1;
      for (int w = used_word[index] + 1; w <= (position[index] + width - 1) >> 2; w++) begin
        classify_fetch(g, carrier, w, cycle);
        used_word[index] = w;
      end
      known = 1'b1;
      for (int w = position[index] >> 2; w <= (position[index] + width - 1) >> 2; w++) begin
        if (!word_known.exists((index << 20) | w) || !word_known[(index << 20) | w]) known = 1'b0;
      end
      for (int k = 0; k < 8; k++) begin
        window_i[k] = 0;
        window_q[k] = 0;
        if (k < width && run_sample_base[index] + position[index] + k < samples[index].size()) begin
          window_i[k] = component_i(samples[index][run_sample_base[index] + position[index] + k]);
          window_q[k] = component_q(samples[index][run_sample_base[index] + position[index] + k]);
        end
      end
      if (g == NR) begin
        int mu;
        int out_i;
        int out_q;
        mu = (frac >> 8) & 16'hffff;
        out_i = farrow_component(window_i, taps, mu);
        out_q = farrow_component(window_q, taps, mu);
        data = {out_i[15:0], out_q[15:0]};
      end else begin
        data = {window_i[0][15:0], window_q[0][15:0]};
      end
      if (!known) data = '0;

      sample = '{cycle: cycle, valid: 1'b1, carrier: carrier[1:0], data: data, slip: flag, known: known};
      egress_queue[g].push_back(sample);

      // decimator input
      step_turn = (g == NR) ? round_turn : 0;
      if (slip_term != 0 || step_turn != 0) oscillator_moves[g].push_back('{cycle, slip_term, step_turn});
      reference_carrier = level_at(1, g, cycle);
      if (carrier == reference_carrier) begin
        bit [15:0] result;
        bit result_known;
        if (decimator[g].push(data, known, level_at(2, g, cycle), result, result_known, slip_term, step_turn)) begin
          decimated_queue[g].push_back('{cycle: cycle, data: result, known: result_known});
        end
      end
    endfunction

    // Called at the first use of word w by a carrier.
    function void classify_fetch(int g, int carrier, int w, int cycle);
      int index;
      int key;
      int done;
      int fetched;
      bit possible;
      bit stopped;
      bit overwritten;
      index = g * 4 + carrier;
      key = (index << 20) | w;
      fetched = fetch_time.exists(key) ? fetch_time[key] : cycle - LOOP_SAMPLE_LEAD;
      done = (run_word_base[index] + w < word_done[index].size() && run_word_base[index] + w < run_word_limit[index]) ?
             word_done[index][run_word_base[index] + w] : 32'h7fffffff;
      possible = (done == 32'h7fffffff) || (done + WRITE_LATENCY >= fetched);
      if (possible) underflow_possible[g]++;

      // A word that the old run first uses after a write start may have been fetched after its read
      // side stopped, which no compare sees, so it is a possible underflow only.
      stopped = run_stop_at[index] != UNSET && cycle > run_stop_at[index] + 1;
      if ((done == 32'h7fffffff || done >= cycle - 1) && !stopped) underflow_definite[g]++;
      overwritten = (run_word_base[index] + w + RING_WORDS < word_done[index].size()) &&
                    (word_done[index][run_word_base[index] + w + RING_WORDS] + 1 < cycle);
      if (run_word_base[index] + w >= run_word_limit[index]) overwritten = 1'b1;

      // old run after a write start: the restart empties the write queue, and the new run
      // writes the same addresses again from word 0
      if (run_stop_at[index] != UNSET) begin
        int again;
        if (done != 32'h7fffffff && done + WRITE_LATENCY >= run_stop_at[index]) overwritten = 1'b1;
        again = write_word_base[index] + (w % RING_WORDS);
        if (again < word_done[index].size() && word_done[index][again] < cycle) overwritten = 1'b1;
      end
      word_known[key] = !possible && !overwritten;
      if (fetch_time.exists(key)) fetch_time.delete(key);
    endfunction

    // Overflow bounds of each completed word once every output that could matter is known.
    function void classify_writes(int g);
      while (pending_writes[g].size() > 0 &&
             pending_writes[g][0].cycle + WRITE_LATENCY + LOOP_SAMPLE_LEAD <= processed[g]) begin
        change_t write;
        int index;
        int word;
        int low;
        int high;
        int previous;
        write = pending_writes[g].pop_front();
        index = g * 4 + (write.value >> 20);
        word = write.value & 20'hfffff;
        previous = 0;
        low = 32'h7fffffff;
        high = 0;
        for (int i = history_cycle[index].size() - 1; i >= 0; i--) begin
          if (history_cycle[index][i] <= write.cycle + 2) begin
            previous = history_position[index][i];
            break;
          end
          if (history_cycle[index][i] <= write.cycle + WRITE_LATENCY + LOOP_SAMPLE_LEAD) begin
            low = (history_position[index][i] < low) ? history_position[index][i] : low;
            high = (history_position[index][i] > high) ? history_position[index][i] : high;
          end
        end
        low = (previous < low) ? previous : low;
        high = (previous > high) ? previous : high;
        if (word - (high >> 2) >= RING_WORDS) overflow_definite[g]++;
        if (word - (low >> 2) >= RING_WORDS) overflow_possible[g]++;
      end
    endfunction

  endclass

endpackage
