// ============================================================================
// ren_reset_sync.sv
// Reset synchronizer with scan bypass
// ============================================================================

module ren_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic reset
);

  logic [1:0] stage;

  // Asynchronous assert, release after two edges
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage <= 2'b00;
    end
    else begin
      stage <= {stage[0], 1'b1};
    end
  end

  // Scan bypass
  assign reset = scan_mode ? !rst_n : !stage[1];

endmodule
