// ============================================================================
// ren_replica.sv
// Replica masks and source look-up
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
  input  logic [2*COPIES_PER_LINK*3-1:0]     copy_set_slot,
  input  logic                               copy_set_group,

  // group of the bundle in CS
  input  logic                               group_start,
  input  logic                               group_live,

  // picks, one lane a slice
  input  logic [SLICES-1:0]                  pick_valid,
  input  logic [SLICES*PREG_W-1:0]           pick_preg,

  // restore and replay
  input  logic                               rep_restore,
  input  logic [CLUSTERS*PREGS-1:0]          rep_restore_data,
  input  logic [3:0]                         rep_restore_keep,
  input  logic [LANES-1:0]                   rep_home_valid,
  input  logic [LANES*PREG_W-1:0]            rep_home_preg,

  output logic [CLUSTERS*PREGS-1:0]          rep_snap
);

  localparam int SLICE_W = $clog2(SLICE_REGS);
  localparam int HALF_W  = PREG_W - 1;
  localparam int SLOT_W  = 3;

  // The home bit of every mask is set in every state, so only the bit of the
  // other cluster is stored. Bit p of other_q is register p's other-cluster
  // bit, a flip-flop for a number in use and a constant 1 for an unused one,
  // so that a look-up never asks for a copy of an unused number.
  //
  // Picks and copy sets are registered where they arrive and applied to the
  // masks one cycle later. Both settle late and far from the array, and the
  // register keeps them off its 480 inputs. The snapshot and a restore read
  // the masks with the registered updates applied, and the look-up forwards
  // them for its own index alone, which is shorter than the full decode.
  logic [PREGS-1:0] other_q;

  logic [2*COPIES_PER_LINK-1:0]        copy_valid_q;
  logic [2*COPIES_PER_LINK*HALF_W-1:0] copy_preg_q;
  logic [2*COPIES_PER_LINK*SLOT_W-1:0] copy_slot_q;
  logic                                copy_group_q;
  logic [SLICES-1:0]                   pick_valid_q;
  logic [SLICES*SLICE_W-1:0]           pick_index_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      copy_valid_q <= '0;
      copy_preg_q  <= '0;
      copy_slot_q  <= '0;
      copy_group_q <= 1'b0;
      pick_valid_q <= '0;
      pick_index_q <= '0;
    end else begin
      copy_valid_q <= copy_set_valid;
      copy_preg_q  <= copy_set_preg;
      copy_slot_q  <= copy_set_slot;
      copy_group_q <= copy_set_group;
      pick_valid_q <= pick_valid;
      for (int slice = 0; slice < SLICES; slice++) begin
        pick_index_q[slice*SLICE_W +: SLICE_W] <= pick_preg[slice*PREG_W +: SLICE_W];
      end
    end
  end

  // Only registers homed in the other cluster can need a copy, so each slot
  // first selects that half by its cluster and its three sources share it.
  always_comb begin
    for (int slot = 0; slot < LANES; slot++) begin
      logic [CLUSTER_NUMBERS-1:0]   visible;
      logic [HALF_W-1:0]            index;
      logic                         copied;
      logic                         picked;
      int                           home;

      home    = lookup_cluster[slot] ? 0 : 1;
      visible = lookup_cluster[slot] ? other_q[0 +: CLUSTER_NUMBERS]
                                     : other_q[CLUSTER_NUMBERS +: CLUSTER_NUMBERS];
      for (int n = 0; n < SRCS; n++) begin
        index  = lookup_index[(slot*SRCS+n)*HALF_W +: HALF_W];
        copied = 1'b0;
        picked = 1'b0;
        for (int lane = 0; lane < COPIES_PER_LINK; lane++) begin
          if (copy_valid_q[home*COPIES_PER_LINK+lane]
              && copy_preg_q[(home*COPIES_PER_LINK+lane)*HALF_W +: HALF_W] == index) begin
            copied = 1'b1;
          end
        end
        for (int slice = 0; slice < SLICES / CLUSTERS; slice++) begin
          if (pick_valid_q[home*SLICES/CLUSTERS+slice]
              && index[HALF_W-1:SLICE_W] == (HALF_W-SLICE_W)'(slice)
              && pick_index_q[(home*SLICES/CLUSTERS+slice)*SLICE_W +: SLICE_W] == index[SLICE_W-1:0]) begin
            picked = 1'b1;
          end
        end
        lookup_present[slot*SRCS+n] = (visible[index] || copied) && !picked;
      end
    end
  end

  // The snapshot of a checkpoint group is written after each of its bundles
  // leaves CS, so that it holds every copy of the older bundles. Each
  // register's other bit is split into the part set before the group (the
  // other-bit field) and the part set by the group's own copies (the
  // home-bit field, whose value is otherwise a constant 1). group_bit marks
  // the latter while the group is in CS, and slot holds the lane of the
  // consumer that each copy was loaded for. A restore keeps a group copy only
  // when that lane is below the keep, because the squash drops the others.

  // per register
  for (genvar p = 0; p < PREGS; p++) begin : g_reg
    localparam int HOME  = p / CLUSTER_NUMBERS;
    localparam int SLICE = p / SLICE_REGS;

    if (p % SLICE_REGS < SLICE_USED) begin : g_used
      logic                       other;
      logic                       other_next;
      logic                       group_bit;
      logic                       group_next;
      logic [SLOT_W-1:0]          slot;
      logic [SLOT_W-1:0]          copy_slot;
      logic                       current;
      logic                       current_group;
      logic                       copy_hit;
      logic                       pick_hit;
      logic                       home_hit;
      logic                       restore_group;
      logic                       restore_kept;
      logic [COPIES_PER_LINK-1:0] copy_match;
      logic [LANES-1:0]           home_match;

      // copy sets
      always_comb begin
        copy_slot = '0;
        for (int lane = 0; lane < COPIES_PER_LINK; lane++) begin
          copy_match[lane] = copy_valid_q[HOME*COPIES_PER_LINK+lane]
                             && copy_preg_q[(HOME*COPIES_PER_LINK+lane)*HALF_W +: HALF_W] == HALF_W'(p);
          if (copy_match[lane]) begin
            copy_slot = copy_slot | copy_slot_q[(HOME*COPIES_PER_LINK+lane)*SLOT_W +: SLOT_W];
          end
        end
      end
      assign copy_hit = |copy_match;

      // Pick lane j always names a register of slice j, so only the low six
      // bits are kept. An assertion below guards this.
      assign pick_hit = pick_valid_q[SLICE]
                        && pick_index_q[SLICE*SLICE_W +: SLICE_W] == SLICE_W'(p);

      // replay home set
      for (genvar lane = 0; lane < LANES; lane++) begin : g_home
        assign home_match[lane] = rep_home_valid[lane]
                                  && rep_home_preg[lane*PREG_W +: PREG_W] == PREG_W'(p);
      end
      assign home_hit = |home_match;

      // A clear wins over a copy set in the same cycle. At worst this sends
      // one copy that is not needed, where the other order could omit a
      // needed one.
      assign current       = (other || copy_hit) && !pick_hit;
      assign current_group = (group_bit || (copy_hit && copy_group_q)) && !pick_hit;

      // restore
      assign restore_group = rep_restore_data[2*p+HOME] || (group_bit && group_live);
      assign restore_kept  = restore_group && {1'b0, slot} < rep_restore_keep;

      // The replay home set clears a kept slot's new register unless a copy
      // that the squash keeps set it, because its snapshot bit can be left
      // from the register's previous life.
      always_comb begin
        other_next = current;
        group_next = current_group;
        if (rep_restore) begin
          other_next = current && (rep_restore_data[2*p+1-HOME] || restore_kept);
          group_next = restore_kept || (copy_hit && copy_group_q);
        end else if (group_start) begin
          group_next = 1'b0;
        end
        other_next = other_next && !(home_hit && !current_group);
      end

      always_ff @(posedge clk) begin
        if (reset) begin
          other     <= 1'b0;
          group_bit <= 1'b0;
          slot      <= '0;
        end else begin
          other     <= other_next;
          group_bit <= group_next;
          if (copy_hit) begin
            slot <= copy_slot;
          end
        end
      end

      assign other_q[p] = other;

      // snapshot word
      assign rep_snap[2*p+HOME]   = current && current_group;
      assign rep_snap[2*p+1-HOME] = current && !current_group;
    end else begin : g_unused
      assign other_q[p]      = 1'b1;
      assign rep_snap[2*p]   = 1'b0;
      assign rep_snap[2*p+1] = 1'b0;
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
