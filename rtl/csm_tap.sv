module csm_tap
  import csm_pkg::*;
(
  input  logic tck,
  input  logic tck_rst_n,
  input  logic tap_tms,
  input  logic tap_tdi,
  output logic tap_tdo,

  output logic mbist_request,
  input  logic mbist_busy,
  input  logic mbist_done,
  input  logic mbist_not_run,
  input  logic [35:0] mbist_fail
);

  // IEEE 1149.1 controller with a 4-bit instruction register and one
  // 39-bit data shift register shared by every instruction. TDI enters at
  // the top bit of the selected register's length and bit 0 leaves first
  // on tap_tdo, which changes on the falling edge. MBIST_CTRL holds the
  // start level that goes to csm_mbist_ctrl as its request.

  // Controller states, in the standard's encoding
  localparam logic [3:0] EXIT2_DR = 4'h0;
  localparam logic [3:0] EXIT1_DR = 4'h1;
  localparam logic [3:0] SHIFT_DR = 4'h2;
  localparam logic [3:0] PAUSE_DR = 4'h3;
  localparam logic [3:0] SELECT_IR_SCAN = 4'h4;
  localparam logic [3:0] UPDATE_DR = 4'h5;
  localparam logic [3:0] CAPTURE_DR = 4'h6;
  localparam logic [3:0] SELECT_DR_SCAN = 4'h7;
  localparam logic [3:0] EXIT2_IR = 4'h8;
  localparam logic [3:0] EXIT1_IR = 4'h9;
  localparam logic [3:0] SHIFT_IR = 4'ha;
  localparam logic [3:0] PAUSE_IR = 4'hb;
  localparam logic [3:0] RUN_TEST_IDLE = 4'hc;
  localparam logic [3:0] UPDATE_IR = 4'hd;
  localparam logic [3:0] CAPTURE_IR = 4'he;
  localparam logic [3:0] TEST_LOGIC_RESET = 4'hf;

  localparam int STATUS_BITS = 39;
  localparam logic [3:0] IR_CAPTURE = 4'b0001;

  logic [3:0] tap_state;
  logic [3:0] next_state;
  logic [3:0] instruction;
  logic [3:0] instruction_shift;
  logic [STATUS_BITS-1:0] data_shift;
  logic [STATUS_BITS-1:0] data_next;
  logic [STATUS_BITS-1:0] status_capture;
  logic select_idcode;
  logic select_control;
  logic select_status;
  logic select_single;
  logic busy_sync;
  logic done_sync;
  logic not_run_sync;

  // Controller
  always_comb begin
    case (tap_state)
      TEST_LOGIC_RESET: next_state = tap_tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE: next_state = tap_tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_DR_SCAN: next_state = tap_tms ? SELECT_IR_SCAN : CAPTURE_DR;
      CAPTURE_DR: next_state = tap_tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR: next_state = tap_tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR: next_state = tap_tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR: next_state = tap_tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR: next_state = tap_tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR: next_state = tap_tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_IR_SCAN: next_state = tap_tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR: next_state = tap_tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR: next_state = tap_tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR: next_state = tap_tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR: next_state = tap_tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR: next_state = tap_tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR: next_state = tap_tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      default: next_state = TEST_LOGIC_RESET;
    endcase
  end

  always_ff @(posedge tck) begin
    if (!tck_rst_n) begin
      tap_state <= TEST_LOGIC_RESET;
    end else begin
      tap_state <= next_state;
    end
  end

  // Instruction register
  always_ff @(posedge tck) begin
    if (!tck_rst_n) begin
      instruction_shift <= IR_CAPTURE;
      instruction <= IR_IDCODE;
    end else begin
      case (tap_state)
        TEST_LOGIC_RESET: instruction <= IR_IDCODE;
        CAPTURE_IR: instruction_shift <= IR_CAPTURE;
        SHIFT_IR: instruction_shift <= {tap_tdi, instruction_shift[3:1]};
        UPDATE_IR: instruction <= instruction_shift;
        default: ;
      endcase
    end
  end

  assign select_idcode = (instruction == IR_IDCODE);
  assign select_control = (instruction == IR_MBIST_CTRL);
  assign select_status = (instruction == IR_MBIST_STATUS);
  assign select_single = !select_idcode && !select_status;

  // BIST status into tck
  csm_sync u_busy_sync (
    .clk(tck),
    .rst_n(tck_rst_n),
    .d(mbist_busy),
    .q(busy_sync)
  );

  csm_sync u_done_sync (
    .clk(tck),
    .rst_n(tck_rst_n),
    .d(mbist_done),
    .q(done_sync)
  );

  csm_sync u_not_run_sync (
    .clk(tck),
    .rst_n(tck_rst_n),
    .d(mbist_not_run),
    .q(not_run_sync)
  );

  // The fail map is taken only once done has crossed, since it holds
  // still from then on.
  assign status_capture = {done_sync ? mbist_fail : 36'd0, not_run_sync, done_sync, busy_sync};

  // Data register, TDI in at the top of the selected length
  assign data_next[STATUS_BITS-1] = tap_tdi;
  assign data_next[STATUS_BITS-2:32] = data_shift[STATUS_BITS-1:33];
  assign data_next[31] = select_idcode ? tap_tdi : data_shift[32];
  assign data_next[30:1] = data_shift[31:2];
  assign data_next[0] = select_single ? tap_tdi : data_shift[1];

  always_ff @(posedge tck) begin
    if (!tck_rst_n) begin
      data_shift <= '0;
    end else if (tap_state == CAPTURE_DR) begin
      if (select_idcode) begin
        data_shift <= {7'd0, IDCODE};
      end else if (select_status) begin
        data_shift <= status_capture;
      end else begin
        data_shift <= {38'd0, select_control & mbist_request};
      end
    end else if (tap_state == SHIFT_DR) begin
      data_shift <= data_next;
    end
  end

  // Start level, cleared in Test-Logic-Reset like the rest of the test logic
  always_ff @(posedge tck) begin
    if (!tck_rst_n) begin
      mbist_request <= 1'b0;
    end else if (tap_state == TEST_LOGIC_RESET) begin
      mbist_request <= 1'b0;
    end else if (tap_state == UPDATE_DR && select_control) begin
      mbist_request <= data_shift[0];
    end
  end

  // TDO on the falling edge
  always_ff @(negedge tck) begin
    if (!tck_rst_n) begin
      tap_tdo <= 1'b0;
    end else if (tap_state == SHIFT_IR) begin
      tap_tdo <= instruction_shift[0];
    end else if (tap_state == SHIFT_DR) begin
      tap_tdo <= data_shift[0];
    end else begin
      tap_tdo <= 1'b0;
    end
  end

endmodule
