// Broadcast register stage of the loop signals for one lane.
module rxa_loop_broadcast (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic [1:0]  write_start_in,
  input  logic [1:0]  read_start_in,
  input  logic [1:0]  slip_in,
  input  logic [1:0]  slip_retard_in,
  input  logic [23:0] nr_rate_in,
  input  logic [15:0] nr_step_in,
  input  logic        nr_step_valid_in,
  input  logic [1:0]  symbol_start_in,
  input  logic [1:0]  symbol_long_in,
  output logic [1:0]  write_start_out,
  output logic [1:0]  read_start_out,
  output logic [1:0]  slip_out,
  output logic [1:0]  slip_retard_out,
  output logic [23:0] nr_rate_out,
  output logic [15:0] nr_step_out,
  output logic        nr_step_valid_out,
  output logic [1:0]  symbol_start_out,
  output logic [1:0]  symbol_long_out
);

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      write_start_out <= '0;
      read_start_out <= '0;
      slip_out <= '0;
      slip_retard_out <= '0;
      nr_rate_out <= '0;
      nr_step_out <= '0;
      nr_step_valid_out <= 1'b0;
      symbol_start_out <= '0;
      symbol_long_out <= '0;
    end else begin
      write_start_out <= write_start_in;
      read_start_out <= read_start_in;
      slip_out <= slip_in;
      slip_retard_out <= slip_retard_in;
      nr_rate_out <= nr_rate_in;
      nr_step_out <= nr_step_in;
      nr_step_valid_out <= nr_step_valid_in;
      symbol_start_out <= symbol_start_in;
      symbol_long_out <= symbol_long_in;
    end
  end

endmodule
