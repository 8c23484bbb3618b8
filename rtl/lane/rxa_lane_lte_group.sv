// LTE cell group of a lane: write side, ring, read side and decimator.
module rxa_lane_lte_group (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [5:0]  grid,
  input  logic        write_start,        // at the lane input
  input  logic        read_start,         // at the lane input
  input  logic        read_write_start,   // write start, delayed to the read side
  input  logic        read_read_start,    // read start, delayed to the read side
  input  logic        slip_request,       // delayed to the read side
  input  logic        slip_retard,
  input  logic        sample_valid,
  input  logic [1:0]  sample_carrier,
  input  logic [31:0] sample_data,
  input  logic        egress_valid,
  input  logic [1:0]  egress_carrier,
  input  logic        egress_slip,
  input  logic        egress_retard,
  input  logic [31:0] egress_data,
  input  logic [1:0]  reference_carrier,
  input  logic [15:0] frequency_shift,
  output logic        job_valid,
  output logic [1:0]  job_carrier,
  output logic        job_slip,
  output logic        job_slip_retard,
  output logic [31:0] job_sample,
  output logic        decimated_valid,
  output logic [15:0] decimated_data,
  output logic        overflow,
  output logic        underflow,
  output logic        first_word
);

  logic            read_restart;
  logic            read_stale;       // the read side still reads the run before a write start
  logic            write_request;
  logic [7:0]      write_address;
  logic [127:0]    write_data;
  logic [3:0][7:0] write_pointer;
  logic [3:0][3:0] turns;
  logic [3:0]      base_turn;
  logic            write_now;
  logic [3:0][7:0] read_base;
  logic            read_valid;
  logic [1:0]      read_carrier;
  logic [7:0]      read_word;
  logic [127:0]    read_data;
  logic            fetch_valid;
  logic [1:0]      fetch_carrier;
  logic [7:0]      fetch_word;

  assign read_restart = read_write_start | read_read_start;

  // STALE READ SIDE
  // From a write start until its delayed copy restarts the read side, the read side still reads
  // the ring of the run before. Its fetches and its oldest word are not compared with the new
  // write pointers in those cycles, the delayed copy's cycle included, since a fetch issued in the
  // cycle before is served then.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_stale <= 1'b0;
    end else if (write_start) begin
      read_stale <= 1'b1;
    end else if (read_write_start) begin
      read_stale <= 1'b0;
    end
  end

  rxa_lane_write_side u_write (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .restart        (write_start),
    .sample_valid   (sample_valid),
    .sample_carrier (sample_carrier),
    .sample_data    (sample_data),
    .write_now      (write_now),
    .read_base      (read_base),
    .base_turn      (base_turn),
    .read_stale     (read_stale),
    .read_restart   (read_restart),
    .write_request  (write_request),
    .write_address  (write_address),
    .write_data     (write_data),
    .write_pointer  (write_pointer),
    .turns          (turns),
    .overflow       (overflow),
    .first_word     (first_word)
  );

  rxa_lane_ring_port #(
    .WINDOW_WORDS (2),
    .FETCH_DEPTH  (4)
  ) u_port (
    .clk              (clk),
    .rst_n            (rst_n),
    .write_cycle_next (grid[0]),
    .write_request    (write_request),
    .write_restart    (write_start),
    .write_address    (write_address),
    .write_data       (write_data),
    .write_pointer    (write_pointer),
    .turns            (turns),
    .read_base        (read_base),
    .read_stale       (read_stale),
    .read_restart     (read_restart),
    .preload          (read_read_start),
    .fetch_valid      (fetch_valid),
    .fetch_carrier    (fetch_carrier),
    .fetch_word       (fetch_word),
    .write_now        (write_now),
    .read_valid       (read_valid),
    .read_carrier     (read_carrier),
    .read_word        (read_word),
    .read_data        (read_data),
    .underflow        (underflow)
  );

  rxa_lane_lte_read u_read (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .grid            (grid),
    .restart         (read_restart),
    .start           (read_read_start),
    .slip_request    (slip_request),
    .slip_retard     (slip_retard),
    .read_valid      (read_valid),
    .read_carrier    (read_carrier),
    .read_word       (read_word),
    .read_data       (read_data),
    .job_valid       (job_valid),
    .job_carrier     (job_carrier),
    .job_slip        (job_slip),
    .job_slip_retard (job_slip_retard),
    .job_sample      (job_sample),
    .fetch_valid     (fetch_valid),
    .fetch_carrier   (fetch_carrier),
    .fetch_word      (fetch_word),
    .read_base       (read_base),
    .base_turn       (base_turn)
  );

  rxa_lane_decimator #(
    .NR (1'b0)
  ) u_decimator (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .clear             (read_start),
    .egress_valid      (egress_valid),
    .egress_carrier    (egress_carrier),
    .egress_slip       (egress_slip),
    .egress_retard     (egress_retard),
    .egress_turn       (16'd0),
    .egress_data       (egress_data),
    .reference_carrier (reference_carrier),
    .frequency_shift   (frequency_shift),
    .out_valid         (decimated_valid),
    .out_data          (decimated_data)
  );

endmodule
