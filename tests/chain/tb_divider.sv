// Random check of the Wiener-weight divider against its formula, with a
// floor of 0, floors at and above the power, taps outside the window and
// powers near full scale among the cases.
`timescale 1ns/1ps

module tb_divider;

  localparam int LATENCY = 8;
  localparam int CASES = 200000;

  logic        clk = 1'b0;
  logic [15:0] power;
  logic [16:0] difference;
  logic        in_window;
  logic [14:0] quotient;

  always #0.5 clk = ~clk;

  csm_divider dut (
    .clk(clk),
    .power(power),
    .difference(difference),
    .in_window(in_window),
    .quotient(quotient)
  );

  function automatic logic [14:0] expected(input logic [15:0] p, input logic [15:0] n, input logic w);
    longint q;
    if (!w || p <= n) begin
      return '0;
    end
    q = ((longint'(p) - longint'(n)) << 15) / longint'(p);
    return q > 32767 ? 15'd32767 : 15'(q);
  endfunction

  logic [14:0] want [$];
  int          errors = 0;

  initial begin
    for (int i = 0; i < CASES + LATENCY; i++) begin
      logic [15:0] p;
      logic [15:0] n;
      logic        w;
      case (i % 5)
        0: begin
          p = 16'($urandom);
          n = 16'($urandom);
        end
        1: begin
          p = 16'($urandom);
          n = '0;
        end
        2: begin
          p = 16'($urandom);
          n = p - 16'($urandom_range(0, 3));
        end
        3: begin
          p = 16'($urandom_range(0, 300));
          n = 16'($urandom_range(0, 300));
        end
        default: begin
          p = 16'hffff - 16'($urandom_range(0, 2));
          n = 16'($urandom_range(0, 5));
        end
      endcase
      w = $urandom_range(0, 7) != 0;
      @(negedge clk);
      power = p;
      difference = {1'b0, p} - {1'b0, n};
      in_window = w;
      want.push_back(expected(p, n, w));
      @(posedge clk);
      #0.1;
      if (i >= LATENCY - 1) begin
        automatic logic [14:0] q = want.pop_front();
        if (quotient !== q) begin
          errors++;
          if (errors <= 5) begin
            $display("error: case %0d: quotient %0d, expected %0d", i - LATENCY + 1, quotient, q);
          end
        end
      end
    end
    if (errors == 0) begin
      $display("DIVIDER PASS: %0d quotients", CASES);
    end else begin
      $display("DIVIDER FAIL: %0d of %0d quotients wrong", errors, CASES);
    end
    $finish;
  end

endmodule
