`timescale 1ns / 1ps

// Self-checking top-level testbench of juneberry_ecc and its derivatives.
`ifndef JUNEBERRY_TOP
`define JUNEBERRY_TOP juneberry_ecc
`endif

module tb_juneberry_ecc;

  import juneberry_pkg::ROW_DECODERS;
  import juneberry_pkg::SCAN_CHAINS;

  // TOP UNDER TEST
  localparam string TOP_NAME = `"`JUNEBERRY_TOP`";
  localparam int TOP_ROW_DECODERS = TOP_NAME == "juneberry_ecc_x4" ? 4 : 2;

  // SIZES AND LIMITS
  localparam int STIMULUS_DEPTH = 8192;
  localparam int DATA_DEPTH = 2048;
  localparam int STATUS_DEPTH = 256;
  localparam int COUNT_DEPTH = 32;
  localparam int CODEWORD_OUTPUT_BEATS = 256;
  localparam int CODEWORD_PACKET_BEATS = 1025;
  localparam longint WATCHDOG_CYCLES = 200000;
  localparam longint RUN_CYCLES = 3000000;
  localparam int IDLE_CYCLES = 20000;
  localparam int RELEASE_CYCLES = 100;          // first beat after a core reset
  localparam int WAKE_RESET_CYCLES = 500;       // from the last beat of a codeword to the core reset in its rows
  localparam int GRANT_CYCLES = 2000;
  localparam int BIST_MIN_CYCLES = 2560;        // March C- makes ten passes over a 256-word SRAM
  localparam int BIST_POLLS = 100;
  localparam int ANSWER_RESET_DELAY = 47;       // clk cycles from in_ready's rise after a run to a core reset
  localparam logic [67:0] EMPTY_BEAT = {4'hF, 64'd0};
  localparam logic [35:0] EMPTY_STATUS = {4'hF, 32'd0};
  localparam logic [3:0] KIND_DECODED = 4'd1;

  // TAP
  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_MBIST_START = 4'b1000;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;
  localparam logic [3:0] IR_BYPASS = 4'b1111;
  localparam logic [31:0] IDCODE = TOP_NAME == "juneberry_ecc_x4" ? 32'h1EC0_4001 : 32'h1EC0_0001;
  localparam logic [2:0] RESULT_NONE = 3'd0;
  localparam logic [2:0] RESULT_PASS = 3'd1;
  localparam logic [2:0] RESULT_FAIL = 3'd2;
  localparam logic [2:0] RESULT_REFUSED = 3'd3;
  localparam logic [2:0] RESULT_ABORTED = 3'd4;

  // READY PATTERNS
  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_STALLS = 2;

  // DUT PORTS
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        in_valid = 1'b0;
  logic        in_ready;
  logic [63:0] in_data = '0;
  logic        in_last = 1'b0;
  logic        out_valid;
  logic        out_ready = 1'b0;
  logic [63:0] out_data;
  logic        out_last;
  logic        sts_valid;
  logic        sts_ready = 1'b0;
  logic [31:0] sts_data;
  logic        tck;
  logic        tms;
  logic        tdi;
  logic        trst_n = 1'b1;
  logic        tdo;
  logic        tdo_en;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  `JUNEBERRY_TOP dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (in_valid),
    .in_ready  (in_ready),
    .in_data   (in_data),
    .in_last   (in_last),
    .out_valid (out_valid),
    .out_ready (out_ready),
    .out_data  (out_data),
    .out_last  (out_last),
    .sts_valid (sts_valid),
    .sts_ready (sts_ready),
    .sts_data  (sts_data),
    .tck       (tck),
    .tms       (tms),
    .tdi       (tdi),
    .trst_n    (trst_n),
    .tdo       (tdo),
    .tdo_en    (tdo_en),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // TAP MASTER
  logic tap_enable = 1'b1;

  tb_tap_driver tap (
    .enable (tap_enable),
    .tck    (tck),
    .tms    (tms),
    .tdi    (tdi),
    .tdo    (tdo),
    .tdo_en (tdo_en)
  );

  // HANDSHAKE RULES
  tb_stream_rules out_rules (
    .clk     (clk),
    .enable  (rst_n),
    .valid   (out_valid),
    .ready   (out_ready),
    .payload ({out_last, out_data})
  );

  tb_stream_rules sts_rules (
    .clk     (clk),
    .enable  (rst_n),
    .valid   (sts_valid),
    .ready   (sts_ready),
    .payload ({33'd0, sts_data})
  );

  // RUN SETTINGS
  string test_name = "workload";
  string case_root = "tests/cases";
  string case_folder;
  int seed = 1;
  real period_ns = 0.952;
  bit failed = 1'b0;

  // CLOCK AND CYCLE COUNT
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  longint cycle = 0;
  bit core_reset_acted = 1'b0;

  always @(posedge clk)
    cycle <= cycle + 1;

  // Only the first failure is reported, and the run stops at the end of its time step.
  function automatic void fail(input string message);
    if (failed)
      return;
    failed = 1'b1;
    $display("BENCH FAIL: %s (test %s, cycle %0d, %0.1f ns)", message, test_name, cycle, $realtime);
    $finish;
  endfunction

  // SOURCE AND SINK STATE
  bit source_run = 1'b0;
  bit source_gaps = 1'b0;
  int source_index = 0;
  int source_stop_at = STIMULUS_DEPTH;
  int gap_cycles = 0;
  bit packet_start = 1'b1;
  longint header_cycles [$];
  realtime header_times [$];
  int data_index = 0;
  int status_index = 0;
  int out_mode = READY_ALWAYS;
  int sts_mode = READY_ALWAYS;
  int out_hold = 0;
  int sts_hold = 0;
  int out_stop_at = DATA_DEPTH;
  bit outputs_forbidden = 1'b0;
  longint decoded_cycles [$];
  realtime decoded_times [$];

  // CASE FILES
  logic [67:0] stimulus [STIMULUS_DEPTH];
  logic [67:0] expected_data [DATA_DEPTH];
  logic [35:0] expected_status [STATUS_DEPTH];
  logic [35:0] counts [COUNT_DEPTH];
  int phase = 0;
  int stimulus_count = 0;
  int data_count = 0;
  int status_count = 0;

  function automatic void require_file(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      fail({"cannot read ", path});
    else
      $fclose(handle);
  endfunction

  task automatic load_counts(input int phases);
    string path;
    path = {case_folder, "/counts.hex"};
    require_file(path);
    foreach (counts[i])
      counts[i] = EMPTY_STATUS;
    $readmemh(path, counts);
    for (int i = 0; i < 3 * phases; i++)
      if (counts[i][35:32] != 4'd0)
        fail($sformatf("%s holds fewer than %0d phases", path, phases));
    if (counts[3 * phases][35:32] == 4'd0)
      fail($sformatf("%s holds more than %0d phases", path, phases));
  endtask

  // Every file must hold exactly the stated number of lines, so the entry
  // after the last one must still be empty.
  task automatic load_phase(input int number);
    string prefix;
    prefix = $sformatf("%s/phase%0d_", case_folder, number);
    phase = number;
    stimulus_count = int'(counts[3 * number][31:0]);
    data_count = int'(counts[3 * number + 1][31:0]);
    status_count = int'(counts[3 * number + 2][31:0]);
    if (stimulus_count >= STIMULUS_DEPTH || data_count >= DATA_DEPTH || status_count >= STATUS_DEPTH)
      fail($sformatf("phase %0d is larger than the testbench holds", number));

    foreach (stimulus[i])
      stimulus[i] = EMPTY_BEAT;
    foreach (expected_data[i])
      expected_data[i] = EMPTY_BEAT;
    foreach (expected_status[i])
      expected_status[i] = EMPTY_STATUS;
    require_file({prefix, "stimulus.hex"});
    require_file({prefix, "data.hex"});
    require_file({prefix, "status.hex"});
    $readmemh({prefix, "stimulus.hex"}, stimulus);
    $readmemh({prefix, "data.hex"}, expected_data);
    $readmemh({prefix, "status.hex"}, expected_status);

    for (int i = 0; i < stimulus_count; i++)
      if (stimulus[i][67:65] != 3'd0)
        fail($sformatf("%sstimulus.hex: line %0d missing or not a beat", prefix, i));
    for (int i = 0; i < data_count; i++)
      if (expected_data[i][67:65] != 3'd0)
        fail($sformatf("%sdata.hex: line %0d missing or not a beat", prefix, i));
    for (int i = 0; i < status_count; i++)
      if (expected_status[i][35:32] != 4'd0)
        fail($sformatf("%sstatus.hex: line %0d missing", prefix, i));
    if (stimulus[stimulus_count] != EMPTY_BEAT || expected_data[data_count] != EMPTY_BEAT
        || expected_status[status_count] != EMPTY_STATUS)
      fail($sformatf("phase %0d files hold more lines than counts.hex states", number));

    source_run = 1'b0;
    source_index = 0;
    packet_start = 1'b1;
    data_index = 0;
    status_index = 0;
    $display("phase %0d: %0d input beats, %0d output beats, %0d status words",
             number, stimulus_count, data_count, status_count);
  endtask

  // INPUT SOURCE
  always @(posedge clk) begin
    if (in_valid && in_ready) begin
      if (packet_start) begin
        header_cycles.push_back(cycle);
        header_times.push_back($realtime);
      end
      packet_start = in_last;
      source_index = source_index + 1;
    end

    // a beat that was not taken stays as it is
    if (!in_valid || in_ready) begin
      if (!source_run || source_index >= stimulus_count || source_index >= source_stop_at) begin
        in_valid <= 1'b0;
      end else if (gap_cycles > 0) begin
        gap_cycles = gap_cycles - 1;
        in_valid <= 1'b0;
      end else begin
        in_valid <= 1'b1;
        in_last <= stimulus[source_index][64];
        in_data <= stimulus[source_index][63:0];
        if (source_gaps && $urandom_range(3, 0) == 0)
          gap_cycles = $urandom_range(4, 1);
      end
    end
  end

  // OUTPUT AND STATUS SINKS
  function automatic logic draw_ready(input int mode, inout int hold);
    if (mode == READY_ALWAYS)
      return 1'b1;
    if (mode == READY_RANDOM)
      return $urandom_range(3, 0) != 0;
    if (hold > 0) begin
      hold = hold - 1;
      return 1'b0;
    end
    if ($urandom_range(99, 0) == 0) begin
      hold = $urandom_range(600, 20);
      return 1'b0;
    end
    return $urandom_range(1, 0) == 1;
  endfunction

  // Outputs are judged only once the first core reset has acted, because a
  // random start state may offer a beat before the synchronizer asserts.
  always @(posedge clk) begin
    if (outputs_forbidden && out_valid === 1'b1)
      fail("out_valid after the core reset before any new codeword could be decoded");

    if (core_reset_acted && out_valid && out_ready) begin
      if (data_index >= data_count)
        fail($sformatf("phase %0d: output beat %0d (%h %h) beyond the %0d expected",
                       phase, data_index, out_last, out_data, data_count));
      else if ({out_last, out_data} !== expected_data[data_index][64:0])
        fail($sformatf("phase %0d: output beat %0d is %h %h, expected %h %h", phase, data_index,
                       out_last, out_data, expected_data[data_index][64], expected_data[data_index][63:0]));
      data_index = data_index + 1;
    end

    if (core_reset_acted && sts_valid && sts_ready) begin
      if (status_index >= status_count)
        fail($sformatf("phase %0d: status word %0d (%h) beyond the %0d expected",
                       phase, status_index, sts_data, status_count));
      else if (sts_data !== expected_status[status_index][31:0])
        fail($sformatf("phase %0d: status word %0d is %h, expected %h",
                       phase, status_index, sts_data, expected_status[status_index][31:0]));
      if (sts_data[31:28] == KIND_DECODED) begin
        decoded_cycles.push_back(cycle);
        decoded_times.push_back($realtime);
      end
      status_index = status_index + 1;
    end

    out_ready <= draw_ready(out_mode, out_hold) && data_index < out_stop_at;
    sts_ready <= draw_ready(sts_mode, sts_hold);
  end

  // WATCHDOG
  longint last_progress = 0;
  bit watchdog_paused = 1'b0;

  always @(posedge clk) begin
    if ((in_valid && in_ready) || (out_valid && out_ready) || (sts_valid && sts_ready) || watchdog_paused)
      last_progress <= cycle;
    else if (cycle - last_progress > WATCHDOG_CYCLES)
      fail($sformatf("no transfer for %0d cycles", WATCHDOG_CYCLES));
    if (cycle > RUN_CYCLES)
      fail($sformatf("run longer than %0d cycles", RUN_CYCLES));
  end

  // RESET BEHAVIOUR AND UNKNOWN VALUES
  int reset_edges = 0;
  bit tap_reset_acted = 1'b0;
  realtime trst_fall_time = 0.0;

  always @(posedge clk) begin
    reset_edges <= rst_n ? 0 : reset_edges + 1;
    if (!rst_n && reset_edges >= 2)
      core_reset_acted <= 1'b1;
  end

  always @(negedge trst_n)
    trst_fall_time = $realtime;

  always @(negedge clk) begin
    if (!rst_n && reset_edges >= 3 && {in_ready, out_valid, sts_valid} !== 3'b000)
      fail($sformatf("in_ready, out_valid, sts_valid are %b %0d edges after rst_n fell",
                     {in_ready, out_valid, sts_valid}, reset_edges));
    if (core_reset_acted && $isunknown({in_ready, out_valid, sts_valid}))
      fail($sformatf("unknown handshake output: in_ready %b out_valid %b sts_valid %b",
                     in_ready, out_valid, sts_valid));
    if (core_reset_acted && out_valid && $isunknown({out_last, out_data}))
      fail("unknown output beat while out_valid");
    if (core_reset_acted && sts_valid && $isunknown(sts_data))
      fail("unknown status word while sts_valid");
    if (tap_reset_acted && $isunknown(tdo_en))
      fail("tdo_en unknown");
    if (!trst_n && $realtime - trst_fall_time > 1.0 && tdo_en !== 1'b0)
      fail("tdo_en high while trst_n is low");
  end

  // COMMON STEPS
  task automatic clock_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic start_source(input bit immediate);
    if (!immediate)
      @(negedge clk);
    source_index = 0;
    gap_cycles = 0;
    source_run = 1'b1;
    if (immediate && stimulus_count > 0) begin
      in_valid <= 1'b1;
      in_last <= stimulus[0][64];
      in_data <= stimulus[0][63:0];
    end
  endtask

  task automatic wait_source();
    wait (source_index == stimulus_count);
  endtask

  task automatic wait_outputs();
    wait (data_index == data_count && status_index == status_count);
  endtask

  // Index of the given occurrence (from 0) of a status kind in the expected words of the phase
  function automatic int status_position(input logic [3:0] kind, input int occurrence);
    int seen;
    seen = 0;
    for (int i = 0; i < status_count; i++)
      if (expected_status[i][31:28] == kind) begin
        if (seen == occurrence)
          return i;
        seen = seen + 1;
      end
    fail($sformatf("phase %0d expects fewer than %0d status words of kind %0d", phase, occurrence + 1, kind));
    return 0;
  endfunction

  task automatic finish_phase();
    wait_source();
    wait_outputs();
    clock_cycles(200);
    $display("phase %0d complete at cycle %0d", phase, cycle);
  endtask

  task automatic assert_core_reset();
    @(negedge clk);
    if (in_valid)
      fail("core reset requested while the source holds a beat");
    rst_n = 1'b0;
  endtask

  // The source offers the next phase's first beat in the cycle in which
  // rst_n rises, and the beat must be taken soon after the synchronizer.
  task automatic release_core_reset(input int next_phase);
    longint released;
    @(negedge clk);
    load_phase(next_phase);
    rst_n = 1'b1;
    start_source(1'b1);
    released = cycle;
    while (source_index == 0 && stimulus_count > 0) begin
      @(posedge clk);
      if (cycle - released > RELEASE_CYCLES)
        fail($sformatf("first beat not taken %0d cycles after the core reset", RELEASE_CYCLES));
    end
  endtask

  task automatic check_idcode(input bit scan_instruction, input string when);
    logic [31:0] value;
    if (scan_instruction)
      tap.instruction(IR_IDCODE);
    tap.scan_dr(32, 32'd0, value);
    if (value !== IDCODE)
      fail($sformatf("IDCODE %h %s, expected %h", value, when, IDCODE));
    $display("IDCODE %h %s", value, when);
  endtask

  // IDCODE through the Pause states, with the instruction also scanned through Pause-IR
  task automatic check_paused_scans();
    logic [31:0] value;
    int parts [3] = '{0, 13, 32};
    for (int i = 0; i < 3; i++) begin
      tap.scan_paused(1'b1, 4, (i == 0) ? 0 : 4, {28'd0, IR_IDCODE}, value);
      if (value[3:0] !== 4'b0001)
        fail($sformatf("instruction register captured %b through Pause-IR", value[3:0]));
      tap.scan_paused(1'b0, 32, parts[i], 32'd0, value);
      if (value !== IDCODE)
        fail($sformatf("IDCODE %h through Pause-DR after %0d bits, expected %h", value, parts[i], IDCODE));
    end
  endtask

  task automatic check_bypass();
    logic [31:0] value;
    logic [8:0] pattern;
    pattern = 9'b1_0110_1001;
    tap.instruction(IR_BYPASS);
    tap.scan_dr(9, {23'd0, pattern}, value);
    if (value[8:0] !== {pattern[7:0], 1'b0})
      fail($sformatf("BYPASS shifted out %b for %b", value[8:0], pattern));
  endtask

  // MEMORY BIST THROUGH THE TAP
  task automatic bist_request();
    logic [31:0] unused;
    tap.instruction(IR_MBIST_START);
    tap.scan_dr(1, 32'd1, unused);
  endtask

  task automatic bist_status(output logic [31:0] status);
    tap.instruction(IR_MBIST_STATUS);
    tap.scan_dr(32, 32'd0, status);
  endtask

  // SRAM fail flags that a run expects where they are known: none, unless the SRAM models hold a planted fault
  logic [24:0] expected_flags = '0;

  // Polls until the request is answered with a result other than the last one.
  task automatic bist_expect(input logic [2:0] previous, input logic [2:0] result, input bit flags_known);
    logic [31:0] status;
    int polls;
    tap.instruction(IR_MBIST_STATUS);
    polls = 0;
    do begin
      tap.scan_dr(32, 32'd0, status);
      polls = polls + 1;
      if (polls > BIST_POLLS)
        fail($sformatf("MBIST_STATUS unanswered after %0d reads, last %h", BIST_POLLS, status));
    end while (status[31] !== 1'b0 || status[30:28] === previous);
    $display("MBIST_STATUS %h after %0d reads", status, polls);
    if (status[30:28] !== result)
      fail($sformatf("BIST result %0d, expected %0d", status[30:28], result));
    if (status[27:25] !== 3'd0)
      fail($sformatf("MBIST_STATUS bits 27:25 are %b", status[27:25]));
    if (flags_known && status[24:0] !== expected_flags)
      fail($sformatf("SRAM fail flags %h, expected %h", status[24:0], expected_flags));
  endtask

  // After a core reset while the acknowledge of a passing run is high, MBIST_STATUS reads that run's answer once
  // the request is answered, and again 2 us later.
  task automatic bist_answer_stands();
    logic [31:0] status;
    logic [31:0] later;
    int polls;
    tap.instruction(IR_MBIST_STATUS);
    polls = 0;
    do begin
      tap.scan_dr(32, 32'd0, status);
      polls = polls + 1;
      if (polls > BIST_POLLS)
        fail($sformatf("MBIST_STATUS unanswered after %0d reads, last %h", BIST_POLLS, status));
    end while (status[31] !== 1'b0);
    #2us;
    tap.scan_dr(32, 32'd0, later);
    $display("MBIST_STATUS %h after a core reset while the acknowledge was high, %h 2 us later", status, later);
    if (status !== {1'b0, RESULT_PASS, 28'd0})
      fail($sformatf("MBIST_STATUS %h after a core reset while the acknowledge was high, expected %h", status,
                     {1'b0, RESULT_PASS, 28'd0}));
    if (later !== status)
      fail($sformatf("MBIST_STATUS %h 2 us after the answer, read first as %h", later, status));
  endtask

  task automatic wait_grant(output longint granted);
    longint requested;
    requested = cycle;
    while (in_ready !== 1'b0) begin
      @(posedge clk);
      if (cycle - requested > GRANT_CYCLES)
        fail("in_ready still high after the BIST request");
    end
    granted = cycle;
  endtask

  task automatic wait_bist_end(input longint granted);
    while (in_ready !== 1'b1)
      @(posedge clk);
    $display("in_ready low for %0d cycles during the BIST run", cycle - granted);
    if (cycle - granted < BIST_MIN_CYCLES)
      fail($sformatf("in_ready low for only %0d cycles of a BIST run", cycle - granted));
  endtask

  // RUNS
  task automatic run_workload();
    real interval;
    int decoded;
    load_counts(1);
    load_phase(0);
    start_source(1'b0);
    finish_phase();

    decoded = decoded_cycles.size();
    if (decoded < 2)
      fail($sformatf("%0d decoded codewords, the workload needs at least two", decoded));
    interval = real'(decoded_cycles[decoded - 1] - decoded_cycles[0]) / real'(decoded - 1);
    $display("last codeword header taken at cycle %0d, first decoded status at cycle %0d",
             header_cycles[header_cycles.size() - 1], decoded_cycles[0]);
    for (int i = 1; i < decoded; i++)
      $display("codeword %0d: %0d cycles after the previous one", i, decoded_cycles[i] - decoded_cycles[i - 1]);
    $display("FIGURE stage_cycles %0d", longint'(interval / 4.0 + 0.5));
    $display("FIGURE row_decoders %0d", ROW_DECODERS);
    $display("FIGURE steady_start_ns %0.1f", decoded_times[0]);
    $display("FIGURE steady_end_ns %0.1f", decoded_times[decoded - 1]);
  endtask

  task automatic run_quarter();
    int decode_cycles;
    realtime start_time;
    load_counts(1);
    load_phase(0);
    source_gaps = 1'b1;
    start_source(1'b0);
    wait_source();
    wait_outputs();

    if (decoded_cycles.size() != 1)
      fail($sformatf("%0d decoded codewords, the quarter load needs one", decoded_cycles.size()));
    decode_cycles = int'(decoded_cycles[0] - header_cycles[header_cycles.size() - 1]);
    start_time = header_times[header_times.size() - 1];
    watchdog_paused = 1'b1;
    clock_cycles(3 * decode_cycles);
    watchdog_paused = 1'b0;
    $display("FIGURE decode_cycles %0d", decode_cycles);
    $display("FIGURE quarter_start_ns %0.1f", start_time);
    $display("FIGURE quarter_end_ns %0.1f", $realtime);
  endtask

  task automatic run_paths();
    load_counts(1);
    load_phase(0);
    start_source(1'b0);
    finish_phase();
  endtask

  task automatic run_idle();
    realtime start_time;
    load_counts(1);
    load_phase(0);
    source_gaps = 1'b1;
    start_source(1'b0);
    finish_phase();

    start_time = $realtime;
    clock_cycles(IDLE_CYCLES);
    $display("FIGURE idle_start_ns %0.1f", start_time);
    $display("FIGURE idle_end_ns %0.1f", $realtime);
  endtask

  task automatic run_resets();
    int decoded_before;
    longint granted;
    tap.leave_reset();
    load_counts(4);
    load_phase(0);
    start_source(1'b0);
    wait_source();
    wait_outputs();

    // Codeword A is decoding and codeword B is half sent
    assert_core_reset();
    fork
      check_idcode(1'b1, "while rst_n is low");
      clock_cycles(10);
    join
    release_core_reset(1);

    // Short TAP reset during the configuration packets. The last codeword is held back until
    // trst_n is low, so that the whole of its transfer and decode fall inside the TAP reset.
    source_stop_at = stimulus_count - CODEWORD_PACKET_BEATS;
    wait (status_index >= 3);
    if (source_index >= source_stop_at)
      fail("the configuration packets ended before the short TAP reset");
    #3.3 trst_n = 1'b0;
    #37.0 trst_n = 1'b1;
    tap.leave_reset();
    check_idcode(1'b0, "in the first cycles after a short trst_n pulse");
    check_bypass();

    // A BIST run between the configurations and the codeword must leave the configuration as it was
    wait (source_index == source_stop_at && status_index == status_count - 1);
    @(posedge clk);
    if (in_ready !== 1'b1)
      fail("in_ready low with no packet in flight");
    bist_request();
    wait_grant(granted);
    fork
      bist_expect(RESULT_NONE, RESULT_PASS, 1'b1);
      wait_bist_end(granted);
    join

    #1.7 trst_n = 1'b0;
    out_stop_at = 0;
    source_stop_at = STIMULUS_DEPTH;
    decoded_before = decoded_cycles.size();
    while (status_index < status_count)
      tap.wander(1);
    tap.wander(3);
    #4.1 trst_n = 1'b1;
    if (decoded_cycles.size() == decoded_before)
      fail("no codeword was decoded while trst_n was held low");
    tap.leave_reset();
    check_idcode(1'b0, "in the first cycles after trst_n was held through a decode");

    // refused while the status word is taken and the output beats wait
    while (out_valid !== 1'b1)
      @(posedge clk);
    bist_request();
    bist_expect(RESULT_NONE, RESULT_REFUSED, 1'b1);
    if (data_index != 0)
      fail("an output beat was taken while out_ready was held low");
    out_stop_at = DATA_DEPTH;
    finish_phase();

    // core reset in the middle of stage 1 rows, then a codeword whose rows must not start at the
    // depth that the reset left
    load_phase(2);
    start_source(1'b0);
    wait_source();
    wait_outputs();
    clock_cycles(WAKE_RESET_CYCLES);
    assert_core_reset();
    clock_cycles(10);
    release_core_reset(3);
    finish_phase();
  endtask

  task automatic run_streams();
    load_counts(1);
    load_phase(0);
    start_source(1'b0);
    finish_phase();
  endtask

  task automatic run_backpressure();
    int second;
    int third;
    longint interval;
    load_counts(2);
    load_phase(0);
    if (data_count != 3 * CODEWORD_OUTPUT_BEATS)
      fail("the backpressure case needs three decoded codewords in phase 0");
    second = status_position(KIND_DECODED, 1);
    third = status_position(KIND_DECODED, 2);
    out_mode = READY_STALLS;
    sts_mode = READY_STALLS;

    // The first two codewords fill both output slots while the third decodes up to its last
    // stage, where it must wait. The wait is a quarter longer than one decode.
    out_stop_at = 0;
    start_source(1'b0);
    wait_source();
    wait (status_index > second);
    interval = decoded_cycles[1] - decoded_cycles[0];
    clock_cycles(int'(interval + interval / 4));
    if (status_index > third)
      fail("the third codeword finished while both output slots were full");
    out_stop_at = data_count - CODEWORD_OUTPUT_BEATS / 2;

    // stall in the middle of the codeword long enough for its gates to close
    wait (data_index == out_stop_at);
    while (out_valid !== 1'b1)
      @(posedge clk);
    clock_cycles(300);
    assert_core_reset();
    repeat (10) @(negedge clk);
    out_stop_at = DATA_DEPTH;
    outputs_forbidden = 1'b1;
    release_core_reset(1);
    if (data_count != 0)
      fail("phase 1 of the backpressure case must hold no codeword");
    finish_phase();
    outputs_forbidden = 1'b0;
  endtask

  task automatic run_mbist();
    longint granted;
    logic [31:0] status;
    tap.leave_reset();
    load_counts(2);
    load_phase(0);
    start_source(1'b0);
    finish_phase();

    // pass from idle
    @(posedge clk);
    if (in_ready !== 1'b1)
      fail("in_ready low with no packet in flight");
    bist_request();
    wait_grant(granted);
    fork
      bist_expect(RESULT_NONE, RESULT_PASS, 1'b1);
      wait_bist_end(granted);
    join

    check_paused_scans();

    // core reset while the acknowledge is high, 47 cycles after in_ready rises: the answer stands
    bist_request();
    wait_grant(granted);
    wait_bist_end(granted);
    clock_cycles(ANSWER_RESET_DELAY);
    assert_core_reset();
    repeat (10) @(negedge clk);
    rst_n = 1'b1;
    bist_answer_stands();

    // TAP reset during a run
    bist_request();
    wait_grant(granted);
    clock_cycles(300);
    #2.9 trst_n = 1'b0;
    tap.wander(6);
    #3.1 trst_n = 1'b1;
    tap.leave_reset();
    check_idcode(1'b0, "after trst_n during a BIST run");
    wait_bist_end(granted);
    bist_status(status);
    if (status[31:28] !== {1'b0, RESULT_NONE})
      fail($sformatf("MBIST_STATUS %h after a TAP reset during a run, expected no request and no result", status));

    // aborted by a core reset
    bist_request();
    wait_grant(granted);
    clock_cycles(500);
    assert_core_reset();
    repeat (10) @(negedge clk);
    source_stop_at = 8;
    release_core_reset(1);
    bist_expect(RESULT_NONE, RESULT_ABORTED, 1'b0);

    // refused while a configuration packet is half received
    wait (source_index == source_stop_at);
    bist_request();
    bist_expect(RESULT_ABORTED, RESULT_REFUSED, 1'b0);
    source_stop_at = STIMULUS_DEPTH;
    finish_phase();
  endtask

  // The SRAM models hold a stuck bit (+sram_stuck, +sram_stuck_word, +sram_stuck_bit, +sram_stuck_value) in every
  // SRAM whose instance path ends in the given path, and +bist_flags gives the fail flags that this must raise. A
  // BIST run from idle must end FAIL with exactly those flags, so that every SRAM's write and compare data, through
  // every stage of the bus pipeline, are seen to reach the cell array.
  task automatic run_mbist_fault();
    longint granted;
    string planted;
    if (!$value$plusargs("sram_stuck=%s", planted) || !$value$plusargs("bist_flags=%h", expected_flags))
      fail("the mbist_fault run needs +sram_stuck and +bist_flags");
    if (expected_flags == '0)
      fail("the mbist_fault run needs at least one expected fail flag");
    $display("planted fault in %s, expected fail flags %h", planted, expected_flags);
    tap.leave_reset();
    @(posedge clk);
    if (in_ready !== 1'b1)
      fail("in_ready low with no packet in flight");
    bist_request();
    wait_grant(granted);
    fork
      bist_expect(RESULT_NONE, RESULT_FAIL, 1'b1);
      wait_bist_end(granted);
    join
  endtask

  // MAIN
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cases=%s", case_root));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    case_folder = {case_root, "/", test_name};
    $display("test %s, seed %0d, clk period %0.3f ns, top %s, %0d row decoders, %0d scan chains", test_name, seed,
             period_ns, TOP_NAME, ROW_DECODERS, SCAN_CHAINS);
    if (ROW_DECODERS != TOP_ROW_DECODERS)
      fail($sformatf("%s elaborated with %0d row decoders, expected %0d", TOP_NAME, ROW_DECODERS, TOP_ROW_DECODERS));

    // Both resets are asserted at the start. trst_n falls at 1 ns, so that the
    // asynchronous TAP reset sees an edge in a four-state simulator. Every run
    // gives the TAP a few tck cycles in reset, and only the runs that use the
    // TAP keep tck running.
    #1.0 trst_n = 1'b0;
    #64.0 trst_n = 1'b1;
    tap_reset_acted = 1'b1;
    repeat (2) @(posedge tck);
    @(negedge clk);
    rst_n = 1'b1;

    case (test_name)
      "workload": begin
        tap_enable = 1'b0;
        run_workload();
      end
      "quarter": begin
        tap_enable = 1'b0;
        run_quarter();
      end
      "idle": begin
        tap_enable = 1'b0;
        run_idle();
      end
      "resets": begin
        source_gaps = 1'b1;
        out_mode = READY_RANDOM;
        sts_mode = READY_RANDOM;
        run_resets();
      end
      "malformed": begin
        tap_enable = 1'b0;
        source_gaps = 1'b1;
        out_mode = READY_RANDOM;
        sts_mode = READY_RANDOM;
        run_streams();
      end
      "backpressure": begin
        tap_enable = 1'b0;
        source_gaps = 1'b1;
        run_backpressure();
      end
      "mbist": begin
        source_gaps = 1'b1;
        out_mode = READY_RANDOM;
        sts_mode = READY_RANDOM;
        run_mbist();
      end
      "mbist_fault": begin
        run_mbist_fault();
      end
      "paths": begin
        tap_enable = 1'b0;
        run_paths();
      end
      default: fail({"unknown test ", test_name});
    endcase

    clock_cycles(100);
    if (!failed) begin
      $display("FIGURE cycles %0d", cycle);
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
