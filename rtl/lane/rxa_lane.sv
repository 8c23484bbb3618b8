// Receive lane of one antenna: LTE and NR rings, read alignment, resampler and decimators.
module rxa_lane (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out,
  input  logic [31:0] dfe_data,
  input  logic [2:0]  dfe_tag,
  input  logic        dfe_valid,
  output logic [31:0] dmd_lte_data,
  output logic [1:0]  dmd_lte_carrier,
  output logic        dmd_lte_valid,
  output logic        dmd_lte_slip,
  output logic [31:0] dmd_nr_data,
  output logic [1:0]  dmd_nr_carrier,
  output logic        dmd_nr_valid,
  output logic        dmd_nr_slip,
  output logic [15:0] dec_lte_data,
  output logic        dec_lte_valid,
  output logic [15:0] dec_nr_data,
  output logic        dec_nr_valid,
  input  logic [1:0]  loop_write_start,
  input  logic [1:0]  loop_read_start,
  input  logic [1:0]  loop_slip,
  input  logic [1:0]  loop_slip_retard,
  input  logic [23:0] loop_nr_rate,
  input  logic [15:0] loop_nr_step,
  input  logic        loop_nr_step_valid,
  input  logic [1:0]  loop_symbol_start,
  input  logic [1:0]  loop_symbol_long,
  input  logic [1:0]  ctl_group_enable,
  input  logic [1:0]  ctl_lte_ref_carrier,
  input  logic [1:0]  ctl_nr_ref_carrier,
  input  logic [15:0] ctl_lte_freq_shift,
  input  logic [15:0] ctl_nr_freq_shift,
  input  logic [1:0]  ctl_defer_enable,
  input  logic [12:0] ctl_lte_symbol_len,
  input  logic [12:0] ctl_nr_symbol_len,
  input  logic [9:0]  ctl_lte_cp_normal,
  input  logic [9:0]  ctl_lte_cp_long,
  input  logic [9:0]  ctl_nr_cp_normal,
  input  logic [9:0]  ctl_nr_cp_long,
  input  logic [4:0]  ctl_lte_long_cp_period,
  input  logic [4:0]  ctl_nr_long_cp_period,
  output logic [1:0]  sts_input_ready,
  output logic [1:0]  sts_first_word,
  output logic [1:0]  sts_overflow,
  output logic [1:0]  sts_underflow,
  output logic [3:0]  sts_nr_drift
);

  import rxa_pkg::*;

  // An output is formed this many cycles before it leaves the lane
  localparam int NR_EGRESS_LATENCY = 11;
  localparam int LTE_EGRESS_LATENCY = 2;

  // Loop inputs wait this long, so that they meet the outputs LOOP_SAMPLE_LEAD cycles later
  localparam int NR_LOOP_DELAY = LOOP_SAMPLE_LEAD - NR_EGRESS_LATENCY - 2;
  localparam int LTE_LOOP_DELAY = LOOP_SAMPLE_LEAD - LTE_EGRESS_LATENCY - 2;

  localparam int LTE = 0;
  localparam int NR = 1;

  logic [31:0] dfe_data_q;
  logic [2:0]  dfe_tag_q;
  logic        dfe_valid_q;
  logic [1:0]  write_start_q;
  logic [1:0]  read_start_q;
  logic [1:0]  slip_q;
  logic [1:0]  slip_retard_q;
  logic [23:0] nr_rate_q;
  logic [15:0] nr_step_q;
  logic        nr_step_valid_q;
  logic [1:0]  enable_q;
  logic [1:0]  enable_prev;
  logic [1:0]  lte_ref_carrier_q;
  logic [1:0]  nr_ref_carrier_q;
  logic [15:0] lte_freq_shift_q;
  logic [15:0] nr_freq_shift_q;
  logic [5:0]  grid;
  logic [1:0]  group_rst_n;
  logic [1:0]  group_clk;
  logic [3:0]  lte_delayed;
  logic [3:0]  nr_delayed;
  logic [1:0]  group_valid;
  logic [3:0]  seen [2];
  logic [3:0]  hit [2];
  logic        lte_job_valid;
  logic [1:0]  lte_job_carrier;
  logic        lte_job_slip;
  logic        lte_job_slip_retard;
  logic [31:0] lte_job_sample;
  logic        nr_resampled_valid;
  logic [1:0]  nr_resampled_carrier;
  logic        nr_resampled_slip;
  logic        nr_resampled_retard;
  logic [31:0] nr_resampled_data;
  logic        lte_egress_retard;      // direction of the slip on dmd_lte_slip
  logic        nr_egress_retard;
  logic        nr_egress_slip;         // copy of the slip flag for the NR decimator alone
  logic        lte_decimated_valid;
  logic [15:0] lte_decimated_data;
  logic        nr_decimated_valid;
  logic [15:0] nr_decimated_data;
  logic [1:0]  overflow;
  logic [1:0]  underflow;
  logic [1:0]  first_word;
  logic [3:0]  drift;

  assign scan_out = 4'd0;

  // INPUT REGISTERS
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      dfe_tag_q <= '0;
      dfe_valid_q <= 1'b0;
      write_start_q <= '0;
      read_start_q <= '0;
      slip_q <= '0;
      slip_retard_q <= '0;
      nr_step_valid_q <= 1'b0;
      enable_q <= '0;
      enable_prev <= '0;
      lte_ref_carrier_q <= '0;
      nr_ref_carrier_q <= '0;
    end else begin
      dfe_tag_q <= dfe_tag;
      dfe_valid_q <= dfe_valid;
      write_start_q <= loop_write_start;
      read_start_q <= loop_read_start;
      slip_q <= loop_slip;
      slip_retard_q <= loop_slip_retard;
      nr_step_valid_q <= loop_nr_step_valid;
      enable_q <= ctl_group_enable;
      enable_prev <= enable_q;
      lte_ref_carrier_q <= ctl_lte_ref_carrier;
      nr_ref_carrier_q <= ctl_nr_ref_carrier;
    end
  end

  // Data inputs load in every cycle, reset included, so they hold pin values once reset ends.
  always_ff @(posedge core_clk) begin
    dfe_data_q <= dfe_data;
    nr_rate_q <= loop_nr_rate;
    nr_step_q <= loop_nr_step;
    lte_freq_shift_q <= ctl_lte_freq_shift;
    nr_freq_shift_q <= ctl_nr_freq_shift;
  end

  // GRID COUNTER
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      grid <= '0;
    end else if (grid == 6'(GRID_PERIOD - 1)) begin
      grid <= '0;
    end else begin
      grid <= grid + 6'd1;
    end
  end

  // GROUP CLOCKS AND CLEAR
  // A disabled group is cleared in the first cycle of the disable, with its gate held open for
  // that cycle, so that it comes back from a disable exactly as from a core reset. A clear at the
  // enable instead would also fall on the first cycle after every reset and drop a start there.
  for (genvar g = 0; g < 2; g++) begin : g_group_clock
    assign group_rst_n[g] = core_rst_n & ~(enable_prev[g] & ~enable_q[g]);

    rxa_clock_gate u_gate (
      .clk         (core_clk),
      .enable      (enable_q[g] | enable_prev[g] | ~core_rst_n),
      .test_enable (scan_en),
      .gated_clk   (group_clk[g])
    );
  end

  // LOOP DELAYS
  // A slip direction is read only with its slip pulse, so its delay needs no reset.
  rxa_lane_delay #(
    .WIDTH (3),
    .DEPTH (LTE_LOOP_DELAY)
  ) u_lte_loop_delay (
    .clk      (core_clk),
    .rst_n    (core_rst_n),
    .data_in  ({write_start_q[LTE], read_start_q[LTE], slip_q[LTE]}),
    .data_out (lte_delayed[3:1])
  );

  rxa_lane_delay #(
    .WIDTH (1),
    .DEPTH (LTE_LOOP_DELAY),
    .RESET (1'b0)
  ) u_lte_retard_delay (
    .clk      (core_clk),
    .rst_n    (core_rst_n),
    .data_in  (slip_retard_q[LTE]),
    .data_out (lte_delayed[0])
  );

  rxa_lane_delay #(
    .WIDTH (3),
    .DEPTH (NR_LOOP_DELAY)
  ) u_nr_loop_delay (
    .clk      (core_clk),
    .rst_n    (core_rst_n),
    .data_in  ({write_start_q[NR], read_start_q[NR], slip_q[NR]}),
    .data_out (nr_delayed[3:1])
  );

  rxa_lane_delay #(
    .WIDTH (1),
    .DEPTH (NR_LOOP_DELAY),
    .RESET (1'b0)
  ) u_nr_retard_delay (
    .clk      (core_clk),
    .rst_n    (core_rst_n),
    .data_in  (slip_retard_q[NR]),
    .data_out (nr_delayed[0])
  );

  // GROUPS
  assign group_valid[LTE] = dfe_valid_q & ~dfe_tag_q[2];
  assign group_valid[NR] = dfe_valid_q & dfe_tag_q[2];

  rxa_lane_lte_group u_lte (
    .clk               (group_clk[LTE]),
    .rst_n             (group_rst_n[LTE]),
    .scan_en           (scan_en),
    .grid              (grid),
    .write_start       (write_start_q[LTE]),
    .read_start        (read_start_q[LTE]),
    .read_write_start  (lte_delayed[3]),
    .read_read_start   (lte_delayed[2]),
    .slip_request      (lte_delayed[1]),
    .slip_retard       (lte_delayed[0]),
    .sample_valid      (group_valid[LTE]),
    .sample_carrier    (dfe_tag_q[1:0]),
    .sample_data       (dfe_data_q),
    .egress_valid      (dmd_lte_valid),
    .egress_carrier    (dmd_lte_carrier),
    .egress_slip       (dmd_lte_slip),
    .egress_retard     (lte_egress_retard),
    .egress_data       (dmd_lte_data),
    .reference_carrier (lte_ref_carrier_q),
    .frequency_shift   (lte_freq_shift_q),
    .job_valid         (lte_job_valid),
    .job_carrier       (lte_job_carrier),
    .job_slip          (lte_job_slip),
    .job_slip_retard   (lte_job_slip_retard),
    .job_sample        (lte_job_sample),
    .decimated_valid   (lte_decimated_valid),
    .decimated_data    (lte_decimated_data),
    .overflow          (overflow[LTE]),
    .underflow         (underflow[LTE]),
    .first_word        (first_word[LTE])
  );

  rxa_lane_nr_group #(
    .TAPS (RESAMPLER_TAPS)
  ) u_nr (
    .clk               (group_clk[NR]),
    .rst_n             (group_rst_n[NR]),
    .scan_en           (scan_en),
    .grid              (grid),
    .write_start       (write_start_q[NR]),
    .read_start        (read_start_q[NR]),
    .read_write_start  (nr_delayed[3]),
    .read_read_start   (nr_delayed[2]),
    .slip_request      (nr_delayed[1]),
    .slip_retard       (nr_delayed[0]),
    .rate              (nr_rate_q),
    .step_value        (nr_step_q),
    .step_valid        (nr_step_valid_q),
    .sample_valid      (group_valid[NR]),
    .sample_carrier    (dfe_tag_q[1:0]),
    .sample_data       (dfe_data_q),
    .egress_valid      (dmd_nr_valid),
    .egress_carrier    (dmd_nr_carrier),
    .egress_slip       (nr_egress_slip),
    .egress_retard     (nr_egress_retard),
    .egress_data       (dmd_nr_data),
    .reference_carrier (nr_ref_carrier_q),
    .frequency_shift   (nr_freq_shift_q),
    .resampled_valid   (nr_resampled_valid),
    .resampled_carrier (nr_resampled_carrier),
    .resampled_slip    (nr_resampled_slip),
    .resampled_retard  (nr_resampled_retard),
    .resampled_data    (nr_resampled_data),
    .decimated_valid   (nr_decimated_valid),
    .decimated_data    (nr_decimated_data),
    .overflow          (overflow[NR]),
    .underflow         (underflow[NR]),
    .first_word        (first_word[NR]),
    .drift             (drift)
  );

  // EGRESS
  // Output registers run on the free clock and ignore a disabled group, so its stopped pipeline
  // never reaches the pins.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      dmd_lte_valid <= 1'b0;
      dmd_lte_carrier <= '0;
      dmd_lte_slip <= 1'b0;
      dmd_lte_data <= '0;
      dmd_nr_valid <= 1'b0;
      dmd_nr_carrier <= '0;
      dmd_nr_slip <= 1'b0;
      dmd_nr_data <= '0;
    end else begin
      dmd_lte_valid <= enable_q[LTE] & lte_job_valid;
      dmd_lte_carrier <= (enable_q[LTE] & lte_job_valid) ? lte_job_carrier : 2'd0;
      dmd_lte_slip <= enable_q[LTE] & lte_job_valid & lte_job_slip;
      dmd_lte_data <= (enable_q[LTE] & lte_job_valid) ? lte_job_sample : 32'd0;
      dmd_nr_valid <= enable_q[NR] & nr_resampled_valid;
      dmd_nr_carrier <= (enable_q[NR] & nr_resampled_valid) ? nr_resampled_carrier : 2'd0;
      dmd_nr_slip <= enable_q[NR] & nr_resampled_valid & nr_resampled_slip;
      dmd_nr_data <= (enable_q[NR] & nr_resampled_valid) ? nr_resampled_data : 32'd0;
    end
  end

  // The decimators turn their oscillators back for a retard. The direction is read only with
  // the slip flag beside it, so it needs no reset. The NR decimator reads its slip flag from a
  // register of its own: the flag selects the oscillator's next phase, a 16-bit sum in the same
  // cycle, and the port's register, with the port and its buffers to drive, was too slow for it.
  // The decimator reads the flag only with dmd_nr_valid, so the copy needs neither the enable nor
  // the valid term.
  always_ff @(posedge core_clk) begin
    lte_egress_retard <= lte_job_slip_retard;
    nr_egress_retard <= nr_resampled_retard;
    nr_egress_slip <= nr_resampled_slip;
  end

  // DECIMATED OUTPUTS
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      dec_lte_valid <= 1'b0;
      dec_lte_data <= '0;
      dec_nr_valid <= 1'b0;
      dec_nr_data <= '0;
    end else begin
      dec_lte_valid <= enable_q[LTE] & lte_decimated_valid;
      dec_lte_data <= (enable_q[LTE] & lte_decimated_valid) ? lte_decimated_data : 16'd0;
      dec_nr_valid <= enable_q[NR] & nr_decimated_valid;
      dec_nr_data <= (enable_q[NR] & nr_decimated_valid) ? nr_decimated_data : 16'd0;
    end
  end

  // INPUT READY
  for (genvar g = 0; g < 2; g++) begin : g_ready
    for (genvar c = 0; c < 4; c++) begin : g_carrier
      assign hit[g][c] = group_valid[g] & (dfe_tag_q[1:0] == 2'(c));
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      seen[0] <= '0;
      seen[1] <= '0;
      sts_input_ready <= '0;
    end else begin
      for (int g = 0; g < 2; g++) begin
        seen[g] <= enable_q[g] ? (seen[g] | hit[g]) : 4'd0;
        sts_input_ready[g] <= enable_q[g] & (&(seen[g] | hit[g]));
      end
    end
  end

  // STATUS
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      sts_first_word <= '0;
      sts_overflow <= '0;
      sts_underflow <= '0;
      sts_nr_drift <= '0;
    end else begin
      sts_first_word <= enable_q & first_word;
      sts_overflow <= enable_q & overflow;
      sts_underflow <= enable_q & underflow;
      sts_nr_drift <= enable_q[NR] ? drift : 4'd0;
    end
  end

endmodule
