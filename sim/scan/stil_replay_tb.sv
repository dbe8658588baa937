// Replays the events that scripts/test_description/stil_replay.py wrote
// from a STIL file of the hand-off: drives the design's inputs, compares its
// outputs at the strobes, and after every scan load checks that each cell
// and lockup of the chain description holds its bit.
`timescale 1ps/1ps

module stil_replay_tb;

  `include "stil_ports.svh"
  `include "stil_probes.svh"

  localparam int MOST_REPORTS = 20;
  localparam logic [3:0] DRIVE_0 = 4'd0;
  localparam logic [3:0] DRIVE_1 = 4'd1;
  localparam logic [3:0] COMPARE_0 = 4'd2;
  localparam logic [3:0] COMPARE_1 = 4'd3;
  localparam logic [3:0] PROBE_CHECK = 4'd4;
  localparam logic [3:0] LABEL = 4'd5;
  localparam logic [3:0] VECTOR = 4'd6;
  localparam logic [3:0] END = 4'd7;

  logic [63:0] events [EVENTS];
  logic [DRIVES-1:0] next_drive;
  int compares [OBSERVES];
  int wrong [OBSERVES];
  int reports = 0;
  int vector = -1;
  int label = -1;
  int label_vector = 0;

`ifdef STIL_PROBES
  logic [CHECKS-1:0] expected [PROBES + 1];
  int cells_checked = 0;
  int cells_wrong = 0;
  int chain_wrong [CHAINS];
`endif

  // Activity of the design over the shift of one load, for power. The
  // dump runs from $dumpvars to the end of the run, since this simulator
  // ignores $dumpoff, so the run ends with the window.
`ifdef ACTIVITY
  string activity_file;
  int activity_load = 2;
  int loads_done = 0;
  int window_vector = -1;
  longint window_start = -1;
  int window_vectors = 0;
  bit window_done = 0;
`endif

  // Clock cycles of a signal while it is high, for a figure of the RTL run
`ifdef BUSY_SIGNAL
  int busy_cycles = 0;
  always @(posedge `BUSY_CLOCK) begin
    if (`BUSY_SIGNAL === 1'b1) begin
      busy_cycles++;
    end
  end
`endif

  function automatic string place();
    if (label < 0) begin
      return $sformatf("vector %0d", vector);
    end
    return $sformatf("vector %0d ('%s' + %0d)", vector, label_text[label], vector - label_vector);
  endfunction

  task automatic compare(input int index, input logic value);
    compares[index]++;
    if (observe[index] !== value) begin
      wrong[index]++;
      if (reports < MOST_REPORTS) begin
        $display("FAIL at %0d ps, %s: %s is %b, expected %b", $time, place(), observe_name[index],
                 observe[index], value);
      end
      reports++;
    end
  endtask

`ifdef STIL_PROBES
  task automatic check_cells(input int check);
    for (int index = 0; index < PROBES; index++) begin
      cells_checked++;
      if (probe[index] !== expected[index][check]) begin
        cells_wrong++;
        chain_wrong[probe_chain[index]]++;
        if (reports < MOST_REPORTS) begin
          $display("FAIL after load %0d: chain %0d %s %s holds %b, expected %b", check + 1, probe_chain[index],
                   probe_position[index] < 0 ? "lockup" : $sformatf("position %0d", probe_position[index]),
                   probe_name[index], probe[index], expected[index][check]);
        end
        reports++;
      end
    end
  endtask
`endif

  initial begin
    string events_file;
    longint now;
    longint at;
    int first;
    int next;
    int failed;

    if (!$value$plusargs("events=%s", events_file)) begin
      $display("STIL REPLAY FAIL: no +events=FILE");
      $fatal(1);
    end
    // The file ends on the one END event, so a file of another length fails
    for (int index = 0; index < EVENTS; index++) begin
      events[index] = '0;
    end
    $readmemh(events_file, events);
    for (int index = 0; index < EVENTS; index++) begin
      if ((events[index][23:20] == END) != (index == EVENTS - 1)) begin
        $display("STIL REPLAY FAIL: %s does not hold the %0d events of this build", events_file, EVENTS);
        $fatal(1);
      end
    end
`ifdef ACTIVITY
    if (!$value$plusargs("activity=%s", activity_file)) begin
      $display("STIL REPLAY FAIL: no +activity=FILE");
      $fatal(1);
    end
    void'($value$plusargs("activity_load=%d", activity_load));
`endif
`ifdef STIL_PROBES
    begin
      string expect_file;
      if (!$value$plusargs("cells=%s", expect_file)) begin
        $display("STIL REPLAY FAIL: no +cells=FILE");
        $fatal(1);
      end
      for (int index = 0; index <= PROBES; index++) begin
        expected[index] = '0;
      end
      $readmemh(expect_file, expected);
      if (expected[PROBES] != '1) begin
        $display("STIL REPLAY FAIL: %s does not end after the %0d cells of this build", expect_file, PROBES);
        $fatal(1);
      end
    end
`endif

    // Events of one time: labels, compares and cell checks see the values
    // from before the drives of that time
    next_drive = '0;
    now = 0;
    next = 0;
`ifdef ACTIVITY
    while (next < EVENTS && !window_done) begin
`else
    while (next < EVENTS) begin
`endif
      at = longint'(events[next][63:24]);
      if (at > now) begin
        #(at - now);
        now = at;
      end
      first = next;
      while (next < EVENTS && longint'(events[next][63:24]) == at) begin
        next++;
      end
      for (int index = first; index < next; index++) begin
        case (events[index][23:20])
          VECTOR: begin
            vector++;
`ifdef ACTIVITY
            if (vector == window_vector) begin
              $dumpfile(activity_file);
              $dumpvars(0, u_design);
              window_start = now;
            end
            if (window_start >= 0 && !window_done) begin
              window_vectors++;
            end
`endif
          end
          LABEL: begin
            label = int'(events[index][19:0]);
            label_vector = vector + 1;
`ifdef ACTIVITY
            // The load's first vector raises scan_en, the shifts follow
            if (loads_done == activity_load - 1 && window_vector < 0) begin
              window_vector = label_vector + 1;
            end
`endif
          end
          COMPARE_0: compare(int'(events[index][19:0]), 1'b0);
          COMPARE_1: compare(int'(events[index][19:0]), 1'b1);
`ifdef STIL_PROBES
          PROBE_CHECK: begin
            check_cells(int'(events[index][19:0]));
`ifdef ACTIVITY
            loads_done++;
            if (loads_done == activity_load && window_start >= 0) begin
              window_done = 1;
            end
`endif
          end
`endif
          DRIVE_0, DRIVE_1, END: ;
          default: begin
            $display("STIL REPLAY FAIL: event %0d has code %0d", index, events[index][23:20]);
            $fatal(1);
          end
        endcase
      end
      for (int index = first; index < next; index++) begin
        if (events[index][23:20] == DRIVE_0 || events[index][23:20] == DRIVE_1) begin
          next_drive[events[index][19:0]] = events[index][20];
        end
      end
      drive = next_drive;
    end
    #1;

    // Results
    failed = 0;
    for (int index = 0; index < OBSERVES; index++) begin
      if (compares[index] != 0) begin
        $display("%s: %0d compares, %0d wrong", observe_name[index], compares[index], wrong[index]);
      end
      failed += wrong[index];
    end
    $display("FIGURE stil_vectors_replayed %0d", vector + 1);
    $display("FIGURE stil_compares_wrong %0d", failed);
`ifdef STIL_PROBES
    begin
      int passed;
      passed = 0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (chain_wrong[chain] == 0 && wrong[chain_observe[chain]] == 0) begin
          passed++;
        end else begin
          $display("FAIL chain %0d: %0d cell checks and %0d compares at %s wrong", chain, chain_wrong[chain],
                   wrong[chain_observe[chain]], observe_name[chain_observe[chain]]);
        end
      end
      $display("FIGURE scan_cells_checked %0d", cells_checked);
      $display("FIGURE scan_cells_wrong %0d", cells_wrong);
      $display("FIGURE scan_shift_chains_passed %0d", passed);
      failed += cells_wrong;
    end
`endif
`ifdef BUSY_SIGNAL
    $display("FIGURE bist_busy_cycles %0d", busy_cycles);
`endif
`ifdef ACTIVITY
    if (!window_done) begin
      $display("STIL REPLAY FAIL: no activity recorded, the pattern has no load %0d after a label", activity_load);
      $fatal(1);
    end
    $display("FIGURE activity_load %0d", activity_load);
    $display("FIGURE activity_start_ps %0d", window_start);
    $display("FIGURE activity_window_ps %0d", now - window_start);
    $display("FIGURE activity_vectors %0d", window_vectors);
`endif
    if (failed != 0) begin
      $display("STIL REPLAY FAIL: %0d mismatches", failed);
      $fatal(1);
    end
    $display("STIL REPLAY PASS");
    $finish;
  end

endmodule
