// ============================================================================
// repack_pkg.sv : sizes shared by the repacking crossbar
// ============================================================================
package repack_pkg;

  // Warp and record geometry
  localparam int NUM_LANES       = 32;
  localparam int LANE_BITS       = 32;
  localparam int BEAT_BITS       = NUM_LANES * LANE_BITS;
  localparam int KEY_BITS        = 6;
  localparam int MAX_REGS        = 8;
  localparam int REGS_BITS       = 3;
  localparam int PAIR_BITS       = 2;

  // Buckets and slots
  localparam int NUM_BUCKETS     = 16;
  localparam int BUCKET_BITS     = 6;
  localparam int NUM_SLOTS       = 64;
  localparam int SLOT_BITS       = 6;
  localparam int FILL_BITS       = 6;

  // Partitions
  localparam int NUM_PARTITIONS  = 4;
  localparam int PART_POSITIONS  = 8;
  localparam int POS_BITS        = 5;
  localparam int SEL_BITS        = 5;
  localparam int PART_DATA_BITS  = PART_POSITIONS * LANE_BITS;
  localparam int RECORD_WORD     = 2 * LANE_BITS;

  // Overflow pages in L1
  localparam int NUM_PAGES       = 256;
  localparam int PAGE_BITS       = 8;
  localparam int OVF_ADDR_BITS   = 27;
  localparam int OVF_DATA_BITS   = 256;

  // Control ring
  localparam int RING_BITS       = 16;

  // Scan chains
  localparam int PART_SCAN_CHAINS  = 16;
  localparam int SPINE_SCAN_CHAINS = 78;
  localparam int RING_SCAN_CHAINS  = 1;
  localparam int SCAN_CHAINS       = NUM_PARTITIONS * PART_SCAN_CHAINS + SPINE_SCAN_CHAINS + RING_SCAN_CHAINS;

endpackage
