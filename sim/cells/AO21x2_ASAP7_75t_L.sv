// ============================================================================
// AO21x2_ASAP7_75t_L.sv
// Simulation model of the kit's AND-OR cell
// ============================================================================

module AO21x2_ASAP7_75t_L (
  input  logic A1,
  input  logic A2,
  input  logic B,
  output logic Y
);

  assign Y = (A1 & A2) | B;

endmodule
