// Top level of the receive aligner: four lanes, the tracker, loop filters and register file.
module rxa (
  // CLOCKS AND RESETS
  input  logic         core_clk,
  input  logic         cfg_clk,
  input  logic         ul_clk,
  input  logic         core_rst_n,
  input  logic         cfg_rst_n,
  input  logic         ul_rst_n,

  // TEST
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [5:0]   scan_in,
  output logic [5:0]   scan_out,

  // DFE INGRESS
  input  logic [31:0]  dfe0_data,
  input  logic [2:0]   dfe0_tag,
  input  logic         dfe0_valid,
  input  logic [31:0]  dfe1_data,
  input  logic [2:0]   dfe1_tag,
  input  logic         dfe1_valid,
  input  logic [31:0]  dfe2_data,
  input  logic [2:0]   dfe2_tag,
  input  logic         dfe2_valid,
  input  logic [31:0]  dfe3_data,
  input  logic [2:0]   dfe3_tag,
  input  logic         dfe3_valid,

  // DEMODULATOR EGRESS
  output logic [31:0]  dmd0_lte_data,
  output logic [1:0]   dmd0_lte_carrier,
  output logic         dmd0_lte_valid,
  output logic         dmd0_lte_slip,
  output logic [31:0]  dmd0_nr_data,
  output logic [1:0]   dmd0_nr_carrier,
  output logic         dmd0_nr_valid,
  output logic         dmd0_nr_slip,
  output logic [31:0]  dmd1_lte_data,
  output logic [1:0]   dmd1_lte_carrier,
  output logic         dmd1_lte_valid,
  output logic         dmd1_lte_slip,
  output logic [31:0]  dmd1_nr_data,
  output logic [1:0]   dmd1_nr_carrier,
  output logic         dmd1_nr_valid,
  output logic         dmd1_nr_slip,
  output logic [31:0]  dmd2_lte_data,
  output logic [1:0]   dmd2_lte_carrier,
  output logic         dmd2_lte_valid,
  output logic         dmd2_lte_slip,
  output logic [31:0]  dmd2_nr_data,
  output logic [1:0]   dmd2_nr_carrier,
  output logic         dmd2_nr_valid,
  output logic         dmd2_nr_slip,
  output logic [31:0]  dmd3_lte_data,
  output logic [1:0]   dmd3_lte_carrier,
  output logic         dmd3_lte_valid,
  output logic         dmd3_lte_slip,
  output logic [31:0]  dmd3_nr_data,
  output logic [1:0]   dmd3_nr_carrier,
  output logic         dmd3_nr_valid,
  output logic         dmd3_nr_slip,

  // AXI4-LITE
  input  logic [11:0]  axi_awaddr,
  input  logic [2:0]   axi_awprot,
  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [31:0]  axi_wdata,
  input  logic [3:0]   axi_wstrb,
  input  logic         axi_wvalid,
  output logic         axi_wready,
  output logic [1:0]   axi_bresp,
  output logic         axi_bvalid,
  input  logic         axi_bready,
  input  logic [11:0]  axi_araddr,
  input  logic [2:0]   axi_arprot,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  output logic [31:0]  axi_rdata,
  output logic [1:0]   axi_rresp,
  output logic         axi_rvalid,
  input  logic         axi_rready,

  // UPLINK PASS-THROUGH
  input  logic [255:0] ul_in_data,
  input  logic         ul_in_valid,
  output logic [255:0] ul_out_data,
  output logic         ul_out_valid
);

  localparam int SHADOW_WIDTH = 289;

  // RESETS
  logic          core_sync_rst_n;
  logic          cfg_sync_rst_n;
  logic          ul_sync_rst_n;
  logic [3:0]    lane_rst_n;
  logic          tracker_rst_n;
  logic          top_rst_n;

  // REGISTER FILE
  logic          write_enable;
  logic [9:0]    write_address;
  logic [31:0]   write_data;
  logic [3:0]    write_strobe;
  logic          write_error;
  logic [9:0]    read_address;
  logic [31:0]   read_data;
  logic          read_error;
  logic          apply;
  logic [1:0]    restart;
  logic [15:0]   status_clear;
  logic [1:0]    register_group_enable;
  logic [1:0]    register_defer_enable;
  logic [1:0]    register_lte_ref_carrier;
  logic [15:0]   register_lte_freq_shift;
  logic [1:0]    register_nr_ref_carrier;
  logic [15:0]   register_nr_freq_shift;
  logic [15:0]   register_lte_read_delay;
  logic [15:0]   register_nr_read_delay;
  logic [15:0]   register_lte_proportional_gain;
  logic [15:0]   register_nr_proportional_gain;
  logic [15:0]   register_nr_integral_gain;
  logic [15:0]   register_lte_frequency_gain;
  logic [15:0]   register_nr_frequency_gain;
  logic [23:0]   register_nr_inverse_carrier;
  logic [12:0]   register_lte_symbol_len;
  logic [9:0]    register_lte_cp_normal;
  logic [9:0]    register_lte_cp_long;
  logic [4:0]    register_lte_long_cp_period;
  logic [4:0]    register_lte_sync_offset;
  logic [12:0]   register_nr_symbol_len;
  logic [9:0]    register_nr_cp_normal;
  logic [9:0]    register_nr_cp_long;
  logic [4:0]    register_nr_long_cp_period;
  logic [4:0]    register_nr_sync_offset;
  logic [23:0]   register_nr_rate_override;
  logic          register_nr_rate_override_enable;
  logic [1:0]    register_loop_enable;

  // SHADOW CONFIGURATION
  logic [SHADOW_WIDTH-1:0] register_config;
  logic [SHADOW_WIDTH-1:0] shadow_config;
  logic [1:0]    group_enable;
  logic [1:0]    defer_enable;
  logic [1:0]    lte_ref_carrier;
  logic [15:0]   lte_freq_shift;
  logic [1:0]    nr_ref_carrier;
  logic [15:0]   nr_freq_shift;
  logic [15:0]   lte_read_delay;
  logic [15:0]   nr_read_delay;
  logic [15:0]   lte_proportional_gain;
  logic [15:0]   nr_proportional_gain;
  logic [15:0]   nr_integral_gain;
  logic [15:0]   lte_frequency_gain;
  logic [15:0]   nr_frequency_gain;
  logic [23:0]   nr_inverse_carrier;
  logic [12:0]   lte_symbol_len;
  logic [9:0]    lte_cp_normal;
  logic [9:0]    lte_cp_long;
  logic [4:0]    lte_long_cp_period;
  logic [4:0]    lte_sync_offset;
  logic [12:0]   nr_symbol_len;
  logic [9:0]    nr_cp_normal;
  logic [9:0]    nr_cp_long;
  logic [4:0]    nr_long_cp_period;
  logic [4:0]    nr_sync_offset;
  logic [23:0]   nr_rate_override;
  logic          nr_rate_override_enable;
  logic [1:0]    loop_enable;
  logic          apply_pulse;
  logic [1:0]    restart_pulse;
  logic [15:0]   clear_pulse;

  // LOOP
  logic [1:0]    write_start;
  logic [1:0]    read_start;
  logic [1:0]    reading;
  logic [1:0]    slip;
  logic [1:0]    slip_retard;
  logic [23:0]   nr_rate;
  logic [15:0]   nr_step;
  logic          nr_step_valid;
  logic [1:0]    symbol_start;
  logic [1:0]    symbol_long;
  logic [15:0]   lte_frequency;
  logic [15:0]   nr_frequency;
  logic [15:0]   lte_timing;
  logic [15:0]   nr_timing;
  logic          nr_timing_valid;
  logic          nr_frequency_valid;

  // TRACKER
  logic [15:0]   err_lte_timing;
  logic [15:0]   err_lte_freq;
  logic          err_lte_valid;
  logic          err_lte_symbol_start;
  logic          err_lte_symbol_long;
  logic [15:0]   err_nr_timing;
  logic [15:0]   err_nr_freq;
  logic          err_nr_valid;
  logic          err_nr_symbol_start;
  logic          err_nr_symbol_long;
  logic [15:0]   dec0_lte_data;
  logic          dec0_lte_valid;
  logic [15:0]   dec0_nr_data;
  logic          dec0_nr_valid;
  logic [15:0]   dec1_lte_data;
  logic          dec1_lte_valid;
  logic [15:0]   dec1_nr_data;
  logic          dec1_nr_valid;
  logic [15:0]   dec2_lte_data;
  logic          dec2_lte_valid;
  logic [15:0]   dec2_nr_data;
  logic          dec2_nr_valid;
  logic [15:0]   dec3_lte_data;
  logic          dec3_lte_valid;
  logic [15:0]   dec3_nr_data;
  logic          dec3_nr_valid;

  // LANE STATUS, index 2k+g for lane k and group g
  logic [7:0]    lane_input_ready;
  logic [7:0]    lane_first_word;
  logic [7:0]    lane_overflow;
  logic [7:0]    lane_underflow;
  logic [3:0]    lane0_nr_drift;
  logic [15:0]   status_sticky;
  logic [1:0]    status_write_started;
  logic [1:0]    lanes_ready;
  logic [15:0]   lte_slips;
  logic [15:0]   nr_slips;
  logic [3:0]    nr_drift;

  // UPLINK
  logic [255:0]  ul_middle_data;
  logic          ul_middle_valid;

  // BROADCAST
  logic [1:0]    lane0_loop_write_start;
  logic [1:0]    lane0_loop_read_start;
  logic [1:0]    lane0_loop_slip;
  logic [1:0]    lane0_loop_slip_retard;
  logic [23:0]   lane0_loop_nr_rate;
  logic [15:0]   lane0_loop_nr_step;
  logic          lane0_loop_nr_step_valid;
  logic [1:0]    lane0_loop_symbol_start;
  logic [1:0]    lane0_loop_symbol_long;
  logic [1:0]    lane1_loop_write_start;
  logic [1:0]    lane1_loop_read_start;
  logic [1:0]    lane1_loop_slip;
  logic [1:0]    lane1_loop_slip_retard;
  logic [23:0]   lane1_loop_nr_rate;
  logic [15:0]   lane1_loop_nr_step;
  logic          lane1_loop_nr_step_valid;
  logic [1:0]    lane1_loop_symbol_start;
  logic [1:0]    lane1_loop_symbol_long;
  logic [1:0]    lane2_loop_write_start;
  logic [1:0]    lane2_loop_read_start;
  logic [1:0]    lane2_loop_slip;
  logic [1:0]    lane2_loop_slip_retard;
  logic [23:0]   lane2_loop_nr_rate;
  logic [15:0]   lane2_loop_nr_step;
  logic          lane2_loop_nr_step_valid;
  logic [1:0]    lane2_loop_symbol_start;
  logic [1:0]    lane2_loop_symbol_long;
  logic [1:0]    lane3_loop_write_start;
  logic [1:0]    lane3_loop_read_start;
  logic [1:0]    lane3_loop_slip;
  logic [1:0]    lane3_loop_slip_retard;
  logic [23:0]   lane3_loop_nr_rate;
  logic [15:0]   lane3_loop_nr_step;
  logic          lane3_loop_nr_step_valid;
  logic [1:0]    lane3_loop_symbol_start;
  logic [1:0]    lane3_loop_symbol_long;

  // RESET SYNCHRONIZERS
  rxa_reset_sync u_core_reset_sync (
    .clk          (core_clk),
    .reset_n      (core_rst_n),
    .test_mode    (test_mode),
    .sync_reset_n (core_sync_rst_n)
  );

  rxa_reset_sync u_cfg_reset_sync (
    .clk          (cfg_clk),
    .reset_n      (cfg_rst_n),
    .test_mode    (test_mode),
    .sync_reset_n (cfg_sync_rst_n)
  );

  rxa_reset_sync u_ul_reset_sync (
    .clk          (ul_clk),
    .reset_n      (ul_rst_n),
    .test_mode    (test_mode),
    .sync_reset_n (ul_sync_rst_n)
  );

  // CORE RESET DISTRIBUTION
  // Every partition and the top's own core logic get the same two stages, so all leave reset together.
  rxa_reset_stages u_lane0_reset (
    .clk         (core_clk),
    .reset_n_in  (core_sync_rst_n),
    .reset_n_out (lane_rst_n[0])
  );

  rxa_reset_stages u_lane1_reset (
    .clk         (core_clk),
    .reset_n_in  (core_sync_rst_n),
    .reset_n_out (lane_rst_n[1])
  );

  rxa_reset_stages u_lane2_reset (
    .clk         (core_clk),
    .reset_n_in  (core_sync_rst_n),
    .reset_n_out (lane_rst_n[2])
  );

  rxa_reset_stages u_lane3_reset (
    .clk         (core_clk),
    .reset_n_in  (core_sync_rst_n),
    .reset_n_out (lane_rst_n[3])
  );

  rxa_reset_stages u_tracker_reset (
    .clk         (core_clk),
    .reset_n_in  (core_sync_rst_n),
    .reset_n_out (tracker_rst_n)
  );

  rxa_reset_stages u_top_reset (
    .clk         (core_clk),
    .reset_n_in  (core_sync_rst_n),
    .reset_n_out (top_rst_n)
  );

  // AXI4-LITE SLAVE
  rxa_axi_slave u_axi_slave (
    .cfg_clk       (cfg_clk),
    .cfg_rst_n     (cfg_sync_rst_n),
    .axi_awaddr    (axi_awaddr),
    .axi_awvalid   (axi_awvalid),
    .axi_awready   (axi_awready),
    .axi_wdata     (axi_wdata),
    .axi_wstrb     (axi_wstrb),
    .axi_wvalid    (axi_wvalid),
    .axi_wready    (axi_wready),
    .axi_bresp     (axi_bresp),
    .axi_bvalid    (axi_bvalid),
    .axi_bready    (axi_bready),
    .axi_araddr    (axi_araddr),
    .axi_arvalid   (axi_arvalid),
    .axi_arready   (axi_arready),
    .axi_rdata     (axi_rdata),
    .axi_rresp     (axi_rresp),
    .axi_rvalid    (axi_rvalid),
    .axi_rready    (axi_rready),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data),
    .write_strobe  (write_strobe),
    .write_error   (write_error),
    .read_address  (read_address),
    .read_data     (read_data),
    .read_error    (read_error)
  );

  // REGISTER FILE
  rxa_register_file u_register_file (
    .cfg_clk                 (cfg_clk),
    .cfg_rst_n               (cfg_sync_rst_n),
    .write_enable            (write_enable),
    .write_address           (write_address),
    .write_data              (write_data),
    .write_strobe            (write_strobe),
    .write_error             (write_error),
    .read_address            (read_address),
    .read_data               (read_data),
    .read_error              (read_error),
    .group_enable            (register_group_enable),
    .defer_enable            (register_defer_enable),
    .lte_ref_carrier         (register_lte_ref_carrier),
    .lte_freq_shift          (register_lte_freq_shift),
    .nr_ref_carrier          (register_nr_ref_carrier),
    .nr_freq_shift           (register_nr_freq_shift),
    .lte_read_delay          (register_lte_read_delay),
    .nr_read_delay           (register_nr_read_delay),
    .lte_proportional_gain   (register_lte_proportional_gain),
    .nr_proportional_gain    (register_nr_proportional_gain),
    .nr_integral_gain        (register_nr_integral_gain),
    .lte_frequency_gain      (register_lte_frequency_gain),
    .nr_frequency_gain       (register_nr_frequency_gain),
    .nr_inverse_carrier      (register_nr_inverse_carrier),
    .lte_symbol_len          (register_lte_symbol_len),
    .lte_cp_normal           (register_lte_cp_normal),
    .lte_cp_long             (register_lte_cp_long),
    .lte_long_cp_period      (register_lte_long_cp_period),
    .lte_sync_offset         (register_lte_sync_offset),
    .nr_symbol_len           (register_nr_symbol_len),
    .nr_cp_normal            (register_nr_cp_normal),
    .nr_cp_long              (register_nr_cp_long),
    .nr_long_cp_period       (register_nr_long_cp_period),
    .nr_sync_offset          (register_nr_sync_offset),
    .nr_rate_override        (register_nr_rate_override),
    .nr_rate_override_enable (register_nr_rate_override_enable),
    .loop_enable             (register_loop_enable),
    .apply                   (apply),
    .restart                 (restart),
    .status_clear            (status_clear),
    .status_sticky           (status_sticky),
    .status_write_started    (status_write_started),
    .status_reading          (reading),
    .lte_slips               (lte_slips),
    .nr_slips                (nr_slips),
    .lte_frequency           (lte_frequency),
    .nr_frequency            (nr_frequency),
    .nr_rate                 (nr_rate),
    .lte_timing              (lte_timing),
    .nr_timing               (nr_timing),
    .nr_drift                (nr_drift)
  );

  // CFG TO CORE
  rxa_cfg_pulse #(
    .WIDTH (19)
  ) u_commands (
    .core_clk   (core_clk),
    .core_rst_n (top_rst_n),
    .command    ({status_clear, restart, apply}),
    .pulse      ({clear_pulse, restart_pulse, apply_pulse})
  );

  assign register_config = {
    register_group_enable, register_defer_enable, register_lte_ref_carrier,
    register_lte_freq_shift, register_nr_ref_carrier, register_nr_freq_shift,
    register_lte_read_delay, register_nr_read_delay, register_lte_proportional_gain,
    register_nr_proportional_gain, register_nr_integral_gain, register_lte_frequency_gain,
    register_nr_frequency_gain, register_nr_inverse_carrier, register_lte_symbol_len,
    register_lte_cp_normal, register_lte_cp_long, register_lte_long_cp_period,
    register_lte_sync_offset, register_nr_symbol_len, register_nr_cp_normal, register_nr_cp_long,
    register_nr_long_cp_period, register_nr_sync_offset, register_nr_rate_override,
    register_nr_rate_override_enable, register_loop_enable
  };

  rxa_shadow_config #(
    .WIDTH (SHADOW_WIDTH)
  ) u_shadow_config (
    .core_clk   (core_clk),
    .core_rst_n (top_rst_n),
    .scan_en    (scan_en),
    .load       (apply_pulse),
    .config_in  (register_config),
    .config_out (shadow_config)
  );

  assign {
    group_enable, defer_enable, lte_ref_carrier, lte_freq_shift, nr_ref_carrier, nr_freq_shift,
    lte_read_delay, nr_read_delay, lte_proportional_gain, nr_proportional_gain, nr_integral_gain,
    lte_frequency_gain, nr_frequency_gain, nr_inverse_carrier, lte_symbol_len, lte_cp_normal,
    lte_cp_long, lte_long_cp_period, lte_sync_offset, nr_symbol_len, nr_cp_normal, nr_cp_long,
    nr_long_cp_period, nr_sync_offset, nr_rate_override, nr_rate_override_enable, loop_enable
  } = shadow_config;

  // STATUS
  rxa_status u_status (
    .core_clk       (core_clk),
    .core_rst_n     (top_rst_n),
    .input_ready    (lane_input_ready),
    .first_word     (lane_first_word),
    .overflow       (lane_overflow),
    .underflow      (lane_underflow),
    .lane0_nr_drift (lane0_nr_drift),
    .lte_slip       (slip[0]),
    .nr_slip        (slip[1]),
    .clear          (clear_pulse),
    .sticky         (status_sticky),
    .write_started  (status_write_started),
    .lte_slips      (lte_slips),
    .nr_slips       (nr_slips),
    .nr_drift       (nr_drift),
    .lanes_ready    (lanes_ready)
  );

  // START SEQUENCES
  rxa_start_sequence u_lte_start (
    .core_clk     (core_clk),
    .core_rst_n   (top_rst_n),
    .group_enable (group_enable[0]),
    .restart      (restart_pulse[0]),
    .lanes_ready  (lanes_ready[0]),
    .read_delay   (lte_read_delay),
    .write_start  (write_start[0]),
    .read_start   (read_start[0]),
    .reading      (reading[0])
  );

  rxa_start_sequence u_nr_start (
    .core_clk     (core_clk),
    .core_rst_n   (top_rst_n),
    .group_enable (group_enable[1]),
    .restart      (restart_pulse[1]),
    .lanes_ready  (lanes_ready[1]),
    .read_delay   (nr_read_delay),
    .write_start  (write_start[1]),
    .read_start   (read_start[1]),
    .reading      (reading[1])
  );

  // LOOP FILTERS
  rxa_loop_filter #(
    .NR (1'b0)
  ) u_lte_loop (
    .core_clk             (core_clk),
    .core_rst_n           (top_rst_n),
    .scan_en              (scan_en),
    .loop_enable          (loop_enable[0]),
    .proportional_gain    (lte_proportional_gain),
    .frequency_gain       (lte_frequency_gain),
    .err_timing           (err_lte_timing),
    .err_freq             (err_lte_freq),
    .err_valid            (err_lte_valid),
    .err_symbol_start     (err_lte_symbol_start),
    .err_symbol_long      (err_lte_symbol_long),
    .slip                 (slip[0]),
    .slip_retard          (slip_retard[0]),
    .step                 (),
    .step_valid           (),
    .symbol_start         (symbol_start[0]),
    .symbol_long          (symbol_long[0]),
    .timing               (lte_timing),
    .timing_valid         (),
    .frequency            (lte_frequency),
    .frequency_valid      ()
  );

  rxa_loop_filter #(
    .NR (1'b1)
  ) u_nr_loop (
    .core_clk             (core_clk),
    .core_rst_n           (top_rst_n),
    .scan_en              (scan_en),
    .loop_enable          (loop_enable[1]),
    .proportional_gain    (nr_proportional_gain),
    .frequency_gain       (nr_frequency_gain),
    .err_timing           (err_nr_timing),
    .err_freq             (err_nr_freq),
    .err_valid            (err_nr_valid),
    .err_symbol_start     (err_nr_symbol_start),
    .err_symbol_long      (err_nr_symbol_long),
    .slip                 (slip[1]),
    .slip_retard          (slip_retard[1]),
    .step                 (nr_step),
    .step_valid           (nr_step_valid),
    .symbol_start         (symbol_start[1]),
    .symbol_long          (symbol_long[1]),
    .timing               (nr_timing),
    .timing_valid         (nr_timing_valid),
    .frequency            (nr_frequency),
    .frequency_valid      (nr_frequency_valid)
  );

  rxa_nr_rate u_nr_rate (
    .core_clk             (core_clk),
    .core_rst_n           (top_rst_n),
    .scan_en              (scan_en),
    .apply                (apply_pulse),
    .loop_enable          (loop_enable[1]),
    .integral_gain        (nr_integral_gain),
    .inverse_carrier      (nr_inverse_carrier),
    .rate_override        (nr_rate_override),
    .rate_override_enable (nr_rate_override_enable),
    .timing               (nr_timing),
    .timing_valid         (nr_timing_valid),
    .frequency            (nr_frequency),
    .frequency_valid      (nr_frequency_valid),
    .rate                 (nr_rate)
  );

  // LOOP BROADCAST
  // One register per lane between the loop output registers and the lane's own input register.
  rxa_loop_broadcast u_broadcast0 (
    .core_clk          (core_clk),
    .core_rst_n        (top_rst_n),
    .write_start_in    (write_start),
    .read_start_in     (read_start),
    .slip_in           (slip),
    .slip_retard_in    (slip_retard),
    .nr_rate_in        (nr_rate),
    .nr_step_in        (nr_step),
    .nr_step_valid_in  (nr_step_valid),
    .symbol_start_in   (symbol_start),
    .symbol_long_in    (symbol_long),
    .write_start_out   (lane0_loop_write_start),
    .read_start_out    (lane0_loop_read_start),
    .slip_out          (lane0_loop_slip),
    .slip_retard_out   (lane0_loop_slip_retard),
    .nr_rate_out       (lane0_loop_nr_rate),
    .nr_step_out       (lane0_loop_nr_step),
    .nr_step_valid_out (lane0_loop_nr_step_valid),
    .symbol_start_out  (lane0_loop_symbol_start),
    .symbol_long_out   (lane0_loop_symbol_long)
  );

  rxa_loop_broadcast u_broadcast1 (
    .core_clk          (core_clk),
    .core_rst_n        (top_rst_n),
    .write_start_in    (write_start),
    .read_start_in     (read_start),
    .slip_in           (slip),
    .slip_retard_in    (slip_retard),
    .nr_rate_in        (nr_rate),
    .nr_step_in        (nr_step),
    .nr_step_valid_in  (nr_step_valid),
    .symbol_start_in   (symbol_start),
    .symbol_long_in    (symbol_long),
    .write_start_out   (lane1_loop_write_start),
    .read_start_out    (lane1_loop_read_start),
    .slip_out          (lane1_loop_slip),
    .slip_retard_out   (lane1_loop_slip_retard),
    .nr_rate_out       (lane1_loop_nr_rate),
    .nr_step_out       (lane1_loop_nr_step),
    .nr_step_valid_out (lane1_loop_nr_step_valid),
    .symbol_start_out  (lane1_loop_symbol_start),
    .symbol_long_out   (lane1_loop_symbol_long)
  );

  rxa_loop_broadcast u_broadcast2 (
    .core_clk          (core_clk),
    .core_rst_n        (top_rst_n),
    .write_start_in    (write_start),
    .read_start_in     (read_start),
    .slip_in           (slip),
    .slip_retard_in    (slip_retard),
    .nr_rate_in        (nr_rate),
    .nr_step_in        (nr_step),
    .nr_step_valid_in  (nr_step_valid),
    .symbol_start_in   (symbol_start),
    .symbol_long_in    (symbol_long),
    .write_start_out   (lane2_loop_write_start),
    .read_start_out    (lane2_loop_read_start),
    .slip_out          (lane2_loop_slip),
    .slip_retard_out   (lane2_loop_slip_retard),
    .nr_rate_out       (lane2_loop_nr_rate),
    .nr_step_out       (lane2_loop_nr_step),
    .nr_step_valid_out (lane2_loop_nr_step_valid),
    .symbol_start_out  (lane2_loop_symbol_start),
    .symbol_long_out   (lane2_loop_symbol_long)
  );

  rxa_loop_broadcast u_broadcast3 (
    .core_clk          (core_clk),
    .core_rst_n        (top_rst_n),
    .write_start_in    (write_start),
    .read_start_in     (read_start),
    .slip_in           (slip),
    .slip_retard_in    (slip_retard),
    .nr_rate_in        (nr_rate),
    .nr_step_in        (nr_step),
    .nr_step_valid_in  (nr_step_valid),
    .symbol_start_in   (symbol_start),
    .symbol_long_in    (symbol_long),
    .write_start_out   (lane3_loop_write_start),
    .read_start_out    (lane3_loop_read_start),
    .slip_out          (lane3_loop_slip),
    .slip_retard_out   (lane3_loop_slip_retard),
    .nr_rate_out       (lane3_loop_nr_rate),
    .nr_step_out       (lane3_loop_nr_step),
    .nr_step_valid_out (lane3_loop_nr_step_valid),
    .symbol_start_out  (lane3_loop_symbol_start),
    .symbol_long_out   (lane3_loop_symbol_long)
  );

  // LANES
  rxa_lane u_lane0 (
    .core_clk               (core_clk),
    .core_rst_n             (lane_rst_n[0]),
    .test_mode              (test_mode),
    .scan_en                (scan_en),
    .scan_in                (4'b0),
    .scan_out               (),
    .dfe_data               (dfe0_data),
    .dfe_tag                (dfe0_tag),
    .dfe_valid              (dfe0_valid),
    .dmd_lte_data           (dmd0_lte_data),
    .dmd_lte_carrier        (dmd0_lte_carrier),
    .dmd_lte_valid          (dmd0_lte_valid),
    .dmd_lte_slip           (dmd0_lte_slip),
    .dmd_nr_data            (dmd0_nr_data),
    .dmd_nr_carrier         (dmd0_nr_carrier),
    .dmd_nr_valid           (dmd0_nr_valid),
    .dmd_nr_slip            (dmd0_nr_slip),
    .dec_lte_data           (dec0_lte_data),
    .dec_lte_valid          (dec0_lte_valid),
    .dec_nr_data            (dec0_nr_data),
    .dec_nr_valid           (dec0_nr_valid),
    .loop_write_start       (lane0_loop_write_start),
    .loop_read_start        (lane0_loop_read_start),
    .loop_slip              (lane0_loop_slip),
    .loop_slip_retard       (lane0_loop_slip_retard),
    .loop_nr_rate           (lane0_loop_nr_rate),
    .loop_nr_step           (lane0_loop_nr_step),
    .loop_nr_step_valid     (lane0_loop_nr_step_valid),
    .loop_symbol_start      (lane0_loop_symbol_start),
    .loop_symbol_long       (lane0_loop_symbol_long),
    .ctl_group_enable       (group_enable),
    .ctl_lte_ref_carrier    (lte_ref_carrier),
    .ctl_nr_ref_carrier     (nr_ref_carrier),
    .ctl_lte_freq_shift     (lte_freq_shift),
    .ctl_nr_freq_shift      (nr_freq_shift),
    .ctl_defer_enable       (defer_enable),
    .ctl_lte_symbol_len     (lte_symbol_len),
    .ctl_nr_symbol_len      (nr_symbol_len),
    .ctl_lte_cp_normal      (lte_cp_normal),
    .ctl_lte_cp_long        (lte_cp_long),
    .ctl_nr_cp_normal       (nr_cp_normal),
    .ctl_nr_cp_long         (nr_cp_long),
    .ctl_lte_long_cp_period (lte_long_cp_period),
    .ctl_nr_long_cp_period  (nr_long_cp_period),
    .sts_input_ready        (lane_input_ready[1:0]),
    .sts_first_word         (lane_first_word[1:0]),
    .sts_overflow           (lane_overflow[1:0]),
    .sts_underflow          (lane_underflow[1:0]),
    .sts_nr_drift           (lane0_nr_drift)
  );

  rxa_lane u_lane1 (
    .core_clk               (core_clk),
    .core_rst_n             (lane_rst_n[1]),
    .test_mode              (test_mode),
    .scan_en                (scan_en),
    .scan_in                (4'b0),
    .scan_out               (),
    .dfe_data               (dfe1_data),
    .dfe_tag                (dfe1_tag),
    .dfe_valid              (dfe1_valid),
    .dmd_lte_data           (dmd1_lte_data),
    .dmd_lte_carrier        (dmd1_lte_carrier),
    .dmd_lte_valid          (dmd1_lte_valid),
    .dmd_lte_slip           (dmd1_lte_slip),
    .dmd_nr_data            (dmd1_nr_data),
    .dmd_nr_carrier         (dmd1_nr_carrier),
    .dmd_nr_valid           (dmd1_nr_valid),
    .dmd_nr_slip            (dmd1_nr_slip),
    .dec_lte_data           (dec1_lte_data),
    .dec_lte_valid          (dec1_lte_valid),
    .dec_nr_data            (dec1_nr_data),
    .dec_nr_valid           (dec1_nr_valid),
    .loop_write_start       (lane1_loop_write_start),
    .loop_read_start        (lane1_loop_read_start),
    .loop_slip              (lane1_loop_slip),
    .loop_slip_retard       (lane1_loop_slip_retard),
    .loop_nr_rate           (lane1_loop_nr_rate),
    .loop_nr_step           (lane1_loop_nr_step),
    .loop_nr_step_valid     (lane1_loop_nr_step_valid),
    .loop_symbol_start      (lane1_loop_symbol_start),
    .loop_symbol_long       (lane1_loop_symbol_long),
    .ctl_group_enable       (group_enable),
    .ctl_lte_ref_carrier    (lte_ref_carrier),
    .ctl_nr_ref_carrier     (nr_ref_carrier),
    .ctl_lte_freq_shift     (lte_freq_shift),
    .ctl_nr_freq_shift      (nr_freq_shift),
    .ctl_defer_enable       (defer_enable),
    .ctl_lte_symbol_len     (lte_symbol_len),
    .ctl_nr_symbol_len      (nr_symbol_len),
    .ctl_lte_cp_normal      (lte_cp_normal),
    .ctl_lte_cp_long        (lte_cp_long),
    .ctl_nr_cp_normal       (nr_cp_normal),
    .ctl_nr_cp_long         (nr_cp_long),
    .ctl_lte_long_cp_period (lte_long_cp_period),
    .ctl_nr_long_cp_period  (nr_long_cp_period),
    .sts_input_ready        (lane_input_ready[3:2]),
    .sts_first_word         (lane_first_word[3:2]),
    .sts_overflow           (lane_overflow[3:2]),
    .sts_underflow          (lane_underflow[3:2]),
    .sts_nr_drift           ()
  );

  rxa_lane u_lane2 (
    .core_clk               (core_clk),
    .core_rst_n             (lane_rst_n[2]),
    .test_mode              (test_mode),
    .scan_en                (scan_en),
    .scan_in                (4'b0),
    .scan_out               (),
    .dfe_data               (dfe2_data),
    .dfe_tag                (dfe2_tag),
    .dfe_valid              (dfe2_valid),
    .dmd_lte_data           (dmd2_lte_data),
    .dmd_lte_carrier        (dmd2_lte_carrier),
    .dmd_lte_valid          (dmd2_lte_valid),
    .dmd_lte_slip           (dmd2_lte_slip),
    .dmd_nr_data            (dmd2_nr_data),
    .dmd_nr_carrier         (dmd2_nr_carrier),
    .dmd_nr_valid           (dmd2_nr_valid),
    .dmd_nr_slip            (dmd2_nr_slip),
    .dec_lte_data           (dec2_lte_data),
    .dec_lte_valid          (dec2_lte_valid),
    .dec_nr_data            (dec2_nr_data),
    .dec_nr_valid           (dec2_nr_valid),
    .loop_write_start       (lane2_loop_write_start),
    .loop_read_start        (lane2_loop_read_start),
    .loop_slip              (lane2_loop_slip),
    .loop_slip_retard       (lane2_loop_slip_retard),
    .loop_nr_rate           (lane2_loop_nr_rate),
    .loop_nr_step           (lane2_loop_nr_step),
    .loop_nr_step_valid     (lane2_loop_nr_step_valid),
    .loop_symbol_start      (lane2_loop_symbol_start),
    .loop_symbol_long       (lane2_loop_symbol_long),
    .ctl_group_enable       (group_enable),
    .ctl_lte_ref_carrier    (lte_ref_carrier),
    .ctl_nr_ref_carrier     (nr_ref_carrier),
    .ctl_lte_freq_shift     (lte_freq_shift),
    .ctl_nr_freq_shift      (nr_freq_shift),
    .ctl_defer_enable       (defer_enable),
    .ctl_lte_symbol_len     (lte_symbol_len),
    .ctl_nr_symbol_len      (nr_symbol_len),
    .ctl_lte_cp_normal      (lte_cp_normal),
    .ctl_lte_cp_long        (lte_cp_long),
    .ctl_nr_cp_normal       (nr_cp_normal),
    .ctl_nr_cp_long         (nr_cp_long),
    .ctl_lte_long_cp_period (lte_long_cp_period),
    .ctl_nr_long_cp_period  (nr_long_cp_period),
    .sts_input_ready        (lane_input_ready[5:4]),
    .sts_first_word         (lane_first_word[5:4]),
    .sts_overflow           (lane_overflow[5:4]),
    .sts_underflow          (lane_underflow[5:4]),
    .sts_nr_drift           ()
  );

  rxa_lane u_lane3 (
    .core_clk               (core_clk),
    .core_rst_n             (lane_rst_n[3]),
    .test_mode              (test_mode),
    .scan_en                (scan_en),
    .scan_in                (4'b0),
    .scan_out               (),
    .dfe_data               (dfe3_data),
    .dfe_tag                (dfe3_tag),
    .dfe_valid              (dfe3_valid),
    .dmd_lte_data           (dmd3_lte_data),
    .dmd_lte_carrier        (dmd3_lte_carrier),
    .dmd_lte_valid          (dmd3_lte_valid),
    .dmd_lte_slip           (dmd3_lte_slip),
    .dmd_nr_data            (dmd3_nr_data),
    .dmd_nr_carrier         (dmd3_nr_carrier),
    .dmd_nr_valid           (dmd3_nr_valid),
    .dmd_nr_slip            (dmd3_nr_slip),
    .dec_lte_data           (dec3_lte_data),
    .dec_lte_valid          (dec3_lte_valid),
    .dec_nr_data            (dec3_nr_data),
    .dec_nr_valid           (dec3_nr_valid),
    .loop_write_start       (lane3_loop_write_start),
    .loop_read_start        (lane3_loop_read_start),
    .loop_slip              (lane3_loop_slip),
    .loop_slip_retard       (lane3_loop_slip_retard),
    .loop_nr_rate           (lane3_loop_nr_rate),
    .loop_nr_step           (lane3_loop_nr_step),
    .loop_nr_step_valid     (lane3_loop_nr_step_valid),
    .loop_symbol_start      (lane3_loop_symbol_start),
    .loop_symbol_long       (lane3_loop_symbol_long),
    .ctl_group_enable       (group_enable),
    .ctl_lte_ref_carrier    (lte_ref_carrier),
    .ctl_nr_ref_carrier     (nr_ref_carrier),
    .ctl_lte_freq_shift     (lte_freq_shift),
    .ctl_nr_freq_shift      (nr_freq_shift),
    .ctl_defer_enable       (defer_enable),
    .ctl_lte_symbol_len     (lte_symbol_len),
    .ctl_nr_symbol_len      (nr_symbol_len),
    .ctl_lte_cp_normal      (lte_cp_normal),
    .ctl_lte_cp_long        (lte_cp_long),
    .ctl_nr_cp_normal       (nr_cp_normal),
    .ctl_nr_cp_long         (nr_cp_long),
    .ctl_lte_long_cp_period (lte_long_cp_period),
    .ctl_nr_long_cp_period  (nr_long_cp_period),
    .sts_input_ready        (lane_input_ready[7:6]),
    .sts_first_word         (lane_first_word[7:6]),
    .sts_overflow           (lane_overflow[7:6]),
    .sts_underflow          (lane_underflow[7:6]),
    .sts_nr_drift           ()
  );

  // TRACKER
  rxa_tracker u_tracker (
    .core_clk               (core_clk),
    .core_rst_n             (tracker_rst_n),
    .test_mode              (test_mode),
    .scan_en                (scan_en),
    .scan_in                (4'b0),
    .scan_out               (),
    .dec0_lte_data          (dec0_lte_data),
    .dec0_lte_valid         (dec0_lte_valid),
    .dec1_lte_data          (dec1_lte_data),
    .dec1_lte_valid         (dec1_lte_valid),
    .dec2_lte_data          (dec2_lte_data),
    .dec2_lte_valid         (dec2_lte_valid),
    .dec3_lte_data          (dec3_lte_data),
    .dec3_lte_valid         (dec3_lte_valid),
    .dec0_nr_data           (dec0_nr_data),
    .dec0_nr_valid          (dec0_nr_valid),
    .dec1_nr_data           (dec1_nr_data),
    .dec1_nr_valid          (dec1_nr_valid),
    .dec2_nr_data           (dec2_nr_data),
    .dec2_nr_valid          (dec2_nr_valid),
    .dec3_nr_data           (dec3_nr_data),
    .dec3_nr_valid          (dec3_nr_valid),
    .ctl_group_enable       (group_enable),
    .ctl_lte_cp_normal      (lte_cp_normal),
    .ctl_lte_cp_long        (lte_cp_long),
    .ctl_nr_cp_normal       (nr_cp_normal),
    .ctl_nr_cp_long         (nr_cp_long),
    .ctl_lte_long_cp_period (lte_long_cp_period),
    .ctl_nr_long_cp_period  (nr_long_cp_period),
    .ctl_lte_sync_offset    (lte_sync_offset),
    .ctl_nr_sync_offset     (nr_sync_offset),
    .err_lte_timing         (err_lte_timing),
    .err_lte_freq           (err_lte_freq),
    .err_lte_valid          (err_lte_valid),
    .err_lte_symbol_start   (err_lte_symbol_start),
    .err_lte_symbol_long    (err_lte_symbol_long),
    .err_nr_timing          (err_nr_timing),
    .err_nr_freq            (err_nr_freq),
    .err_nr_valid           (err_nr_valid),
    .err_nr_symbol_start    (err_nr_symbol_start),
    .err_nr_symbol_long     (err_nr_symbol_long),
    .sts_lte_peak           (),
    .sts_nr_peak            ()
  );

  // UPLINK PASS-THROUGH
  rxa_uplink_stage u_uplink_west (
    .ul_clk    (ul_clk),
    .ul_rst_n  (ul_sync_rst_n),
    .data_in   (ul_in_data),
    .valid_in  (ul_in_valid),
    .data_out  (ul_middle_data),
    .valid_out (ul_middle_valid)
  );

  rxa_uplink_stage u_uplink_east (
    .ul_clk    (ul_clk),
    .ul_rst_n  (ul_sync_rst_n),
    .data_in   (ul_middle_data),
    .valid_in  (ul_middle_valid),
    .data_out  (ul_out_data),
    .valid_out (ul_out_valid)
  );

  // SCAN
  // The flow stitches the chains after placement.
  assign scan_out = '0;

endmodule
