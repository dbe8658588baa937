// Four-state run of csm_top on its RTL or on the final netlists of all
// levels (Icarus, +run=reset): no control output may be unknown once the
// three resets have acted.
`timescale 1ns/1ps

module csm_gates_tb;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic tck = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;
  logic trst_n = 1'b0;

  // Inputs idle
  logic [3:0] fe_valid = '0;
  logic [127:0] fe_data = '0;
  logic fe_last = 1'b0;
  logic [5:0] fe_tag = '0;
  logic det_ready = 1'b1;
  logic ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = '0;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  logic ahb_hready = 1'b1;
  logic tap_tms = 1'b1;
  logic tap_tdi = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [29:0] scan_in = '0;

  // Outputs
  logic [3:0] fe_ready;
  logic det_valid;
  logic [255:0] det_data;
  logic det_last;
  logic [1:0] det_chain;
  logic [5:0] det_tag;
  logic [15:0] det_noise;
  logic ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic ahb_hresp;
  logic tap_tdo;
  logic [29:0] scan_out;

  csm_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .fe0_valid(fe_valid[0]),
    .fe0_ready(fe_ready[0]),
    .fe0_data(fe_data),
    .fe0_last(fe_last),
    .fe0_tag(fe_tag),
    .fe1_valid(fe_valid[1]),
    .fe1_ready(fe_ready[1]),
    .fe1_data(fe_data),
    .fe1_last(fe_last),
    .fe1_tag(fe_tag),
    .fe2_valid(fe_valid[2]),
    .fe2_ready(fe_ready[2]),
    .fe2_data(fe_data),
    .fe2_last(fe_last),
    .fe2_tag(fe_tag),
    .fe3_valid(fe_valid[3]),
    .fe3_ready(fe_ready[3]),
    .fe3_data(fe_data),
    .fe3_last(fe_last),
    .fe3_tag(fe_tag),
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

  // Clocks: 909 ps, 2.5 ns, 20 ns
  always begin
    #0.454 clk = 1'b1;
    #0.455 clk = 1'b0;
  end

  always #1.25 hclk = ~hclk;
  always #10 tck = ~tck;

  // Control outputs, checked at every falling core edge. scan_out is none:
  // in a netlist it carries the last flop of each chain, which may be a
  // datapath flop that no reset reaches.
  localparam int OUTPUTS = 6;
  string output_name [OUTPUTS] = '{"fe_ready", "det_valid", "det_last", "ahb_hreadyout",
                                   "ahb_hresp", "tap_tdo"};
  logic checking = 1'b0;
  int unknowns = 0;
  int unknown_samples [OUTPUTS];

  task automatic check(input int index, input logic [29:0] value);
    if ($isunknown(value)) begin
      unknowns++;
      if (unknown_samples[index] == 0) begin
        $display("%.3f ns: %s is %b", $realtime, output_name[index], value);
      end
      unknown_samples[index]++;
    end
  endtask

  always @(negedge clk) begin
    if (checking) begin
      check(0, 30'(fe_ready));
      check(1, 30'(det_valid));
      check(2, 30'(det_last));
      check(3, 30'(ahb_hreadyout));
      check(4, 30'(ahb_hresp));
      check(5, 30'(tap_tdo));
    end
  end

  // The resets act at clock edges, so the four-state check starts after
  // eight TAP clocks of reset, the slowest domain, and runs on after
  // release until the configuration has reached the core.
  initial begin
    string run;

    if (!$value$plusargs("run=%s", run) || run != "reset") begin
      $display("FAIL: give +run=reset");
      $fatal(1);
    end
    #160;
    checking = 1'b1;
    #160;
    @(negedge tck);
    trst_n = 1'b1;
    @(negedge hclk);
    hresetn = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    repeat (4000) @(negedge clk);

    if (unknowns != 0) begin
      for (int index = 0; index < OUTPUTS; index++) begin
        if (unknown_samples[index] != 0) begin
          $display("FAIL %s unknown in %0d samples", output_name[index], unknown_samples[index]);
        end
      end
      $display("RESET STATE FAIL: %0d unknown control output samples after reset", unknowns);
      $fatal(1);
    end
    $display("fe_ready %b, det_valid %b, ahb_hreadyout %b, ahb_hresp %b, tap_tdo %b",
             fe_ready, det_valid, ahb_hreadyout, ahb_hresp, tap_tdo);
    $display("RESET STATE PASS");
    $finish;
  end

endmodule
