// ============================================================================
// reset_sync.sv : reset synchronizer with scan bypass
// ============================================================================
module reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst
);

  logic release_n;

  // The pin clears both stages at the next edge and release takes two edges.
  sync_cell #(
    .RESET_VALUE (1'b0)
  ) u_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (1'b1),
    .q     (release_n)
  );

  // Scan capture takes the reset straight from the pin
  assign rst = test_mode ? !rst_n : !release_n;

endmodule
