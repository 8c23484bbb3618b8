// Sticky flags, counters and lane reports in the core domain.
module rxa_status (
  input  logic        core_clk,
  input  logic        core_rst_n,

  // LANE REPORTS, index 2k+g for lane k and group g
  input  logic [7:0]  input_ready,
  input  logic [7:0]  first_word,
  input  logic [7:0]  overflow,
  input  logic [7:0]  underflow,
  input  logic [3:0]  lane0_nr_drift,

  // LOOP OUTPUTS
  input  logic        lte_slip,
  input  logic        nr_slip,

  // REGISTER FILE
  input  logic [15:0] clear,
  output logic [15:0] sticky,
  output logic [1:0]  write_started,
  output logic [15:0] lte_slips,
  output logic [15:0] nr_slips,
  output logic [3:0]  nr_drift,

  // START SEQUENCE
  output logic [1:0]  lanes_ready
);

  logic [7:0]  input_ready_q;
  logic [7:0]  first_word_q;
  logic [7:0]  overflow_q;
  logic [7:0]  underflow_q;
  logic [15:0] events;

  // INPUT REGISTERS
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      input_ready_q <= '0;
      first_word_q <= '0;
      overflow_q <= '0;
      underflow_q <= '0;
      nr_drift <= '0;
    end else begin
      input_ready_q <= input_ready;
      first_word_q <= first_word;
      overflow_q <= overflow;
      underflow_q <= underflow;
      nr_drift <= lane0_nr_drift;
    end
  end

  // STICKY FLAGS
  // Bit order of STATUS: overflow LTE lanes 0 to 3, overflow NR, underflow LTE, underflow NR.
  for (genvar k = 0; k < 4; k++) begin : g_lane
    assign events[k] = overflow_q[2*k];
    assign events[4+k] = overflow_q[2*k+1];
    assign events[8+k] = underflow_q[2*k];
    assign events[12+k] = underflow_q[2*k+1];
  end

  // An event in the cycle of a clear sets the flag again, so it is never lost.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      sticky <= '0;
    end else begin
      sticky <= (sticky & ~clear) | events;
    end
  end

  // GROUP REPORTS
  for (genvar g = 0; g < 2; g++) begin : g_group
    assign lanes_ready[g] = input_ready_q[g] & input_ready_q[2+g] & input_ready_q[4+g] & input_ready_q[6+g];
    assign write_started[g] = first_word_q[g] & first_word_q[2+g] & first_word_q[4+g] & first_word_q[6+g];
  end

  // SLIP COUNTERS
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      lte_slips <= '0;
      nr_slips <= '0;
    end else begin
      if (lte_slip) begin
        lte_slips <= lte_slips + 16'd1;
      end
      if (nr_slip) begin
        nr_slips <= nr_slips + 16'd1;
      end
    end
  end

endmodule
