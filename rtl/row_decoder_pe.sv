// Processing element of the row decoder: f or g of two 6-bit tree LLRs.
module row_decoder_pe (
  input  logic signed [5:0] a,
  input  logic signed [5:0] b,
  input  logic              is_g,
  input  logic              beta,
  output logic signed [5:0] y
);

  logic [4:0]        magnitude_a;
  logic [4:0]        magnitude_b;
  logic [4:0]        magnitude;
  logic signed [5:0] f_value;
  logic signed [6:0] sum;
  logic signed [5:0] g_value;

  // F
  assign magnitude_a = a[5] ? 5'(-a) : a[4:0];
  assign magnitude_b = b[5] ? 5'(-b) : b[4:0];
  assign magnitude = (magnitude_a < magnitude_b) ? magnitude_a : magnitude_b;
  assign f_value = (a[5] ^ b[5]) ? -$signed({1'b0, magnitude}) : $signed({1'b0, magnitude});

  // G
  assign sum = beta ? ($signed({b[5], b}) - $signed({a[5], a})) : ($signed({b[5], b}) + $signed({a[5], a}));

  always_comb begin
    if (sum > 7'sd31)
      g_value = 6'sd31;
    else if (sum < -7'sd31)
      g_value = -6'sd31;
    else
      g_value = sum[5:0];
  end

  assign y = is_g ? g_value : f_value;

endmodule
