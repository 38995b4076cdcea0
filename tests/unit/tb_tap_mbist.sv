`timescale 1ns/1ps
// Unit testbench of the TAP, the BIST controller and one wrapper of each SRAM kind.
module tb_tap_mbist;
  import juneberry_pkg::*;

  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_MBIST_START = 4'b1000;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;
  localparam logic [3:0] IR_BYPASS = 4'b1111;
  localparam logic [3:0] IR_UNUSED = 4'b0101;

  localparam int PIPELINE_STAGES = 8;
  localparam int BUFFER_TAP = 8;         // broadcast stages to the 256x64
  localparam int TREE_TAP = 0;           // and to the 64x256
  localparam int PARTIAL_TAP = 3;        // and to the 64x64
  localparam int BUFFER_BIT = 0;
  localparam int TREE_BIT = 10;
  localparam int PARTIAL_BIT = 11;
  localparam int MARCH_OPERATIONS = 2560;
  localparam int RUN_CYCLES = MARCH_OPERATIONS + 2 * PIPELINE_STAGES + 12;

  // CLOCKS
  logic clk = 1'b0;
  logic tck = 1'b0;
  real  clk_half_ns;
  real  clk_period_ns;
  // tck is 20 ns until the sweep of core resets across the answer, which runs at each of its periods
  real  tck_period_ns = 20.0;

  initial begin
    real period_ns;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.952;
    clk_half_ns = period_ns / 2.0;
    clk_period_ns = period_ns;
    forever #(clk_half_ns) clk = ~clk;
  end

  initial begin
    forever #(tck_period_ns / 2.0) tck = ~tck;
  end

  // DESIGN UNDER TEST
  logic                 rst_n_pin = 1'b0;
  logic                 rst_n;
  logic                 trst_n = 1'b0;
  logic                 tms = 1'b1;
  logic                 tdi = 1'b0;
  logic                 tdo;
  logic                 tdo_en;
  logic                 codeword_in_flight = 1'b0;
  logic                 mbist_request;
  logic                 mbist_acknowledge;
  logic [2:0]           mbist_result;
  logic [FAIL_BITS-1:0] mbist_fail;
  logic                 bist_active;
  logic                 bist_clear;
  logic                 bist_valid;
  logic                 bist_write;
  logic                 bist_pattern;
  logic [7:0]           bist_address;
  logic [FAIL_BITS-1:0] sram_fail;

  reset_sync u_core_reset (
    .clk       (clk),
    .rst_n_in  (rst_n_pin),
    .test_mode (1'b0),
    .rst_n_out (rst_n)
  );

  jtag_tap u_tap (
    .tck               (tck),
    .trst_n            (trst_n),
    .test_mode         (1'b0),
    .tms               (tms),
    .tdi               (tdi),
    .tdo               (tdo),
    .tdo_en            (tdo_en),
    .mbist_request     (mbist_request),
    .mbist_acknowledge (mbist_acknowledge),
    .mbist_result      (mbist_result),
    .mbist_fail        (mbist_fail)
  );

  mbist_controller #(
    .PIPELINE_STAGES (PIPELINE_STAGES)
  ) u_mbist (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (1'b0),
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

  // BROADCAST PIPELINE
  typedef struct packed {
    logic       active;
    logic       clear;
    logic       valid;
    logic       write;
    logic       pattern;
    logic [7:0] address;
  } broadcast_t;

  broadcast_t           broadcast_source;
  broadcast_t           broadcast [1:PIPELINE_STAGES];
  broadcast_t           buffer_broadcast;
  broadcast_t           tree_broadcast;
  broadcast_t           partial_broadcast;
  logic [FAIL_BITS-1:0] collar_fail;
  logic [FAIL_BITS-1:0] fail_return [1:PIPELINE_STAGES];

  assign broadcast_source = '{bist_active, bist_clear, bist_valid, bist_write, bist_pattern, bist_address};
  assign buffer_broadcast = (BUFFER_TAP == 0) ? broadcast_source : broadcast[(BUFFER_TAP == 0) ? 1 : BUFFER_TAP];
  assign tree_broadcast = (TREE_TAP == 0) ? broadcast_source : broadcast[(TREE_TAP == 0) ? 1 : TREE_TAP];
  assign partial_broadcast = (PARTIAL_TAP == 0) ? broadcast_source : broadcast[(PARTIAL_TAP == 0) ? 1 : PARTIAL_TAP];
  assign sram_fail = fail_return[PIPELINE_STAGES];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int stage = 1; stage <= PIPELINE_STAGES; stage++) begin
        broadcast[stage] <= '0;
        fail_return[stage] <= '0;
      end
    end
    else begin
      broadcast[1] <= broadcast_source;
      fail_return[1] <= collar_fail;
      for (int stage = 2; stage <= PIPELINE_STAGES; stage++) begin
        broadcast[stage] <= broadcast[stage - 1];
        fail_return[stage] <= fail_return[stage - 1];
      end
    end
  end

  // SRAM WRAPPERS
  logic         buffer_enable = 1'b0;
  logic         buffer_ce = 1'b0;
  logic         buffer_we = 1'b0;
  logic [7:0]   buffer_address = '0;
  logic [63:0]  buffer_write_data = '0;
  logic [63:0]  buffer_read_data;
  logic         buffer_fail;
  logic         tree_enable = 1'b0;
  logic         tree_ce = 1'b0;
  logic         tree_we = 1'b0;
  logic [5:0]   tree_address = '0;
  logic [255:0] tree_write_data = '0;
  logic [255:0] tree_read_data;
  logic         tree_fail;
  logic         partial_enable = 1'b0;
  logic         partial_read_enable = 1'b0;
  logic [5:0]   partial_read_address = '0;
  logic [63:0]  partial_read_data;
  logic         partial_write_enable = 1'b0;
  logic [5:0]   partial_write_address = '0;
  logic [63:0]  partial_write_data = '0;
  logic         partial_fail;

  always_comb begin
    collar_fail = '0;
    collar_fail[BUFFER_BIT] = buffer_fail;
    collar_fail[TREE_BIT] = tree_fail;
    collar_fail[PARTIAL_BIT] = partial_fail;
  end

  sram_256x64 u_buffer (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .clock_enable (buffer_enable),
    .ce           (buffer_ce),
    .we           (buffer_we),
    .address      (buffer_address),
    .write_data   (buffer_write_data),
    .read_data    (buffer_read_data),
    .bist_active  (buffer_broadcast.active),
    .bist_clear   (buffer_broadcast.clear),
    .bist_valid   (buffer_broadcast.valid),
    .bist_write   (buffer_broadcast.write),
    .bist_pattern (buffer_broadcast.pattern),
    .bist_address (buffer_broadcast.address),
    .bist_fail    (buffer_fail)
  );

  sram_64x256 u_tree (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .clock_enable (tree_enable),
    .ce           (tree_ce),
    .we           (tree_we),
    .address      (tree_address),
    .write_data   (tree_write_data),
    .read_data    (tree_read_data),
    .bist_active  (tree_broadcast.active),
    .bist_clear   (tree_broadcast.clear),
    .bist_valid   (tree_broadcast.valid),
    .bist_write   (tree_broadcast.write),
    .bist_pattern (tree_broadcast.pattern),
    .bist_address (tree_broadcast.address),
    .bist_fail    (tree_fail)
  );

  rf_64x64 u_partial (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .clock_enable  (partial_enable),
    .read_enable   (partial_read_enable),
    .read_address  (partial_read_address),
    .read_data     (partial_read_data),
    .write_enable  (partial_write_enable),
    .write_address (partial_write_address),
    .write_data    (partial_write_data),
    .bist_active   (partial_broadcast.active),
    .bist_clear    (partial_broadcast.clear),
    .bist_valid    (partial_broadcast.valid),
    .bist_write    (partial_broadcast.write),
    .bist_pattern  (partial_broadcast.pattern),
    .bist_address  (partial_broadcast.address),
    .bist_fail     (partial_fail)
  );

  // RESULTS
  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("BENCH FAIL: %s at %0t", message, $time);
  endtask

  task automatic expect_equal(input string what, input logic [31:0] seen, input logic [31:0] wanted);
    if (seen !== wanted)
      fail($sformatf("%s is 0x%08h, expected 0x%08h", what, seen, wanted));
  endtask

  // FAULT INJECTION
  // A stuck-at-0 cell in the tree memory, word 37 bit 100
  logic inject_fault = 1'b0;

  always @(negedge clk) begin
    if (inject_fault)
      u_tree.u_macro.mem[37][100] = 1'b0;
  end

  // MARCH C- REFERENCE
  typedef struct packed {
    logic       write;
    logic       pattern;
    logic [7:0] address;
  } operation_t;

  operation_t march [MARCH_OPERATIONS];

  initial begin
    int position;
    position = 0;
    for (int address = 0; address < 256; address++)
      march[position++] = '{1'b1, 1'b0, 8'(address)};
    for (int element = 1; element <= 4; element++) begin
      logic read_value;
      read_value = (element == 2) || (element == 4);
      for (int step = 0; step < 256; step++) begin
        logic [7:0] address;
        address = (element >= 3) ? 8'(255 - step) : 8'(step);
        march[position++] = '{1'b0, read_value, address};
        march[position++] = '{1'b1, ~read_value, address};
      end
    end
    for (int address = 0; address < 256; address++)
      march[position++] = '{1'b0, 1'b0, 8'(address)};
  end

  // BROADCAST MONITOR
  int active_cycles = 0;
  int last_active_cycles = 0;
  int active_starts = 0;
  int operation_count = 0;
  int acknowledge_rises = 0;
  logic active_before = 1'b0;
  logic acknowledge_before = 1'b0;

  always @(posedge clk) begin
    if (bist_active) begin
      if (!active_before) begin
        active_starts++;
        active_cycles = 0;
        operation_count = 0;
      end
      active_cycles++;
    end
    else if (active_before)
      last_active_cycles = active_cycles;
    active_before = bist_active;

    if (mbist_acknowledge && !acknowledge_before)
      acknowledge_rises++;
    acknowledge_before = mbist_acknowledge;

    if (bist_valid) begin
      if (operation_count >= MARCH_OPERATIONS)
        fail("more March operations than March C- has");
      else if ({bist_write, bist_pattern, bist_address} !== march[operation_count])
        fail($sformatf("operation %0d is %b/%b/%0d", operation_count, bist_write, bist_pattern, bist_address));
      operation_count++;
    end
  end

  // TAP DRIVER
  task automatic tap_step(input logic tms_value, input logic tdi_value, output logic tdo_value);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
  endtask

  task automatic tap_idle(input int steps);
    logic unused;
    for (int step = 0; step < steps; step++)
      tap_step(1'b0, 1'b0, unused);
  endtask

  task automatic tap_reset();
    logic unused;
    for (int step = 0; step < 5; step++)
      tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
  endtask

  task automatic shift_ir(input logic [3:0] code, output logic [3:0] captured);
    logic bit_out;
    tap_step(1'b1, 1'b0, bit_out);
    tap_step(1'b1, 1'b0, bit_out);
    tap_step(1'b0, 1'b0, bit_out);
    tap_step(1'b0, 1'b0, bit_out);
    for (int position = 0; position < 4; position++) begin
      tap_step(position == 3, code[position], bit_out);
      captured[position] = bit_out;
      if (tdo_en !== 1'b1)
        fail("tdo_en low in Shift-IR");
    end
    tap_step(1'b1, 1'b0, bit_out);
    tap_step(1'b0, 1'b0, bit_out);
  endtask

  task automatic load_ir(input logic [3:0] code);
    logic [3:0] captured;
    shift_ir(code, captured);
    expect_equal("captured instruction", 32'(captured), 32'b0001);
  endtask

  task automatic shift_dr(input int width, input logic [31:0] data_in, output logic [31:0] data_out);
    logic bit_out;
    data_out = '0;
    tap_step(1'b1, 1'b0, bit_out);
    tap_step(1'b0, 1'b0, bit_out);
    tap_step(1'b0, 1'b0, bit_out);
    for (int position = 0; position < width; position++) begin
      tap_step(position == width - 1, data_in[position], bit_out);
      data_out[position] = bit_out;
      if (tdo_en !== 1'b1)
        fail("tdo_en low in Shift-DR");
    end
    tap_step(1'b1, 1'b0, bit_out);
    tap_step(1'b0, 1'b0, bit_out);
    if (tdo_en !== 1'b0)
      fail("tdo_en high outside the shift states");
  endtask

  task automatic read_idcode();
    logic [31:0] idcode;
    shift_dr(32, 32'h0, idcode);
    expect_equal("IDCODE", idcode, IDCODE_VALUE);
  endtask

  task automatic request_bist();
    logic [31:0] unused;
    load_ir(IR_MBIST_START);
    shift_dr(1, 32'h1, unused);
  endtask

  task automatic wait_for_answer(output logic [31:0] status);
    int polls;
    polls = 0;
    load_ir(IR_MBIST_STATUS);
    do begin
      shift_dr(32, 32'h0, status);
      polls++;
    end while (status[31] && polls < 100);
    if (status[31])
      fail("BIST request never answered");
    expect_equal("status zero field", 32'(status[27:25]), 32'h0);
  endtask

  task automatic check_run_length();
    if (last_active_cycles != RUN_CYCLES)
      fail($sformatf("bist_active high for %0d cycles, expected %0d", last_active_cycles, RUN_CYCLES));
    if (operation_count != MARCH_OPERATIONS)
      fail($sformatf("%0d March operations, expected %0d", operation_count, MARCH_OPERATIONS));
  endtask

  // FUNCTIONAL ACCESS
  task automatic clk_cycles(input int cycles);
    repeat (cycles) @(posedge clk);
    @(negedge clk);
  endtask

  task automatic functional_access(input logic [63:0] seed);
    buffer_enable = 1'b1;
    tree_enable = 1'b1;
    partial_enable = 1'b1;
    clk_cycles(2);

    for (int word = 0; word < 4; word++) begin
      buffer_ce = 1'b1;
      buffer_we = 1'b1;
      buffer_address = 8'(word * 61);
      buffer_write_data = seed ^ 64'(word);
      tree_ce = 1'b1;
      tree_we = 1'b1;
      tree_address = 6'(word * 13);
      tree_write_data = {4{seed ^ 64'(word * 3)}};
      partial_write_enable = 1'b1;
      partial_write_address = 6'(word * 7);
      partial_write_data = ~seed ^ 64'(word);
      clk_cycles(1);
    end
    buffer_ce = 1'b0;
    tree_ce = 1'b0;
    partial_write_enable = 1'b0;

    for (int word = 0; word < 4; word++) begin
      buffer_ce = 1'b1;
      buffer_we = 1'b0;
      buffer_address = 8'(word * 61);
      tree_ce = 1'b1;
      tree_we = 1'b0;
      tree_address = 6'(word * 13);
      partial_read_enable = 1'b1;
      partial_read_address = 6'(word * 7);
      clk_cycles(1);
      expect_equal("256x64 read", 32'(buffer_read_data), 32'(seed ^ 64'(word)));
      expect_equal("64x256 read", 32'(tree_read_data[223:192]), 32'(seed ^ 64'(word * 3)));
      expect_equal("64x64 read", 32'(partial_read_data), 32'(~seed ^ 64'(word)));
    end
    buffer_ce = 1'b0;
    tree_ce = 1'b0;
    partial_read_enable = 1'b0;

    // Read data is held while the memories are idle and their clocks stopped
    buffer_enable = 1'b0;
    tree_enable = 1'b0;
    partial_enable = 1'b0;
    clk_cycles(5);
    expect_equal("256x64 held", 32'(buffer_read_data), 32'(seed ^ 64'd3));
    expect_equal("64x64 held", 32'(partial_read_data), 32'(~seed ^ 64'd3));
  endtask

  task automatic expect_cleared();
    buffer_enable = 1'b1;
    partial_enable = 1'b1;
    clk_cycles(2);
    buffer_ce = 1'b1;
    buffer_we = 1'b0;
    buffer_address = 8'd200;
    partial_read_enable = 1'b1;
    partial_read_address = 6'd50;
    clk_cycles(1);
    buffer_ce = 1'b0;
    partial_read_enable = 1'b0;
    expect_equal("256x64 after a run", 32'(buffer_read_data >> 32), 32'h0);
    expect_equal("64x64 after a run", 32'(partial_read_data), 32'h0);
    buffer_enable = 1'b0;
    partial_enable = 1'b0;
    clk_cycles(2);
  endtask

  task automatic expect_gates_closed();
    int edges;
    edges = 0;
    fork
      begin
        repeat (4) @(posedge u_buffer.gated_clk or posedge u_tree.gated_clk or posedge u_partial.gated_clk or posedge u_mbist.run_clk)
          edges++;
      end
      clk_cycles(8);
    join_any
    disable fork;
    if (edges != 0)
      fail("a clock gate is open while the memories are idle");
  endtask

  // CORE RESET ACROSS THE ANSWER
  // A run from idle, with a core reset of ten cycles at rst_n_pin that starts at each clk cycle from a few cycles
  // before the acknowledge rises to a few past the third tck cycle after it. Each answer is read once the request is
  // answered and again 2 us later: bit 31 low, and the run's own answer (result 1 with flags 0, or 2 with the
  // planted fault's flag alone) or result 4 with flags 0, with no run after the reset.
  localparam int ANSWER_RESET_CYCLES = 10;
  localparam int EARLY_CYCLES = 4;
  real answer_tck_ns [2] = '{20.0, 49.0};

  task automatic reset_across_answer(input bit fault);
    int          last_offset;
    int          answered;
    int          aborted;
    int          starts;
    logic [2:0]  own_result;
    logic [31:0] own_flags;
    logic [31:0] first_status;
    logic [31:0] later_status;
    own_result = fault ? BIST_RESULT_FAIL : BIST_RESULT_PASS;
    own_flags = fault ? (32'(1) << TREE_BIT) : 32'h0;
    last_offset = int'($ceil(3.0 * tck_period_ns / clk_period_ns)) + EARLY_CYCLES;
    answered = 0;
    aborted = 0;
    for (int offset = -EARLY_CYCLES; offset <= last_offset; offset++) begin
      inject_fault = fault;
      request_bist();
      wait (bist_active === 1'b1);
      @(posedge clk);
      // bist_active falls, and the acknowledge rises, RUN_CYCLES edges after the edge that raised bist_active
      repeat (RUN_CYCLES - 1 + offset) @(posedge clk);
      @(negedge clk);
      rst_n_pin = 1'b0;
      clk_cycles(ANSWER_RESET_CYCLES);
      starts = active_starts;
      rst_n_pin = 1'b1;
      wait_for_answer(first_status);
      inject_fault = 1'b0;
      #2us;
      load_ir(IR_MBIST_STATUS);
      shift_dr(32, 32'h0, later_status);
      if (first_status[31] !== 1'b0)
        fail($sformatf("reset %0d cycles after the acknowledge: request still pending", offset));
      else if (first_status[30:28] === own_result && 32'(first_status[24:0]) === own_flags)
        answered++;
      else if (first_status[30:28] === BIST_RESULT_ABORTED && first_status[24:0] === '0)
        aborted++;
      else
        fail($sformatf("reset %0d cycles after the acknowledge (tck %0.1f ns): MBIST_STATUS %08h", offset,
                       tck_period_ns, first_status));
      expect_equal($sformatf("MBIST_STATUS 2 us after the answer of a reset %0d cycles after the acknowledge",
                             offset), later_status, first_status);
      if (active_starts != starts)
        fail($sformatf("a run started after the reset %0d cycles after the acknowledge", offset));
    end
    $display("core reset across the answer%s at tck %0.1f ns: %0d answered with the run's result, %0d aborted",
             fault ? " with a stuck cell" : "", tck_period_ns, answered, aborted);
  endtask

  // SEQUENCE
  logic [31:0] status;
  logic [31:0] bypass_out;
  int          starts_before;
  int          acknowledges_before;

  initial begin
    // Both resets, and tdo_en quiet under trst_n
    repeat (4) @(posedge tck);
    if (tdo_en !== 1'b0)
      fail("tdo_en not low during the TAP reset");
    clk_cycles(12);
    rst_n_pin = 1'b1;
    trst_n = 1'b1;

    // IDCODE from Test-Logic-Reset with no instruction loaded
    tap_idle(3);
    read_idcode();

    // BYPASS and an unused code
    load_ir(IR_BYPASS);
    shift_dr(8, 32'hA5, bypass_out);
    expect_equal("BYPASS", bypass_out[7:0], 8'h4A);
    load_ir(IR_UNUSED);
    shift_dr(8, 32'h3C, bypass_out);
    expect_equal("unused code", bypass_out[7:0], 8'h78);
    load_ir(IR_IDCODE);
    read_idcode();

    // Status after the TAP reset
    load_ir(IR_MBIST_STATUS);
    shift_dr(32, 32'h0, status);
    expect_equal("status after reset", status, 32'h0);

    // Functional access through the wrappers, with the gates closed after it
    functional_access(64'h0123_4567_89AB_CDEF);
    expect_gates_closed();

    // BIST from idle passes
    request_bist();
    wait_for_answer(status);
    expect_equal("result of a clean run", 32'(status[30:28]), 32'(BIST_RESULT_PASS));
    expect_equal("fail flags of a clean run", 32'(status[24:0]), 32'h0);
    check_run_length();
    expect_gates_closed();

    // March C- leaves every word at zero, and the wrappers work after a run
    expect_cleared();
    functional_access(64'hFEDC_BA98_7654_3210);

    // A stuck cell in the tree memory fails that memory alone
    inject_fault = 1'b1;
    request_bist();
    wait_for_answer(status);
    inject_fault = 1'b0;
    expect_equal("result with a stuck cell", 32'(status[30:28]), 32'(BIST_RESULT_FAIL));
    expect_equal("fail flags with a stuck cell", 32'(status[24:0]), 32'(1) << TREE_BIT);
    check_run_length();

    // Refused while a codeword is in flight, and the flags stay
    codeword_in_flight = 1'b1;
    starts_before = active_starts;
    request_bist();
    wait_for_answer(status);
    expect_equal("result while in flight", 32'(status[30:28]), 32'(BIST_RESULT_REFUSED));
    expect_equal("fail flags after a refusal", 32'(status[24:0]), 32'(1) << TREE_BIT);
    if (active_starts != starts_before)
      fail("a refused request started a run");
    codeword_in_flight = 1'b0;

    // A clean run clears the flags of the failing one
    request_bist();
    wait_for_answer(status);
    expect_equal("result of a rerun", 32'(status[30:28]), 32'(BIST_RESULT_PASS));
    expect_equal("fail flags of a rerun", 32'(status[24:0]), 32'h0);
    check_run_length();

    // Core reset during a run aborts it, and the pending request is answered
    request_bist();
    wait (bist_active === 1'b1);
    clk_cycles(1000);
    rst_n_pin = 1'b0;
    clk_cycles(3);
    if (bist_active !== 1'b0)
      fail("bist_active still high three cycles into a core reset");
    clk_cycles(7);
    starts_before = active_starts;
    rst_n_pin = 1'b1;
    wait_for_answer(status);
    expect_equal("result after a core reset", 32'(status[30:28]), 32'(BIST_RESULT_ABORTED));
    expect_equal("fail flags after a core reset", 32'(status[24:0]), 32'h0);
    clk_cycles(3000);
    if (active_starts != starts_before)
      fail("a request pending at the end of a core reset started a run");

    // TAP reset during a run: the run completes with no acknowledge, and a
    // request made before its end gets a run of its own
    starts_before = active_starts;
    acknowledges_before = acknowledge_rises;
    request_bist();
    wait (bist_active === 1'b1);
    @(negedge tck);
    tms = 1'b1;
    @(negedge tck);
    tms = 1'b0;
    @(negedge tck);
    @(negedge tck);
    #1;
    if (tdo_en !== 1'b1)
      fail("tdo_en low in Shift-DR before the TAP reset");
    #3;
    trst_n = 1'b0;
    #1;
    if (tdo_en !== 1'b0)
      fail("tdo_en not low at once when trst_n falls");
    repeat (3) @(posedge tck);
    #3;
    trst_n = 1'b1;
    tap_idle(3);
    read_idcode();
    load_ir(IR_MBIST_STATUS);
    shift_dr(32, 32'h0, status);
    expect_equal("status after a TAP reset", status, 32'h0);
    if (bist_active !== 1'b1)
      fail("the run ended before the second request");
    request_bist();
    wait (bist_active === 1'b0);
    clk_cycles(1);
    if (acknowledge_rises != acknowledges_before)
      fail("a run whose request was dropped was acknowledged");
    if (last_active_cycles != RUN_CYCLES)
      fail($sformatf("run across a TAP reset took %0d cycles", last_active_cycles));
    wait_for_answer(status);
    expect_equal("result after a TAP reset", 32'(status[30:28]), 32'(BIST_RESULT_PASS));
    expect_equal("fail flags after a TAP reset", 32'(status[24:0]), 32'h0);
    if (active_starts != starts_before + 2)
      fail($sformatf("%0d runs across the TAP reset, expected 2", active_starts - starts_before));
    check_run_length();
    expect_gates_closed();

    foreach (answer_tck_ns[i]) begin
      @(negedge tck);
      tck_period_ns = answer_tck_ns[i];
      reset_across_answer(1'b0);
      reset_across_answer(1'b1);
    end
    expect_gates_closed();

    if (errors == 0)
      $display("BENCH PASS");
    else
      $fatal(1, "BENCH FAIL: %0d errors", errors);
    $finish;
  end

  // WATCHDOG
  initial begin
    #20ms;
    $fatal(1, "BENCH FAIL: watchdog");
  end

endmodule
