// FFT lanes of the partition, 2 or 4, chosen at build time. Two lanes
// come nearest the planned partition size (runs/chain-size.rst).
`ifndef CSM_LANES
`define CSM_LANES 2
`endif

package csm_pkg;

  // Sizing
  localparam int LANES = `CSM_LANES;
  localparam int CHAINS = 4;
  localparam int POINTS = 1024;
  localparam int STAGES = 5;
  localparam int BANKS = 4;
  localparam int BANK_WORDS = 256;
  localparam int WINDOW_TAPS = 256;
  localparam int PRE_TAPS = 64;
  localparam int BEATS_IN = 256;
  localparam int BEATS_OUT = 128;
  localparam int PROFILE_BEATS = 16;

  // Number formats
  localparam int SAMPLE_BITS = 16;
  localparam int POWER_BITS = 16;
  localparam int POWER_SHIFT = 2;
  localparam int TWIDDLE_FRACTION = 14;
  localparam int WEIGHT_FRACTION = 15;

  // Tone plan of the 80 MHz segment, as FFT bin numbers
  localparam int DC_LOW_EDGE = 3;
  localparam int GUARD_FIRST = 501;
  localparam int GUARD_LAST = 523;
  localparam int DC_HIGH_EDGE = 1021;
  localparam int NOISE_FIRST = 384;
  localparam int NOISE_LAST = 639;

  // Profile exchange commands
  localparam logic [1:0] XP_ACCUMULATE = 2'd1;
  localparam logic [1:0] XP_READ = 2'd2;

  // Configuration defaults
  localparam logic [3:0] DEFAULT_CHAIN_MASK = 4'hf;
  localparam logic [1:0] DEFAULT_ITERATIONS = 2'd3;
  localparam logic [2:0] DEFAULT_AVG_SHIFT = 3'd3;
  localparam logic [7:0] DEFAULT_THRESHOLD = 8'h60;
  localparam logic [15:0] DEFAULT_TIMEOUT = 16'd1024;

  // TAP
  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_MBIST_CTRL = 4'b0100;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b0101;
  localparam logic [3:0] IR_BYPASS = 4'b1111;
  localparam logic [31:0] IDCODE = 32'h1c5a_0001;
  localparam logic [31:0] BLOCK_ID = 32'h0c5a_0100;

  // Scan
  localparam int CHAIN_SCAN_CHAINS = 6;
  localparam int TOP_SCAN_CHAINS = 6;
  localparam int SCAN_CHAINS = TOP_SCAN_CHAINS + CHAINS * CHAIN_SCAN_CHAINS;

endpackage
