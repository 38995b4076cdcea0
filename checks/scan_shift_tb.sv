`timescale 1ns / 1ps

// Scan shift simulation of the stitched netlist of the top through every chain.
module scan_shift_tb;

  localparam int CHAINS = juneberry_pkg::SCAN_CHAINS;
  localparam real PERIOD = 10.0;                // scan shift clock, 100 MHz
  localparam int PATTERN_BITS = 256;            // compared on every chain
  localparam int MAX_CYCLES = 20000;

  // DUT PORTS
  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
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
  logic        trst_n = 1'b0;
  logic        tdo;
  logic        tdo_en;
  logic        test_mode = 1'b1;
  logic        scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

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

  always #(PERIOD / 2.0) clk = ~clk;

  // CHAIN SHAPES
  // The cycle at which bit 0 appears at scan_out, and the inversion, come from the netlist trace.
  int latency [CHAINS];
  bit inverted [CHAINS];
  int longest = 0;

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain%0d_latency=%%d", chain), latency[chain])
          || !$value$plusargs($sformatf("chain%0d_inverted=%%d", chain), inverted[chain]))
        $fatal(1, "scan_shift FAIL: chain %0d has no traced shape", chain);
      if (latency[chain] > longest)
        longest = latency[chain];
    end
    if (longest + PATTERN_BITS > MAX_CYCLES)
      $fatal(1, "scan_shift FAIL: a chain of %0d cycles is longer than the run", longest);
  end

  // SHIFT
  // scan_in changes 1 ns after the falling edge and scan_out is sampled 1 ns before the rising edge,
  // so both edges of the falling-edge flops are clear of the testbench.
  logic [CHAINS-1:0] stream [MAX_CYCLES];
  int compared [CHAINS];
  int mismatches [CHAINS];
  string first_mismatch = "";

  initial begin
    int total;
    int seed;
    int failing;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    #1;
    total = longest + PATTERN_BITS;
    for (int cycle = 0; cycle < total; cycle++)
      stream[cycle] = CHAINS'($urandom);

    for (int cycle = 0; cycle < total; cycle++) begin
      @(negedge clk);
      #1 scan_in = stream[cycle];
      #(PERIOD / 2.0 - 2.0);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= latency[chain] && cycle < latency[chain] + PATTERN_BITS) begin
          compared[chain]++;
          if (scan_out[chain] !== (stream[cycle - latency[chain]][chain] ^ inverted[chain])) begin
            mismatches[chain]++;
            if (first_mismatch == "")
              first_mismatch = $sformatf("chain %0d cycle %0d: %b for bit %0d", chain, cycle,
                                         scan_out[chain], cycle - latency[chain]);
          end
        end
      end
    end

    failing = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (compared[chain] != PATTERN_BITS || mismatches[chain] != 0) begin
        failing++;
        $display("scan_shift: chain %0d: %0d of %0d bits wrong", chain, mismatches[chain], compared[chain]);
      end
    end
    if (failing != 0)
      $fatal(1, "scan_shift FAIL: %0d of %0d chains, first %s", failing, CHAINS, first_mismatch);

    $display("scan_shift PASS: %0d bits through each of %0d chains, longest %0d cycles", PATTERN_BITS, CHAINS,
             longest);
    $finish;
  end

endmodule
