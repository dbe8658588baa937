// Directed test of the profile exchange engine against the specification's arithmetic
module csm_profile_tb;
  import csm_pkg::*;

  // Uncontended exchange, from the partition's command register to its
  // answer register
  localparam int EXCHANGE_CYCLES = 6;

  // A solo READ is prepared from the engine's command register, a cycle
  // after a barrier's, and the partitions' credit rule at two lanes rests
  // on that cycle
  localparam int READ_CYCLES = 7;

  typedef struct {
    logic [1:0] kind;
    logic [7:0] estimate;
    logic [5:0] tag;
    logic [3:0] beat;
    logic [255:0] data;
    logic [15:0] noise;
    int hold_until;
  } command_t;

  typedef struct {
    logic [3:0] beat;
    logic [255:0] data;
    logic [15:0] noise;
    bit check_data;
    int latency;
  } answer_t;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  logic [3:0] xp_valid = '0;
  logic [3:0] xp_ready;
  logic [3:0][1:0] xp_command = '0;
  logic [3:0][7:0] xp_estimate = '0;
  logic [3:0][5:0] xp_tag = '0;
  logic [3:0][3:0] xp_beat = '0;
  logic [3:0][255:0] xp_data = '0;
  logic [3:0][15:0] xp_noise = '0;
  logic [3:0] xc_valid;
  logic [3:0] xc_beat;
  logic [255:0] xc_data;
  logic [15:0] xc_noise;
  logic [3:0] sts_busy = '0;
  logic [3:0] chain_busy;
  logic [3:0] record_valid = '0;
  logic [3:0][7:0] record_number = '0;
  logic [3:0][3:0] record_mask = '0;
  logic [3:0][2:0] record_avg_shift = '0;
  logic [3:0][15:0] record_timeout = '0;
  logic engine_idle;
  logic [2:0] timeout_events;
  logic [3:0] tag_errors;
  logic joined_valid;
  logic [7:0] joined_estimate;
  logic [3:0] joined_chains;
  logic [3:0] bist_mismatch;

  command_t queue [4][$];
  answer_t expected [4][$];
  int outstanding [4];
  int load_cycle [4];
  int command_loaded [4][$];
  int cycle = 0;
  int errors = 0;
  int answers = 0;
  int timeouts_seen = 0;
  logic [3:0] tag_errors_seen = '0;
  int raw_waits = 0;
  int write_waits = 0;
  int uncontended_closes = 0;
  int timed_answers = 0;

  // Reference copy of the stored profiles and the floor register
  logic [15:0] store [64][256];
  bit store_valid [64];
  logic [15:0] floor_register = '0;

  always #5 clk = ~clk;

  csm_profile u_dut (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(1'b0),
    .scan_en(1'b0),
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
    .clear_valid(1'b0),
    .engine_idle(engine_idle),
    .timeout_events(timeout_events),
    .tag_errors(tag_errors),
    .joined_valid(joined_valid),
    .joined_estimate(joined_estimate),
    .joined_chains(joined_chains),
    .bist_select(4'd0),
    .bist_ce(1'b0),
    .bist_we(1'b0),
    .bist_addr(8'd0),
    .bist_data(4'd0),
    .bist_compare(1'b0),
    .bist_expect(1'b0),
    .bist_mismatch(bist_mismatch)
  );

  // Emulated partitions: the command register loads after an edge, and a
  // command moves on an edge with valid and ready high.
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n) begin
      for (int c = 0; c < 4; c++) begin
        logic moved;
        moved = xp_valid[c] & xp_ready[c];
        if (moved) begin
          outstanding[c] = outstanding[c] + 1;
          command_loaded[c].push_back(load_cycle[c]);
        end
        if (xc_valid[c]) begin
          check_answer(c);
          outstanding[c] = outstanding[c] - 1;
        end
        if ((!xp_valid[c] || moved) && queue[c].size() > 0 && outstanding[c] < 4
            && cycle >= queue[c][0].hold_until) begin
          command_t next;
          next = queue[c].pop_front();
          xp_valid[c] <= 1'b1;
          xp_command[c] <= next.kind;
          xp_estimate[c] <= next.estimate;
          xp_tag[c] <= next.tag;
          xp_beat[c] <= next.beat;
          xp_data[c] <= next.data;
          xp_noise[c] <= next.noise;
          load_cycle[c] = cycle;
        end else if (moved) begin
          xp_valid[c] <= 1'b0;
        end
      end
      timeouts_seen = timeouts_seen + int'(timeout_events);
      tag_errors_seen = tag_errors_seen | tag_errors;
      for (int c = 0; c < 4; c++) begin
        if (u_dut.solo_wanted[c] && u_dut.write_next && u_dut.command_beat[c][1:0] == u_dut.write_sram) begin
          write_waits++;
        end else if (u_dut.solo_wanted[c] && u_dut.solo_blocked[c]) begin
          raw_waits++;
        end
      end
      uncontended_closes = uncontended_closes + int'(u_dut.uncontended);
    end
  end

  task automatic check_answer(input int c);
    answer_t want;
    int latency;
    if (expected[c].size() == 0) begin
      $display("ERROR cycle %0d: chain %0d answered with nothing expected", cycle, c);
      errors++;
      return;
    end
    want = expected[c].pop_front();
    latency = cycle - load_cycle_of(c);
    if (xc_beat !== want.beat || (want.check_data && xc_data !== want.data) || xc_noise !== want.noise) begin
      $display("ERROR cycle %0d: chain %0d beat %0d (want %0d) noise %h (want %h) data %s", cycle, c, xc_beat, want.beat,
               xc_noise, want.noise, (xc_data === want.data) ? "ok" : "wrong");
      errors++;
    end
    if (want.latency != 0 && latency != want.latency) begin
      $display("ERROR cycle %0d: chain %0d beat %0d answered after %0d cycles, want %0d", cycle, c, xc_beat, latency, want.latency);
      errors++;
    end
    if (want.latency != 0 && latency == want.latency) begin
      timed_answers++;
    end
    answers++;
  endtask

  // Cycle at which the partition's command register loaded the command
  // answered now (answers come in order)
  function automatic int load_cycle_of(input int c);
    if (command_loaded[c].size() == 0) begin
      return cycle;
    end
    return command_loaded[c].pop_front();
  endfunction

  // Stimulus helpers
  function automatic logic [255:0] random_powers(input int limit);
    logic [255:0] word;
    for (int i = 0; i < 16; i++) begin
      word[16 * i +: 16] = 16'($urandom_range(limit));
    end
    return word;
  endfunction

  function automatic logic [15:0] tap_mean(input logic [255:0] powers [4], input logic [3:0] chains, input int i);
    int sum;
    sum = 0;
    for (int c = 0; c < 4; c++) begin
      if (chains[c]) begin
        sum = sum + int'(powers[c][16 * i +: 16]);
      end
    end
    return 16'(sum >> 2);
  endfunction

  function automatic logic [255:0] stored_word(input int tag, input int beat);
    logic [255:0] word;
    for (int i = 0; i < 16; i++) begin
      word[16 * i +: 16] = store[tag][16 * beat + i];
    end
    return word;
  endfunction

  // One estimate's sixteen ACCUMULATE beats from the chains in senders.
  // Chains in accumulated take part in the tag's average, and the others
  // are answered alone with the tag they sent.
  task automatic estimate(input int number, input logic [3:0] senders, input logic [3:0] accumulated,
                          input int tags [4], input int avg_shift, input int start [4], input int spacing,
                          input int latency);
    logic [255:0] powers [16][4];
    logic [15:0] noise [4];
    int tag;
    tag = -1;
    for (int c = 0; c < 4; c++) begin
      noise[c] = 16'($urandom_range(60000));
      if (accumulated[c]) begin
        tag = tags[c];
      end
      for (int b = 0; b < 16; b++) begin
        powers[b][c] = random_powers(65535);
      end
    end
    for (int b = 0; b < 16; b++) begin
      logic [255:0] answer;
      if (tag >= 0) begin
        for (int i = 0; i < 16; i++) begin
          int mean;
          int old;
          mean = int'(tap_mean(powers[b], accumulated, i));
          old = int'(store[tag][16 * b + i]);
          answer[16 * i +: 16] = store_valid[tag] ? 16'(old + ((mean - old) >>> avg_shift)) : 16'(mean);
        end
        if (b == 0) begin
          int floor_sum;
          floor_sum = 0;
          for (int c = 0; c < 4; c++) begin
            if (accumulated[c]) begin
              floor_sum = floor_sum + int'(noise[c]);
            end
          end
          floor_register = 16'(floor_sum >> 2);
        end
      end
      for (int c = 0; c < 4; c++) begin
        if (senders[c]) begin
          answer_t want;
          command_t command;
          command.kind = XP_ACCUMULATE;
          command.estimate = 8'(number);
          command.tag = 6'(tags[c]);
          command.beat = 4'(b);
          command.data = powers[b][c];
          command.noise = noise[c];
          command.hold_until = start[c] + spacing * b;
          queue[c].push_back(command);
          want.beat = 4'(b);
          want.noise = floor_register;
          want.check_data = 1'b1;
          want.latency = 0;
          if (accumulated[c]) begin
            want.data = answer;
            want.latency = latency;
          end else begin
            want.data = stored_word(tags[c], b);
          end
          expected[c].push_back(want);
        end
      end
      if (tag >= 0) begin
        for (int i = 0; i < 16; i++) begin
          store[tag][16 * b + i] = answer[16 * i +: 16];
        end
      end
    end
    if (tag >= 0) begin
      store_valid[tag] = 1'b1;
    end
  endtask

  task automatic read(input int c, input int tag, input int beat, input int hold_until, input bit check_data,
                      input int latency = 0);
    command_t command;
    answer_t want;
    command.kind = XP_READ;
    command.estimate = '0;
    command.tag = 6'(tag);
    command.beat = 4'(beat);
    command.data = '0;
    command.noise = '0;
    command.hold_until = hold_until;
    queue[c].push_back(command);
    want.beat = 4'(beat);
    want.data = stored_word(tag, beat);
    want.noise = floor_register;
    want.check_data = check_data;
    want.latency = latency;
    expected[c].push_back(want);
  endtask

  task automatic start_estimate(input logic [3:0] chains, input int number, input logic [3:0] mask,
                                input int avg_shift, input int timeout);
    for (int c = 0; c < 4; c++) begin
      if (chains[c]) begin
        record_valid[c] = 1'b1;
        record_number[c] = 8'(number);
        record_mask[c] = mask;
        record_avg_shift[c] = 3'(avg_shift);
        record_timeout[c] = 16'(timeout);
      end
    end
  endtask

  task automatic drain(input string phase);
    int waited;
    waited = 0;
    while ((queue[0].size() + queue[1].size() + queue[2].size() + queue[3].size() != 0
            || expected[0].size() + expected[1].size() + expected[2].size() + expected[3].size() != 0
            || !engine_idle) && waited < 5000) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= 5000) begin
      $display("ERROR: phase %s did not finish", phase);
      errors++;
    end
    repeat (4) @(posedge clk);
    $display("phase %s done at cycle %0d, %0d answers so far", phase, cycle, answers);
  endtask

  int now [4];
  int tags [4];

  initial begin
    for (int t = 0; t < 64; t++) begin
      store_valid[t] = 1'b0;
    end
    for (int c = 0; c < 4; c++) begin
      outstanding[c] = 0;
      load_cycle[c] = 0;
    end
    repeat (4) @(posedge clk);
    rst_n = 1'b1;
    repeat (2) @(posedge clk);

    // Barrier with four chains arriving together: EXCHANGE_CYCLES each
    start_estimate(4'hf, 0, 4'hf, 3, 1024);
    tags = '{5, 5, 5, 5};
    now = '{cycle + 2, cycle + 2, cycle + 2, cycle + 2};
    estimate(0, 4'hf, 4'hf, tags, 3, now, 2, EXCHANGE_CYCLES);
    drain("barrier");

    // Same tag again: the stored profile is averaged
    start_estimate(4'hf, 1, 4'hf, 3, 1024);
    now = '{cycle + 2, cycle + 5, cycle + 9, cycle + 2};
    estimate(1, 4'hf, 4'hf, tags, 3, now, 0, 0);
    drain("averaging");

    // Chain 3 masked: answered alone from the stored profile before the
    // others accumulate it with three chains
    start_estimate(4'hf, 2, 4'h7, 2, 1024);
    now = '{cycle + 60, cycle + 60, cycle + 60, cycle + 2};
    estimate(2, 4'h8, 4'h0, tags, 2, now, 0, 0);
    estimate(2, 4'h7, 4'h7, tags, 2, now, 0, 0);
    drain("masked chain");

    // Chain 3 silent: the timer waits while it is busy, then leaves it out
    start_estimate(4'h7, 3, 4'hf, 1, 20);
    tags = '{12, 12, 12, 12};
    sts_busy[3] = 1'b1;
    now = '{cycle + 2, cycle + 2, cycle + 2, cycle + 2};
    estimate(3, 4'h7, 4'h7, tags, 1, now, 0, 0);
    repeat (100) @(posedge clk);
    if (answers != 16 * 4 + 16 * 4 + 16 * 4 || u_dut.current_beat != 5'd0) begin
      $display("ERROR: barrier closed while the missing chain was busy");
      errors++;
    end
    sts_busy[3] = 1'b0;
    drain("timeout");
    if (timeouts_seen != 1) begin
      $display("ERROR: %0d timeouts counted, want 1", timeouts_seen);
      errors++;
    end

    // Chain 2 sends another tag at beat 0: excluded and answered alone
    start_estimate(4'hf, 4, 4'hf, 1, 1024);
    tags = '{12, 12, 5, 12};
    now = '{cycle + 2, cycle + 2, cycle + 2, cycle + 2};
    estimate(4, 4'hf, 4'hb, tags, 1, now, 0, 0);
    drain("tag mismatch");
    if (tag_errors_seen != 4'b0100) begin
      $display("ERROR: tag errors %b, want 0100", tag_errors_seen);
      errors++;
    end

    // Two tags two chains each: the tag of chain 0, the lowest of the tie,
    // wins, and chains 1 and 2 are answered alone
    start_estimate(4'hf, 10, 4'hf, 1, 1024);
    tags = '{30, 5, 5, 30};
    now = '{cycle + 2, cycle + 2, cycle + 2, cycle + 2};
    estimate(10, 4'hf, 4'h9, tags, 1, now, 0, 0);
    drain("tag tie");
    if (tag_errors_seen != 4'b0110) begin
      $display("ERROR: tag errors %b, want 0110", tag_errors_seen);
      errors++;
    end

    // Solo READs from chain 3 (masked) while chains 0 to 2 accumulate tag
    // 12. The first arrives in the cycle after their beat 3 closes, waits
    // for its write and returns the written word, the second reads tag 5
    // on the same SRAM.
    start_estimate(4'hf, 11, 4'h7, 2, 1024);
    tags = '{12, 12, 12, 12};
    now = '{cycle + 2, cycle + 2, cycle + 2, cycle + 2};
    estimate(11, 4'h7, 4'h7, tags, 2, now, 2, 0);
    read(3, 12, 3, now[0] + 7, 1'b1);
    read(3, 5, 7, now[0] + 7, 1'b1);
    drain("solo reads");
    if (raw_waits == 0 || write_waits == 0) begin
      $display("ERROR: %0d waits for a write in flight and %0d for a write on the SRAM, want both", raw_waits, write_waits);
      errors++;
    end

    // Chain 3 starts estimate 13 while the others accumulate estimate 12
    // without it: its ACCUMULATE waits until estimate 12 is complete and
    // then joins estimate 13.
    start_estimate(4'h7, 12, 4'h7, 1, 1024);
    start_estimate(4'h8, 13, 4'hf, 1, 1024);
    tags = '{20, 20, 20, 21};
    now = '{cycle + 30, cycle + 30, cycle + 30, cycle + 2};
    estimate(12, 4'h7, 4'h7, tags, 1, now, 0, 0);
    tags = '{21, 21, 21, 21};
    now = '{cycle + 200, cycle + 200, cycle + 200, cycle + 2};
    estimate(13, 4'hf, 4'hf, tags, 1, now, 0, 0);
    while (cycle < now[0] - 10) begin
      @(posedge clk);
    end
    if (expected[3].size() != 16 || u_dut.current_beat != 5'd0) begin
      $display("ERROR: estimate 13 closed a beat before chains 0 to 2 joined it");
      errors++;
    end
    start_estimate(4'h7, 13, 4'hf, 1, 1024);
    drain("newer estimate waits");

    // Four chains once more, arriving together
    start_estimate(4'hf, 14, 4'hf, 0, 1024);
    tags = '{40, 40, 40, 40};
    now = '{cycle + 2, cycle + 2, cycle + 2, cycle + 2};
    estimate(14, 4'hf, 4'hf, tags, 0, now, 2, EXCHANGE_CYCLES);
    drain("second barrier");

    // Shifts 4 to 7 on the same tag, so the by-4 step of the averaging
    // shifter carries both signs of mean - old
    for (int shift = 4; shift < 8; shift++) begin
      start_estimate(4'hf, 11 + shift, 4'hf, shift, 1024);
      now = '{cycle + 2, cycle + 2, cycle + 2, cycle + 2};
      estimate(11 + shift, 4'hf, 4'hf, tags, shift, now, 2, EXCHANGE_CYCLES);
      drain($sformatf("shift %0d", shift));
    end

    // Solo READs alone in the engine, one chain at a time
    for (int c = 0; c < 4; c++) begin
      for (int b = 0; b < 4; b++) begin
        read(c, 40, 4 * c + b, cycle + 2 + 20 * (4 * c + b), 1'b1, READ_CYCLES);
      end
    end
    drain("solo READ latency");

    if (timed_answers != 6 * 16 * 4 + 16) begin
      $display("ERROR: only %0d answers were checked at %0d cycles", timed_answers, EXCHANGE_CYCLES);
      errors++;
    end
    if (answers != 16 * 4 * 3 + 16 * 3 + 16 * 4 + 16 * 4 + 16 * 3 + 2 + 16 * 3 + 16 * 4 + 16 * 4 + 4 * 16 * 4 + 16) begin
      $display("ERROR: %0d answers", answers);
      errors++;
    end
    if (uncontended_closes < 6 * 16) begin
      $display("ERROR: %0d uncontended barriers, want at least %0d", uncontended_closes, 6 * 16);
      errors++;
    end
    $display("%0d answers, %0d timed (barriers at %0d cycles, solo READs at %0d), %0d uncontended barriers, %0d timeouts, tag errors %b",
             answers, timed_answers, EXCHANGE_CYCLES, READ_CYCLES, uncontended_closes, timeouts_seen, tag_errors_seen);
    $display("solo READ waits: %0d for a write in flight, %0d for a write on its SRAM", raw_waits, write_waits);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #2000000;
    $display("FAIL: time-out");
    $finish;
  end

endmodule
