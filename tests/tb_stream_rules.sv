`timescale 1ns / 1ps

// Valid/ready rules of one output stream of the testbench.
module tb_stream_rules (
  input logic        clk,
  input logic        enable,            // off while the core reset is applied
  input logic        valid,
  input logic        ready,
  input logic [64:0] payload
);

  logic        was_enabled = 1'b0;
  logic        was_valid = 1'b0;
  logic        was_ready = 1'b0;
  logic [64:0] was_payload = '0;

  always @(posedge clk) begin
    if (enable && was_enabled && was_valid && !was_ready) begin
      assert (valid === 1'b1)
        else begin
          $display("BENCH FAIL: %m: valid dropped without a transfer at %0.1f ns", $realtime);
          $finish;
        end
      assert (payload === was_payload)
        else begin
          $display("BENCH FAIL: %m: payload changed from %h to %h while valid and not ready at %0.1f ns",
                   was_payload, payload, $realtime);
          $finish;
        end
    end
    was_enabled <= enable;
    was_valid <= valid;
    was_ready <= ready;
    was_payload <= payload;
  end

endmodule
