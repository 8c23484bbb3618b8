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

  localparam int WIDTH = 40;
  localparam int ROWS = 9 + 2;    // Booth digits of {0, mu}, then their corrections

  logic [ROWS-1:0][WIDTH-1:0] rows;
  logic [ROWS:0][WIDTH-1:0]   operands;
  logic [WIDTH-1:0]           sum;
  logic [WIDTH-1:0]           carry;
  logic [WIDTH-1:0]           sum_held;
  logic [WIDTH-1:0]           carry_held;
  logic [WIDTH-1:0]           total;
  logic signed [23:0]         shifted;

  // PRODUCT IN CARRY-SAVE FORM
  // The product and v are reduced to two words without carry propagation, so that the first
  // stage holds no long adder. v and the rounding bit enter above and at bit 15, so one shift
  // of the final sum gives round(h * mu, 16) + v exactly.
  rxa_lane_booth_rows #(
    .A_WIDTH (H_WIDTH),
    .B_WIDTH (17),
    .WIDTH   (WIDTH)
  ) u_rows (
    .a    (h),
    .b    ({1'b0, mu}),
    .rows (rows)
  );

  assign operands = {rows, {{4{v[19]}}, v, 1'b1, 15'd0}};

  rxa_lane_compressor #(
    .COUNT (ROWS + 1),
    .WIDTH (WIDTH)
  ) u_compressor (
    .operands (operands),
    .sum      (sum),
    .carry    (carry)
  );

  always_ff @(posedge clk) begin
    sum_held <= sum;
    carry_held <= carry;
  end

  // SUM AND ROUND
  assign total = sum_held + carry_held;
  assign shifted = 24'(total[WIDTH-1:16]);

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
