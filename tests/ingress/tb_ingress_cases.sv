`timescale 1ps/1ps

// Directed cases of csm_ingress around configuration changes, one case a
// run (+case=NAME). Each front end sends whole estimates when the case
// tells it to, and each partition stand-in takes the first beat of its next
// estimate once the exchange of its current one could have ended. An
// engine stand-in reports each closing of beat 0 on joined_*, and the
// partitions' busy and the engine's idle reach the ingress as the top
// wires them.
module tb_ingress_cases;

  localparam int CYCLE_LIMIT = 400000;

  // Time a partition needs after its exchange partners have all begun an
  // estimate before it can take the next one
  localparam int EXCHANGE_CYCLES = 300;

  // Beat 0 of an estimate closes this long after its last participant has
  // begun it, well before any partition of the estimate is ready again
  localparam int CLOSE_CYCLES = 150;

  // Inputs change this long after the clock edge, so that no input moves
  // in the time step of an edge that a gated clock reaches
  localparam int DRIVE_DELAY = 100;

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
  logic config_valid = 1'b0;
  logic config_ready;
  logic config_writing;
  logic [3:0] config_mask = 4'hf;
  logic [1:0] config_iterations = 2'd3;
  logic [2:0] config_avg_shift = 3'd3;
  logic [7:0] config_threshold = 8'h60;
  logic [15:0] config_timeout = 16'd1024;
  logic drain_request = 1'b0;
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
  logic engine_idle;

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
    .config_writing(config_writing),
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
    .engine_idle(engine_idle)
  );

  string case_name;
  int cycle = 0;
  int errors = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  function automatic void fail(input string message);
    errors++;
    if (errors <= 10) begin
      $display("ERROR %s cycle %0d: %s", case_name, cycle, message);
    end
  endfunction

  function automatic logic newer(input logic [7:0] a, input logic [7:0] b);
    logic [7:0] difference;
    difference = a - b;
    return (difference != 8'd0) && (difference < 8'd128);
  endfunction

  // Estimates each partition has begun, in order, with what the ingress
  // handed it: number and configuration on cfg_* with the first beat, and
  // the record for the engine in the cycle after
  localparam int MAX_BEGUN = 64;

  int begun [4];
  int begun_cycle [4][MAX_BEGUN];
  logic [7:0] begun_number [4][MAX_BEGUN];
  logic [1:0] begun_iterations [4][MAX_BEGUN];
  logic [7:0] begun_threshold [4][MAX_BEGUN];
  logic [3:0] begun_mask [4][MAX_BEGUN];
  logic [2:0] begun_avg_shift [4][MAX_BEGUN];
  logic [15:0] begun_timeout [4][MAX_BEGUN];

  // Closings of beat 0, in the cycle of the report
  typedef struct {
    int cycle;
    logic [7:0] number;
    logic [3:0] chains;
  } joined_t;

  joined_t joined_log [$];

  // Front ends: estimates queued, started when the case says so
  int queued [4];
  int sent [4];
  logic [3:0] front_active;
  int front_beat [4];
  logic [5:0] front_tag [4];

  // Partitions. A stand-in is busy (sts_busy) from its first beat until it
  // is ready for the next estimate, which stands for the start of its
  // output. It has no compute phase, so its command is in the engine over
  // the same time, from beat 0 presented with the record.
  logic [3:0][7:0] part_count;
  int exchange_since [4];
  int recorded [4];
  logic [3:0] sts_busy;
  logic [3:0] exchanging;

  // The exchange of the newest estimate begun ends EXCHANGE_CYCLES after
  // every chain of its mask has begun that number or its beat 0 has closed
  // without them, or at once for a chain outside the mask, which is
  // answered alone
  function automatic logic exchange_over(input int c);
    int k;
    if (begun[c] == 0) begin
      return 1'b1;
    end
    k = begun[c] - 1;
    if (!begun_mask[c][k][c]) begin
      return 1'b1;
    end
    foreach (joined_log[r]) begin
      if (joined_log[r].number == begun_number[c][k] && joined_log[r].cycle > begun_cycle[c][k]) begin
        return 1'b1;
      end
    end
    for (int d = 0; d < 4; d++) begin
      if (begun_mask[c][k][d] && !(begun[d] > 0 && !newer(begun_number[c][k], begun_number[d][begun[d] - 1]))) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  for (genvar c = 0; c < 4; c++) begin : g_chain
    logic begin_now;
    logic record_due;

    // A beat is offered whenever the front end has one; valid holds until
    // it is taken
    always @(posedge clk) begin
      if (!rst_n) begin
        fe_valid[c] <= #(DRIVE_DELAY) 1'b0;
        fe_data[c] <= #(DRIVE_DELAY) '0;
        fe_last[c] <= #(DRIVE_DELAY) 1'b0;
        fe_tag[c] <= #(DRIVE_DELAY) '0;
        front_active[c] = 1'b0;
        front_beat[c] = 0;
        sent[c] = 0;
      end else begin
        if (fe_valid[c] && fe_ready[c]) begin
          front_beat[c]++;
          if (front_beat[c] == 256) begin
            front_beat[c] = 0;
            front_active[c] = 1'b0;
            sent[c]++;
          end
        end
        if (!front_active[c] && queued[c] > 0) begin
          queued[c]--;
          front_active[c] = 1'b1;
        end
        fe_valid[c] <= #(DRIVE_DELAY) front_active[c];
        fe_data[c] <= #(DRIVE_DELAY) {32'(c), 32'(sent[c]), 32'(front_beat[c]), 32'hc5a0_c5a0};
        fe_last[c] <= #(DRIVE_DELAY) front_beat[c] == 255;
        fe_tag[c] <= #(DRIVE_DELAY) front_tag[c];
      end
    end

    // A registered ready, low only for the first beat of an estimate that
    // the exchange of the one before still holds back
    assign begin_now = in_valid[c] && in_ready[c] && part_count[c] == 8'd0;

    always @(posedge clk) begin
      if (!rst_n) begin
        in_ready[c] <= #(DRIVE_DELAY) 1'b0;
        part_count[c] <= '0;
        begun[c] = 0;
        recorded[c] = 0;
        exchange_since[c] = 0;
        record_due = 1'b0;
        sts_busy[c] <= 1'b0;
        exchanging[c] <= 1'b0;
      end else begin
        if (record_due) begin
          if (!record_valid[c] || record_number[c] != begun_number[c][begun[c] - 1]) begin
            fail($sformatf("chain %0d: record %0b number %0d after it began number %0d", c, record_valid[c],
                           record_number[c], begun_number[c][begun[c] - 1]));
          end
          begun_mask[c][begun[c] - 1] = record_mask[c];
          begun_avg_shift[c][begun[c] - 1] = record_avg_shift[c];
          begun_timeout[c][begun[c] - 1] = record_timeout[c];
          recorded[c] = begun[c];
          record_due = 1'b0;
        end
        if (in_valid[c] && in_ready[c]) begin
          if (in_last[c] !== (part_count[c] == 8'd255)) begin
            fail($sformatf("chain %0d beat %0d: in_last %b", c, part_count[c], in_last[c]));
          end
          part_count[c] <= part_count[c] + 8'd1;
        end
        if (begin_now && begun[c] < MAX_BEGUN) begin
          begun_cycle[c][begun[c]] = cycle;
          begun_number[c][begun[c]] = cfg_estimate[c];
          begun_iterations[c][begun[c]] = cfg_iterations[c];
          begun_threshold[c][begun[c]] = cfg_threshold[c];
          begun_mask[c][begun[c]] = 4'hf;
          begun[c]++;
          record_due = 1'b1;
        end
        if (record_due || !exchange_over(c)) begin
          exchange_since[c] = cycle;
        end
        in_ready[c] <= #(DRIVE_DELAY) !(part_count[c] == 8'd255 && in_valid[c] && in_ready[c])
          && (part_count[c] != 8'd0 || (in_valid[c] && in_ready[c]) || cycle >= exchange_since[c] + EXCHANGE_CYCLES);
        sts_busy[c] <= #(DRIVE_DELAY) begun[c] > 0
          && ((in_valid[c] && in_ready[c]) || part_count[c] != 8'd0 || cycle < exchange_since[c] + EXCHANGE_CYCLES);
        exchanging[c] <= #(DRIVE_DELAY) recorded[c] > 0 && cycle < exchange_since[c] + EXCHANGE_CYCLES;
      end
    end
  end

  // The profile engine registers each partition's sts_busy, and it is
  // idle once no command is left
  always @(posedge clk) begin
    if (!rst_n) begin
      chain_busy <= #(DRIVE_DELAY) '0;
    end else begin
      chain_busy <= #(DRIVE_DELAY) sts_busy;
    end
  end

  assign engine_idle = exchanging == 4'd0;

  // Engine stand-in, at the falling edge so that it sees every partition's
  // update of the rising one. Beat 0 of number e opens when a chain in the
  // mask of e presents it, and closes CLOSE_CYCLES after every chain of
  // that mask has presented e or begun a newer number. When a case sets
  // timeouts, beat 0 also closes once the missing chains have been idle
  // for the TIMEOUT of e's set, counted as the engine counts it
  // (specification, Profile exchange). The other cases leave it off,
  // because each enabled chain comes in them and none would be timed out
  // in the top. The close is reported for one cycle with the chains of
  // the mask that presented e. A chain that presents e after beat 0 of e
  // has closed is answered alone and opens nothing.
  logic timeouts = 1'b0;

  typedef struct {
    logic [7:0] number;
    logic [3:0] participants;
    logic [3:0] present;
    logic [15:0] timeout;
    int waited;
    int close_at;
  } barrier_t;

  barrier_t barriers [$];
  joined_t joined_queue [$];
  int presented [4];
  int joined_total = 0;

  function automatic logic closed(input logic [7:0] number);
    foreach (joined_queue[r]) begin
      if (joined_queue[r].number == number) begin
        return 1'b1;
      end
    end
    foreach (joined_log[r]) begin
      if (joined_log[r].number == number) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  always @(negedge clk) begin
    int found;
    int k;
    logic complete;
    logic missing_idle;
    joined_t report;

    if (!rst_n) begin
      barriers.delete();
      joined_queue.delete();
      joined_log.delete();
      for (int c = 0; c < 4; c++) begin
        presented[c] = 0;
      end
    end else begin
      for (int c = 0; c < 4; c++) begin
        while (presented[c] < recorded[c]) begin
          k = presented[c];
          presented[c]++;
          if (!begun_mask[c][k][c] || closed(begun_number[c][k])) begin
            continue;
          end
          found = -1;
          foreach (barriers[b]) begin
            if (barriers[b].number == begun_number[c][k]) begin
              found = b;
            end
          end
          if (found < 0) begin
            barriers.push_back('{number: begun_number[c][k], participants: begun_mask[c][k], present: 4'd0,
                                 timeout: begun_timeout[c][k], waited: 0, close_at: -1});
            found = barriers.size() - 1;
          end
          barriers[found].present[c] = 1'b1;
        end
      end

      for (int b = 0; b < barriers.size(); b++) begin
        if (barriers[b].close_at < 0) begin
          complete = 1'b1;
          missing_idle = 1'b1;
          for (int d = 0; d < 4; d++) begin
            if (barriers[b].participants[d] && !barriers[b].present[d]
                && !(begun[d] > 0 && newer(begun_number[d][begun[d] - 1], barriers[b].number))) begin
              complete = 1'b0;
              missing_idle &= !chain_busy[d];
            end
          end
          if (complete) begin
            barriers[b].close_at = cycle + CLOSE_CYCLES;
          end else if (timeouts && barriers[b].timeout != 16'd0 && missing_idle) begin
            barriers[b].waited++;
            if (barriers[b].waited >= int'(barriers[b].timeout)) begin
              barriers[b].close_at = cycle;
            end
          end
        end else if (cycle >= barriers[b].close_at) begin
          report.number = barriers[b].number;
          report.chains = barriers[b].participants & barriers[b].present;
          joined_queue.push_back(report);
          barriers.delete(b);
          b--;
        end
      end
    end
  end

  always @(posedge clk) begin
    joined_t report;

    if (!rst_n || joined_queue.size() == 0) begin
      joined_valid <= #(DRIVE_DELAY) 1'b0;
      joined_estimate <= #(DRIVE_DELAY) '0;
      joined_chains <= #(DRIVE_DELAY) '0;
    end else begin
      report = joined_queue.pop_front();
      report.cycle = cycle + 1;
      joined_log.push_back(report);
      joined_total++;
      joined_valid <= #(DRIVE_DELAY) 1'b1;
      joined_estimate <= #(DRIVE_DELAY) report.number;
      joined_chains <= #(DRIVE_DELAY) report.chains;
    end
  end

  // Stimulus helpers

  task automatic reset();
    rst_n <= #(DRIVE_DELAY) 1'b0;
    for (int c = 0; c < 4; c++) begin
      queued[c] = 0;
    end
    wait_clk(4);
    rst_n <= #(DRIVE_DELAY) 1'b1;
    wait_clk(1);
  endtask

  task automatic wait_clk(input int count);
    repeat (count) @(posedge clk);
  endtask

  // Offer beat 0 of one more estimate of each chain in `chains`, in the
  // same cycle
  task automatic send(input logic [3:0] chains, input logic [5:0] tag);
    for (int c = 0; c < 4; c++) begin
      if (chains[c]) begin
        front_tag[c] = tag;
        queued[c]++;
      end
    end
  endtask

  // The clock crossing's delivery: valid holds with its set until the edge
  // that takes it, judged in the low phase
  task automatic deliver(input logic [3:0] mask, input logic [1:0] iterations, input logic [2:0] avg_shift,
                         input logic [7:0] threshold, input logic [15:0] timeout);
    config_mask <= #(DRIVE_DELAY) mask;
    config_iterations <= #(DRIVE_DELAY) iterations;
    config_avg_shift <= #(DRIVE_DELAY) avg_shift;
    config_threshold <= #(DRIVE_DELAY) threshold;
    config_timeout <= #(DRIVE_DELAY) timeout;
    config_valid <= #(DRIVE_DELAY) 1'b1;
    do begin
      @(negedge clk);
    end while (!config_ready);
    @(posedge clk);
    config_valid <= #(DRIVE_DELAY) 1'b0;
  endtask

  // The crossing shows a register write on config_writing within three
  // cycles of its data phase, until the set is in and after. Cases that
  // leave busy_ahead low see it with config_valid only.
  logic busy_ahead = 1'b0;

  assign config_writing = config_valid || busy_ahead;

  task automatic wait_idle();
    int waited;
    waited = 0;
    while ((queued[0] + queued[1] + queued[2] + queued[3] != 0 || front_active != 4'd0 || in_valid != 4'd0
            || part_count != '0 || barriers.size() != 0 || joined_queue.size() != 0) && waited < 20000) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= 20000) begin
      fail($sformatf("traffic did not finish: sent %0d %0d %0d %0d, begun %0d %0d %0d %0d, beat 0 open on %0d numbers",
                     sent[0], sent[1], sent[2], sent[3], begun[0], begun[1], begun[2], begun[3], barriers.size()));
    end
    wait_clk(EXCHANGE_CYCLES + 20);
  endtask

  function automatic string describe(input int c, input int k);
    return $sformatf("chain %0d estimate %0d (number %0d, mask %h, iterations %0d, shift %0d, timeout %0d)", c, k,
                     begun_number[c][k], begun_mask[c][k], begun_iterations[c][k], begun_avg_shift[c][k],
                     begun_timeout[c][k]);
  endfunction

  // Numbering under configuration changes (specification, Configuration):
  // every chain uses each estimate number once, every estimate of one
  // number, whichever chain begins it, gets one configuration set, and a
  // chain left out of beat 0 of number e numbers its next estimate after e.
  function automatic void check_numbering();
    int k2;
    foreach (joined_log[r]) begin
      for (int d = 0; d < 4; d++) begin
        if (joined_log[r].chains[d]) begin
          continue;
        end
        for (int k = 0; k < begun[d]; k++) begin
          if (begun_cycle[d][k] > joined_log[r].cycle) begin
            if (!newer(begun_number[d][k], joined_log[r].number)) begin
              fail($sformatf("%s begun at cycle %0d, but beat 0 of number %0d closed without it at cycle %0d",
                             describe(d, k), begun_cycle[d][k], joined_log[r].number, joined_log[r].cycle));
            end
            break;
          end
        end
      end
    end
    for (int c = 0; c < 4; c++) begin
      for (int k = 1; k < begun[c]; k++) begin
        if (!newer(begun_number[c][k], begun_number[c][k - 1])) begin
          fail($sformatf("%s follows number %0d: a chain uses each estimate number once", describe(c, k),
                         begun_number[c][k - 1]));
        end
      end
    end
    for (int c = 0; c < 4; c++) begin
      for (int d = c + 1; d < 4; d++) begin
        for (int k = 0; k < begun[c]; k++) begin
          for (k2 = 0; k2 < begun[d]; k2++) begin
            if (begun_number[c][k] == begun_number[d][k2]
                && (begun_mask[c][k] != begun_mask[d][k2] || begun_iterations[c][k] != begun_iterations[d][k2]
                    || begun_avg_shift[c][k] != begun_avg_shift[d][k2] || begun_timeout[c][k] != begun_timeout[d][k2]
                    || begun_threshold[c][k] != begun_threshold[d][k2])) begin
              fail($sformatf("one number, two configuration sets: %s and %s", describe(c, k), describe(d, k2)));
            end
          end
        end
      end
    end
  endfunction

  // Estimate `k` of every chain in `chains` carries one number
  function automatic void check_same_number(input logic [3:0] chains, input int k[4], input string what);
    int first;
    first = -1;
    for (int c = 0; c < 4; c++) begin
      if (!chains[c]) begin
        continue;
      end
      if (begun[c] <= k[c]) begin
        fail($sformatf("%s: chain %0d began %0d estimates, expected at least %0d", what, c, begun[c], k[c] + 1));
      end else if (first < 0) begin
        first = c;
      end else if (begun_number[c][k[c]] != begun_number[first][k[first]]) begin
        fail($sformatf("%s: %s and %s differ in number", what, describe(first, k[first]), describe(c, k[c])));
      end
    end
  endfunction

  // Estimate `k` of chain `c` carries `number` and the set given
  function automatic void check_estimate(input int c, input int k, input logic [7:0] number, input logic [3:0] mask,
                                         input logic [1:0] iterations, input logic [15:0] timeout, input string what);
    if (begun[c] <= k) begin
      fail($sformatf("%s: chain %0d began %0d estimates, expected at least %0d", what, c, begun[c], k + 1));
    end else if (begun_number[c][k] != number || begun_mask[c][k] != mask || begun_iterations[c][k] != iterations
                 || begun_timeout[c][k] != timeout) begin
      fail($sformatf("%s: %s, expected number %0d, mask %h, iterations %0d, timeout %0d", what, describe(c, k), number,
                     mask, iterations, timeout));
    end
  endfunction

  // Beat 0 of `number` closed once, with exactly `chains`
  function automatic void check_barrier(input logic [7:0] number, input logic [3:0] chains, input string what);
    int closings;
    closings = 0;
    foreach (joined_log[r]) begin
      if (joined_log[r].number == number) begin
        closings++;
        if (joined_log[r].chains != chains) begin
          fail($sformatf("%s: beat 0 of number %0d closed with chains %b at cycle %0d, expected %b", what, number,
                         joined_log[r].chains, joined_log[r].cycle, chains));
        end
      end
    end
    if (closings != 1) begin
      fail($sformatf("%s: beat 0 of number %0d closed %0d times, expected once with chains %b", what, number, closings,
                     chains));
    end
  endfunction

  function automatic string pace(input logic back_to_back);
    return back_to_back ? "back to back" : "one at a time";
  endfunction

  // Cases

  // Specification, Configuration: a chain that a change enables gets the
  // number E of the estimate that no chain has started for its next one,
  // so all enabled chains stay on one count. Chain 1, masked and answered
  // alone, starts estimate m ahead of chains 0, 2 and 3; CONTROL = 0x330f
  // reaches the core 0 to 23 cycles after chain 1's first beat. Chain 1
  // must not use m again and must share every number with the others from
  // the next round on.
  task automatic case_enable();
    int offset;
    int k[4];
    logic [3:0] mask;

    deliver(4'hd, 2'd3, 3'd3, 8'h60, 16'd1024);
    for (int trial = 0; trial < 24; trial++) begin
      offset = trial;
      mask = trial % 2 == 0 ? 4'hf : 4'hd;

      // Round m: chain 1 ahead by 24 cycles, the change in between
      send(4'b0010, 6'(trial));
      fork
        begin
          wait_clk(24);
          send(4'b1101, 6'(trial));
        end
        begin
          wait_clk(offset);
          deliver(mask, 2'd3, 3'd3, 8'h60, 16'd1024);
        end
      join
      wait_idle();

      // Round m + 1, all together
      for (int c = 0; c < 4; c++) begin
        k[c] = begun[c];
      end
      send(4'hf, 6'(trial));
      wait_idle();
      if (mask == 4'hf) begin
        check_same_number(4'hf, k, $sformatf("change to mask f at offset %0d, the next round", offset));
        for (int c = 0; c < 4; c++) begin
          if (begun[c] > k[c] && begun_mask[c][k[c]] != 4'hf) begin
            fail($sformatf("change to mask f at offset %0d, the next round: %s", offset, describe(c, k[c])));
          end
        end
      end
    end
    check_numbering();
  endtask

  // Specification, Configuration: a change that arrives while an earlier
  // one waits takes the number of the newest estimate that any enabled
  // chain will start next and that no chain has started, where a chain
  // has started an estimate once its partition takes the first beat. A
  // TIMEOUT change lands as a round starts and waits for estimate n. Chains
  // 0, 2 and 3 begin n, chains 2 and 3 with three more queued, and chain 1
  // holds back. CONTROL = 0x3303 (mask 0x3) follows once the three have sent
  // 128 beats of n, and chain 1 sends n 6,000 cycles later. The partitions
  // of chains 2 and 3 have not started n + 1 then, so the change must be
  // numbered n + 1 and estimates n + 1 to n + 3 of chains 2 and 3 must run
  // under mask 0x3.
  task automatic case_pending(input logic [15:0] timeout);
    int n_index[4];
    logic [7:0] n;

    deliver(4'hf, 2'd3, 3'd3, 8'h60, 16'd1024);
    send(4'hf, 6'd1);
    wait_clk(6);
    deliver(4'hf, 2'd3, 3'd3, 8'h60, timeout);
    wait_idle();

    for (int c = 0; c < 4; c++) begin
      n_index[c] = begun[c];
    end
    send(4'b1101, 6'd10);
    send(4'b1100, 6'd11);
    send(4'b1100, 6'd12);
    send(4'b1100, 6'd13);
    while (!(front_beat[0] >= 128 && front_beat[2] >= 128 && front_beat[3] >= 128)) begin
      @(posedge clk);
    end
    fork
      deliver(4'h3, 2'd3, 3'd3, 8'h60, timeout);
      begin
        wait_clk(6000);
        send(4'b0010, 6'd10);
      end
    join
    wait_idle();

    n = begun_number[0][n_index[0]];
    check_same_number(4'hf, n_index, "estimate n");
    for (int c = 0; c < 4; c++) begin
      if (begun[c] > n_index[c] && (begun_mask[c][n_index[c]] != 4'hf || begun_timeout[c][n_index[c]] != timeout)) begin
        fail($sformatf("estimate n runs under the first change: %s", describe(c, n_index[c])));
      end
    end
    for (int c = 2; c < 4; c++) begin
      if (begun[c] != n_index[c] + 4) begin
        fail($sformatf("chain %0d began %0d estimates after n, expected 4", c, begun[c] - n_index[c]));
      end
      for (int k = n_index[c] + 1; k < begun[c]; k++) begin
        if (begun_mask[c][k] != 4'h3) begin
          fail($sformatf("TIMEOUT %0d: change to mask 3 not numbered n + 1 = %0d: %s", timeout, 8'(n + 1),
                         describe(c, k)));
        end
      end
    end
    check_numbering();
  endtask

  // Specification, Configuration: estimates numbered E or later use the new
  // set and earlier ones the old, E being a number that no chain has
  // started. After a reset, with the defaults in and the chains idle,
  // CONTROL = 0x4200 (mask 0, two iterations, shift 4) reaches the ingress
  // while the four chains begin their first estimate staggered as at the
  // top: chain 3 first, chain 1 two cycles later, chain 2 eleven and chain
  // 0 thirteen. The change lands from 16 cycles before chain 3's first beat
  // to 20 after it, one reset for each. The four estimates must share one
  // number and one set.
  task automatic case_stagger();
    int k[4] = '{0, 0, 0, 0};
    int lead;

    for (int trial = 0; trial < 37; trial++) begin
      lead = trial - 16;
      reset();
      deliver(4'hf, 2'd3, 3'd3, 8'h60, 16'd1024);
      wait_clk(20);
      fork
        begin
          if (lead > 0) wait_clk(lead);
          deliver(4'h0, 2'd2, 3'd4, 8'h60, 16'd1024);
        end
        begin
          if (lead < 0) wait_clk(-lead);
          send(4'b1000, 6'd3);
          wait_clk(2);
          send(4'b0010, 6'd3);
          wait_clk(9);
          send(4'b0100, 6'd13);
          wait_clk(2);
          send(4'b0001, 6'd13);
        end
      join
      wait_idle();
      check_same_number(4'hf, k, $sformatf("CONTROL %0d cycles after chain 3's first beat", lead));
      check_numbering();
    end
  endtask

  // Specification, Configuration: a change taken at rest puts every chain
  // enabled in the active or the new set at E, the newest next number of
  // those chains, also when they have drifted apart under the set before.
  // Under mask 0x1, chain 3 sends two estimates alone (0 and 1) and chain 0
  // sends 0. CONTROL with mask 0xb, taken at rest, takes E = 2 from chain 3
  // and moves chains 0 and 1 to it. Chain 0 then sends 2 alone and beat 0
  // of it times out without chains 1 and 3, which are late for it. A second
  // CONTROL with mask 0xb, taken at rest, moves them to chain 0's next
  // number, 3. Chain 1's next estimate, sent 40 cycles before those of
  // chains 0 and 3, must share their number and run under the second set.
  task automatic case_enable_replaced();
    int k[4];

    timeouts = 1'b1;
    deliver(4'h1, 2'd3, 3'd3, 8'h60, 16'd1024);
    send(4'b1000, 6'd1);
    send(4'b1000, 6'd2);
    wait_idle();
    send(4'b0001, 6'd2);
    wait_idle();
    deliver(4'hb, 2'd3, 3'd3, 8'h50, 16'd1024);
    send(4'b0001, 6'd3);
    wait_idle();
    deliver(4'hb, 2'd2, 3'd3, 8'h48, 16'd1024);

    for (int c = 0; c < 4; c++) begin
      k[c] = begun[c];
    end
    send(4'b0010, 6'd4);
    wait_clk(40);
    send(4'b1001, 6'd4);
    wait_idle();
    check_same_number(4'hb, k, "chains moved to E by a second change at rest");
    for (int c = 0; c < 4; c++) begin
      if (c != 2 && begun[c] > k[c] && (begun_mask[c][k[c]] != 4'hb || begun_threshold[c][k[c]] != 8'h48)) begin
        fail($sformatf("chains moved to E by a second change at rest: %s, threshold %h, expected the second set",
                       describe(c, k[c]), begun_threshold[c][k[c]]));
      end
    end
    check_numbering();
  endtask

  // Specification, Configuration: a chain that a change made while traffic
  // runs enables takes the newest next number of the active set's chains
  // when its own stands from a renumbering, and a change that replaces the
  // pending one moves it again. Under mask 0x1 chain 3 sends estimates 0
  // and 1 alone and chain 0 sends 0, so chain 1 is behind both. CONTROL
  // with mask 0xb is taken while chain 2, outside every mask, has its own
  // estimate in hand: E = 2 from chain 3, chain 3 keeps 2 and chain 1
  // moves to chain 0's 1. Chain 0 then sends 1 alone, and a second CONTROL
  // with mask 0xb, taken while chain 2 has its next estimate in hand,
  // replaces the pending change, because no chain has started 2. Chain 1
  // is still out of the active mask and behind chain 0's 2, so it must
  // move to 2. Its next estimate, sent 40 cycles before those of chains 0
  // and 3, must share their number 2 and run under the second set.
  task automatic case_enable_replaced_busy();
    int k[4];
    int accepted;

    timeouts = 1'b1;
    deliver(4'h1, 2'd3, 3'd3, 8'h60, 16'd1024);
    send(4'b1000, 6'd1);
    send(4'b1000, 6'd2);
    wait_idle();

    // Estimate n of chain 0, then the change with chain 2 in hand
    for (int n = 0; n < 2; n++) begin
      for (int c = 0; c < 4; c++) begin
        k[c] = begun[c];
      end
      send(4'b0001, 6'(2 + n));
      while (begun[0] == k[0]) begin
        @(posedge clk);
      end
      wait_clk(100);
      send(4'b0100, 6'(5 + n));
      while (!(begun[2] > k[2] && closed(8'(n)) && !sts_busy[0] && part_count[0] == 8'd0)) begin
        @(posedge clk);
      end
      if (n == 0) begin
        deliver(4'hb, 2'd3, 3'd3, 8'h50, 16'd1024);
      end else begin
        deliver(4'hb, 2'd2, 3'd3, 8'h48, 16'd1024);
      end
      accepted = cycle;
      if (!sts_busy[2] || part_count[2] == 8'd0) begin
        fail($sformatf("change %0d taken at cycle %0d with chain 2's estimate no longer in hand", n + 1, accepted));
      end
      wait_idle();
      check_estimate(0, k[0], 8'(n), 4'h1, 2'd3, 16'd1024, $sformatf("chain 0 before change %0d", n + 1));
      check_estimate(2, k[2], 8'(n), 4'h1, 2'd3, 16'd1024, $sformatf("chain 2 across change %0d", n + 1));
      check_barrier(8'(n), 4'b0001, $sformatf("estimate %0d under mask 1", n));
    end

    for (int c = 0; c < 4; c++) begin
      k[c] = begun[c];
    end
    send(4'b0010, 6'd4);
    wait_clk(40);
    send(4'b1001, 6'd4);
    wait_idle();
    for (int c = 0; c < 4; c++) begin
      if (c != 2) begin
        check_estimate(c, k[c], 8'd2, 4'hb, 2'd2, 16'd1024, "chain 1 enabled again by a replacing change");
        if (begun[c] > k[c] && begun_threshold[c][k[c]] != 8'h48) begin
          fail($sformatf("chain 1 enabled again by a replacing change: %s, threshold %h, expected 48",
                         describe(c, k[c]), begun_threshold[c][k[c]]));
        end
      end
    end
    check_barrier(8'd2, 4'hb, "chain 1 enabled again by a replacing change");
    check_numbering();
  endtask

  // Specification, Configuration: a chain that had not started estimate n
  // when its beat 0 closed is renumbered to n + 1 once an enabled chain
  // starts n + 1, also a chain enabled in neither set of a change, which
  // the change leaves on its own number. Under mask 0 chain 0 sends
  // estimate 0 alone. CONTROL with mask 0x5 and TIMEOUT 200, taken at
  // rest, moves chain 2 to chain 0's next number, E = 1, and chain 0 sends
  // 1 under it while chain 2 is silent, so beat 0 of 1 times out without
  // chain 2 and chains 1 to 3 are late for 1. Chain 2 then sends its
  // estimate before any chain starts 2, which is taken as 1 and answered
  // alone. Chain 0 sends 2, and chains 1 and 3 follow 40 cycles later:
  // they must take number 2. The numbering check is not run, because
  // chain 2's late estimate keeps number 1, whose beat 0 closed without it.
  task automatic case_late_promoted();
    int k[4];
    logic timed_out;

    timeouts = 1'b1;
    deliver(4'h0, 2'd3, 3'd3, 8'h60, 16'd1024);
    send(4'b0001, 6'd0);
    wait_idle();
    deliver(4'h5, 2'd2, 3'd3, 8'h48, 16'd200);
    send(4'b0001, 6'd1);
    wait_idle();
    timed_out = 1'b0;
    foreach (joined_log[r]) begin
      timed_out |= joined_log[r].number == 8'd1 && joined_log[r].chains == 4'b0001;
    end
    if (!timed_out) begin
      fail("beat 0 of estimate 1 did not close with chain 0 alone");
    end
    send(4'b0100, 6'd1);
    wait_idle();

    for (int c = 0; c < 4; c++) begin
      k[c] = begun[c];
    end
    send(4'b0001, 6'd2);
    wait_clk(40);
    send(4'b1010, 6'd2);
    wait_idle();
    check_same_number(4'b1011, k, "chains late for 1, enabled in neither set");
  endtask

  // Trials of a case, one reset each, with beat 0 timeouts on. Each trial
  // reports its own errors.
  int trial_errors;

  function automatic void begin_trials();
    timeouts = 1'b1;
    trial_errors = errors;
  endfunction

  function automatic void end_trial(input string what);
    $display("%s: %s, %0d errors", case_name, what, errors - trial_errors);
    trial_errors = errors;
  endfunction

  // After a reset with the defaults in, one round of all four. k holds the
  // estimates each chain had begun before it, and m its number.
  task automatic first_round(input logic [5:0] tag, output int k[4], output logic [7:0] m);
    reset();
    deliver(4'hf, 2'd3, 3'd3, 8'h60, 16'd1024);

    for (int c = 0; c < 4; c++) begin
      k[c] = begun[c];
    end
    send(4'hf, tag);
    wait_idle();
    m = begun_number[0][k[0]];
  endtask

  // A set with `mask` taken at rest under the trial's TIMEOUT, after a set
  // of the defaults with that TIMEOUT unless it is 1,024
  task automatic deliver_at_rest(input logic [3:0] mask, input logic [15:0] timeout);
    if (timeout != 16'd1024) begin
      deliver(4'hf, 2'd3, 3'd3, 8'h60, timeout);
    end
    deliver(mask, 2'd3, 3'd3, 8'h60, timeout);
  endtask

  // Rounds of all four after mask f, from estimate k on: each one barrier
  // of all four, numbered from first on
  function automatic void check_rounds(input int k[4], input logic [7:0] first, input int rounds,
                                       input logic [15:0] timeout, input string what);
    for (int round = 0; round < rounds; round++) begin
      for (int c = 0; c < 4; c++) begin
        check_estimate(c, k[c] + round, 8'(first + round), 4'hf, 2'd3, timeout,
                       $sformatf("%s, round %0d after mask f", what, round));
      end
      check_barrier(8'(first + round), 4'hf, $sformatf("%s, round %0d after mask f", what, round));
    end
  endfunction

  // All four chains enabled at rest, then three rounds of all four, one at
  // a time or back to back: each must be one barrier of all four, numbered
  // from first on
  task automatic rounds_in_step(input logic [5:0] tag, input logic [7:0] first, input logic [15:0] timeout,
                                input logic back_to_back, input string what);
    int k[4];

    deliver(4'hf, 2'd3, 3'd3, 8'h60, timeout);
    for (int c = 0; c < 4; c++) begin
      k[c] = begun[c];
    end
    for (int round = 0; round < 3; round++) begin
      send(4'hf, tag);
      if (!back_to_back) begin
        wait_idle();
      end
    end
    wait_idle();
    check_rounds(k, first, 3, timeout, what);
  endtask

  // Specification, Configuration: a change that becomes active renumbers no
  // chain, and a chain enabled in neither set keeps its own next number
  // while an estimate that it starts after that takes the new set. Under
  // mask 0x3, chains 0 to 2 offer estimate n in one cycle and chain 3
  // offers its own 300 to 1,000 cycles later. CONTROL = 0x3203 lands once
  // chains 0 to 2 have begun n, so chain 3 must begin n with two
  // iterations. CONTROL = 0x330f at rest must then put all four on n + 1,
  // and beat 0 of each of three rounds must close with all four. One reset
  // a trial, at TIMEOUT 0 and 1,024, with the rounds one at a time or back
  // to back. The numbering check is not run, because estimate n of chain 3
  // follows the close of n and has another set than the others' n.
  task automatic case_outside_kept();
    int k[4];
    int lag;
    int changed;
    logic [15:0] timeout;
    logic back_to_back;
    logic [7:0] n;
    string what;

    begin_trials();
    for (int trial = 0; trial < 4; trial++) begin
      timeout = trial < 2 ? 16'd0 : 16'd1024;
      lag = trial % 2 == 0 ? 300 : 1000;
      back_to_back = trial == 1 || trial == 2;
      what = $sformatf("TIMEOUT %0d, chain 3 %0d cycles behind, rounds %s", timeout, lag,
                       pace(back_to_back));
      reset();
      deliver(4'hf, 2'd3, 3'd3, 8'h60, 16'd1024);
      deliver(4'hf, 2'd3, 3'd3, 8'h60, timeout);
      deliver(4'h3, 2'd3, 3'd3, 8'h60, timeout);

      // Estimate n, the change in between
      for (int c = 0; c < 4; c++) begin
        k[c] = begun[c];
      end
      changed = -1;
      fork
        begin
          send(4'b0111, 6'd7);
          wait_clk(lag);
          send(4'b1000, 6'd7);
        end
        begin
          while (!(begun[0] > k[0] && begun[1] > k[1] && begun[2] > k[2])) begin
            @(posedge clk);
          end
          deliver(4'h3, 2'd2, 3'd3, 8'h60, timeout);
          changed = cycle;
        end
      join
      wait_idle();
      n = begun_number[0][k[0]];
      for (int c = 0; c < 3; c++) begin
        check_estimate(c, k[c], n, 4'h3, 2'd3, timeout, {what, ", estimate n begun before the change"});
      end
      if (begun[3] > k[3] && begun_cycle[3][k[3]] <= changed) begin
        fail($sformatf("%s: chain 3 began at cycle %0d, before the change was taken at %0d", what,
                       begun_cycle[3][k[3]], changed));
      end
      check_estimate(3, k[3], n, 4'h3, 2'd2, timeout, {what, ", chain 3 outside both sets"});
      check_barrier(n, 4'h3, what);

      rounds_in_step(6'd8, 8'(n + 1), timeout, back_to_back, what);
      end_trial(what);
    end
  endtask

  // Specification, Configuration: a write made at rest puts every chain
  // enabled in the active or the new set on the newest next number of
  // those chains. All four chains send a round under mask 0xf, a write at
  // rest sets mask 0 (or 0x8), chains 0 to 2 send one or two rounds while
  // chain 3 is silent, and CONTROL = 0x330f follows at rest. Every chain
  // must then take the number after the others' last, and beat 0 of each
  // of three rounds must close with all four. One reset a trial, at
  // TIMEOUT 0 and 1,024, with the rounds one at a time or back to back.
  task automatic case_rest_in_step();
    int k[4];
    logic [3:0] quiet_mask;
    logic [15:0] timeout;
    int silent;
    logic back_to_back;
    logic [7:0] m;
    string what;

    begin_trials();
    for (int trial = 0; trial < 5; trial++) begin
      timeout = trial == 1 || trial == 4 ? 16'd1024 : 16'd0;
      quiet_mask = trial >= 3 ? 4'h8 : 4'h0;
      silent = trial == 2 || trial == 4 ? 2 : 1;
      back_to_back = trial == 1 || trial == 4;
      what = $sformatf("TIMEOUT %0d, mask %h over %0d silent rounds, rounds %s", timeout, quiet_mask, silent,
                       pace(back_to_back));

      // A round in step under the defaults
      first_round(6'd20, k, m);
      for (int c = 0; c < 4; c++) begin
        check_estimate(c, k[c], m, 4'hf, 2'd3, 16'd1024, {what, ", first round"});
      end
      check_barrier(m, 4'hf, {what, ", first round"});

      // Chain 3 silent
      deliver_at_rest(quiet_mask, timeout);
      for (int c = 0; c < 4; c++) begin
        k[c] = begun[c];
      end
      for (int round = 0; round < silent; round++) begin
        send(4'b0111, 6'(21 + round));
        wait_idle();
      end
      for (int round = 0; round < silent; round++) begin
        for (int c = 0; c < 3; c++) begin
          check_estimate(c, k[c] + round, 8'(m + 1 + round), quiet_mask, 2'd3, timeout,
                         $sformatf("%s, silent round %0d", what, round));
        end
      end
      if (begun[3] != k[3]) begin
        fail($sformatf("%s: chain 3 began %0d estimates while its front end was silent", what, begun[3] - k[3]));
      end

      rounds_in_step(6'd23, 8'(m + 1 + silent), timeout, back_to_back, what);
      check_numbering();
      end_trial(what);
    end
  endtask

  // Interface, Where requests meet: a write made at rest as the ports see
  // it puts every chain enabled in the old or the new set at one next
  // number, also when the first beats of the next round reach the ingress
  // ahead of the write. All four chains send a round under mask 0xf, mask
  // 0 is written at rest, and chains 0, 1 and 3 send a round while chain 2
  // is silent. Then all four offer beat 0 of their next estimate, and
  // CONTROL = 0x330f reaches config_valid 3 to 8 cycles later, with
  // config_writing high from one to three cycles after beat 0, as the
  // crossing shows a write made just before it, until the set is taken, or
  // four cycles past it. In the last four trials config_writing rises one
  // cycle after beat 0 and the set follows 30 or 60 cycles later. The
  // four estimates must take the number after the others' last, and beat 0
  // of it and of the next round must close with all four. One reset a
  // trial, at TIMEOUT 0 and 1,024.
  task automatic case_rest_write_after_beats();
    int k[4];
    int delay;
    int busy_at;
    int tail;
    logic [15:0] timeout;
    logic [7:0] m;
    string what;

    begin_trials();
    for (int trial = 0; trial < 16; trial++) begin
      delay = trial < 12 ? 3 + trial % 6 : trial < 14 ? 30 : 60;
      busy_at = trial < 12 ? 1 + trial % 3 : 1;
      tail = trial < 6 ? 0 : 4;
      timeout = trial % 2 == 0 ? 16'd0 : 16'd1024;
      what = $sformatf("TIMEOUT %0d, beat 0 then writing after %0d cycles and CONTROL after %0d, writing %0d cycles past the set",
                       timeout, busy_at, delay, tail);

      // A round in step under the defaults
      first_round(6'd40, k, m);
      check_barrier(m, 4'hf, {what, ", first round"});

      // Mask 0, chain 2 silent
      deliver_at_rest(4'h0, timeout);
      for (int c = 0; c < 4; c++) begin
        k[c] = begun[c];
      end
      send(4'b1011, 6'd41);
      wait_idle();
      for (int c = 0; c < 4; c++) begin
        if (c != 2) begin
          check_estimate(c, k[c], 8'(m + 1), 4'h0, 2'd3, timeout, {what, ", chain 2 silent"});
        end
      end

      // Beat 0 of every chain first, then the write
      for (int c = 0; c < 4; c++) begin
        k[c] = begun[c];
      end
      send(4'hf, 6'd42);
      do begin
        @(posedge clk);
      end while (fe_valid != 4'hf);
      wait_clk(busy_at - 1);
      busy_ahead <= #(DRIVE_DELAY) 1'b1;
      wait_clk(delay - busy_at);
      deliver(4'hf, 2'd3, 3'd3, 8'h60, timeout);
      wait_clk(tail);
      busy_ahead <= #(DRIVE_DELAY) 1'b0;
      wait_idle();

      send(4'hf, 6'd43);
      wait_idle();
      check_rounds(k, 8'(m + 2), 2, timeout, what);
      check_numbering();
      end_trial(what);
    end
  endtask

  // Specification, Configuration: a chain left out of beat 0 of n whose
  // last estimate was a late one moves to n + 1 at once, so it is not late
  // for n. Under the defaults chain 3 skips estimate p, whose beat 0 times
  // out without it. In each of five rounds that follow, chain 3 offers its
  // first beat 1 to 300 cycles before the others. Chain 3 may take p in
  // the first round and be answered alone, but from the second round on it
  // must share each number with the others, and beat 0 must close with all
  // four. One reset a trial. The numbering check is not run, because
  // chain 3's late estimate keeps number p.
  task automatic case_early_after_skip();
    int k[4];
    int lead;
    logic [7:0] p;
    string what;

    begin_trials();
    for (int trial = 0; trial < 4; trial++) begin
      lead = trial == 0 ? 1 : trial == 1 ? 2 : trial == 2 ? 40 : 300;
      what = $sformatf("chain 3 %0d cycles early", lead);
      reset();
      deliver(4'hf, 2'd3, 3'd3, 8'h60, 16'd1024);
      send(4'hf, 6'd30);
      wait_idle();

      // Estimate p without chain 3
      for (int c = 0; c < 4; c++) begin
        k[c] = begun[c];
      end
      send(4'b0111, 6'd31);
      wait_idle();
      p = begun_number[0][k[0]];
      check_barrier(p, 4'b0111, {what, ", the skipped estimate"});

      // Five rounds, chain 3 first
      for (int c = 0; c < 4; c++) begin
        k[c] = begun[c];
      end
      for (int round = 0; round < 5; round++) begin
        send(4'b1000, 6'd32);
        wait_clk(lead);
        send(4'b0111, 6'd32);
        wait_idle();
      end
      for (int c = 0; c < 3; c++) begin
        check_estimate(c, k[c], 8'(p + 1), 4'hf, 2'd3, 16'd1024, {what, ", first round after the skip"});
      end
      if (begun[3] > k[3] && begun_number[3][k[3]] != p && begun_number[3][k[3]] != 8'(p + 1)) begin
        fail($sformatf("%s, first round after the skip: %s, expected number %0d or %0d", what, describe(3, k[3]), p,
                       8'(p + 1)));
      end
      for (int round = 1; round < 5; round++) begin
        for (int c = 0; c < 4; c++) begin
          check_estimate(c, k[c] + round, 8'(p + 1 + round), 4'hf, 2'd3, 16'd1024,
                         $sformatf("%s, round %0d after the skip", what, round));
        end
        check_barrier(8'(p + 1 + round), 4'hf, $sformatf("%s, round %0d after the skip", what, round));
      end
      end_trial(what);
    end
  endtask

  initial begin
    if (!$value$plusargs("case=%s", case_name)) begin
      case_name = "none";
    end
    for (int c = 0; c < 4; c++) begin
      queued[c] = 0;
      front_tag[c] = '0;
    end
    reset();
    case (case_name)
      "enable": case_enable();
      "pending_5000": case_pending(16'd5000);
      "pending_0": case_pending(16'd0);
      "stagger": case_stagger();
      "enable_replaced": case_enable_replaced();
      "enable_replaced_busy": case_enable_replaced_busy();
      "late_promoted": case_late_promoted();
      "outside_kept": case_outside_kept();
      "rest_in_step": case_rest_in_step();
      "early_after_skip": case_early_after_skip();
      "rest_write_after_beats": case_rest_write_after_beats();
      default: fail($sformatf("unknown case %s", case_name));
    endcase
    $display("case %s: estimates begun %0d %0d %0d %0d, beat 0 closed %0d times, cycles %0d", case_name, begun[0],
             begun[1], begun[2], begun[3], joined_total, cycle);
    if (errors == 0) begin
      $display("INGRESS CASE PASS %s", case_name);
    end else begin
      $display("INGRESS CASE FAIL %s: %0d errors", case_name, errors);
    end
    $finish;
  end

  initial begin
    wait (cycle >= CYCLE_LIMIT);
    $display("INGRESS CASE FAIL %s: cycle limit", case_name);
    $finish;
  end

endmodule
