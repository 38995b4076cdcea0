// Behavioural model of the fakeregfile_64x64 two-port register file macro.
module fakeregfile_64x64 (
  output reg  [63:0] rdata_out,
  input  wire [5:0]  raddr_in,
  input  wire        ren_in,
  input  wire        rclk,
  input  wire [63:0] wdata_in,
  input  wire [5:0]  waddr_in,
  input  wire        wen_in,
  input  wire [63:0] wmask_in,
  input  wire        wclk
);

  reg [63:0] mem [0:63];
  integer word;

  // Same-edge collision tracking
  realtime read_time;
  realtime write_time;
  reg [5:0] read_address;
  reg [5:0] write_address;

  initial begin
    read_time = -1.0;
    write_time = -1.0;
  end

  // WRITE PORT
  always @(posedge wclk) begin
    if (wen_in === 1'b1 && ^waddr_in !== 1'bx) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
      write_time = $realtime;
      write_address = waddr_in;
      if (read_time == $realtime && read_address == waddr_in)
        rdata_out <= {64{1'bx}};
    end
    else if (wen_in !== 1'b0) begin
      if (^waddr_in === 1'bx)
        for (word = 0; word < 64; word = word + 1)
          mem[word] <= {64{1'bx}};
      else
        mem[waddr_in] <= {64{1'bx}};
    end
  end

  // READ PORT
  // A read of the word that is written on the same edge returns X, because
  // the macro does not define which value it sees.
  always @(posedge rclk) begin
    if (ren_in === 1'b1 && ^raddr_in !== 1'bx) begin
      read_time = $realtime;
      read_address = raddr_in;
      if (write_time == $realtime && write_address == raddr_in)
        rdata_out <= {64{1'bx}};
      else
        rdata_out <= mem[raddr_in];
    end
    else if (ren_in !== 1'b0)
      rdata_out <= {64{1'bx}};
  end

endmodule
