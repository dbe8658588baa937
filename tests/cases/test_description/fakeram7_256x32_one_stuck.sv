// fakeram7_256x32 with bit 7 of word 17 stuck at 0 in bank 5 of u_chain2
// only, so that the fail map must name that SRAM alone, at bit 8 * 2 + 5
module fakeram7_256x32 (
  output logic [31:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [31:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [31:0] mem [256];
  logic stuck;

  initial begin
    stuck = ($sformatf("%m") == "stil_replay_tb.u_design.u_chain2.g_sram[5].u_sram.u_macro");
  end

  always_ff @(posedge clk) begin
    if (ce_in) begin
      rd_out <= mem[addr_in];
      if (we_in) begin
        mem[addr_in] <= (stuck && addr_in == 8'd17) ? (wd_in & ~32'h80) : wd_in;
      end
    end
  end

endmodule
