// Reed-Solomon stage decoder over GF(2^8) for the 64 stage symbols of a codeword.
module rs_decoder (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,
  input  logic       start,
  input  logic [4:0] parity,
  input  logic       symbol_valid,
  input  logic [7:0] symbol,
  output logic       correction_valid,
  output logic [5:0] correction_row,
  output logic [7:0] correction_value,
  output logic       done,
  output logic       failed,
  output logic [3:0] corrected_count
);

  // FIELD ARITHMETIC

  // x^8 to x^14 reduced by x^8 + x^4 + x^3 + x^2 + 1
  localparam logic [6:0][7:0] REDUCE = {8'h13, 8'h87, 8'hCD, 8'hE8, 8'h74, 8'h3A, 8'h1D};

  function automatic logic [7:0] gf_multiply(input logic [7:0] a, input logic [7:0] b);
    logic [14:0] product;
    logic [7:0] result;
    product = '0;
    for (int i = 0; i < 8; i++) begin
      product = product ^ ({15{b[i]}} & (15'(a) << i));
    end
    result = product[7:0];
    for (int i = 8; i < 15; i++) begin
      result = result ^ ({8{product[i]}} & REDUCE[i-8]);
    end
    return result;
  endfunction

  function automatic logic [7:0] alpha_power(input int exponent);
    logic [7:0] value;
    int steps;
    steps = ((exponent % 255) + 255) % 255;
    value = 8'd1;
    for (int i = 0; i < steps; i++) begin
      value = {value[6:0], 1'b0} ^ (value[7] ? 8'h1D : 8'h00);
    end
    return value;
  endfunction

  function automatic logic [7:0] inverse_of(input logic [7:0] value);
    logic [7:0] element;
    logic [7:0] result;
    element = 8'd1;
    result = 8'd0;
    for (int exponent = 0; exponent < 255; exponent++) begin
      if (element == value) begin
        result = alpha_power(255 - exponent);
      end
      element = {element[6:0], 1'b0} ^ (element[7] ? 8'h1D : 8'h00);
    end
    return result;
  endfunction

  // CLOCK GATE

  // Inputs are registered ahead of the gate, because its enable must come
  // from a register and so opens one cycle after a start or symbol.
  logic       start_q;
  logic       symbol_valid_q;
  logic [4:0] parity_q;
  logic [7:0] symbol_q;
  logic       gate_enable_q;
  logic       gated_clk;
  logic       work_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_q <= 1'b0;
      symbol_valid_q <= 1'b0;
      gate_enable_q <= 1'b1;
    end else begin
      start_q <= start;
      symbol_valid_q <= symbol_valid;
      gate_enable_q <= start | symbol_valid | (gate_enable_q & work_next);
    end
  end

  always_ff @(posedge clk) begin
    parity_q <= parity;
    symbol_q <= symbol;
  end

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_enable_q),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // CONTROL

  typedef enum logic [3:0] {
    IDLE,
    COLLECT,
    LOAD,
    DELTA,
    UPDATE,
    CHECK,
    OMEGA,
    CHIEN_START,
    CHIEN,
    DRAIN,
    DECIDE,
    EMIT,
    FINISH
  } state_t;

  state_t      state;
  state_t      state_next;
  logic [4:0]  stage_parity;
  logic [5:0]  row;                          // collected rows, then Chien position
  logic [4:0]  step;                         // BM iteration, Omega index, drain and emit count
  logic [4:0]  length;                       // BM register length L
  logic        failure;
  logic [3:0]  root_count;

  logic [7:0]  syndrome [1:16];
  logic [7:0]  lambda [9];
  logic [7:0]  previous [8];                 // BM correction polynomial B
  logic [7:0]  gamma;
  logic [7:0]  discrepancy;
  logic [7:0]  window [8];                   // S_r .. S_(r-7) of the iteration
  logic [7:0]  incoming;                     // next syndrome into the window
  logic [7:0]  omega [8];

  logic [7:0]  product [9];
  logic [7:0]  shifted_term [9];             // discrepancy x B, shifted up one place
  logic [7:0]  sum;
  logic [7:0]  fetched;
  logic        symbol_taken;
  logic        last_symbol;
  logic        length_change;
  logic        correction_next;
  logic        done_next;

  assign symbol_taken = symbol_valid_q & (start_q | state == COLLECT);
  assign last_symbol = symbol_taken & !start_q & row == 6'd63;
  assign length_change = discrepancy != 8'd0 && {length, 1'b0} <= {1'b0, step};
  assign correction_next = state == EMIT && !start_q;
  assign done_next = state == FINISH && !start_q;

  always_comb begin
    state_next = state;
    case (state)
      IDLE: ;
      COLLECT: if (last_symbol) state_next = LOAD;
      LOAD: state_next = stage_parity == 5'd0 ? CHECK : DELTA;
      DELTA: state_next = UPDATE;
      UPDATE: state_next = step == stage_parity - 5'd1 ? CHECK : DELTA;
      // A locator whose degree is below L has fewer than L roots, so the
      // root count in DECIDE also covers the degree test.
      CHECK: begin
        if (length > {1'b0, stage_parity[4:1]} || length == 5'd0) begin
          state_next = FINISH;
        end else begin
          state_next = OMEGA;
        end
      end
      OMEGA: if (step == length - 5'd1) state_next = CHIEN_START;
      CHIEN_START: state_next = CHIEN;
      CHIEN: if (row == 6'd63) state_next = DRAIN;
      DRAIN: if (step == 5'd1) state_next = DECIDE;
      DECIDE: state_next = {1'b0, root_count} == length ? EMIT : FINISH;
      EMIT: if (step == length - 5'd1) state_next = FINISH;
      FINISH: state_next = IDLE;
      default: state_next = IDLE;
    endcase
    if (start_q) state_next = COLLECT;
  end

  // The gate stays open for a computing state, and for one more edge after
  // done so that the pulse ends.
  assign work_next = !(state_next inside {IDLE, COLLECT}) || done_next;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      state <= state_next;
    end
  end

  // SYNDROMES

  for (genvar j = 1; j <= 16; j++) begin : g_syndrome
    localparam logic [7:0] STEP = alpha_power(j);

    always_ff @(posedge gated_clk) begin
      if (symbol_taken) begin
        syndrome[j] <= (start_q ? 8'd0 : gf_multiply(syndrome[j], STEP)) ^ symbol_q;
      end else if (start_q) begin
        syndrome[j] <= 8'd0;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (start_q) begin
      stage_parity <= parity_q;
    end
  end

  // SHARED MULTIPLIERS

  // Each multiplier takes one locator coefficient. BM updates scale by gamma,
  // while discrepancy and Omega sums take the syndrome window.
  always_comb begin
    for (int i = 0; i < 9; i++) begin
      if (state == UPDATE) begin
        product[i] = gf_multiply(lambda[i], gamma);
      end else if (i == 0) begin
        product[i] = gf_multiply(lambda[i], incoming);
      end else begin
        product[i] = gf_multiply(lambda[i], window[i-1]);
      end
    end
    sum = 8'd0;
    for (int i = 0; i < 9; i++) begin
      sum = sum ^ product[i];
    end
    shifted_term[0] = 8'd0;
    for (int i = 1; i < 9; i++) begin
      shifted_term[i] = gf_multiply(discrepancy, previous[i-1]);
    end
  end

  always_comb begin
    fetched = 8'd0;
    for (int j = 1; j <= 16; j++) begin
      if (5'(j) == step + 5'd2) fetched = syndrome[j];
    end
  end

  // BERLEKAMP-MASSEY

  always_ff @(posedge gated_clk) begin
    case (state)
      LOAD: begin
        gamma <= 8'd1;
        length <= 5'd0;
        incoming <= syndrome[1];
        for (int i = 0; i < 8; i++) begin
          window[i] <= 8'd0;
          previous[i] <= i == 0 ? 8'd1 : 8'd0;
        end
      end
      DELTA: begin
        discrepancy <= sum;
        window[0] <= incoming;
        for (int i = 1; i < 8; i++) begin
          window[i] <= window[i-1];
        end
      end
      UPDATE: begin
        incoming <= fetched;
        if (length_change) begin
          gamma <= discrepancy;
          length <= step + 5'd1 - length;
          for (int i = 0; i < 8; i++) begin
            previous[i] <= lambda[i];
          end
        end else begin
          previous[0] <= 8'd0;
          for (int i = 1; i < 8; i++) begin
            previous[i] <= previous[i-1];
          end
        end
      end
      CHECK: begin
        incoming <= syndrome[1];
        for (int i = 0; i < 8; i++) begin
          window[i] <= 8'd0;
        end
      end
      OMEGA: begin
        incoming <= fetched;
        window[0] <= incoming;
        for (int i = 1; i < 8; i++) begin
          window[i] <= window[i-1];
        end
      end
      default: ;
    endcase
  end

  // LOCATOR AND EVALUATOR REGISTERS

  // Both polynomials are scaled in place for the Chien search, so lambda[i]
  // then holds Lambda_i X^-i and omega[i] holds Omega_i X^-(i+1).
  for (genvar i = 0; i < 9; i++) begin : g_lambda
    localparam logic [7:0] CHIEN_FIRST = alpha_power(-63 * i);
    localparam logic [7:0] CHIEN_STEP = alpha_power(i);

    always_ff @(posedge gated_clk) begin
      case (state)
        LOAD: lambda[i] <= i == 0 ? 8'd1 : 8'd0;
        UPDATE: lambda[i] <= product[i] ^ shifted_term[i];
        CHIEN_START: lambda[i] <= gf_multiply(lambda[i], CHIEN_FIRST);
        CHIEN: lambda[i] <= gf_multiply(lambda[i], CHIEN_STEP);
        default: ;
      endcase
    end
  end

  for (genvar i = 0; i < 8; i++) begin : g_omega
    localparam logic [7:0] CHIEN_FIRST = alpha_power(-63 * (i + 1));
    localparam logic [7:0] CHIEN_STEP = alpha_power(i + 1);

    always_ff @(posedge gated_clk) begin
      case (state)
        CHECK: omega[i] <= 8'd0;
        OMEGA: if (step == 5'(i)) omega[i] <= sum;
        CHIEN_START: omega[i] <= gf_multiply(omega[i], CHIEN_FIRST);
        CHIEN: omega[i] <= gf_multiply(omega[i], CHIEN_STEP);
        default: ;
      endcase
    end
  end

  // COUNTERS

  always_ff @(posedge gated_clk) begin
    if (start_q) begin
      row <= symbol_valid_q ? 6'd1 : 6'd0;
    end else begin
      case (state)
        COLLECT: if (symbol_taken) row <= row + 6'd1;
        CHIEN: row <= row + 6'd1;
        default: ;
      endcase
    end
  end

  always_ff @(posedge gated_clk) begin
    case (state)
      LOAD, CHECK, CHIEN, DECIDE: step <= 5'd0;
      UPDATE, OMEGA, DRAIN, EMIT: step <= step + 5'd1;
      default: ;
    endcase
  end

  // CHIEN SEARCH AND FORNEY

  logic       root_first;
  logic       root_second;
  logic [5:0] row_first;
  logic [5:0] row_second;
  logic [7:0] numerator_first;
  logic [7:0] numerator_second;
  logic [7:0] denominator_first;
  logic [7:0] inverse_second;
  logic [7:0] lambda_even;
  logic [7:0] lambda_odd;
  logic [7:0] omega_sum;
  logic [7:0] inverse_table [256];
  logic [5:0] root_row [8];
  logic [7:0] root_value [8];

  for (genvar v = 0; v < 256; v++) begin : g_inverse
    localparam logic [7:0] INVERSE = inverse_of(8'(v));
    assign inverse_table[v] = INVERSE;
  end

  always_comb begin
    lambda_even = 8'd0;
    lambda_odd = 8'd0;
    omega_sum = 8'd0;
    for (int i = 0; i < 9; i += 2) begin
      lambda_even = lambda_even ^ lambda[i];
    end
    for (int i = 1; i < 9; i += 2) begin
      lambda_odd = lambda_odd ^ lambda[i];
    end
    for (int i = 0; i < 8; i++) begin
      omega_sum = omega_sum ^ omega[i];
    end
  end

  // Evaluate, invert, multiply
  always_ff @(posedge gated_clk) begin
    root_first <= state == CHIEN && lambda_even == lambda_odd;
    root_second <= root_first;
    if (state == CHIEN) begin
      row_first <= row;
      numerator_first <= omega_sum;
      denominator_first <= lambda_odd;
    end
    if (root_first) begin
      row_second <= row_first;
      numerator_second <= numerator_first;
      inverse_second <= inverse_table[denominator_first];
    end
  end

  always_ff @(posedge gated_clk) begin
    if (state == CHIEN_START) begin
      root_count <= 4'd0;
    end else if (root_second) begin
      root_count <= root_count + 4'd1;
    end
  end

  always_ff @(posedge gated_clk) begin
    // A locator of degree 8 or less has at most eight roots
    if (root_second) begin
      root_row[root_count[2:0]] <= row_second;
      root_value[root_count[2:0]] <= gf_multiply(numerator_second, inverse_second);
    end else if (state == EMIT) begin
      for (int k = 0; k < 7; k++) begin
        root_row[k] <= root_row[k+1];
        root_value[k] <= root_value[k+1];
      end
    end
  end

  // OUTCOME AND OUTPUTS

  always_ff @(posedge gated_clk) begin
    case (state)
      CHECK: failure <= length > {1'b0, stage_parity[4:1]};
      DECIDE: failure <= {1'b0, root_count} != length;
      default: ;
    endcase
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      correction_valid <= 1'b0;
      correction_row <= 6'd0;
      correction_value <= 8'd0;
      done <= 1'b0;
      failed <= 1'b0;
      corrected_count <= 4'd0;
    end else begin
      correction_valid <= correction_next;
      if (correction_next) begin
        correction_row <= root_row[0];
        correction_value <= root_value[0];
      end
      done <= done_next;
      if (done_next) begin
        failed <= failure;
        corrected_count <= failure ? 4'd0 : length[3:0];
      end
    end
  end

endmodule
