// Port of the eight SRAMs. One read and one write request arrive each cycle
// from flops, always on different sets; their addresses and the lane to bank
// rotation are registered into the SRAM input flops, and two cycles later the
// read words are rotated back into lane order and registered. Write data flops
// are shared by bank k of both sets, since only one set is written at a time.
// At two lanes a request covers two banks of its set, from its base on.
module csm_bank_xbar
  import csm_pkg::LANES;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  // Read request
  input  logic                     read_valid,
  input  logic                     read_set,
  input  logic [2:0]               read_stage,
  input  logic [7:0]               read_butterfly,
  input  logic                     read_half,
  input  logic                     read_reverse,
  input  logic                     read_flat,
  input  logic [7:0]               read_flat_address,
  input  logic [1:0]               read_flat_base,

  // Write request
  input  logic                     write_valid,
  input  logic                     write_set,
  input  logic [2:0]               write_stage,
  input  logic [7:0]               write_butterfly,
  input  logic                     write_half,
  input  logic                     write_reverse,
  input  logic                     write_flat,
  input  logic [7:0]               write_flat_address,
  input  logic [1:0]               write_flat_base,
  input  logic [LANES-1:0]         write_lane_mask,
  input  logic [LANES-1:0][31:0]   write_data,

  // SRAM inputs and outputs, banks 0 to 3 set A, 4 to 7 set B
  output logic [7:0]               sram_ce,
  output logic [7:0]               sram_we,
  output logic [7:0][7:0]          sram_addr,
  output logic [3:0][31:0]         sram_wdata,
  input  logic [7:0][31:0]         sram_rdata,

  // The collars' BIST multiplexer select, for the access check only
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                     bist_select,
  /* verilator lint_on UNUSEDSIGNAL */

  // Read register, in lane order, three cycles after the request
  output logic [LANES-1:0][31:0]   read_data
);

  logic [1:0]      read_agu_base;
  logic [3:0][7:0] read_agu_address;
  logic [1:0]      write_agu_base;
  logic [3:0][7:0] write_agu_address;
  logic [1:0]      read_base;
  logic [3:0][7:0] read_address;
  logic [1:0]      write_base;
  logic [3:0][7:0] write_address;
  logic [3:0]      read_bank;
  logic [3:0]      write_bank;
  logic [3:0][1:0] write_lane;
  logic            access_valid;
  logic            access_set;
  logic [1:0]      access_base;
  logic            data_valid;
  logic            data_set;
  logic [1:0]      data_base;
  logic            read_clk;

  // Address generation
  csm_agu u_read_agu (
    .stage(read_stage),
    .butterfly(read_butterfly),
    .reverse(read_reverse),
    .half(read_half),
    .base(read_agu_base),
    .bank_address(read_agu_address)
  );

  csm_agu u_write_agu (
    .stage(write_stage),
    .butterfly(write_butterfly),
    .reverse(write_reverse),
    .half(write_half),
    .base(write_agu_base),
    .bank_address(write_agu_address)
  );

  // Flat requests give every bank one address
  always_comb begin
    read_base = read_flat ? (LANES == 4 ? 2'd0 : read_flat_base) : read_agu_base;
    write_base = write_flat ? write_flat_base : write_agu_base;
    for (int k = 0; k < 4; k++) begin
      read_address[k] = read_flat ? read_flat_address : read_agu_address[k];
      write_address[k] = write_flat ? write_flat_address : write_agu_address[k];
    end
  end

  // Banks of each request and the lane that each bank takes
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      write_lane[k] = 2'(k) - write_base;
      read_bank[k] = LANES == 4 || 2'(2'(k) - read_base) < 2'd2;
      write_bank[k] = (LANES == 4 || !write_lane[k][1])
                      && write_lane_mask[LANES == 4 ? int'(write_lane[k]) : int'(write_lane[k][0])];
    end
  end

  // SRAM input flops
  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      for (int k = 0; k < 4; k++) begin
        if (write_valid && write_set == 1'(s)) begin
          sram_ce[4 * s + k] <= write_bank[k];
          sram_we[4 * s + k] <= 1'b1;
          sram_addr[4 * s + k] <= write_address[k];
        end else begin
          sram_ce[4 * s + k] <= read_valid && read_set == 1'(s) && read_bank[k];
          sram_we[4 * s + k] <= 1'b0;
          sram_addr[4 * s + k] <= read_address[k];
        end
      end
    end
    for (int k = 0; k < 4; k++) begin
      sram_wdata[k] <= write_data[LANES == 4 ? int'(write_lane[k]) : int'(write_lane[k][0])];
    end
    if (!rst_n) begin
      sram_ce <= '0;
      sram_we <= '0;
    end
  end

  // Rotation of the read in flight
  always_ff @(posedge clk) begin
    access_valid <= read_valid;
    access_set <= read_set;
    access_base <= read_base;
    data_valid <= access_valid;
    data_set <= access_set;
    data_base <= access_base;
    if (!rst_n) begin
      access_valid <= 1'b0;
      data_valid <= 1'b0;
    end
  end

  // Read register
  csm_clock_gate u_read_gate (
    .clk(clk),
    .enable(data_valid),
    .scan_en(scan_en),
    .gclk(read_clk)
  );

  always_ff @(posedge read_clk) begin
    for (int q = 0; q < LANES; q++) begin
      read_data[q] <= sram_rdata[{data_set, 2'(q) + data_base}];
    end
  end

  // A write takes every bank of its set, so a read of that set in the same
  // cycle would be lost; each bank takes one access a cycle, and none from
  // this port while the BIST multiplexers select the sequencer.
  always_ff @(posedge clk) begin
    if (rst_n) begin
      one_set_each: assert (!(read_valid && write_valid && read_set == write_set));
      bist_alone: assert (!(bist_select && sram_ce != '0));
    end
  end

endmodule
