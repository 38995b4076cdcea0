// IEEE 1149.1 test access port with the memory BIST instructions.
module jtag_tap
  import juneberry_pkg::*;
(
  input  logic                 tck,
  input  logic                 trst_n,
  input  logic                 test_mode,
  input  logic                 tms,
  input  logic                 tdi,
  output logic                 tdo,
  output logic                 tdo_en,
  output logic                 mbist_request,
  input  logic                 mbist_acknowledge,
  input  logic [2:0]           mbist_result,
  input  logic [FAIL_BITS-1:0] mbist_fail
);

  localparam logic [3:0] INSTRUCTION_IDCODE = 4'b0001;
  localparam logic [3:0] INSTRUCTION_MBIST_START = 4'b1000;
  localparam logic [3:0] INSTRUCTION_MBIST_STATUS = 4'b1001;

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET,
    RUN_TEST_IDLE,
    SELECT_DR_SCAN,
    CAPTURE_DR,
    SHIFT_DR,
    EXIT1_DR,
    PAUSE_DR,
    EXIT2_DR,
    UPDATE_DR,
    SELECT_IR_SCAN,
    CAPTURE_IR,
    SHIFT_IR,
    EXIT1_IR,
    PAUSE_IR,
    EXIT2_IR,
    UPDATE_IR
  } tap_state_t;

  // RESET
  logic tap_rst_n;

  reset_sync #(
    .ASYNC_ASSERT (1'b1)
  ) u_reset_sync (
    .clk           (tck),
    .rst_n_in      (trst_n),
    .test_mode     (test_mode),
    .rst_n_out     (tap_rst_n),
    .rst_n_clocked ()
  );

  // STATE MACHINE
  tap_state_t state;
  tap_state_t next_state;

  always_comb begin
    unique case (state)
      TEST_LOGIC_RESET: next_state = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    next_state = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_DR_SCAN:   next_state = tms ? SELECT_IR_SCAN : CAPTURE_DR;
      CAPTURE_DR:       next_state = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         next_state = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         next_state = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         next_state = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         next_state = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        next_state = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_IR_SCAN:   next_state = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       next_state = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         next_state = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         next_state = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         next_state = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         next_state = tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR:        next_state = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      default:          next_state = TEST_LOGIC_RESET;
    endcase
  end

  always_ff @(posedge tck or negedge tap_rst_n) begin
    if (!tap_rst_n)
      state <= TEST_LOGIC_RESET;
    else
      state <= next_state;
  end

  // INSTRUCTION REGISTER
  // The instruction is updated on the rising edge that leaves Update-IR,
  // half a period after the falling edge of the standard. Only later states
  // use it, so no difference can be seen at the pins.
  logic [3:0] instruction_shift;
  logic [3:0] instruction;

  always_ff @(posedge tck or negedge tap_rst_n) begin
    if (!tap_rst_n) begin
      instruction_shift <= INSTRUCTION_IDCODE;
      instruction <= INSTRUCTION_IDCODE;
    end
    else begin
      if (state == CAPTURE_IR)
        instruction_shift <= 4'b0001;
      else if (state == SHIFT_IR)
        instruction_shift <= {tdi, instruction_shift[3:1]};

      if (state == TEST_LOGIC_RESET)
        instruction <= INSTRUCTION_IDCODE;
      else if (state == UPDATE_IR)
        instruction <= instruction_shift;
    end
  end

  // BIST HANDSHAKE
  logic                 acknowledge_sync;
  logic                 start_wanted;
  logic                 start_update;
  logic                 request_pending;
  logic [2:0]           result_held;
  logic [FAIL_BITS-1:0] fail_held;
  logic [31:0]          data_shift;

  // The synchronizer has no reset, so that it follows the acknowledge through
  // a TAP reset and the next request waits for the last one to be dropped.
  sync_2ff #(
    .WIDTH (1)
  ) u_acknowledge_sync (
    .clk   (tck),
    .rst_n (1'b1),
    .d     (mbist_acknowledge),
    .q     (acknowledge_sync)
  );

  assign request_pending = start_wanted | mbist_request;
  assign start_update = (state == UPDATE_DR) & (instruction == INSTRUCTION_MBIST_START) & data_shift[0];

  // A start while a request is pending is ignored. result and fail flags
  // are taken only once the synchronized acknowledge is high.
  always_ff @(posedge tck or negedge tap_rst_n) begin
    if (!tap_rst_n) begin
      start_wanted <= 1'b0;
      mbist_request <= 1'b0;
      result_held <= BIST_RESULT_NONE;
      fail_held <= '0;
    end
    else if (mbist_request & acknowledge_sync) begin
      mbist_request <= 1'b0;
      result_held <= mbist_result;
      fail_held <= mbist_fail;
    end
    else if (start_wanted & ~mbist_request & ~acknowledge_sync) begin
      start_wanted <= 1'b0;
      mbist_request <= 1'b1;
    end
    else if (start_update & ~request_pending) begin
      start_wanted <= 1'b1;
    end
  end

  // DATA REGISTERS
  logic wide_register;

  assign wide_register = (instruction == INSTRUCTION_IDCODE) | (instruction == INSTRUCTION_MBIST_STATUS);

  always_ff @(posedge tck or negedge tap_rst_n) begin
    if (!tap_rst_n)
      data_shift <= '0;
    else if (state == CAPTURE_DR) begin
      unique case (instruction)
        INSTRUCTION_IDCODE:       data_shift <= IDCODE_VALUE;
        INSTRUCTION_MBIST_STATUS: data_shift <= {request_pending, result_held, 3'b000, fail_held};
        default:                  data_shift <= '0;
      endcase
    end
    else if (state == SHIFT_DR) begin
      if (wide_register)
        data_shift <= {tdi, data_shift[31:1]};
      else
        data_shift <= {31'd0, tdi};
    end
  end

  // TEST DATA OUT
  always_ff @(negedge tck or negedge tap_rst_n) begin
    if (!tap_rst_n) begin
      tdo <= 1'b0;
      tdo_en <= 1'b0;
    end
    else begin
      tdo_en <= (state == SHIFT_DR) | (state == SHIFT_IR);
      tdo <= (state == SHIFT_IR) ? instruction_shift[0] : data_shift[0];
    end
  end

endmodule
