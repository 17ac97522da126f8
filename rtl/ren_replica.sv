// ============================================================================
// ren_replica.sv
// Replica masks of 512 registers and source look-up
// ============================================================================

module ren_replica
  import anole_ren_pkg::*;
(
  input  logic                               clk,
  input  logic                               reset,

  // source look-up, by consumer cluster and low register bits
  input  logic [LANES-1:0]                   lookup_cluster,
  input  logic [LANES*SRCS*(PREG_W-1)-1:0]   lookup_index,
  output logic [LANES*SRCS-1:0]              lookup_present,

  // copies loaded this cycle, lanes 0-1 on copy0 and 2-3 on copy1, each
  // without the home bit
  input  logic [2*COPIES_PER_LINK-1:0]       copy_set_valid,
  input  logic [2*COPIES_PER_LINK*(PREG_W-1)-1:0] copy_set_preg,

  // picks, one lane a slice
  input  logic [SLICES-1:0]                  pick_valid,
  input  logic [SLICES*PREG_W-1:0]           pick_preg,

  // restore and replay
  input  logic                               rep_restore,
  input  logic [CLUSTERS*PREGS-1:0]          rep_restore_data,
  input  logic [LANES-1:0]                   rep_home_valid,
  input  logic [LANES*PREG_W-1:0]            rep_home_preg,

  output logic [CLUSTERS*PREGS-1:0]          rep_snap
);

  localparam int SLICE_W = $clog2(SLICE_REGS);
  localparam int HALF_W  = PREG_W - 1;

  // The home bit of every mask is set in every state, so only the bit of the
  // other cluster is stored. Bit p of other_q is register p's other-cluster bit.
  logic [PREGS-1:0] other_q;
  logic [PREGS-1:0] other_next;
  logic [PREGS-1:0] snap_other;
  logic [PREGS-1:0] copy_hit;
  logic [PREGS-1:0] pick_hit;
  logic [PREGS-1:0] home_hit;

  // Only registers homed in the other cluster can need a copy, so each slot
  // first selects that half by its cluster and its three sources share it.
  always_comb begin
    for (int slot = 0; slot < LANES; slot++) begin
      logic [PREGS_PER_CLUSTER-1:0] visible;

      visible = lookup_cluster[slot] ? other_q[0 +: PREGS_PER_CLUSTER]
                                     : other_q[PREGS_PER_CLUSTER +: PREGS_PER_CLUSTER];
      for (int n = 0; n < SRCS; n++) begin
        lookup_present[slot*SRCS+n] = visible[lookup_index[(slot*SRCS+n)*HALF_W +: HALF_W]];
      end
    end
  end

  // per register
  for (genvar p = 0; p < PREGS; p++) begin : g_reg
    localparam int HOME  = p / PREGS_PER_CLUSTER;
    localparam int SLICE = p / SLICE_REGS;

    logic [COPIES_PER_LINK-1:0] copy_match;
    logic [LANES-1:0]           home_match;

    // snapshot word
    assign rep_snap[2*p+HOME]   = 1'b1;
    assign rep_snap[2*p+1-HOME] = other_q[p];
    assign snap_other[p]        = rep_restore_data[2*p+1-HOME];

    // copy sets
    for (genvar lane = 0; lane < COPIES_PER_LINK; lane++) begin : g_copy
      localparam int SET_LANE = HOME * COPIES_PER_LINK + lane;

      assign copy_match[lane] = copy_set_valid[SET_LANE]
                                && copy_set_preg[SET_LANE*HALF_W +: HALF_W] == HALF_W'(p);
    end
    assign copy_hit[p] = |copy_match;

    // Pick lane j always names a register of slice j, so only the low six
    // bits are compared. An assertion below guards this.
    assign pick_hit[p] = pick_valid[SLICE]
                         && pick_preg[SLICE*PREG_W +: SLICE_W] == SLICE_W'(p);

    // replay home set
    for (genvar lane = 0; lane < LANES; lane++) begin : g_home
      assign home_match[lane] = rep_home_valid[lane]
                                && rep_home_preg[lane*PREG_W +: PREG_W] == PREG_W'(p);
    end
    assign home_hit[p] = |home_match;
  end

  // A clear wins over a copy set in the same cycle. At worst this sends one
  // copy that is not needed, where the other order could omit a needed one.
  always_comb begin
    other_next = other_q;
    if (rep_restore) begin
      other_next = other_q & snap_other;
    end
    other_next = (other_next | copy_hit) & ~(pick_hit | home_hit);
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      other_q <= '0;
    end else begin
      other_q <= other_next;
    end
  end

  // checks
  for (genvar slice = 0; slice < SLICES; slice++) begin : g_pick_check
    localparam logic [PREG_W-SLICE_W-1:0] SLICE_ID = (PREG_W-SLICE_W)'(slice);

    pick_in_own_slice : assert property (
      @(posedge clk) disable iff (reset)
      !pick_valid[slice] || pick_preg[slice*PREG_W+SLICE_W +: PREG_W-SLICE_W] == SLICE_ID
    );
  end

endmodule
