// Profile exchange engine. Each chain's command waits in one input register
// until it is answered: ACCUMULATE commands of one estimate and beat meet
// at a barrier, are averaged into the stored profile and answered to every
// chain that took part, and every other command is answered alone with the
// stored word, round robin between chains. A barrier's SRAM read is prepared
// a cycle ahead, so it closes only when that prepared read matches it.
module csm_profile
  import csm_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic scan_en,

  input  logic [3:0] xp_valid,
  output logic [3:0] xp_ready,
  input  logic [3:0][1:0] xp_command,
  input  logic [3:0][7:0] xp_estimate,
  input  logic [3:0][5:0] xp_tag,
  input  logic [3:0][3:0] xp_beat,
  input  logic [3:0][255:0] xp_data,
  input  logic [3:0][15:0] xp_noise,

  output logic [3:0] xc_valid,
  output logic [3:0] xc_beat,
  output logic [255:0] xc_data,
  output logic [15:0] xc_noise,

  input  logic [3:0] sts_busy,
  output logic [3:0] chain_busy,

  input  logic [3:0] record_valid,
  input  logic [3:0][7:0] record_number,
  input  logic [3:0][3:0] record_mask,
  input  logic [3:0][2:0] record_avg_shift,
  input  logic [3:0][15:0] record_timeout,

  input  logic clear_valid,
  output logic engine_idle,
  output logic [2:0] timeout_events,
  output logic [3:0] tag_errors,
  output logic joined_valid,
  output logic [7:0] joined_estimate,
  output logic [3:0] joined_chains,

  input  logic [3:0] bist_select,
  input  logic bist_ce,
  input  logic bist_we,
  input  logic [7:0] bist_addr,
  input  logic [3:0] bist_data,
  input  logic bist_compare,
  input  logic bist_expect,
  output logic [3:0] bist_mismatch
);

  // Command registers
  logic [3:0] command_valid;
  logic [3:0] command_done;
  logic [3:0] command_new;
  logic [3:0][1:0] command_kind;
  logic [3:0][7:0] command_estimate;
  logic [3:0][5:0] command_tag;
  logic [3:0][3:0] command_beat;
  logic [3:0][255:0] command_data;
  logic [3:0][15:0] command_noise;

  // Estimate being accumulated
  logic current_valid;
  logic [7:0] current_estimate;
  logic [4:0] current_beat;
  logic [5:0] current_tag;
  logic [3:0] current_participants;
  logic [2:0] current_avg_shift;
  logic [15:0] current_timeout;

  // Next estimate, from the partitions' records
  logic candidate_valid;
  logic [7:0] candidate_estimate;
  logic [3:0] candidate_mask;
  logic [2:0] candidate_avg_shift;
  logic [15:0] candidate_timeout;

  logic [15:0] wait_count;
  logic [63:0] profile_valid;
  logic [1:0] solo_last;
  logic quiet;

  // Operation prepared for the next cycle
  logic prepared_accumulate;
  logic prepared_solo;
  logic [1:0] prepared_chain;
  logic [3:0] prepared_beat;
  logic [5:0] prepared_tag;
  logic prepared_majority;
  logic [3:0] prepared_present;
  logic prepared_read;

  // SRAM inputs
  logic [3:0] sram_ce;
  logic [3:0] sram_we;
  logic [3:0][7:0] sram_addr;
  logic [255:0] sram_wdata;
  logic [3:0][255:0] sram_rdata;

  // Pipeline
  logic stage1_valid;
  logic stage1_accumulate;
  logic [3:0] stage1_chains;
  logic [3:0] stage1_beat;
  logic [3:0] stage1_sram;
  logic [5:0] stage1_tag;
  logic [2:0] stage1_avg_shift;
  logic stage2_valid;
  logic stage2_accumulate;
  logic [3:0] stage2_chains;
  logic [3:0] stage2_beat;
  logic [5:0] stage2_tag;
  logic [255:0] stage2_old;
  logic [255:0] stage2_mean;
  logic [15:0] stage2_floor;
  logic stage3_valid;
  logic stage3_accumulate;
  logic [3:0] stage3_chains;
  logic [3:0] stage3_beat;
  logic [5:0] stage3_tag;

  logic bist_compare_delayed;
  logic bist_expect_delayed;
  logic [3:0][15:0] bist_group_mismatch;

  // Combinational
  logic [3:0] land;
  logic [3:0] pending;
  logic [3:0] free;
  logic [3:0] accumulate;
  logic use_candidate;
  logic target_valid;
  logic [7:0] target_estimate;
  logic [3:0] target_beat;
  logic [3:0] target_participants;
  logic [2:0] target_avg_shift;
  logic [15:0] target_timeout;
  logic [3:0] at_target;
  logic [3:0] tag_fault;
  logic [3:0] present;
  logic [3:0] waiting_newer;
  logic [3:0] solo_wanted;
  logic [3:0][2:0] tag_count;
  logic [3:0] winner;
  logic [5:0] winner_tag;
  logic [3:0] current_match;
  logic [3:0] candidate_match;
  logic [3:0] prepared_match;
  logic tags_agree;
  logic [3:0] took_part;
  logic [3:0] tag_losers;
  logic any_present;
  logic [3:0] missing;
  logic timed_out;
  logic counting;
  logic close;
  logic [3:0] excluded;
  logic open_candidate;
  logic [3:0] consumed;
  logic [3:0] command_valid_next;
  logic [3:0] candidate_eligible;
  logic [3:0] candidate_chosen;
  logic [7:0] candidate_estimate_next;
  logic [3:0] candidate_mask_next;
  logic [2:0] candidate_avg_shift_next;
  logic [15:0] candidate_timeout_next;
  logic write_next;
  logic [1:0] write_sram;
  logic [3:0] solo_blocked;
  logic [3:0] solo_ready;
  logic solo_found;
  logic [1:0] solo_chain;
  logic [1:0] reference_chain;
  logic [5:0] accumulate_tag;
  logic accumulate_blocked;
  logic accumulate_read;
  logic [3:0] read_beat;
  logic [5:0] read_tag;
  logic read_now;
  logic [255:0] stage2_mean_next;
  logic [255:0] stage2_old_next;
  logic [15:0] stage2_floor_next;
  logic [3:0] floor_chains;
  logic [2:0] step_shift;
  logic stage2_floor_load;
  logic [255:0] blended;
  logic same_tags;
  logic uncontended;
  logic stage2_clock;
  logic stage3_clock;
  logic floor_clock;
  logic answer_clock;

  function automatic logic newer(input logic [7:0] a, input logic [7:0] b);
    logic [7:0] difference;
    difference = a - b;
    return (difference != 8'd0) && (difference < 8'd128);
  endfunction

  // Command registers
  assign land = xp_valid & xp_ready;
  assign pending = command_valid & ~command_done;
  assign command_valid_next = land | pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_valid <= '0;
      command_done <= '0;
      command_new <= '0;
      xp_ready <= '0;
      chain_busy <= '0;
    end else begin
      command_valid <= command_valid_next;
      command_done <= consumed;
      command_new <= land;
      xp_ready <= ~command_valid_next | consumed;
      chain_busy <= sts_busy;
    end
  end

  for (genvar c = 0; c < 4; c++) begin : g_command
    logic command_clock;
    logic [1:0] kind;
    logic [7:0] estimate;
    logic [5:0] tag;
    logic [3:0] beat;
    logic [255:0] data;
    logic [15:0] noise;

    csm_clock_gate u_gate (
      .clk(clk),
      .enable(land[c]),
      .scan_en(scan_en),
      .gclk(command_clock)
    );

    always_ff @(posedge command_clock) begin
      kind <= xp_command[c];
      estimate <= xp_estimate[c];
      tag <= xp_tag[c];
      beat <= xp_beat[c];
      data <= xp_data[c];
      noise <= xp_noise[c];
    end

    assign command_kind[c] = kind;
    assign command_estimate[c] = estimate;
    assign command_tag[c] = tag;
    assign command_beat[c] = beat;
    assign command_data[c] = data;
    assign command_noise[c] = noise;
  end

  // Barrier target: the current estimate, or the candidate once it is done
  // or has no participant left
  assign use_candidate = !current_valid | current_beat[4] | (current_participants == 4'd0);
  assign target_valid = use_candidate ? candidate_valid : 1'b1;
  assign target_estimate = use_candidate ? candidate_estimate : current_estimate;
  assign target_beat = use_candidate ? 4'd0 : current_beat[3:0];
  assign target_participants = use_candidate ? candidate_mask : current_participants;
  assign target_avg_shift = use_candidate ? candidate_avg_shift : current_avg_shift;
  assign target_timeout = use_candidate ? candidate_timeout : current_timeout;

  // Commands against the target
  always_comb begin
    for (int c = 0; c < 4; c++) begin
      free[c] = pending[c] & !(prepared_solo && prepared_chain == 2'(c));
      accumulate[c] = command_kind[c] == XP_ACCUMULATE;
      current_match[c] = (command_estimate[c] == current_estimate) & (command_beat[c] == current_beat[3:0]);
      candidate_match[c] = (command_estimate[c] == candidate_estimate) & (command_beat[c] == 4'd0);
      at_target[c] = free[c] & accumulate[c] & target_valid & target_participants[c]
        & (use_candidate ? candidate_match[c] : current_match[c]);
      prepared_match[c] = command_tag[c] == prepared_tag;
      tag_fault[c] = at_target[c] & (target_beat != 4'd0) & (command_tag[c] != current_tag);
      present[c] = at_target[c] & !tag_fault[c];
      waiting_newer[c] = free[c] & accumulate[c] & !at_target[c]
        & record_valid[c] & record_mask[c][c] & (command_estimate[c] == record_number[c])
        & (!current_valid | newer(command_estimate[c], current_estimate));
      solo_wanted[c] = free[c] & !at_target[c] & !waiting_newer[c];
    end
  end

  // Majority tag of the present chains. The winner is the lowest chain
  // whose tag count no other chain beats, so a tie goes to the tag of the
  // lowest chain among the tied tags.
  always_comb begin
    for (int c = 0; c < 4; c++) begin
      tag_count[c] = '0;
      for (int d = 0; d < 4; d++) begin
        if (present[d] && command_tag[d] == command_tag[c]) begin
          tag_count[c] = tag_count[c] + 3'd1;
        end
      end
    end
    winner_tag = '0;
    for (int c = 0; c < 4; c++) begin
      winner[c] = present[c];
      for (int d = 0; d < 4; d++) begin
        if (d < c && present[d] && tag_count[d] >= tag_count[c]) begin
          winner[c] = 1'b0;
        end
        if (d > c && present[d] && tag_count[d] > tag_count[c]) begin
          winner[c] = 1'b0;
        end
      end
      winner_tag = winner_tag | (winner[c] ? command_tag[c] : 6'd0);
    end
  end

  // A barrier closes on the tag of its prepared read. That tag is the
  // majority when every present chain holds it, or when it was taken as the
  // majority of the same present chains in the cycle before, so the
  // majority itself stays off the closing path.
  assign tags_agree = ((present & ~prepared_match) == 4'd0)
    | (prepared_majority & (present == prepared_present));
  assign took_part = present & prepared_match;
  assign tag_losers = present & ~prepared_match;

  // Closing
  assign any_present = present != 4'd0;
  assign missing = target_participants & ~present & ~tag_fault;
  assign timed_out = any_present & (missing != 4'd0) & (target_timeout != 16'd0) & (wait_count >= target_timeout);
  assign counting = any_present & (missing != 4'd0) & (target_timeout != 16'd0) & ((missing & chain_busy) == 4'd0) & !timed_out;
  assign close = any_present & ((missing == 4'd0) | timed_out) & prepared_accumulate
    & (prepared_beat == target_beat) & tags_agree & ((target_beat == 4'd0) | (prepared_tag == current_tag));
  assign excluded = tag_fault | (close ? (tag_losers | (timed_out ? missing : 4'd0)) : 4'd0);

  // The candidate opens when a participant arrives. A participant's
  // ACCUMULATE of a newer estimate waits until then, so that estimates
  // accumulate in number order.
  assign open_candidate = use_candidate & any_present & !close;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      consumed[c] = (close & took_part[c]) | (prepared_solo && prepared_chain == 2'(c));
    end
  end

  // Events for the status counters and the ingress, registered beside the
  // barrier logic that forms them. The ingress numbers a chain that
  // missed beat 0 of an estimate by this report, since such a chain can no
  // longer join it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_errors <= '0;
      timeout_events <= '0;
      joined_valid <= 1'b0;
      joined_estimate <= '0;
      joined_chains <= '0;
    end else begin
      tag_errors <= excluded & ~(timed_out ? missing : 4'd0);
      timeout_events <= (close & timed_out) ? 3'(missing[0]) + 3'(missing[1]) + 3'(missing[2]) + 3'(missing[3]) : 3'd0;
      joined_valid <= close & (target_beat == 4'd0);
      joined_estimate <= target_estimate;
      joined_chains <= target_participants & ~excluded;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      current_valid <= 1'b0;
      current_estimate <= '0;
      current_beat <= '0;
      current_tag <= '0;
      current_participants <= '0;
      current_avg_shift <= '0;
      current_timeout <= '0;
      wait_count <= '0;
    end else begin
      if (close) begin
        current_valid <= 1'b1;
        current_estimate <= target_estimate;
        current_beat <= {1'b0, target_beat} + 5'd1;
        current_tag <= prepared_tag;
        current_participants <= target_participants & ~excluded;
        current_avg_shift <= target_avg_shift;
        current_timeout <= target_timeout;
      end else if (open_candidate) begin
        current_valid <= 1'b1;
        current_estimate <= candidate_estimate;
        current_beat <= '0;
        current_participants <= candidate_mask;
        current_avg_shift <= candidate_avg_shift;
        current_timeout <= candidate_timeout;
      end else begin
        current_participants <= current_participants & ~tag_fault;
      end
      if (close || open_candidate || !any_present) begin
        wait_count <= '0;
      end else if (counting) begin
        wait_count <= wait_count + 16'd1;
      end
    end
  end

  // Valid bits. Beat 15 sets its tag's bit as it leaves stage 1, after it
  // has read the bit itself, so every barrier sees the bit in close order.
  always_ff @(posedge clk) begin
    if (!rst_n || clear_valid) begin
      profile_valid <= '0;
    end else if (stage1_valid && stage1_accumulate && stage1_beat == 4'd15) begin
      profile_valid[stage1_tag] <= 1'b1;
    end
  end

  // Candidate: the oldest estimate, newer than the current one, that a
  // partition has started and takes part in. It is registered from the
  // current estimate of the cycle before, which is safe because the
  // candidate is used only once the current estimate is complete. The
  // eligible records all lie less than 128 ahead of the current estimate,
  // so they are ordered by comparing them with each other, beside their
  // comparison with the current estimate.
  always_comb begin
    for (int c = 0; c < 4; c++) begin
      candidate_eligible[c] = record_valid[c] & record_mask[c][c]
        & (!current_valid | newer(record_number[c], current_estimate));
    end
    candidate_estimate_next = '0;
    candidate_mask_next = '0;
    candidate_avg_shift_next = '0;
    candidate_timeout_next = '0;
    for (int c = 0; c < 4; c++) begin
      candidate_chosen[c] = candidate_eligible[c];
      for (int d = 0; d < 4; d++) begin
        if (d < c && candidate_eligible[d] && !newer(record_number[d], record_number[c])) begin
          candidate_chosen[c] = 1'b0;
        end
        if (d > c && candidate_eligible[d] && newer(record_number[c], record_number[d])) begin
          candidate_chosen[c] = 1'b0;
        end
      end
      candidate_estimate_next = candidate_estimate_next | (candidate_chosen[c] ? record_number[c] : 8'd0);
      candidate_mask_next = candidate_mask_next | (candidate_chosen[c] ? record_mask[c] : 4'd0);
      candidate_avg_shift_next = candidate_avg_shift_next | (candidate_chosen[c] ? record_avg_shift[c] : 3'd0);
      candidate_timeout_next = candidate_timeout_next | (candidate_chosen[c] ? record_timeout[c] : 16'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      candidate_valid <= 1'b0;
      candidate_estimate <= '0;
      candidate_mask <= '0;
      candidate_avg_shift <= '0;
      candidate_timeout <= '0;
    end else begin
      candidate_valid <= candidate_eligible != 4'd0;
      candidate_estimate <= candidate_estimate_next;
      candidate_mask <= candidate_mask_next;
      candidate_avg_shift <= candidate_avg_shift_next;
      candidate_timeout <= candidate_timeout_next;
    end
  end

  // Write of the word averaged in this cycle
  assign write_next = stage2_valid & stage2_accumulate;
  assign write_sram = stage2_beat[1:0];

  // A solo read waits for a write on its SRAM at its read edge, and for a
  // write still in flight to its word. A barrier closing in the same cycle
  // is taken as coming after the read, which then returns the old word.
  always_comb begin
    for (int c = 0; c < 4; c++) begin
      solo_blocked[c] = (write_next && command_beat[c][1:0] == write_sram)
        || (stage1_valid && stage1_accumulate && command_tag[c] == stage1_tag && command_beat[c] == stage1_beat);
    end
  end

  assign solo_ready = solo_wanted & ~solo_blocked;

  always_comb begin
    solo_found = 1'b0;
    solo_chain = solo_last;
    for (int step = 1; step <= 4; step++) begin
      if (!solo_found && solo_ready[2'(solo_last + 2'(step))]) begin
        solo_found = 1'b1;
        solo_chain = 2'(solo_last + 2'(step));
      end
    end
  end

  // Barrier read for the next cycle, for the target as it stands. For beat
  // 0 the tag comes from the chains already waiting or, if none is, from
  // the command pins of the first participant, so that chains arriving
  // together close at once. After a close the next beat cannot close in the
  // following cycle, because its commands land one cycle later.
  always_comb begin
    reference_chain = '0;
    for (int c = 3; c >= 0; c--) begin
      if (target_participants[c]) begin
        reference_chain = 2'(c);
      end
    end
  end

  always_comb begin
    if (target_beat != 4'd0) begin
      accumulate_tag = current_tag;
    end else if (any_present) begin
      accumulate_tag = winner_tag;
    end else begin
      accumulate_tag = xp_tag[reference_chain];
    end
  end

  // The check against stage 1 leaves the tag out, so that a tag from the
  // pins reaches only the address registers. It costs nothing in order,
  // because a barrier of the same beat never closes in consecutive cycles.
  assign accumulate_blocked = (write_next && target_beat[1:0] == write_sram)
    || (stage1_valid && stage1_accumulate && target_beat == stage1_beat);
  assign accumulate_read = target_valid & ((pending != 4'd0) | (land != 4'd0)) & !accumulate_blocked;

  assign read_now = solo_found | accumulate_read;
  assign read_beat = solo_found ? command_beat[solo_chain] : target_beat;
  assign read_tag = solo_found ? command_tag[solo_chain] : accumulate_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prepared_accumulate <= 1'b0;
      prepared_solo <= 1'b0;
      prepared_chain <= '0;
      prepared_beat <= '0;
      prepared_tag <= '0;
      prepared_majority <= 1'b0;
      prepared_present <= '0;
      prepared_read <= 1'b0;
      solo_last <= 2'd3;
      quiet <= 1'b0;
      sram_we <= '0;
    end else begin
      prepared_accumulate <= !solo_found & accumulate_read;
      prepared_solo <= solo_found;
      prepared_chain <= solo_chain;
      prepared_beat <= read_beat;
      prepared_tag <= read_tag;
      prepared_majority <= !solo_found & (target_beat == 4'd0) & any_present;
      prepared_present <= present;
      if (solo_found) begin
        solo_last <= solo_chain;
      end
      quiet <= (solo_wanted == 4'd0) & !accumulate_blocked & !close;
      prepared_read <= read_now;
      for (int k = 0; k < 4; k++) begin
        sram_we[k] <= write_next && write_sram == 2'(k);
      end
    end
  end

  // SRAM enables and addresses, from the prepared read and from the write
  // in stage 3. They are formed after the registers, which sit with the
  // engine's control, so that the long wires to the SRAMs lie after them.
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      sram_ce[k] = sram_we[k] | (prepared_read & (prepared_beat[1:0] == 2'(k)));
      sram_addr[k] = sram_we[k] ? {stage3_tag, stage3_beat[3:2]} : {prepared_tag, prepared_beat[3:2]};
    end
  end

  // Profile SRAMs
  for (genvar k = 0; k < 4; k++) begin : g_sram
    csm_sram_256x256 u_sram (
      .clk(clk),
      .test_mode(test_mode),
      .bist_select(bist_select[k]),
      .bist_ce(bist_ce),
      .bist_we(bist_we),
      .bist_addr(bist_addr),
      .bist_wdata({256{bist_data[k]}}),
      .ce(sram_ce[k]),
      .we(sram_we[k]),
      .addr(sram_addr[k]),
      .wdata(sram_wdata),
      .rdata(sram_rdata[k])
    );
  end

  // Stage 1: read edge, operation registered
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage1_accumulate <= 1'b0;
    end else begin
      stage1_valid <= close | prepared_solo;
      stage1_accumulate <= close;
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 4; c++) begin
      stage1_chains[c] <= close ? took_part[c] : (prepared_chain == 2'(c));
    end
    stage1_beat <= prepared_beat;
    for (int k = 0; k < 4; k++) begin
      stage1_sram[k] <= prepared_beat[1:0] == 2'(k);
    end
    stage1_tag <= prepared_tag;
    stage1_avg_shift <= target_avg_shift;
  end

  // Read data for stage 2, selected by a one-hot register
  always_comb begin
    stage2_old_next = '0;
    for (int k = 0; k < 4; k++) begin
      stage2_old_next = stage2_old_next | (sram_rdata[k] & {256{stage1_sram[k]}});
    end
  end

  // Stage 2: read data and mean, and the shift for stage 3. A first write
  // takes a shift of 0, which writes the mean, and a solo READ clears the
  // shifted difference, which answers the read word unchanged.
  assign step_shift = profile_valid[stage1_tag] ? stage1_avg_shift : 3'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage2_valid <= 1'b0;
      stage2_accumulate <= 1'b0;
    end else begin
      stage2_valid <= stage1_valid;
      stage2_accumulate <= stage1_valid & stage1_accumulate;
    end
  end

  csm_clock_gate u_stage2_gate (
    .clk(clk),
    .enable(stage1_valid),
    .scan_en(scan_en),
    .gclk(stage2_clock)
  );

  always_ff @(posedge stage2_clock) begin
    stage2_chains <= stage1_chains;
    stage2_beat <= stage1_beat;
    stage2_tag <= stage1_tag;
    stage2_old <= stage2_old_next;
    stage2_mean <= stage2_mean_next;
  end

  // Floor register, loaded by beat 0 of an ACCUMULATE. Another beat 0 can
  // close only after 16 beats or after every participant has been excluded
  // by a later command, at least three cycles on, so the value holds until
  // its own answer has taken it.
  // The floor's own copy of the stage 1 participants: stage1_chains alone
  // drove the 17 sums, 272 gates a bit, through a buffer tree of about
  // 250 ps at SS on the top's placed netlist. Kept, since synthesis merges
  // registers of equal input.
  (* keep *)
  always_ff @(posedge clk) begin
    for (int c = 0; c < 4; c++) begin
      floor_chains[c] <= close ? took_part[c] : (prepared_chain == 2'(c));
    end
  end

  csm_profile_sum u_floor_sum (
    .value(command_noise),
    .chains(floor_chains),
    .mean(stage2_floor_next)
  );

  assign stage2_floor_load = stage1_valid & stage1_accumulate & (stage1_beat == 4'd0);

  csm_clock_gate u_floor_gate (
    .clk(clk),
    .enable(stage2_floor_load),
    .scan_en(scan_en),
    .gclk(floor_clock)
  );

  always_ff @(posedge floor_clock) begin
    stage2_floor <= stage2_floor_next;
  end

  // A lane for each of the 16 taps of a word: the stage 2 mean of the
  // chains that took part, summed from the command registers, which hold
  // until the stage 2 edge, and the stage 3 averaged tap, the SRAM write
  // data. Each lane has its own copy of the shift, since one register would
  // drive the whole word. The copies are kept, because synthesis merges
  // registers of equal input.
  for (genvar i = 0; i < 16; i++) begin : g_lane
    logic [3:0][15:0] tap;
    logic [3:0] chains;
    logic [1:0] shift;
    logic shift_four;
    logic shift_none;

    for (genvar c = 0; c < 4; c++) begin : g_tap
      assign tap[c] = command_data[c][16 * i +: 16];
    end

    // The lane's own copy of the stage 1 participants, as the floor's
    (* keep *)
    always_ff @(posedge clk) begin
      for (int c = 0; c < 4; c++) begin
        chains[c] <= close ? took_part[c] : (prepared_chain == 2'(c));
      end
    end

    csm_profile_sum u_sum (
      .value(tap),
      .chains(chains),
      .mean(stage2_mean_next[16 * i +: 16])
    );

    (* keep *)
    always_ff @(posedge stage2_clock) begin
      shift <= step_shift[1:0];
      shift_four <= stage1_accumulate & step_shift[2];
      shift_none <= stage1_accumulate & !step_shift[2];
    end

    csm_profile_average u_average (
      .old(stage2_old[16 * i +: 16]),
      .mean(stage2_mean[16 * i +: 16]),
      .shift(shift),
      .shift_four(shift_four),
      .shift_none(shift_none),
      .blended(blended[16 * i +: 16])
    );
  end

  // Stage 3: averaged word, the SRAM write data
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage3_valid <= 1'b0;
      stage3_accumulate <= 1'b0;
    end else begin
      stage3_valid <= stage2_valid;
      stage3_accumulate <= stage2_accumulate;
    end
  end

  csm_clock_gate u_stage3_gate (
    .clk(clk),
    .enable(stage2_valid),
    .scan_en(scan_en),
    .gclk(stage3_clock)
  );

  always_ff @(posedge stage3_clock) begin
    stage3_chains <= stage2_chains;
    stage3_beat <= stage2_beat;
    stage3_tag <= stage2_tag;
    sram_wdata <= blended;
  end

  // Answer registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      xc_valid <= '0;
      xc_noise <= '0;
    end else begin
      xc_valid <= stage3_valid ? stage3_chains : 4'd0;
      if (stage3_valid && stage3_accumulate && stage3_beat == 4'd0) begin
        xc_noise <= stage2_floor;
      end
    end
  end

  csm_clock_gate u_answer_gate (
    .clk(clk),
    .enable(stage3_valid),
    .scan_en(scan_en),
    .gclk(answer_clock)
  );

  always_ff @(posedge answer_clock) begin
    xc_beat <= stage3_beat;
    xc_data <= sram_wdata;
  end

  assign engine_idle = (command_valid == 4'd0) & !stage1_valid & !stage2_valid & !stage3_valid;

  // BIST compare in the cycle after each read. The March backgrounds are
  // solid words, so a compare is an AND or an OR of the read data. It is
  // registered in groups of 16 bits, and the OR of the groups goes to the
  // controller's fail map in the next cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_compare_delayed <= 1'b0;
      bist_expect_delayed <= 1'b0;
      bist_group_mismatch <= '0;
    end else begin
      bist_compare_delayed <= bist_compare;
      bist_expect_delayed <= bist_expect;
      for (int k = 0; k < 4; k++) begin
        for (int g = 0; g < 16; g++) begin
          bist_group_mismatch[k][g] <= bist_compare_delayed
            && (bist_expect_delayed ? !(&sram_rdata[k][16 * g +: 16]) : (|sram_rdata[k][16 * g +: 16]));
        end
      end
    end
  end

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      bist_mismatch[k] = bist_group_mismatch[k] != 16'd0;
    end
  end

  // Exchange latency. A barrier that every participant reaches with one tag,
  // with no other command waiting in the cycle before, closes in the cycle
  // its last command arrives, and every barrier answers four cycles after
  // it closes: six cycles from the partition's command register.
  always_comb begin
    same_tags = 1'b1;
    for (int c = 0; c < 4; c++) begin
      if (present[c] && command_tag[c] != winner_tag) begin
        same_tags = 1'b0;
      end
    end
  end

  assign uncontended = any_present & (missing == 4'd0) & same_tags & (tag_fault == 4'd0)
    & ((present & command_new) != 4'd0) & quiet;

  assert property (@(posedge clk) disable iff (!rst_n) uncontended |-> close);

  assert property (@(posedge clk) disable iff (!rst_n)
    stage2_floor_load |-> !(stage2_valid && stage2_accumulate && stage2_beat == 4'd0));

  assert property (@(posedge clk) disable iff (!rst_n)
    $past(close, 4) && $past(rst_n, 1) && $past(rst_n, 2) && $past(rst_n, 3) && $past(rst_n, 4)
    |-> xc_valid == $past(took_part, 4));

endmodule
