// Farrow interpolator for one component: polynomial values, then three Horner steps.
module rxa_lane_farrow #(
  parameter int TAPS = 6
) (
  input  logic                           clk,
  input  logic [TAPS-1:0][15:0]          samples,
  input  logic [15:0]                    mu_cubic,    // mu for the h3 step
  input  logic [15:0]                    mu_square,   // mu for the h2 step
  input  logic [15:0]                    mu_linear,   // mu for the h1 step
  output logic signed [15:0]             result
);

  // v is bits 33 to 14 of each sum, so the sums are kept modulo 2^34.
  localparam int SUM_WIDTH = 34;

  logic [SUM_WIDTH-1:0] row_sum [4];
  logic [SUM_WIDTH-1:0] row_carry [4];
  logic [SUM_WIDTH-1:0] partial_sum [4];
  logic [SUM_WIDTH-1:0] partial_carry [4];
  logic [SUM_WIDTH-1:0] total [4];
  logic signed [19:0]   v [4];
  logic signed [19:0]   v1_held;
  logic signed [19:0]   v0_held;
  logic signed [21:0]   h2;
  logic signed [21:0]   h1;

  // COEFFICIENT SUMS
  function automatic logic [TAPS*18-1:0] pack_coefficients(input int power);
    logic [TAPS*18-1:0] packed_bits;
    packed_bits = '0;
    for (int k = 0; k < TAPS; k++) begin
      packed_bits[18*k +: 18] = rxa_farrow_pkg::farrow_coeff(TAPS, power, k);
    end
    return packed_bits;
  endfunction

  // Each row is held in carry-save form, so that the first stage has no long adder. The
  // rounding constant of v enters with the row.
  for (genvar m = 0; m < 4; m++) begin : g_power
    rxa_lane_constant_sum #(
      .COUNT        (TAPS),
      .SAMPLE_WIDTH (16),
      .COEFF_WIDTH  (18),
      .RESULT_WIDTH (SUM_WIDTH),
      .COEFFICIENTS (pack_coefficients(m)),
      .BIAS         (SUM_WIDTH'(8192))
    ) u_row (
      .samples (samples),
      .sum     (row_sum[m]),
      .carry   (row_carry[m])
    );
  end

  // POLYNOMIAL VALUES
  always_ff @(posedge clk) begin
    for (int m = 0; m < 4; m++) begin
      partial_sum[m] <= row_sum[m];
      partial_carry[m] <= row_carry[m];
      v[m] <= total[m][SUM_WIDTH-1:14];
    end
  end

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      total[m] = partial_sum[m] + partial_carry[m];
    end
  end

  // HORNER STEPS
  rxa_lane_horner_step #(
    .H_WIDTH (20)
  ) u_cubic (
    .clk    (clk),
    .h      (v[3]),
    .v      (v[2]),
    .mu     (mu_cubic),
    .result (h2)
  );

  rxa_lane_delay #(
    .WIDTH (20),
    .DEPTH (2),
    .RESET (1'b0)
  ) u_v1_delay (
    .clk      (clk),
    .rst_n    (1'b1),
    .data_in  (v[1]),
    .data_out (v1_held)
  );

  rxa_lane_horner_step u_square (
    .clk    (clk),
    .h      (h2),
    .v      (v1_held),
    .mu     (mu_square),
    .result (h1)
  );

  rxa_lane_delay #(
    .WIDTH (20),
    .DEPTH (4),
    .RESET (1'b0)
  ) u_v0_delay (
    .clk      (clk),
    .rst_n    (1'b1),
    .data_in  (v[0]),
    .data_out (v0_held)
  );

  rxa_lane_horner_step #(
    .RESULT_WIDTH (16),
    .SATURATE     (1'b1)
  ) u_linear (
    .clk    (clk),
    .h      (h1),
    .v      (v0_held),
    .mu     (mu_linear),
    .result (result)
  );

endmodule
