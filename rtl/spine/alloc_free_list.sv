// ============================================================================
// alloc_free_list.sv : free warp slots, lowest two kept in registers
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

  // The lowest free slot is head and the next one is second. Every other
  // free slot is a bit in rest, and all of rest lies above second. The pick
  // from rest is made from registers, so a pop only steers multiplexers.
  logic [NUM_SLOTS-1:0] rest;
  logic [SLOT_BITS-1:0] second;
  logic                 second_valid;
  logic [SLOT_BITS-1:0] pick;
  logic                 pick_valid;
  logic [NUM_SLOTS-1:0] rest_below;
  logic [NUM_SLOTS-1:0] pick_onehot;

  // Lowest slot of rest
  always_comb begin
    logic [NUM_SLOTS-1:0] prefix;
    prefix = rest;
    for (int level = 0; (1 << level) < NUM_SLOTS; level++) begin
      for (int i = NUM_SLOTS - 1; i >= 0; i--) begin
        if ((i >> level) % 2 == 1) begin
          prefix[i] = prefix[i] | prefix[((i >> level) << level) - 1];
        end
      end
    end
    rest_below = {prefix[NUM_SLOTS-2:0], 1'b0};
  end

  assign pick_onehot = rest & ~rest_below;

  always_comb begin
    pick = '0;
    for (int i = 0; i < NUM_SLOTS; i++) begin
      pick = pick | ({SLOT_BITS{pick_onehot[i]}} & SLOT_BITS'(i));
    end
  end

  assign pick_valid = |rest;

  // Two lowest of an ordered pair (low below high) and the pushed slot
  logic [SLOT_BITS-1:0] low;
  logic                 low_valid;
  logic [SLOT_BITS-1:0] high;
  logic                 high_valid;
  logic                 below_low;
  logic                 below_high;
  logic [SLOT_BITS-1:0] head_next;
  logic                 head_valid_next;
  logic [SLOT_BITS-1:0] second_next;
  logic                 second_valid_next;
  logic                 high_kept;
  logic                 push_kept;

  assign low        = pop ? second : head;
  assign low_valid  = pop ? second_valid : nonempty;
  assign high       = pop ? pick : second;
  assign high_valid = pop ? pick_valid : second_valid;

  // Compares from registers only, pop selects among them
  logic below_head;
  logic below_second;
  logic below_pick;

  assign below_head   = ~nonempty | (push_slot < head);
  assign below_second = ~second_valid | (push_slot < second);
  assign below_pick   = ~pick_valid | (push_slot < pick);
  assign below_low    = pop ? below_second : below_head;
  assign below_high   = pop ? below_pick : below_second;

  always_comb begin
    head_next         = low;
    head_valid_next   = low_valid;
    second_next       = high;
    second_valid_next = high_valid;
    high_kept         = high_valid;
    push_kept         = 1'b0;
    if (push && below_low) begin
      head_next         = push_slot;
      head_valid_next   = 1'b1;
      second_next       = low;
      second_valid_next = low_valid;
      high_kept         = 1'b0;
      push_kept         = 1'b1;
    end else if (push && below_high) begin
      second_next       = push_slot;
      second_valid_next = 1'b1;
      high_kept         = 1'b0;
      push_kept         = 1'b1;
    end
  end

  // A pick taken into second leaves rest, a displaced slot returns to it
  logic [NUM_SLOTS-1:0] rest_next;
  logic [NUM_SLOTS-1:0] second_onehot;
  logic [NUM_SLOTS-1:0] push_onehot;
  logic                 clear_pick;
  logic                 set_second;
  logic                 set_push;

  assign second_onehot = NUM_SLOTS'(1) << second;
  assign push_onehot   = NUM_SLOTS'(1) << push_slot;
  assign clear_pick    = pop & high_kept;
  assign set_second    = ~pop & second_valid & ~high_kept;
  assign set_push      = push & ~push_kept;
  assign rest_next     = (rest & ~({NUM_SLOTS{clear_pick}} & pick_onehot))
                       | ({NUM_SLOTS{set_second}} & second_onehot)
                       | ({NUM_SLOTS{set_push}} & push_onehot);

  always_ff @(posedge clk) begin
    if (rst) begin
      rest         <= {{(NUM_SLOTS - 2){1'b1}}, 2'b00};
      head         <= '0;
      nonempty     <= 1'b1;
      second       <= SLOT_BITS'(1);
      second_valid <= 1'b1;
      free_count   <= (SLOT_BITS + 1)'(NUM_SLOTS);
    end else begin
      head         <= head_next;
      nonempty     <= head_valid_next;
      second       <= second_next;
      second_valid <= second_valid_next;
      rest         <= rest_next;

      // Free slot count
      if (push && !pop) begin
        free_count <= free_count + 1'b1;
      end else if (pop && !push) begin
        free_count <= free_count - 1'b1;
      end
    end
  end

  always_comb begin
    if (!rst) begin
      assert (!(pop && !nonempty));
      assert (!(push && (rest[push_slot] || (nonempty && head == push_slot) || (second_valid && second == push_slot))));
    end
  end

endmodule
