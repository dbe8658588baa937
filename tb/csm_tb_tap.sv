`timescale 1ns/1ps

// TAP driver. TMS and TDI change after the falling edge of tck and TDO is
// sampled at the rising edge. Every IR scan checks the captured 0001, and
// TDO may change only while tck is low.
module csm_tb_tap (
  input  logic tck,
  input  logic trst_n,
  output logic tap_tms,
  output logic tap_tdi,
  input  logic tap_tdo
);

  import csm_tb_pkg::*;

  localparam logic [3:0] IR_CAPTURE = 4'b0001;

  bit checking = 1'b0;

  always @(tap_tdo) begin
    if (checking && trst_n === 1'b1 && tck === 1'b1) begin
      error($sformatf("tap_tdo changed to %b while tck is high", tap_tdo));
    end
  end

  task automatic step(logic tms, logic tdi, output logic tdo);
    @(negedge tck);
    #(DRIVE_DELAY);
    tap_tms = tms;
    tap_tdi = tdi;
    @(posedge tck);
    tdo = tap_tdo;
  endtask

  task automatic steps(logic tms, int count);
    logic tdo;

    repeat (count) begin
      step(tms, 1'b0, tdo);
    end
  endtask

  // Test-Logic-Reset by TMS, then Run-Test/Idle
  task automatic reset_by_tms();
    steps(1'b1, 5);
    steps(1'b0, 1);
  endtask

  // From Run-Test/Idle through Shift, back to Run-Test/Idle
  task automatic shift(logic [63:0] data_in, int length, output logic [63:0] data_out);
    logic tdo;

    data_out = '0;
    for (int i = 0; i < length; i++) begin
      step(i == length - 1, data_in[i], tdo);
      data_out[i] = tdo;
    end
    steps(1'b1, 1);
    steps(1'b0, 1);
  endtask

  // As shift, with a stay in Pause after bit pause_at - 1
  task automatic shift_paused(logic [63:0] data_in, int length, int pause_at, output logic [63:0] data_out);
    logic tdo;

    data_out = '0;
    for (int i = 0; i < length; i++) begin
      step(i == pause_at - 1 || i == length - 1, data_in[i], tdo);
      data_out[i] = tdo;
      if (i == pause_at - 1) begin
        steps(1'b0, 3);
        steps(1'b1, 1);
        steps(1'b0, 1);
      end
    end
    steps(1'b1, 1);
    steps(1'b0, 1);
  endtask

  task automatic scan_ir_paused(logic [3:0] code, int pause_at);
    logic [63:0] captured;

    steps(1'b1, 2);
    steps(1'b0, 2);
    shift_paused(64'(code), 4, pause_at, captured);
    if (captured[3:0] !== IR_CAPTURE) begin
      error($sformatf("TAP IR scan through Pause-IR captured %b, expected %b", captured[3:0], IR_CAPTURE));
    end
  endtask

  task automatic check_dr_paused(string what, logic [63:0] data_in, int length, int pause_at, logic [63:0] expected);
    logic [63:0] data_out;
    logic [63:0] used;

    used = length >= 64 ? '1 : (64'd1 << length) - 1;
    steps(1'b1, 1);
    steps(1'b0, 2);
    shift_paused(data_in, length, pause_at, data_out);
    if (((data_out ^ expected) & used) !== 64'd0) begin
      error($sformatf("TAP %s through Pause-DR: captured 0x%0h, expected 0x%0h", what, data_out & used,
                      expected & used));
    end
  endtask

  task automatic scan_ir(logic [3:0] code);
    logic [63:0] captured;

    steps(1'b1, 2);
    steps(1'b0, 2);
    shift(64'(code), 4, captured);
    if (captured[3:0] !== IR_CAPTURE) begin
      error($sformatf("TAP IR scan captured %b, expected %b", captured[3:0], IR_CAPTURE));
    end
  endtask

  task automatic scan_dr(logic [63:0] data_in, int length, output logic [63:0] data_out);
    steps(1'b1, 1);
    steps(1'b0, 2);
    shift(data_in, length, data_out);
  endtask

  // A data register scan whose captured bits must match
  task automatic check_dr(string what, logic [63:0] data_in, int length, logic [63:0] expected,
                          logic [63:0] mask = '1);
    logic [63:0] data_out;
    logic [63:0] used;

    used = length >= 64 ? '1 : (64'd1 << length) - 1;
    scan_dr(data_in, length, data_out);
    if (((data_out ^ expected) & mask & used) !== 64'd0) begin
      error($sformatf("TAP %s: captured 0x%0h, expected 0x%0h under mask 0x%0h", what, data_out & used,
                      expected & mask & used, mask & used));
    end
  endtask

  initial begin
    tap_tms = 1'b1;
    tap_tdi = 1'b0;
  end

endmodule
