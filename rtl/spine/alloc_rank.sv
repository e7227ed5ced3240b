// ============================================================================
// alloc_rank.sv : bucket, rank and count of each spill lane
// ============================================================================
module alloc_rank
  import repack_pkg::*;
(
  input  logic [NUM_LANES*KEY_BITS-1:0]      key,
  input  logic [NUM_LANES-1:0]               mask,
  output logic [NUM_LANES*BUCKET_BITS-1:0]   lane_bucket,
  output logic [NUM_LANES*POS_BITS-1:0]      lane_rank,
  output logic [NUM_BUCKETS*FILL_BITS-1:0]   bucket_count
);

  logic [BUCKET_BITS-1:0] bucket [NUM_LANES];

  for (genvar lane = 0; lane < NUM_LANES; lane++) begin : g_bucket
    assign bucket[lane] = BUCKET_BITS'(key[lane*KEY_BITS +: KEY_BITS] % NUM_BUCKETS);
    assign lane_bucket[lane*BUCKET_BITS +: BUCKET_BITS] = bucket[lane];
  end

  // Rank counts the earlier live lanes of the same bucket
  for (genvar lane = 0; lane < NUM_LANES; lane++) begin : g_rank
    logic [NUM_LANES-1:0] earlier;
    logic [POS_BITS:0]    total;

    for (genvar other = 0; other < NUM_LANES; other++) begin : g_match
      if (other < lane) begin : g_before
        assign earlier[other] = mask[other] & (bucket[other] == bucket[lane]);
      end else begin : g_after
        assign earlier[other] = 1'b0;
      end
    end

    alloc_popcount #(.WIDTH(NUM_LANES)) u_count (
      .bits  (earlier),
      .count (total)
    );

    assign lane_rank[lane*POS_BITS +: POS_BITS] = total[POS_BITS-1:0];
  end

  // Live lanes per bucket
  for (genvar b = 0; b < NUM_BUCKETS; b++) begin : g_count
    logic [NUM_LANES-1:0] member;
    logic [POS_BITS:0]    total;

    for (genvar lane = 0; lane < NUM_LANES; lane++) begin : g_member
      assign member[lane] = mask[lane] & (bucket[lane] == BUCKET_BITS'(b));
    end

    alloc_popcount #(.WIDTH(NUM_LANES)) u_count (
      .bits  (member),
      .count (total)
    );

    assign bucket_count[b*FILL_BITS +: FILL_BITS] = FILL_BITS'(total);
  end

endmodule
