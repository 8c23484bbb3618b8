// Configuration and status registers on cfg_clk.
module rxa_register_file (
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,

  // ACCESS
  input  logic        write_enable,
  input  logic [9:0]  write_address,
  input  logic [31:0] write_data,
  input  logic [3:0]  write_strobe,
  output logic        write_error,
  input  logic [9:0]  read_address,
  output logic [31:0] read_data,
  output logic        read_error,

  // CONFIGURATION
  output logic [1:0]  group_enable,
  output logic [1:0]  defer_enable,
  output logic [1:0]  lte_ref_carrier,
  output logic [15:0] lte_freq_shift,
  output logic [1:0]  nr_ref_carrier,
  output logic [15:0] nr_freq_shift,
  output logic [15:0] lte_read_delay,
  output logic [15:0] nr_read_delay,
  output logic [15:0] lte_proportional_gain,
  output logic [15:0] nr_proportional_gain,
  output logic [15:0] nr_integral_gain,
  output logic [15:0] lte_frequency_gain,
  output logic [15:0] nr_frequency_gain,
  output logic [23:0] nr_inverse_carrier,
  output logic [12:0] lte_symbol_len,
  output logic [9:0]  lte_cp_normal,
  output logic [9:0]  lte_cp_long,
  output logic [4:0]  lte_long_cp_period,
  output logic [4:0]  lte_sync_offset,
  output logic [12:0] nr_symbol_len,
  output logic [9:0]  nr_cp_normal,
  output logic [9:0]  nr_cp_long,
  output logic [4:0]  nr_long_cp_period,
  output logic [4:0]  nr_sync_offset,
  output logic [23:0] nr_rate_override,
  output logic        nr_rate_override_enable,
  output logic [1:0]  loop_enable,

  // COMMANDS
  output logic        apply,
  output logic [1:0]  restart,
  output logic [15:0] status_clear,

  // STATUS, core_clk levels
  input  logic [15:0] status_sticky,
  input  logic [1:0]  status_write_started,
  input  logic [1:0]  status_reading,
  input  logic [15:0] lte_slips,
  input  logic [15:0] nr_slips,
  input  logic [15:0] lte_frequency,
  input  logic [15:0] nr_frequency,
  input  logic [23:0] nr_rate,
  input  logic [15:0] lte_timing,
  input  logic [15:0] nr_timing,
  input  logic [3:0]  nr_drift
);

  // WORD ADDRESSES
  localparam logic [9:0] REVISION = 10'h000;
  localparam logic [9:0] CONTROL = 10'h001;
  localparam logic [9:0] APPLY = 10'h002;
  localparam logic [9:0] RESTART = 10'h003;
  localparam logic [9:0] LTE_REF = 10'h004;
  localparam logic [9:0] NR_REF = 10'h005;
  localparam logic [9:0] LTE_READ_DELAY = 10'h006;
  localparam logic [9:0] NR_READ_DELAY = 10'h007;
  localparam logic [9:0] LTE_TIMING_GAIN = 10'h008;
  localparam logic [9:0] NR_TIMING_GAIN = 10'h009;
  localparam logic [9:0] FREQ_GAIN = 10'h00A;
  localparam logic [9:0] NR_INV_CARRIER = 10'h00B;
  localparam logic [9:0] LTE_NUMEROLOGY = 10'h00C;
  localparam logic [9:0] LTE_CP = 10'h00D;
  localparam logic [9:0] NR_NUMEROLOGY = 10'h00E;
  localparam logic [9:0] NR_CP = 10'h00F;
  localparam logic [9:0] NR_RATE_OVERRIDE = 10'h010;
  localparam logic [9:0] LOOP_CONTROL = 10'h011;
  localparam logic [9:0] STATUS = 10'h020;
  localparam logic [9:0] STATUS_CLEAR = 10'h021;
  localparam logic [9:0] LTE_SLIPS = 10'h022;
  localparam logic [9:0] NR_SLIPS = 10'h023;
  localparam logic [9:0] LTE_FREQ = 10'h024;
  localparam logic [9:0] NR_FREQ = 10'h025;
  localparam logic [9:0] NR_RATE = 10'h026;
  localparam logic [9:0] LTE_TIMING = 10'h027;
  localparam logic [9:0] NR_TIMING = 10'h028;
  localparam logic [9:0] NR_DRIFT = 10'h029;

  logic [15:0] lte_integral_gain;   // read back only, the LTE loop has no integral path
  logic [31:0] strobe_mask;
  logic [31:0] written;

  logic [31:0] control_word;
  logic [31:0] lte_ref_word;
  logic [31:0] nr_ref_word;
  logic [31:0] lte_read_delay_word;
  logic [31:0] nr_read_delay_word;
  logic [31:0] lte_timing_gain_word;
  logic [31:0] nr_timing_gain_word;
  logic [31:0] freq_gain_word;
  logic [31:0] nr_inv_carrier_word;
  logic [31:0] lte_numerology_word;
  logic [31:0] lte_cp_word;
  logic [31:0] nr_numerology_word;
  logic [31:0] nr_cp_word;
  logic [31:0] nr_rate_override_word;
  logic [31:0] loop_control_word;
  logic [31:0] status_word;

  // REGISTER WORDS
  assign control_word = {28'b0, defer_enable, group_enable};
  assign lte_ref_word = {lte_freq_shift, 14'b0, lte_ref_carrier};
  assign nr_ref_word = {nr_freq_shift, 14'b0, nr_ref_carrier};
  assign lte_read_delay_word = {16'b0, lte_read_delay};
  assign nr_read_delay_word = {16'b0, nr_read_delay};
  assign lte_timing_gain_word = {lte_integral_gain, lte_proportional_gain};
  assign nr_timing_gain_word = {nr_integral_gain, nr_proportional_gain};
  assign freq_gain_word = {nr_frequency_gain, lte_frequency_gain};
  assign nr_inv_carrier_word = {8'b0, nr_inverse_carrier};
  assign lte_numerology_word = {6'b0, lte_cp_normal, 3'b0, lte_symbol_len};
  assign lte_cp_word = {3'b0, lte_sync_offset, 3'b0, lte_long_cp_period, 6'b0, lte_cp_long};
  assign nr_numerology_word = {6'b0, nr_cp_normal, 3'b0, nr_symbol_len};
  assign nr_cp_word = {3'b0, nr_sync_offset, 3'b0, nr_long_cp_period, 6'b0, nr_cp_long};
  assign nr_rate_override_word = {nr_rate_override_enable, 7'b0, nr_rate_override};
  assign loop_control_word = {30'b0, loop_enable};
  assign status_word = {12'b0, status_reading, status_write_started, status_sticky};

  // BYTE STROBES
  assign strobe_mask = {{8{write_strobe[3]}}, {8{write_strobe[2]}}, {8{write_strobe[1]}}, {8{write_strobe[0]}}};
  assign written = write_data & strobe_mask;

  // CONFIGURATION REGISTERS
  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      group_enable <= '0;
      defer_enable <= '0;
      lte_ref_carrier <= '0;
      lte_freq_shift <= '0;
      nr_ref_carrier <= '0;
      nr_freq_shift <= '0;
      lte_read_delay <= 16'd4608;
      nr_read_delay <= 16'd1152;
      lte_proportional_gain <= '0;
      lte_integral_gain <= '0;
      nr_proportional_gain <= '0;
      nr_integral_gain <= '0;
      lte_frequency_gain <= '0;
      nr_frequency_gain <= '0;
      nr_inverse_carrier <= '0;
      lte_symbol_len <= 13'd2048;
      lte_cp_normal <= 10'd144;
      lte_cp_long <= 10'd160;
      lte_long_cp_period <= 5'd7;
      lte_sync_offset <= '0;
      nr_symbol_len <= 13'd4096;
      nr_cp_normal <= 10'd288;
      nr_cp_long <= 10'd352;
      nr_long_cp_period <= 5'd14;
      nr_sync_offset <= '0;
      nr_rate_override <= '0;
      nr_rate_override_enable <= 1'b0;
      loop_enable <= '0;
    end else if (write_enable) begin
      case (write_address)
        CONTROL: begin
          group_enable <= (group_enable & ~strobe_mask[1:0]) | written[1:0];
          defer_enable <= (defer_enable & ~strobe_mask[3:2]) | written[3:2];
        end
        LTE_REF: begin
          lte_ref_carrier <= (lte_ref_carrier & ~strobe_mask[1:0]) | written[1:0];
          lte_freq_shift <= (lte_freq_shift & ~strobe_mask[31:16]) | written[31:16];
        end
        NR_REF: begin
          nr_ref_carrier <= (nr_ref_carrier & ~strobe_mask[1:0]) | written[1:0];
          nr_freq_shift <= (nr_freq_shift & ~strobe_mask[31:16]) | written[31:16];
        end
        LTE_READ_DELAY: begin
          lte_read_delay <= (lte_read_delay & ~strobe_mask[15:0]) | written[15:0];
        end
        NR_READ_DELAY: begin
          nr_read_delay <= (nr_read_delay & ~strobe_mask[15:0]) | written[15:0];
        end
        LTE_TIMING_GAIN: begin
          lte_proportional_gain <= (lte_proportional_gain & ~strobe_mask[15:0]) | written[15:0];
          lte_integral_gain <= (lte_integral_gain & ~strobe_mask[31:16]) | written[31:16];
        end
        NR_TIMING_GAIN: begin
          nr_proportional_gain <= (nr_proportional_gain & ~strobe_mask[15:0]) | written[15:0];
          nr_integral_gain <= (nr_integral_gain & ~strobe_mask[31:16]) | written[31:16];
        end
        FREQ_GAIN: begin
          lte_frequency_gain <= (lte_frequency_gain & ~strobe_mask[15:0]) | written[15:0];
          nr_frequency_gain <= (nr_frequency_gain & ~strobe_mask[31:16]) | written[31:16];
        end
        NR_INV_CARRIER: begin
          nr_inverse_carrier <= (nr_inverse_carrier & ~strobe_mask[23:0]) | written[23:0];
        end
        LTE_NUMEROLOGY: begin
          lte_symbol_len <= (lte_symbol_len & ~strobe_mask[12:0]) | written[12:0];
          lte_cp_normal <= (lte_cp_normal & ~strobe_mask[25:16]) | written[25:16];
        end
        LTE_CP: begin
          lte_cp_long <= (lte_cp_long & ~strobe_mask[9:0]) | written[9:0];
          lte_long_cp_period <= (lte_long_cp_period & ~strobe_mask[20:16]) | written[20:16];
          lte_sync_offset <= (lte_sync_offset & ~strobe_mask[28:24]) | written[28:24];
        end
        NR_NUMEROLOGY: begin
          nr_symbol_len <= (nr_symbol_len & ~strobe_mask[12:0]) | written[12:0];
          nr_cp_normal <= (nr_cp_normal & ~strobe_mask[25:16]) | written[25:16];
        end
        NR_CP: begin
          nr_cp_long <= (nr_cp_long & ~strobe_mask[9:0]) | written[9:0];
          nr_long_cp_period <= (nr_long_cp_period & ~strobe_mask[20:16]) | written[20:16];
          nr_sync_offset <= (nr_sync_offset & ~strobe_mask[28:24]) | written[28:24];
        end
        NR_RATE_OVERRIDE: begin
          nr_rate_override <= (nr_rate_override & ~strobe_mask[23:0]) | written[23:0];
          nr_rate_override_enable <= (nr_rate_override_enable & ~strobe_mask[31]) | written[31];
        end
        LOOP_CONTROL: begin
          loop_enable <= (loop_enable & ~strobe_mask[1:0]) | written[1:0];
        end
        default: ;
      endcase
    end
  end

  // COMMANDS
  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      apply <= 1'b0;
      restart <= '0;
      status_clear <= '0;
    end else begin
      apply <= write_enable & (write_address == APPLY) & written[0];
      restart <= {2{write_enable & (write_address == RESTART)}} & written[1:0];
      status_clear <= {16{write_enable & (write_address == STATUS_CLEAR)}} & written[15:0];
    end
  end

  // WRITE DECODE
  always_comb begin
    case (write_address)
      REVISION, CONTROL, APPLY, RESTART, LTE_REF, NR_REF, LTE_READ_DELAY, NR_READ_DELAY,
      LTE_TIMING_GAIN, NR_TIMING_GAIN, FREQ_GAIN, NR_INV_CARRIER, LTE_NUMEROLOGY, LTE_CP,
      NR_NUMEROLOGY, NR_CP, NR_RATE_OVERRIDE, LOOP_CONTROL, STATUS, STATUS_CLEAR, LTE_SLIPS,
      NR_SLIPS, LTE_FREQ, NR_FREQ, NR_RATE, LTE_TIMING, NR_TIMING, NR_DRIFT: write_error = 1'b0;
      default: write_error = 1'b1;
    endcase
  end

  // READ MUX
  always_comb begin
    read_error = 1'b0;
    case (read_address)
      REVISION: read_data = rxa_pkg::REVISION_BASE;
      CONTROL: read_data = control_word;
      APPLY: read_data = '0;
      RESTART: read_data = '0;
      LTE_REF: read_data = lte_ref_word;
      NR_REF: read_data = nr_ref_word;
      LTE_READ_DELAY: read_data = lte_read_delay_word;
      NR_READ_DELAY: read_data = nr_read_delay_word;
      LTE_TIMING_GAIN: read_data = lte_timing_gain_word;
      NR_TIMING_GAIN: read_data = nr_timing_gain_word;
      FREQ_GAIN: read_data = freq_gain_word;
      NR_INV_CARRIER: read_data = nr_inv_carrier_word;
      LTE_NUMEROLOGY: read_data = lte_numerology_word;
      LTE_CP: read_data = lte_cp_word;
      NR_NUMEROLOGY: read_data = nr_numerology_word;
      NR_CP: read_data = nr_cp_word;
      NR_RATE_OVERRIDE: read_data = nr_rate_override_word;
      LOOP_CONTROL: read_data = loop_control_word;
      STATUS: read_data = status_word;
      STATUS_CLEAR: read_data = '0;
      LTE_SLIPS: read_data = {16'b0, lte_slips};
      NR_SLIPS: read_data = {16'b0, nr_slips};
      LTE_FREQ: read_data = {16'b0, lte_frequency};
      NR_FREQ: read_data = {16'b0, nr_frequency};
      NR_RATE: read_data = {8'b0, nr_rate};
      LTE_TIMING: read_data = {16'b0, lte_timing};
      NR_TIMING: read_data = {16'b0, nr_timing};
      NR_DRIFT: read_data = {28'b0, nr_drift};
      default: begin
        read_data = '0;
        read_error = 1'b1;
      end
    endcase
  end

endmodule
