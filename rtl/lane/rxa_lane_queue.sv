// First-in first-out queue whose head is always entry 0.
module rxa_lane_queue #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             clear,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             not_empty,
  output logic             full,
  output logic [WIDTH-1:0] head
);

  localparam int COUNT_WIDTH = $clog2(DEPTH + 1);

  logic [DEPTH-1:0][WIDTH-1:0] entries;
  logic [COUNT_WIDTH-1:0] count;
  logic                   take;     // pop of a held entry
  logic                   store;    // push that finds room
  int                     fill;

  assign not_empty = (count != '0);
  assign full = (count == COUNT_WIDTH'(DEPTH));
  assign take = pop & not_empty;
  assign store = push & (~full | take);
  assign head = entries[0];
  assign fill = int'(count);

  // COUNT
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      count <= '0;
    end else begin
      count <= count + COUNT_WIDTH'(store) - COUNT_WIDTH'(take);
    end
  end

  // ENTRIES
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entries <= '0;
    end else if (take) begin
      for (int i = 0; i < DEPTH; i++) begin
        if (store && i == fill - 1) begin
          entries[i] <= push_data;
        end else if (i < DEPTH - 1) begin
          entries[i] <= entries[i+1];
        end
      end
    end else if (store) begin
      for (int i = 0; i < DEPTH; i++) begin
        if (i == fill) begin
          entries[i] <= push_data;
        end
      end
    end
  end

endmodule
