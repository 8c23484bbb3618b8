// Per-symbol lane power and cross terms that choose each lane's rotation quadrant.
module rxa_tracker_cophase (
  input  logic             core_clk,
  input  logic             clk,
  input  logic             scan_en,
  input  logic             clear,
  input  logic             live,
  input  logic [13:1]      step,
  input  logic             last_early,    // valid up to step 10
  input  logic             last_late,     // valid from step 9
  input  logic [3:0][15:0] sample,
  output logic [3:0][1:0]  quadrant
);

  logic [1:0]         lane;
  logic               operand_half;
  logic [15:0]        lane_sample;
  logic [15:0]        reference_sample;
  logic signed [7:0]  lane_i;
  logic signed [7:0]  lane_q;
  logic [1:0]         reference;
  logic signed [7:0]  reference_i;
  logic signed [7:0]  reference_q;

  logic signed [7:0]  operand_a;
  logic signed [7:0]  operand_b;
  logic signed [7:0]  operand_reference_i;
  logic signed [7:0]  operand_reference_q;
  logic signed [15:0] product_a;
  logic signed [15:0] product_b;
  logic               term_half;          // the next term is an imaginary part
  logic signed [16:0] term;

  logic               accumulating;
  logic               symbol_end_early;
  logic               symbol_end_late;
  logic [7:0][26:0]   cross_term;         // lane k real at 2k, imaginary at 2k+1
  logic [26:0]        cross_term_next;
  logic               cross_term_clk;

  logic [7:0]         magnitude_i;
  logic [7:0]         magnitude_q;
  logic [8:0]         magnitude;
  logic               power_add;
  logic [3:0][18:0]   power;
  logic [18:0]        power_next;
  logic               power_clk;
  logic [18:0]        strongest_power;
  logic [1:0]         strongest_lane;
  logic               stronger;

  logic signed [27:0] real_extended;
  logic signed [27:0] imag_extended;
  logic signed [27:0] total;
  logic               total_zero;
  logic [3:0]         sector;             // signs and zeros of the difference and the sum
  logic [1:0]         lane_quadrant;
  logic [3:0]         quadrant_load;

  // LANE SCHEDULE
  // Steps 1 to 8 take lanes 0 to 3, real part first.
  assign lane[1] = step[5] || step[6] || step[7] || step[8];
  assign lane[0] = step[3] || step[4] || step[7] || step[8];
  assign operand_half = step[2] || step[4] || step[6] || step[8];

  assign lane_sample = sample[lane];
  assign reference_sample = sample[reference];
  assign lane_i = lane_sample[15:8];
  assign lane_q = lane_sample[7:0];
  assign reference_i = reference_sample[15:8];
  assign reference_q = reference_sample[7:0];

  // MULTIPLIERS
  always_ff @(posedge clk) begin
    if (clear) begin
      term_half <= 1'b0;
      operand_a <= '0;
      operand_b <= '0;
      operand_reference_i <= '0;
      operand_reference_q <= '0;
      product_a <= '0;
      product_b <= '0;
      term <= '0;
    end else begin
      term_half <= step[3] || step[5] || step[7] || step[9];
      operand_a <= operand_half ? lane_q : lane_i;
      operand_b <= operand_half ? lane_i : lane_q;
      operand_reference_i <= reference_i;
      operand_reference_q <= reference_q;
      product_a <= operand_a * operand_reference_i;
      product_b <= operand_b * operand_reference_q;
      term <= term_half ? (17'(product_a) - 17'(product_b)) : (17'(product_a) + 17'(product_b));
    end
  end

  // CROSS TERMS
  // Eight accumulators rotate through one adder at steps 4 to 11, so each sample passes every
  // one once and the chain is back in place at step 12.
  assign accumulating = |step[11:4];
  assign symbol_end_early = step[9] && last_early;
  assign symbol_end_late = step[12] && last_late;
  assign cross_term_next = cross_term[0] + 27'(term);

  rxa_clock_gate u_cross_gate (
    .clk         (core_clk),
    .enable      ((live && (accumulating || symbol_end_late)) || clear),
    .test_enable (scan_en),
    .gated_clk   (cross_term_clk)
  );

  always_ff @(posedge cross_term_clk) begin
    if (clear || symbol_end_late) begin
      cross_term <= '0;
    end else begin
      cross_term <= {cross_term_next, cross_term[7:1]};
    end
  end

  // POWER
  assign magnitude_i = lane_i[7] ? 8'(-lane_i) : 8'(lane_i);
  assign magnitude_q = lane_q[7] ? 8'(-lane_q) : 8'(lane_q);
  assign power_add = step[2] || step[4] || step[6] || step[8];
  assign power_next = power[0] + 19'(magnitude);

  always_ff @(posedge clk) begin
    if (clear) begin
      magnitude <= '0;
    end else begin
      magnitude <= 9'(magnitude_i) + 9'(magnitude_q);
    end
  end

  rxa_clock_gate u_power_gate (
    .clk         (core_clk),
    .enable      ((live && (power_add || symbol_end_early)) || clear),
    .test_enable (scan_en),
    .gated_clk   (power_clk)
  );

  always_ff @(posedge power_clk) begin
    if (clear || symbol_end_early) begin
      power <= '0;
    end else begin
      power <= {power_next, power[3:1]};
    end
  end

  // REFERENCE LANE
  // Lane k's total reaches position 3 at step 3 + 2k. A running maximum with a strict compare
  // keeps the lowest lane on ties.
  assign stronger = power[3] > strongest_power;

  always_ff @(posedge clk) begin
    if (clear) begin
      strongest_power <= '0;
      strongest_lane <= '0;
    end else if (step[3]) begin
      strongest_power <= power[3];
      strongest_lane <= 2'd0;
    end else if ((step[5] || step[7]) && stronger) begin
      strongest_power <= power[3];
      strongest_lane <= step[7] ? 2'd2 : 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      reference <= '0;
    end else if (symbol_end_early) begin
      reference <= stronger ? 2'd3 : strongest_lane;
    end
  end

  // QUADRANTS
  // Lane k's final sums sit at positions 6 and 7 at step 6 + 2k, so one unit serves the four
  // lanes, and its quadrant is loaded a step later. The reference lane's own cross term is real
  // and positive, so its quadrant comes out 0.
  assign real_extended = $signed({cross_term[6][26], cross_term[6]});
  assign imag_extended = $signed({cross_term[7][26], cross_term[7]});
  assign total = real_extended + imag_extended;

  // A sum is zero exactly when every carry equals the half sum, so no carry has to ripple.
  assign total_zero = (real_extended ^ imag_extended) == {real_extended[26:0] | imag_extended[26:0], 1'b0};

  always_ff @(posedge clk) begin
    if (clear) begin
      sector <= '0;
    end else begin
      sector <= {real_extended < imag_extended, real_extended == imag_extended, total[27], total_zero};
    end
  end

  always_comb begin
    if (!sector[3] && !sector[1]) begin
      lane_quadrant = 2'd0;
    end else if (sector[3] && !sector[1] && !sector[0]) begin
      lane_quadrant = 2'd1;
    end else if ((sector[3] || sector[2]) && (sector[1] || sector[0])) begin
      lane_quadrant = 2'd2;
    end else begin
      lane_quadrant = 2'd3;
    end
  end

  assign quadrant_load[0] = step[7] && last_early;
  assign quadrant_load[1] = step[9] && last_late;
  assign quadrant_load[2] = step[11] && last_late;
  assign quadrant_load[3] = step[13] && last_late;

  always_ff @(posedge clk) begin
    if (clear) begin
      quadrant <= '0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        if (quadrant_load[k]) begin
          quadrant[k] <= lane_quadrant;
        end
      end
    end
  end

endmodule
