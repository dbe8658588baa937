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
  logic main_enable;
  logic skid_enable;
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

  // Data registers. The gates sit at the head of the clock branch, too early
  // for in_valid from the front-end port, so they are enabled from registers
  // as if a beat arrived whenever in_ready is high. A load without a beat
  // leaves its valid flag low, and in_ready is low while skid_valid is high,
  // so no valid beat is overwritten.
  assign main_enable = (!out_valid | out_ready) & !hold & (skid_valid | (in_ready & !indirect));
  assign skid_enable = in_ready & !main_enable;

  csm_clock_gate u_main_gate (
    .clk(clk),
    .enable(main_enable),
    .scan_en(scan_en),
    .gclk(main_clock)
  );

  always_ff @(posedge main_clock) begin
    out_data <= skid_valid ? skid_data : in_data;
  end

  csm_clock_gate u_skid_gate (
    .clk(clk),
    .enable(skid_enable),
    .scan_en(scan_en),
    .gclk(skid_clock)
  );

  always_ff @(posedge skid_clock) begin
    skid_data <= in_data;
  end

  // Every beat stored is loaded
  assert property (@(posedge clk) disable iff (!rst_n) out_load |-> main_enable);
  assert property (@(posedge clk) disable iff (!rst_n) take_to_skid |-> skid_enable);
  assert property (@(posedge clk) disable iff (!rst_n) skid_valid |-> !skid_enable);

endmodule
