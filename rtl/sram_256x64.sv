// 256x64 single-port SRAM with its clock gate and BIST collar.
module sram_256x64 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        clock_enable,
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data,
  input  logic        bist_active,
  input  logic        bist_clear,
  input  logic        bist_valid,
  input  logic        bist_write,
  input  logic        bist_pattern,
  input  logic [7:0]  bist_address,
  output logic        bist_fail
);

  localparam int CHUNKS = 4;
  localparam int CHUNK_BITS = 64 / CHUNKS;

  // CLOCK GATE
  logic gate_enable;
  logic gated_clk;

  always_ff @(posedge clk)
    gate_enable <= clock_enable | bist_active | ~rst_n;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // BIST COLLAR
  logic              collar_active;
  logic              collar_clear;
  logic              collar_valid;
  logic              collar_write;
  logic              collar_pattern;
  logic [7:0]        collar_address;
  logic              read_pending;
  logic              expected;
  logic [CHUNKS-1:0] mismatch;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      collar_active <= 1'b0;
      collar_clear <= 1'b0;
      collar_valid <= 1'b0;
      read_pending <= 1'b0;
      mismatch <= '0;
      bist_fail <= 1'b0;
    end
    else begin
      collar_active <= bist_active;
      collar_clear <= bist_clear;
      collar_valid <= bist_valid;
      read_pending <= collar_active & collar_valid & ~collar_write;
      for (int chunk = 0; chunk < CHUNKS; chunk++)
        mismatch[chunk] <= read_pending & (|(read_data[chunk * CHUNK_BITS +: CHUNK_BITS] ^ {CHUNK_BITS{expected}}));
      bist_fail <= ~collar_clear & (bist_fail | (|mismatch));
    end
  end

  always_ff @(posedge gated_clk) begin
    collar_write <= bist_write;
    collar_pattern <= bist_pattern;
    collar_address <= bist_address;
    expected <= collar_pattern;
  end

  // MACRO
  logic        macro_ce;
  logic        macro_we;
  logic [7:0]  macro_address;
  logic [63:0] macro_write_data;

  assign macro_ce = collar_active ? collar_valid : ce;
  assign macro_we = collar_active ? collar_write : we;
  assign macro_address = collar_active ? collar_address : address;
  assign macro_write_data = collar_active ? {64{collar_pattern}} : write_data;

  fakeram_256x64 u_macro (
    .clk     (gated_clk),
    .ce_in   (macro_ce),
    .we_in   (macro_we),
    .addr_in (macro_address),
    .wd_in   (macro_write_data),
    .rd_out  (read_data)
  );

endmodule
