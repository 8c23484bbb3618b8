// Two register stages that carry the synchronized core reset to one destination.
module rxa_reset_stages (
  input  logic clk,
  input  logic reset_n_in,
  output logic reset_n_out
);

  logic stage_n;

  always_ff @(posedge clk) begin
    stage_n <= reset_n_in;
    reset_n_out <= stage_n;
  end

endmodule
