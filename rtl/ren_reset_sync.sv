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

  logic rst_n_low;
  logic sync_low;
  logic functional;

  assign rst_n_low  = !rst_n;
  assign sync_low   = !stage[1];
  assign functional = !scan_mode;

  // Scan bypass
  // A kit AND-OR cell keeps the raw reset gated by scan_mode. A synthesized
  // mux adds a consensus term from rst_n that case analysis cannot cut.
  AO22x1_ASAP7_75t_R u_bypass (
    .A1 (scan_mode),
    .A2 (rst_n_low),
    .B1 (functional),
    .B2 (sync_low),
    .Y  (reset)
  );

endmodule
