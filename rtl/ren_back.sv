// ============================================================================
// ren_back.sv
// Replica array, copy scheduler and dispatch links
// ============================================================================

module ren_back
  import anole_ren_pkg::*;
(
  input  logic                                clk,
  input  logic                                reset,
  input  logic                                scan_en,

  // bundle from rename
  input  logic                                rn_valid,
  input  logic [LANES-1:0]                    rn_slot_valid,
  input  logic [LANES-1:0]                    rn_slot_cluster,
  input  logic [LANES*REN_UOP_W-1:0]          rn_uop,
  input  logic [LANES*SRCS-1:0]               rn_src_local,
  output logic                                cs_ready,

  // replica updates from the state unit
  input  logic [SLICES-1:0]                   pick_valid,
  input  logic [SLICES*PREG_W-1:0]            pick_preg,
  input  logic                                rep_restore,
  input  logic [CLUSTERS*PREGS-1:0]           rep_restore_data,
  input  logic [3:0]                          rep_restore_keep,
  input  logic [LANES-1:0]                    rep_home_valid,
  input  logic [LANES*PREG_W-1:0]             rep_home_preg,

  // flush
  input  logic                                flush,
  input  logic [CKPT_W-1:0]                   flush_ckpt,
  input  logic [3:0]                          flush_keep,
  input  logic [CKPT_W-1:0]                   flush_tail,

  // held lanes that name the tail entry or the one after it
  output logic [1:0]                          tail_named,

  output logic [CLUSTERS*PREGS-1:0]           rep_snap,
  output logic                                rep_snap_we,
  output logic [CKPT_W-1:0]                   rep_snap_id,

  // dispatch links
  output logic [LINK_LANES-1:0]               disp0_valid,
  output logic [LINK_LANES*REN_UOP_W-1:0]     disp0_uop,
  input  logic                                disp0_ready,
  output logic [LINK_LANES-1:0]               disp1_valid,
  output logic [LINK_LANES*REN_UOP_W-1:0]     disp1_uop,
  input  logic                                disp1_ready,

  // copy links
  output logic [COPIES_PER_LINK-1:0]          copy0_valid,
  output logic [COPIES_PER_LINK*COPY_OP_W-1:0] copy0_op,
  input  logic                                copy0_ready,
  output logic [COPIES_PER_LINK-1:0]          copy1_valid,
  output logic [COPIES_PER_LINK*COPY_OP_W-1:0] copy1_op,
  input  logic                                copy1_ready,

  // events
  output logic [2:0]                          copies_sent,
  output logic                                link_stall
);

  localparam int SRC_STRIDE = R_PSRC1 - R_PSRC0;
  localparam int AGE_SLOT   = R_AGE_SLOT - R_AGE_CK;
  localparam int HELD       = 3 * LINK_LANES;

  logic [LANES-1:0]                         lookup_cluster;
  logic [LANES*SRCS*(PREG_W-1)-1:0]         lookup_index;
  logic [LANES*SRCS-1:0]                    lookup_present;
  logic [2*COPIES_PER_LINK-1:0]             copy_set_valid;
  logic [2*COPIES_PER_LINK*(PREG_W-1)-1:0] copy_set_preg;
  logic [2*COPIES_PER_LINK*3-1:0]           copy_set_slot;
  logic                                     copy_set_group;
  logic                                     group_start;
  logic                                     group_live;
  logic [CLUSTERS-1:0]                      cw_open;
  logic [CLUSTERS-1:0]                      cw_entry;
  logic [CLUSTERS-1:0]                      cw_load;
  logic [CLUSTERS*LINK_LANES-1:0]           cw_lanes;
  logic [CLUSTERS*LINK_LANES*REN_UOP_W-1:0] cw_uop;
  logic [CLUSTERS-1:0]                      copy_open;
  logic [CLUSTERS-1:0]                      copy_load;
  logic [CLUSTERS*COPIES_PER_LINK-1:0]      copy_lanes;
  logic [CLUSTERS*COPIES_PER_LINK*C_PROD-1:0] copy_op;
  logic [CLUSTERS*COPIES_PER_LINK-1:0]      copy_local;
  logic [CLUSTERS-1:0]                      copy_entry;

  ren_replica u_replica (
    .clk              (clk),
    .reset            (reset),
    .lookup_cluster   (lookup_cluster),
    .lookup_index     (lookup_index),
    .lookup_present   (lookup_present),
    .copy_set_valid   (copy_set_valid),
    .copy_set_preg    (copy_set_preg),
    .copy_set_slot    (copy_set_slot),
    .copy_set_group   (copy_set_group),
    .group_start      (group_start),
    .group_live       (group_live),
    .pick_valid       (pick_valid),
    .pick_preg        (pick_preg),
    .rep_restore      (rep_restore),
    .rep_restore_data (rep_restore_data),
    .rep_restore_keep (rep_restore_keep),
    .rep_home_valid   (rep_home_valid),
    .rep_home_preg    (rep_home_preg),
    .rep_snap         (rep_snap)
  );

  ren_copy_sched u_copy_sched (
    .clk             (clk),
    .reset           (reset),
    .rn_valid        (rn_valid),
    .rn_slot_valid   (rn_slot_valid),
    .rn_slot_cluster (rn_slot_cluster),
    .rn_uop          (rn_uop),
    .rn_src_local    (rn_src_local),
    .cs_ready        (cs_ready),
    .flush           (flush),
    .flush_ckpt      (flush_ckpt),
    .flush_keep      (flush_keep),
    .flush_tail      (flush_tail),
    .rep_restore     (rep_restore),
    .lookup_cluster  (lookup_cluster),
    .lookup_index    (lookup_index),
    .lookup_present  (lookup_present),
    .copy_set_valid  (copy_set_valid),
    .copy_set_preg   (copy_set_preg),
    .copy_set_slot   (copy_set_slot),
    .copy_set_group  (copy_set_group),
    .group_start     (group_start),
    .group_live      (group_live),
    .snap_write      (rep_snap_we),
    .snap_entry      (rep_snap_id),
    .cw_open         (cw_open),
    .cw_entry        (cw_entry),
    .cw_load         (cw_load),
    .cw_lanes        (cw_lanes),
    .cw_uop          (cw_uop),
    .copy_open       (copy_open),
    .copy_load       (copy_load),
    .copy_lanes      (copy_lanes),
    .copy_op         (copy_op),
    .copy_local      (copy_local),
    .copy_entry      (copy_entry)
  );

  // ==========================================================================
  // Links
  // ==========================================================================
  // Index c is the cluster. Dispatch link c waits on copy link 1-c, which
  // carries values into cluster c, and the producer marks of copy link c
  // follow dispatch link c at the same edge.
  logic [LINK_LANES-1:0]             disp_valid [CLUSTERS];
  logic [LINK_LANES*REN_UOP_W-1:0]   disp_uop [CLUSTERS];
  logic [CLUSTERS-1:0]               disp_ready;
  logic [COPIES_PER_LINK-1:0]        copy_valid [CLUSTERS];
  logic [COPIES_PER_LINK*COPY_OP_W-1:0] copy_op_out [CLUSTERS];
  logic [CLUSTERS-1:0]               copy_ready;
  logic [1:0]                        copy_waiting [CLUSTERS];
  logic [1:0]                        copy_sent [CLUSTERS];
  logic [CLUSTERS-1:0]               disp_stall;
  logic [1:0]                        link_tail_named [CLUSTERS];

  assign disp_ready = {disp1_ready, disp0_ready};
  assign copy_ready = {copy1_ready, copy0_ready};

  for (genvar cluster = 0; cluster < CLUSTERS; cluster++) begin : g_link
    logic                              link_open;
    logic                              push;
    logic [LINK_LANES-1:0]             push_lanes;
    logic [LINK_LANES*REN_UOP_W-1:0]   push_uop;
    logic [2*LINK_LANES-1:0]           wait_lanes;
    logic [2*LINK_LANES*REN_UOP_W-1:0] wait_uop;
    logic [LINK_LANES-1:0]             out_lanes;
    logic [LINK_LANES*REN_UOP_W-1:0]   out_uop;
    logic [LINK_LANES-1:0]             skid_lanes;
    logic [LINK_LANES*REN_UOP_W-1:0]   skid_uop;
    logic [HELD-1:0]                   held_alloc;
    logic [HELD*PREG_W-1:0]            held_pdst;
    logic [LINK_LANES-1:0]             out_alloc;
    logic [LINK_LANES*PREG_W-1:0]      out_pdst;
    logic [1:0]                        wait_named;
    logic [1:0]                        out_named;
    logic [1:0]                        copy_named;

    ren_dispatch u_dispatch (
      .clk          (clk),
      .reset        (reset),
      .scan_en      (scan_en),
      .cw_load      (cw_load[cluster]),
      .cw_lanes     (cw_lanes[cluster*LINK_LANES +: LINK_LANES]),
      .cw_uop       (cw_uop[cluster*LINK_LANES*REN_UOP_W +: LINK_LANES*REN_UOP_W]),
      .cw_open      (cw_open[cluster]),
      .cw_entry     (cw_entry[cluster]),
      .copy_waiting (copy_waiting[1-cluster]),
      .flush        (flush),
      .flush_ckpt   (flush_ckpt),
      .flush_keep   (flush_keep),
      .flush_tail   (flush_tail),
      .tail_named   (wait_named),
      .wait_lanes   (wait_lanes),
      .wait_uop     (wait_uop),
      .link_open    (link_open),
      .push         (push),
      .push_lanes   (push_lanes),
      .push_uop     (push_uop)
    );

    ren_disp_link u_disp_link (
      .clk        (clk),
      .reset      (reset),
      .scan_en    (scan_en),
      .push       (push),
      .push_lanes (push_lanes),
      .push_uop   (push_uop),
      .open       (link_open),
      .flush      (flush),
      .flush_ckpt (flush_ckpt),
      .flush_keep (flush_keep),
      .flush_tail (flush_tail),
      .tail_named (out_named),
      .out_lanes  (out_lanes),
      .out_uop    (out_uop),
      .skid_lanes (skid_lanes),
      .skid_uop   (skid_uop),
      .disp_valid (disp_valid[cluster]),
      .disp_uop   (disp_uop[cluster]),
      .disp_ready (disp_ready[cluster]),
      .stall      (disp_stall[cluster])
    );

    // producers held on this link
    always_comb begin
      logic [REN_UOP_W-1:0] uop;

      for (int lane = 0; lane < 2*LINK_LANES; lane++) begin
        uop                                  = wait_uop[lane*REN_UOP_W +: REN_UOP_W];
        held_alloc[lane]                     = wait_lanes[lane] && uop[R_DST_V] && !uop[R_DST_Z] && !uop[R_DST_A];
        held_pdst[lane*PREG_W +: PREG_W]     = uop[R_PDST +: PREG_W];
      end
      for (int lane = 0; lane < LINK_LANES; lane++) begin
        uop                                              = skid_uop[lane*REN_UOP_W +: REN_UOP_W];
        held_alloc[2*LINK_LANES+lane]                    = skid_lanes[lane] && uop[R_DST_V] && !uop[R_DST_Z] && !uop[R_DST_A];
        held_pdst[(2*LINK_LANES+lane)*PREG_W +: PREG_W]  = uop[R_PDST +: PREG_W];
        uop                                              = out_uop[lane*REN_UOP_W +: REN_UOP_W];
        out_alloc[lane]                                  = out_lanes[lane] && uop[R_DST_V] && !uop[R_DST_Z] && !uop[R_DST_A];
        out_pdst[lane*PREG_W +: PREG_W]                  = uop[R_PDST +: PREG_W];
      end
    end

    ren_copy_link #(
      .HELD (HELD)
    ) u_copy_link (
      .clk        (clk),
      .reset      (reset),
      .scan_en    (scan_en),
      .push       (copy_load[cluster]),
      .push_lanes (copy_lanes[cluster*COPIES_PER_LINK +: COPIES_PER_LINK]),
      .push_op    (copy_op[cluster*COPIES_PER_LINK*C_PROD +: COPIES_PER_LINK*C_PROD]),
      .push_local (copy_local[cluster*COPIES_PER_LINK +: COPIES_PER_LINK]),
      .push_entry (copy_entry[cluster]),
      .open       (copy_open[cluster]),
      .held_alloc (held_alloc),
      .held_pdst  (held_pdst),
      .out_alloc  (out_alloc),
      .out_pdst   (out_pdst),
      .disp_ready (disp_ready[cluster]),
      .waiting    (copy_waiting[cluster]),
      .flush      (flush),
      .flush_ckpt (flush_ckpt),
      .flush_keep (flush_keep),
      .flush_tail (flush_tail),
      .tail_named (copy_named),
      .copy_valid (copy_valid[cluster]),
      .copy_op    (copy_op_out[cluster]),
      .copy_ready (copy_ready[cluster]),
      .sent       (copy_sent[cluster])
    );

    assign link_tail_named[cluster] = wait_named | out_named | copy_named;
  end

  assign disp0_valid = disp_valid[0];
  assign disp0_uop   = disp_uop[0];
  assign disp1_valid = disp_valid[1];
  assign disp1_uop   = disp_uop[1];
  assign copy0_valid = copy_valid[0];
  assign copy0_op    = copy_op_out[0];
  assign copy1_valid = copy_valid[1];
  assign copy1_op    = copy_op_out[1];

  // events, from the records at the links
  assign copies_sent = {1'b0, copy_sent[0]} + {1'b0, copy_sent[1]};
  assign link_stall  = |disp_stall;
  assign tail_named  = link_tail_named[0] | link_tail_named[1];

  // checks

  // A copy that waits on one link with the same register as a source of a
  // consumer presented on the other, and the age of that consumer or of an
  // older slot of its group, is a copy that the consumer needs.
  logic [CLUSTERS-1:0] early_consumer;

  always_comb begin
    for (int cluster = 0; cluster < CLUSTERS; cluster++) begin
      logic [LINK_LANES-1:0]              lanes;
      logic [LINK_LANES*REN_UOP_W-1:0]    uops;
      logic [COPIES_PER_LINK-1:0]         copies;
      logic [COPIES_PER_LINK*COPY_OP_W-1:0] ops;

      lanes  = cluster == 0 ? disp0_valid : disp1_valid;
      uops   = cluster == 0 ? disp0_uop : disp1_uop;
      copies = cluster == 0 ? copy1_valid : copy0_valid;
      ops    = cluster == 0 ? copy1_op : copy0_op;
      early_consumer[cluster] = 1'b0;
      for (int lane = 0; lane < LINK_LANES; lane++) begin
        for (int n = 0; n < SRCS; n++) begin
          for (int copy = 0; copy < COPIES_PER_LINK; copy++) begin
            logic [REN_UOP_W-1:0] uop;
            logic [C_PROD-1:0]    op;

            uop = uops[lane*REN_UOP_W +: REN_UOP_W];
            op  = ops[copy*COPY_OP_W +: C_PROD];
            if (lanes[lane]
                && copies[copy]
                && uop[R_SRC0_V+n*SRC_STRIDE]
                && !uop[R_SRC0_Z+n*SRC_STRIDE]
                && uop[R_PSRC0+n*SRC_STRIDE +: PREG_W] == op[C_PREG +: PREG_W]
                && uop[R_AGE_CK +: AGE_SLOT] == op[C_AGE +: AGE_SLOT]
                && op[C_AGE+AGE_SLOT +: AGE_W-AGE_SLOT] <= uop[R_AGE_SLOT +: AGE_W-AGE_SLOT]) begin
              early_consumer[cluster] = 1'b1;
            end
          end
        end
      end
    end
  end

  consumer_after_copy : assert property (
    @(posedge clk) disable iff (reset)
    !(|early_consumer)
  );

endmodule
