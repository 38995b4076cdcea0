// Soft-decision polar and Reed-Solomon decoder block.

// The derivative's design file defines JUNEBERRY_X4. Each top keeps its name as plain text, because tools that
// replace the top module find it by its header.
`ifndef JUNEBERRY_X4
module juneberry_ecc
`else
module juneberry_ecc_x4
`endif
  import juneberry_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   in_valid,
  output logic                   in_ready,
  input  logic [63:0]            in_data,
  input  logic                   in_last,

  output logic                   out_valid,
  input  logic                   out_ready,
  output logic [63:0]            out_data,
  output logic                   out_last,

  output logic                   sts_valid,
  input  logic                   sts_ready,
  output logic [31:0]            sts_data,

  input  logic                   tck,
  input  logic                   tms,
  input  logic                   tdi,
  input  logic                   trst_n,
  output logic                   tdo,
  output logic                   tdo_en,

  input  logic                   test_mode,
  input  logic                   scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // Decoders 0 to WEST-1 sit west of the centre and the rest east, each side
  // numbered towards the centre, so decoder WEST-1 and WEST are one tile away.
  localparam int WEST = (ROW_DECODERS + 1) / 2;
  localparam int EAST = ROW_DECODERS - WEST;
  localparam int DEPTH = WEST;
  localparam int D = ROW_DECODERS;

  // RESET
  // The port handshakes take the synchronizer's own output, so that in test_mode, where the
  // reset of the registers comes from the pin, no path runs from rst_n to a stream port.
  logic core_rst_n;
  logic port_rst_n;

  reset_sync u_reset_sync (
    .clk           (clk),
    .rst_n_in      (rst_n),
    .test_mode     (test_mode),
    .rst_n_out     (core_rst_n),
    .rst_n_clocked (port_rst_n)
  );

  // TEST ACCESS
  logic                 mbist_request;
  logic                 mbist_acknowledge;
  logic [2:0]           mbist_result;
  logic [FAIL_BITS-1:0] mbist_fail;
  logic                 codeword_in_flight;
  logic                 bist_active;
  logic                 bist_clear;
  logic                 bist_valid;
  logic                 bist_write;
  logic                 bist_pattern;
  logic [7:0]           bist_address;
  logic [FAIL_BITS-1:0] sram_fail;

  jtag_tap u_jtag_tap (
    .tck               (tck),
    .trst_n            (trst_n),
    .test_mode         (test_mode),
    .tms               (tms),
    .tdi               (tdi),
    .tdo               (tdo),
    .tdo_en            (tdo_en),
    .mbist_request     (mbist_request),
    .mbist_acknowledge (mbist_acknowledge),
    .mbist_result      (mbist_result),
    .mbist_fail        (mbist_fail)
  );

  mbist_controller u_mbist_controller (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .request            (mbist_request),
    .acknowledge        (mbist_acknowledge),
    .result             (mbist_result),
    .fail_flags         (mbist_fail),
    .codeword_in_flight (codeword_in_flight),
    .bist_active        (bist_active),
    .bist_clear         (bist_clear),
    .bist_valid         (bist_valid),
    .bist_write         (bist_write),
    .bist_pattern       (bist_pattern),
    .bist_address       (bist_address),
    .sram_fail          (sram_fail)
  );

  // INPUT BUFFER
  logic        status_space;
  logic        configured;
  logic        header_accept;
  logic [15:0] header_tag;
  logic        packet_done;
  logic [3:0]  packet_kind;
  logic        packet_slot;
  logic        config_valid;
  logic        config_ready;
  logic [4:0]  config_index;
  logic [63:0] config_data;
  logic        config_done;
  logic [1:0]  slot_full;
  logic        slot_release;
  logic        release_slot;
  logic        read_request;
  logic        read_slot;
  logic [5:0]  read_row;
  logic        llr_valid;
  logic [3:0]  llr_index;
  logic [63:0] llr_data;
  logic        input_busy;

  input_buffer u_input_buffer (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .port_rst_n    (port_rst_n),
    .scan_en       (scan_en),
    .bist_active   (bist_active),
    .in_valid      (in_valid),
    .in_ready      (in_ready),
    .in_data       (in_data),
    .in_last       (in_last),
    .status_space  (status_space),
    .configured    (configured),
    .header_accept (header_accept),
    .header_tag    (header_tag),
    .packet_done   (packet_done),
    .packet_kind   (packet_kind),
    .packet_slot   (packet_slot),
    .config_valid  (config_valid),
    .config_ready  (config_ready),
    .config_index  (config_index),
    .config_data   (config_data),
    .config_done   (config_done),
    .slot_full     (slot_full),
    .slot_release  (slot_release),
    .release_slot  (release_slot),
    .read_request  (read_request),
    .read_slot     (read_slot),
    .read_row      (read_row),
    .llr_valid     (llr_valid),
    .llr_index     (llr_index),
    .llr_data      (llr_data),
    .busy          (input_busy),
    .bist_clear    (bist_clear),
    .bist_valid    (bist_valid),
    .bist_write    (bist_write),
    .bist_pattern  (bist_pattern),
    .bist_address  (bist_address),
    .bist_fail     (sram_fail[7:0])
  );

  // STAGE SEQUENCER
  logic [D-1:0] load_valid;
  logic [1:0]   load_kind;
  logic [3:0]   load_index;
  logic [63:0]  load_data;
  logic [D-1:0] load_start;
  logic         load_full;
  logic [D-1:0] result_grant;
  logic         result_valid;
  logic [63:0]  result_data;
  logic         result_last;
  logic [D-1:0] result_request;
  logic         bus_control_enable;
  logic         bus_data_enable;
  logic         rs_start;
  logic [4:0]   rs_parity;
  logic         rs_symbol_valid;
  logic [7:0]   rs_symbol;
  logic         rs_correction_valid;
  logic [5:0]   rs_correction_row;
  logic [7:0]   rs_correction_value;
  logic         rs_done;
  logic         rs_failed;
  logic [3:0]   rs_corrected_count;
  logic         decode_active;
  logic         output_slot_available;
  logic         output_allocate;
  logic         output_complete;
  logic         output_prepare;
  logic         output_write_valid;
  logic [7:0]   output_write_address;
  logic [63:0]  output_write_data;
  logic         output_busy;

  stage_sequencer u_stage_sequencer (
    .clk                   (clk),
    .rst_n                 (core_rst_n),
    .port_rst_n            (port_rst_n),
    .scan_en               (scan_en),
    .bist_active           (bist_active),
    .status_space          (status_space),
    .configured            (configured),
    .header_accept         (header_accept),
    .header_tag            (header_tag),
    .packet_done           (packet_done),
    .packet_kind           (packet_kind),
    .packet_slot           (packet_slot),
    .config_valid          (config_valid),
    .config_ready          (config_ready),
    .config_index          (config_index),
    .config_data           (config_data),
    .config_done           (config_done),
    .slot_full             (slot_full),
    .slot_release          (slot_release),
    .release_slot          (release_slot),
    .read_request          (read_request),
    .read_slot             (read_slot),
    .read_row              (read_row),
    .llr_valid             (llr_valid),
    .llr_index             (llr_index),
    .llr_data              (llr_data),
    .input_busy            (input_busy),
    .load_valid            (load_valid),
    .load_kind             (load_kind),
    .load_index            (load_index),
    .load_data             (load_data),
    .load_start            (load_start),
    .load_full             (load_full),
    .result_grant          (result_grant),
    .result_valid          (result_valid),
    .result_data           (result_data),
    .result_last           (result_last),
    .result_request        (result_request),
    .bus_control_enable    (bus_control_enable),
    .bus_data_enable       (bus_data_enable),
    .rs_start              (rs_start),
    .rs_parity             (rs_parity),
    .rs_symbol_valid       (rs_symbol_valid),
    .rs_symbol             (rs_symbol),
    .rs_correction_valid   (rs_correction_valid),
    .rs_correction_row     (rs_correction_row),
    .rs_correction_value   (rs_correction_value),
    .rs_done               (rs_done),
    .rs_failed             (rs_failed),
    .rs_corrected_count    (rs_corrected_count),
    .decode_active         (decode_active),
    .output_slot_available (output_slot_available),
    .output_allocate       (output_allocate),
    .output_complete       (output_complete),
    .output_prepare        (output_prepare),
    .output_write_valid    (output_write_valid),
    .output_write_address  (output_write_address),
    .output_write_data     (output_write_data),
    .output_busy           (output_busy),
    .sts_valid             (sts_valid),
    .sts_ready             (sts_ready),
    .sts_data              (sts_data),
    .codeword_in_flight    (codeword_in_flight)
  );

  // REED-SOLOMON DECODER
  rs_decoder u_rs_decoder (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .start            (rs_start),
    .parity           (rs_parity),
    .symbol_valid     (rs_symbol_valid),
    .symbol           (rs_symbol),
    .correction_valid (rs_correction_valid),
    .correction_row   (rs_correction_row),
    .correction_value (rs_correction_value),
    .done             (rs_done),
    .failed           (rs_failed),
    .corrected_count  (rs_corrected_count)
  );

  // OUTPUT BUFFER
  output_buffer u_output_buffer (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .port_rst_n     (port_rst_n),
    .scan_en        (scan_en),
    .bist_active    (bist_active),
    .decode_active  (decode_active),
    .slot_available (output_slot_available),
    .slot_allocate  (output_allocate),
    .slot_complete  (output_complete),
    .write_prepare  (output_prepare),
    .write_valid    (output_write_valid),
    .write_address  (output_write_address),
    .write_data     (output_write_data),
    .out_valid      (out_valid),
    .out_ready      (out_ready),
    .out_data       (out_data),
    .out_last       (out_last),
    .busy           (output_busy),
    .bist_clear     (bist_clear),
    .bist_valid     (bist_valid),
    .bist_write     (bist_write),
    .bist_pattern   (bist_pattern),
    .bist_address   (bist_address),
    .bist_fail      (sram_fail[9:8])
  );

  // ======================================================================
  // BUS PIPELINE
  // ======================================================================

  // The control group carries the valids, starts, grants and requests and
  // runs while a codeword is decoded. The data group only runs
  // while beats move, and the BIST group while a run lasts and until its
  // bist_active low has reached the far tiles.
  logic control_clk;
  logic data_clk;
  logic bist_clk;
  logic control_enable;
  logic data_enable;
  logic bist_enable;
  logic bist_pipe_active;

  always_ff @(posedge clk) begin
    control_enable <= bus_control_enable | !core_rst_n | bist_active;
    data_enable <= bus_data_enable | !core_rst_n | bist_active;
    bist_enable <= bist_active | bist_pipe_active | !core_rst_n;
  end

  clock_gate u_bus_control_gate (
    .clk         (clk),
    .enable      (control_enable),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  clock_gate u_bus_data_gate (
    .clk         (clk),
    .enable      (data_enable),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  clock_gate u_bist_gate (
    .clk         (clk),
    .enable      (bist_enable),
    .test_enable (scan_en),
    .gated_clk   (bist_clk)
  );

  // Stage 0 of each side is the centre, stage j the register at the
  // centre-side edge of tile j. The bits of one decoder run in their own
  // registers, as many as its tile is far from the centre.
  logic [1:0]     pipe_load_kind      [2][DEPTH+1];
  logic [3:0]     pipe_load_index     [2][DEPTH+1];
  logic [63:0]    pipe_load_data      [2][DEPTH+1];
  logic           pipe_load_full      [2][DEPTH+1];
  logic           pipe_bist_active    [2][DEPTH+1];
  logic           pipe_bist_clear     [2][DEPTH+1];
  logic           pipe_bist_valid     [2][DEPTH+1];
  logic           pipe_bist_write     [2][DEPTH+1];
  logic           pipe_bist_pattern   [2][DEPTH+1];
  logic [7:0]     pipe_bist_address   [2][DEPTH+1];

  logic           pipe_res_valid      [2][DEPTH+2];
  logic [63:0]    pipe_res_data       [2][DEPTH+2];
  logic           pipe_res_last       [2][DEPTH+2];

  logic           tile_res_valid      [2][DEPTH+1];
  logic [63:0]    tile_res_data       [2][DEPTH+1];
  logic           tile_res_last       [2][DEPTH+1];

  logic [1:0] side_bist_active;

  for (genvar side = 0; side < 2; side++) begin : g_side
    localparam int SIDE_DEPTH = side == 0 ? WEST : EAST;

    assign pipe_load_kind[side][0] = load_kind;
    assign pipe_load_index[side][0] = load_index;
    assign pipe_load_data[side][0] = load_data;
    assign pipe_load_full[side][0] = load_full;
    assign pipe_bist_active[side][0] = bist_active;
    assign pipe_bist_clear[side][0] = bist_clear;
    assign pipe_bist_valid[side][0] = bist_valid;
    assign pipe_bist_write[side][0] = bist_write;
    assign pipe_bist_pattern[side][0] = bist_pattern;
    assign pipe_bist_address[side][0] = bist_address;

    assign pipe_res_valid[side][SIDE_DEPTH+1] = 1'b0;
    assign pipe_res_data[side][SIDE_DEPTH+1] = '0;
    assign pipe_res_last[side][SIDE_DEPTH+1] = 1'b0;

    logic [SIDE_DEPTH:1] stage_bist_active;

    for (genvar tile = 1; tile <= SIDE_DEPTH; tile++) begin : g_tile
      // Outbound
      always_ff @(posedge data_clk) begin
        pipe_load_kind[side][tile] <= pipe_load_kind[side][tile-1];
        pipe_load_index[side][tile] <= pipe_load_index[side][tile-1];
        pipe_load_data[side][tile] <= pipe_load_data[side][tile-1];
        pipe_load_full[side][tile] <= pipe_load_full[side][tile-1];
      end

      always_ff @(posedge bist_clk) begin
        if (!core_rst_n) begin
          pipe_bist_active[side][tile] <= 1'b0;
          pipe_bist_clear[side][tile] <= 1'b0;
          pipe_bist_valid[side][tile] <= 1'b0;
        end else begin
          pipe_bist_active[side][tile] <= pipe_bist_active[side][tile-1];
          pipe_bist_clear[side][tile] <= pipe_bist_clear[side][tile-1];
          pipe_bist_valid[side][tile] <= pipe_bist_valid[side][tile-1];
        end
      end

      always_ff @(posedge bist_clk) begin
        pipe_bist_write[side][tile] <= pipe_bist_write[side][tile-1];
        pipe_bist_pattern[side][tile] <= pipe_bist_pattern[side][tile-1];
        pipe_bist_address[side][tile] <= pipe_bist_address[side][tile-1];
      end

      assign stage_bist_active[tile] = pipe_bist_active[side][tile];

      // Inbound, merged with the decoder of this tile
      always_ff @(posedge control_clk) begin
        if (!core_rst_n) begin
          pipe_res_valid[side][tile] <= 1'b0;
          pipe_res_last[side][tile] <= 1'b0;
        end else begin
          pipe_res_valid[side][tile] <= pipe_res_valid[side][tile+1] | tile_res_valid[side][tile];
          pipe_res_last[side][tile] <= pipe_res_last[side][tile+1] | tile_res_last[side][tile];
        end
      end

      always_ff @(posedge data_clk) begin
        pipe_res_data[side][tile] <= pipe_res_data[side][tile+1] | tile_res_data[side][tile];
      end
    end

    assign side_bist_active[side] = |stage_bist_active;
  end

  assign bist_pipe_active = |side_bist_active;

  // Only the granted decoder sends, so both sides merge by OR.
  assign result_valid = pipe_res_valid[0][1] | pipe_res_valid[1][1];
  assign result_data = pipe_res_data[0][1] | pipe_res_data[1][1];
  assign result_last = pipe_res_last[0][1] | pipe_res_last[1][1];

  // ======================================================================
  // ROW DECODERS
  // ======================================================================

  for (genvar k = 0; k < D; k++) begin : g_row_decoder
    localparam int SIDE = k < WEST ? 0 : 1;
    localparam int TILE = k < WEST ? WEST - k : k - WEST + 1;

    logic [TILE:0] valid_pipe;
    logic [TILE:0] start_pipe;
    logic [TILE:0] grant_pipe;
    logic [TILE:0] request_pipe;
    logic [2:0]    fail_pipe [TILE+1];
    logic          res_valid;
    logic [63:0]   res_data;
    logic          res_last;

    assign valid_pipe[0] = load_valid[k];
    assign start_pipe[0] = load_start[k];
    assign grant_pipe[0] = result_grant[k];

    for (genvar tile = 1; tile <= TILE; tile++) begin : g_tile
      always_ff @(posedge control_clk) begin
        if (!core_rst_n) begin
          valid_pipe[tile] <= 1'b0;
          start_pipe[tile] <= 1'b0;
          grant_pipe[tile] <= 1'b0;
          request_pipe[tile-1] <= 1'b0;
        end else begin
          valid_pipe[tile] <= valid_pipe[tile-1];
          start_pipe[tile] <= start_pipe[tile-1];
          grant_pipe[tile] <= grant_pipe[tile-1];
          request_pipe[tile-1] <= request_pipe[tile];
        end
      end

      always_ff @(posedge bist_clk) begin
        if (!core_rst_n) begin
          fail_pipe[tile-1] <= '0;
        end else begin
          fail_pipe[tile-1] <= fail_pipe[tile];
        end
      end
    end

    // ctl_busy is not used because a decoder is only loaded after its last
    // result beat has come back through the pipeline.
    row_decoder u_row_decoder (
      .clk          (clk),
      .rst_n        (core_rst_n),
      .test_mode    (test_mode),
      .scan_en      (scan_en),
      .scan_in      (scan_in[TOP_CHAINS + DECODER_CHAINS * k +: DECODER_CHAINS]),
      .scan_out     (scan_out[TOP_CHAINS + DECODER_CHAINS * k +: DECODER_CHAINS]),
      .ld_valid     (valid_pipe[TILE]),
      .ld_kind      (pipe_load_kind[SIDE][TILE]),
      .ld_index     (pipe_load_index[SIDE][TILE]),
      .ld_data      (pipe_load_data[SIDE][TILE]),
      .ctl_start    (start_pipe[TILE]),
      .ctl_full     (pipe_load_full[SIDE][TILE]),
      .ctl_busy     (),
      .res_request  (request_pipe[TILE]),
      .res_grant    (grant_pipe[TILE]),
      .res_valid    (res_valid),
      .res_data     (res_data),
      .res_last     (res_last),
      .bist_active  (pipe_bist_active[SIDE][TILE]),
      .bist_clear   (pipe_bist_clear[SIDE][TILE]),
      .bist_valid   (pipe_bist_valid[SIDE][TILE]),
      .bist_write   (pipe_bist_write[SIDE][TILE]),
      .bist_pattern (pipe_bist_pattern[SIDE][TILE]),
      .bist_address (pipe_bist_address[SIDE][TILE]),
      .bist_fail    (fail_pipe[TILE])
    );

    // Result lines are only defined with res_valid, so they are masked before the merge.
    assign tile_res_valid[SIDE][TILE] = res_valid;
    assign tile_res_data[SIDE][TILE] = res_valid ? res_data : '0;
    assign tile_res_last[SIDE][TILE] = res_valid & res_last;

    assign result_request[k] = request_pipe[0];
    assign sram_fail[10 + 3 * k +: 3] = fail_pipe[0];
  end

  if (10 + 3 * D < FAIL_BITS) begin : g_unused_fail
    assign sram_fail[FAIL_BITS-1:10 + 3 * D] = '0;
  end

  // SCAN
  // The top's own chains are stitched in the layout.
  assign scan_out[TOP_CHAINS-1:0] = '0;

endmodule
