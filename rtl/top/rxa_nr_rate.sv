// NR rate word from the timing integral and the frequency feed-forward.
module rxa_nr_rate (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        scan_en,

  // CONFIGURATION
  input  logic        apply,                // shadow loads at the end of this cycle
  input  logic        loop_enable,
  input  logic [15:0] integral_gain,        // unsigned, 2^-16
  input  logic [23:0] inverse_carrier,      // signed
  input  logic [23:0] rate_override,        // signed
  input  logic        rate_override_enable,

  // LOOP FILTER
  input  logic [15:0] timing,               // decimated samples
  input  logic        timing_valid,
  input  logic [15:0] frequency,
  input  logic        frequency_valid,

  // LOOP OUTPUT REGISTER
  output logic [23:0] rate                  // 2^-24
);

  logic               state_clk;
  logic               enable_previous;
  logic               configured;
  logic               feed_request;
  logic               update_pending;
  logic               feed_phase;
  logic signed [35:0] integral_wide;        // I, 2^-24 rate, wide for one cycle after the sum
  logic signed [31:0] integral;
  logic               saturate;
  logic               combine;
  logic signed [23:0] integral_used;
  logic signed [23:0] loop_rate;

  logic               start_feed;
  logic               integral_ready;
  logic               feed_ready;
  logic signed [17:0] multiplier;
  logic signed [23:0] multiplicand;
  logic               multiplier_busy;
  logic               product_done;
  logic signed [41:0] product;
  logic signed [35:0] integral_sum;
  logic signed [24:0] rate_sum;
  logic signed [23:0] feed;
  logic signed [23:0] rate_next;

  // SEQUENCE
  // The integral product starts with the update. The feed-forward product follows each new
  // frequency estimate and each apply, so that a new inverse carrier takes effect without an update.
  // From an update's timing error to its new frequency estimate no feed-forward product starts: an
  // apply that meets the update is served by the update's own feed-forward product, so that the rate
  // word never combines the update's new integral with the old frequency. A feed-forward product that
  // completes in the cycle in which an update restarts the multiplier is not combined, since the
  // restart replaces the product before the combine reads it; the update's feed serves that apply too.
  assign start_feed = feed_request & ~update_pending & ~multiplier_busy & ~product_done & ~combine & ~timing_valid;
  assign integral_ready = product_done & ~feed_phase;
  assign feed_ready = product_done & feed_phase;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      enable_previous <= 1'b0;
      configured <= 1'b0;
      feed_request <= 1'b0;
      update_pending <= 1'b0;
      saturate <= 1'b0;
      combine <= 1'b0;
    end else begin
      enable_previous <= loop_enable;
      configured <= apply;
      saturate <= integral_ready;
      combine <= feed_ready & ~timing_valid;
      update_pending <= loop_enable & (timing_valid | (update_pending & ~frequency_valid));
      feed_request <= frequency_valid | configured | (feed_request & ~start_feed);
    end
  end

  // The gate also opens for one cycle when the loop is disabled, to clear the state.
  rxa_clock_gate u_state_gate (
    .clk         (core_clk),
    .enable      (timing_valid | feed_request | multiplier_busy | product_done | saturate | combine | (enable_previous & ~loop_enable) | ~core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (state_clk)
  );

  // MULTIPLIER
  // The timing error is scaled from decimated samples to NR carrier samples, by 4.
  always_comb begin
    if (start_feed) begin
      multiplier = 18'($signed(frequency));
      multiplicand = $signed(inverse_carrier);
    end else begin
      multiplier = 18'($signed(timing)) <<< 2;
      multiplicand = 24'($signed({1'b0, integral_gain}));
    end
  end

  rxa_serial_multiplier #(
    .MULTIPLIER_WIDTH   (18),
    .MULTIPLICAND_WIDTH (24)
  ) u_multiplier (
    .clk          (state_clk),
    .rst_n        (core_rst_n & loop_enable),
    .start        (timing_valid | start_feed),
    .multiplier   (multiplier),
    .multiplicand (multiplicand),
    .busy         (multiplier_busy),
    .done         (product_done),
    .product      (product)
  );

  // INTEGRAL AND FEED
  // The rate word takes the integral together with the feed of the same update, so it moves once.
  // The product holds after its last step, so the feed is read from it in the cycle after.
  assign integral = integral_wide[31:0];
  assign integral_sum = integral_wide + 36'(product);
  assign feed = 24'(product >>> 16);
  assign rate_sum = 25'(integral_used) + 25'(feed);

  always_ff @(posedge state_clk) begin
    if (!core_rst_n || !loop_enable) begin
      feed_phase <= 1'b0;
      integral_wide <= '0;
      integral_used <= '0;
      loop_rate <= '0;
    end else begin
      if (timing_valid) begin
        feed_phase <= 1'b0;
      end
      if (start_feed) begin
        feed_phase <= 1'b1;
      end
      if (integral_ready) begin
        integral_wide <= integral_sum;
      end
      if (saturate) begin
        integral_wide <= 36'(saturate_32(integral_wide));
      end
      if (feed_ready) begin
        integral_used <= saturate_24(integral);
      end
      if (combine) begin
        loop_rate <= clamp_rate(rate_sum);
      end
    end
  end

  // RATE WORD
  always_comb begin
    if (rate_override_enable) begin
      rate_next = clamp_rate(25'($signed(rate_override)));
    end else if (loop_enable) begin
      rate_next = loop_rate;
    end else begin
      rate_next = '0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      rate <= '0;
    end else begin
      rate <= rate_next;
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

  function automatic logic signed [23:0] saturate_24(input logic signed [31:0] value);
    if (value > 32'sh007F_FFFF) begin
      return 24'sh7F_FFFF;
    end
    if (value < -32'sh0080_0000) begin
      return 24'sh80_0000;
    end
    return value[23:0];
  endfunction

  // The rate word is held to plus or minus 2^20 so that the round advance stays within 0 to 2.
  function automatic logic signed [23:0] clamp_rate(input logic signed [24:0] value);
    if (value > 25'sd1048576) begin
      return 24'sd1048576;
    end
    if (value < -25'sd1048576) begin
      return -24'sd1048576;
    end
    return value[23:0];
  endfunction

endmodule
