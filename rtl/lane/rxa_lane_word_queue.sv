// Write queue of one ring: four full words in a circular store, each entry behind its own clock gate.
module rxa_lane_word_queue (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         clear,
  input  logic         push,
  input  logic [1:0]   push_carrier,
  input  logic [127:0] push_word,
  input  logic         pop,
  output logic         not_empty,
  output logic         full,
  output logic [1:0]   head_carrier,
  output logic [127:0] head_word
);

  localparam int DEPTH = 4;

  logic [DEPTH-1:0][127:0] words;
  logic [DEPTH-1:0][1:0]   carriers;
  logic [1:0]              read_pointer;
  logic [1:0]              write_pointer;
  logic [2:0]              count;
  logic                    take;     // pop of a held entry
  logic                    store;    // push that finds room

  assign not_empty = (count != 3'd0);
  assign full = (count == 3'(DEPTH));
  assign take = pop & not_empty;
  assign store = push & (~full | take);
  assign head_carrier = carriers[read_pointer];
  assign head_word = words[read_pointer];

  // POINTERS
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      read_pointer <= '0;
      write_pointer <= '0;
      count <= '0;
    end else begin
      read_pointer <= read_pointer + 2'(take);
      write_pointer <= write_pointer + 2'(store);
      count <= count + 3'(store) - 3'(take);
    end
  end

  // ENTRIES
  // A push into a full queue that pops in the same cycle overwrites the head, which the ring
  // writes at that same edge.
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic         entry_clk;
    logic [127:0] entry_word;
    logic [1:0]   entry_carrier;

    rxa_clock_gate u_gate (
      .clk         (clk),
      .enable      ((store & (write_pointer == 2'(i))) | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_word <= push_word;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        entry_carrier <= '0;
      end else if (store && write_pointer == 2'(i)) begin
        entry_carrier <= push_carrier;
      end
    end

    assign words[i] = entry_word;
    assign carriers[i] = entry_carrier;
  end

endmodule
