// Extrapolated values of the guard and DC tones for the first inverse
// stage. Butterfly b of that stage reads bins b, 256 + b, 512 + b and
// 768 + b, so at most one of lanes 0 and 1 and one of lanes 2 and 3 hold a
// null bin; at four lanes unit A serves the first pair and unit B the
// second, each forming edge + d * delta from the captured edge tones, and at
// two lanes one unit serves the pair read in each cycle. The DC value needs
// both edge pairs, so tokens issued just before the stage compute it into a
// register: one at four lanes, P then M at two.
module csm_extend
  import csm_pkg::LANES;
(
  input  logic                clk,
  input  logic                rst_n,

  // Issue, in the cycle of the read request
  input  logic                issue_valid,
  input  logic                issue_extend,
  input  logic                issue_dc,
  input  logic [7:0]          issue_butterfly,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                issue_half,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic [3:0][31:0]    edge_tone,
  input  logic [3:0][33:0]    edge_delta,

  // Read stage, three cycles after issue
  output logic [LANES-1:0]       replace,
  output logic [LANES-1:0][31:0] value
);

  // edge + d * delta in two parts: edge plus the shifted delta of distance
  // bits 0 and 1, and the shifted delta of bits 2 and 3
  function automatic logic [21:0] low_part(input logic [15:0] edge_value, input logic [16:0] delta,
                                           input logic [1:0] distance);
    logic [21:0] term [3];
    logic [21:0] sum;
    logic [21:0] carry;
    term[0] = 22'(signed'(edge_value));
    term[1] = distance[0] ? 22'(signed'(delta)) : '0;
    term[2] = distance[1] ? 22'(signed'(delta)) << 1 : '0;
    sum = term[0] ^ term[1] ^ term[2];
    carry = ((term[0] & term[1]) | (term[0] & term[2]) | (term[1] & term[2])) << 1;
    return sum + carry;
  endfunction

  function automatic logic [21:0] high_part(input logic [16:0] delta, input logic [1:0] distance);
    logic [21:0] four;
    logic [21:0] eight;
    four = distance[0] ? 22'(signed'(delta)) << 2 : '0;
    eight = distance[1] ? 22'(signed'(delta)) << 3 : '0;
    return four + eight;
  endfunction

  function automatic logic [15:0] saturate(input logic [22:0] wide);
    if (signed'(wide) > 23'sd32767) begin
      return 16'h7fff;
    end
    if (signed'(wide) < -23'sd32768) begin
      return 16'h8000;
    end
    return wide[15:0];
  endfunction

  if (LANES == 4) begin : g_four
    // Selection stage
    logic        select_a_valid;
    logic        select_a_lane1;
    logic        select_a_dc;
    logic [1:0]  pair_a;
    logic [3:0]  select_a_distance;
    logic        select_b_valid;
    logic        select_b_lane3;
    logic [1:0]  pair_b;
    logic [3:0]  select_b_distance;
    logic        select_dc_token;

    // Product stage
    logic        product_a_valid;
    logic        product_a_lane1;
    logic        product_a_dc;
    logic        product_b_valid;
    logic        product_b_lane3;
    logic        product_dc_token;
    logic [21:0] low_a_real;
    logic [21:0] low_a_imaginary;
    logic [21:0] high_a_real;
    logic [21:0] high_a_imaginary;
    logic [21:0] low_b_real;
    logic [21:0] low_b_imaginary;
    logic [21:0] high_b_real;
    logic [21:0] high_b_imaginary;

    logic [31:0] tone_a;
    logic [33:0] delta_a;
    logic [31:0] tone_b;
    logic [33:0] delta_b;
    logic [31:0] dc_value;
    logic [31:0] value_a;
    logic [31:0] value_b;

    // Null bins of each unit and their distance from the edge
    always_ff @(posedge clk) begin
      logic [7:0] b;
      b = issue_butterfly;
      select_a_valid <= 1'b0;
      select_a_lane1 <= 1'b0;
      select_a_dc <= 1'b0;
      select_a_distance <= 4'd3;
      select_b_valid <= 1'b0;
      select_b_lane3 <= 1'b0;
      select_b_distance <= 4'd3;
      select_dc_token <= issue_valid && issue_dc;
      // A DC token takes P from bins 3 and 4 on unit A, M from bins 1021 and
      // 1020 on unit B, both at distance 3
      if (issue_valid && issue_extend) begin
        if (b <= 8'd2) begin
          select_a_valid <= 1'b1;
          select_a_dc <= b == 8'd0;
          select_a_distance <= 4'(8'd3 - b);
        end
        if (b >= 8'd245) begin
          select_a_valid <= 1'b1;
          select_a_lane1 <= 1'b1;
          select_a_distance <= 4'(b - 8'd244);
        end
        if (b <= 8'd11) begin
          select_b_valid <= 1'b1;
          select_b_distance <= 4'(8'd12 - b);
        end
        if (b >= 8'd254) begin
          select_b_valid <= 1'b1;
          select_b_lane3 <= 1'b1;
          select_b_distance <= 4'(b - 8'd253);
        end
      end
      if (!rst_n) begin
        select_a_valid <= 1'b0;
        select_b_valid <= 1'b0;
        select_dc_token <= 1'b0;
      end
    end

    // Unit A uses pair 0 or 1, unit B pair 2 or 3. The pair select has one
    // flop for each component, kept apart in synthesis to halve its fanout.
    (* keep *)
    always_ff @(posedge clk) begin
      pair_a <= {2{issue_valid && issue_extend && issue_butterfly >= 8'd245}};
      pair_b <= {2{issue_valid && (issue_dc || (issue_extend && issue_butterfly >= 8'd254))}};
    end

    assign tone_a = {pair_a[1] ? edge_tone[1][31:16] : edge_tone[0][31:16],
                     pair_a[0] ? edge_tone[1][15:0] : edge_tone[0][15:0]};
    assign delta_a = {pair_a[1] ? edge_delta[1][33:17] : edge_delta[0][33:17],
                      pair_a[0] ? edge_delta[1][16:0] : edge_delta[0][16:0]};
    assign tone_b = {pair_b[1] ? edge_tone[3][31:16] : edge_tone[2][31:16],
                     pair_b[0] ? edge_tone[3][15:0] : edge_tone[2][15:0]};
    assign delta_b = {pair_b[1] ? edge_delta[3][33:17] : edge_delta[2][33:17],
                      pair_b[0] ? edge_delta[3][16:0] : edge_delta[2][16:0]};



    always_ff @(posedge clk) begin
      low_a_real <= low_part(tone_a[31:16], delta_a[33:17], select_a_distance[1:0]);
      low_a_imaginary <= low_part(tone_a[15:0], delta_a[16:0], select_a_distance[1:0]);
      high_a_real <= high_part(delta_a[33:17], select_a_distance[3:2]);
      high_a_imaginary <= high_part(delta_a[16:0], select_a_distance[3:2]);
      low_b_real <= low_part(tone_b[31:16], delta_b[33:17], select_b_distance[1:0]);
      low_b_imaginary <= low_part(tone_b[15:0], delta_b[16:0], select_b_distance[1:0]);
      high_b_real <= high_part(delta_b[33:17], select_b_distance[3:2]);
      high_b_imaginary <= high_part(delta_b[16:0], select_b_distance[3:2]);
      product_a_valid <= select_a_valid;
      product_a_lane1 <= select_a_lane1;
      product_a_dc <= select_a_dc;
      product_b_valid <= select_b_valid;
      product_b_lane3 <= select_b_lane3;
      product_dc_token <= select_dc_token;
      if (!rst_n) begin
        product_a_valid <= 1'b0;
        product_b_valid <= 1'b0;
        product_dc_token <= 1'b0;
      end
    end


    // The values in the read stage. DC is (P + M) >> 1 from the token just
    // before the stage; its distance 3 leaves both parts in the low sums.
    always_ff @(posedge clk) begin
      logic [22:0] dc_real;
      logic [22:0] dc_imaginary;
      dc_real = 23'(signed'(low_a_real)) + 23'(signed'(low_b_real));
      dc_imaginary = 23'(signed'(low_a_imaginary)) + 23'(signed'(low_b_imaginary));
      if (product_dc_token) begin
        dc_value <= {saturate(signed'(dc_real) >>> 1), saturate(signed'(dc_imaginary) >>> 1)};
      end
    end

    always_ff @(posedge clk) begin
      value_a <= {saturate(23'(signed'(low_a_real)) + 23'(signed'(high_a_real))),
                  saturate(23'(signed'(low_a_imaginary)) + 23'(signed'(high_a_imaginary)))};
      if (product_a_dc) begin
        value_a <= dc_value;
      end
      value_b <= {saturate(23'(signed'(low_b_real)) + 23'(signed'(high_b_real))),
                  saturate(23'(signed'(low_b_imaginary)) + 23'(signed'(high_b_imaginary)))};
      replace[0] <= product_a_valid && !product_a_lane1;
      replace[1] <= product_a_valid && product_a_lane1;
      replace[2] <= product_b_valid && !product_b_lane3;
      replace[3] <= product_b_valid && product_b_lane3;
      if (!rst_n) begin
        replace <= '0;
      end
    end

    assign value[0] = value_a;
    assign value[1] = value_a;
    assign value[2] = value_b;
    assign value[3] = value_b;
  end else begin : g_two
    // Selection stage
    logic        select_valid;
    logic        select_slot;
    logic        select_dc;
    logic [3:0]  select_distance;
    logic        select_dc_token;
    logic        select_dc_second;
    logic [1:0]  pair_real;
    logic [1:0]  pair_imaginary;

    // Product stage
    logic        product_valid;
    logic        product_slot;
    logic        product_dc;
    logic        product_dc_token;
    logic        product_dc_second;
    logic [21:0] low_real;
    logic [21:0] low_imaginary;
    logic [21:0] high_real;
    logic [21:0] high_imaginary;

    logic [31:0] tone;
    logic [33:0] delta;
    logic [21:0] plus_real;
    logic [21:0] plus_imaginary;
    logic [31:0] dc_value;
    logic [31:0] value_word;

    // Null bins of the pair read in this cycle: operand 0 or 1 in the first
    // half, operand 2 or 3 in the second, never both
    always_ff @(posedge clk) begin
      logic [7:0] b;
      b = issue_butterfly;
      select_valid <= 1'b0;
      select_slot <= 1'b0;
      select_dc <= 1'b0;
      select_distance <= 4'd3;
      select_dc_token <= issue_valid && issue_dc;
      select_dc_second <= issue_half;
      if (issue_valid && issue_extend) begin
        if (!issue_half) begin
          if (b <= 8'd2) begin
            select_valid <= 1'b1;
            select_dc <= b == 8'd0;
            select_distance <= 4'(8'd3 - b);
          end
          if (b >= 8'd245) begin
            select_valid <= 1'b1;
            select_slot <= 1'b1;
            select_distance <= 4'(b - 8'd244);
          end
        end else begin
          if (b <= 8'd11) begin
            select_valid <= 1'b1;
            select_distance <= 4'(8'd12 - b);
          end
          if (b >= 8'd254) begin
            select_valid <= 1'b1;
            select_slot <= 1'b1;
            select_distance <= 4'(b - 8'd253);
          end
        end
      end
      if (!rst_n) begin
        select_valid <= 1'b0;
        select_dc_token <= 1'b0;
      end
    end

    // Edge pair: 0 and 1 in the first half, 2 and 3 in the second; the DC
    // tokens take P from pair 0, then M from pair 3. One select flop for each
    // component, kept apart in synthesis to halve its fanout.
    (* keep *)
    always_ff @(posedge clk) begin
      logic [1:0] pair;
      pair = {issue_half, issue_half ? issue_butterfly >= 8'd254 : issue_butterfly >= 8'd245};
      if (issue_dc) begin
        pair = {2{issue_half}};
      end
      pair_real <= pair;
      pair_imaginary <= pair;
    end

    assign tone = {edge_tone[pair_real][31:16], edge_tone[pair_imaginary][15:0]};
    assign delta = {edge_delta[pair_real][33:17], edge_delta[pair_imaginary][16:0]};

    always_ff @(posedge clk) begin
      low_real <= low_part(tone[31:16], delta[33:17], select_distance[1:0]);
      low_imaginary <= low_part(tone[15:0], delta[16:0], select_distance[1:0]);
      high_real <= high_part(delta[33:17], select_distance[3:2]);
      high_imaginary <= high_part(delta[16:0], select_distance[3:2]);
      product_valid <= select_valid;
      product_slot <= select_slot;
      product_dc <= select_dc;
      product_dc_second <= select_dc_second;
      product_dc_token <= select_dc_token;
      if (!rst_n) begin
        product_valid <= 1'b0;
        product_dc_token <= 1'b0;
      end
    end

    // DC is (P + M) >> 1: P waits a cycle for M; distance 3 leaves both in
    // the low sums
    always_ff @(posedge clk) begin
      if (product_dc_token && !product_dc_second) begin
        plus_real <= low_real;
        plus_imaginary <= low_imaginary;
      end
    end

    always_ff @(posedge clk) begin
      logic [22:0] dc_real;
      logic [22:0] dc_imaginary;
      dc_real = 23'(signed'(plus_real)) + 23'(signed'(low_real));
      dc_imaginary = 23'(signed'(plus_imaginary)) + 23'(signed'(low_imaginary));
      if (product_dc_token && product_dc_second) begin
        dc_value <= {saturate(signed'(dc_real) >>> 1), saturate(signed'(dc_imaginary) >>> 1)};
      end
    end

    always_ff @(posedge clk) begin
      value_word <= {saturate(23'(signed'(low_real)) + 23'(signed'(high_real))),
                     saturate(23'(signed'(low_imaginary)) + 23'(signed'(high_imaginary)))};
      if (product_dc) begin
        value_word <= dc_value;
      end
      replace[0] <= product_valid && !product_slot;
      replace[1] <= product_valid && product_slot;
      if (!rst_n) begin
        replace <= '0;
      end
    end

    assign value[0] = value_word;
    assign value[1] = value_word;
  end

endmodule
