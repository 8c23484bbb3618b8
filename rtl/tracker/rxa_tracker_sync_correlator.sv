// Sync-signal matched filter on boxcar sums, and the long-CP index it sets.
module rxa_tracker_sync_correlator
  import rxa_tables_pkg::*;
(
  input  logic        core_clk,
  input  logic        clk,
  input  logic        scan_en,
  input  logic        clear,
  input  logic        live,
  input  logic        insert,         // step 6
  input  logic [11:0] combined,
  input  logic [4:0]  symbol,
  input  logic        decide,
  input  logic        period_end,
  input  logic [4:0]  period,
  input  logic [4:0]  offset,
  output logic [4:0]  long_index
);

  // Chip 127 does not exist, and the extra zero lets the older line's first turn read it.
  localparam logic [127:0] CHIPS = {1'b0, SYNC_CHIPS};

  function automatic logic [15:0] negative_chips();
    logic [15:0] total;
    total = '0;
    for (int j = 0; j < 127; j++) begin
      total = total + 16'(!SYNC_CHIPS[j]);
    end
    return total;
  endfunction

  // A chip of -1 adds the complement of its sample, so each sum starts at the count of such chips.
  localparam logic [15:0] NEGATIVE_CHIPS = negative_chips();

  logic [2:0]         phase;
  logic signed [8:0]  box_i;
  logic signed [8:0]  box_q;
  logic signed [8:0]  sum_i;
  logic signed [8:0]  sum_q;
  logic               complete;

  logic               next_odd;       // parity of the next boxcar index
  logic               rotating;
  logic [5:0]         turn;
  logic               finished;
  logic [4:0]         tag;
  logic               shift_even;
  logic               shift_odd;
  logic [17:0]        head_even;
  logic [17:0]        head_odd;
  logic [17:0]        tail_even;
  logic [17:0]        tail_odd;

  logic [5:0]         lookup_turn;
  logic               chip_newest;
  logic               chip_older;
  logic               older_used;
  logic signed [15:0] tap_even_i;
  logic signed [15:0] tap_even_q;
  logic signed [15:0] tap_odd_i;
  logic signed [15:0] tap_odd_q;
  logic signed [15:0] pair_i;
  logic signed [15:0] pair_q;
  logic               summing;
  logic               final_pair;
  logic signed [15:0] correlation_i;
  logic signed [15:0] correlation_q;

  logic [15:0]        magnitude_i;
  logic [15:0]        magnitude_q;
  logic [16:0]        metric;
  logic [16:0]        held_metric;
  logic               ranked;
  logic [16:0]        best_metric;
  logic [4:0]         best_symbol;
  logic               empty;
  logic [4:0]         remainder;
  logic [4:0]         offset_reduced;
  logic [5:0]         candidate;

  function automatic logic signed [15:0] tap(input logic [8:0] value, input logic chip, input logic used);
    logic signed [15:0] extended;
    extended = 16'($signed(value));
    if (!used) begin
      return 16'sd0;
    end
    return chip ? extended : ~extended;
  endfunction

  // BOXCAR OF EIGHT
  assign sum_i = box_i + 9'($signed(combined[11:6]));
  assign sum_q = box_q + 9'($signed(combined[5:0]));
  assign complete = insert && (phase == 3'd7);

  always_ff @(posedge clk) begin
    if (clear) begin
      phase <= '0;
      box_i <= '0;
      box_q <= '0;
    end else if (insert) begin
      phase <= phase + 3'd1;
      box_i <= complete ? 9'sd0 : sum_i;
      box_q <= complete ? 9'sd0 : sum_q;
    end
  end

  // DELAY LINES
  // Even and odd boxcar indices go to separate lines of 64. After an insert both lines rotate
  // 64 times, so two taps are summed a cycle and each line returns to its place.
  always_ff @(posedge clk) begin
    if (clear) begin
      next_odd <= 1'b0;
      rotating <= 1'b0;
      turn <= '0;
      summing <= 1'b0;
      final_pair <= 1'b0;
      finished <= 1'b0;
      ranked <= 1'b0;
      held_metric <= '0;
      tag <= '0;
    end else begin
      summing <= rotating;
      final_pair <= rotating && (turn == 6'd63);
      finished <= final_pair;
      ranked <= finished;
      if (finished) begin
        held_metric <= metric;
      end
      if (complete) begin
        next_odd <= !next_odd;
        rotating <= 1'b1;
        turn <= '0;
        tag <= symbol;
      end else if (rotating) begin
        turn <= turn + 6'd1;
        rotating <= turn != 6'd63;
      end
    end
  end

  assign shift_even = live && (rotating || (complete && !next_odd));
  assign shift_odd = live && (rotating || (complete && next_odd));
  assign head_even = rotating ? tail_even : {sum_i, sum_q};
  assign head_odd = rotating ? tail_odd : {sum_i, sum_q};

  rxa_tracker_sync_line u_line_even (
    .core_clk (core_clk),
    .scan_en  (scan_en),
    .clear    (clear),
    .shift    (shift_even),
    .head     (head_even),
    .tail     (tail_even)
  );

  rxa_tracker_sync_line u_line_odd (
    .core_clk (core_clk),
    .scan_en  (scan_en),
    .clear    (clear),
    .shift    (shift_odd),
    .head     (head_odd),
    .tail     (tail_odd)
  );

  // TAPS
  // At turn t the newest line's tail holds u(m-126+2t) and the older line's u(m-127+2t). The
  // chips of each turn are looked up a cycle ahead.
  assign lookup_turn = complete ? 6'd0 : turn + 6'd1;

  always_ff @(posedge clk) begin
    if (clear) begin
      chip_newest <= 1'b0;
      chip_older <= 1'b0;
      older_used <= 1'b0;
    end else begin
      chip_newest <= CHIPS[7'd126 - {lookup_turn, 1'b0}];
      chip_older <= CHIPS[7'd127 - {lookup_turn, 1'b0}];
      older_used <= lookup_turn != 6'd0;
    end
  end

  always_comb begin
    if (next_odd) begin
      tap_even_i = tap(tail_even[17:9], chip_newest, 1'b1);
      tap_even_q = tap(tail_even[8:0], chip_newest, 1'b1);
      tap_odd_i = tap(tail_odd[17:9], chip_older, older_used);
      tap_odd_q = tap(tail_odd[8:0], chip_older, older_used);
    end else begin
      tap_even_i = tap(tail_even[17:9], chip_older, older_used);
      tap_even_q = tap(tail_even[8:0], chip_older, older_used);
      tap_odd_i = tap(tail_odd[17:9], chip_newest, 1'b1);
      tap_odd_q = tap(tail_odd[8:0], chip_newest, 1'b1);
    end
  end

  // The two taps of a turn are added first and reach the sum a cycle later.
  always_ff @(posedge clk) begin
    if (clear) begin
      pair_i <= '0;
      pair_q <= '0;
    end else begin
      pair_i <= tap_even_i + tap_odd_i;
      pair_q <= tap_even_q + tap_odd_q;
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      correlation_i <= '0;
      correlation_q <= '0;
    end else if (complete) begin
      correlation_i <= NEGATIVE_CHIPS;
      correlation_q <= NEGATIVE_CHIPS;
    end else if (summing) begin
      correlation_i <= correlation_i + pair_i;
      correlation_q <= correlation_q + pair_q;
    end
  end

  // PERIOD MAXIMUM
  assign magnitude_i = correlation_i[15] ? 16'(-correlation_i) : 16'(correlation_i);
  assign magnitude_q = correlation_q[15] ? 16'(-correlation_q) : 16'(correlation_q);
  assign metric = 17'(magnitude_i) + 17'(magnitude_q);

  // Repeated subtraction reduces the offset modulo the period, which is static in operation.
  always_ff @(posedge clk) begin
    if (clear) begin
      remainder <= '0;
      offset_reduced <= '0;
    end else if (period == 5'd0) begin
      remainder <= offset;
      offset_reduced <= '0;
    end else if (remainder >= period) begin
      remainder <= remainder - period;
    end else begin
      offset_reduced <= remainder;
      remainder <= offset;
    end
  end

  assign candidate = 6'(best_symbol) + 6'(offset_reduced);

  always_ff @(posedge clk) begin
    if (clear) begin
      best_metric <= '0;
      best_symbol <= '0;
      empty <= 1'b1;
      long_index <= '0;
    end else if (decide && period_end) begin
      long_index <= (candidate >= 6'(period)) ? 5'(candidate - 6'(period)) : candidate[4:0];
      empty <= 1'b1;
    end else if (ranked && (empty || (held_metric > best_metric))) begin
      best_metric <= held_metric;
      best_symbol <= tag;
      empty <= 1'b0;
    end
  end

endmodule
