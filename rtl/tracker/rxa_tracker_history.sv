// History memory of the combined samples and the delayed reads of the CP correlator.
module rxa_tracker_history
  import rxa_pkg::USEFUL_LENGTH;
(
  input  logic        core_clk,
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        clear,
  input  logic        live,
  input  logic [7:1]  step,
  input  logic [11:0] combined,       // r(n), from step 6
  input  logic [8:0]  lag,            // L
  input  logic [6:0]  lag_words,      // L / 5
  input  logic [2:0]  lag_slots,      // L mod 5

  output logic [11:0] delayed_symbol, // r(n-N), from step 4
  output logic [11:0] delayed_lag,    // r(n-L), from step 7
  output logic [11:0] delayed_both,   // r(n-L-N), from step 6

  output logic        sram_chip_enable,
  output logic        sram_write_enable,
  output logic [7:0]  sram_address,
  output logic [63:0] sram_write_data,
  input  logic [63:0] sram_read_data
);

  // The memory is circular over 1,280 samples, 256 words of five. Sample positions are kept as
  // word and slot, so n - N is n + 256, that is 51 words and one slot ahead.
  localparam logic [7:0]  SYMBOL_WORDS = 8'd51;

  logic [7:0]       word;
  logic [2:0]       slot;
  logic [10:0]      count;              // samples written, saturating
  logic [4:0][11:0] assembly;

  logic             carry_symbol;
  logic [2:0]       slot_symbol;
  logic [7:0]       word_symbol;
  logic             borrow_lag;
  logic [2:0]       slot_lag;
  logic [7:0]       word_lag;
  logic             carry_both;
  logic [2:0]       slot_both;
  logic [7:0]       word_both;

  logic             present_symbol;
  logic             present_lag;
  logic             present_both;
  logic             bypass_now;

  logic [2:0]       held_slot_symbol;
  logic [2:0]       held_slot_lag;
  logic [2:0]       held_slot_both;
  logic             held_present_symbol;
  logic             held_present_lag;
  logic             held_present_both;
  logic             bypass;

  logic             read_symbol;
  logic             read_lag;
  logic             read_both;
  logic             write;

  function automatic logic [11:0] pick(input logic [63:0] data, input logic [2:0] index);
    case (index)
      3'd0: return data[11:0];
      3'd1: return data[23:12];
      3'd2: return data[35:24];
      3'd3: return data[47:36];
      3'd4: return data[59:48];
      default: return 12'd0;
    endcase
  endfunction

  // DELAYED POSITIONS
  assign carry_symbol = slot == 3'd4;
  assign slot_symbol = carry_symbol ? 3'd0 : slot + 3'd1;
  assign word_symbol = word + SYMBOL_WORDS + 8'(carry_symbol);

  assign borrow_lag = slot < lag_slots;
  assign slot_lag = borrow_lag ? (slot + 3'd5 - lag_slots) : (slot - lag_slots);
  assign word_lag = word - 8'(lag_words) - 8'(borrow_lag);

  assign carry_both = slot_lag == 3'd4;
  assign slot_both = carry_both ? 3'd0 : slot_lag + 3'd1;
  assign word_both = word_lag + SYMBOL_WORDS + 8'(carry_both);

  // Samples before the first written one read as zero.
  assign present_symbol = count >= 11'(USEFUL_LENGTH);
  assign present_lag = count >= 11'(lag);
  assign present_both = count >= (11'(USEFUL_LENGTH) + 11'(lag));

  // A lag shorter than the current slot points into the word still being assembled.
  assign bypass_now = lag <= 9'(slot);

  // MEMORY PORT
  // Reads are issued at steps 1 to 3 and return at steps 3 to 5. A completed word is written at
  // step 7, so the lag read of a later sample finds it in the memory.
  assign read_symbol = step[1] && present_symbol;
  assign read_lag = step[2] && present_lag && !bypass_now;
  assign read_both = step[3] && present_both;
  assign write = step[7] && (slot == 3'd4);

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      sram_chip_enable <= 1'b0;
      sram_write_enable <= 1'b0;
      sram_address <= '0;
    end else begin
      sram_chip_enable <= live && (read_symbol || read_lag || read_both || write);
      sram_write_enable <= live && write;
      if (step[1]) begin
        sram_address <= word_symbol;
      end else if (step[2]) begin
        sram_address <= word_lag;
      end else if (step[3]) begin
        sram_address <= word_both;
      end else begin
        sram_address <= word;
      end
    end
  end

  assign sram_write_data = {4'd0, assembly};

  // READ SELECTION
  always_ff @(posedge clk) begin
    if (clear) begin
      held_slot_symbol <= '0;
      held_present_symbol <= 1'b0;
      held_slot_lag <= '0;
      held_present_lag <= 1'b0;
      bypass <= 1'b0;
      held_slot_both <= '0;
      held_present_both <= 1'b0;
    end else begin
      if (step[1]) begin
        held_slot_symbol <= slot_symbol;
        held_present_symbol <= present_symbol;
      end
      if (step[2]) begin
        held_slot_lag <= slot_lag;
        held_present_lag <= present_lag;
        bypass <= bypass_now;
      end
      if (step[3]) begin
        held_slot_both <= slot_both;
        held_present_both <= present_both;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      delayed_symbol <= '0;
      delayed_lag <= '0;
      delayed_both <= '0;
    end else begin
      if (step[3]) begin
        delayed_symbol <= held_present_symbol ? pick(sram_read_data, held_slot_symbol) : 12'd0;
      end
      if (step[4] && !bypass) begin
        delayed_lag <= held_present_lag ? pick(sram_read_data, held_slot_lag) : 12'd0;
      end
      if (step[6] && bypass) begin
        delayed_lag <= (held_slot_lag == slot) ? combined : assembly[held_slot_lag];
      end
      if (step[5]) begin
        delayed_both <= held_present_both ? pick(sram_read_data, held_slot_both) : 12'd0;
      end
    end
  end

  // WORD ASSEMBLY AND WRITE POINTER
  always_ff @(posedge clk) begin
    if (clear) begin
      assembly <= '0;
    end else if (step[6]) begin
      assembly[slot] <= combined;
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      word <= '0;
      slot <= '0;
      count <= '0;
    end else if (step[7]) begin
      slot <= (slot == 3'd4) ? 3'd0 : slot + 3'd1;
      word <= (slot == 3'd4) ? word + 8'd1 : word;
      count <= (count == 11'h7FF) ? count : count + 11'd1;
    end
  end

endmodule
