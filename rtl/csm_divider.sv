// Wiener weight q = floor(((P - N) << 15) / P) for a tap inside the window
// with P > N, and 0 for any other tap. Restoring division, one quotient bit
// in the first stage and two in each of the seven after it, so the quotient
// leaves the last register eight cycles after the inputs. With N = 0 the
// remainder stays equal to the divisor and every bit is 1, which gives the
// limit of 32,767 that a 15-bit fraction can hold.
module csm_divider (
  input  logic        clk,
  input  logic [15:0] power,
  input  logic [15:0] floor,
  input  logic        in_window,
  output logic [14:0] quotient
);

  localparam int STAGES = 8;

  logic [STAGES-2:0][15:0] remainder;
  logic [STAGES-2:0][15:0] divisor;
  logic [STAGES-1:0][14:0] bits;

  // One restoring step: double the remainder and subtract the divisor if it fits
  function automatic logic [16:0] step(input logic [15:0] partial, input logic [15:0] denominator);
    logic [16:0] doubled;
    logic [16:0] reduced;
    doubled = {partial, 1'b0};
    reduced = doubled - {1'b0, denominator};
    if (!reduced[16]) begin
      return {1'b1, reduced[15:0]};
    end
    return {1'b0, doubled[15:0]};
  endfunction

  // First stage: difference, validity and bit 14
  always_ff @(posedge clk) begin
    logic [16:0] difference;
    logic        valid;
    logic [15:0] start;
    logic [15:0] denominator;
    logic [16:0] result;
    difference = {1'b0, power} - {1'b0, floor};
    valid = in_window && !difference[16] && difference != '0;
    start = valid ? difference[15:0] : '0;
    denominator = valid ? power : 16'hffff;
    result = step(start, denominator);
    remainder[0] <= result[15:0];
    divisor[0] <= denominator;
    bits[0] <= {result[16], 14'd0};
  end

  // Two bits a stage; the last stage keeps only the quotient
  for (genvar s = 1; s < STAGES; s++) begin : g_stage
    logic [16:0] first;
    logic        second_bit;

    assign first = step(remainder[s - 1], divisor[s - 1]);

    if (s < STAGES - 1) begin : g_remainder
      logic [16:0] second;

      assign second = step(first[15:0], divisor[s - 1]);
      assign second_bit = second[16];

      always_ff @(posedge clk) begin
        remainder[s] <= second[15:0];
        divisor[s] <= divisor[s - 1];
      end
    end else begin : g_last
      assign second_bit = {first[15:0], 1'b0} >= {1'b0, divisor[s - 1]};
    end

    always_ff @(posedge clk) begin
      bits[s] <= bits[s - 1];
      bits[s][15 - 2 * s] <= first[16];
      bits[s][14 - 2 * s] <= second_bit;
    end
  end

  assign quotient = bits[STAGES - 1];

endmodule
