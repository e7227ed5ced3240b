// ============================================================================
// lane_partition_tb.sv : self-checking testbench of one lane partition
// ============================================================================
`timescale 1ns/1ps

module lane_partition_tb;

  import repack_pkg::*;

  // ==========================================================================
  // Bench sizes
  // ==========================================================================
  localparam int POSITIONS       = PART_POSITIONS;
  localparam int PAIRS           = 4;
  localparam int WORDS           = NUM_SLOTS * PAIRS;
  localparam int READ_QUEUE      = 64;
  localparam int RECENT_PASSES   = 8;
  localparam int ERROR_LIMIT     = 20;
  localparam int WATCHDOG_CYCLES = 30000;
  localparam int RESET_CYCLES    = 16;

  // A read at the pins in cycle t + d returns the data of the pass whose odd
  // beat was at the pins in cycle t when d is at least NEW_DATA_DELAY, and the
  // older contents otherwise.
  localparam int NEW_DATA_DELAY  = 2;

  // A read command at the pins in cycle c can be loaded into the output
  // register in cycle c + 3 and shows its first beat in cycle c + 4.
  localparam int BUFFER_DELAY    = 3;

  // Words written this close before a reset may keep their old contents
  localparam int RESET_MARGIN    = 4;

  // Freeze patterns
  localparam int FREEZE_NONE     = 0;
  localparam int FREEZE_RANDOM   = 1;
  localparam int FREEZE_TOGGLE   = 2;
  localparam int FREEZE_BURST    = 3;

  // ==========================================================================
  // Clock
  // ==========================================================================
  real  period_ns;
  logic clk;

  initial begin
    period_ns = 0.909;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.909;
    end
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // ==========================================================================
  // Design under test
  // ==========================================================================
  logic                                rst;
  logic [BEAT_BITS-1:0]                spill_data;
  logic [PART_POSITIONS*SEL_BITS-1:0]  spill_sel;
  logic [PART_POSITIONS*SLOT_BITS-1:0] spill_slot;
  logic [PART_POSITIONS-1:0]           spill_valid;
  logic [PAIR_BITS-1:0]                spill_pair;
  logic                                spill_odd;
  logic [SLOT_BITS-1:0]                read_slot;
  logic [PAIR_BITS-1:0]                read_pair;
  logic                                read_valid;
  logic                                read_freeze;
  wire  [PART_DATA_BITS-1:0]           refill_data;
  wire                                 refill_valid;
  logic                                scan_en;
  logic [PART_SCAN_CHAINS-1:0]         scan_in;
  wire  [PART_SCAN_CHAINS-1:0]         scan_out;

  lane_partition dut (
    .clk          (clk),
    .rst          (rst),
    .spill_data   (spill_data),
    .spill_sel    (spill_sel),
    .spill_slot   (spill_slot),
    .spill_valid  (spill_valid),
    .spill_pair   (spill_pair),
    .spill_odd    (spill_odd),
    .read_slot    (read_slot),
    .read_pair    (read_pair),
    .read_valid   (read_valid),
    .read_freeze  (read_freeze),
    .refill_data  (refill_data),
    .refill_valid (refill_valid),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // ==========================================================================
  // Run state and random numbers
  // ==========================================================================
  string       test_name;
  int          seed;
  int          errors;
  int          cycle;
  logic [31:0] rng;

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

  // The bench keeps its own xorshift stream, so that every simulator and
  // netlist sees the same stimulus for a seed.
  function automatic logic [31:0] random_word();
    rng = rng ^ (rng << 13);
    rng = rng ^ (rng >> 17);
    rng = rng ^ (rng << 5);
    return rng;
  endfunction

  function automatic int pick(input int low, input int high);
    logic [31:0] r;
    r = random_word();
    return low + int'(r % (high - low + 1));
  endfunction

  function automatic logic chance(input int percent);
    return pick(0, 99) < percent;
  endfunction

  always @(posedge clk) begin
    if (cycle >= WATCHDOG_CYCLES) begin
      $display("ERROR watchdog: run %s passed %0d cycles", test_name, WATCHDOG_CYCLES);
      $display("BENCH FAIL");
      $finish;
    end
  end

  // ==========================================================================
  // Record reference
  // ==========================================================================
  // Each word keeps its last passes, with the cycle of each odd beat, so that
  // a read inside a pass's window is checked against the contents before it.
  // Passes at one position are two cycles apart, so four cover the window.
  localparam int HISTORY = 4;

  logic [63:0] history_value [POSITIONS][WORDS][HISTORY];
  logic        history_known [POSITIONS][WORDS][HISTORY];
  int          history_time  [POSITIONS][WORDS][HISTORY];
  int          history_count [POSITIONS][WORDS];

  task automatic reference_clear();
    for (int k = 0; k < POSITIONS; k++) begin
      for (int w = 0; w < WORDS; w++) begin
        history_count[k][w] = 0;
        for (int h = 0; h < HISTORY; h++) begin
          history_value[k][w][h] = '0;
          history_known[k][w][h] = 1'b0;
          history_time[k][w][h]  = -1000;
        end
      end
    end
  endtask

  task automatic reference_write(input int k, input int address, input logic [63:0] value,
                                 input logic known, input int odd_cycle);
    int h;
    h = history_count[k][address] % HISTORY;
    history_value[k][address][h] = value;
    history_known[k][address][h] = known;
    history_time[k][address][h]  = odd_cycle;
    history_count[k][address]    = history_count[k][address] + 1;
  endtask

  // Contents seen by a read command at the pins in the given cycle. Words
  // never written since time zero are unknown.
  task automatic reference_read(input int k, input int address, input int command_cycle,
                                output logic [63:0] value, output logic known, output logic window);
    int count;
    int h;
    count  = history_count[k][address];
    value  = '0;
    known  = 1'b0;
    window = 1'b0;
    for (int back = 1; back <= HISTORY; back++) begin
      if (back <= count) begin
        h = (count - back) % HISTORY;
        if (command_cycle - history_time[k][address][h] >= -1 &&
            command_cycle - history_time[k][address][h] <= 1) begin
          window = 1'b1;
        end
        if (command_cycle - history_time[k][address][h] >= NEW_DATA_DELAY) begin
          value = history_value[k][address][h];
          known = history_known[k][address][h];
          return;
        end
      end
    end
  endtask

  // A word whose latest pass ended at or after the given cycle is not checked
  // until it is written again.
  task automatic reference_forget_since(input int k, input int address, input int since);
    int h;
    if (history_count[k][address] > 0) begin
      h = (history_count[k][address] - 1) % HISTORY;
      if (history_time[k][address][h] >= since) begin
        history_known[k][address][h] = 1'b0;
      end
    end
  endtask

  // ==========================================================================
  // Refill output model
  // ==========================================================================
  logic [63:0] pending_word  [READ_QUEUE][POSITIONS];
  logic        pending_known [READ_QUEUE][POSITIONS];
  int          pending_ready [READ_QUEUE];
  int          pending_issue [READ_QUEUE];
  int          pending_slot  [READ_QUEUE];
  int          pending_pair  [READ_QUEUE];
  int          pending_resolved;
  int          pending_head;
  int          pending_tail;
  logic        output_odd;

  // Beat that the output register shows in the next cycle
  logic        beat_due;
  logic        beat_optional;
  logic [31:0] beat_word  [POSITIONS];
  logic        beat_known [POSITIONS];
  int          beat_issue;
  int          beat_slot;
  int          beat_pair;
  logic        beat_odd;

  task automatic output_clear();
    pending_head     = 0;
    pending_tail     = 0;
    pending_resolved = 0;
    output_odd    = 1'b0;
    beat_due      = 1'b0;
    beat_optional = 1'b0;
    beat_issue    = 0;
    beat_slot     = 0;
    beat_pair     = 0;
    beat_odd      = 1'b0;
    for (int k = 0; k < POSITIONS; k++) begin
      beat_word[k]  = '0;
      beat_known[k] = 1'b0;
    end
  endtask

  // ==========================================================================
  // Statistics
  // ==========================================================================
  int passes_sent;
  int words_written;
  int reads_sent;
  int beats_seen;
  int halves_checked;
  int window_reads;
  int held_writes;
  int resets_done;
  int freeze_cycles;

  // ==========================================================================
  // Pin state and traffic settings
  // ==========================================================================
  // Pin values of the previous cycle, for the registered reset and freeze
  logic        rst_last;
  logic        freeze_last;
  logic        odd_last;
  int          last_read_cycle;
  logic        checking;

  // Pass in progress, its odd beat due in the next cycle
  logic                  pass_open;
  int                    pass_pair;
  logic [POSITIONS-1:0]  pass_valid;
  int                    pass_sel  [POSITIONS];
  int                    pass_slot [POSITIONS];
  logic [31:0]           pass_even [POSITIONS];

  // Random traffic
  logic random_on;
  int   pass_percent;
  int   position_percent;
  int   read_percent;
  int   recent_percent;
  int   freeze_style;
  int   freeze_percent;
  int   slot_low;
  int   slot_high;
  logic shared_slot;
  int   burst_left;
  int   burst_gap;

  // Passes of the last cycles, as read targets inside their window
  int recent_slot [RECENT_PASSES];
  int recent_pair [RECENT_PASSES];
  int recent_count;

  // Requests of a directed sequence for the next cycle
  logic                 plan_pass;
  int                   plan_pair;
  logic [POSITIONS-1:0] plan_valid;
  int                   plan_sel  [POSITIONS];
  int                   plan_slot [POSITIONS];
  logic                 plan_read;
  int                   plan_read_slot;
  int                   plan_read_pair;
  logic                 plan_freeze;
  logic                 plan_reset;

  task automatic traffic(input int passes, input int positions, input int reads, input int recent);
    random_on        = 1'b1;
    pass_percent     = passes;
    position_percent = positions;
    read_percent     = reads;
    recent_percent   = recent;
  endtask

  task automatic freeze_pattern(input int style, input int percent);
    freeze_style   = style;
    freeze_percent = percent;
    burst_left     = 0;
    burst_gap      = 0;
  endtask

  task automatic slot_range(input int low, input int high, input logic shared);
    slot_low    = low;
    slot_high   = high;
    shared_slot = shared;
  endtask

  // ==========================================================================
  // Output check
  // ==========================================================================
  task automatic check_outputs();
    logic [31:0] seen;

    if (!checking) begin
      return;
    end

    if (refill_valid !== 1'b0 && refill_valid !== 1'b1) begin
      fail($sformatf("refill_valid is %b", refill_valid));
      return;
    end

    if (refill_valid !== beat_due) begin
      if (beat_due && beat_optional) begin
        return;
      end
      if (beat_due) begin
        fail($sformatf("missing beat: slot %0d pair %0d %s half, read at cycle %0d",
                       beat_slot, beat_pair, beat_odd ? "odd" : "even", beat_issue));
      end else begin
        fail("refill_valid high with no beat due");
      end
      return;
    end

    if (!beat_due) begin
      return;
    end

    beats_seen = beats_seen + 1;
    for (int k = 0; k < POSITIONS; k++) begin
      seen = refill_data[k*LANE_BITS +: LANE_BITS];
      if (beat_known[k]) begin
        halves_checked = halves_checked + 1;
        if (seen !== beat_word[k]) begin
          fail($sformatf("position %0d slot %0d pair %0d %s half, read at cycle %0d: expected %08h, got %08h",
                         k, beat_slot, beat_pair, beat_odd ? "odd" : "even", beat_issue, beat_word[k], seen));
        end
      end
    end
  endtask

  // ==========================================================================
  // Output model step
  // ==========================================================================
  // The partition registers rst and read_freeze at its edge, so both act on
  // the output register one cycle after they are at the pins.
  task automatic output_step();
    logic freeze_registered;
    int   entry;

    beat_due      = 1'b0;
    beat_optional = 1'b0;

    if (rst_last) begin
      pending_head = pending_tail;
      output_odd   = 1'b0;
      return;
    end

    freeze_registered = freeze_last;
    if (freeze_registered || pending_head == pending_tail) begin
      return;
    end

    entry = pending_head % READ_QUEUE;
    if (pending_ready[entry] > cycle) begin
      return;
    end

    beat_due      = 1'b1;
    beat_issue    = pending_issue[entry];
    beat_slot     = pending_slot[entry];
    beat_pair     = pending_pair[entry];
    beat_odd      = output_odd;
    for (int k = 0; k < POSITIONS; k++) begin
      beat_word[k]  = output_odd ? pending_word[entry][k][63:32] : pending_word[entry][k][31:0];
      beat_known[k] = pending_known[entry][k];
    end

    if (output_odd) begin
      pending_head = pending_head + 1;
    end
    output_odd = !output_odd;
  endtask

  // ==========================================================================
  // Input drive
  // ==========================================================================
  task automatic random_beat();
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      spill_data[lane*LANE_BITS +: LANE_BITS] = random_word();
    end
  endtask

  task automatic idle_fields();
    random_beat();
    for (int k = 0; k < POSITIONS; k++) begin
      spill_sel[k*SEL_BITS +: SEL_BITS]    = SEL_BITS'(pick(0, NUM_LANES - 1));
      spill_slot[k*SLOT_BITS +: SLOT_BITS] = SLOT_BITS'(pick(0, NUM_SLOTS - 1));
    end
    spill_pair  = PAIR_BITS'(pick(0, PAIRS - 1));
    spill_odd   = 1'(pick(0, 1));
    spill_valid = '0;
  endtask

  function automatic int slot_pick();
    return pick(slot_low, slot_high);
  endfunction

  task automatic random_pass();
    int slot;
    plan_pass = 1'b1;
    plan_pair = pick(0, PAIRS - 1);
    slot      = slot_pick();
    for (int k = 0; k < POSITIONS; k++) begin
      plan_valid[k] = chance(position_percent);
      plan_sel[k]   = pick(0, NUM_LANES - 1);
      plan_slot[k]  = shared_slot ? slot : slot_pick();
    end
    if (plan_valid == '0) begin
      plan_valid[pick(0, POSITIONS - 1)] = 1'b1;
    end
  endtask

  task automatic random_read();
    int index;
    plan_read = 1'b1;
    if (recent_count > 0 && chance(recent_percent)) begin
      index          = pick(0, (recent_count < RECENT_PASSES ? recent_count : RECENT_PASSES) - 1);
      plan_read_slot = recent_slot[index];
      plan_read_pair = recent_pair[index];
    end else begin
      plan_read_slot = slot_pick();
      plan_read_pair = pick(0, PAIRS - 1);
    end
  endtask

  function automatic logic random_freeze();
    case (freeze_style)
      FREEZE_RANDOM: begin
        return chance(freeze_percent);
      end
      FREEZE_TOGGLE: begin
        return cycle[0];
      end
      FREEZE_BURST: begin
        if (burst_left > 0) begin
          burst_left = burst_left - 1;
          return 1'b1;
        end
        if (burst_gap > 0) begin
          burst_gap = burst_gap - 1;
          return 1'b0;
        end
        burst_left = pick(0, 24);
        burst_gap  = pick(1, 12);
        return 1'b0;
      end
      default: begin
        return 1'b0;
      end
    endcase
  endfunction

  function automatic logic read_allowed();
    return !rst && !read_freeze && !freeze_last && cycle - last_read_cycle >= 2;
  endfunction

  task automatic send_read();
    int entry;

    read_valid = 1'b1;
    read_slot  = SLOT_BITS'(plan_read_slot);
    read_pair  = PAIR_BITS'(plan_read_pair);

    entry = pending_tail % READ_QUEUE;
    pending_ready[entry] = cycle + BUFFER_DELAY;
    pending_issue[entry] = cycle;
    pending_slot[entry]  = plan_read_slot;
    pending_pair[entry]  = plan_read_pair;
    pending_tail    = pending_tail + 1;
    last_read_cycle = cycle;
    reads_sent      = reads_sent + 1;
  endtask

  // A read's expected words are taken one cycle after the command, once the
  // odd beat of a pass that follows it directly is known.
  task automatic resolve_reads();
    int          entry;
    int          address;
    logic [63:0] value;
    logic        known;
    logic        window;
    logic        any_window;

    if (pending_resolved < pending_head) begin
      pending_resolved = pending_head;
    end
    while (pending_resolved != pending_tail && pending_issue[pending_resolved % READ_QUEUE] < cycle) begin
      entry      = pending_resolved % READ_QUEUE;
      address    = pending_slot[entry] * PAIRS + pending_pair[entry];
      any_window = 1'b0;
      for (int k = 0; k < POSITIONS; k++) begin
        reference_read(k, address, pending_issue[entry], value, known, window);
        pending_word[entry][k]  = value;
        pending_known[entry][k] = known;
        any_window = any_window || (window && known);
      end
      if (any_window) begin
        window_reads = window_reads + 1;
      end
      pending_resolved = pending_resolved + 1;
    end
  endtask

  task automatic send_even();
    pass_open       = 1'b1;
    pass_pair       = plan_pair;
    pass_valid      = plan_valid;
    random_beat();
    for (int k = 0; k < POSITIONS; k++) begin
      pass_sel[k]  = plan_sel[k];
      pass_slot[k] = plan_slot[k];
      pass_even[k] = spill_data[plan_sel[k]*LANE_BITS +: LANE_BITS];
      spill_sel[k*SEL_BITS +: SEL_BITS]    = SEL_BITS'(plan_sel[k]);
      spill_slot[k*SLOT_BITS +: SLOT_BITS] = SLOT_BITS'(plan_slot[k]);
    end
    spill_valid = plan_valid;
    spill_pair  = PAIR_BITS'(plan_pair);
    spill_odd   = 1'b0;
  endtask

  task automatic send_odd();
    logic [31:0] high;
    int          address;
    random_beat();
    for (int k = 0; k < POSITIONS; k++) begin
      spill_sel[k*SEL_BITS +: SEL_BITS]    = SEL_BITS'(pass_sel[k]);
      spill_slot[k*SLOT_BITS +: SLOT_BITS] = SLOT_BITS'(pass_slot[k]);
      if (pass_valid[k]) begin
        high    = spill_data[pass_sel[k]*LANE_BITS +: LANE_BITS];
        address = pass_slot[k] * PAIRS + pass_pair;
        reference_write(k, address, {high, pass_even[k]}, 1'b1, cycle);
        words_written = words_written + 1;
      end
    end
    spill_valid = pass_valid;
    spill_pair  = PAIR_BITS'(pass_pair);
    spill_odd   = 1'b1;
    pass_open   = 1'b0;
    passes_sent = passes_sent + 1;

    recent_slot[recent_count % RECENT_PASSES] = pass_slot[pick(0, POSITIONS - 1)];
    recent_pair[recent_count % RECENT_PASSES] = pass_pair;
    recent_count = recent_count + 1;
  endtask

  // Words whose pass was cut or had its odd beat just before the reset may
  // keep their old contents, so they are not checked until written again.
  task automatic reset_forget();
    for (int k = 0; k < POSITIONS; k++) begin
      for (int w = 0; w < WORDS; w++) begin
        reference_forget_since(k, w, cycle - RESET_MARGIN);
      end
      if (pass_open && pass_valid[k]) begin
        reference_write(k, pass_slot[k] * PAIRS + pass_pair, '0, 1'b0, cycle);
      end
    end
    pass_open = 1'b0;
  endtask

  task automatic drive_inputs();
    logic freeze_now;

    // Reset
    if (plan_reset) begin
      if (!rst) begin
        resets_done = resets_done + 1;
        reset_forget();
      end
      rst         = 1'b1;
      plan_reset  = 1'b0;
      plan_pass   = 1'b0;
      plan_read   = 1'b0;
      plan_freeze = 1'b0;
      idle_fields();
      read_valid  = 1'b0;
      read_slot   = SLOT_BITS'(pick(0, NUM_SLOTS - 1));
      read_pair   = PAIR_BITS'(pick(0, PAIRS - 1));
      read_freeze = 1'b0;
      return;
    end
    rst = 1'b0;

    // Freeze
    freeze_now  = plan_freeze || (random_on && !plan_read && random_freeze());
    plan_freeze = 1'b0;
    read_freeze = freeze_now;
    if (freeze_now) begin
      freeze_cycles = freeze_cycles + 1;
    end

    // Spill beat, ahead of the read so that a read in the cycle of an odd
    // beat sees that pass in the reference
    if (pass_open) begin
      if (plan_pass) begin
        fail("bench: a pass starts before the odd beat of the last one");
        plan_pass = 1'b0;
      end
      send_odd();
    end else begin
      if (random_on && !plan_pass && chance(pass_percent)) begin
        random_pass();
      end
      if (plan_pass) begin
        send_even();
        plan_pass = 1'b0;
      end else begin
        idle_fields();
      end
    end

    // Read command
    if (random_on && !plan_read && chance(read_percent) && read_allowed()) begin
      random_read();
    end
    if (plan_read) begin
      if (!read_allowed()) begin
        fail($sformatf("bench: read of slot %0d pair %0d breaks the read rule", plan_read_slot, plan_read_pair));
        read_valid = 1'b0;
      end else begin
        send_read();
      end
      plan_read = 1'b0;
    end else begin
      read_valid = 1'b0;
      read_slot  = SLOT_BITS'(pick(0, NUM_SLOTS - 1));
      read_pair  = PAIR_BITS'(pick(0, PAIRS - 1));
    end

    // A read at the pins in the cycle after an odd beat holds that pass's
    // write at the SRAM for a cycle
    if (read_valid && odd_last) begin
      held_writes = held_writes + 1;
    end
  endtask

  // ==========================================================================
  // Cycle
  // ==========================================================================
  // Inputs change and outputs are sampled on the falling edge, halfway
  // through the cycle in which they hold.
  always @(negedge clk) begin
    cycle = cycle + 1;

    check_outputs();

    rst_last    = rst;
    freeze_last = read_freeze;
    odd_last    = spill_odd && spill_valid != '0;
    output_step();
    drive_inputs();
    resolve_reads();

    // A beat loaded in the cycle in which rst rises may or may not appear
    if (rst) begin
      beat_optional = 1'b1;
    end
  end

  // The run tasks resume on the rising edge, so the requests that they set
  // are taken on the next falling edge.
  task automatic tick();
    @(posedge clk);
  endtask

  task automatic run_cycles(input int count);
    repeat (count) begin
      tick();
    end
  endtask

  // Lets every pass and read in flight reach the outputs
  task automatic settle();
    random_on = 1'b0;
    repeat (2) begin
      tick();
    end
    while (pending_head != pending_tail || beat_due) begin
      tick();
    end
    run_cycles(4);
  endtask

  // ==========================================================================
  // Directed steps
  // ==========================================================================
  task automatic plan_full_pass(input int slot, input int pair);
    plan_pass = 1'b1;
    plan_pair = pair;
    for (int k = 0; k < POSITIONS; k++) begin
      plan_valid[k] = 1'b1;
      plan_sel[k]   = pick(0, NUM_LANES - 1);
      plan_slot[k]  = slot;
    end
  endtask

  task automatic plan_read_of(input int slot, input int pair);
    plan_read      = 1'b1;
    plan_read_slot = slot;
    plan_read_pair = pair;
  endtask

  // Writes every word of the given slots at every position and reads it back
  task automatic fill_and_read(input int low, input int high);
    for (int slot = low; slot <= high; slot++) begin
      for (int pair = 0; pair < PAIRS; pair++) begin
        plan_full_pass(slot, pair);
        tick();
        tick();
      end
    end
    run_cycles(4);
    for (int slot = low; slot <= high; slot++) begin
      for (int pair = 0; pair < PAIRS; pair++) begin
        plan_read_of(slot, pair);
        tick();
        tick();
      end
    end
    settle();
  endtask

  task automatic reset_for(input int length);
    repeat (length) begin
      plan_reset = 1'b1;
      tick();
    end
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================
  // Back-to-back passes at every position and a read every two cycles, the
  // full rate of both streams
  task automatic run_workload();
    int slot;
    int pair;
    fill_and_read(0, NUM_SLOTS - 1);
    slot = 0;
    pair = 0;
    for (int i = 0; i < 2000; i++) begin
      plan_full_pass((slot + 32) % NUM_SLOTS, pair);
      plan_read_of(slot, pair);
      tick();
      tick();
      pair = (pair + 1) % PAIRS;
      if (pair == 0) begin
        slot = (slot + 7) % NUM_SLOTS;
      end
    end
    settle();
  endtask

  task automatic run_mixed();
    fill_and_read(0, NUM_SLOTS - 1);
    slot_range(0, NUM_SLOTS - 1, 1'b0);
    freeze_pattern(FREEZE_RANDOM, 10);
    for (int phase = 0; phase < 12; phase++) begin
      traffic(pick(30, 100), pick(10, 100), pick(20, 100), pick(0, 60));
      if (phase % 3 == 2) begin
        slot_range(0, 3, 1'b0);
      end else begin
        slot_range(0, NUM_SLOTS - 1, phase % 2 == 1);
      end
      run_cycles(pick(200, 500));
    end
    settle();
  endtask

  task automatic run_freeze();
    fill_and_read(0, 15);
    slot_range(0, 15, 1'b1);
    traffic(100, 100, 100, 30);

    freeze_pattern(FREEZE_RANDOM, 30);
    run_cycles(800);

    freeze_pattern(FREEZE_BURST, 0);
    run_cycles(1000);

    // Reads stop under a freeze that toggles every other cycle, and the beats
    // already buffered leave one every two cycles.
    for (int i = 0; i < 8; i++) begin
      freeze_pattern(FREEZE_NONE, 0);
      run_cycles(pick(3, 20));
      freeze_pattern(FREEZE_TOGGLE, 0);
      run_cycles(pick(4, 40));
    end

    // A freeze in one cycle of three lets a read through now and then
    freeze_pattern(FREEZE_NONE, 0);
    for (int i = 0; i < 300; i++) begin
      plan_freeze = i % 3 == 0;
      tick();
    end
    settle();
  endtask

  // Reads of a word from three cycles before its pass's odd beat to four
  // after it. Every other round adds a read of another word in the cycle
  // after the odd beat, which holds the pass's write at the SRAM.
  task automatic run_hazard();
    int   slot;
    int   pair;
    int   other;
    logic blocked;
    fill_and_read(0, NUM_SLOTS - 1);
    random_on = 1'b0;
    for (int round = 0; round < 24; round++) begin
      for (int d = -3; d <= 4; d++) begin
        slot    = pick(0, NUM_SLOTS - 1);
        pair    = pick(0, PAIRS - 1);
        other   = (slot + 1) % NUM_SLOTS;
        blocked = round % 2 == 1 && (d <= -1 || d >= 3);

        // Even beat at offset 0, odd beat at offset 1
        for (int offset = -3; offset <= 6; offset++) begin
          if (offset == 0) begin
            plan_full_pass(slot, pair);
          end
          if (offset == 1 + d) begin
            plan_read_of(slot, pair);
          end else if (blocked && offset == 2) begin
            plan_read_of(other, pair);
          end
          tick();
        end

        plan_read_of(slot, pair);
        tick();
        settle();
      end
    end
  endtask

  // Passes at the full rate in both phases against a read every two cycles,
  // so that reads hold every write at the SRAM for a cycle
  task automatic run_queue();
    int slot;
    fill_and_read(0, 7);
    for (int phase = 0; phase < 2; phase++) begin
      for (int i = 0; i < 600; i++) begin
        slot = pick(0, 7);
        if (i % 2 == 0) begin
          plan_full_pass(slot, pick(0, PAIRS - 1));
        end
        if (i % 2 == phase) begin
          if (recent_count > 0 && chance(60)) begin
            plan_read_of(recent_slot[(recent_count - 1) % RECENT_PASSES],
                         recent_pair[(recent_count - 1) % RECENT_PASSES]);
          end else begin
            plan_read_of(pick(0, 7), pick(0, PAIRS - 1));
          end
        end
        tick();
      end
      settle();
    end

    slot_range(0, 7, 1'b0);
    freeze_pattern(FREEZE_RANDOM, 5);
    traffic(100, 80, 100, 50);
    run_cycles(1500);
    settle();
  endtask

  // Resets in mid-traffic, each followed by a read and a pass in the first
  // cycle after it
  task automatic run_reset();
    fill_and_read(0, NUM_SLOTS - 1);
    slot_range(0, NUM_SLOTS - 1, 1'b0);
    freeze_pattern(FREEZE_RANDOM, 15);
    for (int i = 0; i < 12; i++) begin
      traffic(pick(60, 100), pick(50, 100), pick(50, 100), 40);
      run_cycles(pick(20, 200));
      if (i % 3 == 1) begin
        for (int wait_cycles = 0; wait_cycles < 200; wait_cycles++) begin
          if (pass_open && pending_head != pending_tail) begin
            break;
          end
          tick();
        end
      end
      reset_for(RESET_CYCLES + pick(0, i % 2 == 0 ? 0 : 8));
      plan_read_of(pick(0, NUM_SLOTS - 1), pick(0, PAIRS - 1));
      plan_full_pass(pick(0, NUM_SLOTS - 1), pick(0, PAIRS - 1));
      tick();
    end
    traffic(100, 100, 100, 20);
    run_cycles(300);
    settle();
    fill_and_read(0, NUM_SLOTS - 1);
  endtask

  // Every lane at every position and every slot and pair, twice with new data
  task automatic run_sweep();
    for (int round = 0; round < 2; round++) begin
      for (int slot = 0; slot < NUM_SLOTS; slot++) begin
        for (int pair = 0; pair < PAIRS; pair++) begin
          plan_pass = 1'b1;
          plan_pair = pair;
          for (int k = 0; k < POSITIONS; k++) begin
            plan_valid[k] = 1'b1;
            plan_sel[k]   = (slot * PAIRS + pair + k * 4 + round * 17) % NUM_LANES;
            plan_slot[k]  = (slot + k * 8 * round) % NUM_SLOTS;
          end
          tick();
          tick();
        end
      end
      run_cycles(4);
      for (int slot = NUM_SLOTS - 1; slot >= 0; slot--) begin
        for (int pair = 0; pair < PAIRS; pair++) begin
          plan_read_of(slot, pair);
          tick();
          run_cycles(1 + round);
        end
      end
      settle();
    end

    // Single positions, so that a write never lands beside the wrong one
    for (int k = 0; k < POSITIONS; k++) begin
      for (int i = 0; i < 16; i++) begin
        plan_pass  = 1'b1;
        plan_pair  = pick(0, PAIRS - 1);
        plan_valid = '0;
        plan_valid[k] = 1'b1;
        for (int j = 0; j < POSITIONS; j++) begin
          plan_sel[j]  = pick(0, NUM_LANES - 1);
          plan_slot[j] = pick(0, NUM_SLOTS - 1);
        end
        tick();
        tick();
        plan_read_of(plan_slot[k], plan_pair);
        run_cycles(2);
        tick();
      end
    end
    settle();
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================
  initial begin
    errors          = 0;
    cycle           = 0;
    checking        = 1'b0;
    passes_sent     = 0;
    words_written   = 0;
    reads_sent      = 0;
    beats_seen      = 0;
    halves_checked  = 0;
    window_reads    = 0;
    held_writes     = 0;
    resets_done     = 0;
    freeze_cycles   = 0;
    rst_last        = 1'b1;
    freeze_last     = 1'b0;
    odd_last        = 1'b0;
    last_read_cycle = -1000;
    pass_open       = 1'b0;
    pass_pair       = 0;
    pass_valid      = '0;
    for (int k = 0; k < POSITIONS; k++) begin
      pass_sel[k]  = 0;
      pass_slot[k] = 0;
      pass_even[k] = '0;
      plan_sel[k]  = 0;
      plan_slot[k] = 0;
    end
    recent_count    = 0;
    for (int i = 0; i < RECENT_PASSES; i++) begin
      recent_slot[i] = 0;
      recent_pair[i] = 0;
    end
    plan_pass       = 1'b0;
    plan_pair       = 0;
    plan_valid      = '0;
    plan_read       = 1'b0;
    plan_read_slot  = 0;
    plan_read_pair  = 0;
    plan_freeze     = 1'b0;
    plan_reset      = 1'b0;
    random_on       = 1'b0;
    pass_percent    = 0;
    position_percent = 0;
    read_percent    = 0;
    recent_percent  = 0;
    slot_range(0, NUM_SLOTS - 1, 1'b1);
    freeze_pattern(FREEZE_NONE, 0);
    reference_clear();
    output_clear();

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    rng = 32'h9e3779b9 ^ (seed * 32'h2545f491);
    if (rng == '0) begin
      rng = 32'h1;
    end

    // Pins idle and reset asserted from time zero
    rst         = 1'b1;
    spill_data  = '0;
    spill_sel   = '0;
    spill_slot  = '0;
    spill_valid = '0;
    spill_pair  = '0;
    spill_odd   = 1'b0;
    read_slot   = '0;
    read_pair   = '0;
    read_valid  = 1'b0;
    read_freeze = 1'b0;
    scan_en     = 1'b0;
    scan_in     = '0;

    reset_for(RESET_CYCLES);
    checking = 1'b1;
    $display("run %s seed %0d", test_name, seed);

    if (test_name == "workload") begin
      run_workload();
    end else if (test_name == "mixed") begin
      run_mixed();
    end else if (test_name == "freeze") begin
      run_freeze();
    end else if (test_name == "hazard") begin
      run_hazard();
    end else if (test_name == "queue") begin
      run_queue();
    end else if (test_name == "reset") begin
      run_reset();
    end else if (test_name == "sweep") begin
      run_sweep();
    end else begin
      fail({"unknown run ", test_name});
    end

    $display("passes %0d, words written %0d, reads %0d, beats %0d, halves checked %0d, reads in a pass window %0d, held writes %0d, resets %0d, freeze cycles %0d, cycles %0d",
             passes_sent, words_written, reads_sent, beats_seen, halves_checked, window_reads, held_writes,
             resets_done, freeze_cycles, cycle);
    if (halves_checked == 0) begin
      fail("no refill data was checked");
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
