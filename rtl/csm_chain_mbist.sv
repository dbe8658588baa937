// March C- on the eight SRAMs at once, with solid all-zero and all-one words,
// one operation a cycle: up w0; up r0 w1; up r1 w0; down r0 w1; down r1 w0;
// up r0. A read's word is compared in the cycle after the SRAM edge, straight
// from the collar's read data, and a mismatch sets the SRAM's fail bit.
module csm_chain_mbist (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,

  input  logic            start,
  output logic            busy,
  output logic            done,
  output logic [7:0]      fail,

  // Collar inputs, shared by the eight SRAMs
  output logic            select,
  output logic            sram_ce,
  output logic            sram_we,
  output logic [7:0]      sram_addr,
  output logic [31:0]     sram_wdata,
  input  logic [7:0][31:0] sram_rdata
);

  logic       sequencer_clk;
  logic [2:0] element;
  logic [7:0] address;
  logic       second;
  logic       running;
  logic       write_one;
  logic       check;
  logic       check_one;
  logic       compare;
  logic       compare_one;
  logic [1:0] finish;

  // Element table: operations, direction and the data of each
  logic       two_operations;
  logic       descending;
  logic       first_write;
  logic       first_data;

  always_comb begin
    two_operations = element != 3'd0 && element != 3'd5;
    descending = element == 3'd3 || element == 3'd4;
    first_write = element == 3'd0;
    // Element 0 writes 0; elements 1 to 4 read the value of the
    // element before and write its complement; element 5 reads 0
    first_data = element == 3'd2 || element == 3'd4;
  end

  csm_clock_gate u_sequencer_gate (
    .clk(clk),
    .enable(busy || start),
    .scan_en(scan_en),
    .gclk(sequencer_clk)
  );

  // Sequencer and collar inputs
  always_ff @(posedge sequencer_clk) begin
    logic last_address;
    last_address = descending ? address == 8'd0 : address == 8'd255;
    if (start) begin
      element <= '0;
      address <= '0;
      second <= 1'b0;
      sram_ce <= 1'b0;
      check <= 1'b0;
      compare <= 1'b0;
    end else begin
      compare <= check;
      sram_ce <= running;
      sram_addr <= address;
      sram_we <= first_write || second;
      write_one <= second ? !first_data : first_data;
      check <= running && !first_write && !second;
      check_one <= first_data;
      if (two_operations && !second) begin
        second <= 1'b1;
      end else begin
        second <= 1'b0;
        address <= descending ? address - 8'd1 : address + 8'd1;
        if (last_address) begin
          element <= element + 3'd1;
          address <= element == 3'd2 || element == 3'd3 ? 8'd255 : 8'd0;
        end
      end
    end
    compare_one <= check_one;
  end

  assign sram_wdata = {32{write_one}};

  // Run state
  always_ff @(posedge clk) begin
    if (running && element == 3'd5 && address == 8'd255) begin
      running <= 1'b0;
      finish <= 2'd3;
    end
    if (finish != 2'd0) begin
      finish <= finish - 2'd1;
      if (finish == 2'd1) begin
        busy <= 1'b0;
        done <= 1'b1;
        select <= 1'b0;
      end
    end
    // The compare flop is not reset, since its clock is gated while idle
    if (busy && compare) begin
      for (int i = 0; i < 8; i++) begin
        if (sram_rdata[i] != {32{compare_one}}) begin
          fail[i] <= 1'b1;
        end
      end
    end
    if (start) begin
      running <= 1'b1;
      busy <= 1'b1;
      done <= 1'b0;
      fail <= '0;
      select <= 1'b1;
      finish <= '0;
    end
    if (!rst_n) begin
      running <= 1'b0;
      busy <= 1'b0;
      done <= 1'b0;
      fail <= '0;
      select <= 1'b0;
      finish <= '0;
    end
  end

endmodule
