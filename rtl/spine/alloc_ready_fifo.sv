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
  output logic [SLOT_BITS:0]     write_ptr_next,
  output logic                   head_load
);

  localparam int ENTRY_BITS = SLOT_BITS + BUCKET_BITS + REGS_BITS + FILL_BITS;

  logic [ENTRY_BITS-1:0] entry [NUM_SLOTS];
  logic [ENTRY_BITS-1:0] written;
  logic [ENTRY_BITS-1:0] head;
  logic [ENTRY_BITS-1:0] behind;
  logic [NUM_SLOTS-1:0]  behind_select;
  logic [SLOT_BITS:0]    read_ptr_plus;
  logic [SLOT_BITS:0]    write_ptr_plus;
  logic [SLOT_BITS:0]    written_ptr;
  logic                  written_valid;
  logic                  written_head;
  logic                  written_behind;

  // Next write pointer from the registered increment
  assign write_ptr_next = write ? write_ptr_plus : write_ptr;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_ptr       <= '0;
      read_ptr_plus  <= (SLOT_BITS + 1)'(1);
      write_ptr      <= '0;
      write_ptr_plus <= (SLOT_BITS + 1)'(1);
    end else begin
      write_ptr <= write_ptr_next;
      if (write) begin
        write_ptr_plus <= write_ptr_plus + 1'b1;
      end
      if (read) begin
        read_ptr      <= read_ptr_plus;
        read_ptr_plus <= read_ptr_plus + 1'b1;
      end
    end
  end

  // The one-hot select of the entry behind the head and the head itself are
  // gated banks, so that the late read drives clock gate enables and not
  // the selects of 85 flops
  spill_bank #(.WIDTH(NUM_SLOTS)) u_behind_bank (
    .clk     (clk),
    .scan_en (scan_en),
    .load    (rst | read),
    .d       (rst ? NUM_SLOTS'(2) : {behind_select[NUM_SLOTS-2:0], behind_select[NUM_SLOTS-1]}),
    .q       (behind_select)
  );

  // Write register
  // A write reaches its entry one cycle late, so the fill loop ends at this
  // register and not at the 64 entries. The push logic never reads an entry
  // in the cycle after its write, and the entry behind the head is bypassed.
  always_ff @(posedge clk) begin
    if (rst) begin
      written       <= '0;
      written_ptr   <= '0;
      written_valid <= 1'b0;
    end else begin
      written       <= {write_slot, write_bucket, write_regs, write_count};
      written_ptr   <= write_ptr;
      written_valid <= write;
    end
  end

  for (genvar i = 0; i < NUM_SLOTS; i++) begin : g_entry
    spill_bank #(.WIDTH(ENTRY_BITS)) u_entry (
      .clk     (clk),
      .scan_en (scan_en),
      .load    (written_valid & (written_ptr[SLOT_BITS-1:0] == SLOT_BITS'(i))),
      .d       (written),
      .q       (entry[i])
    );
  end

  // Head prefetch
  // The head entry has its own register, so a read never waits on the
  // 64:1 entry mux.
  always_comb begin
    behind = '0;
    for (int i = 0; i < NUM_SLOTS; i++) begin
      behind = behind | ({ENTRY_BITS{behind_select[i]}} & entry[i]);
    end
  end

  assign written_head   = written_valid & (written_ptr == read_ptr);
  assign written_behind = written_valid & (written_ptr == read_ptr_plus);

  assign head_load = read | written_head;

  spill_bank #(.WIDTH(ENTRY_BITS)) u_head_bank (
    .clk     (clk),
    .scan_en (scan_en),
    .load    (rst | head_load),
    .d       (rst ? '0 : ((read && !written_behind) ? behind : written)),
    .q       (head)
  );

  assign {head_slot, head_bucket, head_regs, head_count} = head;

  // Every slot is in the list at most once, so it never overflows
  always_comb begin
    if (!rst) begin
      assert (!(write && (write_ptr - read_ptr) == (SLOT_BITS + 1)'(NUM_SLOTS)));
      assert (!(read && write_ptr == read_ptr));
      assert (!(read && written_head));
    end
  end

endmodule
