// ============================================================================
// ren_checkpoint.sv
// Checkpoint list, squash acceptance and restore sequence
// ============================================================================

module ren_checkpoint
  import anole_ren_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  reset,
  input  logic                                  scan_en,

  // allocation, frees and squash
  input  logic                                  ck_alloc,
  input  logic [LANES-1:0]                      ckfree,
  input  logic                                  sq_valid,
  input  logic [CKPT_W-1:0]                     sq_ckpt,
  input  logic [3:0]                            sq_keep,
  input  logic [1:0]                            tail_named,
  output logic                                  ck_avail,
  output logic [CKPT_W-1:0]                     ck_next,
  output logic [CKPT_W-1:0]                     ck_latest,

  // flush and restore sequence
  output logic                                  flush,
  output logic [CKPT_W-1:0]                     flush_ckpt,
  output logic [3:0]                            flush_keep,
  output logic [CKPT_W-1:0]                     flush_tail,
  output logic                                  busy,
  output logic                                  busy_last,
  output logic                                  restore,
  output logic [3:0]                            restore_keep,

  // macro control
  input  logic                                  map_snap_we,
  input  logic [CKPT_W-1:0]                     map_snap_id,
  output logic                                  snap_ce,
  output logic                                  snap_we,
  output logic [CKPT_W-1:0]                     snap_addr,
  input  logic                                  rep_snap_we,
  input  logic [CKPT_W-1:0]                     rep_snap_id,
  output logic                                  rep_ce,
  output logic                                  rep_we,
  output logic [CKPT_W-1:0]                     rep_addr,
  output logic                                  map_ce,
  output logic                                  map_we,
  output logic [CKPT_W-1:0]                     map_addr,

  // replay of the kept slots, formed in c2 for the count registers
  input  logic [LANES*RECORD_W-1:0]             record_data,
  output logic                                  replay,
  output logic                                  replay_next,
  output logic [LINK_LANES-1:0]                 replay_alloc_valid,
  output logic [LINK_LANES*PREG_W-1:0]          replay_alloc_preg,
  output logic [MOVES_PER_GROUP-1:0]            replay_alias_valid,
  output logic [MOVES_PER_GROUP*PREG_W-1:0]     replay_alias_preg,
  output logic [LANES-1:0]                      rep_home_valid,
  output logic [LANES*PREG_W-1:0]               rep_home_preg
);

  // Record slot fields
  localparam int RECORD_PREG  = 0;
  localparam int RECORD_ALIAS = 9;
  localparam int RECORD_ZERO  = 10;
  localparam int RECORD_VALID = 16;

  logic [CKPT_W-1:0] head;
  logic [CKPT_W-1:0] tail;
  logic [CKPT_W:0]   allocated;
  logic [CKPT_W-1:0] restore_ckpt;
  logic [3:0]        restore_keep_q;
  logic              restore_load;
  logic              restore_replay;
  logic              snap_pending;
  logic [CKPT_W-1:0] snap_entry;
  logic              last_held_q;

  assign ck_avail     = allocated != (CKPT_W+1)'(CKPTS)
                        && !(allocated == (CKPT_W+1)'(CKPTS-1) && last_held_q);
  assign ck_next      = tail;
  assign ck_latest    = tail - CKPT_W'(1);
  assign restore      = restore_load;
  assign restore_keep = restore_keep_q;
  assign replay       = restore_replay;

  // ---------------------------------------------------------------- frees
  logic [3:0] free_count;

  always_comb begin
    free_count = '0;
    for (int k = 0; k < LANES; k++) begin
      free_count = free_count + 4'(ckfree[k]);
    end
  end

  // ---------------------------------------------------------------- squash acceptance
  // Offsets are taken from the head before this cycle's frees. An entry is
  // still allocated after the frees when its offset is at least the number
  // freed and below the number allocated.
  logic [CKPT_W-1:0] squash_offset;
  logic [CKPT_W-1:0] restore_offset;
  logic              squash_allocated;
  logic              squash_older;
  logic              restoring;

  always_comb begin
    squash_offset    = sq_ckpt - head;
    restore_offset   = restore_ckpt - head;
    squash_allocated = squash_offset >= CKPT_W'(free_count) && (CKPT_W+1)'(squash_offset) < allocated;
    squash_older     = squash_offset < restore_offset || (squash_offset == restore_offset && sq_keep < restore_keep_q);
    restoring        = restore_load || restore_replay;
    flush            = sq_valid && squash_allocated && (!restoring || squash_older);
  end

  assign flush_ckpt = sq_ckpt;
  assign flush_keep = sq_keep;
  assign flush_tail = tail;
  assign busy       = flush || restore_load || restore_replay;
  assign busy_last  = restore_replay && !flush;

  // ---------------------------------------------------------------- list pointers
  // An allocation in the flush cycle belongs to a dropped bundle and is not made.
  always_ff @(posedge clk) begin
    if (reset) begin
      head      <= '0;
      tail      <= '0;
      allocated <= '0;
    end else if (flush) begin
      head      <= head + CKPT_W'(free_count);
      tail      <= sq_ckpt + CKPT_W'(1);
      allocated <= (CKPT_W+1)'(squash_offset) - (CKPT_W+1)'(free_count) + (CKPT_W+1)'(1);
    end else begin
      head      <= head + CKPT_W'(free_count);
      tail      <= tail + CKPT_W'(ck_alloc);
      allocated <= allocated - (CKPT_W+1)'(free_count) + (CKPT_W+1)'(ck_alloc);
    end
  end

  // ---------------------------------------------------------------- last entry
  // The last free entry is the one before the oldest, and micro-ops and copies
  // still held in the block can name it from its earlier use or from reset.
  // It is not allocated while one does, because the younger test would then
  // place them after every point. The flag is one cycle late, so it looks at
  // the entry that tail points to in the next cycle. A flush cycle allocates
  // nothing, and its new tail is either the old one or an entry that held
  // lanes name only when they are younger and dropped.
  always_ff @(posedge clk) begin
    if (reset) begin
      last_held_q <= 1'b0;
    end else begin
      last_held_q <= ck_alloc ? tail_named[1] : tail_named[0];
    end
  end

  // ---------------------------------------------------------------- restore sequence
  always_ff @(posedge clk) begin
    if (reset) begin
      restore_load   <= 1'b0;
      restore_replay <= 1'b0;
      restore_ckpt   <= '0;
      restore_keep_q <= '0;
    end else begin
      restore_load   <= flush;
      restore_replay <= restore_load && !flush;
      if (flush) begin
        restore_ckpt   <= sq_ckpt;
        restore_keep_q <= sq_keep;
      end
    end
  end

  // ---------------------------------------------------------------- macro control
  // The count macros are written in the cycle after the allocation. A squash
  // read takes the macros in its cycle, and the write it displaces always
  // belongs to a squashed group.
  always_ff @(posedge clk) begin
    if (reset) begin
      snap_pending <= 1'b0;
      snap_entry   <= '0;
    end else begin
      snap_pending <= ck_alloc && !flush;
      snap_entry   <= tail;
    end
  end

  assign snap_ce   = flush || snap_pending;
  assign snap_we   = snap_pending && !flush;
  assign snap_addr = flush ? sq_ckpt : snap_entry;

  // The replica macros are written after each bundle of a checkpoint group
  // leaves CS, and the restored entry once more in the cycle after c3, when
  // the masks hold only the copies that the squash kept. A later squash with
  // a larger keep on the same entry then restores none of the dropped ones.
  // A flush can displace the write of a group that it keeps, when that
  // group's last bundle has just left CS. The replica's group bits still
  // hold the group's copies then, and the restore takes them instead.
  logic rep_rewrite;

  always_ff @(posedge clk) begin
    if (reset) begin
      rep_rewrite <= 1'b0;
    end else begin
      rep_rewrite <= busy_last;
    end
  end

  assign rep_ce   = flush || rep_rewrite || rep_snap_we;
  assign rep_we   = (rep_rewrite || rep_snap_we) && !flush;
  assign rep_addr = flush ? sq_ckpt : rep_rewrite ? restore_ckpt : rep_snap_id;
  assign map_ce    = flush || map_snap_we;
  assign map_we    = map_snap_we && !flush;
  assign map_addr  = flush ? sq_ckpt : map_snap_id;

  // ---------------------------------------------------------------- record
  // Only the fields that the replica home set needs are kept from the macro
  // word.
  localparam int SLOT_W = PREG_W + 3;

  logic [LANES-1:0][SLOT_W-1:0] record;
  logic                         record_clk;

  ren_clock_gate u_record_gate (
    .clk         (clk),
    .enable      (restore_load || reset),
    .test_enable (scan_en),
    .gated_clk   (record_clk)
  );

  always_ff @(posedge record_clk) begin
    if (reset) begin
      record <= '0;
    end else begin
      for (int s = 0; s < LANES; s++) begin
        record[s] <= {record_data[s*RECORD_W+RECORD_VALID],
                      record_data[s*RECORD_W+RECORD_ZERO],
                      record_data[s*RECORD_W+RECORD_ALIAS],
                      record_data[s*RECORD_W+RECORD_PREG +: PREG_W]};
      end
    end
  end

  // ---------------------------------------------------------------- replay requests
  // The kept slots are read from the macro word in c2 and registered by the
  // slices for c3. Aliases take the counted ports in slot order, because two
  // of them can name one register. Allocations take the ports that are only
  // ORed, in slot order, and from the fifth on the counted ports from the top
  // down. A group holds at most eight slots, so these never meet the aliases.
  logic [LANES-1:0]           load_kept;
  logic [LANES-1:0]           load_alloc;
  logic [LANES-1:0]           load_alias;
  logic [2:0]                 alias_rank;
  logic [3:0]                 alloc_rank;
  logic [MOVES_PER_GROUP-1:0] counted_taken;

  always_comb begin
    for (int s = 0; s < LANES; s++) begin
      load_kept[s]  = 4'(s) < restore_keep_q
                      && record_data[s*RECORD_W+RECORD_VALID]
                      && !record_data[s*RECORD_W+RECORD_ZERO];
      load_alias[s] = load_kept[s] && record_data[s*RECORD_W+RECORD_ALIAS];
      load_alloc[s] = load_kept[s] && !record_data[s*RECORD_W+RECORD_ALIAS];
    end

    replay_alloc_valid = '0;
    replay_alloc_preg  = '0;
    replay_alias_valid = '0;
    replay_alias_preg  = '0;
    alias_rank         = '0;
    alloc_rank         = '0;
    counted_taken      = '0;
    // Each port compares the rank and writes at a fixed position. A write at
    // a variable base can be netlisted as a part select with a negative base,
    // which some simulators read as zero.
    for (int s = 0; s < LANES; s++) begin
      if (load_alias[s]) begin
        for (int port = 0; port < MOVES_PER_GROUP; port++) begin
          if (alias_rank == 3'(port)) begin
            replay_alias_valid[port]                 = 1'b1;
            replay_alias_preg[port*PREG_W +: PREG_W] = record_data[s*RECORD_W+RECORD_PREG +: PREG_W];
            counted_taken[port]                      = 1'b1;
          end
        end
        alias_rank = alias_rank + 3'd1;
      end
    end
    for (int s = 0; s < LANES; s++) begin
      if (load_alloc[s]) begin
        for (int port = 0; port < LINK_LANES; port++) begin
          if (alloc_rank == 4'(port)) begin
            replay_alloc_valid[port]                 = 1'b1;
            replay_alloc_preg[port*PREG_W +: PREG_W] = record_data[s*RECORD_W+RECORD_PREG +: PREG_W];
          end
        end
        for (int port = 0; port < MOVES_PER_GROUP; port++) begin
          if (alloc_rank == 4'(2*LINK_LANES-1-port)) begin
            replay_alias_valid[port]                 = 1'b1;
            replay_alias_preg[port*PREG_W +: PREG_W] = record_data[s*RECORD_W+RECORD_PREG +: PREG_W];
          end
        end
        alloc_rank = alloc_rank + 4'd1;
      end
    end
  end

  assign replay_next = restore_load && !flush;

  // ---------------------------------------------------------------- replica home set
  logic [LANES-1:0] kept;

  always_comb begin
    for (int s = 0; s < LANES; s++) begin
      kept[s]                            = restore_replay && 4'(s) < restore_keep_q && record[s][SLOT_W-1] && !record[s][SLOT_W-2];
      rep_home_valid[s]                  = kept[s] && !record[s][SLOT_W-3];
      rep_home_preg[s*PREG_W +: PREG_W]  = record[s][PREG_W-1:0];
    end
  end

  // ---------------------------------------------------------------- assertions
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!flush || squash_allocated);
      assert ((CKPT_W+1)'(free_count) <= allocated);
      assert (!ck_alloc || ck_avail);
      assert (!(ck_alloc && restoring));
      if (restore_load) begin
        assert (alias_rank <= 3'(MOVES_PER_GROUP));
        for (int port = 0; port < MOVES_PER_GROUP; port++) begin
          assert (!(counted_taken[port] && alloc_rank > 4'(2*LINK_LANES-1-port)));
        end
      end
    end
  end

endmodule
