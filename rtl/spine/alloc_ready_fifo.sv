// ============================================================================
// alloc_ready_fifo.sv : slots waiting for the ready queue, in order
// ============================================================================
module alloc_ready_fifo
  import repack_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,
  input  logic                   write,
  input  logic [SLOT_BITS-1:0]   write_slot,
  input  logic [BUCKET_BITS-1:0] write_bucket,
  input  logic [REGS_BITS-1:0]   write_regs,
  input  logic [FILL_BITS-1:0]   write_count,
  input  logic                   read,
  output logic [SLOT_BITS-1:0]   head_slot,
  output logic [BUCKET_BITS-1:0] head_bucket,
  output logic [REGS_BITS-1:0]   head_regs,
  output logic [FILL_BITS-1:0]   head_count,
  output logic [SLOT_BITS:0]     read_ptr,
  output logic [SLOT_BITS:0]     write_ptr,
  output logic [SLOT_BITS:0]     write_ptr_next
);

  localparam int ENTRY_BITS = SLOT_BITS + BUCKET_BITS + REGS_BITS + FILL_BITS;

  logic [ENTRY_BITS-1:0] entry [NUM_SLOTS];

  assign write_ptr_next = write_ptr + (SLOT_BITS + 1)'(write);

  always_ff @(posedge clk) begin
    if (rst) begin
      read_ptr  <= '0;
      write_ptr <= '0;
    end else begin
      write_ptr <= write_ptr_next;
      if (read) begin
        read_ptr <= read_ptr + 1'b1;
      end
    end
  end

  for (genvar i = 0; i < NUM_SLOTS; i++) begin : g_entry
    spill_bank #(.WIDTH(ENTRY_BITS)) u_entry (
      .clk     (clk),
      .scan_en (scan_en),
      .load    (write & (write_ptr[SLOT_BITS-1:0] == SLOT_BITS'(i))),
      .d       ({write_slot, write_bucket, write_regs, write_count}),
      .q       (entry[i])
    );
  end

  assign {head_slot, head_bucket, head_regs, head_count} = entry[read_ptr[SLOT_BITS-1:0]];

  // Every slot is in the list at most once, so it never overflows
  always_comb begin
    if (!rst) begin
      assert (!(write && (write_ptr - read_ptr) == (SLOT_BITS + 1)'(NUM_SLOTS)));
      assert (!(read && write_ptr == read_ptr));
    end
  end

endmodule
