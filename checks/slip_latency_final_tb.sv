`timescale 1ps/1ps

module slip_latency_final_tb;

  `include "rxa_harness.svh"

  // TRACKER OUTPUTS
  // The testbench gives the loop filters their timing errors and symbol strobes in place of the tracker.
  // A strobe puts the next slip point H - K outputs after its load, some 520 (NR) or 1,200 (LTE) cycles
  // later, where the tracker's own symbols would put it tens of thousands of cycles apart.
  logic [15:0] lte_error = '0;
  logic lte_error_valid = 1'b0;
  logic lte_strobe = 1'b0;
  logic lte_strobe_long = 1'b0;
  logic [15:0] nr_error = '0;
  logic nr_error_valid = 1'b0;
  logic nr_strobe = 1'b0;
  logic nr_strobe_long = 1'b0;

  initial begin
    force dut.err_lte_timing = lte_error;
    force dut.err_lte_valid = lte_error_valid;
    force dut.err_lte_freq = 16'd0;
    force dut.err_lte_symbol_start = lte_strobe;
    force dut.err_lte_symbol_long = lte_strobe_long;
    force dut.err_nr_timing = nr_error;
    force dut.err_nr_valid = nr_error_valid;
    force dut.err_nr_freq = 16'd0;
    force dut.err_nr_symbol_start = nr_strobe;
    force dut.err_nr_symbol_long = nr_strobe_long;
  end

  task automatic timing_error(input bit nr, input logic signed [15:0] error);
    @(negedge core_clk);
    if (nr) begin
      nr_error = error;
      nr_error_valid = 1'b1;
    end else begin
      lte_error = error;
      lte_error_valid = 1'b1;
    end
    @(negedge core_clk);
    if (nr) nr_error_valid = 1'b0;
    else lte_error_valid = 1'b0;
  endtask

  task automatic symbol_start(input bit nr, input bit long_cp);
    @(negedge core_clk);
    if (nr) begin
      nr_strobe = 1'b1;
      nr_strobe_long = long_cp;
    end else begin
      lte_strobe = 1'b1;
      lte_strobe_long = long_cp;
    end
    @(negedge core_clk);
    if (nr) begin
      nr_strobe = 1'b0;
      nr_strobe_long = 1'b0;
    end else begin
      lte_strobe = 1'b0;
      lte_strobe_long = 1'b0;
    end
  endtask

  task automatic wait_until(input int cycle);
    while (core_cycle < cycle) @(posedge core_clk);
  endtask

  // WATCH
  `include "slip_latency_watch.svh"

  bit watching = 1'b0;

  always @(negedge core_clk) begin
    if (watching) watch();
  end

  // GROUP SEQUENCES
  // Offsets are core cycles from the group's first egress sample. Each group gets a slip before the first slip
  // point after read start, one after a strobe and before its slip point, one just after a slip point that
  // waits for the next strobe's, a slip that another in the other direction replaces before the slip point,
  // and a last strobe whose slip point has no slip pending.
  int nr_start = 0;
  int lte_start = 0;

  task automatic nr_sequence();
    while (!(dmd0_nr_valid === 1'b1)) @(posedge core_clk);
    nr_start = core_cycle;
    timing_error(1, 16'sd1);
    wait_until(nr_start + 900);
    symbol_start(1, 1'b0);
    wait_until(nr_start + 950);
    timing_error(1, -16'sd1);
    wait_until(nr_start + 1700);
    timing_error(1, 16'sd1);
    wait_until(nr_start + 2400);
    symbol_start(1, 1'b1);
    wait_until(nr_start + 3200);
    timing_error(1, -16'sd1);
    wait_until(nr_start + 3500);
    timing_error(1, 16'sd1);
    wait_until(nr_start + 3800);
    symbol_start(1, 1'b0);
    wait_until(nr_start + 4600);
    symbol_start(1, 1'b0);
    wait_until(nr_start + 5300);
  endtask

  task automatic lte_sequence();
    while (!(dmd0_lte_valid === 1'b1)) @(posedge core_clk);
    lte_start = core_cycle;
    timing_error(0, -16'sd1);
    wait_until(lte_start + 1500);
    symbol_start(0, 1'b0);
    wait_until(lte_start + 1550);
    timing_error(0, 16'sd1);
    wait_until(lte_start + 2900);
    timing_error(0, -16'sd1);
    wait_until(lte_start + 4000);
    symbol_start(0, 1'b1);
    wait_until(lte_start + 5400);
    timing_error(0, 16'sd1);
    wait_until(lte_start + 5700);
    timing_error(0, -16'sd1);
    wait_until(lte_start + 6000);
    symbol_start(0, 1'b0);
    wait_until(lte_start + 7400);
    symbol_start(0, 1'b0);
    wait_until(lte_start + 8800);
  endtask

  // Both groups must give egress within 3,000 cycles of the setup
  initial begin
    wait (watching);
    repeat (3000) @(posedge core_clk);
    if (!(nr_start > 0 && lte_start > 0)) begin
      $display("HARNESS no egress of %s", nr_start > 0 ? "LTE" : "NR");
      $finish;
    end
  end

  // SEQUENCE
  // CONTROL enables both groups with deferral on. A gain of one half (LTE) or one quarter (NR) turns a timing
  // error of one decimated sample into exactly one slip with no phase step.
  initial begin
    fork
      core_reset(7);
      cfg_reset(5);
      ul_reset(5);
    join
    repeat (10) @(posedge cfg_clk);

    axi_write(LTE_READ_DELAY, 32'd400);
    axi_write(NR_READ_DELAY, 32'd300);
    axi_write(LTE_TIMING_GAIN, 32'h0000_8000);
    axi_write(NR_TIMING_GAIN, 32'h0000_4000);
    axi_write(LOOP_CONTROL, 32'd3);
    axi_write(CONTROL, 32'hF);
    axi_write(APPLY, 32'd1);
    watching = 1'b1;

    fork
      nr_sequence();
      lte_sequence();
    join
    $display("DONE");
    $finish;
  end

endmodule
