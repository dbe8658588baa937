// Rondavel-CSM block: four partitions, one per receive chain, around the
// top's input stage, profile exchange engine, output merge, register file,
// TAP and BIST controller. Every signal between the top and a partition
// leaves a flop on one side and enters a flop on the other.
module csm_top
  import csm_pkg::*;
(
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
  // The flow stitches the scan chains after placement.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [29:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [29:0] scan_out
);

  // Resets
  logic core_rst_n;
  logic chain_rst_n;
  logic hclk_rst_n;
  logic tck_rst_n;

  // Front end
  logic [3:0] fe_valid;
  logic [3:0] fe_ready;
  logic [3:0][127:0] fe_data;
  logic [3:0] fe_last;
  logic [3:0][5:0] fe_tag;

  // Partition pins
  logic [3:0] in_valid;
  logic [3:0] in_ready;
  logic [3:0][127:0] in_data;
  logic [3:0] in_last;
  logic [3:0][5:0] in_tag;
  logic [3:0][7:0] cfg_estimate;
  logic [3:0][1:0] cfg_iterations;
  logic [3:0][7:0] cfg_threshold;
  logic [3:0] out_valid;
  logic [3:0] out_ready;
  logic [3:0][255:0] out_data;
  logic [3:0] out_last;
  logic [3:0][5:0] out_tag;
  logic [3:0][15:0] out_noise;
  logic [3:0] xp_valid;
  logic [3:0] xp_ready;
  logic [3:0][1:0] xp_command;
  logic [3:0][7:0] xp_estimate;
  logic [3:0][5:0] xp_tag;
  logic [3:0][3:0] xp_beat;
  logic [3:0][255:0] xp_data;
  logic [3:0][15:0] xp_noise;
  logic [3:0] xc_valid;
  logic [3:0] xc_beat;
  logic [255:0] xc_data;
  logic [15:0] xc_noise;
  logic [3:0] sts_busy;
  logic [3:0][15:0] sts_noise;
  logic [3:0][7:0] sts_window_first;
  logic [3:0][7:0] sts_window_last;
  logic [3:0] sts_framing;
  logic bist_start;
  logic [3:0] chain_bist_busy;
  logic [3:0] chain_bist_done;
  logic [31:0] chain_bist_fail;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0][5:0] chain_scan_out;
  /* verilator lint_on UNUSEDSIGNAL */

  // Registers and configuration
  logic [3:0] h_chain_mask;
  logic [1:0] h_iterations;
  logic [2:0] h_avg_shift;
  logic [7:0] h_threshold;
  logic [15:0] h_timeout;
  logic h_cfg_write;
  logic h_clear_timeouts;
  logic [7:0] h_clear_errors;
  logic h_config_pending;
  logic h_core_in_reset;
  logic [31:0] h_status_core;
  logic [31:0] h_status_timeouts;
  logic [31:0] h_status_errors;
  logic [31:0] h_status_chain0;
  logic [31:0] h_status_chain1;
  logic [31:0] h_status_chain2;
  logic [31:0] h_status_chain3;
  logic c_config_valid;
  logic c_config_ready;
  logic c_config_writing;
  logic [3:0] c_chain_mask;
  logic [1:0] c_iterations;
  logic [2:0] c_avg_shift;
  logic [7:0] c_threshold;
  logic [15:0] c_timeout;
  logic c_clear_timeouts;
  logic [7:0] c_clear_errors;
  logic [31:0] c_status_core;
  logic [31:0] c_status_timeouts;
  logic [31:0] c_status_errors;
  logic [3:0][31:0] c_status_chain;

  // Profile engine
  logic [3:0] record_valid;
  logic [3:0][7:0] record_number;
  logic [3:0][3:0] record_mask;
  logic [3:0][2:0] record_avg_shift;
  logic [3:0][15:0] record_timeout;
  logic joined_valid;
  logic [7:0] joined_estimate;
  logic [3:0] joined_chains;
  logic [3:0] chain_busy;
  logic engine_idle;
  logic [2:0] timeout_events;
  logic [3:0] tag_errors;
  logic inputs_closed;

  // BIST
  logic mbist_request;
  /* verilator lint_off UNUSEDSIGNAL */
  logic mbist_ack;
  /* verilator lint_on UNUSEDSIGNAL */
  logic mbist_busy;
  logic mbist_done;
  logic mbist_not_run;
  logic [35:0] mbist_fail;
  logic drain_request;
  logic drain_closed;
  logic [3:0] profile_bist_select;
  logic profile_bist_ce;
  logic profile_bist_we;
  logic [7:0] profile_bist_addr;
  logic [3:0] profile_bist_data;
  logic profile_bist_compare;
  logic profile_bist_expect;
  logic [3:0] profile_bist_mismatch;
  logic clear_valid;

  assign scan_out = '0;

  assign fe_valid = {fe3_valid, fe2_valid, fe1_valid, fe0_valid};
  assign fe_data = {fe3_data, fe2_data, fe1_data, fe0_data};
  assign fe_last = {fe3_last, fe2_last, fe1_last, fe0_last};
  assign fe_tag = {fe3_tag, fe2_tag, fe1_tag, fe0_tag};
  assign fe0_ready = fe_ready[0];
  assign fe1_ready = fe_ready[1];
  assign fe2_ready = fe_ready[2];
  assign fe3_ready = fe_ready[3];

  csm_reset u_reset (
    .clk(clk),
    .hclk(hclk),
    .tck(tck),
    .rst_n(rst_n),
    .hresetn(hresetn),
    .trst_n(trst_n),
    .test_mode(test_mode),
    .core_rst_n(core_rst_n),
    .chain_rst_n(chain_rst_n),
    .hclk_rst_n(hclk_rst_n),
    .tck_rst_n(tck_rst_n)
  );

  // Partitions
  csm_chain u_chain0 (
    .clk(clk),
    .rst_n(chain_rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[11:6]),
    .scan_out(chain_scan_out[0]),
    .in_valid(in_valid[0]),
    .in_ready(in_ready[0]),
    .in_data(in_data[0]),
    .in_last(in_last[0]),
    .in_tag(in_tag[0]),
    .cfg_estimate(cfg_estimate[0]),
    .cfg_iterations(cfg_iterations[0]),
    .cfg_threshold(cfg_threshold[0]),
    .out_valid(out_valid[0]),
    .out_ready(out_ready[0]),
    .out_data(out_data[0]),
    .out_last(out_last[0]),
    .out_tag(out_tag[0]),
    .out_noise(out_noise[0]),
    .xp_valid(xp_valid[0]),
    .xp_ready(xp_ready[0]),
    .xp_command(xp_command[0]),
    .xp_estimate(xp_estimate[0]),
    .xp_tag(xp_tag[0]),
    .xp_beat(xp_beat[0]),
    .xp_data(xp_data[0]),
    .xp_noise(xp_noise[0]),
    .xc_valid(xc_valid[0]),
    .xc_beat(xc_beat),
    .xc_data(xc_data),
    .xc_noise(xc_noise),
    .sts_busy(sts_busy[0]),
    .sts_noise(sts_noise[0]),
    .sts_window_first(sts_window_first[0]),
    .sts_window_last(sts_window_last[0]),
    .sts_framing(sts_framing[0]),
    .bist_start(bist_start),
    .bist_busy(chain_bist_busy[0]),
    .bist_done(chain_bist_done[0]),
    .bist_fail(chain_bist_fail[7:0])
  );

  csm_chain u_chain1 (
    .clk(clk),
    .rst_n(chain_rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[17:12]),
    .scan_out(chain_scan_out[1]),
    .in_valid(in_valid[1]),
    .in_ready(in_ready[1]),
    .in_data(in_data[1]),
    .in_last(in_last[1]),
    .in_tag(in_tag[1]),
    .cfg_estimate(cfg_estimate[1]),
    .cfg_iterations(cfg_iterations[1]),
    .cfg_threshold(cfg_threshold[1]),
    .out_valid(out_valid[1]),
    .out_ready(out_ready[1]),
    .out_data(out_data[1]),
    .out_last(out_last[1]),
    .out_tag(out_tag[1]),
    .out_noise(out_noise[1]),
    .xp_valid(xp_valid[1]),
    .xp_ready(xp_ready[1]),
    .xp_command(xp_command[1]),
    .xp_estimate(xp_estimate[1]),
    .xp_tag(xp_tag[1]),
    .xp_beat(xp_beat[1]),
    .xp_data(xp_data[1]),
    .xp_noise(xp_noise[1]),
    .xc_valid(xc_valid[1]),
    .xc_beat(xc_beat),
    .xc_data(xc_data),
    .xc_noise(xc_noise),
    .sts_busy(sts_busy[1]),
    .sts_noise(sts_noise[1]),
    .sts_window_first(sts_window_first[1]),
    .sts_window_last(sts_window_last[1]),
    .sts_framing(sts_framing[1]),
    .bist_start(bist_start),
    .bist_busy(chain_bist_busy[1]),
    .bist_done(chain_bist_done[1]),
    .bist_fail(chain_bist_fail[15:8])
  );

  csm_chain u_chain2 (
    .clk(clk),
    .rst_n(chain_rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[23:18]),
    .scan_out(chain_scan_out[2]),
    .in_valid(in_valid[2]),
    .in_ready(in_ready[2]),
    .in_data(in_data[2]),
    .in_last(in_last[2]),
    .in_tag(in_tag[2]),
    .cfg_estimate(cfg_estimate[2]),
    .cfg_iterations(cfg_iterations[2]),
    .cfg_threshold(cfg_threshold[2]),
    .out_valid(out_valid[2]),
    .out_ready(out_ready[2]),
    .out_data(out_data[2]),
    .out_last(out_last[2]),
    .out_tag(out_tag[2]),
    .out_noise(out_noise[2]),
    .xp_valid(xp_valid[2]),
    .xp_ready(xp_ready[2]),
    .xp_command(xp_command[2]),
    .xp_estimate(xp_estimate[2]),
    .xp_tag(xp_tag[2]),
    .xp_beat(xp_beat[2]),
    .xp_data(xp_data[2]),
    .xp_noise(xp_noise[2]),
    .xc_valid(xc_valid[2]),
    .xc_beat(xc_beat),
    .xc_data(xc_data),
    .xc_noise(xc_noise),
    .sts_busy(sts_busy[2]),
    .sts_noise(sts_noise[2]),
    .sts_window_first(sts_window_first[2]),
    .sts_window_last(sts_window_last[2]),
    .sts_framing(sts_framing[2]),
    .bist_start(bist_start),
    .bist_busy(chain_bist_busy[2]),
    .bist_done(chain_bist_done[2]),
    .bist_fail(chain_bist_fail[23:16])
  );

  csm_chain u_chain3 (
    .clk(clk),
    .rst_n(chain_rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[29:24]),
    .scan_out(chain_scan_out[3]),
    .in_valid(in_valid[3]),
    .in_ready(in_ready[3]),
    .in_data(in_data[3]),
    .in_last(in_last[3]),
    .in_tag(in_tag[3]),
    .cfg_estimate(cfg_estimate[3]),
    .cfg_iterations(cfg_iterations[3]),
    .cfg_threshold(cfg_threshold[3]),
    .out_valid(out_valid[3]),
    .out_ready(out_ready[3]),
    .out_data(out_data[3]),
    .out_last(out_last[3]),
    .out_tag(out_tag[3]),
    .out_noise(out_noise[3]),
    .xp_valid(xp_valid[3]),
    .xp_ready(xp_ready[3]),
    .xp_command(xp_command[3]),
    .xp_estimate(xp_estimate[3]),
    .xp_tag(xp_tag[3]),
    .xp_beat(xp_beat[3]),
    .xp_data(xp_data[3]),
    .xp_noise(xp_noise[3]),
    .xc_valid(xc_valid[3]),
    .xc_beat(xc_beat),
    .xc_data(xc_data),
    .xc_noise(xc_noise),
    .sts_busy(sts_busy[3]),
    .sts_noise(sts_noise[3]),
    .sts_window_first(sts_window_first[3]),
    .sts_window_last(sts_window_last[3]),
    .sts_framing(sts_framing[3]),
    .bist_start(bist_start),
    .bist_busy(chain_bist_busy[3]),
    .bist_done(chain_bist_done[3]),
    .bist_fail(chain_bist_fail[31:24])
  );

  // The input ports take the partitions' reset, so that no fe<c>_ready
  // rises before the partitions leave reset.
  csm_ingress u_ingress (
    .clk(clk),
    .rst_n(chain_rst_n),
    .scan_en(scan_en),
    .fe_valid(fe_valid),
    .fe_ready(fe_ready),
    .fe_data(fe_data),
    .fe_last(fe_last),
    .fe_tag(fe_tag),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_data(in_data),
    .in_last(in_last),
    .in_tag(in_tag),
    .cfg_estimate(cfg_estimate),
    .cfg_iterations(cfg_iterations),
    .cfg_threshold(cfg_threshold),
    .config_valid(c_config_valid),
    .config_ready(c_config_ready),
    .config_writing(c_config_writing),
    .config_mask(c_chain_mask),
    .config_iterations(c_iterations),
    .config_avg_shift(c_avg_shift),
    .config_threshold(c_threshold),
    .config_timeout(c_timeout),
    .drain_request(drain_request),
    .drain_closed(drain_closed),
    .inputs_closed(inputs_closed),
    .record_valid(record_valid),
    .record_number(record_number),
    .record_mask(record_mask),
    .record_avg_shift(record_avg_shift),
    .record_timeout(record_timeout),
    .joined_valid(joined_valid),
    .joined_estimate(joined_estimate),
    .joined_chains(joined_chains),
    .chain_busy(chain_busy),
    .engine_idle(engine_idle)
  );

  csm_profile u_profile (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .xp_valid(xp_valid),
    .xp_ready(xp_ready),
    .xp_command(xp_command),
    .xp_estimate(xp_estimate),
    .xp_tag(xp_tag),
    .xp_beat(xp_beat),
    .xp_data(xp_data),
    .xp_noise(xp_noise),
    .xc_valid(xc_valid),
    .xc_beat(xc_beat),
    .xc_data(xc_data),
    .xc_noise(xc_noise),
    .sts_busy(sts_busy),
    .chain_busy(chain_busy),
    .record_valid(record_valid),
    .record_number(record_number),
    .record_mask(record_mask),
    .record_avg_shift(record_avg_shift),
    .record_timeout(record_timeout),
    .clear_valid(clear_valid),
    .engine_idle(engine_idle),
    .timeout_events(timeout_events),
    .tag_errors(tag_errors),
    .joined_valid(joined_valid),
    .joined_estimate(joined_estimate),
    .joined_chains(joined_chains),
    .bist_select(profile_bist_select),
    .bist_ce(profile_bist_ce),
    .bist_we(profile_bist_we),
    .bist_addr(profile_bist_addr),
    .bist_data(profile_bist_data),
    .bist_compare(profile_bist_compare),
    .bist_expect(profile_bist_expect),
    .bist_mismatch(profile_bist_mismatch)
  );

  csm_merge u_merge (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_data(out_data),
    .out_last(out_last),
    .out_tag(out_tag),
    .out_noise(out_noise),
    .det_valid(det_valid),
    .det_ready(det_ready),
    .det_data(det_data),
    .det_last(det_last),
    .det_chain(det_chain),
    .det_tag(det_tag),
    .det_noise(det_noise)
  );

  csm_status u_status (
    .clk(clk),
    .rst_n(core_rst_n),
    .chain_busy(chain_busy),
    .engine_idle(engine_idle),
    .bist_busy(mbist_busy),
    .inputs_closed(inputs_closed),
    .timeout_events(timeout_events),
    .tag_errors(tag_errors),
    .sts_framing(sts_framing),
    .sts_noise(sts_noise),
    .sts_window_first(sts_window_first),
    .sts_window_last(sts_window_last),
    .clear_timeouts(c_clear_timeouts),
    .clear_errors(c_clear_errors),
    .status_core(c_status_core),
    .status_timeouts(c_status_timeouts),
    .status_errors(c_status_errors),
    .status_chain(c_status_chain)
  );

  // Register file and its clock crossing
  csm_ahb u_ahb (
    .hclk(hclk),
    .hclk_rst_n(hclk_rst_n),
    .hresetn(hresetn),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hresp(ahb_hresp),
    .cfg_chain_mask(h_chain_mask),
    .cfg_iterations(h_iterations),
    .cfg_avg_shift(h_avg_shift),
    .cfg_threshold(h_threshold),
    .cfg_timeout(h_timeout),
    .cfg_write(h_cfg_write),
    .clear_timeouts(h_clear_timeouts),
    .clear_errors(h_clear_errors),
    .core_in_reset(h_core_in_reset),
    .config_pending(h_config_pending),
    .status_core(h_status_core),
    .status_timeouts(h_status_timeouts),
    .status_errors(h_status_errors),
    .status_chain0(h_status_chain0),
    .status_chain1(h_status_chain1),
    .status_chain2(h_status_chain2),
    .status_chain3(h_status_chain3)
  );

  csm_cdc u_cdc (
    .hclk(hclk),
    .hclk_rst_n(hclk_rst_n),
    .h_chain_mask(h_chain_mask),
    .h_iterations(h_iterations),
    .h_avg_shift(h_avg_shift),
    .h_threshold(h_threshold),
    .h_timeout(h_timeout),
    .h_cfg_write(h_cfg_write),
    .h_clear_timeouts(h_clear_timeouts),
    .h_clear_errors(h_clear_errors),
    .h_config_pending(h_config_pending),
    .h_core_in_reset(h_core_in_reset),
    .h_status_core(h_status_core),
    .h_status_timeouts(h_status_timeouts),
    .h_status_errors(h_status_errors),
    .h_status_chain0(h_status_chain0),
    .h_status_chain1(h_status_chain1),
    .h_status_chain2(h_status_chain2),
    .h_status_chain3(h_status_chain3),
    .clk(clk),
    .core_rst_n(core_rst_n),
    .c_config_ready(c_config_ready),
    .c_status_core(c_status_core),
    .c_status_timeouts(c_status_timeouts),
    .c_status_errors(c_status_errors),
    .c_status_chain0(c_status_chain[0]),
    .c_status_chain1(c_status_chain[1]),
    .c_status_chain2(c_status_chain[2]),
    .c_status_chain3(c_status_chain[3]),
    .c_config_valid(c_config_valid),
    .c_config_writing(c_config_writing),
    .c_chain_mask(c_chain_mask),
    .c_iterations(c_iterations),
    .c_avg_shift(c_avg_shift),
    .c_threshold(c_threshold),
    .c_timeout(c_timeout),
    .c_clear_timeouts(c_clear_timeouts),
    .c_clear_errors(c_clear_errors)
  );

  // Test access and memory BIST
  csm_tap u_tap (
    .tck(tck),
    .tck_rst_n(tck_rst_n),
    .tap_tms(tap_tms),
    .tap_tdi(tap_tdi),
    .tap_tdo(tap_tdo),
    .mbist_request(mbist_request),
    .mbist_busy(mbist_busy),
    .mbist_done(mbist_done),
    .mbist_not_run(mbist_not_run),
    .mbist_fail(mbist_fail)
  );

  csm_mbist_ctrl u_mbist_ctrl (
    .clk(clk),
    .core_rst_n(core_rst_n),
    .mbist_request(mbist_request),
    .mbist_ack(mbist_ack),
    .mbist_busy(mbist_busy),
    .mbist_done(mbist_done),
    .mbist_not_run(mbist_not_run),
    .mbist_fail(mbist_fail),
    .drain_request(drain_request),
    .drain_closed(drain_closed),
    .chain_busy(chain_busy),
    .engine_idle(engine_idle),
    .bist_start(bist_start),
    .chain_bist_busy(chain_bist_busy),
    .chain_bist_done(chain_bist_done),
    .chain_bist_fail(chain_bist_fail),
    .profile_bist_select(profile_bist_select),
    .profile_bist_ce(profile_bist_ce),
    .profile_bist_we(profile_bist_we),
    .profile_bist_addr(profile_bist_addr),
    .profile_bist_data(profile_bist_data),
    .profile_bist_compare(profile_bist_compare),
    .profile_bist_expect(profile_bist_expect),
    .profile_bist_mismatch(profile_bist_mismatch),
    .clear_valid(clear_valid)
  );

endmodule
