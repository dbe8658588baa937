// Capture patterns of a level's STIL on its netlist: the events of
// scripts/test_description/stil_replay.py driven and compared as in
// sim/scan/stil_replay_tb.sv, with every scan cell written out after each
// capture for scripts/test_description/capture_patterns.py to judge.
`timescale 1ps/1ps

module capture_replay_tb;

  `include "stil_ports.svh"
  `include "stil_probes.svh"

  localparam logic [3:0] DRIVE_0 = 4'd0;
  localparam logic [3:0] DRIVE_1 = 4'd1;
  localparam logic [3:0] COMPARE_0 = 4'd2;
  localparam logic [3:0] COMPARE_1 = 4'd3;
  localparam logic [3:0] PROBE_CHECK = 4'd4;
  localparam logic [3:0] LABEL = 4'd5;
  localparam logic [3:0] VECTOR = 4'd6;
  localparam logic [3:0] END = 4'd7;

  logic [63:0] events [EVENTS];
  logic [CHECKS-1:0] expected [PROBES + 1];
  logic [DRIVES-1:0] next_drive;
  int results;
  int compares = 0;
  int wrong = 0;
  int cells_checked = 0;
  int cells_wrong = 0;
  int vector = -1;
  int label = -1;
  int label_vector = 0;

  task automatic compare(input int index, input logic value);
    compares++;
    if (observe[index] !== value) begin
      wrong++;
      $fwrite(results, "wrong %0d ps vector %0d ('%s' + %0d) %s %b expected %b\n", $time, vector,
              label_text[label < 0 ? 0 : label], vector - label_vector, observe_name[index], observe[index],
              value);
    end
  endtask

  task automatic check_cells(input int check);
    for (int index = 0; index < PROBES; index++) begin
      cells_checked++;
      if (probe[index] !== expected[index][check]) begin
        cells_wrong++;
        $fwrite(results, "wrong load %0d chain %0d %s holds %b expected %b\n", check + 1, probe_chain[index],
                probe_name[index], probe[index], expected[index][check]);
      end
    end
  endtask

  // Every cell after a capture, in the order of the probes
  task automatic write_cells();
    string text;
    string prefix;
    int number;
    text = label_text[label];
    prefix = "capture response ";
    if (text.len() > prefix.len() && text.substr(0, prefix.len() - 1) == prefix) begin
      text = text.substr(prefix.len(), text.len() - 1);
      number = text.atoi();
      // One bit at a time, since a simulator may limit the width of one argument
      $fwrite(results, "response %0d ", number);
      for (int index = PROBES - 1; index >= 0; index--) begin
        $fwrite(results, "%b", probe[index]);
      end
      $fwrite(results, "\n");
    end
  endtask

  initial begin
    string events_file;
    string expect_file;
    string results_file;
    longint now;
    longint at;
    int first;
    int next;

    if (!$value$plusargs("events=%s", events_file) || !$value$plusargs("cells=%s", expect_file)
        || !$value$plusargs("results=%s", results_file)) begin
      $display("CAPTURE REPLAY FAIL: give +events=FILE +cells=FILE +results=FILE");
      $fatal(1);
    end
    for (int index = 0; index < EVENTS; index++) begin
      events[index] = '0;
    end
    $readmemh(events_file, events);
    for (int index = 0; index < EVENTS; index++) begin
      if ((events[index][23:20] == END) != (index == EVENTS - 1)) begin
        $display("CAPTURE REPLAY FAIL: %s does not hold the %0d events of this build", events_file, EVENTS);
        $fatal(1);
      end
    end
    for (int index = 0; index <= PROBES; index++) begin
      expected[index] = '0;
    end
    $readmemh(expect_file, expected);
    if (expected[PROBES] != '1) begin
      $display("CAPTURE REPLAY FAIL: %s does not end after the %0d cells of this build", expect_file, PROBES);
      $fatal(1);
    end
    results = $fopen(results_file, "w");
    if (results == 0) begin
      $display("CAPTURE REPLAY FAIL: cannot write %s", results_file);
      $fatal(1);
    end

    // Events of one time see the values from before the drives of that time
    next_drive = '0;
    now = 0;
    next = 0;
    while (next < EVENTS) begin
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
          VECTOR: vector++;
          LABEL: begin
            label = int'(events[index][19:0]);
            label_vector = vector + 1;
            write_cells();
          end
          COMPARE_0: compare(int'(events[index][19:0]), 1'b0);
          COMPARE_1: compare(int'(events[index][19:0]), 1'b1);
          PROBE_CHECK: check_cells(int'(events[index][19:0]));
          DRIVE_0, DRIVE_1, END: ;
          default: begin
            $display("CAPTURE REPLAY FAIL: event %0d has code %0d", index, events[index][23:20]);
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

    $fwrite(results, "end compares %0d wrong %0d checked %0d misloaded %0d\n", compares, wrong, cells_checked,
            cells_wrong);
    $fclose(results);
    $display("FIGURE capture_vectors_replayed %0d", vector + 1);
    $display("CAPTURE REPLAY DONE: %0d strobes, %0d wrong; %0d loaded cells checked, %0d wrong", compares, wrong,
             cells_checked, cells_wrong);
    $finish;
  end

endmodule
