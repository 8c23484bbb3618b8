// Carry-save reduction of many operands to a sum and a carry word.
module rxa_lane_compressor #(
  parameter int COUNT = 3,
  parameter int WIDTH = 16
) (
  input  logic [COUNT-1:0][WIDTH-1:0] operands,
  output logic [WIDTH-1:0]            sum,       // sum + carry is the total, modulo 2^WIDTH
  output logic [WIDTH-1:0]            carry
);

  // Each level turns every three operands into two and passes the rest on.
  function automatic int reduced(input int count);
    return 2 * (count / 3) + count % 3;
  endfunction

  function automatic int remaining(input int level);
    int count;
    count = COUNT;
    for (int l = 0; l < level; l++) begin
      count = reduced(count);
    end
    return count;
  endfunction

  function automatic int depth();
    int count;
    int levels;
    count = COUNT;
    levels = 0;
    while (count > 2) begin
      count = reduced(count);
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = depth();

  // FULL ADDER LEVELS
  for (genvar l = 0; l <= LEVELS; l++) begin : g_level
    logic [WIDTH-1:0] values [COUNT];

    if (l == 0) begin : g_inputs
      for (genvar j = 0; j < COUNT; j++) begin : g_value
        assign values[j] = operands[j];
      end
    end else begin : g_adders
      localparam int INPUTS = remaining(l - 1);
      localparam int GROUPS = INPUTS / 3;
      localparam int OUTPUTS = remaining(l);

      for (genvar j = 0; j < COUNT; j++) begin : g_value
        if (j < 2 * GROUPS && j % 2 == 0) begin : g_sum
          assign values[j] = g_level[l-1].values[3*(j/2)] ^ g_level[l-1].values[3*(j/2)+1] ^ g_level[l-1].values[3*(j/2)+2];
        end else if (j < 2 * GROUPS) begin : g_carry
          assign values[j] = WIDTH'({(g_level[l-1].values[3*(j/2)] & g_level[l-1].values[3*(j/2)+1]) | (g_level[l-1].values[3*(j/2)] & g_level[l-1].values[3*(j/2)+2]) | (g_level[l-1].values[3*(j/2)+1] & g_level[l-1].values[3*(j/2)+2]), 1'b0});
        end else if (j < OUTPUTS) begin : g_pass
          assign values[j] = g_level[l-1].values[3*GROUPS+j-2*GROUPS];
        end else begin : g_unused
          assign values[j] = '0;
        end
      end
    end
  end

  assign sum = g_level[LEVELS].values[0];

  if (COUNT > 1) begin : g_two
    assign carry = g_level[LEVELS].values[1];
  end else begin : g_one
    assign carry = '0;
  end

endmodule
