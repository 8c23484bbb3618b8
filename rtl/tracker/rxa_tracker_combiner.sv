// Quadrant rotation, antenna sum and requantization to 6-bit I and Q.
module rxa_tracker_combiner (
  input  logic             clk,
  input  logic             clear,
  input  logic             load,
  input  logic [3:0][15:0] sample,
  input  logic [3:0][1:0]  quadrant,
  output logic [11:0]      combined       // {I[5:0], Q[5:0]}
);

  logic [3:0][17:0]   rotated;        // {I[8:0], Q[8:0]} per lane
  logic signed [10:0] sum_i;
  logic signed [10:0] sum_q;

  function automatic logic [17:0] rotate(input logic [15:0] value, input logic [1:0] turn);
    logic signed [8:0] in_phase;
    logic signed [8:0] quadrature;
    in_phase = $signed({value[15], value[15:8]});
    quadrature = $signed({value[7], value[7:0]});
    case (turn)
      2'd0: return {in_phase, quadrature};
      2'd1: return {quadrature, 9'(-in_phase)};
      2'd2: return {9'(-in_phase), 9'(-quadrature)};
      default: return {9'(-quadrature), in_phase};
    endcase
  endfunction

  function automatic logic [5:0] requantize(input logic signed [10:0] value);
    logic signed [10:0] rounded;
    rounded = (value + 11'sd16) >>> 5;
    if (rounded > 11'sd31) begin
      return 6'd31;
    end else if (rounded < -11'sd32) begin
      return 6'h20;
    end
    return rounded[5:0];
  endfunction

  // ROTATION
  for (genvar k = 0; k < 4; k++) begin : g_lane
    assign rotated[k] = rotate(sample[k], quadrant[k]);
  end

  // SUM
  assign sum_i = 11'($signed(rotated[0][17:9])) + 11'($signed(rotated[1][17:9])) + 11'($signed(rotated[2][17:9])) + 11'($signed(rotated[3][17:9]));
  assign sum_q = 11'($signed(rotated[0][8:0])) + 11'($signed(rotated[1][8:0])) + 11'($signed(rotated[2][8:0])) + 11'($signed(rotated[3][8:0]));

  always_ff @(posedge clk) begin
    if (clear) begin
      combined <= '0;
    end else if (load) begin
      combined <= {requantize(sum_i), requantize(sum_q)};
    end
  end

endmodule
