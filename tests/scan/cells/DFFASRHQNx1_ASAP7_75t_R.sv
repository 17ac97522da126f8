// ============================================================================
// DFFASRHQNx1_ASAP7_75t_R.sv
// Simulation model of the kit's flip-flop with set and reset
// ============================================================================

module DFFASRHQNx1_ASAP7_75t_R (
  input  logic CLK,
  input  logic D,
  input  logic RESETN,
  input  logic SETN,
  output logic QN
);

  // Set wins over reset, as in the kit's own model
  always_ff @(posedge CLK or negedge RESETN or negedge SETN) begin
    if (!SETN) begin
      QN <= 1'b0;
    end
    else if (!RESETN) begin
      QN <= 1'b1;
    end
    else begin
      QN <= !D;
    end
  end

endmodule
