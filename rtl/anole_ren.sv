// ============================================================================
// anole_ren.sv
// Rename block top level
// ============================================================================

module anole_ren
  import anole_ren_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 pclk,
  input  logic                                 presetn,

  // decode link
  input  logic [LANES-1:0]                     dec_valid,
  input  logic [LANES*DEC_UOP_W-1:0]           dec_uop,
  output logic                                 dec_ready,

  // dispatch links
  output logic [LINK_LANES-1:0]                disp0_valid,
  output logic [LINK_LANES*REN_UOP_W-1:0]      disp0_uop,
  input  logic                                 disp0_ready,
  output logic [LINK_LANES-1:0]                disp1_valid,
  output logic [LINK_LANES*REN_UOP_W-1:0]      disp1_uop,
  input  logic                                 disp1_ready,

  // copy links
  output logic [COPIES_PER_LINK-1:0]           copy0_valid,
  output logic [COPIES_PER_LINK*COPY_OP_W-1:0] copy0_op,
  input  logic                                 copy0_ready,
  output logic [COPIES_PER_LINK-1:0]           copy1_valid,
  output logic [COPIES_PER_LINK*COPY_OP_W-1:0] copy1_op,
  input  logic                                 copy1_ready,

  // commit and squash
  input  logic [LANES-1:0]                     cmt_valid,
  input  logic [LANES*PREG_W-1:0]              cmt_preg,
  input  logic [LANES-1:0]                     cmt_ckfree,
  input  logic                                 sq_valid,
  input  logic [CKPT_W-1:0]                    sq_ckpt,
  input  logic [3:0]                           sq_keep,

  // APB
  input  logic [11:0]                          apb_paddr,
  input  logic                                 apb_psel,
  input  logic                                 apb_penable,
  input  logic                                 apb_pwrite,
  input  logic [31:0]                          apb_pwdata,
  output logic [31:0]                          apb_prdata,
  output logic                                 apb_pready,
  output logic                                 apb_pslverr,

  // test
  input  logic                                 scan_mode,
  input  logic                                 scan_en,
  // Scan chains are stitched in the layout, not in RTL.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SCAN_CHAINS-1:0]               scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_CHAINS-1:0]               scan_out
);

  assign scan_out = '0;

  // ==========================================================================
  // Reset
  // ==========================================================================
  logic reset;
  logic warm_q;

  ren_reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_mode (scan_mode),
    .reset     (reset)
  );

  // Port inputs of the first cycle with the synchronized reset low are
  // ignored, which with the two synchronizer edges makes two cycles after
  // rst_n rises. The pins feed flip-flops directly, and the gate follows them.
  logic open_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      warm_q <= 1'b0;
      open_q <= 1'b0;
    end else begin
      warm_q <= 1'b1;
      open_q <= warm_q;
    end
  end

  // ==========================================================================
  // Commit and squash port registers
  // ==========================================================================
  logic [LANES-1:0]        cmt_ckfree_q;
  logic                    sq_valid_q;
  logic [LANES-1:0]        rel_valid;
  logic [LANES*PREG_W-1:0] rel_preg;
  logic [LANES-1:0]        ckfree;
  logic                    squash_valid;
  logic [CKPT_W-1:0]       squash_ckpt;
  logic [3:0]              squash_keep;
  logic                    squash_port;

  always_ff @(posedge clk) begin
    if (reset) begin
      cmt_ckfree_q <= '0;
      sq_valid_q   <= 1'b0;
      squash_ckpt  <= '0;
      squash_keep  <= '0;
    end else begin
      cmt_ckfree_q <= cmt_ckfree;
      sq_valid_q   <= sq_valid;
      squash_ckpt  <= sq_ckpt;
      squash_keep  <= sq_keep;
    end
  end

  // Each count slice registers its own copy of the releases, so the gate
  // comes before those registers and uses the stage ahead of open_q.
  assign rel_valid    = cmt_valid & {LANES{warm_q}};
  assign rel_preg     = cmt_preg;
  assign ckfree       = cmt_ckfree_q & {LANES{open_q}};
  assign squash_valid = sq_valid_q && open_q;

  // The decode queue sees the squash pin itself, because dec_ready must fall
  // in the cycle after it.
  assign squash_port = sq_valid && warm_q;

  // ==========================================================================
  // Internal signals
  // ==========================================================================
  logic                              move_en;
  logic                              zero_en;

  // decode queue to idiom detector
  logic                              dq_valid;
  logic [LANES-1:0]                  dq_lane_valid;
  logic [LANES*D_RSVD-1:0]           dq_uop;
  logic                              id_ready;

  // idiom detector to rename
  logic                              id_valid;
  logic [LANES-1:0]                  id_lane_valid;
  logic [LANES*D_RSVD-1:0]           id_uop;
  logic [LANES-1:0]                  id_bundle;
  logic                              id_split;
  logic                              id_branch;
  logic [LANES-1:0]                  id_zero;
  logic [LANES-1:0]                  id_move;
  logic [LANES-1:0]                  id_margin;
  logic [4*28-1:0]                   id_override;
  logic                              id_done;
  logic                              id_keep;
  logic [AREGS*10-1:0]               map_flat;

  // rename and state unit
  logic [MOVES_PER_GROUP-1:0]        alias_valid;
  logic [MOVES_PER_GROUP*PREG_W-1:0] alias_preg;
  logic [2:0]                        fq_pop0;
  logic [2:0]                        fq_pop1;
  logic                              ck_alloc;
  logic                              map_snap_we;
  logic [CKPT_W-1:0]                 map_snap_id;
  logic [455:0]                      map_snap_data;
  logic [PREGS-1:0]                  low_count;
  logic [4:0]                        fq_count0;
  logic [4:0]                        fq_count1;
  logic [LINK_LANES*PREG_W-1:0]      fq_head0;
  logic [LINK_LANES*PREG_W-1:0]      fq_head1;
  logic                              ck_avail;
  logic [CKPT_W-1:0]                 ck_next;
  logic [CKPT_W-1:0]                 ck_latest;
  logic                              map_restore;
  logic [455:0]                      map_restore_data;
  logic [3:0]                        map_restore_keep;

  // state unit and back end
  logic [SLICES-1:0]                 pick_valid;
  logic [SLICES*PREG_W-1:0]          pick_preg;
  logic [CLUSTERS*PREGS-1:0]         rep_snap;
  logic                              rep_snap_we;
  logic [CKPT_W-1:0]                 rep_snap_id;
  logic                              rep_restore;
  logic [CLUSTERS*PREGS-1:0]         rep_restore_data;
  logic [LANES-1:0]                  rep_home_valid;
  logic [LANES*PREG_W-1:0]           rep_home_preg;

  // squash
  logic                              flush;
  logic [CKPT_W-1:0]                 flush_ckpt;
  logic [3:0]                        flush_keep;
  logic [CKPT_W-1:0]                 flush_tail;
  logic                              busy;
  logic                              busy_last;
  logic [1:0]                        rn_tail_named;
  logic [1:0]                        back_tail_named;

  // handshake outputs ahead of the port reset gate
  logic                              dec_ready_ungated;
  logic [LINK_LANES-1:0]             disp0_valid_ungated;
  logic [LINK_LANES-1:0]             disp1_valid_ungated;
  logic [COPIES_PER_LINK-1:0]        copy0_valid_ungated;
  logic [COPIES_PER_LINK-1:0]        copy1_valid_ungated;

  // rename to back end
  logic                              rn_valid;
  logic [LANES-1:0]                  rn_slot_valid;
  logic [LANES-1:0]                  rn_slot_cluster;
  logic [LANES*REN_UOP_W-1:0]        rn_uop;
  logic [LANES*SRCS-1:0]             rn_src_local;
  logic                              cs_ready;

  // events
  logic                              renamed;
  logic [3:0]                        bundle_uops;
  logic [2:0]                        bundle_moves;
  logic [3:0]                        bundle_zeros;
  logic                              stall_free;
  logic                              stall_ckpt;
  logic [2:0]                        copies_sent;
  logic                              link_stall;
  logic [4*EVENTS-1:0]               events;

  // ==========================================================================
  // Front pipeline
  // ==========================================================================
  ren_decode_queue u_decode_queue (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .dec_valid     (dec_valid),
    .dec_uop       (dec_uop),
    .dec_ready     (dec_ready_ungated),
    .squash_port   (squash_port),
    .flush         (flush),
    .busy          (busy),
    .busy_last     (busy_last),
    .dq_valid      (dq_valid),
    .dq_lane_valid (dq_lane_valid),
    .dq_uop        (dq_uop),
    .id_ready      (id_ready)
  );

  ren_idiom u_idiom (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .move_en       (move_en),
    .zero_en       (zero_en),
    .dq_valid      (dq_valid),
    .dq_lane_valid (dq_lane_valid),
    .dq_uop        (dq_uop),
    .id_ready      (id_ready),
    .map_flat      (map_flat),
    .low_count     (low_count),
    .flush         (flush),
    .id_valid      (id_valid),
    .id_lane_valid (id_lane_valid),
    .id_uop        (id_uop),
    .id_bundle     (id_bundle),
    .id_split      (id_split),
    .id_branch     (id_branch),
    .id_zero       (id_zero),
    .id_move       (id_move),
    .id_margin     (id_margin),
    .id_override   (id_override),
    .id_done       (id_done),
    .id_keep       (id_keep)
  );

  ren_rename u_rename (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .id_valid         (id_valid),
    .id_lane_valid    (id_lane_valid),
    .id_uop           (id_uop),
    .id_bundle        (id_bundle),
    .id_split         (id_split),
    .id_branch        (id_branch),
    .id_zero          (id_zero),
    .id_move          (id_move),
    .id_margin        (id_margin),
    .id_override      (id_override),
    .id_done          (id_done),
    .id_keep          (id_keep),
    .map_flat         (map_flat),
    .fq_count0        (fq_count0),
    .fq_count1        (fq_count1),
    .fq_head0         (fq_head0),
    .fq_head1         (fq_head1),
    .fq_pop0          (fq_pop0),
    .fq_pop1          (fq_pop1),
    .ck_avail         (ck_avail),
    .ck_next          (ck_next),
    .ck_latest        (ck_latest),
    .ck_alloc         (ck_alloc),
    .alias_valid      (alias_valid),
    .alias_preg       (alias_preg),
    .map_snap_we      (map_snap_we),
    .map_snap_id      (map_snap_id),
    .map_snap_data    (map_snap_data),
    .map_restore      (map_restore),
    .map_restore_data (map_restore_data),
    .map_restore_keep (map_restore_keep),
    .flush            (flush),
    .flush_ckpt       (flush_ckpt),
    .flush_keep       (flush_keep),
    .flush_tail       (flush_tail),
    .tail_named       (rn_tail_named),
    .busy             (busy),
    .squash           (squash_valid),
    .rn_valid         (rn_valid),
    .rn_slot_valid    (rn_slot_valid),
    .rn_slot_cluster  (rn_slot_cluster),
    .rn_uop           (rn_uop),
    .rn_src_local     (rn_src_local),
    .cs_ready         (cs_ready),
    .renamed          (renamed),
    .bundle_uops      (bundle_uops),
    .bundle_moves     (bundle_moves),
    .bundle_zeros     (bundle_zeros),
    .stall_free       (stall_free),
    .stall_ckpt       (stall_ckpt)
  );

  // ==========================================================================
  // State unit
  // ==========================================================================
  ren_state u_state (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .rel_valid        (rel_valid),
    .rel_preg         (rel_preg),
    .ckfree           (ckfree),
    .sq_valid         (squash_valid),
    .sq_ckpt          (squash_ckpt),
    .sq_keep          (squash_keep),
    .alias_valid      (alias_valid),
    .alias_preg       (alias_preg),
    .fq_pop0          (fq_pop0),
    .fq_pop1          (fq_pop1),
    .ck_alloc         (ck_alloc),
    .tail_named       (rn_tail_named | back_tail_named),
    .rep_snap         (rep_snap),
    .rep_snap_we      (rep_snap_we),
    .rep_snap_id      (rep_snap_id),
    .map_snap_we      (map_snap_we),
    .map_snap_id      (map_snap_id),
    .map_snap_data    (map_snap_data),
    .low_count        (low_count),
    .fq_count0        (fq_count0),
    .fq_count1        (fq_count1),
    .fq_head0         (fq_head0),
    .fq_head1         (fq_head1),
    .pick_valid       (pick_valid),
    .pick_preg        (pick_preg),
    .ck_avail         (ck_avail),
    .ck_next          (ck_next),
    .ck_latest        (ck_latest),
    .flush            (flush),
    .flush_ckpt       (flush_ckpt),
    .flush_keep       (flush_keep),
    .flush_tail       (flush_tail),
    .busy             (busy),
    .busy_last        (busy_last),
    .rep_restore      (rep_restore),
    .rep_restore_data (rep_restore_data),
    .rep_home_valid   (rep_home_valid),
    .rep_home_preg    (rep_home_preg),
    .map_restore      (map_restore),
    .map_restore_data (map_restore_data),
    .map_restore_keep (map_restore_keep)
  );

  // ==========================================================================
  // Copy scheduler and dispatch
  // ==========================================================================
  ren_back u_back (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .rn_valid         (rn_valid),
    .rn_slot_valid    (rn_slot_valid),
    .rn_slot_cluster  (rn_slot_cluster),
    .rn_uop           (rn_uop),
    .rn_src_local     (rn_src_local),
    .cs_ready         (cs_ready),
    .pick_valid       (pick_valid),
    .pick_preg        (pick_preg),
    .rep_restore      (rep_restore),
    .rep_restore_data (rep_restore_data),
    .rep_restore_keep (map_restore_keep),
    .rep_home_valid   (rep_home_valid),
    .rep_home_preg    (rep_home_preg),
    .flush            (flush),
    .flush_ckpt       (flush_ckpt),
    .flush_keep       (flush_keep),
    .flush_tail       (flush_tail),
    .tail_named       (back_tail_named),
    .rep_snap         (rep_snap),
    .rep_snap_we      (rep_snap_we),
    .rep_snap_id      (rep_snap_id),
    .disp0_valid      (disp0_valid_ungated),
    .disp0_uop        (disp0_uop),
    .disp0_ready      (disp0_ready),
    .disp1_valid      (disp1_valid_ungated),
    .disp1_uop        (disp1_uop),
    .disp1_ready      (disp1_ready),
    .copy0_valid      (copy0_valid_ungated),
    .copy0_op         (copy0_op),
    .copy0_ready      (copy0_ready),
    .copy1_valid      (copy1_valid_ungated),
    .copy1_op         (copy1_op),
    .copy1_ready      (copy1_ready),
    .copies_sent      (copies_sent),
    .link_stall       (link_stall)
  );

  // ==========================================================================
  // Port reset gate
  // ==========================================================================
  // Each edge has a reset synchronizer of its own beside its pins. The core
  // reset fans out to every flip-flop of the block, and its release would
  // otherwise reach the output pins through that whole buffer tree.
  logic port_reset_north;
  logic port_reset_west;
  logic port_reset_east;

  ren_reset_sync u_north_reset_sync (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_mode (scan_mode),
    .reset     (port_reset_north)
  );

  ren_reset_sync u_west_reset_sync (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_mode (scan_mode),
    .reset     (port_reset_west)
  );

  ren_reset_sync u_east_reset_sync (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_mode (scan_mode),
    .reset     (port_reset_east)
  );

  ren_port_gate #(
    .WIDTH (1)
  ) u_port_gate_north (
    .reset (port_reset_north),
    .d     (dec_ready_ungated),
    .q     (dec_ready)
  );

  ren_port_gate #(
    .WIDTH (LINK_LANES + COPIES_PER_LINK)
  ) u_port_gate_west (
    .reset (port_reset_west),
    .d     ({disp0_valid_ungated, copy0_valid_ungated}),
    .q     ({disp0_valid, copy0_valid})
  );

  ren_port_gate #(
    .WIDTH (LINK_LANES + COPIES_PER_LINK)
  ) u_port_gate_east (
    .reset (port_reset_east),
    .d     ({disp1_valid_ungated, copy1_valid_ungated}),
    .q     ({disp1_valid, copy1_valid})
  );

  // ==========================================================================
  // Events and APB
  // ==========================================================================
  logic [3:0] uops_q;
  logic [2:0] moves_q;
  logic [3:0] zeros_q;
  logic [2:0] single_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      uops_q   <= '0;
      moves_q  <= '0;
      zeros_q  <= '0;
      single_q <= '0;
    end else begin
      uops_q   <= renamed ? bundle_uops : 4'd0;
      moves_q  <= renamed ? bundle_moves : 3'd0;
      zeros_q  <= renamed ? bundle_zeros : 4'd0;
      single_q <= {stall_ckpt, stall_free, flush};
    end
  end

  // The copy and link stall events come from record flip-flops at the links
  assign events[EV_UOPS*4 +: 4]       = uops_q;
  assign events[EV_MOVES*4 +: 4]      = {1'b0, moves_q};
  assign events[EV_ZEROS*4 +: 4]      = zeros_q;
  assign events[EV_COPIES*4 +: 4]     = {1'b0, copies_sent};
  assign events[EV_SQUASHES*4 +: 4]   = {3'b000, single_q[0]};
  assign events[EV_STALL_FREE*4 +: 4] = {3'b000, single_q[1]};
  assign events[EV_STALL_CKPT*4 +: 4] = {3'b000, single_q[2]};
  assign events[EV_STALL_LINK*4 +: 4] = {3'b000, link_stall};

  ren_apb u_apb (
    .pclk        (pclk),
    .presetn     (presetn),
    .apb_paddr   (apb_paddr),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_mode   (scan_mode),
    .scan_en     (scan_en),
    .clk         (clk),
    .rst_n       (rst_n),
    .core_reset  (reset),
    .events      (events),
    .move_en     (move_en),
    .zero_en     (zero_en)
  );

endmodule
