// ============================================================================
// ren_state.sv
// Counts, free queues, checkpoints and snapshot macros
// ============================================================================

module ren_state
  import anole_ren_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  reset,
  input  logic                                  scan_en,

  // commit and squash, releases registered here
  input  logic [LANES-1:0]                      rel_valid,
  input  logic [LANES*PREG_W-1:0]               rel_preg,
  input  logic [LANES-1:0]                      ckfree,
  input  logic                                  sq_valid,
  input  logic [CKPT_W-1:0]                     sq_ckpt,
  input  logic [3:0]                            sq_keep,

  // rename requests, registered here
  input  logic [MOVES_PER_GROUP-1:0]            alias_valid,
  input  logic [MOVES_PER_GROUP*PREG_W-1:0]     alias_preg,
  input  logic [2:0]                            fq_pop0,
  input  logic [2:0]                            fq_pop1,
  input  logic                                  ck_alloc,
  input  logic [1:0]                            tail_named,
  input  logic [PREGS*CLUSTERS-1:0]             rep_snap,
  input  logic                                  rep_snap_we,
  input  logic [CKPT_W-1:0]                     rep_snap_id,
  input  logic                                  map_snap_we,
  input  logic [CKPT_W-1:0]                     map_snap_id,
  input  logic [AREGS*(PREG_W+1)+LANES*RECORD_W-1:0] map_snap_data,

  // counts and free queues
  output logic [PREGS-1:0]                      low_count,
  output logic [$clog2(FREEQ_DEPTH):0]          fq_count0,
  output logic [$clog2(FREEQ_DEPTH):0]          fq_count1,
  output logic [LINK_LANES*PREG_W-1:0]          fq_head0,
  output logic [LINK_LANES*PREG_W-1:0]          fq_head1,
  output logic [SLICES-1:0]                     pick_valid,
  output logic [SLICES*PREG_W-1:0]              pick_preg,

  // checkpoints
  output logic                                  ck_avail,
  output logic [CKPT_W-1:0]                     ck_next,
  output logic [CKPT_W-1:0]                     ck_latest,

  // flush and restore
  output logic                                  flush,
  output logic [CKPT_W-1:0]                     flush_ckpt,
  output logic [3:0]                            flush_keep,
  output logic [CKPT_W-1:0]                     flush_tail,
  output logic                                  busy,
  output logic                                  busy_last,
  output logic                                  rep_restore,
  output logic [PREGS*CLUSTERS-1:0]             rep_restore_data,
  output logic [LANES-1:0]                      rep_home_valid,
  output logic [LANES*PREG_W-1:0]               rep_home_preg,
  output logic                                  map_restore,
  output logic [AREGS*(PREG_W+1)+LANES*RECORD_W-1:0] map_restore_data,
  output logic [3:0]                            map_restore_keep
);

  localparam int MAP_SNAP_W   = AREGS * (PREG_W + 1) + LANES * RECORD_W;
  localparam int WORD_W       = 256;
  localparam int COUNT_RAMS   = PREGS * COUNT_W / WORD_W;
  localparam int REPLICA_RAMS = PREGS * CLUSTERS / WORD_W;
  localparam int ROOM_LIMIT   = FREEQ_DEPTH - LINK_LANES;

  // ---------------------------------------------------------------- checkpoint controller
  logic                                 restore;
  logic                                 replay;
  logic                                 snap_ce;
  logic                                 snap_we;
  logic [CKPT_W-1:0]                    snap_addr;
  logic                                 rep_ce;
  logic                                 rep_we;
  logic [CKPT_W-1:0]                    rep_addr;
  logic                                 map_ce;
  logic                                 map_we;
  logic [CKPT_W-1:0]                    map_addr;
  // Bits above the map snapshot are written as zero and never read.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [2*WORD_W-1:0]                  map_word;
  /* verilator lint_on UNUSEDSIGNAL */
  logic                                 replay_next;
  logic [LINK_LANES-1:0]                replay_alloc_valid;
  logic [LINK_LANES*PREG_W-1:0]         replay_alloc_preg;
  logic [MOVES_PER_GROUP-1:0]           replay_alias_valid;
  logic [MOVES_PER_GROUP*PREG_W-1:0]    replay_alias_preg;

  ren_checkpoint u_checkpoint (
    .clk                (clk),
    .reset              (reset),
    .scan_en            (scan_en),
    .ck_alloc           (ck_alloc),
    .ckfree             (ckfree),
    .sq_valid           (sq_valid),
    .sq_ckpt            (sq_ckpt),
    .sq_keep            (sq_keep),
    .tail_named         (tail_named),
    .ck_avail           (ck_avail),
    .ck_next            (ck_next),
    .ck_latest          (ck_latest),
    .flush              (flush),
    .flush_ckpt         (flush_ckpt),
    .flush_keep         (flush_keep),
    .flush_tail         (flush_tail),
    .busy               (busy),
    .busy_last          (busy_last),
    .restore            (restore),
    .restore_keep       (map_restore_keep),
    .map_snap_we        (map_snap_we),
    .map_snap_id        (map_snap_id),
    .snap_ce            (snap_ce),
    .snap_we            (snap_we),
    .snap_addr          (snap_addr),
    .rep_snap_we        (rep_snap_we),
    .rep_snap_id        (rep_snap_id),
    .rep_ce             (rep_ce),
    .rep_we             (rep_we),
    .rep_addr           (rep_addr),
    .map_ce             (map_ce),
    .map_we             (map_we),
    .map_addr           (map_addr),
    .record_data        (map_word[AREGS*(PREG_W+1) +: LANES*RECORD_W]),
    .replay             (replay),
    .replay_next        (replay_next),
    .replay_alloc_valid (replay_alloc_valid),
    .replay_alloc_preg  (replay_alloc_preg),
    .replay_alias_valid (replay_alias_valid),
    .replay_alias_preg  (replay_alias_preg),
    .rep_home_valid     (rep_home_valid),
    .rep_home_preg      (rep_home_preg)
  );

  assign rep_restore      = restore;
  assign map_restore      = restore;
  assign map_restore_data = map_word[MAP_SNAP_W-1:0];

  // ---------------------------------------------------------------- count requests
  // The slices register the requests of the next cycle. Rename takes the heads
  // in order, so its allocations are the first heads of each queue, enabled by
  // the pops. Rename is idle in c2, when the replay requests are loaded from
  // the macro word, and a squash in c2 cancels them.
  logic [CLUSTERS*LINK_LANES-1:0]         request_alloc_valid;
  logic [CLUSTERS*LINK_LANES*PREG_W-1:0]  request_alloc_preg;
  logic [CLUSTERS*LINK_LANES-1:0]         request_alloc_enable;
  logic [MOVES_PER_GROUP-1:0]             request_alias_valid;
  logic [MOVES_PER_GROUP*PREG_W-1:0]      request_alias_preg;
  logic [CLUSTERS*3-1:0]                  pops;

  assign pops = {fq_pop1, fq_pop0};

  always_comb begin
    for (int c = 0; c < CLUSTERS; c++) begin
      for (int k = 0; k < LINK_LANES; k++) begin
        if (restore) begin
          request_alloc_valid[c*LINK_LANES+k]  = replay_alloc_valid[k];
          request_alloc_preg[(c*LINK_LANES+k)*PREG_W +: PREG_W] = replay_alloc_preg[k*PREG_W +: PREG_W];
          request_alloc_enable[c*LINK_LANES+k] = !flush;
        end else begin
          request_alloc_valid[c*LINK_LANES+k]  = 1'b1;
          request_alloc_preg[(c*LINK_LANES+k)*PREG_W +: PREG_W] = c == 0 ? fq_head0[k*PREG_W +: PREG_W]
                                                                         : fq_head1[k*PREG_W +: PREG_W];
          request_alloc_enable[c*LINK_LANES+k] = pops[c*3 +: 3] > 3'(k);
        end
      end
    end
    if (restore) begin
      request_alias_valid = replay_alias_valid & {MOVES_PER_GROUP{!flush}};
      request_alias_preg  = replay_alias_preg;
    end else begin
      request_alias_valid = alias_valid;
      request_alias_preg  = alias_preg;
    end
  end

  // ---------------------------------------------------------------- count array
  // Pickers stop in c2 and c3. The counts hold a snapshot without its replay
  // in c3, and in c2 after a restart. Picks in the flush cycle itself are
  // safe, because a register that is free then stays free after the restore.
  logic [CLUSTERS-1:0]          pick_enable;
  logic [PREGS*COUNT_W-1:0]     acquire;
  logic [PREGS*COUNT_W-1:0]     restore_acquire;
  logic                         pick_hold;

  assign pick_hold      = restore || replay;
  assign pick_enable[0] = fq_count0 <= 5'(ROOM_LIMIT) && !pick_hold;
  assign pick_enable[1] = fq_count1 <= 5'(ROOM_LIMIT) && !pick_hold;

  ren_count_array u_counts (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .alloc_valid     (request_alloc_valid),
    .alloc_preg      (request_alloc_preg),
    .alloc_enable    (request_alloc_enable),
    .alias_valid     (request_alias_valid),
    .alias_preg      (request_alias_preg),
    .release_valid   (rel_valid),
    .release_preg    (rel_preg),
    .restore_next    (flush),
    .replay_next     (replay_next),
    .restore_acquire (restore_acquire),
    .pick_enable     (pick_enable),
    .pick_valid      (pick_valid),
    .pick_preg       (pick_preg),
    .acquire         (acquire),
    .low_count       (low_count)
  );

  // ---------------------------------------------------------------- free queues
  ren_free_queue u_free_queue0 (
    .clk        (clk),
    .reset      (reset),
    .push_valid (pick_valid[LINK_LANES-1:0]),
    .push_preg  (pick_preg[LINK_LANES*PREG_W-1:0]),
    .pop        (fq_pop0),
    .head       (fq_head0),
    .count      (fq_count0)
  );

  ren_free_queue u_free_queue1 (
    .clk        (clk),
    .reset      (reset),
    .push_valid (pick_valid[SLICES-1:LINK_LANES]),
    .push_preg  (pick_preg[SLICES*PREG_W-1:LINK_LANES*PREG_W]),
    .pop        (fq_pop1),
    .head       (fq_head1),
    .count      (fq_count1)
  );

  // ---------------------------------------------------------------- count macros
  for (genvar j = 0; j < COUNT_RAMS; j++) begin : g_count_ram
    ren_sram_64x256 u_ram (
      .clk   (clk),
      .ce    (snap_ce),
      .we    (snap_we),
      .addr  (snap_addr),
      .wdata (acquire[j*WORD_W +: WORD_W]),
      .rdata (restore_acquire[j*WORD_W +: WORD_W])
    );
  end

  // ---------------------------------------------------------------- replica macros
  for (genvar j = 0; j < REPLICA_RAMS; j++) begin : g_replica_ram
    ren_sram_64x256 u_ram (
      .clk   (clk),
      .ce    (rep_ce),
      .we    (rep_we),
      .addr  (rep_addr),
      .wdata (rep_snap[j*WORD_W +: WORD_W]),
      .rdata (rep_restore_data[j*WORD_W +: WORD_W])
    );
  end

  // ---------------------------------------------------------------- map macros
  logic [2*WORD_W-1:0] map_write;

  assign map_write = (2*WORD_W)'(map_snap_data);

  for (genvar j = 0; j < 2; j++) begin : g_map_ram
    ren_sram_64x256 u_ram (
      .clk   (clk),
      .ce    (map_ce),
      .we    (map_we),
      .addr  (map_addr),
      .wdata (map_write[j*WORD_W +: WORD_W]),
      .rdata (map_word[j*WORD_W +: WORD_W])
    );
  end

  // ---------------------------------------------------------------- assertions
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!restore || (fq_pop0 == '0 && fq_pop1 == '0 && alias_valid == '0));
      assert (5'(fq_pop0) <= fq_count0);
      assert (5'(fq_pop1) <= fq_count1);
    end
  end

endmodule
