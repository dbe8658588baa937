// Input side of the block. Each chain's stream enters a skid buffer at the
// west edge, and the east partitions get one more register stage for the
// distance. An estimate's first beat enters the register toward the
// partition only once the partition is ready for it, so the partition
// starts the estimate in the next cycle. The ingress numbers the estimate
// then, drives its number and configuration on cfg_*, and keeps a record of
// each partition's started estimate for the profile engine. Estimates are
// delimited by count, 256 beats each. Beat 255 of the front-end count is
// marked in a bit that travels with the beat, and fe_last only passes
// through to the partition, which checks it. Configuration changes are
// numbered as the Rondavel-CSM specification describes under Configuration,
// and a BIST drain closes each input at an estimate boundary.
module csm_ingress
  import csm_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic [3:0] fe_valid,
  output logic [3:0] fe_ready,
  input  logic [3:0][127:0] fe_data,
  input  logic [3:0] fe_last,
  input  logic [3:0][5:0] fe_tag,

  output logic [3:0] in_valid,
  input  logic [3:0] in_ready,
  output logic [3:0][127:0] in_data,
  output logic [3:0] in_last,
  output logic [3:0][5:0] in_tag,
  output logic [3:0][7:0] cfg_estimate,
  output logic [3:0][1:0] cfg_iterations,
  output logic [3:0][7:0] cfg_threshold,

  input  logic config_valid,
  output logic config_ready,
  input  logic config_writing,
  input  logic [3:0] config_mask,
  input  logic [1:0] config_iterations,
  input  logic [2:0] config_avg_shift,
  input  logic [7:0] config_threshold,
  input  logic [15:0] config_timeout,

  input  logic drain_request,
  output logic drain_closed,
  output logic inputs_closed,

  output logic [3:0] record_valid,
  output logic [3:0][7:0] record_number,
  output logic [3:0][3:0] record_mask,
  output logic [3:0][2:0] record_avg_shift,
  output logic [3:0][15:0] record_timeout,

  input  logic joined_valid,
  input  logic [7:0] joined_estimate,
  input  logic [3:0] joined_chains,
  input  logic [3:0] chain_busy,
  input  logic engine_idle
);

  localparam int BEAT_BITS = 128 + 1 + 6 + 1;

  // Cycles that a late chain's first beat waits for an enabled chain to
  // start the late target (below)
  localparam int LATE_HOLD = 1024;

  // Cycles that the first beats taken at rest wait for a write made with
  // them to be seen (below)
  localparam int REST_HOLD = 5;

  // Configuration sets: active, and pending from estimate number E on
  logic configured;
  logic pending;
  logic [7:0] change_number;
  logic [3:0] active_mask;
  logic [1:0] active_iterations;
  logic [2:0] active_avg_shift;
  logic [7:0] active_threshold;
  logic [15:0] active_timeout;
  logic [3:0] pending_mask;
  logic [1:0] pending_iterations;
  logic [2:0] pending_avg_shift;
  logic [7:0] pending_threshold;
  logic [15:0] pending_timeout;

  // Per chain numbering
  logic [3:0][7:0] next_number;
  logic [3:0] committed;
  logic [3:0][3:0] estimate_mask;
  logic [3:0][2:0] estimate_avg_shift;
  logic [3:0][15:0] estimate_timeout;
  logic [3:0] delivering;
  logic [3:0] ready_seen;
  logic [3:0][7:0] taken_count;
  logic [3:0] fe_between;
  logic [3:0] fe_final;

  // Per chain combinational
  logic [3:0] uses_pending;
  logic [3:0][3:0] number_mask;
  logic [3:0][1:0] number_iterations;
  logic [3:0][2:0] number_avg_shift;
  logic [3:0][7:0] number_threshold;
  logic [3:0][15:0] number_timeout;
  logic [3:0] enabled;
  logic [3:0] allow;
  logic [3:0] start_allowed;
  logic [3:0] facing_valid;
  logic [3:0] facing_final;
  logic [3:0] facing_source;
  logic [3:0] entering_first;
  logic [3:0] hold;
  logic [3:0] commit;
  logic [3:0] accept;
  logic [3:0] begin_estimate;
  logic [3:0] fe_take;
  logic [3:0] fe_between_next;
  logic [3:0] open;
  logic [3:0] closed;

  // Change bookkeeping
  logic [3:0] change_chains;
  logic [3:0] change_candidates;
  logic [3:0][3:0] next_order;
  logic [3:0] change_pick;
  logic [7:0] change_next;
  logic [7:0] change_target;
  logic [3:0] active_pick;
  logic [7:0] active_next;
  logic [3:0] reached;
  logic [3:0] past_change;
  logic [3:0] drain_candidates;
  logic [3:0] within_drain;
  logic [3:0] allow_next;
  logic event_seen;
  logic settled;
  logic state_event;
  logic accept_change;
  logic replace_change;
  logic promote_ready;
  logic promote;
  logic quiet;
  logic rest_next;
  logic [2:0] rest_wait;
  logic rest_recent;
  logic rest_write;
  logic settling;
  logic rest_change;

  // Renumbering after a missed barrier
  logic [7:0] joined_next;
  logic [3:0] miss;
  logic next_begun;
  logic [3:0] late;
  logic [3:0][10:0] late_wait;
  logic [3:0] late_held;
  logic [3:0] stepped;
  logic [3:0][7:0] late_target;
  logic [3:0][3:0] starts_target;
  logic [3:0] target_pending;
  logic [3:0] rejoin;
  logic [3:0] start_pending;
  logic [3:0][7:0] start_number;

  function automatic logic newer(input logic [7:0] a, input logic [7:0] b);
    logic [7:0] difference;
    difference = a - b;
    return (difference != 8'd0) && (difference < 8'd128);
  endfunction

  function automatic logic at_or_after(input logic [7:0] a, input logic [7:0] b);
    logic [7:0] difference;
    difference = a - b;
    return difference < 8'd128;
  endfunction

  // Configuration of each chain's next estimate, by its number. The set
  // that a chain's start takes follows the number that it starts, which
  // is its late target when it rejoins (below).
  always_comb begin
    for (int c = 0; c < 4; c++) begin
      uses_pending[c] = pending & at_or_after(next_number[c], change_number);
      start_pending[c] = rejoin[c] ? target_pending[c] : uses_pending[c];
      start_number[c] = rejoin[c] ? late_target[c] : next_number[c];
      number_mask[c] = start_pending[c] ? pending_mask : active_mask;
      number_iterations[c] = start_pending[c] ? pending_iterations : active_iterations;
      number_avg_shift[c] = start_pending[c] ? pending_avg_shift : active_avg_shift;
      number_threshold[c] = start_pending[c] ? pending_threshold : active_threshold;
      number_timeout[c] = start_pending[c] ? pending_timeout : active_timeout;
      enabled[c] = (uses_pending[c] ? pending_mask[c] : active_mask[c]);
      reached[c] = at_or_after(next_number[c], change_number);
      past_change[c] = newer(next_number[c], change_number);
    end
  end

  // Every change of the numbering state blocks first beats, changes and
  // promotions in the next cycle, so that the registered checks below have
  // seen it when any of them is taken.
  assign state_event = (commit != 4'd0) | (miss != 4'd0) | accept_change | promote;
  assign settled = !event_seen;

  // A drain lets each enabled chain start estimates up to the newest number
  // that an enabled chain has started. A number is not newer than the
  // newest of a set exactly when it is not newer than one of them, since
  // the numbers of enabled chains lie within a few of each other, which
  // keeps the comparisons side by side.
  always_comb begin
    for (int c = 0; c < 4; c++) begin
      drain_candidates[c] = committed[c] & estimate_mask[c][c];
    end
    for (int c = 0; c < 4; c++) begin
      within_drain[c] = 1'b0;
      for (int d = 0; d < 4; d++) begin
        if (drain_candidates[d] && !newer(next_number[c], cfg_estimate[d])) begin
          within_drain[c] = 1'b1;
        end
      end
      allow_next[c] = enabled[c] & within_drain[c];
    end
  end

  // A chain behind the newest number may still start it while some chain
  // has an estimate in hand. Once none has and the engine is idle, no
  // barrier waits for it, so it closes too, and a silent chain does not
  // hold the drain.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_seen <= 1'b0;
      allow <= '0;
      quiet <= 1'b0;
      ready_seen <= '0;
    end else begin
      event_seen <= state_event;
      allow <= allow_next;
      quiet <= (chain_busy == 4'd0) & engine_idle;
      ready_seen <= in_ready & ~accept;
    end
  end

  // The block is at rest when no partition has an estimate in hand, the
  // engine is idle, and no beat of an estimate is in the ingress or on its
  // way: every front-end count stands between estimates. A configuration
  // write taken at rest takes the front ends as in step (below).
  //
  //
  // A write made at rest reaches the core well after its data phase, and
  // the front ends may offer their next estimates at once. config_writing
  // is seen within three cycles of the data phase and stays high until
  // the set is in. So the first beats taken at rest wait REST_HOLD cycles
  // (rest_recent), and if a write is seen meanwhile (rest_write), they
  // wait until it is in, and the write is taken as made at rest. No
  // estimate starts while settling, so the numbers stand as at rest.
  assign rest_next = (chain_busy == 4'd0) & engine_idle & (delivering == 4'd0) & (facing_valid == 4'd0)
    & (fe_between == 4'hf);
  assign rest_recent = rest_wait != 3'd0;
  assign settling = rest_recent | rest_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rest_wait <= '0;
      rest_write <= 1'b0;
    end else begin
      if (rest_next) begin
        rest_wait <= 3'(REST_HOLD);
      end else if (rest_recent) begin
        rest_wait <= rest_wait - 3'd1;
      end
      rest_write <= config_writing & settling;
    end
  end

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      start_allowed[c] = configured & settled & !settling & !accept_change & !promote & !joined_valid & ready_seen[c]
        & (!drain_request | (allow[c] & !quiet));
    end
  end

  // A chain left out of beat 0 of an estimate that it has not started is
  // late for it: its late target is the number after it. Its first beat
  // then waits up to LATE_HOLD cycles (late_held). From the cycle in which
  // a chain enabled for its next estimate starts the target or a later
  // one, the late chain is renumbered to the target (rejoin), so that a
  // front end that skipped the estimate joins the others' next barrier
  // also when it offers its estimate a little before them. Started after
  // the wait and before any such start, the estimate is the late one
  // itself, numbered n and answered alone. If an enabled chain has
  // already started the target when beat 0 closes, the late chain is
  // renumbered at once. Every other chain has either started that
  // estimate or not yet reached it, and is left alone.
  assign joined_next = joined_estimate + 8'd1;

  always_comb begin
    next_begun = 1'b0;
    for (int d = 0; d < 4; d++) begin
      if (enabled[d] && newer(next_number[d], joined_next)) begin
        next_begun = 1'b1;
      end
    end
    for (int c = 0; c < 4; c++) begin
      miss[c] = joined_valid & !joined_chains[c] & newer(joined_next, next_number[c]);
      rejoin[c] = 1'b0;
      for (int d = 0; d < 4; d++) begin
        if (d != c && commit[d] && starts_target[c][d]) begin
          rejoin[c] = late[c];
        end
      end
    end
  end

  // Compared a cycle ahead, which is exact whenever a chain starts, since
  // the cycle before a start holds no numbering event
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      starts_target <= '0;
      target_pending <= '0;
    end else begin
      for (int c = 0; c < 4; c++) begin
        target_pending[c] <= pending & at_or_after(late_target[c], change_number);
        for (int d = 0; d < 4; d++) begin
          starts_target[c][d] <= enabled[d] & at_or_after(next_number[d], late_target[c]);
        end
      end
    end
  end

  // A change takes the newest next number of the chains enabled in the
  // active or the new set, or of all chains when neither enables one, and
  // is taken when none is pending or replaces the pending one while no
  // chain has started its number. Taken at rest or while settling, it is
  // a new change in any case, and every chain enabled in either set moves
  // to its number.
  // The engine's events and the numbering's own keep it out of cycles in
  // which the numbers move.
  assign change_chains = active_mask | config_mask;
  assign change_candidates = (change_chains == 4'd0) ? 4'hf : change_chains;

  // The order of the next numbers is registered, which is exact whenever a
  // change can be taken, since the cycle before holds no numbering event.
  // The pick then takes no subtraction.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_order <= '0;
    end else begin
      for (int c = 0; c < 4; c++) begin
        for (int d = 0; d < 4; d++) begin
          next_order[c][d] <= newer(next_number[c], next_number[d]);
        end
      end
    end
  end

  always_comb begin
    change_next = '0;
    for (int c = 0; c < 4; c++) begin
      change_pick[c] = change_candidates[c];
      for (int d = 0; d < 4; d++) begin
        if (d < c && change_candidates[d] && !next_order[c][d]) begin
          change_pick[c] = 1'b0;
        end
        if (d > c && change_candidates[d] && next_order[d][c]) begin
          change_pick[c] = 1'b0;
        end
      end
      change_next = change_next | (change_pick[c] ? next_number[c] : 8'd0);
    end
  end

  // The newest next number of the chains enabled in the active set, which
  // a chain that the change enables takes if it is behind it
  always_comb begin
    active_next = '0;
    for (int c = 0; c < 4; c++) begin
      active_pick[c] = active_mask[c];
      for (int d = 0; d < 4; d++) begin
        if (d < c && active_mask[d] && !next_order[c][d]) begin
          active_pick[c] = 1'b0;
        end
        if (d > c && active_mask[d] && next_order[d][c]) begin
          active_pick[c] = 1'b0;
        end
      end
      active_next = active_next | (active_pick[c] ? next_number[c] : 8'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      config_ready <= 1'b0;
    end else begin
      config_ready <= !state_event & (!configured | !pending | (past_change == 4'd0) | rest_next
        | (config_writing & settling));
    end
  end

  assign accept_change = config_valid & config_ready & !joined_valid;
  assign rest_change = accept_change & configured & settling;
  assign replace_change = accept_change & configured & pending & !settling;
  assign change_target = replace_change ? change_number : change_next;

  // The pending set becomes the active one once every chain enabled in
  // either set will start E or later. A chain enabled in neither set keeps
  // its number, and an estimate that it starts from then on takes the new
  // set whatever its number.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      promote_ready <= 1'b0;
    end else begin
      promote_ready <= pending & (((active_mask | pending_mask) & ~reached) == 4'd0);
    end
  end

  assign promote = promote_ready & settled & !accept_change & !joined_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      configured <= 1'b0;
      pending <= 1'b0;
      change_number <= '0;
      active_mask <= '0;
      active_iterations <= '0;
      active_avg_shift <= '0;
      active_threshold <= '0;
      active_timeout <= '0;
      pending_mask <= '0;
      pending_iterations <= '0;
      pending_avg_shift <= '0;
      pending_threshold <= '0;
      pending_timeout <= '0;
    end else begin
      if (accept_change && !configured) begin
        configured <= 1'b1;
        active_mask <= config_mask;
        active_iterations <= config_iterations;
        active_avg_shift <= config_avg_shift;
        active_threshold <= config_threshold;
        active_timeout <= config_timeout;
      end else if (accept_change) begin
        pending <= 1'b1;
        change_number <= change_target;
        pending_mask <= config_mask;
        pending_iterations <= config_iterations;
        pending_avg_shift <= config_avg_shift;
        pending_threshold <= config_threshold;
        pending_timeout <= config_timeout;
      end else if (promote) begin
        pending <= 1'b0;
        active_mask <= pending_mask;
        active_iterations <= pending_iterations;
        active_avg_shift <= pending_avg_shift;
        active_threshold <= pending_threshold;
        active_timeout <= pending_timeout;
      end
    end
  end

  // Chains
  for (genvar c = 0; c < 4; c++) begin : g_chain
    logic [BEAT_BITS-1:0] facing_data;
    logic enabled_by_change;
    logic behind_active;

    assign fe_take[c] = fe_valid[c] & fe_ready[c];
    assign fe_between_next[c] = fe_take[c] ? fe_final[c] : fe_between[c];

    // A drain closes the front-end side after beat 255 of the final
    // estimate, so that no beat of a later one is taken.
    assign open[c] = configured & !(drain_request & fe_between_next[c] & !allow[c]);

    if (c == 1 || c == 3) begin : g_east
      logic skid_valid;
      logic skid_ready;
      /* verilator lint_off UNUSEDSIGNAL */
      logic skid_second;
      /* verilator lint_on UNUSEDSIGNAL */
      logic [BEAT_BITS-1:0] skid_data;
      logic stage_valid;
      logic stage_load;
      logic stage_clock;

      csm_skid #(
        .WIDTH(BEAT_BITS)
      ) u_skid (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .open(open[c]),
        .hold(1'b0),
        .indirect(1'b0),
        .in_valid(fe_valid[c]),
        .in_ready(fe_ready[c]),
        .in_data({fe_final[c], fe_tag[c], fe_last[c], fe_data[c]}),
        .out_valid(skid_valid),
        .out_ready(skid_ready),
        .out_data(skid_data),
        .skid_valid(skid_second)
      );

      assign skid_ready = (!stage_valid | in_ready[c]) & !hold[c];
      assign stage_load = skid_valid & skid_ready;

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          stage_valid <= 1'b0;
        end else begin
          stage_valid <= stage_load | (stage_valid & !in_ready[c]);
        end
      end

      csm_clock_gate u_stage_gate (
        .clk(clk),
        .enable(stage_load),
        .scan_en(scan_en),
        .gclk(stage_clock)
      );

      always_ff @(posedge stage_clock) begin
        facing_data <= skid_data;
      end

      assign facing_valid[c] = stage_valid;
      assign facing_source[c] = skid_valid;
    end else begin : g_west
      csm_skid #(
        .WIDTH(BEAT_BITS)
      ) u_skid (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .open(open[c]),
        .hold(hold[c]),
        .indirect(entering_first[c]),
        .in_valid(fe_valid[c]),
        .in_ready(fe_ready[c]),
        .in_data({fe_final[c], fe_tag[c], fe_last[c], fe_data[c]}),
        .out_valid(facing_valid[c]),
        .out_ready(in_ready[c]),
        .out_data(facing_data),
        .skid_valid(facing_source[c])
      );
    end

    assign in_valid[c] = facing_valid[c];
    assign in_data[c] = facing_data[127:0];
    assign in_last[c] = facing_data[128];
    assign in_tag[c] = facing_data[134:129];
    assign facing_final[c] = facing_data[135];

    // The beat entering the register toward the partition starts an
    // estimate when the one before it was beat 255. Such a beat enters
    // only an empty register, only from a register, so that numbering it
    // depends on no port of this cycle, and only after the partition has
    // shown in_ready, which then stays high until the beat is taken.
    assign entering_first[c] = facing_valid[c] ? facing_final[c] : !delivering[c];
    assign late_held[c] = late[c] & (late_wait[c] != 11'(LATE_HOLD));
    assign hold[c] = entering_first[c] & (facing_valid[c] | !start_allowed[c] | late_held[c]);
    assign commit[c] = entering_first[c] & !hold[c] & facing_source[c];
    assign accept[c] = facing_valid[c] & in_ready[c];
    assign begin_estimate[c] = accept[c] & !delivering[c];
    assign closed[c] = !delivering[c] & !facing_valid[c] & (!allow[c] | quiet);

    // A chain that a change enables keeps its own next number when it has
    // reached it by starting the estimate before (stepped), since its
    // front end is then in step and its next estimate belongs with the
    // others' estimate of that number. A chain whose number stands from
    // reset or a renumbering, as after an idle spell out of the mask,
    // takes the newest next number of the chains enabled in the active
    // set when it is behind it, so that it joins their next barrier. A
    // change taken at rest moves every chain enabled in either set to E,
    // the newest next number of those chains, which puts them in step.
    //
    // A chain left out of beat 0 of n is late for it, and its number is
    // moved up to n if it was further behind.
    assign enabled_by_change = accept_change & configured & config_mask[c] & !active_mask[c];
    assign behind_active = (active_mask != 4'd0) & !stepped[c] & newer(active_next, next_number[c]);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        next_number[c] <= '0;
        committed[c] <= 1'b0;
        record_valid[c] <= 1'b0;
        late[c] <= 1'b0;
        late_target[c] <= '0;
        stepped[c] <= 1'b0;
      end else begin
        if (miss[c] && next_begun) begin
          next_number[c] <= joined_next;
          late[c] <= 1'b0;
          stepped[c] <= 1'b0;
        end else if (miss[c]) begin
          next_number[c] <= joined_estimate;
          late[c] <= 1'b1;
          late_target[c] <= joined_next;
          stepped[c] <= stepped[c] & (next_number[c] == joined_estimate);
        end else if (rest_change && change_chains[c]) begin
          next_number[c] <= change_next;
          late[c] <= 1'b0;
          stepped[c] <= 1'b0;
        end else if (enabled_by_change && behind_active) begin
          next_number[c] <= active_next;
          late[c] <= late[c] & newer(late_target[c], active_next);
          stepped[c] <= 1'b0;
        end else if (commit[c]) begin
          next_number[c] <= start_number[c] + 8'd1;
          late[c] <= 1'b0;
          stepped[c] <= 1'b1;
        end else if (rejoin[c]) begin
          next_number[c] <= late_target[c];
          late[c] <= 1'b0;
          stepped[c] <= 1'b0;
        end
        if (commit[c]) begin
          committed[c] <= 1'b1;
        end
        if (begin_estimate[c]) begin
          record_valid[c] <= 1'b1;
        end
      end
    end

    // Cycles for which a late chain's first beat has waited
    always_ff @(posedge clk) begin
      if (!rst_n || !late[c]) begin
        late_wait[c] <= '0;
      end else if (late_held[c] && entering_first[c] && facing_source[c]) begin
        late_wait[c] <= late_wait[c] + 11'd1;
      end
    end

    // Front-end beat count, fe_final while beat 255 is next
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        taken_count[c] <= '0;
        fe_between[c] <= 1'b1;
        fe_final[c] <= 1'b0;
        delivering[c] <= 1'b0;
      end else begin
        fe_between[c] <= fe_between_next[c];
        if (fe_take[c]) begin
          taken_count[c] <= taken_count[c] + 8'd1;
          fe_final[c] <= taken_count[c] == 8'd254;
        end
        if (accept[c]) begin
          delivering[c] <= !facing_final[c];
        end
      end
    end

    // Number and configuration of the estimate being delivered
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        cfg_estimate[c] <= '0;
        cfg_iterations[c] <= '0;
        cfg_threshold[c] <= '0;
        estimate_mask[c] <= '0;
        estimate_avg_shift[c] <= '0;
        estimate_timeout[c] <= '0;
      end else if (commit[c]) begin
        cfg_estimate[c] <= start_number[c];
        cfg_iterations[c] <= (number_iterations[c] == 2'd0) ? 2'd1 : number_iterations[c];
        cfg_threshold[c] <= number_threshold[c];
        estimate_mask[c] <= number_mask[c];
        estimate_avg_shift[c] <= number_avg_shift[c];
        estimate_timeout[c] <= number_timeout[c];
      end
    end

    // Record of the estimate the partition has started
    always_ff @(posedge clk) begin
      if (begin_estimate[c]) begin
        record_number[c] <= cfg_estimate[c];
        record_mask[c] <= estimate_mask[c];
        record_avg_shift[c] <= estimate_avg_shift[c];
        record_timeout[c] <= estimate_timeout[c];
      end
    end
  end

  assign drain_closed = drain_request & (closed == 4'hf);
  assign inputs_closed = !configured | drain_closed;

endmodule
