// Core-domain shadow of the configuration, loaded as one bank.
module rxa_shadow_config #(
  parameter int WIDTH = 1
) (
  input  logic             core_clk,
  input  logic             core_rst_n,
  input  logic             scan_en,
  input  logic             load,
  input  logic [WIDTH-1:0] config_in,    // cfg_clk domain register file
  output logic [WIDTH-1:0] config_out
);

  logic gated_clk;

  // The gate is open in reset, so the bank takes the register file in every reset cycle and holds
  // the last of them when the core reset ends. The cfg reset does not reach this bank.
  rxa_clock_gate u_gate (
    .clk         (core_clk),
    .enable      (load | ~core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    config_out <= config_in;
  end

endmodule
