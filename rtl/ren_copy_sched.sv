// ============================================================================
// ren_copy_sched.sv
// Copy selection and copy output registers
// ============================================================================

module ren_copy_sched
  import anole_ren_pkg::*;
(
  input  logic                                     clk,
  input  logic                                     reset,
  input  logic                                     scan_en,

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

  // replica
  output logic [LANES-1:0]                         lookup_cluster,
  output logic [LANES*SRCS*(PREG_W-1)-1:0]         lookup_index,
  input  logic [LANES*SRCS-1:0]                    lookup_present,
  output logic [2*COPIES_PER_LINK-1:0]             copy_set_valid,
  output logic [2*COPIES_PER_LINK*(PREG_W-1)-1:0]  copy_set_preg,

  // wait registers, index is the cluster; free state for each value of
  // {disp_ready, copy_ready} of the link
  input  logic [CLUSTERS*4-1:0]                    cw_free_if,
  output logic [CLUSTERS-1:0]                      cw_offer,
  output logic [CLUSTERS-1:0]                      cw_load,
  output logic [CLUSTERS*LINK_LANES-1:0]           cw_lane_valid,
  output logic [CLUSTERS*LINK_LANES*REN_UOP_W-1:0] cw_uop,

  // copy links
  output logic [COPIES_PER_LINK-1:0]               copy0_valid,
  output logic [COPIES_PER_LINK*COPY_OP_W-1:0]     copy0_op,
  input  logic                                     copy0_ready,
  output logic [COPIES_PER_LINK-1:0]               copy1_valid,
  output logic [COPIES_PER_LINK*COPY_OP_W-1:0]     copy1_op,
  input  logic                                     copy1_ready,

  // dispatch readies, for the wait registers' free state
  input  logic                                     disp0_ready,
  input  logic                                     disp1_ready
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
  logic [SOURCES-1:0]                sent_by [CLUSTERS];
  logic [SOURCES-1:0]                missing;
  logic [SOURCES-1:0]                need [CLUSTERS];
  logic [SOURCES-1:0]                pick_first [CLUSTERS];
  logic [SOURCES-1:0]                pick_second [CLUSTERS];
  logic [CLUSTERS-1:0]               need_one;
  logic [CLUSTERS-1:0]               need_two;
  logic [CLUSTERS-1:0]               need_more;
  logic [COPY_OP_W-1:0]              op_first [CLUSTERS];
  logic [COPY_OP_W-1:0]              op_second [CLUSTERS];

  logic [CLUSTERS-1:0]               copy_ready;
  logic [COPIES_PER_LINK-1:0]        copy_valid_q [CLUSTERS];
  logic [COPIES_PER_LINK*COPY_OP_W-1:0] copy_op_q [CLUSTERS];
  logic [CLUSTERS-1:0]               link_open;
  logic [CLUSTERS-1:0]               copy_offer;
  logic [CLUSTERS-1:0]               copy_load;
  logic [CLUSTERS-1:0]               load_empty;
  logic [CLUSTERS-1:0]               copies_idle;

  logic [CLUSTERS-1:0]               has_link;
  logic [15:0]                       done_if;
  logic [CLUSTERS-1:0]               lane_overflow;
  logic [15:0]                       ready_if;
  logic [15:0]                       load_if [CLUSTERS];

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

  // copy link state
  assign copy_ready = {copy1_ready, copy0_ready};

  // The ready inputs arrive late from the pins, so each meets only the last
  // gate of its term.
  always_comb begin
    for (int home = 0; home < CLUSTERS; home++) begin
      link_open[home]   = !(|copy_valid_q[home]) || copy_ready[home];
      copy_offer[home]  = !flush && need_one[home];
      load_empty[home]  = copy_offer[home] && !(|copy_valid_q[home]);
      copies_idle[home] = !need_one[home] || (!need_more[home] && !(|copy_valid_q[home]));
    end
  end

  for (genvar home = 0; home < CLUSTERS; home++) begin : g_copy_load
    ren_late_or u_load (
      .late      (copy_ready[home]),
      .when_late (copy_offer[home]),
      .early     (load_empty[home]),
      .result    (copy_load[home])
    );
  end

  // replica set at the load edge
  always_comb begin
    for (int home = 0; home < CLUSTERS; home++) begin
      copy_set_valid[home*COPIES_PER_LINK]     = copy_load[home];
      copy_set_valid[home*COPIES_PER_LINK+1]   = copy_load[home] && need_two[home];
      copy_set_preg[home*COPIES_PER_LINK*(PREG_W-1) +: PREG_W-1]     = op_first[home][PREG_W-2:0];
      copy_set_preg[(home*COPIES_PER_LINK+1)*(PREG_W-1) +: PREG_W-1] = op_second[home][PREG_W-2:0];
    end
  end

  // A source allocated in the bundle is taken as home only, so the replica bit
  // set by its own copy cannot mark it present. Copies loaded for such sources
  // while the bundle waits are remembered here, or they would be sent again in
  // every cycle.
  // The sources that each link's copies would cover are formed first, and the
  // late link state only selects among them.
  always_comb begin
    for (int home = 0; home < CLUSTERS; home++) begin
      copy_picked[home] = pick_first[home] | pick_second[home];
    end
    for (int home = 0; home < CLUSTERS; home++) begin
      for (int source = 0; source < SOURCES; source++) begin
        sent_by[home][source] = copy_offer[home]
                                && (copy_picked[home][source] || |(same_reg[source] & copy_picked[home]));
      end
    end
    for (int source = 0; source < SOURCES; source++) begin
      local_sent[source] = 1'b0;
      for (int home = 0; home < CLUSTERS; home++) begin
        local_sent[source] = local_sent[source] || (link_open[home] && sent_by[home][source]);
      end
    end
  end

  // The marks are dropped in the cycle after the bundle leaves, by a
  // registered copy of cs_ready, so that the late handshake reaches one
  // flip-flop instead of all of them.
  assign local_sent_before = local_sent_q & ~{SOURCES{taken_q}};

  always_ff @(posedge clk) begin
    if (reset) begin
      local_sent_q <= '0;
      taken_q      <= 1'b0;
    end else begin
      local_sent_q <= local_sent_before | (local_sent & rn_src_local);
      taken_q      <= cs_ready;
    end
  end

  // Slots found younger at a flush stay masked until the bundle leaves, in case
  // the rename output register still holds them. They are cleared like the
  // local marks above.
  assign kill_before = kill_q & ~{LANES{taken_q}};

  always_ff @(posedge clk) begin
    if (reset) begin
      kill_q <= '0;
    end else if (flush) begin
      kill_q <= kill_before | (slot_younger & rn_slot_valid & {LANES{rn_valid}});
    end else begin
      kill_q <= kill_before;
    end
  end

  // move to the wait registers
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

  // The bundle's progress is formed for every value of the four ready inputs,
  // which settle late, and they select at the end. Bits 1:0 of the value are
  // copy1 and copy0 ready, bits 3:2 disp1 and disp0 ready. Dispatch link c
  // waits on copy link 1-c.
  always_comb begin
    for (int value = 0; value < 16; value++) begin
      logic [CLUSTERS-1:0] copy_if;
      logic [CLUSTERS-1:0] disp_if;
      copy_if        = CLUSTERS'(value);
      disp_if        = CLUSTERS'(value >> 2);
      done_if[value] = 1'b1;
      for (int link = 0; link < CLUSTERS; link++) begin
        if (!copies_idle[link] && !(!need_more[link] && copy_if[link])) begin
          done_if[value] = 1'b0;
        end
        if (has_link[link] && !cw_free_if[link*4 + 2*int'(disp_if[link]) + int'(copy_if[1-link])]) begin
          done_if[value] = 1'b0;
        end
      end
    end
  end

  // The handshake and both wait-register loads are each formed for every
  // value of the readies, which then select through one cell a level.
  always_comb begin
    for (int value = 0; value < 16; value++) begin
      ready_if[value] = !flush && (!rn_valid || done_if[value]);
      for (int link = 0; link < CLUSTERS; link++) begin
        load_if[link][value] = rn_valid && !flush && has_link[link] && done_if[value];
      end
    end
  end

  ren_ready_select u_ready_select (
    .clk         (clk),
    .reset       (reset),
    .value_if    (ready_if),
    .copy0_ready (copy0_ready),
    .copy1_ready (copy1_ready),
    .disp0_ready (disp0_ready),
    .disp1_ready (disp1_ready),
    .value       (cs_ready)
  );

  for (genvar link = 0; link < CLUSTERS; link++) begin : g_load_select
    ren_ready_select u_select (
      .clk         (clk),
      .reset       (reset),
      .value_if    (load_if[link]),
      .copy0_ready (copy0_ready),
      .copy1_ready (copy1_ready),
      .disp0_ready (disp0_ready),
      .disp1_ready (disp1_ready),
      .value       (cw_load[link])
    );
  end

  assign cw_offer = {CLUSTERS{rn_valid && !flush}} & has_link;

  // Each link takes its cluster's slots in slot order. The rank is kept one-hot.
  always_comb begin
    for (int cluster = 0; cluster < CLUSTERS; cluster++) begin
      logic [LINK_LANES:0] rank;

      rank = {{LINK_LANES{1'b0}}, 1'b1};
      lane_overflow[cluster] = 1'b0;
      for (int lane = 0; lane < LINK_LANES; lane++) begin
        cw_lane_valid[cluster*LINK_LANES+lane]                 = 1'b0;
        cw_uop[(cluster*LINK_LANES+lane)*REN_UOP_W +: REN_UOP_W] = '0;
      end
      for (int slot = 0; slot < LANES; slot++) begin
        if (slot_live[slot] && rn_slot_cluster[slot] == cluster[0]) begin
          for (int lane = 0; lane < LINK_LANES; lane++) begin
            if (rank[lane]) begin
              cw_lane_valid[cluster*LINK_LANES+lane] = 1'b1;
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

  // copy output registers
  for (genvar home = 0; home < CLUSTERS; home++) begin : g_copy
    logic [COPIES_PER_LINK-1:0]           valid_q;
    logic [COPIES_PER_LINK*COPY_OP_W-1:0] op_q;
    logic [COPIES_PER_LINK-1:0]           lane_younger;
    logic [COPIES_PER_LINK-1:0]           valid_next;
    logic                                 op_clk;

    always_comb begin
      for (int lane = 0; lane < COPIES_PER_LINK; lane++) begin
        lane_younger[lane] = younger(op_q[lane*COPY_OP_W+C_AGE +: AGE_W],
                                     flush_ckpt, flush_keep, flush_tail);
      end
    end

    always_comb begin
      valid_next = valid_q;
      if (flush) begin
        valid_next = copy_ready[home] ? '0 : valid_q & ~lane_younger;
      end else if (copy_load[home]) begin
        valid_next = {need_two[home], 1'b1};
      end else if (copy_ready[home]) begin
        valid_next = '0;
      end
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        valid_q <= '0;
      end else begin
        valid_q <= valid_next;
      end
    end

    // The gate opens on the early part of the load, and the ready input acts
    // at the hold mux, because the gate sees its clock one subtree early.
    ren_clock_gate u_op_gate (
      .clk         (clk),
      .enable      (copy_offer[home] || reset),
      .test_enable (scan_en),
      .gated_clk   (op_clk)
    );

    always_ff @(posedge op_clk) begin
      if (reset) begin
        op_q <= '0;
      end else if (copy_load[home]) begin
        op_q <= {op_second[home], op_first[home]};
      end
    end

    assign copy_valid_q[home] = valid_q;
    assign copy_op_q[home]    = op_q;

    copy_lanes_contiguous : assert property (
      @(posedge clk) disable iff (reset)
      !valid_q[1] || valid_q[0]
    );

    flush_drops_upper_copies : assert property (
      @(posedge clk) disable iff (reset)
      !(flush && &valid_q) || !lane_younger[0] || lane_younger[1]
    );
  end

  assign copy0_valid = copy_valid_q[0];
  assign copy0_op    = copy_op_q[0];
  assign copy1_valid = copy_valid_q[1];
  assign copy1_op    = copy_op_q[1];

  // checks
  bundle_fits_links : assume property (
    @(posedge clk) disable iff (reset)
    !rn_valid || !(|lane_overflow)
  );

endmodule
