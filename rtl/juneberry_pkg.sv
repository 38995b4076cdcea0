// Sizing and shared constants of juneberry-ecc.

// DERIVATIVES
// A level's design file may set these; the defaults are those of juneberry_ecc.
`ifndef JUNEBERRY_ROW_DECODERS
`define JUNEBERRY_ROW_DECODERS 2
`endif
`ifndef JUNEBERRY_SCAN_CHAINS
`define JUNEBERRY_SCAN_CHAINS 16
`endif
`ifndef JUNEBERRY_TOP_FLOPS
`define JUNEBERRY_TOP_FLOPS 6750
`endif
// The top's module name, for the testbenches
`ifndef JUNEBERRY_X4
`define JUNEBERRY_TOP juneberry_ecc
`else
`define JUNEBERRY_TOP juneberry_ecc_x4
`endif

package juneberry_pkg;

  // SIZING
  localparam int ROW_DECODERS = `JUNEBERRY_ROW_DECODERS;
  localparam int SRAMS = 10 + 3 * ROW_DECODERS;
  localparam int FAIL_BITS = 25;

  // SCAN CHAINS
  // The longest chain sets the shift cycles of every pattern, so the decoder's share of the chains is the one next
  // to the proportional share that gives the shorter longest chain. The flop counts are those of the placed
  // databases. The smaller share always leaves the top at least one chain of its own.
  localparam int SCAN_CHAINS = `JUNEBERRY_SCAN_CHAINS;
  localparam int DECODER_FLOPS = 10050;
  localparam int TOP_FLOPS = `JUNEBERRY_TOP_FLOPS;
  localparam int ALL_FLOPS = ROW_DECODERS * DECODER_FLOPS + TOP_FLOPS;
  localparam int FEWER_CHAINS = SCAN_CHAINS * DECODER_FLOPS / ALL_FLOPS;
  localparam int MORE_CHAINS = FEWER_CHAINS + 1;
  localparam int FEWER_LONGEST = (DECODER_FLOPS + FEWER_CHAINS - 1) / FEWER_CHAINS >
      (TOP_FLOPS + SCAN_CHAINS - ROW_DECODERS * FEWER_CHAINS - 1) / (SCAN_CHAINS - ROW_DECODERS * FEWER_CHAINS) ?
      (DECODER_FLOPS + FEWER_CHAINS - 1) / FEWER_CHAINS :
      (TOP_FLOPS + SCAN_CHAINS - ROW_DECODERS * FEWER_CHAINS - 1) / (SCAN_CHAINS - ROW_DECODERS * FEWER_CHAINS);
  localparam int MORE_TOP_CHAINS = SCAN_CHAINS - ROW_DECODERS * MORE_CHAINS;
  localparam int MORE_LONGEST = MORE_TOP_CHAINS < 1 ? TOP_FLOPS + DECODER_FLOPS :
      (DECODER_FLOPS + MORE_CHAINS - 1) / MORE_CHAINS > (TOP_FLOPS + MORE_TOP_CHAINS - 1) / MORE_TOP_CHAINS ?
      (DECODER_FLOPS + MORE_CHAINS - 1) / MORE_CHAINS : (TOP_FLOPS + MORE_TOP_CHAINS - 1) / MORE_TOP_CHAINS;
  localparam int DECODER_CHAINS = MORE_LONGEST < FEWER_LONGEST ? MORE_CHAINS : FEWER_CHAINS;
  localparam int TOP_CHAINS = SCAN_CHAINS - DECODER_CHAINS * ROW_DECODERS;
  // The top's own chains are filled to the mean. Where they would run more than 2% over it, the rest of the top's
  // flops follow the decoder chains, an equal share behind each tile, as the layout stitches them.
  localparam int MEAN_FLOPS = (ALL_FLOPS + SCAN_CHAINS - 1) / SCAN_CHAINS;
  localparam int TOP_LONGEST = (TOP_FLOPS + TOP_CHAINS - 1) / TOP_CHAINS;
  localparam int FOLLOW_FLOPS = 50 * TOP_LONGEST <= 51 * MEAN_FLOPS ? 0 :
      (TOP_FLOPS - TOP_CHAINS * MEAN_FLOPS + ROW_DECODERS * DECODER_CHAINS - 1) / (ROW_DECODERS * DECODER_CHAINS);

  // ROW SCHEDULE
  // Derived from the decoder count, not a define, so every two-decoder elaboration keeps the released schedule.
  localparam bit EARLY_RELOAD = ROW_DECODERS > 2;

  // PACKETS
  localparam logic [3:0] TYPE_CONFIGURATION = 4'd1;
  localparam logic [3:0] TYPE_CODEWORD = 4'd2;
  localparam int CONFIGURATION_BEATS = 21;
  localparam int CODEWORD_BEATS = 1024;
  localparam logic [7:0] HEADER_CHECK_SEED = 8'hA5;

  // STATUS KINDS
  localparam logic [3:0] STATUS_DECODED = 4'd1;
  localparam logic [3:0] STATUS_CONFIG_ACCEPTED = 4'd2;
  localparam logic [3:0] STATUS_CONFIG_REJECTED = 4'd3;
  localparam logic [3:0] STATUS_NOT_CONFIGURED = 4'd4;
  localparam logic [3:0] STATUS_PACKET_ERROR = 4'd5;

  // LOAD BUS KINDS
  localparam logic [1:0] LOAD_MASK = 2'd0;
  localparam logic [1:0] LOAD_KNOWN = 2'd1;
  localparam logic [1:0] LOAD_LLR = 2'd2;
  localparam logic [1:0] LOAD_SYMBOL_MASK = 2'd3;

  // TAP
  localparam logic [15:0] PART_NUMBER = ROW_DECODERS == 2 ? 16'hEC00 : 16'hEC00 + 16'(ROW_DECODERS);
  localparam logic [31:0] IDCODE_VALUE = {4'h1, PART_NUMBER, 12'h001};
  localparam logic [2:0] BIST_RESULT_NONE = 3'd0;
  localparam logic [2:0] BIST_RESULT_PASS = 3'd1;
  localparam logic [2:0] BIST_RESULT_FAIL = 3'd2;
  localparam logic [2:0] BIST_RESULT_REFUSED = 3'd3;
  localparam logic [2:0] BIST_RESULT_ABORTED = 3'd4;

endpackage
