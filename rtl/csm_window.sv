// Tap window and Wiener weights. Each iteration scans the combined profile
// four taps a cycle against level = (threshold * N) >> 4, keeping the first
// and last tap above it and the running sums that give the power outside the
// window; a serial multiplier then forms the level and the new floor. In the
// first forward pass the profile comes again one tap a cycle: each tap's
// weight leaves the divider eight cycles later and multiplies the tap read
// for that butterfly, whose issue this unit requests. At two lanes the scan
// takes two taps a cycle and the weights one tap every second cycle.
module csm_window
  import csm_pkg::LANES;
#(
  localparam int GROUP_BITS = LANES == 4 ? 6 : 7
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  input  logic                start,
  input  logic [1:0]          iterations,
  input  logic [7:0]          threshold,

  // Common floor from the first ACCUMULATE answer
  input  logic                floor_valid,
  input  logic [15:0]         floor_in,

  // Profile, LANES taps a cycle for an iteration
  output logic                scan_ready,
  input  logic                group_valid,
  input  logic [GROUP_BITS-1:0] group_index,
  input  logic [LANES-1:0][15:0] group_power,

  // Profile, one tap a cycle for the weights
  output logic                weight_ready,
  input  logic                tap_valid,
  input  logic [7:0]          tap_index,
  input  logic [15:0]         tap_power,

  // Issue of the first forward pass, one butterfly a tap
  output logic                issue_request,

  // Weighted tap for the butterfly unit
  input  logic [31:0]         read_lane0_data,
  input  logic [31:0]         read_lane3_data,
  input  logic                read_lane3,
  output logic [31:0]         window_data,

  // Result of the last iteration; an empty window reads first 255, last 0
  output logic [15:0]         noise,
  output logic [7:0]          window_first,
  output logic [7:0]          window_last
);

  typedef enum logic [3:0] {
    IDLE,
    WAIT_FLOOR,
    LEVEL,
    LEVEL_SET,
    SCAN,
    SCAN_DRAIN,
    OUTSIDE,
    OUTSIDE_ADD,
    WIDTH,
    TOTAL,
    UPDATE,
    WEIGHTS,
    WEIGHTS_DRAIN
  } state_t;

  // Groups of an iteration's scan
  localparam int SCAN_LAST = 256 / LANES - 1;

  state_t      state;
  logic [1:0]  iteration;
  logic [1:0]  iteration_total;
  logic [7:0]  count;

  // Iteration state
  logic [15:0] floor;
  logic [19:0] level;
  logic        found;
  logic [7:0]  first;
  logic [7:0]  last;
  logic [23:0] running;
  logic [23:0] before_first;
  logic [23:0] through_last;
  logic [23:0] outside;

  // Serial multiplier
  logic [24:0] product;
  logic [24:0] multiplicand;
  logic [8:0]  multiplier_bits;
  logic [24:0] product_next;
  logic [15:0] updated_floor;

  // Scan pipeline
  logic             group_stage_valid;
  logic [GROUP_BITS-1:0]  group_stage_index;
  logic [LANES-1:0][15:0] group_stage_power;
  logic             compare_valid;
  logic             prefix_valid;
  logic             prefix_any;
  logic [7:0]       prefix_first;
  logic [7:0]       prefix_last;
  logic [17:0]      prefix_total;
  logic [17:0]      prefix_before;
  logic [17:0]      prefix_through;

  // Weight pipeline
  logic        data_clk;
  logic        weight_tap_valid;
  logic [15:0] weight_tap_power;
  logic [16:0] weight_tap_difference;
  logic        weight_tap_in_window;
  logic [2:0]  issue_delay;
  logic [14:0] quotient;
  logic [1:0][1:0][23:0] weight_partial;
  logic [1:0][1:0][23:0] weight_partial_next;
  logic [31:0] weight_operand;
  logic [31:0] first_read;
  logic [31:0] weighted_tap;

  assign product_next = multiplier_bits[0] ? product + multiplicand : product;

  // N_i = usat16((outside + width * N) >> 8), the sum left in the product
  always_comb begin
    logic [16:0] shifted;
    shifted = 17'(product >> 8);
    updated_floor = shifted[16] ? 16'hffff : shifted[15:0];
  end

  // Sequencer
  always_ff @(posedge clk) begin
    case (state)
      IDLE: begin
        if (start) begin
          state <= WAIT_FLOOR;
          iteration <= 2'd1;
          iteration_total <= iterations == 2'd0 ? 2'd1 : iterations;
        end
      end
      WAIT_FLOOR: begin
        if (floor_valid) begin
          state <= LEVEL;
          floor <= floor_in;
          product <= '0;
          multiplicand <= 25'(floor_in);
          multiplier_bits <= 9'(threshold);
          count <= '0;
        end
      end
      LEVEL: begin
        product <= product_next;
        multiplicand <= multiplicand << 1;
        multiplier_bits <= multiplier_bits >> 1;
        count <= count + 8'd1;
        if (count == 8'd7) begin
          state <= LEVEL_SET;
        end
      end
      LEVEL_SET: begin
        level <= product[23:4];
        count <= '0;
        found <= 1'b0;
        running <= '0;
        state <= SCAN;
      end
      SCAN: begin
        if (group_valid) begin
          count <= count + 8'd1;
          if (count == 8'(SCAN_LAST)) begin
            state <= SCAN_DRAIN;
            count <= '0;
          end
        end
      end
      SCAN_DRAIN: begin
        count <= count + 8'd1;
        if (count == 8'd3) begin
          state <= OUTSIDE;
        end
      end
      OUTSIDE: begin
        outside <= running - through_last;
        state <= OUTSIDE_ADD;
      end
      OUTSIDE_ADD: begin
        outside <= outside + before_first;
        state <= WIDTH;
        product <= '0;
        multiplicand <= 25'(floor);
        multiplier_bits <= 9'(last - first) + 9'd1;
        count <= '0;
      end
      WIDTH: begin
        product <= product_next;
        multiplicand <= multiplicand << 1;
        multiplier_bits <= multiplier_bits >> 1;
        count <= count + 8'd1;
        if (count == 8'd8) begin
          state <= TOTAL;
        end
      end
      TOTAL: begin
        product <= product + 25'(outside);
        state <= UPDATE;
      end
      UPDATE: begin
        if (found) begin
          floor <= updated_floor;
        end
        product <= '0;
        multiplicand <= 25'(found ? updated_floor : floor);
        multiplier_bits <= 9'(threshold);
        count <= '0;
        iteration <= iteration + 2'd1;
        if (iteration == iteration_total) begin
          state <= WEIGHTS;
        end else begin
          state <= LEVEL;
        end
      end
      WEIGHTS: begin
        if (tap_valid) begin
          count <= count + 8'd1;
          if (count == 8'd255) begin
            state <= WEIGHTS_DRAIN;
            count <= '0;
          end
        end
      end
      WEIGHTS_DRAIN: begin
        count <= count + 8'd1;
        if (count == 8'd15) begin
          state <= IDLE;
        end
      end
      default: begin
        state <= IDLE;
      end
    endcase

    // Window tracking, three cycles behind the scan
    if (prefix_valid) begin
      running <= running + 24'(prefix_total);
      if (prefix_any) begin
        if (!found) begin
          found <= 1'b1;
          first <= prefix_first;
          before_first <= running + 24'(prefix_before);
        end
        last <= prefix_last;
        through_last <= running + 24'(prefix_through);
      end
    end

    if (!rst_n) begin
      state <= IDLE;
      iteration <= 2'd1;
      iteration_total <= 2'd1;
      count <= '0;
      found <= 1'b0;
      floor <= '0;
      first <= 8'd255;
      last <= 8'd0;
    end
  end

  assign noise = floor;
  assign window_first = found ? first : 8'd255;
  assign window_last = found ? last : 8'd0;

  // Handshakes fall with the last group or tap that they take
  always_ff @(posedge clk) begin
    scan_ready <= (state == SCAN && !(group_valid && count == 8'(SCAN_LAST))) || state == LEVEL_SET;
    weight_ready <= ((state == WEIGHTS && !(tap_valid && count == 8'd255))
                     || (state == UPDATE && iteration == iteration_total))
                    && !(LANES == 2 && weight_ready);
    if (!rst_n) begin
      scan_ready <= 1'b0;
      weight_ready <= 1'b0;
    end
  end

  // Gated clock of the scan and weight datapath
  csm_clock_gate u_data_gate (
    .clk(clk),
    .enable(state != IDLE),
    .scan_en(scan_en),
    .gclk(data_clk)
  );

  // Scan pipeline: the group as it came, the compare and pair sums, then the
  // group's own sums before its first and through its last tap above the level
  always_ff @(posedge data_clk) begin
    group_stage_index <= group_index;
    group_stage_power <= group_power;
  end

  if (LANES == 4) begin : g_four
    logic             compare_any;
    logic [1:0]       compare_first;
    logic [1:0]       compare_last;
    logic [5:0]       compare_index;
    logic [15:0]      compare_p0;
    logic [15:0]      compare_p2;
    logic [16:0]      compare_s01;
    logic [16:0]      compare_s23;

    always_ff @(posedge data_clk) begin
      logic [3:0] above;
      for (int i = 0; i < 4; i++) begin
        above[i] = 20'(group_stage_power[i]) > level;
      end
      compare_any <= above != '0;
      compare_first <= above[0] ? 2'd0 : above[1] ? 2'd1 : above[2] ? 2'd2 : 2'd3;
      compare_last <= above[3] ? 2'd3 : above[2] ? 2'd2 : above[1] ? 2'd1 : 2'd0;
      compare_index <= group_stage_index;
      compare_p0 <= group_stage_power[0];
      compare_p2 <= group_stage_power[2];
      compare_s01 <= 17'(group_stage_power[0]) + 17'(group_stage_power[1]);
      compare_s23 <= 17'(group_stage_power[2]) + 17'(group_stage_power[3]);
    end

    always_ff @(posedge data_clk) begin
      prefix_any <= compare_any;
      prefix_first <= {compare_index, compare_first};
      prefix_last <= {compare_index, compare_last};
      prefix_total <= 18'(compare_s01) + 18'(compare_s23);
      case (compare_first)
        2'd0: prefix_before <= '0;
        2'd1: prefix_before <= 18'(compare_p0);
        2'd2: prefix_before <= 18'(compare_s01);
        default: prefix_before <= 18'(compare_s01) + 18'(compare_p2);
      endcase
      case (compare_last)
        2'd0: prefix_through <= 18'(compare_p0);
        2'd1: prefix_through <= 18'(compare_s01);
        2'd2: prefix_through <= 18'(compare_s01) + 18'(compare_p2);
        default: prefix_through <= 18'(compare_s01) + 18'(compare_s23);
      endcase
    end
  end else begin : g_two
    logic             compare_any;
    logic             compare_first;
    logic             compare_last;
    logic [6:0]       compare_index;
    logic [15:0]      compare_p0;
    logic [16:0]      compare_s01;

    always_ff @(posedge data_clk) begin
      logic [1:0] above;
      for (int i = 0; i < 2; i++) begin
        above[i] = 20'(group_stage_power[i]) > level;
      end
      compare_any <= above != '0;
      compare_first <= !above[0];
      compare_last <= above[1];
      compare_index <= group_stage_index;
      compare_p0 <= group_stage_power[0];
      compare_s01 <= 17'(group_stage_power[0]) + 17'(group_stage_power[1]);
    end

    always_ff @(posedge data_clk) begin
      prefix_any <= compare_any;
      prefix_first <= {compare_index, compare_first};
      prefix_last <= {compare_index, compare_last};
      prefix_total <= 18'(compare_s01);
      prefix_before <= compare_first ? 18'(compare_p0) : '0;
      prefix_through <= compare_last ? 18'(compare_s01) : 18'(compare_p0);
    end
  end

  always_ff @(posedge clk) begin
    group_stage_valid <= group_valid && scan_ready;
    compare_valid <= group_stage_valid;
    prefix_valid <= compare_valid;
    if (!rst_n) begin
      group_stage_valid <= 1'b0;
      compare_valid <= 1'b0;
      prefix_valid <= 1'b0;
    end
  end

  // Weight stage: tap register with its difference from the floor and its
  // window test, then the divider
  always_ff @(posedge data_clk) begin
    weight_tap_power <= tap_power;
    weight_tap_difference <= {1'b0, tap_power} - {1'b0, floor};
    weight_tap_in_window <= found && tap_index >= first && tap_index <= last;
  end

  always_ff @(posedge clk) begin
    weight_tap_valid <= tap_valid && weight_ready;
    issue_delay <= {issue_delay[1:0], weight_tap_valid};
    if (!rst_n) begin
      weight_tap_valid <= 1'b0;
      issue_delay <= '0;
    end
  end

  // The quotient is registered eight cycles after the tap register, in the
  // cycle that the tap's butterfly operand is registered after the read
  // register, so the issue follows the tap register by four cycles, or at
  // two lanes by three, since the tap comes with the second read at the
  // latest.
  assign issue_request = issue_delay[LANES == 4 ? 2 : 1];

  csm_divider u_divider (
    .clk(data_clk),
    .power(weight_tap_power),
    .difference(weight_tap_difference),
    .in_window(weight_tap_in_window),
    .quotient(quotient)
  );

  // Weight multiply: (h * q + 16384) >> 15 per component, I then Q, from
  // the registered tap and the divider's output. At two lanes operand 0
  // comes with the first read and waits a cycle for operand 3's read.
  always_ff @(posedge data_clk) begin
    first_read <= read_lane0_data;
    weight_operand <= read_lane3 ? read_lane3_data : LANES == 4 ? read_lane0_data : first_read;
  end

  for (genvar c = 0; c < 2; c++) begin : g_weight
    csm_multiplier #(.SIGNED_BYTE(1'b0)) u_low (
      .operand(weight_operand[16 * (1 - c) +: 16]),
      .byte_operand(quotient[7:0]),
      .product(weight_partial_next[c][0])
    );

    csm_multiplier #(.SIGNED_BYTE(1'b0)) u_high (
      .operand(weight_operand[16 * (1 - c) +: 16]),
      .byte_operand({1'b0, quotient[14:8]}),
      .product(weight_partial_next[c][1])
    );
  end

  always_ff @(posedge data_clk) begin
    weight_partial <= weight_partial_next;
  end

  for (genvar c = 0; c < 2; c++) begin : g_weighted
    logic [32:0] low;
    logic [32:0] high;
    logic [32:0] constant;
    logic [32:0] sum;
    logic [32:0] carry;
    logic [32:0] total;

    assign low = 33'(signed'(weight_partial[c][0]));
    assign high = 33'(signed'(weight_partial[c][1])) << 8;
    assign constant = 33'd16384;
    assign sum = low ^ high ^ constant;
    assign carry = ((low & high) | (low & constant) | (high & constant)) << 1;
    assign total = sum + carry;
    assign weighted_tap[16 * (1 - c) +: 16] = 16'(total >> 15);
  end

  always_ff @(posedge data_clk) begin
    window_data <= weighted_tap;
  end

endmodule
