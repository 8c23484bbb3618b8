// Collects four consecutive samples of one carrier into a ring word.
module rxa_lane_packer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         clear,
  input  logic         accept,
  input  logic [31:0]  sample,
  output logic         word_valid,
  output logic [127:0] word
);

  logic [1:0]       count;
  logic [2:0][31:0] held;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      count <= '0;
    end else if (accept) begin
      count <= count + 2'd1;
    end
  end

  // SAMPLE SLOTS
  for (genvar j = 0; j < 3; j++) begin : g_slot
    logic        slot_clk;
    logic [31:0] slot_sample;

    rxa_clock_gate u_gate (
      .clk         (clk),
      .enable      ((accept & ~clear & (count == 2'(j))) | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot_sample <= sample;
    end

    assign held[j] = slot_sample;
  end

  // Sample 4k+j sits in bits 32j+31 down to 32j
  assign word_valid = accept & (count == 2'd3);
  assign word = {sample, held[2], held[1], held[0]};

endmodule
