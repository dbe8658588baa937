`timescale 1ns/1ps

// Scan shift of csm_top at 100 MHz, the activity for the shift power
module csm_top_shift_tb;

  // Shift waveform table of the hand-off STIL, the same for all three clocks
  localparam realtime PERIOD_NS = 10.0;
  localparam realtime RISE_NS = 6.5;
  localparam realtime FALL_NS = 9.5;

  // Three loads of the chain test, as long as the longest chain of the
  // top's chain description
  localparam int LOADS = 3;
  localparam int LONGEST_CHAIN = 844;
  localparam int RESET_VECTORS = 8;
  localparam int VECTORS = 2 * RESET_VECTORS + 1 + LOADS * (LONGEST_CHAIN + 1);

  // Core, front end and detector
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         fe0_valid = 1'b0;
  logic         fe0_ready;
  logic [127:0] fe0_data = '0;
  logic         fe0_last = 1'b0;
  logic [5:0]   fe0_tag = '0;
  logic         fe1_valid = 1'b0;
  logic         fe1_ready;
  logic [127:0] fe1_data = '0;
  logic         fe1_last = 1'b0;
  logic [5:0]   fe1_tag = '0;
  logic         fe2_valid = 1'b0;
  logic         fe2_ready;
  logic [127:0] fe2_data = '0;
  logic         fe2_last = 1'b0;
  logic [5:0]   fe2_tag = '0;
  logic         fe3_valid = 1'b0;
  logic         fe3_ready;
  logic [127:0] fe3_data = '0;
  logic         fe3_last = 1'b0;
  logic [5:0]   fe3_tag = '0;
  logic         det_valid;
  logic         det_ready = 1'b1;
  logic [255:0] det_data;
  logic         det_last;
  logic [1:0]   det_chain;
  logic [5:0]   det_tag;
  logic [15:0]  det_noise;

  // AHB-Lite
  logic         hclk = 1'b0;
  logic         hresetn = 1'b0;
  logic         ahb_hsel = 1'b0;
  logic [11:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = '0;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize = '0;
  logic [31:0]  ahb_hwdata = '0;
  logic         ahb_hready = 1'b1;
  logic         ahb_hreadyout;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hresp;

  // TAP and test
  logic         tck = 1'b0;
  logic         trst_n = 1'b0;
  logic         tap_tms = 1'b0;
  logic         tap_tdi = 1'b0;
  logic         tap_tdo;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [29:0]  scan_in = '0;
  logic [29:0]  scan_out;

  csm_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .fe0_valid(fe0_valid),
    .fe0_ready(fe0_ready),
    .fe0_data(fe0_data),
    .fe0_last(fe0_last),
    .fe0_tag(fe0_tag),
    .fe1_valid(fe1_valid),
    .fe1_ready(fe1_ready),
    .fe1_data(fe1_data),
    .fe1_last(fe1_last),
    .fe1_tag(fe1_tag),
    .fe2_valid(fe2_valid),
    .fe2_ready(fe2_ready),
    .fe2_data(fe2_data),
    .fe2_last(fe2_last),
    .fe2_tag(fe2_tag),
    .fe3_valid(fe3_valid),
    .fe3_ready(fe3_ready),
    .fe3_data(fe3_data),
    .fe3_last(fe3_last),
    .fe3_tag(fe3_tag),
    .det_valid(det_valid),
    .det_ready(det_ready),
    .det_data(det_data),
    .det_last(det_last),
    .det_chain(det_chain),
    .det_tag(det_tag),
    .det_noise(det_noise),
    .hclk(hclk),
    .hresetn(hresetn),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hresp(ahb_hresp),
    .tck(tck),
    .trst_n(trst_n),
    .tap_tms(tap_tms),
    .tap_tdi(tap_tdi),
    .tap_tdo(tap_tdo),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // One vector: inputs are set before the call, at 0 ns of the vector
  task automatic vector(input bit pulse);
    #(RISE_NS);
    clk = pulse;
    hclk = pulse;
    tck = pulse;
    #(FALL_NS - RISE_NS);
    clk = 1'b0;
    hclk = 1'b0;
    tck = 1'b0;
    #(PERIOD_NS - FALL_NS);
  endtask

  // Watchdog
  initial begin
    #(2 * VECTORS * PERIOD_NS);
    $display("BENCH FAIL shift: watchdog at %0t", $realtime);
    $finish;
  end

  initial begin
    // All three resets in functional mode, released together; the release
    // synchronizers and the partitions' reset pipeline take five edges
    repeat (RESET_VECTORS) vector(1'b1);
    rst_n = 1'b1;
    hresetn = 1'b1;
    trst_n = 1'b1;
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
        scan_in = 30'($urandom);
        vector(1'b1);
      end
    end
    $display("FIGURE shift_end_ns %0d", $rtoi($realtime));

    $display("BENCH PASS");
    $finish;
  end

endmodule
