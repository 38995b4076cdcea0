`timescale 1ns / 1ps

// Tallies shared by the testbench and the probes bound into every SRAM macro.
package sram_idle_watch;
  bit watching = 1'b0;
  event sample;
  int probes = 0;
  int clock_edges = 0;
  int busy_samples = 0;
  string first_busy = "";
endpackage

// Counts clock edges and samples with an enable or clock pin not at 0 while idle is watched.
module sram_idle_probe (
  input logic [1:0] clocks,
  input logic [1:0] enables
);

  initial
    sram_idle_watch::probes++;

  always @(posedge clocks[0] or posedge clocks[1]) begin
    if (sram_idle_watch::watching) begin
      sram_idle_watch::clock_edges++;
      if (sram_idle_watch::first_busy == "")
        sram_idle_watch::first_busy = $sformatf("%m clocks=%b at %0.3f ns", clocks, $realtime);
    end
  end

  always @(sram_idle_watch::sample) begin
    if (sram_idle_watch::watching && (enables !== 2'b00 || clocks !== 2'b00)) begin
      sram_idle_watch::busy_samples++;
      if (sram_idle_watch::first_busy == "")
        sram_idle_watch::first_busy = $sformatf("%m enables=%b clocks=%b at %0.3f ns", enables, clocks, $realtime);
    end
  end

endmodule

bind fakeram_256x64 sram_idle_probe u_idle_probe (.clocks({1'b0, clk}), .enables({1'b0, ce_in}));
bind fakeram7_64x256 sram_idle_probe u_idle_probe (.clocks({1'b0, clk}), .enables({1'b0, ce_in}));
bind fakeregfile_64x64 sram_idle_probe u_idle_probe (.clocks({wclk, rclk}), .enables({wen_in, ren_in}));

module sram_idle_tb;

  import juneberry_pkg::SRAMS;
  import juneberry_pkg::SCAN_CHAINS;

  localparam real CLK_PERIOD = 0.952;
  localparam real TCK_PERIOD = 20.0;
  localparam int RESET_CYCLES = 16;
  localparam int STATUS_TIMEOUT = 20000;
  localparam int SETTLE_CYCLES = 200;
  localparam int WATCH_CYCLES = 5000;
  localparam int STIMULUS_DEPTH = 64;
  localparam logic [3:0] STATUS_CONFIG_ACCEPTED = 4'd2;

  // DUT PORTS
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        in_valid = 1'b0;
  logic        in_ready;
  logic [63:0] in_data = '0;
  logic        in_last = 1'b0;
  logic        out_valid;
  logic        out_ready = 1'b1;
  logic [63:0] out_data;
  logic        out_last;
  logic        sts_valid;
  logic        sts_ready = 1'b0;
  logic [31:0] sts_data;
  logic        tck = 1'b0;
  logic        tms = 1'b1;
  logic        tdi = 1'b0;
  logic        trst_n = 1'b0;             // the TAP stays in reset, so no BIST run can start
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

  always @(negedge clk)
    -> sram_idle_watch::sample;

  // CONFIGURATION PACKET
  string stimulus_file = "tests/cases/idle/phase0_stimulus.hex";
  logic [67:0] stimulus [STIMULUS_DEPTH];
  int beats = 0;

  task automatic send_packet();
    for (int beat = 0; beat < beats; beat++) begin
      @(negedge clk);
      in_valid = 1'b1;
      in_last = stimulus[beat][64];
      in_data = stimulus[beat][63:0];
      do
        @(posedge clk);
      while (in_ready !== 1'b1);
    end
    @(negedge clk);
    in_valid = 1'b0;
    in_last = 1'b0;
  endtask

  task automatic take_status(output logic [31:0] status);
    int waited = 0;
    @(negedge clk);
    sts_ready = 1'b1;
    do begin
      @(posedge clk);
      waited++;
      if (waited > STATUS_TIMEOUT)
        $fatal(1, "sram_idle FAIL: no status word within %0d cycles of the configuration", STATUS_TIMEOUT);
    end while (sts_valid !== 1'b1);
    status = sts_data;
    @(negedge clk);
    sts_ready = 1'b0;
  endtask

  // RUN
  logic [31:0] status;

  initial begin
    void'($value$plusargs("stimulus=%s", stimulus_file));
    $readmemh(stimulus_file, stimulus);
    while (beats < STIMULUS_DEPTH && !$isunknown(stimulus[beats]))
      beats++;
    if (beats == 0)
      $fatal(1, "sram_idle FAIL: no beats in %s", stimulus_file);
    if (stimulus[0][63:60] != 4'd1 || stimulus[beats-1][64] !== 1'b1)
      $fatal(1, "sram_idle FAIL: %s does not hold one configuration packet", stimulus_file);

    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    repeat (10) @(posedge clk);

    send_packet();
    take_status(status);
    if (status[31:28] != STATUS_CONFIG_ACCEPTED)
      $fatal(1, "sram_idle FAIL: configuration status %h, not accepted", status);

    repeat (SETTLE_CYCLES) @(posedge clk);
    sram_idle_watch::watching = 1'b1;
    repeat (WATCH_CYCLES) @(posedge clk);
    @(negedge clk);
    sram_idle_watch::watching = 1'b0;

    if (sram_idle_watch::probes != SRAMS)
      $fatal(1, "sram_idle FAIL: %0d SRAM macros probed, %0d expected", sram_idle_watch::probes, SRAMS);
    if (sram_idle_watch::clock_edges != 0 || sram_idle_watch::busy_samples != 0)
      $fatal(1, "sram_idle FAIL: %0d SRAM clock edges and %0d enabled samples over %0d idle cycles, first %s",
             sram_idle_watch::clock_edges, sram_idle_watch::busy_samples, WATCH_CYCLES,
             sram_idle_watch::first_busy);

    $display("sram_idle PASS: 0 clock edges and 0 enabled samples on %0d SRAMs over %0d idle cycles",
             sram_idle_watch::probes, WATCH_CYCLES);
    $finish;
  end

endmodule
