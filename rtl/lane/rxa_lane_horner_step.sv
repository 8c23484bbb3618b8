// One Horner step of the Farrow resampler, h * mu rounded plus the next polynomial value.
module rxa_lane_horner_step #(
  parameter int H_WIDTH = 22,
  parameter int RESULT_WIDTH = 22,
  parameter bit SATURATE = 1'b0
) (
  input  logic                           clk,
  input  logic signed [H_WIDTH-1:0]      h,
  input  logic signed [19:0]             v,
  input  logic [15:0]                    mu,
  output logic signed [RESULT_WIDTH-1:0] result
);

  // mu is split into a low slice of 9 bits and a high slice of 7, so that each stage holds
  // one short multiply and the two slices take nine Booth digits together.
  localparam int LOW_BITS = 9;
  localparam int HIGH_BITS = 16 - LOW_BITS;

  logic signed [H_WIDTH+LOW_BITS:0]  low_product;
  logic signed [H_WIDTH+HIGH_BITS:0] high_product;
  logic signed [H_WIDTH+LOW_BITS:0]  low_held;
  logic signed [H_WIDTH+HIGH_BITS:0] high_held;
  logic signed [19:0] v_held;
  logic signed [39:0] total;
  logic signed [23:0] shifted;

  // PARTIAL PRODUCTS
  rxa_lane_multiplier #(
    .A_WIDTH (H_WIDTH),
    .B_WIDTH (LOW_BITS + 1)
  ) u_low (
    .a       (h),
    .b       ({1'b0, mu[LOW_BITS-1:0]}),
    .product (low_product)
  );

  rxa_lane_multiplier #(
    .A_WIDTH (H_WIDTH),
    .B_WIDTH (HIGH_BITS + 1)
  ) u_high (
    .a       (h),
    .b       ({1'b0, mu[15:LOW_BITS]}),
    .product (high_product)
  );

  always_ff @(posedge clk) begin
    low_held <= low_product;
    high_held <= high_product;
    v_held <= v;
  end

  // SUM AND ROUND
  // v and the rounding bit enter above and at bit 15, so one shift gives round(h * mu, 16) + v
  // exactly, and the two share one operand.
  assign total = {{4{v_held[19]}}, v_held, 1'b1, 15'd0} + 40'(low_held) + (40'(high_held) <<< LOW_BITS);

  assign shifted = 24'(total >>> 16);

  always_ff @(posedge clk) begin
    if (SATURATE && shifted > 24'sd32767) begin
      result <= RESULT_WIDTH'(16'sh7fff);
    end else if (SATURATE && shifted < -24'sd32768) begin
      result <= RESULT_WIDTH'(-16'sh8000);
    end else begin
      result <= RESULT_WIDTH'(shifted);
    end
  end

endmodule
