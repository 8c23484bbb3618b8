// Signed multiplier with radix-4 Booth digits.
module rxa_lane_multiplier #(
  parameter int A_WIDTH = 16,
  parameter int B_WIDTH = 12
) (
  input  logic signed [A_WIDTH-1:0]         a,
  input  logic signed [B_WIDTH-1:0]         b,
  output logic signed [A_WIDTH+B_WIDTH-1:0] product
);

  localparam int ROWS = (B_WIDTH + 1) / 2 + 2;
  localparam int WIDTH = A_WIDTH + B_WIDTH;

  logic [ROWS-1:0][WIDTH-1:0] rows;

  rxa_lane_booth_rows #(
    .A_WIDTH (A_WIDTH),
    .B_WIDTH (B_WIDTH)
  ) u_rows (
    .a    (a),
    .b    (b),
    .rows (rows)
  );

  // SUM
  always_comb begin
    product = '0;
    for (int r = 0; r < ROWS; r++) begin
      product = product + rows[r];
    end
  end

endmodule
