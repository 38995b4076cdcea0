// Configuration, stage and row scheduling, symbol store and status words.
module stage_sequencer
  import juneberry_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    port_rst_n,  // clocked in every mode, for the port handshakes
  input  logic                    scan_en,
  input  logic                    bist_active,

  output logic                    status_space,
  output logic                    configured,
  input  logic                    header_accept,
  input  logic [15:0]             header_tag,
  input  logic                    packet_done,
  input  logic [3:0]              packet_kind,
  input  logic                    packet_slot,

  input  logic                    config_valid,
  output logic                    config_ready,
  input  logic [4:0]              config_index,
  input  logic [63:0]             config_data,
  output logic                    config_done,

  input  logic [1:0]              slot_full,
  output logic                    slot_release,
  output logic                    release_slot,
  output logic                    read_request,
  output logic                    read_slot,
  output logic [5:0]              read_row,
  input  logic                    llr_valid,
  input  logic [3:0]              llr_index,
  input  logic [63:0]             llr_data,
  input  logic                    input_busy,

  output logic [ROW_DECODERS-1:0] load_valid,
  output logic [1:0]              load_kind,
  output logic [3:0]              load_index,
  output logic [63:0]             load_data,
  output logic [ROW_DECODERS-1:0] load_start,
  output logic                    load_full,
  output logic [ROW_DECODERS-1:0] result_grant,
  input  logic                    result_valid,
  input  logic [63:0]             result_data,
  input  logic                    result_last,
  input  logic [ROW_DECODERS-1:0] result_request,
  output logic                    bus_control_enable,
  output logic                    bus_data_enable,

  output logic                    rs_start,
  output logic [4:0]              rs_parity,
  output logic                    rs_symbol_valid,
  output logic [7:0]              rs_symbol,
  input  logic                    rs_correction_valid,
  input  logic [5:0]              rs_correction_row,
  input  logic [7:0]              rs_correction_value,
  input  logic                    rs_done,
  input  logic                    rs_failed,
  input  logic [3:0]              rs_corrected_count,

  output logic                    decode_active,
  input  logic                    output_slot_available,
  output logic                    output_allocate,
  output logic                    output_complete,
  output logic                    output_prepare,
  output logic                    output_write_valid,
  output logic [7:0]              output_write_address,
  output logic [63:0]             output_write_data,
  input  logic                    output_busy,

  output logic                    sts_valid,
  input  logic                    sts_ready,
  output logic [31:0]             sts_data,

  output logic                    codeword_in_flight
);

  localparam int DECODER_BITS = ROW_DECODERS > 1 ? $clog2(ROW_DECODERS) : 1;
  localparam int STATUS_DEPTH = 8;

  typedef enum logic [3:0] {
    CW_IDLE,
    CW_START,
    CW_SYMBOLS,
    CW_ALLOCATE,
    CW_ROWS,
    CW_RS,
    CW_MERGE,
    CW_REPEAT,
    CW_FINISH
  } codeword_state_t;

  typedef enum logic [2:0] {
    JOB_IDLE,
    JOB_MASK,
    JOB_CHANNEL,
    JOB_SYMBOL_MASK,
    JOB_KNOWN,
    JOB_START
  } load_state_t;

  // CLOCK GATES
  logic control_clk;
  logic status_clk;
  logic config_clk;
  logic vector_clk;
  logic load_clk;
  logic control_enable;
  logic status_enable;
  logic config_enable;
  logic vector_enable;
  logic load_enable;
  logic control_enable_next;
  logic status_enable_next;
  logic config_enable_next;
  logic vector_enable_next;
  logic load_enable_next;

  always_ff @(posedge clk) begin
    control_enable <= control_enable_next | !rst_n | bist_active;
    status_enable <= status_enable_next | !rst_n | bist_active;
    config_enable <= config_enable_next | !rst_n | bist_active;
    vector_enable <= vector_enable_next | !rst_n | bist_active;
    load_enable <= load_enable_next | !rst_n | bist_active;
  end

  clock_gate u_control_gate (
    .clk         (clk),
    .enable      (control_enable),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  clock_gate u_status_gate (
    .clk         (clk),
    .enable      (status_enable),
    .test_enable (scan_en),
    .gated_clk   (status_clk)
  );

  clock_gate u_config_gate (
    .clk         (clk),
    .enable      (config_enable),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  clock_gate u_vector_gate (
    .clk         (clk),
    .enable      (vector_enable),
    .test_enable (scan_en),
    .gated_clk   (vector_clk)
  );

  clock_gate u_load_gate (
    .clk         (clk),
    .enable      (load_enable),
    .test_enable (scan_en),
    .gated_clk   (load_clk)
  );

  // ======================================================================
  // CONFIGURATION
  // ======================================================================

  logic [63:0] staged_base [4];
  logic [63:0] previous_mask [4];
  logic [7:0]  staged_position [32];
  logic [3:0]  staged_count [4];
  logic [4:0]  staged_parity [4];
  logic        staged_reject;
  logic [63:0] remaining;
  logic [1:0]  extract_group;
  logic [1:0]  extract_beat;
  logic [2:0]  extract_byte;
  logic        extracted;
  logic [4:0]  extracted_entry;
  logic [7:0]  extracted_position;
  logic        config_finish;

  logic [255:0] active_base;
  logic [7:0]   active_position [32];
  logic [4:0]   active_parity [4];

  logic        config_take;
  logic [2:0]  config_group;
  logic [1:0]  config_beat;
  logic [7:0]  low_byte;
  logic [2:0]  lowest_index;
  logic        parity_ok;
  logic        config_accepted;
  logic [4:0]  parity_field [4];

  // Beats are taken only while the gate is open, so the valid that opens it
  // is never missed.
  assign config_ready = config_enable & remaining == '0 & !config_finish;
  assign config_take = config_valid & config_ready;
  assign config_group = config_index[4:2];
  assign config_beat = config_index[1:0];

  // Lowest set bit of the low byte
  assign low_byte = remaining[7:0];

  always_comb begin
    lowest_index = '0;
    for (int bit_index = 7; bit_index >= 0; bit_index--) begin
      if (low_byte[bit_index]) begin
        lowest_index = 3'(bit_index);
      end
    end
  end

  always_comb begin
    parity_ok = 1'b1;
    for (int stage = 0; stage < 4; stage++) begin
      parity_field[stage] = config_data[8 * stage +: 5];
      if (parity_field[stage][0] || parity_field[stage] > 5'd16) begin
        parity_ok = 1'b0;
      end
    end
  end

  always_comb begin
    config_accepted = !staged_reject;
    for (int stage = 0; stage < 4; stage++) begin
      if (staged_count[stage] != 4'd8) begin
        config_accepted = 1'b0;
      end
    end
  end

  always_ff @(posedge config_clk) begin
    if (!rst_n) begin
      remaining <= '0;
      extracted <= 1'b0;
      config_finish <= 1'b0;
      config_done <= 1'b0;
      configured <= 1'b0;
    end else begin
      config_done <= 1'b0;

      // Beat intake
      if (config_take) begin
        if (config_group == 3'd0) begin
          if (config_beat == 2'd0) begin
            staged_reject <= 1'b0;
            for (int stage = 0; stage < 4; stage++) begin
              staged_count[stage] <= '0;
            end
          end
        end else if (config_group <= 3'd3) begin
          if ((previous_mask[config_beat] & ~config_data) != '0) begin
            staged_reject <= 1'b1;
          end
          remaining <= config_data & ~previous_mask[config_beat];
          extract_group <= 2'(config_group - 3'd1);
          extract_beat <= config_beat;
          extract_byte <= '0;
        end else if (config_group == 3'd4) begin
          if ((previous_mask[config_beat] & config_data) != '0) begin
            staged_reject <= 1'b1;
          end
          remaining <= config_data;
          extract_group <= 2'd3;
          extract_beat <= config_beat;
          extract_byte <= '0;
        end else begin
          if (!parity_ok) begin
            staged_reject <= 1'b1;
          end
          config_finish <= 1'b1;
        end
      end

      // Position extraction
      // The word moves down a byte at a time and gives one position a cycle
      // from its low byte. A ninth position already rejects the packet, so
      // the rest of the beat is skipped. Each position is written to its
      // list a cycle later.
      extracted <= 1'b0;
      if (remaining != '0) begin
        if (low_byte == '0) begin
          remaining <= remaining >> 8;
          extract_byte <= extract_byte + 3'd1;
        end else if (staged_count[extract_group] < 4'd8) begin
          extracted <= 1'b1;
          staged_count[extract_group] <= staged_count[extract_group] + 4'd1;
          remaining[7:0] <= low_byte & (low_byte - 8'd1);
        end else begin
          staged_count[extract_group] <= 4'd9;
          remaining <= '0;
        end
      end

      // Commit
      if (config_finish) begin
        config_finish <= 1'b0;
        config_done <= 1'b1;
        if (config_accepted) begin
          configured <= 1'b1;
        end
      end
    end
  end

  // Staged and active configuration
  always_ff @(posedge config_clk) begin
    if (config_take && config_group <= 3'd3) begin
      previous_mask[config_beat] <= config_data;
    end
    if (config_take && config_group == 3'd0) begin
      staged_base[config_beat] <= config_data;
    end
    if (config_take && config_group == 3'd5) begin
      for (int stage = 0; stage < 4; stage++) begin
        staged_parity[stage] <= parity_field[stage];
      end
    end

    extracted_entry <= {extract_group, staged_count[extract_group][2:0]};
    extracted_position <= {extract_beat, extract_byte, lowest_index};
    if (extracted) begin
      staged_position[extracted_entry] <= extracted_position;
    end

    if (config_finish && config_accepted) begin
      for (int beat = 0; beat < 4; beat++) begin
        active_base[64 * beat +: 64] <= staged_base[beat];
      end
      for (int entry = 0; entry < 32; entry++) begin
        active_position[entry] <= staged_position[entry];
      end
      for (int stage = 0; stage < 4; stage++) begin
        active_parity[stage] <= staged_parity[stage];
      end
    end
  end

  assign config_enable_next = config_valid | remaining != '0 | extracted | config_finish | config_done;

  // ======================================================================
  // STATUS QUEUE
  // ======================================================================

  logic [31:0] status_word [STATUS_DEPTH];
  logic [STATUS_DEPTH-1:0] status_resolved;
  logic [2:0]  status_write;
  logic [2:0]  status_read;
  logic [3:0]  status_count;
  logic [2:0]  current_entry;
  logic [2:0]  slot_entry [2];
  logic        sts_valid_q;
  logic        status_pop;
  logic        input_resolve;
  logic [2:0]  input_resolve_entry;
  logic        codeword_resolve;
  logic [15:0] codeword_fields;
  logic        decode_slot;

  assign input_resolve = packet_done && packet_kind != STATUS_DECODED;
  assign input_resolve_entry = header_accept ? status_write : current_entry;
  assign status_pop = (!sts_valid_q || sts_ready) && status_count != '0 && status_resolved[status_read];

  always_ff @(posedge status_clk) begin
    if (!rst_n) begin
      status_resolved <= '0;
      status_write <= '0;
      status_read <= '0;
      status_count <= '0;
      current_entry <= '0;
      sts_valid_q <= 1'b0;
    end else begin
      status_count <= status_count + 4'(header_accept) - 4'(status_pop);

      if (header_accept) begin
        current_entry <= status_write;
        status_write <= status_write + 3'd1;
      end

      for (int entry = 0; entry < STATUS_DEPTH; entry++) begin
        if (header_accept && status_write == 3'(entry)) begin
          status_resolved[entry] <= 1'b0;
        end
        if ((input_resolve && input_resolve_entry == 3'(entry))
            || (config_finish && current_entry == 3'(entry))
            || (codeword_resolve && slot_entry[decode_slot] == 3'(entry))) begin
          status_resolved[entry] <= 1'b1;
        end
      end

      if (status_pop) begin
        sts_valid_q <= 1'b1;
        status_read <= status_read + 3'd1;
      end else if (sts_ready) begin
        sts_valid_q <= 1'b0;
      end
    end
  end

  // Status words
  always_ff @(posedge status_clk) begin
    if (packet_done && packet_kind == STATUS_DECODED) begin
      slot_entry[packet_slot] <= current_entry;
    end

    for (int entry = 0; entry < STATUS_DEPTH; entry++) begin
      if (header_accept && status_write == 3'(entry)) begin
        status_word[entry] <= {16'h0, header_tag};
      end
      if (input_resolve && input_resolve_entry == 3'(entry)) begin
        status_word[entry][31:28] <= packet_kind;
      end
      if (config_finish && current_entry == 3'(entry)) begin
        status_word[entry][31:28] <= config_accepted ? STATUS_CONFIG_ACCEPTED : STATUS_CONFIG_REJECTED;
      end
      if (codeword_resolve && slot_entry[decode_slot] == 3'(entry)) begin
        status_word[entry][31:16] <= codeword_fields;
      end
    end

    if (status_pop) begin
      sts_data <= status_word[status_read];
    end
  end

  assign sts_valid = sts_valid_q & port_rst_n;
  assign status_space = status_count <= 4'(STATUS_DEPTH - 2);

  // ======================================================================
  // CODEWORD CONTROL
  // ======================================================================

  codeword_state_t cw_state;
  logic [1:0]  stage;
  logic [3:0]  failures;
  logic [7:0]  corrected_total;
  logic [5:0]  head_row;
  logic        repeat_scan;
  logic        store_advance;
  logic [1:0]  vector_step;
  logic        repeat_phase;

  logic [6:0]  jobs_dispatched;
  logic [6:0]  results_received;
  logic [5:0]  next_row;
  logic [DECODER_BITS-1:0] load_decoder;
  logic [DECODER_BITS-1:0] result_decoder;
  logic [ROW_DECODERS-1:0] decoder_loaded;
  logic [ROW_DECODERS-1:0] decoder_masked;
  logic [5:0]  decoder_row [ROW_DECODERS];

  load_state_t load_state;
  logic [1:0]  load_beat;
  logic [3:0]  llr_count;
  logic [4:0]  build_step;
  logic [4:0]  build_last;
  logic        build_start;
  logic        known_ready;
  logic [6:0]  rows_claimed;
  logic [5:0]  claimed_row;
  logic [5:0]  job_row;
  logic [DECODER_BITS-1:0] job_decoder;
  logic        job_mask;
  logic        job_full;
  logic [2:0]  load_tail;

  logic        result_wait;
  logic [2:0]  result_beat;
  logic [5:0]  result_row;
  logic [2:0]  release_wait;

  logic        rows_left;
  logic        job_start;
  logic        row_match;
  logic [7:0]  row_value;
  logic [5:0]  match_row;
  logic        head_match;
  logic [7:0]  match_value;
  logic        match_ready;
  logic        store_advance_next;
  logic        result_take;
  logic        result_symbol;
  logic        result_end;
  logic        stage_done;
  logic        repeat_done;
  logic        full_rows;

  // Corrections of the last stage decoded
  logic [5:0]  correction_row [8];
  logic [7:0]  correction_value [8];
  logic [3:0]  correction_count;

  // The match is registered, and holds for head_row once match_row has caught up.
  always_comb begin
    row_match = 1'b0;
    row_value = '0;
    for (int entry = 0; entry < 8; entry++) begin
      if (4'(entry) < correction_count && correction_row[entry] == head_row) begin
        row_match = 1'b1;
        row_value |= correction_value[entry];
      end
    end
  end

  assign match_ready = match_row == head_row;

  // The store moves on by one row in the cycle after each job start, or with
  // EARLY_RELOAD after each build start, when the row's known values take
  // their symbols. The repeat decoding walks the store once from row 0, a row
  // every third cycle, and starts a job at each row that the stage 4
  // corrections name.
  assign store_advance_next = (EARLY_RELOAD ? build_start : job_start)
                            || (repeat_scan && match_ready && !store_advance && !head_match);

  // A decoder is loaded again as soon as its last result beat is in. That beat
  // left the decoder at least one pipeline stage earlier, so its ctl_busy is
  // already low when the first load beat reaches it.
  //
  // With EARLY_RELOAD a row is claimed and its known values built one row
  // ahead of the jobs, and a decoder takes its next job two cycles after its
  // result is taken, or six cycles for a full row. Grant and load beats pass
  // the same number of registers to any tile, so the first load beat reaches
  // the decoder in the first cycle in which its ctl_busy is low. One cycle
  // earlier would overlap its last result beat.
  assign rows_left = repeat_phase ? repeat_scan && match_ready && head_match && !store_advance
                                  : !jobs_dispatched[6];
  assign build_start = EARLY_RELOAD && (cw_state == CW_ROWS || cw_state == CW_REPEAT) && build_step == '0
                       && !known_ready && rows_claimed == jobs_dispatched && match_ready && !store_advance
                       && (repeat_phase ? repeat_scan && head_match : !rows_claimed[6]);
  assign job_start = (cw_state == CW_ROWS || cw_state == CW_REPEAT)
                     && (EARLY_RELOAD ? rows_claimed != jobs_dispatched
                                        && (known_ready || !decoder_masked[load_decoder])
                                      : rows_left)
                     && load_state == JOB_IDLE && !decoder_loaded[load_decoder];
  assign result_take = !result_wait && results_received != jobs_dispatched
                       && decoder_loaded[result_decoder] && result_request[result_decoder];
  assign result_symbol = result_wait && result_valid && result_beat == '0 && !repeat_phase;
  assign result_end = result_wait && result_valid && result_last;
  assign stage_done = cw_state == CW_ROWS && results_received[6];
  assign repeat_done = cw_state == CW_REPEAT && !repeat_scan && load_state == JOB_IDLE
                       && results_received == jobs_dispatched && (!EARLY_RELOAD || rows_claimed == jobs_dispatched);
  assign full_rows = stage == 2'd3 || repeat_phase;

  always_ff @(posedge control_clk) begin
    if (!rst_n) begin
      cw_state <= CW_IDLE;
      decode_slot <= 1'b0;
      stage <= '0;
      repeat_phase <= 1'b0;
      repeat_scan <= 1'b0;
      store_advance <= 1'b0;
      correction_count <= '0;
      load_state <= JOB_IDLE;
      build_step <= '0;
      load_tail <= '0;
      result_wait <= 1'b0;
      decoder_loaded <= '0;
      decoder_masked <= '0;
      jobs_dispatched <= '0;
      results_received <= '0;
      load_valid <= '0;
      load_start <= '0;
      result_grant <= '0;
      read_request <= 1'b0;
      rs_start <= 1'b0;
      rs_symbol_valid <= 1'b0;
      slot_release <= 1'b0;
      output_allocate <= 1'b0;
      output_complete <= 1'b0;
      output_prepare <= 1'b0;
      // A row build may start in the first cycle of a stage, so the store's head and its match must be known
      // from reset: an unknown match held store_advance unknown through its own loop in the four-state run.
      if (EARLY_RELOAD) begin
        known_ready <= 1'b0;
        rows_claimed <= '0;
        release_wait <= '0;
        head_row <= '0;
        match_row <= '0;
      end
    end else begin
      load_valid <= '0;
      load_start <= '0;
      result_grant <= '0;
      read_request <= 1'b0;
      rs_start <= 1'b0;
      rs_symbol_valid <= 1'b0;
      slot_release <= 1'b0;
      output_allocate <= 1'b0;
      output_complete <= 1'b0;
      output_prepare <= 1'b0;
      load_tail <= {load_tail[1:0], load_state != JOB_IDLE};

      // Codeword and stage sequence
      case (cw_state)
        CW_IDLE: begin
          if (slot_full[decode_slot]) begin
            cw_state <= CW_START;
          end
        end

        CW_START: begin
          stage <= '0;
          failures <= '0;
          corrected_total <= '0;
          repeat_phase <= 1'b0;
          correction_count <= '0;
          vector_step <= '0;
          cw_state <= CW_SYMBOLS;
        end

        CW_SYMBOLS: begin
          vector_step <= vector_step + 2'd1;
          if (vector_step == 2'd3) begin
            cw_state <= CW_ALLOCATE;
          end
        end

        // Stage 4 first takes an output slot.
        CW_ALLOCATE: begin
          if (stage != 2'd3 || output_slot_available) begin
            output_allocate <= stage == 2'd3;
            rs_start <= 1'b1;
            decoder_masked <= '0;
            jobs_dispatched <= '0;
            results_received <= '0;
            rows_claimed <= '0;
            next_row <= '0;
            head_row <= '0;
            load_decoder <= '0;
            result_decoder <= '0;
            cw_state <= CW_ROWS;
          end
        end

        CW_ROWS: begin
          if (stage_done) begin
            correction_count <= '0;
            cw_state <= CW_RS;
          end
        end

        CW_RS: begin
          if (rs_correction_valid && !correction_count[3]) begin
            correction_row[correction_count[2:0]] <= rs_correction_row;
            correction_value[correction_count[2:0]] <= rs_correction_value;
            correction_count <= correction_count + 4'd1;
          end
          if (rs_done) begin
            failures[stage] <= rs_failed;
            corrected_total <= corrected_total + 8'(rs_corrected_count);
            cw_state <= CW_MERGE;
          end
        end

        CW_MERGE: begin
          vector_step <= '0;
          if (stage != 2'd3) begin
            stage <= stage + 2'd1;
            cw_state <= CW_SYMBOLS;
          end else if (correction_count != '0) begin
            repeat_phase <= 1'b1;
            repeat_scan <= 1'b1;
            head_row <= '0;
            decoder_masked <= '0;
            jobs_dispatched <= '0;
            results_received <= '0;
            rows_claimed <= '0;
            load_decoder <= '0;
            result_decoder <= '0;
            cw_state <= CW_REPEAT;
          end else begin
            cw_state <= CW_FINISH;
          end
        end

        CW_REPEAT: begin
          if (repeat_done) begin
            cw_state <= CW_FINISH;
          end
        end

        CW_FINISH: begin
          output_complete <= 1'b1;
          slot_release <= 1'b1;
          release_slot <= decode_slot;
          decode_slot <= !decode_slot;
          cw_state <= CW_IDLE;
        end

        default: begin
          cw_state <= CW_IDLE;
        end
      endcase

      // Row claim
      if (build_start) begin
        claimed_row <= repeat_phase ? head_row : rows_claimed[5:0];
        rows_claimed <= rows_claimed + 7'd1;
      end

      // Row dispatch
      if (job_start) begin
        job_row <= EARLY_RELOAD ? claimed_row : repeat_phase ? head_row : next_row;
        job_decoder <= load_decoder;
        job_mask <= !decoder_masked[load_decoder];
        job_full <= full_rows;
        decoder_loaded[load_decoder] <= 1'b1;
        decoder_masked[load_decoder] <= 1'b1;
        decoder_row[load_decoder] <= EARLY_RELOAD ? claimed_row : repeat_phase ? head_row : next_row;
        jobs_dispatched <= jobs_dispatched + 7'd1;
        next_row <= next_row + 6'd1;
        load_decoder <= load_decoder == DECODER_BITS'(ROW_DECODERS - 1) ? '0 : load_decoder + 1'b1;
        read_request <= !EARLY_RELOAD || decoder_masked[load_decoder];
      end

      // Load sequence of one row
      // The channel beats come four cycles after the read request, which
      // leaves room for the frozen mask beats of a decoder's first row. With
      // EARLY_RELOAD the order is masks, known values, channel beats, and the
      // four known beats cover the read latency instead. A first row then
      // holds its last symbol mask beat until the known values are built.
      case (load_state)
        JOB_IDLE: begin
          if (job_start) begin
            if (EARLY_RELOAD) begin
              load_state <= decoder_masked[load_decoder] ? JOB_KNOWN : JOB_MASK;
            end else begin
              load_state <= decoder_masked[load_decoder] ? JOB_CHANNEL : JOB_MASK;
            end
            load_beat <= '0;
            llr_count <= '0;
          end
        end

        JOB_MASK: begin
          load_valid[job_decoder] <= 1'b1;
          load_beat <= load_beat + 2'd1;
          if (load_beat == 2'd3) begin
            load_state <= EARLY_RELOAD ? JOB_SYMBOL_MASK : JOB_CHANNEL;
          end
        end

        JOB_CHANNEL: begin
          if (llr_valid) begin
            load_valid[job_decoder] <= 1'b1;
            llr_count <= llr_count + 4'd1;
            if (llr_count == 4'd15) begin
              if (EARLY_RELOAD) begin
                load_state <= JOB_START;
              end else begin
                load_state <= job_mask ? JOB_SYMBOL_MASK : JOB_KNOWN;
              end
            end
          end
        end

        JOB_SYMBOL_MASK: begin
          if (!EARLY_RELOAD || load_beat != 2'd3 || known_ready) begin
            load_valid[job_decoder] <= 1'b1;
            load_beat <= load_beat + 2'd1;
            if (load_beat == 2'd3) begin
              load_state <= JOB_KNOWN;
              if (EARLY_RELOAD) begin
                read_request <= 1'b1;
              end
            end
          end
        end

        JOB_KNOWN: begin
          load_valid[job_decoder] <= 1'b1;
          load_beat <= load_beat + 2'd1;
          if (load_beat == 2'd3) begin
            load_state <= EARLY_RELOAD ? JOB_CHANNEL : JOB_START;
            if (EARLY_RELOAD) begin
              known_ready <= 1'b0;
            end
          end
        end

        JOB_START: begin
          load_start[job_decoder] <= 1'b1;
          load_state <= JOB_IDLE;
        end

        default: begin
          load_state <= JOB_IDLE;
        end
      endcase

      store_advance <= store_advance_next;
      match_row <= head_row;
      head_match <= row_match;
      match_value <= row_value;
      if (store_advance) begin
        head_row <= head_row + 6'd1;
        if (head_row == 6'd63) begin
          repeat_scan <= 1'b0;
        end
      end

      // With EARLY_RELOAD the build ends at its last scatter step. That scatter
      // lands a cycle later, still ahead of the first known beat.
      if (EARLY_RELOAD ? build_start : job_start) begin
        build_step <= 5'd1;
      end else if (build_step == (EARLY_RELOAD ? build_last : 5'd17)) begin
        build_step <= '0;
        if (EARLY_RELOAD) begin
          known_ready <= 1'b1;
        end
      end else if (build_step != '0) begin
        build_step <= build_step + 5'd1;
      end

      // Results in row order
      if (result_take) begin
        result_grant[result_decoder] <= 1'b1;
        output_prepare <= full_rows;
        result_wait <= 1'b1;
        result_beat <= '0;
        if (EARLY_RELOAD) begin
          result_row <= decoder_row[result_decoder];
          release_wait <= full_rows ? 3'd5 : 3'd1;
        end
      end
      if (EARLY_RELOAD && release_wait != '0) begin
        release_wait <= release_wait - 3'd1;
        if (release_wait == 3'd1) begin
          decoder_loaded[result_decoder] <= 1'b0;
        end
      end
      if (result_wait && result_valid) begin
        result_beat <= result_beat + 3'd1;
      end
      if (result_symbol) begin
        rs_symbol_valid <= 1'b1;
        rs_symbol <= result_data[7:0];
      end
      if (result_end) begin
        result_wait <= 1'b0;
        if (!EARLY_RELOAD) begin
          decoder_loaded[result_decoder] <= 1'b0;
        end
        results_received <= results_received + 7'd1;
        result_decoder <= result_decoder == DECODER_BITS'(ROW_DECODERS - 1) ? '0 : result_decoder + 1'b1;
      end
    end
  end

  assign rs_parity = active_parity[stage];
  assign read_slot = decode_slot;
  assign read_row = job_row;
  assign decode_active = cw_state != CW_IDLE;
  assign codeword_resolve = cw_state == CW_FINISH;
  assign codeword_fields = {STATUS_DECODED, failures, corrected_total};

  // Output rows from stage 4 and the repeat decoding
  assign output_write_valid = result_wait && result_valid && result_beat != '0 && full_rows;
  assign output_write_address = {EARLY_RELOAD ? result_row : decoder_row[result_decoder], 2'(result_beat - 3'd1)};
  assign output_write_data = result_data;

  assign control_enable_next = slot_full[decode_slot] | cw_state != CW_IDLE;
  assign bus_control_enable = cw_state != CW_IDLE;
  assign bus_data_enable = load_state != JOB_IDLE | load_tail != '0 | result_wait;

  // ======================================================================
  // LOAD DATA
  // ======================================================================

  logic [255:0] mask_vector;
  logic [255:0] symbol_vector;
  logic [255:0] known_vector;

  always_ff @(posedge load_clk) begin
    case (load_state)
      JOB_MASK: begin
        load_kind <= LOAD_MASK;
        load_index <= 4'(load_beat);
        load_data <= mask_vector[64 * load_beat +: 64];
      end
      JOB_CHANNEL: begin
        load_kind <= LOAD_LLR;
        load_index <= llr_index;
        load_data <= llr_data;
      end
      JOB_SYMBOL_MASK: begin
        load_kind <= LOAD_SYMBOL_MASK;
        load_index <= 4'(load_beat);
        load_data <= symbol_vector[64 * load_beat +: 64];
      end
      JOB_KNOWN: begin
        load_kind <= LOAD_KNOWN;
        load_index <= 4'(load_beat);
        load_data <= known_vector[64 * load_beat +: 64];
      end
      default: begin
      end
    endcase
    if (load_state == JOB_START) begin
      load_full <= job_full;
    end
  end

  assign load_enable_next = job_start | load_state != JOB_IDLE;

  // ======================================================================
  // MASK, SYMBOL MASK AND KNOWN VALUES
  // ======================================================================

  // The known vector takes two symbol bits a cycle while the channel beats
  // pass. A position is looked up in one cycle and decoded in the next.
  logic [31:0]  build_symbols;
  logic [4:0]   build_entry;
  logic [5:0]   build_entries;
  logic         building;
  logic [4:0]   scatter_entry;
  logic [7:0]   first_position;
  logic [7:0]   second_position;
  logic         first_value;
  logic         second_value;
  logic         scatter_known;
  logic         scatter_symbol;
  logic [255:0] scatter_first;
  logic [255:0] scatter_second;
  logic [31:0]  row_symbols;

  assign build_entry = {4'(build_step - 5'd2), 1'b0};
  assign build_entries = repeat_phase ? 6'd32 : 6'({stage, 3'b000});
  assign building = build_step >= 5'd2 && 6'(build_entry) < build_entries;
  assign build_last = 5'd1 + 5'(build_entries[5:1]);
  assign scatter_entry = building ? build_entry : {stage, vector_step, 1'b0};
  assign scatter_first = 256'(1) << first_position;
  assign scatter_second = 256'(1) << second_position;

  always_ff @(posedge vector_clk) begin
    if (!rst_n) begin
      scatter_known <= 1'b0;
      scatter_symbol <= 1'b0;
    end else begin
      scatter_known <= building;
      scatter_symbol <= cw_state == CW_SYMBOLS;
    end
  end

  always_ff @(posedge vector_clk) begin
    first_position <= active_position[scatter_entry];
    second_position <= active_position[{scatter_entry[4:1], 1'b1}];
    first_value <= build_symbols[build_entry];
    second_value <= build_symbols[{build_entry[4:1], 1'b1}];

    if (cw_state == CW_START) begin
      mask_vector <= active_base;
    end
    if (cw_state == CW_MERGE) begin
      mask_vector <= mask_vector | symbol_vector;
    end
    if (cw_state == CW_SYMBOLS && vector_step == '0) begin
      symbol_vector <= '0;
    end
    if (scatter_symbol) begin
      symbol_vector <= symbol_vector | scatter_first | scatter_second;
    end
    if (build_step == 5'd1) begin
      known_vector <= '0;
      build_symbols <= row_symbols;
    end
    if (scatter_known) begin
      known_vector <= known_vector
                    | (scatter_first & {256{first_value}})
                    | (scatter_second & {256{second_value}});
    end
  end

  assign vector_enable_next = (EARLY_RELOAD ? build_start : job_start) || build_step != '0 || scatter_known
                            || (cw_state == CW_IDLE && slot_full[decode_slot])
                            || cw_state == CW_START || cw_state == CW_SYMBOLS
                            || (cw_state == CW_RS && rs_done) || cw_state == CW_MERGE;

  // ======================================================================
  // SYMBOL STORE
  // ======================================================================

  // Each stage keeps its symbols in a shift register with row head_row at
  // entry 0. Results shift in, each job of a later stage moves it on by a row,
  // and the last stage's corrections are applied to the head as it passes.
  // A gate opens only for the cycles that shift, so there is no hold path.
  logic [1:0] pending_group;

  assign pending_group = repeat_phase ? 2'd3 : stage - 2'd1;

  for (genvar group = 0; group < 4; group++) begin : g_store
    logic       group_clk;
    logic       group_enable;
    logic       group_enable_next;
    logic       shift_in;
    logic       rotate;
    logic [7:0] head;
    logic [7:0] symbols [64];

    assign shift_in = stage == 2'(group) && rs_symbol_valid;
    assign head = symbols[0] ^ (pending_group == 2'(group) && head_match ? match_value : 8'h0);
    assign group_enable_next = (stage == 2'(group) && result_symbol)
                             || (store_advance_next && (repeat_phase || int'(stage) > group));

    always_ff @(posedge clk) begin
      group_enable <= group_enable_next | !rst_n | bist_active;
    end

    clock_gate u_store_gate (
      .clk         (clk),
      .enable      (group_enable),
      .test_enable (scan_en),
      .gated_clk   (group_clk)
    );

    always_ff @(posedge group_clk) begin
      for (int row = 0; row < 63; row++) begin
        symbols[row] <= symbols[row + 1];
      end
      symbols[63] <= shift_in ? rs_symbol : head;
    end

    assign row_symbols[8 * group +: 8] = head;
  end

  // ======================================================================
  // IN FLIGHT
  // ======================================================================

  assign codeword_in_flight = input_busy | output_busy | cw_state != CW_IDLE
                            | status_count != '0 | sts_valid_q;
  assign status_enable_next = codeword_in_flight;

endmodule
