// ============================================================================
// alloc_free_list.sv : free warp slots in release order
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

  logic [SLOT_BITS-1:0] entry [NUM_SLOTS];
  logic [SLOT_BITS-1:0] read_ptr;
  logic [SLOT_BITS-1:0] write_ptr;

  // Reset fills the list with every slot, so it never depends on old state
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int i = 0; i < NUM_SLOTS; i++) begin
        entry[i] <= SLOT_BITS'(i);
      end
      read_ptr   <= '0;
      write_ptr  <= '0;
      free_count <= (SLOT_BITS + 1)'(NUM_SLOTS);
      nonempty   <= 1'b1;
    end else begin
      if (push) begin
        entry[write_ptr] <= push_slot;
        write_ptr        <= write_ptr + 1'b1;
      end
      if (pop) begin
        read_ptr <= read_ptr + 1'b1;
      end
      free_count <= free_count + (SLOT_BITS + 1)'(push) - (SLOT_BITS + 1)'(pop);
      nonempty   <= push | (free_count > (SLOT_BITS + 1)'(1)) | ((free_count == (SLOT_BITS + 1)'(1)) & ~pop);
    end
  end

  assign head = entry[read_ptr];

  always_comb begin
    if (!rst) begin
      assert (!(pop && !nonempty));
      assert (!(push && free_count == (SLOT_BITS + 1)'(NUM_SLOTS)));
    end
  end

endmodule
