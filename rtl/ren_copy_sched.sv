// ============================================================================
// ren_copy_sched.sv
// Copy selection and loads of the links
// ============================================================================

module ren_copy_sched
  import anole_ren_pkg::*;
(
  input  logic                                     clk,
  input  logic                                     reset,

  // bundle in the rename output register
  input  logic                                     rn_valid,
  input  logic [LANES-1:0]                         rn_slot_valid,
  input  logic [LANES-1:0]                         rn_slot_cluster,
  input  logic [LANES*REN_UOP_W-1:0]               rn_uop,
  input  logic [LANES*SRCS-1:0]                    rn_src_local,
  output logic                                     cs_ready,

  // flush
  input  logic                                     flush,
  input  logic [CKPT_W-1:0]                        flush_ckpt,
  input  logic [3:0]                               flush_keep,
  input  logic [CKPT_W-1:0]                        flush_tail,
  input  logic                                     rep_restore,

  // replica
  output logic [LANES-1:0]                         lookup_cluster,
  output logic [LANES*SRCS*(PREG_W-1)-1:0]         lookup_index,
  input  logic [LANES*SRCS-1:0]                    lookup_present,
  output logic [2*COPIES_PER_LINK-1:0]             copy_set_valid,
  output logic [2*COPIES_PER_LINK*(PREG_W-1)-1:0]  copy_set_preg,
  output logic [2*COPIES_PER_LINK*3-1:0]           copy_set_slot,
  output logic                                     copy_set_group,
  output logic                                     group_start,
  output logic                                     group_live,
  output logic                                     snap_write,
  output logic [CKPT_W-1:0]                        snap_entry,

  // wait entries, index is the cluster
  input  logic [CLUSTERS-1:0]                      cw_open,
  input  logic [CLUSTERS-1:0]                      cw_entry,
  output logic [CLUSTERS-1:0]                      cw_load,
  output logic [CLUSTERS*LINK_LANES-1:0]           cw_lanes,
  output logic [CLUSTERS*LINK_LANES*REN_UOP_W-1:0] cw_uop,

  // copy links, index is the home cluster
  input  logic [CLUSTERS-1:0]                      copy_open,
  output logic [CLUSTERS-1:0]                      copy_load,
  output logic [CLUSTERS*COPIES_PER_LINK-1:0]      copy_lanes,
  output logic [CLUSTERS*COPIES_PER_LINK*C_PROD-1:0] copy_op,
  output logic [CLUSTERS*COPIES_PER_LINK-1:0]      copy_local,
  output logic [CLUSTERS-1:0]                      copy_entry
);

  localparam int SOURCES    = LANES * SRCS;
  localparam int SRC_STRIDE = R_PSRC1 - R_PSRC0;
  localparam int AGE_INGRP  = R_AGE_IN - R_AGE_CK;
  localparam int AGE_SLOT   = R_AGE_SLOT - R_AGE_CK;
  localparam int SLOT_W     = AGE_W - AGE_SLOT;

  function automatic logic younger(
    input logic [AGE_W-1:0]  age,
    input logic [CKPT_W-1:0] point,
    input logic [3:0]        keep,
    input logic [CKPT_W-1:0] tail
  );
    logic [CKPT_W-1:0] age_after;
    logic [CKPT_W-1:0] tail_after;
    logic              same_entry;

    age_after  = age[CKPT_W-1:0] - point - 1'b1;
    tail_after = tail - point - 1'b1;
    same_entry = age[CKPT_W-1:0] == point
                 && (!age[AGE_INGRP] || {1'b0, age[AGE_SLOT +: SLOT_W]} >= keep);
    younger    = same_entry || age_after < tail_after;
  endfunction

  logic [LANES-1:0]                  kill_q;
  logic [LANES-1:0]                  kill_before;
  logic [LANES-1:0]                  slot_live;
  logic [LANES-1:0]                  slot_younger;
  logic [AGE_W-1:0]                  age [LANES];
  logic [PREG_W-1:0]                 preg [SOURCES];
  logic [SOURCES-1:0]                remote;
  logic [SOURCES-1:0]                same_reg [SOURCES];
  logic [SOURCES-1:0]                first_remote;
  logic [SOURCES-1:0]                local_sent_q;
  logic [SOURCES-1:0]                local_sent_before;
  logic [SOURCES-1:0]                local_sent;
  logic                              taken_q;
  logic [SOURCES-1:0]                copy_picked [CLUSTERS];
  logic [SOURCES-1:0]                missing;
  logic [SOURCES-1:0]                need [CLUSTERS];
  logic [SOURCES-1:0]                pick_first [CLUSTERS];
  logic [SOURCES-1:0]                pick_second [CLUSTERS];
  logic [CLUSTERS-1:0]               need_one;
  logic [CLUSTERS-1:0]               need_two;
  logic [CLUSTERS-1:0]               need_more;
  logic [C_PROD-1:0]                 op_first [CLUSTERS];
  logic [C_PROD-1:0]                 op_second [CLUSTERS];
  logic [CLUSTERS-1:0]               local_first;
  logic [CLUSTERS-1:0]               local_second;
  logic [CLUSTERS-1:0]               has_link;
  logic [CLUSTERS-1:0]               lane_overflow;
  logic                              go;
  logic                              done;

  // bundle fields
  assign lookup_cluster = rn_slot_cluster;
  assign slot_live = {LANES{rn_valid}} & rn_slot_valid & ~kill_before;

  always_comb begin
    for (int slot = 0; slot < LANES; slot++) begin
      age[slot]          = rn_uop[slot*REN_UOP_W+R_AGE_CK +: AGE_W];
      slot_younger[slot] = younger(age[slot], flush_ckpt, flush_keep, flush_tail);
      for (int n = 0; n < SRCS; n++) begin
        preg[slot*SRCS+n]   = rn_uop[slot*REN_UOP_W+R_PSRC0+n*SRC_STRIDE +: PREG_W];
        remote[slot*SRCS+n] = slot_live[slot]
                              && rn_uop[slot*REN_UOP_W+R_SRC0_V+n*SRC_STRIDE]
                              && !rn_uop[slot*REN_UOP_W+R_SRC0_Z+n*SRC_STRIDE]
                              && preg[slot*SRCS+n][PREG_W-1] != rn_slot_cluster[slot];
        lookup_index[(slot*SRCS+n)*(PREG_W-1) +: PREG_W-1] = preg[slot*SRCS+n][PREG_W-2:0];
      end
    end
  end

  // Merge by register. The first source of a register in slot order stands for
  // all of them, so it carries the age of the lowest-numbered consumer. This
  // uses the bundle fields only and settles while the look-up runs.
  always_comb begin
    for (int source = 0; source < SOURCES; source++) begin
      for (int earlier = 0; earlier < SOURCES; earlier++) begin
        same_reg[source][earlier] = earlier < source
                                    && remote[earlier]
                                    && preg[earlier] == preg[source]
                                    && rn_src_local[earlier] == rn_src_local[source];
      end
      first_remote[source] = remote[source] && !(|same_reg[source]);
    end
  end

  // needs by direction
  assign missing = (rn_src_local & ~local_sent_before) | (~rn_src_local & ~lookup_present);

  always_comb begin
    for (int home = 0; home < CLUSTERS; home++) begin
      for (int source = 0; source < SOURCES; source++) begin
        need[home][source] = first_remote[source]
                             && missing[source]
                             && preg[source][PREG_W-1] == home[0];
      end
    end
  end

  // first two needs of each direction
  always_comb begin
    for (int home = 0; home < CLUSTERS; home++) begin
      logic seen_one;
      logic seen_two;
      logic seen_more;

      seen_one  = 1'b0;
      seen_two  = 1'b0;
      seen_more = 1'b0;
      for (int source = 0; source < SOURCES; source++) begin
        pick_first[home][source]  = need[home][source] && !seen_one;
        pick_second[home][source] = need[home][source] && seen_one && !seen_two;
        seen_more = seen_more || (need[home][source] && seen_two);
        seen_two  = seen_two || (need[home][source] && seen_one);
        seen_one  = seen_one || need[home][source];
      end
      need_one[home]  = seen_one;
      need_two[home]  = seen_two;
      need_more[home] = seen_more;
    end
  end

  always_comb begin
    for (int home = 0; home < CLUSTERS; home++) begin
      op_first[home]  = '0;
      op_second[home] = '0;
      for (int source = 0; source < SOURCES; source++) begin
        if (pick_first[home][source]) begin
          op_first[home] = op_first[home] | {age[source/SRCS], preg[source]};
        end
        if (pick_second[home][source]) begin
          op_second[home] = op_second[home] | {age[source/SRCS], preg[source]};
        end
      end
    end
  end

  always_comb begin
    for (int home = 0; home < CLUSTERS; home++) begin
      local_first[home]  = |(pick_first[home] & rn_src_local);
      local_second[home] = |(pick_second[home] & rn_src_local);
    end
  end

  // ---------------------------------------------------------------- progress
  always_comb begin
    for (int cluster = 0; cluster < CLUSTERS; cluster++) begin
      has_link[cluster] = 1'b0;
      for (int slot = 0; slot < LANES; slot++) begin
        if (slot_live[slot] && rn_slot_cluster[slot] == cluster[0]) begin
          has_link[cluster] = 1'b1;
        end
      end
    end
  end

  // The bundle and its copies go only when every wait entry that it needs is
  // free or leaving and every copy link that it uses has an empty skid
  // register. Both come from registered state, so no ready input reaches CS.
  always_comb begin
    go = rn_valid && !flush;
    for (int cluster = 0; cluster < CLUSTERS; cluster++) begin
      if (has_link[cluster] && !cw_open[cluster]) begin
        go = 1'b0;
      end
    end
    for (int home = 0; home < CLUSTERS; home++) begin
      if (need_one[home] && !copy_open[home]) begin
        go = 1'b0;
      end
    end
  end

  assign done     = !(|need_more);
  assign cs_ready = !flush && (!rn_valid || (go && done));

  // copy loads
  always_comb begin
    for (int home = 0; home < CLUSTERS; home++) begin
      copy_load[home]                                            = go && need_one[home];
      copy_lanes[home*COPIES_PER_LINK +: COPIES_PER_LINK]        = {need_two[home], 1'b1};
      copy_op[home*COPIES_PER_LINK*C_PROD +: COPIES_PER_LINK*C_PROD] = {op_second[home], op_first[home]};
      copy_local[home*COPIES_PER_LINK +: COPIES_PER_LINK]        = {local_second[home], local_first[home]};
      copy_entry[home]                                           = cw_entry[1-home];
    end
  end

  // replica set at the load edge
  always_comb begin
    for (int home = 0; home < CLUSTERS; home++) begin
      copy_set_valid[home*COPIES_PER_LINK]     = copy_load[home];
      copy_set_valid[home*COPIES_PER_LINK+1]   = copy_load[home] && need_two[home];
      copy_set_preg[home*COPIES_PER_LINK*(PREG_W-1) +: PREG_W-1]     = op_first[home][PREG_W-2:0];
      copy_set_preg[(home*COPIES_PER_LINK+1)*(PREG_W-1) +: PREG_W-1] = op_second[home][PREG_W-2:0];
      copy_set_slot[home*COPIES_PER_LINK*3 +: 3]     = op_first[home][PREG_W+AGE_SLOT +: 3];
      copy_set_slot[(home*COPIES_PER_LINK+1)*3 +: 3] = op_second[home][PREG_W+AGE_SLOT +: 3];
    end
  end

  // ---------------------------------------------------------------- group snapshot
  // The replica snapshot of a checkpoint group is written in the cycle after
  // each of its bundles leaves CS. group_start marks the first cycle in
  // which a new group is here, and the replica then starts to collect the
  // group's own copies. A flush keeps the tracked group only when it is the
  // restored one, and group_live tells the restore that the replica's group
  // marks still belong to it.
  logic              bundle_group;
  logic [CKPT_W-1:0] bundle_entry;
  logic              group_valid_q;
  logic [CKPT_W-1:0] group_entry_q;
  logic              group_live_q;
  logic [CKPT_W-1:0] restore_entry_q;
  logic              snap_write_q;
  logic [CKPT_W-1:0] snap_entry_q;

  always_comb begin
    bundle_group = 1'b0;
    bundle_entry = '0;
    for (int slot = 0; slot < LANES; slot++) begin
      if (slot_live[slot] && age[slot][AGE_INGRP]) begin
        bundle_group = 1'b1;
        bundle_entry = bundle_entry | age[slot][CKPT_W-1:0];
      end
    end
  end

  assign group_start    = bundle_group && !flush && (!group_valid_q || bundle_entry != group_entry_q);
  assign copy_set_group = bundle_group;
  assign group_live     = group_live_q;
  assign snap_write     = snap_write_q;
  assign snap_entry     = snap_entry_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      group_valid_q   <= 1'b0;
      group_entry_q   <= '0;
      group_live_q    <= 1'b0;
      restore_entry_q <= '0;
      snap_write_q    <= 1'b0;
      snap_entry_q    <= '0;
    end else begin
      logic              valid;
      logic [CKPT_W-1:0] entry;

      valid = group_valid_q;
      entry = group_entry_q;
      if (rep_restore) begin
        valid = 1'b1;
        entry = restore_entry_q;
      end
      if (group_start) begin
        valid = 1'b1;
        entry = bundle_entry;
      end
      if (flush) begin
        valid           = valid && entry == flush_ckpt;
        group_live_q    <= valid;
        restore_entry_q <= flush_ckpt;
      end
      group_valid_q <= valid;
      group_entry_q <= entry;
      snap_write_q  <= go && done && bundle_group;
      snap_entry_q  <= bundle_entry;
    end
  end

  // A source allocated in the bundle is taken as home only, so the replica bit
  // set by its own copy cannot mark it present. Copies loaded for such sources
  // while the bundle waits are remembered here, or they would be sent again in
  // every cycle.
  always_comb begin
    for (int home = 0; home < CLUSTERS; home++) begin
      copy_picked[home] = pick_first[home] | pick_second[home];
    end
    for (int source = 0; source < SOURCES; source++) begin
      local_sent[source] = 1'b0;
      for (int home = 0; home < CLUSTERS; home++) begin
        if (copy_load[home] && (copy_picked[home][source] || |(same_reg[source] & copy_picked[home]))) begin
          local_sent[source] = 1'b1;
        end
      end
    end
  end

  // The marks and the flush mask are dropped in the cycle after the bundle
  // leaves, by a registered copy of cs_ready, which keeps the late handshake
  // off their inputs.
  assign local_sent_before = local_sent_q & ~{SOURCES{taken_q}};
  assign kill_before       = kill_q & ~{LANES{taken_q}};

  always_ff @(posedge clk) begin
    if (reset) begin
      local_sent_q <= '0;
      taken_q      <= 1'b0;
      kill_q       <= '0;
    end else begin
      local_sent_q <= local_sent_before | (local_sent & rn_src_local);
      taken_q      <= cs_ready;
      if (flush) begin
        kill_q <= kill_before | (slot_younger & rn_slot_valid & {LANES{rn_valid}});
      end else begin
        kill_q <= kill_before;
      end
    end
  end

  // ---------------------------------------------------------------- wait entry loads
  always_comb begin
    for (int cluster = 0; cluster < CLUSTERS; cluster++) begin
      cw_load[cluster] = go && done && has_link[cluster];
    end
  end

  // Each link takes its cluster's slots in slot order. The rank is kept one-hot.
  always_comb begin
    for (int cluster = 0; cluster < CLUSTERS; cluster++) begin
      logic [LINK_LANES:0] rank;

      rank = {{LINK_LANES{1'b0}}, 1'b1};
      lane_overflow[cluster] = 1'b0;
      for (int lane = 0; lane < LINK_LANES; lane++) begin
        cw_lanes[cluster*LINK_LANES+lane]                        = 1'b0;
        cw_uop[(cluster*LINK_LANES+lane)*REN_UOP_W +: REN_UOP_W] = '0;
      end
      for (int slot = 0; slot < LANES; slot++) begin
        if (slot_live[slot] && rn_slot_cluster[slot] == cluster[0]) begin
          for (int lane = 0; lane < LINK_LANES; lane++) begin
            if (rank[lane]) begin
              cw_lanes[cluster*LINK_LANES+lane] = 1'b1;
              cw_uop[(cluster*LINK_LANES+lane)*REN_UOP_W +: REN_UOP_W] =
                cw_uop[(cluster*LINK_LANES+lane)*REN_UOP_W +: REN_UOP_W]
                | rn_uop[slot*REN_UOP_W +: REN_UOP_W];
            end
          end
          lane_overflow[cluster] = lane_overflow[cluster] || rank[LINK_LANES];
          rank = rank << 1;
        end
      end
    end
  end

  // checks
  bundle_fits_links : assume property (
    @(posedge clk) disable iff (reset)
    !rn_valid || !(|lane_overflow)
  );

endmodule
