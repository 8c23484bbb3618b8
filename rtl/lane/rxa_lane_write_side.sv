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
  input  logic            read_stale,       // read_base is that of the run before a write start
  output logic            write_request,
  output logic [7:0]      write_address,
  output logic [127:0]    write_data,
  output logic [3:0][7:0] write_pointer,
  output logic [3:0]      write_far,        // the carrier's lead was 64 words or more at its last write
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
  logic [7:0]         lead;             // words between the write and the oldest word still needed, modulo 256
  logic [3:0][2:0]    laps;             // 256-word turns of the lead beyond the signed range of lead
  logic [3:0][1:0]    quarter;          // lead bits 7:6 at the carrier's last write
  logic [2:0]         lap_next;
  logic               long_lead;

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

  // OVERFLOW
  // A lead of 128 words or more wraps the 8-bit difference, so each carrier counts the turns of the
  // difference from 127 to -128 and back at its writes. The lead moves by a few words between two writes
  // of a carrier, and 3 bits of turns hold the 1,820 NR words that a READ_DELAY of 65,535 cycles gives.
  assign lead = head_pointer - read_base[head_carrier];

  always_comb begin
    lap_next = laps[head_carrier];
    if (quarter[head_carrier] == 2'b01 && lead[7:6] == 2'b10) begin
      lap_next = lap_next + 3'd1;
    end else if (quarter[head_carrier] == 2'b10 && lead[7:6] == 2'b01) begin
      lap_next = lap_next - 3'd1;
    end
  end

  assign long_lead = (lap_next != 3'd0) | (lead[7:6] == 2'b01);
  assign overflow = (write_now & ~read_stale & long_lead) | (push & queue_full & ~write_now);

  // LEAD TURNS
  // Held at 0 while the read side is stale, so that they start from the new run's first writes.
  always_ff @(posedge clk) begin
    if (!rst_n || restart || read_stale) begin
      laps <= '0;
      quarter <= '0;
    end else if (write_now) begin
      laps[head_carrier] <= lap_next;
      quarter[head_carrier] <= lead[7:6];
    end
  end

  for (genvar c = 0; c < 4; c++) begin : g_far
    assign write_far[c] = (laps[c] != 3'd0) | (quarter[c] == 2'b01);
  end

endmodule
