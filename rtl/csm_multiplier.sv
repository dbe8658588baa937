// One partial product of a 16x16 multiply: the 16-bit signed operand times
// one byte of the other, the low byte unsigned and the high byte signed.
module csm_multiplier #(
  parameter bit SIGNED_BYTE = 1'b0
) (
  input  logic signed [15:0] operand,
  input  logic [7:0]         byte_operand,
  output logic signed [23:0] product
);

  logic signed [8:0] extended_byte;

  assign extended_byte = SIGNED_BYTE ? {byte_operand[7], byte_operand} : {1'b0, byte_operand};
  assign product = operand * extended_byte;

endmodule
