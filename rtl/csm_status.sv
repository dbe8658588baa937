// Core status words for the register file. The timeout counter and the
// sticky error bits take their clear pulses here, and an event in the cycle
// of its clear is kept. A partition's framing flag is a one-cycle pulse
// for each beat whose last flag disagrees with the count, so every bad
// estimate sets the error bit again after a clear.
module csm_status (
  input  logic clk,
  input  logic rst_n,

  input  logic [3:0] chain_busy,
  input  logic engine_idle,
  input  logic bist_busy,
  input  logic inputs_closed,
  input  logic [2:0] timeout_events,
  input  logic [3:0] tag_errors,
  input  logic [3:0] sts_framing,
  input  logic [3:0][15:0] sts_noise,
  input  logic [3:0][7:0] sts_window_first,
  input  logic [3:0][7:0] sts_window_last,
  input  logic clear_timeouts,
  input  logic [7:0] clear_errors,

  output logic [31:0] status_core,
  output logic [31:0] status_timeouts,
  output logic [31:0] status_errors,
  output logic [3:0][31:0] status_chain
);

  logic [15:0] timeouts;
  logic [7:0] errors;
  logic [16:0] timeouts_sum;
  logic [7:0] error_events;

  assign timeouts_sum = {1'b0, timeouts} + {14'd0, timeout_events};
  assign error_events = {sts_framing, tag_errors};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      timeouts <= '0;
      errors <= '0;
    end else begin
      if (clear_timeouts) begin
        timeouts <= {13'd0, timeout_events};
      end else if (timeouts_sum[16]) begin
        timeouts <= 16'hffff;
      end else begin
        timeouts <= timeouts_sum[15:0];
      end
      errors <= (errors & ~clear_errors) | error_events;
    end
  end

  assign status_core = {25'd0, inputs_closed, bist_busy, engine_idle, chain_busy};
  assign status_timeouts = {16'd0, timeouts};
  assign status_errors = {24'd0, errors};

  for (genvar c = 0; c < 4; c++) begin : g_chain
    assign status_chain[c] = {sts_window_last[c], sts_window_first[c], sts_noise[c]};
  end

endmodule
