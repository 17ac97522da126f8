// ============================================================================
// tb_ren_state.sv
// Self-checking unit testbench for the state unit
// ============================================================================

module tb_ren_state;
  import anole_ren_pkg::*;

  localparam int MAP_SNAP_W = AREGS * (PREG_W + 1) + LANES * RECORD_W;
  localparam int RECORD_LSB = AREGS * (PREG_W + 1);
  localparam int WORD_W_TB  = SLICE_REGS * COUNT_W;

  // ==========================================================================
  // Design under test
  // ==========================================================================
  logic                               clk = 1'b0;
  logic                               reset;
  logic                               scan_en = 1'b0;
  logic [LANES-1:0]                   rel_valid;
  logic [LANES*PREG_W-1:0]            rel_preg;
  logic [LANES-1:0]                   ckfree;
  logic                               sq_valid;
  logic [CKPT_W-1:0]                  sq_ckpt;
  logic [3:0]                         sq_keep;
  logic [MOVES_PER_GROUP-1:0]         alias_valid;
  logic [MOVES_PER_GROUP*PREG_W-1:0]  alias_preg;
  logic [2:0]                         fq_pop0;
  logic [2:0]                         fq_pop1;
  logic                               ck_alloc;
  logic [1:0]                         tail_named;
  logic [PREGS*CLUSTERS-1:0]          rep_snap;
  logic                               rep_snap_we;
  logic [CKPT_W-1:0]                  rep_snap_id;
  logic                               map_snap_we;
  logic [CKPT_W-1:0]                  map_snap_id;
  logic [MAP_SNAP_W-1:0]              map_snap_data;
  logic [PREGS-1:0]                   low_count;
  logic [4:0]                         fq_count0;
  logic [4:0]                         fq_count1;
  logic [LINK_LANES*PREG_W-1:0]       fq_head0;
  logic [LINK_LANES*PREG_W-1:0]       fq_head1;
  logic [SLICES-1:0]                  pick_valid;
  logic [SLICES*PREG_W-1:0]           pick_preg;
  logic                               ck_avail;
  logic [CKPT_W-1:0]                  ck_next;
  logic [CKPT_W-1:0]                  ck_latest;
  logic                               flush;
  logic [CKPT_W-1:0]                  flush_ckpt;
  logic [3:0]                         flush_keep;
  logic [CKPT_W-1:0]                  flush_tail;
  logic                               busy;
  logic                               busy_last;
  logic                               rep_restore;
  logic [PREGS*CLUSTERS-1:0]          rep_restore_data;
  logic [LANES-1:0]                   rep_home_valid;
  logic [LANES*PREG_W-1:0]            rep_home_preg;
  logic                               map_restore;
  logic [MAP_SNAP_W-1:0]              map_restore_data;
  logic [3:0]                         map_restore_keep;

  ren_state dut (.*);

  always #5 clk = ~clk;

  // Count state inside the slices, zero at unused numbers
  localparam int FIELDS_W = SLICE_USED * COUNT_W;

  logic [PREGS*COUNT_W-1:0] dut_acquire;
  logic [PREGS*COUNT_W-1:0] dut_release;
  logic [PREGS-1:0]         dut_reserved;
  logic [PREGS*COUNT_W-1:0] dut_word;

  for (genvar s = 0; s < SLICES; s++) begin : g_peek
    assign dut_acquire[s*SLICE_REGS*COUNT_W +: SLICE_REGS*COUNT_W]  = (SLICE_REGS*COUNT_W)'(dut.u_counts.g_slice[s].u_slice.acquire_count);
    assign dut_release[s*SLICE_REGS*COUNT_W +: SLICE_REGS*COUNT_W]  = (SLICE_REGS*COUNT_W)'(dut.u_counts.g_slice[s].u_slice.release_count);
    assign dut_reserved[s*SLICE_REGS +: SLICE_REGS]                 = SLICE_REGS'(dut.u_counts.g_slice[s].u_slice.reserved);
  end

  // words written to the count macros
  assign dut_word = dut.acquire;

  event poke_unused;
  int   poke_entry;

  for (genvar j = 0; j < SLICES; j++) begin : g_poke
    always @(poke_unused) begin
      dut.g_count_ram[j].u_ram.u_macro.memory[poke_entry][WORD_W_TB-1:FIELDS_W] = (WORD_W_TB-FIELDS_W)'({$urandom(), $urandom()}) | 1;
    end
  end

  function automatic bit used(input int p);
    return p % SLICE_REGS < SLICE_USED;
  endfunction

  function automatic int unused_number();
    return $urandom_range(0, SLICES-1) * SLICE_REGS + $urandom_range(SLICE_USED, SLICE_REGS-1);
  endfunction

  // ==========================================================================
  // Reference model
  // ==========================================================================
  // Counts are kept unwrapped here and compared modulo 16.
  int                       model_acquire  [PREGS];
  int                       model_release  [PREGS];
  bit                       model_reserved [PREGS];
  int                       model_queue    [2][$];

  int                       model_head;
  int                       model_tail;
  int                       model_allocated;
  bit                       model_load;
  bit                       model_replay;
  int                       model_restore_ckpt;
  int                       model_restore_keep;
  bit                       model_snap_pending;
  int                       model_snap_entry;
  bit                       model_rewrite;

  int                       snap_acquire [CKPTS][PREGS];
  logic [PREGS*CLUSTERS-1:0] snap_replica [CKPTS];
  logic [MAP_SNAP_W-1:0]    snap_map     [CKPTS];
  bit                       snap_written [CKPTS];
  int                       keep_limit   [CKPTS];

  int                       errors;
  int                       cycle;

  // coverage of the run
  int                       n_alloc;
  int                       n_alias;
  int                       n_release;
  int                       n_pick;
  int                       n_ckpt;
  int                       n_flush;
  int                       n_restart;
  int                       n_ignored;
  int                       n_replayed;
  int                       n_same_release;
  int                       n_full_queue;
  int                       n_list_full;
  int                       n_queue_sixteen;
  int                       n_unused_release;
  int                       n_dry;
  int                       n_restore_garbage;

  function automatic int live(input int p);
    return model_acquire[p] - model_release[p];
  endfunction

  function automatic int offset_of(input int entry);
    return (entry - model_head + CKPTS) % CKPTS;
  endfunction

  task automatic check(input bit ok, input string what);
    if (!ok) begin
      errors++;
      if (errors <= 20) begin
        $display("ERROR cycle %0d: %s", cycle, what);
      end
    end
  endtask

  // ==========================================================================
  // Stimulus state
  // ==========================================================================
  // Registers popped, aliases chosen and releases sent last cycle
  int                       next_alloc [$];
  int                       next_alias [$];
  int                       next_release [$];
  bit                       next_map_we;
  int                       next_map_id;
  logic [MAP_SNAP_W-1:0]    next_map_data;

  int                       p_squash;
  int                       p_ckpt;
  int                       p_release;
  int                       p_unused;

  task automatic drive_idle();
    rel_valid     = '0;
    rel_preg      = '0;
    ckfree        = '0;
    sq_valid      = 1'b0;
    sq_ckpt       = '0;
    sq_keep       = '0;
    alias_valid   = '0;
    alias_preg    = '0;
    fq_pop0       = '0;
    fq_pop1       = '0;
    ck_alloc      = 1'b0;
    tail_named    = '0;
    rep_snap      = '0;
    rep_snap_we   = 1'b0;
    rep_snap_id   = '0;
    map_snap_we   = 1'b0;
    map_snap_id   = '0;
    map_snap_data = '0;
  endtask

  // A release is legal when the register is live now and would stay at or
  // above zero after a restore to any allocated entry with nothing kept.
  function automatic bit release_legal(input int p, input int already);
    if (live(p) - already <= 0) begin
      return 1'b0;
    end
    for (int k = 0; k < model_allocated; k++) begin
      int entry;
      entry = (model_head + k) % CKPTS;
      if (snap_written[entry] && snap_acquire[entry][p] - model_release[p] - already <= 0) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // ==========================================================================
  // One cycle: drive, check, update the model
  // ==========================================================================
  task automatic step();
    bit                    model_flush;
    bit                    restoring;
    bit                    model_busy;
    bit                    older;
    bit                    rn_idle;
    int                    free_count;
    int                    sq_entry;
    int                    sq_k;
    int                    pops [2];
    int                    popped [$];
    int                    aliases [$];
    int                    releases [$];
    int                    pick_reg [SLICES];
    bit                    pick_on [SLICES];
    logic [RECORD_W-1:0]   slot_record;
    int                    kept_alloc [$];
    int                    kept_alias [$];
    logic [MAP_SNAP_W-1:0] map_data;
    int                    slot_order [$];

    cycle++;
    drive_idle();

    // ------------------------------------------------------------ frees
    if ($urandom_range(0, 99) < 8 && model_allocated > 0) begin
      free_count = $urandom_range(1, model_allocated < 2 ? model_allocated : 2);
      for (int k = 0; k < free_count; k++) begin
        ckfree[$urandom_range(0, LANES-1)] = 1'b1;
      end
    end
    free_count = 0;
    for (int k = 0; k < LANES; k++) begin
      free_count += int'(ckfree[k]);
    end
    if (free_count > model_allocated) begin
      ckfree     = '0;
      free_count = 0;
    end

    // ------------------------------------------------------------ squash
    restoring = model_load || model_replay;
    if ($urandom_range(0, 999) < p_squash * (restoring ? 4 : 1)) begin
      sq_valid = 1'b1;
      if ($urandom_range(0, 9) == 0 || model_allocated == 0) begin
        sq_entry = $urandom_range(0, CKPTS-1);
      end else begin
        sq_entry = (model_head + $urandom_range(0, model_allocated-1)) % CKPTS;
      end
      if (!snap_written[sq_entry] && offset_of(sq_entry) < model_allocated) begin
        sq_valid = 1'b0;
      end
      // after a squash the entry's group ends at its keep
      sq_k    = $urandom_range(0, keep_limit[sq_entry]);
      sq_ckpt = CKPT_W'(sq_entry);
      sq_keep = 4'(sq_k);
    end

    // Frees apply first, then the entry must be allocated, and during a
    // restore its point must be older.
    model_flush = 1'b0;
    if (sq_valid) begin
      int offset;
      offset = offset_of(sq_entry);
      older  = offset < offset_of(model_restore_ckpt)
            || (sq_entry == model_restore_ckpt && sq_k < model_restore_keep);
      model_flush = offset >= free_count && offset < model_allocated && (!restoring || older);
      if (model_flush && restoring) begin
        n_restart++;
      end else if (!model_flush) begin
        n_ignored++;
      end
    end
    model_busy = model_flush || restoring;
    rn_idle    = model_busy;

    // ------------------------------------------------------------ last bundle's snapshot
    slot_order = {0, 1, 2, 3, 4, 5, 6, 7};
    map_snap_we   = next_map_we;
    map_snap_id   = CKPT_W'(next_map_id);
    map_snap_data = next_map_data;
    for (int w = 0; w < PREGS*CLUSTERS/32; w++) begin
      rep_snap[w*32 +: 32] = $urandom();
    end
    rep_snap_we = model_snap_pending;
    rep_snap_id = CKPT_W'(model_snap_entry);
    if (!model_snap_pending && model_allocated > 0 && $urandom_range(0, 9) == 0) begin
      rep_snap_we = 1'b1;
      rep_snap_id = CKPT_W'((model_tail + CKPTS - 1) % CKPTS);
    end

    // ------------------------------------------------------------ this bundle
    pops = '{0, 0};
    if (!rn_idle && $urandom_range(0, 9) < 8) begin
      for (int c = 0; c < 2; c++) begin
        int most;
        most    = model_queue[c].size() < 4 ? model_queue[c].size() : 4;
        pops[c] = $urandom_range(0, most);
        if (pops[c] == 4) begin
          n_full_queue++;
        end
        for (int k = 0; k < pops[c]; k++) begin
          popped.push_back(model_queue[c][k]);
        end
      end
      // aliases name live registers with room below 15
      for (int k = 0; k < 4 && popped.size() + aliases.size() < LANES; k++) begin
        if ($urandom_range(0, 1) == 1) begin
          int p;
          int pending;
          int released;
          p        = $urandom_range(0, PREGS-1);
          pending  = 0;
          released = 0;
          foreach (aliases[m]) begin
            pending += int'(aliases[m] == p);
          end
          foreach (next_alloc[m]) begin
            pending += int'(next_alloc[m] == p);
          end
          foreach (next_alias[m]) begin
            pending += int'(next_alias[m] == p);
          end
          foreach (next_release[m]) begin
            released += int'(next_release[m] == p);
          end
          if (live(p) - released >= 1 && live(p) + pending <= 11) begin
            aliases.push_back(p);
            if ($urandom_range(0, 3) == 0) begin
              aliases.push_back(p);
            end
          end
        end
      end
      while (aliases.size() > 4 || popped.size() + aliases.size() > LANES) begin
        void'(aliases.pop_back());
      end
    end
    fq_pop0 = 3'(pops[0]);
    fq_pop1 = 3'(pops[1]);
    foreach (aliases[k]) begin
      alias_valid[k]                 = 1'b1;
      alias_preg[k*PREG_W +: PREG_W] = PREG_W'(aliases[k]);
    end

    // checkpoint for this bundle, with its record
    next_map_we = 1'b0;
    if (!rn_idle && model_allocated < CKPTS && $urandom_range(0, 99) < p_ckpt) begin
      ck_alloc = 1'b1;
      n_ckpt++;
      map_data = '0;
      for (int w = 0; w < RECORD_LSB/32; w++) begin
        map_data[w*32 +: 32] = $urandom();
      end
      slot_order.shuffle();
      for (int s = 0; s < LANES; s++) begin
        int item;
        item        = slot_order[s];
        slot_record = RECORD_W'($urandom());
        slot_record[16] = 1'b0;
        if (item < popped.size()) begin
          slot_record = {1'b1, 5'($urandom()), 1'b0, 1'b0, PREG_W'(popped[item])};
        end else if (item < popped.size() + aliases.size()) begin
          slot_record = {1'b1, 5'($urandom()), 1'b0, 1'b1, PREG_W'(aliases[item - popped.size()])};
        end else if ($urandom_range(0, 2) == 0) begin
          slot_record = {1'b1, 5'($urandom()), 1'b1, 1'($urandom()), 9'd0};
        end
        map_data[RECORD_LSB + s*RECORD_W +: RECORD_W] = slot_record;
      end
      next_map_we   = 1'b1;
      next_map_id   = model_tail;
      next_map_data = map_data;
    end

    // ------------------------------------------------------------ releases
    for (int k = 0; k < LANES; k++) begin
      if ($urandom_range(0, 99) < p_unused) begin
        // an unused number is ignored and never counted
        n_unused_release++;
        rel_valid[k]                 = 1'b1;
        rel_preg[k*PREG_W +: PREG_W] = PREG_W'(unused_number());
      end else if ($urandom_range(0, 99) < p_release) begin
        for (int attempt = 0; attempt < 8; attempt++) begin
          int p;
          int already;
          int same;
          if (releases.size() > 0 && $urandom_range(0, 4) == 0) begin
            p = releases[0];
          end else begin
            p = $urandom_range(0, PREGS-1);
          end
          already = 0;
          foreach (releases[m]) begin
            already += int'(releases[m] == p);
          end
          same = already;
          foreach (next_release[m]) begin
            already += int'(next_release[m] == p);
          end
          // the source mapping of a pending alias stays live
          foreach (aliases[m]) begin
            already += int'(aliases[m] == p) * 16;
          end
          foreach (next_alias[m]) begin
            already += int'(next_alias[m] == p) * 16;
          end
          if (release_legal(p, already)) begin
            if (same > 0) begin
              n_same_release++;
            end
            releases.push_back(p);
            rel_valid[k]                 = 1'b1;
            rel_preg[k*PREG_W +: PREG_W] = PREG_W'(p);
            break;
          end
        end
      end
    end

    #1;

    // ------------------------------------------------------------ expected picks
    for (int s = 0; s < SLICES; s++) begin
      int c;
      c           = s / 4;
      pick_on[s]  = 1'b0;
      pick_reg[s] = 0;
      if (model_queue[c].size() <= 12 && !model_load && !model_replay) begin
        for (int r = 0; r < SLICE_USED; r++) begin
          int p;
          p = s * SLICE_REGS + r;
          if (live(p) == 0 && !model_reserved[p]) begin
            pick_on[s]  = 1'b1;
            pick_reg[s] = p;
            break;
          end
        end
        n_dry += int'(!pick_on[s]);
      end
    end

    // ------------------------------------------------------------ checks
    for (int p = 0; p < PREGS; p++) begin
      if (!used(p)) begin
        check(low_count[p] == 1'b0, $sformatf("low_count of unused %0d", p));
        check(dut_word[p*4 +: 4] == 4'd0, $sformatf("snapshot field of unused %0d", p));
        continue;
      end
      if (dut_word[p*4 +: 4] != dut_acquire[p*4 +: 4]) begin
        check(1'b0, $sformatf("snapshot field of %0d", p));
      end
      if (dut_acquire[p*4 +: 4] != 4'(model_acquire[p])) begin
        check(1'b0, $sformatf("acquire count of %0d is %0d, expected %0d", p, dut_acquire[p*4 +: 4], 4'(model_acquire[p])));
      end
      if (dut_release[p*4 +: 4] != 4'(model_release[p])) begin
        check(1'b0, $sformatf("release count of %0d", p));
      end
      if (dut_reserved[p] != model_reserved[p]) begin
        check(1'b0, $sformatf("reserve bit of %0d", p));
      end
      if (low_count[p] != (4'(live(p)) <= 4'd3)) begin
        check(1'b0, $sformatf("low_count of %0d", p));
      end
    end
    for (int c = 0; c < 2; c++) begin
      logic [4:0]  count;
      logic [35:0] head;
      count = c == 0 ? fq_count0 : fq_count1;
      head  = c == 0 ? fq_head0 : fq_head1;
      check(int'(count) == model_queue[c].size(), $sformatf("queue %0d count %0d, expected %0d", c, count, model_queue[c].size()));
      for (int k = 0; k < 4 && k < model_queue[c].size(); k++) begin
        check(int'(head[k*PREG_W +: PREG_W]) == model_queue[c][k], $sformatf("queue %0d head %0d", c, k));
      end
      for (int k = 0; k < model_queue[c].size(); k++) begin
        int p;
        p = model_queue[c][k];
        check(model_reserved[p] && live(p) == 0 && p / 256 == c, $sformatf("queued register %0d not free", p));
        for (int m = 0; m < k; m++) begin
          check(model_queue[c][m] != p, $sformatf("register %0d queued twice", p));
        end
      end
    end
    for (int s = 0; s < SLICES; s++) begin
      check(pick_valid[s] == pick_on[s], $sformatf("pick valid of slice %0d", s));
      check(!pick_valid[s] || used(int'(pick_preg[s*PREG_W +: PREG_W])),
            $sformatf("slice %0d offers unused %0d", s, pick_preg[s*PREG_W +: PREG_W]));
      if (pick_on[s]) begin
        check(int'(pick_preg[s*PREG_W +: PREG_W]) == pick_reg[s], $sformatf("pick of slice %0d", s));
      end
    end
    check(ck_avail == (model_allocated < CKPTS), "ck_avail");
    n_list_full     += int'(model_allocated == CKPTS);
    n_queue_sixteen += int'(model_queue[0].size() == 16 || model_queue[1].size() == 16);
    check(int'(ck_next) == model_tail, "ck_next");
    check(int'(ck_latest) == (model_tail + CKPTS - 1) % CKPTS, "ck_latest");
    check(flush == model_flush, $sformatf("flush %0d, expected %0d", flush, model_flush));
    if (model_flush) begin
      check(int'(flush_ckpt) == sq_entry && int'(flush_keep) == sq_k, "flush point");
      check(int'(flush_tail) == model_tail, "flush_tail");
    end
    check(busy == model_busy, $sformatf("busy %0d, expected %0d", busy, model_busy));
    check(busy_last == (model_replay && !model_flush), "busy_last");
    check(rep_restore == model_load && map_restore == model_load, "restore strobes in c2");
    if (model_load) begin
      bit garbage;
      garbage = 1'b1;
      for (int j = 0; j < SLICES; j++) begin
        garbage &= |dut.restore_acquire[j*WORD_W_TB+FIELDS_W +: WORD_W_TB-FIELDS_W];
      end
      n_restore_garbage += int'(garbage);
      check(rep_restore_data == snap_replica[model_restore_ckpt], "replica snapshot");
      check(map_restore_data == snap_map[model_restore_ckpt], "map snapshot");
      check(int'(map_restore_keep) == model_restore_keep, "map_restore_keep");
    end
    for (int s = 0; s < LANES; s++) begin
      bit expected;
      slot_record = snap_map[model_restore_ckpt][RECORD_LSB + s*RECORD_W +: RECORD_W];
      expected    = model_replay && s < model_restore_keep && slot_record[16] && !slot_record[10] && !slot_record[9];
      check(rep_home_valid[s] == expected, $sformatf("rep_home_valid of slot %0d", s));
      if (expected) begin
        check(rep_home_preg[s*PREG_W +: PREG_W] == slot_record[8:0], $sformatf("rep_home_preg of slot %0d", s));
      end
    end

    // ------------------------------------------------------------ unused fields
    // The entry read at this flush gets random data in its unused count
    // fields, which the restore must ignore.
    if (model_flush) begin
      poke_entry = sq_entry;
      -> poke_unused;
      #0;
    end

    // ------------------------------------------------------------ model update
    // snapshot writes lose to the squash read
    if (model_snap_pending && !model_flush) begin
      snap_acquire[model_snap_entry] = model_acquire;
      snap_written[model_snap_entry] = 1'b1;
    end
    if ((model_rewrite || rep_snap_we) && !model_flush) begin
      snap_replica[model_rewrite ? model_restore_ckpt : int'(rep_snap_id)] = rep_snap;
    end
    if (map_snap_we && !model_flush) begin
      snap_map[map_snap_id] = map_snap_data;
    end

    // counts
    if (model_load) begin
      model_acquire = snap_acquire[model_restore_ckpt];
    end else if (model_replay) begin
      for (int s = 0; s < LANES; s++) begin
        slot_record = snap_map[model_restore_ckpt][RECORD_LSB + s*RECORD_W +: RECORD_W];
        if (s < model_restore_keep && slot_record[16] && !slot_record[10]) begin
          model_acquire[slot_record[8:0]]++;
          n_replayed++;
        end
      end
    end else begin
      foreach (next_alloc[k]) begin
        model_acquire[next_alloc[k]]++;
      end
      foreach (next_alias[k]) begin
        model_acquire[next_alias[k]]++;
      end
    end
    if (!model_replay) begin
      foreach (next_alloc[k]) begin
        model_reserved[next_alloc[k]] = 1'b0;
      end
    end
    n_alloc += next_alloc.size();
    n_alias += next_alias.size();
    foreach (next_release[k]) begin
      model_release[next_release[k]]++;
    end
    n_release += next_release.size();

    // queues
    for (int c = 0; c < 2; c++) begin
      for (int k = 0; k < pops[c]; k++) begin
        void'(model_queue[c].pop_front());
      end
    end
    for (int s = 0; s < SLICES; s++) begin
      if (pick_on[s]) begin
        model_queue[s/4].push_back(pick_reg[s]);
        model_reserved[pick_reg[s]] = 1'b1;
        n_pick++;
      end
    end

    // checkpoint list and restore sequence
    model_snap_pending = ck_alloc && !model_flush;
    model_snap_entry   = model_tail;
    if (model_flush) begin
      model_allocated    = offset_of(sq_entry) - free_count + 1;
      model_head         = (model_head + free_count) % CKPTS;
      model_tail         = (sq_entry + 1) % CKPTS;
      model_restore_ckpt = sq_entry;
      model_restore_keep = sq_k;
      keep_limit[sq_entry] = sq_k;
      for (int k = model_allocated; k < CKPTS; k++) begin
        snap_written[(model_head + k) % CKPTS] = 1'b0;
      end
      n_flush++;
    end else begin
      model_head      = (model_head + free_count) % CKPTS;
      model_allocated = model_allocated - free_count + int'(ck_alloc);
      model_tail      = (model_tail + int'(ck_alloc)) % CKPTS;
      if (ck_alloc) begin
        snap_written[(model_tail + CKPTS - 1) % CKPTS] = 1'b0;
        keep_limit[(model_tail + CKPTS - 1) % CKPTS]   = LANES;
      end
    end
    model_rewrite = model_replay && !model_flush;
    model_replay  = model_load && !model_flush;
    model_load    = model_flush;

    // the requests are registered and counted next cycle
    next_alloc   = popped;
    next_alias   = aliases;
    next_release = releases;
    @(negedge clk);
  endtask

  // ==========================================================================
  // Test sequence
  // ==========================================================================
  int unsigned seed;
  int          cycles;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("cycles=%d", cycles)) begin
      cycles = 20000;
    end
    void'($urandom(seed));

    errors = 0;
    cycle  = 0;
    for (int p = 0; p < PREGS; p++) begin
      model_acquire[p]  = 0;
      model_release[p]  = 0;
      model_reserved[p] = 1'b0;
    end
    for (int e = 0; e < CKPTS; e++) begin
      snap_written[e] = 1'b0;
      keep_limit[e]   = LANES;
    end
    model_head         = 0;
    model_tail         = 0;
    model_allocated    = 0;
    model_load         = 1'b0;
    model_replay       = 1'b0;
    model_restore_ckpt = 0;
    model_restore_keep = 0;
    model_snap_pending = 1'b0;
    model_snap_entry   = 0;
    model_rewrite      = 1'b0;
    next_map_we        = 1'b0;
    next_map_id        = 0;
    next_map_data      = '0;

    // reset
    drive_idle();
    reset = 1'b1;
    repeat (3) @(posedge clk);
    @(negedge clk);
    reset = 1'b0;

    // Warm-up with few checkpoints and no squash, a fill without commits
    // that runs every slice dry, then a mixed run
    p_squash  = 0;
    p_ckpt    = 10;
    p_release = 40;
    p_unused  = 2;
    repeat (200) step();
    p_release = 0;
    repeat (300) step();
    p_squash  = 25;
    p_ckpt    = 30;
    p_release = 40;
    repeat (cycles) step();

    $display("cycles %0d: allocations %0d, aliases %0d, releases %0d (same register in one cycle %0d), picks %0d",
             cycle, n_alloc, n_alias, n_release, n_same_release, n_pick);
    $display("checkpoints %0d, flushes %0d (restarts %0d), squashes ignored %0d, slots replayed %0d, four-pop cycles %0d",
             n_ckpt, n_flush, n_restart, n_ignored, n_replayed, n_full_queue);
    $display("cycles with every entry allocated %0d, with a full queue %0d", n_list_full, n_queue_sixteen);
    $display("releases of unused numbers %0d, dry slice cycles %0d, restores over unused-field data %0d",
             n_unused_release, n_dry, n_restore_garbage);
    if (errors == 0 && n_flush > 0 && n_restart > 0 && n_replayed > 0
        && n_unused_release > 0 && n_dry > 0 && n_restore_garbage > 0) begin
      $display("PASS tb_ren_state");
    end else begin
      $display("FAIL tb_ren_state: %0d errors", errors);
    end
    $finish;
  end

endmodule
