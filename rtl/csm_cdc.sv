module csm_cdc
  import csm_pkg::*;
(
  input  logic hclk,
  input  logic hclk_rst_n,
  input  logic [3:0] h_chain_mask,
  input  logic [1:0] h_iterations,
  input  logic [2:0] h_avg_shift,
  input  logic [7:0] h_threshold,
  input  logic [15:0] h_timeout,
  input  logic h_cfg_write,
  input  logic h_clear_timeouts,
  input  logic [7:0] h_clear_errors,
  output logic h_config_pending,
  output logic h_core_in_reset,
  output logic [31:0] h_status_core,
  output logic [31:0] h_status_timeouts,
  output logic [31:0] h_status_errors,
  output logic [31:0] h_status_chain0,
  output logic [31:0] h_status_chain1,
  output logic [31:0] h_status_chain2,
  output logic [31:0] h_status_chain3,

  input  logic clk,
  input  logic core_rst_n,
  input  logic c_config_ready,
  input  logic [31:0] c_status_core,
  input  logic [31:0] c_status_timeouts,
  input  logic [31:0] c_status_errors,
  input  logic [31:0] c_status_chain0,
  input  logic [31:0] c_status_chain1,
  input  logic [31:0] c_status_chain2,
  input  logic [31:0] c_status_chain3,
  output logic c_config_valid,
  output logic c_config_writing,
  output logic [3:0] c_chain_mask,
  output logic [1:0] c_iterations,
  output logic [2:0] c_avg_shift,
  output logic [7:0] c_threshold,
  output logic [15:0] c_timeout,
  output logic c_clear_timeouts,
  output logic [7:0] c_clear_errors
);

  // The configuration and the clears cross from hclk to clk by a
  // four-phase handshake that rests at zero, the hclk side holding the
  // set in flops while its request is high. The core status crosses back
  // as a snapshot by a toggle handshake that repeats without pause. On
  // each side the data is sampled only on the synchronized handshake,
  // and each side waits after its own reset until the other has finished
  // with whatever that reset cut short.

  // hclk side
  logic [1:0] h_settle;
  logic h_settled;
  logic h_request;
  logic h_acknowledge_sync;
  logic h_reload_sync;
  logic h_deliver_sync;
  logic h_change_due;
  logic h_clear_timeouts_due;
  logic [7:0] h_clear_errors_due;
  logic h_start;
  logic h_in_flight;
  logic h_status_toggle_sync;
  logic h_status_acknowledge;
  logic h_copy;
  logic h_in_reset_sync;
  logic h_writing;

  // Held set, sampled by the clk side
  logic [3:0] hold_chain_mask;
  logic [1:0] hold_iterations;
  logic [2:0] hold_avg_shift;
  logic [7:0] hold_threshold;
  logic [15:0] hold_timeout;
  logic hold_config;
  logic hold_clear_timeouts;
  logic [7:0] hold_clear_errors;

  // clk side
  logic [3:0] c_settle;
  logic c_settled;
  logic c_request_sync;
  logic c_armed;
  logic c_acknowledge;
  logic c_capture;
  logic c_stale;
  logic c_deliver;
  logic c_reload;
  logic c_in_reset;
  logic c_status_toggle;
  logic c_status_acknowledge_sync;
  logic c_send;

  // Snapshot, sampled by the hclk side
  logic [31:0] snapshot_core;
  logic [31:0] snapshot_timeouts;
  logic [31:0] snapshot_errors;
  logic [31:0] snapshot_chain0;
  logic [31:0] snapshot_chain1;
  logic [31:0] snapshot_chain2;
  logic [31:0] snapshot_chain3;

  // hclk synchronizers
  csm_sync u_acknowledge_sync (
    .clk(hclk),
    .rst_n(hclk_rst_n),
    .d(c_acknowledge),
    .q(h_acknowledge_sync)
  );

  csm_sync u_reload_sync (
    .clk(hclk),
    .rst_n(hclk_rst_n),
    .d(c_reload),
    .q(h_reload_sync)
  );

  csm_sync u_deliver_sync (
    .clk(hclk),
    .rst_n(hclk_rst_n),
    .d(c_deliver),
    .q(h_deliver_sync)
  );

  csm_sync u_status_toggle_sync (
    .clk(hclk),
    .rst_n(hclk_rst_n),
    .d(c_status_toggle),
    .q(h_status_toggle_sync)
  );

  // Left without reset so that the flag is true in the first cycle after
  // an hclk reset, when the AHB slave performs a held access.
  csm_sync u_in_reset_sync (
    .clk(hclk),
    .rst_n(1'b1),
    .d(c_in_reset),
    .q(h_in_reset_sync)
  );

  // The acknowledge synchronizer shows its reset value for two cycles
  // after an hclk reset, so nothing is started before it shows the clk side.
  always_ff @(posedge hclk) begin
    if (!hclk_rst_n) begin
      h_settle <= '0;
    end else begin
      h_settle <= {h_settle[0], 1'b1};
    end
  end

  assign h_settled = h_settle[1];

  // Pending work
  assign h_start = h_settled & !h_request & !h_acknowledge_sync & (h_change_due | h_reload_sync | h_clear_timeouts_due | (|h_clear_errors_due));

  // A reset of hclk alone sends the default set
  always_ff @(posedge hclk) begin
    if (!hclk_rst_n) begin
      h_change_due <= 1'b1;
      h_clear_timeouts_due <= 1'b0;
      h_clear_errors_due <= '0;
    end else if (h_start) begin
      h_change_due <= h_cfg_write;
      h_clear_timeouts_due <= h_clear_timeouts;
      h_clear_errors_due <= h_clear_errors;
    end else begin
      h_change_due <= h_change_due | h_cfg_write;
      h_clear_timeouts_due <= h_clear_timeouts_due | h_clear_timeouts;
      h_clear_errors_due <= h_clear_errors_due | h_clear_errors;
    end
  end

  // The held set has no reset, so it stays still through an hclk reset
  // that cuts a request short while the core samples it.
  always_ff @(posedge hclk) begin
    if (h_start) begin
      hold_chain_mask <= h_chain_mask;
      hold_iterations <= h_iterations;
      hold_avg_shift <= h_avg_shift;
      hold_threshold <= h_threshold;
      hold_timeout <= h_timeout;
      hold_config <= h_change_due | h_reload_sync;
      hold_clear_timeouts <= h_clear_timeouts_due;
      hold_clear_errors <= h_clear_errors_due;
    end
  end

  // Request
  always_ff @(posedge hclk) begin
    if (!hclk_rst_n) begin
      h_request <= 1'b0;
      h_in_flight <= 1'b0;
    end else if (h_start) begin
      h_request <= 1'b1;
      h_in_flight <= h_change_due | h_reload_sync;
    end else begin
      h_request <= h_request & !h_acknowledge_sync;
      h_in_flight <= h_in_flight & (h_request | h_acknowledge_sync);
    end
  end

  assign h_config_pending = h_change_due | h_reload_sync | h_in_flight | h_deliver_sync;

  // A register write in flight, from the end of its data phase until the
  // set that carries it is in. The core sees it through a synchronizer a
  // few cycles later, long before the set itself arrives.
  always_ff @(posedge hclk) begin
    if (!hclk_rst_n) begin
      h_writing <= 1'b0;
    end else begin
      h_writing <= h_cfg_write | (h_writing & h_config_pending);
    end
  end

  // Status copy
  assign h_copy = h_status_toggle_sync ^ h_status_acknowledge;

  always_ff @(posedge hclk) begin
    if (!hclk_rst_n) begin
      h_status_acknowledge <= 1'b0;
      h_status_core <= '0;
      h_status_timeouts <= '0;
      h_status_errors <= '0;
      h_status_chain0 <= '0;
      h_status_chain1 <= '0;
      h_status_chain2 <= '0;
      h_status_chain3 <= '0;
    end else if (h_copy) begin
      h_status_acknowledge <= h_status_toggle_sync;
      h_status_core <= snapshot_core;
      h_status_timeouts <= snapshot_timeouts;
      h_status_errors <= snapshot_errors;
      h_status_chain0 <= snapshot_chain0;
      h_status_chain1 <= snapshot_chain1;
      h_status_chain2 <= snapshot_chain2;
      h_status_chain3 <= snapshot_chain3;
    end
  end

  // The flag falls only with a copy, so the first read after a core reset
  // returns a snapshot taken after it.
  always_ff @(posedge hclk) begin
    if (h_in_reset_sync) begin
      h_core_in_reset <= 1'b1;
    end else if (h_copy) begin
      h_core_in_reset <= 1'b0;
    end
  end

  // clk synchronizers
  csm_sync u_request_sync (
    .clk(clk),
    .rst_n(core_rst_n),
    .d(h_request),
    .q(c_request_sync)
  );

  csm_sync u_writing_sync (
    .clk(clk),
    .rst_n(core_rst_n),
    .d(h_writing),
    .q(c_config_writing)
  );

  csm_sync u_status_acknowledge_sync (
    .clk(clk),
    .rst_n(core_rst_n),
    .d(h_status_acknowledge),
    .q(c_status_acknowledge_sync)
  );

  // A core reset can cut a snapshot toggle short, and hclk may still copy
  // in reply to it up to about 4 hclk cycles later. The core waits 15
  // cycles after its reset before it loads a snapshot or reads a request.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      c_settle <= '0;
    end else if (!c_settled) begin
      c_settle <= c_settle + 4'd1;
    end
  end

  assign c_settled = &c_settle;

  // Configuration request
  assign c_capture = c_settled & c_armed & c_request_sync & !c_acknowledge & !c_deliver;
  assign c_stale = c_settled & !c_armed & c_request_sync & !c_acknowledge;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      c_armed <= 1'b0;
      c_acknowledge <= 1'b0;
    end else begin
      c_armed <= c_armed | (c_settled & !c_request_sync);
      if (c_capture || c_stale) begin
        c_acknowledge <= 1'b1;
      end else if (!c_request_sync) begin
        c_acknowledge <= 1'b0;
      end
    end
  end

  // Configuration delivery
  assign c_config_valid = c_deliver;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      c_deliver <= 1'b0;
      c_reload <= 1'b1;
      c_clear_timeouts <= 1'b0;
      c_clear_errors <= '0;
    end else begin
      if (c_capture) begin
        c_deliver <= hold_config;
      end else if (c_config_ready) begin
        c_deliver <= 1'b0;
      end
      if (c_capture && hold_config) begin
        c_reload <= 1'b0;
      end
      c_clear_timeouts <= c_capture & hold_clear_timeouts;
      c_clear_errors <= c_capture ? hold_clear_errors : 8'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      c_chain_mask <= DEFAULT_CHAIN_MASK;
      c_iterations <= DEFAULT_ITERATIONS;
      c_avg_shift <= DEFAULT_AVG_SHIFT;
      c_threshold <= DEFAULT_THRESHOLD;
      c_timeout <= DEFAULT_TIMEOUT;
    end else if (c_capture && hold_config) begin
      c_chain_mask <= hold_chain_mask;
      c_iterations <= hold_iterations;
      c_avg_shift <= hold_avg_shift;
      c_threshold <= hold_threshold;
      c_timeout <= hold_timeout;
    end
  end

  // Status send
  assign c_send = c_settled & (c_status_acknowledge_sync == c_status_toggle);

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      c_status_toggle <= 1'b0;
    end else if (c_send) begin
      c_status_toggle <= !c_status_toggle;
    end
  end

  // Snapshot registers keep their value through a core reset, so hclk can
  // still copy them in reply to a toggle that the reset cut short.
  always_ff @(posedge clk) begin
    if (c_send) begin
      snapshot_core <= c_status_core;
      snapshot_timeouts <= c_status_timeouts;
      snapshot_errors <= c_status_errors;
      snapshot_chain0 <= c_status_chain0;
      snapshot_chain1 <= c_status_chain1;
      snapshot_chain2 <= c_status_chain2;
      snapshot_chain3 <= c_status_chain3;
    end
  end

  // Core in reset until the first snapshot after it has left
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      c_in_reset <= 1'b1;
    end else if (c_status_toggle) begin
      c_in_reset <= 1'b0;
    end
  end

endmodule
