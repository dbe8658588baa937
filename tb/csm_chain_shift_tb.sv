`timescale 1ns/1ps

// Scan shift of csm_chain at 100 MHz, the activity for the shift power
module csm_chain_shift_tb;

  // Shift waveform table of the hand-off STIL
  localparam realtime PERIOD_NS = 10.0;
  localparam realtime RISE_NS = 6.5;
  localparam realtime FALL_NS = 9.5;

  // Three loads of the chain test, as long as the longest chain of the
  // partition's chain description
  localparam int LOADS = 3;
  localparam int LONGEST_CHAIN = 816;
  localparam int RESET_VECTORS = 8;
  localparam int VECTORS = 2 * RESET_VECTORS + 1 + LOADS * (LONGEST_CHAIN + 1);

  // Ports
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [5:0]   scan_in = '0;
  logic [5:0]   scan_out;
  logic         in_valid = 1'b0;
  logic         in_ready;
  logic [127:0] in_data = '0;
  logic         in_last = 1'b0;
  logic [5:0]   in_tag = '0;
  logic [7:0]   cfg_estimate = '0;
  logic [1:0]   cfg_iterations = '0;
  logic [7:0]   cfg_threshold = '0;
  logic         out_valid;
  logic         out_ready = 1'b0;
  logic [255:0] out_data;
  logic         out_last;
  logic [5:0]   out_tag;
  logic [15:0]  out_noise;
  logic         xp_valid;
  logic         xp_ready = 1'b0;
  logic [1:0]   xp_command;
  logic [7:0]   xp_estimate;
  logic [5:0]   xp_tag;
  logic [3:0]   xp_beat;
  logic [255:0] xp_data;
  logic [15:0]  xp_noise;
  logic         xc_valid = 1'b0;
  logic [3:0]   xc_beat = '0;
  logic [255:0] xc_data = '0;
  logic [15:0]  xc_noise = '0;
  logic         sts_busy;
  logic [15:0]  sts_noise;
  logic [7:0]   sts_window_first;
  logic [7:0]   sts_window_last;
  logic         sts_framing;
  logic         bist_start = 1'b0;
  logic         bist_busy;
  logic         bist_done;
  logic [7:0]   bist_fail;

  csm_chain dut (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_data(in_data),
    .in_last(in_last),
    .in_tag(in_tag),
    .cfg_estimate(cfg_estimate),
    .cfg_iterations(cfg_iterations),
    .cfg_threshold(cfg_threshold),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_data(out_data),
    .out_last(out_last),
    .out_tag(out_tag),
    .out_noise(out_noise),
    .xp_valid(xp_valid),
    .xp_ready(xp_ready),
    .xp_command(xp_command),
    .xp_estimate(xp_estimate),
    .xp_tag(xp_tag),
    .xp_beat(xp_beat),
    .xp_data(xp_data),
    .xp_noise(xp_noise),
    .xc_valid(xc_valid),
    .xc_beat(xc_beat),
    .xc_data(xc_data),
    .xc_noise(xc_noise),
    .sts_busy(sts_busy),
    .sts_noise(sts_noise),
    .sts_window_first(sts_window_first),
    .sts_window_last(sts_window_last),
    .sts_framing(sts_framing),
    .bist_start(bist_start),
    .bist_busy(bist_busy),
    .bist_done(bist_done),
    .bist_fail(bist_fail)
  );

  // One vector: inputs are set before the call, at 0 ns of the vector
  task automatic vector(input bit pulse);
    #(RISE_NS);
    clk = pulse;
    #(FALL_NS - RISE_NS);
    clk = 1'b0;
    #(PERIOD_NS - FALL_NS);
  endtask

  // Watchdog
  initial begin
    #(2 * VECTORS * PERIOD_NS);
    $display("BENCH FAIL shift: watchdog at %0t", $realtime);
    $finish;
  end

  initial begin
    // Synchronous reset in functional mode, then its release
    repeat (RESET_VECTORS) vector(1'b1);
    rst_n = 1'b1;
    repeat (RESET_VECTORS) vector(1'b1);

    // test_setup
    test_mode = 1'b1;
    vector(1'b0);

    // Each load raises scan_en with the clocks low, then shifts random data
    // into every chain. The first load shifts out the state after power-up
    // and reset, which is largely constant, and because every scan flop
    // feeds the next from QN a constant pattern toggles every flop in every
    // cycle. From the second load on, random data leaves as it enters.
    $display("FIGURE shift_start_ns %0d", $rtoi($realtime));
    for (int load = 0; load < LOADS; load++) begin
      if (load == 1) begin
        $display("FIGURE second_load_ns %0d", $rtoi($realtime));
      end
      scan_en = 1'b1;
      vector(1'b0);
      for (int shift = 0; shift < LONGEST_CHAIN; shift++) begin
        scan_in = 6'($urandom);
        vector(1'b1);
      end
    end
    $display("FIGURE shift_end_ns %0d", $rtoi($realtime));

    $display("BENCH PASS");
    $finish;
  end

endmodule
