// Memory BIST controller running March C- on every SRAM through the collars.
module mbist_controller
  import juneberry_pkg::*;
#(
  parameter int PIPELINE_STAGES = 8
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 request,
  output logic                 acknowledge,
  output logic [2:0]           result,
  output logic [FAIL_BITS-1:0] fail_flags,
  input  logic                 codeword_in_flight,
  output logic                 bist_active,
  output logic                 bist_clear,
  output logic                 bist_valid,
  output logic                 bist_write,
  output logic                 bist_pattern,
  output logic [7:0]           bist_address,
  input  logic [FAIL_BITS-1:0] sram_fail
);

  // Register stages of a collar from broadcast input to fail flag
  localparam int COLLAR_LATENCY = 4;
  // Broadcast out, collar, fail flags back, and two cycles of margin
  localparam int DRAIN_CYCLES = 2 * PIPELINE_STAGES + COLLAR_LATENCY + 2;
  // Cycles before the first operation, so that every collar gate is open
  localparam int OPEN_CYCLES = 3;
  localparam int COUNT_BITS = $clog2(DRAIN_CYCLES + 1);
  localparam int LAST_ELEMENT = 5;

  typedef enum logic [1:0] {
    SETTLE,
    IDLE,
    RUN,
    ANSWER
  } control_state_t;

  typedef enum logic [1:0] {
    OPEN,
    MARCH,
    DRAIN,
    DONE
  } run_phase_t;

  // REQUEST SYNCHRONIZER
  // It has no reset, so that it follows the TAP's request through a core reset.
  logic request_sync;

  sync_2ff #(
    .WIDTH (1)
  ) u_request_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (request),
    .q     (request_sync)
  );

  // HANDSHAKE
  // An answer stands from the rise of acknowledge until the request is seen low: the TAP may take result and
  // fail_flags in any tck cycle in which its synchronized copy of acknowledge is high, and that copy lags by up to
  // two tck edges. A core reset therefore leaves acknowledge, result and fail_flags alone while the answer stands,
  // and the controller drops the acknowledge once the request is low. A request that is still unanswered is decided
  // in the third cycle after a core reset.
  control_state_t state;
  logic [1:0]     settle_count;
  logic           request_dropped;
  logic           answer_stands;
  run_phase_t     phase;

  assign answer_stands = acknowledge & request_sync;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= SETTLE;
      settle_count <= '0;
      request_dropped <= 1'b0;
      bist_active <= 1'b0;
      if (!answer_stands) begin
        acknowledge <= 1'b0;
        result <= BIST_RESULT_NONE;
      end
    end
    else begin
      unique case (state)
        SETTLE: begin
          settle_count <= settle_count + 2'd1;
          if (settle_count == 2'd2) begin
            if (acknowledge)
              state <= ANSWER;
            else if (request_sync) begin
              result <= BIST_RESULT_ABORTED;
              acknowledge <= 1'b1;
              state <= ANSWER;
            end
            else
              state <= IDLE;
          end
        end

        IDLE: begin
          if (request_sync) begin
            if (codeword_in_flight) begin
              result <= BIST_RESULT_REFUSED;
              acknowledge <= 1'b1;
              state <= ANSWER;
            end
            else begin
              request_dropped <= 1'b0;
              bist_active <= 1'b1;
              state <= RUN;
            end
          end
        end

        RUN: begin
          if (!request_sync)
            request_dropped <= 1'b1;
          if (phase == DONE) begin
            result <= (|sram_fail) ? BIST_RESULT_FAIL : BIST_RESULT_PASS;
            bist_active <= 1'b0;
            if (request_dropped | ~request_sync)
              state <= IDLE;
            else begin
              acknowledge <= 1'b1;
              state <= ANSWER;
            end
          end
        end

        ANSWER: begin
          if (!request_sync) begin
            acknowledge <= 1'b0;
            state <= IDLE;
          end
        end

        default: state <= IDLE;
      endcase
    end
  end

  // RUN CLOCK GATE
  logic run_gate_enable;
  logic run_clk;

  always_ff @(posedge clk)
    run_gate_enable <= bist_active | ~rst_n;

  clock_gate u_run_gate (
    .clk         (clk),
    .enable      (run_gate_enable),
    .test_enable (scan_en),
    .gated_clk   (run_clk)
  );

  // MARCH C-
  // Elements: up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, up r0.
  logic [2:0]            element;
  logic [7:0]            index;
  logic                  second_operation;
  logic [COUNT_BITS-1:0] count;
  logic                  two_operations;
  logic                  descending;
  logic                  read_value;
  logic                  operation_write;
  logic                  operation_pattern;
  logic                  last_address;
  logic                  last_operation;

  assign two_operations = (element != 3'd0) & (element != LAST_ELEMENT[2:0]);
  assign descending = (element == 3'd3) | (element == 3'd4);
  assign read_value = (element == 3'd2) | (element == 3'd4);
  assign operation_write = (element == 3'd0) | second_operation;
  assign operation_pattern = second_operation ? ~read_value : read_value;
  assign last_address = index == 8'd255;
  assign last_operation = ~two_operations | second_operation;

  always_ff @(posedge run_clk) begin
    if (!rst_n || !bist_active) begin
      phase <= OPEN;
      count <= '0;
      element <= '0;
      index <= '0;
      second_operation <= 1'b0;
      bist_clear <= 1'b0;
      bist_valid <= 1'b0;
      bist_write <= 1'b0;
      bist_pattern <= 1'b0;
      bist_address <= '0;
    end
    else begin
      bist_clear <= 1'b0;
      bist_valid <= 1'b0;

      unique case (phase)
        OPEN: begin
          count <= count + 1'b1;
          if (count == COUNT_BITS'(OPEN_CYCLES - 1))
            bist_clear <= 1'b1;
          if (count == COUNT_BITS'(OPEN_CYCLES)) begin
            count <= '0;
            phase <= MARCH;
          end
        end

        MARCH: begin
          bist_valid <= 1'b1;
          bist_write <= operation_write;
          bist_pattern <= operation_pattern;
          bist_address <= descending ? ~index : index;
          if (last_operation) begin
            second_operation <= 1'b0;
            index <= index + 8'd1;
            if (last_address) begin
              element <= element + 3'd1;
              if (element == LAST_ELEMENT[2:0])
                phase <= DRAIN;
            end
          end
          else
            second_operation <= 1'b1;
        end

        DRAIN: begin
          count <= count + 1'b1;
          if (count == COUNT_BITS'(DRAIN_CYCLES - 1))
            phase <= DONE;
        end

        default: ;
      endcase
    end
  end

  // FAIL FLAGS
  // The run clock ticks from the second edge of a core reset on, so a reset clears the flags unless the answer
  // stands.
  always_ff @(posedge run_clk) begin
    if (!rst_n && !answer_stands)
      fail_flags <= '0;
    else if (bist_active && phase == DONE)
      fail_flags <= sram_fail;
  end

endmodule
