// ============================================================================
// alloc_rank.sv : bucket, rank, presence and fill sum of spill lanes
// ============================================================================
module alloc_rank
  import repack_pkg::*;
#(
  parameter int SUM_BITS = 8
)
(
  input  logic [NUM_LANES*KEY_BITS-1:0]    key,
  input  logic [NUM_LANES-1:0]             mask,
  input  logic [NUM_BUCKETS*SUM_BITS-1:0]  fill,
  output logic [NUM_LANES*BUCKET_BITS-1:0] lane_bucket,
  output logic [NUM_LANES*POS_BITS-1:0]    lane_rank,
  output logic [NUM_BUCKETS-1:0]           bucket_live,
  output logic [NUM_BUCKETS*SUM_BITS-1:0]  bucket_sum
);

  localparam int DEPTH        = NUM_LANES + SUM_BITS;
  localparam int NUM_STAGES   = 8;
  localparam int ADDEND_STAGE = 3;

  // Addend plus the number of ones, reduced column by column with full adders
  // and a single carry add at the end. A tree of word adders would be mapped
  // into long ripple chains. The addend comes from the heavily loaded fill
  // registers, so it joins at a later stage, which adds no stage.
  function automatic logic [SUM_BITS-1:0] add_ones(input logic [NUM_LANES-1:0] ones,
                                                   input logic [SUM_BITS-1:0]  addend);
    logic                column      [SUM_BITS][DEPTH];
    logic                next_column [SUM_BITS][DEPTH];
    int                  height      [SUM_BITS];
    int                  next_height [SUM_BITS];
    logic [SUM_BITS-1:0] row_a;
    logic [SUM_BITS-1:0] row_b;

    // Columns of weight 1, 2, 4 and up
    for (int c = 0; c < SUM_BITS; c++) begin
      height[c] = 0;
    end
    for (int i = 0; i < NUM_LANES; i++) begin
      column[0][i] = ones[i];
    end
    height[0] = NUM_LANES;

    // Eight stages bring 32 rows and the addend down to two
    for (int stage = 0; stage < NUM_STAGES; stage++) begin
      if (stage == ADDEND_STAGE) begin
        for (int c = 0; c < SUM_BITS; c++) begin
          column[c][height[c]] = addend[c];
          height[c] = height[c] + 1;
        end
      end
      for (int c = 0; c < SUM_BITS; c++) begin
        next_height[c] = 0;
      end
      for (int c = 0; c < SUM_BITS; c++) begin
        int i;
        i = 0;
        while (height[c] - i >= 3) begin
          next_column[c][next_height[c]] = column[c][i] ^ column[c][i+1] ^ column[c][i+2];
          next_height[c] = next_height[c] + 1;
          if (c < SUM_BITS - 1) begin
            next_column[c+1][next_height[c+1]] = (column[c][i] & column[c][i+1])
                                               | (column[c][i+2] & (column[c][i] | column[c][i+1]));
            next_height[c+1] = next_height[c+1] + 1;
          end
          i = i + 3;
        end
        while (i < height[c]) begin
          next_column[c][next_height[c]] = column[c][i];
          next_height[c] = next_height[c] + 1;
          i = i + 1;
        end
      end
      for (int c = 0; c < SUM_BITS; c++) begin
        height[c] = next_height[c];
        for (int i = 0; i < next_height[c]; i++) begin
          column[c][i] = next_column[c][i];
        end
      end
    end

    // Final carry add
    for (int c = 0; c < SUM_BITS; c++) begin
      row_a[c] = (height[c] > 0) ? column[c][0] : 1'b0;
      row_b[c] = (height[c] > 1) ? column[c][1] : 1'b0;
    end
    return row_a + row_b;
  endfunction

  logic [BUCKET_BITS-1:0] bucket [NUM_LANES];
  logic [NUM_LANES-1:0]   match  [NUM_BUCKETS];

  for (genvar lane = 0; lane < NUM_LANES; lane++) begin : g_bucket
    assign bucket[lane] = BUCKET_BITS'(key[lane*KEY_BITS +: KEY_BITS] % NUM_BUCKETS);
    assign lane_bucket[lane*BUCKET_BITS +: BUCKET_BITS] = bucket[lane];

    for (genvar b = 0; b < NUM_BUCKETS; b++) begin : g_match
      assign match[b][lane] = (bucket[lane] == BUCKET_BITS'(b));
    end
  end

  // Presence and fill plus count of each bucket
  for (genvar b = 0; b < NUM_BUCKETS; b++) begin : g_bucket_sum
    assign bucket_live[b] = |(mask & match[b]);
    assign bucket_sum[b*SUM_BITS +: SUM_BITS] = add_ones(mask & match[b], fill[b*SUM_BITS +: SUM_BITS]);
  end

  // Rank is the number of earlier live lanes of the same bucket, counted
  // from pairwise compares
  for (genvar lane = 0; lane < NUM_LANES; lane++) begin : g_rank
    logic [NUM_LANES-1:0] earlier;
    logic [SUM_BITS-1:0]  count;

    for (genvar other = 0; other < NUM_LANES; other++) begin : g_other
      if (other < lane) begin : g_before
        assign earlier[other] = mask[other] & (bucket[other] == bucket[lane]);
      end else begin : g_after
        assign earlier[other] = 1'b0;
      end
    end

    assign count = add_ones(earlier, '0);
    assign lane_rank[lane*POS_BITS +: POS_BITS] = count[POS_BITS-1:0];
  end

endmodule
