// Radix-4 Booth partial products of a signed multiply, with their correction terms.
module rxa_lane_booth_rows #(
  parameter int A_WIDTH = 16,
  parameter int B_WIDTH = 12,
  parameter int WIDTH = A_WIDTH + B_WIDTH        // at least A_WIDTH + B_WIDTH
) (
  input  logic signed [A_WIDTH-1:0]                  a,
  input  logic signed [B_WIDTH-1:0]                  b,
  output logic [(B_WIDTH+1)/2+1:0][WIDTH-1:0]        rows   // digit rows, then the negative bits, then the offset
);

  localparam int DIGITS = (B_WIDTH + 1) / 2;

  // Each row is kept unsigned with its sign bit inverted, and one constant takes back the
  // offsets, so that no row needs sign extension.
  function automatic logic [WIDTH-1:0] offset();
    logic [WIDTH-1:0] total;
    total = '0;
    for (int d = 0; d < DIGITS; d++) begin
      total = total - (WIDTH'(1) << (A_WIDTH + 2 * d));
    end
    return total;
  endfunction

  logic [2*DIGITS:0] extended;
  logic [WIDTH-1:0]  negatives;

  assign extended = {{(2 * DIGITS - B_WIDTH){b[B_WIDTH-1]}}, b, 1'b0};

  // DIGIT ROWS
  for (genvar d = 0; d < DIGITS; d++) begin : g_digit
    logic [2:0]       group;
    logic             single;
    logic             double;
    logic             negative;
    logic [A_WIDTH:0] multiple;
    logic [A_WIDTH:0] term;

    assign group = extended[2*d +: 3];
    assign single = group[0] ^ group[1];
    assign double = (group == 3'b011) | (group == 3'b100);
    assign negative = group[2] & ~(group[1] & group[0]);
    assign multiple = ({(A_WIDTH + 1){single}} & {a[A_WIDTH-1], a}) | ({(A_WIDTH + 1){double}} & {a, 1'b0});
    assign term = multiple ^ {(A_WIDTH + 1){negative}};
    assign rows[d] = WIDTH'({~term[A_WIDTH], term[A_WIDTH-1:0]}) << (2 * d);
    assign negatives[2*d] = negative;
    if (2 * d + 1 < WIDTH) begin : g_gap
      assign negatives[2*d+1] = 1'b0;
    end
  end

  for (genvar i = 2 * DIGITS; i < WIDTH; i++) begin : g_upper
    assign negatives[i] = 1'b0;
  end

  assign rows[DIGITS] = negatives;
  assign rows[DIGITS+1] = offset();

endmodule
