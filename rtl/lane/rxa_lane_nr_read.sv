// NR read control: round schedule, drift decision, phase accumulator and read positions.
module rxa_lane_nr_read (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic [5:0]      grid,
  input  logic            restart,          // read start or write start, at the read side
  input  logic            start,            // read start, at the read side
  input  logic            slip_request,
  input  logic            slip_retard,
  input  logic [23:0]     rate,
  input  logic [15:0]     step_value,
  input  logic            step_valid,
  input  logic [15:0]     frequency_shift,
  output logic            job_valid,
  output logic [1:0]      job_carrier,
  output logic [9:0]      job_position,
  output logic [15:0]     job_mu,
  output logic            job_slip,
  output logic            job_slip_retard,
  output logic [15:0]     step_turn,        // oscillator turn of a round's step, at its egress
  output logic            fetch_valid,
  output logic [1:0]      fetch_carrier,
  output logic [7:0]      fetch_word,
  output logic [3:0][7:0] read_base,
  output logic [3:0]      base_turn,        // the read base turns from word 255 to 0 at the next edge
  output logic [3:0]      drift
);

  import rxa_pkg::*;

  // The first round is set up one cycle ahead of its first output.
  localparam logic [5:0] START_WAIT = 6'(READ_START_LEAD - LOOP_SAMPLE_LEAD - 1);
  localparam logic [5:0] DECISION_PHASE = 6'd34;
  localparam logic [2:0] INSERTED_SLOT = 3'd4;

  logic        capture;
  logic [2:0]  capture_slot;
  logic        prepare_next;
  logic [2:0]  prepare_next_slot;
  logic        prepare;
  logic [2:0]  prepare_slot;
  logic        update;
  logic [2:0]  update_slot;
  logic        in_round;
  logic [1:0]  carrier;
  logic        reading;
  logic        armed;
  logic [5:0]  wait_count;
  logic        begin_now;
  logic        take;
  logic        round_active;
  logic        round_first;
  logic [1:0]  round_advance;
  logic [15:0] round_mu;
  logic        omit;
  logic        insert;
  logic [8:0]  expected;            // 4Q - 1
  logic [8:0]  difference;          // drift D, 9-bit wrap-aware
  logic [3:0]  step;
  logic [9:0]  position [4];
  logic [9:0]  position_next [4];
  logic [3:0]  slip_applied;
  logic [3:0]  word_change;
  logic        slip_direction;      // retard of the latest request
  logic        round_steps;         // carrier 0, 1 or 2 forms an output now
  logic        held;                // request held to the end of the round's steps
  logic        held_retard;
  logic        request;             // request as the read positions take it
  logic        request_retard;

  // SLOT DECODE
  // Rounds 0 to 3 output at phases 9r to 9r+3, the inserted round at 32 to 35. A round's phase
  // update runs one cycle before its carrier 0 and is prepared one cycle before that. Its rate
  // and step are captured 27 cycles before the update, at the sampling instant.
  always_comb begin
    capture = 1'b1;
    case (grid)
      6'd8:    capture_slot = 3'd0;
      6'd17:   capture_slot = 3'd1;
      6'd26:   capture_slot = 3'd2;
      6'd35:   capture_slot = 3'd3;
      6'd4:    capture_slot = 3'd4;
      default: begin
        capture = 1'b0;
        capture_slot = 3'd0;
      end
    endcase
  end

  always_comb begin
    update = 1'b1;
    case (grid)
      6'd35:   update_slot = 3'd0;
      6'd8:    update_slot = 3'd1;
      6'd17:   update_slot = 3'd2;
      6'd26:   update_slot = 3'd3;
      6'd31:   update_slot = 3'd4;
      default: begin
        update = 1'b0;
        update_slot = 3'd0;
      end
    endcase
  end

  // The prepare decode is registered from the phase before, so that the increment add starts
  // at a register. Phase 1, the first after a reset, is no prepare phase.
  always_comb begin
    prepare_next = 1'b1;
    case (grid)
      6'd33:   prepare_next_slot = 3'd0;
      6'd6:    prepare_next_slot = 3'd1;
      6'd15:   prepare_next_slot = 3'd2;
      6'd24:   prepare_next_slot = 3'd3;
      6'd29:   prepare_next_slot = 3'd4;
      default: begin
        prepare_next = 1'b0;
        prepare_next_slot = 3'd0;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prepare <= 1'b0;
      prepare_slot <= '0;
    end else begin
      prepare <= prepare_next;
      prepare_slot <= prepare_next_slot;
    end
  end

  always_comb begin
    in_round = 1'b1;
    carrier = grid[1:0];
    if (grid <= 6'd3) begin
      carrier = grid[1:0];
    end else if (grid >= 6'd9 && grid <= 6'd12) begin
      carrier = 2'(grid - 6'd9);
    end else if (grid >= 6'd18 && grid <= 6'd21) begin
      carrier = 2'(grid - 6'd18);
    end else if (grid >= 6'd27 && grid <= 6'd30) begin
      carrier = 2'(grid - 6'd27);
    end else if (grid >= 6'd32) begin
      carrier = 2'(grid - 6'd32);
    end else begin
      in_round = 1'b0;
    end
  end

  // ROUND CONTROL
  assign begin_now = update & (update_slot == 3'd0) & armed & (wait_count == 6'd0);
  assign take = begin_now | (update & reading & ~((update_slot == 3'd0) & omit) & ~((update_slot == INSERTED_SLOT) & ~insert));
  assign difference = position[0][8:0] - expected;

  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      reading <= 1'b0;
      armed <= rst_n & start;
      wait_count <= START_WAIT;
      round_active <= 1'b0;
      round_first <= 1'b0;
      omit <= 1'b0;
      insert <= 1'b0;
      expected <= 9'd3;
      drift <= '0;
    end else begin
      if (wait_count != 6'd0) begin
        wait_count <= wait_count - 6'd1;
      end

      if (update) begin
        round_active <= take;
        round_first <= begin_now;
      end

      if (begin_now) begin
        reading <= 1'b1;
        armed <= 1'b0;
      end

      // Decision for the next period, after the last round of this one
      if (grid == DECISION_PHASE && reading) begin
        omit <= ~difference[8] & (difference != 9'd0);
        insert <= difference[8];
        expected <= expected + 9'd4;
        if (difference[8] && difference[7:3] != 5'h1f) begin
          drift <= 4'h8;
        end else if (!difference[8] && difference[7:3] != 5'h00) begin
          drift <= 4'h7;
        end else begin
          drift <= difference[3:0];
        end
      end
    end
  end

  rxa_lane_phase_accumulator u_phase (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .restart         (restart),
    .capture         (capture),
    .capture_slot    (capture_slot),
    .prepare         (prepare),
    .prepare_slot    (prepare_slot),
    .update          (update),
    .take            (take),
    .first           (begin_now),
    .rate            (rate),
    .step_value      (step_value),
    .step_valid      (step_valid),
    .frequency_shift (frequency_shift),
    .advance         (round_advance),
    .mu              (round_mu),
    .turn            (step_turn)
  );

  // SLIP REQUEST HOLD
  // A round's sampling instant is that of its carrier 0, and every carrier of the round takes a
  // slip in the same round. A request that reaches the read side while carriers 0 to 2 form their
  // outputs would be pending for the later carriers of the round but not for carrier 0, so it is
  // held until carrier 3's step, and every carrier takes it in the next round.
  assign round_steps = step[0] | step[1] | step[2];
  assign request = (slip_request | held) & ~round_steps;
  assign request_retard = slip_request ? slip_retard : held_retard;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held <= 1'b0;
    end else begin
      held <= round_steps & (slip_request | held);
    end
  end

  // Read only with the held flag, so it has no reset
  always_ff @(posedge clk) begin
    if (slip_request) begin
      held_retard <= slip_retard;
    end
  end

  // READ POSITIONS
  for (genvar c = 0; c < 4; c++) begin : g_position
    assign step[c] = in_round & round_active & (carrier == 2'(c));

    rxa_lane_read_position u_position (
      .clk           (clk),
      .rst_n         (rst_n),
      .restart       (restart),
      .slip_request  (request),
      .slip_retard   (request_retard),
      .step          (step[c]),
      .first         (round_first),
      .advance       (round_advance),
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
    if (request) begin
      slip_direction <= request_retard;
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
      job_mu <= '0;
      job_slip <= 1'b0;
      fetch_valid <= 1'b0;
    end else begin
      job_valid <= |step;
      job_carrier <= carrier;
      job_position <= position_next[carrier];
      job_mu <= round_mu;
      job_slip <= |slip_applied;
      fetch_valid <= |word_change & ~restart;
    end
  end

  // Word three ahead of the window base replaces the one just left
  assign fetch_carrier = job_carrier;
  assign fetch_word = job_position[9:2] + 8'd3;

endmodule
