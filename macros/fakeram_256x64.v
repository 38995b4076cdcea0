// Behavioural model of the fakeram_256x64 single-port SRAM macro.
module fakeram_256x64 (
  output reg  [63:0] rd_out,
  input  wire [7:0]  addr_in,
  input  wire        we_in,
  input  wire [63:0] wd_in,
  input  wire        clk,
  input  wire        ce_in
);

  reg [63:0] mem [0:255];
  integer word;

  always @(posedge clk) begin
    if (ce_in === 1'b1 && we_in === 1'b0 && ^addr_in !== 1'bx)
      rd_out <= mem[addr_in];
    else if (ce_in === 1'b1 && we_in === 1'b1 && ^addr_in !== 1'bx)
      mem[addr_in] <= wd_in;
    else if (ce_in !== 1'b0) begin
      // Unknown enable or address: the read is lost and any word that may
      // have been written is unknown.
      rd_out <= {64{1'bx}};
      if (we_in !== 1'b0) begin
        if (^addr_in === 1'bx)
          for (word = 0; word < 256; word = word + 1)
            mem[word] <= {64{1'bx}};
        else
          mem[addr_in] <= {64{1'bx}};
      end
    end
  end

endmodule
