// Low-pass filter and decimation of one group's reference carrier, as a multiply-accumulate per input.
module rxa_lane_decimation_filter #(
  parameter bit NR = 1'b1
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               sample_valid,    // at least four cycles apart (NR) or nine (LTE)
  input  logic               sample_first,    // history before it reads 0
  input  logic signed [15:0] sample_i,        // held until the next input's result
  input  logic signed [15:0] sample_q,
  output logic               out_valid,
  output logic [15:0]        out_data         // {I[7:0], Q[7:0]}
);

  import rxa_tables_pkg::*;

  localparam int TAPS = NR ? NR_DECIMATION_TAPS : LTE_DECIMATION_TAPS;
  localparam int FACTOR = NR ? 4 : 2;
  localparam int SHIFT = NR ? 16 : 15;
  localparam int OUTPUTS = TAPS / FACTOR;      // outputs that an input contributes to
  localparam int COUNT_BITS = $clog2(FACTOR);

  function automatic int coefficient(input int index);
    return NR ? int'(nr_decimation_coeff(index)) : int'(lte_decimation_coeff(index));
  endfunction

  // Narrowest signed width that holds every coefficient
  function automatic int coefficient_width();
    int width;
    width = 2;
    for (int i = 0; i < TAPS; i++) begin
      while (coefficient(i) >= (1 << (width - 1)) || coefficient(i) < -(1 << (width - 1))) begin
        width++;
      end
    end
    return width;
  endfunction

  // Every partial sum lies within the sum of |h| times 2^15
  function automatic int accumulator_width();
    longint bound;
    int width;
    bound = 0;
    for (int i = 0; i < TAPS; i++) begin
      bound += (coefficient(i) < 0) ? -coefficient(i) : coefficient(i);
    end
    bound = bound * 32768;
    width = 2;
    while ((longint'(1) << (width - 1)) <= bound) begin
      width++;
    end
    return width;
  endfunction

  localparam int COEFF_WIDTH = coefficient_width();
  localparam int ACCUMULATOR_WIDTH = accumulator_width();
  localparam int PRODUCT_WIDTH = 16 + COEFF_WIDTH;

  // LTE inputs are at least nine cycles apart, so I and Q take turns on one multiplier there.
  localparam bit SERIAL = !NR;
  localparam int STEPS = SERIAL ? 2 * OUTPUTS : OUTPUTS;

  logic [COUNT_BITS-1:0]               count;      // index of the next input, mod FACTOR
  logic [1:0]                          base;       // accumulator of the next output to complete
  logic [COUNT_BITS-1:0]               phase_now;
  logic [1:0]                          base_now;
  logic                                busy;
  logic [2:0]                          step;
  logic [2:0]                          step_now;
  logic [1:0]                          tap_group;  // m of the step
  logic                                quadrature; // the step works on Q alone
  logic [COUNT_BITS-1:0]               tag_phase;
  logic [1:0]                          tag_base;
  logic                                tag_first;
  logic [COUNT_BITS-1:0]               issue_phase;
  logic [1:0]                          issue_base;
  logic                                issue_first;
  logic                                issue_valid;
  logic signed [COEFF_WIDTH-1:0]       issue_coefficient;
  logic signed [15:0]                  operand;
  logic signed [PRODUCT_WIDTH-1:0]     product;
  logic signed [PRODUCT_WIDTH-1:0]     product_q;
  logic                                add_valid;
  logic [1:0]                          add_target;
  logic                                add_complete;
  logic                                add_quadrature;
  logic signed [PRODUCT_WIDTH-1:0]     add_product;
  logic signed [PRODUCT_WIDTH-1:0]     add_product_q;
  logic signed [ACCUMULATOR_WIDTH-1:0] accumulator_i [4];
  logic signed [ACCUMULATOR_WIDTH-1:0] accumulator_q [4];
  logic [1:0]                          issue_target;
  logic signed [ACCUMULATOR_WIDTH-1:0] add_old;    // accumulator before the add, 0 after a clear
  logic signed [ACCUMULATOR_WIDTH-1:0] add_old_q;
  logic signed [ACCUMULATOR_WIDTH-1:0] sum;
  logic signed [ACCUMULATOR_WIDTH-1:0] sum_q;
  logic                                finish_valid;
  logic                                finish_quadrature;
  logic signed [ACCUMULATOR_WIDTH-1:0] finish_sum;
  logic signed [ACCUMULATOR_WIDTH-1:0] finish_sum_q;
  logic [7:0]                          result_i;   // serial: I of the output, until its Q is done

  // INPUT SEQUENCE
  // Input k with phase r = k mod FACTOR adds h[FACTOR*m + FACTOR-1-r] * w[k] to the m-th
  // output still open, m = 0 to 3, one m per step. The output at m = 0 completes when r is
  // FACTOR-1, and its accumulator then starts again from 0 for the output four later.
  assign phase_now = sample_first ? '0 : count;
  assign base_now = sample_first ? 2'd0 : base;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
      base <= '0;
      busy <= 1'b0;
      step <= '0;
      tag_phase <= '0;
      tag_base <= '0;
      tag_first <= 1'b0;
    end else if (sample_valid) begin
      count <= phase_now + 1'b1;
      base <= base_now + 2'(phase_now == COUNT_BITS'(FACTOR - 1));
      busy <= 1'b1;
      step <= 3'd1;
      tag_phase <= phase_now;
      tag_base <= base_now;
      tag_first <= sample_first;
    end else if (busy) begin
      busy <= (step != 3'(STEPS - 1));
      step <= step + 3'd1;
    end
  end

  assign issue_valid = sample_valid | busy;
  assign step_now = sample_valid ? 3'd0 : step;
  assign tap_group = SERIAL ? step_now[2:1] : step_now[1:0];
  assign quadrature = SERIAL & step_now[0];
  assign issue_phase = sample_valid ? phase_now : tag_phase;
  assign issue_base = sample_valid ? base_now : tag_base;
  assign issue_first = sample_valid ? sample_first : tag_first;

  always_comb begin
    issue_coefficient = '0;
    for (int m = 0; m < OUTPUTS; m++) begin
      for (int r = 0; r < FACTOR; r++) begin
        if (tap_group == 2'(m) && issue_phase == COUNT_BITS'(r)) begin
          issue_coefficient = COEFF_WIDTH'(coefficient(FACTOR * m + FACTOR - 1 - r));
        end
      end
    end
  end

  // PRODUCTS
  assign operand = quadrature ? sample_q : sample_i;

  rxa_lane_multiplier #(
    .A_WIDTH (16),
    .B_WIDTH (COEFF_WIDTH)
  ) u_multiplier (
    .a       (operand),
    .b       (issue_coefficient),
    .product (product)
  );

  if (SERIAL) begin : g_serial
    assign product_q = '0;
  end else begin : g_parallel
    rxa_lane_multiplier #(
      .A_WIDTH (16),
      .B_WIDTH (COEFF_WIDTH)
    ) u_multiplier_q (
      .a       (sample_q),
      .b       (issue_coefficient),
      .product (product_q)
    );
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      add_valid <= 1'b0;
      add_target <= '0;
      add_complete <= 1'b0;
      add_quadrature <= 1'b0;
    end else begin
      add_valid <= issue_valid;
      add_target <= issue_target;
      add_complete <= (tap_group == 2'd0) & (issue_phase == COUNT_BITS'(FACTOR - 1));
      add_quadrature <= quadrature;
    end
  end

  // The accumulator is read one cycle ahead of its add, so that the select by target is off
  // the adder's path. Inputs come at least four cycles apart (nine in serial order), so every
  // write of an earlier input has landed before a later input reads the same accumulator.
  assign issue_target = issue_base + tap_group;

  always_ff @(posedge clk) begin
    add_product <= product;
    add_product_q <= product_q;
    add_old <= issue_first ? '0 : (quadrature ? accumulator_q[issue_target] : accumulator_i[issue_target]);
    add_old_q <= issue_first ? '0 : accumulator_q[issue_target];
  end

  // ACCUMULATE
  // The first input after a clear finds every accumulator as 0, since it touches all four.
  // In serial order a step adds its product to the I or the Q accumulator, and in parallel
  // order the first adder takes I and the second Q.
  assign sum = add_old + ACCUMULATOR_WIDTH'(add_product);
  assign sum_q = add_old_q + ACCUMULATOR_WIDTH'(add_product_q);

  always_ff @(posedge clk) begin
    if (add_valid && (!SERIAL || !add_quadrature)) begin
      accumulator_i[add_target] <= add_complete ? '0 : sum;
    end
    if (add_valid && !SERIAL) begin
      accumulator_q[add_target] <= add_complete ? '0 : sum_q;
    end
    if (add_valid && SERIAL && add_quadrature) begin
      accumulator_q[add_target] <= add_complete ? '0 : sum;
    end
  end

  // ROUND AND SATURATE
  // A completed sum is registered before its rounding, so that the accumulate adder and the
  // rounding adder sit in different cycles.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      finish_valid <= 1'b0;
      finish_quadrature <= 1'b0;
    end else begin
      finish_valid <= add_valid & add_complete;
      finish_quadrature <= add_quadrature;
    end
  end

  always_ff @(posedge clk) begin
    if (add_valid && add_complete) begin
      finish_sum <= sum;
      finish_sum_q <= sum_q;
    end
  end

  always_ff @(posedge clk) begin
    if (finish_valid && !finish_quadrature) begin
      result_i <= saturate(finish_sum);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= finish_valid & (SERIAL == finish_quadrature);
    end
  end

  always_ff @(posedge clk) begin
    if (finish_valid && !SERIAL) begin
      out_data <= {saturate(finish_sum), saturate(finish_sum_q)};
    end
    if (finish_valid && SERIAL && finish_quadrature) begin
      out_data <= {result_i, saturate(finish_sum)};
    end
  end

  function automatic logic [7:0] saturate(input logic signed [ACCUMULATOR_WIDTH-1:0] value);
    logic signed [ACCUMULATOR_WIDTH:0] rounded;
    rounded = ((ACCUMULATOR_WIDTH + 1)'(value) + ((ACCUMULATOR_WIDTH + 1)'(1) <<< (SHIFT - 1))) >>> SHIFT;
    if (rounded > 127) begin
      return 8'h7f;
    end else if (rounded < -128) begin
      return 8'h80;
    end else begin
      return rounded[7:0];
    end
  endfunction

endmodule
