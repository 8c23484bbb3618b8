// Timing and frequency tracker for the LTE and NR cell groups.
module rxa_tracker (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out,

  input  logic [15:0] dec0_lte_data,
  input  logic [15:0] dec1_lte_data,
  input  logic [15:0] dec2_lte_data,
  input  logic [15:0] dec3_lte_data,
  input  logic        dec0_lte_valid,
  input  logic        dec1_lte_valid,
  input  logic        dec2_lte_valid,
  input  logic        dec3_lte_valid,
  input  logic [15:0] dec0_nr_data,
  input  logic [15:0] dec1_nr_data,
  input  logic [15:0] dec2_nr_data,
  input  logic [15:0] dec3_nr_data,
  input  logic        dec0_nr_valid,
  input  logic        dec1_nr_valid,
  input  logic        dec2_nr_valid,
  input  logic        dec3_nr_valid,

  input  logic [1:0]  ctl_group_enable,
  input  logic [9:0]  ctl_lte_cp_normal,
  input  logic [9:0]  ctl_lte_cp_long,
  input  logic [9:0]  ctl_nr_cp_normal,
  input  logic [9:0]  ctl_nr_cp_long,
  input  logic [4:0]  ctl_lte_long_cp_period,
  input  logic [4:0]  ctl_nr_long_cp_period,
  input  logic [4:0]  ctl_lte_sync_offset,
  input  logic [4:0]  ctl_nr_sync_offset,

  output logic [15:0] err_lte_timing,
  output logic [15:0] err_nr_timing,
  output logic [15:0] err_lte_freq,
  output logic [15:0] err_nr_freq,
  output logic        err_lte_valid,
  output logic        err_nr_valid,
  output logic        err_lte_symbol_start,
  output logic        err_nr_symbol_start,
  output logic        err_lte_symbol_long,
  output logic        err_nr_symbol_long,
  output logic [15:0] sts_lte_peak,
  output logic [15:0] sts_nr_peak
);

  logic        lte_chip_enable;
  logic        lte_write_enable;
  logic [7:0]  lte_address;
  logic [63:0] lte_write_data;
  logic [63:0] lte_read_data;
  logic        nr_chip_enable;
  logic        nr_write_enable;
  logic [7:0]  nr_address;
  logic [63:0] nr_write_data;
  logic [63:0] nr_read_data;

  // Scan chains are stitched by the flow.
  assign scan_out = '0;

  // LTE GROUP
  rxa_tracker_group #(
    .CP_SHIFT (1)
  ) u_lte (
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .scan_en           (scan_en),
    .dec_data          ({dec3_lte_data, dec2_lte_data, dec1_lte_data, dec0_lte_data}),
    .dec_valid         ({dec3_lte_valid, dec2_lte_valid, dec1_lte_valid, dec0_lte_valid}),
    .group_enable      (ctl_group_enable[0]),
    .cp_normal         (ctl_lte_cp_normal),
    .cp_long           (ctl_lte_cp_long),
    .long_cp_period    (ctl_lte_long_cp_period),
    .sync_offset       (ctl_lte_sync_offset),
    .err_timing        (err_lte_timing),
    .err_freq          (err_lte_freq),
    .err_valid         (err_lte_valid),
    .err_symbol_start  (err_lte_symbol_start),
    .err_symbol_long   (err_lte_symbol_long),
    .sts_peak          (sts_lte_peak),
    .sram_chip_enable  (lte_chip_enable),
    .sram_write_enable (lte_write_enable),
    .sram_address      (lte_address),
    .sram_write_data   (lte_write_data),
    .sram_read_data    (lte_read_data)
  );

  rxa_sram_256x64 u_hist_lte (
    .clk          (core_clk),
    .chip_enable  (lte_chip_enable),
    .write_enable (lte_write_enable),
    .address      (lte_address),
    .write_data   (lte_write_data),
    .read_data    (lte_read_data)
  );

  // NR GROUP
  rxa_tracker_group #(
    .CP_SHIFT (2)
  ) u_nr (
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .scan_en           (scan_en),
    .dec_data          ({dec3_nr_data, dec2_nr_data, dec1_nr_data, dec0_nr_data}),
    .dec_valid         ({dec3_nr_valid, dec2_nr_valid, dec1_nr_valid, dec0_nr_valid}),
    .group_enable      (ctl_group_enable[1]),
    .cp_normal         (ctl_nr_cp_normal),
    .cp_long           (ctl_nr_cp_long),
    .long_cp_period    (ctl_nr_long_cp_period),
    .sync_offset       (ctl_nr_sync_offset),
    .err_timing        (err_nr_timing),
    .err_freq          (err_nr_freq),
    .err_valid         (err_nr_valid),
    .err_symbol_start  (err_nr_symbol_start),
    .err_symbol_long   (err_nr_symbol_long),
    .sts_peak          (sts_nr_peak),
    .sram_chip_enable  (nr_chip_enable),
    .sram_write_enable (nr_write_enable),
    .sram_address      (nr_address),
    .sram_write_data   (nr_write_data),
    .sram_read_data    (nr_read_data)
  );

  rxa_sram_256x64 u_hist_nr (
    .clk          (core_clk),
    .chip_enable  (nr_chip_enable),
    .write_enable (nr_write_enable),
    .address      (nr_address),
    .write_data   (nr_write_data),
    .read_data    (nr_read_data)
  );

endmodule
