// LTE read side: output schedule, read positions and two-word windows.
module rxa_lane_lte_read (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic [5:0]      grid,
  input  logic            restart,          // read start or write start, at the read side
  input  logic            start,            // read start, at the read side
  input  logic            slip_request,
  input  logic            slip_retard,
  input  logic            read_valid,
  input  logic [1:0]      read_carrier,
  input  logic [7:0]      read_word,
  input  logic [127:0]    read_data,
  output logic            job_valid,
  output logic [1:0]      job_carrier,
  output logic            job_slip,
  output logic            job_slip_retard,
  output logic [31:0]     job_sample,
  output logic            fetch_valid,
  output logic [1:0]      fetch_carrier,
  output logic [7:0]      fetch_word,
  output logic [3:0][7:0] read_base,
  output logic [3:0]      base_turn         // the read base turns from word 255 to 0 at the next edge
);

  import rxa_pkg::*;

  localparam logic [5:0] START_WAIT = 6'(READ_START_LEAD - LOOP_SAMPLE_LEAD);

  // LTE outputs are formed two cycles before egress and NR outputs eleven, so the LTE
  // phases are the egress slots shifted by nine.
  localparam logic [5:0] PERIOD_PHASE = 6'd9;

  logic         in_slot;
  logic [1:0]   carrier;
  logic         reading;
  logic         armed;
  logic [5:0]   wait_count;
  logic         first_period;
  logic [3:0]   step;
  logic [9:0]   position [4];
  logic [9:0]   position_next [4];
  logic [3:0]   slip_applied;
  logic [3:0]   word_change;
  logic         slip_direction;      // retard of the latest request
  logic [9:0]   job_position;
  logic [127:0] window [4][2];
  logic [127:0] word;

  // SLOT DECODE
  always_comb begin
    in_slot = 1'b1;
    case (grid)
      6'd13:   carrier = 2'd0;
      6'd22:   carrier = 2'd1;
      6'd31:   carrier = 2'd2;
      6'd4:    carrier = 2'd3;
      default: begin
        in_slot = 1'b0;
        carrier = 2'd0;
      end
    endcase
  end

  // PERIOD CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      reading <= 1'b0;
      armed <= rst_n & start;
      wait_count <= START_WAIT;
      first_period <= 1'b0;
    end else begin
      if (wait_count != 6'd0) begin
        wait_count <= wait_count - 6'd1;
      end

      if (grid == PERIOD_PHASE) begin
        if (armed && wait_count == 6'd0) begin
          reading <= 1'b1;
          armed <= 1'b0;
          first_period <= 1'b1;
        end else begin
          first_period <= 1'b0;
        end
      end
    end
  end

  // READ POSITIONS
  for (genvar c = 0; c < 4; c++) begin : g_position
    assign step[c] = in_slot & reading & (carrier == 2'(c));

    rxa_lane_read_position u_position (
      .clk           (clk),
      .rst_n         (rst_n),
      .restart       (restart),
      .slip_request  (slip_request),
      .slip_retard   (slip_retard),
      .step          (step[c]),
      .first         (first_period),
      .advance       (2'd1),
      .position      (position[c]),
      .position_next (position_next[c]),
      .slip_applied  (slip_applied[c]),
      .word_change         (word_change[c])
    );

    assign read_base[c] = position[c][9:2];
    assign base_turn[c] = step[c] & position[c][9] & ~position_next[c][9];
  end

  // SLIP DIRECTION
  // Every carrier's pending slip takes its direction from the same request, so one copy of it
  // outside the position loops serves the job. It is read only with an applied slip, so it has
  // no reset.
  always_ff @(posedge clk) begin
    if (slip_request) begin
      slip_direction <= slip_retard;
    end
  end

  always_ff @(posedge clk) begin
    job_slip_retard <= slip_direction;
  end

  // OUTPUT JOB
  // The last old output may move its window in the restart cycle. Its fetch is dropped, since
  // the fetch queue is cleared in that cycle and would otherwise take it one cycle later.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job_valid <= 1'b0;
      job_carrier <= '0;
      job_position <= '0;
      job_slip <= 1'b0;
      fetch_valid <= 1'b0;
    end else begin
      job_valid <= |step;
      job_carrier <= carrier;
      job_position <= position_next[carrier];
      job_slip <= |slip_applied;
      fetch_valid <= |word_change & ~restart;
    end
  end

  assign fetch_carrier = job_carrier;
  assign fetch_word = job_position[9:2] + 8'd1;

  // WINDOWS
  for (genvar c = 0; c < 4; c++) begin : g_carrier
    for (genvar k = 0; k < 2; k++) begin : g_slot
      logic         slot_clk;
      logic [127:0] slot_word;

      rxa_clock_gate u_gate (
        .clk         (clk),
        .enable      ((read_valid & (read_carrier == 2'(c)) & (read_word[0] == 1'(k))) | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (slot_clk)
      );

      always_ff @(posedge slot_clk) begin
        slot_word <= read_data;
      end

      assign window[c][k] = slot_word;
    end
  end

  // SAMPLE SELECT
  assign word = window[job_carrier][job_position[2]];
  assign job_sample = word[32*job_position[1:0] +: 32];

endmodule
