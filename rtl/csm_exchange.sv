// Profile exchange of one estimate: 16 ACCUMULATE beats, then 16 READ beats
// for each further window iteration and 16 more for the weights. An
// ACCUMULATE beat is read from the powers that the power pass left in set P,
// two words of four banks, into the xp register. Answers land in
// the xc input register and move to one buffer entry, from which the window
// unit takes four taps a cycle, or one a cycle for the weights. A command is
// sent only when its answer will find room in those two registers; one more
// is allowed while the buffer entry will be empty within four cycles, since
// no answer comes back sooner than six cycles after its command. At two
// lanes a beat is loaded by four reads of two banks, the window takes two
// taps a cycle or a tap every second cycle, and the extra command is allowed
// while the entry will be empty within eight cycles: the held answer then
// moves at the edge where a READ's answer lands, seven cycles after the xp
// register, one more than a barrier's.
module csm_exchange
  import csm_pkg::LANES;
#(
  localparam int GROUP_BITS = LANES == 4 ? 6 : 7
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  input  logic                start,
  input  logic [1:0]          iterations,
  input  logic [15:0]         own_floor,

  // ACCUMULATE data reads from set P
  output logic                read_valid,
  output logic [7:0]          read_address,
  output logic [1:0]          read_base,
  input  logic [LANES-1:0][31:0] read_data,

  // Exchange pins
  output logic                xp_valid,
  input  logic                xp_ready,
  output logic [1:0]          xp_command,
  output logic [3:0]          xp_beat,
  output logic [255:0]        xp_data,
  output logic [15:0]         xp_noise,
  input  logic                xc_valid,
  input  logic [3:0]          xc_beat,
  input  logic [255:0]        xc_data,
  input  logic [15:0]         xc_noise,

  // Window unit
  output logic                floor_valid,
  output logic [15:0]         floor,
  input  logic                scan_ready,
  output logic                group_valid,
  output logic [GROUP_BITS-1:0] group_index,
  output logic [LANES-1:0][15:0] group_power,
  input  logic                weight_ready,
  output logic                tap_valid,
  output logic [7:0]          tap_index,
  output logic [15:0]         tap_power
);

  // Reads of an ACCUMULATE beat, and groups of an answer for an iteration
  localparam int READS = 8 / LANES;
  localparam int LOAD_LAST = READS + 2;
  localparam int POSITION_BITS = GROUP_BITS - 4;
  localparam int GROUPS = 16 / LANES;

  // Commands
  logic        sending;
  logic [1:0]  command_pass;
  logic [3:0]  command_beat;
  logic [1:0]  last_pass;
  logic        loading;
  logic [2:0]  load_step;
  logic [2:0]  in_hand;
  logic        commit;
  logic        credit;
  logic        read_allowed;

  // Read of one ACCUMULATE beat in flight
  logic [1:0]  read_number;
  logic [1:0]  next_number;
  logic [2:0]  read_pending;
  logic [2:0][1:0] read_part;

  // Answers
  logic         answer_valid;
  logic [255:0] answer_data;
  logic [15:0]  answer_noise;
  logic [3:0]   answer_number;
  logic         entry_valid;
  logic [255:0] entry_data;
  logic [1:0]   entry_pass;
  logic [3:0]   entry_beat;
  logic [3:0]   entry_position;
  logic [1:0]   answer_pass;
  logic [3:0]   answer_beat;
  logic         entry_weights;
  logic         consume;
  logic         entry_free;
  logic         move;
  logic         entry_clk;
  logic         owed;
  logic [4:0]   remaining;

  // Credit: answers owed or held, against the two registers. The entry's
  // remaining taps or groups at four lanes; at two lanes an iteration's
  // entry always qualifies, and a weights entry has its taps two cycles apart.
  assign remaining = entry_weights ? 5'd16 - 5'(entry_position)
                                   : 5'(GROUPS) - 5'(entry_position[POSITION_BITS-1:0]);
  assign credit = in_hand < 3'd2
                  || (in_hand == 3'd2 && entry_valid && consume && remaining <= (LANES == 4 ? 5'd4 :
                                                                               entry_weights ? 5'd4 : 5'd8));

  // READ commands wait until every ACCUMULATE answer of the estimate is in
  assign read_allowed = command_pass == 2'd0 || answer_pass != 2'd0;
  assign commit = sending && !xp_valid && !loading && credit && read_allowed;

  // Command sequencer
  always_ff @(posedge clk) begin
    if (start) begin
      sending <= 1'b1;
      command_pass <= '0;
      command_beat <= '0;
      last_pass <= iterations == 2'd0 ? 2'd1 : iterations;
    end
    if (commit) begin
      command_beat <= command_beat + 4'd1;
      if (command_beat == 4'd15) begin
        command_pass <= command_pass + 2'd1;
        if (command_pass == last_pass) begin
          sending <= 1'b0;
        end
      end
    end
    if (!rst_n) begin
      sending <= 1'b0;
      command_pass <= '0;
      command_beat <= '0;
      last_pass <= 2'd1;
    end
  end

  // ACCUMULATE loads: reads from a request register, words in the xp
  // register from four cycles after the commit. Read j takes taps 8j to
  // 8j + 7 of the beat from four banks at address {beat, j}, or at two
  // lanes taps 4j to 4j + 3 from banks 2*j[0] and 2*j[0] + 1 at address
  // {beat, j[1]}.
  assign next_number = read_number + 2'd1;

  always_ff @(posedge clk) begin
    read_valid <= 1'b0;
    if (commit && command_pass == 2'd0) begin
      loading <= 1'b1;
      read_valid <= 1'b1;
      read_number <= '0;
      read_address <= {3'd0, command_beat, 1'b0};
      read_base <= '0;
      load_step <= '0;
    end
    if (loading) begin
      load_step <= load_step + 3'd1;
      if (load_step < 3'(READS - 1)) begin
        read_valid <= 1'b1;
        read_number <= next_number;
        if (LANES == 4) begin
          read_address <= {read_address[7:1], 1'b1};
        end else begin
          read_address <= {read_address[7:1], next_number[1]};
          read_base <= {next_number[0], 1'b0};
        end
      end
      if (load_step == 3'(LOAD_LAST)) begin
        loading <= 1'b0;
      end
    end
    read_pending <= {read_pending[1:0], read_valid};
    read_part <= {read_part[1:0], read_number};
    if (!rst_n) begin
      loading <= 1'b0;
      read_valid <= 1'b0;
      load_step <= '0;
      read_pending <= '0;
    end
  end

  // xp data, taps 16k + 2i and 16k + 2i + 1 of beat k in word i
  for (genvar j = 0; j < READS; j++) begin : g_xp_part
    logic                  part_clk;
    logic [32*LANES-1:0]   part_data;

    csm_clock_gate u_gate (
      .clk(clk),
      .enable(read_pending[2] && read_part[2] == 2'(j)),
      .scan_en(scan_en),
      .gclk(part_clk)
    );

    always_ff @(posedge part_clk) begin
      part_data <= read_data;
    end

    assign xp_data[32 * LANES * j +: 32 * LANES] = part_data;
  end

  always_ff @(posedge clk) begin
    if (commit) begin
      xp_command <= command_pass == 2'd0 ? csm_pkg::XP_ACCUMULATE : csm_pkg::XP_READ;
      xp_beat <= command_beat;
      xp_noise <= own_floor;
    end
    if (!rst_n) begin
      xp_command <= '0;
      xp_beat <= '0;
      xp_noise <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (xp_ready) begin
      xp_valid <= 1'b0;
    end
    if ((commit && command_pass != 2'd0) || (loading && load_step == 3'(LOAD_LAST))) begin
      xp_valid <= 1'b1;
    end
    if (!rst_n) begin
      xp_valid <= 1'b0;
    end
  end

  // Answers owed or held, from commit until the buffer entry is consumed
  always_ff @(posedge clk) begin
    in_hand <= in_hand + 3'(commit) - 3'(entry_free);
    if (!rst_n) begin
      in_hand <= '0;
    end
  end

  // xc input register
  always_ff @(posedge clk) begin
    if (xc_valid) begin
      answer_data <= xc_data;
      answer_noise <= xc_noise;
      answer_number <= xc_beat;
    end
  end

  // An answer that no command is owed, left over from before a reset, is dropped
  assign owed = in_hand != 3'(answer_valid) + 3'(entry_valid);

  always_ff @(posedge clk) begin
    answer_valid <= (xc_valid && owed) || (answer_valid && !move);
    if (!rst_n) begin
      answer_valid <= 1'b0;
    end
  end

  // Buffer entry
  assign entry_weights = entry_pass == last_pass;
  assign consume = entry_valid && (entry_weights ? weight_ready : scan_ready);
  assign entry_free = consume && (entry_weights ? entry_position == 4'd15
                                                 : entry_position[POSITION_BITS-1:0] == POSITION_BITS'(GROUPS - 1));
  assign move = answer_valid && (!entry_valid || entry_free);

  csm_clock_gate u_entry_gate (
    .clk(clk),
    .enable(move),
    .scan_en(scan_en),
    .gclk(entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    entry_data <= answer_data;
  end

  always_ff @(posedge clk) begin
    if (start) begin
      answer_pass <= '0;
      answer_beat <= '0;
    end
    if (consume) begin
      entry_position <= entry_position + 4'd1;
    end
    if (entry_free) begin
      entry_valid <= 1'b0;
    end
    if (move) begin
      entry_valid <= 1'b1;
      entry_pass <= answer_pass;
      entry_beat <= answer_beat;
      entry_position <= '0;
      answer_beat <= answer_beat + 4'd1;
      if (answer_beat == 4'd15) begin
        answer_pass <= answer_pass + 2'd1;
      end
    end
    if (!rst_n) begin
      entry_valid <= 1'b0;
      entry_pass <= '0;
      entry_beat <= '0;
      entry_position <= '0;
      answer_pass <= '0;
      answer_beat <= '0;
    end
  end

  // Answers come in command order, and the credit rule leaves room for each
  always_ff @(posedge clk) begin
    if (rst_n && move) begin
      answer_order: assert (answer_number == answer_beat);
    end
    if (rst_n && xc_valid && owed) begin
      answer_room: assert (!answer_valid || move);
    end
  end

  // Common floor of the first ACCUMULATE answer
  assign floor_valid = move && answer_pass == 2'd0 && answer_beat == 4'd0;
  assign floor = answer_noise;

  // Taps to the window unit
  assign group_valid = consume && !entry_weights;
  assign group_index = {entry_beat, entry_position[POSITION_BITS-1:0]};
  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      group_power[i] = entry_data[16 * LANES * entry_position[POSITION_BITS-1:0] + 16 * i +: 16];
    end
  end

  assign tap_valid = consume && entry_weights;
  assign tap_index = {entry_beat, entry_position};
  assign tap_power = entry_data[16 * entry_position +: 16];

endmodule
