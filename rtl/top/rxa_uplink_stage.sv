// One register stage of the uplink pass-through bus.
module rxa_uplink_stage (
  input  logic         ul_clk,
  input  logic         ul_rst_n,
  input  logic [255:0] data_in,
  input  logic         valid_in,
  output logic [255:0] data_out,
  output logic         valid_out
);

  always_ff @(posedge ul_clk) begin
    if (!ul_rst_n) begin
      data_out <= '0;
      valid_out <= 1'b0;
    end else begin
      data_out <= data_in;
      valid_out <= valid_in;
    end
  end

endmodule
