`timescale 1ns / 1ps

// Unit testbench of the Reed-Solomon stage decoder against the reference model's cases.
module tb_rs_decoder;

  localparam int RECORD = 132;                  // parity, failed, count, zero, 64 received, 64 corrected
  localparam int MAX_CASES = 2048;
  localparam int LATENCY_LIMIT = 200;
  localparam int WATCHDOG_CYCLES = 1_000_000;

  // CLOCK AND PORTS

  real period_ns = 1.0;
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic start = 1'b0;
  logic [4:0] parity = 5'd0;
  logic symbol_valid = 1'b0;
  logic [7:0] symbol = 8'd0;
  logic correction_valid;
  logic [5:0] correction_row;
  logic [7:0] correction_value;
  logic done;
  logic failed;
  logic [3:0] corrected_count;

  rs_decoder dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .start            (start),
    .parity           (parity),
    .symbol_valid     (symbol_valid),
    .symbol           (symbol),
    .correction_valid (correction_valid),
    .correction_row   (correction_row),
    .correction_value (correction_value),
    .done             (done),
    .failed           (failed),
    .corrected_count  (corrected_count)
  );

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // CASES

  logic [7:0] vectors [RECORD * MAX_CASES];
  int cases;

  function automatic int record_byte(int index, int offset);
    return int'(vectors[index * RECORD + offset]);
  endfunction

  // MONITOR

  int cycle = 0;
  int errors = 0;
  int done_count = 0;
  int done_cycle = 0;
  logic done_failed;
  logic [3:0] done_corrected;
  int corrections = 0;
  int worst_latency = 0;
  int quiet_from = 0;                           // outputs of an abandoned stage are not counted before this cycle
  logic [7:0] word [64];
  logic corrected_row [64];
  logic [5:0] held_row;
  logic [7:0] held_value;
  logic held_failed;
  logic [3:0] held_count;
  logic [1:0] reset_edges = 2'b00;              // rst_n low at the last two edges
  logic in_reset = 1'b0;
  logic armed = 1'b0;                           // no output is judged before the first reset acts

  task automatic complain(string message);
    errors++;
    $display("ERROR at cycle %0d: %s", cycle, message);
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
    reset_edges <= {reset_edges[0], !rst_n};
    if (armed && in_reset) begin
      if (correction_valid !== 1'b0 || done !== 1'b0) begin
        complain($sformatf("output active in reset: correction_valid %b, done %b", correction_valid, done));
      end
      held_row = 6'd0;
      held_value = 8'd0;
      held_failed = 1'b0;
      held_count = 4'd0;
    end else if (armed) begin
      if ($isunknown(correction_valid) || $isunknown(done)) begin
        complain("control output unknown");
      end
      if (reset_edges == 2'b00 && correction_valid !== 1'b1 && (correction_row !== held_row || correction_value !== held_value)) begin
        complain($sformatf("correction_row or correction_value moved between corrections: %0d %h after %0d %h", correction_row, correction_value, held_row, held_value));
      end
      if (reset_edges == 2'b00 && done !== 1'b1 && (failed !== held_failed || corrected_count !== held_count)) begin
        complain($sformatf("failed or corrected_count moved between done pulses: %b %0d after %b %0d", failed, corrected_count, held_failed, held_count));
      end
      held_row = correction_row;
      held_value = correction_value;
      held_failed = failed;
      held_count = corrected_count;
      if (correction_valid === 1'b1 && cycle >= quiet_from) begin
        if (corrected_row[correction_row]) begin
          complain($sformatf("row %0d corrected twice", correction_row));
        end
        corrected_row[correction_row] = 1'b1;
        word[correction_row] = word[correction_row] ^ correction_value;
        corrections++;
      end
      if (done === 1'b1 && cycle >= quiet_from) begin
        done_count++;
        done_cycle = cycle;
        done_failed = failed;
        done_corrected = corrected_count;
      end
    end
  end

  initial begin
    #(period_ns * WATCHDOG_CYCLES);
    $display("BENCH FAIL: watchdog after %0d cycles", WATCHDOG_CYCLES);
    $fatal(1, "watchdog");
  end

  // DRIVERS

  task automatic idle_inputs();
    start = 1'b0;
    symbol_valid = 1'b0;
    symbol = 8'($urandom_range(255));
    parity = 5'($urandom_range(31));
  endtask

  task automatic clear_monitor();
    done_count = 0;
    corrections = 0;
    for (int r = 0; r < 64; r++) begin
      corrected_row[r] = 1'b0;
    end
  endtask

  // Drives a start and the first rows of a case from the current negedge.
  // The last row's sampling cycle is returned for the latency check.
  task automatic send_rows(int index, int rows, int gap_percent, output int last_cycle);
    int r;
    clear_monitor();
    for (int k = 0; k < 64; k++) begin
      word[k] = 8'(record_byte(index, 4 + k));
    end
    start = 1'b1;
    parity = 5'(record_byte(index, 0));
    r = 0;
    if (rows > 0 && $urandom_range(3) == 0) begin
      symbol_valid = 1'b1;
      symbol = word[0];
      r = 1;
    end else begin
      symbol_valid = 1'b0;
    end
    while (r < rows) begin
      @(negedge clk);
      start = 1'b0;
      parity = 5'($urandom_range(31));
      if ($urandom_range(99) < gap_percent) begin
        symbol_valid = 1'b0;
        symbol = 8'($urandom_range(255));
      end else begin
        symbol_valid = 1'b1;
        symbol = word[r];
        r++;
      end
    end
    last_cycle = cycle;
    @(negedge clk);
    idle_inputs();
  endtask

  task automatic wait_done(int last_cycle);
    int waited;
    waited = 0;
    while (done_count == 0 && waited < LATENCY_LIMIT + 20) begin
      @(negedge clk);
      waited++;
    end
    if (done_count == 0) begin
      complain("no done");
    end else if (done_cycle - last_cycle > LATENCY_LIMIT) begin
      complain($sformatf("done %0d cycles after row 63", done_cycle - last_cycle));
    end else if (done_cycle - last_cycle > worst_latency) begin
      worst_latency = done_cycle - last_cycle;
    end
  endtask

  task automatic check_case(int index);
    int expected_failed;
    int expected_count;
    expected_failed = record_byte(index, 1);
    expected_count = record_byte(index, 2);
    if (done_count != 1) begin
      complain($sformatf("case %0d: %0d done pulses", index, done_count));
    end
    if (int'(done_failed) != expected_failed) begin
      complain($sformatf("case %0d: failed %b, expected %0d", index, done_failed, expected_failed));
    end
    if (int'(done_corrected) != expected_count) begin
      complain($sformatf("case %0d: corrected_count %0d, expected %0d", index, done_corrected, expected_count));
    end
    if (corrections != expected_count) begin
      complain($sformatf("case %0d: %0d corrections, expected %0d", index, corrections, expected_count));
    end
    for (int r = 0; r < 64; r++) begin
      if (word[r] !== 8'(record_byte(index, 68 + r))) begin
        complain($sformatf("case %0d: row %0d is %h, expected %h", index, r, word[r], record_byte(index, 68 + r)));
      end
    end
  endtask

  task automatic run_case(int index, int gap_percent);
    int last_cycle;
    @(negedge clk);
    send_rows(index, 64, gap_percent, last_cycle);

    // Symbols after row 63 are ignored
    if (index % 5 == 1) begin
      repeat (3) begin
        symbol_valid = 1'b1;
        symbol = 8'($urandom_range(255));
        @(negedge clk);
      end
      idle_inputs();
    end

    wait_done(last_cycle);
    check_case(index);
  endtask

  task automatic reset_for(int length, logic noisy);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (2) @(negedge clk);
    in_reset = 1'b1;
    armed = 1'b1;
    for (int k = 0; k < length; k++) begin
      start = noisy && $urandom_range(3) == 0;
      symbol_valid = noisy && $urandom_range(1) == 0;
      symbol = 8'($urandom_range(255));
      parity = 5'($urandom_range(31));
      @(negedge clk);
    end
    clear_monitor();
  endtask

  // The decoder is given the busiest case, and a new start comes in the cycle
  // in which the given correction is visible. At most the next cycle may
  // still carry an output of the old stage.
  task automatic start_at_correction(int busiest, int visible, int index);
    int last_cycle;
    int seen;
    @(negedge clk);
    send_rows(busiest, 64, 0, last_cycle);
    seen = 0;
    for (int waited = 0; seen < visible && waited < LATENCY_LIMIT; waited++) begin
      @(negedge clk);
      if (correction_valid === 1'b1) seen++;
    end
    if (seen < visible) complain("too few corrections for a restart");
    quiet_from = cycle + 2;
    send_rows(index, 64, 0, last_cycle);
    wait_done(last_cycle);
    check_case(index);
  endtask

  // The reset ends at the negedge where the next case starts, so the start
  // is taken in the first cycle after the reset.
  task automatic release_with_case(int index);
    int last_cycle;
    rst_n = 1'b1;
    in_reset = 1'b0;
    clear_monitor();
    for (int k = 0; k < 64; k++) begin
      word[k] = 8'(record_byte(index, 4 + k));
    end
    start = 1'b1;
    parity = 5'(record_byte(index, 0));
    symbol_valid = 1'b1;
    symbol = word[0];
    for (int r = 1; r < 64; r++) begin
      @(negedge clk);
      start = 1'b0;
      symbol = word[r];
    end
    last_cycle = cycle;
    @(negedge clk);
    idle_inputs();
    wait_done(last_cycle);
    check_case(index);
  endtask

  // SEQUENCE

  int busiest;

  initial begin
    string path;
    int seed;

    if (!$value$plusargs("cases=%s", path)) path = "tests/cases/rs/rs_vectors.hex";
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    for (int k = 0; k < RECORD * MAX_CASES; k++) begin
      vectors[k] = 8'hFF;
    end
    $readmemh(path, vectors);
    cases = 0;
    while (cases < MAX_CASES && vectors[cases * RECORD] != 8'hFF) begin
      cases++;
    end
    if (cases == 0) begin
      $display("BENCH FAIL: no cases read from %s", path);
      $fatal(1, "no cases");
    end

    // Reset with quiet inputs, then with the inputs moving
    idle_inputs();
    reset_for(10, 1'b0);
    reset_for(10, 1'b1);
    @(negedge clk);
    rst_n = 1'b1;
    idle_inputs();
    repeat (3) @(negedge clk);
    in_reset = 1'b0;

    // Stray symbols outside a stage are ignored
    repeat (5) begin
      @(negedge clk);
      symbol_valid = 1'b1;
      symbol = 8'($urandom_range(255));
    end
    @(negedge clk);
    idle_inputs();

    // Every case from the model, with random gaps and waits
    busiest = 0;
    for (int index = 0; index < cases; index++) begin
      run_case(index, index % 3 == 0 ? 0 : 40);
      if (record_byte(index, 2) > record_byte(busiest, 2)) busiest = index;
      repeat ($urandom_range(3)) @(negedge clk);
    end
    $display("%0d cases from the model checked, done at most %0d cycles after row 63", cases, worst_latency);

    // A new start abandons a stage in the middle of its decoding
    begin
      int last_cycle;
      @(negedge clk);
      send_rows(busiest, 64, 0, last_cycle);
      repeat (40) @(negedge clk);
      run_case(busiest, 10);
    end

    // A start abandons a stage whose rows are still arriving
    begin
      int last_cycle;
      @(negedge clk);
      send_rows(busiest, 20, 0, last_cycle);
      run_case(0, 0);
    end

    // A start while corrections are given, and in the cycle of the last one
    start_at_correction(busiest, 1, 0);
    start_at_correction(busiest, 7, busiest);
    quiet_from = 0;

    // Resets mid-collect, mid-search and while corrections are given
    begin
      int last_cycle;
      @(negedge clk);
      send_rows(busiest, 30, 20, last_cycle);
      reset_for(8, 1'b1);
      release_with_case(busiest);

      @(negedge clk);
      send_rows(busiest, 64, 0, last_cycle);
      repeat (60) @(negedge clk);
      reset_for(8, 1'b1);
      release_with_case(busiest);

      @(negedge clk);
      send_rows(busiest, 64, 0, last_cycle);
      for (int waited = 0; correction_valid !== 1'b1 && waited < LATENCY_LIMIT; waited++) begin
        @(negedge clk);
      end
      reset_for(8, 1'b0);
      release_with_case(busiest);
    end

    // After a quiet reset in mid-collect, symbols without a start are ignored
    begin
      int last_cycle;
      @(negedge clk);
      send_rows(busiest, 40, 0, last_cycle);
      reset_for(8, 1'b0);
      rst_n = 1'b1;
      in_reset = 1'b0;
      repeat (30) begin
        @(negedge clk);
        symbol_valid = 1'b1;
        symbol = 8'($urandom_range(255));
      end
      @(negedge clk);
      idle_inputs();
      repeat (LATENCY_LIMIT) @(negedge clk);
      if (done_count != 0 || corrections != 0) complain("output after symbols without a start");
    end

    // No output moves while the unit is idle
    repeat (50) begin
      @(negedge clk);
      if (correction_valid !== 1'b0 || done !== 1'b0) complain("output while idle");
    end

    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
      $fatal(1, "bench failed");
    end
  end

endmodule
