// Sum of samples times fixed coefficients in carry-save form, built from signed-digit shifts.
module rxa_lane_constant_sum #(
  parameter int COUNT = 3,
  parameter int SAMPLE_WIDTH = 16,
  parameter int COEFF_WIDTH = 18,
  parameter int RESULT_WIDTH = 36,
  parameter logic [COUNT*COEFF_WIDTH-1:0] COEFFICIENTS = '0,  // coefficient i in bits COEFF_WIDTH*i up
  parameter logic [RESULT_WIDTH-1:0] BIAS = '0               // constant added to the sum
) (
  input  logic [COUNT-1:0][SAMPLE_WIDTH-1:0] samples,
  output logic [RESULT_WIDTH-1:0]            sum,      // sum + carry is the total, modulo 2^RESULT_WIDTH
  output logic [RESULT_WIDTH-1:0]            carry
);

  localparam int DIGITS = COEFF_WIDTH + 1;

  // Each coefficient is recoded into digits -1, 0 and +1 with no two neighbours nonzero.
  // A term is then a shifted sample with its sign bit flipped (the sample plus 2^(w-1)),
  // so no term needs sign extension, and one constant removes every offset.
  function automatic int coefficient(input int index);
    return int'($signed(COEFFICIENTS[index*COEFF_WIDTH +: COEFF_WIDTH]));
  endfunction

  function automatic logic [2*COUNT*DIGITS-1:0] recode();
    logic [2*COUNT*DIGITS-1:0] table_bits;
    int value;
    int digit;
    table_bits = '0;
    for (int i = 0; i < COUNT; i++) begin
      value = coefficient(i);
      for (int p = 0; p < DIGITS; p++) begin
        digit = 0;
        if ((value & 1) != 0) begin
          digit = 2 - (value & 3);
        end
        if (digit == 1) begin
          table_bits[2*(i*DIGITS+p) +: 2] = 2'b01;
        end else if (digit == -1) begin
          table_bits[2*(i*DIGITS+p) +: 2] = 2'b11;
        end
        value = (value - digit) >>> 1;
      end
    end
    return table_bits;
  endfunction

  localparam logic [2*COUNT*DIGITS-1:0] RECODED = recode();

  function automatic logic [RESULT_WIDTH-1:0] offset();
    logic [RESULT_WIDTH-1:0] accumulated;
    logic [RESULT_WIDTH-1:0] bias;
    accumulated = BIAS;
    for (int i = 0; i < COUNT; i++) begin
      for (int p = 0; p < DIGITS; p++) begin
        bias = RESULT_WIDTH'(1) << (SAMPLE_WIDTH - 1 + p);
        if (RECODED[2*(i*DIGITS+p) +: 2] == 2'b01) begin
          accumulated = accumulated - bias;
        end else if (RECODED[2*(i*DIGITS+p) +: 2] == 2'b11) begin
          accumulated = accumulated - bias + (RESULT_WIDTH'(1) << p);
        end
      end
    end
    return accumulated;
  endfunction

  localparam logic [RESULT_WIDTH-1:0] OFFSET = offset();

  logic [COUNT-1:0][SAMPLE_WIDTH-1:0] plus;    // sample + 2^(w-1)
  logic [COUNT-1:0][SAMPLE_WIDTH-1:0] minus;   // 2^(w-1) - 1 - sample

  for (genvar i = 0; i < COUNT; i++) begin : g_operand
    assign plus[i] = {~samples[i][SAMPLE_WIDTH-1], samples[i][SAMPLE_WIDTH-2:0]};
    assign minus[i] = {samples[i][SAMPLE_WIDTH-1], ~samples[i][SAMPLE_WIDTH-2:0]};
  end

  // One operand per nonzero digit, and the offset
  function automatic int terms();
    int count;
    count = 0;
    for (int k = 0; k < 2 * COUNT * DIGITS; k += 2) begin
      if (RECODED[k] != 1'b0) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic int term_index(input int i, input int p);
    int count;
    count = 1;
    for (int k = 0; k < 2 * (i * DIGITS + p); k += 2) begin
      if (RECODED[k] != 1'b0) begin
        count++;
      end
    end
    return count;
  endfunction

  localparam int TERMS = terms() + 1;

  logic [TERMS-1:0][RESULT_WIDTH-1:0] operands;

  assign operands[0] = OFFSET;

  for (genvar i = 0; i < COUNT; i++) begin : g_sample
    for (genvar p = 0; p < DIGITS; p++) begin : g_digit
      if (RECODED[2*(i*DIGITS+p) +: 2] == 2'b01) begin : g_plus
        assign operands[term_index(i, p)] = RESULT_WIDTH'(plus[i]) << p;
      end else if (RECODED[2*(i*DIGITS+p) +: 2] == 2'b11) begin : g_minus
        assign operands[term_index(i, p)] = RESULT_WIDTH'(minus[i]) << p;
      end
    end
  end

  // CARRY-SAVE SUM
  rxa_lane_compressor #(
    .COUNT (TERMS),
    .WIDTH (RESULT_WIDTH)
  ) u_compressor (
    .operands (operands),
    .sum      (sum),
    .carry    (carry)
  );

endmodule
