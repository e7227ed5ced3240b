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

  localparam int BLOCK      = 8;
  localparam int NUM_BLOCKS = NUM_LANES / BLOCK;
  localparam int LOCAL_BITS = $clog2(BLOCK);

  // Balanced adder tree over one block
  function automatic logic [FILL_BITS-1:0] count_ones(input logic [BLOCK-1:0] bits);
    logic [FILL_BITS-1:0] total [BLOCK];
    for (int i = 0; i < BLOCK; i++) begin
      total[i] = FILL_BITS'(bits[i]);
    end
    for (int width = BLOCK / 2; width > 0; width = width / 2) begin
      for (int i = 0; i < width; i++) begin
        total[i] = total[2*i] + total[2*i+1];
      end
    end
    return total[0];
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

  // Live lanes per bucket and block, then a prefix over the blocks
  logic [FILL_BITS-1:0] block_base [NUM_BUCKETS][NUM_BLOCKS];

  for (genvar b = 0; b < NUM_BUCKETS; b++) begin : g_bucket_sum
    logic [FILL_BITS-1:0] block_total [NUM_BLOCKS];

    for (genvar j = 0; j < NUM_BLOCKS; j++) begin : g_block
      assign block_total[j] = count_ones(mask[j*BLOCK +: BLOCK] & match[b][j*BLOCK +: BLOCK]);
    end

    always_comb begin
      logic [FILL_BITS-1:0] prefix [NUM_BLOCKS];
      for (int j = 0; j < NUM_BLOCKS; j++) begin
        prefix[j] = block_total[j];
      end
      for (int level = 0; (1 << level) < NUM_BLOCKS; level++) begin
        for (int j = NUM_BLOCKS - 1; j >= 0; j--) begin
          if ((j >> level) % 2 == 1) begin
            prefix[j] = prefix[j] + prefix[((j >> level) << level) - 1];
          end
        end
      end
      block_base[b][0] = '0;
      for (int j = 1; j < NUM_BLOCKS; j++) begin
        block_base[b][j] = prefix[j-1];
      end
      bucket_count[b*FILL_BITS +: FILL_BITS] = prefix[NUM_BLOCKS-1];
    end
  end

  // Rank is the block base of the lane's bucket plus the earlier live lanes
  // of the same bucket within its own block
  for (genvar lane = 0; lane < NUM_LANES; lane++) begin : g_rank
    localparam int FIRST = (lane / BLOCK) * BLOCK;

    logic [POS_BITS-1:0]   base;
    logic [LOCAL_BITS-1:0] local_rank;
    logic [BLOCK-1:0]      earlier;

    always_comb begin
      base = '0;
      for (int b = 0; b < NUM_BUCKETS; b++) begin
        base = base | ({POS_BITS{match[b][lane]}} & block_base[b][lane/BLOCK][POS_BITS-1:0]);
      end
    end

    for (genvar other = 0; other < BLOCK; other++) begin : g_other
      if (FIRST + other < lane) begin : g_before
        assign earlier[other] = mask[FIRST+other] & (bucket[FIRST+other] == bucket[lane]);
      end else begin : g_after
        assign earlier[other] = 1'b0;
      end
    end

    assign local_rank = LOCAL_BITS'(count_ones(earlier));

    assign lane_rank[lane*POS_BITS +: POS_BITS] = base + POS_BITS'(local_rank);
  end

endmodule
