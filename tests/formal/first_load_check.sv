// ============================================================================
// first_load_check.sv : no first beat loads into a busy A1
// ============================================================================
module first_load_check
  import repack_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst,
  input  logic                           a2_done,
  input  logic                           spill_valid,
  input  logic [BEAT_BITS-1:0]           spill_data,
  input  logic [NUM_LANES*KEY_BITS-1:0]  spill_key,
  input  logic [NUM_LANES-1:0]           spill_mask,
  input  logic [REGS_BITS-1:0]           spill_regs,
  input  logic                           reload_beat_valid,
  input  logic [OVF_DATA_BITS-1:0]       reload_beat_data,
  input  logic                           port_stop,
  input  logic                           lane_valid,
  input  logic                           steer_valid,
  input  logic [NUM_LANES*SEL_BITS-1:0]  steer_sel,
  input  logic [NUM_LANES*SLOT_BITS-1:0] steer_slot,
  input  logic [NUM_LANES-1:0]           steer_valid_mask,
  input  logic                           steer_more,
  input  logic                           reload_active,
  input  logic [SLOT_BITS-1:0]           reload_active_slot,
  input  logic [FILL_BITS-1:0]           reload_active_count,
  input  logic [REGS_BITS-1:0]           reload_active_regs
);

  logic first_load;
  logic alloc_busy_next;
  logic alloc_rst;
  logic a1_valid;
  logic started;

  spill_ingress u_ingress (
    .clk                 (clk),
    .rst                 (rst),
    .scan_en             (1'b0),
    .spill_valid         (spill_valid),
    .spill_ready         (),
    .spill_data          (spill_data),
    .spill_key           (spill_key),
    .spill_mask          (spill_mask),
    .spill_regs          (spill_regs),
    .reload_beat_valid   (reload_beat_valid),
    .reload_beat_ready   (),
    .reload_beat_data    (reload_beat_data),
    .part_spill_data     (),
    .part_spill_sel      (),
    .part_spill_slot     (),
    .part_spill_valid    (),
    .part_spill_pair     (),
    .part_spill_odd      (),
    .event_spill         (),
    .first_lane_match    (),
    .first_mask          (),
    .first_regs          (),
    .first_load          (first_load),
    .port_idle           (),
    .pass_start          (),
    .lane_release        (),
    .warp_done           (),
    .reload_done         (),
    .alloc_busy_next     (alloc_busy_next),
    .port_stop           (port_stop),
    .lane_valid          (lane_valid),
    .steer_valid         (steer_valid),
    .steer_sel           (steer_sel),
    .steer_slot          (steer_slot),
    .steer_valid_mask    (steer_valid_mask),
    .steer_more          (steer_more),
    .reload_active       (reload_active),
    .reload_active_slot  (reload_active_slot),
    .reload_active_count (reload_active_count),
    .reload_active_regs  (reload_active_regs)
  );

  // A1 occupancy as the allocator keeps it, with A2 completion left free
  always_ff @(posedge clk) begin
    alloc_rst <= rst;
    if (alloc_rst) begin
      a1_valid <= 1'b0;
    end else if (first_load) begin
      a1_valid <= 1'b1;
    end else if (a2_done) begin
      a1_valid <= 1'b0;
    end
  end

  // NO_BUSY_HOLD takes the busy A1 out of the ingress hold, under which a
  // first beat must reach a busy A1.
`ifdef NO_BUSY_HOLD
  assign alloc_busy_next = 1'b0;
`else
  assign alloc_busy_next = a1_valid & ~a2_done;
`endif

  initial started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (rst);
    end else begin
      assert (!(first_load && a1_valid));
    end
  end

endmodule
