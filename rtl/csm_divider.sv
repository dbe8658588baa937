// Wiener weight q = floor(((P - N) << 15) / P) for a tap inside the window
// with P > N, and 0 for any other tap. Restoring division in radix 4: each
// stage compares four times the remainder with D, 2D and 3D at once (the
// last as a carry-save difference of D and 2D) and keeps the largest fitting
// multiple, which gives the same two bits as two radix-2 steps. The first stage gives one bit, the seven after it two each,
// and the quotient leaves the last register eight cycles after the inputs.
// With N = 0 the remainder stays equal to the divisor and every bit is 1,
// the limit of 32,767 that a 15-bit fraction can hold.
module csm_divider (
  input  logic        clk,
  input  logic [15:0] power,
  input  logic [16:0] difference,
  input  logic        in_window,
  output logic [14:0] quotient
);

  localparam int STAGES = 8;

  logic [STAGES-2:0][15:0] remainder;
  logic [STAGES-2:0][15:0] divisor;
  logic [STAGES-1:0][14:0] bits;

  // First stage: validity and bit 14
  always_ff @(posedge clk) begin
    logic        valid;
    logic [15:0] start;
    logic [15:0] denominator;
    logic [16:0] doubled;
    logic [16:0] reduced;
    valid = in_window && !difference[16] && difference != '0;
    start = valid ? difference[15:0] : '0;
    denominator = valid ? power : 16'hffff;
    doubled = {start, 1'b0};
    reduced = doubled - {1'b0, denominator};
    remainder[0] <= reduced[16] ? doubled[15:0] : reduced[15:0];
    divisor[0] <= denominator;
    bits[0] <= {!reduced[16], 14'd0};
  end

  // 4R - 3D = 4R + ~D + ~2D + 2, reduced carry-save before one adder; the
  // free low bit of the carries and the adder's carry-in give the 2
  function automatic logic [18:0] difference3(input logic [18:0] four, input logic [15:0] denominator);
    logic [18:0] once;
    logic [18:0] twice;
    logic [18:0] sum;
    logic [18:0] carry;
    once = ~19'(denominator);
    twice = ~{2'b00, denominator, 1'b0};
    sum = four ^ once ^ twice;
    carry = {((four[17:0] & once[17:0]) | (four[17:0] & twice[17:0]) | (once[17:0] & twice[17:0])), 1'b1};
    return sum + carry + 19'd1;
  endfunction

  // Two bits a stage; the last stage keeps only the quotient
  logic [STAGES-1:1][1:0]  digit;
  logic [STAGES-2:1][15:0] next;

  for (genvar s = 1; s < STAGES; s++) begin : g_stage
    logic [18:0] four;

    assign four = {1'b0, remainder[s - 1], 2'b00};

    if (s < STAGES - 1) begin : g_remainder
      // Bits 16 and 17 of a difference are 0 whenever it is taken
      /* verilator lint_off UNUSEDSIGNAL */
      logic [18:0] less1;
      logic [18:0] less2;
      logic [18:0] less3;
      /* verilator lint_on UNUSEDSIGNAL */

      assign less1 = four - 19'(divisor[s - 1]);
      assign less2 = four - {2'b00, divisor[s - 1], 1'b0};
      assign less3 = difference3(four, divisor[s - 1]);
      assign digit[s] = !less3[18] ? 2'd3 : !less2[18] ? 2'd2 : !less1[18] ? 2'd1 : 2'd0;

      // A fitting multiple leaves a remainder of at most D, 16 bits
      always_comb begin
        case (digit[s])
          2'd3: next[s] = 16'(less3);
          2'd2: next[s] = 16'(less2);
          2'd1: next[s] = 16'(less1);
          default: next[s] = 16'(four);
        endcase
      end
    end else begin : g_last
      // Only the sign of 4R - 3D is needed here
      /* verilator lint_off UNUSEDSIGNAL */
      logic [18:0] less3;
      /* verilator lint_on UNUSEDSIGNAL */

      assign less3 = difference3(four, divisor[s - 1]);
      assign digit[s] = !less3[18] ? 2'd3
                      : four >= {2'b00, divisor[s - 1], 1'b0} ? 2'd2
                      : four >= 19'(divisor[s - 1]) ? 2'd1 : 2'd0;
    end
  end

  // All stage registers in one process
  always_ff @(posedge clk) begin
    for (int s = 1; s < STAGES; s++) begin
      bits[s] <= bits[s - 1] | (15'(digit[s]) << (14 - 2 * s));
    end
    for (int s = 1; s < STAGES - 1; s++) begin
      remainder[s] <= next[s];
      divisor[s] <= divisor[s - 1];
    end
  end

  assign quotient = bits[STAGES - 1];

endmodule
