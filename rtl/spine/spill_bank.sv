// ============================================================================
// spill_bank.sv : clock-gated register bank of the spill path
// ============================================================================
module spill_bank #(
  parameter int WIDTH = 256
) (
  input  logic             clk,
  input  logic             scan_en,
  input  logic             load,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic bank_clk;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (bank_clk)
  );

  always_ff @(posedge bank_clk) begin
    q <= d;
  end

endmodule
