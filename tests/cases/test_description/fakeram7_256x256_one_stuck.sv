// fakeram7_256x256 with bit 200 of word 99 stuck at 1 in profile SRAM 2
// only, so that the fail map must name that SRAM alone, at bit 32 + 2
module fakeram7_256x256 (
  output logic [255:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [255:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [255:0] mem [256];
  logic stuck;

  initial begin
    stuck = ($sformatf("%m") == "stil_replay_tb.u_design.u_profile.g_sram[2].u_sram.u_macro");
  end

  always_ff @(posedge clk) begin
    if (ce_in) begin
      rd_out <= mem[addr_in];
      if (we_in) begin
        mem[addr_in] <= (stuck && addr_in == 8'd99) ? (wd_in | (256'd1 << 200)) : wd_in;
      end
    end
  end

endmodule
