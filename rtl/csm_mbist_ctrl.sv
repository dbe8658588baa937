module csm_mbist_ctrl (
  input  logic clk,
  input  logic core_rst_n,

  input  logic mbist_request,
  output logic mbist_ack,
  output logic mbist_busy,
  output logic mbist_done,
  output logic mbist_not_run,
  output logic [35:0] mbist_fail,

  output logic drain_request,
  input  logic drain_closed,
  input  logic [3:0] chain_busy,
  input  logic engine_idle,

  output logic bist_start,
  input  logic [3:0] chain_bist_busy,
  input  logic [3:0] chain_bist_done,
  input  logic [31:0] chain_bist_fail,

  output logic [3:0] profile_bist_select,
  output logic profile_bist_ce,
  output logic profile_bist_we,
  output logic [7:0] profile_bist_addr,
  output logic [3:0] profile_bist_data,
  output logic profile_bist_compare,
  output logic profile_bist_expect,
  input  logic [3:0] profile_bist_mismatch,
  output logic clear_valid
);

  // The TAP's start level arrives as the request of a four-phase handshake
  // that rests at zero. A rising request seen after the request was low
  // since the core's reset drains the traffic, starts the partitions'
  // sequencers and runs March C- on the four profile SRAMs here, one
  // operation a cycle. A request already high when the core leaves reset
  // is acknowledged at once with not_run.

  typedef enum logic [2:0] {
    IDLE = 3'd0,
    DRAIN = 3'd1,
    MARCH = 3'd2,
    FLUSH = 3'd3,
    FINISH = 3'd4
  } run_state_t;

  logic request_sync;
  logic [1:0] settle;
  logic settled;
  logic armed;
  logic start_run;
  logic refuse;
  run_state_t run_state;
  logic drained;
  logic [2:0] element;
  logic [7:0] address;
  logic second_operation;
  logic two_operations;
  logic descending;
  logic background;
  logic last_operation;
  logic [1:0] flush_count;
  logic [3:0] chain_started;
  logic chains_finished;
  logic finish;

  csm_sync u_request_sync (
    .clk(clk),
    .rst_n(core_rst_n),
    .d(mbist_request),
    .q(request_sync)
  );

  // The synchronizer shows its reset value for two cycles after reset
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      settle <= '0;
    end else begin
      settle <= {settle[0], 1'b1};
    end
  end

  assign settled = settle[1];

  // Handshake
  assign start_run = settled & armed & request_sync & !mbist_ack & (run_state == IDLE);
  assign refuse = settled & !armed & request_sync & !mbist_ack;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      armed <= 1'b0;
      mbist_ack <= 1'b0;
    end else begin
      armed <= armed | (settled & !request_sync);
      if (refuse || finish) begin
        mbist_ack <= 1'b1;
      end else if (!request_sync) begin
        mbist_ack <= 1'b0;
      end
    end
  end

  // Run sequence
  assign drained = drain_closed & (chain_busy == 4'd0) & engine_idle;
  assign finish = (run_state == FINISH) & chains_finished;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      run_state <= IDLE;
    end else begin
      case (run_state)
        IDLE: begin
          if (start_run) begin
            run_state <= DRAIN;
          end
        end
        DRAIN: begin
          if (drained) begin
            run_state <= MARCH;
          end
        end
        MARCH: begin
          if (last_operation) begin
            run_state <= FLUSH;
          end
        end
        FLUSH: begin
          if (flush_count == 2'd3) begin
            run_state <= FINISH;
          end
        end
        FINISH: begin
          if (chains_finished) begin
            run_state <= IDLE;
          end
        end
        default: begin
          run_state <= IDLE;
        end
      endcase
    end
  end

  // Partition sequencers. A partition's done still stands from the last
  // run until it starts, so it counts only after its busy has been seen.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      bist_start <= 1'b0;
      chain_started <= '0;
      chains_finished <= 1'b0;
    end else begin
      bist_start <= (run_state == DRAIN) & drained;
      if (start_run) begin
        chain_started <= '0;
      end else begin
        chain_started <= chain_started | chain_bist_busy;
      end
      chains_finished <= &(chain_started & chain_bist_done & ~chain_bist_busy);
    end
  end

  // March C- elements: w0 up, r0 w1 up, r1 w0 up, r0 w1 down, r1 w0 down, r0 up
  assign two_operations = (element != 3'd0) && (element != 3'd5);
  assign descending = (element == 3'd3) || (element == 3'd4);
  assign background = (element == 3'd2) || (element == 3'd4);
  assign last_operation = (element == 3'd5) && (address == 8'hff);

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      element <= '0;
      address <= '0;
      second_operation <= 1'b0;
    end else if (run_state != MARCH) begin
      element <= '0;
      address <= '0;
      second_operation <= 1'b0;
    end else if (two_operations && !second_operation) begin
      second_operation <= 1'b1;
    end else begin
      second_operation <= 1'b0;
      address <= address + 8'd1;
      if (address == 8'hff) begin
        element <= element + 3'd1;
      end
    end
  end

  // SRAM operations, registered on their way to the collars. Expect holds
  // over a whole element, so it is right both at the read and in the
  // cycle after it.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      profile_bist_ce <= 1'b0;
      profile_bist_we <= 1'b0;
      profile_bist_addr <= '0;
      profile_bist_compare <= 1'b0;
      profile_bist_expect <= 1'b0;
    end else if (run_state == MARCH) begin
      profile_bist_ce <= 1'b1;
      profile_bist_we <= (element == 3'd0) || second_operation;
      profile_bist_addr <= descending ? ~address : address;
      profile_bist_compare <= two_operations ? !second_operation : (element != 3'd0);
      profile_bist_expect <= background;
    end else begin
      profile_bist_ce <= 1'b0;
      profile_bist_we <= 1'b0;
      profile_bist_compare <= 1'b0;
    end
  end

  // Select and data of each SRAM, from a register of its own, because each
  // drives a mux on every input of its collar. The copies are kept, since
  // synthesis merges registers of equal input.
  for (genvar k = 0; k < 4; k++) begin : g_sram
    logic select;
    logic data;

    (* keep *)
    always_ff @(posedge clk) begin
      if (!core_rst_n) begin
        select <= 1'b0;
        data <= 1'b0;
      end else if (run_state == MARCH) begin
        select <= 1'b1;
        data <= (element != 3'd0) && !background;
      end else begin
        select <= (run_state == FLUSH);
      end
    end

    assign profile_bist_select[k] = select;
    assign profile_bist_data[k] = data;
  end

  // Four cycles after the last read leave room for the read and compare
  // registers in csm_profile, so the last mismatch pulse is still counted.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      flush_count <= '0;
    end else if (run_state == FLUSH) begin
      flush_count <= flush_count + 2'd1;
    end else begin
      flush_count <= '0;
    end
  end

  // Status
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      mbist_busy <= 1'b0;
      mbist_done <= 1'b0;
      mbist_not_run <= 1'b0;
      mbist_fail <= '0;
      drain_request <= 1'b0;
      clear_valid <= 1'b0;
    end else begin
      clear_valid <= finish;
      if (start_run) begin
        mbist_busy <= 1'b1;
        mbist_done <= 1'b0;
        mbist_not_run <= 1'b0;
        mbist_fail <= '0;
        drain_request <= 1'b1;
      end else if (refuse) begin
        mbist_done <= 1'b0;
        mbist_not_run <= 1'b1;
        mbist_fail <= '0;
      end else begin
        if (finish) begin
          mbist_busy <= 1'b0;
          mbist_done <= 1'b1;
          mbist_fail[31:0] <= chain_bist_fail;
          drain_request <= 1'b0;
        end
        if (profile_bist_select[0]) begin
          mbist_fail[35:32] <= mbist_fail[35:32] | profile_bist_mismatch;
        end
      end
    end
  end

endmodule
