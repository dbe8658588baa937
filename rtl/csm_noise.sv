// Noise floor of the chain: the sum of the powers of taps 384 to 639, one a
// cycle from the last inverse stage, and N_own = usat16(sum >> 8). The sum of
// 256 powers fits in 24 bits, so the shift alone never exceeds 16 bits.
module csm_noise (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        power_valid,
  input  logic [15:0] power,
  output logic [15:0] own_floor
);

  logic [23:0] sum;

  always_ff @(posedge clk) begin
    if (power_valid) begin
      sum <= sum + 24'(power);
    end
    if (clear) begin
      sum <= '0;
    end
    if (!rst_n) begin
      sum <= '0;
    end
  end

  assign own_floor = sum[23:8];

endmodule
