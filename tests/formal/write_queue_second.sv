// ============================================================================
// write_queue_second.sv : write queue of one position under the pass rules
// ============================================================================
module write_queue_second
  import repack_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst,
  input  logic                           push,
  input  logic                           read_valid,
  input  logic [SLOT_BITS+PAIR_BITS-1:0] push_address,
  input  logic [RECORD_WORD-1:0]         push_data
);

  logic                           head_valid;
  logic [SLOT_BITS+PAIR_BITS-1:0] head_address;
  logic [RECORD_WORD-1:0]         head_data;
  logic                           pop;
  logic                           push_last;
  logic                           read_last;
  logic                           started;

  // A read has priority at the SRAM port
  assign pop = head_valid && !read_valid;

  lane_write_queue u_queue (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (1'b0),
    .push         (push),
    .push_address (push_address),
    .push_data    (push_data),
    .pop          (pop),
    .head_valid   (head_valid),
    .head_address (head_address),
    .head_data    (head_data)
  );

  initial started = 1'b0;

  always_ff @(posedge clk) begin
    started   <= 1'b1;
    push_last <= push;
    read_last <= read_valid;
  end

  // Pushes are odd beats of passes, at most one every two cycles. Read
  // commands are two cycles apart at least (Repacking Crossbar Interface
  // Specification, section 10). READ_ANY_CYCLE drops the read rule, under
  // which the second entry must be reached.
  always_comb begin
    if (!started) begin
      assume (rst);
    end else begin
      assume (!(push && push_last));
`ifndef READ_ANY_CYCLE
      assume (!(read_valid && read_last));
`endif
      assert (!u_queue.second_valid_q);
    end
  end

endmodule
