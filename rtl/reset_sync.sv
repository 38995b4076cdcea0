// Reset synchronizer with a bypass for scan test.
module reset_sync #(
  parameter bit ASYNC_ASSERT = 1'b0
) (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out,
  output logic rst_n_clocked           // the second stage, never bypassed
);

  logic first_stage;
  logic second_stage;

  generate
    if (ASYNC_ASSERT) begin : g_async_assert
      // Assertion reaches the domain without a clock edge, for the TAP,
      // whose reset must act while tck is stopped.
      always_ff @(posedge clk or negedge rst_n_in) begin
        if (!rst_n_in) begin
          first_stage <= 1'b0;
          second_stage <= 1'b0;
        end
        else begin
          first_stage <= 1'b1;
          second_stage <= first_stage;
        end
      end
    end
    else begin : g_sync_both
      always_ff @(posedge clk) begin
        first_stage <= rst_n_in;
        second_stage <= first_stage;
      end
    end
  endgenerate

  assign rst_n_clocked = second_stage;

  // BYPASS
  // The select is built from kit cells that synthesis keeps, so that the
  // functional case analysis on test_mode cuts the path from the reset pin.
  // A merged mux left rst_n timed through to the stream ports.
  logic functional_mode;

  INVx1_ASAP7_75t_L u_mode_inverter (
    .A (test_mode),
    .Y (functional_mode)
  );

  AO22x1_ASAP7_75t_L u_bypass (
    .A1 (test_mode),
    .A2 (rst_n_in),
    .B1 (functional_mode),
    .B2 (second_stage),
    .Y  (rst_n_out)
  );

endmodule
