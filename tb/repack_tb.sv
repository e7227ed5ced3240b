// ============================================================================
// repack_tb.sv : self-checking testbench of the repacking crossbar
// ============================================================================
`timescale 1ns/1ps

module repack_tb;

  import repack_pkg::*;

  // ==========================================================================
  // Bench sizes
  // ==========================================================================
  localparam int MAX_WARPS       = 2048;
  localparam int FIFO_DEPTH      = 4096;
  localparam int MAX_REFILLS     = 4096;
  localparam int L1_BEATS        = 8192;
  localparam int L1_QUEUE        = 1024;
  localparam int RING_QUEUE      = 256;
  localparam int CASE_LINES      = 8192;
  localparam int ERROR_LIMIT     = 20;
  localparam int WATCHDOG_CYCLES = 60000;

  // Reset synchronizer depth plus the output flop, in edges after the pin
  localparam int RESET_GRACE     = 4;
  localparam int RING_GRACE      = 4;

  // Ring forwarding, from the flit sampled at ring_in to the flit sampled at ring_out
  localparam int FORWARD_LATENCY = 1;
  localparam int RING_TIMEOUT    = 60;

  // Longest gap between spill beats, 32 passes of two cycles for each pair of an 8-register warp
  localparam int STALL_CYCLES    = 300;

  // Slot ready 7 cycles after the last beat (8 after an odd warp's, whose
  // padding beat ends it), plus 2 per extra pass, and a refill offered within
  // 8 cycles of ready may carry an old last pair
  localparam int READY_DELAY     = 7;
  localparam int HAZARD_WINDOW   = 8;
  localparam int RING_REPLY_LIMIT = 16;

  // Overlapping resets, with the ring reset falls stepped across the last
  // 10 ns of rst_n. Only the first failing points are reported one by one,
  // so that the run stays under ERROR_LIMIT and prints its count.
  localparam real RING_PERIOD_NS  = 5.0;
  localparam int  OVERLAP_STEPS   = 20;
  localparam real OVERLAP_STEP_NS = 0.5;
  localparam int  OVERLAP_REPORTS = 8;

  // Ring frames and registers
  localparam logic [1:0] FLIT_WRITE = 2'b01;
  localparam logic [1:0] FLIT_READ  = 2'b10;
  localparam logic [1:0] FLIT_REPLY = 2'b11;

  localparam int REG_CONTROL      = 0;
  localparam int REG_PAGE_BASE    = 1;
  localparam int REG_PAGE_LIMIT   = 2;
  localparam int REG_STATUS       = 3;
  localparam int REG_FREE_PAGES   = 4;
  localparam int REG_SPILL_COUNT  = 5;
  localparam int REG_REFILL_COUNT = 6;
  localparam int REG_EVICT_COUNT  = 7;
  localparam int REG_RELOAD_COUNT = 8;

  // ==========================================================================
  // Clocks
  // ==========================================================================
  real  period_ns;
  logic clk;
  logic ring_clk;

  initial begin
    period_ns = 0.909;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.909;
    end
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // Ring clock at 200 MHz, phase unrelated to clk
  initial begin
    ring_clk = 1'b0;
    #1.3;
    forever #2.5 ring_clk = ~ring_clk;
  end

  // ==========================================================================
  // Design under test
  // ==========================================================================
  logic           rst_n;
  logic           ring_rst_n;

  logic           spill_valid;
  wire            spill_ready;
  logic [1023:0]  spill_data;
  logic [191:0]   spill_key;
  logic [31:0]    spill_mask;
  logic [2:0]     spill_regs;

  wire            refill_valid;
  logic           refill_ready;
  wire  [1023:0]  refill_data;
  wire  [5:0]     refill_bucket;
  wire  [31:0]    refill_mask;
  wire  [2:0]     refill_regs;

  wire            ovf_req_valid;
  logic           ovf_req_ready;
  wire            ovf_req_write;
  wire  [26:0]    ovf_req_addr;
  wire  [255:0]   ovf_req_data;
  logic           ovf_ret_valid;
  wire            ovf_ret_ready;
  logic [255:0]   ovf_ret_data;

  logic           ring_in_valid;
  logic [15:0]    ring_in_data;
  wire            ring_out_valid;
  wire  [15:0]    ring_out_data;

  logic           scan_en;
  logic           test_mode;
  logic [SCAN_CHAINS-1:0] scan_in;
  wire  [SCAN_CHAINS-1:0] scan_out;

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
  // Run state, errors and random streams
  // ==========================================================================
  // Loop bounds are variables so that Verilator does not unroll the loops
  // at every call site of a task, which would make the C++ too large.
  int    lanes;
  int    beats;
  int    buckets_all;

  string test_name;
  int    seed;
  int    errors;
  int    cycle;
  int    ring_cycle;
  logic  exact_last_pair;
  int    run_salt;

  // $finish takes effect at the end of the time step, so later calls in
  // the same step print nothing more.
  task automatic fail(input string message);
    if (errors >= ERROR_LIMIT) begin
      return;
    end
    errors = errors + 1;
    $display("ERROR %0t ns cycle %0d: %s", $realtime, cycle, message);
    if (errors >= ERROR_LIMIT) begin
      $display("too many errors");
      $display("BENCH FAIL");
      $finish;
    end
  endtask

  // One xorshift stream per process, so every simulator and netlist sees the same stimulus
  logic [31:0] rng_main;
  logic [31:0] rng_spill;
  logic [31:0] rng_sink;
  logic [31:0] rng_l1;

  function automatic logic [31:0] xorshift(input logic [31:0] x);
    logic [31:0] y;
    y = x ^ (x << 13);
    y = y ^ (y >> 17);
    y = y ^ (y << 5);
    return y;
  endfunction

  function automatic logic [31:0] rand_main();
    rng_main = xorshift(rng_main);
    return rng_main;
  endfunction

  function automatic logic [31:0] rand_spill();
    rng_spill = xorshift(rng_spill);
    return rng_spill;
  endfunction

  function automatic logic [31:0] rand_sink();
    rng_sink = xorshift(rng_sink);
    return rng_sink;
  endfunction

  function automatic logic [31:0] rand_l1();
    rng_l1 = xorshift(rng_l1);
    return rng_l1;
  endfunction

  function automatic int pick(input logic [31:0] r, input int low, input int high);
    return low + int'(r % (high - low + 1));
  endfunction

  function automatic int count_ones(input logic [31:0] value);
    int total;
    total = 0;
    for (int i = 0; i < lanes; i++) begin
      total = total + int'(value[i]);
    end
    return total;
  endfunction

  function automatic int key_bucket(input logic [5:0] key);
    return int'(key) % NUM_BUCKETS;
  endfunction

  // Thread register words name their warp, lane and register, so a lost,
  // repeated or swapped word is reported by its origin.
  function automatic logic [31:0] thread_word(input int warp, input int lane, input int index);
    logic [31:0] mix;
    logic [31:0] w;
    logic [31:0] l;
    logic [31:0] r;
    w   = warp;
    l   = lane;
    r   = index;
    mix = w * 32'd97 + l * 32'd31 + r * 32'd7 + run_salt;
    return {w[13:0], l[4:0], r[2:0], mix[9:0]};
  endfunction

  function automatic string describe(input logic [31:0] value);
    return $sformatf("%08h (warp %0d lane %0d reg %0d)", value, value[31:18], value[17:13], value[12:10]);
  endfunction

  // ==========================================================================
  // Warp store
  // ==========================================================================
  logic [1023:0] warp_beat        [0:MAX_WARPS-1][0:7];
  logic [191:0]  warp_key         [0:MAX_WARPS-1];
  logic [31:0]   warp_mask        [0:MAX_WARPS-1];
  logic [2:0]    warp_regs        [0:MAX_WARPS-1];
  int            warp_buckets     [0:MAX_WARPS-1];
  int            warp_first_cycle [0:MAX_WARPS-1];
  int            warp_last_cycle  [0:MAX_WARPS-1];
  int            warps_created;

  function automatic int distinct_buckets(input logic [31:0] mask, input logic [191:0] keys);
    logic [63:0] seen;
    int          total;
    seen  = '0;
    total = 0;
    for (int lane = 0; lane < lanes; lane++) begin
      if (mask[lane] && !seen[key_bucket(keys[6*lane +: 6])]) begin
        seen[key_bucket(keys[6*lane +: 6])] = 1'b1;
        total = total + 1;
      end
    end
    return total;
  endfunction

  task automatic add_warp(input int regs, input logic [31:0] mask, input logic [191:0] keys);
    int          warp;
    logic [31:0] noise;
    warp = warps_created;
    if (warp >= MAX_WARPS) begin
      fail("warp store full");
      return;
    end
    warp_regs[warp]    = 3'(regs - 1);
    warp_mask[warp]    = mask;
    warp_key[warp]     = keys;
    warp_buckets[warp] = distinct_buckets(mask, keys);
    for (int beat = 0; beat < beats; beat++) begin
      for (int lane = 0; lane < lanes; lane++) begin
        if (mask[lane] && beat < regs) begin
          warp_beat[warp][beat][32*lane +: 32] = thread_word(warp, lane, beat);
        end else begin
          noise = rand_main();
          warp_beat[warp][beat][32*lane +: 32] = {12'hbad, noise[19:0]};
        end
      end
    end
    warps_created = warps_created + 1;
  endtask

  // Keys of one bucket, with random upper bits so that the bucket is the key modulo the count
  function automatic logic [191:0] bucket_keys(input int bucket);
    logic [191:0] keys;
    int           key;
    logic [31:0]  coin;
    for (int lane = 0; lane < lanes; lane++) begin
      key  = bucket;
      coin = rand_main();
      if (coin[0] && bucket + NUM_BUCKETS < 64) begin
        key = bucket + NUM_BUCKETS;
      end
      keys[6*lane +: 6] = 6'(key);
    end
    return keys;
  endfunction

  function automatic logic [191:0] random_keys(input int buckets);
    logic [191:0] keys;
    int           key;
    logic [31:0]  coin;
    for (int lane = 0; lane < lanes; lane++) begin
      key  = pick(rand_main(), 0, buckets - 1);
      coin = rand_main();
      if (coin[0] && key + NUM_BUCKETS < 64) begin
        key = key + NUM_BUCKETS;
      end
      keys[6*lane +: 6] = 6'(key);
    end
    return keys;
  endfunction

  function automatic logic [31:0] random_mask(input int percent);
    logic [31:0] mask;
    for (int lane = 0; lane < lanes; lane++) begin
      mask[lane] = pick(rand_main(), 0, 99) < percent;
    end
    if (mask == '0) begin
      mask[pick(rand_main(), 0, 31)] = 1'b1;
    end
    return mask;
  endfunction

  // Random warps of 1 to 8 registers over the first buckets
  task automatic add_random_warps(input int count, input int regs_low, input int regs_high,
                                  input int mask_low, input int buckets);
    for (int i = 0; i < count; i++) begin
      add_warp(pick(rand_main(), regs_low, regs_high),
               random_mask(pick(rand_main(), mask_low, 100)),
               random_keys(buckets));
    end
  endtask

  // Warps of one bucket whose live lanes come in alternating runs of 1 to
  // 16 lanes, in both phases, so each bucket is counted and ranked over
  // clustered, split and sparse masks
  task automatic add_mask_shapes();
    logic [31:0] mask;
    for (int bucket = 0; bucket < NUM_BUCKETS; bucket++) begin
      for (int run = 1; run <= lanes / 2; run++) begin
        for (int phase = 0; phase < 2; phase++) begin
          for (int lane = 0; lane < lanes; lane++) begin
            mask[lane] = (lane / run) % 2 == phase;
          end
          add_warp(1, mask, bucket_keys(bucket));
        end
      end
    end
  endtask

  // Full warps of one bucket each, rotating over the buckets
  int rotate_bucket;

  task automatic add_rotating_warps(input int count, input int regs);
    for (int i = 0; i < count; i++) begin
      add_warp(regs, '1, bucket_keys(rotate_bucket));
      rotate_bucket = (rotate_bucket + 1) % NUM_BUCKETS;
    end
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================
  logic main_reset_active;
  int   main_reset_edges;
  int   main_settled;
  logic ring_reset_active;
  int   ring_reset_edges;
  int   ring_settled;

  // During a reset the bench offers transfers on every input once the
  // synchronizer has acted, to show that no port takes one.
  wire  main_reset_offer = main_reset_active && main_reset_edges >= RESET_GRACE;
  int   ring_offer_edges;
  wire  ring_reset_offer = ring_reset_active && ring_reset_edges >= RING_GRACE && ring_reset_edges < ring_offer_edges;

  // ==========================================================================
  // Scoreboard
  // ==========================================================================
  int bucket_fifo [0:63][0:FIFO_DEPTH-1];
  int bucket_head [0:63];
  int bucket_tail [0:63];
  int threads_pushed;
  int threads_popped;

  // Threads that went to an L1 page, and the last L1 return
  logic          thread_paged [0:MAX_WARPS*32-1];
  int            last_return_cycle;

  // Directed cases
  logic [1287:0] case_cmd [0:CASE_LINES-1];
  logic [2111:0] case_exp [0:CASE_LINES-1];
  int            case_list  [0:63][0:CASE_LINES-1];
  int            case_head  [0:63];
  int            case_tail  [0:63];
  logic          case_active;
  int            case_pages;

  task automatic scoreboard_clear();
    for (int b = 0; b < buckets_all; b++) begin
      bucket_head[b] = 0;
      bucket_tail[b] = 0;
    end
    threads_pushed = 0;
    threads_popped = 0;
  endtask

  task automatic scoreboard_push(input int warp);
    int b;
    for (int lane = 0; lane < lanes; lane++) begin
      if (warp_mask[warp][lane]) begin
        b = key_bucket(warp_key[warp][6*lane +: 6]);
        if (bucket_tail[b] - bucket_head[b] >= FIFO_DEPTH) begin
          fail($sformatf("scoreboard of bucket %0d full", b));
        end
        bucket_fifo[b][bucket_tail[b] % FIFO_DEPTH] = warp * 32 + lane;
        bucket_tail[b] = bucket_tail[b] + 1;
        threads_pushed = threads_pushed + 1;
      end
    end
  endtask

  function automatic int outstanding_before(input int before_cycle);
    int total;
    int thread;
    total = 0;
    for (int b = 0; b < buckets_all; b++) begin
      for (int i = bucket_head[b]; i < bucket_tail[b]; i++) begin
        thread = bucket_fifo[b][i % FIFO_DEPTH];
        if (warp_first_cycle[thread / 32] < before_cycle) begin
          total = total + 1;
        end
      end
    end
    return total;
  endfunction

  task automatic report_missing();
    int thread;
    for (int b = 0; b < buckets_all; b++) begin
      if (bucket_tail[b] != bucket_head[b]) begin
        thread = bucket_fifo[b][bucket_head[b] % FIFO_DEPTH];
        fail($sformatf("bucket %0d: %0d threads never returned, first is warp %0d lane %0d",
                       b, bucket_tail[b] - bucket_head[b], thread / 32, thread % 32));
      end
    end
  endtask

  // ==========================================================================
  // SM spill driver
  // ==========================================================================
  logic          sm_valid;
  logic [1023:0] sm_data;
  logic [191:0]  sm_key;
  logic [31:0]   sm_mask;
  logic [2:0]    sm_regs;
  int            sm_beat;
  int            warps_offered;
  int            warps_accepted;
  int            spill_gap_percent;
  int            accept_mark;
  int            first_accept_after_mark;
  int            last_accept_cycle;

  assign spill_valid = main_reset_active ? main_reset_offer : sm_valid;
  assign spill_data  = main_reset_active ? {32{32'hdead0bad}} : sm_data;
  assign spill_key   = main_reset_active ? '1 : sm_key;
  assign spill_mask  = main_reset_active ? '1 : sm_mask;
  assign spill_regs  = main_reset_active ? 3'd7 : sm_regs;

  // Sideband beyond the first beat carries noise
  task automatic sm_load(input int warp, input int beat);
    logic [31:0] noise;
    noise    = rand_spill();
    sm_data <= warp_beat[warp][beat];
    if (beat == 0) begin
      sm_key  <= warp_key[warp];
      sm_mask <= warp_mask[warp];
      sm_regs <= warp_regs[warp];
    end else begin
      sm_key  <= {6{rand_spill()}};
      sm_mask <= rand_spill();
      sm_regs <= noise[2:0];
    end
  endtask

  always @(posedge clk) begin
    if (main_reset_active) begin
      // The SM framing resets with rst_n, so a half-sent warp is dropped and
      // the next one is offered in the first cycle after reset.
      if (sm_beat != 0) begin
        warps_offered = warps_offered + 1;
      end
      sm_beat = 0;
      if (warps_offered < warps_created) begin
        sm_valid <= 1'b1;
        sm_load(warps_offered, 0);
      end else begin
        sm_valid <= 1'b0;
      end
    end else begin

      // Accepted beat
      if (spill_valid && spill_ready) begin
        last_accept_cycle = cycle;
        if (sm_beat == 0 && cycle >= accept_mark && first_accept_after_mark < 0) begin
          first_accept_after_mark = cycle;
        end
        if (sm_beat == 0) begin
          warp_first_cycle[warps_offered] = cycle;
        end
        if (sm_beat == int'(warp_regs[warps_offered])) begin
          warp_last_cycle[warps_offered] = cycle;
          scoreboard_push(warps_offered);
          victim_note_accept(warps_offered);
          warps_accepted = warps_accepted + 1;
          warps_offered  = warps_offered + 1;
          sm_beat        = 0;
        end else begin
          sm_beat = sm_beat + 1;
        end
      end

      // Next offer, held until taken
      if (!sm_valid || spill_ready) begin
        if (warps_offered < warps_created && pick(rand_spill(), 0, 99) >= spill_gap_percent) begin
          sm_valid <= 1'b1;
          sm_load(warps_offered, sm_beat);
        end else begin
          sm_valid <= 1'b0;
        end
      end
    end
  end

  // ==========================================================================
  // SM refill sink
  // ==========================================================================
  logic          sink_ready;
  int            sink_ready_percent;
  int            sink_low_until;
  int            sink_warps_left;
  int            rf_beat_index;
  logic [5:0]    rf_bucket;
  logic [31:0]   rf_mask;
  logic [2:0]    rf_regs;
  int            rf_first_cycle;
  int            rf_offer_cycle;
  logic          rf_offer_seen;
  int            sink_low_last;
  logic [1023:0] rf_beat [0:7];
  int            rf_case_line [0:7];
  int            refill_warps;
  int            partial_refills;
  int            refill_first_cycle [0:MAX_REFILLS-1];
  int            stale_pairs;

  assign refill_ready = main_reset_active ? main_reset_offer : sink_ready;

  // A refill granted right after the spill or reload that wrote its slot last
  // may return old contents in that writer's last register pair. The pass
  // count is bounded by the buckets of the warp, which is never below it.
  function automatic logic hazard_window(input int ready_cycle);
    return !exact_last_pair &&
           (rf_offer_cycle <= ready_cycle + HAZARD_WINDOW || sink_low_last >= ready_cycle);
  endfunction

  function automatic int spill_ready_cycle(input int warp);
    return warp_last_cycle[warp] + READY_DELAY + (warp_regs[warp][0] ? 0 : 1) + 2 * (warp_buckets[warp] - 1);
  endfunction

  task automatic check_refill_warp();
    int          b;
    int          count;
    int          available;
    int          largest;
    int          thread;
    int          warp;
    int          lane;
    int          last_warp;
    int          last_pair;
    logic        exempt;
    logic        reload_exempt;
    int          reload_pair;
    logic        skip;
    logic [31:0] expected;
    logic [31:0] got;
    int          warp_errors;
    logic [2111:0] line;

    b     = int'(rf_bucket);
    count = count_ones(rf_mask);
    if (refill_warps < MAX_REFILLS) begin
      refill_first_cycle[refill_warps] = rf_first_cycle;
    end
    refill_warps = refill_warps + 1;

    // Sideband
    if (b >= NUM_BUCKETS) begin
      fail($sformatf("refill warp %0d names bucket %0d", refill_warps - 1, b));
      return;
    end
    if (count == 0 || rf_mask != 32'((64'd1 << count) - 1)) begin
      fail($sformatf("refill warp %0d bucket %0d mask %08h is not the low bits", refill_warps - 1, b, rf_mask));
      return;
    end
    if (count < 32) begin
      partial_refills = partial_refills + 1;
    end
    available = bucket_tail[b] - bucket_head[b];
    if (available < count) begin
      fail($sformatf("refill warp %0d bucket %0d carries %0d threads, %0d are outstanding",
                     refill_warps - 1, b, count, available));
      count = available;
    end
    if (count == 0) begin
      return;
    end

    // Register count is the largest of its threads
    largest = 0;
    for (int position = 0; position < count; position++) begin
      thread  = bucket_fifo[b][(bucket_head[b] + position) % FIFO_DEPTH];
      largest = int'(warp_regs[thread / 32]) + 1 > largest ? int'(warp_regs[thread / 32]) + 1 : largest;
    end
    if (int'(rf_regs) != largest - 1) begin
      fail($sformatf("refill warp %0d bucket %0d regs %0d, threads need %0d",
                     refill_warps - 1, b, int'(rf_regs) + 1, largest));
    end

    // Every register of every thread, up to its own count
    thread    = bucket_fifo[b][(bucket_head[b] + count - 1) % FIFO_DEPTH];
    last_warp = thread / 32;
    last_pair = int'(warp_regs[last_warp]) / 2;
    exempt    = hazard_window(spill_ready_cycle(last_warp));

    // Threads that came back from a page, when the reload wrote the slot last
    reload_pair = 0;
    for (int position = 0; position < count; position++) begin
      thread = bucket_fifo[b][(bucket_head[b] + position) % FIFO_DEPTH];
      if (thread_paged[thread] && int'(warp_regs[thread / 32]) / 2 > reload_pair) begin
        reload_pair = int'(warp_regs[thread / 32]) / 2;
      end
    end
    reload_exempt = hazard_window(last_return_cycle + READY_DELAY);

    warp_errors = 0;
    for (int position = 0; position < count; position++) begin
      thread = bucket_fifo[b][(bucket_head[b] + position) % FIFO_DEPTH];
      warp   = thread / 32;
      lane   = thread % 32;
      for (int index = 0; index <= int'(warp_regs[warp]) && index <= int'(rf_regs); index++) begin
        expected = warp_beat[warp][index][32*lane +: 32];
        got      = rf_beat[index][32*position +: 32];
        skip     = (exempt && warp == last_warp && index / 2 == last_pair) ||
                   (reload_exempt && thread_paged[thread] && index / 2 == reload_pair);
        if (case_active && rf_case_line[index] >= 0 && !skip) begin
          line = case_exp[rf_case_line[index]];
          if (((got ^ line[64+32*position +: 32]) & line[1088+32*position +: 32]) != 0) begin
            fail($sformatf("case: bucket %0d beat %0d position %0d: got %08h, expected %08h",
                           b, index, position, got, line[64+32*position +: 32]));
          end
        end
        if (got != expected) begin
          if (skip) begin
            stale_pairs = stale_pairs + 1;
          end else if (warp_errors < 4) begin
            warp_errors = warp_errors + 1;
            fail($sformatf("refill warp %0d bucket %0d position %0d register %0d: got %s, expected %s",
                           refill_warps - 1, b, position, index, describe(got), describe(expected)));
          end
        end
      end
    end
    bucket_head[b] = bucket_head[b] + count;
    threads_popped = threads_popped + count;
  endtask

  always @(posedge clk) begin
    if (main_reset_active) begin
      rf_beat_index = 0;
      rf_offer_seen = 1'b0;
      sink_ready <= pick(rand_sink(), 0, 99) < sink_ready_percent;
    end else begin
      if (!refill_ready) begin
        sink_low_last = cycle;
      end
      if (refill_valid && rf_beat_index == 0 && !rf_offer_seen) begin
        rf_offer_cycle = cycle;
        rf_offer_seen  = 1'b1;
      end
      if (refill_valid && refill_ready) begin
        rf_offer_seen = 1'b0;
        if (rf_beat_index == 0) begin
          rf_bucket      = refill_bucket;
          rf_mask        = refill_mask;
          rf_regs        = refill_regs;
          rf_first_cycle = cycle;
        end
        rf_beat[rf_beat_index] = refill_data;
        case_check_beat(rf_beat_index);
        if (rf_beat_index == int'(rf_regs)) begin
          check_refill_warp();
          rf_beat_index = 0;
          if (sink_warps_left > 0) begin
            sink_warps_left = sink_warps_left - 1;
          end
        end else begin
          rf_beat_index = rf_beat_index + 1;
        end
      end
      sink_ready <= cycle + 1 >= sink_low_until && pick(rand_sink(), 0, 99) < sink_ready_percent &&
                    sink_warps_left != 0;
    end
  end

  // ==========================================================================
  // L1 model
  // ==========================================================================
  logic         l1_req_ready;
  logic         l1_ret_valid;
  logic [255:0] l1_ret_data;
  logic [255:0] l1_memory  [0:L1_BEATS-1];
  logic         l1_written [0:L1_BEATS-1];
  logic [255:0] l1_queue_data [0:L1_QUEUE-1];
  int           l1_queue_due  [0:L1_QUEUE-1];
  int           l1_queue_page [0:L1_QUEUE-1];
  int           l1_head;
  int           l1_tail;
  int           l1_ready_percent;
  int           l1_latency_low;
  int           l1_latency_high;
  int           l1_gap_percent;
  logic         l1_hold;
  int           l1_hold_tail;
  logic         l1_req_hold;
  logic         page_held    [0:NUM_PAGES-1];
  int           page_beats   [0:NUM_PAGES-1];
  int           page_returns [0:NUM_PAGES-1];
  int           pages_written;
  int           pages_read;
  int           pages_held_peak;
  int           l1_writes;
  int           l1_reads;
  logic [13:0]  expect_page_base;
  int           expect_page_limit;
  int           limit_check_from;

  assign ovf_req_ready = main_reset_active ? main_reset_offer : l1_req_ready;
  assign ovf_ret_valid = main_reset_active ? 1'b0 : l1_ret_valid;
  assign ovf_ret_data  = l1_ret_data;

  // Page words that decode as a bench thread name the threads that went to L1
  task automatic mark_paged(input logic [255:0] data, input int index);
    logic [31:0] word;
    int          warp;
    int          lane;
    for (int k = 0; k < beats; k++) begin
      word = data[32*k +: 32];
      warp = int'(word[31:18]);
      lane = int'(word[17:13]);
      if (warp < warps_created && int'(word[12:10]) == index && thread_word(warp, lane, index) == word) begin
        thread_paged[warp * 32 + lane] = 1'b1;
      end
    end
  endtask

  task automatic l1_clear();
    l1_head           = 0;
    l1_tail           = 0;
    last_return_cycle = -1000;
    l1_hold           = 1'b0;
    l1_hold_tail      = 0;
    l1_req_hold       = 1'b0;
    for (int i = 0; i < L1_BEATS; i++) begin
      l1_written[i] = 1'b0;
    end
    for (int i = 0; i < NUM_PAGES; i++) begin
      page_held[i] = 1'b0;
    end
    for (int i = 0; i < MAX_WARPS * 32; i++) begin
      thread_paged[i] = 1'b0;
    end
  endtask

  always @(posedge clk) begin
    int index;
    int page;
    if (main_reset_active) begin
      l1_ret_valid <= 1'b0;
      l1_req_ready <= pick(rand_l1(), 0, 99) < l1_ready_percent;
    end else begin

      // Requests
      if (ovf_req_valid && ovf_req_ready) begin
        index = int'(ovf_req_addr[12:0]);
        page  = int'(ovf_req_addr[12:5]);
        if (ovf_req_addr[26:13] != expect_page_base) begin
          fail($sformatf("L1 request to %07h outside page base %04h", ovf_req_addr, expect_page_base));
        end
        if (ovf_req_write) begin
          l1_memory[index]  = ovf_req_data;
          l1_written[index] = 1'b1;
          l1_writes         = l1_writes + 1;
          mark_paged(ovf_req_data, int'(ovf_req_addr[4:0]) / 4);

          // A page holds one evicted slot until every read of its reload has returned
          if (ovf_req_addr[4:0] == 5'd0) begin
            if (page_held[page]) begin
              fail($sformatf("page %0d written while it holds a slot with %0d of %0d reads still to return",
                             page, page_beats[page] - page_returns[page], page_beats[page]));
            end
            page_held[page]    = 1'b1;
            page_beats[page]   = 0;
            page_returns[page] = 0;
          end
          page_beats[page] = page_beats[page] + 1;

          if (ovf_req_addr[4:0] == 5'd0) begin
            victim_note_page(ovf_req_data[31:0]);
            pages_written = pages_written + 1;
            if (pages_written - pages_read > pages_held_peak) begin
              pages_held_peak = pages_written - pages_read;
            end
            if (cycle >= limit_check_from && int'(ovf_req_addr[12:5]) >= expect_page_limit) begin
              fail($sformatf("page %0d written with PAGE_LIMIT %0d", ovf_req_addr[12:5], expect_page_limit));
            end
          end
        end else begin
          if (!l1_written[index]) begin
            fail($sformatf("L1 read of page %0d beat %0d that was never written", index / 32, index % 32));
          end
          if (l1_tail - l1_head >= L1_QUEUE) begin
            fail("L1 read queue full");
          end
          l1_queue_data[l1_tail % L1_QUEUE] = l1_memory[index];
          l1_queue_due[l1_tail % L1_QUEUE]  = cycle + pick(rand_l1(), l1_latency_low, l1_latency_high);
          l1_queue_page[l1_tail % L1_QUEUE] = page;
          l1_tail  = l1_tail + 1;
          l1_reads = l1_reads + 1;
          if (ovf_req_addr[4:0] == 5'd0) begin
            pages_read = pages_read + 1;
          end
        end
      end

      // Returns in request order, held until taken
      if (ovf_ret_valid && ovf_ret_ready) begin
        page = l1_queue_page[l1_head % L1_QUEUE];
        page_returns[page] = page_returns[page] + 1;
        if (page_returns[page] == page_beats[page]) begin
          page_held[page] = 1'b0;
        end
        l1_head           = l1_head + 1;
        last_return_cycle = cycle;
      end
      if (!(l1_ret_valid && !ovf_ret_ready)) begin
        if (l1_tail != l1_head && l1_queue_due[l1_head % L1_QUEUE] <= cycle &&
            !(l1_hold && l1_head >= l1_hold_tail) &&
            pick(rand_l1(), 0, 99) >= l1_gap_percent) begin
          l1_ret_valid <= 1'b1;
          l1_ret_data  <= l1_queue_data[l1_head % L1_QUEUE];
        end else begin
          l1_ret_valid <= 1'b0;
          l1_ret_data  <= {8{rand_l1()}};
        end
      end
      l1_req_ready <= pick(rand_l1(), 0, 99) < l1_ready_percent && !l1_req_hold;
    end
  end

  // ==========================================================================
  // Eviction order monitor
  // ==========================================================================
  // While victim_watch is set the refills are held and every partial slot
  // holds single-thread warps, so the slots open in the order their warps
  // are taken and each page must come from the oldest of them.
  logic victim_watch;
  int   open_order   [0:63];
  int   open_cycle   [0:63];
  int   open_head;
  int   open_tail;
  logic open_partial [0:63];
  int   bucket_pages [0:63];

  task automatic victim_clear();
    open_head = 0;
    open_tail = 0;
    for (int b = 0; b < buckets_all; b++) begin
      open_partial[b] = 1'b0;
      bucket_pages[b] = 0;
    end
  endtask

  task automatic victim_note_accept(input int warp);
    int b;
    if (!victim_watch || count_ones(warp_mask[warp]) == lanes) begin
      return;
    end
    for (int lane = 0; lane < lanes; lane++) begin
      b = key_bucket(warp_key[warp][6*lane +: 6]);
      if (warp_mask[warp][lane] && !open_partial[b]) begin
        open_partial[b]            = 1'b1;
        open_order[open_tail % 64] = b;
        open_cycle[open_tail % 64] = cycle;
        open_tail                  = open_tail + 1;
      end
    end
  endtask

  // A slot that a full warp completes leaves the order of partial slots
  task automatic victim_close(input int bucket);
    int kept;
    kept = open_head;
    for (int i = open_head; i < open_tail; i++) begin
      if (open_order[i % 64] != bucket) begin
        open_order[kept % 64] = open_order[i % 64];
        open_cycle[kept % 64] = open_cycle[i % 64];
        kept = kept + 1;
      end
    end
    open_tail            = kept;
    open_partial[bucket] = 1'b0;
  endtask

  // Position 0 of a page always holds a thread, and its first word names it
  task automatic victim_note_page(input logic [31:0] word);
    int warp;
    int lane;
    int b;
    int oldest;
    if (!victim_watch) begin
      return;
    end
    warp = int'(word[31:18]);
    lane = int'(word[17:13]);
    if (warp >= warps_created || thread_word(warp, lane, 0) != word) begin
      fail($sformatf("page starts with %s, which is no spilled thread", describe(word)));
      return;
    end
    b               = key_bucket(warp_key[warp][6*lane +: 6]);
    bucket_pages[b] = bucket_pages[b] + 1;
    if (open_head == open_tail) begin
      fail($sformatf("page of bucket %0d written with no partial slot open", b));
      return;
    end
    oldest               = open_order[open_head % 64];
    open_head            = open_head + 1;
    open_partial[oldest] = 1'b0;
    if (b != oldest) begin
      fail($sformatf("page of bucket %0d written, the oldest partial slot is bucket %0d", b, oldest));
    end
  endtask

  // ==========================================================================
  // Reset and four-state monitors
  // ==========================================================================
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle >= WATCHDOG_CYCLES) begin
      $display("ERROR watchdog: run %s passed %0d cycles", test_name, WATCHDOG_CYCLES);
      $display("BENCH FAIL");
      $finish;
    end
    if (main_reset_active) begin
      if (main_reset_edges >= RESET_GRACE &&
          (spill_ready !== 1'b0 || refill_valid !== 1'b0 || ovf_req_valid !== 1'b0 || ovf_ret_ready !== 1'b0)) begin
        fail($sformatf("in reset: spill_ready %b refill_valid %b ovf_req_valid %b ovf_ret_ready %b",
                       spill_ready, refill_valid, ovf_req_valid, ovf_ret_ready));
      end
      main_reset_edges = main_reset_edges + 1;
      main_settled     = 0;
    end else begin
      main_settled = main_settled + 1;
      if (main_settled > RESET_GRACE &&
          (^{spill_ready, refill_valid, ovf_req_valid, ovf_ret_ready}) === 1'bx) begin
        fail($sformatf("unknown control output: spill_ready %b refill_valid %b ovf_req_valid %b ovf_ret_ready %b",
                       spill_ready, refill_valid, ovf_req_valid, ovf_ret_ready));
      end
    end
  end

  // ==========================================================================
  // Ring controller and monitor
  // ==========================================================================
  logic        rc_valid;
  logic [15:0] rc_data;
  logic        rc_foreign;
  logic [15:0] rc_expect;
  logic [15:0] forward_flit [0:RING_QUEUE-1];
  int          forward_due  [0:RING_QUEUE-1];
  int          forward_head;
  int          forward_tail;
  logic [15:0] reply_flit   [0:RING_QUEUE-1];
  int          reply_head;
  int          reply_tail;
  int          flits_forwarded;
  int          ring_out_flits;

  assign ring_in_valid = ring_reset_active ? ring_reset_offer : rc_valid;
  assign ring_in_data  = ring_reset_active ? {FLIT_READ, 8'd0, 6'(REG_STATUS)} : rc_data;

  always @(posedge ring_clk) begin
    ring_cycle = ring_cycle + 1;
    if (ring_out_valid === 1'b1) begin
      ring_out_flits = ring_out_flits + 1;
    end
    if (ring_reset_active) begin
      forward_head = forward_tail;
      reply_head   = reply_tail;
      if (ring_reset_edges >= RING_GRACE && ring_out_valid !== 1'b0) begin
        fail("ring_out_valid high in ring reset");
      end
      ring_reset_edges = ring_reset_edges + 1;
      ring_settled     = 0;
    end else begin
      ring_settled = ring_settled + 1;
      if (ring_settled > RING_GRACE && ring_out_valid === 1'bx) begin
        fail("ring_out_valid unknown");
      end

      // Foreign flits come back changed as the frame rules say
      if (ring_in_valid && rc_foreign) begin
        forward_flit[forward_tail % RING_QUEUE] = rc_expect;
        forward_due[forward_tail % RING_QUEUE]  = ring_cycle + FORWARD_LATENCY;
        forward_tail = forward_tail + 1;
      end
      if (forward_tail != forward_head && forward_due[forward_head % RING_QUEUE] == ring_cycle) begin
        if (ring_out_valid !== 1'b1 || ring_out_data !== forward_flit[forward_head % RING_QUEUE]) begin
          fail($sformatf("ring forward: expected flit %04h, got valid %b flit %04h",
                         forward_flit[forward_head % RING_QUEUE], ring_out_valid, ring_out_data));
        end
        forward_head    = forward_head + 1;
        flits_forwarded = flits_forwarded + 1;
      end else if (ring_out_valid) begin
        reply_flit[reply_tail % RING_QUEUE] = ring_out_data;
        reply_tail = reply_tail + 1;
      end
    end
  end

  // Flits change on the falling edge. Verilator takes the value of a
  // nonblocking assignment from an inlined task's argument too late.
  // Right after a ring reset the first flit goes out in the same half cycle
  logic ring_drive_now;

  task automatic ring_flit(input logic [15:0] flit, input logic foreign, input logic [15:0] expect_flit);
    if (!ring_drive_now) begin
      @(negedge ring_clk);
    end
    ring_drive_now = 1'b0;
    rc_valid   = 1'b1;
    rc_data    = flit;
    rc_foreign = foreign;
    rc_expect  = expect_flit;
  endtask

  task automatic ring_idle();
    @(negedge ring_clk);
    rc_valid   = 1'b0;
    rc_foreign = 1'b0;
  endtask

  // Frames for other nodes, which this node must pass on
  task automatic ring_foreign_frame();
    logic [1:0]  kind;
    logic [7:0]  hops;
    logic [5:0]  index;
    logic [15:0] value;
    logic [31:0] noise;
    kind  = 2'(pick(rand_main(), 1, 3));
    hops  = 8'(pick(rand_main(), 1, 255));
    noise = rand_main();
    index = noise[5:0];
    value = noise[31:16];
    if (kind == FLIT_REPLY) begin
      ring_flit({kind, hops, index}, 1'b1, {kind, hops, index});
      ring_flit(value, 1'b1, value);
    end else begin
      ring_flit({kind, hops, index}, 1'b1, {kind, 8'(hops - 1), index});
      if (kind == FLIT_WRITE) begin
        ring_flit(value, 1'b1, value);
      end
    end
  endtask

  int   ring_reply_cycles;
  logic ring_ok;

  task automatic ring_command(input logic [1:0] kind, input int index, input logic [15:0] value,
                              output logic [15:0] reply);
    int start;
    int waited;
    start = ring_cycle;
    ring_flit({kind, 8'd0, 6'(index)}, 1'b0, 16'd0);
    if (kind == FLIT_WRITE) begin
      ring_flit(value, 1'b0, 16'd0);
    end
    ring_idle();
    waited = 0;
    while (reply_tail - reply_head < 2 && waited < RING_TIMEOUT) begin
      @(posedge ring_clk);
      waited = waited + 1;
    end
    reply   = 16'hxxxx;
    ring_ok = 1'b0;
    if (reply_tail - reply_head < 2) begin
      fail($sformatf("ring: no reply to %s of register %0d", kind == FLIT_WRITE ? "write" : "read", index));
      reply_head = reply_tail;
      return;
    end
    ring_reply_cycles = ring_cycle - start;
    if (rst_n && !main_reset_active && ring_reply_cycles > RING_REPLY_LIMIT + 4) begin
      fail($sformatf("ring: reply to register %0d after %0d ring cycles", index, ring_reply_cycles));
    end
    if (reply_flit[reply_head % RING_QUEUE] != {FLIT_REPLY, 8'd0, 6'(index)}) begin
      fail($sformatf("ring: reply header %04h to register %0d", reply_flit[reply_head % RING_QUEUE], index));
    end
    reply      = reply_flit[(reply_head + 1) % RING_QUEUE];
    reply_head = reply_head + 2;
    ring_ok    = 1'b1;
    if (reply_tail != reply_head) begin
      fail($sformatf("ring: %0d flits after the reply to register %0d", reply_tail - reply_head, index));
      reply_head = reply_tail;
    end
  endtask

  task automatic ring_write(input int index, input logic [15:0] value);
    logic [15:0] reply;
    ring_command(FLIT_WRITE, index, value, reply);
  endtask

  task automatic ring_read(input int index, output logic [15:0] value);
    ring_command(FLIT_READ, index, 16'd0, value);
  endtask

  task automatic ring_expect(input int index, input logic [15:0] mask, input logic [15:0] expected);
    logic [15:0] value;
    ring_read(index, value);
    if (ring_ok && (value & mask) !== (expected & mask)) begin
      fail($sformatf("register %0d reads %04h, expected %04h under mask %04h", index, value, expected, mask));
    end
  endtask

  // ==========================================================================
  // Directed cases from the reference model
  // ==========================================================================

  task automatic case_check_beat(input int beat);
    logic [2111:0] line;
    int            b;
    rf_case_line[beat] = -1;
    if (!case_active) begin
      return;
    end
    b = int'(rf_bucket);
    if (case_head[b] == case_tail[b]) begin
      return;
    end
    rf_case_line[beat] = case_list[b][case_head[b]];
    line = case_exp[case_list[b][case_head[b]]];
    case_head[b]       = case_head[b] + 1;
    if (int'(line[15:8]) != beat) begin
      fail($sformatf("case: bucket %0d refill beat %0d where beat %0d is expected", b, beat, line[15:8]));
    end
    if (beat == 0 && (line[63:56] != 8'(rf_bucket) || line[55:48] != 8'(rf_regs) || line[47:16] != rf_mask)) begin
      fail($sformatf("case: bucket %0d first beat regs %0d mask %08h, expected regs %0d mask %08h",
                     b, rf_regs, rf_mask, line[55:48], line[47:16]));
    end
  endtask

  task automatic run_case(input string name);
    string  path;
    int     file;
    int     line;
    int     op;
    int     arg;
    int     warp;
    int     beat;
    int     regs;
    int     b;
    logic [15:0] value;

    path = {"tests/cases/", name, ".cmd.hex"};
    file = $fopen(path, "r");
    if (file == 0) begin
      fail({"case file missing: ", path});
      return;
    end
    $fclose(file);
    for (int i = 0; i < CASE_LINES; i++) begin
      case_cmd[i] = '0;
      case_exp[i] = '0;
      case_exp[i][15:8] = 8'hff;
    end
    $readmemh(path, case_cmd);
    $readmemh({"tests/cases/", name, ".exp.hex"}, case_exp);
    for (int i = 0; i < buckets_all; i++) begin
      case_head[i] = 0;
      case_tail[i] = 0;
    end
    for (int i = 0; i < CASE_LINES && case_exp[i][15:8] != 8'hff; i++) begin
      b = int'(case_exp[i][63:56]);
      case_list[b][case_tail[b]] = i;
      case_tail[b] = case_tail[b] + 1;
    end
    case_active = 1'b1;
    $display("case %s from cycle %0d", name, cycle);

    line = 0;
    warp = -1;
    beat = 0;
    regs = 0;
    while (line < CASE_LINES && case_cmd[line][1287:1284] != 4'd0) begin
      op  = int'(case_cmd[line][1287:1284]);
      arg = int'(case_cmd[line][1283:1252]);
      if (op == 1) begin
        if (beat == 0) begin
          warp = warps_created;
          regs = int'(case_cmd[line][1250:1248]) + 1;
          add_warp(regs, case_cmd[line][1247:1216], case_cmd[line][1215:1024]);
        end
        warp_beat[warp][beat] = case_cmd[line][1023:0];
        beat = beat + 1 == regs ? 0 : beat + 1;
      end else if (op == 2) begin
        // The hold ends once the warps before the wait are taken, or when the
        // port stalls because a warp waits for the first release.
        wait_spill_stall(arg);
        sink_low_until = 0;
        wait_spill_idle(arg);
        wait_quiet(arg);
      end else if (op == 7) begin
        case_pages = arg[31:16];
        if (int'(arg[15:0]) != NUM_BUCKETS) begin
          fail($sformatf("case %s was generated for %0d buckets, the design has %0d", name, arg[15:0], NUM_BUCKETS));
          return;
        end
      end else begin
        wait_spill_idle(20000);
        if (op == 3) begin
          ring_write(arg[21:16], arg[15:0]);
          note_register_write(arg[21:16], arg[15:0]);
        end else if (op == 5) begin
          sink_low_until = cycle + arg;
        end else if (op == 6) begin
          repeat (arg) @(posedge clk);
        end else begin
          fail($sformatf("case %s line %0d: unknown operation %0d", name, line, op));
        end
      end
      line = line + 1;
    end
    wait_spill_idle(20000);
  endtask

  task automatic case_finish();
    if (!case_active) begin
      return;
    end
    for (int b = 0; b < buckets_all; b++) begin
      if (case_head[b] != case_tail[b]) begin
        fail($sformatf("case: bucket %0d has %0d expected refill beats that never came", b, case_tail[b] - case_head[b]));
      end
    end
    case_active = 1'b0;
  endtask

  // ==========================================================================
  // Waits
  // ==========================================================================
  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_spill_idle(input int timeout);
    int waited;
    waited = 0;
    while ((warps_offered < warps_created || sm_beat != 0) && waited < timeout) begin
      @(posedge clk);
      waited = waited + 1;
    end
    if (warps_offered < warps_created) begin
      fail($sformatf("spill stalled: %0d of %0d warps taken", warps_offered, warps_created));
    end
  endtask

  // Stall means no spill beat taken for STALL_CYCLES with warps offered
  task automatic wait_spill_stall(input int timeout);
    int waited;
    waited = 0;
    while ((warps_offered < warps_created || sm_beat != 0) && waited < timeout &&
           (waited < STALL_CYCLES || cycle - last_accept_cycle < STALL_CYCLES)) begin
      @(posedge clk);
      waited = waited + 1;
    end
  endtask

  task automatic wait_returned(input int timeout);
    int waited;
    waited = 0;
    while (threads_pushed != threads_popped && waited < timeout) begin
      @(posedge clk);
      waited = waited + 1;
    end
  endtask

  // Quiet means no refill beat and no L1 traffic for 40 cycles
  task automatic wait_quiet(input int timeout);
    int waited;
    int quiet;
    waited = 0;
    quiet  = 0;
    while (quiet < 40 && waited < timeout) begin
      @(posedge clk);
      waited = waited + 1;
      if (refill_valid || ovf_req_valid || l1_tail != l1_head) begin
        quiet = 0;
      end else begin
        quiet = quiet + 1;
      end
    end
    if (quiet < 40) begin
      fail($sformatf("no quiet period within %0d cycles", timeout));
    end
  endtask

  // ==========================================================================
  // Register access
  // ==========================================================================
  task automatic note_register_write(input int index, input logic [15:0] value);
    if (index == REG_PAGE_BASE) begin
      expect_page_base = value[13:0];
    end else if (index == REG_PAGE_LIMIT) begin
      // A lower limit binds new evictions only, so pages already under way may finish
      expect_page_limit = int'(value[8:0]);
      limit_check_from  = cycle + 200;
    end
  endtask

  task automatic set_register(input int index, input logic [15:0] value);
    ring_write(index, value);
    note_register_write(index, value);
  endtask

  // Drain, then every spilled thread must come back
  task automatic drain_now();
    logic [15:0] value;
    int          polls;
    wait_spill_idle(20000);
    wait_cycles(30);
    sink_low_until     = 0;
    sink_ready_percent = 100;
    ring_write(REG_CONTROL, 16'h0003);
    wait_returned(20000);
    if (threads_pushed != threads_popped) begin
      report_missing();
      scoreboard_clear();
    end
    polls = 0;
    value = 16'hffff;
    while (value[7] !== 1'b0 && polls < 50) begin
      ring_read(REG_STATUS, value);
      polls = polls + 1;
    end
    wait_cycles(20);
  endtask

  task automatic drain_and_finish();
    drain_now();
    case_finish();

    // Idle state and counters
    if (l1_tail != l1_head) begin
      fail($sformatf("%0d L1 reads never taken back", l1_tail - l1_head));
    end
    if (rf_beat_index != 0) begin
      fail("refill warp left unfinished");
    end
    ring_expect(REG_STATUS, 16'h01ff, 16'(NUM_SLOTS));
    ring_expect(REG_FREE_PAGES, 16'h01ff, 16'(expect_page_limit));
    ring_expect(REG_SPILL_COUNT, 16'hffff, 16'(warps_accepted));
    ring_expect(REG_REFILL_COUNT, 16'hffff, 16'(refill_warps));
    ring_expect(REG_EVICT_COUNT, 16'hffff, 16'(pages_written));
    ring_expect(REG_RELOAD_COUNT, 16'hffff, 16'(pages_read));
  endtask

  // ==========================================================================
  // Reset sequences
  // ==========================================================================
  task automatic main_reset_assert();
    rst_n             = 1'b0;
    main_reset_active = 1'b1;
    main_reset_edges  = 0;
    scoreboard_clear();
    l1_clear();
    rf_offer_seen     = 1'b0;
    sink_low_last     = -1000;
    warps_accepted    = 0;
    refill_warps      = 0;
    pages_written     = 0;
    pages_read        = 0;
    pages_held_peak   = 0;
    expect_page_base  = '0;
    expect_page_limit = NUM_PAGES;
    limit_check_from  = 0;
  endtask

  // Releases fall between rising edges, because Verilator lets a process
  // resumed at an edge write before that edge's clocked logic samples. The
  // spill driver has its offer ready, so it stands in the first cycle.
  task automatic main_reset_release();
    @(negedge clk);
    rst_n             = 1'b1;
    main_reset_active = 1'b0;
  endtask

  task automatic ring_reset_assert();
    ring_rst_n        = 1'b0;
    ring_reset_active = 1'b1;
    ring_reset_edges  = 0;
  endtask

  task automatic ring_reset_release();
    @(negedge ring_clk);
    ring_rst_n        = 1'b1;
    ring_reset_active = 1'b0;
    ring_drive_now    = 1'b1;
  endtask

  // Reset asserted at a random point inside a clk cycle
  task automatic main_reset_pulse(input int length);
    @(posedge clk);
    #(period_ns * real'(pick(rand_main(), 5, 95)) / 100.0);
    main_reset_assert();
    repeat (length) @(posedge clk);
    main_reset_release();
    check_ready_after_reset();
  endtask

  task automatic check_ready_after_reset();
    int waited;
    waited = 0;
    while (spill_ready !== 1'b1 && waited < 17) begin
      @(posedge clk);
      waited = waited + 1;
    end
    if (spill_ready !== 1'b1) begin
      fail("spill_ready still low 16 cycles after rst_n");
    end
  endtask

  task automatic both_reset_pulse();
    @(posedge clk);
    #(period_ns * real'(pick(rand_main(), 5, 95)) / 100.0);
    main_reset_assert();
    ring_reset_assert();
    fork
      begin
        repeat (16) @(posedge clk);
        main_reset_release();
      end
      begin
        repeat (4) @(posedge ring_clk);
        ring_reset_release();
      end
    join
  endtask

  // With test_mode high the synchronizer is bypassed and ring_rst_n acts
  // from the pin, so the flits offered meanwhile must get no reply. The
  // flits stop two cycles before the release, because the bypass shortens
  // the reset by the synchronizer delay.
  task automatic ring_reset_bypass();
    @(negedge ring_clk);
    test_mode        = 1'b1;
    ring_offer_edges = 14;
    ring_reset_assert();
    repeat (16) @(posedge ring_clk);
    ring_reset_release();
    repeat (3) @(posedge ring_clk);
    test_mode        = 1'b0;
    ring_offer_edges = 1 << 30;
    ring_drive_now   = 1'b0;
  endtask

  task automatic check_reset_values();
    ring_expect(REG_CONTROL, 16'h0001, 16'h0001);
    ring_expect(REG_PAGE_BASE, 16'h3fff, 16'h0000);
    ring_expect(REG_PAGE_LIMIT, 16'h01ff, 16'(NUM_PAGES));
  endtask

  // ==========================================================================
  // Traffic settings
  // ==========================================================================
  task automatic set_traffic(input int gap, input int sink, input int l1_ready,
                             input int latency_low, input int latency_high, input int l1_gap);
    spill_gap_percent  = gap;
    sink_ready_percent = sink;
    l1_ready_percent   = l1_ready;
    l1_latency_low     = latency_low;
    l1_latency_high    = latency_high;
    l1_gap_percent     = l1_gap;
  endtask

  task automatic require(input logic condition, input string message);
    if (!condition) begin
      fail({"run did not reach its target: ", message});
    end
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================
  // Sustained 8-register warps each way, then one isolated warp for latency
  task automatic run_workload();
    int   first;
    int   refill_start;
    int   count;
    int   window;
    real  spill_rate;
    real  refill_rate;
    int   latency;

    set_traffic(0, 100, 100, 4, 12, 0);
    count        = 300;
    window       = 20;
    first        = warps_created;
    refill_start = refill_warps;
    add_rotating_warps(count, 8);
    wait_spill_idle(20000);
    wait_returned(2000);
    require(refill_warps - refill_start == count, "one refill warp per spill warp");
    spill_rate  = real'(warp_first_cycle[first + count - window] - warp_first_cycle[first + window]) /
                  real'(count - 2 * window);
    refill_rate = real'(refill_first_cycle[refill_start + count - window] - refill_first_cycle[refill_start + window]) /
                  real'(count - 2 * window);

    wait_cycles(40);
    first        = warps_created;
    refill_start = refill_warps;
    add_rotating_warps(1, 8);
    wait_spill_idle(200);
    wait_returned(200);
    latency = refill_first_cycle[refill_start] - (warp_last_cycle[first] + READY_DELAY);

    $display("FIGURE spill_cycles_per_warp %0.2f", spill_rate);
    $display("FIGURE refill_cycles_per_warp %0.2f", refill_rate);
    $display("FIGURE refill_latency_cycles %0d", latency);
  endtask

  // Mask shapes and random warps, then back-to-back odd warps against a
  // refill stream
  task automatic run_mixed();
    int start;
    set_traffic(20, 70, 100, 2, 10, 0);
    add_mask_shapes();
    add_random_warps(120, 1, 8, 10, NUM_BUCKETS);
    wait_spill_idle(20000);
    set_traffic(0, 100, 100, 2, 10, 0);
    start = refill_warps;
    for (int i = 0; i < 150; i++) begin
      add_rotating_warps(1, i % 3 == 0 ? 1 : i % 3 == 1 ? 3 : 7);
    end
    wait_spill_idle(20000);
    wait_cycles(40);
    require(refill_warps - start >= 100, "refills during the odd warps");
  endtask

  // One warp from lane_bucket, where -1 marks a dead lane
  int lane_bucket [0:31];

  task automatic add_listed_warp(input int regs);
    logic [191:0] keys;
    logic [31:0]  mask;
    logic [31:0]  coin;
    int           key;
    keys = '0;
    mask = '0;
    for (int lane = 0; lane < lanes; lane++) begin
      if (lane_bucket[lane] >= 0) begin
        key  = lane_bucket[lane];
        coin = rand_main();
        if (coin[0] && key + NUM_BUCKETS < 64) begin
          key = key + NUM_BUCKETS;
        end
        mask[lane]        = 1'b1;
        keys[6*lane +: 6] = 6'(key);
      end
    end
    add_warp(regs, mask, keys);
  endtask

  // Lane L in bucket L mod NUM_BUCKETS, lanes shuffled
  task automatic shuffle_buckets();
    int other;
    int swap;
    for (int lane = 0; lane < lanes; lane++) begin
      lane_bucket[lane] = lane % NUM_BUCKETS;
    end
    for (int lane = lanes - 1; lane > 0; lane--) begin
      other              = pick(rand_main(), 0, lane);
      swap               = lane_bucket[lane];
      lane_bucket[lane]  = lane_bucket[other];
      lane_bucket[other] = swap;
    end
  endtask

  // Spill port cycles of a warp per register pair. The port takes the next
  // warp while the passes of a warp are written, so the time runs to the
  // first beat of the warp after that.
  // The port takes two more warps behind a warp before its passes raise the
  // hold, so the third one after it shows the time of those passes.
  function automatic int cycles_per_pair(input int warp);
    return (warp_first_cycle[warp + 3] - warp_first_cycle[warp]) / ((int'(warp_regs[warp]) + 2) / 2);
  endfunction

  // Every bucket on the same positions, which is min(NUM_BUCKETS, 32)
  // threads on one position. A bucket never holds a page beside an open
  // slot, so its own lanes in one warp never meet on a position.
  task automatic run_conflict();
    int largest;
    int fill;
    int first;
    int widest;
    int bucket;
    int pages_before;

    largest = NUM_BUCKETS < lanes ? NUM_BUCKETS : lanes;
    set_traffic(0, 80, 100, 2, 10, 0);
    first = warps_created;
    for (int warp = 0; warp < lanes; warp++) begin
      shuffle_buckets();
      add_listed_warp(warp % 8 == 7 ? 8 : warp % 2 + 1);
    end
    wait_spill_idle(20000);
    widest = 0;
    for (int warp = first; warp < first + lanes - 3; warp++) begin
      widest = cycles_per_pair(warp) > widest ? cycles_per_pair(warp) : widest;
    end
    require(widest >= 2 * largest, $sformatf("%0d passes per pair", largest));
    drain_now();

    // Bucket 0 opens first and is the oldest partial slot when the held
    // refills take every slot, so it goes to a page at the common fill
    fill = lanes / NUM_BUCKETS > 1 ? lanes / NUM_BUCKETS : 1;
    set_traffic(0, 100, 100, 2, 10, 0);
    pages_before   = pages_written;
    sink_low_until = cycle + WATCHDOG_CYCLES;
    for (int lane = 0; lane < lanes; lane++) begin
      lane_bucket[lane] = lane < fill ? 0 : -1;
    end
    add_listed_warp(3);
    bucket = 1;
    while (bucket < NUM_BUCKETS) begin
      for (int lane = 0; lane < lanes; lane++) begin
        lane_bucket[lane] = bucket + lane / fill < NUM_BUCKETS ? bucket + lane / fill : -1;
      end
      bucket = bucket + lanes / fill;
      add_listed_warp(2);
    end

    // Two spare complete slots cover refills read ahead of refill_ready
    for (int warp = 0; warp < NUM_SLOTS - NUM_BUCKETS + 2; warp++) begin
      add_warp(warp == 0 ? 8 : 1, '1, bucket_keys(1 + warp % (NUM_BUCKETS - 1)));
    end
    wait_spill_stall(20000);
    sink_low_until = 0;
    wait_spill_idle(20000);
    wait_quiet(5000);
    require(pages_written > pages_before, "page at the common fill");

    // The same conflict with a slot that starts at the page's count
    first = warps_created;
    shuffle_buckets();
    add_listed_warp(2);
    add_warp(1, 32'h1, bucket_keys(0));
    add_warp(1, 32'h1, bucket_keys(0));
    add_warp(1, 32'h1, bucket_keys(0));
    wait_spill_idle(20000);
    wait_quiet(5000);
    require(cycles_per_pair(first) >= 2 * largest, $sformatf("%0d passes beside a reload", largest));
    require(pages_read > 0, "page reloaded behind the conflict warp");
  endtask

  // Refills are held while complete slots take the slots that the open
  // slots leave, so the random warps behind them evict partial slots. The
  // hold ends when the spill port stalls, because every slot is then
  // complete, queued or reloading.
  task automatic eviction_traffic(input int count);
    set_traffic(5, 100, 70, 5, 40, 20);
    sink_low_until = cycle + WATCHDOG_CYCLES;
    add_rotating_warps(NUM_SLOTS - NUM_BUCKETS, 1);
    add_random_warps(count, 1, 8, 50, NUM_BUCKETS);
    wait_spill_stall(30000);
    sink_low_until = 0;
    wait_spill_idle(30000);
  endtask

  // One single-thread warp of a new bucket, then time for the page it forces
  task automatic victim_open(input int bucket, input int delay);
    int pages;
    int waited;
    pages = pages_written;
    wait_cycles(delay);
    add_warp(1, 32'h1, bucket_keys(bucket));
    wait_spill_idle(2000);
    waited = 0;
    while (pages_written == pages && waited < 100) begin
      @(posedge clk);
      waited = waited + 1;
    end
  endtask

  // Partial slots of buckets 1, 7, 5 and 3 open in that order, and complete
  // slots of bucket 0 take the rest while refills are held. New buckets then
  // evict them oldest first. Bucket 1 is reopened over its page and evicted
  // again, and its second page is reloaded with no other reload in between,
  // so a stale chain head of bucket 1 shows in its data. The step runs twice
  // with the new buckets one cycle apart. Only the first eviction moves with
  // that cycle, because each later one waits for the release of the eviction
  // ahead of it.
  task automatic victim_order(input int delay);
    int fresh [0:11];
    int next;
    int reads_before;

    fresh = '{9, 10, 11, 12, 13, 14, 15, 2, 4, 6, 8, 0};
    set_traffic(0, 100, 100, 2, 10, 0);
    sink_low_until = cycle + WATCHDOG_CYCLES;
    reads_before   = pages_read;
    victim_clear();
    victim_watch = 1'b1;
    add_warp(1, 32'h1, bucket_keys(1));
    add_warp(1, 32'h1, bucket_keys(7));
    add_warp(1, 32'h1, bucket_keys(5));
    add_warp(1, 32'h1, bucket_keys(3));
    for (int warp = 0; warp < NUM_SLOTS - 4; warp++) begin
      add_warp(1, '1, bucket_keys(0));
    end
    wait_spill_idle(5000);

    next = 0;
    while (bucket_pages[1] == 0 && next < 4) begin
      victim_open(fresh[next], delay);
      next = next + 1;
    end
    require(bucket_pages[1] == 1, "bucket 1 evicted first");

    victim_open(1, delay);
    while (bucket_pages[1] == 1 && next < 12) begin
      victim_open(fresh[next], delay);
      next = next + 1;
    end
    require(bucket_pages[3] == 1 && bucket_pages[5] == 1 && bucket_pages[7] == 1, "buckets 7, 5 and 3 evicted");
    require(bucket_pages[1] == 2, "bucket 1 evicted after its reload");

    victim_open(1, delay);
    wait_cycles(100);
    victim_watch = 1'b0;
    require(pages_read - reads_before == 2, "both pages of bucket 1 reloaded");
    drain_now();
  endtask

  // L1 channel and spill port idle for 40 cycles
  task automatic wait_overflow_idle(input int timeout);
    int waited;
    int idle;
    waited = 0;
    idle   = 0;
    while (idle < 40 && waited < timeout) begin
      @(posedge clk);
      waited = waited + 1;
      if (ovf_req_valid || l1_tail != l1_head || !spill_ready) begin
        idle = 0;
      end else begin
        idle = idle + 1;
      end
    end
    if (idle < 40) begin
      fail($sformatf("eviction or reload still under way after %0d cycles", timeout));
    end
  endtask

  // Slots that refills read ahead have released take more complete slots of
  // bucket 0, until the given number of slots is free
  task automatic fill_slots(input int keep, input string message);
    logic [15:0] value;
    value = '1;
    for (int round = 0; round < 4 && int'(value[6:0]) != keep; round++) begin
      wait_cycles(40);
      ring_read(REG_STATUS, value);
      for (int warp = keep; warp < int'(value[6:0]); warp++) begin
        add_warp(1, '1, bucket_keys(0));
      end
      wait_spill_idle(5000);
    end
    require(int'(value[6:0]) == keep, message);
  endtask

  // Partial slots of 14 buckets open in the listed order, and complete slots
  // of bucket 0 take every other slot while refills are held. Bucket 14 then
  // evicts the oldest, and each evicted bucket reopens over its page and
  // evicts the next. Every new bucket is offered from an idle block a chosen
  // number of cycles after the opening of the runner-up, even in one call and
  // odd in the other, so a choice that depends on the time since an opening
  // is made both ways.
  task automatic victim_chain(input int phase);
    int          order [0:13];
    int          trigger;
    int          pages;
    int          waited;

    $display("victim chain, phase %0d, from cycle %0d", phase, cycle);
    order = '{1, 7, 5, 3, 9, 11, 13, 15, 2, 4, 6, 8, 10, 12};
    set_traffic(0, 100, 100, 2, 10, 0);
    sink_low_until = cycle + WATCHDOG_CYCLES;
    victim_clear();
    victim_watch = 1'b1;
    for (int i = 0; i < 14; i++) begin
      add_warp(1, 32'h1, bucket_keys(order[i]));
    end
    for (int warp = 0; warp < NUM_SLOTS - 14; warp++) begin
      add_warp(warp == 0 ? 8 : 1, '1, bucket_keys(0));
    end
    wait_spill_idle(5000);
    fill_slots(0, "every slot taken before the evictions");

    trigger = 14;
    for (int step = 0; step < 13; step++) begin
      wait_overflow_idle(2000);
      if ((cycle - open_cycle[(open_head + 1) % 64]) % 2 != phase) begin
        @(posedge clk);
      end
      pages = pages_written;
      add_warp(1, 32'h1, bucket_keys(trigger));
      waited = 0;
      while (pages_written == pages && waited < 300) begin
        @(posedge clk);
        waited = waited + 1;
      end
      // A wrong choice leaves the rest of the chain out of step
      if (bucket_pages[order[step]] != 1) begin
        fail($sformatf("bucket %0d opened before bucket %0d and was not evicted for bucket %0d",
                       order[step], order[step + 1], trigger));
        break;
      end
      trigger = order[step];
    end
    victim_watch = 1'b0;
    drain_now();
  endtask

  // A completing warp with an idle refill port gives its first refill beat
  // 6 cycles after the slot is ready, one cycle later for an odd warp.
  task automatic check_ready_cycle(input int warp, input int refill, input logic odd);
    int expected;
    int measured;
    expected = READY_DELAY + (odd ? 1 : 0) + 6;
    measured = refill_first_cycle[refill] - warp_last_cycle[warp];
    if (measured != expected) begin
      fail($sformatf("refill of warp %0d starts %0d cycles after its last beat, expected %0d",
                     warp, measured, expected));
    end
  endtask

  // Each case starts from empty buckets, as the reference model does. The
  // refill stream of a case can look the same with or without its
  // evictions, so the pages that the model writes are counted as well.
  task automatic run_evict();
    string name;
    int    pages_before;
    int    warp_before;
    int    refill_before;
    if ($value$plusargs("case=%s", name)) begin
      run_case(name);
      drain_now();
      case_finish();
    end else begin
      for (int i = 0; i < 8; i++) begin
        name = i == 0 ? "reload_wrap" : i == 1 ? "largest_conflict" : i == 2 ? "pages_exhausted" :
               i == 3 ? "drain_pages" : i == 4 ? "slot_reuse" : i == 5 ? "held_back_to_back" :
               i == 6 ? "two_completions" : "odd_complete_refill";
        pages_before  = pages_written;
        warp_before   = warps_created;
        refill_before = refill_warps;
        case_pages    = 0;
        run_case(name);
        if (pages_written - pages_before != case_pages) begin
          fail($sformatf("case %s: %0d pages written, the model writes %0d",
                         name, pages_written - pages_before, case_pages));
        end
        if (name == "odd_complete_refill") begin
          check_ready_cycle(warp_before + 1, refill_before, 1);
          check_ready_cycle(warp_before + 3, refill_before + 1, 0);
        end
        drain_now();
        case_finish();
        set_register(REG_PAGE_LIMIT, 16'(NUM_PAGES));
      end
    end
    victim_order(0);
    victim_order(1);
    victim_chain(0);
    victim_chain(1);
    eviction_traffic(60);
    wait_cycles(100);
    require(pages_written >= 4, "pages written");
    require(pages_read >= 4, "pages reloaded");
  endtask

  // ==========================================================================
  // Page release against eviction
  // ==========================================================================
  // The returns of one reload are held, and the L1 channel is otherwise idle
  task automatic wait_held(input int timeout);
    int waited;
    int idle;
    waited = 0;
    idle   = 0;
    while (idle < 20 && waited < timeout) begin
      @(posedge clk);
      waited = waited + 1;
      if (ovf_req_valid || l1_tail - l1_hold_tail != 4 || !spill_ready) begin
        idle = 0;
      end else begin
        idle = idle + 1;
      end
    end
    if (idle < 20) begin
      fail($sformatf("no reload waiting on its four held reads within %0d cycles, %0d held",
                     timeout, l1_tail - l1_hold_tail));
    end
  endtask

  // Refill warps leave until the given number of slots is free
  task automatic free_slots(input int count);
    int waited;
    sink_warps_left = count;
    sink_low_until  = 0;
    waited          = 0;
    while (sink_warps_left != 0 && waited < 500) begin
      @(posedge clk);
      waited = waited + 1;
    end
    sink_low_until  = cycle + WATCHDOG_CYCLES;
    sink_warps_left = -1;
    fill_slots(count, $sformatf("%0d slots free", count));
  endtask

  // Partial slots of buckets 1 to 9 open in order, and complete slots of
  // bucket 0 take the rest while refills are held. Buckets 10 to 13 evict
  // buckets 1 to 4, and bucket 1 keeps the first page written after reset
  // until the closing drain. A refill warp makes room for bucket 2 to reopen
  // without an eviction, so one page is free.
  //
  // Each step frees two slots in the same way and reopens the two buckets
  // evicted last. The first reload ends and the reads of the second are held.
  // With the L1 requests held, warps of buckets 0 and 14 then open a slot
  // each, which evicts the two oldest partial slots. The first eviction stalls
  // on its page writes, and the second waits for it. The held reads return
  // one cycle later relative to the L1 requests than in the step before, so
  // over the steps the page that they free returns to the free list from
  // several cycles before the second eviction is taken to just after it.
  // Full warps then complete the slots of buckets 0 and 14. A page handed out
  // twice shows as a page written while it holds a slot.
  localparam int RACE_STEPS = 16;
  localparam int RACE_OFFER = 12;

  task automatic release_race();
    int first;
    int second;
    int pages;
    int waited;

    $display("release race from cycle %0d", cycle);
    set_traffic(0, 100, 100, 1, 1, 0);
    sink_low_until = cycle + WATCHDOG_CYCLES;
    victim_clear();
    victim_watch = 1'b1;
    for (int bucket = 1; bucket <= 9; bucket++) begin
      add_warp(1, 32'h1, bucket_keys(bucket));
    end
    for (int warp = 0; warp < NUM_SLOTS - 9; warp++) begin
      add_warp(warp == 0 ? 8 : 1, '1, bucket_keys(0));
    end
    wait_spill_idle(5000);
    fill_slots(0, "every slot taken before the evictions");

    for (int bucket = 10; bucket <= 13; bucket++) begin
      victim_open(bucket, 0);
      wait_overflow_idle(2000);
    end
    for (int bucket = 1; bucket <= 4; bucket++) begin
      require(bucket_pages[bucket] == 1, "buckets 1 to 4 evicted");
    end
    free_slots(1);
    add_warp(1, 32'h1, bucket_keys(2));
    wait_spill_idle(2000);
    wait_overflow_idle(2000);

    first  = 3;
    second = 4;
    for (int step = 0; step < RACE_STEPS; step++) begin
      free_slots(2);
      add_warp(1, 32'h1, bucket_keys(first));
      wait_spill_idle(2000);
      wait_overflow_idle(2000);
      l1_hold      = 1'b1;
      l1_hold_tail = l1_tail;
      add_warp(1, 32'h1, bucket_keys(second));
      wait_spill_idle(2000);
      wait_held(2000);

      pages       = pages_written;
      l1_req_hold = 1'b1;
      add_warp(1, 32'h1, bucket_keys(0));
      add_warp(1, 32'h1, bucket_keys(14));
      wait_spill_idle(2000);

      // Time for the first eviction to stall and the second to be chosen
      wait_cycles(60);
      if (step < RACE_OFFER) begin
        wait_cycles(step);
        l1_hold_tail = l1_tail;
        wait_cycles(RACE_OFFER - step);
        l1_req_hold = 1'b0;
      end else begin
        wait_cycles(RACE_OFFER);
        l1_req_hold = 1'b0;
        wait_cycles(step - RACE_OFFER);
        l1_hold_tail = l1_tail;
      end
      l1_hold = 1'b0;
      wait_overflow_idle(2000);
      if (pages_written - pages != 2) begin
        fail($sformatf("release race step %0d: %0d pages written for the warps of buckets 0 and 14",
                       step, pages_written - pages));
        break;
      end
      first  = open_order[(open_head - 2) % 64];
      second = open_order[(open_head - 1) % 64];
      add_warp(1, 32'h7fffffff, bucket_keys(0));
      add_warp(1, 32'h7fffffff, bucket_keys(14));
      wait_spill_idle(2000);
      victim_close(0);
      victim_close(14);
    end
    victim_watch = 1'b0;
    drain_now();
    require(bucket_pages[1] == 1, "bucket 1 kept its page until the drain");
  endtask

  // Release race, then two pages and none, so evictions find no free page.
  // The race comes first, because it needs the free list as reset left it,
  // and a reset after it gives the rest the same start.
  task automatic run_pages();
    int partial;
    release_race();
    main_reset_pulse(16);
    set_register(REG_PAGE_LIMIT, 16'd2);
    eviction_traffic(60);
    wait_quiet(5000);
    partial = partial_refills;
    require(pages_held_peak >= 2, "PAGE_LIMIT of 2 reached");
    set_register(REG_PAGE_LIMIT, 16'd0);
    eviction_traffic(20);
    wait_quiet(5000);
    require(pages_written >= 2, "pages written");
    require(pages_read >= 1, "pages reloaded");
    require(partial_refills > partial, "partial refills without a free page");
  endtask

  // Drains in mid-traffic with pages in L1, and spills offered meanwhile held back
  task automatic run_drain();
    logic [15:0] value;
    int          reply;
    int          poll_issue;
    int          polls;
    int          busy_seen;
    int          held_pages;
    int          reads_before;
    int          with_pages;

    busy_seen  = 0;
    with_pages = 0;
    for (int round = 0; round < 3; round++) begin
      set_traffic(5, round == 1 ? 40 : 100, 70, 5, 40, 20);
      sink_low_until = cycle + WATCHDOG_CYCLES;
      add_rotating_warps(NUM_SLOTS - NUM_BUCKETS, 1);
      add_random_warps(40, 1, 8, 50, NUM_BUCKETS);
      wait_spill_stall(30000);
      add_random_warps(20, 1, 8, 30, NUM_BUCKETS);
      wait_cycles(pick(rand_main(), 0, 100));

      // In two rounds the hold outlasts the drain write, so the drain waits for releases
      sink_low_until = round == 1 ? 0 : cycle + 300;
      held_pages     = pages_written - pages_read;
      reads_before   = pages_read;

      // Busy is read as high only between the drain and its end, so a first
      // beat taken after the write's reply and before a busy read was issued is a fault.
      ring_command(FLIT_WRITE, REG_CONTROL, 16'h0003, value);
      if (ring_ok && value[1] !== 1'b1) begin
        fail($sformatf("reply to the drain write reads CONTROL %04h", value));
      end
      reply                   = cycle;
      accept_mark             = reply;
      first_accept_after_mark = -1;
      value                   = 16'h0080;
      polls                   = 0;
      while (value[7] === 1'b1 && polls < 100) begin
        poll_issue = cycle;
        ring_read(REG_STATUS, value);
        polls = polls + 1;
        if (value[7] === 1'b1) begin
          busy_seen = busy_seen + 1;
          if (first_accept_after_mark >= 0 && first_accept_after_mark <= poll_issue) begin
            fail($sformatf("first beat taken in cycle %0d while a drain was busy", first_accept_after_mark));
          end
        end
      end
      if (value[7] !== 1'b0) begin
        fail("drain never ended");
      end
      if (held_pages > 0 && pages_read > reads_before) begin
        with_pages = with_pages + 1;
      end

      // Everything spilled before the drain comes back without more spills
      sink_ready_percent = 100;
      for (int waited = 0; waited < 3000 && outstanding_before(reply) != 0; waited++) begin
        @(posedge clk);
      end
      if (outstanding_before(reply) != 0) begin
        fail($sformatf("%0d threads spilled before drain %0d did not return", outstanding_before(reply), round));
      end
      wait_spill_idle(20000);
    end
    require(busy_seen > 0, "STATUS.drain_busy seen high");
    require(with_pages > 0, "drain that reloads pages");
  endtask

  // Every handshake held back at random
  task automatic run_backpressure();
    set_traffic(30, 10, 30, 1, 60, 60);
    add_random_warps(100, 1, 8, 40, NUM_BUCKETS);
    for (int i = 0; i < 4; i++) begin
      wait_cycles(250);
      sink_low_until = cycle + 150;
    end
    add_rotating_warps(20, 8);
    wait_spill_idle(30000);
    require(pages_written > 0, "evictions under backpressure");
  endtask

  // Registers, forwarding and replies
  task automatic run_ring();
    logic [15:0] value;
    int          start;
    int          spills;

    set_traffic(0, 100, 100, 2, 10, 0);

    // Reset values
    ring_expect(REG_CONTROL, 16'h0003, 16'h0001);
    ring_expect(REG_PAGE_BASE, 16'hffff, 16'h0000);
    ring_expect(REG_PAGE_LIMIT, 16'hffff, 16'(NUM_PAGES));
    ring_expect(REG_STATUS, 16'hffff, 16'(NUM_SLOTS));
    ring_expect(REG_FREE_PAGES, 16'hffff, 16'(NUM_PAGES));
    for (int index = REG_SPILL_COUNT; index <= REG_RELOAD_COUNT; index++) begin
      ring_expect(index, 16'hffff, 16'h0000);
    end

    // Writable fields hold exactly their bits
    set_register(REG_PAGE_BASE, 16'hffff);
    ring_expect(REG_PAGE_BASE, 16'hffff, 16'h3fff);
    set_register(REG_PAGE_BASE, 16'h2a5a);
    ring_expect(REG_PAGE_BASE, 16'hffff, 16'h2a5a);
    set_register(REG_PAGE_LIMIT, 16'hfe00 | 16'd200);
    ring_expect(REG_PAGE_LIMIT, 16'hffff, 16'd200);
    ring_command(FLIT_WRITE, REG_PAGE_LIMIT, 16'd37, value);
    note_register_write(REG_PAGE_LIMIT, 16'd37);
    if (value !== 16'd37) begin
      fail($sformatf("write reply of PAGE_LIMIT %04h, expected 0025", value));
    end

    // Read-only and unused registers ignore writes
    ring_command(FLIT_WRITE, REG_SPILL_COUNT, 16'h1234, value);
    if (value !== 16'h0000) begin
      fail($sformatf("write to SPILL_COUNT replies %04h", value));
    end
    ring_command(FLIT_WRITE, REG_STATUS, 16'h0000, value);
    if (value[6:0] !== 7'(NUM_SLOTS)) begin
      fail($sformatf("write to STATUS replies %04h", value));
    end
    for (int index = 9; index < 64; index += 9) begin
      ring_command(FLIT_WRITE, index, 16'hffff, value);
      if (value !== 16'h0000) begin
        fail($sformatf("write to unused register %0d replies %04h", index, value));
      end
      ring_expect(index, 16'hffff, 16'h0000);
    end

    // Foreign frames before, between and during commands
    for (int i = 0; i < 12; i++) begin
      ring_foreign_frame();
    end
    ring_idle();
    for (int i = 0; i < 8; i++) begin
      ring_foreign_frame();
      ring_foreign_frame();
      ring_read(REG_PAGE_LIMIT, value);
      if (value !== 16'd37) begin
        fail($sformatf("PAGE_LIMIT reads %04h behind foreign frames", value));
      end
      ring_idle();
    end
    wait_cycles(50);
    require(flits_forwarded >= 40, "flits forwarded");

    // Counters follow the traffic
    set_traffic(0, 100, 100, 2, 10, 0);
    add_rotating_warps(40, 2);
    wait_spill_idle(5000);
    wait_returned(2000);
    ring_expect(REG_SPILL_COUNT, 16'hffff, 16'(warps_accepted));
    ring_expect(REG_REFILL_COUNT, 16'hffff, 16'(refill_warps));

    // Disabled: no spill taken, no refill started
    ring_write(REG_CONTROL, 16'h0000);
    ring_expect(REG_CONTROL, 16'h0001, 16'h0000);
    start  = refill_warps;
    spills = warps_accepted;
    add_rotating_warps(8, 4);
    wait_cycles(300);
    if (warps_accepted != spills || refill_warps != start) begin
      fail($sformatf("disabled block took %0d spill warps and sent %0d refills",
                     warps_accepted - spills, refill_warps - start));
    end
    ring_write(REG_CONTROL, 16'h0001);
    wait_spill_idle(5000);
    set_register(REG_PAGE_LIMIT, 16'(NUM_PAGES));
    set_register(REG_PAGE_BASE, 16'h0000);
  endtask

  // rst_n alone, at its minimum length, from random points of the traffic
  task automatic run_reset_main();
    set_register(REG_PAGE_BASE, 16'h1234);
    set_register(REG_PAGE_LIMIT, 16'd9);
    for (int round = 0; round < 3; round++) begin
      set_traffic(10, 40, 80, 3, 30, 10);
      add_random_warps(70, 1, 8, 30, NUM_BUCKETS);
      wait_cycles(pick(rand_main(), 60, 250));
      main_reset_pulse(16);
      check_reset_values();
      if (round == 0) begin
        set_register(REG_PAGE_LIMIT, 16'd12);
      end
      wait_spill_idle(30000);
    end

    // One warp alone, then rst_n at each cycle of its pipeline, so the reset
    // finds it at A1, A3, in the steer register and between its last pass and
    // the end of that pass.
    for (int offset = 0; offset < 12; offset++) begin
      int accepted;
      set_traffic(0, 100, 100, 3, 10, 0);
      wait_quiet(5000);
      accepted = warps_accepted;
      add_random_warps(1, 1, 2, 60, NUM_BUCKETS);
      while (warps_accepted == accepted) begin
        @(posedge clk);
      end
      repeat (offset) @(posedge clk);
      main_reset_pulse(16);
      add_random_warps(6, 1, 8, 30, NUM_BUCKETS);
      wait_spill_idle(30000);
    end
    require(warps_accepted > 0, "spills after the last reset");
  endtask

  // ring_rst_n alone in each ring cycle of a register write and its reply
  task automatic run_reset_ring();
    logic [15:0] value;
    logic [15:0] old_base;
    logic [15:0] new_base;
    int          handshake;

    set_traffic(0, 100, 100, 2, 10, 0);
    add_rotating_warps(60, 8);
    set_register(REG_PAGE_LIMIT, 16'd100);
    set_register(REG_PAGE_BASE, 16'h1555);
    handshake = ring_reply_cycles + 2;
    old_base  = 16'h1555;
    for (int offset = 0; offset <= handshake; offset++) begin
      new_base = old_base ^ 16'h3fff;
      fork
        begin
          ring_flit({FLIT_WRITE, 8'd0, 6'(REG_PAGE_BASE)}, 1'b0, 16'd0);
          ring_flit(new_base, 1'b0, 16'd0);
          ring_idle();
        end
        begin
          repeat (offset) @(posedge ring_clk);
          #1.0;
          ring_reset_assert();
          repeat (4) @(posedge ring_clk);
          ring_reset_release();
        end
      join

      // First ring cycle after the reset, then again if that access was lost
      ring_read(REG_PAGE_BASE, value);
      if (!ring_ok) begin
        ring_read(REG_PAGE_BASE, value);
      end
      if (value !== old_base && value !== new_base) begin
        fail($sformatf("PAGE_BASE %04h after a ring reset in cycle %0d of its write: neither %04h nor %04h",
                       value, offset, old_base, new_base));
      end
      old_base = value;
      expect_page_base = value[13:0];
      if (offset % 4 == 0) begin
        add_rotating_warps(4, 8);
      end
    end
    ring_reset_bypass();
    ring_expect(REG_PAGE_BASE, 16'h3fff, old_base);
    ring_expect(REG_PAGE_LIMIT, 16'hffff, 16'd100);
    ring_expect(REG_CONTROL, 16'h0001, 16'h0001);
    wait_spill_idle(20000);

    // The clk domain uses the base read back
    eviction_traffic(80);
    require(pages_written > 0, "pages written at the new base");
  endtask

  // Both resets together, and rst_n with reloads outstanding
  task automatic run_reset_both();
    int waited;
    set_register(REG_PAGE_LIMIT, 16'd50);
    set_traffic(10, 40, 80, 3, 30, 10);
    add_random_warps(60, 1, 8, 30, NUM_BUCKETS);
    wait_cycles(pick(rand_main(), 150, 400));
    both_reset_pulse();
    ring_expect(REG_PAGE_LIMIT, 16'h01ff, 16'(NUM_PAGES));
    wait_spill_idle(20000);

    set_traffic(10, 10, 70, 60, 90, 20);
    add_random_warps(120, 4, 8, 40, NUM_BUCKETS);
    waited = 0;
    while (!(pages_read > 0 && l1_tail - l1_head >= 4) && waited < 20000) begin
      @(posedge clk);
      waited = waited + 1;
    end
    require(l1_tail - l1_head >= 4, "reload returns outstanding");
    main_reset_pulse(16);
    set_traffic(10, 40, 70, 5, 40, 20);
    wait_spill_idle(30000);
    eviction_traffic(80);
    require(pages_read > 0, "reloads after reset");
  endtask

  // Register reset values and names
  function automatic logic [15:0] register_reset_value(input int index);
    case (index)
      REG_CONTROL    : return 16'h0001;
      REG_PAGE_LIMIT : return 16'(NUM_PAGES);
      REG_STATUS     : return 16'(NUM_SLOTS);
      REG_FREE_PAGES : return 16'(NUM_PAGES);
      default        : return 16'h0000;
    endcase
  endfunction

  function automatic string register_name(input int index);
    case (index)
      REG_CONTROL      : return "CONTROL";
      REG_PAGE_BASE    : return "PAGE_BASE";
      REG_PAGE_LIMIT   : return "PAGE_LIMIT";
      REG_STATUS       : return "STATUS";
      REG_FREE_PAGES   : return "FREE_PAGES";
      REG_SPILL_COUNT  : return "SPILL_COUNT";
      REG_REFILL_COUNT : return "REFILL_COUNT";
      REG_EVICT_COUNT  : return "EVICT_COUNT";
      REG_RELOAD_COUNT : return "RELOAD_COUNT";
      default          : return $sformatf("register %0d", index);
    endcase
  endfunction

  // One register write caught by both resets, then every register read
  // back. The resets are timed from the ring edge that samples the data flit
  // and released by delay rather than at a clock edge, so that each
  // assertion lasts exactly its minimum length.
  task automatic overlap_point(input int target, input logic [15:0] data, input real main_length_ns,
                               input real main_delay_ns, input real ring_lead_ns, output string found);
    int          flits;
    int          replies;
    logic [15:0] value;

    flits = ring_out_flits;

    // Write header and data
    ring_flit({FLIT_WRITE, 8'd0, 6'(target)}, 1'b0, 16'd0);
    ring_flit(data, 1'b0, 16'd0);
    @(posedge ring_clk);

    // Both resets
    fork
      ring_idle();
      begin
        #(main_delay_ns);
        main_reset_assert();
        #(main_length_ns);
        rst_n             = 1'b1;
        main_reset_active = 1'b0;
      end
      begin
        #(main_delay_ns + main_length_ns - ring_lead_ns);
        ring_reset_assert();
        #(4 * RING_PERIOD_NS);
        ring_rst_n        = 1'b1;
        ring_reset_active = 1'b0;
      end
    join

    // Every register, from the first ring cycle after the release
    found   = "";
    replies = 0;
    for (int index = REG_CONTROL; index <= REG_RELOAD_COUNT; index++) begin
      ring_read(index, value);
      if (ring_ok) begin
        replies = replies + 1;
        if (value !== register_reset_value(index)) begin
          found = {found, $sformatf(" %s %04h", register_name(index), value)};
        end
      end
    end

    // Only the replies to the reads
    flits = ring_out_flits - flits - 2 * replies;
    if (flits != 0) begin
      found = {found, $sformatf(" %0d flits beyond the read replies", flits)};
    end
  endtask

  // Both resets overlapping with rst_n released first, while a write of
  // CONTROL or PAGE_BASE is held in the ring link. The write must be dropped.
  task automatic run_reset_overlap();
    realtime     edge_time;
    real         main_length_ns;
    logic [15:0] data;
    real         main_delay_ns;
    real         ring_lead_ns;
    string       found;
    int          points;
    int          failures;
    int          start;

    // rst_n is held for 16 periods of the clock as simulated, which the 1 ps
    // time step rounds to 910 ps.
    @(posedge clk);
    edge_time = $realtime;
    @(posedge clk);
    main_length_ns = 16.0 * ($realtime - edge_time);

    // rst_n falls at 20 points spread over 0.5 to 4 ns, each once per
    // register, in an order scrambled against the ring steps so that the two
    // falls meet the clock edges at many phases.
    points   = 0;
    failures = 0;
    start    = cycle;
    for (int target = REG_CONTROL; target <= REG_PAGE_BASE; target++) begin
      for (int step = 0; step < OVERLAP_STEPS; step++) begin
        ring_lead_ns  = 10.0 - OVERLAP_STEP_NS * step;
        main_delay_ns = 0.5 + 3.5 * real'((7 * step + 3 * target) % OVERLAP_STEPS) / real'(OVERLAP_STEPS - 1);
        data          = target == REG_CONTROL ? 16'h0000 : 16'(pick(rand_main(), 1, 16'h3fff));
        overlap_point(target, data, main_length_ns, main_delay_ns, ring_lead_ns, found);
        points = points + 1;
        if (found != "") begin
          failures = failures + 1;
          if (failures <= OVERLAP_REPORTS) begin
            fail($sformatf("%s written with %04h, rst_n falls %.3f ns after the data flit is sampled and ring_rst_n %.2f ns before rst_n rises:%s",
                           register_name(target), data, main_delay_ns, ring_lead_ns, found));
          end
        end
      end
    end
    $display("reset_overlap: %0d of %0d points failed, %0d cycles", failures, points, cycle - start);
    if (failures > OVERLAP_REPORTS) begin
      fail($sformatf("%0d more points failed", failures - OVERLAP_REPORTS));
    end
  endtask

  // Every slot filled at once, twice, with new data the second time
  task automatic run_reuse();
    logic [15:0] value;
    for (int round = 0; round < 2; round++) begin
      set_traffic(0, 0, 100, 2, 10, 0);
      run_salt = run_salt + 32'h155;
      add_rotating_warps(NUM_SLOTS, 8);
      wait_spill_idle(20000);
      wait_cycles(30);
      ring_read(REG_STATUS, value);
      if (value[6:0] !== 7'd0) begin
        fail($sformatf("%0d slots free with every slot complete", value[6:0]));
      end
      sink_ready_percent = 100;
      wait_returned(5000);
    end
  endtask

  // ==========================================================================
  // Main sequence
  // ==========================================================================
  // The design's own checks hold from the first reset on. Until then its
  // flops keep whatever they powered up with, which the gate-level runs set
  // to ones or to random values.
  initial begin
    $assertoff;
    lanes              = 32;
    beats              = 8;
    buckets_all        = 64;
    errors             = 0;
    cycle              = 0;
    ring_cycle         = 0;
    run_salt           = 0;
    warps_created      = 0;
    warps_offered      = 0;
    warps_accepted     = 0;
    rotate_bucket      = 0;
    sm_valid           = 1'b0;
    sm_data            = '0;
    sm_key             = '0;
    sm_mask            = '0;
    sm_regs            = '0;
    sm_beat            = 0;
    accept_mark        = 0;
    first_accept_after_mark = -1;
    last_accept_cycle  = 0;
    sink_ready         = 1'b0;
    sink_low_until     = 0;
    sink_warps_left    = -1;
    rf_beat_index      = 0;
    refill_warps       = 0;
    partial_refills    = 0;
    stale_pairs        = 0;
    l1_req_ready       = 1'b0;
    l1_ret_valid       = 1'b0;
    l1_ret_data        = '0;
    pages_written      = 0;
    pages_read         = 0;
    l1_writes          = 0;
    l1_reads           = 0;
    rc_valid           = 1'b0;
    rc_data            = '0;
    rc_foreign         = 1'b0;
    rc_expect          = '0;
    ring_drive_now     = 1'b0;
    forward_head       = 0;
    forward_tail       = 0;
    reply_head         = 0;
    reply_tail         = 0;
    flits_forwarded    = 0;
    ring_out_flits     = 0;
    ring_reply_cycles  = 20;
    case_active        = 1'b0;
    victim_watch       = 1'b0;
    ring_offer_edges   = 1 << 30;
    main_settled       = 0;
    ring_settled       = 0;
    scan_en            = 1'b0;
    test_mode          = 1'b0;
    scan_in            = '0;
    set_traffic(0, 100, 100, 2, 10, 0);

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    exact_last_pair = $test$plusargs("exact_last_pair");
    rng_main  = 32'h9e3779b9 ^ seed;
    rng_spill = 32'h7f4a7c15 ^ (seed * 3);
    rng_sink  = 32'h2545f491 ^ (seed * 5);
    rng_l1    = 32'h6a09e667 ^ (seed * 7);
    for (int i = 0; i < 4; i++) begin
      void'(rand_main());
    end
    run_salt = seed;

    // Both resets from time zero
    main_reset_assert();
    ring_reset_assert();
    repeat (6) @(posedge ring_clk);
    $asserton;
    ring_reset_release();
    ring_drive_now = 1'b0;
    repeat (30) @(posedge clk);
    main_reset_release();
    wait_cycles(8);
    $display("run %s seed %0d", test_name, seed);

    if (test_name == "workload") begin
      run_workload();
    end else if (test_name == "mixed") begin
      run_mixed();
    end else if (test_name == "conflict") begin
      run_conflict();
    end else if (test_name == "evict") begin
      run_evict();
    end else if (test_name == "pages") begin
      run_pages();
    end else if (test_name == "drain") begin
      run_drain();
    end else if (test_name == "backpressure") begin
      run_backpressure();
    end else if (test_name == "ring") begin
      run_ring();
    end else if (test_name == "reset_main") begin
      run_reset_main();
    end else if (test_name == "reset_ring") begin
      run_reset_ring();
    end else if (test_name == "reset_both") begin
      run_reset_overlap();
      run_reset_both();
    end else if (test_name == "reuse") begin
      run_reuse();
    end else if (test_name == "reset_overlap") begin
      run_reset_overlap();
    end else begin
      fail({"unknown run ", test_name});
    end
    drain_and_finish();

    $display("spill warps %0d, refill warps %0d (partial %0d), pages written %0d, reloaded %0d, L1 beats written %0d, read %0d, stale last pairs %0d, cycles %0d",
             warps_accepted, refill_warps, partial_refills, pages_written, pages_read, l1_writes, l1_reads, stale_pairs, cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
