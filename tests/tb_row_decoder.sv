`timescale 1ns / 1ps

module tb_row_decoder;

  localparam int CASE_WORDS = 34;
  localparam int MAX_CASES = 128;
  localparam int ROW_TIMEOUT = 4000;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        ld_valid = 1'b0;
  logic [1:0]  ld_kind = '0;
  logic [3:0]  ld_index = '0;
  logic [63:0] ld_data = '0;
  logic        ctl_start = 1'b0;
  logic        ctl_full = 1'b0;
  logic        ctl_busy;
  logic        res_request;
  logic        res_grant = 1'b0;
  logic        res_valid;
  logic [63:0] res_data;
  logic        res_last;
  logic        bist_active = 1'b0;
  logic        bist_clear = 1'b0;
  logic        bist_valid = 1'b0;
  logic        bist_write = 1'b0;
  logic        bist_pattern = 1'b0;
  logic [7:0]  bist_address = '0;
  logic [2:0]  bist_fail;
  logic [juneberry_pkg::DECODER_CHAINS-1:0] scan_out;

  always #0.476 clk = ~clk;

  row_decoder dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (1'b0),
    .scan_en      (1'b0),
    .scan_in      ('0),
    .scan_out     (scan_out),
    .ld_valid     (ld_valid),
    .ld_kind      (ld_kind),
    .ld_index     (ld_index),
    .ld_data      (ld_data),
    .ctl_start    (ctl_start),
    .ctl_full     (ctl_full),
    .ctl_busy     (ctl_busy),
    .res_request  (res_request),
    .res_grant    (res_grant),
    .res_valid    (res_valid),
    .res_data     (res_data),
    .res_last     (res_last),
    .bist_active  (bist_active),
    .bist_clear   (bist_clear),
    .bist_valid   (bist_valid),
    .bist_write   (bist_write),
    .bist_pattern (bist_pattern),
    .bist_address (bist_address),
    .bist_fail    (bist_fail)
  );

  // VECTORS
  logic [63:0] vectors [1 + MAX_CASES * CASE_WORDS];
  int          cases;
  int          errors = 0;
  int          cycle = 0;
  int          figure_done [6];
  int          fork_rows = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  function automatic logic [63:0] word_of(int index, int offset);
    return vectors[1 + index * CASE_WORDS + offset];
  endfunction

  task automatic tick(int count = 1);
    repeat (count) @(negedge clk);
  endtask

  task automatic load_beat(logic [1:0] kind, int index, logic [63:0] data);
    ld_valid = 1'b1;
    ld_kind = kind;
    ld_index = 4'(index);
    ld_data = data;
    tick();
    ld_valid = 1'b0;
    ld_data = 'x;
  endtask

  // Loads a row in one of three orders, with a gap now and then, as the kinds may come in any order.
  // The two masks are loaded only when they differ from those of the row before, as once a stage.
  int loaded_masks = -1;

  function automatic bit same_masks(int index, int other);
    if (other < 0)
      return 1'b0;
    for (int w = 1; w < 9; w++)
      if (word_of(index, w) !== word_of(other, w))
        return 1'b0;
    return 1'b1;
  endfunction

  task automatic load_row(int index);
    int order;
    bit masks;
    masks = !same_masks(index, loaded_masks);
    loaded_masks = index;
    order = index % 3;
    if (order == 0) begin
      if (masks) begin
        for (int b = 0; b < 4; b++) load_beat(2'd0, b, word_of(index, 1 + b));
        for (int b = 0; b < 4; b++) load_beat(2'd3, b, word_of(index, 5 + b));
      end
      for (int b = 0; b < 4; b++) load_beat(2'd1, b, word_of(index, 9 + b));
      for (int b = 0; b < 16; b++) load_beat(2'd2, b, word_of(index, 13 + b));
    end
    else if (order == 1) begin
      for (int b = 15; b >= 0; b--) begin
        load_beat(2'd2, b, word_of(index, 13 + b));
        if (b % 5 == 0)
          tick();
      end
      for (int b = 0; b < 4; b++) load_beat(2'd1, b, word_of(index, 9 + b));
      if (masks) begin
        for (int b = 0; b < 4; b++) load_beat(2'd3, b, word_of(index, 5 + b));
        for (int b = 0; b < 4; b++) load_beat(2'd0, b, word_of(index, 1 + b));
      end
    end
    else begin
      for (int b = 0; b < 4; b++) begin
        if (masks)
          load_beat(2'd0, b, word_of(index, 1 + b));
        load_beat(2'd2, b, word_of(index, 13 + b));
        load_beat(2'd1, b, word_of(index, 9 + b));
        load_beat(2'd2, b + 4, word_of(index, 17 + b));
        if (masks)
          load_beat(2'd3, b, word_of(index, 5 + b));
      end
      for (int b = 8; b < 16; b++) load_beat(2'd2, b, word_of(index, 13 + b));
    end
  endtask

  task automatic fail(string message);
    errors++;
    $display("ERROR %s", message);
  endtask

  // Decodes one row and checks its result; returns the cycles from ctl_start to res_request.
  task automatic decode_row(int index, int grant_delay, output int row_cycles);
    logic [63:0] header;
    logic        full;
    int          started;
    int          beats;
    int          waited;
    header = word_of(index, 0);
    full = header[8];
    load_row(index);
    tick(2);
    if (ctl_busy !== 1'b0)
      fail($sformatf("case %0d: ctl_busy not low before start", index));
    ctl_start = 1'b1;
    ctl_full = full;
    started = cycle;
    tick();
    ctl_start = 1'b0;
    ctl_full = 1'b0;
    tick();
    if (ctl_busy !== 1'b1)
      fail($sformatf("case %0d: ctl_busy not high two cycles after ctl_start", index));
    waited = 0;
    while (res_request !== 1'b1 && waited < ROW_TIMEOUT) begin
      if (res_valid !== 1'b0)
        fail($sformatf("case %0d: res_valid before the grant", index));
      tick();
      waited++;
    end
    row_cycles = cycle - started;
    if (res_request !== 1'b1) begin
      fail($sformatf("case %0d: no res_request within %0d cycles", index, ROW_TIMEOUT));
      return;
    end
    tick(grant_delay);
    res_grant = 1'b1;
    tick();
    res_grant = 1'b0;
    beats = 0;
    waited = 0;
    while (waited < 20) begin
      if (res_valid === 1'b1) begin
        if (beats == 0) begin
          if (res_data !== {56'd0, word_of(index, 33)[7:0]})
            fail($sformatf("case %0d: symbol %h, expected %h", index, res_data, word_of(index, 33)[7:0]));
        end
        else if (res_data !== word_of(index, 28 + beats))
          fail($sformatf("case %0d: beat %0d is %h, expected %h", index, beats, res_data, word_of(index, 28 + beats)));
        if (res_last !== ((beats == (full ? 4 : 0)) ? 1'b1 : 1'b0))
          fail($sformatf("case %0d: res_last wrong on beat %0d", index, beats));
        beats++;
        if (res_last === 1'b1)
          break;
      end
      tick();
      waited++;
    end
    if (beats != (full ? 5 : 1))
      fail($sformatf("case %0d: %0d result beats", index, beats));
    tick();
    if (ctl_busy !== 1'b0)
      fail($sformatf("case %0d: ctl_busy still high after the last beat", index));
    if (res_request !== 1'b0 || res_valid !== 1'b0)
      fail($sformatf("case %0d: result ports not idle after the last beat", index));
  endtask

  // A core reset loses the loaded masks, so the next row loads them again.
  task automatic core_reset();
    rst_n = 1'b0;
    tick(10);
    rst_n = 1'b1;
    loaded_masks = -1;
  endtask

  task automatic bist_pass(logic write, logic pattern, int first = 0, int last = 63);
    for (int address = first; address <= last; address++) begin
      bist_valid = 1'b1;
      bist_write = write;
      bist_pattern = pattern;
      bist_address = 8'(address);
      tick();
    end
    bist_valid = 1'b0;
    tick(8);
  endtask

  initial begin
    string file;
    int    row_cycles;
    if (!$value$plusargs("cases=%s", file))
      file = "tests/cases/rows/rows.hex";
    for (int i = 0; i < 1 + MAX_CASES * CASE_WORDS; i++)
      vectors[i] = 'x;
    $readmemh(file, vectors);
    cases = int'(vectors[0]);
    if (cases < 1 || cases > MAX_CASES) begin
      $display("ERROR no cases in %s", file);
      $display("BENCH FAIL");
      $finish;
    end
    // A deliberate error in the expected symbol of row 0 and a decided bit of row 1
    if ($test$plusargs("corrupt")) begin
      vectors[1 + 33] = vectors[1 + 33] ^ 64'd1;
      vectors[1 + CASE_WORDS + 30] = vectors[1 + CASE_WORDS + 30] ^ 64'h8000;
    end
    for (int s = 0; s < 6; s++)
      figure_done[s] = 0;

    core_reset();
    tick(3);
    if (ctl_busy !== 1'b0 || res_request !== 1'b0 || res_valid !== 1'b0 || res_last !== 1'b0 || bist_fail !== 3'b000)
      fail("control outputs not low after reset");

    // ROWS
    for (int index = 0; index < cases; index++) begin
      int stage;
      stage = int'(word_of(index, 0)[3:0]);
      decode_row(index, index % 4, row_cycles);
      if (word_of(index, 0)[8] && word_of(index, 33)[15:8] != 0)
        fork_rows++;
      if (stage >= 1 && stage <= 5 && figure_done[stage] == 0) begin
        figure_done[stage] = 1;
        if (stage == 5)
          $display("FIGURE row_cycles_repeat %0d", row_cycles);
        else
          $display("FIGURE row_cycles_stage%0d %0d", stage, row_cycles);
      end
    end

    // RESET IN MID-ROW
    load_row(0);
    ctl_start = 1'b1;
    tick();
    ctl_start = 1'b0;
    tick(300);
    core_reset();
    decode_row(1, 0, row_cycles);
    if (ctl_busy !== 1'b0)
      fail("busy after the row that followed a reset");

    // MEMORY BIST
    bist_active = 1'b1;
    bist_clear = 1'b1;
    tick();
    bist_clear = 1'b0;
    bist_pass(1'b1, 1'b1);
    bist_pass(1'b0, 1'b1);
    bist_pass(1'b1, 1'b0);
    bist_pass(1'b0, 1'b0);
    if (bist_fail !== 3'b000)
      fail($sformatf("BIST fail flags %b after a clean run", bist_fail));

    // The memories have 64 words, so operations at addresses 64 to 255 must change nothing
    bist_pass(1'b1, 1'b1, 64, 255);
    bist_pass(1'b0, 1'b1, 64, 255);
    bist_pass(1'b0, 1'b0);
    if (bist_fail !== 3'b000)
      fail($sformatf("BIST fail flags %b after operations above address 63", bist_fail));

    // Reads against the wrong pattern set every flag, which stays set until bist_clear
    bist_pass(1'b0, 1'b1);
    if (bist_fail !== 3'b111)
      fail($sformatf("BIST fail flags %b after reads against the wrong pattern", bist_fail));
    bist_pass(1'b0, 1'b0);
    if (bist_fail !== 3'b111)
      fail($sformatf("BIST fail flags %b did not hold after a clean read", bist_fail));
    bist_clear = 1'b1;
    tick();
    bist_clear = 1'b0;
    tick(8);
    if (bist_fail !== 3'b000)
      fail($sformatf("BIST fail flags %b after bist_clear", bist_fail));
    bist_active = 1'b0;
    tick(4);
    if (bist_fail !== 3'b000)
      fail($sformatf("BIST fail flags %b", bist_fail));

    $display("%0d rows checked, %0d of them bit for bit with a path that forked while another died", cases + 1, fork_rows);
    $display("%0d errors", errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

  initial begin
    #2000000;
    $display("ERROR watchdog");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
