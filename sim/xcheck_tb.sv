// ============================================================================
// xcheck_tb.sv : four-state check of control outputs after reset
// ============================================================================
`timescale 1ns/1ps

module xcheck_tb;

  import repack_pkg::*;

  localparam real RING_PERIOD     = 5.0;
  localparam int  MAIN_RESET      = 16;
  localparam int  RING_RESET      = 4;
  localparam int  CHECK_CYCLES    = 400;
  localparam int  READY_LIMIT     = 16;

  // Outputs are low from the second edge after the pin falls
  localparam int  RESET_EDGES     = 2;

  localparam logic [15:0] READ_STATUS = {2'b10, 8'd0, 6'd3};

  // ==========================================================================
  // Clocks
  // ==========================================================================
  logic clk;
  logic ring_clk;

  // The 909 ps period is split 455 and 454 ps because the bench resolves
  // only whole picoseconds.
  initial begin
    clk = 1'b0;
    forever begin
      #0.455 clk = 1'b1;
      #0.454 clk = 1'b0;
    end
  end

  initial begin
    ring_clk = 1'b0;
    #1.3;
    forever #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
  end

  // ==========================================================================
  // Design under test
  // ==========================================================================
  logic                          rst_n;
  logic                          ring_rst_n;

  logic                          spill_valid;
  wire                           spill_ready;
  logic [BEAT_BITS-1:0]          spill_data;
  logic [NUM_LANES*KEY_BITS-1:0] spill_key;
  logic [NUM_LANES-1:0]          spill_mask;
  logic [REGS_BITS-1:0]          spill_regs;

  wire                           refill_valid;
  logic                          refill_ready;
  wire  [BEAT_BITS-1:0]          refill_data;
  wire  [BUCKET_BITS-1:0]        refill_bucket;
  wire  [NUM_LANES-1:0]          refill_mask;
  wire  [REGS_BITS-1:0]          refill_regs;

  wire                           ovf_req_valid;
  logic                          ovf_req_ready;
  wire                           ovf_req_write;
  wire  [OVF_ADDR_BITS-1:0]      ovf_req_addr;
  wire  [OVF_DATA_BITS-1:0]      ovf_req_data;
  logic                          ovf_ret_valid;
  wire                           ovf_ret_ready;
  logic [OVF_DATA_BITS-1:0]      ovf_ret_data;

  logic                          ring_in_valid;
  logic [RING_BITS-1:0]          ring_in_data;
  wire                           ring_out_valid;
  wire  [RING_BITS-1:0]          ring_out_data;

  logic                          scan_en;
  logic                          test_mode;
  logic [SCAN_CHAINS-1:0]        scan_in;
  wire  [SCAN_CHAINS-1:0]        scan_out;

  repack dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .spill_valid    (spill_valid),
    .spill_ready    (spill_ready),
    .spill_data     (spill_data),
    .spill_key      (spill_key),
    .spill_mask     (spill_mask),
    .spill_regs     (spill_regs),
    .refill_valid   (refill_valid),
    .refill_ready   (refill_ready),
    .refill_data    (refill_data),
    .refill_bucket  (refill_bucket),
    .refill_mask    (refill_mask),
    .refill_regs    (refill_regs),
    .ovf_req_valid  (ovf_req_valid),
    .ovf_req_ready  (ovf_req_ready),
    .ovf_req_write  (ovf_req_write),
    .ovf_req_addr   (ovf_req_addr),
    .ovf_req_data   (ovf_req_data),
    .ovf_ret_valid  (ovf_ret_valid),
    .ovf_ret_ready  (ovf_ret_ready),
    .ovf_ret_data   (ovf_ret_data),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ==========================================================================
  // Unknown value record
  // ==========================================================================
  localparam int NUM_CHECKS = 10;

  string names [NUM_CHECKS] = '{
    "spill_ready", "refill_valid", "refill_bucket", "refill_mask", "refill_regs",
    "ovf_req_valid", "ovf_req_write", "ovf_req_addr", "ovf_ret_ready", "ring_out_valid"
  };

  int    first_seen [NUM_CHECKS];
  int    seen_count [NUM_CHECKS];
  int    cycle;
  int    ring_cycle;
  logic  main_checking;
  logic  ring_checking;

  task automatic note(input int index, input logic unknown, input int when);
    if (unknown) begin
      if (seen_count[index] == 0) begin
        first_seen[index] = when;
      end
      seen_count[index]++;
    end
  endtask

  // ==========================================================================
  // Main clock outputs
  // ==========================================================================
  // The sideband is only defined on the first beat of a refill warp, so
  // the beats are framed here by count, as the SM does.
  logic refill_first;
  int   refill_beats_left;
  int   refill_beats;
  int   refill_warps;
  logic spill_ready_seen;

  always @(negedge clk) begin
    if (main_checking) begin
      note(0, $isunknown(spill_ready), cycle);
      note(1, $isunknown(refill_valid), cycle);
      note(5, $isunknown(ovf_req_valid), cycle);
      note(8, $isunknown(ovf_ret_ready), cycle);

      if (refill_valid === 1'b1 && refill_ready) begin
        refill_beats++;
        if (refill_first) begin
          note(2, $isunknown(refill_bucket), cycle);
          note(3, $isunknown(refill_mask), cycle);
          note(4, $isunknown(refill_regs), cycle);
          refill_warps++;
          refill_beats_left = int'(refill_regs);
          refill_first      = (refill_beats_left == 0);
        end else begin
          refill_beats_left--;
          refill_first = (refill_beats_left == 0);
        end
      end

      if (ovf_req_valid === 1'b1) begin
        note(6, $isunknown(ovf_req_write), cycle);
        note(7, $isunknown(ovf_req_addr), cycle);
      end

      if (spill_ready === 1'b1) begin
        spill_ready_seen = 1'b1;
      end
    end
  end

  // ==========================================================================
  // Ring clock outputs
  // ==========================================================================
  int ring_flits;

  always @(negedge ring_clk) begin
    if (ring_checking) begin
      note(9, $isunknown(ring_out_valid), ring_cycle);
      if (ring_out_valid === 1'b1) begin
        ring_flits++;
      end
    end
  end

  always @(posedge clk) begin
    cycle++;
  end

  always @(posedge ring_clk) begin
    ring_cycle++;
  end

  // ==========================================================================
  // Spill driver
  // ==========================================================================
  // Called after a falling edge. spill_ready comes from a flop, so its value
  // there is the value at the next rising edge.
  task automatic spill_beat(input logic first, input logic [5:0] key, input logic [NUM_LANES-1:0] mask,
                            input int regs, input int beat);
    logic taken;

    spill_valid = 1'b1;
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      spill_data[lane*LANE_BITS +: LANE_BITS] = {8'(key), 8'(beat), 16'(lane)};
    end
    spill_key  = first ? {NUM_LANES{key}} : '0;
    spill_mask = first ? mask : '0;
    spill_regs = first ? REGS_BITS'(regs) : '0;

    taken = 1'b0;
    while (!taken) begin
      taken = (spill_ready === 1'b1);
      @(negedge clk);
    end
    spill_valid = 1'b0;
  endtask

  task automatic spill_warp(input logic [5:0] key, input logic [NUM_LANES-1:0] mask, input int regs);
    for (int beat = 0; beat <= regs; beat++) begin
      spill_beat(beat == 0, key, mask, regs, beat);
    end
  endtask

  // ==========================================================================
  // Ring driver
  // ==========================================================================
  task automatic ring_send(input logic [RING_BITS-1:0] flit);
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data  = flit;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data  = '0;
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================
  int    failures;
  string domain;

  initial begin
    rst_n         = 1'b0;
    ring_rst_n    = 1'b0;
    spill_valid   = 1'b0;
    spill_data    = '0;
    spill_key     = '0;
    spill_mask    = '0;
    spill_regs    = '0;
    refill_ready  = 1'b1;
    ovf_req_ready = 1'b1;
    ovf_ret_valid = 1'b0;
    ovf_ret_data  = '0;
    ring_in_valid = 1'b0;
    ring_in_data  = '0;
    scan_en       = 1'b0;
    test_mode     = 1'b0;
    scan_in       = '0;

    cycle             = 0;
    ring_cycle        = 0;
    main_checking     = 1'b0;
    ring_checking     = 1'b0;
    refill_first      = 1'b1;
    refill_beats_left = 0;
    refill_beats      = 0;
    refill_warps      = 0;
    ring_flits        = 0;
    spill_ready_seen  = 1'b0;
    for (int index = 0; index < NUM_CHECKS; index++) begin
      first_seen[index] = -1;
      seen_count[index] = 0;
    end

    // Both resets at their minimum length
    fork
      begin
        repeat (RESET_EDGES) @(posedge clk);
        @(negedge clk);
        main_checking = 1'b1;
        repeat (MAIN_RESET - RESET_EDGES) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        repeat (RESET_EDGES) @(posedge ring_clk);
        @(negedge ring_clk);
        ring_checking = 1'b1;
        repeat (RING_RESET - RESET_EDGES) @(posedge ring_clk);
        @(negedge ring_clk);
        ring_rst_n = 1'b1;
      end
    join

    // Idle after release
    repeat (READY_LIMIT) @(negedge clk);
    if (!spill_ready_seen) begin
      $display("FAIL spill_ready not high within %0d cycles of reset release", READY_LIMIT);
      failures++;
    end
    repeat (100) @(negedge clk);

    // One full warp of one bucket and one partial warp
    spill_warp(6'd5, '1, 1);
    spill_warp(6'd9, 32'h0000_00ff, 2);

    // STATUS read on the ring
    ring_send(READ_STATUS);

    while (cycle < CHECK_CYCLES) begin
      @(negedge clk);
    end

    // Results
    for (int index = 0; index < NUM_CHECKS; index++) begin
      if (seen_count[index] != 0) begin
        if (index == NUM_CHECKS - 1) begin
          domain = "ring_clk";
        end else begin
          domain = "clk";
        end
        $display("FAIL %s unknown in %0d samples, first at %s cycle %0d", names[index], seen_count[index],
                 domain, first_seen[index]);
        failures++;
      end
    end
    if (refill_warps == 0) begin
      $display("FAIL no refill warp seen, so the refill sideband went unchecked");
      failures++;
    end
    if (ring_flits == 0) begin
      $display("FAIL no ring reply seen");
      failures++;
    end

    if (failures != 0) begin
      $fatal(1, "XCHECK FAIL: %0d findings", failures);
    end
    $display("XCHECK PASS: %0d clk and %0d ring_clk cycles, %0d refill warps (%0d beats), %0d ring flits, no unknown control output",
             cycle, ring_cycle, refill_warps, refill_beats, ring_flits);
    $finish;
  end

endmodule
