// Block-wide sizes and timing constants.
package rxa_pkg;

  localparam int RESAMPLER_TAPS = 4;       // 4 to 8 accepted
  localparam int GRID_PERIOD = 36;         // egress period in core cycles
  localparam int LOOP_SAMPLE_LEAD = 40;    // loop inputs apply to outputs leaving this many cycles later
  localparam int READ_START_LEAD = 80;     // read start to the first egress period, at least
  localparam int RING_WORDS = 64;          // words per carrier sub-ring
  localparam int HISTORY_SAMPLES = 1280;   // tracker history per group
  localparam int USEFUL_LENGTH = 1024;     // decimated useful symbol length

  localparam logic [31:0] REVISION_BASE = 32'h0001_0000;
  localparam logic [31:0] REVISION_FINAL = 32'h0001_0001;

endpackage
