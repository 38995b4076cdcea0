// Successive-cancellation list decoder of one 256-bit row with eight paths.
module row_decoder
  import juneberry_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [DECODER_CHAINS-1:0] scan_in,
  output logic [DECODER_CHAINS-1:0] scan_out,
  input  logic        ld_valid,
  input  logic [1:0]  ld_kind,
  input  logic [3:0]  ld_index,
  input  logic [63:0] ld_data,
  input  logic        ctl_start,
  input  logic        ctl_full,
  output logic        ctl_busy,
  output logic        res_request,
  input  logic        res_grant,
  output logic        res_valid,
  output logic [63:0] res_data,
  output logic        res_last,
  input  logic        bist_active,
  input  logic        bist_clear,
  input  logic        bist_valid,
  input  logic        bist_write,
  input  logic        bist_pattern,
  input  logic [7:0]  bist_address,
  output logic [2:0]  bist_fail
);

  localparam logic [1:0] KIND_MASK = 2'd0;
  localparam logic [1:0] KIND_KNOWN = 2'd1;
  localparam logic [1:0] KIND_LLR = 2'd2;
  localparam logic [1:0] KIND_SYMBOL = 2'd3;

  localparam logic [5:0] WORD_DEPTH2 = 6'd48;
  localparam logic [5:0] WORD_SPARE = 6'd32;
  localparam logic [5:0] WORD_SYMBOL = 6'd32;
  localparam logic [5:0] WORD_RESULT = 6'd36;
  localparam logic [5:0] WORD_QUARTER = 6'd40;

  typedef enum logic [3:0] {
    S_IDLE,
    S_WAKE,
    S_PASS,
    S_FLOP,
    S_ALL_FROZEN,
    S_FROZEN_WRITE,
    S_LEAF_EXTEND,
    S_LEAF_SELECT,
    S_BEST,
    S_READ,
    S_OFFER,
    S_SEND
  } state_t;

  // FUNCTIONS
  function automatic logic [7:0] encode8(input logic [7:0] u);
    logic [7:0] x;
    for (int j = 0; j < 8; j++) begin
      x[j] = 1'b0;
      for (int i = 0; i < 8; i++)
        if ((i & j) == j)
          x[j] = x[j] ^ u[i];
    end
    return x;
  endfunction

  // Bits offset to offset + size - 1 of a segment, for nodes below eight leaves.
  function automatic logic [7:0] range_mask(input logic [2:0] offset, input logic [8:0] size);
    logic [7:0] mask;
    for (int i = 0; i < 8; i++)
      mask[i] = (i >= int'(offset)) && (i < int'(offset) + int'(size));
    return mask;
  endfunction

  function automatic logic [3:0] trailing_zeros(input logic [7:0] value);
    logic [3:0] count;
    count = 4'd8;
    for (int i = 7; i >= 0; i--)
      if (value[i])
        count = 4'(i);
    return count;
  endfunction

  function automatic logic [13:0] add_penalty(input logic [12:0] metric, input logic [11:0] amount);
    logic [13:0] sum;
    sum = {1'b0, metric} + {2'b00, amount};
    return (sum > 14'd8191) ? 14'd8191 : sum;
  endfunction

  function automatic logic [4:0] leaf_penalty(input logic [5:0] llr, input logic bit_value);
    logic [4:0] magnitude;
    magnitude = llr[5] ? 5'(-llr) : llr[4:0];
    return (bit_value != llr[5]) ? magnitude : 5'd0;
  endfunction

  // BOUNDARY INPUTS
  // The decoder's clock gate opens one cycle after a load or start appears, so those inputs pass a
  // second free-running register before the gated logic takes them.
  logic        rst_n_q;
  logic        ld_valid_q;
  logic [1:0]  ld_kind_q;
  logic [3:0]  ld_index_q;
  logic [63:0] ld_data_q;
  logic        ctl_start_q;
  logic        ctl_full_q;
  logic        res_grant_q;
  logic        bist_active_q;
  logic        bist_clear_q;
  logic        bist_valid_q;
  logic        bist_write_q;
  logic        bist_pattern_q;
  logic [7:0]  bist_address_q;
  logic        ld_valid_d;
  logic [1:0]  ld_kind_d;
  logic [3:0]  ld_index_d;
  logic [63:0] ld_data_d;
  logic        ctl_start_d;
  logic        ctl_full_d;
  logic        reset;

  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
    ld_valid_q <= ld_valid;
    ld_kind_q <= ld_kind;
    ld_index_q <= ld_index;
    ld_data_q <= ld_data;
    ctl_start_q <= ctl_start;
    ctl_full_q <= ctl_full;
    res_grant_q <= res_grant;
    bist_active_q <= bist_active;
    bist_clear_q <= bist_clear;
    bist_valid_q <= bist_valid;
    bist_write_q <= bist_write;
    bist_pattern_q <= bist_pattern;
    bist_address_q <= bist_address;
    ld_valid_d <= ld_valid_q & rst_n_q;
    ld_kind_d <= ld_kind_q;
    ld_index_d <= ld_index_q;
    ld_data_d <= ld_data_q;
    ctl_start_d <= ctl_start_q & rst_n_q;
    ctl_full_d <= ctl_full_q;
  end

  assign reset = ~rst_n_q;

  // CLOCK GATES
  state_t state;
  state_t state_next;
  logic   entry_enable;
  logic [23:0] load_enable;
  logic   tree_enable;
  logic   memory_enable;
  logic   load_pipe_valid;
  logic   clk_core;
  logic   clk_tree;
  logic   decoding_next;

  always_ff @(posedge clk) begin
    entry_enable <= reset | bist_active_q | ld_valid_q | ld_valid_d | ctl_start_q | ctl_start_d | load_pipe_valid
                    | (state != S_IDLE);
    for (int group = 0; group < 8; group++)
      load_enable[group] <= reset | bist_active_q
                            | (ld_valid_q & rst_n_q & (ld_kind_q == ((group < 4) ? KIND_MASK : KIND_KNOWN))
                               & (ld_index_q[1:0] == 2'(group % 4)));
    for (int beat = 0; beat < 16; beat++)
      load_enable[8 + beat] <= reset | bist_active_q
                               | (ld_valid_q & rst_n_q & (ld_kind_q == KIND_LLR) & (ld_index_q == 4'(beat)));
    memory_enable <= ~reset & ((ld_valid_q & (ld_kind_q == KIND_SYMBOL)) | (ld_valid_d & (ld_kind_d == KIND_SYMBOL))
                               | load_pipe_valid | ctl_start_d | (state != S_IDLE));
  end

  clock_gate u_entry_gate (
    .clk         (clk),
    .enable      (entry_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_core)
  );

  assign decoding_next = (state_next != S_IDLE) && (state_next != S_OFFER) && (state_next != S_SEND);

  always_ff @(posedge clk_core)
    tree_enable <= reset | bist_active_q | decoding_next;

  clock_gate u_tree_gate (
    .clk         (clk_core),
    .enable      (tree_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_tree)
  );

  // LOAD REGISTERS
  // Each quarter of the frozen mask and of the known values, and each channel beat, has its own
  // clock gate, opened by the first register of its load beat.
  logic [255:0]  mask_q;
  logic [255:0]  known_q;
  logic [1023:0] channel_q;

  for (genvar group = 0; group < 24; group++) begin : g_load
    logic        clk_group;
    logic [63:0] value;

    clock_gate u_gate (
      .clk         (clk_core),
      .enable      (load_enable[group]),
      .test_enable (scan_en),
      .gated_clk   (clk_group)
    );

    always_ff @(posedge clk_group)
      value <= ld_data_d;

    if (group < 4) begin : g_mask
      assign mask_q[64 * group +: 64] = value;
    end
    else if (group < 8) begin : g_known
      assign known_q[64 * (group - 4) +: 64] = value;
    end
    else begin : g_channel
      assign channel_q[64 * (group - 8) +: 64] = value;
    end
  end

  // The memories' clock enables must rise two cycles before the first write, so symbol beats
  // wait one more register here.
  logic [1:0]  load_pipe_kind;
  logic [3:0]  load_pipe_index;
  logic [63:0] load_pipe_data;

  always_ff @(posedge clk_core) begin
    if (reset)
      load_pipe_valid <= 1'b0;
    else
      load_pipe_valid <= ld_valid_d & (ld_kind_d == KIND_SYMBOL);
    load_pipe_kind <= ld_kind_d;
    load_pipe_index <= ld_index_d;
    load_pipe_data <= ld_data_d;
  end

  // MEMORIES
  logic         tm_ce;
  logic         tm_we;
  logic [5:0]   tm_address;
  logic [191:0] tm_write_data;
  logic [255:0] tm_read_data;
  logic         ps_read_enable;
  logic [5:0]   ps_read_address;
  logic [63:0]  ps_read_data;
  logic         ps_write_enable;
  logic [5:0]   ps_write_address;
  logic [63:0]  ps_write_data;
  logic         pm_read_enable;
  logic [5:0]   pm_read_address;
  logic [63:0]  pm_read_data;
  logic         pm_write_enable;
  logic [5:0]   pm_write_address;
  logic [63:0]  pm_write_data;
  logic [2:0]   memory_fail;

  sram_64x256 u_tree_memory (
    .clk          (clk_core),
    .rst_n        (rst_n_q),
    .scan_en      (scan_en),
    .clock_enable (memory_enable),
    .ce           (tm_ce),
    .we           (tm_we),
    .address      (tm_address),
    .write_data   ({64'd0, tm_write_data}),
    .read_data    (tm_read_data),
    .bist_active  (bist_active_q),
    .bist_clear   (bist_clear_q),
    .bist_valid   (bist_valid_q),
    .bist_write   (bist_write_q),
    .bist_pattern (bist_pattern_q),
    .bist_address (bist_address_q),
    .bist_fail    (memory_fail[0])
  );

  rf_64x64 u_partial_sums (
    .clk           (clk_core),
    .rst_n         (rst_n_q),
    .scan_en       (scan_en),
    .clock_enable  (memory_enable),
    .read_enable   (ps_read_enable),
    .read_address  (ps_read_address),
    .read_data     (ps_read_data),
    .write_enable  (ps_write_enable),
    .write_address (ps_write_address),
    .write_data    (ps_write_data),
    .bist_active   (bist_active_q),
    .bist_clear    (bist_clear_q),
    .bist_valid    (bist_valid_q),
    .bist_write    (bist_write_q),
    .bist_pattern  (bist_pattern_q),
    .bist_address  (bist_address_q),
    .bist_fail     (memory_fail[1])
  );

  rf_64x64 u_path_memory (
    .clk           (clk_core),
    .rst_n         (rst_n_q),
    .scan_en       (scan_en),
    .clock_enable  (memory_enable),
    .read_enable   (pm_read_enable),
    .read_address  (pm_read_address),
    .read_data     (pm_read_data),
    .write_enable  (pm_write_enable),
    .write_address (pm_write_address),
    .write_data    (pm_write_data),
    .bist_active   (bist_active_q),
    .bist_clear    (bist_clear_q),
    .bist_valid    (bist_valid_q),
    .bist_write    (bist_write_q),
    .bist_pattern  (bist_pattern_q),
    .bist_address  (bist_address_q),
    .bist_fail     (memory_fail[2])
  );

  always_ff @(posedge clk)
    bist_fail <= memory_fail;

  assign scan_out = '0;

  // DECODER STATE
  logic [2:0]  depth;
  logic [7:0]  first;
  logic [6:0]  step;
  logic        leaf_right;
  logic        full;
  logic [8:0]  size;
  logic        node_right;
  logic        node_all_frozen;

  logic [12:0] metric [8];
  logic [7:0]  segment [8];
  logic [2:0]  depth_pointer [7][8];
  logic [2:0]  segment_pointer [32][8];
  logic [5:0]  tree3 [8][32];
  logic [5:0]  tree4 [8][16];
  logic [5:0]  tree5 [8][8];
  logic [5:0]  tree6 [8][4];
  logic [5:0]  leaf [8];
  logic [5:0]  right_zero [8];
  logic [5:0]  right_one [8];
  logic [11:0] penalty_sum [8];

  assign size = 9'd256 >> depth;
  assign node_right = (depth != 3'd0) && ((first & size[7:0]) != 8'd0);

  // ALL-FROZEN TREE
  logic [255:0] frozen_level [9];

  always_comb begin
    frozen_level[8] = mask_q;
    for (int level = 7; level >= 0; level--) begin
      frozen_level[level] = '0;
      for (int i = 0; i < (1 << level); i++)
        frozen_level[level][i] = frozen_level[level + 1][2 * i] & frozen_level[level + 1][2 * i + 1];
    end
  end

  // NODE ENTRY
  // The walk enters a node from several states; this block gives the state that computes it.
  logic       enter;
  logic [2:0] walk_depth;
  logic [2:0] enter_depth;
  logic [7:0] enter_first;
  logic [8:0] enter_size;
  logic       enter_right;
  logic       enter_skip;
  state_t     enter_state;

  // A depth 1 node is never stored: unless it is all-frozen, the walk goes on to its left child,
  // which is computed from the channel flops.
  assign enter_skip = (walk_depth == 3'd1) && !frozen_level[1][{7'd0, enter_first[7]}];
  assign enter_depth = enter_skip ? 3'd2 : walk_depth;
  assign enter_size = 9'd256 >> enter_depth;
  assign enter_right = (enter_first & enter_size[7:0]) != 8'd0;

  // The all-frozen flags of the node and of its left depth 3 child are registered as the walk
  // enters the node, because the mask lookup is deep.
  logic enter_all_frozen;
  logic left_child_frozen;

  assign enter_all_frozen = frozen_level[{1'b0, enter_depth}][enter_first >> (4'd8 - {1'b0, enter_depth})];

  always_ff @(posedge clk_core)
    if (enter) begin
      node_all_frozen <= enter_all_frozen;
      left_child_frozen <= frozen_level[3][enter_first >> 5];
    end
    else if (state == S_WAKE) begin
      node_all_frozen <= frozen_level[0][0];
      left_child_frozen <= 1'b0;
    end

  always_comb begin
    if (enter_depth <= 3'd3)
      enter_state = S_PASS;
    else
      enter_state = S_FLOP;
  end

  // Node exit: the next node in decoding order starts at the end of this one
  logic [8:0] exit_end;
  logic [2:0] exit_depth;

  assign exit_end = {1'b0, first} + size;
  assign exit_depth = 3'(4'd8 - trailing_zeros(exit_end[7:0]));

  // PARTIAL-SUM BUILD
  // Chunk c of the left sibling's code bits is the XOR of e over the chunks c' that contain c;
  // the last chunk is still in the open segment flops.
  logic [3:0] build_last;
  logic [4:0] build_base;
  logic [3:0] build_chunk;
  logic [3:0] build_term;
  logic       build_issuing;
  logic [3:0] build_next_term;
  logic [3:0] build_third_term;
  logic       build_read;
  logic       build_second;
  logic       build_final;
  logic       build_go;
  logic       build_landed;
  logic [3:0] build_order;
  logic [3:0] build_following;
  logic [3:0] build_landed_chunk;
  logic [15:0] build_built;
  logic       build_reuse;
  logic       quarter_ready;
  logic       spare_ready;
  logic       pass_stall;
  logic       pass_open;
  logic [7:0] build_accumulator [8];

  typedef struct packed {
    logic       valid;
    logic       read;
    logic       first_term;
    logic       last_term;
    logic        second;
    logic [3:0]  chunk;
    logic [23:0] row;
    logic [23:0] second_row;
  } build_tag_t;

  build_tag_t build_tag [2];
  logic [7:0] build_term_value [8];
  logic [7:0] quarter_value [8];

  always_comb
    for (int k = 0; k < 8; k++) begin
      build_term_value[k] = '0;
      if (build_tag[1].read)
        build_term_value[k] = ps_read_data[8 * build_tag[1].row[3 * k +: 3] +: 8];
      if (build_tag[1].second)
        build_term_value[k] = build_term_value[k] ^ encode8(pm_read_data[8 * build_tag[1].second_row[3 * k +: 3] +: 8]);
      quarter_value[k] = pm_read_data[8 * build_tag[1].second_row[3 * k +: 3] +: 8];
    end

  // Chunks are built in the order in which the pass takes them: falling, but alternating
  // between the two halves for a depth 2 node, and in groups of four for a depth 1 node.
  function automatic logic [3:0] build_chunk_of(input logic [3:0] order, input logic [3:0] last);
    if (last == 4'd15)
      return {~order[0], ~order[1], 2'(2'd3 - order[3:2])};
    if (last == 4'd7)
      return order[0] ? 4'(4'd3 - {1'b0, order[3:1]}) : 4'(4'd7 - {1'b0, order[3:1]});
    return last - order;
  endfunction

  assign build_chunk = build_chunk_of(build_order, build_last);
  assign build_following = build_chunk_of(build_order + 4'd1, build_last);
  // Two terms a cycle: one from the partial sums, one from the path memory, whose segment is
  // encoded on arrival.
  assign build_next_term = (build_term + 4'd1) | build_chunk;
  assign build_third_term = (build_next_term + 4'd1) | build_chunk;
  assign build_read = build_term != build_last;
  assign build_second = build_read && (build_next_term != build_last);
  assign build_final = !build_second || (build_third_term == build_last);

  // PASS SCHEDULE
  typedef enum logic [2:0] {OP_NONE, OP_READ_A, OP_READ_B, OP_WRITE, OP_COMPUTE} op_t;
  typedef enum logic [1:0] {GROUP_PLAIN, GROUP_SPARE, GROUP_BUILD} group_t;

  typedef struct packed {
    logic       valid;
    op_t        op;
    logic [4:0] word;
    logic       spare;
    logic       open;
  } pass_tag_t;

  op_t        pass_op;
  logic [5:0] pass_address;
  logic [4:0] pass_word;
  logic       pass_spare;
  logic [5:0] pass_spare_address;
  logic [6:0] pass_last;
  pass_tag_t  pass_tag [2];
  logic       pass_compute;
  logic       group_pass;
  group_t     group_kind;

  // Depths 1 and 2 are computed from the channel flops, one word of a depth 2 node a cycle, in
  // groups of four words that share their partial-sum chunks. A word waits until the build has
  // delivered its chunks.
  assign group_pass = depth <= 3'd2;

  always_comb begin
    if (depth == 3'd2 && first[6])
      group_kind = GROUP_SPARE;
    else if (first[7])
      group_kind = GROUP_BUILD;
    else
      group_kind = GROUP_PLAIN;
  end

  always_comb begin
    pass_op = OP_NONE;
    pass_address = '0;
    pass_word = '0;
    pass_spare = 1'b0;
    pass_spare_address = '0;
    pass_last = '0;
    case (depth)
      3'd1, 3'd2: begin
        // Words j + 8 and j follow each other, so the left depth 3 child is formed on the way.
        // An all-frozen depth 1 node takes the positions of each word in two steps, the low
        // half first (word bit 4).
        logic [3:0] order;
        order = step[3:0];
        pass_last = (depth == 3'd1) ? 7'd31 : 7'd15;
        pass_word = order[0] ? {step[4], 1'b0, 3'(3'd7 - order[3:1])} : {step[4], 1'b1, 3'(3'd7 - order[3:1])};
        pass_op = OP_COMPUTE;
      end
      default: begin
        logic [2:0] word;
        pass_last = 7'd15;
        word = 3'(3'd7 - 3'(step >> 1));
        pass_op = step[0] ? OP_READ_B : OP_READ_A;
        pass_address = step[0] ? (WORD_DEPTH2 + 6'd8 + {3'b000, word}) : (WORD_DEPTH2 + {3'b000, word});
        pass_word = {2'b00, word};
        pass_spare = node_right && !step[0] && word[0];
        pass_spare_address = WORD_SPARE + {4'b0000, word[2:1]};
      end
    endcase
  end

  // A depth 3 pass that needs a chunk that is not yet in the partial-sum memory waits for it,
  // and has the memory's read port before the build does. The sibling's last chunk is the open
  // segment itself, so it needs neither the build nor a read.
  //
  // A word under the right depth 1 node waits for the two chunks of the depth 1 build that
  // hold its partial sums. A right depth 2 node takes its chunks into four holds as they land:
  // chunk c goes to hold {c[2], ~c[0]}, which serves words 2 c and 2 c + 1, so consecutive
  // groups alternate. The build does not start a chunk while its hold is claimed by the chunk
  // of two groups before.
  logic       group_waits;
  logic [1:0] word_hold;
  logic [1:0] chunk_hold;
  logic [3:0] hold_full;
  logic [3:0] hold_claimed;

  assign word_hold = {pass_word[3], ~pass_word[1]};
  assign chunk_hold = {build_chunk[2], ~build_chunk[0]};

  assign spare_ready = build_built[4'(pass_spare_address - WORD_SPARE)];
  assign pass_open = 4'(pass_spare_address - WORD_SPARE) == build_last;

  always_comb begin
    group_waits = 1'b0;
    if (group_pass && group_kind == GROUP_BUILD)
      group_waits = !(build_built[{1'b0, pass_word[3:1]}] && build_built[{1'b1, pass_word[3:1]}]);
    if (group_pass && group_kind == GROUP_SPARE)
      group_waits = !hold_full[word_hold];
  end
  assign pass_stall = (state == S_PASS) && (step <= pass_last)
                      && ((pass_spare && !pass_open && !spare_ready) || group_waits);
  assign build_go = build_issuing && !((state == S_PASS) && (step <= pass_last) && pass_spare && !pass_open && spare_ready)
                    && !(build_last == 4'd7 && !build_reuse && build_term == build_chunk && hold_claimed[chunk_hold]);

  // MEMORY OPERANDS
  logic [23:0]       pair_hold [8];
  logic              bypass_pending;
  logic              bypass_used;
  // hold_a keeps the first operand word of a pair; the second is used straight from the memory.
  logic [23:0]       hold_a [8];
  logic [7:0]        beta_hold [4][8];
  logic signed [5:0] memory_a [8][4];
  logic signed [5:0] memory_b [8][4];
  logic [2:0]        parent_pointer [8];

  // DEPTH 1 VALUES
  // For positions q = 4 w + t and 4 w + 64 + t of word w, one shared unit forms f of the channel
  // pair q and q + 128, which is the left depth 1 node, and both g values, and takes the depth 1
  // partial sums of those positions for every slot. Each path then takes its right depth 1 value
  // by the partial sums of its parent slot.
  logic              depth1_enable;
  logic              clk_depth1;
  logic signed [5:0] depth1_left [2][4];
  logic signed [5:0] depth1_sum [2][4];
  logic signed [5:0] depth1_difference [2][4];
  logic [1:0][3:0]   depth1_beta [8];
  logic signed [5:0] unit_left [2][4];
  logic signed [5:0] unit_sum [2][4];
  logic signed [5:0] unit_difference [2][4];
  logic [1:0][3:0]   unit_beta [8];
  logic [15:0][63:0] beta1;
  logic signed [5:0] depth1_value [8][2][4];

  for (genvar r = 0; r < 2; r++) begin : g_depth1_half
    for (genvar t = 0; t < 4; t++) begin : g_depth1_position
      logic [7:0]        position;
      logic [3:0]        channel_low;
      logic [3:0]        channel_high;
      logic signed [5:0] low;
      logic signed [5:0] high;

      assign position = {1'b0, 1'(r), pass_tag[0].word[3:0], 2'(t)};
      assign channel_low = channel_q[4 * position +: 4];
      assign channel_high = channel_q[4 * (position + 8'd128) +: 4];
      assign low = {{2{channel_low[3]}}, channel_low};
      assign high = {{2{channel_high[3]}}, channel_high};

      row_decoder_pe u_left (
        .a    (low),
        .b    (high),
        .is_g (1'b0),
        .beta (1'b0),
        .y    (unit_left[r][t])
      );

      row_decoder_pe u_sum (
        .a    (low),
        .b    (high),
        .is_g (1'b1),
        .beta (1'b0),
        .y    (unit_sum[r][t])
      );

      row_decoder_pe u_difference (
        .a    (low),
        .b    (high),
        .is_g (1'b1),
        .beta (1'b1),
        .y    (unit_difference[r][t])
      );
    end
  end

  clock_gate u_depth1_gate (
    .clk         (clk_core),
    .enable      (depth1_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_depth1)
  );

  always_comb
    for (int s = 0; s < 8; s++)
      for (int r = 0; r < 2; r++) begin
        logic [63:0] chunk;
        chunk = beta1[{1'(r), pass_tag[0].word[3:1]}];
        unit_beta[s][r] = chunk[8 * s + 4 * pass_tag[0].word[0] +: 4];
      end

  always_ff @(posedge clk_depth1) begin
    depth1_left <= unit_left;
    depth1_sum <= unit_sum;
    depth1_difference <= unit_difference;
    depth1_beta <= unit_beta;
  end

  always_comb
    for (int k = 0; k < 8; k++)
      for (int r = 0; r < 2; r++)
        for (int t = 0; t < 4; t++) begin
          logic [1:0][3:0] beta;
          beta = depth1_beta[parent_pointer[k]];
          if (!first[7])
            depth1_value[k][r][t] = depth1_left[r][t];
          else
            depth1_value[k][r][t] = beta[r][t] ? depth1_difference[r][t] : depth1_sum[r][t];
        end

  always_comb
    for (int k = 0; k < 8; k++)
      for (int i = 0; i < 4; i++) begin
        if (group_pass) begin
          memory_a[k][i] = depth1_value[k][0][i];
          memory_b[k][i] = depth1_value[k][1][i];
        end
        else begin
          memory_a[k][i] = hold_a[k][6 * i +: 6];
          memory_b[k][i] = tm_read_data[24 * parent_pointer[k] + 6 * i +: 6];
        end
      end

  // FLOP OPERANDS
  logic              flop_half;
  logic [7:4]        at_depth;
  logic [2:0]        sibling_row [8];
  logic signed [5:0] slot_a [8][8];
  logic signed [5:0] slot_b [8][8];
  logic signed [5:0] flop_a [8][8];
  logic signed [5:0] flop_b [8][8];


  always_comb
    for (int s = 0; s < 8; s++)
      for (int i = 0; i < 8; i++) begin
        slot_a[s][i] = '0;
        slot_b[s][i] = '0;
        if (at_depth[4]) begin
          slot_a[s][i] = tree3[s][{1'b0, flop_half, 3'(i)}];
          slot_b[s][i] = tree3[s][{1'b1, flop_half, 3'(i)}];
        end
        if (at_depth[5]) begin
          slot_a[s][i] = tree4[s][i];
          slot_b[s][i] = tree4[s][8 + i];
        end
        if (at_depth[6] && i < 4) begin
          slot_a[s][i] = tree5[s][i];
          slot_b[s][i] = tree5[s][4 + i];
        end
      end

  always_comb
    for (int k = 0; k < 8; k++)
      for (int i = 0; i < 8; i++) begin
        flop_a[k][i] = slot_a[parent_pointer[k]][i];
        flop_b[k][i] = slot_b[parent_pointer[k]][i];
      end

  // PARTIAL SUMS OF THE PROCESSING ELEMENTS
  logic [7:0] flop_beta [8];
  logic [7:0] pass_beta [8];
  logic [2:0] pass_beta_offset;
  logic [7:0] open_code [8];
  logic [1:0] sibling_pair;

  // A right child of depth 6 starts at bit 4 of its segment and one of depth 7 at bit 2 or 6, so
  // their left siblings are bits 0 to 3 and the pair two bits below.
  assign sibling_pair = first[2:1] - 2'd1;
  assign pass_beta_offset = pass_tag[1].word[0] ? 3'd4 : 3'd0;

  always_comb
    for (int k = 0; k < 8; k++) begin
      logic [1:0] pair;
      open_code[k] = encode8(segment[k]);
      pair = segment[k][2 * sibling_pair +: 2];
      if (at_depth[4])
        flop_beta[k] = flop_half ? open_code[k] : (open_code[k] ^ ps_read_data[8 * sibling_row[k] +: 8]);
      else if (at_depth[5])
        flop_beta[k] = open_code[k];
      else if (at_depth[6])
        flop_beta[k] = {4'd0, encode8({4'd0, segment[k][3:0]})[3:0]};
      else
        flop_beta[k] = {6'd0, pair[1], pair[0] ^ pair[1]};
      if (depth == 3'd2)
        pass_beta[k] = beta_hold[{pass_tag[1].word[3], ~pass_tag[1].word[1]}][k];
      else
        pass_beta[k] = beta_hold[0][k];
    end

  // PROCESSING ELEMENTS
  logic              memory_mode;
  logic signed [5:0] pe_a [8][8];
  logic signed [5:0] pe_b [8][8];
  logic              pe_beta [8][8];
  logic signed [5:0] pe_y [8][8];
  logic signed [5:0] leaf_f [8];
  logic signed [5:0] last_a [8][2];
  logic signed [5:0] last_b [8][2];
  logic signed [5:0] last_y [8][2];
  logic [2:0]        last_pointer [8];

  // Depth 7 has its own two processing elements a path and its own crossbar, because the leaf
  // values follow them in the same cycle.
  always_comb
    for (int k = 0; k < 8; k++)
      for (int i = 0; i < 2; i++) begin
        last_a[k][i] = tree6[last_pointer[k]][i];
        last_b[k][i] = tree6[last_pointer[k]][2 + i];
      end
  logic signed [5:0] leaf_g0 [8];
  logic signed [5:0] leaf_g1 [8];

  // RIGHT DEPTH 7 LEAF IN THE LOOP
  // While the second leaf of a left depth 7 node is decided, the depth 7 processing elements
  // form the first leaf of its right sibling for both values of that leaf, so the right
  // sibling needs no cycle of its own. The two values wait in the right leaf registers and the
  // decision copies them like a right leaf. This is done only when the second leaf and the
  // right sibling's first leaf are both data bits, so that the leaf register gains no source.
  logic              right_ahead;
  logic              ahead_cycle;
  logic              ahead_bit [8];   // first leaf's decided bit of each slot
  logic signed [5:0] ahead_y [8][2];
  logic signed [5:0] ahead_one [8];

  assign right_ahead = (depth == 3'd7) && !first[1] && !mask_q[{first[7:2], 2'b01}] && !mask_q[{first[7:2], 2'b10}];
  assign ahead_cycle = (state == S_LEAF_EXTEND) && leaf_right && right_ahead;

  assign memory_mode = state == S_PASS;

  always_comb
    for (int k = 0; k < 8; k++)
      for (int i = 0; i < 8; i++) begin
        if (memory_mode && i < 4) begin
          pe_a[k][i] = memory_a[k][i];
          pe_b[k][i] = memory_b[k][i];
        end
        else if (memory_mode) begin
          pe_a[k][i] = tm_write_data[24 * k + 6 * (i - 4) +: 6];
          pe_b[k][i] = pair_hold[k][6 * (i - 4) +: 6];
        end
        else begin
          pe_a[k][i] = flop_a[k][i];
          pe_b[k][i] = flop_b[k][i];
        end
        pe_beta[k][i] = memory_mode ? pass_beta[k][pass_beta_offset + 3'(i % 4)] : flop_beta[k][i];
      end

  for (genvar k = 0; k < 8; k++) begin : g_path
    for (genvar i = 0; i < 8; i++) begin : g_pe
      row_decoder_pe u_pe (
        .a    (pe_a[k][i]),
        .b    (pe_b[k][i]),
        .is_g (node_right && !(memory_mode && i >= 4)),
        .beta (pe_beta[k][i]),
        .y    (pe_y[k][i])
      );
    end

    for (genvar i = 0; i < 2; i++) begin : g_pe7
      row_decoder_pe u_pe (
        .a    (last_a[k][i]),
        .b    (last_b[k][i]),
        .is_g (node_right || ahead_cycle),
        .beta (ahead_cycle ? ((i == 0) ? ahead_bit[k] : 1'b0) : flop_beta[k][i]),
        .y    (last_y[k][i])
      );
    end

    // Right sibling's first leaf for a decided bit of one; the depth 7 processing elements and
    // the left leaf's f form it for a zero.
    row_decoder_pe u_ahead_g0 (
      .a    (last_a[k][0]),
      .b    (last_b[k][0]),
      .is_g (1'b1),
      .beta (~ahead_bit[k]),
      .y    (ahead_y[k][0])
    );

    row_decoder_pe u_ahead_g1 (
      .a    (last_a[k][1]),
      .b    (last_b[k][1]),
      .is_g (1'b1),
      .beta (1'b1),
      .y    (ahead_y[k][1])
    );

    row_decoder_pe u_ahead_f (
      .a    (ahead_y[k][0]),
      .b    (ahead_y[k][1]),
      .is_g (1'b0),
      .beta (1'b0),
      .y    (ahead_one[k])
    );

    row_decoder_pe u_leaf_f (
      .a    (last_y[k][0]),
      .b    (last_y[k][1]),
      .is_g (1'b0),
      .beta (1'b0),
      .y    (leaf_f[k])
    );

    row_decoder_pe u_leaf_g0 (
      .a    (last_y[k][0]),
      .b    (last_y[k][1]),
      .is_g (1'b1),
      .beta (1'b0),
      .y    (leaf_g0[k])
    );

    row_decoder_pe u_leaf_g1 (
      .a    (last_y[k][0]),
      .b    (last_y[k][1]),
      .is_g (1'b1),
      .beta (1'b1),
      .y    (leaf_g1[k])
    );
  end

  // CODE BITS OF KNOWN VALUES
  // A pass works on 32 to 128 positions, so its code bits are formed a cycle ahead from the
  // next tag and registered. A flop node has 16 positions or fewer and takes them directly.
  logic [7:0] pass_position;
  logic [7:0] pass_known_beta;
  logic [7:0] flop_known_beta;
  logic [7:0] known_beta;

  function automatic logic [3:0] known_code(input logic [255:0] known, input logic [7:0] node_first,
                                            input logic [8:0] node_size, input logic [7:0] position);
    logic [7:0] sum;
    logic [4:0] base;
    logic [4:0] count;
    logic [4:0] chunk;
    sum = '0;
    base = 5'(node_first >> 3);
    count = 5'((node_size >> 3) - 9'd1);
    chunk = 5'(position >> 3);
    for (int g = 0; g < 32; g++) begin
      logic [4:0] offset;
      offset = 5'(g) - base;
      if ((5'(g) >= base) && (offset <= count) && ((offset & chunk) == chunk))
        sum = sum ^ known[8 * g +: 8];
    end
    return 4'(encode8(sum) >> position[2:0]);
  endfunction

  assign pass_position = {1'b0, pass_tag[0].word[4:0], 2'b00};

  always_ff @(posedge clk_tree)
    pass_known_beta <= {4'd0, known_code(known_q, first, size, pass_position)};

  always_comb begin
    logic [7:0] low;
    logic [7:0] high;
    low = known_q[8 * first[7:3] +: 8];
    high = known_q[8 * (5'(first[7:3]) + 5'd1) +: 8];
    if (at_depth[4])
      flop_known_beta = flop_half ? encode8(high) : encode8(low ^ high);
    else if (at_depth[5])
      flop_known_beta = encode8(low);
    else
      flop_known_beta = encode8(low & range_mask(first[2:0], size)) >> first[2:0];
  end

  assign known_beta = (state == S_PASS) ? pass_known_beta : flop_known_beta;

  // PENALTY ADDER
  // The LLRs of an all-frozen node are registered before their penalties are summed, and the sums
  // are registered again before they are added up, because the processing elements fill the cycle.
  logic [7:0]        pe_active;
  logic              frozen_values_valid;
  logic signed [5:0] frozen_values [8][8];
  logic [7:0]        frozen_beta;
  logic [7:0]        frozen_active;
  logic              frozen_partial_valid;
  logic [7:0]        frozen_partial [8];

  always_comb begin
    if (memory_mode)
      pe_active = 8'h0f;
    else if (size >= 9'd8)
      pe_active = 8'hff;
    else
      pe_active = 8'((9'd1 << size) - 9'd1);
  end

  // DECISION LOOP
  logic [7:0][12:0] sorter_metric;
  logic [7:0][5:0]  sorter_leaf;
  logic [7:0][15:0] select;
  logic [7:0][12:0] chosen_metric;
  logic [7:0]       select_slot [8];
  logic [7:0]       chosen_bit;
  logic [2:0]       leaf_position;
  logic             leaf_frozen;
  logic             leaf_known;

  always_comb
    for (int k = 0; k < 8; k++) begin
      sorter_metric[k] = metric[k];
      sorter_leaf[k] = leaf[k];
    end

  logic extend_enable;
  logic clk_extend;

  always_ff @(posedge clk_core)
    extend_enable <= reset | bist_active_q | (state_next == S_LEAF_EXTEND);

  clock_gate u_extend_gate (
    .clk         (clk_core),
    .enable      (extend_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_extend)
  );

  row_decoder_sorter u_sorter (
    .clk           (clk_extend),
    .metric        (sorter_metric),
    .leaf          (sorter_leaf),
    .select        (select),
    .chosen_metric (chosen_metric)
  );

  always_comb
    for (int j = 0; j < 8; j++) begin
      chosen_bit[j] = 1'b0;
      for (int s = 0; s < 8; s++) begin
        select_slot[j][s] = select[j][2 * s] | select[j][2 * s + 1];
        chosen_bit[j] = chosen_bit[j] | select[j][2 * s + 1];
      end
    end

  assign leaf_position = {first[2:1], leaf_right};
  // Mask and known bits of the two leaves, taken while their depth 7 node is computed
  logic [1:0] leaf_masks;
  logic [1:0] leaf_knowns;

  always_ff @(posedge clk_tree)
    if (state == S_FLOP) begin
      leaf_masks <= mask_q[{first[7:1], 1'b0} +: 2];
      leaf_knowns <= known_q[{first[7:1], 1'b0} +: 2];
    end
    else if (enter) begin
      leaf_masks <= mask_q[{enter_first[7:1], 1'b0} +: 2];
      leaf_knowns <= known_q[{enter_first[7:1], 1'b0} +: 2];
    end

  assign leaf_frozen = leaf_masks[leaf_right];
  assign leaf_known = leaf_knowns[leaf_right];

  // READOUT STATE
  logic       readout_data;
  logic [4:0] readout_item;
  logic [1:0] readout_beat;
  logic [2:0] readout_pair;
  logic [4:0] readout_segment;
  logic [2:0] readout_odd_slot [2];
  logic [15:0] symbol_mask_pair;
  logic [15:0] readout_bits;
  logic       readout_issuing;
  logic [1:0] readout_drain;
  logic [19:0] readout_need;
  logic [4:0] readout_first;
  logic       readout_any;
  logic [4:0] readout_next;
  logic       readout_more;
  logic [31:0] symbol_segments;
  logic [4:0] readout_tag [2];
  logic [2:0] readout_slot [2];
  logic       readout_valid [2];
  logic [63:16] result_beat;
  logic [63:0] symbol_mask_word;
  logic [7:0]  symbol;
  logic [3:0]  symbol_count;

  // WALK
  logic       pass_issue_done;
  logic       pass_done;
  logic [2:0] best;
  logic       segment_write_pending;
  logic [4:0] segment_write_chunk;
  logic       exit_write;
  logic [4:0] exit_chunk;

  // A segment is written in the cycle after the node that completes it
  assign exit_write = ((state == S_ALL_FROZEN && size < 9'd16) || state == S_LEAF_EXTEND || state == S_LEAF_SELECT)
                      && (enter || state_next == S_BEST) && (exit_end[2:0] == 3'd0);
  assign exit_chunk = 5'((exit_end - 9'd1) >> 3);

  assign pass_issue_done = (step > pass_last) || pass_stall;

  // A pass ends when its last result is in place: a depth 3 result arrives two cycles after the
  // last step, and the last word of a depth 2 node three cycles after, with the left depth 3 child
  // formed as it is written. An all-frozen node needs only its values.
  always_comb
    if (group_pass)
      pass_done = step == pass_last + (node_all_frozen ? 7'd2 : 7'd3);
    else
      pass_done = step == pass_last + 7'd2;

  always_comb begin
    state_next = state;
    enter = 1'b0;
    walk_depth = depth + 3'd1;
    enter_first = first;
    case (state)
      S_IDLE:
        if (ctl_start_d)
          state_next = S_WAKE;
      S_WAKE:
        if (frozen_level[0][0])
          state_next = S_FROZEN_WRITE;
        else begin
          enter = 1'b1;
          walk_depth = 3'd1;
          enter_first = 8'd0;
        end
      S_PASS, S_FLOP:
        if ((state == S_PASS) ? pass_done : (depth != 3'd4 || step == 7'd1)) begin
          if (node_all_frozen)
            state_next = S_ALL_FROZEN;
          else if (depth == 3'd7)
            state_next = S_LEAF_EXTEND;
          else begin
            enter = 1'b1;
            if (bypass_used)
              walk_depth = 3'd4;
          end
        end
      S_ALL_FROZEN:
        if (step != 7'd2)
          state_next = S_ALL_FROZEN;
        else if (size >= 9'd16)
          state_next = S_FROZEN_WRITE;
        else if (exit_end[8])
          state_next = S_BEST;
        else begin
          enter = 1'b1;
          walk_depth = exit_depth;
          enter_first = exit_end[7:0];
        end
      S_FROZEN_WRITE:
        if (step == 7'((size >> 3) - 9'd1)) begin
          if (exit_end[8])
            state_next = S_BEST;
          else begin
            enter = 1'b1;
            walk_depth = exit_depth;
            enter_first = exit_end[7:0];
          end
        end
      S_LEAF_EXTEND, S_LEAF_SELECT:
        if ((state == S_LEAF_EXTEND) && !leaf_frozen)
          state_next = S_LEAF_SELECT;
        else if (!leaf_right)
          state_next = S_LEAF_EXTEND;
        else if (exit_end[8])
          state_next = S_BEST;
        else begin
          enter = 1'b1;
          walk_depth = exit_depth;
          enter_first = exit_end[7:0];
        end
      S_BEST:
        if (step == 7'd2)
          state_next = S_READ;
      S_READ:
        if (!readout_issuing && readout_drain == 2'd3)
          state_next = S_OFFER;
      S_OFFER:
        if (res_grant_q)
          state_next = full ? S_SEND : S_IDLE;
      S_SEND:
        if (step == 7'd3)
          state_next = S_IDLE;
      default:
        state_next = S_IDLE;
    endcase
    if (enter && right_ahead && (state == S_LEAF_EXTEND || state == S_LEAF_SELECT))
      state_next = S_LEAF_EXTEND;
    else if (enter)
      state_next = enter_state;
  end

  // CONTROL REGISTERS
  always_ff @(posedge clk_core) begin
    if (reset) begin
      state <= S_IDLE;
      step <= '0;
    end
    else begin
      state <= state_next;
      if (state_next != state || enter)
        step <= '0;
      else if (!pass_stall)
        step <= step + 7'd1;
    end
  end

  always_ff @(posedge clk_core) begin
    if (state == S_IDLE && ctl_start_d)
      full <= ctl_full_d;
    if (enter) begin
      depth <= enter_depth;
      first <= enter_first;
    end
    else if (state == S_WAKE) begin
      depth <= 3'd0;
      first <= 8'd0;
    end
    if (state == S_LEAF_EXTEND && leaf_frozen && !leaf_right)
      leaf_right <= 1'b1;
    else if (state == S_LEAF_SELECT && !leaf_right)
      leaf_right <= 1'b1;
    else if (state_next == S_LEAF_EXTEND && (enter || (state != S_LEAF_EXTEND && state != S_LEAF_SELECT)))
      leaf_right <= 1'b0;
  end

  // POINTERS OF THE NODE IN WORK
  // The parent of a child is the node just computed, in the path's own slot; after a leaf pair
  // the pointers are read as the same cycle's decision leaves them.
  logic [2:0] exit_row [8];

  always_comb
    for (int k = 0; k < 8; k++)
      exit_row[k] = depth_pointer[exit_depth - 3'd1][k];

  always_ff @(posedge clk_tree) begin
    if (enter)
      at_depth <= 4'((8'd1 << enter_depth) >> 4);
    else if (state == S_WAKE)
      at_depth <= '0;
    flop_half <= enter && enter_depth == 3'd4;
    for (int k = 0; k < 8; k++)
      if (state == S_LEAF_SELECT && leaf_right) begin
        logic [2:0] copy;
        copy = '0;
        for (int s = 0; s < 8; s++)
          if (select_slot[k][s])
            copy = exit_row[s];
        parent_pointer[k] <= copy;
      end
      else if ((state == S_PASS || state == S_FLOP) && enter)
        parent_pointer[k] <= 3'(k);
      else if (state != S_PASS && state != S_FLOP && (enter || (state == S_LEAF_EXTEND && leaf_right)))
        parent_pointer[k] <= exit_row[k];
    // Below a depth 1 node each path reads its own slot
    if (enter && walk_depth == 3'd1)
      for (int k = 0; k < 8; k++)
        parent_pointer[k] <= 3'(k);
    for (int k = 0; k < 8; k++)
      if (state == S_LEAF_SELECT && leaf_right) begin
        logic [2:0] copy;
        copy = '0;
        for (int s = 0; s < 8; s++)
          if (select_slot[k][s])
            copy = exit_row[s];
        last_pointer[k] <= copy;
      end
      else if (state == S_LEAF_SELECT) begin
        logic [2:0] copy;
        copy = '0;
        for (int s = 0; s < 8; s++)
          if (select_slot[k][s])
            copy = last_pointer[s];
        last_pointer[k] <= copy;
      end
      else if ((state == S_PASS || state == S_FLOP) && enter)
        last_pointer[k] <= 3'(k);
      else if (state != S_PASS && state != S_FLOP && (enter || (state == S_LEAF_EXTEND && leaf_right)))
        last_pointer[k] <= exit_row[k];
    if (state == S_FLOP)
      for (int k = 0; k < 8; k++)
        sibling_row[k] <= segment_pointer[5'(first >> 3) - 5'd2][k];
  end

  // BUILD ENGINE
  always_ff @(posedge clk_core) begin
    if (reset) begin
      build_issuing <= 1'b0;
      build_tag[0].valid <= 1'b0;
      build_tag[1].valid <= 1'b0;
    end
    else begin
      if (enter && ((enter_depth <= 3'd3 && enter_right) || (walk_depth == 3'd1 && enter_first[7]))) begin
        logic [8:0] sibling_size;
        logic [4:0] sibling_base;
        // The right depth 1 node needs the code bits of all 128 left positions. When those of the
        // first quarter are kept from the right depth 2 node before, only the second quarter is
        // built, and the last issue of each chunk also reads its kept first-quarter chunk. The
        // last issue of a depth 2 chunk never has a second term, so the path memory is free then.
        sibling_size = (walk_depth == 3'd1) ? 9'd128 : enter_size;
        sibling_base = 5'((enter_first - sibling_size[7:0]) >> 3);
        if (walk_depth == 3'd1 && quarter_ready) begin
          sibling_size = 9'd64;
          sibling_base = 5'd8;
        end
        build_issuing <= 1'b1;
        build_order <= '0;
        build_term <= 4'((sibling_size >> 3) - 9'd1);
        build_last <= 4'((sibling_size >> 3) - 9'd1);
        build_base <= sibling_base;
        build_reuse <= walk_depth == 3'd1 && quarter_ready;
      end
      else if (build_go) begin
        if (build_final) begin
          build_order <= build_order + 4'd1;
          build_term <= build_following;
          if (build_order == build_last)
            build_issuing <= 1'b0;
        end
        else
          build_term <= build_third_term;
      end
      build_tag[0].valid <= build_go;
      build_tag[0].read <= build_read;
      build_tag[0].second <= build_second;
      build_tag[0].first_term <= build_term == build_chunk;
      build_tag[0].last_term <= build_final;
      build_tag[0].chunk <= build_chunk;
      for (int k = 0; k < 8; k++) begin
        build_tag[0].row[3 * k +: 3] <= segment_pointer[build_base + {1'b0, build_term}][k];
        if (build_reuse && build_final)
          build_tag[0].second_row[3 * k +: 3] <= depth_pointer[2][k];
        else
          build_tag[0].second_row[3 * k +: 3] <= segment_pointer[build_base + {1'b0, build_next_term}][k];
      end
      build_tag[1] <= build_tag[0];
      build_landed <= build_tag[1].valid && build_tag[1].last_term;
      build_landed_chunk <= build_tag[1].chunk;
      if (enter)
        build_built <= '0;
      else if (build_landed) begin
        build_built[build_landed_chunk] <= 1'b1;
        if (build_reuse)
          build_built[build_landed_chunk + 4'd8] <= 1'b1;
      end
    end
  end

  // The code bits of the first quarter, built for the right depth 2 node below the left depth 1
  // node, are kept in the path memory with the depth 2 pointers as their rows.
  always_ff @(posedge clk_core)
    if (state == S_WAKE)
      quarter_ready <= 1'b0;
    else if (enter && enter_depth == 3'd2 && enter_first == 8'd64)
      quarter_ready <= 1'b1;

  // DEPTH 1 PARTIAL SUMS
  // The chunks of a depth 1 build go to flops, where every word of the right depth 1 node's
  // children finds them. Each chunk is written whole, so it has its own clock gate.
  logic [7:0]  build_result [8];
  logic [15:0] beta1_enable;

  always_comb
    for (int k = 0; k < 8; k++) begin
      logic [7:0] term;
      term = open_code[k] ^ build_term_value[k];
      build_result[k] = build_tag[1].first_term ? term : (build_accumulator[k] ^ term);
    end

  always_ff @(posedge clk_core)
    for (int c = 0; c < 16; c++)
      beta1_enable[c] <= reset | bist_active_q
                         | (build_tag[0].valid && build_tag[0].last_term && build_last == 4'd15 && build_tag[0].chunk == 4'(c))
                         | (build_tag[0].valid && build_tag[0].last_term && build_reuse && build_tag[0].chunk == 4'(c % 8));

  for (genvar c = 0; c < 16; c++) begin : g_beta1
    logic clk_chunk;

    clock_gate u_gate (
      .clk         (clk_core),
      .enable      (beta1_enable[c]),
      .test_enable (scan_en),
      .gated_clk   (clk_chunk)
    );

    logic [63:0] value;

    always_ff @(posedge clk_chunk)
      for (int k = 0; k < 8; k++)
        if (c < 8 && build_reuse)
          value[8 * k +: 8] <= build_result[k] ^ quarter_value[k];
        else
          value[8 * k +: 8] <= build_result[k];

    assign beta1[c] = value;
  end

  // PASS TAGS
  always_ff @(posedge clk_core) begin
    if (reset) begin
      pass_tag[0].valid <= 1'b0;
      pass_tag[1].valid <= 1'b0;
    end
    else begin
      pass_tag[0].valid <= (state == S_PASS) && !pass_issue_done && !enter;
      pass_tag[0].op <= pass_op;
      pass_tag[0].word <= pass_word;
      pass_tag[0].spare <= pass_spare;
      pass_tag[0].open <= pass_open;
      pass_tag[1] <= pass_tag[0];
      if (enter)
        pass_tag[1].valid <= 1'b0;
    end
  end

  // MEMORY PORTS
  always_ff @(posedge clk_core) begin
    if (reset) begin
      tm_ce <= 1'b0;
      ps_read_enable <= 1'b0;
      ps_write_enable <= 1'b0;
      pm_read_enable <= 1'b0;
      pm_write_enable <= 1'b0;
      segment_write_pending <= 1'b0;
    end
    else begin
      tm_ce <= 1'b0;
      tm_we <= 1'b0;
      ps_read_enable <= 1'b0;
      ps_write_enable <= 1'b0;
      pm_read_enable <= 1'b0;
      pm_write_enable <= 1'b0;

      // Symbol beats
      if (load_pipe_valid) begin
        pm_write_enable <= 1'b1;
        pm_write_address <= WORD_SYMBOL + {4'd0, load_pipe_index[1:0]};
        pm_write_data <= load_pipe_data;
      end

      // Tree memory passes
      if (state == S_PASS && !pass_issue_done) begin
        if (pass_op == OP_READ_A || pass_op == OP_READ_B) begin
          tm_ce <= 1'b1;
          tm_address <= pass_address;
        end
        if (pass_spare && !pass_open) begin
          ps_read_enable <= 1'b1;
          ps_read_address <= pass_spare_address;
        end
      end

      // A depth 2 word is written in the cycle after it is computed
      if (pass_compute && depth == 3'd2 && !node_all_frozen) begin
        tm_ce <= 1'b1;
        tm_we <= 1'b1;
        tm_address <= WORD_DEPTH2 + {2'b00, pass_tag[1].word[3:0]};
      end

      segment_write_pending <= exit_write;
      segment_write_chunk <= exit_chunk;
      if (segment_write_pending) begin
        ps_write_enable <= 1'b1;
        ps_write_address <= {1'b0, segment_write_chunk};
        pm_write_enable <= 1'b1;
        pm_write_address <= {1'b0, segment_write_chunk};
        for (int k = 0; k < 8; k++) begin
          ps_write_data[8 * k +: 8] <= encode8(segment[k]);
          pm_write_data[8 * k +: 8] <= segment[k];
        end
      end

      // All-frozen segments
      if (state == S_FROZEN_WRITE) begin
        logic [4:0] chunk;
        chunk = 5'(first >> 3) + 5'(step);
        ps_write_enable <= 1'b1;
        ps_write_address <= {1'b0, chunk};
        pm_write_enable <= 1'b1;
        pm_write_address <= {1'b0, chunk};
        for (int k = 0; k < 8; k++) begin
          ps_write_data[8 * k +: 8] <= encode8(known_q[8 * chunk +: 8]);
          pm_write_data[8 * k +: 8] <= known_q[8 * chunk +: 8];
        end
      end

      // Partial-sum build
      if (build_go && build_second) begin
        pm_read_enable <= 1'b1;
        pm_read_address <= {1'b0, build_base + {1'b0, build_next_term}};
      end
      if (build_go && build_reuse && build_final) begin
        pm_read_enable <= 1'b1;
        pm_read_address <= WORD_QUARTER + {2'b00, build_chunk};
      end
      if (build_tag[1].valid && build_tag[1].last_term && build_last == 4'd7 && build_base == 5'd0) begin
        pm_write_enable <= 1'b1;
        pm_write_address <= WORD_QUARTER + {2'b00, build_tag[1].chunk};
        for (int k = 0; k < 8; k++)
          pm_write_data[8 * k +: 8] <= build_result[k];
      end
      if (build_go && build_read) begin
        ps_read_enable <= 1'b1;
        ps_read_address <= {1'b0, build_base + {1'b0, build_term}};
      end
      if (build_tag[1].valid && build_tag[1].last_term && build_last == 4'd3) begin
        ps_write_enable <= 1'b1;
        ps_write_address <= WORD_SPARE + {2'b00, build_tag[1].chunk};
        for (int k = 0; k < 8; k++)
          ps_write_data[8 * k +: 8] <= build_result[k];
      end

      // Depth 4 right child: the older chunk of its sibling
      if (enter && enter_state == S_FLOP && enter_depth == 3'd4 && enter_right) begin
        ps_read_enable <= 1'b1;
        ps_read_address <= {1'b0, 5'(enter_first >> 3) - 5'd2};
      end

      // Result readout
      if (state == S_READ && readout_issuing) begin
        pm_read_enable <= 1'b1;
        if (readout_pair == 3'd0)
          pm_read_address <= WORD_SYMBOL + {4'd0, readout_beat};
        else begin
          pm_read_address <= {1'b0, readout_segment};
          ps_read_enable <= 1'b1;
          ps_read_address <= {1'b0, readout_segment + 5'd1};
        end
      end
      if (state == S_READ && !readout_issuing && readout_drain == 2'd2 && full) begin
        pm_read_enable <= 1'b1;
        pm_read_address <= WORD_RESULT;
      end
      if (readout_data && readout_tag[1] % 5'd5 == 5'd4 && full) begin
        pm_write_enable <= 1'b1;
        pm_write_address <= WORD_RESULT + {1'b0, readout_tag[1] / 5'd5};
        pm_write_data <= {readout_bits, result_beat[63:16]};
      end
      if (state == S_OFFER && res_grant_q && full) begin
        pm_read_enable <= 1'b1;
        pm_read_address <= WORD_RESULT + 6'd1;
      end
      if (state == S_SEND && step < 7'd2) begin
        pm_read_enable <= 1'b1;
        pm_read_address <= WORD_RESULT + 6'(step) + 6'd2;
      end
    end
  end

  always_ff @(posedge clk_core)
    if (build_tag[1].valid && !build_tag[1].last_term)
      for (int k = 0; k < 8; k++)
        build_accumulator[k] <= build_tag[1].first_term ? build_term_value[k] : (build_accumulator[k] ^ build_term_value[k]);

  // PASS DATA
  // The operand holds are written whole, so they have clock gates with enables registered from
  // the tag one cycle ahead.
  logic hold_enable;
  logic pair_enable;
  logic clk_hold;
  logic clk_pair;

  always_ff @(posedge clk_core) begin
    hold_enable <= reset | bist_active_q
                   | (!enter && state_next == S_PASS && pass_tag[0].valid && pass_tag[0].op == OP_READ_A);
    pair_enable <= reset | bist_active_q | (pass_compute && depth == 3'd2 && pass_tag[1].word[3]);
    depth1_enable <= reset | bist_active_q
                     | (state == S_PASS && !pass_issue_done && !enter && group_pass && pass_op == OP_COMPUTE);
  end

  clock_gate u_hold_gate (
    .clk         (clk_core),
    .enable      (hold_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_hold)
  );

  clock_gate u_pair_gate (
    .clk         (clk_core),
    .enable      (pair_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_pair)
  );

  always_ff @(posedge clk_hold)
    for (int k = 0; k < 8; k++)
      hold_a[k] <= tm_read_data[24 * parent_pointer[k] +: 24];

  always_ff @(posedge clk_pair)
    for (int k = 0; k < 8; k++)
      pair_hold[k] <= tm_write_data[24 * k +: 24];

  // Tree memory write data, in two halves of four slots
  logic       compute_next;
  logic [1:0] write_enable;
  logic [1:0] clk_write;

  assign compute_next = !enter && state_next == S_PASS && pass_tag[0].valid && depth == 3'd2 && !node_all_frozen
                        && pass_tag[0].op == OP_COMPUTE;

  always_ff @(posedge clk_core)
    for (int h = 0; h < 2; h++)
      write_enable[h] <= reset | bist_active_q | compute_next;

  for (genvar h = 0; h < 2; h++) begin : g_write_half
    logic [95:0] half;
    logic [95:0] results;

    clock_gate u_gate (
      .clk         (clk_core),
      .enable      (write_enable[h]),
      .test_enable (scan_en),
      .gated_clk   (clk_write[h])
    );

    always_comb
      for (int k = 0; k < 4; k++)
        for (int i = 0; i < 4; i++)
          results[24 * k + 6 * i +: 6] = pe_y[4 * h + k][i];

    always_ff @(posedge clk_write[h])
      half <= results;

    assign tm_write_data[96 * h +: 96] = half;
  end

  // Partial sums of a depth 3 pass are read from the partial-sum memory into the first hold,
  // those of a depth 2 node are taken as they land.
  logic hold_landing;
  logic hold_release;
  logic [1:0] landing_hold;

  assign hold_landing = build_tag[1].valid && build_tag[1].last_term && build_last == 4'd7 && !build_reuse;
  assign landing_hold = {build_tag[1].chunk[2], ~build_tag[1].chunk[0]};
  assign hold_release = state == S_PASS && !pass_issue_done && !enter && group_pass && group_kind == GROUP_SPARE
                        && !pass_word[0];

  always_ff @(posedge clk_core)
    if (state == S_PASS && pass_tag[1].valid && pass_tag[1].spare)
      for (int k = 0; k < 8; k++)
        beta_hold[0][k] <= pass_tag[1].open ? open_code[k] : ps_read_data[8 * k +: 8];
    else if (hold_landing)
      for (int k = 0; k < 8; k++)
        beta_hold[landing_hold][k] <= build_result[k];

  always_ff @(posedge clk_core)
    if (reset || enter) begin
      hold_full <= '0;
      hold_claimed <= '0;
    end
    else
      for (int h = 0; h < 4; h++) begin
        if (hold_landing && landing_hold == 2'(h))
          hold_full[h] <= 1'b1;
        else if (hold_release && word_hold == 2'(h))
          hold_full[h] <= 1'b0;
        if (build_go && build_last == 4'd7 && !build_reuse && build_term == build_chunk && chunk_hold == 2'(h))
          hold_claimed[h] <= 1'b1;
        else if (hold_release && word_hold == 2'(h))
          hold_claimed[h] <= 1'b0;
      end

  assign pass_compute = (state == S_PASS) && pass_tag[1].valid
                        && (pass_tag[1].op == OP_READ_B || pass_tag[1].op == OP_COMPUTE);

  // LEFT DEPTH 3 CHILD OF A DEPTH 2 PASS
  // Word j + 8 is kept from the cycle after it is computed; the cycle after word j is computed,
  // the free processing elements form positions 4 j to 4 j + 3 of the left child.
  assign bypass_used = (depth == 3'd2) && !left_child_frozen;

  always_ff @(posedge clk_core)
    bypass_pending <= pass_compute && bypass_used && !pass_tag[1].word[3] && !node_all_frozen;

  // FLOP TREE
  // Each group of the flop tree is written whole in one cycle, so it has its own clock gate
  // and no load enable. A gate's enable is registered from the state that writes the group in
  // the next cycle, and the group then takes the processing elements' results unconditionally.
  logic [7:0] tree3_enable;
  logic [1:0] tree4_enable;
  logic       tree5_enable;
  logic       tree6_enable;
  logic       frozen_enable;
  logic [7:0] clk_tree3;
  logic [1:0] clk_tree4;
  logic       clk_tree5;
  logic       clk_tree6;
  logic       clk_frozen;

  always_ff @(posedge clk_core) begin
    for (int j = 0; j < 8; j++)
      tree3_enable[j] <= reset | bist_active_q
                         | (!enter && state_next == S_PASS && depth == 3'd3 && !node_all_frozen && pass_tag[0].valid
                            && pass_tag[0].op == OP_READ_B && pass_tag[0].word[2:0] == 3'(j))
                         | (pass_compute && bypass_used && !node_all_frozen && !pass_tag[1].word[3]
                            && pass_tag[1].word[2:0] == 3'(j));
    tree4_enable[1] <= reset | bist_active_q | (enter && enter_depth == 3'd4 && !enter_all_frozen);
    tree4_enable[0] <= reset | bist_active_q | (state == S_FLOP && at_depth[4] && flop_half && !node_all_frozen);
    tree5_enable <= reset | bist_active_q | (enter && enter_depth == 3'd5 && !enter_all_frozen);
    tree6_enable <= reset | bist_active_q | (enter && enter_depth == 3'd6 && !enter_all_frozen);
    frozen_enable <= reset | bist_active_q | (enter ? enter_all_frozen : node_all_frozen);
  end

  for (genvar j = 0; j < 8; j++) begin : g_tree3
    logic [5:0] values [8][4];

    clock_gate u_gate (
      .clk         (clk_tree),
      .enable      (tree3_enable[j]),
      .test_enable (scan_en),
      .gated_clk   (clk_tree3[j])
    );

    always_ff @(posedge clk_tree3[j])
      for (int k = 0; k < 8; k++)
        for (int i = 0; i < 4; i++)
          values[k][i] <= bypass_pending ? pe_y[k][4 + i] : pe_y[k][i];

    for (genvar k = 0; k < 8; k++) begin : g_slot
      for (genvar i = 0; i < 4; i++) begin : g_position
        assign tree3[k][4 * j + i] = values[k][i];
      end
    end
  end

  for (genvar h = 0; h < 2; h++) begin : g_tree4
    logic [5:0] values [8][8];

    clock_gate u_gate (
      .clk         (clk_tree),
      .enable      (tree4_enable[h]),
      .test_enable (scan_en),
      .gated_clk   (clk_tree4[h])
    );

    always_ff @(posedge clk_tree4[h])
      for (int k = 0; k < 8; k++)
        for (int i = 0; i < 8; i++)
          values[k][i] <= pe_y[k][i];

    for (genvar k = 0; k < 8; k++) begin : g_slot
      for (genvar i = 0; i < 8; i++) begin : g_position
        assign tree4[k][8 * h + i] = values[k][i];
      end
    end
  end

  clock_gate u_tree5_gate (
    .clk         (clk_tree),
    .enable      (tree5_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_tree5)
  );

  clock_gate u_tree6_gate (
    .clk         (clk_tree),
    .enable      (tree6_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_tree6)
  );

  clock_gate u_frozen_gate (
    .clk         (clk_tree),
    .enable      (frozen_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_frozen)
  );

  always_ff @(posedge clk_tree5)
    for (int k = 0; k < 8; k++)
      for (int i = 0; i < 8; i++)
        tree5[k][i] <= pe_y[k][i];

  always_ff @(posedge clk_tree6)
    for (int k = 0; k < 8; k++)
      for (int i = 0; i < 4; i++)
        tree6[k][i] <= pe_y[k][i];

  always_ff @(posedge clk_frozen) begin
    frozen_beta <= known_beta;
    frozen_active <= pe_active;
    for (int k = 0; k < 8; k++)
      for (int i = 0; i < 8; i++)
        if (memory_mode && depth == 3'd1)
          frozen_values[k][i] <= depth1_value[k][pass_tag[1].word[4]][i % 4];
        else
          frozen_values[k][i] <= (at_depth[7] && i < 2) ? last_y[k][i] : pe_y[k][i];
  end

  logic right_enable;
  logic clk_right;

  always_ff @(posedge clk_core)
    right_enable <= reset | bist_active_q | (enter && enter_depth == 3'd7 && !enter_all_frozen)
                    | (right_ahead && !leaf_right && ((state == S_LEAF_EXTEND && leaf_frozen) || state == S_LEAF_SELECT));

  clock_gate u_right_gate (
    .clk         (clk_tree),
    .enable      (right_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_right)
  );

  always_ff @(posedge clk_right)
    for (int k = 0; k < 8; k++) begin
      right_zero[k] <= ahead_cycle ? leaf_f[k] : leaf_g0[k];
      right_one[k] <= ahead_cycle ? ahead_one[k] : leaf_g1[k];
    end

  always_ff @(posedge clk_tree) begin
    if (state == S_FLOP && !node_all_frozen && at_depth[7])
      for (int k = 0; k < 8; k++)
        leaf[k] <= leaf_f[k];

    // Penalty of an all-frozen node
    frozen_values_valid <= (state == S_FLOP || pass_compute) && node_all_frozen;
    frozen_partial_valid <= frozen_values_valid;
    for (int k = 0; k < 8; k++) begin
      logic [7:0] total;
      total = '0;
      for (int i = 0; i < 8; i++)
        if (frozen_active[i])
          total = total + {3'd0, leaf_penalty(frozen_values[k][i], frozen_beta[i])};
      frozen_partial[k] <= total;
    end
    if (enter)
      for (int k = 0; k < 8; k++)
        penalty_sum[k] <= '0;
    else if (frozen_partial_valid)
      for (int k = 0; k < 8; k++)
        penalty_sum[k] <= penalty_sum[k] + {4'd0, frozen_partial[k]};

    // Leaves
    if (state == S_LEAF_EXTEND && leaf_frozen && !leaf_right)
      for (int k = 0; k < 8; k++)
        leaf[k] <= leaf_known ? right_one[k] : right_zero[k];
    if (state == S_LEAF_SELECT && (!leaf_right || right_ahead))
      for (int j = 0; j < 8; j++) begin
        logic [5:0] copy;
        copy = '0;
        for (int s = 0; s < 8; s++)
          if (select_slot[j][s])
            copy = chosen_bit[j] ? right_one[s] : right_zero[s];
        leaf[j] <= copy;
      end
  end

  // METRICS, SEGMENTS AND POINTERS
  always_ff @(posedge clk_tree) begin
    if (state == S_WAKE)
      for (int k = 0; k < 8; k++)
        metric[k] <= (k == 0) ? 13'd0 : 13'd8191;
    if (state == S_ALL_FROZEN && step == 7'd2)
      for (int k = 0; k < 8; k++)
        metric[k] <= 13'(add_penalty(metric[k], penalty_sum[k]));
    if (state == S_LEAF_EXTEND && leaf_frozen)
      for (int k = 0; k < 8; k++)
        metric[k] <= 13'(add_penalty(metric[k], {7'd0, leaf_penalty(leaf[k], leaf_known)}));
    if (state == S_LEAF_SELECT)
      for (int j = 0; j < 8; j++)
        metric[j] <= chosen_metric[j];

    // Open segment
    if (state == S_ALL_FROZEN && step == 7'd2 && size < 9'd16)
      for (int k = 0; k < 8; k++)
        segment[k] <= (segment[k] & ~range_mask(first[2:0], size)) | (known_q[8 * first[7:3] +: 8] & range_mask(first[2:0], size));
    if (state == S_FROZEN_WRITE)
      for (int k = 0; k < 8; k++)
        segment[k] <= known_q[8 * (5'(first >> 3) + 5'(step)) +: 8];
    if (state == S_LEAF_EXTEND && leaf_frozen)
      for (int k = 0; k < 8; k++)
        segment[k][leaf_position] <= leaf_known;
    if (state == S_LEAF_EXTEND && leaf_frozen && !leaf_right)
      for (int k = 0; k < 8; k++)
        ahead_bit[k] <= leaf_known;
    if (state == S_LEAF_SELECT && !leaf_right)
      for (int j = 0; j < 8; j++)
        ahead_bit[j] <= chosen_bit[j];
    if (state == S_LEAF_SELECT)
      for (int j = 0; j < 8; j++) begin
        logic [7:0] chosen;
        chosen = '0;
        for (int s = 0; s < 8; s++)
          if (select_slot[j][s])
            chosen = segment[s];
        chosen[leaf_position] = chosen_bit[j];
        segment[j] <= chosen;
      end

    // Depth pointers
    // The kept first-quarter code bits use the depth 2 pointers, so they are set after the right
    // depth 2 node below the left depth 1 node even when it is all-frozen.
    if ((state == S_PASS && pass_done) || (state == S_FLOP && (depth != 3'd4 || step == 7'd1)))
      if ((!node_all_frozen || (depth == 3'd2 && first == 8'd64)) && depth <= 3'd6)
        for (int k = 0; k < 8; k++) begin
          depth_pointer[depth][k] <= 3'(k);
          if (bypass_used)
            depth_pointer[3][k] <= 3'(k);
        end
    if (state == S_LEAF_SELECT)
      for (int d = 1; d < 7; d++)
        for (int j = 0; j < 8; j++) begin
          logic [2:0] copy;
          copy = depth_pointer[d][j];
          for (int s = 0; s < 8; s++)
            if (select_slot[j][s])
              copy = depth_pointer[d][s];
          depth_pointer[d][j] <= copy;
        end
    if (enter && enter_skip)
      for (int k = 0; k < 8; k++)
        depth_pointer[1][k] <= 3'(k);

  end

  // SEGMENT POINTER ROWS
  // A row is clocked only at a data decision, which copies it, and when its segment is written,
  // which sets it to the slots' own numbers. Here and in the other decision copies the new value
  // is formed in a local variable and written once, because a write for every source slot is slow
  // to simulate.
  logic [4:0]  frozen_row;
  logic [31:0] row_enable;

  assign frozen_row = (state == S_FROZEN_WRITE) ? 5'(first >> 3) + 5'(step) + 5'd1
                      : ((state == S_WAKE) ? 5'd0 : 5'(first >> 3));

  always_ff @(posedge clk_core)
    for (int row = 0; row < 32; row++)
      row_enable[row] <= reset | bist_active_q | (state_next == S_LEAF_SELECT)
                         | (exit_write && exit_chunk == 5'(row))
                         | (state_next == S_FROZEN_WRITE && frozen_row == 5'(row));

  for (genvar row = 0; row < 32; row++) begin : g_pointer_row
    logic            clk_row;
    logic [7:0][2:0] pointer;

    clock_gate u_gate (
      .clk         (clk_tree),
      .enable      (row_enable[row]),
      .test_enable (scan_en),
      .gated_clk   (clk_row)
    );

    always_ff @(posedge clk_row) begin
      logic [7:0][2:0] copy;
      for (int j = 0; j < 8; j++)
        if (state == S_LEAF_SELECT) begin
          copy[j] = '0;
          for (int s = 0; s < 8; s++)
            if (select_slot[j][s])
              copy[j] = pointer[s];
        end
        else
          copy[j] = 3'(j);
      pointer <= copy;
    end

    for (genvar j = 0; j < 8; j++) begin : g_slot
      assign segment_pointer[row][j] = pointer[j];
    end
  end

  // BEST PATH
  // Smallest metric, lowest slot on a tie, as a tree of three registered rounds.
  logic [2:0]  round_index [4];
  logic [12:0] round_metric [4];

  always_ff @(posedge clk_core)
    if (state == S_BEST) begin
      if (step == 7'd0)
        for (int p = 0; p < 4; p++) begin
          round_index[p] <= (metric[2 * p + 1] < metric[2 * p]) ? 3'(2 * p + 1) : 3'(2 * p);
          round_metric[p] <= (metric[2 * p + 1] < metric[2 * p]) ? metric[2 * p + 1] : metric[2 * p];
        end
      else if (step == 7'd1)
        for (int p = 0; p < 2; p++) begin
          round_index[p] <= (round_metric[2 * p + 1] < round_metric[2 * p]) ? round_index[2 * p + 1] : round_index[2 * p];
          round_metric[p] <= (round_metric[2 * p + 1] < round_metric[2 * p]) ? round_metric[2 * p + 1] : round_metric[2 * p];
        end
      else
        best <= (round_metric[1] < round_metric[0]) ? round_index[1] : round_index[0];
    end

  // READOUT
  // Item 5 b of beat b is its symbol mask word, and items 5 b + 1 to 5 b + 4 are pairs of
  // segments: the even one from the path memory, the odd one from the partial sums, whose code
  // is decoded again on arrival. Rows without the full result skip pairs without symbol
  // positions.
  always_ff @(posedge clk_core)
    if (load_pipe_valid && load_pipe_kind == KIND_SYMBOL)
      for (int i = 0; i < 8; i++)
        symbol_segments[8 * load_pipe_index[1:0] + i] <= |load_pipe_data[8 * i +: 8];

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      readout_need[5 * b] = full | (|symbol_segments[8 * b +: 8]);
      for (int p = 0; p < 4; p++)
        readout_need[5 * b + 1 + p] = full | (|symbol_segments[8 * b + 2 * p +: 2]);
    end
    readout_first = '0;
    readout_any = 1'b0;
    for (int item = 19; item >= 0; item--)
      if (readout_need[item]) begin
        readout_first = 5'(item);
        readout_any = 1'b1;
      end
    readout_next = '0;
    readout_more = 1'b0;
    for (int item = 19; item >= 0; item--)
      if (readout_need[item] && 5'(item) > readout_item) begin
        readout_next = 5'(item);
        readout_more = 1'b1;
      end
  end

  assign readout_data = readout_valid[1];
  assign readout_beat = 2'(readout_item / 5'd5);
  assign readout_pair = 3'(readout_item % 5'd5);
  assign readout_segment = {readout_beat, 2'(readout_pair - 3'd1), 1'b0};

  always_ff @(posedge clk_core) begin
    if (reset) begin
      readout_issuing <= 1'b0;
      readout_valid[0] <= 1'b0;
      readout_valid[1] <= 1'b0;
    end
    else begin
      if (state == S_BEST && step == 7'd2) begin
        readout_item <= readout_first;
        readout_issuing <= readout_any;
        readout_drain <= '0;
      end
      else if (state == S_READ) begin
        if (readout_issuing) begin
          readout_item <= readout_next;
          readout_issuing <= readout_more;
        end
        else if (readout_drain != 2'd3)
          readout_drain <= readout_drain + 2'd1;
      end
      readout_valid[0] <= (state == S_READ) && readout_issuing;
      readout_valid[1] <= readout_valid[0];
    end
    readout_tag[0] <= readout_item;
    readout_tag[1] <= readout_tag[0];
    readout_slot[0] <= segment_pointer[readout_segment][best];
    readout_slot[1] <= readout_slot[0];
    readout_odd_slot[0] <= segment_pointer[readout_segment + 5'd1][best];
    readout_odd_slot[1] <= readout_odd_slot[0];
  end

  assign symbol_mask_pair = symbol_mask_word[16 * (2'(readout_tag[1] % 5'd5 - 5'd1)) +: 16];
  assign readout_bits = {encode8(ps_read_data[8 * readout_odd_slot[1] +: 8]), pm_read_data[8 * readout_slot[1] +: 8]};

  always_ff @(posedge clk_core) begin
    if (readout_data) begin
      if (readout_tag[1] % 5'd5 == 5'd0)
        symbol_mask_word <= pm_read_data;
      else
        result_beat <= {readout_bits, result_beat[63:32]};
    end
  end

  // The symbol bits are taken one cycle after the segments arrive.
  logic        symbol_step;
  logic [15:0] symbol_bits;
  logic [15:0] symbol_picks;

  always_ff @(posedge clk_core) begin
    symbol_step <= readout_data && (readout_tag[1] % 5'd5 != 5'd0);
    symbol_bits <= readout_bits;
    symbol_picks <= symbol_mask_pair;
    if (state == S_BEST) begin
      symbol <= '0;
      symbol_count <= '0;
    end
    else if (symbol_step) begin
      logic [7:0] next_symbol;
      logic [3:0] next_count;
      next_symbol = symbol;
      next_count = symbol_count;
      for (int i = 0; i < 16; i++)
        if (symbol_picks[i]) begin
          next_symbol[next_count[2:0]] = symbol_bits[i];
          next_count = next_count + 4'd1;
        end
      symbol <= next_symbol;
      symbol_count <= next_count;
    end
  end

  // RESULT PORTS
  // The output registers run on the free clock, which reaches them before the gated clock does
  // and so leaves more of the output budget.
  always_ff @(posedge clk) begin
    if (reset) begin
      res_request <= 1'b0;
      res_valid <= 1'b0;
      res_last <= 1'b0;
    end
    else begin
      res_request <= (state_next == S_OFFER) && !(state == S_OFFER && res_grant_q);
      res_valid <= 1'b0;
      res_last <= 1'b0;
      if (state == S_OFFER && res_grant_q) begin
        res_valid <= 1'b1;
        res_data <= {56'd0, symbol};
        res_last <= !full;
      end
      if (state == S_SEND) begin
        res_valid <= 1'b1;
        res_data <= pm_read_data;
        res_last <= step == 7'd3;
      end
    end
  end

  always_ff @(posedge clk)
    ctl_busy <= rst_n_q & (ctl_start_q | ctl_start_d | (state != S_IDLE));

endmodule
