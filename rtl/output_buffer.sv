// Two-slot store of decided rows and the output stream drain.
module output_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        port_rst_n,          // clocked in every mode, for the port handshakes
  input  logic        scan_en,
  input  logic        bist_active,

  input  logic        decode_active,
  output logic        slot_available,
  input  logic        slot_allocate,
  input  logic        slot_complete,
  input  logic        write_prepare,
  input  logic        write_valid,
  input  logic [7:0]  write_address,
  input  logic [63:0] write_data,

  output logic        out_valid,
  input  logic        out_ready,
  output logic [63:0] out_data,
  output logic        out_last,

  output logic        busy,

  input  logic        bist_clear,
  input  logic        bist_valid,
  input  logic        bist_write,
  input  logic        bist_pattern,
  input  logic [7:0]  bist_address,
  output logic [1:0]  bist_fail
);

  localparam int FIFO_DEPTH = 4;
  localparam int DRAIN_WARM = 2;

  // CLOCK GATES
  logic control_clk;
  logic control_enable;
  logic control_enable_next;
  logic write_clk;
  logic write_enable;
  logic write_enable_next;
  logic drain_clk;
  logic drain_enable;
  logic drain_enable_next;

  always_ff @(posedge clk) begin
    control_enable <= control_enable_next | !rst_n | bist_active;
    write_enable <= write_enable_next | !rst_n | bist_active;
    drain_enable <= drain_enable_next | !rst_n | bist_active;
  end

  clock_gate u_control_gate (
    .clk         (clk),
    .enable      (control_enable),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_enable),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  clock_gate u_drain_gate (
    .clk         (clk),
    .enable      (drain_enable),
    .test_enable (scan_en),
    .gated_clk   (drain_clk)
  );

  // SLOT STATES
  logic [1:0] slot_busy;
  logic [1:0] slot_busy_next;
  logic [1:0] slot_ready;
  logic [1:0] slot_ready_next;
  logic       fill_slot;
  logic       drain_slot;
  logic       drain_release;
  logic [4:0] write_window;
  logic [4:0] write_window_next;

  // The window opens the write registers and the slot SRAM at the grant of a
  // full result, several cycles before its first beat can arrive.
  always_comb begin
    slot_busy_next = slot_busy;
    slot_ready_next = slot_ready;
    if (slot_allocate) begin
      slot_busy_next[fill_slot] = 1'b1;
    end
    if (slot_complete) begin
      slot_ready_next[fill_slot] = 1'b1;
    end
    if (drain_release) begin
      slot_busy_next[drain_slot] = 1'b0;
      slot_ready_next[drain_slot] = 1'b0;
    end

    if (write_prepare) begin
      write_window_next = 5'd31;
    end else if (write_valid) begin
      write_window_next = 5'd4;
    end else if (write_window != '0) begin
      write_window_next = write_window - 5'd1;
    end else begin
      write_window_next = '0;
    end
  end

  always_ff @(posedge control_clk) begin
    if (!rst_n) begin
      slot_busy <= 2'b00;
      slot_ready <= 2'b00;
      fill_slot <= 1'b0;
      drain_slot <= 1'b0;
      write_window <= '0;
    end else begin
      slot_busy <= slot_busy_next;
      slot_ready <= slot_ready_next;
      write_window <= write_window_next;
      if (slot_complete) begin
        fill_slot <= !fill_slot;
      end
      if (drain_release) begin
        drain_slot <= !drain_slot;
      end
    end
  end

  assign slot_available = !slot_busy[fill_slot];
  assign control_enable_next = decode_active | slot_busy_next != 2'b00 | write_window_next != '0;

  // WRITE REGISTERS
  logic        write_valid_q;
  logic [7:0]  write_address_q;
  logic [63:0] write_data_q;

  always_ff @(posedge write_clk) begin
    if (!rst_n) begin
      write_valid_q <= 1'b0;
    end else begin
      write_valid_q <= write_valid;
    end
  end

  always_ff @(posedge write_clk) begin
    if (write_valid) begin
      write_address_q <= write_address;
      write_data_q <= write_data;
    end
  end

  assign write_enable_next = write_window_next != '0 | write_valid_q;

  // DRAIN
  logic [63:0] fifo_data [FIFO_DEPTH];
  logic        fifo_last [FIFO_DEPTH];
  logic [1:0]  fifo_head;
  logic [1:0]  fifo_tail;
  logic [2:0]  fifo_count;
  logic [2:0]  fifo_count_next;
  logic        drain_go;
  logic [1:0]  drain_warm;
  logic [8:0]  drain_address;
  logic        drain_issue;
  logic        issued_q;
  logic        issued_last_q;
  logic        pop;
  logic        out_valid_q;
  logic        out_last_q;
  logic        out_load;
  logic [63:0] read_data [2];

  assign drain_go = slot_ready[drain_slot];
  assign pop = out_valid & out_ready;
  assign out_load = fifo_count != '0 && (!out_valid_q || out_ready);
  assign drain_issue = drain_go && drain_warm == 2'(DRAIN_WARM) && !drain_address[8]
                       && fifo_count + 3'(issued_q) < 3'(FIFO_DEPTH);
  assign drain_release = pop & out_last_q;
  assign fifo_count_next = fifo_count + 3'(issued_q) - 3'(out_load);

  always_ff @(posedge drain_clk) begin
    if (!rst_n) begin
      drain_warm <= '0;
      drain_address <= '0;
      issued_q <= 1'b0;
      out_valid_q <= 1'b0;
      fifo_head <= '0;
      fifo_tail <= '0;
      fifo_count <= '0;
    end else begin
      issued_q <= drain_issue;
      issued_last_q <= drain_address[7:0] == 8'hFF;
      fifo_count <= fifo_count_next;
      if (drain_release) begin
        drain_warm <= '0;
        drain_address <= '0;
      end else begin
        if (drain_go && drain_warm != 2'(DRAIN_WARM)) begin
          drain_warm <= drain_warm + 2'd1;
        end
        if (drain_issue) begin
          drain_address <= drain_address + 9'd1;
        end
      end
      if (issued_q) begin
        fifo_tail <= fifo_tail + 2'd1;
      end
      if (out_load) begin
        out_valid_q <= 1'b1;
        fifo_head <= fifo_head + 2'd1;
      end else if (pop) begin
        out_valid_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge drain_clk) begin
    if (issued_q) begin
      fifo_data[fifo_tail] <= read_data[drain_slot];
      fifo_last[fifo_tail] <= issued_last_q;
    end
    if (out_load) begin
      out_data <= fifo_data[fifo_head];
    end
  end

  // out_last is a control output, so it is reset like out_valid. Its register sits behind the drain gate, whose
  // registered enable opens only one edge after the synchronized reset, so the port is masked like out_valid.
  always_ff @(posedge drain_clk) begin
    if (!rst_n) begin
      out_last_q <= 1'b0;
    end else if (out_load) begin
      out_last_q <= fifo_last[fifo_head];
    end
  end

  assign out_valid = out_valid_q & port_rst_n;
  assign out_last = out_last_q & port_rst_n;
  assign drain_enable_next = drain_go | slot_ready_next[drain_slot] | fifo_count_next != '0 | issued_q
                           | out_valid_q;

  // SRAMS
  logic [1:0] sram_enable;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sram_enable <= '0;
    end else begin
      for (int slot = 0; slot < 2; slot++) begin
        sram_enable[slot] <= (write_window_next != '0 && fill_slot == slot[0])
                             || (slot_ready_next[slot] && drain_slot == slot[0] && !drain_address[8]);
      end
    end
  end

  for (genvar slot = 0; slot < 2; slot++) begin : g_sram
    logic write_here;
    logic read_here;

    assign write_here = write_valid_q && fill_slot == slot;
    assign read_here = drain_issue && drain_slot == slot;

    sram_256x64 u_sram (
      .clk          (clk),
      .rst_n        (rst_n),
      .scan_en      (scan_en),
      .clock_enable (sram_enable[slot]),
      .ce           (write_here | read_here),
      .we           (write_here),
      .address      (write_here ? write_address_q : drain_address[7:0]),
      .write_data   (write_data_q),
      .read_data    (read_data[slot]),
      .bist_active  (bist_active),
      .bist_clear   (bist_clear),
      .bist_valid   (bist_valid),
      .bist_write   (bist_write),
      .bist_pattern (bist_pattern),
      .bist_address (bist_address),
      .bist_fail    (bist_fail[slot])
    );
  end

  // IN FLIGHT
  assign busy = slot_busy != 2'b00;

endmodule
