// Scan shift through every chain of the final netlist: a random pattern
// goes in at each scan_in and must come out of its scan_out after as many
// shift cycles as the chain has flops, inverted where the chain inverts.
`timescale 1ns/1ps

module scan_shift_tb #(
  parameter int CHAINS = 30
);

  localparam int MOST_CYCLES = 4096;

  logic clock = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  scan_dut #(.CHAINS(CHAINS)) dut (
    .clock(clock),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Tester clock, 100 MHz
  always #5 clock = ~clock;

  // Chain table from the database: flops in bits 15:0, inversion in bit 16
  logic [19:0] table_entry [CHAINS];
  int length [CHAINS];
  logic inverts [CHAINS];
  logic sent [CHAINS][MOST_CYCLES];
  logic seen [CHAINS][MOST_CYCLES];

  // Delay after which a chain's output matches its input at one polarity, -1 for none
  function automatic int found_delay(input int chain, input int cycles, input logic polarity);
    for (int delay = 0; delay + 16 < cycles; delay++) begin
      bit same;
      same = 1'b1;
      for (int cycle = delay; cycle < cycles && same; cycle++) begin
        same = (seen[chain][cycle] === (sent[chain][cycle - delay] ^ polarity));
      end
      if (same) begin
        return delay;
      end
    end
    return -1;
  endfunction

  initial begin
    string table_file;
    int cycles;
    int failed;

    if (!$value$plusargs("table=%s", table_file)) begin
      $display("SCAN SHIFT FAIL: no +table=FILE");
      $fatal(1);
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      table_entry[chain] = 'x;
    end
    $readmemh(table_file, table_entry);
    cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($isunknown(table_entry[chain])) begin
        $display("SCAN SHIFT FAIL: %s has no entry for chain %0d", table_file, chain);
        $fatal(1);
      end
      length[chain] = int'(table_entry[chain][15:0]);
      inverts[chain] = table_entry[chain][16];
      cycles = (length[chain] + 64 > cycles) ? length[chain] + 64 : cycles;
    end
    if (cycles > MOST_CYCLES) begin
      $display("SCAN SHIFT FAIL: a chain is longer than %0d flops", MOST_CYCLES - 64);
      $fatal(1);
    end

    // Shift: new bits a quarter period after the rising edge, outputs
    // strobed just before the next one. With this timing a chain shows
    // exactly its flop count while its edges agree. A falling-edge flop at
    // its head takes its bit in the same cycle and saves one, and a lockup
    // that opens on the capture edge of the flop after it adds one.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(posedge clock);
      #2.5;
      for (int chain = 0; chain < CHAINS; chain++) begin
        sent[chain][cycle] = 1'($urandom);
        scan_in[chain] = sent[chain][cycle];
      end
      #6.5;
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][cycle] = scan_out[chain];
      end
    end

    // Compare once each chain is full
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      bit same;
      int delay;
      int other;
      same = 1'b1;
      for (int cycle = length[chain]; cycle < cycles; cycle++) begin
        if (seen[chain][cycle] !== (sent[chain][cycle - length[chain]] ^ inverts[chain])) begin
          same = 1'b0;
        end
      end
      if (same) begin
        $display("chain %0d: %0d flops, inverting %0d, pattern out after %0d cycles", chain, length[chain],
                 inverts[chain], length[chain]);
      end else begin
        delay = found_delay(chain, cycles, inverts[chain]);
        other = found_delay(chain, cycles, !inverts[chain]);
        failed++;
        if (delay >= 0) begin
          $display("FAIL chain %0d: %0d flops in the table, but the pattern comes out after %0d cycles", chain, length[chain], delay);
        end else if (other >= 0) begin
          $display("FAIL chain %0d: the pattern comes out after %0d cycles with the wrong polarity", chain, other);
        end else begin
          $display("FAIL chain %0d: the pattern never comes out", chain);
        end
      end
    end

    $display("FIGURE scan_shift_chains_passed %0d", CHAINS - failed);
    if (failed != 0) begin
      $display("SCAN SHIFT FAIL: %0d of %0d chains", failed, CHAINS);
      $fatal(1);
    end
    $display("SCAN SHIFT PASS");
    $finish;
  end

endmodule
