// Two-cycle list extension and best-eight selection of the row decoder.
module row_decoder_sorter (
  input  logic                   clk,
  input  logic [7:0][12:0]       metric,
  input  logic [7:0][5:0]        leaf,
  output logic [7:0][15:0]       select,
  output logic [7:0][12:0]       chosen_metric
);

  localparam int CANDIDATES = 16;

  // EXTEND
  logic [CANDIDATES-1:0][12:0] candidate;

  always_comb begin
    for (int slot = 0; slot < 8; slot++) begin
      logic [4:0]  magnitude;
      logic [13:0] with_zero;
      logic [13:0] with_one;
      magnitude = leaf[slot][5] ? 5'(-leaf[slot]) : leaf[slot][4:0];
      // A negative LLR decides 1, so bit 0 pays the magnitude there and bit 1 elsewhere
      with_zero = {1'b0, metric[slot]} + (leaf[slot][5] ? {9'd0, magnitude} : 14'd0);
      with_one = {1'b0, metric[slot]} + (leaf[slot][5] ? 14'd0 : {9'd0, magnitude});
      candidate[2 * slot] = with_zero[13] ? 13'd8191 : with_zero[12:0];
      candidate[2 * slot + 1] = with_one[13] ? 13'd8191 : with_one[12:0];
    end
  end

  // COMPARE
  // beaten[c][d] is set when candidate d ranks ahead of candidate c.
  logic [CANDIDATES-1:0][CANDIDATES-1:0] beaten;
  logic [CANDIDATES-1:0][CANDIDATES-1:0] beaten_q;
  logic [CANDIDATES-1:0][12:0]           candidate_q;

  always_comb begin
    beaten = '0;
    for (int c = 0; c < CANDIDATES; c++)
      for (int d = 0; d < c; d++) begin
        beaten[c][d] = candidate[d] <= candidate[c];
        beaten[d][c] = ~(candidate[d] <= candidate[c]);
      end
  end

  // The clock runs only in the extend cycle of a leaf.
  always_ff @(posedge clk) begin
    beaten_q <= beaten;
    candidate_q <= candidate;
  end

  // RANK AND SELECT
  logic [CANDIDATES-1:0][3:0] rank;
  logic [CANDIDATES-1:0]      survives;

  always_comb begin
    for (int c = 0; c < CANDIDATES; c++) begin
      rank[c] = '0;
      for (int d = 0; d < CANDIDATES; d++)
        rank[c] = rank[c] + {3'd0, beaten_q[c][d]};
      survives[c] = rank[c] < 4'd8;
    end
    for (int j = 0; j < 8; j++) begin
      chosen_metric[j] = '0;
      for (int c = 0; c < CANDIDATES; c++) begin
        select[j][c] = survives[c] & (rank[c][2:0] == 3'(j));
        chosen_metric[j] = chosen_metric[j] | (select[j][c] ? candidate_q[c] : 13'd0);
      end
    end
  end

endmodule
