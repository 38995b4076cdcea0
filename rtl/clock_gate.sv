// Integrated clock gate, with its enable registered by the user.
module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  // The kit cell is instantiated because synthesis builds a behavioural
  // latch and AND as a separate latch and gate, which the clock tree and
  // the gating checks would not treat as one clock gate.
  ICGx1_ASAP7_75t_L u_cell (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (test_enable),
    .GCLK (gated_clk)
  );

endmodule
