// ============================================================================
// ren_rename.sv
// Rename stage with map, allocation, tags and snapshots
// ============================================================================

module ren_rename
  import anole_ren_pkg::*;
(
  input  logic                              clk,
  input  logic                              reset,
  input  logic                              scan_en,

  // from the idiom detector
  input  logic                              id_valid,
  input  logic [LANES-1:0]                  id_lane_valid,
  input  logic [LANES*D_RSVD-1:0]           id_uop,
  input  logic [LANES-1:0]                  id_bundle,
  input  logic                              id_split,
  input  logic                              id_branch,
  input  logic [LANES-1:0]                  id_zero,
  input  logic [LANES-1:0]                  id_move,
  input  logic [LANES-1:0]                  id_margin,
  input  logic [4*28-1:0]                   id_override,
  output logic                              id_done,
  output logic                              id_keep,
  output logic [AREGS*10-1:0]               map_flat,

  // free queues
  input  logic [4:0]                        fq_count0,
  input  logic [4:0]                        fq_count1,
  input  logic [LINK_LANES*PREG_W-1:0]      fq_head0,
  input  logic [LINK_LANES*PREG_W-1:0]      fq_head1,
  output logic [2:0]                        fq_pop0,
  output logic [2:0]                        fq_pop1,

  // checkpoints
  input  logic                              ck_avail,
  input  logic [CKPT_W-1:0]                 ck_next,
  input  logic [CKPT_W-1:0]                 ck_latest,
  output logic                              ck_alloc,

  // alias requests, registered by the state unit
  output logic [MOVES_PER_GROUP-1:0]        alias_valid,
  output logic [MOVES_PER_GROUP*PREG_W-1:0] alias_preg,

  // map snapshot and restore
  output logic                              map_snap_we,
  output logic [CKPT_W-1:0]                 map_snap_id,
  output logic [455:0]                      map_snap_data,
  input  logic                              map_restore,
  input  logic [455:0]                      map_restore_data,
  input  logic [3:0]                        map_restore_keep,
  input  logic                              flush,
  input  logic [CKPT_W-1:0]                 flush_ckpt,
  input  logic [3:0]                        flush_keep,
  input  logic [CKPT_W-1:0]                 flush_tail,
  output logic [1:0]                        tail_named,
  input  logic                              busy,
  input  logic                              squash,

  // to the copy scheduler
  output logic                              rn_valid,
  output logic [LANES-1:0]                  rn_slot_valid,
  output logic [LANES-1:0]                  rn_slot_cluster,
  output logic [LANES*REN_UOP_W-1:0]        rn_uop,
  output logic [LANES*SRCS-1:0]             rn_src_local,
  input  logic                              cs_ready,

  // events
  output logic                              renamed,
  output logic [3:0]                        bundle_uops,
  output logic [2:0]                        bundle_moves,
  output logic [3:0]                        bundle_zeros,
  output logic                              stall_free,
  output logic                              stall_ckpt
);

  localparam int PAIRS  = LANES * (LANES - 1) / 2;
  localparam int BODY_W = REN_UOP_W - 3;

  function automatic int pair(input int slot, input int earlier);
    pair = slot * (slot - 1) / 2 + earlier;
  endfunction

  // Younger than the squash point: the tag names the point's entry outside
  // its kept lanes, or an entry allocated after it.
  function automatic logic younger(
    input logic [CKPT_W-1:0] ckpt,
    input logic              ingrp,
    input int                slot,
    input logic [CKPT_W-1:0] point,
    input logic [3:0]        keep,
    input logic [CKPT_W-1:0] tail
  );
    logic [CKPT_W-1:0] ckpt_after;
    logic [CKPT_W-1:0] tail_after;
    ckpt_after = ckpt - point - 1'b1;
    tail_after = tail - point - 1'b1;
    younger    = (ckpt == point && (!ingrp || slot >= int'(keep))) || ckpt_after < tail_after;
  endfunction

  // ---------------------------------------------------------------- aliases and ranks
  // The first four move candidates of the group in lane order that pass the
  // margin check are aliased, and each takes the alias port of its order.
  // Every other writer that is not a zeroing idiom allocates. Its rank counts
  // the allocating slots of its cluster before it in its bundle, one-hot.
  // Both counts are formed as flat thresholds, not as a chain of adders,
  // because they lead the map loop through the head select.
  function automatic logic [MOVES_PER_GROUP:1] at_least(input logic [LANES-1:0] bits);
    at_least = '0;
    for (int first = 0; first < LANES; first++) begin
      at_least[1] = at_least[1] | bits[first];
      for (int second = first + 1; second < LANES; second++) begin
        at_least[2] = at_least[2] | (bits[first] & bits[second]);
        for (int third = second + 1; third < LANES; third++) begin
          at_least[3] = at_least[3] | (bits[first] & bits[second] & bits[third]);
          for (int fourth = third + 1; fourth < LANES; fourth++) begin
            at_least[4] = at_least[4] | (bits[first] & bits[second] & bits[third] & bits[fourth]);
          end
        end
      end
    end
  endfunction

  logic [LANES-1:0] candidate;
  logic [LANES-1:0] aliased;
  logic [LANES-1:0] allocates;
  logic [1:0]       alias_port [LANES];
  logic [3:0]       slot_rank [LANES];

  assign candidate = id_move & id_margin;

  always_comb begin
    logic [MOVES_PER_GROUP:1] earlier;
    for (int lane = 0; lane < LANES; lane++) begin
      earlier          = at_least(candidate & LANES'((1 << lane) - 1));
      aliased[lane]    = candidate[lane] && !earlier[4];
      alias_port[lane] = {earlier[2], (earlier[1] && !earlier[2]) || (earlier[3] && !earlier[4])};
    end
  end

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      allocates[lane] = id_lane_valid[lane] && id_uop[lane*D_RSVD+D_DST_V] && !id_zero[lane] && !aliased[lane];
    end
  end

  always_comb begin
    logic [LANES-1:0]         peers;
    logic [MOVES_PER_GROUP:1] earlier;
    for (int lane = 0; lane < LANES; lane++) begin
      peers = '0;
      for (int other = 0; other < lane; other++) begin
        peers[other] = allocates[other]
                       && id_uop[other*D_RSVD+D_CLUSTER] == id_uop[lane*D_RSVD+D_CLUSTER]
                       && id_bundle[other] == id_bundle[lane];
      end
      earlier         = at_least(peers);
      slot_rank[lane] = {earlier[3] && !earlier[4], earlier[2] && !earlier[3], earlier[1] && !earlier[2], !earlier[1]};
      if (!allocates[lane]) begin
        slot_rank[lane] = 4'b0000;
      end
    end
  end

  // ---------------------------------------------------------------- bundle control
  logic              second_q;
  logic [LANES-1:0]  kept_q;
  logic [LANES-1:0]  in_bundle;
  logic [3:0]        need0;
  logic [3:0]        need1;
  logic              free_ok;
  logic              needs_ckpt;
  logic              ckpt_ok;
  logic              skid_valid_q;
  logic              fire;
  logic              last_bundle;
  logic              rn_valid_q;
  logic [CKPT_W-1:0] group_ckpt_q;

  assign in_bundle = id_lane_valid & kept_q & (second_q ? id_bundle : ~id_bundle);

  // Ranks are dense from 0, so bit k of a cluster's need is set when some slot
  // of the bundle holds rank k, which gives the need as a thermometer code.
  always_comb begin
    need0 = '0;
    need1 = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (in_bundle[lane] && id_uop[lane*D_RSVD+D_CLUSTER]) begin
        need1 = need1 | slot_rank[lane];
      end else if (in_bundle[lane]) begin
        need0 = need0 | slot_rank[lane];
      end
    end
  end

  always_comb begin
    free_ok = 1'b1;
    for (int rank = 0; rank < LINK_LANES; rank++) begin
      if ((need0[rank] && fq_count0 <= 5'(rank)) || (need1[rank] && fq_count1 <= 5'(rank))) begin
        free_ok = 1'b0;
      end
    end
  end

  assign needs_ckpt  = !second_q && id_branch;
  assign ckpt_ok     = !needs_ckpt || ck_avail;
  // The registered squash strobe stands in for flush here: it comes from a
  // flip-flop, while flush settles late, and an ignored squash costs one cycle.
  assign fire        = id_valid && !skid_valid_q && free_ok && ckpt_ok && !squash && !busy;
  assign last_bundle = !id_split || second_q;
  assign id_done     = fire && last_bundle;

  // A squash that names the group's own entry may keep lanes of a second
  // bundle that still waits here. Those lanes stay and are renamed once the
  // restore has put the map back to the end of the first bundle.
  logic [LANES-1:0] keep_lanes;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      keep_lanes[lane] = !younger(group_ckpt_q, id_branch, lane, flush_ckpt, flush_keep, flush_tail);
    end
  end

  assign id_keep = second_q && |(in_bundle & keep_lanes);

  always_ff @(posedge clk) begin
    if (reset) begin
      second_q <= 1'b0;
      kept_q   <= '1;
    end else if (flush) begin
      second_q <= id_keep;
      kept_q   <= id_keep ? kept_q & keep_lanes : '1;
    end else if (fire) begin
      second_q <= !last_bundle;
      kept_q   <= '1;
    end
  end

  assign fq_pop0  = fire ? 3'(need0[0]) + 3'(need0[1]) + 3'(need0[2]) + 3'(need0[3]) : 3'd0;
  assign fq_pop1  = fire ? 3'(need1[0]) + 3'(need1[1]) + 3'(need1[2]) + 3'(need1[3]) : 3'd0;
  assign ck_alloc = fire && needs_ckpt;

  // ---------------------------------------------------------------- age tag
  logic [CKPT_W-1:0] tag_ckpt;
  logic              tag_ingrp;

  assign tag_ckpt  = second_q ? group_ckpt_q : (id_branch ? ck_next : ck_latest);
  assign tag_ingrp = id_branch;

  always_ff @(posedge clk) begin
    if (reset) begin
      group_ckpt_q <= '0;
    end else if (fire && !second_q) begin
      group_ckpt_q <= tag_ckpt;
    end
  end

  // ---------------------------------------------------------------- free-queue heads
  logic [LANES*PREG_W-1:0] head;

  always_comb begin
    logic [LINK_LANES*PREG_W-1:0] heads;
    logic [PREG_W-1:0]            pick;
    for (int lane = 0; lane < LANES; lane++) begin
      heads = id_uop[lane*D_RSVD+D_CLUSTER] ? fq_head1 : fq_head0;
      pick  = '0;
      for (int rank = 0; rank < LINK_LANES; rank++) begin
        if (slot_rank[lane][rank]) begin
          pick = pick | heads[rank*PREG_W +: PREG_W];
        end
      end
      head[lane*PREG_W +: PREG_W] = pick;
    end
  end

  // ---------------------------------------------------------------- last writers
  // A slot is superseded when a later slot of the bundle reads it as the old
  // mapping of the same destination. Working from the live lanes keeps this
  // right when a squash trims the bundle.
  logic [LANES-1:0] last_writer;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      last_writer[lane] = in_bundle[lane] && id_uop[lane*D_RSVD+D_DST_V];
      for (int later = lane + 1; later < LANES; later++) begin
        if (in_bundle[later] && id_uop[later*D_RSVD+D_DST_V]
            && id_override[3*PAIRS + pair(later, lane)]) begin
          last_writer[lane] = 1'b0;
        end
      end
    end
  end

  // ---------------------------------------------------------------- map
  logic [LANES*SRCS*10-1:0] src_mapping;
  logic [LANES*10-1:0]      old_mapping;
  logic [LANES*10-1:0]      new_mapping;

  ren_map u_map (
    .clk           (clk),
    .reset         (reset),
    .slot_uop      (id_uop),
    .slot_override (id_override),
    .slot_zero     (id_zero),
    .slot_alias    (aliased),
    .slot_head     (head),
    .slot_last     (last_writer),
    .write         (fire),
    .src_mapping   (src_mapping),
    .old_mapping   (old_mapping),
    .new_mapping   (new_mapping),
    .map_flat      (map_flat),
    .restore       (map_restore),
    .restore_data  (map_restore_data),
    .restore_keep  (map_restore_keep)
  );

  // ---------------------------------------------------------------- renamed micro-ops
  logic [LANES*BODY_W-1:0] body;
  logic [LANES*SRCS-1:0]   src_local;

  localparam int SRC_REG   [SRCS] = '{R_PSRC0, R_PSRC1, R_PSRC2};
  localparam int SRC_ZERO  [SRCS] = '{R_SRC0_Z, R_SRC1_Z, R_SRC2_Z};
  localparam int SRC_VALID [SRCS] = '{R_SRC0_V, R_SRC1_V, R_SRC2_V};

  always_comb begin
    logic [BODY_W-1:0] uop;
    logic [9:0]        mapping;
    logic              source_valid;
    logic              dst_valid;
    for (int lane = 0; lane < LANES; lane++) begin
      uop = '0;

      // sources
      for (int n = 0; n < SRCS; n++) begin
        source_valid = id_uop[lane*D_RSVD+D_SRC0_V+6*n];
        mapping      = src_mapping[(lane*SRCS+n)*10 +: 10];
        if (source_valid) begin
          uop[SRC_REG[n] +: PREG_W] = mapping[PREG_W-1:0];
          uop[SRC_ZERO[n]]          = mapping[9];
        end
        uop[SRC_VALID[n]] = source_valid;
      end

      // destination and old mapping
      dst_valid = id_uop[lane*D_RSVD+D_DST_V];
      if (dst_valid) begin
        uop[R_PDST +: PREG_W] = new_mapping[lane*10 +: PREG_W];
        uop[R_DST_Z]          = new_mapping[lane*10+9];
        uop[R_DST_A]          = aliased[lane];
        uop[R_OLD +: PREG_W]  = old_mapping[lane*10 +: PREG_W];
        uop[R_OLD_Z]          = old_mapping[lane*10+9];
      end
      uop[R_DST_V] = dst_valid;

      // age tag and payload, shifted down over the slot field
      uop[R_AGE_CK +: CKPT_W] = tag_ckpt;
      uop[R_AGE_IN]           = tag_ingrp;
      uop[R_BRANCH-3]         = id_uop[lane*D_RSVD+D_BRANCH];
      uop[R_CLASS-3 +: 4]     = id_uop[lane*D_RSVD+D_CLASS +: 4];
      uop[R_OP-3 +: OP_W]     = id_uop[lane*D_RSVD+D_OP +: OP_W];
      body[lane*BODY_W +: BODY_W] = uop;
    end
  end

  always_comb begin
    logic allocated;
    for (int lane = 0; lane < LANES; lane++) begin
      for (int n = 0; n < SRCS; n++) begin
        allocated = 1'b0;
        for (int earlier = 0; earlier < lane; earlier++) begin
          if (id_override[n*PAIRS + pair(lane, earlier)] && allocates[earlier]) begin
            allocated = 1'b1;
          end
        end
        src_local[lane*SRCS+n] = allocated && id_uop[lane*D_RSVD+D_SRC0_V+6*n];
      end
    end
  end

  // ---------------------------------------------------------------- output register
  // A skid entry behind the output register lets RN rename without waiting
  // for cs_ready, which settles late in the cycle, so the handshake stays off
  // the map loop, the pops and the stages behind. Only the clock enables of
  // the two registers depend on it.
  localparam int OUT_W = LANES + LANES*BODY_W + LANES*SRCS;

  logic [OUT_W-1:0] renamed_bundle;
  logic [OUT_W-1:0] out_q;
  logic [OUT_W-1:0] skid_q;
  logic [LANES-1:0] out_slots_q;
  logic [LANES-1:0] skid_slots_q;
  logic [LANES-1:0] out_survive;
  logic [LANES-1:0] skid_survive;
  logic             out_open;
  logic             out_load;
  logic             skid_load;
  logic             out_clk;
  logic             skid_clk;

  always_comb begin
    logic [LANES-1:0] cluster;
    for (int lane = 0; lane < LANES; lane++) begin
      cluster[lane] = id_uop[lane*D_RSVD+D_CLUSTER];
    end
    renamed_bundle = {src_local, body, cluster};
  end

  // The skid entry takes every renamed bundle, which keeps cs_ready off its
  // clock enable. It is only counted as full when the output register is not
  // free, and RN does not rename while it is.
  assign skid_load = fire;

  // A flush keeps the slots that are older than the point. These can only be
  // lanes of the squashed entry's own group, held before the copy scheduler.
  always_comb begin
    logic [BODY_W-1:0] out_uop;
    logic [BODY_W-1:0] skid_uop;
    for (int lane = 0; lane < LANES; lane++) begin
      out_uop  = out_q[LANES+lane*BODY_W +: BODY_W];
      skid_uop = skid_q[LANES+lane*BODY_W +: BODY_W];
      out_survive[lane] = out_slots_q[lane]
                          && !younger(out_uop[R_AGE_CK +: CKPT_W], out_uop[R_AGE_IN], lane,
                                      flush_ckpt, flush_keep, flush_tail);
      skid_survive[lane] = skid_slots_q[lane]
                           && !younger(skid_uop[R_AGE_CK +: CKPT_W], skid_uop[R_AGE_IN], lane,
                                       flush_ckpt, flush_keep, flush_tail);
    end
  end

  // cs_ready settles last in the cycle, so the next state is formed for both of
  // its values and it only selects between them. The copy scheduler takes
  // nothing in a flush cycle.
  logic [1:0]       load_if;
  logic [1:0]       valid_if;
  logic [1:0]       skid_valid_if;
  logic [LANES-1:0] slots_if [2];
  logic             rn_valid_next;
  logic             skid_valid_next;
  logic [LANES-1:0] out_slots_next;

  always_comb begin
    for (int taken = 0; taken < 2; taken++) begin
      load_if[taken]       = (!rn_valid_q || taken == 1) && (skid_valid_q || fire) && !flush;
      valid_if[taken]      = (rn_valid_q && taken == 0) || skid_valid_q || fire;
      skid_valid_if[taken] = (skid_valid_q || fire) && rn_valid_q && taken == 0;
      slots_if[taken]      = out_slots_q;
      if (load_if[taken]) begin
        slots_if[taken] = skid_valid_q ? skid_slots_q : in_bundle;
      end
      if (flush) begin
        valid_if[taken]      = rn_valid_q && |out_survive;
        skid_valid_if[taken] = skid_valid_q && |skid_survive;
        slots_if[taken]      = out_survive;
      end
    end
  end

  assign out_open = load_if[1];

  assign out_load = cs_ready ? load_if[1] : load_if[0];

  assign rn_valid_next   = cs_ready ? valid_if[1] : valid_if[0];
  assign skid_valid_next = cs_ready ? skid_valid_if[1] : skid_valid_if[0];
  assign out_slots_next  = cs_ready ? slots_if[1] : slots_if[0];

  always_ff @(posedge clk) begin
    if (reset) begin
      rn_valid_q   <= 1'b0;
      skid_valid_q <= 1'b0;
      out_slots_q  <= '0;
      skid_slots_q <= '0;
    end else begin
      rn_valid_q   <= rn_valid_next;
      skid_valid_q <= skid_valid_next;
      out_slots_q  <= out_slots_next;
      if (flush) begin
        skid_slots_q <= skid_survive;
      end else if (skid_load) begin
        skid_slots_q <= in_bundle;
      end
    end
  end

  // The gate opens for either value of cs_ready, and the register takes
  // cs_ready at its hold mux. The gate sees its clock one subtree early, too
  // early for the handshake.
  ren_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_open || reset),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  ren_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load || reset),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge out_clk) begin
    if (reset) begin
      out_q <= '0;
    end else if (out_load) begin
      out_q <= skid_valid_q ? skid_q : renamed_bundle;
    end
  end

  always_ff @(posedge skid_clk) begin
    if (reset) begin
      skid_q <= '0;
    end else begin
      skid_q <= renamed_bundle;
    end
  end

  // held bundles that name the tail entry or the one after it
  always_comb begin
    logic [CKPT_W-1:0] out_ckpt;
    logic [CKPT_W-1:0] skid_ckpt;
    out_ckpt  = out_q[LANES+R_AGE_CK +: CKPT_W];
    skid_ckpt = skid_q[LANES+R_AGE_CK +: CKPT_W];
    for (int step = 0; step < 2; step++) begin
      tail_named[step] = (rn_valid_q && out_ckpt == ck_next + CKPT_W'(step))
                         || (skid_valid_q && skid_ckpt == ck_next + CKPT_W'(step));
    end
  end

  // The slot field is the lane number, so it is not registered.
  always_comb begin
    logic [LANES*BODY_W-1:0] body_out;
    body_out = out_q[LANES +: LANES*BODY_W];
    for (int lane = 0; lane < LANES; lane++) begin
      rn_uop[lane*REN_UOP_W +: R_AGE_SLOT]   = body_out[lane*BODY_W +: R_AGE_SLOT];
      rn_uop[lane*REN_UOP_W+R_AGE_SLOT +: 3] = 3'(lane);
      rn_uop[lane*REN_UOP_W+R_BRANCH +: BODY_W-R_AGE_SLOT] =
        body_out[lane*BODY_W+R_AGE_SLOT +: BODY_W-R_AGE_SLOT];
    end
  end

  // The copy scheduler masks the younger slots of a held bundle in the flush
  // cycle itself.
  assign rn_valid        = rn_valid_q;
  assign rn_slot_valid   = out_slots_q;
  assign rn_slot_cluster = out_q[0 +: LANES];
  assign rn_src_local    = out_q[LANES+LANES*BODY_W +: LANES*SRCS];

  // ---------------------------------------------------------------- alias requests
  // The count slices register these at the rename edge. Allocations need no
  // request, because the state unit takes them from the heads that RN pops.
  logic [MOVES_PER_GROUP-1:0]        alias_hit;
  logic [MOVES_PER_GROUP*PREG_W-1:0] alias_reg;

  always_comb begin
    alias_hit = '0;
    alias_reg = '0;
    for (int port = 0; port < MOVES_PER_GROUP; port++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (in_bundle[lane] && aliased[lane] && int'(alias_port[lane]) == port
            && !new_mapping[lane*10+9]) begin
          alias_hit[port]                  = 1'b1;
          alias_reg[port*PREG_W +: PREG_W] = alias_reg[port*PREG_W +: PREG_W]
                                             | new_mapping[lane*10 +: PREG_W];
        end
      end
    end
  end

  assign alias_valid = {MOVES_PER_GROUP{fire}} & alias_hit;
  assign alias_preg  = alias_reg;

  // ---------------------------------------------------------------- map snapshot
  // Each bundle of a group with a checkpoint writes the entry in its own rename
  // cycle, so that a squash registered in the next cycle, whose macro read wins
  // over any write, finds the word complete. That squash can keep lanes of a
  // second bundle renamed in this cycle. The second bundle takes the map at
  // the start of the group and the first bundle's record from the hold
  // registers.
  //
  // A restore also writes its entry back, one cycle after the map is loaded,
  // with the record cut to the kept slots. The discarded slots must not come
  // back when a later squash names the same entry with a larger keep. The
  // hold registers carry that word, which is also what a kept second bundle
  // needs after the restore.
  //
  // A restore restarted in its load cycle writes nothing back. The flush has
  // already moved the entry register to the new point, and the old word
  // written there would bring back slots that the new point discards. The
  // old entry is either freed or read again by the new restore.
  logic                       hold_map_clk;
  logic                       hold_record_clk;
  logic                       hold_load;
  logic [AREGS*10-1:0]        hold_map_q;
  logic [LANES*RECORD_W-1:0]  hold_record_q;
  logic [LANES*RECORD_W-1:0]  record;
  logic [LANES*RECORD_W-1:0]  kept_record;
  logic [CKPT_W-1:0]          restore_entry_q;
  logic                       restore_write_q;

  assign hold_load = (fire && !second_q && id_branch) || map_restore;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (in_bundle[lane]) begin
        record[lane*RECORD_W +: RECORD_W] = {
          id_uop[lane*D_RSVD+D_DST_V],
          id_uop[lane*D_RSVD+D_DST +: AREG_W],
          new_mapping[lane*10+9],
          aliased[lane],
          new_mapping[lane*10 +: PREG_W]
        };
      end else if (second_q) begin
        record[lane*RECORD_W +: RECORD_W] = hold_record_q[lane*RECORD_W +: RECORD_W];
      end else begin
        record[lane*RECORD_W +: RECORD_W] = '0;
      end
      kept_record[lane*RECORD_W +: RECORD_W] = '0;
      if (lane < int'(map_restore_keep)) begin
        kept_record[lane*RECORD_W +: RECORD_W] = map_restore_data[AREGS*10+lane*RECORD_W +: RECORD_W];
      end
    end
  end

  ren_clock_gate u_hold_map_gate (
    .clk         (clk),
    .enable      (hold_load || reset),
    .test_enable (scan_en),
    .gated_clk   (hold_map_clk)
  );

  ren_clock_gate u_hold_record_gate (
    .clk         (clk),
    .enable      (hold_load || reset),
    .test_enable (scan_en),
    .gated_clk   (hold_record_clk)
  );

  always_ff @(posedge hold_map_clk) begin
    if (reset) begin
      hold_map_q <= '0;
    end else if (map_restore) begin
      hold_map_q <= map_restore_data[0 +: AREGS*10];
    end else begin
      hold_map_q <= map_flat;
    end
  end

  always_ff @(posedge hold_record_clk) begin
    if (reset) begin
      hold_record_q <= '0;
    end else if (map_restore) begin
      hold_record_q <= kept_record;
    end else begin
      hold_record_q <= record;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      restore_entry_q <= '0;
      restore_write_q <= 1'b0;
    end else begin
      if (flush) begin
        restore_entry_q <= flush_ckpt;
      end
      restore_write_q <= map_restore && !flush;
    end
  end

  assign map_snap_we   = (fire && id_branch) || restore_write_q;
  assign map_snap_id   = restore_write_q ? restore_entry_q : tag_ckpt;
  assign map_snap_data = restore_write_q ? {hold_record_q, hold_map_q}
                                         : {record, second_q ? hold_map_q : map_flat};

  // ---------------------------------------------------------------- events
  always_comb begin
    bundle_uops  = '0;
    bundle_moves = '0;
    bundle_zeros = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      bundle_uops  = bundle_uops + 4'(in_bundle[lane]);
      bundle_moves = bundle_moves + 3'(in_bundle[lane] && aliased[lane]);
      bundle_zeros = bundle_zeros + 4'(in_bundle[lane] && id_zero[lane]);
    end
  end

  assign renamed    = fire;
  assign stall_free = id_valid && !flush && !free_ok;
  assign stall_ckpt = id_valid && !flush && !ckpt_ok;

  // checks
  pops_within_count0 : assert property (
    @(posedge clk) disable iff (reset)
    5'(fq_pop0) <= fq_count0
  );

  pops_within_count1 : assert property (
    @(posedge clk) disable iff (reset)
    5'(fq_pop1) <= fq_count1
  );

endmodule
