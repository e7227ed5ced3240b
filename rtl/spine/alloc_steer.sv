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

  logic [POS_BITS-1:0]  lane_pos  [NUM_LANES];
  logic [SLOT_BITS-1:0] lane_slot [NUM_LANES];
  logic [NUM_LANES-1:0] lane_live;
  logic [PAIR_BITS-1:0] lane_pairs;
  logic [PAIR_BITS-1:0] pair_count;
  logic [NUM_LANES-1:0] remaining;
  logic                 trim;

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

  for (genvar lane = 0; lane < NUM_LANES; lane++) begin : g_lane
    spill_bank #(.WIDTH(POS_BITS + SLOT_BITS)) u_lane (
      .clk     (clk),
      .scan_en (scan_en),
      .load    (lane_load[lane]),
      .d       ({load_pos[lane*POS_BITS +: POS_BITS], load_slot[lane*SLOT_BITS +: SLOT_BITS]}),
      .q       ({lane_pos[lane], lane_slot[lane]})
    );
  end

  // Position decode of each lane
  logic [NUM_LANES-1:0] at_position [NUM_LANES];

  for (genvar lane = 0; lane < NUM_LANES; lane++) begin : g_decode
    for (genvar k = 0; k < NUM_LANES; k++) begin : g_position
      assign at_position[k][lane] = (lane_pos[lane] == POS_BITS'(k));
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
      assign node_valid[NUM_LANES+lane] = remaining[lane] & at_position[k][lane];
      assign node_multi[NUM_LANES+lane] = 1'b0;
      assign node_sel[NUM_LANES+lane]   = SEL_BITS'(lane);
      assign node_slot[NUM_LANES+lane]  = lane_slot[lane];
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
  assign lane_done = steer_go & last_now;

  // ==========================================================================
  // Remaining lanes
  // ==========================================================================
  // The lanes of a pass are removed in the cycle after it is picked, which
  // is never a pick cycle because a pass start lies between two picks. A
  // lane is removed when no lower remaining lane shares its position.
  logic [NUM_LANES-1:0] blocked;

  for (genvar lane = 0; lane < NUM_LANES; lane++) begin : g_blocked
    logic [NUM_LANES-1:0] shared;

    for (genvar other = 0; other < NUM_LANES; other++) begin : g_other
      if (other < lane) begin : g_lower
        assign shared[other] = (lane_pos[other] == lane_pos[lane]);
      end else begin : g_upper
        assign shared[other] = 1'b0;
      end
    end

    assign blocked[lane] = |(remaining & shared);
  end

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

      // Each register pair starts again from every live lane
      if (live_load) begin
        remaining <= live_mask;
      end else if (trim) begin
        remaining <= steer_more ? (remaining & blocked) : lane_live;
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
