// Bank addresses of one butterfly. Operand q of butterfly b in stage s is b
// with the base-4 digit q inserted at digit 4 - s (inverse transform, natural
// positions) or, for the forward transform, the digit-reversed b with q
// inserted at digit s. Every operand lies in bank (digit sum of b + q) mod 4,
// so the banks of one butterfly are a rotation of its lanes. At two lanes a
// request carries the pair of operands 2h and 2h + 1, and base is the bank
// of the pair's first operand.
module csm_agu
  import csm_pkg::LANES;
(
  input  logic [2:0]      stage,
  input  logic [7:0]      butterfly,
  input  logic            reverse,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic            half,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [1:0]      base,
  output logic [3:0][7:0] bank_address
);

  logic [1:0]            digit [4];
  logic [LANES-1:0][7:0] lane_address;
  logic [1:0]            first_operand;

  // Digits of the butterfly number
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      digit[i] = butterfly[2 * i +: 2];
    end
  end

  assign first_operand = LANES == 4 ? 2'd0 : {half, 1'b0};

  // Lane addresses: the four upper digits of each position
  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      logic [1:0] q;
      q = first_operand + 2'(i);
      if (!reverse) begin
        case (stage)
          3'd0: lane_address[i] = {q, digit[3], digit[2], digit[1]};
          3'd1: lane_address[i] = {digit[3], q, digit[2], digit[1]};
          3'd2: lane_address[i] = {digit[3], digit[2], q, digit[1]};
          3'd3: lane_address[i] = {digit[3], digit[2], digit[1], q};
          default: lane_address[i] = butterfly;
        endcase
      end else begin
        case (stage)
          3'd0: lane_address[i] = {digit[0], digit[1], digit[2], digit[3]};
          3'd1: lane_address[i] = {digit[0], digit[1], digit[2], q};
          3'd2: lane_address[i] = {digit[0], digit[1], q, digit[2]};
          3'd3: lane_address[i] = {digit[0], q, digit[1], digit[2]};
          default: lane_address[i] = {q, digit[0], digit[1], digit[2]};
        endcase
      end
    end
  end

  // Bank rotation; at two lanes the banks outside the pair take either address
  assign base = digit[0] + digit[1] + digit[2] + digit[3] + first_operand;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      logic [1:0] lane;
      lane = 2'(k) - base;
      bank_address[k] = lane_address[LANES == 4 ? int'(lane) : int'(lane[0])];
    end
  end

endmodule
