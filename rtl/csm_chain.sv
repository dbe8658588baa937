// One receive-chain partition. The controller schedules each estimate through
// the eight SRAMs; the butterfly pipeline, the exchange and the output share
// the one read port of the bank crossbar by schedule, and the butterfly
// pipeline and the ingest share its write port the same way. Every output pin
// is driven by a flop. Scan chains are stitched after placement, so scan_in
// is not read here and scan_out is tied low. The datapath moves LANES
// samples a cycle, four or two.
module csm_chain
  import csm_pkg::LANES;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  // Stitched after placement
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [5:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [5:0]   scan_out,

  // Input stream
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [127:0] in_data,
  input  logic         in_last,
  input  logic [5:0]   in_tag,
  input  logic [7:0]   cfg_estimate,
  input  logic [1:0]   cfg_iterations,
  input  logic [7:0]   cfg_threshold,

  // Output stream
  output logic         out_valid,
  input  logic         out_ready,
  output logic [255:0] out_data,
  output logic         out_last,
  output logic [5:0]   out_tag,
  output logic [15:0]  out_noise,

  // Profile exchange
  output logic         xp_valid,
  input  logic         xp_ready,
  output logic [1:0]   xp_command,
  output logic [7:0]   xp_estimate,
  output logic [5:0]   xp_tag,
  output logic [3:0]   xp_beat,
  output logic [255:0] xp_data,
  output logic [15:0]  xp_noise,
  input  logic         xc_valid,
  input  logic [3:0]   xc_beat,
  input  logic [255:0] xc_data,
  input  logic [15:0]  xc_noise,

  // Status
  output logic         sts_busy,
  output logic [15:0]  sts_noise,
  output logic [7:0]   sts_window_first,
  output logic [7:0]   sts_window_last,
  output logic         sts_framing,

  // Memory BIST
  input  logic         bist_start,
  output logic         bist_busy,
  output logic         bist_done,
  output logic [7:0]   bist_fail
);

  // The datapath is built for four or two lanes
  if (LANES != 4 && LANES != 2) begin : g_lanes_check
    $error("csm_chain supports csm_pkg::LANES = 4 or 2, not %0d", LANES);
  end

  localparam int GROUP_BITS = LANES == 4 ? 6 : 7;

  // Ingest
  logic                ingest_arm;
  logic                ingest_arm_set;
  logic                ingest_started;
  logic                ingest_done;
  logic [1:0]          estimate_iterations;
  logic [7:0]          estimate_threshold;
  logic                ingest_write_valid;
  logic                ingest_write_set;
  logic [7:0]          ingest_write_beat;
  logic                ingest_write_half;
  logic [LANES-1:0][31:0] ingest_write_data;
  logic [3:0][31:0]    edge_tone;
  logic [3:0][33:0]    edge_delta;

  // Controller
  logic                issue_valid;
  logic                issue_power;
  logic                issue_dc;
  logic [2:0]          issue_stage;
  logic [7:0]          issue_butterfly;
  logic                issue_half;
  logic                issue_inverse;
  logic                issue_extend;
  logic                issue_window;
  logic                issue_noise;
  logic                issue_read_set;
  logic                issue_write_set;
  logic                noise_clear;
  logic                exchange_start;
  logic                egress_start;
  logic                egress_set;
  logic                estimate_set;

  // Butterfly pipeline
  logic                pipeline_busy;
  logic [LANES-1:0]    extend_replace;
  logic [LANES-1:0][31:0] extend_value;
  logic                window_lane3;
  logic [31:0]         window_data;
  logic                fft_write_valid;
  logic                fft_write_set;
  logic [2:0]          fft_write_stage;
  logic [7:0]          fft_write_butterfly;
  logic                fft_write_half;
  logic                fft_write_reverse;
  logic                fft_write_flat;
  logic [7:0]          fft_write_flat_address;
  logic [1:0]          fft_write_flat_base;
  logic [LANES-1:0]    fft_write_lane_mask;
  logic [LANES-1:0][31:0] fft_write_data;
  logic                noise_valid;
  logic [15:0]         noise_power;
  logic [15:0]         own_floor;

  // Window and exchange
  logic                window_issue;
  logic                floor_valid;
  logic [15:0]         floor;
  logic                scan_ready;
  logic                group_valid;
  logic [GROUP_BITS-1:0] group_index;
  logic [LANES-1:0][15:0] group_power;
  logic                weight_ready;
  logic                tap_valid;
  logic [7:0]          tap_index;
  logic [15:0]         tap_power;
  logic [15:0]         window_noise;
  logic [7:0]          window_first;
  logic [7:0]          window_last;
  logic                exchange_read_valid;
  logic [7:0]          exchange_read_address;
  logic [1:0]          exchange_read_base;

  // Output
  logic                egress_active;
  logic                egress_reading;
  logic                egress_read_valid;
  logic                egress_read_set;
  logic [7:0]          egress_read_butterfly;
  logic                egress_read_half;

  // Bank port
  logic                read_valid;
  logic                read_set;
  logic [2:0]          read_stage;
  logic [7:0]          read_butterfly;
  logic                read_half;
  logic                read_reverse;
  logic                read_flat;
  logic [7:0]          read_flat_address;
  logic [1:0]          read_flat_base;
  logic                write_valid;
  logic                write_set;
  logic [2:0]          write_stage;
  logic [7:0]          write_butterfly;
  logic                write_half;
  logic                write_reverse;
  logic                write_flat;
  logic [7:0]          write_flat_address;
  logic [1:0]          write_flat_base;
  logic [LANES-1:0]    write_lane_mask;
  logic [LANES-1:0][31:0] write_data;
  logic [LANES-1:0][31:0] read_data;
  logic [7:0]          sram_ce;
  logic [7:0]          sram_we;
  logic [7:0][7:0]     sram_addr;
  logic [3:0][31:0]    sram_wdata;
  logic [7:0][31:0]    sram_rdata;

  // BIST
  logic                bist_select;
  logic                bist_ce;
  logic                bist_we;
  logic [7:0]          bist_addr;
  logic [31:0]         bist_wdata;

  assign scan_out = '0;

  csm_ingest u_ingest (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_data(in_data),
    .in_last(in_last),
    .in_tag(in_tag),
    .cfg_estimate(cfg_estimate),
    .cfg_iterations(cfg_iterations),
    .cfg_threshold(cfg_threshold),
    .arm(ingest_arm),
    .arm_set(ingest_arm_set),
    .hold(bist_start || bist_busy),
    .started(ingest_started),
    .done(ingest_done),
    .framing_error(sts_framing),
    .estimate(xp_estimate),
    .tag(xp_tag),
    .iterations(estimate_iterations),
    .threshold(estimate_threshold),
    .write_valid(ingest_write_valid),
    .write_set(ingest_write_set),
    .write_beat(ingest_write_beat),
    .write_half(ingest_write_half),
    .write_data(ingest_write_data),
    .edge_tone(edge_tone),
    .edge_delta(edge_delta)
  );

  csm_chain_ctrl u_ctrl (
    .clk(clk),
    .rst_n(rst_n),
    .ingest_arm(ingest_arm),
    .ingest_arm_set(ingest_arm_set),
    .ingest_accept(in_valid && in_ready),
    .ingest_started(ingest_started),
    .ingest_done(ingest_done),
    .issue_valid(issue_valid),
    .issue_power(issue_power),
    .issue_dc(issue_dc),
    .issue_stage(issue_stage),
    .issue_butterfly(issue_butterfly),
    .issue_half(issue_half),
    .issue_inverse(issue_inverse),
    .issue_extend(issue_extend),
    .issue_window(issue_window),
    .issue_noise(issue_noise),
    .issue_read_set(issue_read_set),
    .issue_write_set(issue_write_set),
    .pipeline_busy(pipeline_busy),
    .noise_clear(noise_clear),
    .exchange_start(exchange_start),
    .window_issue(window_issue),
    .egress_start(egress_start),
    .egress_set(egress_set),
    .estimate_set(estimate_set),
    .egress_active(egress_active),
    .egress_reading(egress_reading),
    .busy(sts_busy)
  );

  csm_extend u_extend (
    .clk(clk),
    .rst_n(rst_n),
    .issue_valid(issue_valid),
    .issue_extend(issue_extend),
    .issue_dc(issue_dc),
    .issue_butterfly(issue_butterfly),
    .issue_half(issue_half),
    .edge_tone(edge_tone),
    .edge_delta(edge_delta),
    .replace(extend_replace),
    .value(extend_value)
  );

  csm_fft u_fft (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .issue_valid(issue_valid),
    .issue_power(issue_power),
    .issue_dc(issue_dc),
    .issue_stage(issue_stage),
    .issue_butterfly(issue_butterfly),
    .issue_half(issue_half),
    .issue_inverse(issue_inverse),
    .issue_window(issue_window),
    .issue_noise(issue_noise),
    .issue_write_set(issue_write_set),
    .read_data(read_data),
    .extend_replace(extend_replace),
    .extend_value(extend_value),
    .window_lane3(window_lane3),
    .window_data(window_data),
    .write_valid(fft_write_valid),
    .write_set(fft_write_set),
    .write_stage(fft_write_stage),
    .write_butterfly(fft_write_butterfly),
    .write_half(fft_write_half),
    .write_reverse(fft_write_reverse),
    .write_flat(fft_write_flat),
    .write_flat_address(fft_write_flat_address),
    .write_flat_base(fft_write_flat_base),
    .write_lane_mask(fft_write_lane_mask),
    .write_data(fft_write_data),
    .noise_valid(noise_valid),
    .noise_power(noise_power),
    .busy(pipeline_busy)
  );

  csm_noise u_noise (
    .clk(clk),
    .rst_n(rst_n),
    .clear(noise_clear),
    .power_valid(noise_valid),
    .power(noise_power),
    .own_floor(own_floor)
  );

  csm_window u_window (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .start(exchange_start),
    .iterations(estimate_iterations),
    .threshold(estimate_threshold),
    .floor_valid(floor_valid),
    .floor_in(floor),
    .scan_ready(scan_ready),
    .group_valid(group_valid),
    .group_index(group_index),
    .group_power(group_power),
    .weight_ready(weight_ready),
    .tap_valid(tap_valid),
    .tap_index(tap_index),
    .tap_power(tap_power),
    .issue_request(window_issue),
    .read_lane0_data(read_data[0]),
    .read_lane3_data(read_data[LANES-1]),
    .read_lane3(window_lane3),
    .window_data(window_data),
    .noise(window_noise),
    .window_first(window_first),
    .window_last(window_last)
  );

  csm_exchange u_exchange (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .start(exchange_start),
    .iterations(estimate_iterations),
    .own_floor(own_floor),
    .read_valid(exchange_read_valid),
    .read_address(exchange_read_address),
    .read_base(exchange_read_base),
    .read_data(read_data),
    .xp_valid(xp_valid),
    .xp_ready(xp_ready),
    .xp_command(xp_command),
    .xp_beat(xp_beat),
    .xp_data(xp_data),
    .xp_noise(xp_noise),
    .xc_valid(xc_valid),
    .xc_beat(xc_beat),
    .xc_data(xc_data),
    .xc_noise(xc_noise),
    .floor_valid(floor_valid),
    .floor(floor),
    .scan_ready(scan_ready),
    .group_valid(group_valid),
    .group_index(group_index),
    .group_power(group_power),
    .weight_ready(weight_ready),
    .tap_valid(tap_valid),
    .tap_index(tap_index),
    .tap_power(tap_power)
  );

  csm_egress u_egress (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .start(egress_start),
    .start_set(egress_set),
    .start_tag(xp_tag),
    .start_noise(window_noise),
    .active(egress_active),
    .reading(egress_reading),
    .read_valid(egress_read_valid),
    .read_set(egress_read_set),
    .read_butterfly(egress_read_butterfly),
    .read_half(egress_read_half),
    .read_data(read_data),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_data(out_data),
    .out_last(out_last),
    .out_tag(out_tag),
    .out_noise(out_noise)
  );

  // Status of the estimate being sent
  always_ff @(posedge clk) begin
    if (egress_start) begin
      sts_noise <= window_noise;
      sts_window_first <= window_first;
      sts_window_last <= window_last;
    end
    if (!rst_n) begin
      sts_noise <= '0;
      sts_window_first <= '0;
      sts_window_last <= '0;
    end
  end

  // Read port, one requester at a time by schedule
  always_comb begin
    read_valid = 1'b0;
    read_set = issue_read_set;
    read_stage = issue_stage;
    read_butterfly = issue_butterfly;
    read_half = issue_half;
    read_reverse = !issue_inverse;
    read_flat = 1'b0;
    read_flat_address = exchange_read_address;
    read_flat_base = exchange_read_base;
    if (issue_valid && !issue_dc) begin
      read_valid = 1'b1;
    end else if (exchange_read_valid) begin
      read_valid = 1'b1;
      read_set = estimate_set;
      read_flat = 1'b1;
    end else if (egress_read_valid) begin
      read_valid = 1'b1;
      read_set = egress_read_set;
      read_stage = 3'd4;
      read_butterfly = egress_read_butterfly;
      read_half = egress_read_half;
      read_reverse = 1'b0;
    end
  end

  // Write port: the ingest writes while the pipeline is idle
  always_comb begin
    write_valid = fft_write_valid;
    write_set = fft_write_set;
    write_stage = fft_write_stage;
    write_butterfly = fft_write_butterfly;
    write_half = fft_write_half;
    write_reverse = fft_write_reverse;
    write_flat = fft_write_flat;
    write_flat_address = fft_write_flat_address;
    write_flat_base = fft_write_flat_base;
    write_lane_mask = fft_write_lane_mask;
    write_data = fft_write_data;
    if (ingest_write_valid) begin
      write_valid = 1'b1;
      write_set = ingest_write_set;
      write_stage = 3'd4;
      write_butterfly = ingest_write_beat;
      write_half = ingest_write_half;
      write_reverse = 1'b0;
      write_flat = 1'b0;
      write_lane_mask = '1;
      write_data = ingest_write_data;
    end
  end

  csm_bank_xbar u_xbar (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .read_valid(read_valid),
    .read_set(read_set),
    .read_stage(read_stage),
    .read_butterfly(read_butterfly),
    .read_half(read_half),
    .read_reverse(read_reverse),
    .read_flat(read_flat),
    .read_flat_address(read_flat_address),
    .read_flat_base(read_flat_base),
    .write_valid(write_valid),
    .write_set(write_set),
    .write_stage(write_stage),
    .write_butterfly(write_butterfly),
    .write_half(write_half),
    .write_reverse(write_reverse),
    .write_flat(write_flat),
    .write_flat_address(write_flat_address),
    .write_flat_base(write_flat_base),
    .write_lane_mask(write_lane_mask),
    .write_data(write_data),
    .sram_ce(sram_ce),
    .sram_we(sram_we),
    .sram_addr(sram_addr),
    .sram_wdata(sram_wdata),
    .sram_rdata(sram_rdata),
    .bist_select(bist_select),
    .read_data(read_data)
  );

  // SRAMs: 0 to 3 set A, 4 to 7 set B
  for (genvar i = 0; i < 8; i++) begin : g_sram
    csm_sram_256x32 u_sram (
      .clk(clk),
      .test_mode(test_mode),
      .bist_select(bist_select),
      .bist_ce(bist_ce),
      .bist_we(bist_we),
      .bist_addr(bist_addr),
      .bist_wdata(bist_wdata),
      .ce(sram_ce[i]),
      .we(sram_we[i]),
      .addr(sram_addr[i]),
      .wdata(sram_wdata[i % 4]),
      .rdata(sram_rdata[i])
    );
  end

  csm_chain_mbist u_mbist (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .start(bist_start),
    .busy(bist_busy),
    .done(bist_done),
    .fail(bist_fail),
    .select(bist_select),
    .sram_ce(bist_ce),
    .sram_we(bist_we),
    .sram_addr(bist_addr),
    .sram_wdata(bist_wdata),
    .sram_rdata(sram_rdata)
  );

endmodule
