// Oscillator cosine from a quarter-wave table.
module rxa_lane_oscillator (
  input  logic [7:0]         index,     // phase, 2^-8 turn
  output logic signed [11:0] cosine
);

  logic [6:0]         address;
  logic signed [11:0] quarter;

  // The table holds cos over the first quarter turn, indices 0 to 64, and the other three
  // quarters are read backwards or negated from it.
  assign address = index[6] ? 7'd64 - {1'b0, index[5:0]} : {1'b0, index[5:0]};

  always_comb begin
    quarter = rxa_tables_pkg::oscillator_cos(int'(address));
  end

  assign cosine = (index[7] ^ index[6]) ? -quarter : quarter;

endmodule
