// ============================================================================
// repack.sv : repacking crossbar top with spine and four partitions
// ============================================================================
module repack
  import repack_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  // Spill port
  input  logic                          spill_valid,
  output logic                          spill_ready,
  input  logic [BEAT_BITS-1:0]          spill_data,
  input  logic [NUM_LANES*KEY_BITS-1:0] spill_key,
  input  logic [NUM_LANES-1:0]          spill_mask,
  input  logic [REGS_BITS-1:0]          spill_regs,

  // Refill port
  output logic                          refill_valid,
  input  logic                          refill_ready,
  output logic [BEAT_BITS-1:0]          refill_data,
  output logic [BUCKET_BITS-1:0]        refill_bucket,
  output logic [NUM_LANES-1:0]          refill_mask,
  output logic [REGS_BITS-1:0]          refill_regs,

  // Overflow port
  output logic                          ovf_req_valid,
  input  logic                          ovf_req_ready,
  output logic                          ovf_req_write,
  output logic [OVF_ADDR_BITS-1:0]      ovf_req_addr,
  output logic [OVF_DATA_BITS-1:0]      ovf_req_data,
  input  logic                          ovf_ret_valid,
  output logic                          ovf_ret_ready,
  input  logic [OVF_DATA_BITS-1:0]      ovf_ret_data,

  // Control ring
  input  logic                          ring_clk,
  input  logic                          ring_rst_n,
  input  logic                          ring_in_valid,
  input  logic [RING_BITS-1:0]          ring_in_data,
  output logic                          ring_out_valid,
  output logic [RING_BITS-1:0]          ring_out_data,

  // Test
  input  logic                          scan_en,
  input  logic                          test_mode,
  input  logic [SCAN_CHAINS-1:0]        scan_in,
  output logic [SCAN_CHAINS-1:0]        scan_out
);

  // ==========================================================================
  // Resets
  // ==========================================================================
  logic                      rst;
  logic                      ring_rst;
  logic [NUM_PARTITIONS-1:0] part_rst;

  reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .rst       (rst)
  );

  reset_sync u_ring_reset_sync (
    .clk       (ring_clk),
    .rst_n     (ring_rst_n),
    .test_mode (test_mode),
    .rst       (ring_rst)
  );

  // One driver flop per partition, placed at its spine edge
  always_ff @(posedge clk) begin
    part_rst <= {NUM_PARTITIONS{rst}};
  end

  // ==========================================================================
  // Spine nets
  // ==========================================================================
  // Spill ingress and allocator
  logic [NUM_LANES*NUM_BUCKETS-1:0] first_lane_match;
  logic [NUM_LANES-1:0]           first_mask;
  logic [REGS_BITS-1:0]           first_regs;
  logic                           first_load;
  logic                           port_idle;
  logic                           pass_start;
  logic                           lane_release;
  logic                           warp_done;
  logic                           reload_done;
  logic                           alloc_busy_next;
  logic                           port_stop;
  logic                           lane_valid;
  logic                           steer_valid;
  logic [NUM_LANES*SEL_BITS-1:0]  steer_sel;
  logic [NUM_LANES*SLOT_BITS-1:0] steer_slot;
  logic [NUM_LANES-1:0]           steer_valid_mask;
  logic                           steer_more;
  logic                           reload_active;
  logic [SLOT_BITS-1:0]           reload_active_slot;
  logic [FILL_BITS-1:0]           reload_active_count;
  logic [REGS_BITS-1:0]           reload_active_regs;

  // Ready queue and slot release
  logic                           queue_push;
  logic [SLOT_BITS-1:0]           queue_slot;
  logic [BUCKET_BITS-1:0]         queue_bucket;
  logic [REGS_BITS-1:0]           queue_regs;
  logic [FILL_BITS-1:0]           queue_count;
  logic                           release_valid;
  logic [SLOT_BITS-1:0]           release_slot;

  // Eviction and reload
  logic                           evict_valid;
  logic                           evict_ready;
  logic [SLOT_BITS-1:0]           evict_slot;
  logic [BUCKET_BITS-1:0]         evict_bucket;
  logic [FILL_BITS-1:0]           evict_count;
  logic [REGS_BITS-1:0]           evict_regs;
  logic                           reload_valid;
  logic                           reload_ready;
  logic [BUCKET_BITS-1:0]         reload_bucket;
  logic [SLOT_BITS-1:0]           reload_slot;
  logic                           page_available;
  logic [NUM_BUCKETS-1:0]         chain_valid;
  logic [NUM_BUCKETS*FILL_BITS-1:0] head_count;
  logic [NUM_BUCKETS*REGS_BITS-1:0] head_regs;
  logic                           reload_busy;
  logic                           reload_beat_valid;
  logic                           reload_beat_ready;
  logic [OVF_DATA_BITS-1:0]       reload_beat_data;
  logic                           evict_read_valid;
  logic                           evict_read_ready;
  logic [SLOT_BITS-1:0]           evict_read_slot;
  logic [REGS_BITS-1:0]           evict_read_regs;
  logic                           page_beat_valid;
  logic                           page_beat_ready;
  logic [OVF_DATA_BITS-1:0]       page_beat_data;

  // Refill scheduler and egress
  logic                           egress_freeze_next;
  logic                           egress_job_valid;
  logic                           egress_job_evict;
  logic [BUCKET_BITS-1:0]         egress_job_bucket;
  logic [FILL_BITS-1:0]           egress_job_count;
  logic [REGS_BITS-1:0]           egress_job_regs;
  logic                           egress_job_retire;
  logic [REGS_BITS-1:0]           egress_job_start;
  logic                           egress_refill_retire;
  logic                           egress_evict_retire;
  logic                           egress_evict_wait;
  logic                           egress_cut;
  logic [REGS_BITS-1:0]           egress_resume_beat;

  // Partition buses
  logic [BEAT_BITS-1:0]           part_spill_data;
  logic [NUM_LANES*SEL_BITS-1:0]  part_spill_sel;
  logic [NUM_LANES*SLOT_BITS-1:0] part_spill_slot;
  logic [NUM_LANES-1:0]           part_spill_valid;
  logic [PAIR_BITS-1:0]           part_spill_pair;
  logic                           part_spill_odd;
  logic [SLOT_BITS-1:0]           part_read_slot;
  logic [PAIR_BITS-1:0]           part_read_pair;
  logic                           part_read_valid;
  logic                           part_read_freeze;
  logic [BEAT_BITS-1:0]           part_refill_data;
  logic [NUM_PARTITIONS-1:0]      part_refill_valid;

  // Configuration, status and events
  logic                           cfg_enable;
  logic [13:0]                    cfg_page_base;
  logic [PAGE_BITS:0]             cfg_page_limit;
  logic                           cfg_drain;
  logic [SLOT_BITS:0]             stat_free_slots;
  logic                           stat_drain_busy;
  logic [PAGE_BITS:0]             stat_free_pages;
  logic                           event_spill;
  logic                           event_refill;
  logic                           event_evict;
  logic                           event_reload;

  // ==========================================================================
  // Spill path
  // ==========================================================================
  spill_ingress u_spill_ingress (
    .clk                 (clk),
    .rst                 (rst),
    .scan_en             (scan_en),
    .spill_valid         (spill_valid),
    .spill_ready         (spill_ready),
    .spill_data          (spill_data),
    .spill_key           (spill_key),
    .spill_mask          (spill_mask),
    .spill_regs          (spill_regs),
    .reload_beat_valid   (reload_beat_valid),
    .reload_beat_ready   (reload_beat_ready),
    .reload_beat_data    (reload_beat_data),
    .part_spill_data     (part_spill_data),
    .part_spill_sel      (part_spill_sel),
    .part_spill_slot     (part_spill_slot),
    .part_spill_valid    (part_spill_valid),
    .part_spill_pair     (part_spill_pair),
    .part_spill_odd      (part_spill_odd),
    .event_spill         (event_spill),
    .first_lane_match         (first_lane_match),
    .first_mask          (first_mask),
    .first_regs          (first_regs),
    .first_load          (first_load),
    .port_idle           (port_idle),
    .pass_start          (pass_start),
    .lane_release        (lane_release),
    .warp_done           (warp_done),
    .reload_done         (reload_done),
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

  allocator u_allocator (
    .clk                 (clk),
    .rst                 (rst),
    .scan_en             (scan_en),
    .first_lane_match         (first_lane_match),
    .first_mask          (first_mask),
    .first_regs          (first_regs),
    .first_load          (first_load),
    .port_idle           (port_idle),
    .pass_start          (pass_start),
    .lane_release        (lane_release),
    .warp_done           (warp_done),
    .reload_done         (reload_done),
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
    .reload_active_regs  (reload_active_regs),
    .queue_push          (queue_push),
    .queue_slot          (queue_slot),
    .queue_bucket        (queue_bucket),
    .queue_regs          (queue_regs),
    .queue_count         (queue_count),
    .release_valid       (release_valid),
    .release_slot        (release_slot),
    .evict_valid         (evict_valid),
    .evict_ready         (evict_ready),
    .evict_slot          (evict_slot),
    .evict_bucket        (evict_bucket),
    .evict_count         (evict_count),
    .evict_regs          (evict_regs),
    .reload_valid        (reload_valid),
    .reload_ready        (reload_ready),
    .reload_bucket       (reload_bucket),
    .reload_slot         (reload_slot),
    .page_available      (page_available),
    .chain_valid         (chain_valid),
    .head_count          (head_count),
    .head_regs           (head_regs),
    .reload_busy         (reload_busy),
    .cfg_enable          (cfg_enable),
    .cfg_drain           (cfg_drain),
    .stat_free_slots     (stat_free_slots),
    .stat_drain_busy     (stat_drain_busy)
  );

  // ==========================================================================
  // Refill path
  // ==========================================================================
  refill_scheduler u_refill_scheduler (
    .clk                (clk),
    .rst                (rst),
    .scan_en            (scan_en),
    .cfg_enable         (cfg_enable),
    .queue_push         (queue_push),
    .queue_slot         (queue_slot),
    .queue_bucket       (queue_bucket),
    .queue_regs         (queue_regs),
    .queue_count        (queue_count),
    .release_valid      (release_valid),
    .release_slot       (release_slot),
    .evict_read_valid   (evict_read_valid),
    .evict_read_ready   (evict_read_ready),
    .evict_read_slot    (evict_read_slot),
    .evict_read_regs    (evict_read_regs),
    .part_read_slot     (part_read_slot),
    .part_read_pair     (part_read_pair),
    .part_read_valid    (part_read_valid),
    .part_read_freeze   (part_read_freeze),
    .egress_freeze_next (egress_freeze_next),
    .egress_job_valid   (egress_job_valid),
    .egress_job_evict   (egress_job_evict),
    .egress_job_bucket  (egress_job_bucket),
    .egress_job_count   (egress_job_count),
    .egress_job_regs    (egress_job_regs),
    .egress_job_start     (egress_job_start),
    .egress_job_retire    (egress_job_retire),
    .egress_refill_retire (egress_refill_retire),
    .egress_evict_retire  (egress_evict_retire),
    .egress_evict_wait    (egress_evict_wait),
    .egress_cut           (egress_cut),
    .egress_resume_beat   (egress_resume_beat)
  );

  refill_egress u_refill_egress (
    .clk                (clk),
    .rst                (rst),
    .scan_en            (scan_en),
    .part_refill_data   (part_refill_data),
    .part_refill_valid  (part_refill_valid),
    .part_read_freeze   (part_read_freeze),
    .egress_freeze_next (egress_freeze_next),
    .egress_job_valid   (egress_job_valid),
    .egress_job_evict   (egress_job_evict),
    .egress_job_bucket  (egress_job_bucket),
    .egress_job_count   (egress_job_count),
    .egress_job_regs    (egress_job_regs),
    .egress_job_start     (egress_job_start),
    .egress_job_retire    (egress_job_retire),
    .egress_refill_retire (egress_refill_retire),
    .egress_evict_retire  (egress_evict_retire),
    .egress_evict_wait    (egress_evict_wait),
    .egress_cut           (egress_cut),
    .egress_resume_beat   (egress_resume_beat),
    .refill_valid       (refill_valid),
    .refill_ready       (refill_ready),
    .refill_data        (refill_data),
    .refill_bucket      (refill_bucket),
    .refill_mask        (refill_mask),
    .refill_regs        (refill_regs),
    .event_refill       (event_refill),
    .page_beat_valid    (page_beat_valid),
    .page_beat_ready    (page_beat_ready),
    .page_beat_data     (page_beat_data)
  );

  // ==========================================================================
  // Overflow engine
  // ==========================================================================
  overflow_engine u_overflow_engine (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .cfg_page_base     (cfg_page_base),
    .cfg_page_limit    (cfg_page_limit),
    .evict_valid       (evict_valid),
    .evict_ready       (evict_ready),
    .evict_slot        (evict_slot),
    .evict_bucket      (evict_bucket),
    .evict_count       (evict_count),
    .evict_regs        (evict_regs),
    .reload_valid      (reload_valid),
    .reload_ready      (reload_ready),
    .reload_bucket     (reload_bucket),
    .reload_slot       (reload_slot),
    .page_available    (page_available),
    .chain_valid       (chain_valid),
    .head_count        (head_count),
    .head_regs         (head_regs),
    .reload_busy       (reload_busy),
    .reload_beat_valid (reload_beat_valid),
    .reload_beat_ready (reload_beat_ready),
    .reload_beat_data  (reload_beat_data),
    .evict_read_valid  (evict_read_valid),
    .evict_read_ready  (evict_read_ready),
    .evict_read_slot   (evict_read_slot),
    .evict_read_regs   (evict_read_regs),
    .page_beat_valid   (page_beat_valid),
    .page_beat_ready   (page_beat_ready),
    .page_beat_data    (page_beat_data),
    .ovf_req_valid     (ovf_req_valid),
    .ovf_req_ready     (ovf_req_ready),
    .ovf_req_write     (ovf_req_write),
    .ovf_req_addr      (ovf_req_addr),
    .ovf_req_data      (ovf_req_data),
    .ovf_ret_valid     (ovf_ret_valid),
    .ovf_ret_ready     (ovf_ret_ready),
    .ovf_ret_data      (ovf_ret_data),
    .stat_free_pages   (stat_free_pages),
    .event_evict       (event_evict),
    .event_reload      (event_reload)
  );

  // ==========================================================================
  // Control ring
  // ==========================================================================
  ring_node u_ring_node (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .ring_clk         (ring_clk),
    .ring_rst         (ring_rst),
    .ring_rst_n       (ring_rst_n),
    .ring_in_valid    (ring_in_valid),
    .ring_in_data     (ring_in_data),
    .ring_out_valid   (ring_out_valid),
    .ring_out_data    (ring_out_data),
    .cfg_enable       (cfg_enable),
    .cfg_page_base    (cfg_page_base),
    .cfg_page_limit   (cfg_page_limit),
    .cfg_drain        (cfg_drain),
    .stat_free_slots  (stat_free_slots),
    .stat_drain_busy  (stat_drain_busy),
    .stat_reload_busy (reload_busy),
    .stat_free_pages  (stat_free_pages),
    .event_spill      (event_spill),
    .event_refill     (event_refill),
    .event_evict      (event_evict),
    .event_reload     (event_reload)
  );

  // ==========================================================================
  // Partitions
  // ==========================================================================
  localparam int PART_SEL_BITS  = PART_POSITIONS * SEL_BITS;
  localparam int PART_SLOT_BITS = PART_POSITIONS * SLOT_BITS;

  lane_partition u_part0 (
    .clk          (clk),
    .rst          (part_rst[0]),
    .spill_data   (part_spill_data),
    .spill_sel    (part_spill_sel[0*PART_SEL_BITS +: PART_SEL_BITS]),
    .spill_slot   (part_spill_slot[0*PART_SLOT_BITS +: PART_SLOT_BITS]),
    .spill_valid  (part_spill_valid[0*PART_POSITIONS +: PART_POSITIONS]),
    .spill_pair   (part_spill_pair),
    .spill_odd    (part_spill_odd),
    .read_slot    (part_read_slot),
    .read_pair    (part_read_pair),
    .read_valid   (part_read_valid),
    .read_freeze  (part_read_freeze),
    .refill_data  (part_refill_data[0*PART_DATA_BITS +: PART_DATA_BITS]),
    .refill_valid (part_refill_valid[0]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[0*PART_SCAN_CHAINS +: PART_SCAN_CHAINS]),
    .scan_out     (scan_out[0*PART_SCAN_CHAINS +: PART_SCAN_CHAINS])
  );

  lane_partition u_part1 (
    .clk          (clk),
    .rst          (part_rst[1]),
    .spill_data   (part_spill_data),
    .spill_sel    (part_spill_sel[1*PART_SEL_BITS +: PART_SEL_BITS]),
    .spill_slot   (part_spill_slot[1*PART_SLOT_BITS +: PART_SLOT_BITS]),
    .spill_valid  (part_spill_valid[1*PART_POSITIONS +: PART_POSITIONS]),
    .spill_pair   (part_spill_pair),
    .spill_odd    (part_spill_odd),
    .read_slot    (part_read_slot),
    .read_pair    (part_read_pair),
    .read_valid   (part_read_valid),
    .read_freeze  (part_read_freeze),
    .refill_data  (part_refill_data[1*PART_DATA_BITS +: PART_DATA_BITS]),
    .refill_valid (part_refill_valid[1]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[1*PART_SCAN_CHAINS +: PART_SCAN_CHAINS]),
    .scan_out     (scan_out[1*PART_SCAN_CHAINS +: PART_SCAN_CHAINS])
  );

  lane_partition u_part2 (
    .clk          (clk),
    .rst          (part_rst[2]),
    .spill_data   (part_spill_data),
    .spill_sel    (part_spill_sel[2*PART_SEL_BITS +: PART_SEL_BITS]),
    .spill_slot   (part_spill_slot[2*PART_SLOT_BITS +: PART_SLOT_BITS]),
    .spill_valid  (part_spill_valid[2*PART_POSITIONS +: PART_POSITIONS]),
    .spill_pair   (part_spill_pair),
    .spill_odd    (part_spill_odd),
    .read_slot    (part_read_slot),
    .read_pair    (part_read_pair),
    .read_valid   (part_read_valid),
    .read_freeze  (part_read_freeze),
    .refill_data  (part_refill_data[2*PART_DATA_BITS +: PART_DATA_BITS]),
    .refill_valid (part_refill_valid[2]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[2*PART_SCAN_CHAINS +: PART_SCAN_CHAINS]),
    .scan_out     (scan_out[2*PART_SCAN_CHAINS +: PART_SCAN_CHAINS])
  );

  lane_partition u_part3 (
    .clk          (clk),
    .rst          (part_rst[3]),
    .spill_data   (part_spill_data),
    .spill_sel    (part_spill_sel[3*PART_SEL_BITS +: PART_SEL_BITS]),
    .spill_slot   (part_spill_slot[3*PART_SLOT_BITS +: PART_SLOT_BITS]),
    .spill_valid  (part_spill_valid[3*PART_POSITIONS +: PART_POSITIONS]),
    .spill_pair   (part_spill_pair),
    .spill_odd    (part_spill_odd),
    .read_slot    (part_read_slot),
    .read_pair    (part_read_pair),
    .read_valid   (part_read_valid),
    .read_freeze  (part_read_freeze),
    .refill_data  (part_refill_data[3*PART_DATA_BITS +: PART_DATA_BITS]),
    .refill_valid (part_refill_valid[3]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[3*PART_SCAN_CHAINS +: PART_SCAN_CHAINS]),
    .scan_out     (scan_out[3*PART_SCAN_CHAINS +: PART_SCAN_CHAINS])
  );

  // Spine and ring chains are stitched by the flow
  assign scan_out[SCAN_CHAINS-1:NUM_PARTITIONS*PART_SCAN_CHAINS] = '0;

endmodule
