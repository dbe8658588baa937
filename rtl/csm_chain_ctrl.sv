// Schedule of the partition. An estimate is ingested into its parity set P,
// then transformed: five inverse passes from P (the first with the extended
// tones, the last with the noise taps), the power pass, the exchange and its
// window iterations, the windowed first forward pass, whose butterflies the
// window unit releases one per weight, and four more forward passes, which
// leave the tones in P. Passes are separated by a drain of the pipeline,
// since each reads what the previous one wrote. The output of an estimate
// starts when the previous output has ended, and only then is the input armed
// for the next estimate, into the other set. At two lanes every butterfly
// is issued as two halves in consecutive cycles, and the DC value takes two
// tokens.
module csm_chain_ctrl
  import csm_pkg::LANES;
(
  input  logic        clk,
  input  logic        rst_n,

  // Ingest
  output logic        ingest_arm,
  output logic        ingest_arm_set,
  input  logic        ingest_accept,
  input  logic        ingest_started,
  input  logic        ingest_done,

  // Butterfly pipeline issue
  output logic        issue_valid,
  output logic        issue_power,
  output logic        issue_dc,
  output logic [2:0]  issue_stage,
  output logic [7:0]  issue_butterfly,
  output logic        issue_half,
  output logic        issue_inverse,
  output logic        issue_extend,
  output logic        issue_window,
  output logic        issue_noise,
  output logic        issue_read_set,
  output logic        issue_write_set,
  input  logic        pipeline_busy,
  output logic        noise_clear,

  // Exchange and window
  output logic        exchange_start,
  input  logic        window_issue,

  // Output
  output logic        egress_start,
  output logic        egress_set,
  output logic        estimate_set,
  input  logic        egress_active,
  input  logic        egress_reading,

  output logic        busy
);

  typedef enum logic [2:0] {
    IDLE,
    DC,
    PASS,
    DRAIN,
    POWER,
    POWER_DRAIN,
    EXCHANGE,
    DONE
  } state_t;

  // Cycles of a pass and of the power pass
  localparam int COUNT_BITS = LANES == 4 ? 8 : 9;
  localparam int PASS_LAST = 256 * 4 / LANES - 1;
  localparam int POWER_LAST = 64 * 4 / LANES - 1;

  state_t     state;
  logic [2:0] stage;
  logic       inverse;
  logic [COUNT_BITS-1:0] count;
  logic       second;
  logic       parity;
  logic       ingested;
  logic       ingest_set;
  logic       reset_armed;
  logic       drained;
  logic       read_set;

  // Set read by a pass: P on even inverse stages and odd forward stages
  assign read_set = inverse ? parity ^ stage[0] : !(parity ^ stage[0]);
  assign drained = !pipeline_busy && !issue_valid;
  assign estimate_set = parity;

  always_ff @(posedge clk) begin
    ingest_arm <= 1'b0;
    egress_start <= 1'b0;
    exchange_start <= 1'b0;
    noise_clear <= 1'b0;
    issue_valid <= 1'b0;
    issue_power <= 1'b0;
    issue_dc <= 1'b0;
    issue_extend <= 1'b0;
    issue_window <= 1'b0;
    issue_noise <= 1'b0;
    issue_stage <= stage;
    issue_inverse <= inverse;
    issue_butterfly <= 8'(count >> (COUNT_BITS - 8));
    issue_half <= LANES == 2 && count[0];
    issue_read_set <= read_set;
    issue_write_set <= !read_set;

    if (ingest_done) begin
      ingested <= 1'b1;
    end

    // The first estimate after reset goes to set A
    if (!reset_armed) begin
      reset_armed <= 1'b1;
      ingest_arm <= 1'b1;
      ingest_arm_set <= 1'b0;
      ingest_set <= 1'b0;
    end

    case (state)
      IDLE: begin
        if (ingested && !egress_reading) begin
          ingested <= 1'b0;
          parity <= ingest_set;
          state <= DC;
        end
        stage <= '0;
        inverse <= 1'b1;
        count <= '0;
      end
      DC: begin
        // Two lanes: P on the first token, M on the second
        issue_valid <= 1'b1;
        issue_dc <= 1'b1;
        noise_clear <= 1'b1;
        count <= count + 1'b1;
        if (LANES == 4 || count[0]) begin
          count <= '0;
          state <= PASS;
        end
      end
      PASS: begin
        issue_valid <= 1'b1;
        issue_extend <= inverse && stage == 3'd0;
        issue_noise <= inverse && stage == 3'd4;
        count <= count + 1'b1;
        if (count == COUNT_BITS'(PASS_LAST)) begin
          state <= DRAIN;
        end
      end
      DRAIN: begin
        if (drained) begin
          count <= '0;
          if (stage != 3'd4) begin
            stage <= stage + 3'd1;
            state <= PASS;
          end else if (inverse) begin
            state <= POWER;
          end else begin
            state <= DONE;
          end
        end
      end
      POWER: begin
        // Group g of the candidate taps is butterfly g - 16 of a last forward stage
        issue_valid <= 1'b1;
        issue_power <= 1'b1;
        issue_stage <= 3'd4;
        issue_inverse <= 1'b0;
        issue_butterfly <= 8'(count >> (COUNT_BITS - 8)) + 8'd240;
        issue_read_set <= !parity;
        issue_write_set <= parity;
        count <= count + 1'b1;
        if (count == COUNT_BITS'(POWER_LAST)) begin
          state <= POWER_DRAIN;
        end
      end
      POWER_DRAIN: begin
        if (drained) begin
          exchange_start <= 1'b1;
          inverse <= 1'b0;
          stage <= '0;
          count <= '0;
          state <= EXCHANGE;
        end
      end
      EXCHANGE: begin
        // Slot c of the windowed pass holds candidate tap c; at two lanes
        // the second half follows the requested first
        issue_butterfly <= 8'(count) + 8'd192;
        issue_half <= second;
        if (window_issue || second) begin
          issue_valid <= 1'b1;
          issue_window <= 1'b1;
          second <= LANES == 2 && !second;
          if (LANES == 4 || second) begin
            count <= count + 1'b1;
            if (count == COUNT_BITS'(255)) begin
              state <= DRAIN;
            end
          end
        end
      end
      DONE: begin
        if (!egress_active) begin
          egress_start <= 1'b1;
          egress_set <= parity;
          ingest_arm <= 1'b1;
          ingest_arm_set <= !parity;
          ingest_set <= !parity;
          state <= IDLE;
        end
      end
      default: begin
        state <= IDLE;
      end
    endcase

    busy <= ingest_accept || ingest_started || ingest_done || ingested || state != IDLE || egress_start || egress_active;

    if (!rst_n) begin
      state <= IDLE;
      stage <= '0;
      inverse <= 1'b1;
      count <= '0;
      second <= 1'b0;
      parity <= 1'b0;
      ingested <= 1'b0;
      ingest_set <= 1'b0;
      reset_armed <= 1'b0;
      ingest_arm <= 1'b0;
      ingest_arm_set <= 1'b0;
      egress_start <= 1'b0;
      egress_set <= 1'b0;
      exchange_start <= 1'b0;
      noise_clear <= 1'b0;
      issue_valid <= 1'b0;
      issue_power <= 1'b0;
      issue_dc <= 1'b0;
      issue_extend <= 1'b0;
      issue_window <= 1'b0;
      issue_noise <= 1'b0;
      busy <= 1'b0;
    end
  end

endmodule
