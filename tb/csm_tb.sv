`timescale 1ns/1ps

// Top-level testbench of csm_top. One run per scenario (+test=NAME), with the
// vectors of the reference model in tests/cases/NAME/. The sources, the sink,
// the AHB master and the TAP driver check what they see; this module steers
// the scenario, checks the ports in and around each reset, and judges round
// robin, throughput and the registers at the end.
module csm_tb;

  import csm_tb_pkg::*;
  import csm_pkg::LANES;
  import csm_pkg::IDCODE;
  import csm_pkg::BLOCK_ID;
  import csm_pkg::IR_IDCODE;
  import csm_pkg::IR_MBIST_CTRL;
  import csm_pkg::IR_MBIST_STATUS;
  import csm_pkg::IR_BYPASS;
  import csm_pkg::DEFAULT_CHAIN_MASK;
  import csm_pkg::DEFAULT_ITERATIONS;
  import csm_pkg::DEFAULT_AVG_SHIFT;
  import csm_pkg::DEFAULT_THRESHOLD;
  import csm_pkg::DEFAULT_TIMEOUT;

  // Register map
  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] CONTROL = 12'h004;
  localparam logic [11:0] THRESHOLD = 12'h008;
  localparam logic [11:0] TIMEOUT = 12'h00c;
  localparam logic [11:0] CONFIG_STATUS = 12'h010;
  localparam logic [11:0] CORE_STATUS = 12'h100;
  localparam logic [11:0] TIMEOUTS = 12'h104;
  localparam logic [11:0] ERRORS = 12'h108;
  localparam logic [11:0] CHAIN_STATUS = 12'h110;

  localparam logic [31:0] CONTROL_DEFAULT = {17'd0, DEFAULT_AVG_SHIFT, 2'd0, DEFAULT_ITERATIONS, 4'd0,
                                             DEFAULT_CHAIN_MASK};
  localparam logic [31:0] THRESHOLD_DEFAULT = {24'd0, DEFAULT_THRESHOLD};
  localparam logic [31:0] TIMEOUT_DEFAULT = {16'd0, DEFAULT_TIMEOUT};
  localparam logic [31:0] CORE_IDLE = 32'h10;
  localparam logic [31:0] CORE_STATUS_MASK = 32'h7f;
  localparam logic [31:0] BIST_BUSY = 32'h20;
  localparam logic [31:0] INPUTS_CLOSED = 32'h40;

  // A core reset has acted after this many clk edges low. The ports stay
  // closed until the partitions leave reset, the synchronizer's two edges
  // and the pipeline's three after its release.
  localparam int RESET_GRACE = 10;
  localparam int RELEASE_CLOSED = 5;

  // Bounds from the specification's schedule, derived in the verification
  // document. An estimate is surely ready READY_BOUND cycles after its
  // inputs are in and every chain of its number has sent the one before
  // (its work is 3,070 cycles at four lanes and 5,877 at two), and one
  // barrier timeout more where a chain stays silent.
  localparam int READY_BOUND = LANES == 2 ? 7650 : 4000;
  localparam int THROUGHPUT_LIMIT = 4400 * 4 / LANES;
  localparam int IDLE_LIMIT = 12000;
  localparam int MARCH_CYCLES = 10 * 256;
  localparam int SNAPSHOT_AGE = 250;

  // A BIST request in steady traffic waits at most one estimate period and
  // a round of outputs before the March starts (the specification's
  // schedule), about 10,000 and 5,150 cycles, with 6% margin
  localparam int DRAIN_BOUND = LANES == 2 ? 10600 : 5500;

  // No estimate's output can begin sooner after the chain's previous one
  // has left and the estimate is in; CHAIN_STATUS is read this often
  localparam int STATUS_QUIET = LANES == 2 ? 4400 : 2200;
  localparam int STATUS_PERIOD = 12;

  // TIMEOUT written in the test mode run, harmless since every chain comes
  localparam logic [31:0] TEST_TIMEOUT = 32'h900;

  // The second timeout differs from the default in bits 0 to 11
  localparam int LONG_TIMEOUT = 32'h0bff;
  localparam int TIMEOUT_SLACK = 12;

  // Case late: chain 3 begins its estimate this long after the others,
  // when the timeout has closed its beat 0 and the others have written
  // every beat at either width
  localparam int LATE_START = 7100;

  // Case enable: chains 2 and 3 begin the first estimate this long after
  // chains 0 and 1
  localparam int ENABLE_LAG = 800;

  // A configuration write reaches the core within this many hclk cycles
  localparam int ENABLE_SETTLE = 40;

  // Case outside: chain 3 begins its estimate this long after chains 0 to 2
  localparam int OUTSIDE_LAG = 600;

  // Case early: chain 3 offers beat 0 of each round this long before the
  // other chains
  localparam int EARLY_LEAD = 1;

  // Clocks
  real clk_period = 0.909;
  realtime clk_high;
  realtime clk_low;
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic tck = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    clk_high = $floor(clk_period * 500.0) / 1000.0;
    clk_low = clk_period - clk_high;
    forever begin
      #(clk_low) clk = 1'b1;
      #(clk_high) clk = 1'b0;
    end
  end

  initial begin
    #0.3;
    forever begin
      #1.25 hclk = ~hclk;
    end
  end

  initial begin
    #1.7;
    forever begin
      #10.0 tck = ~tck;
    end
  end

  // Ports
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;
  logic trst_n = 1'b0;

  logic [3:0] fe_valid;
  logic [3:0] fe_ready;
  logic [3:0] fe_last;
  logic [127:0] fe_data [4];
  logic [5:0] fe_tag [4];

  logic det_valid;
  logic det_ready;
  logic [255:0] det_data;
  logic det_last;
  logic [1:0] det_chain;
  logic [5:0] det_tag;
  logic [15:0] det_noise;

  logic ahb_hsel;
  logic [11:0] ahb_haddr;
  logic [1:0] ahb_htrans;
  logic ahb_hwrite;
  logic [2:0] ahb_hsize;
  logic [31:0] ahb_hwdata;
  logic ahb_hready;
  logic ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic ahb_hresp;

  logic tap_tms;
  logic tap_tdi;
  logic tap_tdo;

  logic test_mode = 1'b0;

  logic [29:0] scan_out;

  csm_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .fe0_valid(fe_valid[0]),
    .fe0_ready(fe_ready[0]),
    .fe0_data(fe_data[0]),
    .fe0_last(fe_last[0]),
    .fe0_tag(fe_tag[0]),
    .fe1_valid(fe_valid[1]),
    .fe1_ready(fe_ready[1]),
    .fe1_data(fe_data[1]),
    .fe1_last(fe_last[1]),
    .fe1_tag(fe_tag[1]),
    .fe2_valid(fe_valid[2]),
    .fe2_ready(fe_ready[2]),
    .fe2_data(fe_data[2]),
    .fe2_last(fe_last[2]),
    .fe2_tag(fe_tag[2]),
    .fe3_valid(fe_valid[3]),
    .fe3_ready(fe_ready[3]),
    .fe3_data(fe_data[3]),
    .fe3_last(fe_last[3]),
    .fe3_tag(fe_tag[3]),
    .det_valid(det_valid),
    .det_ready(det_ready),
    .det_data(det_data),
    .det_last(det_last),
    .det_chain(det_chain),
    .det_tag(det_tag),
    .det_noise(det_noise),
    .hclk(hclk),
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
    .tck(tck),
    .trst_n(trst_n),
    .tap_tms(tap_tms),
    .tap_tdi(tap_tdi),
    .tap_tdo(tap_tdo),
    .test_mode(test_mode),
    .scan_en(1'b0),
    .scan_in(30'd0),
    .scan_out(scan_out)
  );

  csm_tb_source #(.CHAIN(0)) u_source0 (
    .clk(clk),
    .fe_ready(fe_ready[0]),
    .fe_valid(fe_valid[0]),
    .fe_data(fe_data[0]),
    .fe_last(fe_last[0]),
    .fe_tag(fe_tag[0])
  );

  csm_tb_source #(.CHAIN(1)) u_source1 (
    .clk(clk),
    .fe_ready(fe_ready[1]),
    .fe_valid(fe_valid[1]),
    .fe_data(fe_data[1]),
    .fe_last(fe_last[1]),
    .fe_tag(fe_tag[1])
  );

  csm_tb_source #(.CHAIN(2)) u_source2 (
    .clk(clk),
    .fe_ready(fe_ready[2]),
    .fe_valid(fe_valid[2]),
    .fe_data(fe_data[2]),
    .fe_last(fe_last[2]),
    .fe_tag(fe_tag[2])
  );

  csm_tb_source #(.CHAIN(3)) u_source3 (
    .clk(clk),
    .fe_ready(fe_ready[3]),
    .fe_valid(fe_valid[3]),
    .fe_data(fe_data[3]),
    .fe_last(fe_last[3]),
    .fe_tag(fe_tag[3])
  );

  csm_tb_sink u_sink (
    .clk(clk),
    .det_valid(det_valid),
    .det_ready(det_ready),
    .det_data(det_data),
    .det_last(det_last),
    .det_chain(det_chain),
    .det_tag(det_tag),
    .det_noise(det_noise)
  );

  csm_tb_ahb u_ahb (
    .hclk(hclk),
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
    .ahb_hresp(ahb_hresp)
  );

  csm_tb_tap u_tap (
    .tck(tck),
    .trst_n(trst_n),
    .tap_tms(tap_tms),
    .tap_tdi(tap_tdi),
    .tap_tdo(tap_tdo)
  );

  // Scenario data
  string folder;
  int offset = 48;
  logic [31:0] counts [4];
  logic [31:0] config_words [9];
  logic [31:0] status_words [4];
  logic [31:0] status_lines [4 * MAX_ESTIMATES];
  logic [31:0] register_words [2];
  logic [31:0] reset_words [4];
  int ready_bound = READY_BOUND;
  logic [31:0] errors_expected;

  // Estimate number and reset epoch of each chain's estimates, by index in
  // its vector files
  int number_of [4][MAX_ESTIMATES];
  int epoch_of [4][MAX_ESTIMATES];
  bit dropped [4][MAX_ESTIMATES];

  // Source access by chain number
  function automatic int accepted_beats(int chain);
    case (chain)
      0: return u_source0.next_beat;
      1: return u_source1.next_beat;
      2: return u_source2.next_beat;
      default: return u_source3.next_beat;
    endcase
  endfunction

  function automatic int beats_taken();
    return u_source0.accepted + u_source1.accepted + u_source2.accepted + u_source3.accepted;
  endfunction

  function automatic void set_stop(int chain, int beat);
    case (chain)
      0: u_source0.stop_beat = beat;
      1: u_source1.stop_beat = beat;
      2: u_source2.stop_beat = beat;
      default: u_source3.stop_beat = beat;
    endcase
  endfunction

  function automatic void set_gaps(int percent);
    u_source0.gap_percent = percent;
    u_source1.gap_percent = percent;
    u_source2.gap_percent = percent;
    u_source3.gap_percent = percent;
  endfunction

  function automatic void restart(int chain, int beat);
    case (chain)
      0: u_source0.restart_beat = beat;
      1: u_source1.restart_beat = beat;
      2: u_source2.restart_beat = beat;
      default: u_source3.restart_beat = beat;
    endcase
  endfunction

  function automatic void pause(bit value);
    u_source0.paused = value;
    u_source1.paused = value;
    u_source2.paused = value;
    u_source3.paused = value;
  endfunction

  function automatic longint first_beat(int chain, int estimate);
    case (chain)
      0: return u_source0.first_cycle[estimate];
      1: return u_source1.first_cycle[estimate];
      2: return u_source2.first_cycle[estimate];
      default: return u_source3.first_cycle[estimate];
    endcase
  endfunction

  function automatic longint input_done(int chain, int estimate);
    case (chain)
      0: return u_source0.last_cycle[estimate];
      1: return u_source1.last_cycle[estimate];
      2: return u_source2.last_cycle[estimate];
      default: return u_source3.last_cycle[estimate];
    endcase
  endfunction

  function automatic void send_all();
    for (int c = 0; c < 4; c++) begin
      set_stop(c, counts[c] * IN_BEATS);
    end
  endfunction

  // Core reset windows: fe_ready and det_valid low once the reset has acted
  // and for the first edges after its release
  longint release_cycle = -1;
  int core_low_edges = 0;
  int core_high_edges = 0;
  bit core_reset_acted = 1'b0;
  bit core_ports_checked = 1'b0;
  bit core_closed;

  always @(posedge clk) begin
    cycle++;
    if (rst_n === 1'b0) begin
      core_high_edges = 0;
      core_low_edges++;
      if (core_low_edges >= RESET_GRACE) begin
        core_reset_acted = 1'b1;
        core_ports_checked = 1'b1;
        u_sink.checking = 1'b1;
      end
    end else begin
      core_low_edges = 0;
      core_high_edges++;
      if (core_high_edges == 1) begin
        release_cycle = cycle;
      end
      if (core_high_edges > RELEASE_CLOSED) begin
        core_reset_acted = 1'b0;
      end
    end

    core_closed = rst_n === 1'b0 ? core_low_edges >= RESET_GRACE : core_reset_acted;
    if (core_closed) begin
      for (int c = 0; c < 4; c++) begin
        if (fe_ready[c] !== 1'b0) begin
          error($sformatf("fe%0d_ready is %b while the core is in reset (rst_n %b)", c, fe_ready[c], rst_n));
        end
      end
      if (det_valid !== 1'b0) begin
        error($sformatf("det_valid is %b while the core is in reset (rst_n %b)", det_valid, rst_n));
      end
    end else if (core_ports_checked && $isunknown(fe_ready)) begin
      error($sformatf("fe_ready unknown: %b", fe_ready));
    end
  end

  // Waiting

  task automatic wait_clk(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_hclk(int count);
    repeat (count) @(posedge hclk);
    #(DRIVE_DELAY);
  endtask

  function automatic string missing_outputs();
    string text;

    text = "";
    for (int c = 0; c < 4; c++) begin
      text = {text, $sformatf(" chain %0d %0d of %0d beats;", c, u_sink.pointer[c], u_sink.lines[c])};
    end
    return text;
  endfunction

  // Every expected beat must arrive; a long stretch without any beat moving
  // on any port fails the run
  task automatic wait_outputs();
    int idle;
    int progress;
    int last_progress;

    idle = 0;
    last_progress = -1;
    while (!u_sink.complete()) begin
      @(posedge clk);
      progress = u_sink.beats_received() + beats_taken();
      idle = progress == last_progress ? idle + 1 : 0;
      last_progress = progress;
      if (idle > IDLE_LIMIT) begin
        error($sformatf("no beat moved for %0d cycles, estimates missing:%s", IDLE_LIMIT, missing_outputs()));
        return;
      end
    end
  endtask

  task automatic wait_input(int chain, int beat);
    int idle;

    idle = 0;
    while (accepted_beats(chain) < beat) begin
      @(posedge clk);
      idle++;
      if (idle > 4 * IDLE_LIMIT) begin
        error($sformatf("chain %0d never took beat %0d (took %0d)", chain, beat, accepted_beats(chain)));
        return;
      end
    end
  endtask

  task automatic wait_estimates(int chain, int estimates);
    int idle;

    idle = 0;
    while (u_sink.received[chain] < estimates) begin
      @(posedge clk);
      idle++;
      if (idle > 4 * IDLE_LIMIT) begin
        error($sformatf("chain %0d sent %0d estimates, %0d expected", chain, u_sink.received[chain], estimates));
        return;
      end
    end
  endtask

  // Registers

  // Status snapshots reach hclk at least every 64 hclk cycles
  task automatic wait_snapshot();
    wait_hclk(150);
  endtask

  task automatic check_end_registers();
    wait_snapshot();
    u_ahb.push_read(TIMEOUTS, register_words[0]);
    u_ahb.push_read(ERRORS, errors_expected);
    u_ahb.push_read(CORE_STATUS, CORE_IDLE, CORE_STATUS_MASK);
    u_ahb.push_read(CONFIG_STATUS, 32'h0, 32'h3);
    for (int c = 0; c < 4; c++) begin
      u_ahb.push_read(CHAIN_STATUS + 12'(4 * c), status_words[c]);
    end
    u_ahb.push_read(ID, BLOCK_ID);
    u_ahb.execute();
  endtask

  // No BIST may start: CORE_STATUS stays clear of BIST busy
  task automatic check_no_bist(int reads);
    repeat (reads) begin
      u_ahb.read_check(CORE_STATUS, 32'h0, BIST_BUSY);
      wait_hclk(40);
    end
  endtask

  // Polls MBIST_STATUS until done and checks the result; IR must select
  // MBIST_STATUS already
  task automatic wait_bist_done(string what, logic [35:0] fail_expected = '0);
    logic [63:0] status;
    bit busy_seen;
    int polls;

    busy_seen = 1'b0;
    polls = 0;
    forever begin
      u_tap.scan_dr(64'd0, 39, status);
      polls++;
      if (status[0] === 1'b1) begin
        busy_seen = 1'b1;
      end
      if (status[1] === 1'b1 && status[0] === 1'b0) begin
        break;
      end
      if (polls > 40) begin
        error($sformatf("%s: BIST not done after %0d MBIST_STATUS reads (last 0x%010h)", what, polls, status[38:0]));
        return;
      end
    end
    if (!busy_seen) begin
      error($sformatf("%s: MBIST_STATUS never showed busy", what));
    end
    if (status[2] !== 1'b0 || status[38:3] !== fail_expected) begin
      error($sformatf("%s: MBIST_STATUS not_run %b fail map 0x%09h, expected 0 and 0x%09h", what, status[2],
                      status[38:3], fail_expected));
    end
  endtask

  // Input beats taken by each chain when CORE_STATUS first showed a run
  // with the inputs closed, and the last read that showed it
  int beats_at_bist [4];
  bit bist_closed_seen = 1'b0;
  longint last_closed_read = 0;
  longint bist_busy_end = -1;

  // CORE_STATUS must show BIST busy and the inputs closed while a run is on.
  // At idle the run must also last the 2,560 cycles that March C- takes on
  // 256 words at one operation a cycle: the reads that bracket it, and one
  // snapshot's age, may not come closer than that.
  task automatic watch_bist_busy(string what, bit measure);
    logic [31:0] value;
    bit seen;
    longint quiet;
    longint after;

    seen = 1'b0;
    quiet = cycle;
    after = -1;
    repeat (measure ? 2000 : 80) begin
      u_ahb.read(CORE_STATUS, value);
      if (!seen && (value & BIST_BUSY) == 0) begin
        quiet = cycle;
      end
      if ((value & (BIST_BUSY | INPUTS_CLOSED)) == (BIST_BUSY | INPUTS_CLOSED)) begin
        if (!seen) begin
          for (int c = 0; c < 4; c++) begin
            beats_at_bist[c] = accepted_beats(c);
          end
        end
        seen = 1'b1;
        bist_closed_seen = 1'b1;
        last_closed_read = cycle;
        if (!measure) begin
          break;
        end
      end
      if (seen && (value & BIST_BUSY) == 0) begin
        after = cycle;
        break;
      end
      wait_hclk(measure ? 6 : 20);
    end
    bist_busy_end = after;
    if (!seen) begin
      error($sformatf("%s: CORE_STATUS never showed BIST busy with the inputs closed", what));
    end else if (measure && after < 0) begin
      error($sformatf("%s: CORE_STATUS still shows BIST busy", what));
    end else if (measure) begin
      $display("note: %s: BIST busy between CORE_STATUS reads at cycles %0d and %0d", what, quiet, after);
    end
    if (measure && after >= 0 && after - quiet + SNAPSHOT_AGE < MARCH_CYCLES) begin
      error($sformatf("%s: BIST busy at most %0d cycles (CORE_STATUS reads at cycles %0d and %0d), March C- takes %0d",
                      what, after - quiet + SNAPSHOT_AGE, quiet, after, MARCH_CYCLES));
    end
  endtask

  // Chains with an estimate in hand, as the ports show it: from its first
  // input beat to its last output beat. The partition's last beat leaves
  // before the merge sends it on, so a chain counts as unknown while its
  // estimate is on det.
  logic [3:0] busy_expected = '0;
  longint busy_changed [4] = '{0, 0, 0, 0};

  always @(posedge clk) begin
    logic busy;

    for (int c = 0; c < 4; c++) begin
      busy = (accepted_beats(c) + IN_BEATS - 1) / IN_BEATS > u_sink.pointer[c] / OUT_BEATS;
      if (busy != busy_expected[c] || u_sink.current == c || (u_sink.announced && det_chain == c)) begin
        busy_changed[c] = cycle;
      end
      busy_expected[c] = busy;
    end
  end

  // CORE_STATUS in traffic: no BIST, and the busy bit of each chain that
  // has been steady for longer than a snapshot takes
  task automatic watch_core_status();
    logic [31:0] value;
    logic [3:0] busy;
    longint steady [4];
    int checked;

    checked = 0;
    while (!u_sink.complete() && errors == 0) begin
      wait_hclk(200);
      busy = busy_expected;
      steady = busy_changed;
      u_ahb.read(CORE_STATUS, value);
      if ((value & (BIST_BUSY | INPUTS_CLOSED)) != 0) begin
        error($sformatf("CORE_STATUS 0x%02h in traffic shows BIST busy or the inputs closed", value));
      end
      for (int c = 0; c < 4; c++) begin
        if (busy_changed[c] == steady[c] && cycle - steady[c] > 500) begin
          checked++;
          if (value[c] !== busy[c]) begin
            error($sformatf("CORE_STATUS busy bit of chain %0d is %b, expected %b, steady since cycle %0d", c,
                            value[c], busy[c], steady[c]));
          end
        end
      end
    end
    $display("note: %0d busy bits checked in CORE_STATUS reads", checked);
  endtask

  // CHAIN_STATUS in traffic holds the status of the chain's last estimate
  // out, and 0 before its first. A read is judged where its snapshot surely
  // comes after that output (or the reset) and before the next output can
  // begin. The next estimate needs the ten passes of 256 butterflies, 2,560
  // cycles, after it is in and after the one before has left the partition,
  // which is a few merge beats before its last det beat.
  function automatic bit status_settled(int chain, output int out, output longint deadline);
    longint since;
    longint next_in;

    out = u_sink.pointer[chain] / OUT_BEATS;
    deadline = 0;
    if (u_sink.current == chain || (u_sink.announced && det_chain == chain)) begin
      return 1'b0;
    end
    since = out == 0 ? release_cycle : u_sink.end_cycle[chain][out - 1];
    if (since < 0 || cycle < since + SNAPSHOT_AGE + 50) begin
      return 1'b0;
    end
    if (out >= int'(counts[chain])) begin
      deadline = cycle + IDLE_LIMIT;
      return 1'b1;
    end
    next_in = input_done(chain, out);
    next_in = next_in < 0 ? cycle : next_in;
    deadline = (since > next_in ? since : next_in) + STATUS_QUIET;
    return cycle + 100 < deadline;
  endfunction

  task automatic watch_chain_status();
    logic [31:0] value;
    logic [31:0] expected;
    int chain;
    int out;
    int reads;
    longint deadline;

    chain = 0;
    reads = 0;
    while (!u_sink.complete() && errors == 0) begin
      wait_hclk(STATUS_PERIOD);
      chain = (chain + 1) % 4;
      if (!status_settled(chain, out, deadline)) begin
        continue;
      end
      u_ahb.read(CHAIN_STATUS + 12'(4 * chain), value);
      if (u_sink.pointer[chain] / OUT_BEATS != out || cycle > deadline) begin
        continue;
      end
      reads++;
      expected = out == 0 ? 32'h0 : status_lines[chain * MAX_ESTIMATES + out - 1];
      if (value !== expected) begin
        error($sformatf("CHAIN_STATUS%0d 0x%08h with %0d estimates of the chain out, expected 0x%08h", chain, value,
                        out, expected));
      end
    end
    $display("note: %0d CHAIN_STATUS reads judged in traffic", reads);
  endtask

  // Traffic until every expected estimate is out, with the status watchers
  task automatic watch_traffic(bit core_status);
    fork
      wait_outputs();
      watch_chain_status();
      if (core_status) begin
        watch_core_status();
      end
    join
  endtask

  task automatic start_bist(string what, bit measure, logic [35:0] fail_expected = '0);
    u_tap.scan_ir(IR_MBIST_CTRL);
    u_tap.check_dr("MBIST_CTRL before the start", 64'd1, 1, 64'd0);
    u_tap.scan_ir(IR_MBIST_STATUS);
    fork
      wait_bist_done(what, fail_expected);
      watch_bist_busy(what, measure);
    join
  endtask

  task automatic clear_bist_level();
    u_tap.scan_ir(IR_MBIST_CTRL);
    u_tap.check_dr("MBIST_CTRL after the run", 64'd0, 1, 64'd1);
  endtask

  // Power-on: every reset low from time 0, released in its own clock
  task automatic power_on();
    wait_clk(40);
    fork
      begin
        @(posedge hclk);
        #(DRIVE_DELAY);
        hresetn = 1'b1;
      end
      begin
        @(posedge clk);
        #(DRIVE_DELAY);
        rst_n = 1'b1;
      end
      begin
        u_tap.steps(1'b1, 6);
        @(negedge tck);
        #(DRIVE_DELAY);
        trst_n = 1'b1;
        u_tap.checking = 1'b1;
        u_tap.reset_by_tms();
      end
    join
  endtask

  // Scenario files

  function automatic bit readable(string file);
    int handle;

    handle = $fopen(file, "r");
    if (handle == 0) begin
      return 1'b0;
    end
    $fclose(handle);
    return 1'b1;
  endfunction

  function automatic void read_case(string name);
    folder = {"tests/cases/", name};
    foreach (counts[c]) counts[c] = '0;
    foreach (config_words[i]) config_words[i] = '0;
    foreach (status_words[c]) status_words[c] = '0;
    foreach (register_words[i]) register_words[i] = '0;
    foreach (reset_words[c]) reset_words[c] = '0;

    if (!readable({folder, "/counts.mem"})) begin
      error($sformatf("no vectors: %s/counts.mem cannot be read", folder));
      return;
    end
    $readmemh({folder, "/counts.mem"}, counts);
    $readmemh({folder, "/status.mem"}, status_words);
    $readmemh({folder, "/registers.mem"}, register_words);
    if (readable({folder, "/config.mem"})) begin
      $readmemh({folder, "/config.mem"}, config_words);
    end
    if (readable({folder, "/reset.mem"})) begin
      $readmemh({folder, "/reset.mem"}, reset_words);
    end
    errors_expected = register_words[1];

    u_source0.load(folder, counts[0]);
    u_source1.load(folder, counts[1]);
    u_source2.load(folder, counts[2]);
    u_source3.load(folder, counts[3]);
    for (int c = 0; c < 4; c++) begin
      if (counts[c] > 0) begin
        $readmemh($sformatf("%s/status%0d.mem", folder, c), status_lines, c * MAX_ESTIMATES,
                  c * MAX_ESTIMATES + int'(counts[c]) - 1);
      end
      u_sink.load(folder, c, counts[c]);
      for (int e = 0; e < MAX_ESTIMATES; e++) begin
        number_of[c][e] = e;
        epoch_of[c][e] = 0;
        dropped[c][e] = 1'b0;
      end
    end
  endfunction

  // A second case in the same run, after a core reset: the first case's
  // merge is judged, and the sources and the sink start afresh on the
  // vectors of the second
  function automatic void next_case(string name);
    check_round_robin();
    u_sink.drop_partial();
    u_sink.log_count = 0;
    for (int c = 0; c < 4; c++) begin
      u_sink.pointer[c] = 0;
      u_sink.received[c] = 0;
      restart(c, 0);
      set_stop(c, 0);
      for (int e = 0; e < MAX_ESTIMATES; e++) begin
        u_sink.end_cycle[c][e] = -1;
        u_sink.framing_only[c][e] = 1'b0;
      end
    end
    u_source0.framing_estimate = -1;
    u_source1.framing_estimate = -1;
    u_source2.framing_estimate = -1;
    u_source3.framing_estimate = -1;
    for (int e = 0; e < MAX_ESTIMATES; e++) begin
      u_source0.first_cycle[e] = -1;
      u_source1.first_cycle[e] = -1;
      u_source2.first_cycle[e] = -1;
      u_source3.first_cycle[e] = -1;
      u_source0.last_cycle[e] = -1;
      u_source1.last_cycle[e] = -1;
      u_source2.last_cycle[e] = -1;
      u_source3.last_cycle[e] = -1;
    end
    read_case(name);
  endfunction

  // Round robin: while a chain has an estimate surely ready, the merge may
  // not pass it over at two decisions in a row, nor serve another chain
  // twice. The merge decides when det_valid rises for the next estimate.

  function automatic int index_of_number(int chain, int epoch, int number);
    for (int e = 0; e < int'(counts[chain]) && e < MAX_ESTIMATES; e++) begin
      if (epoch_of[chain][e] == epoch && number_of[chain][e] == number) begin
        return e;
      end
    end
    return -1;
  endfunction

  // Cycle from which estimate `index` of `chain` is surely ready, -1 if the
  // events it waits for have not all happened
  function automatic longint ready_cycle(int chain, int index);
    longint free;
    longint event_cycle;
    int epoch;
    int number;
    int other;

    epoch = epoch_of[chain][index];
    number = number_of[chain][index];
    free = 0;
    for (int c = 0; c < 4; c++) begin
      other = index_of_number(c, epoch, number);
      if (other < 0) begin
        continue;
      end
      event_cycle = input_done(c, other);
      if (event_cycle < 0) begin
        return -1;
      end
      free = event_cycle > free ? event_cycle : free;
      if (other > 0 && epoch_of[c][other - 1] == epoch) begin
        event_cycle = u_sink.end_cycle[c][other - 1];
        if (event_cycle < 0) begin
          return -1;
        end
        free = event_cycle > free ? event_cycle : free;
      end
    end
    return free + ready_bound;
  endfunction

  function automatic void check_round_robin();
    int skipped [4];
    int served [4][4];
    int sent [4];
    int previous;
    int chosen;
    int candidate;
    int index;
    longint decided;
    longint ready;
    bit passed;

    foreach (skipped[c]) skipped[c] = 0;
    foreach (served[d, c]) served[d][c] = 0;
    foreach (sent[c]) sent[c] = 0;
    previous = -1;
    for (int k = 0; k < u_sink.log_count; k++) begin
      chosen = u_sink.log_chain[k];
      decided = u_sink.log_announce[k];

      // A core reset starts the order afresh
      if (previous >= 0 && epoch_of[chosen][u_sink.log_index[k]] != epoch_of[previous][u_sink.log_index[k - 1]]) begin
        previous = -1;
        foreach (skipped[c]) skipped[c] = 0;
        foreach (served[d, c]) served[d][c] = 0;
      end

      for (int d = 0; d < 4; d++) begin
        if (d == chosen) begin
          skipped[d] = 0;
          foreach (served[d][c]) served[d][c] = 0;
          continue;
        end

        passed = 1'b0;
        if (previous >= 0) begin
          for (int step = 1; step < 4; step++) begin
            candidate = (previous + step) % 4;
            if (candidate == chosen) begin
              break;
            end
            if (candidate == d) begin
              passed = 1'b1;
            end
          end
        end

        // The chain's oldest estimate not yet sent
        index = sent[d];
        while (index < int'(counts[d]) && index < MAX_ESTIMATES && dropped[d][index]) begin
          index++;
        end
        ready = -1;
        if (index < int'(counts[d]) && index < MAX_ESTIMATES) begin
          ready = ready_cycle(d, index);
        end

        if (ready >= 0 && ready <= decided) begin
          served[d][chosen]++;
          if (served[d][chosen] >= 2) begin
            error($sformatf("round robin: chain %0d served twice at cycle %0d while chain %0d was ready since cycle %0d",
                            chosen, decided, d, ready));
          end
          skipped[d] = passed ? skipped[d] + 1 : 0;
          if (skipped[d] >= 2) begin
            error($sformatf("round robin: chain %0d, ready since cycle %0d, passed over twice in a row (by chain %0d at cycle %0d, after chain %0d)",
                            d, ready, chosen, decided, previous));
          end
        end else begin
          skipped[d] = 0;
          foreach (served[d][c]) served[d][c] = 0;
        end
      end
      sent[chosen] = u_sink.log_index[k] + 1;
      previous = chosen;
    end
  endfunction

  // Merge order. The chains of a round finish one cycle apart, in the order
  // in which the engine answers their READs, round robin, and the merge
  // takes them in that order: every round in step sends its chains as a
  // rotation of 0 to 3. Which chain comes last moves after an answer given
  // alone, so a round with such an answer is printed and not judged. After
  // power-on chain 3 comes last.
  bit solo_round [MAX_ESTIMATES];
  bit judge_order = 1'b0;

  function automatic void check_merge_order(bit from_power_on);
    string orders;
    int chains [4];
    int count;
    int number;
    int epoch;
    bit rotation;

    orders = "";
    for (epoch = 0; epoch < 2; epoch++) begin
      for (number = 0; number < MAX_ESTIMATES; number++) begin
        count = 0;
        for (int k = 0; k < u_sink.log_count; k++) begin
          if (epoch_of[u_sink.log_chain[k]][u_sink.log_index[k]] == epoch
              && number_of[u_sink.log_chain[k]][u_sink.log_index[k]] == number && count < 4) begin
            chains[count] = u_sink.log_chain[k];
            count++;
          end
        end
        if (count == 0) begin
          continue;
        end
        orders = {orders, " "};
        for (int i = 0; i < count; i++) begin
          orders = {orders, $sformatf("%0d", chains[i])};
        end
        if (!judge_order || count != 4 || solo_round[number]) begin
          continue;
        end
        rotation = 1'b1;
        for (int i = 1; i < 4; i++) begin
          rotation &= chains[i] == (chains[0] + i) % 4;
        end
        if (!rotation) begin
          error($sformatf("merge order of estimate %0d is %0d%0d%0d%0d, not a rotation of 0123", number, chains[0],
                          chains[1], chains[2], chains[3]));
        end
        if (from_power_on && epoch == 0 && number == 0 && chains[3] != 3) begin
          error($sformatf("merge order of the first estimate after power-on is %0d%0d%0d%0d, chain 3 not last",
                          chains[0], chains[1], chains[2], chains[3]));
        end
      end
    end
    $display("note: merge order by estimate:%s", orders);
  endfunction

  // fe_last early in one estimate of one chain, which sets that chain's
  // framing error and changes nothing else
  function automatic void inject_framing(int chain, int estimate, int beat);
    case (chain)
      0: begin
        u_source0.framing_estimate = estimate;
        u_source0.framing_beat = beat;
      end
      1: begin
        u_source1.framing_estimate = estimate;
        u_source1.framing_beat = beat;
      end
      2: begin
        u_source2.framing_estimate = estimate;
        u_source2.framing_beat = beat;
      end
      default: begin
        u_source3.framing_estimate = estimate;
        u_source3.framing_beat = beat;
      end
    endcase
    errors_expected |= 32'(1) << (4 + chain);
  endfunction

  // A core reset alone after the traffic clears every core register
  task automatic core_reset_clears();
    @(posedge clk);
    #(DRIVE_DELAY);
    rst_n = 1'b0;
    wait_clk(50);
    @(posedge clk);
    #(DRIVE_DELAY);
    rst_n = 1'b1;
    wait_config_back();
    wait_snapshot();
    u_ahb.push_read(TIMEOUTS, 32'h0);
    u_ahb.push_read(ERRORS, 32'h0);
    for (int c = 0; c < 4; c++) begin
      u_ahb.push_read(CHAIN_STATUS + 12'(4 * c), 32'h0);
    end
    u_ahb.push_read(CORE_STATUS, CORE_IDLE, CORE_STATUS_MASK);
    u_ahb.execute();
  endtask

  // Scenarios

  task automatic run_workload();
    longint ends [MAX_ESTIMATES];
    longint cycles;
    int count;

    u_sink.ready_percent = 100;
    set_gaps(0);
    send_all();
    watch_traffic(1'b1);

    // Steady state: the last four estimates of chain 0
    count = counts[0];
    for (int e = 0; e < count; e++) begin
      ends[e] = u_sink.end_cycle[0][e];
    end
    if (count < 5) begin
      error("workload: fewer than five estimates to measure");
    end else begin
      cycles = (ends[count - 1] - ends[count - 5]) / 4;
      $display("FIGURE estimate_cycles %0d", cycles);
      $display("FIGURE fft_lanes %0d", LANES);
      if (cycles > THROUGHPUT_LIMIT) begin
        error($sformatf("%0d cycles an estimate, the specification allows %0d at %0d lanes", cycles,
                        THROUGHPUT_LIMIT, LANES));
      end
    end
    check_end_registers();
  endtask

  task automatic run_plain(int gaps, int ready_percent);
    u_sink.ready_percent = ready_percent;
    set_gaps(gaps);
    send_all();
    watch_traffic(1'b1);
    check_end_registers();
  endtask

  // Long detector stalls, some inside an estimate and some at its start
  task automatic run_stalls();
    int lengths [7] = '{300, 1000, 2500, 300, 1000, 2500, 300};
    int starts [7] = '{1, 3, 6, 11, 16, 22, 27};
    int beats [7] = '{40, 0, 90, 127, 0, 64, 1};

    u_sink.ready_percent = 90;
    set_gaps(10);
    send_all();
    fork
      wait_outputs();
      watch_core_status();
      watch_chain_status();
      begin
        for (int k = 0; k < 7; k++) begin
          while (u_sink.beats_received() < starts[k] * OUT_BEATS + beats[k] && !u_sink.complete()) begin
            @(posedge clk);
          end
          #(DRIVE_DELAY);
          u_sink.ready_hold = 1'b1;
          wait_clk(lengths[k]);
          #(DRIVE_DELAY);
          u_sink.ready_hold = 1'b0;
        end
      end
    join
    check_end_registers();
  endtask

  // New CONTROL and THRESHOLD while every chain is inside estimate 1
  task automatic run_config();
    int low;
    int high;

    if (offset < 40 || offset > 190) begin
      error($sformatf("+offset=%0d lies outside beats 40 to 190 of estimate 1", offset));
    end
    u_sink.ready_percent = 90;
    set_gaps(0);
    send_all();
    for (int c = 0; c < 4; c++) begin
      wait_input(c, IN_BEATS + offset);
    end
    @(posedge hclk);
    #(DRIVE_DELAY);

    low = accepted_beats(0);
    high = low;
    for (int c = 1; c < 4; c++) begin
      low = accepted_beats(c) < low ? accepted_beats(c) : low;
      high = accepted_beats(c) > high ? accepted_beats(c) : high;
    end
    if (low < IN_BEATS + 40 || high > IN_BEATS + 200) begin
      error($sformatf("chains at beats %0d to %0d of estimate 1 at the write, outside 40 to 200",
                      low - IN_BEATS, high - IN_BEATS));
    end

    // A first set that the second replaces, since no chain has begun E
    u_ahb.push_write(CONTROL, (config_words[3] & ~32'h7300) | 32'h2200);
    u_ahb.push_write(THRESHOLD, 32'h28);
    u_ahb.push_write(CONTROL, config_words[3]);
    u_ahb.push_write(THRESHOLD, config_words[4]);
    u_ahb.execute(1'b1);
    u_ahb.push_read(CONTROL, config_words[3]);
    u_ahb.push_read(THRESHOLD, config_words[4]);
    u_ahb.push_read(TIMEOUT, config_words[2]);
    u_ahb.execute();

    wait_outputs();
    check_end_registers();
  endtask

  // Chain 3 is masked for estimates 0 and 1 and joins at estimate 2
  task automatic run_mask();
    u_ahb.write(CONTROL, config_words[0] & ~32'h4);
    u_ahb.write(CONTROL, config_words[0]);
    u_ahb.write(THRESHOLD, config_words[1]);
    u_ahb.write(TIMEOUT, config_words[2]);
    u_ahb.read_check(CONTROL, config_words[0]);
    wait_hclk(40);

    for (int e = 0; e < int'(counts[3]); e++) begin
      number_of[3][e] = e + int'(config_words[5]);
    end
    fork
      watch_chain_status();
      begin
        u_sink.ready_percent = 90;
        set_gaps(3);
        for (int c = 0; c < 3; c++) begin
          set_stop(c, counts[c] * IN_BEATS);
        end
        for (int c = 0; c < 3; c++) begin
          wait_input(c, IN_BEATS + 100);
        end
        u_ahb.write(CONTROL, config_words[3] & ~32'h4);
        u_ahb.write(CONTROL, config_words[3]);
        u_ahb.write(THRESHOLD, config_words[4]);
        u_ahb.read_check(CONTROL, config_words[3]);

        // Chain 3 starts as soon as the change is in, long before the others
        // begin estimate 2, so its ACCUMULATE of estimate 2 must wait at the
        // engine while they finish estimate 1
        wait_hclk(40);
        set_stop(3, counts[3] * IN_BEATS);

        wait_outputs();
      end
    join
    check_end_registers();
    core_reset_clears();
    run_enable(config_words[2]);
    core_reset_clears();
    run_enable(32'h0);
    core_reset_clears();
    run_outside();
    core_reset_clears();
    run_unmasked();
    core_reset_clears();
    run_prompt(32'h3300, 1'b0, 1'b0);
    core_reset_clears();
    run_prompt(32'h3304, 1'b1, 1'b1);
    core_reset_clears();
    run_lone();
  endtask

  // Case enable: at rest, CONTROL = 0x3305 leaves chains 1 and 3 out of the
  // mask, and four estimates of one tag are queued on every chain, chains 2
  // and 3 ENABLE_LAG cycles behind chains 0 and 1. Chain 1, answered alone,
  // begins estimate 1 that much before the others, and CONTROL = 0x330f
  // reaches the core after it has and before chain 3 has. Chain 3 must keep
  // its own number, so estimate 1 is still answered alone and estimates 2
  // and 3 are one barrier of all four, with no timeout, and every estimate
  // must come out also with TIMEOUT 0 (specification, Configuration).
  // Chains 1 and 3 read the tag alone in estimates 0 and 1 while chains 0
  // and 2 accumulate it, so only their framing is judged there.
  task automatic run_enable(logic [31:0] timeout);
    next_case("enable");
    u_ahb.write(CONTROL, config_words[0]);
    u_ahb.write(TIMEOUT, timeout);
    u_ahb.read_check(CONTROL, config_words[0]);
    wait_hclk(40);
    for (int e = 0; e < 2; e++) begin
      u_sink.framing_only[1][e] = 1'b1;
      u_sink.framing_only[3][e] = 1'b1;
    end
    set_steady(READY_BOUND + ENABLE_LAG + 100);

    set_stop(0, counts[0] * IN_BEATS);
    set_stop(1, counts[1] * IN_BEATS);
    wait_input(0, 1);
    wait_clk(ENABLE_LAG);
    set_stop(2, counts[2] * IN_BEATS);
    set_stop(3, counts[3] * IN_BEATS);

    // The ingress holds at most two beats of an estimate that it has not
    // numbered, so a third beat taken shows that chain 1 has begun it
    wait_input(1, IN_BEATS + 3);
    @(posedge hclk);
    #(DRIVE_DELAY);
    u_ahb.push_write(CONTROL, config_words[3]);
    u_ahb.execute(1'b1);

    // No other chain may have begun estimate 1 before the change is in
    wait_hclk(ENABLE_SETTLE);
    for (int c = 0; c < 4; c++) begin
      if (c != 1 && accepted_beats(c) > IN_BEATS + 2) begin
        error($sformatf("enable: chain %0d took beat %0d of estimate 1 before the change reached the core", c,
                        accepted_beats(c) - IN_BEATS));
      end
    end

    wait_outputs();
    check_end_registers();
  endtask

  // Once every output sent so far is out, CORE_STATUS must show no chain
  // busy and the engine idle, so that the next configuration write is made
  // at rest
  task automatic check_at_rest(logic [31:0] timeouts);
    wait_snapshot();
    u_ahb.push_read(CORE_STATUS, CORE_IDLE, CORE_STATUS_MASK);
    u_ahb.push_read(TIMEOUTS, timeouts);
    u_ahb.execute();
  endtask

  // A configuration written at rest, in the core before traffic goes on
  task automatic write_at_rest(logic [31:0] control);
    u_ahb.write(CONTROL, control);
    u_ahb.read_check(CONTROL, control);
    wait_hclk(ENABLE_SETTLE);
    u_ahb.read_check(CONFIG_STATUS, 32'h0, 32'h1);
  endtask

  // Steady traffic: the sink always ready, no source gaps, and the case's
  // ready bound
  function automatic void set_steady(int bound);
    ready_bound = bound;
    u_sink.ready_percent = 100;
    set_gaps(0);
  endfunction

  // A case after a core reset: its TIMEOUT, with at_rest its first CONTROL
  // written at rest, and steady traffic
  task automatic begin_case(string name, bit at_rest, int bound);
    next_case(name);
    u_ahb.write(TIMEOUT, config_words[2]);
    if (at_rest) begin
      write_at_rest(config_words[0]);
    end
    set_steady(bound);
  endtask

  // Estimates of the chains in `chains`, from index `first` on, carry the
  // number after their index
  function automatic void number_ahead(logic [3:0] chains, int first);
    for (int c = 0; c < 4; c++) begin
      for (int e = first; chains[c] && e < int'(counts[c]); e++) begin
        number_of[c][e] = e + 1;
      end
    end
  endfunction

  // Each chain in `chains` sends its estimates up to `estimates` and waits
  // until they are out
  task automatic send_round(logic [3:0] chains, int estimates);
    for (int c = 0; c < 4; c++) begin
      if (chains[c]) begin
        set_stop(c, estimates * IN_BEATS);
      end
    end
    for (int c = 0; c < 4; c++) begin
      if (chains[c]) begin
        wait_estimates(c, estimates);
      end
    end
  endtask

  // A case that begins at rest with one estimate of every chain. Later
  // estimates of the chains in `ahead` carry the number after their index.
  task automatic begin_in_step(string name, logic [3:0] ahead);
    begin_case(name, 1'b1, READY_BOUND + 100);
    number_ahead(ahead, 1);
    send_round(4'hf, 1);
  endtask

  // At rest, TIMEOUT 0 and CONTROL, then estimate 1 of each chain in
  // `chains`
  task automatic second_round(logic [31:0] control, logic [3:0] chains);
    check_at_rest(32'h0);
    u_ahb.write(TIMEOUT, 32'h0);
    write_at_rest(control);
    send_round(chains, 2);
  endtask

  // The last set at rest, then every estimate left back to back
  task automatic finish_at_rest();
    check_at_rest(32'h0);
    write_at_rest(config_words[6]);
    send_all();
    wait_outputs();
    check_end_registers();
  endtask

  // Chains 0 to 2 begin their first estimate in one cycle, which must show
  // at their ports; start is that cycle
  task automatic start_three(input string name, output longint start);
    for (int c = 0; c < 3; c++) begin
      set_stop(c, IN_BEATS);
    end
    wait_input(0, 1);
    wait_clk(2);
    start = first_beat(0, 0);
    for (int c = 1; c < 3; c++) begin
      if (first_beat(c, 0) != start) begin
        error({name, $sformatf(": chain %0d took beat 0 at cycle %0d, chain 0 at %0d", c, first_beat(c, 0), start)});
      end
    end
  endtask

  // Chain 3 begins its first estimate at cycle `at_cycle`, and the first
  // estimate of every chain comes out
  task automatic start_chain_3(longint at_cycle);
    while (cycle < at_cycle) begin
      @(posedge clk);
    end
    #(DRIVE_DELAY);
    set_stop(3, IN_BEATS);
    for (int c = 0; c < 4; c++) begin
      wait_estimates(c, 1);
    end
  endtask

  // Case outside: at rest, TIMEOUT 0 and CONTROL = 0x3303 leave chains 2
  // and 3 out of the mask. Chains 0 to 2 begin estimate 0 in one cycle,
  // and CONTROL = 0x3203 is written once chains 0 and 1 have begun it, so
  // it is numbered 1 and active at once. Chain 3 begins estimate 0
  // OUTSIDE_LAG cycles after the others, when the change is in. Enabled in
  // neither set, it keeps its number 0 and runs it alone with the new
  // set's two iterations, on the profile that chains 0 and 1 wrote. Then
  // CONTROL = 0x330f is written at rest, which puts every chain at 1, and
  // three estimates back to back must each be one barrier of all four,
  // every estimate must leave the block with the timeout off, and
  // TIMEOUTS stay 0 (specification, Configuration). Chain 2 reads the tag
  // alone while chains 0 and 1 accumulate it, so only its framing is
  // judged in estimate 0.
  task automatic run_outside();
    longint start;

    begin_case("outside", 1'b1, READY_BOUND + OUTSIDE_LAG + 100);
    u_sink.framing_only[2][0] = 1'b1;

    start_three("outside", start);

    // The ingress holds at most two beats of an estimate that it has not
    // numbered, so a third beat taken shows that the partition has begun it
    wait_input(0, 3);
    wait_input(1, 3);
    @(posedge hclk);
    #(DRIVE_DELAY);
    u_ahb.push_write(CONTROL, config_words[3]);
    u_ahb.execute(1'b1);
    wait_hclk(ENABLE_SETTLE);
    u_ahb.read_check(CONFIG_STATUS, 32'h0, 32'h1);
    if (cycle >= start + OUTSIDE_LAG) begin
      error($sformatf("outside: the change was in only %0d cycles after estimate 0 began", cycle - start));
    end
    start_chain_3(start + OUTSIDE_LAG);
    finish_at_rest();
  endtask

  // Case unmasked: one estimate of all four chains under the defaults.
  // Then, at rest, TIMEOUT 0 and CONTROL = 0x3300 (mask 0), and chains 0
  // to 2 send estimate 1, each answered alone, while chain 3 sends
  // nothing. CONTROL = 0x330f, written at rest, is numbered 2 and puts
  // chain 3 at 2 with the others, so its next estimate is numbered 2, and
  // three estimates of all four back to back must each be one barrier,
  // every estimate must leave the block with the timeout off, and
  // TIMEOUTS stay 0 (specification, Configuration). Every estimate has
  // one tag.
  task automatic run_unmasked();
    begin_in_step("unmasked", 4'b1000);

    // The model's second set has the timeout off
    second_round(config_words[3], 4'b0111);
    finish_at_rest();
  endtask

  // Rest at the ports: every chain's estimates taken whole, none offered,
  // and every output of them out
  task automatic check_rest_at_ports(string what);
    for (int c = 0; c < 4; c++) begin
      if (accepted_beats(c) % IN_BEATS != 0 || fe_valid[c] !== 1'b0
          || u_sink.pointer[c] != accepted_beats(c) / IN_BEATS * OUT_BEATS) begin
        error($sformatf("%s: not at rest at the write, chain %0d took %0d beats and sent %0d, fe_valid %b", what, c,
                        accepted_beats(c), u_sink.pointer[c], fe_valid[c]));
      end
    end
  endtask

  // Configuration written at rest, and beat 0 of one more estimate of each
  // chain in `chains` offered in the clk cycle after the data phase of the
  // last write. Nothing waits for CONFIG_STATUS.
  task automatic offer_with_write(string what, logic [3:0] chains, logic [31:0] control, bit timeout_first = 1'b0,
                                  logic [31:0] timeout = '0);
    if (timeout_first) begin
      u_ahb.push_write(TIMEOUT, timeout);
    end
    u_ahb.push_write(CONTROL, control);
    u_ahb.execute();
    check_rest_at_ports(what);
    for (int c = 0; c < 4; c++) begin
      if (chains[c]) begin
        set_stop(c, accepted_beats(c) + IN_BEATS);
      end
    end

    // The sources drive a short delay after each clk edge, so the beat is
    // up at the second edge whichever clock came first
    repeat (2) @(posedge clk);
    if ((fe_valid & chains) !== chains) begin
      error($sformatf("%s: fe_valid %b two clk edges after the write, expected %b", what, fe_valid, chains));
    end
  endtask

  // Case prompt: one estimate of all four chains under the defaults. Then,
  // at rest, TIMEOUT 0 and CONTROL = spell (0x3300, or 0x3304 with the
  // silent chain alone in the mask, which gives the same outputs), and
  // chains 0, 1 and 3 send estimate 1 while chain 2 sends nothing. CONTROL
  // = 0x330f is written at rest, behind a TIMEOUT write when two_writes is
  // set, and all four chains offer beat 0 of their next estimate in the
  // clk cycle after its data phase. The write is made at rest as the ports
  // show it, so it is numbered 2 and puts chain 2 at 2 with the others:
  // that round and the two after it, one at a time or back to back, must
  // each be one barrier of all four, every estimate must leave the block
  // with the timeout off, and TIMEOUTS stay 0 (interface, Where requests
  // meet). Every estimate has one tag.
  task automatic run_prompt(logic [31:0] spell, bit two_writes, bit back_to_back);
    string what;

    what = $sformatf("prompt, spell 0x%04h, %s, rounds %s", spell, two_writes ? "TIMEOUT and CONTROL" : "CONTROL",
                     back_to_back ? "back to back" : "one at a time");
    begin_in_step("prompt", 4'b0100);
    second_round(spell, 4'b1011);

    check_at_rest(32'h0);
    offer_with_write(what, 4'hf, config_words[6], two_writes, 32'h0);
    if (back_to_back) begin
      send_all();
    end

    // The last two rounds one at a time, each once the one before is out
    for (int left = 2; !back_to_back && left > 0 && errors == 0; left--) begin
      for (int c = 0; c < 4; c++) begin
        wait_estimates(c, int'(counts[c]) - left);
      end
      for (int c = 0; c < 4; c++) begin
        set_stop(c, (int'(counts[c]) - left + 1) * IN_BEATS);
      end
    end
    wait_outputs();
    check_end_registers();
  endtask

  // Case lone: one estimate of all four chains under the defaults. Then,
  // at rest, CONTROL = 0x3304 is written and chain 2 offers beat 0 of its
  // next estimate in the clk cycle after the data phase: chain 2 is alone
  // in the mask and must be one barrier by itself. CONTROL = 0x330f is then
  // written at rest with all four chains offering their next estimate in
  // the clk cycle after the data phase. It is numbered 2 and puts chains 0,
  // 1 and 3 at 2 with chain 2, so that round must be one barrier of all
  // four, with TIMEOUT 1,024 and TIMEOUTS staying 0 (interface, Where
  // requests meet).
  task automatic run_lone();
    begin_in_step("lone", 4'b1011);

    check_at_rest(32'h0);
    offer_with_write("lone, chain 2 alone", 4'b0100, config_words[3]);
    wait_estimates(2, 2);
    check_at_rest(32'h0);
    offer_with_write("lone, all four", 4'hf, config_words[6]);
    wait_outputs();
    check_end_registers();
  endtask

  // ERRORS is write-one-to-clear. Chain 1's framing error is cleared after
  // estimate 0 and must be set again by estimate 2, since every beat whose
  // last flag disagrees with the count reports it (specification,
  // Configuration; interface, Registers).
  task automatic run_mismatch();
    inject_framing(0, 2, 254);
    inject_framing(1, 0, 100);
    u_sink.ready_percent = 85;
    set_gaps(3);
    send_all();
    fork
      watch_traffic(1'b1);
      begin
        wait_input(1, IN_BEATS);
        wait_snapshot();
        u_ahb.read_check(ERRORS, 32'h20, 32'h20);
        u_ahb.write(ERRORS, 32'h20);
        wait_snapshot();
        u_ahb.read_check(ERRORS, 32'h0, 32'h20);
        if (accepted_beats(1) > 2 * IN_BEATS) begin
          error($sformatf("chain 1 took beat %0d of estimate 2 before its framing error was cleared",
                          accepted_beats(1) - 2 * IN_BEATS));
        end
        inject_framing(1, 2, 30);
        wait_input(1, 3 * IN_BEATS);
        wait_snapshot();
        u_ahb.read_check(ERRORS, 32'h20, 32'h20);
      end
    join
    check_end_registers();

    // ERRORS is write-one-to-clear, bit by bit
    u_ahb.write(ERRORS, 32'h0);
    wait_snapshot();
    u_ahb.read_check(ERRORS, errors_expected, 32'hff);
    u_ahb.write(ERRORS, register_words[1]);
    wait_snapshot();
    u_ahb.read_check(ERRORS, errors_expected & ~register_words[1], 32'hff);
    core_reset_clears();
  endtask

  // A longer TIMEOUT from estimate 2 on, written while estimate 1 streams
  // in. With the detector always ready, estimate 2 then takes exactly the
  // difference longer than estimate 1, since it waits out the timeout once
  // and does the same work otherwise. TIMEOUTS clears on a write.
  task automatic run_silent();
    longint growth;

    set_steady(READY_BOUND + LONG_TIMEOUT + 100);
    send_all();
    fork
      wait_outputs();
      watch_core_status();
      watch_chain_status();
      begin
        wait_input(0, IN_BEATS + 100);
        u_ahb.write(TIMEOUT, LONG_TIMEOUT);
      end
    join
    for (int c = 0; c < 3; c++) begin
      growth = u_sink.end_cycle[c][2] - 2 * u_sink.end_cycle[c][1] + u_sink.end_cycle[c][0];
      if (growth - (LONG_TIMEOUT - config_words[2]) > TIMEOUT_SLACK
          || (LONG_TIMEOUT - config_words[2]) - growth > TIMEOUT_SLACK) begin
        error($sformatf("chain %0d: estimate 2 took %0d cycles more than estimate 1, TIMEOUT grew by %0d", c, growth,
                        LONG_TIMEOUT - config_words[2]));
      end
    end
    check_end_registers();
    u_ahb.write(TIMEOUTS, 32'h0);
    wait_snapshot();
    u_ahb.read_check(TIMEOUTS, 32'h0);
    core_reset_clears();
    run_rejoin();
    core_reset_clears();
    run_late();
    core_reset_clears();
    run_early();
  endtask

  // Chains 0 to 2 stay idle through estimate 1, which chain 3 sends alone,
  // and are timed out of it. Once chain 3's output has left, all four
  // front ends offer their next estimate in the same cycle, five rounds in
  // a row. Every round must be one barrier of all four chains, with no
  // further timeout (specification, Configuration: a chain that skips an
  // estimate is numbered with the newest number begun, so it does not
  // stay one behind).
  task automatic run_rejoin();
    logic [31:0] value;

    begin_case("rejoin", 1'b0, READY_BOUND + int'(config_words[2]) + 100);
    number_ahead(4'b0111, 1);
    send_round(4'hf, 1);
    send_round(4'b1000, 2);
    wait_snapshot();
    u_ahb.read_check(TIMEOUTS, 32'h3);

    for (int round = 2; round < 7 && errors == 0; round++) begin
      for (int c = 0; c < 3; c++) begin
        set_stop(c, round * IN_BEATS);
      end
      set_stop(3, (round + 1) * IN_BEATS);
      for (int c = 0; c < 3; c++) begin
        wait_estimates(c, round);
      end
      wait_estimates(3, round + 1);
      wait_snapshot();
      u_ahb.read(TIMEOUTS, value);
      if (value !== 32'h3) begin
        error($sformatf("rejoin: TIMEOUTS %0d after round %0d of all four chains, expected 3", value, round - 1));
      end
    end
    wait_outputs();
    check_end_registers();
  endtask

  // Case late: chains 0 to 2 begin estimate 0 in one cycle and chain 3
  // holds it back until LATE_START cycles later, long after the timeout
  // has closed beat 0 without it. Chain 3 must be left out of that
  // estimate and answered alone from the profile that the others wrote,
  // with their floor, and the next estimate of all four, offered in one
  // cycle, must be one barrier with no further timeout (interface, Where
  // requests meet; specification, Profile exchange).
  task automatic run_late();
    longint start;

    next_case("late");
    u_ahb.write(TIMEOUT, config_words[2]);
    u_ahb.read_check(TIMEOUT, config_words[2]);
    wait_hclk(40);
    set_steady(READY_BOUND + LATE_START + 100);

    start_three("late", start);
    start_chain_3(start + LATE_START);
    wait_snapshot();
    u_ahb.read_check(TIMEOUTS, 32'h1);

    for (int c = 0; c < 4; c++) begin
      set_stop(c, 2 * IN_BEATS);
    end
    wait_outputs();
    check_end_registers();
  endtask

  // Case early: with the defaults, chains 0 to 2 send estimate 0 and chain
  // 3 sends nothing, so the timeout closes beat 0 without it. Then five
  // rounds, each once the one before is out, in which chain 3 offers beat
  // 0 EARLY_LEAD cycles before the others. Chain 3 is late for 0, so its
  // first beat waits, and the others start estimate 1 within the wait:
  // chain 3 takes 1 with them, and every round must be one barrier of all
  // four. TIMEOUTS must read 1 after every round and every output match
  // the model (specification, Configuration).
  task automatic run_early();
    logic [31:0] value;
    longint start;

    begin_case("early", 1'b1, 2 * READY_BOUND + int'(config_words[2]) + 100);
    number_ahead(4'b1000, 0);
    send_round(4'b0111, 1);
    check_at_rest(32'h1);

    // Stops set in the cycle of an edge are seen by the sources after it
    for (int round = 1; round < 6 && errors == 0; round++) begin
      @(posedge clk);
      set_stop(3, round * IN_BEATS);
      wait_clk(EARLY_LEAD);
      send_round(4'b0111, round + 1);
      wait_estimates(3, round);

      start = first_beat(3, round - 1);
      for (int c = 0; c < 3; c++) begin
        if (first_beat(c, round) <= start) begin
          error($sformatf("early: round %0d, chain %0d took beat 0 at cycle %0d, not after chain 3 at %0d", round,
                          c, first_beat(c, round), start));
        end
      end
      wait_snapshot();
      u_ahb.read(TIMEOUTS, value);
      if (value !== 32'h1) begin
        error($sformatf("early: TIMEOUTS %0d after round %0d, expected 1", value, round));
      end
    end
    wait_outputs();
    check_end_registers();
  endtask

  // At the CORE_STATUS read that first showed the run with the inputs
  // closed, every chain had taken estimates up to `newest` whole, and none
  // took the next before the last read that showed the run
  function automatic void check_drained(int newest);
    for (int c = 0; c < 4; c++) begin
      if (beats_at_bist[c] != (newest + 1) * IN_BEATS) begin
        error($sformatf("chain %0d had taken %0d input beats when the inputs closed, expected estimates 0 to %0d (%0d)",
                        c, beats_at_bist[c], newest, (newest + 1) * IN_BEATS));
      end
      if (first_beat(c, newest + 1) >= 0 && first_beat(c, newest + 1) <= last_closed_read - SNAPSHOT_AGE) begin
        error($sformatf("chain %0d took estimate %0d at cycle %0d, but CORE_STATUS read at cycle %0d showed the run with the inputs closed",
                        c, newest + 1, first_beat(c, newest + 1), last_closed_read));
      end
    end
  endfunction

  // TAP instructions, BIST at idle, BIST while estimate 2 streams in, and
  // BIST at the longest drain
  task automatic run_bist();
    logic [63:0] pattern;
    longint request;

    u_tap.check_dr("IDCODE after reset", 64'd0, 32, 64'(IDCODE));
    u_tap.scan_ir(IR_BYPASS);
    pattern = 64'h00000000000000a5;
    u_tap.check_dr("BYPASS", pattern, 9, pattern << 1);
    u_tap.scan_ir(4'b0010);
    u_tap.check_dr("unused code as BYPASS", 64'h5a, 9, 64'h5a << 1);
    u_tap.scan_ir(IR_IDCODE);
    u_tap.check_dr("IDCODE", 64'hffffffff, 32, 64'(IDCODE));
    u_tap.check_dr_paused("IDCODE", 64'd0, 32, 13, 64'(IDCODE));
    u_tap.scan_ir_paused(IR_BYPASS, 2);
    u_tap.check_dr_paused("BYPASS", 64'h3c, 9, 4, 64'h3c << 1);
    u_tap.reset_by_tms();
    u_tap.check_dr("IDCODE after Test-Logic-Reset", 64'd0, 32, 64'(IDCODE));
    u_tap.scan_ir(IR_MBIST_STATUS);
    u_tap.check_dr("MBIST_STATUS before any run", 64'd0, 39, 64'd0);

    start_bist("BIST at idle", 1'b1);

    // Writing the high level again is no rising request
    u_tap.scan_ir(IR_MBIST_CTRL);
    u_tap.check_dr("MBIST_CTRL held high", 64'd1, 1, 64'd1);
    u_tap.scan_ir(IR_MBIST_STATUS);
    repeat (3) begin
      u_tap.check_dr("MBIST_STATUS with the level held", 64'd0, 39, 64'd2);
    end
    clear_bist_level();
    u_tap.scan_ir(IR_MBIST_STATUS);
    u_tap.check_dr("MBIST_STATUS after the level fell", 64'd0, 39, 64'd2);

    // BIST requested while estimate 2 streams in. The sources stop after
    // estimate 2, so that it is the newest estimate begun, and offer
    // estimate 3 once the inputs are closed. Estimate 3 must wait for the
    // run, which clears the valid bit of its tag, last written by estimate 0.
    fork
      watch_chain_status();
      begin
        u_sink.ready_percent = 90;
        set_gaps(0);
        for (int c = 0; c < 4; c++) begin
          set_stop(c, 3 * IN_BEATS);
        end

        // Chains 0 and 3 are held before estimate 2 until the run has been
        // requested, so the drain must let chains that have not begun the
        // newest estimate take it before their inputs close. Chain 0 goes
        // first and must be let in on what chains 1 and 2 have begun.
        set_stop(0, 2 * IN_BEATS);
        set_stop(3, 2 * IN_BEATS);
        u_tap.scan_ir(IR_MBIST_CTRL);
        wait_input(1, 2 * IN_BEATS + 16);
        u_tap.check_dr("MBIST_CTRL before the start in traffic", 64'd1, 1, 64'd0);
        repeat (64) @(posedge clk);
        for (int c = 0; c < 4; c += 3) begin
          if (accepted_beats(c) != 2 * IN_BEATS) begin
            error($sformatf("chain %0d had taken %0d input beats at the request, expected %0d", c,
                            accepted_beats(c), 2 * IN_BEATS));
          end
        end
        set_stop(0, 3 * IN_BEATS);
        repeat (200) @(posedge clk);
        if (accepted_beats(0) == 2 * IN_BEATS) begin
          error("chain 0 took no beat of estimate 2 in the 200 cycles after it was offered in the drain");
        end
        set_stop(3, 3 * IN_BEATS);
        u_tap.scan_ir(IR_MBIST_STATUS);
        bist_closed_seen = 1'b0;
        fork
          wait_bist_done("BIST in traffic");
          watch_bist_busy("BIST in traffic", 1'b1);
          begin
            while (!bist_closed_seen && errors == 0) begin
              @(posedge clk);
            end
            send_all();
          end
        join
        clear_bist_level();
        check_drained(2);

        // The longest drain: BIST requested in steady traffic just after the
        // first partition starts estimate 5, while the last chain of the
        // round still waits for the merge to send estimate 4. The ingress
        // holds at most two beats of an estimate its partition has not
        // started, so a third beat taken shows the start. The run must let
        // every chain finish estimate 5 and send it, and estimate 6, offered
        // all along, must wait.
        u_sink.ready_percent = 100;
        while (accepted_beats(0) <= 5 * IN_BEATS + 2 && accepted_beats(1) <= 5 * IN_BEATS + 2
               && accepted_beats(2) <= 5 * IN_BEATS + 2 && accepted_beats(3) <= 5 * IN_BEATS + 2 && errors == 0) begin
          @(posedge clk);
        end
        request = cycle;
        if (u_sink.pointer[0] > 4 * OUT_BEATS && u_sink.pointer[1] > 4 * OUT_BEATS && u_sink.pointer[2] > 4 * OUT_BEATS
            && u_sink.pointer[3] > 4 * OUT_BEATS) begin
          error($sformatf("BIST at the longest drain: every chain had begun to send estimate 4 at the request (%0d %0d %0d %0d beats)",
                          u_sink.pointer[0], u_sink.pointer[1], u_sink.pointer[2], u_sink.pointer[3]));
        end
        u_tap.check_dr("MBIST_CTRL at the longest drain", 64'd1, 1, 64'd0);
        u_tap.scan_ir(IR_MBIST_STATUS);
        bist_closed_seen = 1'b0;
        fork
          wait_bist_done("BIST at the longest drain");
          watch_bist_busy("BIST at the longest drain", 1'b1);
        join
        clear_bist_level();
        if (bist_busy_end >= 0) begin
          $display("FIGURE bist_request_to_done %0d", bist_busy_end - request);
          if (bist_busy_end - request > DRAIN_BOUND + MARCH_CYCLES + SNAPSHOT_AGE + 50) begin
            error($sformatf("BIST at the longest drain: %0d cycles from the request to a CORE_STATUS read without the run, the drain may take %0d and the March %0d",
                            bist_busy_end - request, DRAIN_BOUND, MARCH_CYCLES));
          end
        end
        check_drained(5);

        wait_outputs();
      end
    join
    check_end_registers();
    core_reset_clears();
    run_drain_silent();
  endtask

  // BIST requested through the TAP 3,000 cycles into traffic in which
  // chain 0 stays silent under a short timeout. The drain waits only for
  // the chains that send, the run completes with a clean pass, and the
  // queued estimates come out after it (specification, Memory BIST and
  // the BIST drain; interface, Where requests meet).
  task automatic run_drain_silent();
    next_case("drain");
    u_ahb.write(TIMEOUT, config_words[2]);
    u_sink.ready_percent = 90;
    set_gaps(0);
    send_all();
    fork
      wait_outputs();
      begin
        wait_input(1, 1);
        wait_clk(3000);
        u_tap.scan_ir(IR_MBIST_CTRL);
        u_tap.check_dr("MBIST_CTRL with chain 0 silent", 64'd1, 1, 64'd0);
        u_tap.scan_ir(IR_MBIST_STATUS);
        fork
          wait_bist_done("BIST with chain 0 silent");
          watch_bist_busy("BIST with chain 0 silent", 1'b1);
        join
        clear_bist_level();
      end
    join
    check_end_registers();
  endtask

  // Each reset alone in mid-traffic, with an access in the first cycle after
  // it. Estimates 0 and 1 of the first part are checked, since they leave
  // before the core reset; estimate 2 is in hand at the reset and estimate 3
  // is streaming in, so both are dropped, and 4 and 5 are never sent.
  task automatic run_resets();
    int first_part;
    int checked;

    first_part = reset_words[0];
    checked = 2;
    for (int c = 0; c < 4; c++) begin
      if (int'(reset_words[c]) != first_part || int'(counts[c]) != first_part + 2) begin
        error("resets: every chain must have the same estimates before and after the reset");
      end
      for (int e = first_part; e < int'(counts[c]); e++) begin
        epoch_of[c][e] = 1;
        number_of[c][e] = e - first_part;
      end
      for (int e = checked; e < first_part; e++) begin
        dropped[c][e] = 1'b1;
      end
    end

    // A BIST at idle leaves the start level high across the core reset
    u_tap.scan_ir(IR_MBIST_CTRL);
    u_tap.check_dr("MBIST_CTRL", 64'd1, 1, 64'd0);
    u_tap.scan_ir(IR_MBIST_STATUS);
    wait_bist_done("BIST at idle");

    u_sink.ready_percent = 100;
    set_gaps(0);
    for (int c = 0; c < 4; c++) begin
      set_stop(c, (checked + 2) * IN_BEATS);
    end

    // Fabric reset while estimate 0 streams in
    wait_input(0, 200);
    @(posedge hclk);
    #(DRIVE_DELAY);
    hresetn = 1'b0;
    wait_hclk(6);
    hresetn = 1'b1;
    u_ahb.push_write(TIMEOUT, 32'h800);
    u_ahb.execute(1'b1);
    u_ahb.push_read(TIMEOUT, 32'h800);
    u_ahb.push_read(CONTROL, CONTROL_DEFAULT);
    u_ahb.push_read(THRESHOLD, THRESHOLD_DEFAULT);
    u_ahb.execute();
    check_no_bist(8);

    // Core reset once estimates 0 and 1 are out
    for (int c = 0; c < 4; c++) begin
      wait_estimates(c, checked);
    end
    wait_clk(200);
    for (int c = 0; c < 4; c++) begin
      if (u_sink.pointer[c] != checked * OUT_BEATS) begin
        error($sformatf("chain %0d began estimate %0d before the core reset", c, checked));
      end
    end
    @(posedge clk);
    #(DRIVE_DELAY);
    rst_n = 1'b0;
    u_sink.drop_partial();
    for (int c = 0; c < 4; c++) begin
      u_sink.pointer[c] = first_part * OUT_BEATS;
    end

    // A beat taken before the reset acts is lost with its estimate, so the
    // sources hold off until then and then offer the first beat after it
    pause(1'b1);
    wait_clk(RESET_GRACE);
    for (int c = 0; c < 4; c++) begin
      restart(c, first_part * IN_BEATS);
      set_stop(c, counts[c] * IN_BEATS);
    end
    pause(1'b0);

    wait_hclk(20);
    u_ahb.push_read(CONFIG_STATUS, 32'h2, 32'h2);
    u_ahb.push_read(CORE_STATUS, 32'h0, 32'h0, 1'b1);
    u_ahb.push_write(ERRORS, 32'hff, 1'b1);
    u_ahb.push_read(CHAIN_STATUS, 32'h0, 32'h0, 1'b1);
    u_ahb.push_read(CONTROL, CONTROL_DEFAULT);
    u_ahb.execute();
    wait_clk(100);
    @(posedge clk);
    #(DRIVE_DELAY);
    rst_n = 1'b1;

    // The start level was high when the core left reset: no run, not_run
    wait_clk(100);
    u_tap.check_dr("MBIST_STATUS after the core reset", 64'd0, 39, 64'd4, 64'd5);
    wait_config_back();
    check_no_bist(8);

    // TAP reset while the first estimate after the core reset streams in
    wait_input(0, first_part * IN_BEATS + 128);
    @(negedge tck);
    #(DRIVE_DELAY);
    trst_n = 1'b0;
    u_tap.steps(1'b0, 3);
    @(negedge tck);
    #(DRIVE_DELAY);
    trst_n = 1'b1;
    u_tap.steps(1'b0, 4);
    u_tap.check_dr("IDCODE after trst_n", 64'd0, 32, 64'(IDCODE));
    u_tap.scan_ir(IR_MBIST_CTRL);
    u_tap.check_dr("MBIST_CTRL after trst_n", 64'd0, 1, 64'd0);
    u_tap.scan_ir(IR_MBIST_STATUS);
    u_tap.check_dr("MBIST_STATUS after trst_n", 64'd0, 39, 64'd0, 64'd1);
    check_no_bist(8);

    wait_outputs();
    check_end_registers();
  endtask

  // CONFIG_STATUS shows the core out of reset
  task automatic wait_config_back();
    logic [31:0] value;

    for (int k = 0; k < 100; k++) begin
      u_ahb.read(CONFIG_STATUS, value);
      if (value[1] === 1'b0) begin
        return;
      end
      wait_hclk(10);
    end
    error("CONFIG_STATUS still shows the core in reset");
  endtask

  // Registers, responses and transfer types; core registers in a core reset
  task automatic run_ahb();
    // Defaults
    wait_snapshot();
    u_ahb.push_read(ID, BLOCK_ID);
    u_ahb.push_read(CONTROL, CONTROL_DEFAULT);
    u_ahb.push_read(THRESHOLD, THRESHOLD_DEFAULT);
    u_ahb.push_read(TIMEOUT, TIMEOUT_DEFAULT);
    u_ahb.push_read(CONFIG_STATUS, 32'h0, 32'h2);
    u_ahb.push_read(CORE_STATUS, CORE_IDLE, CORE_STATUS_MASK);
    u_ahb.push_read(TIMEOUTS, 32'h0);
    u_ahb.push_read(ERRORS, 32'h0);
    for (int c = 0; c < 4; c++) begin
      u_ahb.push_read(CHAIN_STATUS + 12'(4 * c), 32'h0);
    end
    u_ahb.execute();

    // Core in reset: core registers answer ERROR, configuration answers.
    // The reset falls just after a configuration write, while its change
    // crosses to the core. It comes before the register tests, so that only
    // the fabric reset after them can bring the defaults back to the core.
    u_ahb.write(THRESHOLD, THRESHOLD_DEFAULT);
    rst_n = 1'b0;
    wait_hclk(30);
    u_ahb.push_read(CONFIG_STATUS, 32'h2, 32'h2);
    u_ahb.push_read(CORE_STATUS, '0, '0, 1'b1);
    u_ahb.push_read(TIMEOUTS, '0, '0, 1'b1);
    u_ahb.push_read(CONTROL, CONTROL_DEFAULT);
    u_ahb.push_write(ERRORS, 32'hff, 1'b1);
    u_ahb.push_write(TIMEOUTS, 32'h0, 1'b1);
    u_ahb.push_read(CHAIN_STATUS + 12'hc, '0, '0, 1'b1);
    u_ahb.push_write(THRESHOLD, THRESHOLD_DEFAULT);
    u_ahb.push_read(12'h10c, '0, '0, 1'b1);
    u_ahb.push_read(ID, BLOCK_ID);
    u_ahb.execute();
    @(posedge clk);
    #(DRIVE_DELAY);
    rst_n = 1'b1;
    wait_config_back();
    wait_snapshot();
    u_ahb.read_check(CORE_STATUS, CORE_IDLE, CORE_STATUS_MASK);

    // Writes and reads back to back; unused bits read 0
    u_ahb.push_write(CONTROL, 32'hffffffff);
    u_ahb.push_read(CONTROL, 32'h0000730f);
    u_ahb.push_write(THRESHOLD, 32'hffffffa5);
    u_ahb.push_read(THRESHOLD, 32'ha5);
    u_ahb.push_write(TIMEOUT, 32'hdeadbeef);
    u_ahb.push_read(TIMEOUT, 32'hbeef);
    u_ahb.push_write(CONTROL, 32'h0);
    u_ahb.push_write(THRESHOLD, 32'h5a);
    u_ahb.push_read(CONTROL, 32'h0);
    u_ahb.push_read(THRESHOLD, 32'h5a);
    u_ahb.push_write(CONTROL, 32'h00002105);
    u_ahb.push_read(CONTROL, 32'h00002105);
    u_ahb.execute();

    // Read-only registers ignore writes
    u_ahb.push_write(ID, 32'h0);
    u_ahb.push_write(CONFIG_STATUS, 32'hffffffff);
    u_ahb.push_write(CORE_STATUS, 32'hffffffff);
    u_ahb.push_write(CHAIN_STATUS + 12'h4, 32'hffffffff);
    u_ahb.push_read(ID, BLOCK_ID);
    u_ahb.push_read(CHAIN_STATUS + 12'h4, 32'h0);
    u_ahb.execute();
    wait_snapshot();
    u_ahb.read_check(CORE_STATUS, CORE_IDLE, CORE_STATUS_MASK);

    // ERROR for other sizes, unaligned and unmapped addresses; nothing written
    u_ahb.push(CONTROL, 1'b1, 32'h0000330f, 1'b1, '0, '0, 3'd0);
    u_ahb.push(CONTROL, 1'b1, 32'h0000330f, 1'b1, '0, '0, 3'd1);
    u_ahb.push(THRESHOLD, 1'b1, 32'h11, 1'b1, '0, '0, 3'd3);
    u_ahb.push(ID, 1'b0, '0, 1'b1, '0, '0, 3'd0);
    u_ahb.push(ID, 1'b0, '0, 1'b1, '0, '0, 3'd1);
    u_ahb.push_write(CONTROL + 12'd1, 32'h0000330f, 1'b1);
    u_ahb.push_write(THRESHOLD + 12'd2, 32'h22, 1'b1);
    u_ahb.push_read(TIMEOUT + 12'd3, '0, '0, 1'b1);
    u_ahb.push_read(12'h014, '0, '0, 1'b1);
    u_ahb.push_write(12'h014, 32'h1, 1'b1);
    u_ahb.push_read(12'h0fc, '0, '0, 1'b1);
    u_ahb.push_read(12'h10c, '0, '0, 1'b1);
    u_ahb.push_write(12'h10c, 32'h1, 1'b1);
    u_ahb.push_read(12'h120, '0, '0, 1'b1);
    u_ahb.push_read(12'h404, '0, '0, 1'b1);
    u_ahb.push_write(12'h804, 32'h1, 1'b1);
    u_ahb.push_read(12'hffc, '0, '0, 1'b1);
    u_ahb.push_read(CONTROL, 32'h00002105);
    u_ahb.push_read(THRESHOLD, 32'h5a);
    u_ahb.push_read(TIMEOUT, 32'hbeef);
    u_ahb.execute();

    // SEQ counts as a transfer, BUSY and IDLE do not
    u_ahb.push(CONTROL, 1'b1, 32'h00001107, 1'b0, '0, '0, 3'd2, 2'b10);
    u_ahb.push(THRESHOLD, 1'b1, 32'h11, 1'b0, '0, '0, 3'd2, 2'b11);
    u_ahb.push(TIMEOUT, 1'b1, 32'h77, 1'b0, '0, '0, 3'd2, 2'b01);
    u_ahb.push(TIMEOUT, 1'b1, 32'h66, 1'b0, '0, '0, 3'd2, 2'b00);
    u_ahb.push(CONTROL, 1'b0, '0, 1'b0, 32'h00001107, 32'hffffffff, 3'd2, 2'b10);
    u_ahb.push(THRESHOLD, 1'b0, '0, 1'b0, 32'h11, 32'hffffffff, 3'd2, 2'b11);
    u_ahb.push(TIMEOUT, 1'b0, '0, 1'b0, 32'hbeef, 32'hffffffff, 3'd2, 2'b11);
    u_ahb.execute();

    // Without hsel the bench's own slave answers, with wait states, and the
    // design's next address phase waits on ahb_hready
    u_ahb.push(CONTROL, 1'b1, 32'h0, 1'b0, '0, '0, 3'd2, 2'b10, 1'b0);
    u_ahb.push(THRESHOLD, 1'b1, 32'h0, 1'b0, '0, '0, 3'd2, 2'b10, 1'b0);
    u_ahb.push(TIMEOUT, 1'b1, 32'h0, 1'b0, '0, '0, 3'd2, 2'b10, 1'b0);
    u_ahb.push_read(CONTROL, 32'h00001107);
    u_ahb.push(ID, 1'b0, '0, 1'b0, '0, '0, 3'd2, 2'b10, 1'b0);
    u_ahb.push_write(THRESHOLD, 32'h33);
    u_ahb.push(THRESHOLD, 1'b0, '0, 1'b0, '0, '0, 3'd2, 2'b10, 1'b0);
    u_ahb.push_read(THRESHOLD, 32'h33);
    u_ahb.push_read(TIMEOUT, 32'hbeef);
    u_ahb.execute();

    // A fabric reset brings the defaults back, to the core as well, since
    // the traffic below is checked against them. A read in the first cycle
    // after it waits for the slave.
    @(posedge hclk);
    #(DRIVE_DELAY);
    hresetn = 1'b0;
    wait_hclk(5);
    hresetn = 1'b1;
    u_ahb.push_read(THRESHOLD, THRESHOLD_DEFAULT);
    u_ahb.execute(1'b1);
    u_ahb.push_read(CONTROL, config_words[0]);
    u_ahb.push_read(THRESHOLD, config_words[1]);
    u_ahb.push_read(TIMEOUT, config_words[2]);
    u_ahb.execute();

    // One estimate per chain for the status registers, those of chains 1
    // to 3 with a framing error
    inject_framing(1, 0, 100);
    inject_framing(2, 0, 7);
    inject_framing(3, 0, 254);
    run_plain(5, 90);
    u_ahb.write(TIMEOUTS, 32'hffffffff);
    u_ahb.write(ERRORS, 32'hffffffff);
    wait_snapshot();
    u_ahb.read_check(TIMEOUTS, 32'h0);
    u_ahb.read_check(ERRORS, 32'h0);
    u_ahb.read_check(CONFIG_STATUS, 32'h0, 32'h2);
    core_reset_clears();
    run_stagger();
  endtask

  // After a core reset, with the defaults in, chain 3 offers beat 0 of
  // its first estimate 20 cycles before CONTROL = 0x4200 (mask 0, two
  // iterations, shift 4) is written, and chains 1, 2 and 0 offer theirs
  // two, eleven and thirteen cycles after the write completes. The write
  // is made while chain 3 is in its estimate, so the change must be
  // numbered 1 and all four chains run estimate 0 under the defaults: one
  // barrier of four, three iterations (specification, Configuration).
  task automatic run_stagger();
    next_case("stagger");
    u_sink.ready_percent = 100;
    set_gaps(0);
    set_stop(3, IN_BEATS);
    wait_clk(20);
    u_ahb.write(CONTROL, config_words[3]);
    wait_clk(2);
    set_stop(1, IN_BEATS);
    wait_clk(9);
    set_stop(2, IN_BEATS);
    wait_clk(2);
    set_stop(0, IN_BEATS);
    wait_outputs();
    check_end_registers();
    u_ahb.read_check(CONTROL, config_words[3]);
  endtask

  // Test mode as in capture, scan_en low. Every SRAM collar is in bypass
  // with its chip enable low, so March C- must fail on all 36 SRAMs, and the
  // datapath works on the collars' compressions, of which only the framing
  // of each estimate is defined. Each reset synchronizer is bypassed, so a
  // reset acts and ends at the first edge of its clock.
  task automatic run_testmode();
    // The TAP takes TMS at the first tck edge after trst_n
    @(negedge tck);
    #(DRIVE_DELAY);
    trst_n = 1'b0;
    u_tap.steps(1'b1, 2);
    @(negedge tck);
    #(DRIVE_DELAY);
    trst_n = 1'b1;
    u_tap.tap_tms = 1'b0;
    @(posedge tck);
    u_tap.check_dr("IDCODE, Run-Test/Idle taken at the first tck edge after trst_n", 64'd0, 32, 64'(IDCODE));

    // A fabric reset of one hclk edge, with a write in the next cycle
    u_ahb.write(THRESHOLD, 32'h33);
    @(posedge hclk);
    #(DRIVE_DELAY);
    hresetn = 1'b0;
    wait_hclk(1);
    hresetn = 1'b1;
    u_ahb.push_write(TIMEOUT, TEST_TIMEOUT);
    u_ahb.execute(1'b1);
    u_ahb.push_read(TIMEOUT, TEST_TIMEOUT);
    u_ahb.push_read(THRESHOLD, THRESHOLD_DEFAULT);
    u_ahb.push_read(CONTROL, CONTROL_DEFAULT);
    u_ahb.execute();

    start_bist("BIST in test mode", 1'b1, '1);
    clear_bist_level();

    // One estimate per chain, chain 1 with a framing error
    u_sink.check_data = 1'b0;
    inject_framing(1, 0, 200);
    u_sink.ready_percent = 90;
    set_gaps(5);
    send_all();
    fork
      wait_outputs();
      watch_core_status();
    join
    wait_snapshot();
    u_ahb.push_read(TIMEOUTS, 32'h0);
    u_ahb.push_read(ERRORS, errors_expected);
    u_ahb.push_read(CORE_STATUS, CORE_IDLE, CORE_STATUS_MASK);
    u_ahb.push_read(CONFIG_STATUS, 32'h0, 32'h3);
    u_ahb.execute();

    // A core reset of one clk edge clears every core register
    @(posedge clk);
    #(DRIVE_DELAY);
    rst_n = 1'b0;
    @(posedge clk);
    #(DRIVE_DELAY);
    rst_n = 1'b1;
    wait_config_back();
    wait_snapshot();
    u_ahb.push_read(TIMEOUTS, 32'h0);
    u_ahb.push_read(ERRORS, 32'h0);
    for (int c = 0; c < 4; c++) begin
      u_ahb.push_read(CHAIN_STATUS + 12'(4 * c), 32'h0);
    end
    u_ahb.push_read(CORE_STATUS, CORE_IDLE, CORE_STATUS_MASK);
    u_ahb.execute();
  endtask

  // Watchdog, about twice the longest run
  realtime watchdog_ns = 250000.0 * 4 / LANES;

  initial begin
    #1;
    #(watchdog_ns);
    $display("error: %s: watchdog at %0t, estimates missing:%s", test_name, $realtime, missing_outputs());
    $display("BENCH FAIL %s: watchdog", test_name);
    $finish;
  end

  // Run
  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "none";
    end
    void'($value$plusargs("max_errors=%d", error_limit));
    void'($value$plusargs("offset=%d", offset));
    u_ahb.checking = 1'b1;

    // The test mode run plays the vectors of the ahb run
    test_mode = test_name == "testmode";
    read_case(test_mode ? "ahb" : test_name);
    power_on();

    foreach (solo_round[e]) solo_round[e] = 1'b0;
    judge_order = test_name inside {"workload", "fullscale", "stalls", "config", "mismatch"};
    if (test_name == "mismatch") begin
      solo_round[1] = 1'b1;
    end

    case (test_name)
      "workload": run_workload();
      "fullscale": run_plain(5, 85);
      "stalls": run_stalls();
      "config": run_config();
      "mask": run_mask();
      "mismatch": run_mismatch();
      "silent": run_silent();
      "bist": run_bist();
      "resets": run_resets();
      "ahb": run_ahb();
      "testmode": run_testmode();
      "outside": run_outside();
      "unmasked": run_unmasked();
      "prompt": run_prompt(32'h3300, 1'b0, 1'b0);
      "lone": run_lone();
      "early": run_early();
      default: error($sformatf("unknown +test=%s", test_name));
    endcase

    // Nothing more may come out
    wait_clk(300);
    check_round_robin();
    check_merge_order(test_name == "workload");
    if (!u_sink.complete()) begin
      error($sformatf("estimates missing:%s", missing_outputs()));
    end

    if (errors == 0) begin
      $display("run %s: %0d det beats, %0d fe beats, %0d AHB transfers, %0d clk cycles", test_name,
               u_sink.beats_received(), beats_taken(), u_ahb.transfers_done, cycle);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %0d errors", test_name, errors);
    end
    $finish;
  end

endmodule
