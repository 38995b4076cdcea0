// Sizing and shared constants of juneberry-ecc.
package juneberry_pkg;

  // SIZING
  localparam int ROW_DECODERS = 2;
  localparam int SRAMS = 10 + 3 * ROW_DECODERS;
  localparam int FAIL_BITS = 25;

  // SCAN CHAINS
  // The longest chain sets the shift cycles of every pattern, so the decoder's share of the chains is the one next
  // to the proportional share that gives the shorter longest chain. The flop counts are those of the placed
  // databases. The smaller share always leaves the top at least one chain of its own.
  localparam int SCAN_CHAINS = 16;
  localparam int DECODER_FLOPS = 10050;
  localparam int TOP_FLOPS = 6750;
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
  localparam logic [31:0] IDCODE_VALUE = 32'h1EC0_0001;
  localparam logic [2:0] BIST_RESULT_NONE = 3'd0;
  localparam logic [2:0] BIST_RESULT_PASS = 3'd1;
  localparam logic [2:0] BIST_RESULT_FAIL = 3'd2;
  localparam logic [2:0] BIST_RESULT_REFUSED = 3'd3;
  localparam logic [2:0] BIST_RESULT_ABORTED = 3'd4;

endpackage
