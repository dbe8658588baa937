// Output of one estimate from set P: four tones a read in natural order, two
// reads a beat. The low half waits in a register for the high half, and the
// whole beat enters a skid buffer, whose output register drives the out pins.
// A beat is issued only while at most two older beats are unaccepted, so it
// always finds room: when the skid buffer cannot take it at once, it waits as
// a whole in the assembly register, which no later beat can reach.
module csm_egress (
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
  output logic [7:0]          read_half,
  input  logic [3:0][31:0]    read_data,

  // Output port
  output logic                out_valid,
  input  logic                out_ready,
  output logic [255:0]        out_data,
  output logic                out_last,
  output logic [5:0]          out_tag,
  output logic [15:0]         out_noise
);

  logic         issuing;
  logic [1:0]   pending;
  logic         issue;
  logic [2:0]   flight_valid;
  logic [2:0]   flight_high;
  logic [2:0]   flight_last;
  logic [6:0]   accepted;
  logic         accept;

  logic         low_clk;
  logic         high_clk;
  logic [127:0] assembly_low;
  logic [127:0] assembly_high;
  logic         assembly_full;
  logic         assembly_last;

  logic         push;
  logic [255:0] push_data;
  logic         push_last;
  logic         skid_valid;
  logic [255:0] skid_data;
  logic         skid_last;
  logic         landing_high;

  // A low half starts a new beat; the request goes from these flops
  // straight to the SRAM input flops, which keeps the credit loop at six
  // cycles, three beats for the two cycles that each beat takes.
  assign issue = issuing && (read_half[0] || pending != 2'd3);
  assign accept = out_valid && out_ready;
  assign read_valid = issue;

  always_ff @(posedge clk) begin
    if (start) begin
      issuing <= 1'b1;
      read_set <= start_set;
      read_half <= '0;
    end
    if (issue) begin
      read_half <= read_half + 8'd1;
      if (read_half == 8'd255) begin
        issuing <= 1'b0;
      end
    end
    pending <= pending + 2'(issue && !read_half[0]) - 2'(accept);
    if (!rst_n) begin
      issuing <= 1'b0;
      read_set <= 1'b0;
      read_half <= '0;
      pending <= '0;
    end
  end

  // Reads in flight, aligned with the read register
  always_ff @(posedge clk) begin
    flight_valid <= {flight_valid[1:0], issue};
    flight_high <= {flight_high[1:0], read_half[0]};
    flight_last <= {flight_last[1:0], read_half == 8'd255};
    if (!rst_n) begin
      flight_valid <= '0;
    end
  end

  assign reading = issuing || flight_valid != '0;

  // Assembly register
  assign landing_high = flight_valid[2] && flight_high[2];

  csm_clock_gate u_low_gate (
    .clk(clk),
    .enable(flight_valid[2] && !flight_high[2]),
    .scan_en(scan_en),
    .gclk(low_clk)
  );

  csm_clock_gate u_high_gate (
    .clk(clk),
    .enable(landing_high),
    .scan_en(scan_en),
    .gclk(high_clk)
  );

  always_ff @(posedge low_clk) begin
    assembly_low <= read_data;
  end

  always_ff @(posedge high_clk) begin
    assembly_high <= read_data;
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
    push_data = {read_data, assembly_low};
    push_last = flight_last[2];
    if (assembly_full) begin
      push = !skid_valid;
      push_data = {assembly_high, assembly_low};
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
