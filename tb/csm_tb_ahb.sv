`timescale 1ns/1ps

// AHB-Lite master, a second slave of the bench and a protocol checker of the
// design's slave outputs. Transfers are queued and then run back to back in
// the pipeline. The bench's own slave answers every transfer without hsel
// after a few wait states, and ahb_hready is the data-phase slave's
// hreadyout, as an interconnect would drive it.
module csm_tb_ahb (
  input  logic        hclk,
  input  logic        hresetn,
  output logic        ahb_hsel,
  output logic [11:0] ahb_haddr,
  output logic [1:0]  ahb_htrans,
  output logic        ahb_hwrite,
  output logic [2:0]  ahb_hsize,
  output logic [31:0] ahb_hwdata,
  output logic        ahb_hready,
  input  logic        ahb_hreadyout,
  input  logic [31:0] ahb_hrdata,
  input  logic        ahb_hresp
);

  import csm_tb_pkg::*;

  localparam logic [1:0] IDLE = 2'b00;
  localparam logic [1:0] BUSY = 2'b01;
  localparam logic [1:0] NONSEQ = 2'b10;
  localparam logic [1:0] SEQ = 2'b11;
  localparam int WAIT_LIMIT = 64;

  typedef struct {
    logic [11:0] address;
    logic [1:0] trans;
    logic select;
    logic write;
    logic [2:0] size;
    logic [31:0] wdata;
    bit expect_error;
    logic [31:0] expect_data;
    logic [31:0] expect_mask;
    logic [31:0] rdata;
    bit got_error;
  } transfer_t;

  transfer_t queue [$];
  logic [31:0] read_data;

  // Checker state
  bit checking = 1'b0;
  int reset_edges = 0;
  bit dut_phase = 1'b0;
  bit error_first = 1'b0;
  int wait_count = 0;
  int transfers_done = 0;

  // The bench's own slave
  bit other_phase = 1'b0;
  int other_waits = 0;
  int other_pattern = 0;
  logic other_hreadyout;
  bit owner_dut = 1'b0;

  assign other_hreadyout = !(other_phase && other_waits > 0);
  assign ahb_hready = owner_dut ? ahb_hreadyout : other_hreadyout;

  // Interconnect, bench slave and protocol checks of the design's outputs.
  // What the master samples at this edge is written with nonblocking
  // assignments.
  always @(posedge hclk) begin
    if (hresetn !== 1'b1) begin
      owner_dut <= 1'b0;
      other_phase <= 1'b0;
      dut_phase = 1'b0;
      error_first = 1'b0;
      wait_count = 0;
      reset_edges++;

      // A slave keeps hreadyout high and answers OKAY in reset
      if (checking && reset_edges > 4 && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)) begin
        error($sformatf("in hresetn: ahb_hreadyout %b ahb_hresp %b, expected 1 and 0", ahb_hreadyout, ahb_hresp));
      end
    end else begin
      reset_edges = 0;

      if (checking) begin
        if ($isunknown({ahb_hreadyout, ahb_hresp})) begin
          error($sformatf("ahb_hreadyout %b or ahb_hresp %b unknown", ahb_hreadyout, ahb_hresp));
        end else if (!dut_phase) begin
          if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0) begin
            error($sformatf("no transfer in the data phase, but ahb_hreadyout %b ahb_hresp %b", ahb_hreadyout, ahb_hresp));
          end
        end else begin
          if (error_first && !(ahb_hresp && ahb_hreadyout)) begin
            error($sformatf("second cycle of an ERROR response: ahb_hreadyout %b ahb_hresp %b, expected 1 and 1",
                            ahb_hreadyout, ahb_hresp));
          end
          if (!error_first && ahb_hresp && ahb_hreadyout) begin
            error("ERROR response without its first cycle (ahb_hresp high with ahb_hreadyout high at once)");
          end
          error_first = ahb_hresp && !ahb_hreadyout;
          if (!ahb_hreadyout) begin
            wait_count++;
            if (wait_count > WAIT_LIMIT) begin
              error($sformatf("ahb_hreadyout low for more than %0d cycles", WAIT_LIMIT));
            end
          end
        end
      end

      // Data phase completes, and a new address phase is taken
      if (ahb_hready) begin
        dut_phase = ahb_hsel && ahb_htrans[1];
        error_first = 1'b0;
        wait_count = 0;
        owner_dut <= ahb_hsel;
        if (!ahb_hsel && ahb_htrans[1]) begin
          other_phase <= 1'b1;
          other_waits <= other_pattern % 4;
          other_pattern++;
        end else begin
          other_phase <= 1'b0;
        end
      end else if (other_phase && other_waits > 0) begin
        other_waits <= other_waits - 1;
      end
    end
  end

  function automatic void push(logic [11:0] address, logic write, logic [31:0] wdata, bit expect_error,
                               logic [31:0] expect_data, logic [31:0] expect_mask,
                               logic [2:0] size = 3'd2, logic [1:0] trans = NONSEQ, logic select = 1'b1);
    transfer_t t;

    t.address = address;
    t.trans = trans;
    t.select = select;
    t.write = write;
    t.size = size;
    t.wdata = wdata;
    t.expect_error = expect_error;
    t.expect_data = expect_data;
    t.expect_mask = expect_mask;
    t.rdata = '0;
    t.got_error = 1'b0;
    queue.push_back(t);
  endfunction

  function automatic void push_write(logic [11:0] address, logic [31:0] data, bit expect_error = 1'b0);
    push(address, 1'b1, data, expect_error, '0, '0);
  endfunction

  function automatic void push_read(logic [11:0] address, logic [31:0] expect_data, logic [31:0] expect_mask = '1,
                                    bit expect_error = 1'b0);
    push(address, 1'b0, '0, expect_error, expect_data, expect_mask);
  endfunction

  function automatic string describe(transfer_t t);
    string kind;

    kind = t.write ? "write" : "read";
    return $sformatf("%s 0x%03h size %0d htrans %0d hsel %0d", kind, t.address, t.size, t.trans, t.select);
  endfunction

  task automatic drive_idle();
    ahb_hsel = 1'b0;
    ahb_haddr = 12'($urandom);
    ahb_htrans = IDLE;
    ahb_hwrite = 1'($urandom);
    ahb_hsize = 3'd2;
  endtask

  // Runs the queue through the bus pipeline and checks every response of
  // the design's slave. Called just after a hclk edge.
  task automatic execute(bit first_cycle = 1'b0);
    int address_index;
    int data_index;
    int stall;
    transfer_t t;

    address_index = 0;
    data_index = -1;
    stall = 0;
    if (!first_cycle) begin
      @(posedge hclk);
      #(DRIVE_DELAY);
    end

    forever begin
      if (address_index < queue.size()) begin
        t = queue[address_index];
        ahb_hsel = t.select;
        ahb_haddr = t.address;
        ahb_htrans = t.trans;
        ahb_hwrite = t.write;
        ahb_hsize = t.size;
      end else begin
        drive_idle();
      end
      if (data_index >= 0 && queue[data_index].write) begin
        ahb_hwdata = queue[data_index].wdata;
      end else if (stall == 0) begin
        ahb_hwdata = $urandom;
      end

      @(posedge hclk);
      if (ahb_hready === 1'b1) begin
        stall = 0;
        if (data_index >= 0) begin
          queue[data_index].got_error = ahb_hresp;
          queue[data_index].rdata = ahb_hrdata;
          finish_transfer(queue[data_index]);
        end
        data_index = -1;
        if (address_index < queue.size()) begin
          if (queue[address_index].trans[1]) begin
            data_index = address_index;
          end
          address_index++;
        end else begin
          #(DRIVE_DELAY);
          drive_idle();
          break;
        end
      end else begin
        stall++;
        if (stall > 2 * WAIT_LIMIT) begin
          error("AHB transfer never completed");
          break;
        end
      end
      #(DRIVE_DELAY);
    end
    queue.delete();
  endtask

  function automatic void finish_transfer(transfer_t t);
    transfers_done++;
    if (!t.select) begin
      return;
    end
    if (t.got_error !== t.expect_error) begin
      error($sformatf("AHB %s: response %s, expected %s", describe(t), t.got_error ? "ERROR" : "OKAY",
                      t.expect_error ? "ERROR" : "OKAY"));
    end else if (!t.write && !t.expect_error && ((t.rdata ^ t.expect_data) & t.expect_mask) != 0) begin
      error($sformatf("AHB %s: ahb_hrdata 0x%08h, expected 0x%08h under mask 0x%08h", describe(t), t.rdata,
                      t.expect_data, t.expect_mask));
    end
    read_data = t.rdata;
  endfunction

  // Single transfers may come from two threads of the scenario at once, so
  // each takes the bus in turn
  bit taken = 1'b0;

  task automatic take();
    while (taken) begin
      @(posedge hclk);
    end
    taken = 1'b1;
  endtask

  task automatic write(logic [11:0] address, logic [31:0] data, bit expect_error = 1'b0);
    take();
    push_write(address, data, expect_error);
    execute();
    taken = 1'b0;
  endtask

  task automatic read_check(logic [11:0] address, logic [31:0] expect_data, logic [31:0] expect_mask = '1,
                            bit expect_error = 1'b0);
    take();
    push_read(address, expect_data, expect_mask, expect_error);
    execute();
    taken = 1'b0;
  endtask

  // A read whose value the caller judges; the response must be OKAY
  task automatic read(logic [11:0] address, output logic [31:0] data);
    take();
    push_read(address, '0, '0);
    execute();
    data = read_data;
    taken = 1'b0;
  endtask

  initial begin
    drive_idle();
    ahb_hwdata = '0;
  end

endmodule
