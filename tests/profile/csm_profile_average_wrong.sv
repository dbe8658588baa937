// Averaging step with a wrong borrow on equal shifted-out bits, on which
// the equivalence proof must fail
module csm_profile_average (
  input  logic [15:0] old,
  input  logic [15:0] mean,
  input  logic [1:0] shift,
  input  logic shift_four,
  input  logic shift_none,
  output logic [15:0] blended
);

  logic [7:0] select;
  logic [15:0] mean_shifted;
  logic [15:0] old_shifted;
  logic [7:0] below;
  logic borrow;
  logic [15:0] sum;
  logic [15:0] carry;
  logic [15:0] group_generate;
  logic [15:0] group_propagate;

  // One-hot shift, all low to keep the tap
  always_comb begin
    for (int k = 0; k < 8; k++) begin
      select[k] = (k < 4 ? shift_none : shift_four) && shift == 2'(k);
    end
  end

  always_comb begin
    mean_shifted = '0;
    old_shifted = '0;
    for (int k = 0; k < 8; k++) begin
      mean_shifted |= (mean >> k) & {16{select[k]}};
      old_shifted |= (old >> k) & {16{select[k]}};
    end
  end

  // Bits shifted out
  always_comb begin
    below[0] = 1'b0;
    for (int k = 1; k < 8; k++) begin
      below[k] = (mean & ((16'd1 << k) - 16'd1)) <= (old & ((16'd1 << k) - 16'd1));
    end
  end

  assign borrow = |(below & select);

  // Carry-save of the three operands
  assign sum = old ^ mean_shifted ^ ~old_shifted;
  assign carry = {(old[14:0] & mean_shifted[14:0]) | (old[14:0] & ~old_shifted[14:0])
    | (mean_shifted[14:0] & ~old_shifted[14:0]), 1'b0};

  // Kogge-Stone prefix, which gives the sums for both carry-ins. It is
  // written out because two adders, one with the carry-in, mapped deeper.
  always_comb begin
    group_generate = sum & carry;
    group_propagate = sum ^ carry;
    for (int span = 1; span < 16; span *= 2) begin
      for (int i = 15; i >= span; i--) begin
        group_generate[i] = group_generate[i] | (group_propagate[i] & group_generate[i - span]);
        group_propagate[i] = group_propagate[i] & group_propagate[i - span];
      end
    end
  end

  assign blended = sum ^ carry ^ (borrow ? {group_generate[14:0], 1'b0}
    : {group_generate[14:0] | group_propagate[14:0], 1'b1});

endmodule
