// Averaging step of one tap of the profile engine: the stored tap moved by
// the difference to the mean, shifted right. shift_four and shift_none
// choose the last shifter step, and both low clear it. The result lies
// between old and mean, so the 16-bit sum cannot wrap. It is a module of
// its own, like csm_profile_sum, so that synthesis maps each tap as a small
// network.
module csm_profile_average (
  input  logic [15:0] old,
  input  logic [15:0] mean,
  input  logic [1:0] shift,
  input  logic shift_four,
  input  logic shift_none,
  output logic [15:0] blended
);

  logic [16:0] difference;
  logic [16:0] shift_one;
  logic [16:0] shift_two;
  logic [15:0] step;

  assign difference = {1'b0, mean} - {1'b0, old};
  assign shift_one = shift[0] ? {difference[16], difference[16:1]} : difference;
  assign shift_two = shift[1] ? {{2{shift_one[16]}}, shift_one[16:2]} : shift_one;
  assign step = ({{4{shift_two[16]}}, shift_two[15:4]} & {16{shift_four}}) | (shift_two[15:0] & {16{shift_none}});
  assign blended = old + step;

endmodule
