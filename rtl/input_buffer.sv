// Input packet parser and two-slot codeword store.
module input_buffer
  import juneberry_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        port_rst_n,          // clocked in every mode, for the port handshakes
  input  logic        scan_en,
  input  logic        bist_active,

  input  logic        in_valid,
  output logic        in_ready,
  input  logic [63:0] in_data,
  input  logic        in_last,

  input  logic        status_space,
  input  logic        configured,
  output logic        header_accept,
  output logic [15:0] header_tag,
  output logic        packet_done,
  output logic [3:0]  packet_kind,
  output logic        packet_slot,

  output logic        config_valid,
  input  logic        config_ready,
  output logic [4:0]  config_index,
  output logic [63:0] config_data,
  input  logic        config_done,

  output logic [1:0]  slot_full,
  input  logic        slot_release,
  input  logic        release_slot,

  input  logic        read_request,
  input  logic        read_slot,
  input  logic [5:0]  read_row,
  output logic        llr_valid,
  output logic [3:0]  llr_index,
  output logic [63:0] llr_data,

  output logic        busy,

  input  logic        bist_clear,
  input  logic        bist_valid,
  input  logic        bist_write,
  input  logic        bist_pattern,
  input  logic [7:0]  bist_address,
  output logic [7:0]  bist_fail
);

  typedef enum logic [2:0] {
    PARSE_HEADER,
    PARSE_STORE,
    PARSE_DISCARD,
    PARSE_CONFIG,
    PARSE_DROP
  } parse_state_t;

  localparam int READ_WARM = 2;
  localparam int READ_LAST_STEP = READ_WARM + 16;

  // CLOCK GATES
  logic parse_clk;
  logic parse_enable;
  logic parse_enable_next;
  logic read_clk;
  logic read_enable;
  logic read_enable_next;

  always_ff @(posedge clk) begin
    parse_enable <= parse_enable_next | !rst_n | bist_active;
    read_enable <= read_enable_next | !rst_n | bist_active;
  end

  clock_gate u_parse_gate (
    .clk         (clk),
    .enable      (parse_enable),
    .test_enable (scan_en),
    .gated_clk   (parse_clk)
  );

  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_enable),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  // PORT REGISTER
  logic        in_ready_q;
  logic        transfer;
  logic        beat_valid;
  logic [63:0] beat_data;
  logic        beat_last;

  assign in_ready = in_ready_q & port_rst_n & !bist_active;
  assign transfer = in_valid & in_ready;

  always_ff @(posedge parse_clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= transfer;
    end
  end

  // The beat register follows the port while in_ready is high, whether or not
  // in_valid is, to keep in_valid off the 65 enables. in_ready is low while
  // a taken beat must be held.
  always_ff @(posedge parse_clk) begin
    if (in_ready_q) begin
      beat_data <= in_data;
      beat_last <= in_last;
    end
  end

  // HEADER CHECK
  logic [3:0]  header_type;
  logic [11:0] header_length;
  logic [7:0]  header_check;
  logic        check_ok;
  logic        is_config;
  logic        is_codeword;

  assign header_type = beat_data[63:60];
  assign header_length = beat_data[59:48];
  assign header_check = HEADER_CHECK_SEED ^ beat_data[63:56] ^ beat_data[55:48] ^ beat_data[47:40]
                      ^ beat_data[39:32] ^ beat_data[31:24] ^ beat_data[23:16] ^ beat_data[15:8];
  assign check_ok = header_check == beat_data[7:0];
  assign is_config = header_type == TYPE_CONFIGURATION && header_length == 12'(CONFIGURATION_BEATS);
  assign is_codeword = header_type == TYPE_CODEWORD && header_length == 12'(CODEWORD_BEATS);

  // PARSER
  parse_state_t state;
  parse_state_t state_next;
  logic [9:0]   count;
  logic [9:0]   count_next;
  logic         write_slot;
  logic         write_slot_next;
  logic [1:0]   slot_full_next;
  logic         config_wait;
  logic         config_wait_next;
  logic         config_valid_next;
  logic         accept_next;
  logic [15:0]  tag_next;
  logic         done_next;
  logic [3:0]   kind_next;
  logic         last_index;
  logic         at_last;
  logic         at_last_next;
  logic         store_complete;

  always_comb begin
    state_next = state;
    count_next = count;
    write_slot_next = write_slot;
    slot_full_next = slot_full;
    config_wait_next = config_wait;
    config_valid_next = config_valid & !config_ready;
    accept_next = 1'b0;
    tag_next = header_tag;
    done_next = 1'b0;
    kind_next = packet_kind;
    last_index = 1'b0;
    store_complete = 1'b0;

    if (slot_release) begin
      slot_full_next[release_slot] = 1'b0;
    end
    if (config_done) begin
      config_wait_next = 1'b0;
    end

    if (beat_valid) begin
      case (state)
        PARSE_HEADER: begin
          accept_next = 1'b1;
          tag_next = check_ok ? beat_data[47:32] : 16'h0;
          count_next = '0;
          if (!check_ok || !(is_config || is_codeword) || beat_last) begin
            done_next = 1'b1;
            kind_next = STATUS_PACKET_ERROR;
            state_next = beat_last ? PARSE_HEADER : PARSE_DROP;
          end else if (is_config) begin
            state_next = PARSE_CONFIG;
          end else if (configured) begin
            state_next = PARSE_STORE;
          end else begin
            state_next = PARSE_DISCARD;
          end
        end

        PARSE_STORE, PARSE_DISCARD: begin
          count_next = count + 10'd1;
          last_index = at_last;
          if (beat_last != last_index) begin
            done_next = 1'b1;
            kind_next = STATUS_PACKET_ERROR;
            state_next = beat_last ? PARSE_HEADER : PARSE_DROP;
          end else if (last_index) begin
            done_next = 1'b1;
            state_next = PARSE_HEADER;
            if (state == PARSE_STORE) begin
              kind_next = STATUS_DECODED;
              store_complete = 1'b1;
              slot_full_next[write_slot] = 1'b1;
              write_slot_next = !write_slot;
            end else begin
              kind_next = STATUS_NOT_CONFIGURED;
            end
          end
        end

        PARSE_CONFIG: begin
          count_next = count + 10'd1;
          last_index = at_last;
          if (beat_last != last_index) begin
            done_next = 1'b1;
            kind_next = STATUS_PACKET_ERROR;
            state_next = beat_last ? PARSE_HEADER : PARSE_DROP;
          end else begin
            config_valid_next = 1'b1;
            if (last_index) begin
              config_wait_next = 1'b1;
              state_next = PARSE_HEADER;
            end
          end
        end

        PARSE_DROP: begin
          if (beat_last) begin
            state_next = PARSE_HEADER;
          end
        end

        default: begin
          state_next = PARSE_HEADER;
        end
      endcase
    end
  end

  // The last beat of a packet is known a beat ahead.
  always_comb begin
    at_last_next = at_last;
    if (beat_valid) begin
      case (state)
        PARSE_CONFIG:                 at_last_next = count == 10'(CONFIGURATION_BEATS - 2);
        PARSE_STORE, PARSE_DISCARD:   at_last_next = count == 10'(CODEWORD_BEATS - 2);
        default:                      at_last_next = 1'b0;
      endcase
    end
  end

  // READY
  // A beat is only taken when the parser can act on it in the next cycle,
  // so every in_last is followed by one cycle of in_ready low, and every
  // header by two, which keeps the header check out of the ready path.
  logic [7:0] sram_enable;
  logic       header_ready;
  logic       data_ready;
  logic       in_ready_next;

  assign header_ready = status_space & !config_wait_next;

  always_comb begin
    case (state_next)
      PARSE_STORE:   data_ready = !slot_full[write_slot] & sram_enable[{write_slot, count[9:8]}];
      PARSE_CONFIG:  data_ready = !transfer & !config_valid_next & slot_full == 2'b00;
      default:       data_ready = 1'b1;
    endcase
    if (transfer) begin
      in_ready_next = state_next != PARSE_HEADER && !in_last && data_ready;
    end else if (beat_valid && state == PARSE_HEADER) begin
      in_ready_next = 1'b0;
    end else if (state_next == PARSE_HEADER) begin
      in_ready_next = header_ready;
    end else begin
      in_ready_next = data_ready;
    end
  end

  always_ff @(posedge parse_clk) begin
    if (!rst_n) begin
      state <= PARSE_HEADER;
      count <= '0;
      at_last <= 1'b0;
      write_slot <= 1'b0;
      slot_full <= 2'b00;
      config_wait <= 1'b0;
      config_valid <= 1'b0;
      header_accept <= 1'b0;
      packet_done <= 1'b0;
      in_ready_q <= 1'b0;
    end else begin
      state <= state_next;
      count <= count_next;
      at_last <= at_last_next;
      write_slot <= write_slot_next;
      slot_full <= slot_full_next;
      config_wait <= config_wait_next;
      config_valid <= config_valid_next;
      header_accept <= accept_next;
      packet_done <= done_next;
      in_ready_q <= in_ready_next;
    end
  end

  always_ff @(posedge parse_clk) begin
    if (accept_next) begin
      header_tag <= tag_next;
    end
    if (done_next) begin
      packet_kind <= kind_next;
      packet_slot <= write_slot;
    end
    if (beat_valid && state == PARSE_CONFIG) begin
      config_index <= count[4:0];
    end
  end

  assign config_data = beat_data;

  // PARSE GATE ENABLE
  logic parse_busy_next;

  assign parse_busy_next = transfer | state_next != PARSE_HEADER | config_wait_next | config_valid_next
                         | accept_next | done_next | slot_full_next != 2'b00;
  assign parse_enable_next = parse_busy_next | in_ready_next;

  // ROW READS
  logic [4:0] read_step;
  logic [4:0] read_step_next;
  logic [2:0] read_sram;
  logic [3:0] read_base;
  logic       read_access;
  logic [3:0] read_beat;

  assign read_access = read_step > 5'(READ_WARM);
  assign read_beat = 4'(read_step - 5'(READ_WARM + 1));

  always_comb begin
    read_step_next = read_step;
    if (read_step == 5'(READ_LAST_STEP)) begin
      read_step_next = '0;
    end else if (read_step != '0) begin
      read_step_next = read_step + 5'd1;
    end else if (read_request) begin
      read_step_next = 5'd1;
    end
  end

  always_ff @(posedge read_clk) begin
    if (!rst_n) begin
      read_step <= '0;
      llr_valid <= 1'b0;
    end else begin
      read_step <= read_step_next;
      llr_valid <= read_access;
    end
  end

  always_ff @(posedge read_clk) begin
    if (read_request && read_step == '0) begin
      read_sram <= {read_slot, read_row[5:4]};
      read_base <= read_row[3:0];
    end
    if (read_access) begin
      llr_index <= read_beat;
    end
  end

  assign read_enable_next = slot_full != 2'b00 | read_step_next != '0 | read_access;

  // SRAM CLOCK ENABLES
  // The next SRAM of a filling slot is opened eight beats ahead, so its clock
  // runs for two cycles before the first write even with back-to-back beats.
  logic [7:0] write_wants;
  logic [7:0] read_wants;

  always_comb begin
    for (int sram = 0; sram < 8; sram++) begin
      write_wants[sram] = state_next == PARSE_STORE && !slot_full_next[write_slot_next]
                          && sram[2] == write_slot_next
                          && (sram[1:0] == count_next[9:8]
                              || (sram[1:0] == count_next[9:8] + 2'd1 && count_next[7:3] == 5'h1F));
      read_wants[sram] = read_step_next != '0
                         && sram[2:0] == (read_step == '0 ? {read_slot, read_row[5:4]} : read_sram);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sram_enable <= '0;
    end else begin
      sram_enable <= write_wants | read_wants;
    end
  end

  // SRAMS
  logic [63:0] read_data [8];

  for (genvar sram = 0; sram < 8; sram++) begin : g_sram
    logic       write_here;
    logic       read_here;
    logic [7:0] address;

    assign write_here = beat_valid && state == PARSE_STORE && write_slot == sram[2] && count[9:8] == sram[1:0];
    assign read_here = read_access && read_sram == sram[2:0];
    assign address = write_here ? count[7:0] : {read_base, read_beat};

    sram_256x64 u_sram (
      .clk          (clk),
      .rst_n        (rst_n),
      .scan_en      (scan_en),
      .clock_enable (sram_enable[sram]),
      .ce           (write_here | read_here),
      .we           (write_here),
      .address      (address),
      .write_data   (beat_data),
      .read_data    (read_data[sram]),
      .bist_active  (bist_active),
      .bist_clear   (bist_clear),
      .bist_valid   (bist_valid),
      .bist_write   (bist_write),
      .bist_pattern (bist_pattern),
      .bist_address (bist_address),
      .bist_fail    (bist_fail[sram])
    );
  end

  assign llr_data = read_data[read_sram];

  // IN FLIGHT
  assign busy = transfer | beat_valid | state != PARSE_HEADER | config_wait | config_valid
              | header_accept | packet_done | slot_full != 2'b00;

endmodule
