// Cyclic-prefix moving correlation and its peak over the symbol.
module rxa_tracker_cp_correlator (
  input  logic        core_clk,
  input  logic        clk,
  input  logic        scan_en,
  input  logic        clear,
  input  logic        live,
  input  logic [15:6] step,
  input  logic [11:0] combined,         // r(n)
  input  logic [11:0] delayed_symbol,   // r(n-N)
  input  logic [11:0] delayed_lag,      // r(n-L)
  input  logic [11:0] delayed_both,     // r(n-L-N)
  input  logic [10:0] position,         // valid from step 9 to 17

  output logic [20:0] peak_real,
  output logic [20:0] peak_imag,
  output logic [10:0] peak_position,
  output logic [21:0] peak_metric
);

  logic               entering;
  logic               swap;
  logic [11:0]        near;
  logic [11:0]        far;
  logic signed [5:0]  operand_x1;
  logic signed [5:0]  operand_y1;
  logic signed [5:0]  operand_x2;
  logic signed [5:0]  operand_y2;
  logic signed [11:0] product_1;
  logic signed [11:0] product_2;

  logic               subtract;
  logic               leaving;
  logic signed [12:0] sum_or_difference;
  logic signed [12:0] term;
  logic [1:0][20:0]   moment;          // real at 0, imaginary at 1
  logic [20:0]        moment_next;
  logic               moment_clk;

  logic [20:0]        magnitude_real;
  logic [20:0]        magnitude_imag;
  logic [21:0]        metric;
  logic               take;
  logic               peak_clk;

  // PRODUCTS
  // Operands at steps 6 and 7 form p(n) = r(n) conj(r(n-N)), at steps 8 and 9 p(n-L).
  assign entering = step[6] || step[7];
  assign swap = step[7] || step[9];
  assign near = entering ? combined : delayed_lag;
  assign far = entering ? delayed_symbol : delayed_both;
  assign subtract = step[9] || step[11];
  assign leaving = step[10] || step[11];

  always_ff @(posedge clk) begin
    if (clear) begin
      operand_x1 <= '0;
      operand_y1 <= '0;
      operand_x2 <= '0;
      operand_y2 <= '0;
      product_1 <= '0;
      product_2 <= '0;
      term <= '0;
    end else begin
      operand_x1 <= swap ? near[5:0] : near[11:6];
      operand_y1 <= far[11:6];
      operand_x2 <= swap ? near[11:6] : near[5:0];
      operand_y2 <= far[5:0];
      product_1 <= operand_x1 * operand_y1;
      product_2 <= operand_x2 * operand_y2;
      term <= leaving ? -sum_or_difference : sum_or_difference;
    end
  end

  assign sum_or_difference = subtract ? (13'(product_1) - 13'(product_2)) : (13'(product_1) + 13'(product_2));

  // MOVING SUM
  // M(n) = M(n-1) + p(n) - p(n-L), one component a step at steps 9 to 12.
  assign moment_next = moment[0] + 21'(term);

  rxa_clock_gate u_moment_gate (
    .clk         (core_clk),
    .enable      ((live && (|step[12:9])) || clear),
    .test_enable (scan_en),
    .gated_clk   (moment_clk)
  );

  always_ff @(posedge moment_clk) begin
    if (clear) begin
      moment <= '0;
    end else begin
      moment <= {moment_next, moment[1]};
    end
  end

  // METRIC
  always_ff @(posedge clk) begin
    if (clear) begin
      magnitude_real <= '0;
      magnitude_imag <= '0;
      metric <= '0;
    end else begin
      magnitude_real <= moment[0][20] ? 21'(-moment[0]) : moment[0];
      magnitude_imag <= moment[1][20] ? 21'(-moment[1]) : moment[1];
      metric <= 22'(magnitude_real) + 22'(magnitude_imag);
    end
  end

  // PEAK
  // The first sample of a symbol restarts the search, and a strict compare keeps the first of equals.
  assign take = step[15] && ((position == 11'd0) || (metric > peak_metric));

  rxa_clock_gate u_peak_gate (
    .clk         (core_clk),
    .enable      ((live && take) || clear),
    .test_enable (scan_en),
    .gated_clk   (peak_clk)
  );

  always_ff @(posedge peak_clk) begin
    if (clear) begin
      peak_real <= '0;
      peak_imag <= '0;
      peak_position <= '0;
      peak_metric <= '0;
    end else begin
      peak_real <= moment[0];
      peak_imag <= moment[1];
      peak_position <= position;
      peak_metric <= metric;
    end
  end

endmodule
