// Radix-4 butterfly and twiddle pipeline, one butterfly a cycle. A token
// issued with the read request follows the data: operand selection (read
// word, extended tone or windowed tap), the butterfly adders with the stage
// scaling, two 16x8 partial products per real multiply, their sum, and the
// rounding and saturation that give the write request. Lane 0 never needs a
// twiddle. The same multipliers square samples for the tap-power pass and,
// in the last inverse stage, lane 3 squares the noise tap of the butterfly
// while its own output bypasses the multiplier. Every select that steers a
// whole word comes straight from a flop registered a stage ahead, with no
// logic between the flop and its multiplexers. At two lanes a butterfly is
// read as two pairs of operands, 0 and 1 then 2 and 3; the first pair waits
// in a register, the adders take all four, and two complex multipliers work
// for two cycles, writing outputs 0 and 1, then 2 and 3.
module csm_fft
  import csm_pkg::LANES;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  // Issue, in the cycle of the read request
  input  logic                issue_valid,
  input  logic                issue_power,
  input  logic                issue_dc,
  input  logic [2:0]          issue_stage,
  input  logic [7:0]          issue_butterfly,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                issue_half,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                issue_inverse,
  input  logic                issue_window,
  input  logic                issue_noise,
  input  logic                issue_write_set,

  // Read stage, three cycles after issue
  input  logic [LANES-1:0][31:0] read_data,
  input  logic [LANES-1:0]       extend_replace,
  input  logic [LANES-1:0][31:0] extend_value,
  output logic                window_lane3,

  // Windowed tap, three cycles after the read stage
  input  logic [31:0]         window_data,

  // Write request
  output logic                write_valid,
  output logic                write_set,
  output logic [2:0]          write_stage,
  output logic [7:0]          write_butterfly,
  output logic                write_half,
  output logic                write_reverse,
  output logic                write_flat,
  output logic [7:0]          write_flat_address,
  output logic [1:0]          write_flat_base,
  output logic [LANES-1:0]       write_lane_mask,
  output logic [LANES-1:0][31:0] write_data,

  // Power of the noise tap, last inverse stage
  output logic                noise_valid,
  output logic [15:0]         noise_power,

  output logic                busy
);

  // Bits of a product sum below the power shift are never needed
  localparam int KEPT = 34 - csm_pkg::POWER_SHIFT;

  typedef struct packed {
    logic       valid;
    logic       power;
    logic       dc;
    logic [2:0] stage;
    logic [7:0] butterfly;
    logic       inverse;
    logic       window;
    logic       noise;
    logic       write_set;
  } token_t;

  typedef struct packed {
    logic       valid;
    logic       half;
    logic       power;
    logic       dc;
    logic [2:0] stage;
    logic [7:0] butterfly;
    logic       inverse;
    logic       window;
    logic       noise;
    logic       write_set;
  } token2_t;

  // Butterfly stage 2: a +/- b, rounded and scaled, saturated
  function automatic logic [15:0] scaled_sum(input logic [16:0] a, input logic [16:0] b,
                                             input logic subtract, input logic inverse);
    logic [18:0] extended_a;
    logic [18:0] extended_b;
    logic [18:0] constant;
    logic [18:0] partial_sum;
    logic [18:0] partial_carry;
    logic [18:0] sum;
    logic [18:0] shifted;

    extended_a = 19'(signed'(a));
    extended_b = subtract ? ~19'(signed'(b)) : 19'(signed'(b));
    constant = {17'd0, inverse, subtract};
    partial_sum = extended_a ^ extended_b ^ constant;
    partial_carry = ((extended_a & extended_b) | (extended_a & constant) | (extended_b & constant)) << 1;
    sum = partial_sum + partial_carry;
    shifted = inverse ? 19'(signed'(sum[18:2])) : sum;
    if (signed'(shifted) > 19'sd32767) begin
      return 16'h7fff;
    end
    if (signed'(shifted) < -19'sd32768) begin
      return 16'h8000;
    end
    return shifted[15:0];
  endfunction

  // Sum of two real products from their four partial products: the twiddle
  // form adds half an LSB at bit 14, the square form adds without rounding.
  function automatic logic [KEPT-1:0] product_total(input logic [23:0] a_low, input logic [23:0] a_high,
                                                    input logic [23:0] b_low, input logic [23:0] b_high,
                                                    input logic square);
    logic [33:0] term [4];
    logic [33:0] constant;
    logic [33:0] sum1;
    logic [33:0] carry1;
    logic [33:0] sum2;
    logic [33:0] carry2;
    logic [33:0] sum3;
    logic [33:0] carry3;
    logic [33:0] sum;

    term[0] = 34'(signed'(a_low));
    term[1] = 34'(signed'(a_high)) << 8;
    term[2] = 34'(signed'(b_low));
    term[3] = 34'(signed'(b_high)) << 8;
    constant = square ? 34'd0 : 34'd8192;

    // Carry-save reduction, then one carry-propagate adder
    sum1 = term[0] ^ term[1] ^ term[2];
    carry1 = ((term[0] & term[1]) | (term[0] & term[2]) | (term[1] & term[2])) << 1;
    sum2 = sum1 ^ carry1 ^ term[3];
    carry2 = ((sum1 & carry1) | (sum1 & term[3]) | (carry1 & term[3])) << 1;
    sum3 = sum2 ^ carry2 ^ constant;
    carry3 = ((sum2 & carry2) | (sum2 & constant) | (carry2 & constant)) << 1;
    sum = sum3 + carry3;
    return KEPT'(sum >> csm_pkg::POWER_SHIFT);
  endfunction

  // Rounding stage: bits 14 and up, saturated to signed, for a twiddle
  // product; the shifted square saturated to unsigned for a power
  function automatic logic [15:0] rounded(input logic [KEPT-1:0] value, input logic square);
    logic [19:0] twiddle_part;
    twiddle_part = 20'(value >> (14 - csm_pkg::POWER_SHIFT));
    if (square) begin
      if ((value >> 16) != '0) begin
        return 16'hffff;
      end
      return value[15:0];
    end
    if (signed'(twiddle_part) > 20'sd32767) begin
      return 16'h7fff;
    end
    if (signed'(twiddle_part) < -20'sd32768) begin
      return 16'h8000;
    end
    return twiddle_part[15:0];
  endfunction

  // Twiddle index of output q is q * j * 4^s, folded into the first octant
  // and decoded into its swap and signs: angle, swap, negate real, negate
  // imaginary
  function automatic logic [10:0] twiddle_decode(input logic [7:0] butterfly, input logic [2:0] stage,
                                                 input logic inverse, input logic [1:0] q);
    logic [7:0] scaled_index;
    logic [9:0] index;
    logic [7:0] angle;
    scaled_index = butterfly << (2 * stage);
    index = 10'(scaled_index) * 10'(q);
    angle = index[7] ? 8'd128 - 8'(index[6:0]) : 8'(index[6:0]);
    return {angle, index[7] ^ index[8], index[8] ^ index[9], index[9] ^ !inverse};
  endfunction

  if (LANES == 4) begin : g_four
    token_t issue_token;
    token_t access_token;
    token_t data_token;
    token_t read_token;
    token_t weight_token;
    token_t product_weight_token;
    token_t windowed_token;
    token_t operand_token;
    token_t butterfly_token;
    token_t scaled_token;
    token_t product_token;
    token_t total_token;
    // The write request needs only part of the last token
    /* verilator lint_off UNUSEDSIGNAL */
    token_t sum_token;
    /* verilator lint_on UNUSEDSIGNAL */

    logic            data_clk;
    logic            data_enable;

    // Operand stage
    logic [3:0]       read_pass;
    logic             window_last;
    logic [3:0]       window_lane;
    logic [3:0]       window_blank;
    logic [3:0]       operand_pass;
    logic [3:0][16:0] operand_real;
    logic [3:0][16:0] operand_imaginary;

    // Butterfly stage 1: t values, 17 bits a component
    logic [3:0][16:0] t_real;
    logic [3:0][16:0] t_imaginary;
    logic [3:0][16:0] t_real_next;
    logic [3:0][16:0] t_imaginary_next;
    logic [3:1][7:0]  angle;
    logic [3:1]       twiddle_swap;
    logic [3:1]       twiddle_negate_real;
    logic [3:1]       twiddle_negate_imaginary;
    logic [7:0]       stage_inverse;
    logic [7:0]       stage_pass;

    // Butterfly stage 2: scaled outputs, twiddles and multiplier selects
    logic [3:0][15:0] y_real;
    logic [3:0][15:0] y_imaginary;
    logic [3:0][15:0] y_real_next;
    logic [3:0][15:0] y_imaginary_next;
    logic [3:1][15:0] w_real;
    logic [3:1][15:0] w_imaginary;
    logic [3:1][15:0] w_negated;
    logic [3:1][15:0] w_real_next;
    logic [3:1][15:0] w_imaginary_next;
    logic [3:1][15:0] w_negated_next;
    logic [5:0]       other_flop;
    logic [9:0]       square_flop;
    logic [3:1][3:0]  select_other;
    logic [3:1][3:0]  select_square;
    logic [1:0]       select_noise_lane1;

    // Partial products: lane, real multiply, byte
    logic [3:1][3:0][1:0][23:0] partial;
    logic [3:1][3:0][1:0][23:0] partial_next;
    logic [31:0]                lane0_delay;
    logic [31:0]                lane3_delay;
    logic [3:1][1:0]            product_square;

    // Sum stage
    logic [3:1][1:0][KEPT-1:0]  total;
    logic [3:1][1:0][KEPT-1:0]  total_next;
    logic [31:0]                lane0_total_delay;
    logic [31:0]                lane3_total_delay;
    logic [3:1][1:0]            total_square;
    logic                       total_bypass;

    // Rounding stage
    logic [3:0][31:0] sum_data;
    logic [3:0][31:0] sum_data_next;
    logic [15:0]      noise_power_next;
    logic [5:0]       power_group;

    // Token pipeline
    always_comb begin
      issue_token.valid = issue_valid;
      issue_token.power = issue_power;
      issue_token.dc = issue_dc;
      issue_token.stage = issue_stage;
      issue_token.butterfly = issue_butterfly;
      issue_token.inverse = issue_inverse;
      issue_token.window = issue_window;
      issue_token.noise = issue_noise;
      issue_token.write_set = issue_write_set;
    end

    // Window tokens take three more cycles for the weight multiply, and never
    // meet other tokens, since passes are separated by a drain.
    always_comb begin
      operand_token = windowed_token;
      if (!windowed_token.valid) begin
        operand_token = read_token;
        operand_token.valid = read_token.valid && !read_token.window && !read_token.dc;
      end
    end

    always_ff @(posedge clk) begin
      access_token <= issue_token;
      data_token <= access_token;
      read_token <= data_token;
      weight_token <= read_token;
      weight_token.valid <= read_token.valid && read_token.window;
      product_weight_token <= weight_token;
      windowed_token <= product_weight_token;
      butterfly_token <= operand_token;
      scaled_token <= butterfly_token;
      product_token <= scaled_token;
      total_token <= product_token;
      sum_token <= total_token;
      if (!rst_n) begin
        access_token.valid <= 1'b0;
        data_token.valid <= 1'b0;
        read_token.valid <= 1'b0;
        weight_token.valid <= 1'b0;
        product_weight_token.valid <= 1'b0;
        windowed_token.valid <= 1'b0;
        butterfly_token.valid <= 1'b0;
        scaled_token.valid <= 1'b0;
        product_token.valid <= 1'b0;
        total_token.valid <= 1'b0;
        sum_token.valid <= 1'b0;
      end
    end

    assign busy = access_token.valid || data_token.valid || read_token.valid || weight_token.valid
                  || product_weight_token.valid || windowed_token.valid || butterfly_token.valid || scaled_token.valid
                  || product_token.valid || total_token.valid || sum_token.valid;


    // Operand selects, registered with the read
    always_ff @(posedge clk) begin
      window_lane3 <= data_token.butterfly[7:6] == 2'd3;
      for (int q = 0; q < 4; q++) begin
        read_pass[q] <= data_token.power;
      end
      window_last <= product_weight_token.valid && product_weight_token.butterfly[7:6] == 2'd3;
      if (!rst_n) begin
        window_last <= 1'b0;
      end
    end

    // A windowed tap goes alone on lane 0, or on lane 3 for the last quarter,
    // and the other lanes read zero. The selects are decoded from the window
    // token rather than registered, since synthesis would merge such copies
    // of windowed_token.valid and window_last.
    assign window_lane = {window_last, 2'b00, windowed_token.valid && !window_last};
    assign window_blank = {windowed_token.valid && !window_last, {2{windowed_token.valid}}, window_last};

    // Datapath clock
    assign data_enable = operand_token.valid || butterfly_token.valid || scaled_token.valid
                         || product_token.valid || total_token.valid;

    csm_clock_gate u_data_gate (
      .clk(clk),
      .enable(data_enable),
      .scan_en(scan_en),
      .gclk(data_clk)
    );

    // Operands: windowed tap alone on its lane, or read word, or extended tone
    for (genvar q = 0; q < 4; q++) begin : g_operand
      logic [31:0] word;

      always_comb begin
        if (window_lane[q]) begin
          word = window_data;
        end else if (window_blank[q]) begin
          word = '0;
        end else if (extend_replace[q]) begin
          word = extend_value[q];
        end else begin
          word = read_data[q];
        end
      end

      assign operand_real[q] = 17'(signed'(word[31:16]));
      assign operand_imaginary[q] = 17'(signed'(word[15:0]));
      assign operand_pass[q] = read_pass[q] && !windowed_token.valid;
    end

    // Butterfly stage 1; the power pass hands its taps through
    always_comb begin
      t_real_next[0] = operand_pass[0] ? operand_real[0] : operand_real[0] + operand_real[2];
      t_imaginary_next[0] = operand_pass[0] ? operand_imaginary[0] : operand_imaginary[0] + operand_imaginary[2];
      t_real_next[1] = operand_pass[1] ? operand_real[1] : operand_real[0] - operand_real[2];
      t_imaginary_next[1] = operand_pass[1] ? operand_imaginary[1] : operand_imaginary[0] - operand_imaginary[2];
      t_real_next[2] = operand_pass[2] ? operand_real[2] : operand_real[1] + operand_real[3];
      t_imaginary_next[2] = operand_pass[2] ? operand_imaginary[2] : operand_imaginary[1] + operand_imaginary[3];
      t_real_next[3] = operand_pass[3] ? operand_real[3] : operand_real[1] - operand_real[3];
      t_imaginary_next[3] = operand_pass[3] ? operand_imaginary[3] : operand_imaginary[1] - operand_imaginary[3];
    end

    // Twiddle index of output q is q * j * 4^s, folded into the first octant
    // and decoded into its swap and signs
    always_ff @(posedge data_clk) begin
      logic [7:0] scaled_index;
      scaled_index = operand_token.butterfly << (2 * operand_token.stage);
      for (int q = 1; q < 4; q++) begin
        logic [9:0] index;
        index = 10'(scaled_index) * 10'(q);
        angle[q] <= index[7] ? 8'd128 - 8'(index[6:0]) : 8'(index[6:0]);
        twiddle_swap[q] <= index[7] ^ index[8];
        twiddle_negate_real[q] <= index[8] ^ index[9];
        twiddle_negate_imaginary[q] <= index[9] ^ !operand_token.inverse;
      end
      t_real <= t_real_next;
      t_imaginary <= t_imaginary_next;
      stage_inverse <= {8{operand_token.inverse}};
      stage_pass <= {8{operand_token.power}};
    end


    // y1 = t1 + j*t3 and y3 = t1 - j*t3 for the inverse, the other way for the forward
    always_comb begin
      y_real_next[0] = scaled_sum(t_real[0], t_real[2], 1'b0, stage_inverse[0]);
      y_imaginary_next[0] = scaled_sum(t_imaginary[0], t_imaginary[2], 1'b0, stage_inverse[1]);
      y_real_next[2] = scaled_sum(t_real[0], t_real[2], 1'b1, stage_inverse[2]);
      y_imaginary_next[2] = scaled_sum(t_imaginary[0], t_imaginary[2], 1'b1, stage_inverse[3]);
      y_real_next[1] = scaled_sum(t_real[1], t_imaginary[3], stage_inverse[4], stage_inverse[4]);
      y_imaginary_next[1] = scaled_sum(t_imaginary[1], t_real[3], !stage_inverse[5], stage_inverse[5]);
      y_real_next[3] = scaled_sum(t_real[1], t_imaginary[3], !stage_inverse[6], stage_inverse[6]);
      y_imaginary_next[3] = scaled_sum(t_imaginary[1], t_real[3], stage_inverse[7], stage_inverse[7]);
      for (int q = 0; q < 4; q++) begin
        if (stage_pass[2 * q]) begin
          y_real_next[q] = 16'(t_real[q]);
        end
        if (stage_pass[2 * q + 1]) begin
          y_imaginary_next[q] = 16'(t_imaginary[q]);
        end
      end
    end

    // Twiddles from the octant table
    for (genvar q = 1; q < 4; q++) begin : g_twiddle
      logic [14:0] cosine;
      logic [13:0] sine;
      logic [15:0] magnitude_real;
      logic [15:0] magnitude_imaginary;

      csm_twiddle_rom u_rom (
        .angle(angle[q]),
        .cosine(cosine),
        .sine(sine)
      );

      assign magnitude_real = twiddle_swap[q] ? 16'(sine) : 16'(cosine);
      assign magnitude_imaginary = twiddle_swap[q] ? 16'(cosine) : 16'(sine);
      assign w_real_next[q] = twiddle_negate_real[q] ? -magnitude_real : magnitude_real;
      assign w_imaginary_next[q] = twiddle_negate_imaginary[q] ? -magnitude_imaginary : magnitude_imaginary;
      assign w_negated_next[q] = twiddle_negate_imaginary[q] ? magnitude_imaginary : -magnitude_imaginary;
    end

    // Multiplier selects. Lanes 1 and 2 square two taps in the power pass
    // (1 and 0 on lane 1, 3 and 2 on lane 2, high word first), and lane 3
    // squares the noise tap of the last inverse stage, lane 1 or 2. The real
    // part takes yi times -wi, so that both sums of a lane only add.
    always_ff @(posedge data_clk) begin
      y_real <= y_real_next;
      y_imaginary <= y_imaginary_next;
      w_real <= w_real_next;
      w_imaginary <= w_imaginary_next;
      w_negated <= w_negated_next;
    end

    // One select flop a multiplier operand, kept apart in synthesis so that
    // each drives only the sixteen multiplexers of its operand
    (* keep *)
    always_ff @(posedge data_clk) begin
      other_flop <= {{4{butterfly_token.power}}, {2{butterfly_token.noise}}};
      square_flop <= {{8{butterfly_token.power}}, {2{butterfly_token.noise}}};
      select_noise_lane1 <= {2{butterfly_token.butterfly[1:0] >= 2'd2}};
    end

    // Lane 1 takes lane 0 into its low pair, lane 2 takes lane 3 into its high
    // pair, and lane 3 takes the noise tap into its high pair
    assign select_other[1] = {other_flop[5:4], 2'b00};
    assign select_other[2] = {2'b00, other_flop[3:2]};
    assign select_other[3] = {2'b00, other_flop[1:0]};
    assign select_square[1] = square_flop[9:6];
    assign select_square[2] = square_flop[5:2];
    assign select_square[3] = {2'b00, square_flop[1:0]};

    for (genvar q = 1; q < 4; q++) begin : g_lane
      logic [3:0][15:0] multiplicand;
      logic [3:0][15:0] multiplier;
      logic [15:0]      other_real;
      logic [15:0]      other_imaginary;

      if (q == 1) begin : g_other_lane0
        assign other_real = y_real[0];
        assign other_imaginary = y_imaginary[0];
      end else if (q == 2) begin : g_other_lane3
        assign other_real = y_real[3];
        assign other_imaginary = y_imaginary[3];
      end else begin : g_other_noise
        assign other_real = select_noise_lane1[0] ? y_real[1] : y_real[2];
        assign other_imaginary = select_noise_lane1[1] ? y_imaginary[1] : y_imaginary[2];
      end

      always_comb begin
        multiplicand[0] = select_other[q][0] ? other_real : y_real[q];
        multiplicand[1] = select_other[q][1] ? other_imaginary : y_imaginary[q];
        multiplicand[2] = select_other[q][2] ? other_real : y_real[q];
        multiplicand[3] = select_other[q][3] ? other_imaginary : y_imaginary[q];
        multiplier[0] = select_square[q][0] ? multiplicand[0] : w_real[q];
        multiplier[1] = select_square[q][1] ? multiplicand[1] : w_negated[q];
        multiplier[2] = select_square[q][2] ? multiplicand[2] : w_imaginary[q];
        multiplier[3] = select_square[q][3] ? multiplicand[3] : w_real[q];
      end

      for (genvar k = 0; k < 4; k++) begin : g_product
        csm_multiplier #(.SIGNED_BYTE(1'b0)) u_low (
          .operand(multiplicand[k]),
          .byte_operand(multiplier[k][7:0]),
          .product(partial_next[q][k][0])
        );

        csm_multiplier #(.SIGNED_BYTE(1'b1)) u_high (
          .operand(multiplicand[k]),
          .byte_operand(multiplier[k][15:8]),
          .product(partial_next[q][k][1])
        );
      end
    end

    always_ff @(posedge data_clk) begin
      partial <= partial_next;
      lane0_delay <= {y_real[0], y_imaginary[0]};
      lane3_delay <= {y_real[3], y_imaginary[3]};
      product_square[1] <= {2{scaled_token.power}};
      product_square[2] <= {2{scaled_token.power}};
      product_square[3] <= {scaled_token.noise, 1'b0};
    end


    for (genvar q = 1; q < 4; q++) begin : g_total
      assign total_next[q][1] = product_total(partial[q][0][0], partial[q][0][1], partial[q][1][0],
                                              partial[q][1][1], product_square[q][1]);
      assign total_next[q][0] = product_total(partial[q][2][0], partial[q][2][1], partial[q][3][0],
                                              partial[q][3][1], product_square[q][0]);
    end

    always_ff @(posedge data_clk) begin
      total <= total_next;
      lane0_total_delay <= lane0_delay;
      lane3_total_delay <= lane3_delay;
      total_square <= product_square;
      total_bypass <= product_token.noise;
    end


    assign sum_data_next[0] = lane0_total_delay;

    for (genvar q = 1; q < 4; q++) begin : g_sum
      logic [15:0] high_word;
      logic [15:0] low_word;

      assign high_word = rounded(total[q][1], total_square[q][1]);
      assign low_word = rounded(total[q][0], total_square[q][0]);

      if (q == 3) begin : g_noise
        assign sum_data_next[q] = total_bypass ? lane3_total_delay : {high_word, low_word};
        assign noise_power_next = high_word;
      end else begin : g_twiddle_lane
        assign sum_data_next[q] = {high_word, low_word};
      end
    end

    always_ff @(posedge data_clk) begin
      sum_data <= sum_data_next;
      noise_power <= noise_power_next;
    end

    always_ff @(posedge clk) begin
      noise_valid <= total_token.valid && total_token.noise;
      if (!rst_n) begin
        noise_valid <= 1'b0;
      end
    end

    // Write request. A power group g (taps 4g to 4g + 3) was read as butterfly
    // g - 16 of the last forward stage; its two words go to banks 2*g[0] and
    // 2*g[0] + 1 at address {g[5:2], g[1]}, tap 2w in the low half of word w.
    assign power_group = 6'(sum_token.butterfly + 8'd16);

    assign write_valid = sum_token.valid;
    assign write_set = sum_token.write_set;
    assign write_stage = sum_token.stage;
    assign write_butterfly = sum_token.butterfly;
    assign write_reverse = !sum_token.inverse;
    assign write_flat = sum_token.power;
    assign write_flat_address = {3'd0, power_group[5:2], power_group[1]};
    assign write_flat_base = power_group[0] ? 2'd1 : 2'd3;
    assign write_lane_mask = sum_token.power ? 4'b0110 : 4'b1111;
    assign write_data = sum_data;

    assign write_half = 1'b0;
  end else begin : g_two
    token2_t issue_token;
    token2_t access_token;
    token2_t data_token;
    token2_t read_token;
    token2_t weight_token;
    token2_t product_weight_token;
    token2_t windowed_token;
    token2_t operand_token;
    token2_t butterfly_token;
    token2_t scaled_token;
    token2_t second_token;
    token2_t multiply_token;
    token2_t product_token;
    token2_t total_token;
    // The write request needs only part of the last token
    /* verilator lint_off UNUSEDSIGNAL */
    token2_t sum_token;
    /* verilator lint_on UNUSEDSIGNAL */

    logic             data_clk;
    logic             data_enable;
    logic             hold_clk;
    logic             output_clk;

    // Operand stage
    logic [3:0]       read_pass;
    logic             window_last;
    logic [3:0]       window_lane;
    logic [3:0]       window_blank;
    logic [1:0][31:0] pair_word;
    logic [1:0][31:0] held_word;
    logic [3:0]       operand_pass;
    logic [3:0][16:0] operand_real;
    logic [3:0][16:0] operand_imaginary;

    // Butterfly stage 1
    logic [3:0][16:0] t_real;
    logic [3:0][16:0] t_imaginary;
    logic [3:0][16:0] t_real_next;
    logic [3:0][16:0] t_imaginary_next;
    logic [1:0][10:0] twiddle_code;
    logic [7:0]       stage_inverse;
    logic [7:0]       stage_pass;

    // Butterfly stage 2: outputs held for both multiplier cycles, twiddles of
    // table A (output 1, then 3) and table B (output 2)
    logic [3:0][15:0] y_real;
    logic [3:0][15:0] y_imaginary;
    logic [3:0][15:0] y_real_next;
    logic [3:0][15:0] y_imaginary_next;
    logic [1:0][15:0] w_real;
    logic [1:0][15:0] w_imaginary;
    logic [1:0][15:0] w_negated;
    logic [1:0][15:0] w_real_next;
    logic [1:0][15:0] w_imaginary_next;
    logic [1:0][15:0] w_negated_next;
    logic [3:0]       second_flop;
    logic [5:0]       power_flop;
    logic [3:0]       noise_flop;
    logic [1:0]       select_noise_lane1;

    // Multiplier operands
    logic [3:0][15:0] a_multiplicand;
    logic [3:0][15:0] a_multiplier;
    logic [15:0]      a_own_real;
    logic [15:0]      a_own_imaginary;
    logic [15:0]      a_other_real;
    logic [15:0]      a_other_imaginary;
    logic [3:0][15:0] b_multiplicand;
    logic [3:0][15:0] b_multiplier;
    logic [15:0]      b_noise_real;
    logic [15:0]      b_noise_imaginary;

    // Partial products: multiplier, real multiply, byte
    logic [1:0][3:0][1:0][23:0] partial;
    logic [1:0][3:0][1:0][23:0] partial_next;
    logic [31:0]                lane0_delay;
    logic [1:0][1:0]            product_square;

    // Sum stage
    logic [1:0][1:0][KEPT-1:0]  total;
    logic [1:0][1:0][KEPT-1:0]  total_next;
    logic [31:0]                lane0_total_delay;
    logic [1:0][1:0]            total_square;
    logic                       total_second;

    // Rounding stage
    logic [1:0][15:0] high_word;
    logic [1:0][15:0] low_word;
    logic [31:0]      output2_hold;
    logic [1:0][31:0] sum_data;
    logic [1:0][31:0] sum_data_next;
    logic [5:0]       power_group;

    // Token pipeline
    always_comb begin
      issue_token.valid = issue_valid;
      issue_token.half = issue_half;
      issue_token.power = issue_power;
      issue_token.dc = issue_dc;
      issue_token.stage = issue_stage;
      issue_token.butterfly = issue_butterfly;
      issue_token.inverse = issue_inverse;
      issue_token.window = issue_window;
      issue_token.noise = issue_noise;
      issue_token.write_set = issue_write_set;
    end

    // A butterfly enters the adders with its second half. Window tokens take
    // three more cycles for the weight multiply, counted from the second half,
    // and never meet other tokens, since passes are separated by a drain.
    always_comb begin
      operand_token = windowed_token;
      if (!windowed_token.valid) begin
        operand_token = read_token;
        operand_token.valid = read_token.valid && read_token.half && !read_token.window && !read_token.dc;
      end
    end

    // Each butterfly takes the multipliers for two cycles
    always_comb begin
      multiply_token = second_token;
      multiply_token.half = 1'b1;
      if (scaled_token.valid) begin
        multiply_token = scaled_token;
        multiply_token.half = 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      access_token <= issue_token;
      data_token <= access_token;
      read_token <= data_token;
      weight_token <= read_token;
      weight_token.valid <= read_token.valid && read_token.window && read_token.half;
      product_weight_token <= weight_token;
      windowed_token <= product_weight_token;
      butterfly_token <= operand_token;
      scaled_token <= butterfly_token;
      second_token <= scaled_token;
      product_token <= multiply_token;
      total_token <= product_token;
      sum_token <= total_token;
      if (!rst_n) begin
        access_token.valid <= 1'b0;
        data_token.valid <= 1'b0;
        read_token.valid <= 1'b0;
        weight_token.valid <= 1'b0;
        product_weight_token.valid <= 1'b0;
        windowed_token.valid <= 1'b0;
        butterfly_token.valid <= 1'b0;
        scaled_token.valid <= 1'b0;
        second_token.valid <= 1'b0;
        product_token.valid <= 1'b0;
        total_token.valid <= 1'b0;
        sum_token.valid <= 1'b0;
      end
    end

    assign busy = access_token.valid || data_token.valid || read_token.valid || weight_token.valid
                  || product_weight_token.valid || windowed_token.valid || butterfly_token.valid
                  || scaled_token.valid || second_token.valid || product_token.valid || total_token.valid
                  || sum_token.valid;

    // Operand selects, registered with the read
    always_ff @(posedge clk) begin
      window_lane3 <= data_token.butterfly[7:6] == 2'd3;
      for (int q = 0; q < 4; q++) begin
        read_pass[q] <= data_token.power;
      end
      window_last <= product_weight_token.valid && product_weight_token.butterfly[7:6] == 2'd3;
      if (!rst_n) begin
        window_last <= 1'b0;
      end
    end

    assign window_lane = {window_last, 2'b00, windowed_token.valid && !window_last};
    assign window_blank = {windowed_token.valid && !window_last, {2{windowed_token.valid}}, window_last};

    // The pair of this cycle, extended tones substituted
    always_comb begin
      for (int i = 0; i < 2; i++) begin
        pair_word[i] = extend_replace[i] ? extend_value[i] : read_data[i];
      end
    end

    // First pair of a butterfly, held for its second
    csm_clock_gate u_hold_gate (
      .clk(clk),
      .enable(read_token.valid && !read_token.half && !read_token.window && !read_token.dc),
      .scan_en(scan_en),
      .gclk(hold_clk)
    );

    always_ff @(posedge hold_clk) begin
      held_word <= pair_word;
    end

    // Datapath clock
    assign data_enable = operand_token.valid || butterfly_token.valid || scaled_token.valid
                         || second_token.valid || product_token.valid || total_token.valid;

    csm_clock_gate u_data_gate (
      .clk(clk),
      .enable(data_enable),
      .scan_en(scan_en),
      .gclk(data_clk)
    );

    // Operands: windowed tap alone on its lane, or the held and the new pair
    for (genvar q = 0; q < 4; q++) begin : g_operand
      logic [31:0] word;

      always_comb begin
        if (window_lane[q]) begin
          word = window_data;
        end else if (window_blank[q]) begin
          word = '0;
        end else if (q < 2) begin
          word = held_word[q % 2];
        end else begin
          word = pair_word[q % 2];
        end
      end

      assign operand_real[q] = 17'(signed'(word[31:16]));
      assign operand_imaginary[q] = 17'(signed'(word[15:0]));
      assign operand_pass[q] = read_pass[q] && !windowed_token.valid;
    end

    // Butterfly stage 1; the power pass hands its taps through
    always_comb begin
      t_real_next[0] = operand_pass[0] ? operand_real[0] : operand_real[0] + operand_real[2];
      t_imaginary_next[0] = operand_pass[0] ? operand_imaginary[0] : operand_imaginary[0] + operand_imaginary[2];
      t_real_next[1] = operand_pass[1] ? operand_real[1] : operand_real[0] - operand_real[2];
      t_imaginary_next[1] = operand_pass[1] ? operand_imaginary[1] : operand_imaginary[0] - operand_imaginary[2];
      t_real_next[2] = operand_pass[2] ? operand_real[2] : operand_real[1] + operand_real[3];
      t_imaginary_next[2] = operand_pass[2] ? operand_imaginary[2] : operand_imaginary[1] + operand_imaginary[3];
      t_real_next[3] = operand_pass[3] ? operand_real[3] : operand_real[1] - operand_real[3];
      t_imaginary_next[3] = operand_pass[3] ? operand_imaginary[3] : operand_imaginary[1] - operand_imaginary[3];
    end

    // Table A takes output 1 of the butterfly entering the adders, then
    // output 3 of the one that entered a cycle before; table B output 2
    always_ff @(posedge data_clk) begin
      if (operand_token.valid) begin
        twiddle_code[0] <= twiddle_decode(operand_token.butterfly, operand_token.stage, operand_token.inverse, 2'd1);
      end else begin
        twiddle_code[0] <= twiddle_decode(butterfly_token.butterfly, butterfly_token.stage, butterfly_token.inverse,
                                          2'd3);
      end
      twiddle_code[1] <= twiddle_decode(operand_token.butterfly, operand_token.stage, operand_token.inverse, 2'd2);
      t_real <= t_real_next;
      t_imaginary <= t_imaginary_next;
      stage_inverse <= {8{operand_token.inverse}};
      stage_pass <= {8{operand_token.power}};
    end

    // y1 = t1 + j*t3 and y3 = t1 - j*t3 for the inverse, the other way for the forward
    always_comb begin
      y_real_next[0] = scaled_sum(t_real[0], t_real[2], 1'b0, stage_inverse[0]);
      y_imaginary_next[0] = scaled_sum(t_imaginary[0], t_imaginary[2], 1'b0, stage_inverse[1]);
      y_real_next[2] = scaled_sum(t_real[0], t_real[2], 1'b1, stage_inverse[2]);
      y_imaginary_next[2] = scaled_sum(t_imaginary[0], t_imaginary[2], 1'b1, stage_inverse[3]);
      y_real_next[1] = scaled_sum(t_real[1], t_imaginary[3], stage_inverse[4], stage_inverse[4]);
      y_imaginary_next[1] = scaled_sum(t_imaginary[1], t_real[3], !stage_inverse[5], stage_inverse[5]);
      y_real_next[3] = scaled_sum(t_real[1], t_imaginary[3], !stage_inverse[6], stage_inverse[6]);
      y_imaginary_next[3] = scaled_sum(t_imaginary[1], t_real[3], stage_inverse[7], stage_inverse[7]);
      for (int q = 0; q < 4; q++) begin
        if (stage_pass[2 * q]) begin
          y_real_next[q] = 16'(t_real[q]);
        end
        if (stage_pass[2 * q + 1]) begin
          y_imaginary_next[q] = 16'(t_imaginary[q]);
        end
      end
    end

    // Twiddles from the octant table
    for (genvar m = 0; m < 2; m++) begin : g_twiddle
      logic [14:0] cosine;
      logic [13:0] sine;
      logic [15:0] magnitude_real;
      logic [15:0] magnitude_imaginary;
      logic        swap;
      logic        negate_real;
      logic        negate_imaginary;

      assign swap = twiddle_code[m][2];
      assign negate_real = twiddle_code[m][1];
      assign negate_imaginary = twiddle_code[m][0];

      csm_twiddle_rom u_rom (
        .angle(twiddle_code[m][10:3]),
        .cosine(cosine),
        .sine(sine)
      );

      assign magnitude_real = swap ? 16'(sine) : 16'(cosine);
      assign magnitude_imaginary = swap ? 16'(cosine) : 16'(sine);
      assign w_real_next[m] = negate_real ? -magnitude_real : magnitude_real;
      assign w_imaginary_next[m] = negate_imaginary ? -magnitude_imaginary : magnitude_imaginary;
      assign w_negated_next[m] = negate_imaginary ? magnitude_imaginary : -magnitude_imaginary;
    end

    // The outputs load once a butterfly and hold for both multiplier cycles
    csm_clock_gate u_output_gate (
      .clk(clk),
      .enable(butterfly_token.valid),
      .scan_en(scan_en),
      .gclk(output_clk)
    );

    always_ff @(posedge output_clk) begin
      y_real <= y_real_next;
      y_imaginary <= y_imaginary_next;
    end

    always_ff @(posedge data_clk) begin
      w_real <= w_real_next;
      w_imaginary <= w_imaginary_next;
      w_negated <= w_negated_next;
    end

    // Multiplier selects, one flop a multiplier operand, kept apart in
    // synthesis. A takes outputs 1 and 0 of the first pair and 3 and 2 of the
    // second: output 1, then 3, times its twiddle, or the squares of taps 1 and
    // 0, then 3 and 2, in the power pass. B takes output 2 times its twiddle,
    // then squares the noise tap (output 1 or 2) of the last inverse stage.
    (* keep *)
    always_ff @(posedge data_clk) begin
      second_flop <= {4{scaled_token.valid}};
      power_flop <= {6{(butterfly_token.valid && butterfly_token.power) || (scaled_token.valid && scaled_token.power)}};
      noise_flop <= {4{scaled_token.valid && scaled_token.noise}};
      select_noise_lane1 <= {2{scaled_token.butterfly[1:0] >= 2'd2}};
    end

    // Multiplier A
    assign a_own_real = second_flop[0] ? y_real[3] : y_real[1];
    assign a_own_imaginary = second_flop[1] ? y_imaginary[3] : y_imaginary[1];
    assign a_other_real = second_flop[2] ? y_real[2] : y_real[0];
    assign a_other_imaginary = second_flop[3] ? y_imaginary[2] : y_imaginary[0];

    always_comb begin
      a_multiplicand[0] = a_own_real;
      a_multiplicand[1] = a_own_imaginary;
      a_multiplicand[2] = power_flop[0] ? a_other_real : a_own_real;
      a_multiplicand[3] = power_flop[1] ? a_other_imaginary : a_own_imaginary;
      a_multiplier[0] = power_flop[2] ? a_multiplicand[0] : w_real[0];
      a_multiplier[1] = power_flop[3] ? a_multiplicand[1] : w_negated[0];
      a_multiplier[2] = power_flop[4] ? a_multiplicand[2] : w_imaginary[0];
      a_multiplier[3] = power_flop[5] ? a_multiplicand[3] : w_real[0];
    end

    for (genvar k = 0; k < 4; k++) begin : g_product_a
      csm_multiplier #(.SIGNED_BYTE(1'b0)) u_low (
        .operand(a_multiplicand[k]),
        .byte_operand(a_multiplier[k][7:0]),
        .product(partial_next[0][k][0])
      );

      csm_multiplier #(.SIGNED_BYTE(1'b1)) u_high (
        .operand(a_multiplicand[k]),
        .byte_operand(a_multiplier[k][15:8]),
        .product(partial_next[0][k][1])
      );
    end

    // Multiplier B
    assign b_noise_real = select_noise_lane1[0] ? y_real[1] : y_real[2];
    assign b_noise_imaginary = select_noise_lane1[1] ? y_imaginary[1] : y_imaginary[2];

    always_comb begin
      b_multiplicand[0] = noise_flop[0] ? b_noise_real : y_real[2];
      b_multiplicand[1] = noise_flop[1] ? b_noise_imaginary : y_imaginary[2];
      b_multiplicand[2] = y_real[2];
      b_multiplicand[3] = y_imaginary[2];
      b_multiplier[0] = noise_flop[2] ? b_multiplicand[0] : w_real[1];
      b_multiplier[1] = noise_flop[3] ? b_multiplicand[1] : w_negated[1];
      b_multiplier[2] = w_imaginary[1];
      b_multiplier[3] = w_real[1];
    end

    for (genvar k = 0; k < 4; k++) begin : g_product_b
      csm_multiplier #(.SIGNED_BYTE(1'b0)) u_low (
        .operand(b_multiplicand[k]),
        .byte_operand(b_multiplier[k][7:0]),
        .product(partial_next[1][k][0])
      );

      csm_multiplier #(.SIGNED_BYTE(1'b1)) u_high (
        .operand(b_multiplicand[k]),
        .byte_operand(b_multiplier[k][15:8]),
        .product(partial_next[1][k][1])
      );
    end

    always_ff @(posedge data_clk) begin
      partial <= partial_next;
      lane0_delay <= {y_real[0], y_imaginary[0]};
      product_square[0] <= {2{multiply_token.power}};
      product_square[1] <= {multiply_token.noise && multiply_token.half, 1'b0};
    end

    for (genvar m = 0; m < 2; m++) begin : g_total
      assign total_next[m][1] = product_total(partial[m][0][0], partial[m][0][1], partial[m][1][0],
                                              partial[m][1][1], product_square[m][1]);
      assign total_next[m][0] = product_total(partial[m][2][0], partial[m][2][1], partial[m][3][0],
                                              partial[m][3][1], product_square[m][0]);
    end

    always_ff @(posedge data_clk) begin
      total <= total_next;
      lane0_total_delay <= lane0_delay;
      total_square <= product_square;
      total_second <= product_token.half;
    end

    // Rounding stage: the first write cycle takes outputs 0 and 1, the second
    // takes output 2, held from the first, and 3
    for (genvar m = 0; m < 2; m++) begin : g_rounded
      assign high_word[m] = rounded(total[m][1], total_square[m][1]);
      assign low_word[m] = rounded(total[m][0], total_square[m][0]);
    end

    assign sum_data_next[0] = total_second ? output2_hold : lane0_total_delay;
    assign sum_data_next[1] = {high_word[0], low_word[0]};

    always_ff @(posedge data_clk) begin
      sum_data <= sum_data_next;
      output2_hold <= {high_word[1], low_word[1]};
      noise_power <= high_word[1];
    end

    always_ff @(posedge clk) begin
      noise_valid <= total_token.valid && total_token.noise && total_token.half;
      if (!rst_n) begin
        noise_valid <= 1'b0;
      end
    end

    // Write request. A power group g (taps 4g to 4g + 3) was read as butterfly
    // g - 16 of the last forward stage; word h of it, from A, goes to bank
    // 2*g[0] + h at address {g[5:2], g[1]}, tap 2h in its low half.
    assign power_group = 6'(sum_token.butterfly + 8'd16);

    assign write_valid = sum_token.valid;
    assign write_half = sum_token.half;
    assign write_set = sum_token.write_set;
    assign write_stage = sum_token.stage;
    assign write_butterfly = sum_token.butterfly;
    assign write_reverse = !sum_token.inverse;
    assign write_flat = sum_token.power;
    assign write_flat_address = {3'd0, power_group[5:2], power_group[1]};
    assign write_flat_base = {power_group[0], sum_token.half} - 2'd1;
    assign write_lane_mask = sum_token.power ? 2'b10 : 2'b11;
    assign write_data = sum_data;
  end

endmodule
