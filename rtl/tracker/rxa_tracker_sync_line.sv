// Shift register of 64 boxcar sums that rotates once per correlation.
module rxa_tracker_sync_line (
  input  logic        core_clk,
  input  logic        scan_en,
  input  logic        clear,
  input  logic        shift,
  input  logic [17:0] head,
  output logic [17:0] tail
);

  logic [63:0][17:0] stage;
  logic              line_clk;

  rxa_clock_gate u_line_gate (
    .clk         (core_clk),
    .enable      (shift || clear),
    .test_enable (scan_en),
    .gated_clk   (line_clk)
  );

  always_ff @(posedge line_clk) begin
    if (clear) begin
      stage <= '0;
    end else begin
      stage <= {stage[62:0], head};
    end
  end

  assign tail = stage[63];

endmodule
