// ============================================================================
// issued_check.sv : issue mask clear while the reload machine idles
// ============================================================================
module issued_check
  import repack_pkg::*;
(
  input  logic                   clk,
  input  logic                   alloc_rst,
  input  logic [1:0]             reload_state,
  input  logic [NUM_BUCKETS-1:0] issued
);

  // reload_state_t encodings of the allocator
  localparam logic [1:0] RELOAD_IDLE    = 2'd0;
  localparam logic [1:0] RELOAD_REQUEST = 2'd1;

  logic started;

  initial started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  // WRONG_STATE moves the check to RELOAD_REQUEST, where it must fail
  always_comb begin
    if (!started) begin
      assume (alloc_rst);
`ifdef WRONG_STATE
    end else if (!alloc_rst && reload_state == RELOAD_REQUEST) begin
`else
    end else if (!alloc_rst && reload_state == RELOAD_IDLE) begin
`endif
      assert (issued == '0);
    end
  end

endmodule

bind allocator issued_check u_issued_check (
  .clk          (clk),
  .alloc_rst    (alloc_rst),
  .reload_state (reload_state),
  .issued       (issued)
);
