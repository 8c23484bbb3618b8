// Core-domain capture of the one-cycle commands from the register file.
module rxa_cfg_pulse #(
  parameter int WIDTH = 1
) (
  input  logic             core_clk,
  input  logic             core_rst_n,
  input  logic [WIDTH-1:0] command,    // cfg_clk, one cfg cycle long
  output logic [WIDTH-1:0] pulse
);

  logic seen;

  // cfg_clk is core_clk divided by two with aligned edges, so the timer checks this path as a
  // synchronous one and a cfg pulse is sampled here on exactly two core edges. We keep the first of
  // the two core cycles only. Commands never come in consecutive cfg cycles, so one flag serves all.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      seen <= 1'b0;
    end else begin
      seen <= |command;
    end
  end

  assign pulse = command & {WIDTH{~seen}};

endmodule
