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
  input  logic [3:0][11:0] read_base,       // oldest word held by the read side
  input  logic            read_stale,       // read_base is that of the run before a write start
  output logic            write_request,
  output logic [7:0]      write_address,
  output logic [127:0]    write_data,
  output logic [3:0][11:0] write_pointer,
  output logic [3:0]      write_far,        // lead of 64 words or more at the carrier's last write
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
  logic [11:0]        head_pointer;     // write pointer of the head word's carrier
  logic               long_lead;
  logic [11:0]        lead;             // words between the write and the oldest word still needed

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
      write_pointer[head_carrier] <= head_pointer + 12'd1;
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
  // Word counts are 12 bits, so the sign of the lead holds up to 2,047 words, beyond the 1,820 NR words
  // that a READ_DELAY of 65,535 cycles gives.
  assign lead = head_pointer - read_base[head_carrier];
  assign long_lead = ~lead[11] & (|lead[10:6]);
  assign overflow = (write_now & ~read_stale & long_lead) | (push & queue_full & ~write_now);

  // FAR WRITE SIDE
  // Taken at each write of a carrier. In between its lead changes by a word or two, far less than the
  // 60 words between this bound and a fetch that can underflow.
  always_ff @(posedge clk) begin
    if (!rst_n || restart || read_stale) begin
      write_far <= '0;
    end else if (write_now) begin
      write_far[head_carrier] <= long_lead;
    end
  end

endmodule
