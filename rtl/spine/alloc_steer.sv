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
  input  logic [NUM_LANES-1:0]           lane_load,
  input  logic [NUM_LANES*POS_BITS-1:0]  load_pos,
  input  logic [NUM_LANES*SLOT_BITS-1:0] load_slot,

  input  logic                           steer_go,
  input  logic                           pass_start,
  output logic                           steer_valid,
  output logic [NUM_LANES*SEL_BITS-1:0]  steer_sel,
  output logic [NUM_LANES*SLOT_BITS-1:0] steer_slot,
  output logic [NUM_LANES-1:0]           steer_valid_mask,
  output logic                           steer_more
);

  logic [POS_BITS-1:0]  lane_pos  [NUM_LANES];
  logic [SLOT_BITS-1:0] lane_slot [NUM_LANES];
  logic [NUM_LANES-1:0] lane_live;
  logic [NUM_LANES-1:0] remaining;
  logic [NUM_LANES-1:0] candidate;
  logic [NUM_LANES-1:0] blocked;
  logic [NUM_LANES-1:0] taken;
  logic                 steer_first;

  // Lane vector
  always_ff @(posedge clk) begin
    if (rst) begin
      lane_live <= '0;
    end else if (live_load) begin
      lane_live <= live_mask;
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

  // Each pass takes the lowest remaining lane of every position
  assign candidate = steer_first ? lane_live : remaining;

  // A lane waits while a lower candidate lane shares its position. The pairwise
  // compares come from the lane registers only, and each lane ORs its own terms,
  // so synthesis has no shared prefix to fold into a ripple chain.
  for (genvar lane = 0; lane < NUM_LANES; lane++) begin : g_blocked
    logic [NUM_LANES-1:0] shared;

    for (genvar other = 0; other < NUM_LANES; other++) begin : g_other
      if (other < lane) begin : g_lower
        assign shared[other] = (lane_pos[other] == lane_pos[lane]);
      end else begin : g_upper
        assign shared[other] = 1'b0;
      end
    end

    assign blocked[lane] = |(candidate & shared);
  end

  assign taken = candidate & ~blocked;

  logic [NUM_LANES*SEL_BITS-1:0]  pick_sel;
  logic [NUM_LANES*SLOT_BITS-1:0] pick_slot;
  logic [NUM_LANES-1:0]           pick_valid;

  for (genvar k = 0; k < NUM_LANES; k++) begin : g_position
    logic [NUM_LANES-1:0] first_hit;
    logic [SEL_BITS-1:0]  sel;
    logic [SLOT_BITS-1:0] slot;

    assign first_hit = taken & at_position[k];

    always_comb begin
      sel  = '0;
      slot = '0;
      for (int lane = 0; lane < NUM_LANES; lane++) begin
        sel  = sel | ({SEL_BITS{first_hit[lane]}} & SEL_BITS'(lane));
        slot = slot | ({SLOT_BITS{first_hit[lane]}} & lane_slot[lane]);
      end
    end

    assign pick_sel[k*SEL_BITS +: SEL_BITS]    = sel;
    assign pick_slot[k*SLOT_BITS +: SLOT_BITS] = slot;
    assign pick_valid[k]                       = |(candidate & at_position[k]);
  end

  // ==========================================================================
  // Steer register
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (rst) begin
      steer_valid <= 1'b0;
      steer_first <= 1'b1;
      steer_more  <= 1'b0;
      remaining   <= '0;
    end else if (steer_go) begin
      steer_valid <= 1'b1;
      steer_first <= 1'b0;
      steer_more  <= |(candidate & blocked);
      remaining   <= candidate & blocked;
    end else if (pass_start) begin
      steer_valid <= 1'b0;
      steer_first <= ~steer_more;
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

endmodule
