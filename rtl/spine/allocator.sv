// ============================================================================
// allocator.sv : bucket table, fill loop and slot steering
// ============================================================================
module allocator
  import repack_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst,
  input  logic                             scan_en,

  input  logic [NUM_LANES*NUM_BUCKETS-1:0] first_lane_match,
  input  logic [NUM_LANES-1:0]             first_mask,
  input  logic [REGS_BITS-1:0]             first_regs,
  input  logic                             first_load,
  input  logic                             port_idle,
  input  logic                             pass_start,
  input  logic                             lane_release,
  input  logic                             warp_done,
  input  logic                             reload_done,
  output logic                             alloc_busy_next,
  output logic                             port_stop,
  output logic                             lane_valid,
  output logic                             steer_valid,
  output logic [NUM_LANES*SEL_BITS-1:0]    steer_sel,
  output logic [NUM_LANES*SLOT_BITS-1:0]   steer_slot,
  output logic [NUM_LANES-1:0]             steer_valid_mask,
  output logic                             steer_more,
  output logic                             reload_active,
  output logic [SLOT_BITS-1:0]             reload_active_slot,
  output logic [FILL_BITS-1:0]             reload_active_count,
  output logic [REGS_BITS-1:0]             reload_active_regs,

  output logic                             queue_push,
  output logic [SLOT_BITS-1:0]             queue_slot,
  output logic [BUCKET_BITS-1:0]           queue_bucket,
  output logic [REGS_BITS-1:0]             queue_regs,
  output logic [FILL_BITS-1:0]             queue_count,
  input  logic                             release_valid,
  input  logic [SLOT_BITS-1:0]             release_slot,

  output logic                             evict_valid,
  input  logic                             evict_ready,
  output logic [SLOT_BITS-1:0]             evict_slot,
  output logic [BUCKET_BITS-1:0]           evict_bucket,
  output logic [FILL_BITS-1:0]             evict_count,
  output logic [REGS_BITS-1:0]             evict_regs,
  output logic                             reload_valid,
  input  logic                             reload_ready,
  output logic [BUCKET_BITS-1:0]           reload_bucket,
  output logic [SLOT_BITS-1:0]             reload_slot,
  input  logic                             page_available,
  input  logic [NUM_BUCKETS-1:0]           chain_valid,
  input  logic [NUM_BUCKETS*FILL_BITS-1:0] head_count,
  input  logic [NUM_BUCKETS*REGS_BITS-1:0] head_regs,
  input  logic                             reload_busy,

  input  logic                             cfg_enable,
  input  logic                             cfg_drain,
  output logic [SLOT_BITS:0]               stat_free_slots,
  output logic                             stat_drain_busy
);

  // Local reset
  // The allocator takes the reset one cycle after the rest of the spine from
  // a flop of its own, so that its reset flops hang on a tree inside its
  // region and not on the spine-wide one. While it is still in reset it holds
  // port_stop and stays idle, so no first beat is accepted.
  logic alloc_rst;

  always_ff @(posedge clk) begin
    alloc_rst <= rst;
  end

  // Fill keeps a sign bit for a slot opened behind a page while lanes of the
  // same warp went to the old slot. The fill assertion shows that no bucket
  // reaches that case, and the bit is kept until the A2 loop is reworked.
  localparam int SUM_BITS = 8;
  localparam logic [SUM_BITS-1:0] FULL = SUM_BITS'(NUM_LANES);
  localparam logic [FILL_BITS-1:0] FULL_COUNT = FILL_BITS'(NUM_LANES);

  typedef enum logic [2:0] {
    DRAIN_IDLE,
    DRAIN_WAIT,
    DRAIN_QUEUE,
    DRAIN_RELOAD,
    DRAIN_FINISH
  } drain_state_t;

  typedef enum logic [1:0] {
    RELOAD_IDLE,
    RELOAD_REQUEST,
    RELOAD_ACTIVE,
    RELOAD_CLEAR
  } reload_state_t;

  function automatic logic [REGS_BITS-1:0] regs_max(input logic [REGS_BITS-1:0] a, input logic [REGS_BITS-1:0] b);
    return (a > b) ? a : b;
  endfunction

  // ==========================================================================
  // A1 registers
  // ==========================================================================
  logic [NUM_LANES*BUCKET_BITS-1:0] rank_bucket;
  logic [NUM_LANES*POS_BITS-1:0]    rank_rank;
  logic [NUM_BUCKETS-1:0]           rank_live;
  logic [NUM_BUCKETS*FILL_BITS-1:0] rank_count;

  alloc_rank u_rank (
    .match        (first_lane_match),
    .lane_bucket  (rank_bucket),
    .lane_rank    (rank_rank),
    .bucket_live  (rank_live),
    .bucket_count (rank_count)
  );

  logic                             a1_valid;
  logic [NUM_LANES*BUCKET_BITS-1:0] a1_bucket;
  logic [NUM_LANES*POS_BITS-1:0]    a1_rank;
  logic [FILL_BITS-1:0]             a1_count [NUM_BUCKETS];
  logic [NUM_BUCKETS-1:0]           a1_left;
  logic [NUM_LANES-1:0]             a1_mask;
  logic [REGS_BITS-1:0]             a1_regs;
  logic [NUM_BUCKETS-1:0]           a1_present;

  // ==========================================================================
  // Bucket table
  // ==========================================================================
  logic [SUM_BITS-1:0]    fill       [NUM_BUCKETS];
  logic [SUM_BITS-1:0]    fill_next  [NUM_BUCKETS];
  logic [SLOT_BITS-1:0]   open_slot  [NUM_BUCKETS];
  logic [REGS_BITS-1:0]   open_regs  [NUM_BUCKETS];
  logic [SLOT_BITS-1:0]   page_slot  [NUM_BUCKETS];
  logic [NUM_BUCKETS-1:0] open_valid;
  logic [NUM_BUCKETS-1:0] claimed;
  logic [NUM_BUCKETS-1:0] issued;
  logic [NUM_BUCKETS-1:0] evicting;
  logic [NUM_BUCKETS-1:0] closing;
  logic [NUM_SLOTS-1:0]   reloading;
  logic                   evict_issue;
  logic                   evict_queue;
  logic                   drain_queue_write;

  logic [FILL_BITS-1:0]   chain_count [NUM_BUCKETS];
  logic [REGS_BITS-1:0]   chain_regs  [NUM_BUCKETS];

  for (genvar b = 0; b < NUM_BUCKETS; b++) begin : g_chain
    assign chain_count[b] = head_count[b*FILL_BITS +: FILL_BITS];
    assign chain_regs[b]  = head_regs[b*REGS_BITS +: REGS_BITS];
  end

  // ==========================================================================
  // Free list and ready list
  // ==========================================================================
  logic                   free_pop;
  logic [SLOT_BITS-1:0]   free_head;
  logic                   free_nonempty;

  alloc_free_list u_free (
    .clk        (clk),
    .rst        (alloc_rst),
    .pop        (free_pop),
    .push       (release_valid),
    .push_slot  (release_slot),
    .head       (free_head),
    .nonempty   (free_nonempty),
    .free_count (stat_free_slots)
  );

  logic                   list_write;
  logic [SLOT_BITS-1:0]   list_slot;
  logic [BUCKET_BITS-1:0] list_bucket;
  logic [REGS_BITS-1:0]   list_regs;
  logic [FILL_BITS-1:0]   list_count;
  logic                   list_read;
  logic [SLOT_BITS-1:0]   head_slot;
  logic [BUCKET_BITS-1:0] head_bucket;
  logic [REGS_BITS-1:0]   head_regs_list;
  logic [FILL_BITS-1:0]   head_count_list;
  logic [SLOT_BITS:0]     list_read_ptr;
  logic [SLOT_BITS:0]     list_write_ptr;
  logic [SLOT_BITS:0]     list_write_ptr_next;
  logic                   head_load;

  alloc_ready_fifo u_ready (
    .clk            (clk),
    .rst            (alloc_rst),
    .scan_en        (scan_en),
    .write          (list_write),
    .write_slot     (list_slot),
    .write_bucket   (list_bucket),
    .write_regs     (list_regs),
    .write_count    (list_count),
    .read           (list_read),
    .head_slot      (head_slot),
    .head_bucket    (head_bucket),
    .head_regs      (head_regs_list),
    .head_count     (head_count_list),
    .read_ptr       (list_read_ptr),
    .write_ptr      (list_write_ptr),
    .write_ptr_next (list_write_ptr_next),
    .head_load      (head_load)
  );

  // ==========================================================================
  // A2 fill loop
  // ==========================================================================
  drain_state_t           drain_state;
  reload_state_t          reload_state;
  logic                   a2_go;
  logic                   a2_done;
  logic [SUM_BITS-1:0]    sum        [NUM_BUCKETS];
  logic [NUM_BUCKETS-1:0] sum_below;
  logic [NUM_BUCKETS-1:0] sum_full;
  logic [NUM_BUCKETS-1:0] sum_over;
  logic [NUM_BUCKETS-1:0] sum_double;
  logic [NUM_BUCKETS-1:0] need_complete;
  logic [NUM_BUCKETS-1:0] need_open;
  logic [NUM_BUCKETS-1:0] event_bucket;
  logic [NUM_BUCKETS-1:0] active;
  logic [NUM_BUCKETS-1:0] page_ready;
  logic [NUM_BUCKETS-1:0] resolve_simple;
  logic [NUM_BUCKETS-1:0] resolved;
  logic [NUM_BUCKETS-1:0] count_zero;

  logic                   a3_valid;
  logic                   a3_last;
  logic                   a3_go;
  logic                   lane_done;

  // A3 places once the last pass of the warp ahead is in the steer register,
  // and A2 runs when A3 is free or places in the same cycle
  assign a3_go = a3_valid & (~lane_valid | lane_done);
  assign a2_go = a1_valid & (~a3_valid | a3_go);

  // The sum is stale once the bucket is resolved, so every flag below is masked
  for (genvar b = 0; b < NUM_BUCKETS; b++) begin : g_sum
    assign sum[b]            = fill[b] + SUM_BITS'(a1_count[b]);
    assign sum_below[b]      = ~sum[b][SUM_BITS-1] & (sum[b][SUM_BITS-2:5] == '0);
    assign sum_full[b]       = (sum[b] == FULL);
    assign sum_over[b]       = ~sum[b][SUM_BITS-1] & ~sum_below[b] & ~sum_full[b];
    assign sum_double[b]     = (sum[b] == 2 * FULL);
    assign need_complete[b]  = a1_left[b] & open_valid[b] & ~sum_below[b] & ~sum[b][SUM_BITS-1];
    assign need_open[b]      = a1_left[b] & sum_over[b];
    assign event_bucket[b]   = (need_complete[b] | need_open[b]) & ~evicting[b];
    assign page_ready[b]     = chain_valid[b] & ~claimed[b];
    assign count_zero[b]     = ~a1_left[b];
    assign resolve_simple[b] = a1_left[b] & sum_below[b];
  end

  // One bucket per cycle completes or opens a slot
  // The prefix OR of the lower buckets also serves the done test.
  logic [NUM_BUCKETS-1:0] event_below;

  always_comb begin
    logic [NUM_BUCKETS-1:0] prefix;
    prefix = event_bucket;
    for (int level = 0; (1 << level) < NUM_BUCKETS; level++) begin
      for (int b = NUM_BUCKETS - 1; b >= 0; b--) begin
        if ((b >> level) % 2 == 1) begin
          prefix[b] = prefix[b] | prefix[((b >> level) << level) - 1];
        end
      end
    end
    event_below = {prefix[NUM_BUCKETS-2:0], 1'b0};
  end

  assign active = event_bucket & ~event_below;

  logic                   act_complete;
  logic                   act_need_open;
  logic                   act_page;
  logic [BUCKET_BITS-1:0] act_index;
  logic [SLOT_BITS-1:0]   act_slot;
  logic [REGS_BITS-1:0]   act_regs;
  logic [FILL_BITS-1:0]   act_head_count;
  logic [REGS_BITS-1:0]   act_head_regs;
  logic                   open_now;
  logic                   open_full;

  always_comb begin
    act_index      = '0;
    act_slot       = '0;
    act_regs       = '0;
    act_head_count = '0;
    act_head_regs  = '0;
    for (int b = 0; b < NUM_BUCKETS; b++) begin
      if (active[b]) begin
        act_index      = act_index | BUCKET_BITS'(b);
        act_slot       = act_slot | open_slot[b];
        act_regs       = act_regs | open_regs[b];
        act_head_count = act_head_count | chain_count[b];
        act_head_regs  = act_head_regs | chain_regs[b];
      end
    end
  end

  assign act_complete  = |(active & need_complete);
  assign act_need_open = |(active & need_open);
  assign act_page      = |(active & page_ready);
  assign open_now      = act_need_open & free_nonempty;

  // A whole warp into a closed bucket fills the new slot at once
  assign open_full     = open_now & ~act_page & |(active & sum_double);

  // Bucket updates use the flags of their own bucket, because active is
  // one-hot and the OR over all buckets would sit on the fill loop.
  logic [NUM_BUCKETS-1:0] own_complete;
  logic [NUM_BUCKETS-1:0] own_open;
  logic [NUM_BUCKETS-1:0] open_plain;

  for (genvar b = 0; b < NUM_BUCKETS; b++) begin : g_resolved
    assign open_plain[b]   = need_open[b] & ~page_ready[b];
    assign own_complete[b] = a2_go & active[b] & need_complete[b];
    assign own_open[b]     = a2_go & active[b] & need_open[b] & free_nonempty;
    assign resolved[b]     = count_zero[b] | resolve_simple[b]
                           | (active[b] & ((need_complete[b] & sum_full[b]) | (open_plain[b] & free_nonempty)));
  end

  // The done test skips the priority pick, because the warp can only be
  // done with at most one event bucket, and then that bucket is the active one.
  logic [NUM_BUCKETS-1:0] settled;

  for (genvar b = 0; b < NUM_BUCKETS; b++) begin : g_settled
    assign settled[b] = count_zero[b] | resolve_simple[b]
                      | (event_bucket[b] & ((need_complete[b] & sum_full[b])
                                            | (need_open[b] & free_nonempty & ~page_ready[b])));
  end

  assign a2_done         = a2_go & (&settled) & ~(|(event_bucket & event_below));
  assign alloc_busy_next = a1_valid & ~a2_done;

  // ==========================================================================
  // A3 registers
  // ==========================================================================
  // Each A2 cycle registers what A3 needs to place the lanes that it resolved:
  // the bucket state before the update, the slot that the event opens and the
  // ready list write.
  logic [SLOT_BITS-1:0]             a3_slot  [NUM_BUCKETS];
  logic [NUM_BUCKETS-1:0]           a3_low;
  logic [NUM_BUCKETS-1:0]           a3_high;
  logic [NUM_BUCKETS-1:0]           a3_opener;
  logic                             a3_wrap_low;
  logic                             a3_wrap_high;
  logic [SLOT_BITS-1:0]             a3_new_slot;
  logic                             a3_list_write;
  logic [SLOT_BITS-1:0]             a3_list_slot;
  logic [BUCKET_BITS-1:0]           a3_list_bucket;
  logic [REGS_BITS-1:0]             a3_list_regs;
  logic [PAIR_BITS-1:0]             a3_pairs;
  logic                             a2_starved;
  logic [NUM_LANES*BUCKET_BITS-1:0] a3_bucket;
  logic [NUM_LANES*POS_BITS-1:0]    a3_rank;
  logic [NUM_LANES*POS_BITS-1:0]    a3_lane_base;
  logic [NUM_LANES-1:0]             a3_mask;
  logic [NUM_BUCKETS-1:0]           a3_present;
  logic [NUM_LANES-1:0]             placed;

  // A start of fill + rank lies in the open slot when the upper fill bits are
  // 0 and the low sum has no carry, or all ones with a carry. It lies past the
  // wrap when they are 1 without a carry or 0 with one.
  logic [NUM_BUCKETS-1:0] open_low;
  logic [NUM_BUCKETS-1:0] open_high;
  logic                   wrap_low;
  logic                   wrap_high;

  for (genvar b = 0; b < NUM_BUCKETS; b++) begin : g_offer
    logic [SUM_BITS-POS_BITS-1:0] upper;

    assign upper        = fill[b][SUM_BITS-1:POS_BITS];
    assign open_low[b]  = open_valid[b] & (upper == '0);
    assign open_high[b] = open_valid[b] & (&upper);
  end

  always_comb begin
    wrap_low  = 1'b0;
    wrap_high = 1'b0;
    for (int b = 0; b < NUM_BUCKETS; b++) begin
      wrap_low  = wrap_low | (active[b] & (fill[b][SUM_BITS-1:POS_BITS] == 'd1));
      wrap_high = wrap_high | (active[b] & (fill[b][SUM_BITS-1:POS_BITS] == '0));
    end
  end

  // Bucket result and ready list write
  // A gated bank, because a2_go would otherwise select the next state of
  // each of these 169 flops and its buffer tree sat on the A3 enable path.
  localparam int RESULT_BITS = NUM_BUCKETS * (SLOT_BITS + 3) + 2 + 2 * SLOT_BITS + BUCKET_BITS + REGS_BITS + PAIR_BITS;

  logic [NUM_BUCKETS*SLOT_BITS-1:0] open_slot_flat;
  logic [NUM_BUCKETS*SLOT_BITS-1:0] a3_slot_flat;

  for (genvar b = 0; b < NUM_BUCKETS; b++) begin : g_result
    assign open_slot_flat[b*SLOT_BITS +: SLOT_BITS] = open_slot[b];
    assign a3_slot[b] = a3_slot_flat[b*SLOT_BITS +: SLOT_BITS];
  end

  spill_bank #(.WIDTH(RESULT_BITS)) u_a3_result_bank (
    .clk     (clk),
    .scan_en (scan_en),
    .load    (a2_go),
    .d       ({open_slot_flat, open_low, open_high, active & open_plain & {NUM_BUCKETS{free_nonempty}},
               wrap_low, wrap_high, free_head,
               act_complete ? act_slot : free_head, act_index,
               act_complete ? regs_max(act_regs, a1_regs) : a1_regs, a1_regs[REGS_BITS-1:1]}),
    .q       ({a3_slot_flat, a3_low, a3_high, a3_opener,
               a3_wrap_low, a3_wrap_high, a3_new_slot,
               a3_list_slot, a3_list_bucket, a3_list_regs, a3_pairs})
  );

  // Fill of each lane's bucket, selected by the A1 bucket that is stable
  // through A2, so that A3 starts at its add. The select reads a copy of the
  // low fill bits in a bank of its own, because its 32 lane selects on each
  // fill bit put a slow buffer tree into the fill loop and the A2 hold.
  logic [NUM_BUCKETS*POS_BITS-1:0] fill_base_next;
  logic [NUM_BUCKETS*POS_BITS-1:0] fill_base;
  logic [NUM_LANES*POS_BITS-1:0]   lane_base;

  for (genvar b = 0; b < NUM_BUCKETS; b++) begin : g_fill_base
    assign fill_base_next[b*POS_BITS +: POS_BITS] = alloc_rst ? '0 : fill_next[b][POS_BITS-1:0];
  end

  spill_bank #(.WIDTH(NUM_BUCKETS*POS_BITS)) u_fill_base_bank (
    .clk     (clk),
    .scan_en (scan_en),
    .load    (alloc_rst | a2_go | evict_issue | evict_queue | drain_queue_write),
    .d       (fill_base_next),
    .q       (fill_base)
  );

  always_comb begin
    if (!alloc_rst) begin
      for (int b = 0; b < NUM_BUCKETS; b++) begin
        assert (fill_base[b*POS_BITS +: POS_BITS] == fill[b][POS_BITS-1:0]);
      end
    end
  end

  for (genvar lane = 0; lane < NUM_LANES; lane++) begin : g_lane_base
    logic [BUCKET_BITS-1:0] bucket;
    logic [POS_BITS-1:0]    base;

    assign bucket = a1_bucket[lane*BUCKET_BITS +: BUCKET_BITS];

    always_comb begin
      base = '0;
      for (int b = 0; b < NUM_BUCKETS; b++) begin
        base = base | ({POS_BITS{bucket == BUCKET_BITS'(b)}} & fill_base[b*POS_BITS +: POS_BITS]);
      end
    end

    assign lane_base[lane*POS_BITS +: POS_BITS] = base;
  end

  spill_bank #(.WIDTH(NUM_LANES*(POS_BITS+BUCKET_BITS+POS_BITS+1))) u_a3_lane_bank (
    .clk     (clk),
    .scan_en (scan_en),
    .load    (a2_go),
    .d       ({lane_base, a1_bucket, a1_rank, a1_mask}),
    .q       ({a3_lane_base, a3_bucket, a3_rank, a3_mask})
  );

  // Ready list write of a completed slot
  always_ff @(posedge clk) begin
    if (alloc_rst) begin
      a3_list_write <= 1'b0;
    end else begin
      a3_list_write <= a2_go & (act_complete | open_full);
    end
  end

  // Stage control
  always_ff @(posedge clk) begin
    if (alloc_rst) begin
      a3_valid   <= 1'b0;
      a3_last    <= 1'b0;
      a3_present <= '0;
      a2_starved <= 1'b0;
    end else begin
      a3_valid   <= a2_go | (a3_valid & ~a3_go);
      a2_starved <= a2_go & act_need_open & ~act_complete & ~free_nonempty;
      if (a2_go) begin
        a3_last <= a2_done;
      end
      if (a2_done) begin
        a3_present <= a1_present;
      end else if (a3_go && a3_last) begin
        a3_present <= '0;
      end
    end
  end

  // ==========================================================================
  // A3 lane placement
  // ==========================================================================
  logic [NUM_LANES-1:0]           place;
  logic [NUM_LANES*POS_BITS-1:0]  place_pos;
  logic [NUM_LANES*SLOT_BITS-1:0] place_slot;

  // Placement and slot of a lane for either carry of base + rank, formed per
  // bucket beside the bucket decode so that only a 2:1 select follows the add
  logic [NUM_BUCKETS-1:0] offer_low;
  logic [NUM_BUCKETS-1:0] offer_high;
  logic [SLOT_BITS-1:0]   offer_slot_low  [NUM_BUCKETS];
  logic [SLOT_BITS-1:0]   offer_slot_high [NUM_BUCKETS];

  for (genvar b = 0; b < NUM_BUCKETS; b++) begin : g_offer_select
    assign offer_low[b]       = a3_low[b] | (a3_opener[b] & a3_wrap_low);
    assign offer_high[b]      = a3_high[b] | (a3_opener[b] & a3_wrap_high);
    assign offer_slot_low[b]  = a3_low[b] ? a3_slot[b] : a3_new_slot;
    assign offer_slot_high[b] = a3_high[b] ? a3_slot[b] : a3_new_slot;
  end

  for (genvar lane = 0; lane < NUM_LANES; lane++) begin : g_place
    logic [BUCKET_BITS-1:0] bucket;
    logic [POS_BITS-1:0]    rank;
    logic [NUM_BUCKETS-1:0] match;
    logic [POS_BITS-1:0]    base;
    logic [SLOT_BITS-1:0]   slot_low;
    logic [SLOT_BITS-1:0]   slot_high;
    logic                   low;
    logic                   high;
    logic [POS_BITS:0]      start;

    assign bucket = a3_bucket[lane*BUCKET_BITS +: BUCKET_BITS];
    assign rank   = a3_rank[lane*POS_BITS +: POS_BITS];
    assign base   = a3_lane_base[lane*POS_BITS +: POS_BITS];

    for (genvar b = 0; b < NUM_BUCKETS; b++) begin : g_match
      assign match[b] = (bucket == BUCKET_BITS'(b));
    end

    // Bucket fields of the lane
    always_comb begin
      slot_low  = '0;
      slot_high = '0;
      low       = 1'b0;
      high      = 1'b0;
      for (int b = 0; b < NUM_BUCKETS; b++) begin
        slot_low  = slot_low | ({SLOT_BITS{match[b]}} & offer_slot_low[b]);
        slot_high = slot_high | ({SLOT_BITS{match[b]}} & offer_slot_high[b]);
        low       = low | (match[b] & offer_low[b]);
        high      = high | (match[b] & offer_high[b]);
      end
    end

    assign start = (POS_BITS + 1)'(base) + (POS_BITS + 1)'(rank);

    assign place[lane] = a3_go & a3_mask[lane] & ~placed[lane] & (start[POS_BITS] ? high : low);
    assign place_pos[lane*POS_BITS +: POS_BITS]    = start[POS_BITS-1:0];
    assign place_slot[lane*SLOT_BITS +: SLOT_BITS] = start[POS_BITS] ? slot_high : slot_low;
  end

  always_ff @(posedge clk) begin
    if (alloc_rst) begin
      placed <= '0;
    end else if (a3_go && a3_last) begin
      placed <= '0;
    end else begin
      placed <= placed | place;
    end
  end

  // ==========================================================================
  // Lane vector and A4 steering
  // ==========================================================================
  logic steer_go;
  logic steer_last;

  assign steer_go = lane_valid & ~steer_valid;

  alloc_steer u_steer (
    .clk              (clk),
    .rst              (alloc_rst),
    .scan_en          (scan_en),
    .live_load        (a3_go),
    .live_ready       (a3_valid),
    .lane_valid       (lane_valid),
    .live_mask        (a3_mask),
    .live_pairs       (a3_pairs),
    .lane_load        (place),
    .load_pos         (place_pos),
    .load_slot        (place_slot),
    .steer_go         (steer_go),
    .pass_start       (pass_start),
    .lane_done        (lane_done),
    .steer_valid      (steer_valid),
    .steer_sel        (steer_sel),
    .steer_slot       (steer_slot),
    .steer_valid_mask (steer_valid_mask),
    .steer_more       (steer_more),
    .steer_last       (steer_last)
  );

  // ==========================================================================
  // Eviction
  // ==========================================================================
  logic [NUM_BUCKETS-1:0] lane_present;
  logic [NUM_BUCKETS-1:0] steer_present;
  logic [NUM_BUCKETS-1:0] recent_present [4];
  logic [NUM_BUCKETS-1:0] eligible;
  logic [NUM_BUCKETS-1:0] pick;
  logic [NUM_BUCKETS-1:0] victim;
  logic                   victim_any;
  logic                   evict_pending;
  logic                   evict_try;
  logic [BUCKET_BITS-1:0] pick_index;
  logic [SLOT_BITS-1:0]   pick_slot;
  logic [REGS_BITS-1:0]   pick_regs;
  logic [FILL_BITS-1:0]   pick_count;
  logic [BUCKET_BITS-1:0] victim_index;
  logic [SLOT_BITS-1:0]   victim_slot;
  logic [REGS_BITS-1:0]   victim_regs;
  logic [FILL_BITS-1:0]   victim_count;

  // Any pass in the steer register excludes its warp's buckets. Before the
  // last pass the lane vector excludes the same buckets, so the result is
  // that of steer_last, which is left out to keep the pick tree's last pass
  // test off the victim pick.
  assign eligible = open_valid & ~claimed & ~evicting & ~closing & ~a1_present & ~a3_present
                  & ~(lane_valid ? lane_present : '0)
                  & ~(steer_valid ? steer_present : '0)
                  & ~recent_present[0] & ~recent_present[1] & ~recent_present[2] & ~recent_present[3];

  always_comb begin
    if (!alloc_rst && steer_valid && !steer_last) begin
      assert (lane_valid && lane_present == steer_present);
    end
  end

  alloc_victim u_victim (
    .clk      (clk),
    .opened   (own_open),
    .eligible (eligible),
    .victim   (pick)
  );

  always_comb begin
    pick_index = '0;
    pick_slot  = '0;
    pick_regs  = '0;
    pick_count = '0;
    for (int b = 0; b < NUM_BUCKETS; b++) begin
      if (pick[b]) begin
        pick_index = pick_index | BUCKET_BITS'(b);
        pick_slot  = pick_slot | open_slot[b];
        pick_regs  = pick_regs | open_regs[b];
        pick_count = pick_count | fill[b][FILL_BITS-1:0];
      end
    end
  end

  // Victim register
  // The pick of every cycle is registered, and an eviction issues from the
  // pick of the A2 cycle that found no free slot. While a warp waits at A2 no
  // exclusion starts and no bucket state of an eligible bucket changes, so the
  // registered victim still qualifies when it is evicted (asserted below).
  always_ff @(posedge clk) begin
    if (alloc_rst) begin
      victim     <= '0;
      victim_any <= 1'b0;
    end else begin
      victim     <= pick;
      victim_any <= |pick;
    end
  end

  always_ff @(posedge clk) begin
    victim_index <= pick_index;
    victim_slot  <= pick_slot;
    victim_regs  <= pick_regs;
    victim_count <= pick_count;
  end

  // A slot released in the starved A2 cycle is free in the next, where A2
  // takes it and the eviction is skipped
  assign evict_try   = a2_starved & ~free_nonempty & ~evict_pending & ~evict_valid;
  assign evict_issue = evict_try & victim_any & page_available;
  assign evict_queue = evict_try & victim_any & ~page_available;

  always_comb begin
    if (!alloc_rst && (evict_issue || evict_queue)) begin
      assert ((victim & ~eligible) == '0);
      for (int b = 0; b < NUM_BUCKETS; b++) begin
        if (victim[b]) begin
          assert (victim_slot == open_slot[b] && victim_regs == open_regs[b]
                  && victim_count == fill[b][FILL_BITS-1:0] && victim_index == BUCKET_BITS'(b));
        end
      end
    end
  end

  // ==========================================================================
  // Drain
  // ==========================================================================
  logic                   drain_close;
  logic [NUM_BUCKETS-1:0] close_pick;
  logic [NUM_BUCKETS-1:0] page_pick;
  logic [NUM_BUCKETS-1:0] page_candidate;
  logic                   drain_page_write;
  logic [BUCKET_BITS-1:0] close_index;
  logic [BUCKET_BITS-1:0] page_index;
  logic [SLOT_BITS-1:0]   close_slot;
  logic [REGS_BITS-1:0]   close_regs;
  logic [FILL_BITS-1:0]   close_count;
  logic [FILL_BITS-1:0]   page_count;
  logic [REGS_BITS-1:0]   page_regs;

  assign drain_close       = (drain_state == DRAIN_WAIT) & port_idle & ~a1_valid & ~a3_valid;
  assign close_pick        = closing & ~(closing - 1'b1);
  assign drain_queue_write = (drain_state == DRAIN_QUEUE) & (|closing);
  assign page_candidate    = chain_valid & ~claimed & ~evicting;
  assign page_pick         = page_candidate & ~(page_candidate - 1'b1);
  assign drain_page_write  = (drain_state == DRAIN_RELOAD) & (|page_candidate) & free_nonempty;

  always_comb begin
    close_index = '0;
    close_slot  = '0;
    close_regs  = '0;
    close_count = '0;
    page_index  = '0;
    page_count  = '0;
    page_regs   = '0;
    for (int b = 0; b < NUM_BUCKETS; b++) begin
      if (close_pick[b]) begin
        close_index = close_index | BUCKET_BITS'(b);
        close_slot  = close_slot | open_slot[b];
        close_regs  = close_regs | open_regs[b];
        close_count = close_count | fill[b][FILL_BITS-1:0];
      end
      if (page_pick[b]) begin
        page_index = page_index | BUCKET_BITS'(b);
        page_count = page_count | chain_count[b];
        page_regs  = page_regs | chain_regs[b];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (alloc_rst) begin
      drain_state <= DRAIN_IDLE;
    end else begin
      case (drain_state)
        DRAIN_IDLE: begin
          if (cfg_drain) begin
            drain_state <= DRAIN_WAIT;
          end
        end
        DRAIN_WAIT: begin
          if (drain_close) begin
            drain_state <= DRAIN_QUEUE;
          end
        end
        DRAIN_QUEUE: begin
          if (!(|closing)) begin
            drain_state <= DRAIN_RELOAD;
          end
        end
        DRAIN_RELOAD: begin
          if (!(|page_candidate) && !evict_valid && !(|evicting)) begin
            drain_state <= DRAIN_FINISH;
          end
        end
        default: begin
          if (!(|claimed) && list_read_ptr == list_write_ptr) begin
            drain_state <= DRAIN_IDLE;
          end
        end
      endcase
    end
  end

  assign stat_drain_busy = (drain_state != DRAIN_IDLE);

  always_ff @(posedge clk) begin
    if (alloc_rst) begin
      port_stop <= 1'b1;
    end else begin
      port_stop <= cfg_drain | (drain_state != DRAIN_IDLE) | ~cfg_enable;
    end
  end

  // ==========================================================================
  // Ready list writes and pushes
  // ==========================================================================
  always_comb begin
    list_write  = 1'b0;
    list_slot   = '0;
    list_bucket = '0;
    list_regs   = '0;
    list_count  = '0;
    if (a3_list_write) begin
      list_write  = 1'b1;
      list_slot   = a3_list_slot;
      list_bucket = a3_list_bucket;
      list_regs   = a3_list_regs;
      list_count  = FULL_COUNT;
    end else if (evict_queue) begin
      list_write  = 1'b1;
      list_slot   = victim_slot;
      list_bucket = victim_index;
      list_regs   = victim_regs;
      list_count  = victim_count;
    end else if (drain_queue_write) begin
      list_write  = 1'b1;
      list_slot   = close_slot;
      list_bucket = close_index;
      list_regs   = close_regs;
      list_count  = close_count;
    end else if (drain_page_write) begin
      list_write  = 1'b1;
      list_slot   = free_head;
      list_bucket = page_index;
      list_regs   = page_regs;
      list_count  = page_count;
    end
  end

  assign free_pop = (a2_go & open_now) | drain_page_write;

  // A slot is pushed once the last beat written to it reaches the partitions
  logic [SLOT_BITS:0]     seal_ptr;
  logic [SLOT_BITS:0]     seal_now;
  logic [SLOT_BITS:0]     lane_end_ptr;
  logic [SLOT_BITS:0]     pass_end_ptr;
  logic [SLOT_BITS:0]     done_ptr;
  logic                   quiet;
  logic                   head_done;
  logic                   head_wait;
  logic                   head_fresh;

  assign seal_now  = warp_done ? done_ptr : seal_ptr;
  assign quiet     = ~a1_valid & ~a3_valid & ~lane_valid & ~steer_valid & ~lane_release & ~warp_done;
  assign head_done = reload_done & (reload_active_slot == head_slot);
  assign list_read = (list_read_ptr != list_write_ptr) & (list_read_ptr != seal_now) & head_fresh
                   & ~(head_wait & ~head_done);

  // Reload lookup of the head
  // The 64:1 lookup of the head's reloading bit is registered, and a head
  // that has just changed is not read until its lookup is in. A slot is
  // marked reloading while it is free, or as a drain writes it to the list,
  // before it can be the head, so the registered bit can only be stale by a
  // clear, which head_done covers. A lone completing warp's slot is the head
  // two cycles before its seal opens, so its ready cycle does not move.
  always_ff @(posedge clk) begin
    if (alloc_rst) begin
      head_wait  <= 1'b0;
      head_fresh <= 1'b0;
    end else begin
      head_wait  <= reloading[head_slot] & ~head_done;
      head_fresh <= ~head_load;
    end
  end

  always_comb begin
    if (!alloc_rst && list_read) begin
      assert (!(reloading[head_slot] && !head_done));
    end
  end

  always_ff @(posedge clk) begin
    if (alloc_rst) begin
      seal_ptr     <= '0;
      lane_end_ptr <= '0;
      pass_end_ptr <= '0;
      done_ptr     <= '0;
      queue_push   <= 1'b0;
    end else begin
      seal_ptr   <= quiet ? list_write_ptr : seal_now;
      queue_push <= list_read;
      if (a3_go && a3_last) begin
        lane_end_ptr <= list_write_ptr_next;
      end
      // Every pick of a warp takes its own pointer, because the next warp
      // reaches A3 only after the last pick of this one. This keeps
      // lane_done off the pointer enables.
      if (steer_go) begin
        pass_end_ptr <= lane_end_ptr;
      end
      if (lane_release) begin
        done_ptr <= pass_end_ptr;
      end
    end
  end

  // The pushed entry is a gated bank, which keeps list_read, late behind the
  // head's reload lookup, off the select of each of its flops
  spill_bank #(.WIDTH(SLOT_BITS + BUCKET_BITS + REGS_BITS + FILL_BITS)) u_queue_bank (
    .clk     (clk),
    .scan_en (scan_en),
    .load    (alloc_rst | list_read),
    .d       (alloc_rst ? '0 : {head_slot, head_bucket, head_regs_list, head_count_list}),
    .q       ({queue_slot, queue_bucket, queue_regs, queue_count})
  );

  // ==========================================================================
  // A1 and lane vector updates
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (alloc_rst) begin
      a1_valid          <= 1'b0;
      a1_mask           <= '0;
      a1_regs           <= '0;
      a1_present        <= '0;
      a1_left           <= '0;
      lane_valid        <= 1'b0;
      lane_present      <= '0;
      steer_present     <= '0;
      recent_present[0] <= '0;
      recent_present[1] <= '0;
      recent_present[2] <= '0;
      recent_present[3] <= '0;
    end else begin
      if (first_load) begin
        a1_valid   <= 1'b1;
        a1_mask    <= first_mask;
        a1_regs    <= first_regs;
        a1_present <= rank_live;
      end else if (a2_done) begin
        a1_valid   <= 1'b0;
        a1_present <= '0;
      end

      for (int b = 0; b < NUM_BUCKETS; b++) begin
        if (first_load) begin
          a1_left[b] <= rank_live[b];
        end else if (a2_go && resolved[b]) begin
          a1_left[b] <= 1'b0;
        end
      end

      if (a3_go && a3_last) begin
        lane_valid   <= 1'b1;
        lane_present <= a3_present;
      end else if (lane_done) begin
        lane_valid <= 1'b0;
      end

      // The buckets of a warp stay excluded until its last pass has started
      if (steer_go) begin
        steer_present <= lane_present;
      end

      recent_present[0] <= (pass_start && steer_last) ? steer_present : '0;
      recent_present[1] <= recent_present[0];
      recent_present[2] <= recent_present[1];
      recent_present[3] <= recent_present[2];
    end
  end

  // The counts share the gated bank of the lane fields, which keeps the
  // first_load select off the end of the A1 count tree
  logic [NUM_BUCKETS*FILL_BITS-1:0] a1_count_flat;

  for (genvar b = 0; b < NUM_BUCKETS; b++) begin : g_a1_count
    assign a1_count[b] = a1_count_flat[b*FILL_BITS +: FILL_BITS];
  end

  spill_bank #(.WIDTH(NUM_BUCKETS*FILL_BITS + NUM_LANES*(BUCKET_BITS+POS_BITS))) u_lane_bank (
    .clk     (clk),
    .scan_en (scan_en),
    .load    (first_load),
    .d       ({rank_count, rank_bucket, rank_rank}),
    .q       ({a1_count_flat, a1_bucket, a1_rank})
  );

  // The A1 registers serve every A2 cycle of a warp, so the next warp loads
  // them only once A2 is done with this one.
  always_comb begin
    if (!alloc_rst && first_load) begin
      assert (!a1_valid);
    end
  end

  // A bucket never holds an open slot beside an unclaimed page, so the fill
  // of an open slot stays at or above zero.
  always_comb begin
    if (!alloc_rst) begin
      for (int b = 0; b < NUM_BUCKETS; b++) begin
        assert (!(open_valid[b] && fill[b][SUM_BITS-1]));
      end
    end
  end

  // One ready list write per cycle
  always_comb begin
    if (!alloc_rst && a3_list_write) begin
      assert (!evict_queue && !drain_queue_write && !drain_page_write);
    end
  end

  // Next fill of each bucket
  always_comb begin
    for (int b = 0; b < NUM_BUCKETS; b++) begin
      fill_next[b] = fill[b];

      if (a2_go && resolve_simple[b]) begin
        fill_next[b] = sum[b];
      end

      if (own_complete[b] && sum_full[b]) begin
        fill_next[b] = FULL;
      end

      if (own_open[b]) begin
        if (page_ready[b]) begin
          fill_next[b] = fill[b] + SUM_BITS'(chain_count[b]) - FULL;
        end else if (sum_double[b]) begin
          fill_next[b] = FULL;
        end else begin
          fill_next[b] = sum[b] - FULL;
        end
      end

      if ((evict_issue || evict_queue) && victim[b]) begin
        fill_next[b] = FULL;
      end

      if (drain_queue_write && close_pick[b]) begin
        fill_next[b] = FULL;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (alloc_rst) begin
      for (int b = 0; b < NUM_BUCKETS; b++) begin
        fill[b]      <= FULL;
        page_slot[b] <= '0;
      end
      open_valid <= '0;
      claimed    <= '0;
      evicting   <= '0;
      closing    <= '0;
      reloading  <= '0;
    end else begin
      for (int b = 0; b < NUM_BUCKETS; b++) begin
        fill[b] <= fill_next[b];

        if (own_complete[b]) begin
          open_valid[b] <= 1'b0;
        end

        if (own_open[b]) begin
          open_valid[b] <= 1'b1;
          if (page_ready[b]) begin
            claimed[b]   <= 1'b1;
            page_slot[b] <= free_head;
          end else if (sum_double[b]) begin
            open_valid[b] <= 1'b0;
          end
        end

        if ((evict_issue || evict_queue) && victim[b]) begin
          open_valid[b] <= 1'b0;
          evicting[b]   <= evict_issue;
        end

        if (evict_valid && evict_ready && evict_bucket == BUCKET_BITS'(b)) begin
          evicting[b] <= 1'b0;
        end

        if (drain_close && open_valid[b]) begin
          closing[b]    <= 1'b1;
          open_valid[b] <= 1'b0;
        end

        if (drain_queue_write && close_pick[b]) begin
          closing[b] <= 1'b0;
        end

        if (drain_page_write && page_pick[b]) begin
          claimed[b]   <= 1'b1;
          page_slot[b] <= free_head;
        end
      end

      if ((a2_go && open_now && act_page) || drain_page_write) begin
        reloading[free_head] <= 1'b1;
      end

      if (reload_done) begin
        reloading[reload_active_slot] <= 1'b0;
      end

      if (reload_state == RELOAD_CLEAR && !reload_busy) begin
        claimed[reload_bucket] <= 1'b0;
      end
    end
  end

  // Slot and register count of the open slot
  // No reset, which keeps 144 flops off the reset tree. They are read only
  // for a bucket whose slot has been opened since reset.
  always_ff @(posedge clk) begin
    for (int b = 0; b < NUM_BUCKETS; b++) begin
      if (a2_go && resolve_simple[b]) begin
        open_regs[b] <= regs_max(open_regs[b], a1_regs);
      end

      if (own_open[b]) begin
        open_slot[b] <= free_head;
        if (page_ready[b]) begin
          open_regs[b] <= regs_max(chain_regs[b], a1_regs);
        end else if (!sum_double[b]) begin
          open_regs[b] <= a1_regs;
        end
      end
    end
  end

  // ==========================================================================
  // Eviction requests
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (alloc_rst) begin
      evict_valid   <= 1'b0;
      evict_slot    <= '0;
      evict_bucket  <= '0;
      evict_count   <= '0;
      evict_regs    <= '0;
      evict_pending <= 1'b0;
    end else begin
      if (evict_issue) begin
        evict_valid  <= 1'b1;
        evict_slot   <= victim_slot;
        evict_bucket <= victim_index;
        evict_count  <= victim_count;
        evict_regs   <= victim_regs;
      end else if (evict_ready) begin
        evict_valid <= 1'b0;
      end

      // One eviction at a time serves the one bucket that waits for a slot
      if (evict_issue || evict_queue) begin
        evict_pending <= 1'b1;
      end else if (release_valid) begin
        evict_pending <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Page reloads
  // ==========================================================================
  logic [NUM_BUCKETS-1:0] reload_wait;
  logic [NUM_BUCKETS-1:0] reload_pick;
  logic [BUCKET_BITS-1:0] reload_pick_index;
  logic [SLOT_BITS-1:0]   reload_pick_slot;
  logic [FILL_BITS-1:0]   reload_pick_count;
  logic [REGS_BITS-1:0]   reload_pick_regs;

  assign reload_wait = claimed & ~issued;
  assign reload_pick = reload_wait & ~(reload_wait - 1'b1);

  always_comb begin
    reload_pick_index = '0;
    reload_pick_slot  = '0;
    reload_pick_count = '0;
    reload_pick_regs  = '0;
    for (int b = 0; b < NUM_BUCKETS; b++) begin
      if (reload_pick[b]) begin
        reload_pick_index = reload_pick_index | BUCKET_BITS'(b);
        reload_pick_slot  = reload_pick_slot | page_slot[b];
        reload_pick_count = reload_pick_count | chain_count[b];
        reload_pick_regs  = reload_pick_regs | chain_regs[b];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (alloc_rst) begin
      reload_state        <= RELOAD_IDLE;
      reload_valid        <= 1'b0;
      reload_bucket       <= '0;
      reload_slot         <= '0;
      reload_active       <= 1'b0;
      reload_active_slot  <= '0;
      reload_active_count <= '0;
      reload_active_regs  <= '0;
      issued              <= '0;
    end else begin
      case (reload_state)
        RELOAD_IDLE: begin
          if ((|reload_wait) && !reload_busy) begin
            reload_valid        <= 1'b1;
            reload_bucket       <= reload_pick_index;
            reload_slot         <= reload_pick_slot;
            reload_active_slot  <= reload_pick_slot;
            reload_active_count <= reload_pick_count;
            reload_active_regs  <= reload_pick_regs;
            issued              <= issued | reload_pick;
            reload_state        <= RELOAD_REQUEST;
          end
        end
        RELOAD_REQUEST: begin
          if (reload_ready) begin
            reload_valid  <= 1'b0;
            reload_active <= 1'b1;
            reload_state  <= RELOAD_ACTIVE;
          end
        end
        RELOAD_ACTIVE: begin
          if (reload_done) begin
            reload_active <= 1'b0;
            reload_state  <= RELOAD_CLEAR;
          end
        end
        default: begin
          // The chain of the bucket is current again once the engine is idle
          if (!reload_busy) begin
            issued       <= issued & ~(NUM_BUCKETS'(1) << reload_bucket);
            reload_state <= RELOAD_IDLE;
          end
        end
      endcase
    end
  end

endmodule
