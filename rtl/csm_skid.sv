// Two-entry skid buffer with a registered upstream ready. The main register
// drives the downstream side, and the skid register catches the beat that
// arrives in the cycle after the downstream side stalls. Hold keeps new
// beats out of the main register, indirect sends an arriving beat through
// the skid register first, and open lets ready rise in the next cycle.
module csm_skid #(
  parameter int WIDTH = 1
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic open,
  input  logic hold,
  input  logic indirect,
  input  logic in_valid,
  output logic in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic out_valid,
  input  logic out_ready,
  output logic [WIDTH-1:0] out_data,
  output logic skid_valid
);

  logic [WIDTH-1:0] skid_data;
  logic take;
  logic out_load;
  logic take_to_skid;
  logic skid_valid_next;
  logic main_clock;
  logic skid_clock;

  assign take = in_valid & in_ready;
  assign out_load = (!out_valid | out_ready) & !hold & (skid_valid | (take & !indirect));
  assign take_to_skid = take & !(out_load & !skid_valid);
  assign skid_valid_next = (skid_valid & !out_load) | take_to_skid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      out_valid <= out_load | (out_valid & !out_ready);
      skid_valid <= skid_valid_next;
      in_ready <= !skid_valid_next & open;
    end
  end

  // Data registers
  csm_clock_gate u_main_gate (
    .clk(clk),
    .enable(out_load),
    .scan_en(scan_en),
    .gclk(main_clock)
  );

  always_ff @(posedge main_clock) begin
    out_data <= skid_valid ? skid_data : in_data;
  end

  csm_clock_gate u_skid_gate (
    .clk(clk),
    .enable(take_to_skid),
    .scan_en(scan_en),
    .gclk(skid_clock)
  );

  always_ff @(posedge skid_clock) begin
    skid_data <= in_data;
  end

endmodule
