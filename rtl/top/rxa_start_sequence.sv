// Write start and read start of one cell group in all lanes.
module rxa_start_sequence (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        group_enable,
  input  logic        restart,
  input  logic        lanes_ready,     // every lane reports sts_input_ready
  input  logic [15:0] read_delay,
  output logic        write_start,     // loop output register
  output logic        read_start,      // loop output register
  output logic        reading
);

  typedef enum logic [1:0] {
    IDLE,
    WAIT_READY,
    WAIT_DELAY,
    READING
  } state_t;

  state_t      state;
  logic        enable_previous;
  logic        start_request;
  logic [15:0] delay_count;

  // Reset clears enable_previous, so a group that is enabled as the core reset ends starts again.
  assign start_request = group_enable & (~enable_previous | restart);
  assign reading = state == READING;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      state <= IDLE;
      enable_previous <= 1'b0;
      delay_count <= '0;
      write_start <= 1'b0;
      read_start <= 1'b0;
    end else begin
      enable_previous <= group_enable;
      write_start <= 1'b0;
      read_start <= 1'b0;
      if (!group_enable) begin
        state <= IDLE;
      end else if (start_request) begin
        state <= WAIT_READY;
      end else begin
        case (state)
          WAIT_READY: begin
            if (lanes_ready) begin
              state <= WAIT_DELAY;
              delay_count <= read_delay;
              write_start <= 1'b1;
            end
          end
          WAIT_DELAY: begin
            // A delay of 0 acts as 1, so the read start never meets its write start.
            if (delay_count[15:1] == '0) begin
              state <= READING;
              read_start <= 1'b1;
            end else begin
              delay_count <= delay_count - 16'd1;
            end
          end
          default: ;
        endcase
      end
    end
  end

endmodule
