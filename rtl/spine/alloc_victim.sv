// ============================================================================
// alloc_victim.sv : open order of buckets and oldest eligible pick
// ============================================================================
module alloc_victim
  import repack_pkg::*;
(
  input  logic                   clk,
  input  logic [NUM_BUCKETS-1:0] opened,
  input  logic [NUM_BUCKETS-1:0] eligible,
  output logic [NUM_BUCKETS-1:0] victim
);

  // older[i][j] is set when the open slot of bucket i was opened before
  // that of bucket j. Only the upper triangle is stored. The order has no
  // reset, because every opening writes its bucket's row and column, so two
  // open buckets always hold the order of their openings.
  logic [NUM_BUCKETS-1:0] older [NUM_BUCKETS];

  for (genvar i = 0; i < NUM_BUCKETS; i++) begin : g_row
    for (genvar j = 0; j < NUM_BUCKETS; j++) begin : g_column
      if (i < j) begin : g_stored
        logic order;

        always_ff @(posedge clk) begin
          if (opened[i]) begin
            order <= 1'b0;
          end else if (opened[j]) begin
            order <= 1'b1;
          end
        end

        assign older[i][j] = order;
        assign older[j][i] = ~order;
      end else if (i == j) begin : g_diagonal
        assign older[i][j] = 1'b0;
      end
    end
  end

  for (genvar b = 0; b < NUM_BUCKETS; b++) begin : g_pick
    logic [NUM_BUCKETS-1:0] beaten;

    for (genvar other = 0; other < NUM_BUCKETS; other++) begin : g_other
      assign beaten[other] = eligible[other] & older[other][b];
    end

    assign victim[b] = eligible[b] & ~|beaten;
  end

endmodule
