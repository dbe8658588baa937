// Input port and ingest of one estimate. in_ready is a flop that rises when
// the controller arms the port for an estimate and falls with its 256th beat,
// so no beat needs a skid entry: every accepted beat is written to its set in
// the next cycle, in natural order. The edge tones that the extension needs
// are captured on the way, with their differences, and the configuration
// pins are shadowed with the first beat. At two lanes a beat is written in
// two cycles, bins 4n and 4n + 1 then 4n + 2 and 4n + 3, so in_ready falls
// for the cycle after each beat.
module csm_ingest
  import csm_pkg::LANES;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  // Input port
  input  logic                in_valid,
  output logic                in_ready,
  input  logic [127:0]        in_data,
  input  logic                in_last,
  input  logic [5:0]          in_tag,
  input  logic [7:0]          cfg_estimate,
  input  logic [1:0]          cfg_iterations,
  input  logic [7:0]          cfg_threshold,

  // Control
  input  logic                arm,
  input  logic                arm_set,
  input  logic                hold,
  output logic                started,
  output logic                done,
  output logic                framing_error,

  // Shadowed configuration
  output logic [7:0]          estimate,
  output logic [5:0]          tag,
  output logic [1:0]          iterations,
  output logic [7:0]          threshold,

  // Write request
  output logic                write_valid,
  output logic                write_set,
  output logic [7:0]          write_beat,
  output logic                write_half,
  output logic [LANES-1:0][31:0] write_data,

  // Edge tones: pair 0 bins 3 and 4, pair 1 bins 500 and 499, pair 2 bins
  // 524 and 525, pair 3 bins 1021 and 1020; delta is edge minus its neighbour
  output logic [3:0][31:0]    edge_tone,
  output logic [3:0][33:0]    edge_delta
);

  logic         armed;
  logic         accept;
  logic [7:0]   count;
  logic         beat_valid;
  logic [7:0]   beat;
  logic [5:0]   edge_beat;
  logic         beat_last;
  logic [127:0] beat_data;
  logic         set;
  logic [31:0]  lane [4];
  logic [16:0]  minuend_real;
  logic [16:0]  minuend_imaginary;
  logic [16:0]  subtrahend_real;
  logic [16:0]  subtrahend_imaginary;
  logic [33:0]  difference;
  logic [3:0]   tone_load;
  logic [3:0]   delta_load;
  logic [3:0][31:0] tone_next;
  logic         write_second;

  assign accept = in_valid && in_ready;

  // Port state
  always_ff @(posedge clk) begin
    if (arm) begin
      armed <= 1'b1;
      set <= arm_set;
    end
    if (accept) begin
      count <= count + 8'd1;
      if (count == 8'd255) begin
        armed <= 1'b0;
      end
    end
    in_ready <= (armed || arm) && !(accept && count == 8'd255) && !hold && !(LANES == 2 && accept);
    if (!rst_n) begin
      armed <= 1'b0;
      set <= 1'b0;
      count <= '0;
      in_ready <= 1'b0;
    end
  end

  // Configuration shadow
  always_ff @(posedge clk) begin
    if (accept && count == 8'd0) begin
      estimate <= cfg_estimate;
      tag <= in_tag;
      iterations <= cfg_iterations;
      threshold <= cfg_threshold;
    end
    if (!rst_n) begin
      estimate <= '0;
      tag <= '0;
      iterations <= csm_pkg::DEFAULT_ITERATIONS;
      threshold <= csm_pkg::DEFAULT_THRESHOLD;
    end
  end

  // Input register, with the beats that carry edge tones decoded
  always_ff @(posedge clk) begin
    if (accept) begin
      beat_data <= in_data;
      beat_last <= in_last;
      beat <= count;
      edge_beat[0] <= count == 8'd0;
      edge_beat[1] <= count == 8'd1;
      edge_beat[2] <= count == 8'd124;
      edge_beat[3] <= count == 8'd125;
      edge_beat[4] <= count == 8'd131;
      edge_beat[5] <= count == 8'd255;
    end
  end

  always_ff @(posedge clk) begin
    beat_valid <= accept;
    started <= (started || accept) && !(beat_valid && beat == 8'd255);
    done <= beat_valid && beat == 8'd255;
    framing_error <= beat_valid && beat_last != (beat == 8'd255);
    if (!rst_n) begin
      beat_valid <= 1'b0;
      started <= 1'b0;
      done <= 1'b0;
      framing_error <= 1'b0;
    end
  end

  // Write request, bin 4b + q on lane q, at two lanes the second pair a
  // cycle after the first
  always_comb begin
    for (int q = 0; q < 4; q++) begin
      lane[q] = beat_data[32 * q +: 32];
    end
    for (int i = 0; i < LANES; i++) begin
      write_data[i] = write_second ? lane[2 + i % 2] : lane[i];
    end
  end

  always_ff @(posedge clk) begin
    write_second <= LANES == 2 && beat_valid;
    if (!rst_n) begin
      write_second <= 1'b0;
    end
  end

  assign write_valid = beat_valid || write_second;
  assign write_half = write_second;
  assign write_set = set;
  assign write_beat = beat;

  // Edge capture, one shared subtractor
  always_comb begin
    minuend_real = 17'(signed'(lane[1][31:16]));
    minuend_imaginary = 17'(signed'(lane[1][15:0]));
    subtrahend_real = 17'(signed'(lane[0][31:16]));
    subtrahend_imaginary = 17'(signed'(lane[0][15:0]));
    if (edge_beat[1]) begin
      minuend_real = 17'(signed'(edge_tone[0][31:16]));
      minuend_imaginary = 17'(signed'(edge_tone[0][15:0]));
    end
    if (edge_beat[3]) begin
      minuend_real = 17'(signed'(lane[0][31:16]));
      minuend_imaginary = 17'(signed'(lane[0][15:0]));
      subtrahend_real = edge_delta[1][33:17];
      subtrahend_imaginary = edge_delta[1][16:0];
    end
    if (edge_beat[4]) begin
      minuend_real = 17'(signed'(lane[0][31:16]));
      minuend_imaginary = 17'(signed'(lane[0][15:0]));
      subtrahend_real = 17'(signed'(lane[1][31:16]));
      subtrahend_imaginary = 17'(signed'(lane[1][15:0]));
    end
    difference = {minuend_real - subtrahend_real, minuend_imaginary - subtrahend_imaginary};
  end

  // Edge registers, each on its own gated clock. Bin 499 waits in the delta
  // register of its pair until bin 500 arrives.
  always_comb begin
    tone_load = '0;
    delta_load = '0;
    if (beat_valid) begin
      tone_load[0] = edge_beat[0];
      delta_load[0] = edge_beat[1];
      delta_load[1] = edge_beat[2] || edge_beat[3];
      tone_load[1] = edge_beat[3];
      tone_load[2] = edge_beat[4];
      delta_load[2] = edge_beat[4];
      tone_load[3] = edge_beat[5];
      delta_load[3] = edge_beat[5];
    end
  end

  assign tone_next[0] = lane[3];
  assign tone_next[1] = lane[0];
  assign tone_next[2] = lane[0];
  assign tone_next[3] = lane[1];

  for (genvar p = 0; p < 4; p++) begin : g_edge
    logic        tone_clk;
    logic        delta_clk;
    logic [31:0] tone;
    logic [33:0] delta;

    csm_clock_gate u_tone_gate (
      .clk(clk),
      .enable(tone_load[p]),
      .scan_en(scan_en),
      .gclk(tone_clk)
    );

    csm_clock_gate u_delta_gate (
      .clk(clk),
      .enable(delta_load[p]),
      .scan_en(scan_en),
      .gclk(delta_clk)
    );

    always_ff @(posedge tone_clk) begin
      tone <= tone_next[p];
    end

    always_ff @(posedge delta_clk) begin
      if (p == 1 && edge_beat[2]) begin
        delta <= {17'(signed'(lane[3][31:16])), 17'(signed'(lane[3][15:0]))};
      end else begin
        delta <= difference;
      end
    end

    assign edge_tone[p] = tone;
    assign edge_delta[p] = delta;
  end

endmodule
