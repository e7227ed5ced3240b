// ============================================================================
// SDFHx1_ASAP7_75t_R.sv : scan flop model with nonblocking update
// ============================================================================
// The kit model updates QN as a gate event. In a zero-delay netlist with a
// clock tree, a flop deep in the tree can then capture the new value of the
// flop before it. The nonblocking update lets every clock edge arrive first.
module SDFHx1_ASAP7_75t_R (
  output logic QN,
  input  logic D,
  input  logic SE,
  input  logic SI,
  input  logic CLK
);

  always_ff @(posedge CLK) begin
    QN <= SE ? !SI : !D;
  end

endmodule
