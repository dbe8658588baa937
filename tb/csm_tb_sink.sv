`timescale 1ns/1ps

// Detector sink and scoreboard. Every det beat is compared, bit for bit, with
// the next expected beat of its chain; an estimate must come whole, and
// det_* must hold while det_valid waits for det_ready. Each estimate is
// logged for the round-robin and throughput checks of the top.
module csm_tb_sink (
  input  logic         clk,
  input  logic         det_valid,
  output logic         det_ready,
  input  logic [255:0] det_data,
  input  logic         det_last,
  input  logic [1:0]   det_chain,
  input  logic [5:0]   det_tag,
  input  logic [15:0]  det_noise
);

  import csm_tb_pkg::*;

  localparam int MAX_LOG = 4 * MAX_ESTIMATES;

  logic [279:0] expected0 [MAX_OUT_LINES];
  logic [279:0] expected1 [MAX_OUT_LINES];
  logic [279:0] expected2 [MAX_OUT_LINES];
  logic [279:0] expected3 [MAX_OUT_LINES];
  int lines [4] = '{0, 0, 0, 0};
  int pointer [4] = '{0, 0, 0, 0};

  // Scenario controls; without check_data only the framing of each
  // estimate is compared, and framing_only does that for one estimate
  bit checking = 1'b0;
  bit check_data = 1'b1;
  bit framing_only [4][MAX_ESTIMATES];
  int ready_percent = 100;
  bit ready_hold = 1'b0;

  // Estimate being received, -1 between estimates
  int current = -1;
  bit announced = 1'b0;
  longint announce_cycle;

  // Previous cycle, for the hold rule
  bit held = 1'b0;
  logic [255:0] held_data;
  logic held_last;
  logic [1:0] held_chain;
  logic [5:0] held_tag;
  logic [15:0] held_noise;

  // Estimates in arrival order
  int log_count = 0;
  int log_chain [MAX_LOG];
  int log_index [MAX_LOG];
  longint log_announce [MAX_LOG];
  longint log_end [MAX_LOG];

  // Per chain: end of each received estimate
  longint end_cycle [4][MAX_ESTIMATES];
  int received [4];

  function automatic void load(string folder, int chain, int estimates);
    string file;

    file = $sformatf("%s/det%0d.mem", folder, chain);
    lines[chain] = estimates * OUT_BEATS;
    if (estimates > MAX_ESTIMATES) begin
      error($sformatf("%s holds %0d estimates, the bench takes %0d", file, estimates, MAX_ESTIMATES));
      lines[chain] = MAX_OUT_LINES;
    end
    if (lines[chain] > 0) begin
      case (chain)
        0: $readmemh(file, expected0, 0, lines[chain] - 1);
        1: $readmemh(file, expected1, 0, lines[chain] - 1);
        2: $readmemh(file, expected2, 0, lines[chain] - 1);
        default: $readmemh(file, expected3, 0, lines[chain] - 1);
      endcase
    end
  endfunction

  function automatic logic [279:0] expected_line(int chain, int line);
    case (chain)
      0: return expected0[line];
      1: return expected1[line];
      2: return expected2[line];
      default: return expected3[line];
    endcase
  endfunction

  function automatic bit complete();
    for (int c = 0; c < 4; c++) begin
      if (pointer[c] < lines[c]) begin
        return 1'b0;
      end
    end
    return current < 0;
  endfunction

  function automatic int beats_received();
    return pointer[0] + pointer[1] + pointer[2] + pointer[3];
  endfunction

  // Core reset: an estimate in hand is dropped and the chain's expected
  // beats continue at its next whole estimate.
  function automatic void drop_partial();
    if (current >= 0) begin
      pointer[current] = (pointer[current] / OUT_BEATS) * OUT_BEATS;
    end
    current = -1;
    announced = 1'b0;
    held = 1'b0;
  endfunction

  function automatic void compare(int chain);
    logic [279:0] line;
    logic expected_last;
    bit data_defined;
    int beat;

    line = expected_line(chain, pointer[chain]);
    beat = pointer[chain] % OUT_BEATS;
    expected_last = beat == OUT_BEATS - 1;
    data_defined = check_data && !framing_only[chain][pointer[chain] / OUT_BEATS];

    if (det_tag !== line[277:272]) begin
      error($sformatf("chain %0d estimate %0d beat %0d: det_tag expected 0x%02h, got 0x%02h",
                      chain, pointer[chain] / OUT_BEATS, beat, line[277:272], det_tag));
    end
    if (data_defined && det_noise !== line[271:256]) begin
      error($sformatf("chain %0d estimate %0d beat %0d: det_noise expected 0x%04h, got 0x%04h",
                      chain, pointer[chain] / OUT_BEATS, beat, line[271:256], det_noise));
    end
    if (det_last !== expected_last) begin
      error($sformatf("chain %0d estimate %0d beat %0d: det_last expected %0d, got %0d",
                      chain, pointer[chain] / OUT_BEATS, beat, expected_last, det_last));
    end
    if (data_defined && det_data !== line[255:0]) begin
      for (int q = 0; q < 8; q++) begin
        if (det_data[32 * q +: 32] !== line[32 * q +: 32]) begin
          error($sformatf("chain %0d estimate %0d beat %0d: det_data bin %0d expected 0x%08h, got 0x%08h",
                          chain, pointer[chain] / OUT_BEATS, beat, 8 * beat + q,
                          line[32 * q +: 32], det_data[32 * q +: 32]));
          break;
        end
      end
    end
  endfunction

  function automatic void accept();
    int chain;

    chain = int'(det_chain);
    if (current < 0) begin
      if (pointer[chain] >= lines[chain]) begin
        error($sformatf("det beat of chain %0d (tag 0x%02h), which has no estimate due (%0d of %0d beats received)",
                        chain, det_tag, pointer[chain], lines[chain]));
        return;
      end
      current = chain;
      if (log_count < MAX_LOG) begin
        log_chain[log_count] = chain;
        log_index[log_count] = pointer[chain] / OUT_BEATS;
        log_announce[log_count] = announce_cycle;
        log_end[log_count] = -1;
        log_count++;
      end
    end else if (chain != current) begin
      error($sformatf("det beat of chain %0d inside chain %0d's estimate at its beat %0d",
                      chain, current, pointer[current] % OUT_BEATS));
      return;
    end

    compare(chain);
    pointer[chain]++;
    if (pointer[chain] % OUT_BEATS == 0) begin
      end_cycle[chain][pointer[chain] / OUT_BEATS - 1] = cycle;
      received[chain]++;
      if (log_count > 0) begin
        log_end[log_count - 1] = cycle;
      end
      current = -1;
      announced = 1'b0;
    end
  endfunction

  // Checks, at every clk edge once reset has acted
  always @(posedge clk) begin
    if (checking) begin
      if ($isunknown(det_valid)) begin
        error("det_valid is unknown");
      end else begin
        if (held) begin
          if (det_valid !== 1'b1) begin
            error("det_valid fell while det_ready was low");
          end else if (det_data !== held_data || det_last !== held_last || det_chain !== held_chain
                       || det_tag !== held_tag || det_noise !== held_noise) begin
            error($sformatf("det_* changed while det_valid waited for det_ready (chain %0d->%0d, tag 0x%02h->0x%02h, noise 0x%04h->0x%04h, last %0d->%0d, data %s)",
                            held_chain, det_chain, held_tag, det_tag, held_noise, det_noise, held_last, det_last,
                            det_data === held_data ? "same" : "changed"));
          end
        end

        if (det_valid) begin
          if ($isunknown({det_data, det_last, det_chain, det_tag, det_noise, det_ready})) begin
            error("det_* unknown while det_valid is high");
          end else begin
            if (current < 0 && !announced) begin
              announced = 1'b1;
              announce_cycle = cycle;
            end
            if (det_ready) begin
              accept();
            end
          end
        end

        held = det_valid === 1'b1 && det_ready === 1'b0;
        held_data = det_data;
        held_last = det_last;
        held_chain = det_chain;
        held_tag = det_tag;
        held_noise = det_noise;
      end
    end else begin
      held = 1'b0;
    end
  end

  // det_ready
  initial begin
    det_ready = 1'b0;
    for (int c = 0; c < 4; c++) begin
      received[c] = 0;
      for (int e = 0; e < MAX_ESTIMATES; e++) begin
        end_cycle[c][e] = -1;
        framing_only[c][e] = 1'b0;
      end
    end

    forever begin
      @(posedge clk);
      #(DRIVE_DELAY);
      det_ready = !ready_hold && $urandom_range(99) < ready_percent;
    end
  end

endmodule
