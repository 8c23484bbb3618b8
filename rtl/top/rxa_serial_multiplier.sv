// Signed shift-and-add multiplier, one multiplier bit per cycle from the bottom.
module rxa_serial_multiplier #(
  parameter int MULTIPLIER_WIDTH = 18,
  parameter int MULTIPLICAND_WIDTH = 17
) (
  input  logic                                                  clk,
  input  logic                                                  rst_n,
  input  logic                                                  start,
  input  logic signed [MULTIPLIER_WIDTH-1:0]                    multiplier,
  input  logic signed [MULTIPLICAND_WIDTH-1:0]                  multiplicand,
  output logic                                                  busy,
  output logic                                                  done,     // product is valid from this cycle
  output logic signed [MULTIPLIER_WIDTH+MULTIPLICAND_WIDTH-1:0] product
);

  localparam int COUNT_WIDTH = $clog2(MULTIPLIER_WIDTH + 1);
  localparam int SUM_WIDTH = MULTIPLICAND_WIDTH + 2;

  logic signed [MULTIPLICAND_WIDTH:0]   upper;
  logic [MULTIPLIER_WIDTH-1:0]          lower;
  logic signed [MULTIPLICAND_WIDTH-1:0] operand;
  logic [COUNT_WIDTH-1:0]               count;
  logic                                 last;
  logic [SUM_WIDTH-1:0]                 addend;
  logic signed [SUM_WIDTH-1:0]          sum;

  // The top bit of the multiplier weighs -2^(n-1), so its row is subtracted as ~row + 1.
  assign last = count == COUNT_WIDTH'(1);
  assign addend = lower[0] ? SUM_WIDTH'(operand) : '0;
  assign sum = SUM_WIDTH'(upper) + (addend ^ {SUM_WIDTH{last}}) + SUM_WIDTH'(last);
  assign busy = count != '0;
  assign product = {upper[MULTIPLICAND_WIDTH-1:0], lower};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      upper <= '0;
      lower <= '0;
      operand <= '0;
      count <= '0;
      done <= 1'b0;
    end else begin
      done <= ~start & last;
      if (start) begin
        upper <= '0;
        lower <= multiplier;
        operand <= multiplicand;
        count <= COUNT_WIDTH'(MULTIPLIER_WIDTH);
      end else if (busy) begin
        upper <= sum[SUM_WIDTH-1:1];
        lower <= {sum[0], lower[MULTIPLIER_WIDTH-1:1]};
        count <= count - COUNT_WIDTH'(1);
      end
    end
  end

endmodule
