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

  // FAULT PLUG
  // +sram_stuck=PATH holds bit +sram_stuck_bit of word +sram_stuck_word at +sram_stuck_value in each instance
  // whose path ends in PATH, so that a test can watch the memory BIST find it. The path is compared without the
  // escapes that a netlist's names carry.
  integer stuck_word;
  integer stuck_bit;
  integer stuck_value;
  reg [63:0] stuck_mask;
  reg [63:0] stuck_ones;
  reg [8*512-1:0] stuck_path;
  reg [8*512-1:0] own_path;
  reg [8*512-1:0] plain_path;
  reg [7:0] character;
  integer index;
  integer kept;
  integer length;

  initial begin
    stuck_word = -1;
    stuck_mask = {64{1'b0}};
    stuck_ones = {64{1'b0}};
    stuck_path = 0;
    if ($value$plusargs("sram_stuck=%s", stuck_path)) begin
      $sformat(own_path, "%m");
      plain_path = 0;
      kept = 0;
      for (index = 0; index < 512; index = index + 1) begin
        character = own_path[8 * index +: 8];
        if (character != 8'd0 && character != "\\" && character != " ") begin
          plain_path[8 * kept +: 8] = character;
          kept = kept + 1;
        end
      end
      length = 0;
      while (length < 512 && stuck_path[8 * length +: 8] != 8'd0)
        length = length + 1;
      if (length > 0 && length <= kept && ((plain_path ^ stuck_path) << (8 * (512 - length))) == 0
          && (length == kept || plain_path[8 * length +: 8] == ".")) begin
        if (!$value$plusargs("sram_stuck_word=%d", stuck_word))
          stuck_word = 0;
        if (!$value$plusargs("sram_stuck_bit=%d", stuck_bit))
          stuck_bit = 0;
        if (!$value$plusargs("sram_stuck_value=%d", stuck_value))
          stuck_value = 1;
        if (stuck_word < 0 || stuck_word >= 64 || stuck_bit < 0 || stuck_bit >= 64) begin
          $display("sram_stuck: word %0d bit %0d is outside %0s", stuck_word, stuck_bit, plain_path);
          stuck_word = -1;
        end
        else begin
          stuck_mask[stuck_bit] = 1'b1;
          stuck_ones[stuck_bit] = stuck_value != 0;
          $display("sram_stuck: bit %0d of word %0d held at %0d in %0s", stuck_bit, stuck_word, stuck_value != 0,
                   plain_path);
        end
      end
    end
  end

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
        rdata_out <= raddr_in == stuck_word ? mem[raddr_in] & ~stuck_mask | stuck_ones : mem[raddr_in];
    end
    else if (ren_in !== 1'b0)
      rdata_out <= {64{1'bx}};
  end

endmodule
