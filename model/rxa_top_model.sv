package rxa_top_model_pkg;

  // REGISTER MAP
  localparam logic [11:0] REVISION_ADDRESS = 12'h000;
  localparam logic [11:0] CONTROL_ADDRESS = 12'h004;
  localparam logic [11:0] APPLY_ADDRESS = 12'h008;
  localparam logic [11:0] RESTART_ADDRESS = 12'h00C;
  localparam logic [11:0] LTE_REF_ADDRESS = 12'h010;
  localparam logic [11:0] NR_REF_ADDRESS = 12'h014;
  localparam logic [11:0] LTE_READ_DELAY_ADDRESS = 12'h018;
  localparam logic [11:0] NR_READ_DELAY_ADDRESS = 12'h01C;
  localparam logic [11:0] LTE_TIMING_GAIN_ADDRESS = 12'h020;
  localparam logic [11:0] NR_TIMING_GAIN_ADDRESS = 12'h024;
  localparam logic [11:0] FREQ_GAIN_ADDRESS = 12'h028;
  localparam logic [11:0] NR_INV_CARRIER_ADDRESS = 12'h02C;
  localparam logic [11:0] LTE_NUMEROLOGY_ADDRESS = 12'h030;
  localparam logic [11:0] LTE_CP_ADDRESS = 12'h034;
  localparam logic [11:0] NR_NUMEROLOGY_ADDRESS = 12'h038;
  localparam logic [11:0] NR_CP_ADDRESS = 12'h03C;
  localparam logic [11:0] NR_RATE_OVERRIDE_ADDRESS = 12'h040;
  localparam logic [11:0] LOOP_CONTROL_ADDRESS = 12'h044;
  localparam logic [11:0] STATUS_ADDRESS = 12'h080;
  localparam logic [11:0] STATUS_CLEAR_ADDRESS = 12'h084;
  localparam logic [11:0] LTE_SLIPS_ADDRESS = 12'h088;
  localparam logic [11:0] NR_SLIPS_ADDRESS = 12'h08C;
  localparam logic [11:0] LTE_FREQ_ADDRESS = 12'h090;
  localparam logic [11:0] NR_FREQ_ADDRESS = 12'h094;
  localparam logic [11:0] NR_RATE_ADDRESS = 12'h098;
  localparam logic [11:0] LTE_TIMING_ADDRESS = 12'h09C;
  localparam logic [11:0] NR_TIMING_ADDRESS = 12'h0A0;
  localparam logic [11:0] NR_DRIFT_ADDRESS = 12'h0A4;

  localparam logic [1:0] RESPONSE_OKAY = 2'b00;
  localparam logic [1:0] RESPONSE_SLVERR = 2'b10;

  localparam int RATE_LIMIT = 1 << 20;

  typedef enum int {UNMAPPED, READ_WRITE, READ_ONLY, WRITE_ONLY} access_kind;

  // REGISTER PROPERTIES
  function automatic access_kind access_of(logic [11:0] address);
    case (address)
      REVISION_ADDRESS, STATUS_ADDRESS, LTE_SLIPS_ADDRESS, NR_SLIPS_ADDRESS, LTE_FREQ_ADDRESS,
      NR_FREQ_ADDRESS, NR_RATE_ADDRESS, LTE_TIMING_ADDRESS, NR_TIMING_ADDRESS, NR_DRIFT_ADDRESS:
        return READ_ONLY;
      APPLY_ADDRESS, RESTART_ADDRESS, STATUS_CLEAR_ADDRESS:
        return WRITE_ONLY;
      CONTROL_ADDRESS, LTE_REF_ADDRESS, NR_REF_ADDRESS, LTE_READ_DELAY_ADDRESS, NR_READ_DELAY_ADDRESS,
      LTE_TIMING_GAIN_ADDRESS, NR_TIMING_GAIN_ADDRESS, FREQ_GAIN_ADDRESS, NR_INV_CARRIER_ADDRESS,
      LTE_NUMEROLOGY_ADDRESS, LTE_CP_ADDRESS, NR_NUMEROLOGY_ADDRESS, NR_CP_ADDRESS,
      NR_RATE_OVERRIDE_ADDRESS, LOOP_CONTROL_ADDRESS:
        return READ_WRITE;
      default:
        return UNMAPPED;
    endcase
  endfunction

  function automatic logic [31:0] field_mask(logic [11:0] address);
    case (address)
      CONTROL_ADDRESS: return 32'h0000_000F;
      LTE_REF_ADDRESS, NR_REF_ADDRESS: return 32'hFFFF_0003;
      LTE_READ_DELAY_ADDRESS, NR_READ_DELAY_ADDRESS: return 32'h0000_FFFF;
      LTE_TIMING_GAIN_ADDRESS, NR_TIMING_GAIN_ADDRESS, FREQ_GAIN_ADDRESS: return 32'hFFFF_FFFF;
      NR_INV_CARRIER_ADDRESS: return 32'h00FF_FFFF;
      LTE_NUMEROLOGY_ADDRESS, NR_NUMEROLOGY_ADDRESS: return 32'h03FF_1FFF;
      LTE_CP_ADDRESS, NR_CP_ADDRESS: return 32'h1F1F_03FF;
      NR_RATE_OVERRIDE_ADDRESS: return 32'h80FF_FFFF;
      LOOP_CONTROL_ADDRESS: return 32'h0000_0003;
      default: return 32'h0000_0000;
    endcase
  endfunction

  function automatic logic [31:0] reset_value(logic [11:0] address);
    case (address)
      LTE_READ_DELAY_ADDRESS: return 32'd4608;
      NR_READ_DELAY_ADDRESS: return 32'd1152;
      LTE_NUMEROLOGY_ADDRESS: return {6'd0, 10'd144, 3'd0, 13'd2048};
      LTE_CP_ADDRESS: return {3'd0, 5'd0, 3'd0, 5'd7, 6'd0, 10'd160};
      NR_NUMEROLOGY_ADDRESS: return {6'd0, 10'd288, 3'd0, 13'd4096};
      NR_CP_ADDRESS: return {3'd0, 5'd0, 3'd0, 5'd14, 6'd0, 10'd352};
      default: return 32'h0000_0000;
    endcase
  endfunction

  function automatic logic [31:0] strobe_mask(logic [3:0] strobe);
    return {{8{strobe[3]}}, {8{strobe[2]}}, {8{strobe[1]}}, {8{strobe[0]}}};
  endfunction

  function automatic int signed clamp_rate(int signed rate);
    if (rate > RATE_LIMIT) begin
      return RATE_LIMIT;
    end
    if (rate < -RATE_LIMIT) begin
      return -RATE_LIMIT;
    end
    return rate;
  endfunction

  function automatic longint signed saturate(longint signed value, int width);
    longint signed high;
    longint signed low;
    high = (64'sd1 <<< (width - 1)) - 1;
    low = -(64'sd1 <<< (width - 1));
    if (value > high) begin
      return high;
    end
    if (value < low) begin
      return low;
    end
    return value;
  endfunction

  function automatic int signed sign_extend_24(logic [23:0] value);
    return int'(signed'({{8{value[23]}}, value}));
  endfunction

  // SHADOW CONFIGURATION
  typedef struct {
    logic [1:0] group_enable;
    logic [1:0] defer_enable;
    logic [1:0] ref_carrier[2];
    logic [15:0] freq_shift[2];
    logic [15:0] read_delay[2];
    logic [15:0] timing_kp[2];
    logic [15:0] timing_ki[2];
    logic [15:0] freq_gain[2];
    logic [23:0] inverse_carrier;
    logic [31:0] numerology[2];
    logic [31:0] cyclic_prefix[2];
    logic override_enable;
    logic [23:0] override_rate;
    logic [1:0] loop_enable;
  } configuration;

  // Rate deviation that the lanes get while a group's loop is open.
  function automatic int signed open_loop_rate(configuration shadow);
    if (shadow.override_enable) begin
      return clamp_rate(sign_extend_24(shadow.override_rate));
    end
    return 0;
  endfunction

  class register_file;
    logic [31:0] value[logic [11:0]];

    function new();
      reset();
    endfunction

    function void reset();
      value.delete();
      for (int address = 0; address < 4096; address += 4) begin
        if (access_of(12'(address)) == READ_WRITE) begin
          value[12'(address)] = reset_value(12'(address));
        end
      end
    endfunction

    // Write-only and read-only registers keep nothing here: their effect is on the core side.
    function logic [1:0] write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe);
      logic [31:0] bytes;
      bytes = strobe_mask(strobe);
      case (access_of(address))
        UNMAPPED: return RESPONSE_SLVERR;
        READ_WRITE: value[address] = ((value[address] & ~bytes) | (data & bytes)) & field_mask(address);
        default: ;
      endcase
      return RESPONSE_OKAY;
    endfunction

    // Configuration registers only; status comes from the caller's core-side view.
    function logic [1:0] read(logic [11:0] address, output logic [31:0] data);
      data = 32'h0;
      case (access_of(address))
        UNMAPPED: return RESPONSE_SLVERR;
        READ_WRITE: data = value[address];
        default: ;
      endcase
      if (address == REVISION_ADDRESS) begin
        data = rxa_pkg::REVISION_BASE;
      end
      return RESPONSE_OKAY;
    endfunction

    function configuration snapshot();
      configuration shadow;
      shadow.group_enable = value[CONTROL_ADDRESS][1:0];
      shadow.defer_enable = value[CONTROL_ADDRESS][3:2];
      shadow.ref_carrier[0] = value[LTE_REF_ADDRESS][1:0];
      shadow.ref_carrier[1] = value[NR_REF_ADDRESS][1:0];
      shadow.freq_shift[0] = value[LTE_REF_ADDRESS][31:16];
      shadow.freq_shift[1] = value[NR_REF_ADDRESS][31:16];
      shadow.read_delay[0] = value[LTE_READ_DELAY_ADDRESS][15:0];
      shadow.read_delay[1] = value[NR_READ_DELAY_ADDRESS][15:0];
      shadow.timing_kp[0] = value[LTE_TIMING_GAIN_ADDRESS][15:0];
      shadow.timing_ki[0] = value[LTE_TIMING_GAIN_ADDRESS][31:16];
      shadow.timing_kp[1] = value[NR_TIMING_GAIN_ADDRESS][15:0];
      shadow.timing_ki[1] = value[NR_TIMING_GAIN_ADDRESS][31:16];
      shadow.freq_gain[0] = value[FREQ_GAIN_ADDRESS][15:0];
      shadow.freq_gain[1] = value[FREQ_GAIN_ADDRESS][31:16];
      shadow.inverse_carrier = value[NR_INV_CARRIER_ADDRESS][23:0];
      shadow.numerology[0] = value[LTE_NUMEROLOGY_ADDRESS];
      shadow.numerology[1] = value[NR_NUMEROLOGY_ADDRESS];
      shadow.cyclic_prefix[0] = value[LTE_CP_ADDRESS];
      shadow.cyclic_prefix[1] = value[NR_CP_ADDRESS];
      shadow.override_enable = value[NR_RATE_OVERRIDE_ADDRESS][31];
      shadow.override_rate = value[NR_RATE_OVERRIDE_ADDRESS][23:0];
      shadow.loop_enable = value[LOOP_CONTROL_ADDRESS][1:0];
      return shadow;
    endfunction
  endclass

  // LOOP FILTERS
  typedef struct {
    bit slip;
    bit retard;
    bit step_valid;
    int signed step;
  } loop_decision;

  class loop_filter;
    bit is_nr;
    int signed correction;     // A, 2^-16 sample
    int signed integral;       // I, 2^-24 rate
    int signed frequency;      // F
    int signed timing;         // last timing error
    int unsigned slips;

    function new(bit nr);
      is_nr = nr;
      clear();
    endfunction

    function void clear();
      correction = 0;
      integral = 0;
      frequency = 0;
      timing = 0;
      slips = 0;
    endfunction

    function loop_decision update(int signed timing_error, int signed freq_error, configuration shadow);
      loop_decision decision;
      int g;
      longint signed scaled;
      g = is_nr ? 1 : 0;
      decision = '{default: 0};
      timing = timing_error;
      if (!shadow.loop_enable[g]) begin
        correction = 0;
        integral = 0;
        frequency = 0;
        return decision;
      end
      scaled = longint'(timing_error) * (is_nr ? 4 : 2);
      correction = int'(longint'(correction) + longint'(shadow.timing_kp[g]) * scaled);
      if (correction >= 65536) begin
        decision.slip = 1;
        correction -= 65536;
      end else if (correction <= -65536) begin
        decision.slip = 1;
        decision.retard = 1;
        correction += 65536;
      end
      if (decision.slip) begin
        slips++;
      end
      if (is_nr) begin
        decision.step_valid = 1;
        decision.step = int'(saturate(correction, 16));
        correction -= decision.step;
        integral = int'(longint'(integral) + longint'(shadow.timing_ki[g]) * scaled);
      end
      frequency = frequency + int'((longint'(shadow.freq_gain[g]) * (longint'(freq_error) - frequency)) >>> 16);
      return decision;
    endfunction

    function int signed rate(configuration shadow);
      longint signed feed_forward;
      if (!shadow.loop_enable[1]) begin
        return open_loop_rate(shadow);
      end
      if (shadow.override_enable) begin
        return open_loop_rate(shadow);
      end
      feed_forward = (longint'(frequency) * longint'(sign_extend_24(shadow.inverse_carrier))) >>> 16;
      return clamp_rate(int'(saturate(saturate(integral, 24) + feed_forward, 24)));
    endfunction
  endclass

  // START SEQUENCE
  typedef enum int {IDLE, WAIT_INPUT, WAIT_READ, READING} start_state;

  class start_sequence;
    start_state state;
    int countdown;
    bit write_start;
    bit read_start;

    function new();
      state = IDLE;
    endfunction

    // One core cycle: enable_rise covers a rising shadow enable, RESTART and the end of core reset.
    function void step(bit enable, bit enable_rise, bit inputs_ready, logic [15:0] read_delay);
      write_start = 0;
      read_start = 0;
      if (!enable) begin
        state = IDLE;
        return;
      end
      if (enable_rise) begin
        state = WAIT_INPUT;
      end
      case (state)
        WAIT_INPUT: begin
          if (inputs_ready) begin
            write_start = 1;
            countdown = read_delay;
            state = WAIT_READ;
          end
        end
        WAIT_READ: begin
          if (countdown <= 1) begin
            read_start = 1;
            state = READING;
          end else begin
            countdown--;
          end
        end
        default: ;
      endcase
    endfunction
  endclass

  // STATUS
  typedef struct {
    logic [3:0] overflow[2];
    logic [3:0] underflow[2];
    logic [1:0] write_started;
    logic [1:0] reading;
    logic [15:0] slips[2];
    logic [15:0] freq[2];
    logic [23:0] rate;
    logic [15:0] timing[2];
    logic [3:0] drift;
  } status_view;

  function automatic logic [31:0] status_word(status_view view, logic [11:0] address);
    case (address)
      STATUS_ADDRESS:
        return {12'h0, view.reading, view.write_started, view.underflow[1], view.underflow[0],
                view.overflow[1], view.overflow[0]};
      LTE_SLIPS_ADDRESS: return {16'h0, view.slips[0]};
      NR_SLIPS_ADDRESS: return {16'h0, view.slips[1]};
      LTE_FREQ_ADDRESS: return {16'h0, view.freq[0]};
      NR_FREQ_ADDRESS: return {16'h0, view.freq[1]};
      NR_RATE_ADDRESS: return {8'h0, view.rate};
      LTE_TIMING_ADDRESS: return {16'h0, view.timing[0]};
      NR_TIMING_ADDRESS: return {16'h0, view.timing[1]};
      NR_DRIFT_ADDRESS: return {28'h0, view.drift};
      default: return 32'h0;
    endcase
  endfunction

  function automatic status_view status_after_reset();
    status_view view;
    view = '{default: 0};
    return view;
  endfunction

endpackage
