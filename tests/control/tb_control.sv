`timescale 1ps/1ps

// Directed unit test of the top's control: resets, AHB slave, clock
// crossings, TAP and BIST controller, with a small model of the core side.
module tb_control;

  import csm_pkg::*;

  // Clocks
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic tck = 1'b0;

  always begin
    #455 clk = 1'b1;
    #454 clk = 1'b0;
  end

  always begin
    #1250 hclk = 1'b1;
    #1250 hclk = 1'b0;
  end

  initial begin
    #3700;
    forever begin
      #10000 tck = 1'b1;
      #10000 tck = 1'b0;
    end
  end

  // Ports
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;
  logic trst_n = 1'b0;
  logic test_mode = 1'b0;

  logic core_rst_n;
  logic chain_rst_n;
  logic hclk_rst_n;
  logic tck_rst_n;

  logic ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = 2'b00;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  logic ahb_hready;
  logic ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic ahb_hresp;

  logic tap_tms = 1'b1;
  logic tap_tdi = 1'b0;
  logic tap_tdo;

  // hclk side
  logic [3:0] cfg_chain_mask;
  logic [1:0] cfg_iterations;
  logic [2:0] cfg_avg_shift;
  logic [7:0] cfg_threshold;
  logic [15:0] cfg_timeout;
  logic cfg_write;
  logic clear_timeouts;
  logic [7:0] clear_errors;
  logic core_in_reset;
  logic config_pending;
  logic [31:0] status_core;
  logic [31:0] status_timeouts;
  logic [31:0] status_errors;
  logic [31:0] status_chain0;
  logic [31:0] status_chain1;
  logic [31:0] status_chain2;
  logic [31:0] status_chain3;

  // clk side
  logic c_config_ready = 1'b1;
  logic [31:0] c_status_core;
  logic [31:0] c_status_timeouts = 32'h0000_0003;
  logic [31:0] c_status_errors = 32'h0000_0021;
  logic [31:0] c_status_chain0 = 32'h1122_3344;
  logic [31:0] c_status_chain1 = 32'h5566_7788;
  logic [31:0] c_status_chain2 = 32'h99aa_bbcc;
  logic [31:0] c_status_chain3 = 32'hddee_ff00;
  logic c_config_valid;
  logic [3:0] c_chain_mask;
  logic [1:0] c_iterations;
  logic [2:0] c_avg_shift;
  logic [7:0] c_threshold;
  logic [15:0] c_timeout;
  logic c_clear_timeouts;
  logic [7:0] c_clear_errors;

  // BIST
  logic mbist_request;
  logic mbist_ack;
  logic mbist_busy;
  logic mbist_done;
  logic mbist_not_run;
  logic [35:0] mbist_fail;
  logic drain_request;
  logic drain_closed;
  logic [3:0] chain_busy;
  logic engine_idle;
  logic bist_start;
  logic [3:0] chain_bist_busy;
  logic [3:0] chain_bist_done;
  logic [31:0] chain_bist_fail;
  logic profile_bist_select;
  logic profile_bist_ce;
  logic profile_bist_we;
  logic [7:0] profile_bist_addr;
  logic profile_bist_data;
  logic profile_bist_compare;
  logic profile_bist_expect;
  logic [3:0] profile_bist_mismatch;
  logic clear_valid;

  assign ahb_hready = ahb_hreadyout;
  assign c_status_core = {26'd0, mbist_busy, engine_idle, chain_busy};

  // Units under test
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
    .cfg_chain_mask(cfg_chain_mask),
    .cfg_iterations(cfg_iterations),
    .cfg_avg_shift(cfg_avg_shift),
    .cfg_threshold(cfg_threshold),
    .cfg_timeout(cfg_timeout),
    .cfg_write(cfg_write),
    .clear_timeouts(clear_timeouts),
    .clear_errors(clear_errors),
    .core_in_reset(core_in_reset),
    .config_pending(config_pending),
    .status_core(status_core),
    .status_timeouts(status_timeouts),
    .status_errors(status_errors),
    .status_chain0(status_chain0),
    .status_chain1(status_chain1),
    .status_chain2(status_chain2),
    .status_chain3(status_chain3)
  );

  csm_cdc u_cdc (
    .hclk(hclk),
    .hclk_rst_n(hclk_rst_n),
    .h_chain_mask(cfg_chain_mask),
    .h_iterations(cfg_iterations),
    .h_avg_shift(cfg_avg_shift),
    .h_threshold(cfg_threshold),
    .h_timeout(cfg_timeout),
    .h_cfg_write(cfg_write),
    .h_clear_timeouts(clear_timeouts),
    .h_clear_errors(clear_errors),
    .h_config_pending(config_pending),
    .h_core_in_reset(core_in_reset),
    .h_status_core(status_core),
    .h_status_timeouts(status_timeouts),
    .h_status_errors(status_errors),
    .h_status_chain0(status_chain0),
    .h_status_chain1(status_chain1),
    .h_status_chain2(status_chain2),
    .h_status_chain3(status_chain3),
    .clk(clk),
    .core_rst_n(core_rst_n),
    .c_config_ready(c_config_ready),
    .c_status_core(c_status_core),
    .c_status_timeouts(c_status_timeouts),
    .c_status_errors(c_status_errors),
    .c_status_chain0(c_status_chain0),
    .c_status_chain1(c_status_chain1),
    .c_status_chain2(c_status_chain2),
    .c_status_chain3(c_status_chain3),
    .c_config_valid(c_config_valid),
    .c_chain_mask(c_chain_mask),
    .c_iterations(c_iterations),
    .c_avg_shift(c_avg_shift),
    .c_threshold(c_threshold),
    .c_timeout(c_timeout),
    .c_clear_timeouts(c_clear_timeouts),
    .c_clear_errors(c_clear_errors)
  );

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

  csm_mbist_ctrl u_mbist (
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

  // Bookkeeping
  int errors = 0;
  int checks = 0;

  task automatic check(input bit condition, input string what);
    checks++;
    if (!condition) begin
      errors++;
      $display("%t ERROR %s", $time, what);
    end
  endtask

  // Core side model: configuration and clears
  int config_count = 0;
  int clear_timeouts_count = 0;
  int clear_errors_count = 0;
  logic [7:0] last_clear_errors = '0;
  logic [3:0] got_chain_mask;
  logic [1:0] got_iterations;
  logic [2:0] got_avg_shift;
  logic [7:0] got_threshold;
  logic [15:0] got_timeout;

  // A configuration is delivered by the valid and ready handshake: the
  // crossing holds c_config_valid until the core side takes it with
  // c_config_ready (the ingress forms the accept), so valid may stand
  // without ready but must not fall before it is taken.
  logic config_waiting = 1'b0;

  always @(posedge clk) begin
    if (!core_rst_n) begin
      config_waiting = 1'b0;
    end else begin
      if (config_waiting && !c_config_valid) begin
        errors++;
        $display("%t ERROR configuration withdrawn before the core took it", $time);
      end
      config_waiting = c_config_valid && !c_config_ready;
      if (c_config_valid && c_config_ready) begin
        config_count++;
        got_chain_mask = c_chain_mask;
        got_iterations = c_iterations;
        got_avg_shift = c_avg_shift;
        got_threshold = c_threshold;
        got_timeout = c_timeout;
      end
      if (c_clear_timeouts) begin
        clear_timeouts_count++;
      end
      if (c_clear_errors != 8'd0) begin
        clear_errors_count++;
        last_clear_errors = c_clear_errors;
      end
    end
  end

  // Drain model: inputs close 20 cycles after the request, chain 1 stays
  // busy until 60 and the engine until 70.
  int drain_cycles = 0;

  always @(posedge clk) begin
    if (!core_rst_n || !drain_request) begin
      drain_cycles <= 0;
    end else if (drain_cycles < 1000) begin
      drain_cycles <= drain_cycles + 1;
    end
  end

  assign drain_closed = drain_request && (drain_cycles >= 20);
  assign chain_busy = (drain_request && drain_cycles < 60) ? 4'b0010 : 4'b0000;
  assign engine_idle = !(drain_request && drain_cycles < 70);

  // Partition sequencers
  logic [7:0] chain_fail_pattern [4];
  int chain_count [4];
  int bist_start_count = 0;
  int clear_valid_count = 0;

  initial begin
    for (int p = 0; p < 4; p++) begin
      chain_fail_pattern[p] = 8'h00;
    end
  end

  for (genvar p = 0; p < 4; p++) begin : g_chain
    always @(posedge clk) begin
      if (!chain_rst_n) begin
        chain_bist_busy[p] <= 1'b0;
        chain_bist_done[p] <= 1'b0;
        chain_bist_fail[8*p +: 8] <= 8'h00;
        chain_count[p] <= 0;
      end else if (bist_start) begin
        chain_bist_busy[p] <= 1'b1;
        chain_bist_done[p] <= 1'b0;
        chain_bist_fail[8*p +: 8] <= 8'h00;
        chain_count[p] <= 2560 + 40 * p;
      end else if (chain_bist_busy[p]) begin
        if (chain_count[p] == 0) begin
          chain_bist_busy[p] <= 1'b0;
          chain_bist_done[p] <= 1'b1;
          chain_bist_fail[8*p +: 8] <= chain_fail_pattern[p];
        end else begin
          chain_count[p] <= chain_count[p] - 1;
        end
      end
    end
  end

  always @(posedge clk) begin
    if (core_rst_n && bist_start) begin
      bist_start_count++;
      if (!(u_mbist.drained)) begin
        errors++;
        $display("%t ERROR bist_start before the drain finished", $time);
      end
    end
    if (core_rst_n && clear_valid) begin
      clear_valid_count++;
    end
  end

  // Run length from the request taken to done
  int run_cycles = 0;
  int last_run_cycles = 0;

  always @(posedge clk) begin
    if (mbist_busy) begin
      run_cycles <= run_cycles + 1;
    end else if (run_cycles != 0) begin
      last_run_cycles <= run_cycles;
      run_cycles <= 0;
    end
  end

  // Profile SRAMs, one bit a word since every BIST word is solid
  logic profile_memory [4][256];
  logic [3:0] read_pending = '0;
  logic read_value [4];
  int stuck_sram = -1;
  logic [7:0] stuck_address = 8'h37;
  int march_errors = 0;
  int march_operations = 0;

  typedef struct packed {
    logic write;
    logic [7:0] address;
    logic data;
    logic compare;
    logic expect_value;
  } march_op_t;

  march_op_t march_reference [$];

  task automatic build_march();
    march_reference.delete();
    for (int a = 0; a < 256; a++) begin
      march_reference.push_back('{1'b1, 8'(a), 1'b0, 1'b0, 1'b0});
    end
    for (int e = 1; e <= 4; e++) begin
      logic background;
      background = (e == 2) || (e == 4);
      for (int i = 0; i < 256; i++) begin
        logic [7:0] a;
        a = (e >= 3) ? 8'(255 - i) : 8'(i);
        march_reference.push_back('{1'b0, a, 1'b0, 1'b1, background});
        march_reference.push_back('{1'b1, a, !background, 1'b0, 1'b0});
      end
    end
    for (int a = 0; a < 256; a++) begin
      march_reference.push_back('{1'b0, 8'(a), 1'b0, 1'b1, 1'b0});
    end
  endtask

  always @(posedge clk) begin
    profile_bist_mismatch <= '0;
    for (int s = 0; s < 4; s++) begin
      if (read_pending[s] && (read_value[s] != profile_bist_expect)) begin
        profile_bist_mismatch[s] <= 1'b1;
      end
    end
    read_pending <= '0;
    if (profile_bist_ce) begin
      march_operations++;
      if (!profile_bist_select) begin
        march_errors++;
      end
      if (march_reference.size() == 0) begin
        march_errors++;
      end else begin
        march_op_t expected;
        expected = march_reference.pop_front();
        if (expected.write != profile_bist_we || expected.address != profile_bist_addr
            || (expected.write && expected.data != profile_bist_data)
            || expected.compare != profile_bist_compare
            || (expected.compare && expected.expect_value != profile_bist_expect)) begin
          march_errors++;
        end
      end
      for (int s = 0; s < 4; s++) begin
        if (profile_bist_we) begin
          profile_memory[s][profile_bist_addr] <= profile_bist_data;
        end else begin
          read_value[s] <= (s == stuck_sram && profile_bist_addr == stuck_address) ? 1'b1 : profile_memory[s][profile_bist_addr];
          read_pending[s] <= profile_bist_compare;
        end
      end
    end
  end

  // Snapshot interval in hclk cycles
  int since_copy = 0;
  int longest_copy_gap = 0;

  always @(posedge hclk) begin
    if (!hclk_rst_n || core_in_reset || u_cdc.h_copy) begin
      since_copy <= 0;
    end else begin
      since_copy <= since_copy + 1;
      if (since_copy + 1 > longest_copy_gap) begin
        longest_copy_gap <= since_copy + 1;
      end
    end
  end

  // AHB protocol: an ERROR response takes two cycles, the first not ready
  logic previous_hresp = 1'b0;
  logic previous_hreadyout = 1'b1;

  always @(posedge hclk) begin
    if (hresetn) begin
      if (ahb_hresp && ahb_hreadyout && !(previous_hresp && !previous_hreadyout)) begin
        errors++;
        $display("%t ERROR one-cycle ERROR response", $time);
      end
      if (previous_hresp && !previous_hreadyout && !(ahb_hresp && ahb_hreadyout)) begin
        errors++;
        $display("%t ERROR ERROR response not completed", $time);
      end
    end
    previous_hresp <= ahb_hresp;
    previous_hreadyout <= ahb_hreadyout;
  end

  // AHB master
  task automatic ahb_cycle();
    @(posedge hclk);
    #100;
  endtask

  task automatic ahb_transfer(input logic write, input logic [11:0] address, input logic [2:0] size,
                              input logic [31:0] write_data, output logic [31:0] read_data,
                              output logic error, output int wait_cycles);
    @(negedge hclk);
    while (!ahb_hready) begin
      @(negedge hclk);
    end
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = write;
    ahb_hsize = size;
    ahb_cycle();
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = write_data;
    wait_cycles = 0;
    while (!ahb_hreadyout) begin
      wait_cycles++;
      ahb_cycle();
    end
    error = ahb_hresp;
    read_data = ahb_hrdata;
    ahb_cycle();
  endtask

  task automatic ahb_write(input logic [11:0] address, input logic [31:0] data, input logic expect_error);
    logic [31:0] unused;
    logic error;
    int wait_cycles;
    ahb_transfer(1'b1, address, 3'd2, data, unused, error, wait_cycles);
    check(error == expect_error, $sformatf("write 0x%03h response %0d, expected %0d", address, error, expect_error));
  endtask

  task automatic ahb_read(input logic [11:0] address, input logic [31:0] expected, input logic expect_error);
    logic [31:0] data;
    logic error;
    int wait_cycles;
    ahb_transfer(1'b0, address, 3'd2, 32'd0, data, error, wait_cycles);
    check(error == expect_error, $sformatf("read 0x%03h response %0d, expected %0d", address, error, expect_error));
    if (!expect_error) begin
      check(data == expected, $sformatf("read 0x%03h gave 0x%08h, expected 0x%08h", address, data, expected));
    end
  endtask

  task automatic ahb_read_value(input logic [11:0] address, output logic [31:0] data);
    logic error;
    int wait_cycles;
    ahb_transfer(1'b0, address, 3'd2, 32'd0, data, error, wait_cycles);
    check(!error, $sformatf("read 0x%03h refused", address));
  endtask

  // Write then read in the write's data phase
  task automatic ahb_write_read(input logic [11:0] address, input logic [31:0] data);
    logic write_error;
    logic read_error;
    logic [31:0] read_data;
    @(negedge hclk);
    while (!ahb_hready) begin
      @(negedge hclk);
    end
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = 1'b1;
    ahb_hsize = 3'd2;
    ahb_cycle();
    ahb_hwrite = 1'b0;
    ahb_hwdata = data;
    while (!ahb_hreadyout) begin
      ahb_cycle();
    end
    write_error = ahb_hresp;
    ahb_cycle();
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = 32'd0;
    while (!ahb_hreadyout) begin
      ahb_cycle();
    end
    read_error = ahb_hresp;
    read_data = ahb_hrdata;
    ahb_cycle();
    check(!write_error && !read_error, "pipelined write and read refused");
    check(read_data == data, $sformatf("pipelined read gave 0x%08h, expected 0x%08h", read_data, data));
  endtask

  // TAP master: TMS and TDI change on the falling edge, TDO is taken on
  // the rising edge
  task automatic tap_step(input logic tms, input logic tdi, output logic tdo);
    @(negedge tck);
    tap_tms = tms;
    tap_tdi = tdi;
    @(posedge tck);
    tdo = tap_tdo;
  endtask

  task automatic tap_idle(input int cycles);
    logic unused;
    for (int i = 0; i < cycles; i++) begin
      tap_step(1'b0, 1'b0, unused);
    end
  endtask

  task automatic tap_logic_reset();
    logic unused;
    for (int i = 0; i < 5; i++) begin
      tap_step(1'b1, 1'b0, unused);
    end
    tap_step(1'b0, 1'b0, unused);
  endtask

  task automatic tap_instruction(input logic [3:0] code, output logic [3:0] captured);
    logic unused;
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    for (int i = 0; i < 4; i++) begin
      tap_step(i == 3, code[i], captured[i]);
    end
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
  endtask

  task automatic tap_data(input int length, input logic [63:0] data_in, output logic [63:0] data_out);
    logic unused;
    data_out = '0;
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    for (int i = 0; i < length; i++) begin
      tap_step(i == length - 1, data_in[i], data_out[i]);
    end
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
  endtask

  task automatic tap_set_start(input logic level);
    logic [3:0] captured;
    logic [63:0] out;
    tap_instruction(IR_MBIST_CTRL, captured);
    tap_data(1, {63'd0, level}, out);
  endtask

  task automatic tap_status(output logic [38:0] status);
    logic [3:0] captured;
    logic [63:0] out;
    tap_instruction(IR_MBIST_STATUS, captured);
    tap_data(39, 64'd0, out);
    status = out[38:0];
  endtask

  task automatic wait_clk(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic wait_hclk(input int cycles);
    repeat (cycles) @(posedge hclk);
  endtask

  // Configuration delivered to the core equals the registers
  task automatic check_config_delivered(input int count_before, input string what);
    int waited;
    waited = 0;
    while ((config_count == count_before || config_pending) && waited < 400) begin
      @(posedge hclk);
      waited++;
    end
    check(config_count > count_before, {what, ": no configuration delivered"});
    check(!config_pending, {what, ": change still pending"});
    check(got_chain_mask == cfg_chain_mask && got_iterations == cfg_iterations
          && got_avg_shift == cfg_avg_shift && got_threshold == cfg_threshold
          && got_timeout == cfg_timeout, {what, ": delivered set differs from the registers"});
  endtask

  // BIST run through the TAP, checked against the expected fail map
  task automatic bist_run(input logic [35:0] expected_fail, input string what);
    logic [38:0] status;
    int starts_before;
    int clears_before;
    int polls;
    logic seen_busy;
    starts_before = bist_start_count;
    clears_before = clear_valid_count;
    build_march();
    march_errors = 0;
    march_operations = 0;
    tap_set_start(1'b1);
    polls = 0;
    seen_busy = 1'b0;
    do begin
      tap_idle(20);
      tap_status(status);
      seen_busy |= status[0];
      polls++;
    end while (!status[1] && polls < 40);
    check(seen_busy, {what, ": busy never read"});
    check(status[1] && !status[0] && !status[2], {what, ": BIST not done"});
    check(status[38:3] == expected_fail, $sformatf("%s: fail map 0x%09h, expected 0x%09h", what, status[38:3], expected_fail));
    check(bist_start_count == starts_before + 1, {what, ": not exactly one bist_start"});
    check(clear_valid_count == clears_before + 1, {what, ": not exactly one clear_valid"});
    check(march_operations == 2560 && march_errors == 0 && march_reference.size() == 0,
          $sformatf("%s: March C- %0d operations, %0d wrong", what, march_operations, march_errors));
    check(mbist_ack, {what, ": no acknowledge"});
    check(!drain_request, {what, ": drain still requested"});
    tap_set_start(1'b0);
    tap_idle(4);
    check(!mbist_ack, {what, ": acknowledge did not return to zero"});
  endtask

  // Release of the core resets, in clk edges after the port
  int core_release_cycles = 0;
  int chain_release_cycles = 0;
  int since_port = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      since_port = 0;
    end else begin
      since_port++;
      if (!core_rst_n) begin
        core_release_cycles = since_port;
      end
      if (!chain_rst_n) begin
        chain_release_cycles = since_port;
      end
    end
  end

  // Reset outputs follow their port at once
  always @(negedge rst_n) begin
    #1;
    check(!core_rst_n && !chain_rst_n, "core reset not asserted with its port");
  end

  always @(negedge hresetn) begin
    #1;
    check(!hclk_rst_n, "hclk reset not asserted with its port");
  end

  always @(negedge trst_n) begin
    #1;
    check(!tck_rst_n, "tck reset not asserted with its port");
  end

  initial begin
    #5ms;
    $display("CONTROL TEST FAIL: time-out");
    $fatal(1, "time-out");
  end

  // Sequence
  initial begin
    logic [31:0] data;
    logic [3:0] captured;
    logic [63:0] out;
    logic [38:0] status;
    logic error;
    int wait_cycles;
    int count_before;
    int starts_before;

    // Power-up
    #20ns;
    @(posedge clk);
    #100 rst_n = 1'b1;
    @(posedge hclk);
    #100 hresetn = 1'b1;
    @(negedge tck);
    trst_n = 1'b1;

    wait (chain_rst_n);
    check(core_release_cycles == 2 && chain_release_cycles == 5,
          $sformatf("core reset released after %0d cycles, partitions after %0d", core_release_cycles, chain_release_cycles));
    wait_hclk(4);
    check(hclk_rst_n, "hclk reset not released");

    // Defaults and ID
    ahb_read(12'h000, BLOCK_ID, 1'b0);
    ahb_read(12'h004, 32'h0000_330f, 1'b0);
    ahb_read(12'h008, {24'd0, DEFAULT_THRESHOLD}, 1'b0);
    ahb_read(12'h00c, 32'd1024, 1'b0);
    count_before = 0;
    check_config_delivered(count_before, "power-up");

    // Writes reach the core
    count_before = config_count;
    ahb_write(12'h004, 32'h0000_2105, 1'b0);
    ahb_read(12'h004, 32'h0000_2105, 1'b0);
    check_config_delivered(count_before, "CONTROL write");
    check(got_chain_mask == 4'h5 && got_iterations == 2'd1 && got_avg_shift == 3'd2, "CONTROL fields at the core");
    count_before = config_count;
    ahb_write_read(12'h008, 32'h0000_0042);
    ahb_write(12'h00c, 32'h0001_0200, 1'b0);
    ahb_read(12'h00c, 32'h0000_0200, 1'b0);
    check_config_delivered(count_before, "THRESHOLD and TIMEOUT writes");

    // Writes ignored on read-only registers
    ahb_write(12'h000, 32'hffff_ffff, 1'b0);
    ahb_read(12'h000, BLOCK_ID, 1'b0);

    // ERROR cases
    ahb_transfer(1'b0, 12'h004, 3'd1, 32'd0, data, error, wait_cycles);
    check(error, "halfword read not refused");
    ahb_transfer(1'b1, 12'h008, 3'd0, 32'h0000_00ff, data, error, wait_cycles);
    check(error, "byte write not refused");
    ahb_read(12'h008, 32'h0000_0042, 1'b0);
    ahb_read(12'h006, 32'd0, 1'b1);
    ahb_read(12'h014, 32'd0, 1'b1);
    ahb_read(12'h10c, 32'd0, 1'b1);
    ahb_read(12'h800, 32'd0, 1'b1);
    ahb_write(12'h0f0, 32'd1, 1'b1);

    // Status snapshot
    wait_hclk(70);
    ahb_read(12'h110, 32'h1122_3344, 1'b0);
    ahb_read(12'h11c, 32'hddee_ff00, 1'b0);
    ahb_read(12'h104, 32'h0000_0003, 1'b0);
    c_status_chain1 = 32'h0bad_cafe;
    wait_hclk(64);
    ahb_read(12'h114, 32'h0bad_cafe, 1'b0);
    ahb_read(12'h010, 32'h0000_0000, 1'b0);

    // Clears travel without a configuration change
    count_before = config_count;
    ahb_write(12'h104, 32'd0, 1'b0);
    ahb_write(12'h108, 32'h0000_0081, 1'b0);
    wait_hclk(60);
    check(clear_timeouts_count == 1, $sformatf("%0d timeout clears at the core", clear_timeouts_count));
    check(clear_errors_count >= 1 && last_clear_errors == 8'h81, $sformatf("error clear 0x%02h at the core", last_clear_errors));
    check(config_count == count_before, "clear sent a configuration change");

    // Delivery waits for ready
    c_config_ready = 1'b0;
    count_before = config_count;
    ahb_write(12'h008, 32'h0000_0055, 1'b0);
    wait_hclk(40);
    check(config_count == count_before, "configuration delivered while not ready");
    ahb_read(12'h010, 32'h0000_0001, 1'b0);
    ahb_write(12'h008, 32'h0000_0066, 1'b0);
    wait_hclk(10);
    @(negedge clk);
    c_config_ready = 1'b1;
    check_config_delivered(count_before, "writes while not ready");
    check(got_threshold == 8'h66, "newest threshold not at the core");

    // Core reset alone: core registers refused, configuration kept and sent again
    @(negedge clk);
    rst_n = 1'b0;
    wait_hclk(6);
    ahb_read(12'h010, 32'h0000_0003, 1'b0);
    ahb_read(12'h100, 32'd0, 1'b1);
    ahb_write(12'h108, 32'h0000_00ff, 1'b1);
    ahb_read(12'h110, 32'd0, 1'b1);
    ahb_read(12'h008, 32'h0000_0066, 1'b0);
    count_before = config_count;
    c_status_chain0 = 32'h0000_0007;
    @(negedge clk);
    rst_n = 1'b1;
    ahb_transfer(1'b0, 12'h110, 3'd2, 32'd0, data, error, wait_cycles);
    check(error, "core register answered in the first cycle after core reset");
    while (core_in_reset) begin
      @(posedge hclk);
    end
    ahb_read(12'h110, 32'h0000_0007, 1'b0);
    check_config_delivered(count_before, "after core reset");
    check(got_threshold == 8'h66 && got_chain_mask == 4'h5, "set after core reset is not the registers'");

    // Core reset in mid-transfer of a write
    count_before = config_count;
    fork
      ahb_write(12'h00c, 32'h0000_0300, 1'b0);
      begin
        wait (u_cdc.h_request);
        @(negedge clk);
        rst_n = 1'b0;
        wait_clk(3);
        @(negedge clk);
        rst_n = 1'b1;
      end
    join
    check_config_delivered(count_before, "core reset during a transfer");
    check(got_timeout == 16'h0300, "timeout lost across a core reset");

    // hclk reset alone, with accesses in the first cycle after it
    count_before = config_count;
    @(posedge hclk);
    #100 hresetn = 1'b0;
    wait_hclk(3);
    #100 hresetn = 1'b1;
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = 12'h008;
    ahb_hwrite = 1'b1;
    ahb_hsize = 3'd2;
    ahb_cycle();
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = 32'h0000_0077;
    wait_cycles = 0;
    while (!ahb_hreadyout) begin
      wait_cycles++;
      ahb_cycle();
    end
    check(!ahb_hresp, "first write after hclk reset refused");
    check(wait_cycles >= 2, $sformatf("first write after hclk reset held %0d cycles", wait_cycles));
    ahb_cycle();
    ahb_read(12'h008, 32'h0000_0077, 1'b0);
    ahb_read(12'h004, 32'h0000_330f, 1'b0);
    ahb_read(12'h00c, 32'd1024, 1'b0);
    check_config_delivered(count_before, "after hclk reset");
    check(got_threshold == 8'h77 && got_chain_mask == 4'hf, "defaults and first write not at the core");

    // A read in the first cycle after an hclk reset
    @(posedge hclk);
    #100 hresetn = 1'b0;
    wait_hclk(2);
    #100 hresetn = 1'b1;
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = 12'h008;
    ahb_hwrite = 1'b0;
    ahb_cycle();
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    while (!ahb_hreadyout) begin
      ahb_cycle();
    end
    check(!ahb_hresp && ahb_hrdata == {24'd0, DEFAULT_THRESHOLD}, "first read after hclk reset");
    ahb_cycle();

    // hclk reset in mid-transfer abandons it
    fork
      begin
        ahb_hsel = 1'b1;
        ahb_htrans = 2'b10;
        ahb_haddr = 12'h008;
        ahb_hwrite = 1'b1;
        ahb_cycle();
        ahb_hsel = 1'b0;
        ahb_htrans = 2'b00;
        ahb_hwdata = 32'h0000_0099;
        hresetn = 1'b0;
        wait_hclk(3);
        #100 hresetn = 1'b1;
        wait_hclk(4);
      end
    join
    ahb_read(12'h008, {24'd0, DEFAULT_THRESHOLD}, 1'b0);

    // TAP: IR capture, IDCODE after reset, BYPASS
    tap_logic_reset();
    tap_data(32, 64'd0, out);
    check(out[31:0] == IDCODE, $sformatf("IDCODE 0x%08h", out[31:0]));
    tap_instruction(IR_BYPASS, captured);
    check(captured == 4'b0001, $sformatf("IR captured %b", captured));
    tap_data(8, 64'h00000000_000000a5, out);
    check(out[7:0] == 8'h4a, $sformatf("BYPASS gave 0x%02h", out[7:0]));
    tap_instruction(4'b0111, captured);
    tap_data(3, 64'd5, out);
    check(out[2:0] == 3'b010, "undefined instruction is not BYPASS");
    tap_instruction(IR_IDCODE, captured);
    tap_data(32, 64'd0, out);
    check(out[31:0] == IDCODE, "IDCODE by instruction");

    // MBIST_CTRL reads back its level
    tap_set_start(1'b0);
    tap_instruction(IR_MBIST_CTRL, captured);
    tap_data(1, 64'd0, out);
    check(out[0] == 1'b0 && !mbist_request, "start level not zero");

    // BIST with a clean pass
    bist_run(36'd0, "clean run");
    $display("run %0d clk cycles from request to done", last_run_cycles);
    tap_status(status);
    check(status[1] && status[38:3] == 36'd0, "status after acknowledge");

    // BIST with faults in a partition and a profile SRAM
    chain_fail_pattern[2] = 8'h10;
    stuck_sram = 1;
    bist_run(36'd1 << 33 | 36'd1 << 20, "failing run");
    chain_fail_pattern[2] = 8'h00;
    stuck_sram = -1;

    // Core reset alone and TAP reset alone start no run
    starts_before = bist_start_count;
    @(negedge clk);
    rst_n = 1'b0;
    wait_clk(5);
    @(negedge clk);
    rst_n = 1'b1;
    wait_clk(200);
    @(negedge tck);
    trst_n = 1'b0;
    @(negedge tck);
    @(negedge tck);
    trst_n = 1'b1;
    wait_clk(200);
    check(bist_start_count == starts_before && !mbist_busy, "a reset alone started a run");

    // Request left high across a core reset: not_run, no run
    tap_set_start(1'b1);
    wait_clk(50);
    check(mbist_busy, "run not started");
    @(negedge clk);
    rst_n = 1'b0;
    wait_clk(5);
    @(negedge clk);
    rst_n = 1'b1;
    wait_clk(50);
    check(mbist_ack && mbist_not_run && !mbist_busy, "request high at core reset exit not refused");
    tap_status(status);
    check(status[2] && !status[1] && !status[0], "not_run not reported");
    tap_set_start(1'b0);
    tap_idle(4);
    check(!mbist_ack, "refusal did not return to zero");
    check(bist_start_count == starts_before, "run started by a request across a core reset");

    // Request set while the core is in reset
    @(negedge clk);
    rst_n = 1'b0;
    tap_set_start(1'b1);
    tap_idle(2);
    @(negedge clk);
    rst_n = 1'b1;
    wait_clk(50);
    check(mbist_ack && mbist_not_run, "request set in core reset not refused");
    tap_set_start(1'b0);
    tap_idle(4);
    check(!mbist_ack && bist_start_count == starts_before, "request set in core reset");

    // Request left high after a completed run, then a core reset
    starts_before = bist_start_count;
    tap_set_start(1'b1);
    while (!mbist_ack) begin
      @(posedge clk);
    end
    starts_before++;
    check(mbist_done, "run before the core reset not done");
    @(negedge clk);
    rst_n = 1'b0;
    wait_clk(3);
    @(negedge clk);
    rst_n = 1'b1;
    wait_clk(100);
    check(mbist_ack && mbist_not_run && !mbist_busy, "request held after a run not refused at core reset exit");
    tap_set_start(1'b0);
    tap_idle(4);
    check(!mbist_ack && bist_start_count == starts_before, "core reset after a run");

    // TAP reset with the request high after a completed run
    bist_run(36'd0, "run before TAP reset");
    starts_before = bist_start_count;
    tap_set_start(1'b1);
    wait_clk(20);
    @(negedge tck);
    trst_n = 1'b0;
    @(negedge tck);
    trst_n = 1'b1;
    wait_clk(100);
    check(!mbist_request, "TAP reset left the start level");
    while (mbist_busy) begin
      @(posedge clk);
    end
    wait_clk(20);
    check(!mbist_ack, "acknowledge high after the TAP reset run");
    check(bist_start_count == starts_before + 1, "TAP reset changed the run count");
    tap_logic_reset();
    tap_status(status);
    check(status[1], "run interrupted by a TAP reset did not finish");

    // Test mode hands every port to its reset
    test_mode = 1'b1;
    @(negedge clk);
    rst_n = 1'b0;
    hresetn = 1'b0;
    trst_n = 1'b0;
    #1;
    check(!core_rst_n && !chain_rst_n && !hclk_rst_n && !tck_rst_n, "test mode resets not low");
    wait_clk(3);
    rst_n = 1'b1;
    hresetn = 1'b1;
    trst_n = 1'b1;
    #1;
    check(core_rst_n && chain_rst_n && hclk_rst_n && tck_rst_n, "test mode resets not following the ports");
    test_mode = 1'b0;

    check(longest_copy_gap <= 64, $sformatf("snapshot gap %0d hclk cycles", longest_copy_gap));
    $display("snapshot gap at most %0d hclk cycles", longest_copy_gap);

    if (errors == 0) begin
      $display("CONTROL TEST PASS: %0d checks", checks);
      $finish;
    end else begin
      $display("CONTROL TEST FAIL: %0d errors", errors);
      $fatal(1, "failed");
    end
  end

endmodule
