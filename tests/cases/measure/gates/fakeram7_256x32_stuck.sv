// fakeram7_256x32 with bit 7 of word 17 stuck at 0, which March C- must find
module fakeram7_256x32 (
  output logic [31:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [31:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [31:0] mem [256];

  always_ff @(posedge clk) begin
    if (ce_in) begin
      rd_out <= mem[addr_in];
      if (we_in) begin
        mem[addr_in] <= (addr_in == 8'd17) ? (wd_in & ~32'h80) : wd_in;
      end
    end
  end

endmodule
