// Symbol counter with the long-CP index and the symbol-start announcement.
module rxa_tracker_symbol_counter (
  input  logic        clk,
  input  logic        clear,
  input  logic        advance,
  input  logic [8:0]  lag,
  input  logic [8:0]  lag_long,
  input  logic [4:0]  period,
  input  logic [4:0]  long_index,

  output logic [10:0] position,
  output logic        last,
  output logic [10:0] length_minus_one,
  output logic [4:0]  symbol,
  output logic        decide,
  output logic        period_end,
  output logic        announce,
  output logic        announce_long
);

  // The sync correlator ranks its last metric of a period at step 73 of the period's final
  // sample, and the next period's first metric 9 steps later at the earliest. The decision is
  // taken at step 76, in between, and the announcement follows it.
  localparam logic [6:0] ANNOUNCE_DELAY = 7'd75;

  logic [10:0] count;
  logic [4:0]  index;
  logic [10:0] length_now;
  logic        at_end;
  logic        period_last;
  logic [6:0]  countdown;

  // LENGTH OF THE CURRENT SYMBOL
  assign length_now = 11'd1023 + 11'((index == long_index) ? lag_long : lag);
  assign at_end = count >= length_now;
  assign period_last = (6'(index) + 6'd1) >= 6'(period);

  // COUNT
  always_ff @(posedge clk) begin
    if (clear) begin
      count <= '0;
      index <= '0;
      position <= '0;
      last <= 1'b0;
      length_minus_one <= '0;
      symbol <= '0;
    end else if (advance) begin
      position <= count;
      last <= at_end;
      length_minus_one <= length_now;
      symbol <= index;
      count <= at_end ? 11'd0 : count + 11'd1;
      if (at_end) begin
        index <= period_last ? 5'd0 : index + 5'd1;
      end
    end
  end

  // ANNOUNCEMENT
  always_ff @(posedge clk) begin
    if (clear) begin
      countdown <= '0;
      period_end <= 1'b0;
    end else if (advance && at_end) begin
      countdown <= ANNOUNCE_DELAY;
      period_end <= period_last;
    end else if (countdown != 7'd0) begin
      countdown <= countdown - 7'd1;
    end
  end

  assign decide = countdown == 7'd1;

  always_ff @(posedge clk) begin
    if (clear) begin
      announce <= 1'b0;
    end else begin
      announce <= decide;
    end
  end

  assign announce_long = index == long_index;

endmodule
