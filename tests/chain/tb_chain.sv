// Unit test of one csm_chain partition against the reference model's vectors.
// A behavioural profile engine serves this chain alone: ACCUMULATE averages
// the chain's powers shifted right by 2 into the tag's stored profile, READ
// returns it, and answers come back in order, an ACCUMULATE 6 cycles after
// the xp register and a READ 7, as the engine does without contention.
// With +stress, xp_ready and out_ready drop at random, answers take up to
// four cycles longer and input beats come with gaps. +read_cycles=N sets
// the READ latency.
`timescale 1ns/1ps

module tb_chain;

  localparam int ESTIMATES = 3;
  localparam int IN_BEATS = 256;
  localparam int OUT_BEATS = 128;
  localparam int PROFILE_BEATS = 16;
  localparam int MARCH_CYCLES = 10 * 256;
  localparam int TIMEOUT_CYCLES = 160000 / csm_pkg::LANES;

  // Answer latency from the xp register to the partition's input register
  localparam int ACCUMULATE_CYCLES = 6;
  int read_cycles = 7;

  logic clk = 1'b0;
  always #0.5 clk = ~clk;

  // Pins
  logic         rst_n;
  logic         in_valid;
  logic         in_ready;
  logic [127:0] in_data;
  logic         in_last;
  logic [5:0]   in_tag;
  logic [7:0]   cfg_estimate;
  logic [1:0]   cfg_iterations;
  logic [7:0]   cfg_threshold;
  logic         out_valid;
  logic         out_ready;
  logic [255:0] out_data;
  logic         out_last;
  logic [5:0]   out_tag;
  logic [15:0]  out_noise;
  logic         xp_valid;
  logic         xp_ready;
  logic [1:0]   xp_command;
  logic [7:0]   xp_estimate;
  logic [5:0]   xp_tag;
  logic [3:0]   xp_beat;
  logic [255:0] xp_data;
  logic [15:0]  xp_noise;
  logic         xc_valid;
  logic [3:0]   xc_beat;
  logic [255:0] xc_data;
  logic [15:0]  xc_noise;
  logic         sts_busy;
  logic [15:0]  sts_noise;
  logic [7:0]   sts_window_first;
  logic [7:0]   sts_window_last;
  logic         sts_framing;
  logic         bist_start;
  logic         test_mode;
  logic         bist_busy;
  logic         bist_done;
  logic [7:0]   bist_fail;
  logic [5:0]   scan_out;

  csm_chain dut (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .scan_en(1'b0),
    .scan_in(6'd0),
    .scan_out(scan_out),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_data(in_data),
    .in_last(in_last),
    .in_tag(in_tag),
    .cfg_estimate(cfg_estimate),
    .cfg_iterations(cfg_iterations),
    .cfg_threshold(cfg_threshold),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_data(out_data),
    .out_last(out_last),
    .out_tag(out_tag),
    .out_noise(out_noise),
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
    .sts_noise(sts_noise),
    .sts_window_first(sts_window_first),
    .sts_window_last(sts_window_last),
    .sts_framing(sts_framing),
    .bist_start(bist_start),
    .bist_busy(bist_busy),
    .bist_done(bist_done),
    .bist_fail(bist_fail)
  );

  // Vectors
  logic [135:0] fe [ESTIMATES * IN_BEATS];
  logic [23:0]  config_line [ESTIMATES];
  logic [271:0] accumulate [ESTIMATES * PROFILE_BEATS];
  logic [279:0] det [ESTIMATES * OUT_BEATS];
  logic [31:0]  status [ESTIMATES];
  logic [7:0]   engine_line [2];

  // Profile engine state
  logic [15:0]  store [64][256];
  logic         profile_valid [64];
  logic [15:0]  floor_register;
  int           averaging_shift;

  typedef struct {
    longint       due;
    logic [3:0]   beat;
    logic [255:0] data;
    logic [15:0]  noise;
    bit           accumulate;
  } answer_t;

  answer_t answers [$];
  longint  last_due;
  int      accumulate_answers;

  // Run state
  bit      stress;
  string   mode;
  longint  cycle;
  int      errors;
  int      in_index;
  int      out_index;
  int      accumulate_index;
  int      estimates_in_hand;
  longint  first_in [ESTIMATES];
  longint  last_out [ESTIMATES];
  bit      in_fire;
  bit      out_fire;
  bit      xp_fire;

  function automatic void error(string message);
    errors++;
    $display("error: cycle %0d: %s", cycle, message);
    if (errors >= 10) begin
      $display("CHAIN UNIT FAIL: %0d errors", errors);
      $finish;
    end
  endfunction

  function automatic logic [15:0] usat16(input longint value);
    if (value < 0) begin
      return 16'd0;
    end
    if (value > 65535) begin
      return 16'hffff;
    end
    return 16'(value);
  endfunction

  // One command, answered in the order it came
  function automatic void serve(input logic [1:0] command, input logic [5:0] tag, input logic [3:0] beat,
                                input logic [255:0] data, input logic [15:0] noise);
    answer_t answer;
    answer.beat = beat;
    answer.accumulate = command == csm_pkg::XP_ACCUMULATE;
    answer.noise = floor_register;
    if (command == csm_pkg::XP_ACCUMULATE) begin
      for (int i = 0; i < 16; i++) begin
        longint mean;
        longint old;
        longint updated;
        mean = longint'(usat16(longint'(data[16 * i +: 16]) >>> 2));
        old = longint'(store[tag][16 * beat + i]);
        updated = profile_valid[tag] ? old + ((mean - old) >>> averaging_shift) : mean;
        store[tag][16 * beat + i] = 16'(updated);
      end
      if (beat == 4'd0) begin
        floor_register = usat16(longint'(noise) >>> 2);
      end
      answer.noise = floor_register;
      if (beat == 4'd15) begin
        profile_valid[tag] = 1'b1;
      end
    end else if (command == csm_pkg::XP_READ) begin
      if (!profile_valid[tag]) begin
        error($sformatf("READ of tag %0d before its profile is valid", tag));
      end
    end else begin
      error($sformatf("unknown command %0d", command));
    end
    for (int i = 0; i < 16; i++) begin
      answer.data[16 * i +: 16] = store[tag][16 * beat + i];
    end
    answer.due = cycle + (command == csm_pkg::XP_READ ? read_cycles : ACCUMULATE_CYCLES) - 1
                 + (stress ? longint'($urandom_range(0, 4)) : 0);
    if (answer.due <= last_due) begin
      answer.due = last_due + 1;
    end
    last_due = answer.due;
    answers.push_back(answer);
  endfunction

  task automatic run_bist(input logic [7:0] expected_fail);
    longint started;
    @(posedge clk);
    #0.1;
    bist_start = 1'b1;
    started = cycle;
    @(posedge clk);
    #0.1;
    bist_start = 1'b0;
    if (bist_busy !== 1'b1 || in_ready !== 1'b0) begin
      error("BIST: busy not raised or input port open");
    end
    while (bist_done !== 1'b1 && cycle < started + 4000) begin
      @(posedge clk);
      #0.1;
    end
    if (bist_done !== 1'b1 || bist_busy !== 1'b0) begin
      error("BIST: no end within 4,000 cycles");
    end
    if (cycle - started < MARCH_CYCLES) begin
      error($sformatf("BIST: done %0d cycles after the start, March C- takes %0d", cycle - started, MARCH_CYCLES));
    end
    if (bist_fail !== expected_fail) begin
      error($sformatf("BIST: fail map %b, expected %b", bist_fail, expected_fail));
    end
    $display("BIST: %0d cycles from start to done, fail map %b", cycle - started, bist_fail);
    repeat (2) @(posedge clk);
    #0.1;
    if (in_ready !== 1'b1) begin
      error("BIST: input port not open again");
    end
  endtask

  // With +phases, the controller's steps are printed as they happen
  logic [2:0] last_state;
  always @(posedge clk) begin
    if ($test$plusargs("phases") && rst_n && dut.u_ctrl.state != last_state) begin
      $display("phase: cycle %0d controller %s stage %0d %s", cycle, dut.u_ctrl.state.name(),
               dut.u_ctrl.stage, dut.u_ctrl.inverse ? "inverse" : "forward");
    end
    last_state <= dut.u_ctrl.state;
  end

  // Operand pairing. A transform pass reads the four operands of a
  // butterfly in one cycle at four lanes, and at two lanes operands 0 and 1
  // in one read cycle and 2 and 3 in the next. The monitor works on the
  // macro pins alone: a read's position follows from its bank and address,
  // and operand q of a butterfly is the position whose digit d, the digit
  // that the stage varies, equals q. Reads of one set with no gap longer
  // than PAIR_GAP form a segment, and a segment that reads as many cycles
  // as a pass is held to the pairing. Egress reads tones in natural order,
  // which is a pass on digit 0, so every estimate has eleven such segments.
  localparam int LANE_COUNT = csm_pkg::LANES;
  localparam int PASS_READS = 1024 / LANE_COUNT;
  localparam int PAIR_GAP = 64;

  typedef struct {
    longint     cycle;
    int         count;
    logic [9:0] position [4];
  } read_cycle_t;

  // Pins of every SRAM collar and its macro
  logic [7:0]        macro_read;
  logic [7:0][7:0]   macro_address;
  logic [7:0][31:0]  collar_wdata;
  logic [7:0][7:0]   collar_address;
  logic [7:0]        collar_we;
  logic [7:0]        collar_ce;
  logic [7:0][31:0]  collar_rdata;

  for (genvar i = 0; i < 8; i++) begin : g_pins
    assign macro_read[i] = !dut.g_sram[i].u_sram.bist_select && dut.g_sram[i].u_sram.u_macro.ce_in
                           && !dut.g_sram[i].u_sram.u_macro.we_in;
    assign macro_address[i] = dut.g_sram[i].u_sram.u_macro.addr_in;
    assign collar_wdata[i] = dut.g_sram[i].u_sram.wdata;
    assign collar_address[i] = dut.g_sram[i].u_sram.addr;
    assign collar_we[i] = dut.g_sram[i].u_sram.we;
    assign collar_ce[i] = dut.g_sram[i].u_sram.ce;
    assign collar_rdata[i] = dut.g_sram[i].u_sram.rdata;
  end

  read_cycle_t segment [$];
  int          segment_set = -1;
  longint      segment_last = 0;
  int          passes_checked = 0;
  string       pass_digits = "";

  function automatic logic [9:0] position_of(int bank, logic [7:0] address);
    logic [1:0] low;
    low = 2'(bank) - (address[1:0] + address[3:2] + address[5:4] + address[7:6]);
    return {address, low};
  endfunction

  function automatic int digit_of(logic [9:0] position, int d);
    return int'(position[2 * d +: 2]);
  endfunction

  // Digit in which two positions differ, -1 unless exactly one differs
  function automatic int differing_digit(logic [9:0] a, logic [9:0] b);
    int found;
    found = -1;
    for (int d = 0; d < 5; d++) begin
      if (digit_of(a, d) != digit_of(b, d)) begin
        if (found >= 0) begin
          return -1;
        end
        found = d;
      end
    end
    return found;
  endfunction

  // Group of a position on digit d: the position with digit d cleared
  function automatic logic [9:0] group_of(logic [9:0] position, int d);
    logic [9:0] group;
    group = position;
    group[2 * d +: 2] = 2'd0;
    return group;
  endfunction

  function automatic void check_segment();
    int d;
    int halves;
    bit seen [1024];
    logic [9:0] open_group;
    logic [9:0] group;
    int operands [4];
    int groups;

    if (segment.size() < PASS_READS) begin
      segment.delete();
      return;
    end
    d = segment[0].count >= 2 ? differing_digit(segment[0].position[0], segment[0].position[1]) : -1;
    if (d < 0) begin
      error($sformatf("pairing: pass of %0d read cycles from cycle %0d opens with positions %0d and %0d",
                      segment.size(), segment[0].cycle, segment[0].position[0], segment[0].position[1]));
      segment.delete();
      return;
    end
    groups = 0;
    halves = 0;
    open_group = '0;
    foreach (seen[i]) seen[i] = 1'b0;
    foreach (segment[k]) begin
      if (segment[k].count != LANE_COUNT) begin
        error($sformatf("pairing: %0d reads of one set at cycle %0d, %0d lanes", segment[k].count,
                        segment[k].cycle, LANE_COUNT));
        break;
      end
      group = group_of(segment[k].position[0], d);
      foreach (operands[q]) operands[q] = 0;
      for (int i = 0; i < LANE_COUNT; i++) begin
        if (group_of(segment[k].position[i], d) != group) begin
          error($sformatf("pairing: cycle %0d reads positions %0d and %0d of different butterflies (digit %0d)",
                          segment[k].cycle, segment[k].position[0], segment[k].position[i], d));
          break;
        end
        operands[digit_of(segment[k].position[i], d)]++;
      end
      if (LANE_COUNT == 4) begin
        if (operands[0] != 1 || operands[1] != 1 || operands[2] != 1 || operands[3] != 1) begin
          error($sformatf("pairing: cycle %0d does not read all four operands of butterfly group %0d",
                          segment[k].cycle, group));
          break;
        end
        groups++;
      end else if (halves == 0) begin
        if (operands[0] != 1 || operands[1] != 1) begin
          error($sformatf("pairing: cycle %0d reads operands %0d%0d%0d%0d of group %0d first, not 0 and 1",
                          segment[k].cycle, operands[0], operands[1], operands[2], operands[3], group));
          break;
        end
        open_group = group;
        halves = 1;
      end else begin
        if (operands[2] != 1 || operands[3] != 1 || group != open_group) begin
          error($sformatf("pairing: read cycle %0d after operands 0 and 1 of group %0d reads group %0d operands %0d%0d%0d%0d, not 2 and 3",
                          segment[k].cycle, open_group, group, operands[0], operands[1], operands[2], operands[3]));
          break;
        end
        halves = 0;
        groups++;
      end
      if (LANE_COUNT == 4 || halves == 0) begin
        if (seen[group]) begin
          error($sformatf("pairing: group %0d read twice in the pass ending at cycle %0d", group,
                          segment[segment.size() - 1].cycle));
          break;
        end
        seen[group] = 1'b1;
      end
    end
    if (groups != 256) begin
      error($sformatf("pairing: pass from cycle %0d read %0d whole butterflies, not 256", segment[0].cycle, groups));
    end
    passes_checked++;
    pass_digits = {pass_digits, $sformatf("%0d", d)};
    segment.delete();
  endfunction

  always @(negedge clk) begin
    read_cycle_t reads [2];
    reads[0].count = 0;
    reads[1].count = 0;
    if (rst_n) begin
      for (int i = 0; i < 8; i++) begin
        if (macro_read[i]) begin
          if (reads[i / 4].count < 4) begin
            reads[i / 4].position[reads[i / 4].count] = position_of(i % 4, macro_address[i]);
          end
          reads[i / 4].count++;
        end
      end
    end
    for (int s = 0; s < 2; s++) begin
      if (reads[s].count == 0) begin
        continue;
      end
      if (segment_set != s || cycle > segment_last + PAIR_GAP) begin
        check_segment();
        segment_set = s;
      end
      reads[s].cycle = cycle;
      segment.push_back(reads[s]);
      segment_last = cycle;
    end
  end

  // Sample the handshakes in mid-cycle, where every pin is settled
  always @(negedge clk) begin
    in_fire = rst_n && in_valid && in_ready;
    out_fire = rst_n && out_valid && out_ready;
    xp_fire = rst_n && xp_valid && xp_ready;

    // sts_busy holds from the first accepted input beat to the last output beat
    if (estimates_in_hand > 0 && sts_busy !== 1'b1) begin
      error($sformatf("sts_busy low with %0d estimates in hand", estimates_in_hand));
    end
    if (in_fire && in_index % IN_BEATS == 0) begin
      first_in[in_index / IN_BEATS] = cycle;
      estimates_in_hand++;
    end
    if (out_fire && out_index % OUT_BEATS == OUT_BEATS - 1) begin
      estimates_in_hand--;
    end

    if (xp_fire) begin
      if (xp_command == csm_pkg::XP_ACCUMULATE) begin
        if (accumulate_index >= ESTIMATES * PROFILE_BEATS) begin
          error("more ACCUMULATE beats than expected");
        end else begin
          if ({xp_noise, xp_data} !== accumulate[accumulate_index]) begin
            error($sformatf("ACCUMULATE %0d: got %h %h expected %h", accumulate_index,
                            xp_noise, xp_data, accumulate[accumulate_index]));
          end
          if (xp_beat != 4'(accumulate_index % PROFILE_BEATS)) begin
            error($sformatf("ACCUMULATE %0d: beat %0d", accumulate_index, xp_beat));
          end
          accumulate_index++;
        end
      end
      if (xp_estimate != 8'(accumulate_index == 0 ? 0 : (accumulate_index - 1) / PROFILE_BEATS)) begin
        error($sformatf("xp_estimate %0d with ACCUMULATE %0d", xp_estimate, accumulate_index));
      end
      // A profile is read only once every ACCUMULATE answer of the estimate is in
      if (xp_command == csm_pkg::XP_READ && accumulate_answers != accumulate_index) begin
        error($sformatf("READ sent with %0d of %0d ACCUMULATE answers in", accumulate_answers, accumulate_index));
      end
      serve(xp_command, xp_tag, xp_beat, xp_data, xp_noise);
    end

    if (out_fire) begin
      automatic int estimate = out_index / OUT_BEATS;
      automatic logic [279:0] expected = det[out_index];
      if (out_index >= ESTIMATES * OUT_BEATS) begin
        error("more output beats than expected");
      end else begin
        if ({2'd0, out_tag, out_noise, out_data} !== expected) begin
          error($sformatf("output beat %0d: got %h %h %h expected %h", out_index, out_tag, out_noise,
                          out_data, expected));
        end
        if (out_last !== (out_index % OUT_BEATS == OUT_BEATS - 1)) begin
          error($sformatf("output beat %0d: out_last %b", out_index, out_last));
        end
        if (out_index % OUT_BEATS == 0 && {sts_window_last, sts_window_first, sts_noise} !== status[estimate]) begin
          error($sformatf("estimate %0d: status %h %h %h expected %h", estimate, sts_window_last,
                          sts_window_first, sts_noise, status[estimate]));
        end
        if (out_index % OUT_BEATS == OUT_BEATS - 1) begin
          last_out[estimate] = cycle;
        end
      end
      out_index++;
    end
  end

  // Drive the inputs a little after each edge
  always @(posedge clk) begin
    #0.1;
    cycle++;
    if (in_fire) begin
      in_index++;
    end

    // Input stream
    in_valid <= 1'b0;
    if (rst_n && in_index < ESTIMATES * IN_BEATS && (!stress || $urandom_range(0, 9) != 0)) begin
      automatic int estimate = in_index / IN_BEATS;
      in_valid <= 1'b1;
      in_tag <= fe[in_index][133:128];
      in_data <= fe[in_index][127:0];
      in_last <= in_index % IN_BEATS == IN_BEATS - 1;
      cfg_estimate <= config_line[estimate][23:16];
      cfg_iterations <= config_line[estimate][9:8];
      cfg_threshold <= config_line[estimate][7:0];
    end

    // Handshakes of the engine and the detector
    out_ready <= !stress || $urandom_range(0, 3) != 0;
    xp_ready <= !stress || $urandom_range(0, 2) != 0;

    // Answers
    xc_valid <= 1'b0;
    if (answers.size() != 0 && answers[0].due <= cycle) begin
      xc_valid <= 1'b1;
      xc_beat <= answers[0].beat;
      xc_data <= answers[0].data;
      xc_noise <= answers[0].noise;
      accumulate_answers += int'(answers[0].accumulate);
      void'(answers.pop_front());
    end
  end

  initial begin
    stress = $test$plusargs("stress");
    mode = stress ? "stress" : "clean";
    void'($value$plusargs("read_cycles=%d", read_cycles));
    $display("lanes: %0d, READ answers after %0d cycles", csm_pkg::LANES, read_cycles);
    $readmemh("tests/cases/chain/fe.mem", fe);
    $readmemh("tests/cases/chain/config.mem", config_line);
    $readmemh("tests/cases/chain/accumulate.mem", accumulate);
    $readmemh("tests/cases/chain/det.mem", det);
    $readmemh("tests/cases/chain/status.mem", status);
    $readmemh("tests/cases/chain/engine.mem", engine_line);
    averaging_shift = int'(engine_line[0]);
    if (int'(engine_line[1]) != ESTIMATES) begin
      $display("CHAIN UNIT FAIL: vectors hold %0d estimates, the bench %0d", engine_line[1], ESTIMATES);
      $finish;
    end
    foreach (profile_valid[t]) begin
      profile_valid[t] = 1'b0;
    end
    floor_register = '0;
    last_due = 0;
    cycle = 0;
    errors = 0;
    in_index = 0;
    out_index = 0;
    accumulate_index = 0;
    accumulate_answers = 0;
    estimates_in_hand = 0;
    rst_n = 1'b0;
    bist_start = 1'b0;
    test_mode = 1'b0;
    in_valid = 1'b0;
    out_ready = 1'b0;
    xp_ready = 1'b0;
    xc_valid = 1'b0;
    xc_beat = '0;
    xc_data = '0;
    xc_noise = '0;
    in_data = '0;
    in_last = 1'b0;
    in_tag = '0;
    cfg_estimate = '0;
    cfg_iterations = '0;
    cfg_threshold = '0;
    repeat (4) @(posedge clk);
    #0.1;

    // Control outputs are known while in reset
    if (in_ready !== 1'b0 || out_valid !== 1'b0 || xp_valid !== 1'b0 || sts_busy !== 1'b0
        || bist_busy !== 1'b0 || bist_done !== 1'b0 || bist_fail !== 8'd0 || scan_out !== 6'd0) begin
      error("control outputs not at their reset values");
    end
    rst_n = 1'b1;

    while (out_index < ESTIMATES * OUT_BEATS && cycle < TIMEOUT_CYCLES) begin
      @(posedge clk);
    end
    repeat (20) @(posedge clk);

    if (out_index != ESTIMATES * OUT_BEATS) begin
      error($sformatf("timed out after %0d cycles with %0d of %0d output beats, %0d of %0d input beats",
                      cycle, out_index, ESTIMATES * OUT_BEATS, in_index, ESTIMATES * IN_BEATS));
    end
    if (accumulate_index != ESTIMATES * PROFILE_BEATS) begin
      error($sformatf("%0d ACCUMULATE beats, expected %0d", accumulate_index, ESTIMATES * PROFILE_BEATS));
    end
    if (answers.size() != 0) begin
      error("answers left over");
    end
    if (sts_framing !== 1'b0) begin
      error("framing error reported");
    end
    if (sts_busy !== 1'b0) begin
      error("busy after the last estimate");
    end

    // Ten transform passes and the egress of each estimate
    check_segment();
    if (passes_checked != 11 * ESTIMATES) begin
      error($sformatf("pairing: %0d passes checked, expected %0d (digits %s)", passes_checked, 11 * ESTIMATES,
                      pass_digits));
    end
    $display("pairing: %0d passes at %0d lanes, digits %s", passes_checked, LANE_COUNT, pass_digits);

    // Memory BIST on the idle partition, then with bit 7 of SRAM 5 stuck at 0
    run_bist(8'h00);
    force dut.g_sram[5].u_sram.u_macro.rd_out[7] = 1'b0;
    run_bist(8'h20);
    release dut.g_sram[5].u_sram.u_macro.rd_out[7];

    // Test mode: every collar returns its bypass word
    test_mode = 1'b1;
    repeat (3) @(posedge clk);
    #0.2;
    for (int i = 0; i < 8; i++) begin
      automatic logic [31:0] bypass = collar_wdata[i] ^ {collar_address[i], collar_we[i], collar_ce[i], 22'd0};
      if (collar_rdata[i] !== bypass) begin
        error($sformatf("test mode: SRAM %0d read data %h, bypass word %h", i, collar_rdata[i], bypass));
      end
    end
    test_mode = 1'b0;

    for (int e = 0; e < ESTIMATES; e++) begin
      $display("estimate %0d: first input beat at cycle %0d, last output beat at cycle %0d, %0d cycles",
               e, first_in[e], last_out[e], last_out[e] - first_in[e]);
    end
    for (int e = 1; e < ESTIMATES; e++) begin
      $display("estimate %0d after %0d: %0d cycles between last output beats", e, e - 1,
               last_out[e] - last_out[e - 1]);
    end
    if (errors == 0) begin
      $display("CHAIN UNIT PASS, %s: %0d estimates, %0d output beats bit-exact", mode, ESTIMATES, out_index);
    end else begin
      $display("CHAIN UNIT FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
