// Ring SRAM port of one cell group: even/odd schedule, fetch queue and window preload.
module rxa_lane_ring_port #(
  parameter int WINDOW_WORDS = 4,
  parameter int FETCH_DEPTH = 8
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            write_cycle_next,  // the next cycle is a write cycle
  input  logic            write_request,
  input  logic            write_restart,
  input  logic [7:0]      write_address,
  input  logic [127:0]    write_data,
  input  logic [3:0][7:0] write_pointer,
  input  logic [3:0][3:0] turns,             // turns of the write pointer less those of the read base
  input  logic [3:0][7:0] read_base,
  input  logic            read_stale,        // the fetches are those of the run before a write start
  input  logic            read_restart,
  input  logic            preload,           // with read_restart: load every window from word 0
  input  logic            fetch_valid,
  input  logic [1:0]      fetch_carrier,
  input  logic [7:0]      fetch_word,
  output logic            write_now,
  output logic            read_valid,
  output logic [1:0]      read_carrier,
  output logic [7:0]      read_word,
  output logic [127:0]    read_data,
  output logic            underflow
);

  localparam int WORD_BITS = $clog2(WINDOW_WORDS);
  localparam int PRELOAD_BITS = WORD_BITS + 2;

  logic                    preload_active;
  logic [PRELOAD_BITS-1:0] preload_index;
  logic                    fetch_pending;
  logic                    fetch_full;
  logic [9:0]              fetch_head;
  logic                    schedule_write;
  logic                    schedule_read;
  logic                    take_fetch;
  logic [1:0]              next_carrier;
  logic [7:0]              next_word;
  logic                    op_enable;
  logic                    op_write;
  logic [7:0]              op_address;
  logic [1:0]              op_carrier;
  logic [7:0]              op_word;
  logic                    read_now;
  logic [3:0]              base_last;      // the read base is within 8 words of its turn
  logic                    below_pointer;
  logic                    past_turn;      // the fetched word is in the read base's next turn
  logic [3:0]              fetch_count;
  logic [4:0]              fetch_turns;

  // FETCH QUEUE
  rxa_lane_queue #(
    .WIDTH (10),
    .DEPTH (FETCH_DEPTH)
  ) u_fetch_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .clear     (read_restart),
    .push      (fetch_valid),
    .push_data ({fetch_carrier, fetch_word}),
    .pop       (take_fetch),
    .not_empty (fetch_pending),
    .full      (fetch_full),
    .head      (fetch_head)
  );

  // SCHEDULE
  assign schedule_write = write_cycle_next & write_request & ~write_restart;
  assign schedule_read = ~write_cycle_next & ~read_restart & (preload_active | fetch_pending);
  assign take_fetch = schedule_read & ~preload_active;

  always_comb begin
    if (preload_active) begin
      next_carrier = preload_index[PRELOAD_BITS-1:WORD_BITS];
      next_word = 8'(preload_index[WORD_BITS-1:0]);
    end else begin
      next_carrier = fetch_head[9:8];
      next_word = fetch_head[7:0];
    end
  end

  // PRELOAD
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      preload_active <= 1'b0;
      preload_index <= '0;
    end else if (read_restart) begin
      preload_active <= preload;
      preload_index <= '0;
    end else if (schedule_read && preload_active) begin
      preload_index <= preload_index + 1'b1;
      if (&preload_index) begin
        preload_active <= 1'b0;
      end
    end
  end

  // ADDRESS REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_enable <= 1'b0;
      op_write <= 1'b0;
      op_address <= '0;
      op_carrier <= '0;
      op_word <= '0;
    end else begin
      op_enable <= schedule_write | schedule_read;
      op_write <= schedule_write;
      op_address <= schedule_write ? write_address : {next_carrier, next_word[5:0]};
      op_carrier <= next_carrier;
      op_word <= next_word;
    end
  end

  assign write_now = op_enable & op_write;
  assign read_now = op_enable & ~op_write;

  rxa_sram_256x128 u_ring (
    .clk          (clk),
    .chip_enable  (op_enable),
    .write_enable (op_write),
    .address      (op_address),
    .write_data   (write_data),
    .read_data    (read_data)
  );

  // READ RETURN
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_carrier <= '0;
      read_word <= '0;
    end else begin
      read_valid <= read_now & ~read_restart;
      read_carrier <= op_carrier;
      read_word <= op_word;
    end
  end

  // UNDERFLOW
  // A fetch underflows when its word is not yet written. The fetched word less the write pointer is 256 times
  // (past_turn - turns - below_pointer) plus a number from 0 to 255, so the sign of that sum decides. A fetched
  // word lies at most 7 words past the read base (NR fetches 3 words ahead, LTE 1), so bits 7:3 show its turn.
  for (genvar c = 0; c < 4; c++) begin : g_base
    assign base_last[c] = &read_base[c][7:3];
  end

  assign below_pointer = op_word < write_pointer[op_carrier];
  assign past_turn = (op_word[7:3] == '0) & base_last[op_carrier];
  assign fetch_count = turns[op_carrier];
  assign fetch_turns = {fetch_count[3], fetch_count} + {4'd0, below_pointer};
  assign underflow = read_now & ~read_stale & ($signed(fetch_turns) <= $signed({4'd0, past_turn}));

endmodule
