module rxa_tb;

  import rxa_top_model_pkg::*;
  import rxa_lane_model_pkg::*;

  localparam int LANES = 4;
  localparam int PERIOD = rxa_pkg::GRID_PERIOD;
  localparam int TAPS = rxa_pkg::RESAMPLER_TAPS;

  // Minimum reset lengths: synchronizer 2, tail 2, distribution stages, clock-gate latch 1
  localparam int SYNCHRONIZER_STAGES = 2;
  localparam int TAIL_STAGES = 2;
  localparam int CORE_DISTRIBUTION_STAGES = 2;
  localparam int GATE_LATCH_CYCLES = 1;
  localparam int CORE_RESET_MINIMUM = SYNCHRONIZER_STAGES + TAIL_STAGES + CORE_DISTRIBUTION_STAGES + GATE_LATCH_CYCLES;
  localparam int CFG_RESET_MINIMUM = SYNCHRONIZER_STAGES + TAIL_STAGES + GATE_LATCH_CYCLES;
  localparam int UL_RESET_MINIMUM = SYNCHRONIZER_STAGES + TAIL_STAGES + GATE_LATCH_CYCLES;

  // PORTS
  logic core_clk = 0;
  logic cfg_clk = 0;
  logic ul_clk = 0;
  logic core_rst_n = 0;
  logic cfg_rst_n = 0;
  logic ul_rst_n = 0;
  logic scan_en = 0;
  logic test_mode = 0;
  logic [5:0] scan_in = 0;
  logic [5:0] scan_out;

  logic [31:0] dfe_data[LANES];
  logic [2:0] dfe_tag[LANES];
  logic dfe_valid[LANES];
  logic [31:0] lte_data[LANES];
  logic [1:0] lte_carrier[LANES];
  logic lte_valid[LANES];
  logic lte_slip[LANES];
  logic [31:0] nr_data[LANES];
  logic [1:0] nr_carrier[LANES];
  logic nr_valid[LANES];
  logic nr_slip[LANES];

  logic [11:0] axi_awaddr = 0;
  logic [2:0] axi_awprot = 0;
  logic axi_awvalid = 0;
  logic axi_awready;
  logic [31:0] axi_wdata = 0;
  logic [3:0] axi_wstrb = 0;
  logic axi_wvalid = 0;
  logic axi_wready;
  logic [1:0] axi_bresp;
  logic axi_bvalid;
  logic axi_bready = 0;
  logic [11:0] axi_araddr = 0;
  logic [2:0] axi_arprot = 0;
  logic axi_arvalid = 0;
  logic axi_arready;
  logic [31:0] axi_rdata;
  logic [1:0] axi_rresp;
  logic axi_rvalid;
  logic axi_rready = 0;

  logic [255:0] ul_in_data = 0;
  logic ul_in_valid = 0;
  logic [255:0] ul_out_data;
  logic ul_out_valid;

  rxa dut (
    .core_clk, .cfg_clk, .ul_clk, .core_rst_n, .cfg_rst_n, .ul_rst_n,
    .scan_en, .test_mode, .scan_in, .scan_out,
    .dfe0_data(dfe_data[0]), .dfe0_tag(dfe_tag[0]), .dfe0_valid(dfe_valid[0]),
    .dfe1_data(dfe_data[1]), .dfe1_tag(dfe_tag[1]), .dfe1_valid(dfe_valid[1]),
    .dfe2_data(dfe_data[2]), .dfe2_tag(dfe_tag[2]), .dfe2_valid(dfe_valid[2]),
    .dfe3_data(dfe_data[3]), .dfe3_tag(dfe_tag[3]), .dfe3_valid(dfe_valid[3]),
    .dmd0_lte_data(lte_data[0]), .dmd0_lte_carrier(lte_carrier[0]), .dmd0_lte_valid(lte_valid[0]), .dmd0_lte_slip(lte_slip[0]),
    .dmd1_lte_data(lte_data[1]), .dmd1_lte_carrier(lte_carrier[1]), .dmd1_lte_valid(lte_valid[1]), .dmd1_lte_slip(lte_slip[1]),
    .dmd2_lte_data(lte_data[2]), .dmd2_lte_carrier(lte_carrier[2]), .dmd2_lte_valid(lte_valid[2]), .dmd2_lte_slip(lte_slip[2]),
    .dmd3_lte_data(lte_data[3]), .dmd3_lte_carrier(lte_carrier[3]), .dmd3_lte_valid(lte_valid[3]), .dmd3_lte_slip(lte_slip[3]),
    .dmd0_nr_data(nr_data[0]), .dmd0_nr_carrier(nr_carrier[0]), .dmd0_nr_valid(nr_valid[0]), .dmd0_nr_slip(nr_slip[0]),
    .dmd1_nr_data(nr_data[1]), .dmd1_nr_carrier(nr_carrier[1]), .dmd1_nr_valid(nr_valid[1]), .dmd1_nr_slip(nr_slip[1]),
    .dmd2_nr_data(nr_data[2]), .dmd2_nr_carrier(nr_carrier[2]), .dmd2_nr_valid(nr_valid[2]), .dmd2_nr_slip(nr_slip[2]),
    .dmd3_nr_data(nr_data[3]), .dmd3_nr_carrier(nr_carrier[3]), .dmd3_nr_valid(nr_valid[3]), .dmd3_nr_slip(nr_slip[3]),
    .axi_awaddr, .axi_awprot, .axi_awvalid, .axi_awready,
    .axi_wdata, .axi_wstrb, .axi_wvalid, .axi_wready,
    .axi_bresp, .axi_bvalid, .axi_bready,
    .axi_araddr, .axi_arprot, .axi_arvalid, .axi_arready,
    .axi_rdata, .axi_rresp, .axi_rvalid, .axi_rready,
    .ul_in_data, .ul_in_valid, .ul_out_data, .ul_out_valid
  );

  // RESULT
  int errors = 0;
  string first_error = "";
  string test_name = "workload";
  int unsigned seed = 1;

  function automatic void fail(string message);
    errors++;
    if (errors == 1) begin
      first_error = message;
    end
    if (errors <= 20) begin
      $display("ERROR at %0t: %s", $time, message);
    end
  endfunction

  task automatic finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors, first: %s", errors, first_error);
    end
    $finish;
  endtask

  // BENCH STATE
  status_view status_expected;              // core-side status as the bench knows it
  configuration shadow;                     // configuration in use in the core
  loop_filter nr_filter = new(1);           // rate in use from a loop at rest
  bit background = 0;                       // register traffic beside the test
  int background_accesses = 0;
  int background_active = 0;

  // CLOCKS
  real period_ns = 0.904225;
  real ul_period_ns = 1.017253;

  // cfg_clk rises on every second rising edge of core_clk, in the same process, so both edges are one event.
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      core_clk = 1;
      cfg_clk = !cfg_clk;
      #(period_ns / 2.0);
      core_clk = 0;
    end
  end

  initial begin
    #(0.3117);
    forever begin
      #(ul_period_ns / 2.0);
      ul_clk = !ul_clk;
    end
  end

  longint cycle = 0;               // core cycle, advanced at every rising edge
  longint cfg_cycle = 0;
  longint ul_cycle = 0;

  always @(posedge cfg_clk) cfg_cycle <= cfg_cycle + 1;
  always @(posedge ul_clk) ul_cycle <= ul_cycle + 1;

  task automatic core_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic cfg_cycles(int count);
    repeat (count) @(posedge cfg_clk);
  endtask

  // RESET SYNCHRONIZER VIEWS
  // Each reset passes two synchronizer flops and two plain flops (and two stages more in the core), so the bench
  // keeps a copy of the chain to know in which cycles the logic behind a port is in reset.
  bit cfg_meta[2] = '{0, 0};
  bit cfg_tail[2] = '{0, 0};
  bit cfg_reset_fell = 0;
  bit cfg_logic_reset_previous = 1;
  bit core_meta[2] = '{0, 0};
  bit core_tail[2] = '{0, 0};
  bit core_stage[2] = '{0, 0};
  bit core_reset_fell = 0;
  bit ul_meta[2] = '{0, 0};
  bit ul_tail[2] = '{0, 0};
  bit ul_reset_fell = 0;

  always @(negedge cfg_rst_n) cfg_reset_fell = 1;
  always @(negedge core_rst_n) core_reset_fell = 1;
  always @(negedge ul_rst_n) ul_reset_fell = 1;

  function automatic void shift_chain(ref bit meta[2], ref bit tail[2], input bit port, ref bit fell);
    bit meta_before[2];
    meta_before = meta;
    if (fell || !port) begin
      meta_before = '{0, 0};
    end
    tail[1] = tail[0];
    tail[0] = meta_before[1];
    meta[1] = port ? meta_before[0] : 1'b0;
    meta[0] = port;
    fell = 0;
  endfunction

  // Outputs are judged only once the first reset has acted.
  bit judging = 0;
  int cfg_reset_cycles = 0;

  // AXI port rules at every cfg edge
  always @(posedge cfg_clk) begin
    bit in_reset;
    in_reset = !cfg_tail[1];
    if (!judging) begin
      in_reset = 0;
      cfg_logic_reset_previous = 0;
    end
    if (in_reset && (axi_awready || axi_wready || axi_arready)) begin
      fail($sformatf("AXI ready while the synchronized cfg reset is asserted (cfg cycle %0d, ready aw %0d w %0d ar %0d, valid aw %0d w %0d ar %0d, reset cycles so far %0d)",
                     cfg_cycle, axi_awready, axi_wready, axi_arready, axi_awvalid, axi_wvalid, axi_arvalid, cfg_reset_cycles));
    end
    cfg_reset_cycles = in_reset ? cfg_reset_cycles + 1 : 0;
    if (cfg_logic_reset_previous && (axi_bvalid || axi_rvalid)) begin
      fail("AXI response valid in the cycle after a cfg reset cycle");
    end
    cfg_logic_reset_previous = in_reset;
    shift_chain(cfg_meta, cfg_tail, cfg_rst_n, cfg_reset_fell);
  end

  // DFE STREAMS
  // Air cycle a carries NR carrier c of round r at a mod 36 = 9r + c and LTE carrier c at 4 + c. The LTE words
  // of all four carriers then complete in consecutive cycles, which fills the write queue.
  bit stream_on = 0;
  longint stream_origin = 0;
  longint lane_start[LANES] = '{0, 0, 0, 0};
  int stop_lane = -1;              // status test: lane whose LTE stream pauses
  longint stop_from = 0;
  longint stop_to = 0;
  int double_lane = -1;            // status test: lane with extra NR samples
  longint double_from = 0;
  longint double_to = 0;
  longint nr_stop_from = 0;        // stopped_stream test: no NR sample on any lane
  longint nr_stop_to = 0;

  function automatic logic [63:0] mix(logic [63:0] value);
    value = (value ^ (value >> 30)) * 64'hBF58476D1CE4E5B9;
    value = (value ^ (value >> 27)) * 64'h94D049BB133111EB;
    return value ^ (value >> 31);
  endfunction

  // SHAPED NR CARRIER
  // The loops test puts OFDM symbols on one NR carrier, with a long CP in every second symbol and a sync block
  // 30 MHz above the centre in the others. The gNB's carrier and sample clock are both off by clock_offset, so
  // that the tracker measures a constant CP angle and the stream drifts against our grid. The same samples go
  // to all four lanes.
  localparam int SHAPED_USEFUL = 4096;
  localparam int SHAPED_CP_NORMAL = 288;
  localparam int SHAPED_CP_LONG = 352;
  localparam int SYNC_BIN = 1000;             // 30 MHz above the centre in 4,096 bins of 30 kHz
  localparam int CHIP_SAMPLES = 32;           // one boxcar of 8 decimated samples
  localparam real TONE_AMPLITUDE = 3500.0;
  localparam real SYNC_AMPLITUDE = 3000.0;
  localparam real TWO_PI = 6.283185307179586;
  int tone_bins[8] = '{820, 870, 930, 980, 1040, 1090, 1150, 1190};   // within the shifted decimator's passband

  // With only eight tones, two neighbouring symbols can correlate at lag N well outside the CP. The shift_slips
  // test spreads the same power over 32 tones 12 bins apart, so that only the CP peaks.
  localparam int DENSE_TONES = 32;
  localparam int DENSE_FIRST_BIN = 814;
  localparam int DENSE_SPACING = 12;
  localparam real DENSE_AMPLITUDE = 1750.0;
  bit dense = 0;

  bit shaped = 0;
  int shaped_carrier = 0;
  real clock_offset = 0.0;          // relative, positive for a fast gNB clock
  real carrier_turns = 0.0;         // carrier offset in turns per gNB sample
  real symbol_origin = 0.0;         // gNB time of carrier sample 0, in gNB samples
  int shaped_cp_long = SHAPED_CP_LONG;   // the CP of odd symbols
  longint shaped_index = -1;
  logic [31:0] shaped_value;

  // Timing moves of the shaped NR carrier. Each symbol from move_first on starts move_per_symbol samples later
  // than the one before, and symbol jump_symbol a further jump_samples later. The path grows longer as the
  // previous symbol ends, so the samples of the move repeat that symbol's last ones, every CP stays a true copy,
  // and the carrier phase runs on undisturbed.
  real move_per_symbol = 0.0;
  longint move_first = 0;
  real jump_samples = 0.0;
  longint jump_symbol = -1;

  function automatic real fraction(real value);
    return value - $floor(value);
  endfunction

  function automatic real shaped_pair();
    return real'(2 * SHAPED_USEFUL + SHAPED_CP_NORMAL + shaped_cp_long);
  endfunction

  function automatic real symbol_delay(longint symbol);
    real delay;
    delay = 0.0;
    if (move_per_symbol != 0.0 && symbol >= move_first) begin
      delay += move_per_symbol * real'(symbol - move_first + 1);
    end
    if (jump_symbol >= 0 && symbol >= jump_symbol) begin
      delay += jump_samples;
    end
    return delay;
  endfunction

  function automatic real symbol_begin(longint symbol);
    longint pair;
    pair = (symbol >= 0) ? symbol / 2 : -((1 - symbol) / 2);
    return real'(pair) * shaped_pair() + ((symbol - 2 * pair == 1) ? real'(SHAPED_USEFUL + SHAPED_CP_NORMAL) : 0.0);
  endfunction

  function automatic logic [31:0] shaped_sample(longint index);
    real air_time;
    real gnb_time;
    bit moves;
    longint delay_symbol;
    real pair_time;
    real useful;
    real angle;
    real in_phase;
    real quadrature;
    real rotated_i;
    real rotated_q;
    longint pair;
    longint symbol;
    int chip;
    int value_i;
    int value_q;
    logic [63:0] hash;
    if (index == shaped_index) begin
      return shaped_value;
    end
    air_time = real'(index) * (1.0 + clock_offset) + symbol_origin;
    gnb_time = air_time;
    moves = (move_per_symbol != 0.0 || jump_symbol >= 0);
    if (moves) begin
      delay_symbol = longint'($floor(gnb_time / shaped_pair())) * 2 + 1;
      while (gnb_time < symbol_begin(delay_symbol) + symbol_delay(delay_symbol - 1)) begin
        delay_symbol--;
      end
      gnb_time = gnb_time - symbol_delay(delay_symbol);
    end
    pair = longint'($floor(gnb_time / shaped_pair()));
    pair_time = gnb_time - real'(pair) * shaped_pair();
    if (pair_time < real'(SHAPED_USEFUL + SHAPED_CP_NORMAL)) begin
      symbol = 2 * pair;
      useful = pair_time - real'(SHAPED_CP_NORMAL);
    end else begin
      symbol = 2 * pair + 1;
      useful = pair_time - real'(SHAPED_USEFUL + SHAPED_CP_NORMAL + shaped_cp_long);
    end
    if (useful < 0.0) begin
      useful = useful + real'(SHAPED_USEFUL);
    end

    // data tones, QPSK per symbol
    in_phase = 0.0;
    quadrature = 0.0;
    for (int t = 0; t < (dense ? DENSE_TONES : 8); t++) begin
      int bin;
      real amplitude;
      bin = dense ? DENSE_FIRST_BIN + DENSE_SPACING * t : tone_bins[t];
      amplitude = dense ? DENSE_AMPLITUDE : TONE_AMPLITUDE;
      hash = mix(64'(seed) * 64'hD1B54A32D192ED03 ^ (64'(symbol) << 8) ^ 64'(t));
      angle = TWO_PI * (fraction(real'(bin) * useful / real'(SHAPED_USEFUL)) + 0.25 * real'(hash[1:0]) + 0.125);
      in_phase += amplitude * $cos(angle);
      quadrature += amplitude * $sin(angle);
    end

    // sync chips in even symbols, the first chip sent being the last of the matched filter
    if (symbol % 2 == 0 && useful >= real'(CHIP_SAMPLES)) begin
      chip = 126 - int'($floor((useful - real'(CHIP_SAMPLES)) / real'(CHIP_SAMPLES)));
      angle = TWO_PI * fraction(real'(SYNC_BIN) * useful / real'(SHAPED_USEFUL));
      in_phase += (rxa_tables_pkg::SYNC_CHIPS[chip] ? SYNC_AMPLITUDE : -SYNC_AMPLITUDE) * $cos(angle);
      quadrature += (rxa_tables_pkg::SYNC_CHIPS[chip] ? SYNC_AMPLITUDE : -SYNC_AMPLITUDE) * $sin(angle);
    end

    // carrier offset
    angle = TWO_PI * fraction(carrier_turns * air_time);
    rotated_i = in_phase * $cos(angle) - quadrature * $sin(angle);
    rotated_q = in_phase * $sin(angle) + quadrature * $cos(angle);
    value_i = int'(rotated_i);
    value_q = int'(rotated_q);
    value_i = (value_i > 32767) ? 32767 : ((value_i < -32768) ? -32768 : value_i);
    value_q = (value_q > 32767) ? 32767 : ((value_q < -32768) ? -32768 : value_q);
    shaped_index = index;
    shaped_value = {16'(value_i), 16'(value_q)};
    return shaped_value;
  endfunction

  // SHAPED LTE CARRIER
  // The loops test also gives the LTE reference carrier symbols with a CP, random samples that are the same in all
  // four lanes, so that the LTE tracker finds each symbol's end where the bench puts it. A CP sample takes the value
  // of the sample 2,048 later. Positions count from the estimated first sample at the write start.
  localparam int LTE_SHAPED_USEFUL = 2048;
  localparam int LTE_SHAPED_CP = 144;

  bit lte_shaped = 0;
  longint lte_shaped_origin = 0;    // carrier index of position 0
  longint lte_shaped_end[$];        // last position of each symbol

  function automatic logic [31:0] lte_shaped_sample(longint index);
    longint position;
    logic [63:0] hash;
    position = index - lte_shaped_origin;
    foreach (lte_shaped_end[s]) begin
      longint cp_first;
      cp_first = lte_shaped_end[s] - LTE_SHAPED_USEFUL - LTE_SHAPED_CP + 1;
      if (position >= cp_first && position < cp_first + LTE_SHAPED_CP) begin
        position = position + LTE_SHAPED_USEFUL;
      end
    end
    hash = mix(64'(seed) * 64'hC2B2AE3D27D4EB4F ^ 64'(position));
    return hash[31:0];
  endfunction

  function automatic logic [31:0] sample_value(int lane, int group, int carrier, longint index);
    logic [63:0] hash;
    logic signed [15:0] in_phase;
    logic signed [15:0] quadrature;
    if (shaped && group == 1 && carrier == shaped_carrier && index >= 0) begin
      return shaped_sample(index);
    end
    if (lte_shaped && group == 0 && carrier == 0 && index >= 0) begin
      return lte_shaped_sample(index);
    end
    hash = mix(64'(seed) * 64'h9E3779B97F4A7C15 ^ (64'(lane) << 56) ^ (64'(group) << 54) ^ (64'(carrier) << 50) ^ 64'(index));
    if (group == 0) begin
      return hash[31:0];
    end
    in_phase = hash[15:0];
    quadrature = hash[31:16];
    if (hash[40:39] != 0) begin
      in_phase = in_phase >>> 2;
      quadrature = quadrature >>> 2;
    end
    return {in_phase, quadrature};
  endfunction

  typedef struct {
    bit valid;
    bit group;
    int carrier;
    longint index;
  } slot_t;

  function automatic slot_t air_slot(longint air);
    slot_t slot;
    int phase;
    longint period;
    slot = '{default: 0};
    if (air < 0) begin
      return slot;
    end
    phase = int'(air % PERIOD);
    period = air / PERIOD;
    if (phase % 9 < 4) begin
      slot.valid = 1;
      slot.group = 1;
      slot.carrier = phase % 9;
      slot.index = 4 * period + phase / 9;
    end else if (phase >= 4 && phase < 8) begin
      slot.valid = 1;
      slot.group = 0;
      slot.carrier = phase - 4;
      slot.index = period;
    end
    return slot;
  endfunction

  // Valid sample of a lane at the pins in a core cycle (the cycle the DUT captures it at the next edge).
  function automatic slot_t lane_slot(int lane, longint at);
    slot_t slot;
    longint air;
    slot = '{default: 0};
    if (!stream_on) begin
      return slot;
    end
    air = at - stream_origin;
    if (air < lane_start[lane]) begin
      return slot;
    end
    slot = air_slot(air);
    if (lane == stop_lane && slot.valid && slot.group == 0 && at >= stop_from && at < stop_to) begin
      slot.valid = 0;
    end
    if (slot.valid && slot.group == 1 && at >= nr_stop_from && at < nr_stop_to) begin
      slot.valid = 0;
    end
    if (lane == double_lane && !slot.valid && at >= double_from && at < double_to && (air % PERIOD) >= 9 &&
        (air % PERIOD) % 9 >= 5) begin
      slot.valid = 1;
      slot.group = 1;
      slot.carrier = int'((air % PERIOD) % 9) - 5;
      slot.index = -1 - air;
    end
    return slot;
  endfunction

  function automatic logic [31:0] slot_data(int lane, slot_t slot);
    return sample_value(lane, slot.group, slot.carrier, slot.index);
  endfunction

  // EGRESS REFERENCE
  typedef enum int {IDLE, FIRST, TRACK} reference_mode;

  rxa_lane_model lane_model[2][LANES];
  reference_mode mode[2] = '{IDLE, IDLE};
  bit group_on[2] = '{0, 0};        // the bench expects the group to run
  bit model_check[2] = '{1, 1};     // open loop: every sample against the lane model
  bit stopping[2] = '{0, 0};        // a restart or reset is on its way; outputs unchecked
  bit unchecked[2] = '{0, 0};       // a lapped ring: egress left to the status reads
  longint stop_issued[2] = '{0, 0};
  longint last_output[2] = '{0, 0};
  longint start_low[2] = '{0, 0};   // earliest cycle of the write start
  longint first_period[2] = '{0, 0};
  longint first_seen[2] = '{0, 0};
  longint candidates[2][$];         // write start cycles consistent with the first outputs
  longint write_start_cycle[2] = '{0, 0};   // first cycle whose samples are accepted
  longint read_start_cycle[2] = '{0, 0};
  longint fed_until[2] = '{0, 0};
  bit retired_pending[2] = '{0, 0};          // models of the previous run wait for their end
  egress_sample_t history[2][LANES][$];      // outputs since a restart was issued
  int read_delay[2] = '{4608, 1152};
  int nr_rate = 0;                  // rate deviation the lanes use while the NR loop is open
  longint runs[2] = '{0, 0};
  bit grid_known = 0;
  longint grid_origin = 0;
  bit idle_required = 0;            // core reset at the lane pins in the previous cycle
  longint lane_reset_until = -1;

  egress_sample_t observed[2][LANES][$];

  // closed loop bookkeeping
  longint lte_position[LANES][4];
  longint lte_origin[LANES][4];
  int slip_count[2][4] = '{'{0, 0, 0, 0}, '{0, 0, 0, 0}};
  bit slip_direction[2][$];
  longint slip_first_cycle[2][$];
  int nr_round_slots[2] = '{0, 0};
  bit nr_ran = 0;                   // NR has run since the last core reset

  // figure window
  longint count_from = -1;
  longint count_to = -1;
  longint counted[LANES] = '{0, 0, 0, 0};

  function automatic void new_models(int group);
    for (int k = 0; k < LANES; k++) begin
      lane_model[group][k] = new();
    end
  endfunction

  function automatic longint first_index_after(int lane, int group, int carrier, longint from, longint limit);
    for (longint at = from; at <= limit; at++) begin
      slot_t slot;
      slot = lane_slot(lane, at);
      if (slot.valid && slot.group == group && slot.carrier == carrier) begin
        return slot.index;
      end
    end
    return -1;
  endfunction

  // Expected first output of a carrier when the write side accepts samples from cycle from on.
  function automatic bit first_output_matches(int lane, int group, int carrier, longint from, logic [31:0] data, longint limit);
    longint index;
    int window_i[8];
    int window_q[8];
    int out_i;
    int out_q;
    index = first_index_after(lane, group, carrier, from, limit);
    if (index < 0) begin
      return 0;
    end
    if (group == 0) begin
      return sample_value(lane, 0, carrier, index) == data;
    end
    for (int k = 0; k < 8; k++) begin
      logic [31:0] value;
      value = (k < TAPS) ? sample_value(lane, 1, carrier, index + k) : 32'h0;
      window_i[k] = int'($signed(value[31:16]));
      window_q[k] = int'($signed(value[15:0]));
    end
    out_i = farrow_component(window_i, TAPS, 0);
    out_q = farrow_component(window_q, TAPS, 0);
    return {out_i[15:0], out_q[15:0]} == data;
  endfunction

  // The write start pulse is reported after the samples of its cycle, which it then discards: samples are
  // accepted from the cycle after the pulse.
  function automatic void feed_cycle(int group, longint at, longint start_pulse, longint read_pulse);
    for (int k = 0; k < LANES; k++) begin
      slot_t slot;
      slot = lane_slot(k, at);
      if (slot.valid) begin
        lane_model[group][k].dfe_sample(int'(at), {slot.group, 2'(slot.carrier)}, slot_data(k, slot));
      end
      if (at == start_pulse) begin
        lane_model[group][k].write_start(int'(at), group);
      end
      if (at == read_pulse) begin
        lane_model[group][k].read_start(int'(at), group);
      end
      lane_model[group][k].advance(int'(at));
    end
    fed_until[group] = at;
  endfunction

  // STICKY FLAG BOUNDS
  logic [15:0] sticky_definite = 0;          // pulses of retired models since the last clear
  logic [15:0] sticky_possible = 0;
  int bound_base[2][LANES][4];               // current models' counts at the last clear

  function automatic void model_bounds(int group, int lane, output int counts[4]);
    lane_model[group][lane].fault_bounds(group, counts[0], counts[1], counts[2], counts[3]);
  endfunction

  function automatic void retire_models(int group);
    for (int k = 0; k < LANES; k++) begin
      int counts[4];
      model_bounds(group, k, counts);
      if (counts[0] > bound_base[group][k][0]) sticky_definite[4 * group + k] = 1;
      if (counts[1] > bound_base[group][k][1]) sticky_possible[4 * group + k] = 1;
      if (counts[2] > bound_base[group][k][2]) sticky_definite[8 + 4 * group + k] = 1;
      if (counts[3] > bound_base[group][k][3]) sticky_possible[8 + 4 * group + k] = 1;
    end
    retired_pending[group] = 0;
  endfunction

  function automatic void sticky_clear(logic [15:0] mask);
    sticky_definite &= ~mask;
    sticky_possible &= ~mask;
    for (int g = 0; g < 2; g++) begin
      for (int k = 0; k < LANES; k++) begin
        status_expected.overflow[g][k] &= ~mask[4 * g + k];
        status_expected.underflow[g][k] &= ~mask[8 + 4 * g + k];
        if (lane_model[g][k] != null) begin
          int counts[4];
          model_bounds(g, k, counts);
          if (mask[4 * g + k]) begin
            bound_base[g][k][0] = counts[0];
            bound_base[g][k][1] = counts[1];
          end
          if (mask[8 + 4 * g + k]) begin
            bound_base[g][k][2] = counts[2];
            bound_base[g][k][3] = counts[3];
          end
        end
      end
    end
  endfunction

  function automatic void compare(int group, int lane, egress_sample_t seen, egress_sample_t expected);
    string name;
    name = group ? "NR" : "LTE";
    if (seen.valid != expected.valid || (seen.valid && (seen.carrier != expected.carrier || seen.slip != expected.slip))) begin
      fail($sformatf("%s lane %0d cycle %0d: valid %0d carrier %0d slip %0d, model %0d %0d %0d", name, lane, seen.cycle,
                     seen.valid, seen.carrier, seen.slip, expected.valid, expected.carrier, expected.slip));
      return;
    end
    if (seen.valid && expected.known && seen.data != expected.data) begin
      fail($sformatf("%s lane %0d cycle %0d carrier %0d: data %08x, model %08x", name, lane, seen.cycle, seen.carrier,
                     seen.data, expected.data));
    end
  endfunction

  // Cycles from the write start pulse to the read start pulse in the top model's start sequence.
  function automatic int sequence_delay(int delay);
    start_sequence starts;
    int cycles;
    starts = new();
    starts.step(1, 1, 1, 16'(delay));
    cycles = 0;
    while (!starts.read_start && cycles < 70000) begin
      starts.step(1, 0, 1, 16'(delay));
      cycles++;
    end
    return cycles;
  endfunction

  // The write start cycle is found from the first outputs; the lane models then replay the run.
  function automatic void finish_search(int group);
    longint period_first;
    bit delay_fits;
    if (candidates[group].size() == 0) begin
      fail($sformatf("%s: first outputs match no write start after cycle %0d (same air sample in every lane)",
                     group ? "NR" : "LTE", start_low[group]));
      mode[group] = TRACK;
      model_check[group] = 0;
      return;
    end
    for (int k = 1; k < LANES; k++) begin
      for (int c = 0; c < 4; c++) begin
        if (first_index_after(k, group, c, candidates[group][0], first_seen[group]) !=
            first_index_after(0, group, c, candidates[group][0], first_seen[group])) begin
          fail($sformatf("%s: lane %0d carrier %0d starts on another air sample than lane 0", group ? "NR" : "LTE", k, c));
        end
      end
    end
    delay_fits = 0;
    foreach (candidates[group][i]) begin
      longint lead;
      lead = first_period[group] - (candidates[group][i] - 1) - sequence_delay(read_delay[group]);
      if (lead >= rxa_pkg::READ_START_LEAD && lead <= rxa_pkg::READ_START_LEAD + PERIOD) begin
        delay_fits = 1;
      end
    end
    if (!delay_fits) begin
      fail($sformatf("%s: first period %0d does not follow the write start (%0d..%0d) by the read delay %0d plus 80..116",
                     group ? "NR" : "LTE", first_period[group], candidates[group][0] - 1,
                     candidates[group][candidates[group].size() - 1] - 1, read_delay[group]));
    end
    write_start_cycle[group] = candidates[group][0];
    replay_retired(group);
    read_start_cycle[group] = first_period[group] - rxa_pkg::READ_START_LEAD - PERIOD + 1;
    if (read_start_cycle[group] < write_start_cycle[group] - 1 + sequence_delay(read_delay[group])) begin
      read_start_cycle[group] = write_start_cycle[group] - 1 + sequence_delay(read_delay[group]);
    end
    if (read_start_cycle[group] > first_period[group] - rxa_pkg::READ_START_LEAD) begin
      read_start_cycle[group] = first_period[group] - rxa_pkg::READ_START_LEAD;
    end
    $display("%s run %0d: samples accepted from cycle %0d, first period %0d, air index of carrier 0 sample 0: %0d",
             group ? "NR" : "LTE", runs[group], write_start_cycle[group], first_period[group],
             first_index_after(0, group, 0, write_start_cycle[group], first_seen[group]));
    for (int c = 0; c < 4 && group == 0; c++) begin
      for (int k = 0; k < LANES; k++) begin
        lte_origin[k][c] = first_index_after(k, 0, c, write_start_cycle[0], first_seen[0]);
        lte_position[k][c] = 0;
      end
    end
    new_models(group);
    for (int k = 0; k < LANES; k++) begin
      lane_model[group][k].set_grid_phase(int'(grid_origin % PERIOD));
      lane_model[group][k].set_group_enable(int'(start_low[group]), group, 1);
      lane_model[group][k].set_nr_rate(int'(start_low[group]), nr_rate);
      bound_base[group][k] = '{0, 0, 0, 0};
    end
    for (longint at = start_low[group]; at <= cycle; at++) begin
      feed_cycle(group, at, write_start_cycle[group] - 1, read_start_cycle[group]);
      for (int k = 0; k < LANES; k++) begin
        egress_sample_t expected;
        expected = lane_model[group][k].egress(group, int'(at));
        if (at >= first_period[group] && model_check[group]) begin
          while (observed[group][k].size() > 0 && observed[group][k][0].cycle < at) begin
            void'(observed[group][k].pop_front());
          end
          if (observed[group][k].size() > 0 && observed[group][k][0].cycle == at) begin
            compare(group, k, observed[group][k].pop_front(), expected);
          end else begin
            compare(group, k, '{cycle: int'(at), valid: 0, carrier: 0, data: 0, slip: 0, known: 1}, expected);
          end
        end
      end
    end
    for (int k = 0; k < LANES; k++) begin
      observed[group][k].delete();
    end
    mode[group] = TRACK;
  endfunction

  // The previous run's outputs end where its read side sees the new write start pulse, which pins the pulse
  // inside the range that the new run's first samples allow. A copy of lane 0's model runs on without the
  // pulse to find where the outputs should have ended.
  function automatic void replay_retired(int group);
    rxa_lane_model probe;
    longint last_seen;
    longint first_missing;
    longint low;
    longint high;
    longint pulse;
    int at_pulse[LANES][4];
    if (!retired_pending[group]) begin
      return;
    end
    probe = new lane_model[group][0];
    last_seen = -1;
    first_missing = -1;
    for (int i = 0; i < history[group][0].size(); i++) begin
      if (history[group][0][i].valid && history[group][0][i].cycle < first_period[group]) begin
        last_seen = history[group][0][i].cycle;
      end
    end
    for (longint at = fed_until[group] + 1; at < first_period[group] && first_missing < 0; at++) begin
      egress_sample_t expected;
      probe.advance(int'(at));
      expected = probe.egress(group, int'(at));
      if (expected.valid && at > last_seen) begin
        first_missing = at;
      end
    end
    low = candidates[group][0] - 1;
    high = candidates[group][candidates[group].size() - 1] - 1;
    if (last_seen - rxa_pkg::LOOP_SAMPLE_LEAD + 1 > low) begin
      low = last_seen - rxa_pkg::LOOP_SAMPLE_LEAD + 1;
    end
    if (first_missing >= 0 && first_missing - rxa_pkg::LOOP_SAMPLE_LEAD < high) begin
      high = first_missing - rxa_pkg::LOOP_SAMPLE_LEAD;
    end
    if (low > high) begin
      fail($sformatf("%s restart: last output of the old run at %0d and first samples of the new run (from %0d..%0d) allow no write start pulse",
                     group ? "NR" : "LTE", last_seen, candidates[group][0],
                     candidates[group][candidates[group].size() - 1]));
      high = low;
    end
    pulse = low;
    while (candidates[group].size() > 0 && candidates[group][0] - 1 < pulse) begin
      void'(candidates[group].pop_front());
    end
    if (candidates[group].size() == 0) begin
      candidates[group].push_back(pulse + 1);
    end
    write_start_cycle[group] = pulse + 1;

    // Outputs still in flight at the pulse carry old data that the model has dropped: their data is not compared.
    for (longint at = fed_until[group] + 1; at < first_period[group]; at++) begin
      feed_cycle(group, at, pulse, -1);
      if (at == pulse) begin
        for (int k = 0; k < LANES; k++) begin
          model_bounds(group, k, at_pulse[k]);
        end
      end
      for (int k = 0; k < LANES; k++) begin
        egress_sample_t expected;
        egress_sample_t seen;
        expected = lane_model[group][k].egress(group, int'(at));
        while (history[group][k].size() > 0 && history[group][k][0].cycle < at) begin
          void'(history[group][k].pop_front());
        end
        seen = '{cycle: int'(at), valid: 0, carrier: 0, data: 0, slip: 0, known: 1};
        if (history[group][k].size() > 0 && history[group][k][0].cycle == at) begin
          seen = history[group][k].pop_front();
        end
        if (at >= pulse) begin
          expected.known = 0;
        end
        compare(group, k, seen, expected);
      end
    end

    // Pulses that the model counts after the pulse are possible only, since a fetch that the old run queued
    // before it is compared only if it is served before the read side stops.
    for (int k = 0; k < LANES; k++) begin
      int counts[4];
      model_bounds(group, k, counts);
      if (at_pulse[k][0] > bound_base[group][k][0]) sticky_definite[4 * group + k] = 1;
      if (counts[1] > bound_base[group][k][1]) sticky_possible[4 * group + k] = 1;
      if (at_pulse[k][2] > bound_base[group][k][2]) sticky_definite[8 + 4 * group + k] = 1;
      if (counts[3] > bound_base[group][k][3]) sticky_possible[8 + 4 * group + k] = 1;
    end
    retired_pending[group] = 0;
  endfunction

  function automatic void begin_group(int group, longint at, logic [1:0] carrier);
    longint period;
    if (!group_on[group]) begin
      fail($sformatf("%s egress at cycle %0d while the group is not expected to run", group ? "NR" : "LTE", at));
    end
    if (carrier != 0) begin
      fail($sformatf("%s egress starts with carrier %0d at cycle %0d", group ? "NR" : "LTE", carrier, at));
    end
    period = group ? at : at - 4;
    if (grid_known && ((period - grid_origin) % PERIOD) != 0) begin
      fail($sformatf("%s first period at cycle %0d is off the egress grid of phase %0d", group ? "NR" : "LTE", period,
                     grid_origin % PERIOD));
    end
    grid_known = 1;
    grid_origin = period;
    first_period[group] = period;
    first_seen[group] = at;
    runs[group]++;
    mode[group] = FIRST;
    candidates[group].delete();
    for (longint t = start_low[group]; t <= at; t++) begin
      candidates[group].push_back(t);
    end
    for (int k = 0; k < LANES; k++) begin
      observed[group][k].delete();
    end
    nr_ran |= (group == 1);
  endfunction

  // First-period outputs narrow the write start candidates.
  function automatic void narrow(int group, int lane, logic [1:0] carrier, logic [31:0] data, longint at);
    longint kept[$];
    foreach (candidates[group][i]) begin
      if (first_output_matches(lane, group, carrier, candidates[group][i], data, at)) begin
        kept.push_back(candidates[group][i]);
      end
    end
    candidates[group] = kept;
  endfunction

  // Closed-loop LTE: each output is x[n + 1], or x[n] and x[n + 2] with the slip flag.
  function automatic void lte_closed_loop(int lane, logic [1:0] carrier, logic [31:0] data, logic slip, longint at);
    longint next;
    bit retard;
    next = lte_position[lane][carrier] + 1;
    if (slip) begin
      if (sample_value(lane, 0, carrier, lte_origin[lane][carrier] + next + 1) == data) begin
        next = next + 1;
        retard = 0;
      end else if (sample_value(lane, 0, carrier, lte_origin[lane][carrier] + next - 1) == data) begin
        next = next - 1;
        retard = 1;
      end else begin
        fail($sformatf("LTE lane %0d carrier %0d cycle %0d: slipped sample %08x is neither x[n] nor x[n+2]", lane, carrier,
                       at, data));
        return;
      end
      if (lane == 0) begin
        if (slip_count[0][carrier] < slip_direction[0].size()) begin
          if (slip_direction[0][slip_count[0][carrier]] != retard) begin
            fail($sformatf("LTE carrier %0d applies slip %0d in the other direction", carrier, slip_count[0][carrier]));
          end
        end else begin
          slip_direction[0].push_back(retard);
          slip_first_cycle[0].push_back(at);
        end
      end
    end else if (sample_value(lane, 0, carrier, lte_origin[lane][carrier] + next) != data) begin
      fail($sformatf("LTE lane %0d carrier %0d cycle %0d: sample %08x is not x[n+1]", lane, carrier, at, data));
    end
    lte_position[lane][carrier] = next;
    if (lane == 0 && slip) begin
      slip_count[0][carrier]++;
    end
  endfunction

  // Closed-loop NR: full rounds in their slots, rounds 1 to 3 in every period.
  function automatic void nr_structure(longint at, bit valid, logic [1:0] carrier);
    int phase;
    phase = int'((at - grid_origin) % PERIOD);
    if (nr_round_slots[1] < 0 && phase != 0) begin
      return;
    end
    if (phase == 0 && at != first_period[1]) begin
      if (nr_round_slots[1] >= 0 && (nr_round_slots[1] & 32'h0E) != 32'h0E) begin
        fail($sformatf("NR period before cycle %0d lacks one of rounds 1 to 3 (%b)", at, nr_round_slots[1][4:0]));
      end
      nr_round_slots[1] = 0;
    end
    if (phase < 32 && phase % 9 < 4) begin
      if (valid != (phase % 9 > 0 ? nr_round_slots[1][phase / 9] : (valid))) begin
        fail($sformatf("NR round %0d at cycle %0d is not whole", phase / 9, at));
      end
      if (valid && carrier != phase % 9) begin
        fail($sformatf("NR carrier %0d in slot of carrier %0d at cycle %0d", carrier, phase % 9, at));
      end
      if (valid && phase % 9 == 0) begin
        nr_round_slots[1][phase / 9] = 1;
      end
    end else if (phase >= 32) begin
      if (valid != (phase > 32 ? nr_round_slots[1][4] : (valid))) begin
        fail($sformatf("NR inserted round at cycle %0d is not whole", at));
      end
      if (valid && carrier != phase - 32) begin
        fail($sformatf("NR carrier %0d in inserted slot %0d at cycle %0d", carrier, phase - 32, at));
      end
      if (valid && phase == 32) begin
        nr_round_slots[1][4] = 1;
      end
    end else if (valid) begin
      fail($sformatf("NR output at cycle %0d in an empty slot (phase %0d)", at, phase));
    end
  endfunction

  function automatic void watch_group(int group, longint at);
    egress_sample_t seen[LANES];
    for (int k = 0; k < LANES; k++) begin
      seen[k].cycle = int'(at);
      seen[k].valid = group ? nr_valid[k] : lte_valid[k];
      seen[k].carrier = group ? nr_carrier[k] : lte_carrier[k];
      seen[k].data = group ? nr_data[k] : lte_data[k];
      seen[k].slip = group ? nr_slip[k] : lte_slip[k];
      seen[k].known = 1;
      if (!seen[k].valid && (seen[k].carrier != 0 || seen[k].data != 0 || seen[k].slip != 0)) begin
        fail($sformatf("%s lane %0d cycle %0d: carrier, data or slip not 0 without valid", group ? "NR" : "LTE", k, at));
      end
      if (k > 0 && (seen[k].valid != seen[0].valid || seen[k].carrier != seen[0].carrier || seen[k].slip != seen[0].slip)) begin
        fail($sformatf("%s lane %0d differs from lane 0 in valid, carrier or slip at cycle %0d", group ? "NR" : "LTE", k, at));
      end
      if (at >= count_from && at < count_to && seen[k].valid) begin
        counted[k]++;
      end
    end
    if (idle_required && seen[0].valid) begin
      fail($sformatf("%s egress at cycle %0d while the lanes are in core reset", group ? "NR" : "LTE", at));
    end
    if (seen[0].valid) begin
      last_output[group] = at;
    end
    if (mode[group] == IDLE && !stopping[group] && seen[0].valid) begin
      clear_decimators(group);
    end

    // The predictor reads the oscillator moves of the lane models, so they take the cycle first.
    follow_group(group, at, seen);
    predict(group, at, seen);
  endfunction

  function automatic void follow_group(int group, longint at, egress_sample_t seen[LANES]);
    if (retired_pending[group]) begin
      for (int k = 0; k < LANES; k++) begin
        history[group][k].push_back(seen[k]);
      end
    end
    if (stopping[group]) begin
      if (at - last_output[group] > 2 * PERIOD && at - stop_issued[group] > 2 * PERIOD) begin
        stopping[group] = 0;
        mode[group] = IDLE;
      end
      return;
    end

    // The first outputs of a ring lapped before the read start show no write start, so the search is skipped.
    if (unchecked[group]) begin
      return;
    end

    case (mode[group])
      IDLE: begin
        if (seen[0].valid) begin
          begin_group(group, at, seen[0].carrier);
        end
      end
      default: ;
    endcase

    if (mode[group] == FIRST) begin
      for (int k = 0; k < LANES; k++) begin
        observed[group][k].push_back(seen[k]);
        if (seen[k].valid) begin
          narrow(group, k, seen[k].carrier, seen[k].data, at);
        end
      end
      if (at == first_period[group] + (group ? 3 : 31)) begin
        finish_search(group);
      end
      return;
    end

    if (mode[group] != TRACK) begin
      return;
    end
    if (group == 1 && seen[0].valid && seen[0].slip) begin
      if (slip_count[1][seen[0].carrier] >= slip_first_cycle[1].size()) begin
        slip_first_cycle[1].push_back(at);
      end
      slip_count[1][seen[0].carrier]++;
    end
    if (model_check[group] && group == 1 && follow_nr_loop) begin
      follow_rate(at, seen);
    end else if (model_check[group]) begin
      feed_cycle(group, at, write_start_cycle[group] - 1, read_start_cycle[group]);
      for (int k = 0; k < LANES; k++) begin
        compare(group, k, seen[k], lane_model[group][k].egress(group, int'(at)));
      end
    end else if (group == 0) begin
      int phase;
      phase = int'((at - grid_origin) % PERIOD);
      if (seen[0].valid != (phase % 9 == 4) || (seen[0].valid && seen[0].carrier != phase / 9)) begin
        fail($sformatf("LTE output at cycle %0d (valid %0d carrier %0d) off its slot at phase %0d", at, seen[0].valid,
                       seen[0].carrier, phase));
      end
      for (int k = 0; k < LANES; k++) begin
        if (seen[k].valid) begin
          lte_closed_loop(k, seen[k].carrier, seen[k].data, seen[k].slip, at);
        end
      end
    end else begin
      nr_structure(at, seen[0].valid, seen[0].carrier);
    end
  endfunction

  // Leave the model check for closed-loop operation; the model stays usable for status bounds.
  function automatic void open_to_closed(int group);
    if (group == 0) begin
      for (int k = 0; k < LANES; k++) begin
        for (int c = 0; c < 4; c++) begin
          lte_position[k][c] = lane_model[0][k].position[c];
        end
      end
    end
    model_check[group] = 0;
    nr_round_slots[group] = -1;
  endfunction

  // TRACKER AND LOOP PREDICTION
  // The observed egress of each lane passes the decimator model, the four lanes' decimated samples the tracker
  // model, and each symbol's errors the loop filter model. Register reads and slips are judged against that history.
  rxa_decimator_model decimator[2][LANES];
  rxa_tracker_model_pkg::rxa_tracker_group_model tracker[2];
  loop_filter filter[2];
  bit predicting[2] = '{0, 0};
  logic [15:0] decimated[2][LANES];

  typedef struct {
    longint cycle;
    int timing;
    int frequency;
    int rate;
    int slips;
    int measured;                  // err_freq of the symbol
    int feed;                      // NR rate feed-forward, (F x NR_INV_CARRIER) >>> 16
    int long_index;                // tracker's long-CP symbol after the symbol
    bit slip;                      // the update's decision
    bit retard;
    int step;
  } update_t;
  update_t updates[2][$];
  bit expected_retard[2][$];
  longint expected_slip_cycle[2][$];

  // closed-loop oscillator moves
  int slip_request_taken[2] = '{-1, -1};    // latest decision that the reference carrier applied
  change_t step_requests[$];                // NR steps by their cycle at the lane pins
  int step_next = 0;
  bit step_pending = 0;
  int step_value = 0;
  change_t nr_shift_history[$];             // NR shift in the core, from each apply

  // The tracker restarts at core reset and at group enable; the loop filters and status only at core reset.
  function automatic void restart_prediction(int group, bit core);
    for (int k = 0; k < LANES; k++) begin
      decimator[group][k] = new(group);
    end
    tracker[group] = new(group);
    tracker[group].configure(int'(shadow.numerology[group][25:16]), int'(shadow.cyclic_prefix[group][9:0]),
                             int'(shadow.cyclic_prefix[group][20:16]), int'(shadow.cyclic_prefix[group][28:24]));
    if (core || filter[group] == null) begin
      filter[group] = new(group);
      updates[group].delete();
      expected_retard[group].delete();
      expected_slip_cycle[group].delete();
      slip_request_taken[group] = -1;
      if (group == 1) begin
        step_requests.delete();
        step_next = 0;
        step_pending = 0;
      end
    end
    predicting[group] = 1;
  endfunction

  // Register reads of loop results, judged once the updates around them are known.
  typedef struct {
    logic [11:0] address;
    longint read_cycle;
    logic [31:0] value;
  } loop_read_t;
  loop_read_t loop_reads[$];
  int loop_reads_judged = 0;
  localparam int UPDATE_LATENCY = 2000;     // symbol end to register, generous

  function automatic bit loop_value_fits(int group, int field, longint read_cycle, logic [31:0] value);
    logic [31:0] candidate;
    bit fits;
    fits = 0;
    candidate = 0;
    if (field == 3) begin
      candidate = status_expected.rate;
    end
    foreach (updates[group][i]) begin
      logic [31:0] this_value;
      case (field)
        0: this_value = {16'h0, 16'(updates[group][i].timing)};
        1: this_value = {16'h0, 16'(updates[group][i].frequency)};
        2: this_value = {16'h0, 16'(updates[group][i].slips)};
        default: this_value = {8'h0, 24'(updates[group][i].rate)};
      endcase
      if (updates[group][i].cycle > read_cycle) begin
        break;
      end
      if (updates[group][i].cycle < read_cycle - UPDATE_LATENCY) begin
        candidate = this_value;
      end else if (this_value == value) begin
        fits = 1;
      end
    end
    return fits || candidate == value;
  endfunction

  function automatic void judge_loop_reads(longint now);
    loop_read_t kept[$];
    foreach (loop_reads[i]) begin
      int group;
      int field;
      if (loop_reads[i].read_cycle + UPDATE_LATENCY + 100 > now) begin
        kept.push_back(loop_reads[i]);
        continue;
      end
      case (loop_reads[i].address)
        LTE_TIMING_ADDRESS: begin group = 0; field = 0; end
        NR_TIMING_ADDRESS: begin group = 1; field = 0; end
        LTE_FREQ_ADDRESS: begin group = 0; field = 1; end
        NR_FREQ_ADDRESS: begin group = 1; field = 1; end
        LTE_SLIPS_ADDRESS: begin group = 0; field = 2; end
        NR_SLIPS_ADDRESS: begin group = 1; field = 2; end
        default: begin group = 1; field = 3; end
      endcase
      loop_reads_judged++;
      if (!loop_value_fits(group, field, loop_reads[i].read_cycle, loop_reads[i].value)) begin
        fail($sformatf("read 0x%03x at cycle %0d: %08x is no result of the loop updates around it", loop_reads[i].address,
                       loop_reads[i].read_cycle, loop_reads[i].value));
      end
    end
    loop_reads = kept;
  endfunction

  // Slips at egress against the loop filter's decisions: same count, order, direction (LTE) and timing.
  function automatic void judge_slips(int group, bit final_check);
    int seen;
    seen = slip_first_cycle[group].size();
    for (int i = 0; i < seen; i++) begin
      if (i >= expected_slip_cycle[group].size()) begin
        fail($sformatf("%s slip %0d at cycle %0d has no loop decision", group ? "NR" : "LTE", i, slip_first_cycle[group][i]));
        break;
      end
      if (slip_first_cycle[group][i] < expected_slip_cycle[group][i] ||
          slip_first_cycle[group][i] > expected_slip_cycle[group][i] + UPDATE_LATENCY + 2 * PERIOD) begin
        fail($sformatf("%s slip %0d at cycle %0d, decided by the symbol ending at %0d", group ? "NR" : "LTE", i,
                       slip_first_cycle[group][i], expected_slip_cycle[group][i]));
      end
      if (group == 0 && slip_direction[0][i] != expected_retard[0][i]) begin
        fail($sformatf("LTE slip %0d goes the other way than its loop decision", i));
      end
    end
    if (final_check && expected_slip_cycle[group].size() > seen &&
        expected_slip_cycle[group][seen] + UPDATE_LATENCY + 2 * PERIOD < cycle) begin
      fail($sformatf("%s loop decided %0d slips, egress shows %0d", group ? "NR" : "LTE", expected_slip_cycle[group].size(),
                     seen));
    end
  endfunction

  function automatic void clear_decimators(int group);
    for (int k = 0; k < LANES; k++) begin
      if (decimator[group][k] != null) begin
        decimator[group][k].clear();
      end
      if (group == 1 && unshifted[k] != null) begin
        unshifted[k].clear();
      end
    end
  endfunction

  // OSCILLATOR MOVES
  // A loop request reaches the lane pins 87 (NR) or 88 (LTE) cycles after the reference carrier's output that
  // completed the symbol's last decimated sample: 11 or 12 to the tracker's pins, 51 to its errors, 25 through the
  // loop filter and broadcast.
  function automatic longint loop_pin_cycle(int group, longint decided);
    return decided + (group ? 11 : 12) + 51 + 25;
  endfunction

  function automatic int nr_shift_at(longint instant);
    int value;
    value = 0;
    foreach (nr_shift_history[i]) begin
      if (nr_shift_history[i].cycle <= instant) begin
        value = nr_shift_history[i].value;
      end
    end
    return value;
  endfunction

  // A flagged output applies the latest slip request at the pins by its sampling instant, which must be one that
  // the reference carrier has not applied yet. An NR output has its round's instant, that of its carrier 0 output.
  function automatic int requested_slip(int group, longint at, int carrier);
    longint instant;
    int latest;
    instant = at - (group ? carrier : 0) - rxa_pkg::LOOP_SAMPLE_LEAD;
    latest = -1;
    foreach (expected_slip_cycle[group][i]) begin
      if (loop_pin_cycle(group, expected_slip_cycle[group][i]) <= instant) begin
        latest = i;
      end
    end
    if (latest <= slip_request_taken[group]) begin
      fail($sformatf("%s reference carrier applies a slip at cycle %0d with no new loop request at the pins by cycle %0d",
                     group ? "NR" : "LTE", at, instant));
      return 0;
    end
    slip_request_taken[group] = latest;
    return expected_retard[group][latest] ? -1 : 1;
  endfunction

  // Each processed NR round takes the latest step at the pins by its sampling instant, that of its carrier 0 output.
  function automatic int round_step_turn(longint at, int carrier);
    longint instant;
    instant = at - carrier - rxa_pkg::LOOP_SAMPLE_LEAD;
    while (step_next < step_requests.size() && step_requests[step_next].cycle <= instant) begin
      step_pending = 1;
      step_value = step_requests[step_next].value;
      step_next++;
    end
    if (!step_pending) begin
      return 0;
    end
    step_pending = 0;
    return int'(round_shift(longint'(nr_shift_at(instant)) * longint'(step_value), 16));
  endfunction

  // Open loop the lane models give the moves. Closed loop the slip flags give the outputs that slip, the bench's
  // own decisions their direction, and the decided steps the rounds' turns.
  function automatic void oscillator_terms(int group, longint at, egress_sample_t seen[LANES], output int slip_term[LANES],
                                           output int step_turn[LANES]);
    int direction;
    int turn;
    if (model_check[group]) begin
      for (int k = 0; k < LANES; k++) begin
        slip_term[k] = 0;
        step_turn[k] = 0;
        if (mode[group] == TRACK && fed_until[group] >= at && lane_model[group][k] != null) begin
          lane_model[group][k].oscillator_move(group, int'(at), slip_term[k], step_turn[k]);
        end
      end

      // the rounds still take the decided steps, so none is left over when the loop closes
      if (group == 1) begin
        void'(round_step_turn(at, seen[0].carrier));
      end
      return;
    end
    direction = seen[0].slip ? requested_slip(group, at, seen[0].carrier) : 0;
    turn = group ? round_step_turn(at, seen[0].carrier) : 0;
    for (int k = 0; k < LANES; k++) begin
      slip_term[k] = seen[k].slip ? direction : 0;
      step_turn[k] = turn;
    end
  endfunction

  function automatic void predict(int group, longint at, egress_sample_t seen[LANES]);
    bit produced;
    loop_decision decision;
    int slip_term[LANES];
    int step_turn[LANES];
    if (!predicting[group] || !seen[0].valid || seen[0].carrier != shadow.ref_carrier[group]) begin
      return;
    end
    oscillator_terms(group, at, seen, slip_term, step_turn);
    produced = 0;
    for (int k = 0; k < LANES; k++) begin
      bit known;
      produced = decimator[group][k].push(seen[k].data, 1, int'(shadow.freq_shift[group]), decimated[group][k], known,
                                          slip_term[k], step_turn[k]);
    end
    if (group == 1 && frame_watch) begin
      push_unshifted(seen);
    end
    if (!produced) begin
      return;
    end
    tracker[group].push(4'hF, decimated[group]);
    if (group == 1 && frame_watch) begin
      watch_frame();
    end
    if (!tracker[group].symbol_end) begin
      return;
    end
    decision = filter[group].update(int'(tracker[group].timing), int'(tracker[group].freq), shadow);
    if (decision.slip) begin
      expected_retard[group].push_back(decision.retard);
      expected_slip_cycle[group].push_back(at);
    end
    if (decision.step_valid) begin
      step_requests.push_back('{cycle: int'(loop_pin_cycle(1, at)), value: decision.step});
    end
    if (group == 1 && follow_nr_loop) begin
      foreach (sequences[i]) begin
        if (decision.slip) begin
          sequences[i].slip(int'(loop_pin_cycle(1, at)), 1, decision.retard);
        end
        if (decision.step_valid) begin
          sequences[i].nr_step(int'(loop_pin_cycle(1, at)), decision.step);
        end
      end
    end
    updates[group].push_back('{at, int'(tracker[group].timing), filter[group].frequency,
                              (group == 1) ? filter[1].rate(shadow) : 0, int'(filter[group].slips),
                              int'(tracker[group].freq), feed_forward(filter[group].frequency),
                              tracker[group].long_index, decision.slip, decision.retard,
                              decision.step_valid ? decision.step : 0});
  endfunction

  function automatic int feed_forward(int frequency);
    return int'((longint'(frequency) * longint'(sign_extend_24(shadow.inverse_carrier))) >>> 16);
  endfunction

  // NR RATE AT THE LANES
  // The apply_update test keeps the NR lane models on with the loop closed. They take each update's slip and step
  // at the lanes' pins 87 cycles after the reference carrier's output that ended the symbol, and its rate word 126
  // cycles after it, which is 64 after err_nr_valid. While an APPLY meets an update, a round may take the rate
  // before the update or the update's rate, so a set of lane models runs for every sequence of the two that the
  // outputs so far allow.
  localparam int NR_ERROR_LATENCY = 62;      // reference carrier output to err_nr_valid
  localparam int NR_RATE_LATENCY = 64;       // err_nr_valid to the update's rate word at the lanes' pins
  localparam int APPLY_PIN_LATENCY = 4;      // APPLY accepted to its fields at the ctl_ pins, at most
  localparam int APPLY_RATE_LIMIT = 83;      // APPLY's fields at the ctl_ pins to its rate at the lanes' pins

  typedef struct {
    int update;
    longint error_cycle;                     // err_nr_valid of the update
    int pins[$];                             // cycles of the APPLYs' fields at the ctl_ pins
    longint open_from;                       // first lane pin cycle that may show the update's rate
    longint settled_from;                    // first lane pin cycle that must show it
    int old_rate;
    int new_rate;
    longint switched;                        // lane pin cycle from which the rounds take the update's rate
    int reads;                               // NR_RATE reads judged
  } meeting_t;

  bit follow_nr_loop = 0;
  int loop_base_rate = 0;                    // rate at the lanes' pins before the first update
  meeting_t meetings[$];
  rxa_lane_model sequences[$];               // LANES lane models for each rate sequence
  int sequence_rate[$];                      // rate of each sequence at its last round instant
  longint sequence_switch[$];
  longint outputs_followed = 0;
  int longest_sequences = 1;

  function automatic void begin_following();
    sequences.delete();
    for (int k = 0; k < LANES; k++) begin
      sequences.push_back(lane_model[1][k]);
    end
    loop_base_rate = nr_rate;
    sequence_rate = '{nr_rate};
    sequence_switch = '{-1};
    follow_nr_loop = 1;
  endfunction

  // Rates that the lanes' pins may show in a cycle: the latest update's, or that and the one before while an APPLY
  // meets the update. meeting gives the meeting, else -1.
  function automatic void pin_rates(longint pin, output int rates[$], output int meeting);
    int rate;
    rate = loop_base_rate;
    meeting = -1;
    foreach (updates[1][i]) begin
      longint open_from;
      longint settled_from;
      int met;
      open_from = updates[1][i].cycle + NR_ERROR_LATENCY + NR_RATE_LATENCY;
      settled_from = open_from;
      met = -1;
      foreach (meetings[m]) begin
        if (meetings[m].update == i) begin
          open_from = meetings[m].open_from;
          settled_from = meetings[m].settled_from;
          met = m;
        end
      end
      if (pin < open_from) begin
        break;
      end
      if (pin < settled_from && updates[1][i].rate != rate) begin
        rates = '{rate, updates[1][i].rate};
        meeting = met;
        return;
      end
      rate = updates[1][i].rate;
    end
    rates = '{rate};
  endfunction

  function automatic void set_sequence_rate(int index, int rate, longint instant);
    if (sequence_rate[index] == rate) begin
      return;
    end
    for (int k = 0; k < LANES; k++) begin
      sequences[index * LANES + k].set_nr_rate(int'(instant), rate);
    end
    sequence_rate[index] = rate;
    if (sequence_switch[index] < 0) begin
      sequence_switch[index] = instant;
    end
  endfunction

  function automatic bit egress_fits(egress_sample_t seen, egress_sample_t expected);
    if (seen.valid != expected.valid) begin
      return 0;
    end
    if (seen.valid && (seen.carrier != expected.carrier || seen.slip != expected.slip)) begin
      return 0;
    end
    return !(seen.valid && expected.known && seen.data != expected.data);
  endfunction

  // Two sequences whose lane 0 has the same phase and positions give the same outputs from here on.
  function automatic bit same_sequence(int first, int second);
    rxa_lane_model a;
    rxa_lane_model b;
    a = sequences[first * LANES];
    b = sequences[second * LANES];
    if (a.frac != b.frac || a.round_advance != b.round_advance) begin
      return 0;
    end
    for (int c = 4; c < 8; c++) begin
      if (a.position[c] != b.position[c] || a.slip_pending[c] != b.slip_pending[c]) begin
        return 0;
      end
    end
    return 1;
  endfunction

  // A cycle against err_nr_valid (v) of a meeting's update.
  function automatic string after_error(longint at, longint error_cycle);
    return (at >= error_cycle) ? $sformatf("v + %0d", at - error_cycle) : $sformatf("v - %0d", error_cycle - at);
  endfunction

  function automatic string meeting_text(int meeting, longint instant);
    string text;
    if (meeting < 0) begin
      return $sformatf("the round instant %0d", instant);
    end
    text = $sformatf("the round instant %s of NR update %0d, APPLY at the ctl_ pins in",
                     after_error(instant, meetings[meeting].error_cycle), meetings[meeting].update);
    foreach (meetings[meeting].pins[i]) begin
      if (i > 0) begin
        text = {text, ","};
      end
      text = {text, " ", after_error(meetings[meeting].pins[i], meetings[meeting].error_cycle)};
    end
    return text;
  endfunction

  // Every sequence takes the cycle in the lane models that feed_cycle drives, and a sequence ends at an output that
  // its models do not give. A round that may take either rate first splits each sequence in two.
  function automatic void follow_rate(longint at, egress_sample_t seen[LANES]);
    int rates[$];
    int meeting;
    int count;
    int offset;
    longint instant;
    int kept[$];
    instant = at - rxa_pkg::LOOP_SAMPLE_LEAD;
    pin_rates(instant, rates, meeting);
    count = sequence_rate.size();
    offset = int'((at - grid_origin) % PERIOD);
    if (rates.size() > 1 && (offset == 32 || (offset < 32 && offset % 9 == 0))) begin
      for (int s = 0; s < count; s++) begin
        for (int k = 0; k < LANES; k++) begin
          rxa_lane_model copy;
          copy = new sequences[s * LANES + k];
          sequences.push_back(copy);
        end
        sequence_rate.push_back(sequence_rate[s]);
        sequence_switch.push_back(sequence_switch[s]);
      end
      for (int s = 0; s < 2 * count; s++) begin
        set_sequence_rate(s, rates[s / count], instant);
      end
      count = 2 * count;
    end else if (rates.size() == 1) begin
      for (int s = 0; s < count; s++) begin
        set_sequence_rate(s, rates[0], instant);
      end
    end
    longest_sequences = (count > longest_sequences) ? count : longest_sequences;

    for (int s = 0; s < count; s++) begin
      bit fits;
      fits = 1;
      for (int k = 0; k < LANES; k++) begin
        lane_model[1][k] = sequences[s * LANES + k];
      end
      feed_cycle(1, at, write_start_cycle[1] - 1, read_start_cycle[1]);
      for (int k = 0; k < LANES; k++) begin
        fits &= egress_fits(seen[k], lane_model[1][k].egress(1, int'(at)));
      end
      foreach (kept[i]) begin
        fits &= !same_sequence(kept[i], s);
      end
      if (fits) begin
        kept.push_back(s);
      end
    end

    if (kept.size() == 0) begin
      string text;
      text = $sformatf("%0d", rates[0]);
      if (rates.size() > 1) begin
        text = $sformatf("%0d or %0d", rates[0], rates[1]);
      end
      fail($sformatf("NR rate at the lanes' pins: lane 0 output %08x at cycle %0d (carrier %0d) fits no lane model with the rate %s at %s",
                     seen[0].data, at, seen[0].carrier, text, meeting_text(meeting, instant)));
      for (int k = 0; k < LANES; k++) begin
        lane_model[1][k] = sequences[k];
      end
      follow_nr_loop = 0;
      open_to_closed(1);
      return;
    end
    begin
      rxa_lane_model models[$];
      int rates_kept[$];
      longint switches[$];
      foreach (kept[i]) begin
        for (int k = 0; k < LANES; k++) begin
          models.push_back(sequences[kept[i] * LANES + k]);
        end
        rates_kept.push_back(sequence_rate[kept[i]]);
        switches.push_back(sequence_switch[kept[i]]);
      end
      sequences = models;
      sequence_rate = rates_kept;
      sequence_switch = switches;
    end
    for (int k = 0; k < LANES; k++) begin
      lane_model[1][k] = sequences[k];
    end
    outputs_followed += seen[0].valid;
  endfunction

  // FRAME TIMING
  // In the loops test a copy of the NR decimators and tracker runs on the same egress without the frequency
  // shift. Both trackers' best sync metric is kept over each long-CP period of the shifted tracker.
  bit frame_watch = 0;
  rxa_decimator_model unshifted[LANES];
  rxa_tracker_model_pkg::rxa_tracker_group_model unshifted_tracker;
  logic [15:0] unshifted_decimated[LANES];
  longint sync_best[2] = '{0, 0};           // shifted, unshifted
  longint period_sync[2][$];

  function automatic void restart_unshifted();
    for (int k = 0; k < LANES; k++) begin
      unshifted[k] = new(1);
    end
    unshifted_tracker = new(1);
    unshifted_tracker.configure(int'(shadow.numerology[1][25:16]), int'(shadow.cyclic_prefix[1][9:0]),
                                int'(shadow.cyclic_prefix[1][20:16]), int'(shadow.cyclic_prefix[1][28:24]));
    sync_best = '{0, 0};
    period_sync[0].delete();
    period_sync[1].delete();
  endfunction

  function automatic void push_unshifted(egress_sample_t seen[LANES]);
    bit produced;
    bit known;
    produced = 0;
    for (int k = 0; k < LANES; k++) begin
      produced = unshifted[k].push(seen[k].data, 1, 0, unshifted_decimated[k], known);
    end
    if (produced) begin
      unshifted_tracker.push(4'hF, unshifted_decimated);
    end
  endfunction

  function automatic void watch_frame();
    if (tracker[1].sync_metric > sync_best[0]) begin
      sync_best[0] = tracker[1].sync_metric;
    end
    if (unshifted_tracker.sync_metric > sync_best[1]) begin
      sync_best[1] = unshifted_tracker.sync_metric;
    end
    if (tracker[1].symbol_end && tracker[1].symbol_index == 0) begin
      period_sync[0].push_back(sync_best[0]);
      period_sync[1].push_back(sync_best[1]);
      sync_best = '{0, 0};
    end
  endfunction

  // CORE EDGE: OBSERVE, THEN DRIVE THE NEXT CYCLE
  always @(posedge core_clk) begin
    idle_required = (cycle <= lane_reset_until);
    if (judging) begin
      watch_group(0, cycle);
      watch_group(1, cycle);
    end
    if (!core_stage[1]) begin
      lane_reset_until = cycle + 1;
    end
    core_stage[1] = core_stage[0];
    core_stage[0] = core_tail[1];
    shift_chain(core_meta, core_tail, core_rst_n, core_reset_fell);

    for (int k = 0; k < LANES; k++) begin
      slot_t slot;
      logic [63:0] junk;
      slot = lane_slot(k, cycle + 1);
      junk = mix(64'(cycle) ^ (64'(k) << 60) ^ 64'hA5A5);
      dfe_valid[k] <= slot.valid;
      dfe_tag[k] <= slot.valid ? {slot.group, 2'(slot.carrier)} : junk[34:32];
      dfe_data[k] <= slot.valid ? slot_data(k, slot) : junk[31:0];
    end
    cycle <= cycle + 1;
  end

  initial begin
    for (int k = 0; k < LANES; k++) begin
      dfe_valid[k] = 0;
      dfe_tag[k] = 0;
      dfe_data[k] = 0;
    end
  end

  // UPLINK
  bit ul_traffic = 0;
  bit ul_stage_valid[2];
  logic [255:0] ul_stage_data[2];
  bit ul_stage_cleared[2];
  longint ul_checked = 0;

  always @(posedge ul_clk) begin
    bit in_reset;
    if (!judging) begin
      // nothing judged before the first reset has acted
    end else if (ul_out_valid !== ul_stage_valid[1]) begin
      fail($sformatf("uplink valid %0d, expected %0d at ul cycle %0d", ul_out_valid, ul_stage_valid[1], ul_cycle));
    end else if ((ul_stage_valid[1] || ul_stage_cleared[1]) && ul_out_data !== ul_stage_data[1]) begin
      fail($sformatf("uplink data differs at ul cycle %0d", ul_cycle));
    end else if (ul_stage_valid[1]) begin
      ul_checked++;
    end
    in_reset = !ul_tail[1];
    ul_stage_valid[1] = in_reset ? 1'b0 : ul_stage_valid[0];
    ul_stage_data[1] = in_reset ? 256'h0 : ul_stage_data[0];
    ul_stage_cleared[1] = in_reset ? 1'b1 : ul_stage_cleared[0];
    ul_stage_valid[0] = in_reset ? 1'b0 : ul_in_valid;
    ul_stage_data[0] = in_reset ? 256'h0 : ul_in_data;
    ul_stage_cleared[0] = in_reset;
    shift_chain(ul_meta, ul_tail, ul_rst_n, ul_reset_fell);

    if (ul_traffic) begin
      logic [255:0] value;
      for (int i = 0; i < 8; i++) begin
        value[32 * i +: 32] = $urandom;
      end
      ul_in_data <= value;
      ul_in_valid <= ($urandom % 4) != 0;
    end else begin
      ul_in_valid <= 0;
    end
  end

  initial begin
    ul_stage_valid = '{0, 0};
    ul_stage_data = '{256'h0, 256'h0};
    ul_stage_cleared = '{1, 1};
  end

  // AXI MASTER
  register_file registers = new();
  semaphore write_channel = new(1);
  semaphore read_channel = new(1);
  bit axi_abort = 0;
  int same_cycle_pairs = 0;
  longint write_accept_cycle;
  longint read_accept_cycle;

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           output logic [1:0] response, input int order = -1, input int gap = -1);
    bit address_done;
    bit data_done;
    longint both_done;
    int wait_address;
    int wait_data;
    longint started;
    write_channel.get(1);
    started = cfg_cycle;
    if (order < 0) begin
      order = $urandom % 3;
    end
    if (gap < 0) begin
      gap = $urandom % 4;
    end
    wait_address = (order == 2) ? gap : 0;
    wait_data = (order == 1) ? gap : 0;
    address_done = 0;
    data_done = 0;
    both_done = -1;
    response = 2'bxx;
    axi_awaddr <= address;
    axi_awprot <= 3'($urandom);
    axi_wdata <= data;
    axi_wstrb <= strobe;
    axi_bready <= ($urandom % 2);
    if (wait_address == 0) begin
      axi_awvalid <= 1;
    end
    if (wait_data == 0) begin
      axi_wvalid <= 1;
    end
    forever begin
      @(posedge cfg_clk);
      if (axi_abort) begin
        axi_awvalid <= 0;
        axi_wvalid <= 0;
        axi_bready <= 0;
        break;
      end
      if (cfg_cycle - started > 400) begin
        fail($sformatf("write to 0x%03x not completed within 400 cfg cycles", address));
        axi_awvalid <= 0;
        axi_wvalid <= 0;
        break;
      end
      if (axi_bvalid && axi_bready) begin
        if (!address_done || !data_done || cfg_cycle <= both_done) begin
          fail($sformatf("write response to 0x%03x before both address and data were taken", address));
        end
        response = axi_bresp;
        axi_bready <= 0;
        break;
      end
      if (axi_bvalid && !address_done) begin
        fail($sformatf("write response valid to 0x%03x before the address was taken", address));
      end
      if (axi_awvalid && axi_awready) begin
        address_done = 1;
        axi_awvalid <= 0;
      end
      if (axi_wvalid && axi_wready) begin
        data_done = 1;
        axi_wvalid <= 0;
      end
      if (address_done && data_done && both_done < 0) begin
        both_done = cfg_cycle;
        write_accept_cycle = cfg_cycle;
      end
      if (!address_done && !axi_awvalid) begin
        if (wait_address > 0) begin
          wait_address--;
        end
        if (wait_address == 0) begin
          axi_awvalid <= 1;
        end
      end
      if (!data_done && !axi_wvalid) begin
        if (wait_data > 0) begin
          wait_data--;
        end
        if (wait_data == 0) begin
          axi_wvalid <= 1;
        end
      end
      axi_bready <= ($urandom % 3) != 0;
    end
    write_channel.put(1);
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    bit address_done;
    logic [31:0] held_data;
    logic [1:0] held_response;
    bit holding;
    longint started;
    read_channel.get(1);
    started = cfg_cycle;
    address_done = 0;
    holding = 0;
    data = 'x;
    response = 2'bxx;
    axi_araddr <= address;
    axi_arprot <= 3'($urandom);
    axi_arvalid <= 1;
    axi_rready <= ($urandom % 2);
    forever begin
      @(posedge cfg_clk);
      if (axi_abort) begin
        axi_arvalid <= 0;
        axi_rready <= 0;
        break;
      end
      if (cfg_cycle - started > 400) begin
        fail($sformatf("read of 0x%03x not completed within 400 cfg cycles", address));
        axi_arvalid <= 0;
        break;
      end
      if (axi_rvalid && !address_done) begin
        fail($sformatf("read data valid for 0x%03x before the address was taken", address));
      end
      if (holding && axi_rvalid && (axi_rdata !== held_data || axi_rresp !== held_response)) begin
        fail($sformatf("read data of 0x%03x changed while stalled", address));
      end
      if (axi_rvalid && axi_rready) begin
        data = axi_rdata;
        response = axi_rresp;
        axi_rready <= 0;
        break;
      end
      if (axi_rvalid) begin
        holding = 1;
        held_data = axi_rdata;
        held_response = axi_rresp;
      end
      if (axi_arvalid && axi_arready) begin
        address_done = 1;
        axi_arvalid <= 0;
        read_accept_cycle = cfg_cycle;

        // The address is free once taken; we move it away from the accepting edge.
        fork
          begin
            @(negedge core_clk);
            if (!axi_arvalid) begin
              axi_araddr = 12'($urandom);
            end
          end
        join_none
      end
      axi_rready <= ($urandom % 3) != 0;
    end
    read_channel.put(1);
  endtask

  // Register write through the model.
  task automatic write_register(logic [11:0] address, logic [31:0] data, logic [3:0] strobe = 4'hF);
    logic [1:0] response;
    logic [1:0] expected;
    expected = registers.write(address, data, strobe);
    axi_write(address, data, strobe, response);
    if (address == STATUS_CLEAR_ADDRESS) begin
      sticky_clear(16'(data & strobe_mask(strobe)));
    end
    if (response !== expected) begin
      fail($sformatf("write 0x%03x: response %b, expected %b", address, response, expected));
    end
  endtask

  // STATUS EXPECTATIONS
  // Start bits that the bench knows at this moment: 1 while tracked output runs, 0 while a group is off.
  function automatic void start_bits(output logic [3:0] value, output logic [3:0] care);
    value = 0;
    care = 0;
    for (int g = 0; g < 2; g++) begin
      if (mode[g] == TRACK && !stopping[g] && cycle - last_output[g] < PERIOD) begin
        value[g] = 1;
        value[g + 2] = 1;
        care[g] = 1;
        care[g + 2] = 1;
      end
      if (!group_on[g] && !stopping[g] && mode[g] == IDLE && cycle - last_output[g] > 4 * PERIOD) begin
        care[g] = 1;
        care[g + 2] = 1;
      end
    end
  endfunction

  // Sticky bits from the lane models' bounds on overflow and underflow pulses.
  function automatic void sticky_bits(output logic [15:0] value, output logic [15:0] care);
    logic [15:0] definite;
    logic [15:0] possible;
    definite = sticky_definite;
    possible = sticky_possible;
    for (int g = 0; g < 2; g++) begin
      for (int k = 0; k < LANES; k++) begin
        int counts[4];
        if (lane_model[g][k] == null || !model_check[g]) begin
          continue;
        end
        model_bounds(g, k, counts);
        if (counts[0] > bound_base[g][k][0]) definite[4 * g + k] = 1;
        if (counts[1] > bound_base[g][k][1]) possible[4 * g + k] = 1;
        if (counts[2] > bound_base[g][k][2]) definite[8 + 4 * g + k] = 1;
        if (counts[3] > bound_base[g][k][3]) possible[8 + 4 * g + k] = 1;
      end
    end
    value = {status_expected.underflow[1], status_expected.underflow[0], status_expected.overflow[1],
             status_expected.overflow[0]} | definite;
    care = ~(possible & ~value);
  endfunction

  task automatic check_read(logic [11:0] address, output logic [31:0] data);
    logic [31:0] expected;
    logic [31:0] care;
    logic [1:0] response;
    logic [1:0] expected_response;
    logic [3:0] start_before;
    logic [3:0] start_care_before;
    logic [3:0] start_after;
    logic [3:0] start_care_after;
    logic [15:0] sticky_value;
    logic [15:0] sticky_care;
    longint read_cycle;
    start_bits(start_before, start_care_before);
    axi_read(address, data, response);
    start_bits(start_after, start_care_after);
    read_cycle = cycle;
    expected_response = registers.read(address, expected);
    care = 32'hFFFF_FFFF;
    if (access_of(address) == READ_ONLY && address != REVISION_ADDRESS) begin
      expected = status_word(status_expected, address);
      if ((address == LTE_TIMING_ADDRESS || address == LTE_FREQ_ADDRESS) && !predicting[0] ||
          (address == NR_TIMING_ADDRESS || address == NR_FREQ_ADDRESS) && !predicting[1]) begin
        care = 0;
      end
      if (address == STATUS_ADDRESS) begin
        sticky_bits(sticky_value, sticky_care);
        expected[15:0] = sticky_value;
        care[15:0] = care[15:0] & sticky_care;
        expected[19:16] = start_before;
        care[19:16] = care[19:16] & start_care_before & start_care_after & ~(start_before ^ start_after);
      end
      if (address == NR_DRIFT_ADDRESS && nr_ran) begin
        if (lane_model[1][0] != null && model_check[1] && mode[1] == TRACK) begin
          drift_reads.push_back('{lane_model[1][0], data, read_cycle});
        end
        care = 32'hFFFF_FFF0;
      end
      if (address == LTE_SLIPS_ADDRESS || address == NR_SLIPS_ADDRESS) begin
        check_slips(address == NR_SLIPS_ADDRESS, data, read_cycle);
      end
      if (loop_result(address)) begin
        loop_reads.push_back('{address, read_cycle, data});
        care = 0;
      end
    end
    if (response !== expected_response) begin
      fail($sformatf("read 0x%03x: response %b, expected %b", address, response, expected_response));
    end
    if ((data & care) !== (expected & care)) begin
      fail($sformatf("read 0x%03x: %08x, expected %08x (mask %08x)", address, data, expected, care));
    end
  endtask

  // Registers whose value follows the tracker's symbols, when those are predicted.
  function automatic bit loop_result(logic [11:0] address);
    case (address)
      LTE_TIMING_ADDRESS, LTE_FREQ_ADDRESS, LTE_SLIPS_ADDRESS: return predicting[0];
      NR_TIMING_ADDRESS, NR_FREQ_ADDRESS, NR_SLIPS_ADDRESS: return predicting[1];
      NR_RATE_ADDRESS: return predicting[1] && shadow.loop_enable[1] && !shadow.override_enable;
      default: return 0;
    endcase
  endfunction

  // NR_DRIFT holds the D of a decision taken shortly before the read. The lane shows a decision 11 cycles
  // before its period starts and the model takes it at the period, so a read is judged once the model has
  // passed it by that much, against the decisions shown by the read.
  localparam int DRIFT_SHOWN = 11;

  typedef struct {
    rxa_lane_model model;
    logic [31:0] value;
    longint read_cycle;
  } drift_read_t;
  drift_read_t drift_reads[$];

  always @(posedge core_clk) begin
    while (drift_reads.size() > 0 && cycle > drift_reads[0].read_cycle + DRIFT_SHOWN) begin
      check_drift(drift_reads[0].model, drift_reads[0].value, drift_reads[0].read_cycle);
      void'(drift_reads.pop_front());
    end
  end

  function automatic void check_drift(rxa_lane_model model, logic [31:0] data, longint read_cycle);
    bit matched;
    int shown;
    change_t decisions[$];
    decisions = model.drift_decisions;
    shown = decisions.size();
    while (shown > 0 && decisions[shown - 1].cycle + rxa_pkg::LOOP_SAMPLE_LEAD - DRIFT_SHOWN > read_cycle) begin
      shown--;
    end
    matched = (shown == 0 && data[3:0] == 0);
    for (int i = shown - 1; i >= 0; i--) begin
      if (4'(rxa_top_model_pkg::saturate(decisions[i].value, 4)) == data[3:0]) begin
        matched = 1;
      end
      if (decisions[i].cycle < read_cycle - 4 * PERIOD) begin
        break;
      end
    end
    if (!matched) begin
      fail($sformatf("NR_DRIFT reads %0d, no recent decision of lane 0 had that D", $signed(data[3:0])));
    end
  endfunction

  // Slip counters against the slips seen at egress, read well away from a slip in flight.
  typedef struct {
    bit nr;
    longint read_cycle;
    int value;
  } slip_read_t;
  slip_read_t slip_reads[$];

  function automatic void check_slips(bit nr, logic [31:0] data, longint read_cycle);
    slip_reads.push_back('{nr, read_cycle, int'(data[15:0])});
  endfunction

  function automatic void judge_slip_reads(longint now);
    slip_read_t kept[$];
    foreach (slip_reads[i]) begin
      int low;
      int high;
      int group;
      if (slip_reads[i].read_cycle + 200 > now) begin
        kept.push_back(slip_reads[i]);
        continue;
      end
      group = slip_reads[i].nr;
      low = 0;
      high = 0;
      foreach (slip_first_cycle[group][j]) begin
        if (slip_first_cycle[group][j] <= slip_reads[i].read_cycle - 40) begin
          low++;
        end
        if (slip_first_cycle[group][j] <= slip_reads[i].read_cycle + 160) begin
          high++;
        end
      end
      low = low & 16'hFFFF;
      high = high & 16'hFFFF;
      if (slip_reads[i].value < low || slip_reads[i].value > high) begin
        fail($sformatf("%s_SLIPS reads %0d at cycle %0d, egress shows %0d to %0d slips", group ? "NR" : "LTE",
                       slip_reads[i].value, slip_reads[i].read_cycle, low, high));
      end
    end
    slip_reads = kept;
  endfunction


  // CONFIGURATION
  // A running tracker whose inputs change at an unknown cycle cannot be predicted any more.
  function automatic void take_shadow();
    configuration previous;
    previous = shadow;
    shadow = registers.snapshot();

    // Recorded a few cycles after the shadow loads. A change while the group runs ends the prediction anyway.
    if (nr_shift_history.size() == 0 || nr_shift_history[$].value != int'($signed(shadow.freq_shift[1]))) begin
      nr_shift_history.push_back('{cycle: int'(cycle), value: int'($signed(shadow.freq_shift[1]))});
    end
    for (int g = 0; g < 2; g++) begin
      if (predicting[g] && group_on[g] && (previous.ref_carrier[g] != shadow.ref_carrier[g] ||
          previous.freq_shift[g] != shadow.freq_shift[g] || previous.numerology[g] != shadow.numerology[g] ||
          previous.cyclic_prefix[g] != shadow.cyclic_prefix[g])) begin
        predicting[g] = 0;
        $display("%s tracker inputs changed while running: tracker results no longer predicted", g ? "NR" : "LTE");
      end
    end
    nr_rate = open_loop_rate(shadow);
    status_expected.rate = 24'(nr_filter.rate(shadow));
    read_delay = '{int'(shadow.read_delay[0]), int'(shadow.read_delay[1])};
  endfunction

  // Every apply first restores the registers that background traffic writes to what the test intends.
  logic [11:0] harmless[10] = '{LTE_REF_ADDRESS, NR_REF_ADDRESS, LTE_TIMING_GAIN_ADDRESS, NR_TIMING_GAIN_ADDRESS,
                                FREQ_GAIN_ADDRESS, NR_INV_CARRIER_ADDRESS, LTE_NUMEROLOGY_ADDRESS, LTE_CP_ADDRESS,
                                NR_NUMEROLOGY_ADDRESS, NR_CP_ADDRESS};
  logic [31:0] intended[logic [11:0]];

  task automatic intend(logic [11:0] address, logic [31:0] value);
    write_register(address, value);
    intended[address] = registers.value[address];
  endtask

  task automatic apply();
    bit saved;
    saved = background;
    quiet_background();
    foreach (intended[address]) begin
      if (registers.value[address] != intended[address]) begin
        write_register(address, intended[address]);
      end
    end
    write_register(APPLY_ADDRESS, 32'h1);
    take_shadow();
    background = saved;
  endtask

  // Starts both groups in open loop; the rate takes effect with the apply, before any write start.
  task automatic start_groups(logic [1:0] enable, int lte_delay, int nr_delay, int rate);
    write_register(LTE_READ_DELAY_ADDRESS, lte_delay);
    write_register(NR_READ_DELAY_ADDRESS, nr_delay);
    write_register(NR_RATE_OVERRIDE_ADDRESS, {1'b1, 7'h0, 24'(rate)});
    write_register(LOOP_CONTROL_ADDRESS, 0);
    write_register(CONTROL_ADDRESS, {30'h0, enable});
    for (int g = 0; g < 2; g++) begin
      if (enable[g]) begin
        start_low[g] = cycle;
        model_check[g] = 1;
      end
    end
    apply();
    for (int g = 0; g < 2; g++) begin
      if (enable[g] && !group_on[g]) begin
        restart_prediction(g, 0);
      end
      group_on[g] = enable[g];
    end
  endtask

  // One RESTART write for every group in the mask.
  task automatic restart_groups(logic [1:0] groups);
    for (int g = 0; g < 2; g++) begin
      if (!groups[g]) begin
        continue;
      end
      stopping[g] = 1;
      stop_issued[g] = cycle;
      start_low[g] = cycle;
      retired_pending[g] = model_check[g] && mode[g] == TRACK && lane_model[g][0] != null;
      for (int k = 0; k < LANES; k++) begin
        history[g][k].delete();
      end
    end
    write_register(RESTART_ADDRESS, {30'h0, groups});
  endtask

  task automatic restart_group(int group);
    restart_groups(2'(1 << group));
  endtask

  task automatic wait_tracking(int group, int limit);
    longint deadline;
    deadline = cycle + limit;
    while (!(mode[group] == TRACK && !stopping[group]) && cycle < deadline) begin
      core_cycles(1);
    end
    if (mode[group] != TRACK || stopping[group]) begin
      fail($sformatf("%s egress did not start within %0d cycles", group ? "NR" : "LTE", limit));
    end
  endtask

  // RESETS
  task automatic pulse_reset(int which, int length);
    case (which)
      0: begin
        @(posedge core_clk);
        #(period_ns * 0.2);
        core_rst_n = 0;
        #(period_ns * length);
        core_rst_n = 1;
      end
      1: begin
        @(posedge cfg_clk);
        #(period_ns * 0.2);
        cfg_rst_n = 0;
        #(2.0 * period_ns * length);
        cfg_rst_n = 1;
      end
      default: begin
        @(posedge ul_clk);
        #(ul_period_ns * 0.2);
        ul_rst_n = 0;
        #(ul_period_ns * length);
        ul_rst_n = 1;
      end
    endcase
  endtask

  // Bench-side effects of a core reset: egress restarts, status clears.
  task automatic core_reset(int length);
    for (int g = 0; g < 2; g++) begin
      stopping[g] = 1;
      stop_issued[g] = cycle;
    end
    pulse_reset(0, length);
    for (int g = 0; g < 2; g++) begin
      start_low[g] = cycle;
      stop_issued[g] = cycle;
      slip_count[g] = '{0, 0, 0, 0};
      slip_direction[g].delete();
      slip_first_cycle[g].delete();
      lane_model[g] = '{null, null, null, null};
      model_check[g] = 1;
    end
    nr_ran = 0;
    grid_known = 0;
    sticky_definite = 0;
    sticky_possible = 0;
    retired_pending = '{0, 0};
    status_expected = status_after_reset();
    take_shadow();
    for (int g = 0; g < 2; g++) begin
      restart_prediction(g, 1);
    end
  endtask

  task automatic cfg_reset(int length);
    axi_abort = 1;
    pulse_reset(1, length);
    cfg_cycles(2);
    axi_abort = 0;
    axi_awvalid <= 0;
    axi_wvalid <= 0;
    axi_arvalid <= 0;
    axi_bready <= 0;
    axi_rready <= 0;
    cfg_cycles(1);
    registers.reset();
  endtask

  task automatic initial_reset();
    core_rst_n = 0;
    cfg_rst_n = 0;
    ul_rst_n = 0;
    core_cycles(12);
    judging = 1;
    core_cycles(4);
    core_rst_n = 1;
    cfg_rst_n = 1;
    ul_rst_n = 1;
    core_cycles(8);
    status_expected = status_after_reset();
    foreach (harmless[i]) begin
      intended[harmless[i]] = reset_value(harmless[i]);
    end
    take_shadow();
    for (int g = 0; g < 2; g++) begin
      restart_prediction(g, 1);
    end
  endtask

  // BACKGROUND REGISTER TRAFFIC
  // Registers that change nothing until the next apply, which the tests always precede with their own values.
  function automatic logic [11:0] harmless_address();
    return harmless[$urandom % 10];
  endfunction

  function automatic logic [11:0] any_readable();
    logic [11:0] pool[16] = '{REVISION_ADDRESS, CONTROL_ADDRESS, NR_RATE_OVERRIDE_ADDRESS, LOOP_CONTROL_ADDRESS,
                              STATUS_ADDRESS, LTE_SLIPS_ADDRESS, NR_SLIPS_ADDRESS, LTE_FREQ_ADDRESS, NR_FREQ_ADDRESS,
                              NR_RATE_ADDRESS, NR_DRIFT_ADDRESS, LTE_READ_DELAY_ADDRESS, APPLY_ADDRESS, 12'h0B0,
                              LTE_TIMING_ADDRESS, NR_TIMING_ADDRESS};
    return pool[$urandom % 16];
  endfunction


  task automatic quiet_background();
    background = 0;
    wait (background_active == 0);
  endtask

  // A gain changed in traffic: the model takes a write when it is issued, so no background access may overlap it.
  task automatic retune(logic [11:0] address, logic [31:0] value);
    bit saved;
    saved = background;
    quiet_background();
    intend(address, value);
    apply();
    background = saved;
  endtask

  task automatic background_traffic();
    fork
      forever begin
        if (background) begin
          background_active++;
          write_register(harmless_address(), $urandom, 4'($urandom));
          background_accesses++;
          background_active--;
        end
        cfg_cycles(($urandom % 40) + 1);
      end
      forever begin
        logic [31:0] data;
        if (background) begin
          background_active++;
          check_read(any_readable(), data);
          background_accesses++;
          background_active--;
        end
        cfg_cycles(($urandom % 30) + 1);
      end
    join_none
  endtask

  // TEST: REGISTERS
  // The second W waits while the first write's data is held and while its response is stalled.
  task automatic write_data_ahead();
    logic [31:0] first_value;
    logic [31:0] second_value;
    logic [31:0] data;
    longint started;
    write_channel.get(1);
    first_value = $urandom;
    second_value = ~first_value;
    void'(registers.write(NR_INV_CARRIER_ADDRESS, first_value, 4'hF));
    axi_awvalid <= 0;
    axi_bready <= 0;
    axi_wdata <= first_value;
    axi_wstrb <= 4'hF;
    axi_wvalid <= 1;
    started = cfg_cycle;
    do begin
      @(posedge cfg_clk);
    end while (!(axi_wvalid && axi_wready) && cfg_cycle - started < 20);
    if (!(axi_wvalid && axi_wready)) begin
      fail("write data without its address not taken within 20 cfg cycles");
    end
    @(negedge core_clk);
    axi_wdata = second_value;

    // second data offered, no address yet
    repeat (6) begin
      @(posedge cfg_clk);
      if (axi_wready) begin
        fail("second write data taken while the first write's data is held");
      end
    end

    // address of the first write, response stalled
    axi_awaddr <= NR_INV_CARRIER_ADDRESS;
    axi_awvalid <= 1;
    started = cfg_cycle;
    do begin
      @(posedge cfg_clk);
      if (axi_wready) begin
        fail("second write data taken before the first write's address");
      end
    end while (!axi_awready && cfg_cycle - started < 20);
    axi_awvalid <= 0;
    started = cfg_cycle;
    do begin
      @(posedge cfg_clk);
    end while (!axi_bvalid && cfg_cycle - started < 20);
    if (!axi_bvalid || axi_bresp !== RESPONSE_OKAY) begin
      fail("first write of the data-ahead pair has no OKAY response");
    end
    repeat (5) begin
      @(posedge cfg_clk);
      if (axi_wready || axi_awready || !axi_bvalid) begin
        fail("a write channel is ready, or the response dropped, while the response is stalled");
      end
    end
    axi_bready <= 1;
    @(posedge cfg_clk);
    axi_bready <= 0;
    started = cfg_cycle;
    do begin
      @(posedge cfg_clk);
    end while (!(axi_wvalid && axi_wready) && cfg_cycle - started < 20);
    axi_wvalid <= 0;
    write_channel.put(1);
    check_read(NR_INV_CARRIER_ADDRESS, data);

    // address of the second write
    write_channel.get(1);
    void'(registers.write(NR_INV_CARRIER_ADDRESS, second_value, 4'hF));
    axi_awaddr <= NR_INV_CARRIER_ADDRESS;
    axi_awvalid <= 1;
    axi_bready <= 1;
    started = cfg_cycle;
    do begin
      @(posedge cfg_clk);
      if (axi_awvalid && axi_awready) begin
        axi_awvalid <= 0;
      end
    end while (!(axi_bvalid && axi_bready) && cfg_cycle - started < 20);
    if (!axi_bvalid || axi_bresp !== RESPONSE_OKAY) begin
      fail("second write of the data-ahead pair has no OKAY response");
    end
    axi_awvalid <= 0;
    axi_bready <= 0;
    write_channel.put(1);
    check_read(NR_INV_CARRIER_ADDRESS, data);
  endtask

  task automatic test_registers();
    logic [31:0] data;
    logic [1:0] response;
    logic [11:0] mapped[$];
    logic [11:0] unmapped[8] = '{12'h048, 12'h04C, 12'h07C, 12'h0A8, 12'h0FC, 12'h100, 12'h804, 12'hFFC};

    for (int address = 0; address <= 12'h0A4; address += 4) begin
      if (access_of(12'(address)) != UNMAPPED) begin
        mapped.push_back(12'(address));
      end
    end

    // reset values
    foreach (mapped[i]) begin
      check_read(mapped[i], data);
    end
    foreach (unmapped[i]) begin
      check_read(unmapped[i], data);
    end

    // byte strobes and channel order
    repeat (6) begin
      foreach (mapped[i]) begin
        logic [11:0] address;
        address = mapped[i];
        if (address == APPLY_ADDRESS || address == RESTART_ADDRESS) begin
          continue;
        end
        write_register(address, $urandom, 4'($urandom));
        check_read(address, data);
      end
    end
    for (int order = 0; order < 3; order++) begin
      for (int gap = 0; gap < 4; gap++) begin
        logic [1:0] expected;
        logic [31:0] value;
        value = $urandom;
        expected = registers.write(NR_INV_CARRIER_ADDRESS, value, 4'hF);
        axi_write(NR_INV_CARRIER_ADDRESS, value, 4'hF, response, order, gap);
        if (response !== expected) begin
          fail($sformatf("write with order %0d gap %0d: response %b", order, gap, response));
        end
        check_read(NR_INV_CARRIER_ADDRESS, data);
      end
    end

    // data ahead of its address, twice, with the response held
    write_data_ahead();

    // unmapped writes change nothing
    foreach (unmapped[i]) begin
      write_register(unmapped[i], $urandom, 4'hF);
    end
    write_register(REVISION_ADDRESS, 32'hFFFF_FFFF);
    foreach (mapped[i]) begin
      check_read(mapped[i], data);
    end

    // write and read of one address presented together
    repeat (24) begin
      logic [11:0] address;
      logic [31:0] old_value;
      logic [31:0] new_value;
      logic [31:0] value;
      logic [1:0] read_response;
      logic [1:0] write_response;
      address = mapped[$urandom % mapped.size()];
      while (access_of(address) != READ_WRITE) begin
        address = mapped[$urandom % mapped.size()];
      end
      void'(registers.read(address, old_value));
      value = $urandom;
      void'(registers.write(address, value, 4'hF));
      void'(registers.read(address, new_value));
      @(posedge cfg_clk);
      fork
        axi_write(address, value, 4'hF, write_response, 0, 0);
        axi_read(address, data, read_response);
      join
      if (write_accept_cycle == read_accept_cycle) begin
        same_cycle_pairs++;
        if (data !== new_value) begin
          fail($sformatf("read taken with the write to 0x%03x returns %08x, not the new %08x", address, data, new_value));
        end
      end else if (read_accept_cycle < write_accept_cycle && data !== old_value) begin
        fail($sformatf("read taken before the write to 0x%03x returns %08x, not the old %08x", address, data, old_value));
      end else if (read_accept_cycle > write_accept_cycle && data !== new_value) begin
        fail($sformatf("read taken after the write to 0x%03x returns %08x, not the new %08x", address, data, new_value));
      end
      if (write_response !== RESPONSE_OKAY || read_response !== RESPONSE_OKAY) begin
        fail("same-cycle write and read not OKAY");
      end
    end
    $display("write and read taken in one cycle: %0d of 24", same_cycle_pairs);
    if (same_cycle_pairs == 0) begin
      fail("no write and read to one address were ever taken in the same cycle");
    end

    // rate in use after apply, with its clamp, and an apply without its byte
    begin
      int rates[6] = '{0, 12345, -5000, 1 << 20, (1 << 20) + 1, -(1 << 23)};
      foreach (rates[i]) begin
        write_register(NR_RATE_OVERRIDE_ADDRESS, {1'b1, 7'h0, 24'(rates[i])});
        apply();
        if (status_expected.rate != 24'(clamp_rate(rates[i]))) begin
          fail($sformatf("model rate %0d for override %0d", $signed(status_expected.rate), rates[i]));
        end
        cfg_cycles(8);
        check_read(NR_RATE_ADDRESS, data);
      end
      write_register(NR_RATE_OVERRIDE_ADDRESS, {1'b1, 7'h0, 24'd777});
      write_register(APPLY_ADDRESS, 32'h1, 4'hE);
      write_register(APPLY_ADDRESS, 32'h2, 4'hF);
      cfg_cycles(8);
      check_read(NR_RATE_ADDRESS, data);
      write_register(NR_RATE_OVERRIDE_ADDRESS, {1'b0, 7'h0, 24'd777});
      apply();
      cfg_cycles(8);
      check_read(NR_RATE_ADDRESS, data);
    end

    // back-to-back traffic with random stalls
    repeat (200) begin
      logic [11:0] address;
      address = mapped[$urandom % mapped.size()];
      if ($urandom % 2 && access_of(address) == READ_WRITE) begin
        write_register(address, $urandom, 4'($urandom));
      end else begin
        check_read(address, data);
      end
    end
    foreach (mapped[i]) begin
      check_read(mapped[i], data);
    end
  endtask

  // TEST: UPLINK
  task automatic test_uplink();
    ul_traffic = 1;
    repeat (4000) @(posedge ul_clk);
    ul_traffic = 0;
    repeat (8) @(posedge ul_clk);
    $display("uplink words checked: %0d", ul_checked);
    if (ul_checked < 2500) begin
      fail("uplink carried too few words");
    end
  endtask

  // TEST: WORKLOAD
  task automatic measure(int periods);
    longint start;
    start = cycle + PERIOD - ((cycle - grid_origin) % PERIOD);
    counted = '{0, 0, 0, 0};
    count_from = start;
    count_to = start + periods * PERIOD;
    while (cycle <= count_to + 1) begin
      core_cycles(1);
    end
    for (int k = 1; k < LANES; k++) begin
      if (counted[k] != counted[0]) begin
        fail($sformatf("lane %0d carried %0d samples, lane 0 %0d", k, counted[k], counted[0]));
      end
    end
    $display("egress samples per lane over %0d periods: %0d", periods, counted[0]);
    $display("FIGURE egress_samples_per_cycle %.6f", real'(counted[0]) / real'(periods * PERIOD));
  endtask

  // Omitted and inserted NR rounds that lane 0's model decided in the current run.
  function automatic void drift_summary(output int omitted, output int inserted);
    omitted = 0;
    inserted = 0;
    foreach (lane_model[1][0].drift_decisions[i]) begin
      if (lane_model[1][0].drift_decisions[i].value >= 1) omitted++;
      if (lane_model[1][0].drift_decisions[i].value <= -1) inserted++;
    end
  endfunction

  task automatic test_workload();
    int omitted;
    int inserted;
    logic [31:0] data;
    int drift_rate;
    drift_rate = 1678;   // about 100 ppm
    stream_on = 1;
    stream_origin = cycle + 5;
    start_groups(2'b11, 4608, 1152, drift_rate);
    background = 1;
    wait_tracking(1, 4000);
    wait_tracking(0, 8000);
    core_cycles(200);
    measure(300);

    // fast drift: omitted rounds
    quiet_background();
    write_register(NR_RATE_OVERRIDE_ADDRESS, {1'b1, 7'h0, 24'(150000)});
    apply();
    restart_group(1);
    background = 1;
    wait_tracking(1, 4000);
    core_cycles(120 * PERIOD);
    drift_summary(omitted, inserted);
    $display("rate %0d: %0d rounds omitted, %0d inserted", nr_rate, omitted, inserted);
    if (omitted == 0 || inserted != 0) begin
      fail("the fast NR drift did not omit rounds");
    end

    // slow drift: inserted rounds
    quiet_background();
    write_register(NR_RATE_OVERRIDE_ADDRESS, {1'b1, 7'h0, 24'(-150000)});
    apply();
    restart_group(1);
    background = 1;
    wait_tracking(1, 4000);
    core_cycles(120 * PERIOD);
    drift_summary(omitted, inserted);
    $display("rate %0d: %0d rounds omitted, %0d inserted", nr_rate, omitted, inserted);
    if (inserted == 0 || omitted != 0) begin
      fail("the slow NR drift did not insert rounds");
    end
    quiet_background();
    cfg_cycles(40);
    $display("background register accesses: %0d", background_accesses);
  endtask

  // TEST: LATE START
  task automatic test_late_start();
    stream_on = 1;
    stream_origin = cycle + 5;
    lane_start[3] = 40 * 9;   // 40 NR air samples
    start_groups(2'b11, 600, 300, 2000);
    wait_tracking(1, 4000);
    wait_tracking(0, 4000);
    core_cycles(40 * PERIOD);
  endtask

  // TEST: RESETS
  task automatic check_all_registers();
    logic [31:0] data;
    for (int address = 0; address <= 12'h0A4; address += 4) begin
      if (access_of(12'(address)) != UNMAPPED) begin
        check_read(12'(address), data);
      end
    end
  endtask

  // A read or write held valid from inside a cfg reset to its end, to be taken in the first cycle after.
  task automatic access_across_cfg_reset(bit write, int length);
    logic [31:0] data;
    logic [1:0] response;
    logic [31:0] expected;
    fork
      pulse_reset(1, length);
      begin
        @(posedge cfg_clk iff !cfg_tail[1]);
        @(posedge cfg_clk);
        if (write) begin
          axi_write(CONTROL_ADDRESS, 32'h3, 4'hF, response, 0, 0);
        end else begin
          axi_read(LTE_READ_DELAY_ADDRESS, data, response);
        end
      end
    join
    registers.reset();
    if (write) begin
      void'(registers.write(CONTROL_ADDRESS, 32'h3, 4'hF));
      if (response !== RESPONSE_OKAY) begin
        fail("write across the cfg reset not OKAY");
      end
    end else begin
      void'(registers.read(LTE_READ_DELAY_ADDRESS, expected));
      if (response !== RESPONSE_OKAY || data !== expected) begin
        fail($sformatf("read across the cfg reset returns %08x, expected the reset value %08x", data, expected));
      end
    end
  endtask

  // The register file rewritten to the configuration in use, so a later core reset reloads the same.
  task automatic restore_registers(int lte_delay, int nr_delay);
    write_register(CONTROL_ADDRESS, 32'h3);
    write_register(LTE_READ_DELAY_ADDRESS, lte_delay);
    write_register(NR_READ_DELAY_ADDRESS, nr_delay);
    write_register(NR_RATE_OVERRIDE_ADDRESS, {1'b1, 7'h0, 24'(nr_rate)});
  endtask

  task automatic test_resets();
    logic [31:0] data;
    int lte_delay;
    int nr_delay;
    lte_delay = 700;
    nr_delay = 300;
    $display("minimum reset lengths: core %0d core cycles, cfg %0d cfg cycles, ul %0d ul cycles", CORE_RESET_MINIMUM,
             CFG_RESET_MINIMUM, UL_RESET_MINIMUM);
    stream_on = 1;
    stream_origin = cycle + 3;
    ul_traffic = 1;
    start_groups(2'b11, lte_delay, nr_delay, 5000);
    wait_tracking(1, 3000);
    wait_tracking(0, 3000);
    core_cycles(3 * PERIOD);

    // cfg reset alone in mid-traffic, with a read taken right after
    access_across_cfg_reset(0, 12);
    check_all_registers();
    restore_registers(lte_delay, nr_delay);
    core_cycles(2 * PERIOD);
    access_across_cfg_reset(1, CFG_RESET_MINIMUM);
    restore_registers(lte_delay, nr_delay);
    check_all_registers();

    // ul reset alone in mid-traffic
    pulse_reset(2, 9);
    core_cycles(PERIOD);
    pulse_reset(2, UL_RESET_MINIMUM);
    core_cycles(PERIOD);
    check_all_registers();

    // core reset alone in mid-traffic: register file kept, new rate taken from it as the reset ends
    write_register(NR_RATE_OVERRIDE_ADDRESS, {1'b1, 7'h0, 24'(-7000)});
    fork
      core_reset(20);
      begin
        core_cycles(10);
        check_read(CONTROL_ADDRESS, data);
      end
    join
    check_read(STATUS_ADDRESS, data);
    check_all_registers();
    wait_tracking(1, 3000);
    wait_tracking(0, 3000);
    check_all_registers();

    // minimum lengths alone from a random register state
    for (int address = 0; address < 12'h080; address += 4) begin
      if (access_of(12'(address)) == READ_WRITE && address != CONTROL_ADDRESS && address != NR_RATE_OVERRIDE_ADDRESS &&
          address != LOOP_CONTROL_ADDRESS && address != LTE_READ_DELAY_ADDRESS && address != NR_READ_DELAY_ADDRESS) begin
        write_register(12'(address), $urandom);
      end
    end
    cfg_reset(CFG_RESET_MINIMUM);
    check_all_registers();
    restore_registers(lte_delay, nr_delay);
    core_reset(CORE_RESET_MINIMUM);
    wait_tracking(1, 3000);
    wait_tracking(0, 3000);
    check_all_registers();

    // all three at their minimum lengths together
    write_register(LTE_TIMING_GAIN_ADDRESS, $urandom);
    for (int g = 0; g < 2; g++) begin
      stopping[g] = 1;
      stop_issued[g] = cycle;
      group_on[g] = 0;
    end
    axi_abort = 1;
    fork
      core_reset(CORE_RESET_MINIMUM);
      pulse_reset(1, CFG_RESET_MINIMUM);
      pulse_reset(2, UL_RESET_MINIMUM);
    join
    cfg_cycles(2);
    axi_abort = 0;
    registers.reset();
    take_shadow();
    core_cycles(4 * PERIOD);
    check_all_registers();
    core_cycles(30 * PERIOD);
    if (mode[0] != IDLE || mode[1] != IDLE) begin
      fail("egress after all resets with the groups disabled");
    end

    // cfg reset in each cycle of an apply on its way to the core
    start_groups(2'b11, lte_delay, nr_delay, 3000);
    wait_tracking(1, 3000);
    wait_tracking(0, 3000);
    model_check[1] = 0;
    nr_round_slots[1] = -1;
    // The write is presented 8 core cycles after the sweep point; the reset is asserted 0 to 15 core cycles after it,
    // so the synchronized reset arrives before the write is taken, while the apply crosses, and after it.
    for (int offset = 0; offset < 16; offset++) begin
      int candidate;
      int previous_rate;
      logic [1:0] response;
      previous_rate = nr_rate;
      candidate = 1000 + 100 * offset;
      write_register(NR_RATE_OVERRIDE_ADDRESS, {1'b1, 7'h0, 24'(candidate)});
      @(posedge cfg_clk);
      fork
        begin
          core_cycles(8);
          axi_write(APPLY_ADDRESS, 32'h1, 4'hF, response, 0, 0);
        end
        begin
          core_cycles(offset);
          #(period_ns * 0.1);
          axi_abort = 1;
          cfg_rst_n = 0;
          #(2.0 * period_ns * CFG_RESET_MINIMUM);
          cfg_rst_n = 1;
        end
      join
      cfg_cycles(2);
      axi_abort = 0;
      cfg_cycles(2);
      registers.reset();
      axi_read(NR_RATE_ADDRESS, data, response);
      if (data[23:0] != 24'(previous_rate) && data[23:0] != 24'(candidate)) begin
        fail($sformatf("cfg reset %0d core cycles into an apply leaves rate %0d, neither %0d nor %0d", offset - 8,
                       $signed(data[23:0]), previous_rate, candidate));
      end
      registers.reset();
      void'(registers.write(NR_RATE_OVERRIDE_ADDRESS, {1'b1, 7'h0, data[23:0]}, 4'hF));
      void'(registers.write(CONTROL_ADDRESS, 32'h3, 4'hF));
      void'(registers.write(LTE_READ_DELAY_ADDRESS, lte_delay, 4'hF));
      void'(registers.write(NR_READ_DELAY_ADDRESS, nr_delay, 4'hF));
      take_shadow();
      registers.reset();
      $display("cfg reset %0d core cycles after the apply is presented: rate in use %0d (%s)", offset - 8, nr_rate,
               nr_rate == candidate ? "applied" : "not applied");
      check_read(CONTROL_ADDRESS, data);
      restore_registers(lte_delay, nr_delay);
      core_cycles(2 * PERIOD);
      if (mode[1] != TRACK || stopping[1] || cycle - last_output[1] > PERIOD) begin
        fail($sformatf("NR egress stopped after the cfg reset at offset %0d", offset - 8));
      end
    end
    check_all_registers();
    ul_traffic = 0;
    repeat (4) @(posedge ul_clk);
  endtask

  // TEST: STATUS
  task automatic poll_status(logic [15:0] mask, logic [15:0] value, int limit);
    logic [31:0] data;
    logic [1:0] response;
    longint deadline;
    deadline = cycle + limit;
    do begin
      axi_read(STATUS_ADDRESS, data, response);
    end while ((data[15:0] & mask) != value && cycle < deadline);
    if ((data[15:0] & mask) != value) begin
      fail($sformatf("STATUS[15:0] %04x, waited for %04x under mask %04x", data[15:0], value, mask));
    end
  endtask

  function automatic bit definite_now(int bit_index);
    logic [15:0] value;
    logic [15:0] care;
    sticky_bits(value, care);
    return value[bit_index] && care[bit_index];
  endfunction

  task automatic test_status();
    logic [31:0] data;
    int lte_delay;
    int nr_delay;
    lte_delay = 700;
    nr_delay = 300;
    stream_on = 1;
    stream_origin = cycle + 3;

    intend(LTE_REF_ADDRESS, {16'h0123, 14'h0, 2'd2});
    intend(NR_REF_ADDRESS, {16'hFE00, 14'h0, 2'd1});

    // Lane 3 starts long after the enable; the others must not fill their rings before the write start.
    lane_start[3] = 3000;
    start_groups(2'b11, lte_delay, nr_delay, 0);
    wait_tracking(1, 6000);
    wait_tracking(0, 6000);
    core_cycles(4 * PERIOD);
    check_all_registers();

    // NR overflow in lane 1 only: extra samples
    double_lane = 1;
    double_from = cycle + 2;
    double_to = cycle + 3000;
    poll_status(16'h0020, 16'h0020, 4000);
    while (cycle < double_to) begin
      core_cycles(PERIOD);
    end
    check_read(STATUS_ADDRESS, data);
    if (!sticky_definite[5] && !definite_now(5)) begin
      fail("the lane model saw no definite NR overflow in lane 1");
    end

    // LTE underflow in lane 2 only: its LTE stream pauses
    stop_lane = 2;
    stop_from = cycle + 2;
    stop_to = cycle + 3000;
    poll_status(16'h0400, 16'h0400, 4000);
    while (cycle < stop_to) begin
      core_cycles(PERIOD);
    end
    check_read(STATUS_ADDRESS, data);
    if (!definite_now(10)) begin
      fail("the lane model saw no definite LTE underflow in lane 2");
    end

    // sticky bits live in the core domain, so a cfg reset keeps them
    cfg_reset(CFG_RESET_MINIMUM);
    check_read(STATUS_ADDRESS, data);
    restore_registers(lte_delay, nr_delay);

    // restart both groups, then clear one bit at a time
    restart_group(1);
    restart_group(0);
    wait_tracking(1, 4000);
    wait_tracking(0, 4000);
    core_cycles(2 * PERIOD);
    check_read(STATUS_ADDRESS, data);
    write_register(STATUS_CLEAR_ADDRESS, 32'h0000_0020);
    cfg_cycles(4);
    check_read(STATUS_ADDRESS, data);
    write_register(STATUS_CLEAR_ADDRESS, 32'hFFFF_FBFF);
    cfg_cycles(4);
    check_read(STATUS_ADDRESS, data);
    write_register(STATUS_CLEAR_ADDRESS, 32'h0000_0400, 4'h1);
    cfg_cycles(4);
    check_read(STATUS_ADDRESS, data);
    write_register(STATUS_CLEAR_ADDRESS, 32'h0000_0400, 4'h2);
    cfg_cycles(4);
    check_read(STATUS_ADDRESS, data);
  endtask

  // TEST: RESTART STATUS
  // Both groups are restarted together in traffic, with read delays that leave the rings far from overflow and
  // underflow, so STATUS must show neither after any RESTART.
  localparam int RESTARTS = 8;
  localparam int STATUS_READS = 10;
  localparam int STATUS_READ_INTERVAL = 200;

  task automatic test_restart_status();
    logic [31:0] data;
    int flagged;
    stream_on = 1;
    stream_origin = cycle + 3;
    start_groups(2'b11, 1000, 1524, 0);
    wait_tracking(1, 4000);
    wait_tracking(0, 4000);
    flagged = 0;
    for (int run = 0; run < RESTARTS; run++) begin
      bit seen;
      seen = 0;
      core_cycles(400 + $urandom % 401);
      write_register(STATUS_CLEAR_ADDRESS, 32'h0000_FFFF);
      check_read(STATUS_ADDRESS, data);
      if (data != 32'h000F_0000) begin
        fail($sformatf("restart %0d: STATUS reads %08x after the clear, not 000f0000", run, data));
      end
      restart_groups(2'b11);
      $display("restart %0d at cycle %0d", run, cycle);
      for (int k = 1; k <= STATUS_READS; k++) begin
        core_cycles(STATUS_READ_INTERVAL);
        check_read(STATUS_ADDRESS, data);
        if (data[15:0] != 0) begin
          fail($sformatf("restart %0d: STATUS reads %08x %0d cycles after the RESTART", run, data,
                         k * STATUS_READ_INTERVAL));
          seen = 1;
        end
      end
      flagged += seen;
      wait_tracking(1, 4000);
      wait_tracking(0, 4000);
    end
    $display("restart_status: %0d of %0d RESTARTs left an overflow or underflow bit", flagged, RESTARTS);
  endtask

  // TEST: READ DELAY LEAD
  // A READ_DELAY longer than the ring holds makes the write side lap the ring before the read start. The lead
  // stays at the delay's length from then on, so every write overflows and no fetch underflows.
  localparam int LEAD_NR_DELAY = 5029;
  localparam int LEAD_LTE_DELAY = 20000;
  localparam int LEAD_FIRST_READ = 1500;
  localparam int LEAD_READS = 5;
  localparam int LEAD_READ_INTERVAL = 1000;

  // Skips most of the delay from the start request, then polls STATUS until the group's reading bit rises.
  task automatic wait_reading(int group, longint requested, int delay);
    logic [31:0] data;
    logic [1:0] response;
    longint deadline;
    deadline = requested + delay + 2000;
    core_cycles(int'(requested + delay - 200 - cycle));
    do begin
      axi_read(STATUS_ADDRESS, data, response);
    end while (!data[18 + group] && cycle < deadline);
    if (!data[18 + group]) begin
      fail($sformatf("%s read start not seen in STATUS within %0d cycles of the start request", group ? "NR" : "LTE",
                     delay + 2000));
    end
  endtask

  // One read of STATUS, LEAD_FIRST_READ cycles after the read start, that must show the overflow of the group
  // in every lane, then a clear and LEAD_READS reads of the whole word.
  task automatic lead_reads(int group, logic [31:0] expected, output string seen);
    logic [31:0] data;
    logic [1:0] response;
    string name;
    name = group ? "NR" : "LTE";
    core_cycles(LEAD_FIRST_READ);
    axi_read(STATUS_ADDRESS, data, response);
    seen = $sformatf("%08x, then", data);
    if (response != 2'b00 || data[4 * group +: 4] != 4'hF) begin
      fail($sformatf("%s lead: STATUS reads %08x (response %b) %0d cycles after the read start, not every %s overflow",
                     name, data, response, LEAD_FIRST_READ, name));
    end

    write_register(STATUS_CLEAR_ADDRESS, 32'h0000_FFFF);
    for (int k = 1; k <= LEAD_READS; k++) begin
      core_cycles(LEAD_READ_INTERVAL);
      axi_read(STATUS_ADDRESS, data, response);
      seen = {seen, $sformatf(" %08x", data)};
      if (response != 2'b00 || data != expected) begin
        fail($sformatf("%s lead: STATUS reads %08x (response %b) %0d cycles after the clear, not %08x", name, data,
                       response, k * LEAD_READ_INTERVAL, expected));
      end
    end
  endtask

  task automatic test_read_delay_lead();
    string nr_seen;
    string lte_seen;
    longint requested;
    stream_on = 1;
    stream_origin = cycle + 3;

    // NR lead of about 140 words, LTE at its reset delay
    unchecked[1] = 1;
    requested = cycle;
    start_groups(2'b11, 4608, LEAD_NR_DELAY, 0);
    wait_reading(1, requested, LEAD_NR_DELAY);
    wait_tracking(0, 2000);
    lead_reads(1, 32'h000F_00F0, nr_seen);

    // LTE lead of about 139 words after a new start, NR at its reset delay
    start_groups(2'b11, LEAD_LTE_DELAY, 1152, 0);
    requested = cycle;
    restart_groups(2'b11);
    unchecked = '{1, 0};
    wait_tracking(1, 4000);
    wait_reading(0, requested, LEAD_LTE_DELAY);
    lead_reads(0, 32'h000F_000F, lte_seen);

    $display("read_delay_lead: STATUS with an NR lead %s; with an LTE lead %s", nr_seen, lte_seen);
  endtask

  // TEST: STOPPED STREAM
  // The NR samples stop on every lane while LTE runs on. The read side then passes the last written word, and
  // every fetch after that underflows, whatever the lead was when the writes stopped. Once the samples resume
  // with the read side 65 to 128 words ahead, each write lies behind the oldest word held, so none overflows.
  localparam int STOPPED_LONG_DELAY = 3844;      // lead of about 109 words
  localparam int STOPPED_SHORT_DELAY = 1152;     // lead of about 34 words
  localparam int STOPPED_READ_INTERVAL = 600;

  // A clear, then reads of STATUS that must each show NR underflow and no NR overflow in every lane.
  task automatic stopped_reads(string label, int reads, output string seen);
    logic [31:0] data;
    logic [1:0] response;
    seen = "";
    write_register(STATUS_CLEAR_ADDRESS, 32'h0000_FFFF);
    for (int k = 1; k <= reads; k++) begin
      core_cycles(STOPPED_READ_INTERVAL);
      axi_read(STATUS_ADDRESS, data, response);
      seen = {seen, $sformatf(" %08x", data)};
      if (response != 2'b00 || data != 32'h000F_F000) begin
        fail($sformatf("stopped NR stream, %s: STATUS reads %08x (response %b) at cycle %0d, %0d cycles after the clear, not 000ff000",
                       label, data, response, cycle, k * STOPPED_READ_INTERVAL));
      end
    end
  endtask

  task automatic test_stopped_stream();
    logic [31:0] data;
    logic [1:0] response;
    string long_seen;
    string resumed_seen;
    string short_seen;
    longint requested;
    stream_on = 1;
    stream_origin = cycle + 3;

    // Long lead: the ring laps before the read start, so NR egress is left to the status reads.
    unchecked[1] = 1;
    requested = cycle;
    start_groups(2'b11, 4608, STOPPED_LONG_DELAY, 0);
    wait_reading(1, requested, STOPPED_LONG_DELAY);
    core_cycles(1900);
    wait_tracking(0, 1000);
    axi_read(STATUS_ADDRESS, data, response);
    if (response != 2'b00 || data != 32'h000F_00F0) begin
      fail($sformatf("stopped NR stream: STATUS reads %08x (response %b) before the stop, not 000f00f0", data, response));
    end

    // stop, then the read side 10 words past the last written word
    nr_stop_from = cycle + 2;
    nr_stop_to = 64'h7FFF_FFFF_FFFF_FFFF;
    $display("NR samples stopped from cycle %0d", nr_stop_from);
    core_cycles(4300);
    stopped_reads("lead of 109 words", 4, long_seen);

    // resume with the read side about 78 words ahead
    nr_stop_to = cycle + 2;
    $display("NR samples resumed from cycle %0d", nr_stop_to);
    stopped_reads("resumed", 4, resumed_seen);

    // Short lead after a new NR start. The model checks the NR egress across the stop, with the data of every
    // unwritten word left unknown.
    start_groups(2'b11, 4608, STOPPED_SHORT_DELAY, 0);
    requested = cycle;
    restart_group(1);
    unchecked[1] = 0;
    wait_reading(1, requested, STOPPED_SHORT_DELAY);
    core_cycles(1500);

    // stopped to the end of the run, then the read side 140 words past the last written word
    nr_stop_from = cycle + 2;
    nr_stop_to = 64'h7FFF_FFFF_FFFF_FFFF;
    $display("NR samples stopped from cycle %0d", nr_stop_from);
    core_cycles(6300);
    stopped_reads("lead of 34 words", 5, short_seen);

    $display("stopped_stream: STATUS with a lead of 109 words %08x before the stop,%s after it,%s after the resume; with a lead of 34 words%s",
             data, long_seen, resumed_seen, short_seen);
  endtask

  // TEST: LOOPS
  // Both loops closed. NR runs on the shaped carrier, whose carrier and sample clock are 10 ppm fast at 700 MHz,
  // and its reference is shifted onto the sync block 30 MHz above the carrier's centre. LTE runs on the shaped LTE
  // carrier with a small gain first, so that its first update decides no slip, and a large one after. The
  // tracker's second LTE symbol finds a late end and its third an early one, so the LTE loop sends an advance
  // slip and then a retard slip.
  //
  // The NR timing gains stay at 0 for the first three updates. A slip or phase step between a CP and its copy spoils
  // the measured angle, since the copy is then read from another position. It is applied just after a tracker
  // symbol ends, and the CP of the next peak lies N samples before the peak, in the tracker symbol before, so an
  // earlier slip would spoil the measured angles.
  localparam real CLOCK_OFFSET = 10.0e-6;
  localparam real NR_CARRIER_HZ = 700.0e6;
  localparam real NR_SAMPLE_HZ = 122.88e6;
  localparam real SUBCARRIER_HZ = 30.0e3;
  localparam int SYNC_SHIFT = 16000;            // 30 MHz in 2^-16 turn per sample
  localparam int START_LEAD = 100;              // cycles from here to the NR write start, about
  localparam int FIRST_SYMBOL_END = 2400;       // NR carrier samples from the write start to the first symbol end
  localparam int READ_AFTER_UPDATE = 2500;      // later than UPDATE_LATENCY, so only the newest update fits
  localparam int LTE_FIRST_SYMBOL = 1104;       // decimated, the tracker's long symbol 0
  localparam int LTE_SYMBOL = 1096;
  localparam int LTE_LATE_BY = 24;
  localparam int LTE_EARLY_BY = 48;

  task automatic read_loop_results(int group);
    logic [31:0] data;
    check_read(group ? NR_TIMING_ADDRESS : LTE_TIMING_ADDRESS, data);
    check_read(group ? NR_FREQ_ADDRESS : LTE_FREQ_ADDRESS, data);
    check_read(group ? NR_SLIPS_ADDRESS : LTE_SLIPS_ADDRESS, data);
    if (group == 1) begin
      check_read(NR_RATE_ADDRESS, data);
    end
  endtask

  task automatic test_loops();
    int inverse_carrier;
    int expected_angle;
    int expected_rate;
    int angle_tolerance;
    int rate_tolerance;
    int results_read[2];
    bit nr_gains_raised;
    bit lte_gain_raised;
    longint estimate;
    longint deadline;
    logic [31:0] data;
    stream_on = 1;
    stream_origin = cycle + 3;

    // shaped NR carrier and the loop's scale for it
    // A symbol of 1 / 30 kHz turns the CP angle by the offset times 700 MHz / 30 kHz, and the rate must be minus
    // the offset, so NR_INV_CARRIER is -2^24 x 30 kHz / 700 MHz.
    shaped = 1;
    shaped_carrier = 1;
    clock_offset = CLOCK_OFFSET;
    carrier_turns = CLOCK_OFFSET * NR_CARRIER_HZ / NR_SAMPLE_HZ;
    inverse_carrier = -int'(16777216.0 * SUBCARRIER_HZ / NR_CARRIER_HZ);
    expected_angle = int'(carrier_turns * real'(SHAPED_USEFUL) * 65536.0);
    expected_rate = int'(-16777216.0 * CLOCK_OFFSET / (1.0 + CLOCK_OFFSET));
    angle_tolerance = expected_angle / 16;
    rate_tolerance = (expected_rate < 0 ? -expected_rate : expected_rate) / 16 + 2;
    $display("NR offset %.1f ppm at %.0f MHz: CP angle %0d, NR_INV_CARRIER %0d, rate %0d", CLOCK_OFFSET * 1.0e6,
             NR_CARRIER_HZ / 1.0e6, expected_angle, inverse_carrier, expected_rate);

    // The first even symbol, which holds a sync block and a normal CP, ends in the tracker's first symbol, which
    // starts long. The frame is then wrong until the sync correlator's first decision.
    estimate = (cycle + START_LEAD - stream_origin) / 9;
    symbol_origin = real'(SHAPED_USEFUL + SHAPED_CP_NORMAL) - real'(estimate + FIRST_SYMBOL_END) * (1.0 + clock_offset);
    intend(NR_REF_ADDRESS, {16'(SYNC_SHIFT), 14'h0, 2'(shaped_carrier)});
    intend(NR_CP_ADDRESS, {3'd0, 5'd1, 3'd0, 5'd2, 6'd0, 10'(SHAPED_CP_LONG)});

    // LTE symbol ends, in decimated samples, 24 after the end of the tracker's symbol 0 and 48 before the end of
    // its symbol 2. Decimated sample m ends with carrier sample 2m + 1. The tracker's symbol 0 holds the first
    // end's CP products but its last 24, so its error is near 0.
    lte_shaped = 1;
    lte_shaped_origin = (cycle + START_LEAD - stream_origin) / PERIOD;
    lte_shaped_end.push_back(2 * (LTE_FIRST_SYMBOL + LTE_LATE_BY - 1) + 1);
    lte_shaped_end.push_back(2 * (LTE_FIRST_SYMBOL + 2 * LTE_SYMBOL - LTE_EARLY_BY - 1) + 1);
    start_groups(2'b11, 700, 300, 0);
    frame_watch = 1;
    restart_unshifted();
    wait_tracking(1, 4000);
    wait_tracking(0, 4000);

    // close both loops
    intend(LTE_TIMING_GAIN_ADDRESS, 32'h0000_001D);
    intend(NR_TIMING_GAIN_ADDRESS, 32'h0000_0000);
    intend(FREQ_GAIN_ADDRESS, 32'hE5A5_EDB7);
    intend(NR_INV_CARRIER_ADDRESS, {8'h0, 24'(inverse_carrier)});
    write_register(NR_RATE_OVERRIDE_ADDRESS, 32'h0);
    write_register(LOOP_CONTROL_ADDRESS, 32'h3);
    open_to_closed(0);
    open_to_closed(1);
    apply();
    background = 1;

    // four NR and three LTE updates, each read back once it is the only value the registers can hold
    results_read = '{0, 0};
    nr_gains_raised = 0;
    lte_gain_raised = 0;
    deadline = cycle + 300000;
    while ((results_read[1] < 4 || results_read[0] < 3) && cycle < deadline) begin
      core_cycles(100);
      for (int g = 0; g < 2; g++) begin
        if (results_read[g] < updates[g].size() && cycle >= updates[g][results_read[g]].cycle + READ_AFTER_UPDATE) begin
          read_loop_results(g);
          results_read[g]++;
        end
      end
      if (!nr_gains_raised && results_read[1] >= 3) begin
        retune(NR_TIMING_GAIN_ADDRESS, 32'h0003_5A5A);
        nr_gains_raised = 1;
      end
      if (!lte_gain_raised && results_read[0] >= 1) begin
        retune(LTE_TIMING_GAIN_ADDRESS, 32'h0000_FFFF);
        lte_gain_raised = 1;
      end
      judge_slip_reads(cycle);
      judge_loop_reads(cycle);
      judge_slips(0, 0);
      judge_slips(1, 0);
    end
    if (results_read[1] < 4 || results_read[0] < 3) begin
      fail($sformatf("loops: %0d NR and %0d LTE updates predicted, 4 and 3 wanted", updates[1].size(), updates[0].size()));
      return;
    end
    quiet_background();
    check_read(STATUS_ADDRESS, data);
    check_read(NR_DRIFT_ADDRESS, data);
    judge_slip_reads(cycle + 1000);

    foreach (updates[1][i]) begin
      $display("NR update %0d: timing %0d, angle %0d, F %0d, feed-forward %0d, rate %0d, long-CP symbol %0d", i,
               updates[1][i].timing, updates[1][i].measured, updates[1][i].frequency, updates[1][i].feed,
               updates[1][i].rate, updates[1][i].long_index);
    end
    foreach (period_sync[0][p]) begin
      $display("long-CP period %0d: sync metric %0d shifted, %0d without the shift", p, period_sync[0][p],
               period_sync[1][p]);
    end
    foreach (updates[0][i]) begin
      $display("LTE update %0d: timing %0d, angle %0d, F %0d, slips %0d", i, updates[0][i].timing,
               updates[0][i].measured, updates[0][i].frequency, updates[0][i].slips);
    end

    // Carrier offset: the CP angle of the symbols read after the first feed-forward, and F, against the offset put
    // into the stream, and the feed-forward against the sample clock offset. Update 1 is left out, since its
    // symbol was read at the open-loop rate, which moves the shifted reference by 1,000 bins times the clock
    // offset. The tolerance covers the resampler's phase response at the shifted frequency.
    for (int i = 2; i < 4; i++) begin
      if (updates[1][i].measured < expected_angle - angle_tolerance || updates[1][i].measured > expected_angle + angle_tolerance) begin
        fail($sformatf("NR update %0d measures a CP angle of %0d, the offset gives %0d", i, updates[1][i].measured,
                       expected_angle));
      end
      if (updates[1][i].feed < expected_rate - rate_tolerance || updates[1][i].feed > expected_rate + rate_tolerance) begin
        fail($sformatf("NR rate feed-forward %0d after update %0d, the sample clock offset needs %0d", updates[1][i].feed,
                       i, expected_rate));
      end
    end
    if (updates[1][3].frequency < expected_angle - angle_tolerance || updates[1][3].frequency > expected_angle + angle_tolerance) begin
      fail($sformatf("NR frequency estimate %0d after four symbols, the offset gives %0d", updates[1][3].frequency,
                     expected_angle));
    end

    // Off-centre sync block: found with the shift and not without, and the first frame decision moves the
    // long CP from the tracker's first symbol to the one that holds the end of the stream's long-CP symbol. That
    // pairing holds while every symbol end lies inside its tracker symbol, away from the edges. The ends lie about
    // 600 samples into each tracker symbol, past its middle, so the timing errors are about -500.
    if (period_sync[0].size() < 2) begin
      fail($sformatf("only %0d long-CP periods of the NR tracker ended", period_sync[0].size()));
    end
    foreach (period_sync[0][p]) begin
      if (period_sync[0][p] < 4 * period_sync[1][p] || period_sync[0][p] == 0) begin
        fail($sformatf("long-CP period %0d: sync metric %0d with the shift, %0d without", p, period_sync[0][p],
                       period_sync[1][p]));
      end
    end
    if (updates[1][0].long_index != 0 || updates[1][1].long_index != 1 || updates[1][3].long_index != 1) begin
      fail($sformatf("NR long-CP symbol %0d, %0d, %0d after updates 0, 1 and 3; the stream needs 0 (start), 1 and 1",
                     updates[1][0].long_index, updates[1][1].long_index, updates[1][3].long_index));
    end
    for (int i = 1; i < 4; i++) begin
      if (updates[1][i].timing > -450 || updates[1][i].timing < -560) begin
        fail($sformatf("NR update %0d: timing error %0d, so its symbol end is not where the stream puts it", i,
                       updates[1][i].timing));
      end
    end

    // LTE slips both ways, each judged against the loop model's decision: an advance from the late symbol end,
    // then a retard from the early one
    if (updates[0][1].timing <= 0 || updates[0][2].timing >= 0) begin
      fail($sformatf("LTE timing errors %0d and %0d after updates 1 and 2; the stream puts the ends %0d late and %0d early",
                     updates[0][1].timing, updates[0][2].timing, LTE_LATE_BY, LTE_EARLY_BY));
    end
    $display("slips seen at egress: LTE %0d, NR %0d", slip_first_cycle[0].size(), slip_first_cycle[1].size());
    if (slip_direction[0].size() != 2 || slip_direction[0][0] || !slip_direction[0][1]) begin
      fail("the LTE slips at egress are not one advance followed by one retard");
    end
    if (slip_first_cycle[1].size() < 1) begin
      fail("the closed NR loop sent no slip");
    end
  endtask

  // TEST: SHIFT SLIPS
  // The NR loop on the shaped carrier of the loops test, with the reference shifted onto the sync block, the
  // normal CP in every symbol and the stream's symbols ending where the tracker's end. From the stream's symbol 2
  // on, each symbol starts 1.5 samples later than the one before, and symbol 6 a further 400 samples later. The
  // timing loop first follows the drift with slips and half-sample steps, and after the jump it pulls in with a
  // slip and a step at every update. F, as NR_FREQ reads it, must stay within the frequency loop's accuracy of
  // the offset's CP angle from update 2 on, the last one before the timing gain is raised.
  //
  // The moves fall between symbols, so every CP that the tracker correlates is a true copy, and the feed-forward
  // rate removes the stream's clock offset. Only the loop's own slips and steps move the read within a symbol.
  localparam int ALIGNED_END = 4384;           // NR carrier samples from the write start to the first tracker symbol end
  localparam real MOVE_PER_SYMBOL = 1.5;
  localparam real JUMP_SAMPLES = 400.0;
  localparam int JUMP_SYMBOL = 6;
  localparam int SHIFT_UPDATES = 9;
  localparam int QUIET_UPDATE = 2;
  localparam int FREQUENCY_ACCURACY = 655;     // 1% of the subcarrier spacing, 2^-16 turn per useful symbol

  function automatic int wrapped(int angle);
    return int'($signed(16'(angle)));
  endfunction

  function automatic string decision_text(update_t update);
    string text;
    text = update.slip ? (update.retard ? "retard slip" : "advance slip") : "no slip";
    return $sformatf("%s and step %.3f", text, real'(update.step) / 65536.0);
  endfunction

  task automatic test_shift_slips();
    int inverse_carrier;
    int expected_angle;
    int results_read;
    int reported[$];
    int slips;
    int steps;
    int beyond;
    int worst;
    int worst_update;
    bit gain_raised;
    longint estimate;
    longint deadline;
    logic [31:0] data;
    stream_on = 1;
    stream_origin = cycle + 3;

    // shaped NR carrier, clock and carrier 10 ppm fast at 700 MHz
    shaped = 1;
    shaped_carrier = 1;
    clock_offset = CLOCK_OFFSET;
    carrier_turns = CLOCK_OFFSET * NR_CARRIER_HZ / NR_SAMPLE_HZ;
    inverse_carrier = -int'(16777216.0 * SUBCARRIER_HZ / NR_CARRIER_HZ);
    expected_angle = int'(carrier_turns * real'(SHAPED_USEFUL) * 65536.0);

    // the stream's symbol 1 fills the tracker's first symbol
    dense = 1;
    shaped_cp_long = SHAPED_CP_NORMAL;
    estimate = (cycle + START_LEAD - stream_origin) / 9;
    symbol_origin = shaped_pair() - real'(estimate + ALIGNED_END) * (1.0 + clock_offset);
    move_per_symbol = MOVE_PER_SYMBOL;
    move_first = 2;
    jump_samples = JUMP_SAMPLES;
    jump_symbol = JUMP_SYMBOL;
    intend(NR_REF_ADDRESS, {16'(SYNC_SHIFT), 14'h0, 2'(shaped_carrier)});
    intend(NR_CP_ADDRESS, {3'd0, 5'd0, 3'd0, 5'd14, 6'd0, 10'(SHAPED_CP_NORMAL)});
    start_groups(2'b10, 700, 300, 0);
    wait_tracking(1, 4000);

    // close the NR loop with the timing gains at 0 and Kf at 0.75
    intend(NR_TIMING_GAIN_ADDRESS, 32'h0000_0000);
    intend(FREQ_GAIN_ADDRESS, 32'hC000_0000);
    intend(NR_INV_CARRIER_ADDRESS, {8'h0, 24'(inverse_carrier)});
    write_register(NR_RATE_OVERRIDE_ADDRESS, 32'h0);
    write_register(LOOP_CONTROL_ADDRESS, 32'h2);
    open_to_closed(1);
    apply();
    background = 1;

    // each update's results read back once they are the only values the registers can hold
    results_read = 0;
    gain_raised = 0;
    deadline = cycle + 420000;
    while (results_read < SHIFT_UPDATES && cycle < deadline) begin
      core_cycles(100);
      if (results_read < updates[1].size() && cycle >= updates[1][results_read].cycle + READ_AFTER_UPDATE) begin
        check_read(NR_TIMING_ADDRESS, data);
        check_read(NR_FREQ_ADDRESS, data);
        reported.push_back(int'($signed(data[15:0])));
        check_read(NR_SLIPS_ADDRESS, data);
        check_read(NR_RATE_ADDRESS, data);
        results_read++;
      end
      // Kp 0.375 from update 2. Ki stays at 0, because a rate trim also moves the read against the stream.
      if (!gain_raised && results_read >= QUIET_UPDATE) begin
        retune(NR_TIMING_GAIN_ADDRESS, 32'h0000_6000);
        gain_raised = 1;
      end
      judge_slip_reads(cycle);
      judge_loop_reads(cycle);
      judge_slips(1, 0);
    end
    if (results_read < SHIFT_UPDATES) begin
      fail($sformatf("shift_slips: %0d NR updates read, %0d wanted", results_read, SHIFT_UPDATES));
      return;
    end
    quiet_background();
    check_read(STATUS_ADDRESS, data);
    judge_slip_reads(cycle + 1000);

    // F against the offset, with the decision that moved the read before each symbol and the turn that the move
    // gives the shifted reference
    $display("NR offset %.1f ppm at %.0f MHz: CP angle %0d, accuracy %0d", CLOCK_OFFSET * 1.0e6, NR_CARRIER_HZ / 1.0e6,
             expected_angle, FREQUENCY_ACCURACY);
    slips = 0;
    steps = 0;
    beyond = 0;
    worst = 0;
    worst_update = -1;
    for (int i = 0; i < SHIFT_UPDATES; i++) begin
      int angle_error;
      int estimate_error;
      real moved;
      moved = 0.0;
      if (i > 0) begin
        moved = real'(updates[1][i - 1].step) / 65536.0;
        if (updates[1][i - 1].slip) begin
          moved += updates[1][i - 1].retard ? -1.0 : 1.0;
        end
      end
      angle_error = wrapped(updates[1][i].measured - expected_angle);
      estimate_error = wrapped(reported[i] - expected_angle);
      $display("NR update %0d: timing %0d, angle %0d (error %0d), F %0d (error %0d), after update %0d's %s (read moved %.2f samples, shifted reference turned %0d)",
               i, updates[1][i].timing, updates[1][i].measured, angle_error, reported[i], estimate_error, i - 1,
               (i > 0) ? decision_text(updates[1][i - 1]) : "start", moved, wrapped(int'(moved * real'(SYNC_SHIFT))));
      if (i >= QUIET_UPDATE && i < SHIFT_UPDATES - 1) begin
        slips += updates[1][i].slip;
        steps += (updates[1][i].step != 0);
      end
      if (i < QUIET_UPDATE) begin
        continue;
      end
      if (estimate_error > FREQUENCY_ACCURACY || estimate_error < -FREQUENCY_ACCURACY) begin
        beyond++;
        fail($sformatf("shift_slips: F %0d after NR update %0d is %0d from the offset's %0d, beyond %0d (after update %0d's %s)",
                       reported[i], i, estimate_error, expected_angle, FREQUENCY_ACCURACY, i - 1,
                       decision_text(updates[1][i - 1])));
      end
      if ((estimate_error < 0 ? -estimate_error : estimate_error) > (worst < 0 ? -worst : worst)) begin
        worst = estimate_error;
        worst_update = i;
      end
    end
    foreach (slip_first_cycle[1][i]) begin
      if (i < expected_slip_cycle[1].size()) begin
        $display("NR slip %0d: first slipped sample %0d NR samples after the end of the symbol that decided it", i,
                 (slip_first_cycle[1][i] - expected_slip_cycle[1][i]) / 9);
      end
    end
    $display("shift_slips: %0d slips and %0d phase steps decided at updates %0d to %0d, largest F error %0d at update %0d",
             slips, steps, QUIET_UPDATE, SHIFT_UPDATES - 2, worst, worst_update);
    $display("shift_slips: F within %0d of the offset after updates %0d to %0d: %s (%0d beyond)", FREQUENCY_ACCURACY,
             QUIET_UPDATE, SHIFT_UPDATES - 1, (beyond == 0) ? "PASS" : "FAIL", beyond);

    // the run must have moved the read for the judgement to mean anything
    if (slips < 3 || steps < 2) begin
      fail($sformatf("shift_slips: only %0d slips and %0d phase steps between the judged symbols", slips, steps));
    end
  endtask

  // TEST: APPLY UPDATE
  // The NR loop alone on random samples, with APPLYs that change no NR field placed around its updates. While an
  // APPLY meets an update, the lanes' pins may show the rate before the update or the update's rate and no other
  // value, so every NR output is judged against lane models with either rate in each round, and NR_RATE is read
  // back to back meanwhile. The cfg clock takes a write only in every second core cycle, so each update gets the
  // first case still open that its err_nr_valid cycle allows.
  //
  // In case A the APPLY's fields reach the ctl_ pins 19 cycles before err_nr_valid, so that the feed-forward
  // product that the APPLY starts ends in the cycle in which the update restarts the loop's shared multiplier. The
  // spread case puts four APPLYs from 0 to 38 cycles after err_nr_valid, the first while the update's integral
  // product runs and the last while its feed-forward product runs.
  localparam int MEETING_CASES = 2;
  localparam int MEETING_LIMIT = 6;
  localparam int NR_SYMBOL_CYCLES = 9 * (4096 + 352);    // the longest NR symbol at the reset values

  longint cfg_origin = 0;                    // core cycle of cfg edge 0

  function automatic longint cfg_edge_cycle(longint count);
    return cfg_origin + 2 * count;
  endfunction

  // ctl_ pin offsets from err_nr_valid, even or odd as the cfg edges allow
  function automatic void case_offsets(int which, bit odd, output int offsets[$]);
    offsets.delete();
    if (which == 0 && odd) begin
      offsets = '{-19};
    end
    if (which == 1 && odd) begin
      offsets = '{1, 9, 21, 37};
    end
    if (which == 1 && !odd) begin
      offsets = '{0, 8, 20, 38};
    end
  endfunction

  // The write is presented after the cfg edge two core cycles ahead, so that an idle slave takes it in the cycle.
  task automatic place_apply(int meeting, int index, longint accept);
    logic [1:0] response;
    longint taken;
    do begin
      @(posedge cfg_clk);
    end while (cycle < accept - 2);
    axi_write(APPLY_ADDRESS, 32'h1, 4'hF, response, 0, 0);
    taken = cfg_edge_cycle(write_accept_cycle);
    take_shadow();
    if (response !== RESPONSE_OKAY) begin
      fail($sformatf("apply_update: APPLY answered %b", response));
    end
    if (taken == accept) begin
      return;
    end

    // A write held up by a stalled response moves its pins and the meeting's end.
    meetings[meeting].pins[index] = int'(taken) + APPLY_PIN_LATENCY;
    if (meetings[meeting].pins[index] + APPLY_RATE_LIMIT > meetings[meeting].settled_from) begin
      meetings[meeting].settled_from = meetings[meeting].pins[index] + APPLY_RATE_LIMIT;
    end
    if (meetings[meeting].pins.size() == 1) begin
      fail($sformatf("apply_update: APPLY for %s taken in cycle %0d", after_error(accept, meetings[meeting].error_cycle),
                     taken));
    end
  endtask

  // Each read returns the rate of one of the last 4 cycles, which the lanes' pins show one cycle later.
  task automatic poll_rate(int meeting, longint stop);
    int outside;
    outside = 0;
    while (cycle < stop) begin
      logic [31:0] data;
      logic [1:0] response;
      longint taken;
      bit fits;
      int rates[$];
      int met;
      axi_read(NR_RATE_ADDRESS, data, response);
      taken = cfg_edge_cycle(read_accept_cycle);
      fits = 0;
      for (longint pin = taken - 3; pin <= taken + 1; pin++) begin
        pin_rates(pin, rates, met);
        foreach (rates[i]) begin
          fits |= (data[23:0] == 24'(rates[i]));
        end
      end
      meetings[meeting].reads++;
      if (response === RESPONSE_OKAY && fits) begin
        continue;
      end
      outside++;
      if (outside == 1) begin
        string text;
        pin_rates(taken, rates, met);
        text = (rates.size() > 1) ? $sformatf("%0d or %0d", rates[0], rates[1]) : $sformatf("%0d", rates[0]);
        fail($sformatf("NR_RATE reads %0d at cycle %0d (%s of NR update %0d), the lanes' pins may show only %s then",
                       $signed(data[23:0]), taken, after_error(taken, meetings[meeting].error_cycle),
                       meetings[meeting].update, text));
      end
    end
    if (outside > 0) begin
      $display("apply_update: %0d of %0d NR_RATE reads around NR update %0d outside the allowed rates", outside,
               meetings[meeting].reads, meetings[meeting].update);
    end
  endtask

  task automatic meet_update(int update, longint error_cycle, int offsets[$]);
    meeting_t meeting;
    int index;
    int rates[$];
    int met;
    meeting.update = update;
    meeting.error_cycle = error_cycle;
    foreach (offsets[i]) begin
      meeting.pins.push_back(int'(error_cycle) + offsets[i]);
    end
    meeting.open_from = (meeting.pins[0] < error_cycle) ? meeting.pins[0] : error_cycle;
    meeting.settled_from = error_cycle + NR_RATE_LATENCY;
    if (meeting.pins[meeting.pins.size() - 1] + APPLY_RATE_LIMIT > meeting.settled_from) begin
      meeting.settled_from = meeting.pins[meeting.pins.size() - 1] + APPLY_RATE_LIMIT;
    end
    pin_rates(meeting.open_from - 1, rates, met);
    meeting.old_rate = rates[0];
    meeting.new_rate = updates[1][update].rate;
    meeting.switched = -1;
    meeting.reads = 0;
    meetings.push_back(meeting);
    index = meetings.size() - 1;
    foreach (sequence_switch[s]) begin
      sequence_switch[s] = -1;
    end

    fork
      foreach (offsets[i]) begin
        place_apply(index, i, error_cycle + offsets[i] - APPLY_PIN_LATENCY);
      end
      poll_rate(index, meetings[index].settled_from + 8);
    join
    while (follow_nr_loop && cycle < meetings[index].settled_from + rxa_pkg::LOOP_SAMPLE_LEAD + PERIOD) begin
      core_cycles(1);
    end
    meetings[index].switched = follow_nr_loop ? sequence_switch[0] : -1;
    begin
      string text;
      text = after_error(meetings[index].pins[0], error_cycle);
      for (int i = 1; i < meetings[index].pins.size(); i++) begin
        text = {text, ", ", after_error(meetings[index].pins[i], error_cycle)};
      end
      $display("apply_update: NR update %0d, err_nr_valid in cycle %0d (v), APPLY at the ctl_ pins in %s: rate %0d before, %0d after, rounds take it from %s; %0d NR_RATE reads",
               update, error_cycle, text, meetings[index].old_rate, meetings[index].new_rate,
               (meetings[index].switched < 0) ? "unknown" : after_error(meetings[index].switched, error_cycle),
               meetings[index].reads);
    end
  endtask

  task automatic test_apply_update();
    int proportional;
    int integral;
    int frequency;
    int inverse_carrier;
    bit done[MEETING_CASES];
    int update;
    stream_on = 1;
    stream_origin = cycle + 3;
    start_groups(2'b10, 700, 300, 0);
    wait_tracking(1, 4000);

    // close the NR loop with random gains, keeping the lane models on
    proportional = 'h1000 + $urandom % 'h4001;
    integral = 10 + $urandom % 51;
    frequency = 'h4000 + $urandom % 'hC000;
    inverse_carrier = 'h8000 + $urandom % 'h38001;
    inverse_carrier = ($urandom % 2) ? -inverse_carrier : inverse_carrier;
    $display("apply_update: Kp 0x%04x, Ki %0d, NR Kf 0x%04x, NR_INV_CARRIER %0d", proportional, integral, frequency,
             inverse_carrier);
    intend(NR_TIMING_GAIN_ADDRESS, {16'(integral), 16'(proportional)});
    intend(FREQ_GAIN_ADDRESS, {16'(frequency), 16'h0});
    intend(NR_INV_CARRIER_ADDRESS, {8'h0, 24'(inverse_carrier)});
    write_register(NR_RATE_OVERRIDE_ADDRESS, 32'h0);
    write_register(LOOP_CONTROL_ADDRESS, 32'h2);
    apply();
    begin_following();
    @(posedge cfg_clk);
    cfg_origin = cycle - 2 * cfg_cycle;

    // from the second update on, the first open case that the update allows
    done = '{0, 0};
    update = 1;
    while (update <= MEETING_LIMIT && !(done[0] && done[1])) begin
      longint deadline;
      longint error_cycle;
      int which;
      int offsets[$];
      intend(LTE_TIMING_GAIN_ADDRESS, $urandom);
      deadline = cycle + 3 * NR_SYMBOL_CYCLES;
      while (updates[1].size() <= update && cycle < deadline) begin
        core_cycles(1);
      end
      if (updates[1].size() <= update) begin
        fail($sformatf("apply_update: NR update %0d not predicted by cycle %0d", update, cycle));
        return;
      end
      error_cycle = updates[1][update].cycle + NR_ERROR_LATENCY;
      which = -1;
      for (int c = 0; c < MEETING_CASES && which < 0; c++) begin
        if (!done[c]) begin
          case_offsets(c, ((cfg_origin - error_cycle) % 2) != 0, offsets);
          which = (offsets.size() > 0) ? c : -1;
        end
      end
      if (which >= 0) begin
        done[which] = 1;
        meet_update(update, error_cycle, offsets);
      end
      update++;
    end
    if (!(done[0] && done[1])) begin
      fail($sformatf("apply_update: case A placed %0d, spread case %0d, by NR update %0d", done[0], done[1],
                     MEETING_LIMIT));
    end
    $display("apply_update: %0d NR outputs per lane followed, at most %0d rate sequences at once", outputs_followed,
             longest_sequences);
  endtask

  // WATCHDOG AND SEQUENCE
  initial begin
    int limit_cycles;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    begin
      process this_process;
      this_process = process::self();
      this_process.srandom(seed);
    end
    limit_cycles = (test_name == "shift_slips") ? 450000 : 400000;
    fork
      begin
        #(period_ns * limit_cycles);
        fail($sformatf("watchdog: %0d core cycles", limit_cycles));
        finish_run();
      end
    join_none
    initial_reset();
    background_traffic();
    case (test_name)
      "registers": test_registers();
      "uplink": test_uplink();
      "workload": test_workload();
      "stopped_stream": test_stopped_stream();
      "late_start": test_late_start();
      "resets": test_resets();
      "status": test_status();
      "restart_status": test_restart_status();
      "read_delay_lead": test_read_delay_lead();
      "loops": test_loops();
      "shift_slips": test_shift_slips();
      "apply_update": test_apply_update();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    core_cycles(UPDATE_LATENCY + 200);
    judge_loop_reads(cycle + 2 * UPDATE_LATENCY);
    for (int g = 0; g < 2; g++) begin
      if (predicting[g]) begin
        judge_slips(g, 1);
      end
      $display("%s: %0d tracker symbols predicted", g ? "NR" : "LTE", updates[g].size());
    end
    $display("loop result reads judged against the models: %0d", loop_reads_judged);
    $display("test %s: %0d core cycles", test_name, cycle);
    finish_run();
  end

endmodule
