// ============================================================================
// alloc_free_list.sv : free warp slot mask and lowest-slot pick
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

  logic [NUM_SLOTS-1:0] free;
  logic [NUM_SLOTS-1:0] free_next;
  logic [SLOT_BITS-1:0] head_next;

  always_comb begin
    free_next = free;
    if (pop) begin
      free_next[head] = 1'b0;
    end
    if (push) begin
      free_next[push_slot] = 1'b1;
    end
  end

  // Lowest free slot
  always_comb begin
    head_next = '0;
    for (int i = NUM_SLOTS - 1; i >= 0; i--) begin
      if (free_next[i]) begin
        head_next = SLOT_BITS'(i);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      free       <= '1;
      head       <= '0;
      free_count <= (SLOT_BITS + 1)'(NUM_SLOTS);
      nonempty   <= 1'b1;
    end else begin
      free       <= free_next;
      head       <= head_next;
      free_count <= free_count + (SLOT_BITS + 1)'(push) - (SLOT_BITS + 1)'(pop);
      nonempty   <= |free_next;
    end
  end

  always_comb begin
    if (!rst) begin
      assert (!(pop && !nonempty));
      assert (!(push && free[push_slot]));
    end
  end

endmodule
