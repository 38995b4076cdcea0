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
        if (stuck_word < 0 || stuck_word >= 256 || stuck_bit < 0 || stuck_bit >= 64) begin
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

  always @(posedge clk) begin
    if (ce_in === 1'b1 && we_in === 1'b0 && ^addr_in !== 1'bx)
      rd_out <= addr_in == stuck_word ? mem[addr_in] & ~stuck_mask | stuck_ones : mem[addr_in];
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
