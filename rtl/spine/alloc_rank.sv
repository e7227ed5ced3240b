// ============================================================================
// alloc_rank.sv : bucket, rank, presence and count of spill lanes
// ============================================================================
module alloc_rank
  import repack_pkg::*;
(
  input  logic [NUM_LANES*NUM_BUCKETS-1:0] match,
  output logic [NUM_LANES*BUCKET_BITS-1:0] lane_bucket,
  output logic [NUM_LANES*POS_BITS-1:0]    lane_rank,
  output logic [NUM_BUCKETS-1:0]           bucket_live,
  output logic [NUM_BUCKETS*FILL_BITS-1:0] bucket_count
);

  localparam int COUNT_BITS = FILL_BITS;
  localparam int DEPTH      = NUM_LANES;
  localparam int NUM_STAGES = 8;

  // Number of ones, reduced column by column with full adders and a single
  // carry add at the end. A tree of word adders would be mapped into long
  // ripple chains.
  function automatic logic [COUNT_BITS-1:0] count_ones(input logic [NUM_LANES-1:0] ones);
    logic                  column      [COUNT_BITS][DEPTH];
    logic                  next_column [COUNT_BITS][DEPTH];
    int                    height      [COUNT_BITS];
    int                    next_height [COUNT_BITS];
    logic [COUNT_BITS-1:0] row_a;
    logic [COUNT_BITS-1:0] row_b;

    // Columns of weight 1, 2, 4 and up
    for (int c = 0; c < COUNT_BITS; c++) begin
      height[c] = 0;
    end
    for (int i = 0; i < NUM_LANES; i++) begin
      column[0][i] = ones[i];
    end
    height[0] = NUM_LANES;

    // Eight stages bring 32 rows down to two
    for (int stage = 0; stage < NUM_STAGES; stage++) begin
      for (int c = 0; c < COUNT_BITS; c++) begin
        next_height[c] = 0;
      end
      for (int c = 0; c < COUNT_BITS; c++) begin
        int i;
        i = 0;
        while (height[c] - i >= 3) begin
          next_column[c][next_height[c]] = column[c][i] ^ column[c][i+1] ^ column[c][i+2];
          next_height[c] = next_height[c] + 1;
          if (c < COUNT_BITS - 1) begin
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
      for (int c = 0; c < COUNT_BITS; c++) begin
        height[c] = next_height[c];
        for (int i = 0; i < next_height[c]; i++) begin
          column[c][i] = next_column[c][i];
        end
      end
    end

    // Final carry add
    for (int c = 0; c < COUNT_BITS; c++) begin
      row_a[c] = (height[c] > 0) ? column[c][0] : 1'b0;
      row_b[c] = (height[c] > 1) ? column[c][1] : 1'b0;
    end
    return row_a + row_b;
  endfunction

  logic [NUM_BUCKETS-1:0] lane_match   [NUM_LANES];
  logic [NUM_LANES-1:0]   bucket_match [NUM_BUCKETS];

  for (genvar lane = 0; lane < NUM_LANES; lane++) begin : g_bucket
    logic [BUCKET_BITS-1:0] bucket;

    assign lane_match[lane] = match[lane*NUM_BUCKETS +: NUM_BUCKETS];

    for (genvar b = 0; b < NUM_BUCKETS; b++) begin : g_match
      assign bucket_match[b][lane] = lane_match[lane][b];
    end

    always_comb begin
      bucket = '0;
      for (int b = 0; b < NUM_BUCKETS; b++) begin
        bucket = bucket | ({BUCKET_BITS{lane_match[lane][b]}} & BUCKET_BITS'(b));
      end
    end

    assign lane_bucket[lane*BUCKET_BITS +: BUCKET_BITS] = bucket;
  end

  // Presence and count of each bucket
  for (genvar b = 0; b < NUM_BUCKETS; b++) begin : g_bucket_count
    assign bucket_live[b] = |bucket_match[b];
    assign bucket_count[b*FILL_BITS +: FILL_BITS] = count_ones(bucket_match[b]);
  end

  // Rank is the number of earlier live lanes of the same bucket
  for (genvar lane = 0; lane < NUM_LANES; lane++) begin : g_rank
    logic [NUM_LANES-1:0]  earlier;
    logic [COUNT_BITS-1:0] count;

    for (genvar other = 0; other < NUM_LANES; other++) begin : g_other
      if (other < lane) begin : g_before
        assign earlier[other] = |(lane_match[other] & lane_match[lane]);
      end else begin : g_after
        assign earlier[other] = 1'b0;
      end
    end

    assign count = count_ones(earlier);
    assign lane_rank[lane*POS_BITS +: POS_BITS] = count[POS_BITS-1:0];
  end

endmodule
