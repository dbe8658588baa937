module csm_reset (
  input  logic clk,
  input  logic hclk,
  input  logic tck,
  input  logic rst_n,
  input  logic hresetn,
  input  logic trst_n,
  input  logic test_mode,
  output logic core_rst_n,
  output logic chain_rst_n,
  output logic hclk_rst_n,
  output logic tck_rst_n
);

  // Each domain's reset is asserted with its port and released through a
  // csm_sync clocked in that domain. The flops have synchronous resets
  // only, so every output is the AND of the raw port with the released
  // value, and test mode hands the port straight to the logic.

  logic core_release;
  logic hclk_release;
  logic tck_release;
  logic [2:0] chain_pipeline;

  // Release synchronizers
  csm_sync u_core_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(1'b1),
    .q(core_release)
  );

  csm_sync u_hclk_sync (
    .clk(hclk),
    .rst_n(hresetn),
    .d(1'b1),
    .q(hclk_release)
  );

  csm_sync u_tck_sync (
    .clk(tck),
    .rst_n(trst_n),
    .d(1'b1),
    .q(tck_release)
  );

  // Partition reset pipeline
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chain_pipeline <= '0;
    end else begin
      chain_pipeline <= {chain_pipeline[1:0], core_release};
    end
  end

  // Outputs
  assign core_rst_n = rst_n & (core_release | test_mode);
  assign chain_rst_n = rst_n & (chain_pipeline[2] | test_mode);
  assign hclk_rst_n = hresetn & (hclk_release | test_mode);
  assign tck_rst_n = trst_n & (tck_release | test_mode);

endmodule
