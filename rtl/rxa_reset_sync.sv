// Reset synchronizer with a clean synchronous tail and a test bypass.
module rxa_reset_sync (
  input  logic clk,
  input  logic reset_n,        // asynchronous, active low
  input  logic test_mode,
  output logic sync_reset_n    // synchronous, active low
);

  logic [1:0] meta_n;
  logic [1:0] tail_n;

  // SYNCHRONIZER
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      meta_n <= 2'b00;
    end else begin
      meta_n <= {meta_n[0], 1'b1};
    end
  end

  // Two plain stages, so that assertion also reaches the logic on a clock edge.
  always_ff @(posedge clk) begin
    tail_n <= {tail_n[0], meta_n[1]};
  end

  assign sync_reset_n = test_mode ? reset_n : tail_n[1];

endmodule
