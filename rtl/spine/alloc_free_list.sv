// ============================================================================
// alloc_free_list.sv : free warp slots, lowest three kept in registers
// ============================================================================
module alloc_free_list
  import repack_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 pop,
  input  logic                 push,
  input  logic [SLOT_BITS-1:0] push_slot,
  output logic [SLOT_BITS-1:0] head,
  output logic                 nonempty,
  output logic [SLOT_BITS:0]   free_count
);

  localparam int GROUP      = 8;
  localparam int NUM_GROUPS = NUM_SLOTS / GROUP;
  localparam int GROUP_BITS = $clog2(GROUP);

  // The lowest free slots are head, second and third in ascending order. The
  // others are bits of rest, all above them, and rest_group flags each
  // nonempty group of eight. Only third may be empty while rest is not, and
  // it is refilled from rest in the next cycle. Whether rest gives up its
  // lowest slot depends on registers and the push only, never on pop, so pop
  // only steers the three slot registers.
  logic [NUM_SLOTS-1:0]  rest;
  logic [NUM_GROUPS-1:0] rest_group;
  logic [SLOT_BITS-1:0]  second;
  logic                  second_valid;
  logic [SLOT_BITS-1:0]  third;
  logic                  third_valid;

  // Place of the pushed slot
  logic below_head;
  logic below_second;
  logic below_third;
  logic push_to_rest;

  assign below_head   = ~nonempty | (push_slot < head);
  assign below_second = ~second_valid | (push_slot < second);
  assign below_third  = ~third_valid | (push_slot < third);
  assign push_to_rest = push & (third_valid ? ~below_third : ~below_second);

  // Pool of rest and a pushed slot that lies above the registers
  logic [NUM_SLOTS-1:0]  push_onehot;
  logic [NUM_SLOTS-1:0]  pool;
  logic [NUM_GROUPS-1:0] pool_group;

  assign push_onehot = NUM_SLOTS'(1) << push_slot;
  assign pool        = rest | ({NUM_SLOTS{push_to_rest}} & push_onehot);

  for (genvar g = 0; g < NUM_GROUPS; g++) begin : g_pool_group
    assign pool_group[g] = rest_group[g] | (push_to_rest & (push_slot[SLOT_BITS-1:GROUP_BITS] == (SLOT_BITS - GROUP_BITS)'(g)));
  end

  // Lowest slot of the pool, group first then slot within the group
  logic [NUM_GROUPS-1:0] group_first;
  logic [GROUP-1:0]      lowest_in [NUM_GROUPS];
  logic [NUM_SLOTS-1:0]  pick_onehot;
  logic [SLOT_BITS-1:0]  pick;

  assign group_first = pool_group & ~(pool_group - 1'b1);

  for (genvar g = 0; g < NUM_GROUPS; g++) begin : g_lowest
    logic [GROUP-1:0] bits;

    assign bits         = pool[g*GROUP +: GROUP];
    assign lowest_in[g] = bits & ~(bits - 1'b1);
    assign pick_onehot[g*GROUP +: GROUP] = {GROUP{group_first[g]}} & lowest_in[g];
  end

  always_comb begin
    pick = '0;
    for (int i = 0; i < NUM_SLOTS; i++) begin
      pick = pick | ({SLOT_BITS{pick_onehot[i]}} & SLOT_BITS'(i));
    end
  end

  // Refill of an empty third
  logic take;

  assign take = ~third_valid & (|pool_group) & ~(push & below_second);

  // Next three lowest
  // Both outcomes of pop are formed from registers and the push, and pop,
  // which comes late from the A2 event pick, only selects between them.
  logic [SLOT_BITS-1:0] head_next;
  logic                 head_valid_next;
  logic [SLOT_BITS-1:0] second_next;
  logic                 second_valid_next;
  logic [SLOT_BITS-1:0] third_next;
  logic                 third_valid_next;
  logic                 spill_third;

  logic [SLOT_BITS-1:0] head_pop;
  logic                 head_valid_pop;
  logic [SLOT_BITS-1:0] second_pop;
  logic                 second_valid_pop;
  logic [SLOT_BITS-1:0] third_pop;
  logic                 third_valid_pop;
  logic [SLOT_BITS-1:0] head_stay;
  logic                 head_valid_stay;
  logic [SLOT_BITS-1:0] second_stay;
  logic                 second_valid_stay;
  logic [SLOT_BITS-1:0] third_stay;
  logic                 third_valid_stay;

  // A push below a full third always returns third to rest, also with a
  // pop, so that rest never waits for pop.
  assign spill_third = third_valid & push & below_third;

  // With a pop
  always_comb begin
    head_pop         = second;
    head_valid_pop   = second_valid;
    third_pop        = third;
    third_valid_pop  = 1'b0;
    if (third_valid) begin
      second_pop       = third;
      second_valid_pop = 1'b1;
      if (push && below_second) begin
        head_pop         = push_slot;
        head_valid_pop   = 1'b1;
        second_pop       = second;
        second_valid_pop = second_valid;
      end else if (push && below_third) begin
        second_pop = push_slot;
      end
    end else begin
      second_pop       = pick;
      second_valid_pop = take;
      if (push && below_second) begin
        head_pop         = push_slot;
        head_valid_pop   = 1'b1;
        second_pop       = second;
        second_valid_pop = second_valid;
      end
    end
  end

  // Without a pop
  always_comb begin
    head_stay         = head;
    head_valid_stay   = nonempty;
    second_stay       = second;
    second_valid_stay = second_valid;
    third_stay        = third;
    third_valid_stay  = third_valid;
    if (third_valid) begin
      if (push && below_head) begin
        head_stay         = push_slot;
        second_stay       = head;
        second_valid_stay = 1'b1;
        third_stay        = second;
      end else if (push && below_second) begin
        second_stay = push_slot;
        third_stay  = second;
      end else if (push && below_third) begin
        third_stay = push_slot;
      end
    end else begin
      if (push && below_head) begin
        head_stay         = push_slot;
        head_valid_stay   = 1'b1;
        second_stay       = head;
        second_valid_stay = nonempty;
        third_stay        = second;
        third_valid_stay  = second_valid;
      end else if (push && below_second) begin
        second_stay       = push_slot;
        second_valid_stay = 1'b1;
        third_stay        = second;
        third_valid_stay  = second_valid;
      end else begin
        third_stay       = pick;
        third_valid_stay = take;
      end
    end
  end

  assign head_next         = pop ? head_pop : head_stay;
  assign head_valid_next   = pop ? head_valid_pop : head_valid_stay;
  assign second_next       = pop ? second_pop : second_stay;
  assign second_valid_next = pop ? second_valid_pop : second_valid_stay;
  assign third_next        = pop ? third_pop : third_stay;
  assign third_valid_next  = pop ? third_valid_pop : third_valid_stay;

  // Rest gives up its lowest slot and takes back a displaced third
  logic [NUM_SLOTS-1:0]  rest_next;
  logic [NUM_GROUPS-1:0] rest_group_next;
  logic                  count_up;
  logic                  count_down;

  assign rest_next = (pool & ~({NUM_SLOTS{take}} & pick_onehot))
                   | ({NUM_SLOTS{spill_third}} & (NUM_SLOTS'(1) << third));

  for (genvar g = 0; g < NUM_GROUPS; g++) begin : g_rest_group
    assign rest_group_next[g] = |rest_next[g*GROUP +: GROUP];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rest         <= {{(NUM_SLOTS - 3){1'b1}}, 3'b000};
      rest_group   <= '1;
      head         <= '0;
      nonempty     <= 1'b1;
      second       <= SLOT_BITS'(1);
      second_valid <= 1'b1;
      third        <= SLOT_BITS'(2);
      third_valid  <= 1'b1;
      free_count   <= (SLOT_BITS + 1)'(NUM_SLOTS);
      count_up     <= 1'b0;
      count_down   <= 1'b0;
    end else begin
      head         <= head_next;
      nonempty     <= head_valid_next;
      second       <= second_next;
      second_valid <= second_valid_next;
      third        <= third_next;
      third_valid  <= third_valid_next;
      rest         <= rest_next;
      rest_group   <= rest_group_next;

      // The count follows one cycle late, to keep pop off its carry chain
      count_up   <= push & ~pop;
      count_down <= pop & ~push;
      if (count_up) begin
        free_count <= free_count + 1'b1;
      end else if (count_down) begin
        free_count <= free_count - 1'b1;
      end
    end
  end

  // Order of the registers and rest
  logic [SLOT_BITS-1:0] list_top;
  logic [NUM_SLOTS-1:0] rest_allowed;

  assign list_top     = third_valid ? third : second;
  assign rest_allowed = ~((NUM_SLOTS'(2) << list_top) - 1'b1);

  for (genvar g = 0; g < NUM_GROUPS; g++) begin : g_group_check
    always_comb begin
      if (!rst) begin
        assert (rest_group[g] == (|rest[g*GROUP +: GROUP]));
      end
    end
  end

  always_comb begin
    if (!rst) begin
      assert (!(pop && !nonempty));
      assert (!(push && (rest[push_slot] || (nonempty && head == push_slot)
                         || (second_valid && second == push_slot) || (third_valid && third == push_slot))));
      assert (!(|rest) || (second_valid && (rest & ~rest_allowed) == '0));
      assert (!third_valid || (second_valid && second < third));
      assert (!second_valid || (nonempty && head < second));
    end
  end

endmodule
