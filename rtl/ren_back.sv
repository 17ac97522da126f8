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
  input  logic [LANES-1:0]                    rep_home_valid,
  input  logic [LANES*PREG_W-1:0]             rep_home_preg,

  // flush
  input  logic                                flush,
  input  logic [CKPT_W-1:0]                   flush_ckpt,
  input  logic [3:0]                          flush_keep,
  input  logic [CKPT_W-1:0]                   flush_tail,

  output logic [CLUSTERS*PREGS-1:0]           rep_snap,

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

  logic [LANES-1:0]                         lookup_cluster;
  logic [LANES*SRCS*(PREG_W-1)-1:0]         lookup_index;
  logic [LANES*SRCS-1:0]                    lookup_present;
  logic [2*COPIES_PER_LINK-1:0]             copy_set_valid;
  logic [2*COPIES_PER_LINK*(PREG_W-1)-1:0] copy_set_preg;
  logic [CLUSTERS*4-1:0]                    cw_free_if;
  logic [CLUSTERS-1:0]                      cw_offer;
  logic [CLUSTERS-1:0]                      cw_load;
  logic [CLUSTERS*LINK_LANES-1:0]           cw_lane_valid;
  logic [CLUSTERS*LINK_LANES*REN_UOP_W-1:0] cw_uop;

  ren_replica u_replica (
    .clk              (clk),
    .reset            (reset),
    .lookup_cluster   (lookup_cluster),
    .lookup_index     (lookup_index),
    .lookup_present   (lookup_present),
    .copy_set_valid   (copy_set_valid),
    .copy_set_preg    (copy_set_preg),
    .pick_valid       (pick_valid),
    .pick_preg        (pick_preg),
    .rep_restore      (rep_restore),
    .rep_restore_data (rep_restore_data),
    .rep_home_valid   (rep_home_valid),
    .rep_home_preg    (rep_home_preg),
    .rep_snap         (rep_snap)
  );

  ren_copy_sched u_copy_sched (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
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
    .lookup_cluster  (lookup_cluster),
    .lookup_index    (lookup_index),
    .lookup_present  (lookup_present),
    .copy_set_valid  (copy_set_valid),
    .copy_set_preg   (copy_set_preg),
    .cw_free_if      (cw_free_if),
    .cw_offer        (cw_offer),
    .cw_load         (cw_load),
    .cw_lane_valid   (cw_lane_valid),
    .cw_uop          (cw_uop),
    .copy0_valid     (copy0_valid),
    .copy0_op        (copy0_op),
    .copy0_ready     (copy0_ready),
    .copy1_valid     (copy1_valid),
    .copy1_op        (copy1_op),
    .copy1_ready     (copy1_ready),
    .disp0_ready     (disp0_ready),
    .disp1_ready     (disp1_ready)
  );

  // Link 0 waits on copy1, which carries values into cluster 0.
  ren_dispatch u_dispatch0 (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .cw_offer      (cw_offer[0]),
    .cw_load       (cw_load[0]),
    .cw_lane_valid (cw_lane_valid[0 +: LINK_LANES]),
    .cw_uop        (cw_uop[0 +: LINK_LANES*REN_UOP_W]),
    .cw_free_if    (cw_free_if[0 +: 4]),
    .copy_valid    (copy1_valid),
    .copy_ready    (copy1_ready),
    .flush         (flush),
    .flush_ckpt    (flush_ckpt),
    .flush_keep    (flush_keep),
    .flush_tail    (flush_tail),
    .disp_valid    (disp0_valid),
    .disp_uop      (disp0_uop),
    .disp_ready    (disp0_ready)
  );

  ren_dispatch u_dispatch1 (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .cw_offer      (cw_offer[1]),
    .cw_load       (cw_load[1]),
    .cw_lane_valid (cw_lane_valid[LINK_LANES +: LINK_LANES]),
    .cw_uop        (cw_uop[LINK_LANES*REN_UOP_W +: LINK_LANES*REN_UOP_W]),
    .cw_free_if    (cw_free_if[4 +: 4]),
    .copy_valid    (copy0_valid),
    .copy_ready    (copy0_ready),
    .flush         (flush),
    .flush_ckpt    (flush_ckpt),
    .flush_keep    (flush_keep),
    .flush_tail    (flush_tail),
    .disp_valid    (disp1_valid),
    .disp_uop      (disp1_uop),
    .disp_ready    (disp1_ready)
  );

  // events
  always_comb begin
    copies_sent = '0;
    for (int lane = 0; lane < COPIES_PER_LINK; lane++) begin
      copies_sent = copies_sent + {2'b00, copy0_valid[lane] && copy0_ready};
      copies_sent = copies_sent + {2'b00, copy1_valid[lane] && copy1_ready};
    end
  end

  assign link_stall = (|disp0_valid && !disp0_ready) || (|disp1_valid && !disp1_ready);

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
            logic [COPY_OP_W-1:0] op;

            uop = uops[lane*REN_UOP_W +: REN_UOP_W];
            op  = ops[copy*COPY_OP_W +: COPY_OP_W];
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
