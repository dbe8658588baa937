`timescale 1ns/1ps

// Front-end source of one receive chain. It plays the chain's input beats in
// order, each line a tag and 128 bits of bins, and holds every beat until
// fe_ready takes it. The scenario steers it through stop_beat, gap_percent,
// paused and restart_beat.
module csm_tb_source #(
  parameter int CHAIN = 0
) (
  input  logic         clk,
  input  logic         fe_ready,
  output logic         fe_valid,
  output logic [127:0] fe_data,
  output logic         fe_last,
  output logic [5:0]   fe_tag
);

  import csm_tb_pkg::*;

  logic [135:0] beats [MAX_IN_LINES];
  int lines = 0;
  int next_beat = 0;
  int stop_beat = 0;
  int gap_percent = 0;
  int restart_beat = -1;
  bit paused = 1'b0;

  // A framing fault: fe_last on this beat of this estimate instead of on
  // its last beat
  int framing_estimate = -1;
  int framing_beat = 0;
  int accepted = 0;
  bit moved;
  bit holding;

  // clk cycle of each estimate's first and last accepted beat, -1 before
  longint first_cycle [MAX_ESTIMATES];
  longint last_cycle [MAX_ESTIMATES];

  function automatic void load(string folder, int estimates);
    string file;

    file = $sformatf("%s/fe%0d.mem", folder, CHAIN);
    lines = estimates * IN_BEATS;
    if (estimates > MAX_ESTIMATES) begin
      error($sformatf("%s holds %0d estimates, the bench takes %0d", file, estimates, MAX_ESTIMATES));
      lines = MAX_IN_LINES;
    end
    if (lines > 0) begin
      $readmemh(file, beats, 0, lines - 1);
    end
  endfunction

  function automatic bit finished();
    return next_beat >= stop_beat || next_beat >= lines;
  endfunction

  initial begin
    fe_valid = 1'b0;
    fe_data = '0;
    fe_last = 1'b0;
    fe_tag = '0;
    for (int e = 0; e < MAX_ESTIMATES; e++) begin
      first_cycle[e] = -1;
      last_cycle[e] = -1;
    end

    forever begin
      @(posedge clk);
      moved = fe_valid === 1'b1 && fe_ready === 1'b1;
      if (moved) begin
        if (next_beat % IN_BEATS == 0) begin
          first_cycle[next_beat / IN_BEATS] = cycle;
        end
        if (next_beat % IN_BEATS == IN_BEATS - 1) begin
          last_cycle[next_beat / IN_BEATS] = cycle;
        end
        next_beat++;
        accepted++;
      end

      #(DRIVE_DELAY);
      holding = fe_valid && !moved;

      // Core reset: the beat in hand is dropped with its estimate
      if (restart_beat >= 0) begin
        next_beat = restart_beat;
        restart_beat = -1;
        holding = 1'b0;
      end

      if (paused) begin
        holding = 1'b0;
        fe_valid = 1'b0;
      end else if (!holding) begin
        if (!finished() && $urandom_range(99) >= gap_percent) begin
          fe_valid = 1'b1;
          fe_tag = beats[next_beat][133:128];
          fe_data = beats[next_beat][127:0];
          if (next_beat / IN_BEATS == framing_estimate) begin
            fe_last = next_beat % IN_BEATS == framing_beat;
          end else begin
            fe_last = next_beat % IN_BEATS == IN_BEATS - 1;
          end
        end else begin
          // Junk while idle, which the design must not take
          fe_valid = 1'b0;
          fe_tag = 6'($urandom);
          fe_data = {$urandom, $urandom, $urandom, $urandom};
          fe_last = 1'($urandom);
        end
      end
    end
  end

endmodule
