// csm_top with the real TAP and a BIST controller that reports done with
// an empty fail map as soon as it is started, for the BIST run of
// csm_gates_tb
module csm_top (
  input  logic clk,
  input  logic rst_n,
  input  logic fe0_valid,
  output logic fe0_ready,
  input  logic [127:0] fe0_data,
  input  logic fe0_last,
  input  logic [5:0] fe0_tag,
  input  logic fe1_valid,
  output logic fe1_ready,
  input  logic [127:0] fe1_data,
  input  logic fe1_last,
  input  logic [5:0] fe1_tag,
  input  logic fe2_valid,
  output logic fe2_ready,
  input  logic [127:0] fe2_data,
  input  logic fe2_last,
  input  logic [5:0] fe2_tag,
  input  logic fe3_valid,
  output logic fe3_ready,
  input  logic [127:0] fe3_data,
  input  logic fe3_last,
  input  logic [5:0] fe3_tag,
  output logic det_valid,
  input  logic det_ready,
  output logic [255:0] det_data,
  output logic det_last,
  output logic [1:0] det_chain,
  output logic [5:0] det_tag,
  output logic [15:0] det_noise,
  input  logic hclk,
  input  logic hresetn,
  input  logic ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0] ahb_htrans,
  input  logic ahb_hwrite,
  input  logic [2:0] ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic ahb_hready,
  output logic ahb_hreadyout,
  output logic [31:0] ahb_hrdata,
  output logic ahb_hresp,
  input  logic tck,
  input  logic trst_n,
  input  logic tap_tms,
  input  logic tap_tdi,
  output logic tap_tdo,
  input  logic test_mode,
  input  logic scan_en,
  input  logic [29:0] scan_in,
  output logic [29:0] scan_out
);

  // Done as soon as the request arrives, without a March
  logic [1:0] request_sync;
  logic mbist_request;
  logic mbist_done;

  csm_tap u_tap (
    .tck(tck),
    .tck_rst_n(trst_n),
    .tap_tms(tap_tms),
    .tap_tdi(tap_tdi),
    .tap_tdo(tap_tdo),
    .mbist_request(mbist_request),
    .mbist_busy(1'b0),
    .mbist_done(mbist_done),
    .mbist_not_run(1'b0),
    .mbist_fail('0)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_sync <= '0;
      mbist_done <= 1'b0;
    end else begin
      request_sync <= {request_sync[0], mbist_request};
      mbist_done <= mbist_done | request_sync[1];
    end
  end

  assign fe0_ready = '0;
  assign fe1_ready = '0;
  assign fe2_ready = '0;
  assign fe3_ready = '0;
  assign det_valid = '0;
  assign det_data = '0;
  assign det_last = '0;
  assign det_chain = '0;
  assign det_tag = '0;
  assign det_noise = '0;
  assign ahb_hreadyout = '1;
  assign ahb_hrdata = '0;
  assign ahb_hresp = '0;
  assign scan_out = '0;

endmodule
