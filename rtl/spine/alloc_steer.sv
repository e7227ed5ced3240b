// ============================================================================
// alloc_steer.sv : lane vector and registered pass steering
// ============================================================================
module alloc_steer
  import repack_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst,
  input  logic                           scan_en,

  input  logic                           live_load,
  input  logic                           live_ready,
  input  logic                           lane_valid,
  input  logic [NUM_LANES-1:0]           live_mask,
  input  logic [PAIR_BITS-1:0]           live_pairs,
  input  logic [NUM_LANES-1:0]           lane_load,
  input  logic [NUM_LANES*POS_BITS-1:0]  load_pos,
  input  logic [NUM_LANES*SLOT_BITS-1:0] load_slot,

  input  logic                           steer_go,
  input  logic                           pass_start,
  output logic                           lane_done,
  output logic                           steer_valid,
  output logic [NUM_LANES*SEL_BITS-1:0]  steer_sel,
  output logic [NUM_LANES*SLOT_BITS-1:0] steer_slot,
  output logic [NUM_LANES-1:0]           steer_valid_mask,
  output logic                           steer_more,
  output logic                           steer_last
);

  localparam int GROUPS     = NUM_LANES / PART_POSITIONS;
  localparam int LOCAL_BITS = $clog2(PART_POSITIONS);
  localparam int GROUP_BITS = POS_BITS - LOCAL_BITS;

  logic [GROUPS-1:0]         lane_group [NUM_LANES];
  logic [PART_POSITIONS-1:0] lane_local [NUM_LANES];
  logic [SLOT_BITS-1:0]      leaf_slot  [GROUPS][NUM_LANES];
  logic [PART_POSITIONS-1:0] leaf_place [GROUPS][NUM_LANES];
  logic [NUM_LANES-1:0]      lane_live;
  logic [PAIR_BITS-1:0]      lane_pairs;
  logic [PAIR_BITS-1:0]      pair_count;
  logic [NUM_LANES-1:0]      remaining;
  logic                      trim;

  // Lane vector
  always_ff @(posedge clk) begin
    if (rst) begin
      lane_live  <= '0;
      lane_pairs <= '0;
    end else if (live_load) begin
      lane_live  <= live_mask;
      lane_pairs <= live_pairs;
    end
  end

  // The position is kept as a one-hot group of eight and a one-hot place in
  // the group, which the pairwise compare of the trim reads.
  for (genvar lane = 0; lane < NUM_LANES; lane++) begin : g_lane
    logic [POS_BITS-1:0] pos;

    assign pos = load_pos[lane*POS_BITS +: POS_BITS];

    spill_bank #(.WIDTH(GROUPS + PART_POSITIONS)) u_lane (
      .clk     (clk),
      .scan_en (scan_en),
      .load    (lane_load[lane]),
      .d       ({GROUPS'(1) << pos[POS_BITS-1:LOCAL_BITS], PART_POSITIONS'(1) << pos[LOCAL_BITS-1:0]}),
      .q       ({lane_group[lane], lane_local[lane]})
    );
  end

  // ==========================================================================
  // Remaining lanes
  // ==========================================================================
  // The lanes of a pass are removed in the cycle after it is picked, which
  // is never a pick cycle because a pass start lies between two picks. A
  // lane is removed when no lower remaining lane shares its position.
  logic [NUM_LANES-1:0] blocked;
  logic [NUM_LANES-1:0] blocked_held;
  logic [NUM_LANES-1:0] remaining_next;
  logic                 remaining_load;

  for (genvar lane = 0; lane < NUM_LANES; lane++) begin : g_blocked
    logic [NUM_LANES-1:0] shared;

    for (genvar other = 0; other < NUM_LANES; other++) begin : g_other
      if (other < lane) begin : g_lower
        assign shared[other] = (|(lane_group[other] & lane_group[lane])) & (|(lane_local[other] & lane_local[lane]));
      end else begin : g_upper
        assign shared[other] = 1'b0;
      end
    end

    assign blocked[lane] = |(remaining & shared);
  end

  // The trim reads the blocked lanes from a register. Neither the remaining
  // lanes nor the lane vector change in a pick cycle, so the register holds
  // in the trim cycle what the compare gives then, and the copies below get
  // the trim from flops.
  always_ff @(posedge clk) begin
    if (rst) begin
      blocked_held <= '0;
    end else begin
      blocked_held <= blocked;
    end
  end

  always_comb begin
    if (!rst && trim) begin
      assert (blocked_held == blocked);
    end
  end

  // Each register pair starts again from every live lane. The live lanes
  // are taken whenever the lane vector is free or released, a superset of
  // live_load, so that the wide A3 enable does not select these flops.
  logic live_take;

  assign live_take      = lane_done | (live_ready & ~lane_valid);
  assign remaining_load = live_take | trim;
  assign remaining_next = live_take ? live_mask : (steer_more ? (remaining & blocked_held) : lane_live);

  always_comb begin
    if (!rst && live_load) begin
      assert (live_take);
    end
  end

  // Each group of eight positions reads its own copy of the remaining lanes,
  // so that a lane's bit drives eight leaves and not 32 leaves and the trim.
  // The copies are gated banks that load with the register and always equal
  // it.
  logic [NUM_LANES-1:0] leaf_remaining [GROUPS];

  for (genvar group = 0; group < GROUPS; group++) begin : g_copy
    spill_bank #(.WIDTH(NUM_LANES)) u_remaining (
      .clk     (clk),
      .scan_en (scan_en),
      .load    (rst | remaining_load),
      .d       (rst ? '0 : remaining_next),
      .q       (leaf_remaining[group])
    );

    always_comb begin
      if (!rst) begin
        assert (leaf_remaining[group] == remaining);
      end
    end
  end

  // Each group of eight positions holds its own copy of every lane's slot
  // and of the lane's place in the group, zero for a lane of another group.
  // A leaf of the pick trees is then a 2-input AND of the group's own flops,
  // and the trees of one group share no wire with the other groups. The
  // copies load with the lane, so they agree with the lane vector from its
  // first load, which comes before the lane can remain in a pass.
  for (genvar group = 0; group < GROUPS; group++) begin : g_leaf_copy
    for (genvar lane = 0; lane < NUM_LANES; lane++) begin : g_lane
      logic [POS_BITS-1:0] pos;
      logic                in_group;

      assign pos      = load_pos[lane*POS_BITS +: POS_BITS];
      assign in_group = (pos[POS_BITS-1:LOCAL_BITS] == GROUP_BITS'(group));

      spill_bank #(.WIDTH(PART_POSITIONS + SLOT_BITS)) u_leaf (
        .clk     (clk),
        .scan_en (scan_en),
        .load    (lane_load[lane]),
        .d       ({in_group ? PART_POSITIONS'(1) << pos[LOCAL_BITS-1:0] : PART_POSITIONS'(0),
                   load_slot[lane*SLOT_BITS +: SLOT_BITS]}),
        .q       ({leaf_place[group][lane], leaf_slot[group][lane]})
      );

      always_comb begin
        if (!rst && leaf_remaining[group][lane]) begin
          assert (leaf_place[group][lane] == (lane_group[lane][group] ? lane_local[lane] : PART_POSITIONS'(0)));
        end
      end

      if (group > 0) begin : g_equal
        always_comb begin
          if (!rst && leaf_remaining[group][lane]) begin
            assert (leaf_slot[group][lane] == leaf_slot[0][lane]);
          end
        end
      end
    end
  end

  // ==========================================================================
  // Pass pick
  // ==========================================================================
  // Each position picks its lowest remaining lane through a binary tree, lower
  // lanes on the left. The tree also flags a second lane on the position,
  // which is the steer_more of the pass.
  localparam int NODES = 2 * NUM_LANES;

  logic [NUM_LANES*SEL_BITS-1:0]  pick_sel;
  logic [NUM_LANES*SLOT_BITS-1:0] pick_slot;
  logic [NUM_LANES-1:0]           pick_valid;
  logic [NUM_LANES-1:0]           pick_multi;

  for (genvar k = 0; k < NUM_LANES; k++) begin : g_position
    logic                 node_valid [1:NODES-1];
    logic                 node_multi [1:NODES-1];
    logic [SEL_BITS-1:0]  node_sel   [1:NODES-1];
    logic [SLOT_BITS-1:0] node_slot  [1:NODES-1];

    for (genvar lane = 0; lane < NUM_LANES; lane++) begin : g_leaf
      assign node_valid[NUM_LANES+lane] = leaf_remaining[k / PART_POSITIONS][lane] & leaf_place[k / PART_POSITIONS][lane][k % PART_POSITIONS];
      assign node_multi[NUM_LANES+lane] = 1'b0;
      assign node_sel[NUM_LANES+lane]   = SEL_BITS'(lane);
      assign node_slot[NUM_LANES+lane]  = leaf_slot[k / PART_POSITIONS][lane];
    end

    for (genvar node = 1; node < NUM_LANES; node++) begin : g_node
      logic low;
      logic high;

      assign low  = node_valid[2*node];
      assign high = node_valid[2*node+1];

      assign node_valid[node] = low | high;
      assign node_multi[node] = node_multi[2*node] | node_multi[2*node+1] | (low & high);
      assign node_sel[node]   = low ? node_sel[2*node] : node_sel[2*node+1];
      assign node_slot[node]  = low ? node_slot[2*node] : node_slot[2*node+1];
    end

    assign pick_sel[k*SEL_BITS +: SEL_BITS]    = node_sel[1];
    assign pick_slot[k*SLOT_BITS +: SLOT_BITS] = node_slot[1];
    assign pick_valid[k]                       = node_valid[1];
    assign pick_multi[k]                       = node_multi[1];
  end

  logic more_now;
  logic last_now;

  assign more_now  = |pick_multi;
  assign last_now  = ~more_now & (pair_count == lane_pairs);

  // The lane vector is released in the cycle after its last pick, from flops,
  // because the pick tree leaves no time for the release logic and the A3
  // enable behind it. The next warp's A3 may load it in that same cycle, so
  // no cycle is lost.
  assign lane_done = trim & steer_last;

  // ==========================================================================
  // Steer register
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (rst) begin
      steer_valid <= 1'b0;
      steer_more  <= 1'b0;
      steer_last  <= 1'b0;
      pair_count  <= '0;
      remaining   <= '0;
      trim        <= 1'b0;
    end else begin
      trim <= steer_go;

      if (steer_go) begin
        steer_valid <= 1'b1;
        steer_more  <= more_now;
        steer_last  <= last_now;
      end else if (pass_start) begin
        steer_valid <= 1'b0;
      end

      if (live_load) begin
        pair_count <= '0;
      end else if (steer_go && !more_now) begin
        pair_count <= pair_count + 1'b1;
      end

      if (remaining_load) begin
        remaining <= remaining_next;
      end
    end
  end

  spill_bank #(.WIDTH(NUM_LANES * (SEL_BITS + SLOT_BITS + 1))) u_steer (
    .clk     (clk),
    .scan_en (scan_en),
    .load    (steer_go),
    .d       ({pick_sel, pick_slot, pick_valid}),
    .q       ({steer_sel, steer_slot, steer_valid_mask})
  );

  // The drive register takes a pass only from a full steer register
  always_comb begin
    if (!rst && pass_start) begin
      assert (steer_valid && !steer_go);
    end
  end

  always_comb begin
    if (!rst && trim) begin
      assert (!steer_go);
    end
  end

endmodule
