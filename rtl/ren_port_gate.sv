// ============================================================================
// ren_port_gate.sv
// Handshake outputs held low by the core reset
// ============================================================================

module ren_port_gate #(
  parameter int WIDTH = 1
) (
  input  logic             reset,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  // reset asserts without waiting for a clock edge, so the outputs fall
  // within its propagation delay and no transfer completes at the next edge.
  assign q = d & {WIDTH{!reset}};

endmodule
