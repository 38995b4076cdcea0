`timescale 1ns / 1ps

// Four-state reset simulation of the top from an unknown power-up state.
module reset_x_tb;

  import juneberry_pkg::SCAN_CHAINS;

  localparam real CLK_PERIOD = 0.952;
  localparam real TCK_PERIOD = 20.0;
  localparam int RESET_CYCLES = 8;
  localparam int ACT_EDGES = 3;                 // the synchronized reset gates the handshakes by then
  localparam int WATCH_CYCLES = 400;            // clk cycles watched after the release
  localparam int IDCODE_BITS = 32;

  // DUT PORTS
  logic        clk = 1'b0;
  logic        rst_n;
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
  logic        tck = 1'b0;
  logic        tms = 1'b1;
  logic        tdi = 1'b0;
  logic        trst_n;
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

  always #(CLK_PERIOD / 2.0) clk = ~clk;
  always #(TCK_PERIOD / 2.0) tck = ~tck;

  // CHECKERS
  bit core_watch = 1'b0;
  bit tap_watch = 1'b0;
  int core_samples = 0;
  int tap_samples = 0;
  int enabled_samples = 0;
  int unknown_count = 0;
  int unknown_by_name [string];
  string first_unknown = "";

  function automatic void unknown(input string name, input logic value);
    if (!$isunknown(value))
      return;
    unknown_count++;
    if (!unknown_by_name.exists(name))
      unknown_by_name[name] = 0;
    unknown_by_name[name]++;
    if (first_unknown == "")
      first_unknown = $sformatf("%s=%b at %0.3f ns", name, value, $realtime);
  endfunction

  // Outputs are sampled half a period after each edge, once they have settled.
  always @(negedge clk) begin
    if (core_watch) begin
      core_samples++;
      unknown("in_ready", in_ready);
      unknown("out_valid", out_valid);
      unknown("sts_valid", sts_valid);
      unknown("out_last", out_last);
    end
  end

  always @(posedge tck) begin
    if (tap_watch) begin
      tap_samples++;
      unknown("tdo_en", tdo_en);
      if (tdo_en !== 1'b0)
        unknown("tdo", tdo);
      if (tdo_en === 1'b1)
        enabled_samples++;
    end
  end

  // TAP STEPS
  task automatic tap_step(input logic mode, input logic data);
    @(negedge tck);
    tms = mode;
    tdi = data;
    @(posedge tck);
  endtask

  logic [IDCODE_BITS-1:0] idcode;

  // Test-Logic-Reset to Shift-DR, then the IDCODE register and back through Exit1-DR and Update-DR
  task automatic read_idcode();
    tap_step(1'b0, 1'b0);
    tap_step(1'b1, 1'b0);
    tap_step(1'b0, 1'b0);
    tap_step(1'b0, 1'b0);
    for (int bit_index = 0; bit_index < IDCODE_BITS; bit_index++) begin
      tap_step(bit_index == IDCODE_BITS - 1, 1'b0);
      idcode[bit_index] = tdo;
    end
    tap_step(1'b1, 1'b0);
    tap_step(1'b0, 1'b0);
  endtask

  // RUNS
  // Each run holds the other domain in reset, so that its flops are known and only the reset under test
  // has to bring its own domain out of the unknown state.
  string reset_name = "rst_n";

  initial begin
    rst_n = 1'b0;
    trst_n = 1'b0;
    void'($value$plusargs("reset=%s", reset_name));

    if (reset_name == "rst_n") begin
      repeat (ACT_EDGES) @(posedge clk);
      core_watch = 1'b1;
      repeat (RESET_CYCLES - ACT_EDGES) @(posedge clk);
      @(negedge clk);
      rst_n = 1'b1;
      repeat (WATCH_CYCLES) @(posedge clk);
      @(negedge clk);
      core_watch = 1'b0;
    end
    else if (reset_name == "trst_n") begin
      @(posedge tck);
      tap_watch = 1'b1;
      repeat (RESET_CYCLES - 1) @(posedge tck);
      @(negedge tck);
      trst_n = 1'b1;
      repeat (4) @(posedge tck);
      read_idcode();
      repeat (4) @(posedge tck);
      tap_watch = 1'b0;
      $display("reset_x: IDCODE read as %h", idcode);
    end
    else
      $fatal(1, "reset_x FAIL: unknown reset %s", reset_name);

    if (core_samples + tap_samples == 0)
      $fatal(1, "reset_x FAIL: %s: nothing was sampled", reset_name);
    if (reset_name == "trst_n" && enabled_samples < IDCODE_BITS)
      $fatal(1, "reset_x FAIL: trst_n: tdo_en was high on %0d tck edges, fewer than the %0d of an IDCODE read",
             enabled_samples, IDCODE_BITS);
    foreach (unknown_by_name[name])
      $display("reset_x: %s unknown on %0d samples", name, unknown_by_name[name]);
    if (unknown_count != 0)
      $fatal(1, "reset_x FAIL: %s: %0d unknown values on %0d sampled edges, first %s", reset_name,
             unknown_count, core_samples + tap_samples, first_unknown);

    $display("reset_x PASS: %s: 0 unknown values on %0d sampled edges", reset_name, core_samples + tap_samples);
    $finish;
  end

endmodule
