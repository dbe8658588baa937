`timescale 1ps/1ps

// Directed unit test of csm_ingress, one front-end estimate per slot and chain
module tb_ingress;

  localparam int SLOTS = 300;
  localparam int SLOT_CYCLES = 400;
  localparam int CYCLE_LIMIT = 200000;
  localparam int EXCLUDE_CYCLES = 600;

  // Slots with special traffic
  localparam int EARLY_SLOT = 5;
  localparam int MISSING_SLOT = 7;
  localparam int EXTRA_SLOT = 9;
  localparam int DRAIN_SLOT = 151;
  localparam int AHEAD_SLOT = 171;
  localparam int CHANGE_SLOT = 254;
  localparam int WRAP_SKIP_SLOT = 255;

  localparam logic [7:0] FIRST_THRESHOLD = 8'h60;
  localparam logic [7:0] SECOND_THRESHOLD = 8'h48;

  logic clk = 1'b0;

  always begin
    #455 clk = 1'b1;
    #454 clk = 1'b0;
  end

  logic rst_n = 1'b0;

  // Unit under test
  logic [3:0] fe_valid;
  logic [3:0] fe_ready;
  logic [3:0][127:0] fe_data;
  logic [3:0] fe_last;
  logic [3:0][5:0] fe_tag;
  logic [3:0] in_valid;
  logic [3:0] in_ready;
  logic [3:0][127:0] in_data;
  logic [3:0] in_last;
  logic [3:0][5:0] in_tag;
  logic [3:0][7:0] cfg_estimate;
  logic [3:0][1:0] cfg_iterations;
  logic [3:0][7:0] cfg_threshold;
  logic config_valid;
  logic config_ready;
  logic [3:0] config_mask;
  logic [1:0] config_iterations;
  logic [2:0] config_avg_shift;
  logic [7:0] config_threshold;
  logic [15:0] config_timeout;
  logic drain_request;
  logic drain_closed;
  logic inputs_closed;
  logic [3:0] record_valid;
  logic [3:0][7:0] record_number;
  logic [3:0][3:0] record_mask;
  logic [3:0][2:0] record_avg_shift;
  logic [3:0][15:0] record_timeout;
  logic joined_valid;
  logic [7:0] joined_estimate;
  logic [3:0] joined_chains;
  logic [3:0] chain_busy;

  csm_ingress u_ingress (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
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
    .config_valid(config_valid),
    .config_ready(config_ready),
    .config_writing(config_valid),
    .config_mask(config_mask),
    .config_iterations(config_iterations),
    .config_avg_shift(config_avg_shift),
    .config_threshold(config_threshold),
    .config_timeout(config_timeout),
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
    .engine_idle(1'b1)
  );

  // Beat payload: beat index, slot, chain, the last flag as sent and a
  // pattern of all three, so that a beat shows any word it was mixed with
  function automatic logic [127:0] payload(input int chain, input int slot, input int beat, input logic last);
    logic [127:0] word;
    logic [31:0] seed;
    word = '0;
    word[7:0] = 8'(beat);
    word[17:8] = 10'(slot);
    word[19:18] = 2'(chain);
    word[20] = last;
    seed = 32'(beat) * 32'h9e37_79b9 ^ 32'(slot) * 32'h85eb_ca6b ^ 32'(chain) * 32'hc2b2_ae35;
    word[63:32] = seed;
    word[95:64] = ~{seed[15:0], seed[31:16]};
    word[127:96] = 32'hc5a0_0000 | 32'(slot);
    return word;
  endfunction

  // Words on the front-end pins while valid is low
  localparam logic [15:0] JUNK_MARK = 16'h0bad;

  function automatic logic [127:0] junk();
    return {JUNK_MARK, 16'($urandom), $urandom, $urandom, $urandom};
  endfunction

  // Traffic plan
  function automatic logic skipped(input int chain, input int slot);
    case (chain)
      1: return slot == 120 || slot == WRAP_SKIP_SLOT;
      2: return slot == 20 || slot == 40 || slot == 60 || slot == 80;
      3: return slot == 100 || slot == 101 || slot == 200;
      default: return 1'b0;
    endcase
  endfunction

  // A chain resuming after a skip starts this many cycles after the first
  // other partition has begun the slot, or -1 to start on its own skew.
  // Offsets 0 to 3 bring its first beat to the register toward the
  // partition while the newest number is still on its way to next_number.
  function automatic int resume_offset(input int chain, input int slot);
    if (chain == 2 && slot == 21) return 0;
    if (chain == 2 && slot == 41) return 1;
    if (chain == 2 && slot == 61) return 2;
    if (chain == 2 && slot == 81) return 3;
    if (chain == 1 && slot == 121) return 0;
    if (chain == 3 && slot == 102) return 0;
    if (chain == 3 && slot == 201) return 40;
    if (chain == 1 && slot == WRAP_SKIP_SLOT + 1) return 0;
    return -1;
  endfunction

  // +plain_last sends every last flag on beat 255
  logic plain_last;

  initial begin
    plain_last = $test$plusargs("plain_last");
  end

  function automatic logic last_flag(input int chain, input int slot, input int beat);
    if (plain_last) return beat == 255;
    if ((chain == 0 && slot == EARLY_SLOT) || (chain == 0 && slot == DRAIN_SLOT)) return beat == 100;
    if ((chain == 1 && slot == MISSING_SLOT) || (chain == 1 && slot == DRAIN_SLOT)) return 1'b0;
    if (chain == 3 && slot == EXTRA_SLOT) return beat == 50 || beat == 255;
    return beat == 255;
  endfunction

  function automatic logic [7:0] expected_threshold(input int slot);
    return (slot > CHANGE_SLOT) ? SECOND_THRESHOLD : FIRST_THRESHOLD;
  endfunction

  function automatic logic [1:0] expected_iterations(input int slot);
    return (slot > CHANGE_SLOT) ? 2'd3 : 2'd1;
  endfunction

  int cycle = 0;
  int errors = 0;
  int kind_errors [string];
  int slots_fired = 0;
  int slot_timer = 0;
  logic config_request = 1'b0;
  logic deliver = 1'b0;
  logic running = 1'b0;

  task automatic fail(input string kind, input string message);
    errors++;
    if (!kind_errors.exists(kind)) begin
      kind_errors[kind] = 0;
    end
    kind_errors[kind]++;
    if (kind_errors[kind] <= 3) begin
      $display("ERROR %s cycle %0d: %s", kind, cycle, message);
    end
  endtask

  // Slot timer, held after the drain's slots while the drain lasts
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (running && slots_fired < SLOTS && !(drain_request && slots_fired > DRAIN_SLOT + 1)) begin
      if (slot_timer == 0) begin
        slots_fired <= slots_fired + 1;
        slot_timer <= SLOT_CYCLES - 1;
      end else begin
        slot_timer <= slot_timer - 1;
      end
    end
  end

  // Configuration delivery as the clock crossing does it
  assign config_valid = deliver;

  always @(posedge clk) begin
    if (!rst_n) begin
      deliver <= 1'b0;
    end else if (config_request) begin
      deliver <= 1'b1;
    end else if (config_valid && config_ready) begin
      deliver <= 1'b0;
    end
  end

  // Behavioral partitions. Like csm_chain, a stand-in takes the first beat of
  // its next estimate only once every other chain has begun the current one,
  // or after EXCLUDE_CYCLES as if the exchange had left them out. It is busy
  // from its first beat until it is armed again, and the first stand-in
  // armed by the exclusion reports the chains that began its estimate, as
  // the engine does when beat 0 of a barrier closes.
  typedef struct packed {
    logic [7:0] estimate;
    logic [3:0] chains;
  } joined_t;

  joined_t joined_queue [$];
  logic [3:0] part_ready;
  logic [3:0][7:0] part_count;
  logic [3:0] begin_now;
  logic excluded_reported [SLOTS];
  int part_slot [4];
  int part_received [4];
  int part_last_slot [4];
  logic [7:0] part_estimate [4];
  logic [7:0] part_threshold [4];
  logic [1:0] part_iterations [4];

  assign in_ready = part_ready;

  always @(posedge clk) begin
    if (!rst_n) begin
      joined_valid <= 1'b0;
      joined_estimate <= '0;
      joined_chains <= '0;
      joined_queue.delete();
    end else if (joined_queue.size() != 0) begin
      joined_valid <= 1'b1;
      joined_estimate <= joined_queue[0].estimate;
      joined_chains <= joined_queue[0].chains;
      void'(joined_queue.pop_front());
    end else begin
      joined_valid <= 1'b0;
    end
  end

  for (genvar c = 0; c < 4; c++) begin : g_partition
    assign begin_now[c] = in_valid[c] & part_ready[c] & (part_count[c] == 8'd0);

    int armed;
    int gap;
    int begun_cycle;
    int slot;
    logic others_begun;
    int beat;
    logic accept;
    logic closing;
    logic [3:0] began;

    always @(posedge clk) begin
      if (!rst_n) begin
        part_ready[c] <= 1'b0;
        chain_busy[c] <= 1'b0;
        part_count[c] <= '0;
        part_slot[c] = -1;
        part_received[c] = 0;
        part_last_slot[c] = -1;
        armed = 1;
        gap = 0;
        begun_cycle = 0;
      end else begin
        accept = in_valid[c] & part_ready[c];
        closing = 1'b0;
        if (accept) begin
          slot = int'(in_data[c][17:8]);
          beat = int'(in_data[c][7:0]);
          if (in_data[c][127:112] == JUNK_MARK) begin
            fail("junk", $sformatf("chain %0d took a word that its front end drove with valid low", c));
          end else if (in_data[c] != payload(c, slot, beat, last_flag(c, slot, beat))) begin
            fail("data", $sformatf("chain %0d slot %0d beat %0d: data %h, expected %h", c, slot, beat, in_data[c],
              payload(c, slot, beat, last_flag(c, slot, beat))));
          end
          if (in_tag[c] != 6'(slot % 64)) begin
            fail("tag", $sformatf("chain %0d slot %0d beat %0d: tag %0d", c, slot, beat, in_tag[c]));
          end
          if (int'(in_data[c][19:18]) != c) begin
            fail("beats", $sformatf("chain %0d received a beat of chain %0d", c, in_data[c][19:18]));
          end
          if (beat != int'(part_count[c])) begin
            fail("beats", $sformatf("chain %0d slot %0d: beat %0d arrived as beat %0d of the estimate", c, slot, beat, part_count[c]));
          end
          if (in_last[c] != in_data[c][20]) begin
            fail("beats", $sformatf("chain %0d slot %0d beat %0d: in_last %0b, sent %0b", c, slot, beat, in_last[c], in_data[c][20]));
          end
          if (part_count[c] == 8'd0) begin
            if (slot <= part_slot[c]) begin
              fail("beats", $sformatf("chain %0d: slot %0d began after slot %0d", c, slot, part_slot[c]));
            end
            part_slot[c] = slot;
            begun_cycle = cycle;
            part_estimate[c] = cfg_estimate[c];
            part_threshold[c] = cfg_threshold[c];
            part_iterations[c] = cfg_iterations[c];
            if (cfg_estimate[c] != 8'(slot)) begin
              fail("number", $sformatf("chain %0d slot %0d: numbered %0d, expected %0d", c, slot, cfg_estimate[c], slot % 256));
            end
            if (cfg_threshold[c] != expected_threshold(slot) || cfg_iterations[c] != expected_iterations(slot)) begin
              fail("configuration", $sformatf("chain %0d slot %0d number %0d: threshold %h iterations %0d, expected %h and %0d", c, slot,
                cfg_estimate[c], cfg_threshold[c], cfg_iterations[c], expected_threshold(slot), expected_iterations(slot)));
            end
          end else begin
            if (slot != part_slot[c]) begin
              fail("beats", $sformatf("chain %0d: beat %0d of slot %0d inside slot %0d", c, beat, slot, part_slot[c]));
            end
            if (cfg_estimate[c] != part_estimate[c] || cfg_threshold[c] != part_threshold[c]
                || cfg_iterations[c] != part_iterations[c]) begin
              fail("beats", $sformatf("chain %0d slot %0d beat %0d: configuration changed inside the estimate", c, slot, beat));
            end
          end
          part_count[c] <= part_count[c] + 8'd1;
          if (part_count[c] == 8'd255) begin
            part_received[c] = part_received[c] + 1;
            part_last_slot[c] = slot;
            armed = 0;
            gap = $urandom_range(20, 3);
            closing = 1'b1;
          end
        end
        others_begun = 1'b1;
        for (int d = 0; d < 4; d++) begin
          if (d != c && part_slot[d] < part_slot[c]) begin
            others_begun = 1'b0;
          end
        end
        if (armed == 0 && !closing) begin
          if (gap != 0) begin
            gap = gap - 1;
          end else if (others_begun) begin
            armed = 1;
          end else if (cycle - begun_cycle >= EXCLUDE_CYCLES) begin
            armed = 1;
            began = '0;
            for (int d = 0; d < 4; d++) begin
              began[d] = part_slot[d] == part_slot[c];
            end
            if (!excluded_reported[part_slot[c]]) begin
              excluded_reported[part_slot[c]] = 1'b1;
              joined_queue.push_back('{estimate: part_estimate[c], chains: began});
            end
          end
        end
        part_ready[c] <= (armed != 0) && ($urandom_range(7, 0) != 0);
        chain_busy[c] <= (armed == 0) || (part_count[c] != 8'd0) || accept;
      end
    end
  end

  // Front-end pace. In every fourth slot valid drops after about half of
  // the beats, so that it toggles while the partition stalls.
  function automatic logic paced(input int slot, input logic valid);
    if (slot % 4 == 3 && valid) return $urandom_range(1, 0) != 0;
    return $urandom_range(7, 0) != 0;
  endfunction

  // Front ends
  logic [3:0] fe_valid_reg;
  int fe_taken [4];
  int fe_slot [4];

  assign fe_valid = fe_valid_reg;

  for (genvar c = 0; c < 4; c++) begin : g_front_end
    int active;
    int triggered;
    int countdown;
    int next_beat;
    int presented;
    int offset;

    always @(posedge clk) begin
      if (!rst_n) begin
        fe_valid_reg[c] <= 1'b0;
        fe_data[c] <= '0;
        fe_last[c] <= 1'b0;
        fe_tag[c] <= '0;
        fe_taken[c] = 0;
        fe_slot[c] = 0;
        active = 0;
        triggered = 0;
        countdown = 0;
        next_beat = 0;
        presented = 0;
      end else begin
        // Beat taken
        if (fe_valid_reg[c] && fe_ready[c]) begin
          fe_taken[c] = fe_taken[c] + 1;
          if (presented == 255) begin
            active = 0;
            triggered = 0;
            fe_slot[c] = fe_slot[c] + 1;
          end
        end

        // Start of the next estimate
        while (active == 0 && fe_slot[c] < slots_fired && skipped(c, fe_slot[c])) begin
          fe_slot[c] = fe_slot[c] + 1;
        end
        if (active == 0 && (fe_slot[c] < slots_fired || (c == 0 && fe_slot[c] == AHEAD_SLOT && slots_fired == AHEAD_SLOT))) begin
          offset = resume_offset(c, fe_slot[c]);
          if (triggered == 0) begin
            if (offset < 0) begin
              triggered = 1;
              if (c == 0 && (fe_slot[c] == DRAIN_SLOT || fe_slot[c] == AHEAD_SLOT - 1 || fe_slot[c] == AHEAD_SLOT)) begin
                countdown = 0;
              end else if (c == 3 && fe_slot[c] == AHEAD_SLOT - 1) begin
                countdown = 450;
              end else if (fe_slot[c] == DRAIN_SLOT) begin
                countdown = 80;
              end else if ($urandom_range(9, 0) == 0) begin
                countdown = $urandom_range(150, 100);
              end else begin
                countdown = $urandom_range(30, 0);
              end
            end else begin
              for (int d = 0; d < 4; d++) begin
                if (d != c && begin_now[d] && int'(in_data[d][17:8]) == fe_slot[c]) begin
                  triggered = 1;
                  countdown = offset;
                end
              end
            end
          end
          if (triggered != 0) begin
            if (countdown == 0) begin
              active = 1;
              next_beat = 0;
            end else begin
              countdown = countdown - 1;
            end
          end
        end

        // Beat presented, held until taken
        if (!fe_valid_reg[c] || fe_ready[c]) begin
          if (active != 0 && next_beat < 256 && (next_beat == 0 || paced(fe_slot[c], fe_valid_reg[c]))) begin
            fe_valid_reg[c] <= 1'b1;
            fe_data[c] <= payload(c, fe_slot[c], next_beat, last_flag(c, fe_slot[c], next_beat));
            fe_last[c] <= last_flag(c, fe_slot[c], next_beat);
            fe_tag[c] <= 6'(fe_slot[c] % 64);
            presented = next_beat;
            next_beat = next_beat + 1;
          end else begin
            fe_valid_reg[c] <= 1'b0;
            fe_data[c] <= junk();
            fe_last[c] <= 1'($urandom);
            fe_tag[c] <= 6'($urandom);
          end
        end
      end
    end
  end

  // Cycles of junk on the front-end pins, with the input ready (the
  // registers may load it) and with a beat stalled toward the partition
  int junk_ready_cycles = 0;
  int junk_stalled_cycles = 0;

  always @(posedge clk) begin
    for (int c = 0; c < 4; c++) begin
      if (rst_n && !fe_valid[c] && fe_ready[c]) begin
        junk_ready_cycles++;
      end
      if (rst_n && !fe_valid[c] && in_valid[c] && !in_ready[c]) begin
        junk_stalled_cycles++;
      end
    end
  end

  // Estimates a chain sends up to a slot
  function automatic int estimates_through(input int chain, input int slot);
    int count;
    count = 0;
    for (int k = 0; k <= slot; k++) begin
      if (!skipped(chain, k)) begin
        count++;
      end
    end
    return count;
  endfunction

  // Sequence
  int drain_taken [4];
  int waited;

  initial begin
    drain_request = 1'b0;
    config_mask = 4'hf;
    config_iterations = 2'd1;
    config_avg_shift = 3'd3;
    config_threshold = FIRST_THRESHOLD;
    config_timeout = 16'd1024;
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    @(posedge clk);
    config_request <= 1'b1;
    @(posedge clk);
    config_request <= 1'b0;
    running <= 1'b1;

    // Drain once chain 0 has begun the drain slot alone
    wait (slots_fired > DRAIN_SLOT);
    @(posedge clk);
    while (!(in_valid[0] && int'(in_data[0][17:8]) == DRAIN_SLOT)) begin
      @(posedge clk);
    end
    drain_request <= 1'b1;
    waited = 0;
    @(posedge clk);
    while (!drain_closed && waited < 3000) begin
      @(posedge clk);
      waited++;
    end
    if (!drain_closed) begin
      fail("drain", "drain: inputs did not close");
    end
    for (int c = 0; c < 4; c++) begin
      drain_taken[c] = fe_taken[c];
    end
    repeat (600) begin
      @(posedge clk);
      if (in_valid != 4'd0 || !drain_closed || !inputs_closed) begin
        fail("drain", $sformatf("drain: in_valid %b, closed %0b, inputs closed %0b", in_valid, drain_closed, inputs_closed));
      end
    end
    for (int c = 0; c < 4; c++) begin
      if (fe_taken[c] != 256 * estimates_through(c, DRAIN_SLOT) || drain_taken[c] != fe_taken[c]) begin
        fail("drain", $sformatf("drain: chain %0d took %0d beats, %0d while closed, expected %0d", c, fe_taken[c],
          fe_taken[c] - drain_taken[c], 256 * estimates_through(c, DRAIN_SLOT)));
      end
      if (part_last_slot[c] != DRAIN_SLOT || part_count[c] != 8'd0) begin
        fail("drain", $sformatf("drain: chain %0d stopped in slot %0d at beat %0d", c, part_last_slot[c], part_count[c]));
      end
    end
    if (fe_valid != 4'hf) begin
      fail("drain", $sformatf("drain: front ends not waiting with the next slot (%b)", fe_valid));
    end
    $display("drain released after slot %0d, beats taken %0d %0d %0d %0d", DRAIN_SLOT,
      fe_taken[0], fe_taken[1], fe_taken[2], fe_taken[3]);
    drain_request <= 1'b0;

    // Change in the middle of the slot before the wrap
    wait (slots_fired > CHANGE_SLOT);
    repeat (200) @(posedge clk);
    config_iterations = 2'd3;
    config_threshold = SECOND_THRESHOLD;
    config_request <= 1'b1;
    @(posedge clk);
    config_request <= 1'b0;
  end

  // End of the run
  initial begin
    wait (cycle > 10);
    while (cycle < CYCLE_LIMIT) begin
      @(posedge clk);
      if (slots_fired == SLOTS && part_received[0] == estimates_through(0, SLOTS - 1)
          && part_received[1] == estimates_through(1, SLOTS - 1) && part_received[2] == estimates_through(2, SLOTS - 1)
          && part_received[3] == estimates_through(3, SLOTS - 1)) begin
        break;
      end
    end
    for (int c = 0; c < 4; c++) begin
      if (part_received[c] != estimates_through(c, SLOTS - 1)) begin
        fail("completion", $sformatf("chain %0d received %0d estimates of %0d", c, part_received[c], estimates_through(c, SLOTS - 1)));
      end
    end
    $display("estimates received %0d %0d %0d %0d, last number %0d, cycles %0d", part_received[0], part_received[1],
      part_received[2], part_received[3], part_estimate[0], cycle);
    $display("junk cycles with the input ready %0d, with a beat stalled %0d", junk_ready_cycles, junk_stalled_cycles);
    if (junk_ready_cycles < 1000 || junk_stalled_cycles < 1000) begin
      fail("stimulus", "too few cycles of junk with the input ready or a beat stalled");
    end
    foreach (kind_errors[kind]) begin
      $display("%s errors: %0d", kind, kind_errors[kind]);
    end
    if (errors == 0) begin
      $display("INGRESS TEST PASS");
    end else begin
      $display("INGRESS TEST FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
