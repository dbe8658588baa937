// Bank crossbar alone: random butterfly requests that read one set and
// write the other must pass its assertions. With +same_set a read and a
// write of one set meet in one cycle, and with +bist_access a request
// arrives while the collars select the sequencer; each must make the
// crossbar's assertion fail.
`timescale 1ns/1ps

module tb_xbar;

  import csm_pkg::LANES;

  localparam int CYCLES = 2000;

  logic clk = 1'b0;
  always #0.5 clk = ~clk;

  logic                   rst_n = 1'b0;
  logic                   read_valid = 1'b0;
  logic                   read_set = 1'b0;
  logic [2:0]             read_stage = '0;
  logic [7:0]             read_butterfly = '0;
  logic                   read_half = 1'b0;
  logic                   read_reverse = 1'b0;
  logic                   write_valid = 1'b0;
  logic                   write_set = 1'b1;
  logic [2:0]             write_stage = '0;
  logic [7:0]             write_butterfly = '0;
  logic                   write_half = 1'b0;
  logic                   write_reverse = 1'b0;
  logic [LANES-1:0][31:0] write_data = '0;
  logic                   bist_select = 1'b0;
  logic [7:0]             sram_ce;
  logic [7:0]             sram_we;
  logic [7:0][7:0]        sram_addr;
  logic [3:0][31:0]       sram_wdata;
  logic [7:0][31:0]       sram_rdata = '0;
  logic [LANES-1:0][31:0] read_data;

  csm_bank_xbar u_xbar (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .read_valid(read_valid),
    .read_set(read_set),
    .read_stage(read_stage),
    .read_butterfly(read_butterfly),
    .read_half(read_half),
    .read_reverse(read_reverse),
    .read_flat(1'b0),
    .read_flat_address(8'd0),
    .read_flat_base(2'd0),
    .write_valid(write_valid),
    .write_set(write_set),
    .write_stage(write_stage),
    .write_butterfly(write_butterfly),
    .write_half(write_half),
    .write_reverse(write_reverse),
    .write_flat(1'b0),
    .write_flat_address(8'd0),
    .write_flat_base(2'd0),
    .write_lane_mask('1),
    .write_data(write_data),
    .sram_ce(sram_ce),
    .sram_we(sram_we),
    .sram_addr(sram_addr),
    .sram_wdata(sram_wdata),
    .sram_rdata(sram_rdata),
    .bist_select(bist_select),
    .read_data(read_data)
  );

  initial begin
    bit same_set;
    bit bist_access;

    same_set = $test$plusargs("same_set");
    bist_access = $test$plusargs("bist_access");
    repeat (3) @(posedge clk);
    #0.1 rst_n = 1'b1;

    for (int k = 0; k < CYCLES; k++) begin
      @(posedge clk);
      #0.1;
      read_valid = 1'($urandom);
      read_set = 1'($urandom);
      read_stage = 3'($urandom_range(0, 4));
      read_butterfly = 8'($urandom);
      read_half = 1'($urandom);
      read_reverse = 1'($urandom);
      write_valid = 1'($urandom);
      write_set = !read_set;
      write_stage = 3'($urandom_range(0, 4));
      write_butterfly = 8'($urandom);
      write_half = 1'($urandom);
      write_reverse = 1'($urandom);
      write_data = {LANES{$urandom}};
      bist_select = 1'b0;
      if (same_set && k == CYCLES / 2) begin
        read_valid = 1'b1;
        write_valid = 1'b1;
        write_set = read_set;
      end
      if (bist_access && k >= CYCLES / 2 && k < CYCLES / 2 + 3) begin
        bist_select = 1'b1;
        read_valid = k == CYCLES / 2;
        write_valid = 1'b0;
      end
    end
    @(posedge clk);
    #0.1;
    read_valid = 1'b0;
    write_valid = 1'b0;
    repeat (5) @(posedge clk);
    $display("XBAR PASS: %0d cycles of requests at %0d lanes", CYCLES, LANES);
    $finish;
  end

endmodule
