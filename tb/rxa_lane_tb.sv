`timescale 1ns / 1ps

module rxa_lane_tb;

  import rxa_pkg::*;
  import rxa_lane_model_pkg::*;

  localparam int WATCHDOG_CYCLES = 40000;
  localparam int MAX_ERRORS = 10;
  localparam int STATUS_LATENCY_LIMIT = 12;
  localparam int DEC_LATENCY_LIMIT = 64;
  localparam int STOP_WINDOW = 60;           // cycles after a stop in which outputs may still leave
  localparam int FLOOD_LEAD = 544;           // words ahead, between 512 and 576

  // CLOCK AND PINS

  real period_ns = 0.904225;
  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [3:0] scan_in = '0;
  logic [3:0] scan_out;

  logic [31:0] dfe_data = '0;
  logic [2:0] dfe_tag = '0;
  logic dfe_valid = 1'b0;

  logic [31:0] dmd_lte_data;
  logic [1:0] dmd_lte_carrier;
  logic dmd_lte_valid;
  logic dmd_lte_slip;
  logic [31:0] dmd_nr_data;
  logic [1:0] dmd_nr_carrier;
  logic dmd_nr_valid;
  logic dmd_nr_slip;
  logic [15:0] dec_lte_data;
  logic dec_lte_valid;
  logic [15:0] dec_nr_data;
  logic dec_nr_valid;

  logic [1:0] loop_write_start = '0;
  logic [1:0] loop_read_start = '0;
  logic [1:0] loop_slip = '0;
  logic [1:0] loop_slip_retard = '0;
  logic [23:0] loop_nr_rate = '0;
  logic [15:0] loop_nr_step = '0;
  logic loop_nr_step_valid = 1'b0;
  logic [1:0] loop_symbol_start = '0;
  logic [1:0] loop_symbol_long = '0;

  logic [1:0] ctl_group_enable = '0;
  logic [1:0] ctl_lte_ref_carrier = '0;
  logic [1:0] ctl_nr_ref_carrier = '0;
  logic [15:0] ctl_lte_freq_shift = '0;
  logic [15:0] ctl_nr_freq_shift = '0;
  logic [1:0] ctl_defer_enable = '0;
  logic [12:0] ctl_lte_symbol_len = 13'd2048;
  logic [12:0] ctl_nr_symbol_len = 13'd4096;
  logic [9:0] ctl_lte_cp_normal = 10'd144;
  logic [9:0] ctl_lte_cp_long = 10'd160;
  logic [9:0] ctl_nr_cp_normal = 10'd288;
  logic [9:0] ctl_nr_cp_long = 10'd352;
  logic [4:0] ctl_lte_long_cp_period = 5'd7;
  logic [4:0] ctl_nr_long_cp_period = 5'd14;

  logic [1:0] sts_input_ready;
  logic [1:0] sts_first_word;
  logic [1:0] sts_overflow;
  logic [1:0] sts_underflow;
  logic [3:0] sts_nr_drift;

  rxa_lane dut (
    .core_clk               (core_clk),
    .core_rst_n             (core_rst_n),
    .test_mode              (test_mode),
    .scan_en                (scan_en),
    .scan_in                (scan_in),
    .scan_out               (scan_out),
    .dfe_data               (dfe_data),
    .dfe_tag                (dfe_tag),
    .dfe_valid              (dfe_valid),
    .dmd_lte_data           (dmd_lte_data),
    .dmd_lte_carrier        (dmd_lte_carrier),
    .dmd_lte_valid          (dmd_lte_valid),
    .dmd_lte_slip           (dmd_lte_slip),
    .dmd_nr_data            (dmd_nr_data),
    .dmd_nr_carrier         (dmd_nr_carrier),
    .dmd_nr_valid           (dmd_nr_valid),
    .dmd_nr_slip            (dmd_nr_slip),
    .dec_lte_data           (dec_lte_data),
    .dec_lte_valid          (dec_lte_valid),
    .dec_nr_data            (dec_nr_data),
    .dec_nr_valid           (dec_nr_valid),
    .loop_write_start       (loop_write_start),
    .loop_read_start        (loop_read_start),
    .loop_slip              (loop_slip),
    .loop_slip_retard       (loop_slip_retard),
    .loop_nr_rate           (loop_nr_rate),
    .loop_nr_step           (loop_nr_step),
    .loop_nr_step_valid     (loop_nr_step_valid),
    .loop_symbol_start      (loop_symbol_start),
    .loop_symbol_long       (loop_symbol_long),
    .ctl_group_enable       (ctl_group_enable),
    .ctl_lte_ref_carrier    (ctl_lte_ref_carrier),
    .ctl_nr_ref_carrier     (ctl_nr_ref_carrier),
    .ctl_lte_freq_shift     (ctl_lte_freq_shift),
    .ctl_nr_freq_shift      (ctl_nr_freq_shift),
    .ctl_defer_enable       (ctl_defer_enable),
    .ctl_lte_symbol_len     (ctl_lte_symbol_len),
    .ctl_nr_symbol_len      (ctl_nr_symbol_len),
    .ctl_lte_cp_normal      (ctl_lte_cp_normal),
    .ctl_lte_cp_long        (ctl_lte_cp_long),
    .ctl_nr_cp_normal       (ctl_nr_cp_normal),
    .ctl_nr_cp_long         (ctl_nr_cp_long),
    .ctl_lte_long_cp_period (ctl_lte_long_cp_period),
    .ctl_nr_long_cp_period  (ctl_nr_long_cp_period),
    .sts_input_ready        (sts_input_ready),
    .sts_first_word         (sts_first_word),
    .sts_overflow           (sts_overflow),
    .sts_underflow          (sts_underflow),
    .sts_nr_drift           (sts_nr_drift)
  );

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) core_clk = ~core_clk;
  end

  // RANDOM NUMBERS

  // Own generator, so that the stimulus does not depend on how a simulator seeds $urandom.
  longint unsigned random_state = 64'h9e37_79b9_7f4a_7c15;

  function automatic int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[47:16];
  endfunction

  function automatic int random_range(int low, int high);
    int unsigned value;
    value = random_word();
    return low + int'(value % (high - low + 1));
  endfunction

  // Mostly moderate amplitudes, with some full-scale values to reach the saturations.
  function automatic logic [31:0] random_sample();
    int unsigned choice;
    logic [15:0] i_part;
    logic [15:0] q_part;
    choice = random_word() % 20;
    i_part = random_word();
    q_part = random_word();
    if (choice < 14) begin
      i_part = {{4{i_part[11]}}, i_part[11:0]};
      q_part = {{4{q_part[11]}}, q_part[11:0]};
    end else if (choice < 19) begin
      i_part = {{2{i_part[13]}}, i_part[13:0]};
      q_part = {{2{q_part[13]}}, q_part[13:0]};
    end
    return {i_part, q_part};
  endfunction

  function automatic logic [31:0] full_scale_sample();
    logic [15:0] parts[2];
    for (int k = 0; k < 2; k++) begin
      case (random_word() % 3)
        0: parts[k] = 16'h7fff;
        1: parts[k] = 16'h8000;
        default: parts[k] = 16'(random_word());
      endcase
    end
    return {parts[0], parts[1]};
  endfunction

  // REQUESTS FROM THE TEST PROGRAM

  // The test program writes these at the rising edge, and the driver applies them at the next
  // falling edge, so both sides see one order.
  bit request_rst_n = 1'b0;
  bit [1:0] request_enable = '0;
  bit [1:0] request_write_start = '0;
  bit [1:0] request_read_start = '0;
  bit [1:0] request_slip = '0;
  bit [1:0] request_retard = '0;
  bit request_step = 1'b0;
  int request_step_value = 0;
  int request_rate = 0;
  int request_ref[2] = '{0, 0};
  int request_shift[2] = '{0, 0};
  bit traffic_on = 1'b0;
  localparam int FIXED = 0;                  // the egress pattern
  localparam int SHUFFLED = 1;               // 20 samples in random slots and order
  localparam int BURST = 2;                  // back to back, so that words complete together
  int traffic_order = FIXED;
  bit traffic_full_scale = 1'b0;
  bit [7:0] traffic_mask = 8'hff;            // bit g*4+c
  int traffic_extra[8] = '{default: 0};      // FIXED only: more samples a period, in the free slots
  bit request_sample = 1'b0;                 // one extra NR carrier 0 sample
  bit traffic_constant = 1'b0;
  logic [31:0] traffic_value = '0;

  // DRIVER STATE

  rxa_lane_model model;
  string test_name = "workload";
  int seed = 1;
  int cycle = 0;
  int errors = 0;
  string first_error = "";
  bit finished = 1'b0;
  bit verbose = 1'b0;
  int max_errors = MAX_ERRORS;

  int reset_run = 0;                         // earlier cycles in a row with core_rst_n = 0
  int release_cycle = 0;
  int reset_cycle = -1000;
  bit grid_known = 1'b0;
  int grid_latency = 0;                      // egress period start minus reset release, mod 36
  bit [1:0] previous_enable = '0;
  int pushed_ref[2] = '{-1, -1};
  int pushed_shift[2] = '{-1, -1};
  int pushed_rate = 0;
  bit force_push = 1'b1;

  int traffic_slot = 0;
  bit [2:0] traffic_plan[36];
  bit traffic_plan_valid[36];

  int tolerant_until[2] = '{-1, -1};
  int stop_cycle[2] = '{-1000, -1000};
  int read_start_cycle[2] = '{-1, -1};
  int write_start_cycle[2] = '{-1, -1};

  // observation
  int egress_count = 0;
  int egress_known_count = 0;
  int egress_window_count = 0;
  bit egress_window_on = 1'b0;
  decimated_sample_t dec_expected[2][$];
  bit dec_latency_known[2] = '{1'b0, 1'b0};
  int dec_latency[2] = '{0, 0};
  bit ready_latency_known = 1'b0;
  int ready_latency = 0;
  bit [1:0] ready_level[64];
  int ready_rise[2] = '{-1, -1};
  int overflow_pulses[2] = '{0, 0};
  int underflow_pulses[2] = '{0, 0};
  int overflow_times[2][$];
  int underflow_times[2][$];
  change_t drift_list[$];
  logic [3:0] drift_seen[128];
  bit drift_offset_known = 1'b0;
  int drift_offset = 0;                      // cycles from a period start to its D on sts_nr_drift
  int drift_low = 0;
  int drift_high = 0;
  bit [1:0] ready_sampled = '0;
  int dec_count[2] = '{0, 0};

  // NR rounds under test
  bit round_watch = 1'b0;
  logic [31:0] nr_accepted[4][$];            // NR samples since the write start, by carrier
  bit nr_first[4] = '{1'b1, 1'b1, 1'b1, 1'b1};
  int nr_position[4] = '{0, 0, 0, 0};        // read positions from the bench's own count
  int round_starts[$];                       // egress cycles of NR carrier 0 outputs
  int slip_pin_cycle = -1;                   // pin cycle of the slip under test, or -1
  bit slip_retard = 1'b0;
  int slip_flagged[4] = '{-1, -1, -1, -1};   // egress cycle of each carrier's flagged output

  function automatic void fail(string message);
    string text;
    text = $sformatf("cycle %0d: %s", cycle, message);
    if (errors == 0) first_error = text;
    errors++;
    if (errors <= max_errors) $display("ERROR %s", text);
    if (errors >= max_errors && !finished) finish_run();
  endfunction

  function automatic void finish_run();
    finished = 1'b1;
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors, first at %s", errors, first_error);
    $finish;
  endfunction

  function automatic int modulo(int value, int divisor);
    return ((value % divisor) + divisor) % divisor;
  endfunction

  function automatic int saturate_drift(int value);
    if (value > 7) return 7;
    if (value < -8) return -8;
    return value;
  endfunction

  // TRAFFIC

  function automatic void plan_traffic_period();
    bit [2:0] tags[20];
    int order[36];
    for (int s = 0; s < 36; s++) begin
      traffic_plan_valid[s] = 1'b0;
      traffic_plan[s] = '0;
    end
    if (traffic_order == FIXED) begin
      for (int r = 0; r < 4; r++) begin
        for (int c = 0; c < 4; c++) begin
          traffic_plan_valid[9 * r + c] = 1'b1;
          traffic_plan[9 * r + c] = {1'b1, c[1:0]};
        end
        traffic_plan_valid[9 * r + 5] = 1'b1;
        traffic_plan[9 * r + 5] = {1'b0, r[1:0]};
      end
      begin
        int free;
        free = 0;
        for (int index = 0; index < 8; index++) begin
          for (int k = 0; k < traffic_extra[index]; k++) begin
            int slot;
            slot = 9 * (free % 4) + ((free / 4 == 0) ? 4 : 5 + free / 4);
            traffic_plan_valid[slot] = 1'b1;
            traffic_plan[slot] = 3'(index);
            free++;
          end
        end
      end
      return;
    end
    if (traffic_order == BURST) begin
      for (int k = 0; k < 4; k++) begin
        traffic_plan_valid[k] = 1'b1;
        traffic_plan[k] = {1'b0, k[1:0]};
      end
      for (int k = 0; k < 16; k++) begin
        traffic_plan_valid[10 + k] = 1'b1;
        traffic_plan[10 + k] = {1'b1, k[1:0]};
      end
      return;
    end
    for (int k = 0; k < 16; k++) tags[k] = {1'b1, k[1:0]};
    for (int k = 0; k < 4; k++) tags[16 + k] = {1'b0, k[1:0]};
    for (int k = 19; k > 0; k--) begin
      int j;
      bit [2:0] swap;
      j = random_range(0, k);
      swap = tags[k];
      tags[k] = tags[j];
      tags[j] = swap;
    end
    for (int s = 0; s < 36; s++) order[s] = s;
    for (int k = 35; k > 0; k--) begin
      int j;
      int swap;
      j = random_range(0, k);
      swap = order[k];
      order[k] = order[j];
      order[j] = swap;
    end
    for (int k = 0; k < 20; k++) begin
      traffic_plan_valid[order[k]] = 1'b1;
      traffic_plan[order[k]] = tags[k];
    end
  endfunction

  // DRIVER

  always @(negedge core_clk) begin
    if (!finished) begin
      cycle++;
      drive();
      check();
      if (cycle > WATCHDOG_CYCLES) begin
        fail("watchdog");
        finish_run();
      end
    end
  end

  function automatic void drive();
    bit in_reset;
    bit [1:0] enable;

    // pins
    core_rst_n = request_rst_n;
    ctl_group_enable = request_enable;
    ctl_lte_ref_carrier = request_ref[LTE][1:0];
    ctl_nr_ref_carrier = request_ref[NR][1:0];
    ctl_lte_freq_shift = request_shift[LTE][15:0];
    ctl_nr_freq_shift = request_shift[NR][15:0];
    loop_nr_rate = request_rate[23:0];
    loop_write_start = request_write_start;
    loop_read_start = request_read_start;
    loop_slip = request_slip;
    loop_slip_retard = (request_slip & request_retard) | (~request_slip & 2'(random_word()));
    loop_nr_step_valid = request_step;
    loop_nr_step = request_step ? request_step_value[15:0] : 16'(random_word());

    if (traffic_slot == 0) plan_traffic_period();
    dfe_valid = 1'b0;
    dfe_tag = 3'(random_word());
    dfe_data = random_word();
    if (traffic_on && traffic_plan_valid[traffic_slot] && traffic_mask[traffic_plan[traffic_slot]]) begin
      dfe_valid = 1'b1;
      dfe_tag = traffic_plan[traffic_slot];
      dfe_data = traffic_constant ? traffic_value : traffic_full_scale ? full_scale_sample() : random_sample();
    end
    if (request_sample) begin
      dfe_valid = 1'b1;
      dfe_tag = 3'b100;
      dfe_data = random_sample();
    end
    request_sample = 1'b0;
    traffic_slot = (traffic_slot + 1) % 36;

    request_write_start = '0;
    request_read_start = '0;
    request_slip = '0;
    request_step = 1'b0;

    // model
    in_reset = !core_rst_n;
    if (in_reset) begin
      if (reset_run == 0) begin
        reset_cycle = cycle;
        begin_reset_epoch();
      end
      model.reset();
      force_push = 1'b1;
      return;
    end
    if (reset_run > 0) begin
      release_cycle = cycle;
      if (verbose) $display("cycle %0d: reset released", cycle);
      if (grid_known) model.set_grid_phase(release_cycle + grid_latency);
    end
    enable = ctl_group_enable;
    for (int g = 0; g < 2; g++) begin
      model.set_group_enable(cycle, g, enable[g]);
      if (previous_enable[g] != enable[g] && verbose) $display("cycle %0d: group %0d enable %b", cycle, g, enable[g]);
      if (previous_enable[g] && !enable[g]) note_stop(g);
      if (force_push || pushed_ref[g] != request_ref[g]) model.set_ref_carrier(cycle, g, request_ref[g] & 3);
      if (force_push || pushed_shift[g] != request_shift[g]) model.set_freq_shift(cycle, g, request_shift[g]);
      pushed_ref[g] = request_ref[g];
      pushed_shift[g] = request_shift[g];
    end
    previous_enable = enable;
    if (force_push || pushed_rate != request_rate) model.set_nr_rate(cycle, request_rate);
    pushed_rate = request_rate;
    force_push = 1'b0;

    // pulses ahead of the sample, so that a write start must discard the sample of its own cycle
    for (int g = 0; g < 2; g++) begin
      if (loop_write_start[g] && enable[g]) begin
        if (model.read_active(g)) note_stop(g);
        model.write_start(cycle, g);
        write_start_cycle[g] = cycle;
        stop_cycle[g] = cycle;
        if (g == NR) begin
          foreach (nr_accepted[c]) nr_accepted[c].delete();
        end
        if (verbose) $display("cycle %0d: group %0d write start", cycle, g);
      end
      if (loop_read_start[g] && enable[g]) begin
        model.read_start(cycle, g);
        read_start_cycle[g] = cycle;
        if (g == NR) nr_first = '{1'b1, 1'b1, 1'b1, 1'b1};
        if (verbose) $display("cycle %0d: group %0d read start", cycle, g);
      end
      if (loop_slip[g]) model.slip(cycle, g, loop_slip_retard[g]);
    end
    if (loop_nr_step_valid) model.nr_step(cycle, int'($signed(loop_nr_step)));
    if (dfe_valid) model.dfe_sample(cycle, dfe_tag, dfe_data);
    if (round_watch && dfe_valid && dfe_tag[2] && model.write_started(NR) && cycle > write_start_cycle[NR]) begin
      nr_accepted[dfe_tag[1:0]].push_back(dfe_data);
    end
    if (verbose && loop_nr_step_valid) $display("cycle %0d: step %0d", cycle, $signed(loop_nr_step));
    if (verbose && loop_slip != 0) $display("cycle %0d: slip %b retard %b", cycle, loop_slip, loop_slip_retard);
    model.advance(cycle);
  endfunction

  function automatic void note_stop(int g);
    tolerant_until[g] = cycle + STOP_WINDOW;
    stop_cycle[g] = cycle;
  endfunction

  function automatic void begin_reset_epoch();
    for (int g = 0; g < 2; g++) begin
      dec_expected[g].delete();
      overflow_pulses[g] = 0;
      underflow_pulses[g] = 0;
      overflow_times[g].delete();
      underflow_times[g].delete();
      stop_cycle[g] = cycle;
      read_start_cycle[g] = -1;
      ready_rise[g] = -1;
    end
    drift_list.delete();
    previous_enable = '0;
  endfunction

  // CHECKS

  function automatic void check();
    bit resetting;
    bit [1:0] level;
    resetting = !core_rst_n;
    for (int g = 0; g < 2; g++) begin
      level[g] = !resetting && model.input_ready(g);
      if (level[g] && !ready_level[modulo(cycle - 1, 64)][g]) ready_rise[g] = cycle;
    end
    ready_level[modulo(cycle, 64)] = level;
    if (reset_run >= 1) begin
      check_reset_outputs();
    end else if (cycle - reset_cycle > 3 && cycle > 3) begin
      check_egress(LTE, dmd_lte_valid, dmd_lte_carrier, dmd_lte_data, dmd_lte_slip);
      check_egress(NR, dmd_nr_valid, dmd_nr_carrier, dmd_nr_data, dmd_nr_slip);
      if (round_watch) watch_round(dmd_nr_valid, dmd_nr_carrier, dmd_nr_data, dmd_nr_slip);
      check_decimator(LTE, dec_lte_valid, dec_lte_data);
      check_decimator(NR, dec_nr_valid, dec_nr_data);
      check_status();
    end
    ready_sampled = sts_input_ready;
    reset_run = resetting ? reset_run + 1 : 0;
  endfunction

  function automatic void check_reset_outputs();
    if ({dmd_lte_data, dmd_lte_carrier, dmd_lte_valid, dmd_lte_slip} !== '0) fail("LTE egress not 0 in reset");
    if ({dmd_nr_data, dmd_nr_carrier, dmd_nr_valid, dmd_nr_slip} !== '0) fail("NR egress not 0 in reset");
    if ({dec_lte_valid, dec_nr_valid} !== '0) fail("decimator valid in reset");
    if ({dec_lte_data, dec_nr_data} !== '0) fail("decimator data not 0 in reset");
    if ({sts_input_ready, sts_first_word, sts_overflow, sts_underflow, sts_nr_drift} !== '0) begin
      fail($sformatf("status not 0 in reset: ready %b first %b overflow %b underflow %b drift %h",
                     sts_input_ready, sts_first_word, sts_overflow, sts_underflow, sts_nr_drift));
    end
  endfunction

  function automatic void check_egress(int g, logic valid, logic [1:0] carrier, logic [31:0] data, logic slip);
    egress_sample_t expected;
    bit tolerant;
    bit zero;
    bit match;
    string name;
    name = (g == NR) ? "NR" : "LTE";
    tolerant = cycle <= tolerant_until[g];
    zero = ({valid, carrier, data, slip} === '0);
    if (valid === 1'b1) egress_count++;
    if (valid === 1'b1 && egress_window_on) egress_window_count++;

    if (!grid_known) begin
      if (valid === 1'b1) begin
        int period;
        if (!model.read_active(g)) begin
          fail($sformatf("%s egress valid without a read start", name));
          return;
        end
        period = (g == NR) ? cycle : cycle - 4;
        grid_latency = modulo(period - release_cycle, GRID_PERIOD);
        grid_known = 1'b1;
        model.set_grid_phase(period);
        model.advance(cycle);
        if (model.read_first_period(g) != period) begin
          fail($sformatf("%s first egress period at %0d, expected %0d (read start at %0d)", name, period,
                         model.read_first_period(g), read_start_cycle[g]));
        end
      end else begin
        if (!zero) fail($sformatf("%s egress not 0 while invalid", name));
        if (model.read_active(g) && read_start_cycle[g] >= 0 &&
            cycle > read_start_cycle[g] + READ_START_LEAD + 2 * GRID_PERIOD) begin
          fail($sformatf("%s no egress after the read start at %0d", name, read_start_cycle[g]));
        end
        return;
      end
    end

    expected = model.egress(g, cycle);
    if (expected.valid && expected.known) egress_known_count++;
    if (expected.valid) begin
      match = (valid === 1'b1) && (carrier === expected.carrier) && (slip === expected.slip) &&
              (!expected.known || data === expected.data);
    end else begin
      match = zero;
    end
    if (!match && !(tolerant && zero)) begin
      string note;
      note = expected.known ? "" : " (data unspecified)";
      fail($sformatf("%s egress: got valid %b carrier %0d slip %b data %h, expected valid %b carrier %0d slip %b data %h%s",
                     name, valid, carrier, slip, data, expected.valid, expected.carrier, expected.slip,
                     expected.data, note));
    end
  endfunction

  function automatic void check_decimator(int g, logic valid, logic [15:0] data);
    decimated_sample_t sample;
    bit tolerant;
    string name;
    name = (g == NR) ? "NR" : "LTE";
    tolerant = cycle <= tolerant_until[g] + DEC_LATENCY_LIMIT;
    while (model.dec_pop(g, sample)) dec_expected[g].push_back(sample);
    if (valid === 1'b1) dec_count[g]++;
    if (valid === 1'b0 && data !== '0) fail($sformatf("%s decimator data %h while invalid", name, data));

    if (!dec_latency_known[g]) begin
      if (valid === 1'b1) begin
        if (dec_expected[g].size() == 0) begin
          if (!tolerant) fail($sformatf("%s decimator output without input", name));
          return;
        end
        dec_latency[g] = cycle - dec_expected[g][0].cycle;
        dec_latency_known[g] = 1'b1;
        if (dec_latency[g] < 1 || dec_latency[g] > DEC_LATENCY_LIMIT) begin
          fail($sformatf("%s decimator latency %0d", name, dec_latency[g]));
        end
      end else begin
        if (valid !== 1'b0) fail($sformatf("%s decimator valid unknown", name));
        if (dec_expected[g].size() > 0 && cycle - dec_expected[g][0].cycle > DEC_LATENCY_LIMIT && !tolerant) begin
          fail($sformatf("%s decimator output missing for input at %0d", name, dec_expected[g][0].cycle));
          void'(dec_expected[g].pop_front());
        end
        return;
      end
    end

    while (dec_expected[g].size() > 0 && dec_expected[g][0].cycle + dec_latency[g] < cycle) begin
      if (!tolerant) fail($sformatf("%s decimator output missing for input at %0d", name, dec_expected[g][0].cycle));
      void'(dec_expected[g].pop_front());
    end
    if (dec_expected[g].size() > 0 && dec_expected[g][0].cycle + dec_latency[g] == cycle) begin
      sample = dec_expected[g].pop_front();
      if (valid !== 1'b1) begin
        if (!tolerant) fail($sformatf("%s decimator output missing", name));
      end else if (sample.known && !tolerant && data !== sample.data) begin
        fail($sformatf("%s decimator: got %h, expected %h", name, data, sample.data));
      end
    end else if (valid !== 1'b0) begin
      if (!(tolerant && valid === 1'b1)) fail($sformatf("%s decimator valid %b without input", name, valid));
    end
  endfunction

  function automatic void check_status();
    bit [1:0] level;
    change_t decision;

    // input ready, at one latency learned from its first rise
    level = ready_level[modulo(cycle, 64)];
    for (int g = 0; g < 2; g++) begin
      if (!ready_latency_known) begin
        if (sts_input_ready[g] === 1'b1) begin
          ready_latency = cycle - ready_rise[g];
          ready_latency_known = 1'b1;
          if (ready_rise[g] < 0 || !level[g] || ready_latency < 1 || ready_latency > STATUS_LATENCY_LIMIT) begin
            fail($sformatf("sts_input_ready[%0d] rose %0d cycles after its condition", g, ready_latency));
          end
        end else if (sts_input_ready[g] !== 1'b0) begin
          fail($sformatf("sts_input_ready[%0d] unknown", g));
        end else if (level[g] && cycle - ready_rise[g] > STATUS_LATENCY_LIMIT) begin
          fail($sformatf("sts_input_ready[%0d] not set", g));
        end
      end else if (cycle - reset_cycle > ready_latency + 3 && cycle - stop_cycle[g] > ready_latency) begin
        if (sts_input_ready[g] !== ready_level[modulo(cycle - ready_latency, 64)][g]) begin
          fail($sformatf("sts_input_ready[%0d] is %b, expected %b", g, sts_input_ready[g],
                         ready_level[modulo(cycle - ready_latency, 64)][g]));
        end
      end
    end

    // first word, within the write latency
    for (int g = 0; g < 2; g++) begin
      int done;
      bit care;
      bit expected;
      care = cycle - stop_cycle[g] > 6;
      expected = 1'b0;
      done = model.first_word_cycle(g);
      if (model.write_started(g) && done >= 0 && cycle >= done + 2) begin
        expected = 1'b1;
        if (cycle <= done + STATUS_LATENCY_LIMIT) care = 1'b0;
      end
      if (care && sts_first_word[g] !== expected) begin
        fail($sformatf("sts_first_word[%0d] is %b, expected %b (word done at %0d, write start at %0d)", g,
                       sts_first_word[g], expected, done, write_start_cycle[g]));
      end
    end

    // overflow and underflow pulses against the model's bounds
    for (int g = 0; g < 2; g++) begin
      int overflow_low;
      int overflow_high;
      int underflow_low;
      int underflow_high;
      if (sts_overflow[g] === 1'b1) begin
        overflow_pulses[g]++;
        overflow_times[g].push_back(cycle);
      end else if (sts_overflow[g] !== 1'b0) begin
        fail($sformatf("sts_overflow[%0d] unknown", g));
      end
      if (sts_underflow[g] === 1'b1) begin
        underflow_pulses[g]++;
        underflow_times[g].push_back(cycle);
      end else if (sts_underflow[g] !== 1'b0) begin
        fail($sformatf("sts_underflow[%0d] unknown", g));
      end
      model.fault_bounds(g, overflow_low, overflow_high, underflow_low, underflow_high);
      while (overflow_times[g].size() > 0 && overflow_times[g][0] <= cycle - 64) begin
        void'(overflow_times[g].pop_front());
      end
      while (underflow_times[g].size() > 0 && underflow_times[g][0] <= cycle - 64) begin
        void'(underflow_times[g].pop_front());
      end
      if (overflow_pulses[g] - overflow_times[g].size() > overflow_high) begin
        fail($sformatf("sts_overflow[%0d]: %0d pulses, at most %0d overflowing writes", g,
                       overflow_pulses[g], overflow_high));
        overflow_pulses[g] = -1000000;
      end
      if (underflow_pulses[g] - underflow_times[g].size() > underflow_high) begin
        fail($sformatf("sts_underflow[%0d]: %0d pulses, at most %0d underflowing fetches", g,
                       underflow_pulses[g], underflow_high));
        underflow_pulses[g] = -1000000;
      end
    end

    // drift: D of each decision from a fixed offset to its period start on, learned at the first
    // change and checked 41 cycles late, when every decision that can show by then is known
    while (model.drift_decisions.size() > 0) begin
      drift_list.push_back(model.drift_decisions.pop_front());
      drift_low = (drift_list[$].value < drift_low) ? drift_list[$].value : drift_low;
      drift_high = (drift_list[$].value > drift_high) ? drift_list[$].value : drift_high;
    end
    drift_seen[modulo(cycle, 128)] = sts_nr_drift;
    if (!drift_offset_known) learn_drift_offset();
    if (drift_offset_known && cycle - 41 > reset_cycle + 3 && cycle - 41 > release_cycle) begin
      int seen_cycle;
      int latest;
      logic [3:0] seen;
      logic [3:0] expected;
      bit current;
      seen_cycle = cycle - 41;
      seen = drift_seen[modulo(seen_cycle, 128)];
      latest = -1;
      foreach (drift_list[i]) begin
        if (drift_list[i].cycle + LOOP_SAMPLE_LEAD + drift_offset <= seen_cycle) latest = i;
      end
      expected = 4'd0;
      current = 1'b1;
      if (latest >= 0) begin
        expected = 4'(saturate_drift(drift_list[latest].value));
        current = stop_cycle[NR] < read_start_cycle[NR] && drift_list[latest].cycle > read_start_cycle[NR];
      end
      if (current ? seen !== expected : (seen !== expected && seen !== 4'd0)) begin
        fail($sformatf("sts_nr_drift was %0d in cycle %0d, expected %0d", $signed(seen), seen_cycle, $signed(expected)));
      end
      while (drift_list.size() > 1 && drift_list[1].cycle + LOOP_SAMPLE_LEAD + drift_offset <= seen_cycle) begin
        void'(drift_list.pop_front());
      end
    end
  endfunction

  // The first decision that changes the shown value, once 12 cycles past its period start.
  function automatic void learn_drift_offset();
    int decision;
    int period;
    logic [3:0] value;
    logic [3:0] previous;
    decision = -1;
    foreach (drift_list[i]) begin
      if (drift_list[i].cycle + LOOP_SAMPLE_LEAD + STATUS_LATENCY_LIMIT == cycle) decision = i;
    end
    if (decision < 0) return;
    period = drift_list[decision].cycle + LOOP_SAMPLE_LEAD;
    value = 4'(saturate_drift(drift_list[decision].value));
    previous = (decision > 0) ? 4'(saturate_drift(drift_list[decision - 1].value)) : 4'd0;
    if (value == previous || period - LOOP_SAMPLE_LEAD <= read_start_cycle[NR]) return;
    for (int x = cycle; x > period - LOOP_SAMPLE_LEAD; x--) begin
      if (drift_seen[modulo(x, 128)] === value && drift_seen[modulo(x - 1, 128)] !== value) begin
        drift_offset = x - period;
        drift_offset_known = 1'b1;
        if (verbose) $display("cycle %0d: sts_nr_drift shows D %0d cycles from the period start", cycle, drift_offset);
        return;
      end
    end
    fail($sformatf("sts_nr_drift did not show D = %0d of period %0d", $signed(value), period));
  endfunction

  // Each NR output against the bench's own read position. With a rate of 0 and no phase step, every
  // round advances by 1 at mu = 0, and a flagged output moves by the slip under test as well.
  function automatic void watch_round(logic valid, logic [1:0] carrier, logic [31:0] data, logic slip);
    int window_i[8];
    int window_q[8];
    int out_i;
    int out_q;
    int c;
    if (valid !== 1'b1) return;
    c = carrier;
    if (c == 0) round_starts.push_back(cycle);
    if (nr_first[c]) begin
      nr_position[c] = 0;
      nr_first[c] = 1'b0;
    end else begin
      nr_position[c] += 1;
    end
    if (slip === 1'b1) begin
      if (slip_pin_cycle < 0 || slip_flagged[c] >= 0) begin
        fail($sformatf("NR carrier %0d flags a slip with no request pending", c));
      end
      slip_flagged[c] = cycle;
      nr_position[c] += slip_retard ? -1 : 1;
    end
    for (int k = 0; k < 8; k++) begin
      window_i[k] = 0;
      window_q[k] = 0;
      if (k < model.taps) begin
        if (nr_position[c] + k >= nr_accepted[c].size()) begin
          fail($sformatf("NR carrier %0d reads position %0d beyond its written samples", c, nr_position[c]));
          return;
        end
        window_i[k] = component_i(nr_accepted[c][nr_position[c] + k]);
        window_q[k] = component_q(nr_accepted[c][nr_position[c] + k]);
      end
    end
    out_i = farrow_component(window_i, model.taps, 0);
    out_q = farrow_component(window_q, model.taps, 0);
    if (data !== {out_i[15:0], out_q[15:0]}) begin
      fail($sformatf("NR carrier %0d output %h is not the one at position %0d (%h)", c, data, nr_position[c],
                     {out_i[15:0], out_q[15:0]}));
    end
  endfunction

  // The slip under test must be flagged in the first round sampled at or after its pin cycle, by all four
  // carriers.
  function automatic bit judge_round_slip(int offset);
    int expected;
    bit whole;
    expected = -1;
    foreach (round_starts[i]) begin
      if (expected < 0 && round_starts[i] - LOOP_SAMPLE_LEAD >= slip_pin_cycle) expected = round_starts[i];
    end
    whole = 1'b1;
    for (int c = 0; c < 4; c++) begin
      if (slip_flagged[c] != expected + c) whole = 1'b0;
    end
    if (!whole) begin
      fail($sformatf("NR %s slip at the pins in cycle %0d, %0d from a round's sampling instant: carriers 0 to 3 flag at %0d %0d %0d %0d, expected from %0d",
                     slip_retard ? "retard" : "advance", slip_pin_cycle, offset, slip_flagged[0], slip_flagged[1],
                     slip_flagged[2], slip_flagged[3], expected));
    end
    return whole;
  endfunction

  // Overflow and underflow totals of both groups against the model's bounds. Expectation per
  // group: NONE, SOME (at least one certain) or BOUNDED (within the bounds only).
  localparam int NONE = 0;
  localparam int SOME = 1;
  localparam int BOUNDED = 2;

  function automatic void check_fault_totals(int overflow_lte, int overflow_nr, int underflow_lte, int underflow_nr);
    int expect_overflow[2];
    int expect_underflow[2];
    expect_overflow = '{overflow_lte, overflow_nr};
    expect_underflow = '{underflow_lte, underflow_nr};
    for (int g = 0; g < 2; g++) begin
      int overflow_low;
      int overflow_high;
      int underflow_low;
      int underflow_high;
      model.fault_bounds(g, overflow_low, overflow_high, underflow_low, underflow_high);
      if (overflow_pulses[g] < overflow_low || overflow_pulses[g] > overflow_high) begin
        fail($sformatf("sts_overflow[%0d]: %0d pulses, expected %0d to %0d", g, overflow_pulses[g],
                       overflow_low, overflow_high));
      end
      if (underflow_pulses[g] < underflow_low || underflow_pulses[g] > underflow_high) begin
        fail($sformatf("sts_underflow[%0d]: %0d pulses, expected %0d to %0d", g, underflow_pulses[g],
                       underflow_low, underflow_high));
      end
      $display("NOTE faults group %0d: overflow %0d in %0d..%0d, underflow %0d in %0d..%0d", g, overflow_pulses[g], overflow_low, overflow_high, underflow_pulses[g], underflow_low, underflow_high);
      if (expect_overflow[g] == SOME && overflow_low == 0) fail($sformatf("test made no certain overflow in group %0d", g));
      if (expect_underflow[g] == SOME && underflow_low == 0) fail($sformatf("test made no certain underflow in group %0d", g));
      if (expect_overflow[g] == NONE && overflow_high != 0) fail($sformatf("unplanned overflow bound in group %0d", g));
      if (expect_underflow[g] == NONE && underflow_high != 0) fail($sformatf("unplanned underflow bound in group %0d", g));
    end
  endfunction

  // Words that carrier c of group g has written since its write start, less the word at its read position.
  // The position stays that of the last run read, so the figure holds only while the group reads.
  function automatic int model_lead(int g, int c);
    int index;
    index = g * 4 + c;
    return (model.samples[index].size() - model.write_sample_base[index]) / 4 - (model.position[index] >> 2);
  endfunction

  // TEST PROGRAM STEPS

  task automatic step(int count = 1);
    repeat (count) @(posedge core_clk);
  endtask

  // Returns with the next falling edge being cycle target.
  task automatic at_cycle(int target);
    if (cycle >= target) fail($sformatf("test step for cycle %0d came late", target));
    while (cycle < target - 1) step();
  endtask

  // Returns so that a reset requested now has its first edge where group g's decimator output
  // would have been registered.
  task automatic wait_decimator_output(int g);
    while (!dec_latency_known[g] || dec_expected[g].size() == 0 ||
           dec_expected[g][0].cycle + dec_latency[g] != cycle + 2) begin
      step();
    end
  endtask

  task automatic core_reset(int length);
    request_rst_n = 1'b0;
    step(length);
    request_rst_n = 1'b1;
  endtask

  task automatic pulse_slip(int g, bit retard);
    request_slip[g] = 1'b1;
    request_retard[g] = retard;
    step();
  endtask

  task automatic pulse_step(int value);
    request_step = 1'b1;
    request_step_value = value;
    step();
  endtask

  // The top's start sequence for one group.
  task automatic start_group(int g, int delay);
    while (ready_sampled[g] !== 1'b1) step();
    step(random_range(1, 4));
    request_write_start[g] = 1'b1;
    step();
    step(delay - 1);
    request_read_start[g] = 1'b1;
    step();
  endtask

  task automatic start_both(int lte_delay, int nr_delay);
    fork
      start_group(LTE, lte_delay);
      start_group(NR, nr_delay);
    join
  endtask

  // First period start at or after a cycle, once the grid is known.
  function automatic int period_after(int from);
    int phase;
    phase = release_cycle + grid_latency;
    return from + modulo(phase - from, GRID_PERIOD);
  endfunction

  task automatic wait_reading(int g);
    while (model.read_first_period(g) < 0 || cycle < model.read_first_period(g) + GRID_PERIOD) step();
  endtask

  // Changes in the middle of a gap between the group's egress samples, so that the decimator's
  // view of ctl_ and of a read start does not depend on its pipeline.
  task automatic set_ref(int g, int carrier, int shift);
    int when;
    when = period_after(cycle + 8) + ((g == NR) ? 6 : 8);
    at_cycle(when);
    request_ref[g] = carrier;
    request_shift[g] = shift;
    step();
  endtask

  task automatic read_restart(int g);
    at_cycle(period_after(cycle + 8) + ((g == NR) ? 6 : 8));
    request_read_start[g] = 1'b1;
    step();
  endtask

  task automatic random_loop_events(int cycles, int slip_rate, int step_rate, bit rate_changes);
    repeat (cycles) begin
      if (random_range(1, slip_rate) == 1) request_slip[random_range(0, 1)] = 1'b1;
      request_retard = 2'(random_word());
      if (random_range(1, step_rate) == 1) begin
        request_step = 1'b1;
        request_step_value = random_range(-32768, 32767);
      end
      if (rate_changes && random_range(1, 400) == 1) request_rate = random_range(-(1 << 20), (1 << 20));
      step();
    end
  endtask

  task automatic bring_up(bit [1:0] enable);
    request_enable = enable;
    request_ref = '{0, 0};
    request_shift = '{0, 0};
    request_rate = 0;
    traffic_on = 1'b1;
    core_reset(10);
  endtask

  // TESTS

  task automatic test_workload();
    int window_start;
    int periods;
    traffic_order = FIXED;
    bring_up(2'b11);
    request_ref = '{1, 2};
    request_shift = '{16'h0400, 16'hfc00};
    request_rate = 40000;
    start_both(4608, 1152);
    wait_reading(LTE);
    wait_reading(NR);
    window_start = period_after(cycle + 1);
    periods = 360;
    at_cycle(window_start);
    egress_window_on = 1'b1;
    egress_window_count = 0;
    fork
      begin
        at_cycle(window_start + periods * GRID_PERIOD);
        egress_window_on = 1'b0;
      end
      begin
        while (cycle < window_start + periods * GRID_PERIOD - 100) begin
          step(random_range(200, 500));
          request_slip[random_range(0, 1)] = 1'b1;
          request_retard = 2'(random_word());
          step();
          step(random_range(50, 200));
          pulse_step(random_range(-6000, 6000));
        end
      end
    join
    step(200);
    check_fault_totals(NONE, NONE, NONE, NONE);
    $display("FIGURE egress_samples_per_cycle %.6f", real'(egress_window_count) / real'(periods * GRID_PERIOD));
  endtask

  task automatic test_slips();
    int base;
    traffic_order = SHUFFLED;
    bring_up(2'b11);

    // requests before and around the first outputs, which discard those that come too early
    fork
      start_both(700, 400);
      repeat (40) begin
        step(random_range(5, 30));
        request_slip[random_range(0, 1)] = 1'b1;
        request_retard = 2'(random_word());
        request_step = random_range(0, 1);
        request_step_value = random_range(-32768, 32767);
      end
    join
    wait_reading(NR);

    // read start while reading, before the ring laps
    read_restart(NR);
    wait_reading(LTE);
    wait_reading(NR);

    // advance and retard in both groups away from any boundary
    for (int k = 0; k < 4; k++) begin
      base = period_after(cycle + 10);
      at_cycle(base + 5);
      pulse_slip(k % 2, k / 2);
      step(100);
    end

    // around the sampling instants of NR rounds and LTE carriers
    base = period_after(cycle + 60);
    at_cycle(base + 9 + 1 - LOOP_SAMPLE_LEAD);
    pulse_slip(NR, 1'b0);
    at_cycle(base + 22 - LOOP_SAMPLE_LEAD);
    pulse_slip(LTE, 1'b1);
    base = period_after(cycle + 60);
    at_cycle(base + 13 - LOOP_SAMPLE_LEAD + 1);
    pulse_slip(LTE, 1'b0);
    at_cycle(base + 18 + 3 - LOOP_SAMPLE_LEAD + 1);
    pulse_slip(NR, 1'b1);
    step(100);

    // replaced pending request in the gap after a round
    base = period_after(cycle + 60);
    at_cycle(base + 4 - LOOP_SAMPLE_LEAD);
    pulse_slip(NR, 1'b0);
    step();
    pulse_slip(NR, 1'b1);
    at_cycle(base + 7 - LOOP_SAMPLE_LEAD);
    pulse_slip(LTE, 1'b1);
    pulse_slip(LTE, 1'b0);
    step(100);

    // retard at an advance-0 round: frac is 0 here, so a half-sample step back gives advance 0
    base = period_after(cycle + 60);
    at_cycle(base + 9 - LOOP_SAMPLE_LEAD - 2);
    request_step = 1'b1;
    request_step_value = -32768;
    request_slip[NR] = 1'b1;
    request_retard[NR] = 1'b1;
    step();
    step(100);
    // the same, and the deferred retard replaced by an advance before the next round
    base = period_after(cycle + 60);
    at_cycle(base + 9 - LOOP_SAMPLE_LEAD - 2);
    pulse_step(-32768);
    step(40);
    base = period_after(cycle + 60);
    at_cycle(base + 9 - LOOP_SAMPLE_LEAD - 2);
    request_step = 1'b1;
    request_step_value = -32768;
    request_slip[NR] = 1'b1;
    request_retard[NR] = 1'b1;
    step();
    at_cycle(base + 9 + 5 - LOOP_SAMPLE_LEAD);
    pulse_slip(NR, 1'b0);
    step(100);

    // back-to-back requests and a random stretch
    for (int k = 0; k < 6; k++) pulse_slip(k % 2, k / 3);
    random_loop_events(3000, 20, 80, 1'b0);
    read_restart(LTE);
    wait_reading(LTE);
    random_loop_events(400, 20, 80, 1'b0);
    step(200);
    check_fault_totals(NONE, NONE, NONE, NONE);
  endtask

  task automatic test_rate();
    traffic_order = BURST;
    bring_up(2'b11);
    request_rate = (1 << 20);
    start_both(700, 500);
    wait_reading(NR);
    random_loop_events(2500, 150, 60, 1'b0);
    request_rate = -(1 << 20);
    random_loop_events(2500, 150, 60, 1'b0);
    request_rate = (1 << 20) - 1;
    step(1500);
    request_rate = 1 - (1 << 20);
    step(1500);
    for (int k = 0; k < 8; k++) begin
      pulse_step((k % 2) ? 32767 : -32768);
      step(random_range(5, 40));
    end
    // a slip and a half-sample step in every round, so that D leaves the 4-bit status range
    request_rate = 0;
    for (int direction = 0; direction < 2; direction++) begin
      repeat (20) begin
        request_slip[NR] = 1'b1;
        request_retard[NR] = direction[0];
        pulse_step(direction ? -32768 : 32767);
        step(8);
      end
      step(1200);
    end
    request_rate = 12345;
    random_loop_events(1500, 100, 30, 1'b1);
    step(200);
    check_fault_totals(NONE, NONE, NONE, NONE);
  endtask

  task automatic test_reset();
    traffic_order = SHUFFLED;
    bring_up(2'b11);
    start_both(700, 400);
    wait_reading(LTE);
    wait_reading(NR);
    random_loop_events(500, 60, 60, 1'b0);
    check_fault_totals(NONE, NONE, NONE, NONE);

    // reset in mid-traffic with loop requests inside it, and its first edge on a decimator output
    step(random_range(0, 35));
    wait_decimator_output(LTE);
    request_rst_n = 1'b0;
    step(3);
    request_slip = 2'b11;
    request_step = 1'b1;
    request_step_value = 1000;
    request_read_start = 2'b11;
    step();
    step(2);
    request_write_start = 2'b11;
    step();

    // first cycle after reset: NR write start, and LTE traffic on three carriers only
    traffic_mask = 8'hf7;
    request_rst_n = 1'b1;
    request_write_start[NR] = 1'b1;
    request_sample = 1'b1;
    step();
    step(300);
    if (ready_sampled[LTE] !== 1'b0) fail("LTE ready from samples taken in reset");
    if (sts_first_word[LTE] !== 1'b0) fail("LTE write start taken in reset");
    traffic_mask = 8'hff;
    request_read_start[NR] = 1'b1;
    step();
    start_group(LTE, 700);
    wait_reading(LTE);
    random_loop_events(800, 60, 60, 1'b0);
    check_fault_totals(NONE, NONE, NONE, NONE);

    // a reset of the minimum length, seven cycles as the top distributes it, then the start sequence
    wait_decimator_output(NR);
    core_reset(7);
    start_both(700, 400);
    wait_reading(LTE);
    wait_reading(NR);
    random_loop_events(600, 60, 60, 1'b0);
    step(100);
    check_fault_totals(NONE, NONE, NONE, NONE);
  endtask

  task automatic test_enable();
    traffic_order = SHUFFLED;

    // LTE disabled throughout, with traffic and loop requests
    bring_up(2'b10);
    fork
      start_group(NR, 400);
      begin
        step(200);
        request_write_start[LTE] = 1'b1;
        step(300);
        request_read_start[LTE] = 1'b1;
        step();
      end
    join
    wait_reading(NR);
    random_loop_events(600, 50, 50, 1'b0);
    request_enable[NR] = 1'b0;
    step(200);
    request_enable[NR] = 1'b1;
    start_group(NR, 450);
    wait_reading(NR);
    random_loop_events(500, 50, 50, 1'b0);
    step(100);
    check_fault_totals(NONE, NONE, NONE, NONE);

    // write start while reading restarts the group
    request_write_start[NR] = 1'b1;
    step();
    step(400);
    request_read_start[NR] = 1'b1;
    step();
    wait_reading(NR);
    random_loop_events(400, 50, 50, 1'b0);

    // NR disabled throughout, LTE disabled and enabled again
    request_enable = 2'b01;
    core_reset(10);
    fork
      start_group(LTE, 700);
      begin
        step(100);
        request_write_start[NR] = 1'b1;
        step(200);
        request_read_start[NR] = 1'b1;
        step();
      end
    join
    wait_reading(LTE);
    random_loop_events(800, 50, 50, 1'b0);
    request_enable[LTE] = 1'b0;
    step(150);
    request_enable[LTE] = 1'b1;
    start_group(LTE, 650);
    wait_reading(LTE);
    random_loop_events(800, 50, 50, 1'b0);
    step(100);
    check_fault_totals(NONE, NONE, NONE, NONE);
  endtask

  task automatic test_decimator();
    traffic_order = FIXED;
    bring_up(2'b11);
    request_shift = '{16'h1000, 16'h0123};
    start_both(700, 400);
    wait_reading(LTE);
    wait_reading(NR);
    step(400);
    for (int k = 0; k < 6; k++) begin
      set_ref(NR, (k + 1) % 4, (k == 2) ? 16'h8000 : random_range(0, 65535));
      step(random_range(30, 200));
      set_ref(LTE, (k + 3) % 4, (k == 4) ? 16'hffff : random_range(0, 65535));
      step(random_range(30, 300));
    end
    request_rate = -300000;
    random_loop_events(1000, 80, 40, 1'b0);
    set_ref(NR, 2, 0);
    set_ref(LTE, 1, 0);
    step(400);

    // full-scale input, so that the oscillator products and both outputs saturate
    traffic_full_scale = 1'b1;
    set_ref(NR, 3, 16'h1234);
    set_ref(LTE, 0, 16'h2345);
    step(1200);
    traffic_full_scale = 1'b0;

    // Constant input from a new write start, with no frequency shift: both decimators then round
    // exact ties (+1.5 and -1.5), and the NR resampler runs at mu = 0.
    set_ref(NR, 1, 0);
    set_ref(LTE, 2, 0);
    traffic_constant = 1'b1;
    traffic_value = {16'sd384, -16'sd384};
    request_rate = 0;
    request_write_start = 2'b11;
    step();
    step(700);
    request_read_start = 2'b11;
    step();
    wait_reading(LTE);
    step(1200);
    traffic_constant = 1'b0;
    check_fault_totals(NONE, NONE, NONE, NONE);
  endtask

  task automatic test_overflow();
    int underflow_before;
    traffic_order = SHUFFLED;

    // NR never read, LTE read far too early
    bring_up(2'b11);
    fork
      begin
        while (ready_sampled[NR] !== 1'b1) step();
        request_write_start[NR] = 1'b1;
        step();
      end
      start_group(LTE, 3);
    join
    step(3200);
    check_fault_totals(NONE, SOME, SOME, NONE);

    // NR read far too late
    core_reset(10);
    start_both(700, 2700);
    wait_reading(NR);
    step(800);
    // The ring is lapped, but every word that the read side fetches has been written, so none underflows.
    check_fault_totals(NONE, SOME, NONE, NONE);

    // NR carrier 1 stopped while read, until the read side is more than 128 words past its writes
    traffic_order = FIXED;
    core_reset(10);
    start_both(700, 200);
    wait_reading(NR);
    traffic_mask[5] = 1'b0;
    while (model_lead(NR, 1) > -136) step(GRID_PERIOD);

    // resumed at five words a period until its writes lead again
    traffic_mask[5] = 1'b1;
    traffic_extra[5] = 16;
    while (model_lead(NR, 1) < 8) step();
    traffic_extra[5] = 0;
    step(10 * GRID_PERIOD);
    check_fault_totals(NONE, NONE, NONE, SOME);

    // read start alone, with far more than 64 words written since the write start
    underflow_before = underflow_pulses[NR];
    read_restart(NR);
    step(20 * GRID_PERIOD);
    check_fault_totals(NONE, SOME, NONE, SOME);
    if (underflow_pulses[NR] != underflow_before) fail("NR underflow after a read start over a lapped ring");

    // NR carrier 0 alone at one sample a cycle, more than 2,047 words ahead at its read start
    core_reset(10);
    while (ready_sampled[NR] !== 1'b1) step();
    request_write_start[NR] = 1'b1;
    step();
    step(12 * GRID_PERIOD);
    repeat (8300) begin
      request_sample = 1'b1;
      step();
    end
    request_read_start[NR] = 1'b1;
    step();
    wait_reading(NR);
    step(10 * GRID_PERIOD);
    check_fault_totals(NONE, SOME, NONE, NONE);
  endtask

  // The LTE carriers pass word 128 and the NR carriers word 256 while they are read, so that
  // every bit of the write pointers turns over. Around these wraps one carrier of each group is
  // starved into underflow and one flooded into overflow, and each is then brought back. The LTE
  // read bases then pass word 255 with carriers 0 to 2 more than two turns ahead and carrier 3
  // behind, so that their turn counts step from 2 to 3 and back, and from 0 to -1 and back.
  task automatic test_wrap();
    int lte_start;
    int nr_start;
    int behind;
    int lead;
    traffic_order = FIXED;
    bring_up(2'b11);
    request_ref = '{3, 1};
    start_both(700, 400);
    lte_start = write_start_cycle[LTE];
    nr_start = write_start_cycle[NR];
    wait_reading(NR);

    // NR carrier 1 starved across word 128
    at_cycle(nr_start + 120 * GRID_PERIOD);
    traffic_mask[5] = 1'b0;
    step(16 * GRID_PERIOD);
    traffic_mask[5] = 1'b1;
    traffic_extra[5] = 4;
    step(16 * GRID_PERIOD);
    traffic_extra[5] = 0;

    // NR carrier 2 flooded until it overflows near word 256
    at_cycle(nr_start + 153 * GRID_PERIOD);
    traffic_extra[6] = 4;
    while (model.overflow_definite[NR] == 0) step();
    traffic_extra[6] = 0;
    traffic_mask[6] = 1'b0;
    step(6 * GRID_PERIOD);
    traffic_mask[6] = 1'b1;

    // LTE carrier 1 flooded until it overflows near word 128
    at_cycle(lte_start + 7900);
    traffic_extra[1] = 4;
    while (model.overflow_definite[LTE] == 0) step();
    traffic_extra[1] = 0;
    traffic_mask[1] = 1'b0;
    step(12 * GRID_PERIOD);
    traffic_mask[1] = 1'b1;

    // LTE carrier 3 starved across word 128
    at_cycle(lte_start + 124 * 4 * GRID_PERIOD);
    traffic_mask[3] = 1'b0;
    step(30 * GRID_PERIOD);
    traffic_mask[3] = 1'b1;
    traffic_extra[3] = 1;
    step(30 * GRID_PERIOD);
    traffic_extra[3] = 0;
    step(40 * GRID_PERIOD);
    check_fault_totals(SOME, SOME, SOME, SOME);

    // LTE carriers 0 to 2 flooded to over 512 words ahead
    do begin
      behind = 0;
      for (int c = 0; c < 3; c++) behind += (model_lead(LTE, c) < FLOOD_LEAD);
      for (int c = 0; c < 3; c++) traffic_extra[c] = (model_lead(LTE, c) < FLOOD_LEAD) ? 16 / behind : 0;
      step(GRID_PERIOD);
    end while (behind > 0);

    // LTE carrier 3 starved from word 254
    while (model_lead(LTE, 3) + (model.position[3] >> 2) < 254) step();
    traffic_mask[3] = 1'b0;

    // Carriers 0 to 2 have written past word 767 with their read bases short of word 256, so their turn
    // counts went from 2 to 3. At this lead, a count two turns short would hide their overflows.
    while ((model.position[0] >> 2) < 255) step();
    for (int c = 0; c < 3; c++) begin
      lead = model_lead(LTE, c);
      if (lead <= 512 || lead >= 576) fail($sformatf("LTE carrier %0d is %0d words ahead before its read base turns", c, lead));
    end
    check_fault_totals(SOME, SOME, SOME, SOME);

    // carrier 3 behind at its turn, then refilled
    while ((model.position[3] >> 2) < 256) step();
    lead = model_lead(LTE, 3);
    if (lead >= 0) fail($sformatf("LTE carrier 3 is %0d words ahead as its read base turns", lead));
    traffic_mask[3] = 1'b1;
    traffic_extra[3] = 16;
    while (model_lead(LTE, 3) < 4) step();
    traffic_extra[3] = 0;
    step(16 * GRID_PERIOD);
    check_fault_totals(SOME, SOME, SOME, SOME);
  endtask

  // An NR slip at every offset from 2 cycles before to 5 after the sampling instant s of each round of a
  // period, in both directions. s is the egress cycle of the round's carrier 0 output less 40.
  task automatic test_slip_round();
    int base;
    int judged;
    int whole;
    traffic_order = FIXED;
    bring_up(2'b11);
    round_watch = 1'b1;
    start_both(700, 400);
    wait_reading(LTE);
    wait_reading(NR);
    judged = 0;
    whole = 0;
    for (int retard = 0; retard < 2; retard++) begin
      for (int offset = -2; offset <= 5; offset++) begin
        for (int r = 0; r < 4; r++) begin
          base = period_after(cycle + 60);
          slip_pin_cycle = base + 9 * r - LOOP_SAMPLE_LEAD + offset;
          at_cycle(slip_pin_cycle);
          slip_retard = retard[0];
          slip_flagged = '{-1, -1, -1, -1};
          pulse_slip(NR, retard[0]);
          at_cycle(slip_pin_cycle + LOOP_SAMPLE_LEAD + 2 * GRID_PERIOD);
          whole += judge_round_slip(offset);
          judged++;
          slip_pin_cycle = -1;

          // the drift round that undoes the slip passes before the next one
          step(2 * GRID_PERIOD);
        end
      end
    end
    step(200);
    $display("NOTE %0d of %0d NR slips taken by all four carriers in one round", whole, judged);
    check_fault_totals(NONE, NONE, NONE, NONE);
  endtask

  task automatic test_random();
    int lte_delay;
    int nr_delay;
    traffic_order = (seed % 3 == 2) ? BURST : SHUFFLED;
    bring_up(2'b11);
    request_ref[LTE] = random_range(0, 3);
    request_ref[NR] = random_range(0, 3);
    request_shift[LTE] = random_range(0, 65535);
    request_shift[NR] = random_range(0, 65535);
    request_rate = random_range(-(1 << 20), (1 << 20));
    lte_delay = random_range(650, 1400);
    nr_delay = random_range(350, 1200);
    start_both(lte_delay, nr_delay);
    wait_reading(LTE);
    wait_reading(NR);
    for (int k = 0; k < 4; k++) begin
      random_loop_events(random_range(500, 1200), random_range(10, 100), random_range(10, 100), 1'b1);
      if (random_range(0, 1) == 1) set_ref(random_range(0, 1), random_range(0, 3), random_range(0, 65535));
    end
    step(200);
    check_fault_totals(NONE, NONE, NONE, NONE);
  endtask

  // MAIN

  initial begin
    model = new();
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("max_errors=%d", max_errors));
    verbose = $test$plusargs("verbose");
    random_state = random_state ^ (64'(seed) * 64'h2545_f491_4f6c_dd1d);
    for (int k = 0; k < 64; k++) begin
      ready_level[k] = '0;
    end
    for (int k = 0; k < 128; k++) begin
      drift_seen[k] = '0;
    end
    case (test_name)
      "workload": test_workload();
      "slips": test_slips();
      "rate": test_rate();
      "reset": test_reset();
      "enable": test_enable();
      "decimator": test_decimator();
      "overflow": test_overflow();
      "random": test_random();
      "wrap": test_wrap();
      "slip_round": test_slip_round();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    step(10);
    if (dec_count[LTE] == 0 && test_name != "overflow") fail("no LTE decimator output");
    if (dec_count[NR] == 0 && test_name != "overflow") fail("no NR decimator output");
    if (egress_count == 0) fail("no egress");
    $display("NOTE %0d egress samples, %0d expected with defined data, %0d and %0d decimator outputs, slips %0d and %0d, rounds omitted %0d, inserted %0d, deferred retards %0d, D from %0d to %0d",
             egress_count, egress_known_count, dec_count[LTE], dec_count[NR], model.applied_slips[LTE], model.applied_slips[NR],
             model.omitted_rounds, model.inserted_rounds, model.deferred_retards, drift_low, drift_high);
    if (!finished) finish_run();
  end

endmodule
