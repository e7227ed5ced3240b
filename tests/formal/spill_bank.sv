// ============================================================================
// spill_bank.sv : enable register in place of the gated bank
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

  // The clock gate becomes a load enable, so the proofs need no kit cell.
  // Scan enable is left out because the proofs cover mission mode only.
  always_ff @(posedge clk) begin
    if (load) begin
      q <= d;
    end
  end

endmodule
