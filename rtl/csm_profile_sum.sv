// Mean of the chains that took part, for one tap of the profile engine.
// The four powers pass two carry-save levels, so one carry-propagate adder
// remains. The sum of four 16-bit powers is below 2^18, so the mean needs
// no saturation. It is a module of its own so that synthesis maps each tap
// as a small network, which gave much shallower logic than mapping all 16
// taps with the engine's control.
module csm_profile_sum (
  input  logic [3:0][15:0] value,
  input  logic [3:0] chains,
  output logic [15:0] mean
);

  logic [3:0][17:0] term;
  logic [17:0] save_first;
  logic [17:0] carry_first;
  logic [17:0] save_second;
  logic [17:0] carry_second;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      term[c] = chains[c] ? {2'd0, value[c]} : 18'd0;
    end
  end

  assign save_first = term[0] ^ term[1] ^ term[2];
  assign carry_first = ((term[0] & term[1]) | (term[0] & term[2]) | (term[1] & term[2])) << 1;
  assign save_second = save_first ^ carry_first ^ term[3];
  assign carry_second = ((save_first & carry_first) | (save_first & term[3]) | (carry_first & term[3])) << 1;
  assign mean = 16'((save_second + carry_second) >> 2);

endmodule
