`timescale 1ns/1ps

package csm_tb_pkg;

  // Run state shared by the bench modules
  string test_name = "none";
  longint cycle = 0;
  int errors = 0;
  int error_limit = 5;

  // Vector sizes
  localparam int MAX_ESTIMATES = 12;
  localparam int IN_BEATS = 256;
  localparam int OUT_BEATS = 128;
  localparam int MAX_IN_LINES = MAX_ESTIMATES * IN_BEATS;
  localparam int MAX_OUT_LINES = MAX_ESTIMATES * OUT_BEATS;

  // Inputs change this long after the clock edge, so that no input moves in
  // the time step of an edge that a netlist's buffered clock may reach late.
  localparam realtime DRIVE_DELAY = 0.1ns;

  function automatic void error(string message);
    if (errors >= error_limit) begin
      return;
    end
    errors++;
    $display("error: %s, clk cycle %0d, %.1f ns: %s", test_name, cycle, $realtime, message);
    if (errors >= error_limit) begin
      $display("BENCH FAIL %s: %0d errors", test_name, errors);
      $finish;
    end
  endfunction

endpackage
