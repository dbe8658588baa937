// Merge of the four partitions' output streams into the detector port. It
// sends whole estimates, one after another, and picks the next chain in
// round-robin order from the chain after the one it sent last. The detector
// register is the only storage, so out_ready is high only while it is empty
// and the port moves at most one beat every two cycles, which is the rate
// at which a four-lane partition produces them (one beat every four cycles
// at two lanes).
module csm_merge (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic [3:0] out_valid,
  output logic [3:0] out_ready,
  input  logic [3:0][255:0] out_data,
  input  logic [3:0] out_last,
  input  logic [3:0][5:0] out_tag,
  input  logic [3:0][15:0] out_noise,

  output logic det_valid,
  input  logic det_ready,
  output logic [255:0] det_data,
  output logic det_last,
  output logic [1:0] det_chain,
  output logic [5:0] det_tag,
  output logic [15:0] det_noise
);

  logic sending;
  logic [1:0] chain;
  logic [1:0] last_sent;
  logic [3:0] waiting;
  logic found;
  logic [1:0] next_chain;
  logic take;
  logic take_last;
  logic sending_next;
  logic [1:0] chain_next;
  logic det_valid_next;
  logic det_clock;

  // Round robin over chains with an estimate ready
  always_comb begin
    found = 1'b0;
    next_chain = last_sent;
    for (int step = 1; step <= 4; step++) begin
      if (!found && waiting[2'(last_sent + 2'(step))]) begin
        found = 1'b1;
        next_chain = 2'(last_sent + 2'(step));
      end
    end
  end

  assign take = out_valid[chain] & out_ready[chain];
  assign take_last = take & out_last[chain];
  assign sending_next = sending ? !take_last : found;
  assign chain_next = sending ? chain : next_chain;
  assign det_valid_next = take | (det_valid & !det_ready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sending <= 1'b0;
      chain <= '0;
      last_sent <= 2'd3;
      waiting <= '0;
      out_ready <= '0;
      det_valid <= 1'b0;
      det_last <= 1'b0;
    end else begin
      sending <= sending_next;
      chain <= chain_next;
      if (take_last) begin
        last_sent <= chain;
      end
      for (int c = 0; c < 4; c++) begin
        waiting[c] <= out_valid[c] & !(take && chain == 2'(c));
        out_ready[c] <= sending_next & (chain_next == 2'(c)) & !det_valid_next;
      end
      det_valid <= det_valid_next;
      if (take) begin
        det_last <= out_last[chain];
      end
    end
  end

  // Detector register
  csm_clock_gate u_det_gate (
    .clk(clk),
    .enable(take),
    .scan_en(scan_en),
    .gclk(det_clock)
  );

  always_ff @(posedge det_clock) begin
    det_data <= out_data[chain];
    det_chain <= chain;
    det_tag <= out_tag[chain];
    det_noise <= out_noise[chain];
  end

endmodule
