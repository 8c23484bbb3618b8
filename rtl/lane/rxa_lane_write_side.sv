// Write side of one cell group: packers, write queue and write pointers.
module rxa_lane_write_side (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic            restart,          // write start
  input  logic            sample_valid,     // valid sample of this group
  input  logic [1:0]      sample_carrier,
  input  logic [31:0]     sample_data,
  input  logic            write_now,        // the ring writes the head word in this cycle
  input  logic [3:0][7:0] read_base,        // oldest word held by the read side
  input  logic [3:0]      base_turn,        // the read base turns from word 255 to 0 at the next edge
  input  logic            read_stale,       // read_base is that of the run before a write start
  input  logic            read_restart,
  output logic            write_request,
  output logic [7:0]      write_address,
  output logic [127:0]    write_data,
  output logic [3:0][7:0] write_pointer,
  output logic [3:0][3:0] turns,            // turns of the write pointer less those of the read base
  output logic            overflow,
  output logic            first_word
);

  logic               started;
  logic               accept;
  logic [3:0]         word_valid;
  logic [127:0]       words [4];
  logic               push;
  logic               queue_full;
  logic [1:0]         head_carrier;
  logic [7:0]         head_pointer;     // write pointer of the head word's carrier
  logic [8:0]         difference;       // head pointer less its read base, borrow in bit 8
  logic [3:0]         head_count;
  logic [4:0]         head_turns;       // whole turns of the head carrier's lead

  // START
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      started <= 1'b0;
    end else if (restart) begin
      started <= 1'b1;
    end
  end

  assign accept = sample_valid & started & ~restart;

  // PACKERS
  for (genvar c = 0; c < 4; c++) begin : g_packer
    rxa_lane_packer u_packer (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .clear      (restart),
      .accept     (accept && sample_carrier == 2'(c)),
      .sample     (sample_data),
      .word_valid (word_valid[c]),
      .word       (words[c])
    );
  end

  // WRITE QUEUE
  assign push = |word_valid;

  rxa_lane_word_queue u_queue (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .clear        (restart),
    .push         (push),
    .push_carrier (sample_carrier),
    .push_word    (words[sample_carrier]),
    .pop          (write_now),
    .not_empty    (write_request),
    .full         (queue_full),
    .head_carrier (head_carrier),
    .head_word    (write_data)
  );

  assign head_pointer = write_pointer[head_carrier];
  assign write_address = {head_carrier, head_pointer[5:0]};

  // WRITE POINTERS
  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      write_pointer <= '0;
    end else if (write_now) begin
      write_pointer[head_carrier] <= head_pointer + 8'd1;
    end
  end

  // FIRST WORD
  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      first_word <= 1'b0;
    end else if (write_now && head_carrier == 2'd0) begin
      first_word <= 1'b1;
    end
  end

  // TURNS
  // Each carrier counts the turns of its write pointer less those of its read base, so that the lead, 256 times
  // the turns plus the pointer difference, stays exact however far either side runs while the other stops. The
  // read side of the run before a write start is not counted, and its read base is word 0 when the new run's
  // read side starts. The count holds at -8 and 7, beyond the 1,820 NR words of a READ_DELAY of 65,535 cycles.
  for (genvar c = 0; c < 4; c++) begin : g_turns
    logic write_turn;
    logic read_turn;

    assign write_turn = write_now && head_carrier == 2'(c) && head_pointer == 8'hff;
    assign read_turn = base_turn[c] & ~read_stale & ~read_restart;

    always_ff @(posedge clk) begin
      if (!rst_n || restart) begin
        turns[c] <= '0;
      end else if (write_turn && !read_turn && turns[c] != 4'd7) begin
        turns[c] <= turns[c] + 4'd1;
      end else if (read_turn && !write_turn && turns[c] != 4'd8) begin
        turns[c] <= turns[c] - 4'd1;
      end
    end
  end

  // OVERFLOW
  // A write overflows at a lead of 64 words or more.
  assign difference = {1'b0, head_pointer} - {1'b0, read_base[head_carrier]};
  assign head_count = turns[head_carrier];
  assign head_turns = {head_count[3], head_count} - {4'd0, difference[8]};
  assign overflow = (write_now & ~read_stale & ~head_turns[4] & ((head_turns != '0) | (difference[7:6] != '0))) |
                    (push & queue_full & ~write_now);

endmodule
