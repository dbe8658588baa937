// Averaging step against its reference, over every input with at most one
// shift flag high
module csm_profile_average_equivalence (
  input logic [15:0] old,
  input logic [15:0] mean,
  input logic [1:0] shift,
  input logic shift_four,
  input logic shift_none
);

  logic [15:0] blended;
  logic [15:0] expected;

  csm_profile_average u_design (
    .old(old),
    .mean(mean),
    .shift(shift),
    .shift_four(shift_four),
    .shift_none(shift_none),
    .blended(blended)
  );

  csm_profile_average_reference u_reference (
    .old(old),
    .mean(mean),
    .shift(shift),
    .shift_four(shift_four),
    .shift_none(shift_none),
    .blended(expected)
  );

  always_comb begin
    assume (!(shift_four && shift_none));
    assert (blended == expected);
  end

endmodule
