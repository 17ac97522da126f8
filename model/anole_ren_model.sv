// ============================================================================
// anole_ren_model.sv
// Reference model of the rename state and the clusters
// ============================================================================

package anole_ren_model;

  import anole_ren_pkg::*;

  // ==========================================================================
  // Sizes of the interface
  // ==========================================================================

  localparam int REG_NUMBERS      = 512;
  localparam int USED_PER_CLUSTER = 240;
  localparam int COPY_BITS        = 20;
  localparam int COPY_PROD        = 19;
  // Checkpoint entries: up to 64 can be allocated (the Anole-REN Interface,
  // Section 3.7). The bench takes the depth from here, not from the RTL's
  // package, so that a shallower list in the RTL fails it.
  localparam int CKPT_ENTRIES     = 64;

  // Offsets 60 to 63 of every 64 numbers are never in use
  function automatic bit unused_number(bit [8:0] preg);
    return preg[5:2] == 4'b1111;
  endfunction

  // ==========================================================================
  // Records
  // ==========================================================================

  typedef struct {
    int cycle;
    int key;
  } copy_rec_t;

  typedef struct {
    int        cycle;
    bit [5:0]  entry;
    int        keep;
    bit [63:0] after;
    int        open_until;
  } squash_rec_t;

  typedef struct {
    int       begin_cycle;
    int       end_cycle;
    bit [2:0] old_value;
    bit [2:0] new_value;
  } ctrl_event_t;

  // Deterministic generator, so that every simulator draws the same stimulus
  class ren_random;
    bit [31:0] state;

    function new(int seed);
      state = 32'h9e3779b9 ^ (seed * 32'h85ebca6b);
      if (state == 0)
        state = 1;
      void'(next());
    endfunction

    function bit [31:0] next();
      state = state ^ (state << 13);
      state = state ^ (state >> 17);
      state = state ^ (state << 5);
      return state;
    endfunction

    function int range(int low, int high);
      if (high <= low)
        return low;
      return low + int'(next() % (high - low + 1));
    endfunction

    function bit chance(int percent);
      return int'(next() % 100) < percent;
    endfunction
  endclass

  // ==========================================================================
  // Micro-op
  // ==========================================================================

  class ren_uop;
    int          seq;
    int          gid;
    int          lane;
    bit   [4:0]  src [SRCS];
    bit          src_v [SRCS];
    bit   [4:0]  dst;
    bit          dst_v;
    bit          cluster;
    bit          branch;
    bit   [3:0]  op_class;
    bit   [25:0] payload;

    // expected age tag
    bit   [5:0]  tag_ckpt;
    bit          tag_ingrp;
    bit   [2:0]  tag_slot;
    int          epoch;

    // progress
    int          decode_cycle;
    int          present_cycle;
    int          transfer_cycle;
    bit          squashed;
    int          squash_cycle;
    bit          transferred;
    bit          committed;
    logic [95:0] renamed;

    // cluster model
    int          exec_due;
    bit          done;
    bit          tokens_known;
    int          expect_token [SRCS];
    bit          reads [SRCS];
    bit   [8:0]  read_preg [SRCS];
    bit          writes;
    bit   [8:0]  write_preg;

    // undo
    bit          prev_zero;
    bit   [8:0]  prev_preg;
    int          acquired;
    bit          expected_old_z;
    bit   [8:0]  expected_old;

    function new(int seq, int lane, logic [71:0] dec);
      this.seq  = seq;
      this.lane = lane;
      for (int n = 0; n < SRCS; n++) begin
        src[n]   = dec[D_SRC0 + 6 * n +: 5];
        src_v[n] = dec[D_SRC0_V + 6 * n];
      end
      dst            = dec[D_DST +: 5];
      dst_v          = dec[D_DST_V];
      cluster        = dec[D_CLUSTER];
      branch         = dec[D_BRANCH];
      op_class       = dec[D_CLASS +: 4];
      payload        = dec[D_OP +: OP_W];
      tag_ckpt       = 0;
      tag_ingrp      = 0;
      tag_slot       = 0;
      epoch          = 0;
      gid            = 0;
      decode_cycle   = 0;
      present_cycle  = -1;
      transfer_cycle = -1;
      squashed       = 0;
      squash_cycle   = 0;
      transferred    = 0;
      committed      = 0;
      renamed        = 0;
      prev_zero      = 0;
      prev_preg      = 0;
      acquired       = -1;
      expected_old_z = 0;
      expected_old   = 0;
      exec_due       = 0;
      done           = 0;
      tokens_known   = 0;
      writes         = 0;
      write_preg     = 0;
      for (int n = 0; n < SRCS; n++) begin
        expect_token[n] = 0;
        reads[n]        = 0;
        read_preg[n]    = 0;
      end
    endfunction

    // Order of squash classes: in-group lanes by slot, then the rest
    function int age_key();
      return epoch * 32 + (tag_ingrp ? int'(tag_slot) : 16);
    endfunction

    function bit is_zero_idiom();
      if (!dst_v)
        return 0;
      if (op_class == CLASS_MOVZ)
        return 1;
      if (op_class == CLASS_XOR || op_class == CLASS_SUB)
        return src_v[0] && src_v[1] && src[0] == src[1];
      return 0;
    endfunction

    function bit is_move();
      return dst_v && src_v[0] && op_class == CLASS_MOV;
    endfunction
  endclass

  // ==========================================================================
  // Decode group
  // ==========================================================================

  class ren_group;
    int        gid;
    int        decode_cycle;
    ren_uop    uops [$];
    bit        has_branch;
    int        epoch;
    bit [31:0] writes;
    bit [31:0] writes_ahead;
    int        aliases;
    int        live;

    function new();
      gid          = 0;
      decode_cycle = 0;
      has_branch   = 0;
      epoch        = 0;
      writes       = 0;
      writes_ahead = 0;
      aliases      = 0;
      live         = 0;
    endfunction
  endclass

  // ==========================================================================
  // Model
  // ==========================================================================

  class ren_model;
    int          cycle;
    int          errors;
    bit          trace;

    // architectural map and counts
    bit          map_zero [AREGS];
    bit   [8:0]  map_preg [AREGS];
    int          acquired [REG_NUMBERS];
    int          released [REG_NUMBERS];
    int          release_cycles [REG_NUMBERS][$];
    int          life_decode [REG_NUMBERS];
    int          life_token [REG_NUMBERS];
    int          life_end [REG_NUMBERS];
    copy_rec_t   copies [REG_NUMBERS][$];

    // checkpoints
    int          epoch_count;
    int          freed_count;
    ren_group    epoch_group [int];
    int          free_cycle [int];

    // program
    int          next_gid;
    ren_group    groups [int];
    ren_uop      pending [$];
    ren_uop      link_queue [2][$];
    ren_uop      rob [$];
    ren_uop      by_seq [int];
    bit   [31:0] last_writes [2];

    // squashes
    int          last_squash_cycle;
    int          restore_start;
    int          restore_epoch;
    int          restore_keep;
    squash_rec_t squashes [$];

    // enables of CTRL
    ctrl_event_t ctrl_events [$];
    bit   [2:0]  ctrl_initial;

    // statistics
    int          renamed_uops;
    int          aliased_moves;
    int          zero_idioms;
    int          copies_sent;
    int          squashes_taken;
    int          max_count;
    int          allowed_unaliased;

    function new();
      cycle             = 0;
      errors            = 0;
      trace             = 0;
      next_gid          = 0;
      ctrl_initial      = 3'b111;
      max_count         = 0;
      allowed_unaliased = 0;
      restore_epoch     = 0;
      restore_keep      = 0;
      reset();
    endfunction

    function void fail(string text);
      errors++;
      $display("BENCH ERROR cycle %0d: %s", cycle, text);
    endfunction

    // ------------------------------------------------------------------ reset
    function void reset();
      for (int r = 0; r < AREGS; r++) begin
        map_zero[r] = 1;
        map_preg[r] = 0;
      end
      for (int p = 0; p < REG_NUMBERS; p++) begin
        acquired[p] = 0;
        released[p] = 0;
        release_cycles[p].delete();
        life_decode[p] = 0;
        life_token[p]  = 0;
        life_end[p]    = -1000;
        copies[p].delete();
      end
      epoch_count = 0;
      freed_count = 0;
      epoch_group.delete();
      free_cycle.delete();
      pending.delete();
      groups.delete();
      by_seq.delete();
      link_queue[0].delete();
      link_queue[1].delete();
      rob.delete();
      last_writes[0]    = 0;
      last_writes[1]    = 0;
      last_squash_cycle = -1000;
      restore_start     = -1000;
      squashes.delete();
      clear_statistics();
    endfunction

    function void clear_statistics();
      renamed_uops   = 0;
      aliased_moves  = 0;
      zero_idioms    = 0;
      copies_sent    = 0;
      squashes_taken = 0;
    endfunction

    // ------------------------------------------------------------------ CTRL
    function void ctrl_write(int begin_cycle, int end_cycle, bit [2:0] old_value, bit [2:0] new_value);
      ctrl_event_t event_rec;
      event_rec.begin_cycle = begin_cycle;
      event_rec.end_cycle   = end_cycle;
      event_rec.old_value   = old_value;
      event_rec.new_value   = new_value;
      ctrl_events.push_back(event_rec);
    endfunction

    // Values that a CTRL bit may take during a window, bit v set for value v
    function bit [1:0] ctrl_allowed(int field, int from_cycle, int to_cycle);
      bit       value;
      bit [1:0] allowed;
      value   = ctrl_initial[field];
      allowed = 0;
      foreach (ctrl_events[e])
        if (ctrl_events[e].end_cycle + 4 <= from_cycle)
          value = ctrl_events[e].new_value[field];
      allowed[value] = 1;
      foreach (ctrl_events[e]) begin
        if (ctrl_events[e].begin_cycle <= to_cycle && ctrl_events[e].end_cycle + 4 > from_cycle) begin
          allowed[ctrl_events[e].old_value[field]] = 1;
          allowed[ctrl_events[e].new_value[field]] = 1;
        end
      end
      return allowed;
    endfunction

    // ------------------------------------------------------------------ checkpoints
    function bit [5:0] entry_of(int epoch);
      return 6'((epoch + 63) % 64);
    endfunction

    function int epoch_of_entry(bit [5:0] entry);
      int distance;
      distance = (epoch_count - 1 - int'(entry)) % 64;
      if (distance < 0)
        distance += 64;
      return epoch_count - distance;
    endfunction

    function int allocated_entries();
      return epoch_count - freed_count;
    endfunction

    // The block gives out the number of an epoch's entry again only once no
    // micro-op of that epoch waits in it, so until then the later epoch that
    // decode has seen is not allocated.
    function bit epoch_waiting(int epoch);
      for (int c = 0; c < 2; c++)
        foreach (link_queue[c][n])
          if (link_queue[c][n].epoch == epoch)
            return 1;
      return 0;
    endfunction

    function int epoch_of_tag(bit [5:0] entry);
      int epoch;
      epoch = epoch_of_entry(entry);
      if (epoch >= CKPT_ENTRIES && epoch_waiting(epoch - CKPT_ENTRIES))
        return epoch - CKPT_ENTRIES;
      return epoch;
    endfunction

    // ------------------------------------------------------------------ decode
    function ren_group new_group(logic [71:0] lanes [$], int seqs [$], int decode_cycle);
      ren_group group;
      ren_uop   uop;
      group              = new();
      group.gid          = next_gid++;
      group.decode_cycle = decode_cycle;
      group.writes_ahead = last_writes[0] | last_writes[1];
      foreach (lanes[l]) begin
        uop = new(seqs[l], l, lanes[l]);
        uop.gid          = group.gid;
        uop.decode_cycle = decode_cycle;
        group.uops.push_back(uop);
        if (uop.branch)
          group.has_branch = 1;
        if (uop.dst_v)
          group.writes[uop.dst] = 1;
      end
      if (group.has_branch) begin
        epoch_count++;
        group.epoch = epoch_count;
        epoch_group[epoch_count] = group;
      end
      groups[group.gid] = group;
      foreach (group.uops[l]) begin
        uop = group.uops[l];
        uop.epoch     = epoch_count;
        uop.tag_ckpt  = entry_of(epoch_count);
        uop.tag_ingrp = group.has_branch;
        uop.tag_slot  = 3'(l);
        pending.push_back(uop);
        link_queue[uop.cluster].push_back(uop);
        by_seq[uop.seq] = uop;
      end
      group.live = group.uops.size();
      note_writes(group.writes);
      foreach (squashes[s])
        if (squashes[s].open_until > decode_cycle)
          squashes[s].open_until = decode_cycle;
      return group;
    endfunction

    function void note_writes(bit [31:0] writes);
      last_writes[1] = last_writes[0];
      last_writes[0] = writes;
    endfunction

    // ------------------------------------------------------------------ dispatch link
    function ren_uop lookup(logic [95:0] renamed);
      int seq;
      seq = int'(renamed[R_OP + 6 +: 20]);
      if (!by_seq.exists(seq))
        return null;
      return by_seq[seq];
    endfunction

    function void uop_presented(int link, ren_uop uop);
      int old_epoch;
      if (uop.present_cycle >= 0)
        return;
      uop.present_cycle = cycle;
      if (uop.squashed && cycle >= uop.squash_cycle + 2)
        fail($sformatf("link %0d presents squashed seq %0d two cycles after the squash", link, uop.seq));
      if (uop.cluster != link[0])
        fail($sformatf("seq %0d of cluster %0d presented on link %0d", uop.seq, uop.cluster, link));
      old_epoch = uop.epoch - CKPT_ENTRIES;
      if (uop.tag_ingrp && old_epoch >= 1 && !uop.squashed) begin
        if (!free_cycle.exists(old_epoch) || free_cycle[old_epoch] >= cycle)
          fail($sformatf("seq %0d renamed while checkpoint entry %0d was still in use", uop.seq, uop.tag_ckpt));
      end
    endfunction

    function void check_tag(ren_uop uop, logic [95:0] renamed);
      if (renamed[R_AGE_CK +: 6] !== uop.tag_ckpt || renamed[R_AGE_IN] !== uop.tag_ingrp || renamed[R_AGE_SLOT +: 3] !== uop.tag_slot)
        fail($sformatf("seq %0d age tag %0d/%0d/%0d, expected %0d/%0d/%0d", uop.seq,
                       renamed[R_AGE_CK +: 6], renamed[R_AGE_IN], renamed[R_AGE_SLOT +: 3],
                       uop.tag_ckpt, uop.tag_ingrp, uop.tag_slot));
    endfunction

    // Returns 1 when the cluster keeps the micro-op
    function bit uop_transfer(int link, ren_uop uop, logic [95:0] renamed);
      if (uop.squashed) begin
        if (cycle > uop.squash_cycle + 1)
          fail($sformatf("squashed seq %0d transferred on link %0d after the squash", uop.seq, link));
        check_tag(uop, renamed);
        return 0;
      end
      if (uop.transferred) begin
        fail($sformatf("seq %0d transferred twice", uop.seq));
        return 0;
      end
      if (link_queue[link].size() == 0 || link_queue[link][0] != uop) begin
        fail($sformatf("link %0d transfers seq %0d out of program order (expected seq %0d)", link, uop.seq,
                       link_queue[link].size() ? link_queue[link][0].seq : -1));
        return 0;
      end
      void'(link_queue[link].pop_front());
      uop.transferred    = 1;
      uop.transfer_cycle = cycle;
      uop.renamed        = renamed;
      return 1;
    endfunction

    // ------------------------------------------------------------------ copy link
    function bit copy_younger(squash_rec_t squash, logic [COPY_BITS-1:0] copy);
      bit [5:0] entry;
      entry = copy[C_AGE +: 6];
      if (entry == squash.entry)
        return !copy[C_AGE + 6] || int'(copy[C_AGE + 7 +: 3]) >= squash.keep;
      return squash.after[entry];
    endfunction

    function void copy_presented(int link, logic [COPY_BITS-1:0] copy);
      foreach (squashes[s])
        if (cycle >= squashes[s].cycle + 2 && cycle <= squashes[s].open_until && copy_younger(squashes[s], copy))
          fail($sformatf("link copy%0d presents a copy of p%0d younger than the squash of cycle %0d", link, copy[8:0], squashes[s].cycle));
    endfunction

    // Returns 1 when the home cluster keeps the copy
    function bit copy_transfer(int link, logic [COPY_BITS-1:0] copy);
      copy_rec_t rec;
      int        epoch;
      bit [8:0]  preg;
      preg = copy[C_PREG +: 9];
      if (preg[8] != link[0])
        fail($sformatf("copy of p%0d leaves on copy%0d, not its home link", preg, link));
      foreach (squashes[s])
        if (cycle <= squashes[s].cycle + 1 && copy_younger(squashes[s], copy))
          return 0;
      epoch = epoch_of_tag(copy[C_AGE +: 6]);
      if (epoch < 0) begin
        fail($sformatf("copy of p%0d names checkpoint entry %0d, never allocated", preg, copy[C_AGE +: 6]));
        return 0;
      end
      rec.cycle = cycle;
      rec.key   = epoch * 32 + (copy[C_AGE + 6] ? int'(copy[C_AGE + 7 +: 3]) : 16);
      copies[preg].push_back(rec);
      copies_sent++;
      return 1;
    endfunction

    // A copy of this life transferred earlier, not younger than the consumer,
    // and no second copy carrying a tag of the same group
    function void check_present(ren_uop uop, bit [8:0] preg, ren_group group);
      int key;
      int low;
      int high;
      bit found;
      int merged;
      key    = uop.age_key();
      low    = uop.epoch * 32 + (group.has_branch ? 0 : 16);
      high   = uop.epoch * 32 + (group.has_branch ? 7 : 16);
      found  = 0;
      merged = 0;
      for (int c = 0; c < copies[preg].size(); c++) begin
        if (copies[preg][c].cycle < uop.transfer_cycle && copies[preg][c].cycle >= life_decode[preg]) begin
          if (copies[preg][c].key <= key)
            found = 1;
          if (copies[preg][c].cycle >= group.decode_cycle && copies[preg][c].key >= low && copies[preg][c].key <= high)
            merged++;
        end
      end
      if (!found)
        fail($sformatf("seq %0d on cluster %0d reads p%0d with no copy transferred earlier and not younger than it",
                       uop.seq, uop.cluster, preg));
      if (merged > 1 && last_squash_cycle < group.decode_cycle)
        fail($sformatf("group of seq %0d received %0d copies of p%0d", uop.seq, merged, preg));
    endfunction

    // ------------------------------------------------------------------ counts
    function int count_of(bit [8:0] preg);
      return acquired[preg] - released[preg];
    endfunction

    function void acquire(bit [8:0] preg);
      acquired[preg]++;
      if (count_of(preg) > max_count)
        max_count = count_of(preg);
      if (count_of(preg) > 15)
        fail($sformatf("count of p%0d reaches %0d", preg, count_of(preg)));
    endfunction

    function void release_reg(bit [8:0] preg, int when);
      released[preg]++;
      if (released[preg] > acquired[preg])
        fail($sformatf("release of p%0d with no live mapping", preg));
      if (count_of(preg) == 0)
        life_end[preg] = when;
      release_cycles[preg].push_back(when);
      if (release_cycles[preg].size() > 32)
        void'(release_cycles[preg].pop_front());
    endfunction

    // Registers of a cluster that no live mapping names
    function int free_registers(bit cluster);
      int free;
      free = 0;
      for (int r = 0; r < 256; r++)
        if (!unused_number({cluster, 8'(r)}) && count_of({cluster, 8'(r)}) == 0)
          free++;
      return free;
    endfunction

    function int fewest_acquisitions();
      int fewest;
      fewest = acquired[0];
      foreach (acquired[p])
        if (!unused_number(9'(p)) && acquired[p] < fewest)
          fewest = acquired[p];
      return fewest;
    endfunction

    // Upper bound of the count that the alias look-up can see
    function int count_seen_bound(bit [8:0] preg, int decode_cycle);
      int late;
      late = 0;
      for (int r = 0; r < release_cycles[preg].size(); r++)
        if (release_cycles[preg][r] >= decode_cycle - 3)
          late++;
      return count_of(preg) + late;
    endfunction

    // ------------------------------------------------------------------ rename
    // A move must be aliased unless the look-up may have been stale. Either
    // outcome stands while CTRL changes, when the group or the one ahead writes
    // the source, near a squash, or when late releases could leave the count
    // above 3.
    function bit must_alias(ren_uop uop, ren_group group, bit [1:0] move_allowed);
      if (move_allowed != 2'b10)
        return 0;
      if (group.writes[uop.src[0]] || group.writes_ahead[uop.src[0]])
        return 0;
      if (group.aliases >= MOVES_PER_GROUP)
        return 0;
      if (last_squash_cycle >= group.decode_cycle - 16)
        return 0;
      if (map_zero[uop.src[0]])
        return 1;
      return count_seen_bound(map_preg[uop.src[0]], group.decode_cycle) <= 3;
    endfunction

    function ren_group group_of(ren_uop uop);
      if (uop.epoch >= 1 && epoch_group.exists(uop.epoch) && epoch_group[uop.epoch].gid == uop.gid)
        return epoch_group[uop.epoch];
      return null;
    endfunction

    function void rename_check(ren_uop uop, ren_group group);
      logic [95:0] got;
      bit   [8:0]  exp_preg;
      bit          exp_zero;
      bit   [1:0]  move_allowed;
      bit   [1:0]  zero_allowed;
      bit   [8:0]  pdst;
      bit          new_zero;
      bit   [8:0]  new_preg;
      got = uop.renamed;

      // sources
      for (int n = 0; n < SRCS; n++) begin
        exp_preg = 0;
        exp_zero = 0;
        if (uop.src_v[n]) begin
          exp_zero = map_zero[uop.src[n]];
          exp_preg = exp_zero ? 9'd0 : map_preg[uop.src[n]];
        end
        if (got[R_PSRC0 + 11 * n +: 9] !== exp_preg || got[R_SRC0_Z + 11 * n] !== exp_zero || got[R_SRC0_V + 11 * n] !== uop.src_v[n])
          fail($sformatf("seq %0d source %0d p%0d z%0d v%0d, expected p%0d z%0d v%0d", uop.seq, n,
                         got[R_PSRC0 + 11 * n +: 9], got[R_SRC0_Z + 11 * n], got[R_SRC0_V + 11 * n],
                         exp_preg, exp_zero, uop.src_v[n]));
        if (uop.src_v[n] && !exp_zero && exp_preg[8] != uop.cluster)
          check_present(uop, exp_preg, group);
        uop.expect_token[n] = (uop.src_v[n] && !exp_zero) ? life_token[exp_preg] : 0;
      end
      uop.tokens_known = 1;

      // unchanged fields and tag
      if (got[R_BRANCH] !== uop.branch || got[R_CLASS +: 4] !== uop.op_class || got[R_OP +: OP_W] !== uop.payload)
        fail($sformatf("seq %0d branch, class or payload changed", uop.seq));
      check_tag(uop, got);

      // old mapping
      exp_zero = uop.dst_v ? map_zero[uop.dst] : 1'b0;
      exp_preg = (uop.dst_v && !map_zero[uop.dst]) ? map_preg[uop.dst] : 9'd0;
      uop.expected_old   = exp_preg;
      uop.expected_old_z = exp_zero;
      if (got[R_OLD +: 9] !== exp_preg || got[R_OLD_Z] !== exp_zero || got[R_DST_V] !== uop.dst_v)
        fail($sformatf("seq %0d old p%0d z%0d v%0d, expected p%0d z%0d v%0d", uop.seq,
                       got[R_OLD +: 9], got[R_OLD_Z], got[R_DST_V], exp_preg, exp_zero, uop.dst_v));

      if (!uop.dst_v) begin
        if (got[R_PDST +: 9] !== 0 || got[R_DST_Z] !== 0 || got[R_DST_A] !== 0)
          fail($sformatf("seq %0d has no destination but pdst p%0d z%0d a%0d", uop.seq,
                         got[R_PDST +: 9], got[R_DST_Z], got[R_DST_A]));
        return;
      end

      // destination
      move_allowed = ctrl_allowed(0, group.decode_cycle, uop.present_cycle);
      zero_allowed = ctrl_allowed(1, group.decode_cycle, uop.present_cycle);
      pdst         = got[R_PDST +: 9];
      if (got[R_DST_A] === 1'b1) begin
        if (!uop.is_move())
          fail($sformatf("seq %0d aliased but is not a move", uop.seq));
        else if (!move_allowed[1])
          fail($sformatf("seq %0d aliased while move elimination is off", uop.seq));
        else if (group.writes[uop.src[0]])
          fail($sformatf("seq %0d aliased although its group writes r%0d", uop.seq, uop.src[0]));
        else if (group.aliases >= MOVES_PER_GROUP)
          fail($sformatf("seq %0d is the fifth alias of its group", uop.seq));
        new_zero = map_zero[uop.src[0]];
        new_preg = new_zero ? 9'd0 : map_preg[uop.src[0]];
        if (pdst !== new_preg || got[R_DST_Z] !== new_zero)
          fail($sformatf("seq %0d alias pdst p%0d z%0d, source maps to p%0d z%0d", uop.seq, pdst, got[R_DST_Z], new_preg, new_zero));
        group.aliases++;
        aliased_moves++;
        if (!new_zero) begin
          acquire(new_preg);
          uop.acquired = new_preg;
        end
      end else if (got[R_DST_Z] === 1'b1) begin
        if (!uop.is_zero_idiom())
          fail($sformatf("seq %0d zeroed but is not a zeroing idiom", uop.seq));
        else if (!zero_allowed[1])
          fail($sformatf("seq %0d zeroed while zeroing idioms are off", uop.seq));
        if (pdst !== 0)
          fail($sformatf("seq %0d zeroed with pdst p%0d", uop.seq, pdst));
        new_zero = 1;
        new_preg = 0;
        zero_idioms++;
      end else begin
        if (uop.is_zero_idiom() && zero_allowed == 2'b10)
          fail($sformatf("seq %0d zeroing idiom renamed to p%0d", uop.seq, pdst));
        if (uop.is_move() && must_alias(uop, group, move_allowed))
          fail($sformatf("seq %0d move from r%0d not aliased (source count %0d)", uop.seq, uop.src[0],
                         map_zero[uop.src[0]] ? 0 : count_of(map_preg[uop.src[0]])));
        if (uop.is_move() && move_allowed[1])
          allowed_unaliased++;
        if (pdst[8] !== uop.cluster)
          fail($sformatf("seq %0d of cluster %0d receives p%0d", uop.seq, uop.cluster, pdst));
        if (count_of(pdst) != 0)
          fail($sformatf("seq %0d receives p%0d while its count is %0d", uop.seq, pdst, count_of(pdst)));
        else if (release_cycles[pdst].size() && release_cycles[pdst][$] > uop.present_cycle - 2)
          fail($sformatf("seq %0d receives p%0d released in cycle %0d", uop.seq, pdst, release_cycles[pdst][$]));
        new_zero = 0;
        new_preg = pdst;
        acquire(pdst);
        uop.acquired = pdst;
        life_decode[pdst] = group.decode_cycle;
        life_token[pdst]  = uop.seq;
        while (copies[pdst].size() && copies[pdst][0].cycle < group.decode_cycle)
          void'(copies[pdst].pop_front());
      end

      uop.prev_zero = map_zero[uop.dst];
      uop.prev_preg = map_preg[uop.dst];
      map_zero[uop.dst] = new_zero;
      map_preg[uop.dst] = new_preg;
    endfunction

    // Renames, in program order, every micro-op whose older ones have transferred
    function void process();
      ren_uop uop;
      while (pending.size() && pending[0].transferred) begin
        uop = pending.pop_front();
        if (trace)
          $display("trace %0d: rename seq %0d r%0d: old p%0d z%0d, new p%0d z%0d a%0d, sources p%0d/%0d p%0d/%0d p%0d/%0d", cycle,
                   uop.seq, uop.dst, uop.renamed[R_OLD +: 9], uop.renamed[R_OLD_Z], uop.renamed[R_PDST +: 9],
                   uop.renamed[R_DST_Z], uop.renamed[R_DST_A], uop.renamed[R_PSRC0 +: 9], uop.renamed[R_SRC0_Z],
                   uop.renamed[R_PSRC1 +: 9], uop.renamed[R_SRC1_Z], uop.renamed[R_PSRC2 +: 9], uop.renamed[R_SRC2_Z]);
        rename_check(uop, groups[uop.gid]);
        renamed_uops++;
        rob.push_back(uop);
      end
    endfunction

    // ------------------------------------------------------------------ commit
    function void commit(int max_uops, output bit [7:0] valid, output bit [71:0] pregs, input int when);
      ren_uop uop;
      int     slots;
      bit     needs;
      valid = 0;
      pregs = 0;
      slots = 0;
      for (int n = 0; n < max_uops && rob.size(); n++) begin
        uop   = rob[0];
        needs = uop.dst_v && !uop.expected_old_z;
        if (uop.transfer_cycle >= cycle || !uop.done || (needs && slots == LANES))
          break;
        void'(rob.pop_front());
        uop.committed = 1;
        groups[uop.gid].live--;
        if (groups[uop.gid].live == 0 && groups[uop.gid].epoch == 0)
          groups.delete(uop.gid);
        by_seq.delete(uop.seq);
        if (needs) begin
          valid[slots]          = 1;
          pregs[9 * slots +: 9] = uop.expected_old;
          release_reg(uop.expected_old, when);
          slots++;
        end
      end
    endfunction

    // Frees the oldest entries whose groups have committed
    function int free_checkpoints(int limit, int when);
      int frees;
      frees = 0;
      while (frees < limit && freed_count < epoch_count && epoch_group.exists(freed_count + 1) && epoch_group[freed_count + 1].live == 0) begin
        freed_count++;
        free_cycle[freed_count] = when;
        groups.delete(epoch_group[freed_count].gid);
        epoch_group.delete(freed_count);
        frees++;
      end
      return frees;
    endfunction

    // ------------------------------------------------------------------ squash
    // A restore runs in the two cycles after an accepted squash (the Anole-REN
    // Microarchitecture, Section 2.7). A squash then restarts it only at an
    // older point.
    function bit squash_taken(bit [5:0] entry, int keep, int when);
      int epoch;
      epoch = epoch_of_entry(entry);
      if (epoch <= freed_count || epoch < 1 || !epoch_group.exists(epoch))
        return 0;
      if (when - restore_start <= 2 && when > restore_start) begin
        if (!(epoch < restore_epoch || (epoch == restore_epoch && keep < restore_keep)))
          return 0;
      end
      return 1;
    endfunction

    function bit squash(bit [5:0] entry, int keep, int when);
      int          epoch;
      ren_group    point;
      ren_uop      uop;
      squash_rec_t rec;
      ren_uop      kept [$];
      int          dropped [$];
      if (!squash_taken(entry, keep, when))
        return 0;
      epoch = epoch_of_entry(entry);
      point = epoch_group[epoch];

      // squash record for copies, taken before the entries are freed
      rec.cycle      = when;
      rec.entry      = entry;
      rec.keep       = keep;
      rec.after      = 0;
      rec.open_until = 32'h7fffffff;
      for (int e = epoch + 1; e <= epoch_count; e++)
        if (e < CKPT_ENTRIES || !epoch_waiting(e - CKPT_ENTRIES))
          rec.after[entry_of(e)] = 1;
      squashes.push_back(rec);
      while (squashes.size() > 8)
        void'(squashes.pop_front());

      // undo renamed micro-ops younger than the point
      while (rob.size() && younger(rob[rob.size() - 1], point.gid, keep)) begin
        uop = rob.pop_back();
        if (trace)
          $display("trace %0d: undo seq %0d", cycle, uop.seq);
        if (uop.dst_v) begin
          map_zero[uop.dst] = uop.prev_zero;
          map_preg[uop.dst] = uop.prev_preg;
        end
        if (uop.acquired >= 0) begin
          acquired[uop.acquired]--;
          if (count_of(9'(uop.acquired)) == 0)
            life_end[uop.acquired] = when;
        end
        uop.squashed     = 1;
        uop.squash_cycle = when;
        if (groups.exists(uop.gid))
          groups[uop.gid].live--;
      end

      // drop younger micro-ops from the program
      foreach (pending[n]) begin
        uop = pending[n];
        if (younger(uop, point.gid, keep)) begin
          uop.squashed     = 1;
          uop.squash_cycle = when;
          if (groups.exists(uop.gid))
            groups[uop.gid].live--;
        end
      end
      foreach (groups[g])
        if (g > point.gid)
          dropped.push_back(g);
      foreach (dropped[g])
        groups.delete(dropped[g]);
      kept = pending.find(u) with (!u.squashed);
      pending = kept;
      for (int c = 0; c < 2; c++) begin
        kept = link_queue[c].find(u) with (!u.squashed);
        link_queue[c] = kept;
      end
      for (int e = epoch + 1; e <= epoch_count; e++)
        epoch_group.delete(e);
      epoch_count       = epoch;
      last_squash_cycle = when;
      restore_start     = when;
      restore_epoch     = epoch;
      restore_keep      = keep;
      squashes_taken++;
      return 1;
    endfunction

    function bit younger(ren_uop uop, int gid, int keep);
      return uop.gid > gid || (uop.gid == gid && uop.lane >= keep);
    endfunction
  endclass

  // ==========================================================================
  // Clusters
  // ==========================================================================

  class ren_copy_job;
    int                   home;
    int                   arrived;
    bit   [8:0]           preg;
    bit                   prod;
    logic [COPY_BITS-1:0] op;
    ren_uop               producer;
    bit                   reported;
  endclass

  typedef struct {
    int       due;
    int       cluster;
    bit [8:0] preg;
    int       value;
  } delivery_t;

  // Register files of the two clusters as the Anole-REN Interface, Section
  // 3.5 has them behave. A value is the sequence number of the micro-op that
  // allocated the register, so every life of a register has its own value.
  class ren_clusters;
    ren_model    model;
    ren_random   rng;
    int          delay_max;
    int          hold_limit;

    // register files, and copies on their way into each
    int          value [2][REG_NUMBERS];
    bit          ready [2][REG_NUMBERS];
    int          incoming [2][REG_NUMBERS];

    // work in the clusters
    ren_uop      producer [REG_NUMBERS];
    ren_uop      running [2][$];
    ren_copy_job held [2][$];
    delivery_t   deliveries [$];

    // statistics
    int          reads_checked;
    int          copies_ahead;
    int          stale_exposed;
    int          longest_lead;
    int          most_marked;
    int          marked_limit;

    function new(ren_model model, int seed);
      this.model    = model;
      rng           = new(seed);
      delay_max     = 5;
      hold_limit    = 400;
      marked_limit  = 16;
      reads_checked = 0;
      reset();
      clear_statistics();
    endfunction

    function void reset();
      for (int c = 0; c < 2; c++) begin
        for (int p = 0; p < REG_NUMBERS; p++) begin
          value[c][p]    = 0;
          ready[c][p]    = 0;
          incoming[c][p] = 0;
        end
        running[c].delete();
        held[c].delete();
      end
      for (int p = 0; p < REG_NUMBERS; p++)
        producer[p] = null;
      deliveries.delete();
    endfunction

    function void clear_statistics();
      copies_ahead  = 0;
      stale_exposed = 0;
      longest_lead  = 0;
      most_marked   = 0;
    endfunction

    // ------------------------------------------------------------------ dispatch
    function void dispatched(int cluster, ren_uop uop, logic [95:0] renamed);
      bit [8:0] preg;
      uop.exec_due = model.cycle + rng.range(1, delay_max);
      for (int n = 0; n < SRCS; n++) begin
        uop.reads[n]     = renamed[R_SRC0_V + 11 * n] && !renamed[R_SRC0_Z + 11 * n];
        uop.read_preg[n] = renamed[R_PSRC0 + 11 * n +: 9];
      end
      if (renamed[R_DST_V] && !renamed[R_DST_Z] && !renamed[R_DST_A]) begin
        preg           = renamed[R_PDST +: 9];
        uop.writes     = 1;
        uop.write_preg = preg;
        ready[cluster][preg] = 0;
        producer[preg] = uop;
        for (int j = 0; j < held[cluster].size(); j++) begin
          if (held[cluster][j].prod && held[cluster][j].producer == null && held[cluster][j].preg == preg) begin
            held[cluster][j].producer = uop;
            if (model.cycle - held[cluster][j].arrived > longest_lead)
              longest_lead = model.cycle - held[cluster][j].arrived;
          end
        end
      end
      running[cluster].push_back(uop);
    endfunction

    // ------------------------------------------------------------------ copy
    // Producer of the current life of a register that has left on the home
    // link, in this cycle or earlier
    function ren_uop current_producer(bit [8:0] preg);
      ren_uop maker;
      maker = producer[preg];
      if (maker != null) begin
        if (maker.squashed || maker.transfer_cycle <= model.life_end[preg])
          maker = null;
      end
      return maker;
    endfunction

    // prod must be 1 exactly when that producer has not left in an earlier
    // cycle, in every cycle that the copy is presented
    function void check_prod(int link, logic [COPY_BITS-1:0] op);
      bit [8:0] preg;
      ren_uop   maker;
      bit       made;
      preg  = op[C_PREG +: 9];
      maker = current_producer(preg);
      made  = 0;
      if (maker != null)
        made = maker.transfer_cycle < model.cycle;
      if (op[COPY_PROD] == made) begin
        if (made)
          model.fail($sformatf("copy of p%0d on copy%0d has prod 1, but its producer seq %0d left in cycle %0d", preg, link,
                               maker.seq, maker.transfer_cycle));
        else
          model.fail($sformatf("copy of p%0d on copy%0d has prod 0, but its producer has not left on the home link", preg, link));
      end
    endfunction

    function void copy_arrived(int link, logic [COPY_BITS-1:0] op);
      ren_copy_job job;
      bit   [8:0]  preg;
      ren_uop      maker;
      preg         = op[C_PREG +: 9];
      maker        = current_producer(preg);
      job          = new();
      job.home     = link;
      job.arrived  = model.cycle;
      job.preg     = preg;
      job.prod     = op[COPY_PROD];
      job.op       = op;
      job.producer = null;
      job.reported = 0;
      if (job.prod) begin
        copies_ahead++;
        if (ready[link][preg])
          stale_exposed++;
        if (maker != null) begin
          if (maker.transfer_cycle == model.cycle)
            job.producer = maker;
        end
      end
      incoming[!link][preg]++;
      held[link].push_back(job);
      count_marked(link);
    endfunction

    // Marked copies still waiting for their producer, which the interface
    // bounds by the micro-ops that the block holds for the home link
    function void count_marked(int link);
      int marked;
      marked = 0;
      foreach (held[link][j]) begin
        if (held[link][j].prod && held[link][j].producer == null)
          marked++;
      end
      if (marked > most_marked)
        most_marked = marked;
      if (marked > marked_limit)
        model.fail($sformatf("home cluster %0d holds %0d marked copies waiting for their producer, over %0d",
                             link, marked, marked_limit));
    endfunction

    // A squash discards a held copy whose producer has not arrived when the
    // copy is younger than its point. A copy whose producer has arrived goes
    // with that producer.
    function void discard(squash_rec_t squash);
      ren_copy_job kept [$];
      ren_uop      maker;
      bit          drop;
      for (int c = 0; c < 2; c++) begin
        kept.delete();
        for (int j = 0; j < held[c].size(); j++) begin
          maker = held[c][j].prod ? held[c][j].producer : producer[held[c][j].preg];
          drop  = maker != null ? maker.squashed : model.copy_younger(squash, held[c][j].op);
          if (drop)
            incoming[!c][held[c][j].preg]--;
          else
            kept.push_back(held[c][j]);
        end
        held[c] = kept;
      end
    endfunction

    // ------------------------------------------------------------------ cycle
    function void step();
      delivery_t   later [$];
      ren_uop      waiting [$];
      ren_copy_job holding [$];
      ren_uop      uop;
      ren_copy_job job;
      bit          can_read;
      int          sent;
      int          cycle;
      cycle = model.cycle;

      // copied values arrive
      foreach (deliveries[d]) begin
        if (deliveries[d].due <= cycle) begin
          value[deliveries[d].cluster][deliveries[d].preg] = deliveries[d].value;
          ready[deliveries[d].cluster][deliveries[d].preg] = 1;
          incoming[deliveries[d].cluster][deliveries[d].preg]--;
        end else begin
          later.push_back(deliveries[d]);
        end
      end
      deliveries = later;

      // micro-ops read their sources, then write
      for (int c = 0; c < 2; c++) begin
        waiting.delete();
        for (int u = 0; u < running[c].size(); u++) begin
          uop = running[c][u];
          if (uop.squashed)
            continue;
          can_read = cycle >= uop.exec_due && uop.tokens_known;
          for (int n = 0; n < SRCS; n++)
            if (uop.reads[n] && (!ready[c][uop.read_preg[n]] || incoming[c][uop.read_preg[n]] != 0))
              can_read = 0;
          if (!can_read) begin
            if (cycle - uop.exec_due == hold_limit)
              model.fail($sformatf("seq %0d on cluster %0d has waited %0d cycles for its sources", uop.seq, c, hold_limit));
            waiting.push_back(uop);
            continue;
          end
          for (int n = 0; n < SRCS; n++) begin
            if (uop.reads[n]) begin
              reads_checked++;
              if (value[c][uop.read_preg[n]] != uop.expect_token[n])
                model.fail($sformatf("seq %0d on cluster %0d reads p%0d at source %0d and finds the value of seq %0d, expected seq %0d",
                                     uop.seq, c, uop.read_preg[n], n, value[c][uop.read_preg[n]], uop.expect_token[n]));
            end
          end
          if (uop.writes) begin
            value[c][uop.write_preg] = uop.seq;
            ready[c][uop.write_preg] = 1;
          end
          uop.done = 1;
        end
        running[c] = waiting;
      end

      // the home cluster sends held copies once their value is written
      for (int c = 0; c < 2; c++) begin
        holding.delete();
        for (int j = 0; j < held[c].size(); j++) begin
          job  = held[c][j];
          sent = -1;
          if (!job.prod) begin
            if (ready[c][job.preg])
              sent = value[c][job.preg];
          end else if (job.producer != null) begin
            if (job.producer.done)
              sent = job.producer.seq;
          end
          if (sent >= 0) begin
            deliveries.push_back('{due: cycle + rng.range(1, 3), cluster: !c, preg: job.preg, value: sent});
          end else begin
            if (!job.reported && cycle - job.arrived >= hold_limit) begin
              job.reported = 1;
              model.fail($sformatf("copy of p%0d with prod %0d has been held %0d cycles on cluster %0d", job.preg, job.prod,
                                   cycle - job.arrived, c));
            end
            holding.push_back(job);
          end
        end
        held[c] = holding;
      end
    endfunction
  endclass

endpackage
