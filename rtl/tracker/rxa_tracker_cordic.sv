// Iterative vectoring CORDIC that gives the angle of the CP correlation peak.
module rxa_tracker_cordic
  import rxa_tables_pkg::*;
(
  input  logic        core_clk,
  input  logic        clk,
  input  logic        scan_en,
  input  logic        clear,
  input  logic        live,
  input  logic        start,
  input  logic [20:0] x_in,
  input  logic [20:0] y_in,
  output logic        done,           // one cycle, angle valid
  output logic [15:0] angle           // 2^-16 turn
);

  logic               busy;
  logic               adding;           // second cycle of an iteration
  logic               negative;         // sign of y, taken in the shift cycle
  logic [3:0]         iteration;
  logic signed [25:0] x;
  logic signed [25:0] y;
  logic [15:0]        z;
  logic signed [25:0] x_start;
  logic signed [25:0] y_start;
  logic signed [25:0] x_shifted;
  logic signed [25:0] y_shifted;
  logic [15:0]        arctangent;
  logic               vector_clk;
  logic               shift_clk;

  // CONTROL
  // Each iteration takes two cycles, a shift and then an addition, to keep the shifter and the
  // adder in separate cycles.
  always_ff @(posedge clk) begin
    if (clear) begin
      busy <= 1'b0;
      adding <= 1'b0;
      done <= 1'b0;
    end else begin
      busy <= start || (busy && !(adding && (iteration == 4'd15)));
      adding <= busy && !adding;
      done <= busy && adding && (iteration == 4'd15);
    end
  end

  // PRE-ROTATION
  // A vector in the left half-plane is turned by half a turn first.
  assign x_start = 26'($signed(x_in));
  assign y_start = 26'($signed(y_in));

  // ITERATIONS
  assign arctangent = cordic_arctangent(int'(iteration));

  rxa_clock_gate u_shift_gate (
    .clk         (core_clk),
    .enable      ((live && busy && !adding) || clear),
    .test_enable (scan_en),
    .gated_clk   (shift_clk)
  );

  always_ff @(posedge shift_clk) begin
    if (clear) begin
      x_shifted <= '0;
      y_shifted <= '0;
      negative <= 1'b0;
    end else begin
      x_shifted <= x >>> iteration;
      y_shifted <= y >>> iteration;
      negative <= y[25];
    end
  end

  rxa_clock_gate u_vector_gate (
    .clk         (core_clk),
    .enable      ((live && (start || (busy && adding))) || clear),
    .test_enable (scan_en),
    .gated_clk   (vector_clk)
  );

  always_ff @(posedge vector_clk) begin
    if (clear) begin
      x <= '0;
      y <= '0;
      z <= '0;
      iteration <= '0;
    end else if (start) begin
      x <= x_start[25] ? -x_start : x_start;
      y <= x_start[25] ? -y_start : y_start;
      z <= x_start[25] ? 16'h8000 : 16'h0000;
      iteration <= '0;
    end else if (negative) begin
      x <= x - y_shifted;
      y <= y + x_shifted;
      z <= z - arctangent;
      iteration <= iteration + 4'd1;
    end else begin
      x <= x + y_shifted;
      y <= y - x_shifted;
      z <= z + arctangent;
      iteration <= iteration + 4'd1;
    end
  end

  assign angle = z;

endmodule
