`timescale 1ns / 1ps

// Ends a power run at a set time and reports when the first decoded status word is taken.
module power_window (
  input logic        clk,
  input logic        sts_valid,
  input logic        sts_ready,
  input logic [31:0] sts_data
);

  localparam logic [3:0] KIND_DECODED = 4'd1;

  realtime stop_ns;
  bit reported = 1'b0;

  initial
    if ($value$plusargs("power_stop_ns=%f", stop_ns)) begin
      #(stop_ns);
      $display("POWER window end %0.1f", $realtime);
      $finish;
    end

  always @(posedge clk)
    if (!reported && sts_valid === 1'b1 && sts_ready === 1'b1 && sts_data[31:28] === KIND_DECODED) begin
      reported = 1'b1;
      $display("POWER first decoded status %0.1f", $realtime);
    end

endmodule

bind tb_juneberry_ecc power_window u_power_window (
  .clk       (clk),
  .sts_valid (sts_valid),
  .sts_ready (sts_ready),
  .sts_data  (sts_data)
);
