// Timing and frequency loop filter of one cell group.
module rxa_loop_filter #(
  parameter bit NR = 1'b0
) (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        scan_en,

  // CONFIGURATION
  input  logic        loop_enable,
  input  logic [15:0] proportional_gain,    // unsigned, 2^-16
  input  logic [15:0] frequency_gain,       // unsigned, 2^-16

  // TRACKER
  input  logic [15:0] err_timing,
  input  logic [15:0] err_freq,
  input  logic        err_valid,
  input  logic        err_symbol_start,
  input  logic        err_symbol_long,

  // LOOP OUTPUT REGISTERS
  output logic        slip,
  output logic        slip_retard,
  output logic [15:0] step,
  output logic        step_valid,
  output logic        symbol_start,
  output logic        symbol_long,

  // STATUS AND RATE
  output logic [15:0] timing,               // last timing error
  output logic        timing_valid,         // timing is new in this cycle
  output logic [15:0] frequency,            // filtered frequency error
  output logic        frequency_valid       // frequency is new in this cycle
);

  // The timing error is scaled from decimated samples to carrier samples, by 4 for NR and 2 for LTE.
  localparam int SCALE = NR ? 2 : 1;

  logic               input_clk;
  logic               state_clk;
  logic               enable_previous;
  logic               symbol_start_q;
  logic               symbol_long_q;
  logic               active;
  logic               frequency_phase;
  logic               saturate;
  logic               decide;
  logic               emit;
  logic               decision_advance;
  logic               decision_retard;
  logic signed [15:0] frequency_q;
  logic signed [16:0] difference;
  logic signed [35:0] correction_wide;      // A, 2^-16 sample, wide for one cycle after the sum
  logic signed [31:0] correction;

  logic               start_frequency;
  logic               correction_ready;
  logic               frequency_ready;
  logic signed [17:0] multiplier;
  logic signed [16:0] multiplicand;
  logic               product_done;
  logic signed [34:0] product;
  logic signed [35:0] correction_sum;
  logic               advance;
  logic               retard;
  logic signed [31:0] correction_slipped;
  logic signed [15:0] step_next;
  logic signed [31:0] correction_remainder;
  logic signed [15:0] frequency_increment;

  // INPUT REGISTERS
  rxa_clock_gate u_input_gate (
    .clk         (core_clk),
    .enable      (err_valid | ~core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge input_clk) begin
    if (!core_rst_n) begin
      timing <= '0;
      frequency_q <= '0;
    end else begin
      timing <= err_timing;
      frequency_q <= err_freq;
    end
  end

  // SEQUENCE
  // An update takes the timing product, then the frequency product, about 40 cycles in all.
  // Updates come once per symbol, far apart. The sum and its saturation take a cycle each, to keep
  // the 36-bit carry out of the saturation compare.
  assign correction_ready = product_done & ~frequency_phase;
  assign frequency_ready = product_done & frequency_phase;
  assign start_frequency = correction_ready;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      timing_valid <= 1'b0;
      symbol_start_q <= 1'b0;
      symbol_long_q <= 1'b0;
      symbol_start <= 1'b0;
      symbol_long <= 1'b0;
      enable_previous <= 1'b0;
      active <= 1'b0;
      saturate <= 1'b0;
      decide <= 1'b0;
      emit <= 1'b0;
      frequency_valid <= 1'b0;
    end else begin
      timing_valid <= err_valid;
      symbol_start_q <= err_symbol_start;
      symbol_long_q <= err_symbol_long;
      symbol_start <= symbol_start_q;
      symbol_long <= symbol_long_q;
      enable_previous <= loop_enable;
      active <= loop_enable & (timing_valid | (active & ~frequency_ready));
      saturate <= correction_ready & loop_enable;
      decide <= saturate & loop_enable;
      emit <= decide & loop_enable;
      frequency_valid <= frequency_ready;
    end
  end

  // The state gate also opens for one cycle when the loop is disabled, to clear the accumulators.
  rxa_clock_gate u_state_gate (
    .clk         (core_clk),
    .enable      (timing_valid | active | (enable_previous & ~loop_enable) | ~core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (state_clk)
  );

  // MULTIPLIER
  always_comb begin
    if (start_frequency) begin
      multiplier = 18'(difference);
      multiplicand = $signed({1'b0, frequency_gain});
    end else begin
      multiplier = 18'($signed(timing)) <<< SCALE;
      multiplicand = $signed({1'b0, proportional_gain});
    end
  end

  rxa_serial_multiplier #(
    .MULTIPLIER_WIDTH   (18),
    .MULTIPLICAND_WIDTH (17)
  ) u_multiplier (
    .clk          (state_clk),
    .rst_n        (core_rst_n & loop_enable),
    .start        (timing_valid | start_frequency),
    .multiplier   (multiplier),
    .multiplicand (multiplicand),
    .busy         (),
    .done         (product_done),
    .product      (product)
  );

  // ACCUMULATE AND DECIDE
  assign correction = correction_wide[31:0];
  assign correction_sum = correction_wide + 36'(product);
  assign advance = correction >= 32'sd65536;
  assign retard = correction <= -32'sd65536;

  always_comb begin
    correction_slipped = correction;
    if (advance) begin
      correction_slipped = correction - 32'sd65536;
    end
    if (retard) begin
      correction_slipped = correction + 32'sd65536;
    end
  end

  // The remainder is computed beside the saturation, not after it.
  assign step_next = saturate_16(correction);
  assign correction_remainder = remainder_16(correction);

  // The frequency estimate moves towards err_freq and never past it, so 16 bits hold it exactly.
  assign frequency_increment = 16'(product >>> 16);

  always_ff @(posedge state_clk) begin
    if (!core_rst_n || !loop_enable) begin
      frequency_phase <= 1'b0;
      decision_advance <= 1'b0;
      decision_retard <= 1'b0;
      difference <= '0;
      correction_wide <= '0;
      frequency <= '0;
    end else begin
      if (timing_valid) begin
        frequency_phase <= 1'b0;
        difference <= 17'(frequency_q) - 17'($signed(frequency));
      end
      if (start_frequency) begin
        frequency_phase <= 1'b1;
      end
      if (correction_ready) begin
        correction_wide <= correction_sum;
      end
      if (saturate) begin
        correction_wide <= 36'(saturate_32(correction_wide));
      end
      if (decide) begin
        decision_advance <= advance;
        decision_retard <= retard;
        correction_wide <= 36'(correction_slipped);
      end
      if (emit && NR) begin
        correction_wide <= 36'(correction_remainder);
      end
      if (frequency_ready) begin
        frequency <= frequency + frequency_increment;
      end
    end
  end

  // LOOP OUTPUTS
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      slip <= 1'b0;
      slip_retard <= 1'b0;
      step <= '0;
      step_valid <= 1'b0;
    end else begin
      slip <= emit & (decision_advance | decision_retard);
      slip_retard <= emit & decision_retard;
      step_valid <= emit & NR;
      if (emit && NR) begin
        step <= step_next;
      end
    end
  end

  // ARITHMETIC
  function automatic logic signed [31:0] saturate_32(input logic signed [35:0] value);
    if (value > 36'sh0_7FFF_FFFF) begin
      return 32'sh7FFF_FFFF;
    end
    if (value < -36'sh0_8000_0000) begin
      return 32'sh8000_0000;
    end
    return value[31:0];
  endfunction

  function automatic logic signed [31:0] remainder_16(input logic signed [31:0] value);
    if (value > 32'sh0000_7FFF) begin
      return value - 32'sh0000_7FFF;
    end
    if (value < -32'sh0000_8000) begin
      return value + 32'sh0000_8000;
    end
    return '0;
  endfunction

  function automatic logic signed [15:0] saturate_16(input logic signed [31:0] value);
    if (value > 32'sh0000_7FFF) begin
      return 16'sh7FFF;
    end
    if (value < -32'sh0000_8000) begin
      return 16'sh8000;
    end
    return value[15:0];
  endfunction

endmodule
