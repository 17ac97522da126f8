// ============================================================================
// ren_sync.sv
// Two-flop synchronizer for each bit
// ============================================================================

module ren_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  // The flops have no reset and are kept out of the scan chains.
  logic [WIDTH-1:0] stage;

  always_ff @(posedge clk) begin
    stage <= d;
    q     <= stage;
  end

endmodule
