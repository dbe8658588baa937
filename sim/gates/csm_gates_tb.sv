// Runs of csm_top on its RTL or on the final netlists of all levels.
// +run=reset (Icarus, four-state): no control output may be unknown once
// the three resets have acted. +run=bist: March C- started through the TAP
// must end done with an empty fail map, read back through the TAP.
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

  // TAP: TMS and TDI change on the falling edge, TDO is read on the rising one
  task automatic tap_step(input logic tms, input logic tdi, output logic tdo);
    @(negedge tck);
    tap_tms = tms;
    tap_tdi = tdi;
    @(posedge tck);
    tdo = tap_tdo;
  endtask

  // From Run-Test/Idle through a scan of IR (ir = 1) or DR and back
  task automatic tap_scan(input logic ir, input int bits, input logic [63:0] data_in,
                          output logic [63:0] data_out);
    logic tdo;
    tap_step(1'b1, 1'b0, tdo);
    if (ir) begin
      tap_step(1'b1, 1'b0, tdo);
    end
    tap_step(1'b0, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    data_out = '0;
    for (int bit_index = 0; bit_index < bits; bit_index++) begin
      tap_step(bit_index == bits - 1, data_in[bit_index], tdo);
      data_out[bit_index] = tdo;
    end
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
  endtask

  task automatic run_bist();
    logic [63:0] captured;
    logic tdo;
    int polls;
    int busy_polls;

    // IEEE 1149.1: Test-Logic-Reset, then Run-Test/Idle
    repeat (5) tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);

    // The interface's IDCODE first, to show the TAP path works
    tap_scan(1'b0, 32, '0, captured);
    if (captured[31:0] !== 32'h1c5a_0001) begin
      $display("BIST FAIL: IDCODE reads %h", captured[31:0]);
      $fatal(1);
    end

    // MBIST_CTRL: set the start level
    tap_scan(1'b1, 4, 64'b0100, captured);
    tap_scan(1'b0, 1, 64'b1, captured);

    // MBIST_STATUS until done: [0] busy, [1] done, [2] not_run, [38:3] fail map.
    // The first poll comes about 1,400 core cycles after the start, inside
    // the 2,560 of March C-, so a run that ends before it has not tested
    // every word.
    tap_scan(1'b1, 4, 64'b0101, captured);
    polls = 0;
    busy_polls = 0;
    do begin
      repeat (50) @(posedge tck);
      tap_scan(1'b0, 39, '0, captured);
      polls++;
      busy_polls += (captured[0] === 1'b1);
    end while (captured[1] !== 1'b1 && polls < 40);
    $display("MBIST_STATUS busy %b, done %b, not_run %b, fail map %h after %0d polls",
             captured[0], captured[1], captured[2], captured[38:3], polls);
    $display("FIGURE bist_polls %0d", polls);
    if (captured[1] !== 1'b1 || captured[0] !== 1'b0 || captured[2] !== 1'b0 || captured[38:3] !== '0) begin
      $display("BIST FAIL: busy %b, done %b, not_run %b, fail map %h; expected done with an empty fail map",
               captured[0], captured[1], captured[2], captured[38:3]);
      $fatal(1);
    end
    if (busy_polls == 0) begin
      $display("BIST FAIL: done without a poll that saw it busy, sooner than March C- can run");
      $fatal(1);
    end
    $display("BIST PASS");
  endtask

  // The resets act at clock edges, so the four-state check starts after
  // eight TAP clocks of reset, the slowest domain, and runs on after
  // release until the configuration has reached the core.
  initial begin
    string run;

    if (!$value$plusargs("run=%s", run) || !(run == "reset" || run == "bist")) begin
      $display("FAIL: give +run=reset or +run=bist");
      $fatal(1);
    end
    #160;
    checking = (run == "reset");
    #160;
    @(negedge tck);
    trst_n = 1'b1;
    @(negedge hclk);
    hresetn = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    repeat (4000) @(negedge clk);

    if (run == "reset") begin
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
    end else begin
      run_bist();
    end
    $finish;
  end

endmodule
