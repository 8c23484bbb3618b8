// Farrow interpolator for one component: polynomial values, then three Horner steps.
module rxa_lane_farrow #(
  parameter int TAPS = 6
) (
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic [TAPS-1:0][15:0]          samples,
  input  logic [15:0]                    mu_cubic,    // mu for the h3 step
  input  logic [15:0]                    mu_square,   // mu for the h2 step
  input  logic [15:0]                    mu_linear,   // mu for the h1 step
  output logic signed [15:0]             result
);

  localparam int SPLIT = TAPS / 2;
  localparam int PAIRS = TAPS / 2;
  localparam int PAIR_SPLIT = (PAIRS + 1) / 2;
  localparam int COMBINED_COUNT = 2 * PAIRS + TAPS % 2;
  localparam int COMBINED_SPLIT = (COMBINED_COUNT + 1) / 2;

  // v is bits 33 to 14 of each sum, so the sums are kept modulo 2^34.
  localparam int SUM_WIDTH = 34;

  logic signed [SUM_WIDTH-1:0] sum_low [4];
  logic signed [SUM_WIDTH-1:0] sum_high [4];
  logic signed [SUM_WIDTH-1:0] partial_low [4];
  logic signed [SUM_WIDTH-1:0] partial_high [4];
  logic signed [SUM_WIDTH-1:0] total [4];
  logic [PAIRS-1:0][16:0]      differences;
  logic [COMBINED_COUNT-1:0][16:0] combined_samples;
  logic signed [19:0] v [4];
  logic signed [19:0] v1_held;
  logic signed [19:0] v0_held;
  logic signed [21:0] h2;
  logic signed [21:0] h1;

  // COEFFICIENT SUMS
  function automatic logic [TAPS*18-1:0] pack_coefficients(input int power, input int first, input int length);
    logic [TAPS*18-1:0] packed_bits;
    packed_bits = '0;
    for (int i = 0; i < length; i++) begin
      packed_bits[18*i +: 18] = rxa_farrow_pkg::farrow_coeff(TAPS, power, first + i);
    end
    return packed_bits;
  endfunction

  function automatic bit antisymmetric();
    for (int k = 0; k < TAPS; k++) begin
      if (rxa_farrow_pkg::farrow_coeff(TAPS, 3, k) != -rxa_farrow_pkg::farrow_coeff(TAPS, 3, TAPS - 1 - k)) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  localparam bit CUBIC_ANTISYMMETRIC = antisymmetric();

  // The rows m = 1 to 3 together are close to antisymmetric, because the polynomial gives the
  // tap sample at mu = 1. Row 2 is then formed as that combined row less rows 1 and 3. The
  // combined row takes the pair differences, and each pair's remainder multiplies the pair's
  // upper tap (operands: differences, then upper taps, then the middle tap of an odd length).
  function automatic int row_sum(input int tap);
    return int'(rxa_farrow_pkg::farrow_coeff(TAPS, 1, tap)) + int'(rxa_farrow_pkg::farrow_coeff(TAPS, 2, tap)) + int'(rxa_farrow_pkg::farrow_coeff(TAPS, 3, tap));
  endfunction

  function automatic int combined_coefficient(input int operand);
    if (operand < PAIRS) begin
      return row_sum(operand);
    end else if (operand < 2 * PAIRS) begin
      return row_sum(operand - PAIRS) + row_sum(TAPS - 1 - (operand - PAIRS));
    end else begin
      return row_sum(PAIRS);
    end
  endfunction

  function automatic logic [COMBINED_COUNT*20-1:0] pack_combined(input int first, input int length);
    logic [COMBINED_COUNT*20-1:0] packed_bits;
    packed_bits = '0;
    for (int i = 0; i < length; i++) begin
      packed_bits[20*i +: 20] = 20'(combined_coefficient(first + i));
    end
    return packed_bits;
  endfunction

  // Nonzero signed digits of a coefficient, the adder operands that it costs
  function automatic int digits(input int coefficient);
    int value;
    int count;
    value = coefficient;
    count = 0;
    while (value != 0) begin
      if ((value & 1) != 0) begin
        count++;
        value = value - (2 - (value & 3));
      end
      value = value >>> 1;
    end
    return count;
  endfunction

  function automatic bit combined_cheaper();
    int direct;
    int combined;
    direct = 0;
    combined = 2;
    for (int k = 0; k < TAPS; k++) begin
      direct += digits(int'(rxa_farrow_pkg::farrow_coeff(TAPS, 2, k)));
    end
    for (int i = 0; i < COMBINED_COUNT; i++) begin
      combined += digits(combined_coefficient(i));
    end
    return combined < direct;
  endfunction

  localparam bit SQUARE_COMBINED = combined_cheaper();

  for (genvar i = 0; i < COMBINED_COUNT; i++) begin : g_combined
    if (i < PAIRS) begin : g_difference
      assign combined_samples[i] = differences[i];
    end else if (i < 2 * PAIRS) begin : g_upper
      assign combined_samples[i] = 17'($signed(samples[TAPS-1-(i-PAIRS)]));
    end else begin : g_middle
      assign combined_samples[i] = 17'($signed(samples[PAIRS]));
    end
  end

  for (genvar k = 0; k < PAIRS; k++) begin : g_pair
    assign differences[k] = 17'($signed(samples[k])) - 17'($signed(samples[TAPS-1-k]));
  end

  for (genvar m = 0; m < 4; m++) begin : g_power
    if (m == 3 && CUBIC_ANTISYMMETRIC) begin : g_pairs
      // The cubic row is antisymmetric, so each pair of taps is subtracted before its product.
      rxa_lane_constant_sum #(
        .COUNT        (PAIR_SPLIT),
        .SAMPLE_WIDTH (17),
        .COEFF_WIDTH  (18),
        .RESULT_WIDTH (SUM_WIDTH),
        .COEFFICIENTS ((PAIR_SPLIT*18)'(pack_coefficients(3, 0, PAIR_SPLIT))),
        .BIAS         (SUM_WIDTH'(8192))
      ) u_low (
        .samples (differences[PAIR_SPLIT-1:0]),
        .sum     (sum_low[m])
      );

      if (PAIRS > PAIR_SPLIT) begin : g_high
        rxa_lane_constant_sum #(
          .COUNT        (PAIRS - PAIR_SPLIT),
          .SAMPLE_WIDTH (17),
          .COEFF_WIDTH  (18),
          .RESULT_WIDTH (SUM_WIDTH),
          .COEFFICIENTS (((PAIRS-PAIR_SPLIT)*18)'(pack_coefficients(3, PAIR_SPLIT, PAIRS - PAIR_SPLIT)))
        ) u_high (
          .samples (differences[PAIRS-1:PAIR_SPLIT]),
          .sum     (sum_high[m])
        );
      end else begin : g_no_high
        assign sum_high[m] = '0;
      end
    end else if (m == 2 && SQUARE_COMBINED) begin : g_combined_row
      // Rows 1 and 3 are taken back after the partial sums, and with them their rounding
      // constants, so this row carries three.
      rxa_lane_constant_sum #(
        .COUNT        (COMBINED_SPLIT),
        .SAMPLE_WIDTH (17),
        .COEFF_WIDTH  (20),
        .RESULT_WIDTH (SUM_WIDTH),
        .COEFFICIENTS ((COMBINED_SPLIT*20)'(pack_combined(0, COMBINED_SPLIT))),
        .BIAS         (SUM_WIDTH'(3 * 8192))
      ) u_low (
        .samples (combined_samples[COMBINED_SPLIT-1:0]),
        .sum     (sum_low[m])
      );

      rxa_lane_constant_sum #(
        .COUNT        (COMBINED_COUNT - COMBINED_SPLIT),
        .SAMPLE_WIDTH (17),
        .COEFF_WIDTH  (20),
        .RESULT_WIDTH (SUM_WIDTH),
        .COEFFICIENTS (((COMBINED_COUNT-COMBINED_SPLIT)*20)'(pack_combined(COMBINED_SPLIT, COMBINED_COUNT - COMBINED_SPLIT)))
      ) u_high (
        .samples (combined_samples[COMBINED_COUNT-1:COMBINED_SPLIT]),
        .sum     (sum_high[m])
      );
    end else begin : g_taps
      rxa_lane_constant_sum #(
        .COUNT        (SPLIT),
        .SAMPLE_WIDTH (16),
        .COEFF_WIDTH  (18),
        .RESULT_WIDTH (SUM_WIDTH),
        .COEFFICIENTS ((SPLIT*18)'(pack_coefficients(m, 0, SPLIT))),
        .BIAS         (SUM_WIDTH'(8192))
      ) u_low (
        .samples (samples[SPLIT-1:0]),
        .sum     (sum_low[m])
      );

      rxa_lane_constant_sum #(
        .COUNT        (TAPS - SPLIT),
        .SAMPLE_WIDTH (16),
        .COEFF_WIDTH  (18),
        .RESULT_WIDTH (SUM_WIDTH),
        .COEFFICIENTS (((TAPS-SPLIT)*18)'(pack_coefficients(m, SPLIT, TAPS - SPLIT)))
      ) u_high (
        .samples (samples[TAPS-1:SPLIT]),
        .sum     (sum_high[m])
      );
    end
  end

  // POLYNOMIAL VALUES
  always_ff @(posedge clk) begin
    for (int m = 0; m < 4; m++) begin
      partial_low[m] <= sum_low[m];
      partial_high[m] <= sum_high[m];
      v[m] <= 20'(total[m] >>> 14);
    end
  end

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      total[m] = partial_low[m] + partial_high[m];
    end
    if (SQUARE_COMBINED) begin
      total[2] = partial_low[2] + partial_high[2] - partial_low[1] - partial_high[1] - partial_low[3] - partial_high[3];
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
    .rst_n    (rst_n),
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
    .rst_n    (rst_n),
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
