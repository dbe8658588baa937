// One capture pattern on the RTL, loaded through the chain description
`timescale 1ps/1ps

module capture_rtl_tb;

  `include "capture_rtl.svh"

  logic [DRIVES-1:0] drives [PATTERNS];
  logic [CELLS-1:0] loads [PATTERNS];

  initial begin
    string folder;
    int pattern;
    int period;
    int response;
    logic [OBSERVES-1:0] measured;
    logic [CELLS-1:0] launched;

    if (!$value$plusargs("data=%s", folder) || !$value$plusargs("pattern=%d", pattern)) begin
      $display("FAIL capture_rtl_tb: give +data=FOLDER and +pattern=N");
      $fatal(1);
    end
    if (pattern < 0 || pattern >= PATTERNS) begin
      $display("FAIL capture_rtl_tb: pattern %0d of %0d", pattern, PATTERNS);
      $fatal(1);
    end
    $readmemb({folder, "/rtl_drive.memb"}, drives);
    $readmemb({folder, "/rtl_load.memb"}, loads);
    if ($isunknown(drives[PATTERNS - 1]) || $isunknown(loads[PATTERNS - 1])) begin
      $display("FAIL capture_rtl_tb: %s does not hold %0d patterns", folder, PATTERNS);
      $fatal(1);
    end
    period = pattern_period[pattern];

    // End of the load: scan_en high, clocks low, every register that the
    // chains reach set as the shift left it and the rest unknown
    drive = drives[pattern];
    #1000;
    load_cells(loads[pattern]);

    // Capture procedure: scan_en low, inputs forced, outputs measured
    #9000;
    drive[SCAN_EN] = 1'b0;
    #15000;
    measured = observe;
    #5000;

    // Launch and capture pulses of the one clock
    #(period / 4) drive[pattern_clock[pattern]] = 1'b1;
    #(3 * period / 4 - period / 4) drive[pattern_clock[pattern]] = 1'b0;
    #(period - 3 * period / 4);
    launched = register_bit;
    #(period / 4) drive[pattern_clock[pattern]] = 1'b1;
    #(3 * period / 4 - period / 4) drive[pattern_clock[pattern]] = 1'b0;
    #(period - 3 * period / 4);

    response = $fopen($sformatf("%s/rtl_response_%0d.txt", folder, pattern), "w");
    $fwrite(response, "%b\n%b\n%b\ndone\n", measured, launched, register_bit);
    $fclose(response);
    $finish;
  end

endmodule
