// ============================================================================
// tb.sv
// Self-checking unit testbench for ren_back
// ============================================================================

module tb;
  import anole_ren_pkg::*;

  // ---------------------------------------------------------------- phases
  // Cycles from the copy scheduler's take to presentation on the link. The
  // rename output register is loaded three cycles after the decode transfer,
  // so dispatch latency is this figure plus 3.
  localparam int NOCOPY_CYCLES  = 300;
  localparam int ONECOPY_CYCLES = 600;
  localparam int STREAM_CYCLES  = 600;
  localparam int RANDOM_CYCLES  = 30000;
  localparam int DRAIN_CYCLES   = 200;
  localparam int FRONT_CYCLES   = 3;
  localparam int WINDOW_SKIP    = 20;
  localparam int POOL           = 40;
  localparam int FREE_DEPTH     = 6;
  localparam int READ_SET       = 8;
  localparam int SRC_STRIDE     = R_PSRC1 - R_PSRC0;
  localparam int NUMBERS        = 1 << (PREG_W - 1);

  localparam int P_NOCOPY  = 0;
  localparam int P_ONECOPY = 1;
  localparam int P_STREAM  = 2;
  localparam int P_RANDOM  = 3;
  localparam int P_DRAIN   = 4;

  // ---------------------------------------------------------------- DUT
  logic                               clk = 1'b0;
  logic                               reset = 1'b1;
  logic                               rn_valid = 1'b0;
  logic [LANES-1:0]                   rn_slot_valid = '0;
  logic [LANES-1:0]                   rn_slot_cluster = '0;
  logic [LANES*REN_UOP_W-1:0]         rn_uop = '0;
  logic [LANES*SRCS-1:0]              rn_src_local = '0;
  logic                               cs_ready;
  logic [SLICES-1:0]                  pick_valid = '0;
  logic [SLICES*PREG_W-1:0]           pick_preg = '0;
  logic                               rep_restore = 1'b0;
  logic [CLUSTERS*PREGS-1:0]          rep_restore_data = '0;
  logic [LANES-1:0]                   rep_home_valid = '0;
  logic [LANES*PREG_W-1:0]            rep_home_preg = '0;
  logic                               flush = 1'b0;
  logic [CKPT_W-1:0]                  flush_ckpt = '0;
  logic [3:0]                         flush_keep = '0;
  logic [CKPT_W-1:0]                  flush_tail = '0;
  logic [CLUSTERS*PREGS-1:0]          rep_snap;
  logic [LINK_LANES-1:0]              disp_valid [CLUSTERS];
  logic [LINK_LANES*REN_UOP_W-1:0]    disp_uop [CLUSTERS];
  logic [CLUSTERS-1:0]                disp_ready = '0;
  logic [COPIES_PER_LINK-1:0]         copy_valid [CLUSTERS];
  logic [COPIES_PER_LINK*COPY_OP_W-1:0] copy_op [CLUSTERS];
  logic [CLUSTERS-1:0]                copy_ready = '0;
  logic [2:0]                         copies_sent;
  logic                               link_stall;

  always #5 clk = !clk;

  ren_back dut (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (1'b0),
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
    .rep_restore_keep (4'd0),
    .rep_home_valid   (rep_home_valid),
    .rep_home_preg    (rep_home_preg),
    .flush            (flush),
    .flush_ckpt       (flush_ckpt),
    .flush_keep       (flush_keep),
    .flush_tail       (flush_tail),
    .tail_named       (),
    .rep_snap         (rep_snap),
    .rep_snap_we      (),
    .rep_snap_id      (),
    .disp0_valid      (disp_valid[0]),
    .disp0_uop        (disp_uop[0]),
    .disp0_ready      (disp_ready[0]),
    .disp1_valid      (disp_valid[1]),
    .disp1_uop        (disp_uop[1]),
    .disp1_ready      (disp_ready[1]),
    .copy0_valid      (copy_valid[0]),
    .copy0_op         (copy_op[0]),
    .copy0_ready      (copy_ready[0]),
    .copy1_valid      (copy_valid[1]),
    .copy1_op         (copy_op[1]),
    .copy1_ready      (copy_ready[1]),
    .copies_sent      (copies_sent),
    .link_stall       (link_stall)
  );

  // ---------------------------------------------------------------- model state
  typedef struct {
    logic [REN_UOP_W-1:0] uop;
    int                   bundle;
    int                   taken;
  } entry_t;

  entry_t expected [CLUSTERS][$];

  // bundle held in the rename output register
  logic                  held;
  logic [LANES-1:0]      held_slots;
  logic [LANES-1:0]      held_killed;
  logic [LANES-1:0]      held_cluster;
  logic [REN_UOP_W-1:0]  held_uop [LANES];
  logic [LANES*SRCS-1:0] held_local;
  int                    held_bundle;

  // Value present in the other cluster, copy seen since the last pick, and
  // register waiting in the model's free pool (picked, not yet allocated).
  bit present   [PREGS];
  bit scheduled [PREGS];
  bit pooled    [PREGS];
  int free_pool [CLUSTERS][$];

  // bundles that were in flight at a flush may see a copy twice
  bit    restored [int];
  int    copies_of [string];

  int    alloc_list [$];
  int    tail;
  int    latest;
  logic  group_open;
  logic  group_has_entry;
  int    group_ckpt;
  logic  group_ingrp;
  int    group_next_slot;
  int    group_last_slot;
  int    last_producer;

  int    bundle_count;
  int    cycle;
  int    phase;
  int    phase_start;
  int    restore_step;
  int    errors;
  int    checks;
  int    sent_uops;
  int    sent_copies;
  int    flushes;
  int    dropped;
  int    stall_cycles;
  int    prod_set;
  int    prod_clear;
  int    prod_same_cycle;
  int    prod_fell;
  int    window_uops [P_DRAIN+1];
  int    window_cycles [P_DRAIN+1];
  int    latency_count [P_DRAIN+1][CLUSTERS][8];
  int    drop_wait;
  int    drop_out;
  int    drop_skid;
  int    drop_copy_out;
  int    drop_copy_skid;
  int    skid_cycles;

  logic [LINK_LANES-1:0]                last_disp_valid [CLUSTERS];
  logic [LINK_LANES*REN_UOP_W-1:0]      last_disp_uop [CLUSTERS];
  logic [COPIES_PER_LINK-1:0]           last_copy_valid [CLUSTERS];
  logic [COPIES_PER_LINK*COPY_OP_W-1:0] last_copy_op [CLUSTERS];
  logic [CLUSTERS-1:0]                  last_disp_held;
  logic [CLUSTERS-1:0]                  last_copy_held;
  logic                                 last_flush;
  logic                                 last_stall;
  int                                   last_sent;

  // ---------------------------------------------------------------- functions
  function automatic void fail(input string text);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, text);
    end
  endfunction

  function automatic logic [AGE_W-1:0] age_of(input logic [REN_UOP_W-1:0] uop);
    return uop[R_AGE_CK +: AGE_W];
  endfunction

  function automatic int home_of(input int preg);
    return preg / NUMBERS;
  endfunction

  function automatic bit allocates(input logic [REN_UOP_W-1:0] uop);
    return uop[R_DST_V] && !uop[R_DST_Z] && !uop[R_DST_A];
  endfunction

  // Younger as the Anole-REN Interface, Section 5, defines it. The allocation
  // list gives the entries allocated after the point's entry.
  function automatic bit is_younger(input logic [AGE_W-1:0] age, input int point,
                                    input int keep, input int after [$]);
    int entry;

    entry = int'(age[5:0]);
    if (entry == point && (!age[6] || int'(age[9:7]) >= keep)) begin
      return 1'b1;
    end
    foreach (after[index]) begin
      if (after[index] == entry) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // The producer of a register is in flight when a micro-op that allocated it
  // is held for the scheduler or waits in the block for its link.
  function automatic bit producing(input int preg);
    foreach (expected[home_of(preg)][index]) begin
      if (allocates(expected[home_of(preg)][index].uop)
          && int'(expected[home_of(preg)][index].uop[R_PDST +: PREG_W]) == preg) begin
        return 1'b1;
      end
    end
    if (held) begin
      for (int slot = 0; slot < LANES; slot++) begin
        if (held_slots[slot] && !held_killed[slot] && allocates(held_uop[slot])
            && int'(held_uop[slot][R_PDST +: PREG_W]) == preg) begin
          return 1'b1;
        end
      end
    end
    return 1'b0;
  endfunction

  function automatic bit names(input logic [REN_UOP_W-1:0] uop, input int preg);
    for (int n = 0; n < SRCS; n++) begin
      if (uop[R_SRC0_V+n*SRC_STRIDE] && !uop[R_SRC0_Z+n*SRC_STRIDE]
          && int'(uop[R_PSRC0+n*SRC_STRIDE +: PREG_W]) == preg) begin
        return 1'b1;
      end
    end
    return uop[R_DST_V] && !uop[R_DST_Z] && int'(uop[R_PDST +: PREG_W]) == preg;
  endfunction

  function automatic bit in_use(input int preg);
    for (int cluster = 0; cluster < CLUSTERS; cluster++) begin
      foreach (expected[cluster][index]) begin
        if (names(expected[cluster][index].uop, preg)) begin
          return 1'b1;
        end
      end
      for (int lane = 0; lane < COPIES_PER_LINK; lane++) begin
        if (copy_valid[cluster][lane]
            && int'(copy_op[cluster][lane*COPY_OP_W +: PREG_W]) == preg) begin
          return 1'b1;
        end
      end
    end
    if (held) begin
      for (int slot = 0; slot < LANES; slot++) begin
        if (held_slots[slot] && names(held_uop[slot], preg)) begin
          return 1'b1;
        end
      end
    end
    return 1'b0;
  endfunction

  // A readable register of the pool, never one that waits to be allocated.
  // The directed phases read only the first READ_SET registers and pick only
  // above them, so that picks find registers that nothing reads.
  function automatic int pool_preg(input int home);
    int preg;

    do begin
      preg = home * NUMBERS + $urandom_range(POOL - 1);
    end while (pooled[preg]);
    return preg;
  endfunction

  function automatic int read_preg(input int home);
    return home * NUMBERS + $urandom_range(READ_SET - 1);
  endfunction

  function automatic int pick_preg_of(input int home);
    int preg;

    do begin
      preg = phase < P_STREAM ? home * NUMBERS + $urandom_range(POOL - 1, READ_SET)
                              : home * NUMBERS + $urandom_range(POOL - 1);
    end while (pooled[preg]);
    return preg;
  endfunction

  // ---------------------------------------------------------------- bundle generation
  // Directed bundles: eight micro-ops, four a cluster. With one copy, slot 4
  // on cluster 1 reads the register that slot 0 on cluster 0 allocated in the
  // previous bundle, or in its own bundle every third time.
  task automatic directed_bundle(input bit one_copy);
    logic [PREG_W-1:0] produced;
    bit                own_bundle;

    held         = 1'b1;
    held_slots   = '1;
    held_killed  = '0;
    held_cluster = 8'hF0;
    held_local   = '0;
    held_bundle  = bundle_count;
    bundle_count++;
    own_bundle   = bundle_count % 3 == 0;
    produced     = '0;
    if (one_copy && free_pool[0].size() > 0) begin
      produced = PREG_W'(free_pool[0].pop_front());
      pooled[produced] = 1'b0;
    end

    for (int slot = 0; slot < LANES; slot++) begin
      logic [REN_UOP_W-1:0] uop;
      int                   cluster;

      cluster = int'(held_cluster[slot]);
      uop     = {$urandom, $urandom, $urandom};
      uop[R_DST_V] = 1'b0;
      uop[R_DST_Z] = 1'b0;
      uop[R_DST_A] = 1'b0;
      for (int n = 0; n < SRCS; n++) begin
        int preg;

        preg = read_preg(cluster);
        uop[R_PSRC0+n*SRC_STRIDE +: PREG_W] = PREG_W'(preg);
        uop[R_SRC0_Z+n*SRC_STRIDE]          = 1'b0;
        uop[R_SRC0_V+n*SRC_STRIDE]          = 1'b1;
      end
      if (one_copy && slot == 0 && produced != 0) begin
        uop[R_DST_V]          = 1'b1;
        uop[R_PDST +: PREG_W] = produced;
      end
      if (one_copy && slot == 4) begin
        if (own_bundle && produced != 0) begin
          uop[R_PSRC0 +: PREG_W] = produced;
          held_local[slot*SRCS]  = 1'b1;
        end else if (last_producer >= 0) begin
          uop[R_PSRC0 +: PREG_W] = PREG_W'(last_producer);
        end
      end
      uop[R_AGE_CK +: CKPT_W] = CKPT_W'(latest);
      uop[R_AGE_IN]           = 1'b0;
      uop[R_AGE_SLOT +: 3]    = 3'(slot);
      held_uop[slot]          = uop;
    end
    if (produced != 0 && !own_bundle) begin
      last_producer = int'(produced);
    end else if (produced != 0) begin
      last_producer = -1;
    end
  endtask

  // Random bundles. A group holds slots lo to hi and is sent as one or two
  // bundles. In the streaming phase every remote source reads a register
  // whose copy is already scheduled, or one of at most two fresh registers
  // per direction, so that no bundle waits for a copy link.
  task automatic new_bundle();
    int lo;
    int hi;
    int split;
    int per_cluster [CLUSTERS];
    int fresh [CLUSTERS][$];
    int made_here [$];
    int made_slot [int];

    if (!group_open) begin
      lo = $urandom_range(LANES - 1);
      hi = $urandom_range(LANES - 1, lo);
      group_has_entry = $urandom_range(9) < 3;
      if (group_has_entry) begin
        group_ckpt = tail;
        alloc_list.push_back(tail);
        latest = tail;
        tail = (tail + 1) % CKPTS;
        if (alloc_list.size() > 40) begin
          void'(alloc_list.pop_front());
        end
      end else begin
        group_ckpt = latest;
      end
      group_ingrp     = group_has_entry;
      group_next_slot = lo;
      group_last_slot = hi;
    end

    split = $urandom_range(group_last_slot, group_next_slot);
    if ($urandom_range(3) != 0) begin
      split = group_last_slot;
    end

    held          = 1'b1;
    held_slots    = '0;
    held_killed   = '0;
    held_cluster  = '0;
    held_local    = '0;
    held_bundle   = bundle_count;
    bundle_count++;
    per_cluster   = '{0, 0};
    fresh[0]      = {};
    fresh[1]      = {};

    for (int slot = 0; slot < LANES; slot++) begin
      held_uop[slot] = '0;
      if (slot >= group_next_slot && slot <= split) begin
        int cluster;
        int choice;
        logic [REN_UOP_W-1:0] uop;

        cluster = $urandom_range(1);
        if (per_cluster[cluster] == LINK_LANES) begin
          cluster = 1 - cluster;
        end
        per_cluster[cluster]++;
        held_slots[slot]   = 1'b1;
        held_cluster[slot] = cluster[0];

        uop = {$urandom, $urandom, $urandom};

        // sources, read before the slot's own destination is written
        for (int n = 0; n < SRCS; n++) begin
          int   preg;
          int   home;
          logic valid;
          logic zero;
          logic local_source;

          valid        = $urandom_range(9) < 8;
          zero         = valid && $urandom_range(9) == 0;
          home         = $urandom_range(1);
          preg         = pool_preg(home);
          local_source = 1'b0;
          if (phase != P_STREAM && made_here.size() > 0 && $urandom_range(3) == 0) begin
            preg = made_here[$urandom_range(made_here.size() - 1)];
            home = home_of(preg);
          end
          if (phase == P_STREAM && valid && !zero && home != cluster && !scheduled[preg]) begin
            choice = -1;
            foreach (fresh[home][index]) begin
              if (fresh[home][index] == preg) begin
                choice = index;
              end
            end
            if (choice < 0 && (fresh[home].size() == 2 || in_use(preg))) begin
              preg = pool_preg(cluster);
            end else if (choice < 0) begin
              fresh[home].push_back(preg);
            end
          end
          if (!valid || zero) begin
            preg = 0;
          end
          local_source = valid && !zero && made_slot.exists(preg);
          uop[R_PSRC0+n*SRC_STRIDE +: PREG_W] = PREG_W'(preg);
          uop[R_SRC0_Z+n*SRC_STRIDE]          = zero;
          uop[R_SRC0_V+n*SRC_STRIDE]          = valid;
          held_local[slot*SRCS+n]             = local_source;
        end

        // destination: an allocation from the free pool, a zeroing idiom, an
        // alias of a readable register, or none
        choice = $urandom_range(9);
        uop[R_DST_V] = 1'b0;
        uop[R_DST_Z] = 1'b0;
        uop[R_DST_A] = 1'b0;
        if (choice < 4 && free_pool[cluster].size() > 0) begin
          int preg;

          preg = free_pool[cluster].pop_front();
          pooled[preg] = 1'b0;
          uop[R_DST_V]          = 1'b1;
          uop[R_PDST +: PREG_W] = PREG_W'(preg);
          made_here.push_back(preg);
          made_slot[preg] = slot;
        end else if (choice < 5) begin
          uop[R_DST_V]          = 1'b1;
          uop[R_DST_Z]          = 1'b1;
          uop[R_PDST +: PREG_W] = '0;
        end else if (choice < 6) begin
          uop[R_DST_V]          = 1'b1;
          uop[R_DST_A]          = 1'b1;
          uop[R_PDST +: PREG_W] = PREG_W'(pool_preg($urandom_range(1)));
        end

        uop[R_AGE_CK +: CKPT_W] = CKPT_W'(group_ckpt);
        uop[R_AGE_IN]           = group_ingrp && group_has_entry;
        uop[R_AGE_SLOT +: 3]    = 3'(slot);
        held_uop[slot]          = uop;
      end
    end

    if (split == group_last_slot) begin
      group_open = 1'b0;
    end else begin
      group_open      = 1'b1;
      group_next_slot = split + 1;
    end
  endtask

  task automatic drive_held();
    rn_valid        = held;
    rn_slot_valid   = held ? held_slots : '0;
    rn_slot_cluster = held_cluster;
    rn_src_local    = held_local;
    for (int slot = 0; slot < LANES; slot++) begin
      rn_uop[slot*REN_UOP_W +: REN_UOP_W] = held_uop[slot];
    end
  endtask

  // ---------------------------------------------------------------- drive
  task automatic drive();
    logic [PREGS-1:0] picked;

    flush          = 1'b0;
    rep_restore    = 1'b0;
    rep_home_valid = '0;
    pick_valid     = '0;
    picked         = '0;

    // restore sequence after a flush
    if (restore_step == 1) begin
      rep_restore = 1'b1;
      for (int p = 0; p < PREGS; p++) begin
        int home;

        home = home_of(p);
        rep_restore_data[2*p+home]   = 1'b1;
        rep_restore_data[2*p+1-home] = present[p] && $urandom_range(9) != 0;
      end
    end
    if (restore_step == 2) begin
      for (int lane = 0; lane < LANES; lane++) begin
        int preg;

        preg = pool_preg($urandom_range(1));
        if ($urandom_range(3) == 0 && !in_use(preg) && !producing(preg)) begin
          rep_home_valid[lane]                  = 1'b1;
          rep_home_preg[lane*PREG_W +: PREG_W]  = PREG_W'(preg);
          present[preg]                         = 1'b0;
          scheduled[preg]                       = 1'b0;
        end
      end
    end

    // rename output register
    if (!held && restore_step == 0 && phase != P_DRAIN) begin
      if (phase == P_NOCOPY) begin
        directed_bundle(1'b0);
      end else if (phase == P_ONECOPY) begin
        directed_bundle(1'b1);
      end else if (phase == P_STREAM || $urandom_range(9) < 8) begin
        new_bundle();
      end
    end
    drive_held();

    // flush point
    if (phase == P_RANDOM && restore_step == 0 && alloc_list.size() > 0 && $urandom_range(63) == 0) begin
      int position;

      position   = alloc_list.size() - 1 - $urandom_range(alloc_list.size() > 4 ? 3 : alloc_list.size() - 1);
      flush      = 1'b1;
      flush_ckpt = CKPT_W'(alloc_list[position]);
      flush_keep = 4'($urandom_range(LANES));
      flush_tail = CKPT_W'(tail);
    end

    // Link readies. Long stalls of one link with the others ready fill the
    // skid registers.
    if (phase == P_RANDOM) begin
      for (int cluster = 0; cluster < CLUSTERS; cluster++) begin
        if ((cycle / 200) % 4 == cluster + 1) begin
          disp_ready[cluster] = $urandom_range(9) < 2;
          copy_ready[cluster] = $urandom_range(9) < 9;
        end else if ((cycle / 200) % 4 == 3) begin
          disp_ready[cluster] = $urandom_range(9) < 9;
          copy_ready[cluster] = $urandom_range(9) < 2;
        end else begin
          disp_ready[cluster] = $urandom_range(9) < 7;
          copy_ready[cluster] = $urandom_range(9) < 7;
        end
      end
    end else begin
      disp_ready = '1;
      copy_ready = '1;
    end

    // Picks into the model's free pool, of readable registers that nothing in
    // flight names
    if (restore_step == 0 && !flush) begin
      for (int home = 0; home < CLUSTERS; home++) begin
        int slice;
        int preg;

        slice = home * SLICES / CLUSTERS;
        preg  = pick_preg_of(home);
        if (free_pool[home].size() < FREE_DEPTH && (phase < P_STREAM || $urandom_range(1) == 0)
            && !in_use(preg) && !producing(preg)) begin
          pick_valid[slice]                  = 1'b1;
          pick_preg[slice*PREG_W +: PREG_W]  = PREG_W'(preg);
          picked[preg]                       = 1'b1;
          free_pool[home].push_back(preg);
          pooled[preg] = 1'b1;
        end
      end
    end
    for (int p = 0; p < PREGS; p++) begin
      if (picked[p]) begin
        present[p]   = 1'b0;
        scheduled[p] = 1'b0;
      end
    end
  endtask

  // ---------------------------------------------------------------- sample and check
  task automatic check_links();
    // consumers presented only after their copies transferred
    for (int cluster = 0; cluster < CLUSTERS; cluster++) begin
      for (int lane = 0; lane < LINK_LANES; lane++) begin
        logic [REN_UOP_W-1:0] uop;

        uop = disp_uop[cluster][lane*REN_UOP_W +: REN_UOP_W];
        if (lane > 0 && disp_valid[cluster][lane] && !disp_valid[cluster][lane-1]) begin
          fail($sformatf("link %0d lanes not contiguous", cluster));
        end
        if (disp_valid[cluster][lane]) begin
          for (int n = 0; n < SRCS; n++) begin
            int preg;

            preg = int'(uop[R_PSRC0+n*SRC_STRIDE +: PREG_W]);
            if (uop[R_SRC0_V+n*SRC_STRIDE] && !uop[R_SRC0_Z+n*SRC_STRIDE]
                && home_of(preg) != cluster) begin
              checks++;
              if (!present[preg]) begin
                fail($sformatf("link %0d presents a reader of %0d before its copy", cluster, preg));
              end
            end
          end
        end
      end

      // stable while held
      if (last_disp_held[cluster] && !last_flush
          && (disp_valid[cluster] != last_disp_valid[cluster]
              || disp_uop[cluster] != last_disp_uop[cluster])) begin
        fail($sformatf("link %0d changed while held", cluster));
      end
      // The producer mark may fall while a copy is held, and nothing else
      // may change.
      if (last_copy_held[cluster] && !last_flush) begin
        if (copy_valid[cluster] != last_copy_valid[cluster]) begin
          fail($sformatf("copy link %0d changed while held", cluster));
        end
        for (int lane = 0; lane < COPIES_PER_LINK; lane++) begin
          if (copy_op[cluster][lane*COPY_OP_W +: C_PROD] != last_copy_op[cluster][lane*COPY_OP_W +: C_PROD]
              || (copy_op[cluster][lane*COPY_OP_W+C_PROD] && !last_copy_op[cluster][lane*COPY_OP_W+C_PROD])) begin
            fail($sformatf("copy link %0d changed while held", cluster));
          end
          if (copy_valid[cluster][lane] && !copy_op[cluster][lane*COPY_OP_W+C_PROD]
              && last_copy_op[cluster][lane*COPY_OP_W+C_PROD]) begin
            prod_fell++;
          end
        end
      end
      if (copy_valid[cluster][1] && !copy_valid[cluster][0]) begin
        fail($sformatf("copy link %0d lanes not contiguous", cluster));
      end
    end
  endtask

  task automatic check_copies();
    int sent;

    sent = 0;
    for (int home = 0; home < CLUSTERS; home++) begin
      for (int lane = 0; lane < COPIES_PER_LINK; lane++) begin
        if (copy_valid[home][lane] && copy_ready[home]) begin
          logic [PREG_W-1:0] preg;
          logic [AGE_W-1:0]  age;
          logic              prod;
          bit                in_flight;
          int                bundle;
          int                lowest;
          int                slot;

          preg   = copy_op[home][lane*COPY_OP_W+C_PREG +: PREG_W];
          age    = copy_op[home][lane*COPY_OP_W+C_AGE +: AGE_W];
          prod   = copy_op[home][lane*COPY_OP_W+C_PROD];
          bundle = -1;
          sent++;
          sent_copies++;
          checks++;
          if (home_of(int'(preg)) != home) begin
            fail($sformatf("copy of %0d on link %0d", preg, home));
          end

          // Producer mark: set exactly while the producer has not left on the
          // home link at an earlier edge. Transfers of this cycle are taken
          // out of the model after this check.
          in_flight = producing(int'(preg));
          if (prod != in_flight) begin
            fail($sformatf("copy of %0d on link %0d: prod %0d, producer in flight %0d",
                           preg, home, prod, in_flight));
          end
          if (prod) begin
            prod_set++;
            if (disp_ready[home] && expected[home].size() > 0) begin
              for (int out_lane = 0; out_lane < LINK_LANES; out_lane++) begin
                if (disp_valid[home][out_lane] && allocates(disp_uop[home][out_lane*REN_UOP_W +: REN_UOP_W])
                    && disp_uop[home][out_lane*REN_UOP_W+R_PDST +: PREG_W] == preg) begin
                  prod_same_cycle++;
                end
              end
            end
          end else begin
            prod_clear++;
          end

          // the consumer named by the age tag, and the lowest slot of its
          // bundle that reads the same register on the other cluster
          foreach (expected[1-home][index]) begin
            logic [REN_UOP_W-1:0] uop;

            uop = expected[1-home][index].uop;
            for (int n = 0; n < SRCS; n++) begin
              if (uop[R_SRC0_V+n*SRC_STRIDE] && !uop[R_SRC0_Z+n*SRC_STRIDE]
                  && uop[R_PSRC0+n*SRC_STRIDE +: PREG_W] == preg && age_of(uop) == age) begin
                bundle = expected[1-home][index].bundle;
              end
            end
          end
          if (held && bundle < 0) begin
            for (int s = 0; s < LANES; s++) begin
              for (int n = 0; n < SRCS; n++) begin
                if (held_slots[s] && held_cluster[s] != home[0]
                    && held_uop[s][R_SRC0_V+n*SRC_STRIDE] && !held_uop[s][R_SRC0_Z+n*SRC_STRIDE]
                    && held_uop[s][R_PSRC0+n*SRC_STRIDE +: PREG_W] == preg
                    && age_of(held_uop[s]) == age) begin
                  bundle = held_bundle;
                end
              end
            end
          end
          if (bundle < 0) begin
            fail($sformatf("copy of %0d on link %0d has no waiting consumer", preg, home));
          end else if (!restored.exists(bundle)) begin
            string key;

            lowest = LANES;
            foreach (expected[1-home][index]) begin
              logic [REN_UOP_W-1:0] uop;

              uop = expected[1-home][index].uop;
              for (int n = 0; n < SRCS; n++) begin
                if (expected[1-home][index].bundle == bundle
                    && uop[R_SRC0_V+n*SRC_STRIDE] && !uop[R_SRC0_Z+n*SRC_STRIDE]
                    && uop[R_PSRC0+n*SRC_STRIDE +: PREG_W] == preg
                    && int'(uop[R_AGE_SLOT +: 3]) < lowest) begin
                  lowest = int'(uop[R_AGE_SLOT +: 3]);
                end
              end
            end
            if (held && held_bundle == bundle) begin
              for (int s = 0; s < LANES; s++) begin
                for (int n = 0; n < SRCS; n++) begin
                  if (held_slots[s] && !held_killed[s] && held_cluster[s] != home[0]
                      && held_uop[s][R_SRC0_V+n*SRC_STRIDE] && !held_uop[s][R_SRC0_Z+n*SRC_STRIDE]
                      && held_uop[s][R_PSRC0+n*SRC_STRIDE +: PREG_W] == preg
                      && s < lowest) begin
                    lowest = s;
                  end
                end
              end
            end
            slot = int'(age[9:7]);
            if (slot != lowest) begin
              fail($sformatf("copy of %0d tagged slot %0d, lowest consumer slot %0d", preg, slot, lowest));
            end
            key = $sformatf("%0d/%0d", bundle, preg);
            if (copies_of.exists(key)) begin
              fail($sformatf("copy of %0d sent twice for bundle %0d", preg, bundle));
            end
            copies_of[key] = 1;
          end
        end
      end
    end

    // The transfer record reports the previous cycle's copies
    if (int'(copies_sent) != last_sent) begin
      fail($sformatf("copies_sent %0d, expected %0d", copies_sent, last_sent));
    end
    last_sent = sent;

    for (int home = 0; home < CLUSTERS; home++) begin
      for (int lane = 0; lane < COPIES_PER_LINK; lane++) begin
        if (copy_valid[home][lane]) begin
          scheduled[int'(copy_op[home][lane*COPY_OP_W +: PREG_W])] = 1'b1;
        end
        if (copy_valid[home][lane] && copy_ready[home]) begin
          present[int'(copy_op[home][lane*COPY_OP_W +: PREG_W])] = 1'b1;
        end
      end
    end
  endtask

  task automatic check_dispatch();
    logic stall;

    stall = 1'b0;
    for (int cluster = 0; cluster < CLUSTERS; cluster++) begin
      if (|disp_valid[cluster] && !disp_ready[cluster]) begin
        stall = 1'b1;
      end
      if (disp_ready[cluster]) begin
        for (int lane = 0; lane < LINK_LANES; lane++) begin
          if (disp_valid[cluster][lane]) begin
            entry_t entry;
            int     latency;

            checks++;
            sent_uops++;
            if (cycle >= phase_start + WINDOW_SKIP) begin
              window_uops[phase]++;
            end
            if (expected[cluster].size() == 0) begin
              fail($sformatf("link %0d sends a micro-op that was not expected", cluster));
            end else begin
              entry = expected[cluster].pop_front();
              if (entry.uop != disp_uop[cluster][lane*REN_UOP_W +: REN_UOP_W]) begin
                fail($sformatf("link %0d lane %0d out of order or changed (bundle %0d)",
                               cluster, lane, entry.bundle));
              end
              latency = cycle - entry.taken;
              if (phase != P_RANDOM && phase != P_DRAIN) begin
                latency_count[phase][cluster][latency > 7 ? 7 : latency]++;
              end
              if (phase == P_NOCOPY && latency != 2) begin
                fail($sformatf("link %0d: bundle %0d without copies presented %0d cycles after its take",
                               cluster, entry.bundle, latency));
              end
              if (phase == P_ONECOPY && cycle >= phase_start + WINDOW_SKIP && latency != 2 + cluster) begin
                fail($sformatf("link %0d: bundle %0d presented %0d cycles after its take",
                               cluster, entry.bundle, latency));
              end
              if (phase == P_STREAM && (latency < 2 || latency > 3)) begin
                fail($sformatf("link %0d: bundle %0d presented %0d cycles after its take",
                               cluster, entry.bundle, latency));
              end
            end
          end
        end
      end
    end

    // The stall record reports the previous cycle
    if (link_stall != last_stall) begin
      fail("link_stall wrong");
    end
    last_stall = stall;
    if (stall) begin
      stall_cycles++;
    end
  endtask

  task automatic check_take();
    if (flush && cs_ready) begin
      fail("bundle taken at a flush edge");
    end
    if (phase != P_RANDOM && phase != P_DRAIN && held && !cs_ready) begin
      fail("stream stalled");
    end
    if (held && cs_ready) begin
      for (int slot = 0; slot < LANES; slot++) begin
        if (held_slots[slot] && !held_killed[slot]) begin
          entry_t entry;

          entry.uop    = held_uop[slot];
          entry.bundle = held_bundle;
          entry.taken  = cycle;
          expected[held_cluster[slot]].push_back(entry);
        end
      end
      held = 1'b0;
    end
  endtask

  // Younger lanes that the flush finds in each register of the links
  task automatic count_drops();
    for (int cluster = 0; cluster < CLUSTERS; cluster++) begin
      if (cluster == 0) begin
        drop_wait      += (|(dut.g_link[0].u_dispatch.lanes_q[0] & dut.g_link[0].u_dispatch.lanes_younger[0]))
                          + (|(dut.g_link[0].u_dispatch.lanes_q[1] & dut.g_link[0].u_dispatch.lanes_younger[1]));
        drop_out       += |(dut.g_link[0].u_disp_link.out_valid_q & dut.g_link[0].u_disp_link.out_younger);
        drop_skid      += |(dut.g_link[0].u_disp_link.skid_valid_q & dut.g_link[0].u_disp_link.skid_younger);
        drop_copy_out  += |(dut.g_link[0].u_copy_link.out_valid_q & dut.g_link[0].u_copy_link.out_younger);
        drop_copy_skid += |(dut.g_link[0].u_copy_link.skid_valid_q & dut.g_link[0].u_copy_link.skid_younger);
      end else begin
        drop_wait      += (|(dut.g_link[1].u_dispatch.lanes_q[0] & dut.g_link[1].u_dispatch.lanes_younger[0]))
                          + (|(dut.g_link[1].u_dispatch.lanes_q[1] & dut.g_link[1].u_dispatch.lanes_younger[1]));
        drop_out       += |(dut.g_link[1].u_disp_link.out_valid_q & dut.g_link[1].u_disp_link.out_younger);
        drop_skid      += |(dut.g_link[1].u_disp_link.skid_valid_q & dut.g_link[1].u_disp_link.skid_younger);
        drop_copy_out  += |(dut.g_link[1].u_copy_link.out_valid_q & dut.g_link[1].u_copy_link.out_younger);
        drop_copy_skid += |(dut.g_link[1].u_copy_link.skid_valid_q & dut.g_link[1].u_copy_link.skid_younger);
      end
    end
  endtask

  task automatic apply_flush();
    int after [$];
    int position;

    flushes++;
    count_drops();
    position = -1;
    foreach (alloc_list[index]) begin
      if (alloc_list[index] == int'(flush_ckpt)) begin
        position = index;
      end
    end
    for (int index = position + 1; index < alloc_list.size(); index++) begin
      after.push_back(alloc_list[index]);
    end

    for (int cluster = 0; cluster < CLUSTERS; cluster++) begin
      entry_t kept [$];

      foreach (expected[cluster][index]) begin
        restored[expected[cluster][index].bundle] = 1'b1;
        if (is_younger(age_of(expected[cluster][index].uop), int'(flush_ckpt),
                       int'(flush_keep), after)) begin
          dropped++;
        end else begin
          kept.push_back(expected[cluster][index]);
        end
      end
      expected[cluster] = kept;
    end

    // The rename output register keeps the bundle, so the scheduler's own
    // masking is what drops its younger slots.
    if (held) begin
      restored[held_bundle] = 1'b1;
      for (int slot = 0; slot < LANES; slot++) begin
        if (held_slots[slot] && is_younger(age_of(held_uop[slot]), int'(flush_ckpt),
                                           int'(flush_keep), after)) begin
          held_killed[slot] = 1'b1;
        end
      end
    end
    group_open = 1'b0;

    while (alloc_list.size() > position + 1) begin
      void'(alloc_list.pop_back());
    end
    tail   = (int'(flush_ckpt) + 1) % CKPTS;
    latest = int'(flush_ckpt);
    for (int p = 0; p < PREGS; p++) begin
      scheduled[p] = present[p];
    end
    restore_step = 1;
  endtask

  task automatic sample();
    if (|dut.g_link[0].u_disp_link.skid_valid_q || |dut.g_link[1].u_disp_link.skid_valid_q
        || |dut.g_link[0].u_copy_link.skid_valid_q || |dut.g_link[1].u_copy_link.skid_valid_q) begin
      skid_cycles++;
    end
    check_links();
    check_copies();
    check_dispatch();
    check_take();
    if (flush) begin
      apply_flush();
    end else if (restore_step == 1 || restore_step == 2) begin
      restore_step++;
    end else if (restore_step == 3) begin
      restore_step = 0;
    end

    for (int cluster = 0; cluster < CLUSTERS; cluster++) begin
      last_disp_valid[cluster]  = disp_valid[cluster];
      last_disp_uop[cluster]    = disp_uop[cluster];
      last_copy_valid[cluster]  = copy_valid[cluster];
      last_copy_op[cluster]     = copy_op[cluster];
      last_disp_held[cluster]   = |disp_valid[cluster] && !disp_ready[cluster];
      last_copy_held[cluster]   = |copy_valid[cluster] && !copy_ready[cluster];
    end
    last_flush = flush;
  endtask

  function automatic int phase_of(input int at);
    int limit;

    limit = NOCOPY_CYCLES;
    if (at < limit) begin
      return P_NOCOPY;
    end
    limit += ONECOPY_CYCLES;
    if (at < limit) begin
      return P_ONECOPY;
    end
    limit += STREAM_CYCLES;
    if (at < limit) begin
      return P_STREAM;
    end
    limit += RANDOM_CYCLES;
    if (at < limit) begin
      return P_RANDOM;
    end
    return P_DRAIN;
  endfunction

  function automatic string histogram(input int which, input int cluster);
    string text;

    text = "";
    for (int latency = 0; latency < 8; latency++) begin
      if (latency_count[which][cluster][latency] > 0) begin
        text = {text, $sformatf(" %0d:%0d", latency + FRONT_CYCLES, latency_count[which][cluster][latency])};
      end
    end
    return text;
  endfunction

  // ---------------------------------------------------------------- run
  initial begin
    errors        = 0;
    checks        = 0;
    held          = 1'b0;
    tail          = 0;
    latest        = CKPTS - 1;
    group_open    = 1'b0;
    restore_step  = 0;
    bundle_count  = 0;
    last_producer = -1;
    last_disp_held = '0;
    last_copy_held = '0;
    last_flush    = 1'b0;
    last_stall    = 1'b0;
    last_sent     = 0;
    phase         = P_NOCOPY;
    phase_start   = 0;
    for (int p = 0; p < PREGS; p++) begin
      present[p]   = 1'b0;
      scheduled[p] = 1'b0;
      pooled[p]    = 1'b0;
    end

    repeat (3) @(posedge clk);
    @(negedge clk);
    reset = 1'b0;

    for (cycle = 0; cycle < NOCOPY_CYCLES + ONECOPY_CYCLES + STREAM_CYCLES + RANDOM_CYCLES + DRAIN_CYCLES; cycle++) begin
      if (phase_of(cycle) != phase) begin
        phase       = phase_of(cycle);
        phase_start = cycle;
      end
      if (cycle >= phase_start + WINDOW_SKIP) begin
        window_cycles[phase]++;
      end
      drive();
      #4;
      sample();
      @(negedge clk);
    end

    if (held || expected[0].size() != 0 || expected[1].size() != 0) begin
      fail($sformatf("not drained: %0d and %0d micro-ops left",
                     expected[0].size(), expected[1].size()));
    end
    if (sent_copies == 0 || flushes == 0 || dropped == 0 || stall_cycles == 0
        || prod_set == 0 || prod_clear == 0 || prod_same_cycle == 0 || prod_fell == 0 || skid_cycles == 0
        || drop_wait == 0 || drop_out == 0 || drop_skid == 0 || drop_copy_out == 0 || drop_copy_skid == 0) begin
      fail("a feature was not exercised");
    end

    $display("bundles %0d, micro-ops %0d, copies %0d, flushes %0d, dropped %0d, checks %0d",
             bundle_count, sent_uops, sent_copies, flushes, dropped, checks);
    $display("copies with prod 1: %0d (%0d with the producer in the same cycle), with prod 0: %0d, marks cleared while held: %0d",
             prod_set, prod_same_cycle, prod_clear, prod_fell);
    $display("flushes finding younger lanes: wait %0d, output %0d, skid %0d, copy output %0d, copy skid %0d; cycles with a skid register full %0d",
             drop_wait, drop_out, drop_skid, drop_copy_out, drop_copy_skid, skid_cycles);
    $display("no copies:  %0.2f micro-ops per cycle, dispatch latency (cycles:count) link 0%s, link 1%s",
             real'(window_uops[P_NOCOPY]) / real'(window_cycles[P_NOCOPY]),
             histogram(P_NOCOPY, 0), histogram(P_NOCOPY, 1));
    $display("one copy:   %0.2f micro-ops per cycle, dispatch latency (cycles:count) link 0%s, link 1%s",
             real'(window_uops[P_ONECOPY]) / real'(window_cycles[P_ONECOPY]),
             histogram(P_ONECOPY, 0), histogram(P_ONECOPY, 1));
    $display("stream:     %0.2f micro-ops per cycle, dispatch latency (cycles:count) link 0%s, link 1%s",
             real'(window_uops[P_STREAM]) / real'(window_cycles[P_STREAM]),
             histogram(P_STREAM, 0), histogram(P_STREAM, 1));
    if (window_uops[P_NOCOPY] != 8 * window_cycles[P_NOCOPY]
        || window_uops[P_ONECOPY] != 8 * window_cycles[P_ONECOPY]) begin
      fail("directed phases below 8 micro-ops per cycle");
    end
    if (errors == 0) begin
      $display("1 passed, 0 failed");
      $finish;
    end else begin
      $display("0 passed, 1 failed");
      $fatal(1, "%0d errors", errors);
    end
  end

endmodule
