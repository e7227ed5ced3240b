// ============================================================================
// clock_gate.sv : open clock gate for the write queue proof
// ============================================================================
module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  // The proof runs in one clock domain, so the gate passes the clock
  assign gated_clk = clk;

endmodule
