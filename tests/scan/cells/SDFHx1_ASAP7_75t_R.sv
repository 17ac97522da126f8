// ============================================================================
// SDFHx1_ASAP7_75t_R.sv
// Simulation model of the kit's scan flip-flop
// ============================================================================

module SDFHx1_ASAP7_75t_R (
  input  logic CLK,
  input  logic D,
  input  logic SE,
  input  logic SI,
  output logic QN
);

  always_ff @(posedge CLK) begin
    QN <= !(SE ? SI : D);
  end

endmodule
