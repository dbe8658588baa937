module csm_ahb
  import csm_pkg::*;
(
  input  logic hclk,
  input  logic hclk_rst_n,
  input  logic hresetn,

  input  logic ahb_hsel,
  input  logic [11:0] ahb_haddr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0] ahb_htrans,
  input  logic ahb_hwrite,
  input  logic [2:0] ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic ahb_hready,
  output logic ahb_hreadyout,
  output logic [31:0] ahb_hrdata,
  output logic ahb_hresp,

  output logic [3:0] cfg_chain_mask,
  output logic [1:0] cfg_iterations,
  output logic [2:0] cfg_avg_shift,
  output logic [7:0] cfg_threshold,
  output logic [15:0] cfg_timeout,
  output logic cfg_write,
  output logic clear_timeouts,
  output logic [7:0] clear_errors,

  input  logic core_in_reset,
  input  logic config_pending,
  input  logic [31:0] status_core,
  input  logic [31:0] status_timeouts,
  input  logic [31:0] status_errors,
  input  logic [31:0] status_chain0,
  input  logic [31:0] status_chain1,
  input  logic [31:0] status_chain2,
  input  logic [31:0] status_chain3
);

  // AHB-Lite slave for the register map. Every transfer takes one wait
  // state, so the response and the read data leave from flops. The
  // address phase is captured under hresetn itself, and a transfer caught
  // while the register file is still in reset waits there until it is
  // released.

  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_CONTROL = 12'h004;
  localparam logic [11:0] ADDRESS_THRESHOLD = 12'h008;
  localparam logic [11:0] ADDRESS_TIMEOUT = 12'h00c;
  localparam logic [11:0] ADDRESS_CONFIG_STATUS = 12'h010;
  localparam logic [11:0] ADDRESS_CORE_STATUS = 12'h100;
  localparam logic [11:0] ADDRESS_TIMEOUTS = 12'h104;
  localparam logic [11:0] ADDRESS_ERRORS = 12'h108;
  localparam logic [11:0] ADDRESS_CHAIN_STATUS0 = 12'h110;
  localparam logic [11:0] ADDRESS_CHAIN_STATUS1 = 12'h114;
  localparam logic [11:0] ADDRESS_CHAIN_STATUS2 = 12'h118;
  localparam logic [11:0] ADDRESS_CHAIN_STATUS3 = 12'h11c;
  localparam logic [2:0] SIZE_WORD = 3'd2;

  logic accept;
  logic request_valid;
  logic request_write;
  logic request_word;
  logic [11:0] request_address;
  logic perform;
  logic core_register;
  logic mapped;
  logic refused;
  logic write_done;
  logic read_done;
  logic [31:0] read_data;

  // Address phase
  assign accept = ahb_hsel & ahb_htrans[1] & ahb_hready;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      request_valid <= 1'b0;
      request_write <= 1'b0;
      request_word <= 1'b0;
      request_address <= '0;
    end else if (ahb_hreadyout) begin
      request_valid <= accept;
      if (accept) begin
        request_write <= ahb_hwrite;
        request_word <= (ahb_hsize == SIZE_WORD);
        request_address <= ahb_haddr;
      end
    end else if (perform) begin
      request_valid <= 1'b0;
    end
  end

  // Decode
  always_comb begin
    mapped = 1'b1;
    read_data = '0;
    case (request_address)
      ADDRESS_ID: read_data = BLOCK_ID;
      ADDRESS_CONTROL: read_data = {17'd0, cfg_avg_shift, 2'd0, cfg_iterations, 4'd0, cfg_chain_mask};
      ADDRESS_THRESHOLD: read_data = {24'd0, cfg_threshold};
      ADDRESS_TIMEOUT: read_data = {16'd0, cfg_timeout};
      ADDRESS_CONFIG_STATUS: read_data = {30'd0, core_in_reset, config_pending};
      ADDRESS_CORE_STATUS: read_data = status_core;
      ADDRESS_TIMEOUTS: read_data = status_timeouts;
      ADDRESS_ERRORS: read_data = status_errors;
      ADDRESS_CHAIN_STATUS0: read_data = status_chain0;
      ADDRESS_CHAIN_STATUS1: read_data = status_chain1;
      ADDRESS_CHAIN_STATUS2: read_data = status_chain2;
      ADDRESS_CHAIN_STATUS3: read_data = status_chain3;
      default: mapped = 1'b0;
    endcase
  end

  // Unaligned addresses match no entry and fall to the unmapped case
  assign core_register = (request_address[11:8] != 4'd0);
  assign refused = !request_word || !mapped || (core_register && core_in_reset);
  assign perform = request_valid & hclk_rst_n;
  assign write_done = perform & request_write & !refused;
  assign read_done = perform & !request_write & !refused;

  // Response
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      ahb_hreadyout <= 1'b1;
      ahb_hresp <= 1'b0;
    end else if (ahb_hreadyout) begin
      ahb_hreadyout <= !accept;
      ahb_hresp <= 1'b0;
    end else if (ahb_hresp) begin
      ahb_hreadyout <= 1'b1;
    end else if (perform) begin
      ahb_hreadyout <= !refused;
      ahb_hresp <= refused;
    end
  end

  always_ff @(posedge hclk) begin
    if (!hclk_rst_n) begin
      ahb_hrdata <= '0;
    end else if (read_done) begin
      ahb_hrdata <= read_data;
    end
  end

  // Configuration registers
  always_ff @(posedge hclk) begin
    if (!hclk_rst_n) begin
      cfg_chain_mask <= DEFAULT_CHAIN_MASK;
      cfg_iterations <= DEFAULT_ITERATIONS;
      cfg_avg_shift <= DEFAULT_AVG_SHIFT;
      cfg_threshold <= DEFAULT_THRESHOLD;
      cfg_timeout <= DEFAULT_TIMEOUT;
    end else if (write_done) begin
      if (request_address == ADDRESS_CONTROL) begin
        cfg_chain_mask <= ahb_hwdata[3:0];
        cfg_iterations <= ahb_hwdata[9:8];
        cfg_avg_shift <= ahb_hwdata[14:12];
      end
      if (request_address == ADDRESS_THRESHOLD) begin
        cfg_threshold <= ahb_hwdata[7:0];
      end
      if (request_address == ADDRESS_TIMEOUT) begin
        cfg_timeout <= ahb_hwdata[15:0];
      end
    end
  end

  // Change and clear pulses
  always_ff @(posedge hclk) begin
    if (!hclk_rst_n) begin
      cfg_write <= 1'b0;
      clear_timeouts <= 1'b0;
      clear_errors <= '0;
    end else begin
      cfg_write <= write_done && (request_address == ADDRESS_CONTROL || request_address == ADDRESS_THRESHOLD || request_address == ADDRESS_TIMEOUT);
      clear_timeouts <= write_done && (request_address == ADDRESS_TIMEOUTS);
      clear_errors <= (write_done && request_address == ADDRESS_ERRORS) ? ahb_hwdata[7:0] : 8'd0;
    end
  end

endmodule
