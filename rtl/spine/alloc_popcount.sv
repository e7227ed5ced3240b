// ============================================================================
// alloc_popcount.sv : balanced adder tree counting set bits
// ============================================================================
module alloc_popcount #(
  parameter int WIDTH = 32,
  parameter int OUT_BITS = $clog2(WIDTH + 1)
) (
  input  logic [WIDTH-1:0]    bits,
  output logic [OUT_BITS-1:0] count
);

  localparam int HALF = WIDTH / 2;

  if (WIDTH == 1) begin : g_leaf
    assign count = OUT_BITS'(bits);
  end else begin : g_split
    logic [$clog2(HALF + 1)-1:0]         low_count;
    logic [$clog2(WIDTH - HALF + 1)-1:0] high_count;

    alloc_popcount #(.WIDTH(HALF)) u_low (
      .bits  (bits[HALF-1:0]),
      .count (low_count)
    );

    alloc_popcount #(.WIDTH(WIDTH - HALF)) u_high (
      .bits  (bits[WIDTH-1:HALF]),
      .count (high_count)
    );

    assign count = OUT_BITS'(low_count) + OUT_BITS'(high_count);
  end

endmodule
