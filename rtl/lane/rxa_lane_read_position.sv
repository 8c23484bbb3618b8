// Read position of one carrier with its pending slip.
module rxa_lane_read_position (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       restart,
  input  logic       slip_request,     // new request from the loop
  input  logic       slip_retard,
  input  logic       step,             // this carrier forms an output now
  input  logic       first,            // first output after read start
  input  logic [1:0] advance,
  output logic [9:0] position,
  output logic [9:0] position_next,
  output logic       slip_applied,
  output logic       word_change       // the output enters a new word
);

  logic       pending;
  logic       pending_retard;
  logic       allow;
  logic [2:0] distance;
  logic [2:0] word_offset;

  // A retard is held while the advance is 0, so the distance never goes negative.
  assign allow = pending & ~first & (~pending_retard | (advance != 2'd0));
  assign slip_applied = step & allow;

  always_comb begin
    if (first) begin
      distance = 3'd0;
    end else begin
      distance = {1'b0, advance} + {2'b00, allow & ~pending_retard} - {2'b00, allow & pending_retard};
    end
  end

  assign position_next = position + {7'd0, distance};
  assign word_offset = {1'b0, position[1:0]} + distance;
  assign word_change = step & word_offset[2];

  // POSITION
  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      position <= '0;
    end else if (step) begin
      position <= position_next;
    end
  end

  // PENDING SLIP
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= 1'b0;
      pending_retard <= 1'b0;
    end else if (slip_request) begin
      pending <= 1'b1;
      pending_retard <= slip_retard;
    end else if (step && (allow || first)) begin
      pending <= 1'b0;
    end
  end

endmodule
