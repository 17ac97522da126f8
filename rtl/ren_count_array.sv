// ============================================================================
// ren_count_array.sv
// Reference counts and pickers of all eight slices
// ============================================================================

module ren_count_array
  import anole_ren_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  reset,
  input  logic                                  scan_en,

  // requests for the next cycle, allocations for each cluster
  input  logic [CLUSTERS*LINK_LANES-1:0]        alloc_valid,
  input  logic [CLUSTERS*LINK_LANES*PREG_W-1:0] alloc_preg,
  input  logic [CLUSTERS*LINK_LANES-1:0]        alloc_enable,
  input  logic [MOVES_PER_GROUP-1:0]            alias_valid,
  input  logic [MOVES_PER_GROUP*PREG_W-1:0]     alias_preg,
  input  logic [LANES-1:0]                      release_valid,
  input  logic [LANES*PREG_W-1:0]               release_preg,
  input  logic                                  restore_next,
  input  logic                                  replay_next,

  // snapshot counts, read in the restore cycle, unused fields ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [PREGS*COUNT_W-1:0]              restore_acquire,
  /* verilator lint_on UNUSEDSIGNAL */

  // pickers, one enable for each cluster
  input  logic [CLUSTERS-1:0]                   pick_enable,
  output logic [SLICES-1:0]                     pick_valid,
  output logic [SLICES*PREG_W-1:0]              pick_preg,

  output logic [PREGS*COUNT_W-1:0]              acquire,
  output logic [PREGS-1:0]                      low_count
);

  localparam int SLICES_PER_CLUSTER = SLICES / CLUSTERS;
  localparam int FIELDS_W           = SLICE_USED * COUNT_W;
  localparam int SPARE              = SLICE_REGS - SLICE_USED;

  for (genvar s = 0; s < SLICES; s++) begin : g_slice
    localparam int C = s / SLICES_PER_CLUSTER;

    // unused fields of the snapshot word and flags
    assign acquire[s*SLICE_REGS*COUNT_W+FIELDS_W +: SPARE*COUNT_W] = '0;
    assign low_count[s*SLICE_REGS+SLICE_USED +: SPARE]             = '0;

    ren_count_slice #(
      .SLICE (s)
    ) u_slice (
      .clk             (clk),
      .reset           (reset),
      .scan_en         (scan_en),
      .alloc_valid     (alloc_valid[C*LINK_LANES +: LINK_LANES]),
      .alloc_preg      (alloc_preg[C*LINK_LANES*PREG_W +: LINK_LANES*PREG_W]),
      .alloc_enable    (alloc_enable[C*LINK_LANES +: LINK_LANES]),
      .alias_valid     (alias_valid),
      .alias_preg      (alias_preg),
      .release_valid   (release_valid),
      .release_preg    (release_preg),
      .restore_next    (restore_next),
      .replay_next     (replay_next),
      .restore_acquire (restore_acquire[s*SLICE_REGS*COUNT_W +: FIELDS_W]),
      .pick_enable     (pick_enable[C]),
      .pick_valid      (pick_valid[s]),
      .pick_preg       (pick_preg[s*PREG_W +: PREG_W]),
      .acquire         (acquire[s*SLICE_REGS*COUNT_W +: FIELDS_W]),
      .low_count       (low_count[s*SLICE_REGS +: SLICE_USED])
    );
  end

endmodule
