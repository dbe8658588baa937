// Bank addresses of one butterfly. Operand q of butterfly b in stage s is b
// with the base-4 digit q inserted at digit 4 - s (inverse transform, natural
// positions) or, for the forward transform, the digit-reversed b with q
// inserted at digit s. Every 2'(q) lies in bank (digit sum of b + q) mod 4,
// so the banks of one butterfly are a rotation of its lanes.
module csm_agu (
  input  logic [2:0]      stage,
  input  logic [7:0]      butterfly,
  input  logic            reverse,
  output logic [1:0]      base,
  output logic [3:0][7:0] bank_address
);

  logic [1:0]      digit [4];
  logic [3:0][7:0] lane_address;

  // Digits of the butterfly number
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      digit[i] = butterfly[2 * i +: 2];
    end
  end

  // Lane addresses: the four upper digits of each position
  always_comb begin
    for (int q = 0; q < 4; q++) begin
      if (!reverse) begin
        case (stage)
          3'd0: lane_address[q] = {2'(q), digit[3], digit[2], digit[1]};
          3'd1: lane_address[q] = {digit[3], 2'(q), digit[2], digit[1]};
          3'd2: lane_address[q] = {digit[3], digit[2], 2'(q), digit[1]};
          3'd3: lane_address[q] = {digit[3], digit[2], digit[1], 2'(q)};
          default: lane_address[q] = butterfly;
        endcase
      end else begin
        case (stage)
          3'd0: lane_address[q] = {digit[0], digit[1], digit[2], digit[3]};
          3'd1: lane_address[q] = {digit[0], digit[1], digit[2], 2'(q)};
          3'd2: lane_address[q] = {digit[0], digit[1], 2'(q), digit[2]};
          3'd3: lane_address[q] = {digit[0], 2'(q), digit[1], digit[2]};
          default: lane_address[q] = {2'(q), digit[0], digit[1], digit[2]};
        endcase
      end
    end
  end

  // Bank rotation
  assign base = digit[0] + digit[1] + digit[2] + digit[3];

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      bank_address[k] = lane_address[2'(k) - base];
    end
  end

endmodule
