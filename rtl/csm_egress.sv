// Output of one estimate from set P: four tones a read in natural order, two
// reads a beat. The low half waits in a register for the high half, and the
// whole beat enters a skid buffer, whose output register drives the out pins.
// A beat is issued only while at most two older beats are unaccepted, so it
// always finds room: when the skid buffer cannot take it at once, it waits as
// a whole in the assembly register, which no later beat can reach. At two
// lanes a read brings two tones and a beat takes four reads.
module csm_egress
  import csm_pkg::LANES;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  input  logic                start,
  input  logic                start_set,
  input  logic [5:0]          start_tag,
  input  logic [15:0]         start_noise,
  output logic                active,
  output logic                reading,

  // Reads of set P
  output logic                read_valid,
  output logic                read_set,
  output logic [7:0]          read_butterfly,
  output logic                read_half,
  input  logic [LANES-1:0][31:0] read_data,

  // Output port
  output logic                out_valid,
  input  logic                out_ready,
  output logic [255:0]        out_data,
  output logic                out_last,
  output logic [5:0]          out_tag,
  output logic [15:0]         out_noise
);

  // Reads of an estimate and of a beat
  localparam int PARTS = 8 / LANES;
  localparam int READ_BITS = LANES == 4 ? 8 : 9;
  localparam int PART_BITS = LANES == 4 ? 1 : 2;

  logic         issuing;
  logic [READ_BITS-1:0] read_number;
  logic [PART_BITS-1:0] read_part;
  logic         read_last;
  logic [1:0]   pending;
  logic         issue;
  logic [2:0]   flight_valid;
  logic [2:0][PART_BITS-1:0] flight_part;
  logic [2:0]   flight_last;
  logic [6:0]   accepted;
  logic         accept;

  logic [PARTS-1:0][32*LANES-1:0] assembly;
  logic         assembly_full;
  logic         assembly_last;

  logic         push;
  logic [255:0] push_data;
  logic         push_last;
  logic         skid_valid;
  logic [255:0] skid_data;
  logic         skid_last;
  logic         landing_high;

  // The first read of a beat starts it; the request goes from these flops
  // straight to the SRAM input flops, which keeps the credit loop at six
  // cycles, three beats for the two (four at two lanes) cycles that each
  // beat takes.
  assign read_part = read_number[PART_BITS-1:0];
  assign read_last = read_number == READ_BITS'(256 * 4 / LANES - 1);
  assign read_butterfly = 8'(read_number >> (READ_BITS - 8));
  assign read_half = LANES == 2 && read_number[0];
  assign issue = issuing && (read_part != '0 || pending != 2'd3);
  assign accept = out_valid && out_ready;
  assign read_valid = issue;

  always_ff @(posedge clk) begin
    if (start) begin
      issuing <= 1'b1;
      read_set <= start_set;
      read_number <= '0;
    end
    if (issue) begin
      read_number <= read_number + 1'b1;
      if (read_last) begin
        issuing <= 1'b0;
      end
    end
    pending <= pending + 2'(issue && read_part == '0) - 2'(accept);
    if (!rst_n) begin
      issuing <= 1'b0;
      read_set <= 1'b0;
      read_number <= '0;
      pending <= '0;
    end
  end

  // Reads in flight, aligned with the read register
  always_ff @(posedge clk) begin
    flight_valid <= {flight_valid[1:0], issue};
    flight_part <= {flight_part[1:0], read_part};
    flight_last <= {flight_last[1:0], read_last};
    if (!rst_n) begin
      flight_valid <= '0;
    end
  end

  assign reading = issuing || flight_valid != '0;

  // Assembly register, one part a read
  assign landing_high = flight_valid[2] && flight_part[2] == PART_BITS'(PARTS - 1);

  for (genvar p = 0; p < PARTS; p++) begin : g_assembly
    logic                part_clk;
    logic [32*LANES-1:0] part_data;

    csm_clock_gate u_gate (
      .clk(clk),
      .enable(flight_valid[2] && flight_part[2] == PART_BITS'(p)),
      .scan_en(scan_en),
      .gclk(part_clk)
    );

    always_ff @(posedge part_clk) begin
      part_data <= read_data;
    end

    assign assembly[p] = part_data;
  end

  always_ff @(posedge clk) begin
    if (landing_high && skid_valid) begin
      assembly_full <= 1'b1;
      assembly_last <= flight_last[2];
    end
    if (assembly_full && !skid_valid) begin
      assembly_full <= 1'b0;
    end
    if (!rst_n) begin
      assembly_full <= 1'b0;
      assembly_last <= 1'b0;
    end
  end

  // Into the skid buffer: the waiting beat first, else the landing one
  always_comb begin
    push = 1'b0;
    push_data = {read_data, (256 - 32 * LANES)'(assembly)};
    push_last = flight_last[2];
    if (assembly_full) begin
      push = !skid_valid;
      push_data = assembly;
      push_last = assembly_last;
    end else if (landing_high && !skid_valid) begin
      push = 1'b1;
    end
  end

  // Skid buffer; out_ready loads only the output register's mux and flags
  always_ff @(posedge clk) begin
    if (accept || !out_valid) begin
      if (skid_valid) begin
        out_data <= skid_data;
        out_last <= skid_last;
      end else if (push) begin
        out_data <= push_data;
        out_last <= push_last;
      end
    end else if (push) begin
      skid_data <= push_data;
      skid_last <= push_last;
    end
  end

  always_ff @(posedge clk) begin
    if (accept || !out_valid) begin
      out_valid <= skid_valid || push;
      skid_valid <= 1'b0;
    end else if (push) begin
      skid_valid <= 1'b1;
    end
    if (!rst_n) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
    end
  end

  // Estimate state
  always_ff @(posedge clk) begin
    if (start) begin
      active <= 1'b1;
      accepted <= '0;
      out_tag <= start_tag;
      out_noise <= start_noise;
    end
    if (accept) begin
      accepted <= accepted + 7'd1;
      if (accepted == 7'd127) begin
        active <= 1'b0;
      end
    end
    if (!rst_n) begin
      active <= 1'b0;
      accepted <= '0;
      out_tag <= '0;
      out_noise <= '0;
    end
  end

endmodule
