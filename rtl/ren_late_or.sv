// ============================================================================
// ren_late_or.sv
// AND-OR cell for a late input
// ============================================================================

module ren_late_or (
  input  logic late,
  input  logic when_late,
  input  logic early,
  output logic result
);

  // A kit cell keeps the late input one gate from the result. Synthesis
  // would merge the term into the logic ahead of it, which sees the ready
  // pins as early as any other input.
  AO21x2_ASAP7_75t_L u_cell (
    .A1 (late),
    .A2 (when_late),
    .B  (early),
    .Y  (result)
  );

endmodule
