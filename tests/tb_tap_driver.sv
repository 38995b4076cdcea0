`timescale 1ns / 1ps

// IEEE 1149.1 master that drives the test access port of the testbench.
module tb_tap_driver (
  input  logic enable,                  // run tck
  output logic tck,
  output logic tms,
  output logic tdi,
  input  logic tdo,
  input  logic tdo_en
);

  localparam realtime HALF_PERIOD = 10.0;

  initial begin
    tck = 1'b0;
    tms = 1'b1;
    tdi = 1'b0;
  end

  // CLOCK
  always begin
    wait (enable);
    #(HALF_PERIOD) tck = 1'b1;
    #(HALF_PERIOD) tck = 1'b0;
  end

  function automatic void fail(input string message);
    $display("BENCH FAIL: %s at %0.1f ns", message, $realtime);
    $finish;
  endfunction

  // ONE TCK CYCLE
  // Inputs change on the falling edge, and tdo, which the port changes on the
  // falling edge, is sampled on the next rising edge with the inputs.
  task automatic step(input logic tms_value, input logic tdi_value,
                      output logic tdo_value, output logic tdo_enabled);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
    tdo_enabled = tdo_en;
  endtask

  task automatic move(input logic tms_value);
    logic unused_tdo;
    logic unused_enable;
    step(tms_value, 1'b0, unused_tdo, unused_enable);
  endtask

  // SHIFT STATES
  task automatic shift(input int length, input logic [31:0] data_in, output logic [31:0] data_out);
    logic bit_out;
    logic enabled;
    data_out = '0;
    for (int i = 0; i < length; i++) begin
      step(i == length - 1, data_in[i], bit_out, enabled);
      if (enabled !== 1'b1)
        fail($sformatf("tdo_en is %b in a shift state", enabled));
      data_out[i] = bit_out;
    end
  endtask

  // Test-Logic-Reset to Run-Test/Idle. The first two cycles keep tms high
  // because the release of trst_n is synchronized on tck.
  task automatic leave_reset();
    move(1'b1);
    move(1'b1);
    move(1'b0);
  endtask

  task automatic go_reset();
    repeat (5) move(1'b1);
  endtask

  // Run-Test/Idle to Run-Test/Idle
  task automatic scan_ir(input logic [3:0] code, output logic [3:0] captured);
    logic [31:0] data_out;
    move(1'b1);
    move(1'b1);
    move(1'b0);
    move(1'b0);
    shift(4, {28'd0, code}, data_out);
    move(1'b1);
    move(1'b0);
    captured = data_out[3:0];
  endtask

  task automatic scan_dr(input int length, input logic [31:0] data_in, output logic [31:0] data_out);
    move(1'b1);
    move(1'b0);
    move(1'b0);
    shift(length, data_in, data_out);
    move(1'b1);
    move(1'b0);
  endtask

  // Run-Test/Idle to Run-Test/Idle through Pause-DR or Pause-IR. The first part of the bits is
  // shifted, the port waits two cycles in Pause, and the rest follow. With part 0 the scan leaves
  // Capture for Exit1 at once, and with part equal to length it goes from Exit2 to Update.
  task automatic scan_paused(input bit instruction_register, input int length, input int part,
                             input logic [31:0] data_in, output logic [31:0] data_out);
    logic [31:0] first_bits;
    logic [31:0] last_bits;
    first_bits = '0;
    last_bits = '0;
    move(1'b1);
    if (instruction_register)
      move(1'b1);
    move(1'b0);
    if (part == 0)
      move(1'b1);
    else begin
      move(1'b0);
      shift(part, data_in, first_bits);
    end
    move(1'b0);
    move(1'b0);
    move(1'b1);
    if (part < length) begin
      move(1'b0);
      shift(length - part, data_in >> part, last_bits);
    end
    move(1'b1);
    move(1'b0);
    data_out = first_bits | (last_bits << part);
  endtask

  task automatic instruction(input logic [3:0] code);
    logic [3:0] captured;
    scan_ir(code, captured);
    if (captured !== 4'b0001)
      fail($sformatf("instruction register captured %b, expected 0001", captured));
  endtask

  // Random tms while the port is held in reset
  task automatic wander(input int cycles);
    logic unused_tdo;
    logic unused_enable;
    repeat (cycles) step($urandom_range(1, 0), $urandom_range(1, 0), unused_tdo, unused_enable);
  endtask

endmodule
