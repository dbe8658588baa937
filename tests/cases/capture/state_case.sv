// RTL of the state machine case state_case.v, for the capture self-test.
// Synthesis encodes the state one-hot, in three flops.
module state_case (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic scan_en,
  input  logic go,
  input  logic [0:0] scan_in,
  output logic [0:0] scan_out,
  output logic busy
);

  typedef enum logic [1:0] {
    IDLE = 2'd0,
    RUN = 2'd1,
    STOP = 2'd2
  } state_t;

  state_t state;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: if (go) state <= RUN;
        RUN: if (go) state <= STOP;
        STOP: state <= IDLE;
        default: state <= IDLE;
      endcase
    end
    busy <= (state == RUN);
  end

  // The chain is stitched in the netlist only
  assign scan_out = '0;

endmodule
