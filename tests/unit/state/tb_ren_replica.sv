// ============================================================================
// tb_ren_replica.sv
// Self-checking unit testbench for the replica masks
// ============================================================================

module tb_ren_replica;
  import anole_ren_pkg::*;

  localparam int HALF_W  = PREG_W - 1;
  localparam int SLICE_W = $clog2(SLICE_REGS);
  localparam int SETS    = 2 * COPIES_PER_LINK;

  // ==========================================================================
  // Design under test
  // ==========================================================================
  logic                                clk = 1'b0;
  logic                                reset;
  logic [LANES-1:0]                    lookup_cluster;
  logic [LANES*SRCS*HALF_W-1:0]        lookup_index;
  logic [LANES*SRCS-1:0]               lookup_present;
  logic [SETS-1:0]                     copy_set_valid;
  logic [SETS*HALF_W-1:0]              copy_set_preg;
  logic [SETS*3-1:0]                   copy_set_slot;
  logic                                copy_set_group;
  logic                                group_start;
  logic                                group_live;
  logic [SLICES-1:0]                   pick_valid;
  logic [SLICES*PREG_W-1:0]            pick_preg;
  logic                                rep_restore;
  logic [CLUSTERS*PREGS-1:0]           rep_restore_data;
  logic [3:0]                          rep_restore_keep;
  logic [LANES-1:0]                    rep_home_valid;
  logic [LANES*PREG_W-1:0]             rep_home_preg;
  logic [CLUSTERS*PREGS-1:0]           rep_snap;

  ren_replica dut (.*);

  always #5 clk = ~clk;

  // ==========================================================================
  // Reference model
  // ==========================================================================
  bit  model_other [PREGS];
  bit  model_group [PREGS];
  int  model_slot  [PREGS];
  bit  copy_valid_q [SETS];
  int  copy_preg_q  [SETS];
  int  copy_slot_q  [SETS];
  bit  copy_group_q;
  bit  pick_valid_q [SLICES];
  int  pick_index_q [SLICES];

  int  errors;
  int  cycle;
  int  n_unused_lookup;
  int  n_present;
  int  n_missing;
  int  n_restore;
  int  n_kept;

  function automatic bit used(input int p);
    return p % SLICE_REGS < SLICE_USED;
  endfunction

  function automatic int home_of(input int p);
    return p / CLUSTER_NUMBERS;
  endfunction

  function automatic int used_number();
    return $urandom_range(0, SLICES-1) * SLICE_REGS + $urandom_range(0, SLICE_USED-1);
  endfunction

  function automatic bit copied(input int p);
    bit hit;
    hit = 1'b0;
    for (int lane = 0; lane < SETS; lane++) begin
      hit |= copy_valid_q[lane] && lane / COPIES_PER_LINK == home_of(p)
             && copy_preg_q[lane] == p % CLUSTER_NUMBERS;
    end
    return hit;
  endfunction

  function automatic int copied_slot(input int p);
    int slot;
    slot = 0;
    for (int lane = 0; lane < SETS; lane++) begin
      if (copy_valid_q[lane] && lane / COPIES_PER_LINK == home_of(p) && copy_preg_q[lane] == p % CLUSTER_NUMBERS) begin
        slot |= copy_slot_q[lane];
      end
    end
    return slot;
  endfunction

  function automatic bit picked(input int p);
    return pick_valid_q[p / SLICE_REGS] && pick_index_q[p / SLICE_REGS] == p % SLICE_REGS;
  endfunction

  // mask bit of the other cluster with the registered updates applied
  function automatic bit current(input int p);
    return (model_other[p] || copied(p)) && !picked(p);
  endfunction

  // set by a copy of the group in CS or kept by the last restore
  function automatic bit current_group(input int p);
    return (model_group[p] || (copied(p) && copy_group_q)) && !picked(p);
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
  // One cycle
  // ==========================================================================
  task automatic step();
    bit next_other [PREGS];
    bit next_group [PREGS];
    int next_slot  [PREGS];

    cycle++;

    // ------------------------------------------------------------ stimulus
    for (int s = 0; s < SLICES; s++) begin
      pick_valid[s]                  = $urandom_range(0, 9) < 2;
      pick_preg[s*PREG_W +: PREG_W]  = PREG_W'(s * SLICE_REGS + $urandom_range(0, SLICE_USED-1));
    end
    for (int lane = 0; lane < SETS; lane++) begin
      copy_set_valid[lane]                 = $urandom_range(0, 9) < 6;
      copy_set_preg[lane*HALF_W +: HALF_W] = HALF_W'(used_number());
      copy_set_slot[lane*3 +: 3]           = 3'($urandom());
    end
    copy_set_group   = $urandom_range(0, 9) < 7;
    group_start      = $urandom_range(0, 99) < 4;
    group_live       = 1'($urandom());
    rep_restore_keep = 4'($urandom_range(0, 9));
    rep_restore = $urandom_range(0, 99) < 3;
    for (int w = 0; w < CLUSTERS*PREGS/32; w++) begin
      rep_restore_data[w*32 +: 32] = $urandom() | $urandom();
    end
    for (int lane = 0; lane < LANES; lane++) begin
      rep_home_valid[lane]                 = $urandom_range(0, 99) < 3;
      rep_home_preg[lane*PREG_W +: PREG_W] = PREG_W'(used_number());
    end
    for (int slot = 0; slot < LANES; slot++) begin
      lookup_cluster[slot] = 1'($urandom());
      for (int n = 0; n < SRCS; n++) begin
        lookup_index[(slot*SRCS+n)*HALF_W +: HALF_W] = HALF_W'($urandom());
      end
    end

    #1;

    // ------------------------------------------------------------ snapshot
    for (int p = 0; p < PREGS; p++) begin
      if (used(p)) begin
        check(rep_snap[2*p+home_of(p)] == (current(p) && current_group(p)), $sformatf("group field of %0d in the snapshot", p));
        check(rep_snap[2*p+1-home_of(p)] == (current(p) && !current_group(p)), $sformatf("other bit of %0d in the snapshot", p));
      end else begin
        check(rep_snap[2*p +: 2] == 2'b00, $sformatf("snapshot field of unused %0d", p));
      end
    end

    // ------------------------------------------------------------ look-up
    // A consumer in cluster c reads registers homed in the other cluster.
    for (int slot = 0; slot < LANES; slot++) begin
      for (int n = 0; n < SRCS; n++) begin
        int  p;
        bit  expected;
        p        = (lookup_cluster[slot] ? 0 : CLUSTER_NUMBERS) + int'(lookup_index[(slot*SRCS+n)*HALF_W +: HALF_W]);
        expected = used(p) ? current(p) : 1'b1;
        n_unused_lookup += int'(!used(p));
        n_present       += int'(used(p) && expected);
        n_missing       += int'(used(p) && !expected);
        check(lookup_present[slot*SRCS+n] == expected, $sformatf("look-up of %0d by slot %0d", p, slot));
      end
    end

    // ------------------------------------------------------------ model update
    for (int p = 0; p < PREGS; p++) begin
      next_other[p] = 1'b0;
      next_group[p] = 1'b0;
      next_slot[p]  = model_slot[p];
      if (used(p)) begin
        next_other[p] = current(p);
        next_group[p] = current_group(p);
        if (rep_restore) begin
          bit kept;
          kept = (rep_restore_data[2*p+home_of(p)] || (model_group[p] && group_live))
                 && model_slot[p] < int'(rep_restore_keep);
          n_kept       += int'(kept && current(p));
          next_other[p] = current(p) && (rep_restore_data[2*p+1-home_of(p)] || kept);
          next_group[p] = kept || (copied(p) && copy_group_q);
        end else if (group_start) begin
          next_group[p] = 1'b0;
        end
        for (int lane = 0; lane < LANES; lane++) begin
          if (rep_home_valid[lane] && int'(rep_home_preg[lane*PREG_W +: PREG_W]) == p && !current_group(p)) begin
            next_other[p] = 1'b0;
          end
        end
        if (copied(p)) begin
          next_slot[p] = copied_slot(p);
        end
      end
    end
    model_other = next_other;
    model_group = next_group;
    model_slot  = next_slot;
    n_restore += int'(rep_restore);
    for (int lane = 0; lane < SETS; lane++) begin
      copy_valid_q[lane] = copy_set_valid[lane];
      copy_preg_q[lane]  = int'(copy_set_preg[lane*HALF_W +: HALF_W]);
      copy_slot_q[lane]  = int'(copy_set_slot[lane*3 +: 3]);
    end
    copy_group_q = copy_set_group;
    for (int s = 0; s < SLICES; s++) begin
      pick_valid_q[s] = pick_valid[s];
      pick_index_q[s] = int'(pick_preg[s*PREG_W +: SLICE_W]);
    end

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
      model_other[p] = 1'b0;
      model_group[p] = 1'b0;
      model_slot[p]  = 0;
    end
    for (int lane = 0; lane < SETS; lane++) begin
      copy_valid_q[lane] = 1'b0;
      copy_preg_q[lane]  = 0;
      copy_slot_q[lane]  = 0;
    end
    copy_group_q = 1'b0;
    for (int s = 0; s < SLICES; s++) begin
      pick_valid_q[s] = 1'b0;
      pick_index_q[s] = 0;
    end

    // reset
    pick_valid     = '0;
    pick_preg      = '0;
    copy_set_valid   = '0;
    copy_set_preg    = '0;
    copy_set_slot    = '0;
    copy_set_group   = 1'b0;
    group_start      = 1'b0;
    group_live       = 1'b0;
    rep_restore_keep = '0;
    rep_restore      = 1'b0;
    rep_home_valid = '0;
    rep_home_preg  = '0;
    reset          = 1'b1;
    repeat (3) @(posedge clk);
    @(negedge clk);
    reset = 1'b0;

    repeat (cycles) step();

    $display("cycles %0d: look-ups present %0d, missing %0d, of unused numbers %0d, restores %0d, group copies kept %0d",
             cycle, n_present, n_missing, n_unused_lookup, n_restore, n_kept);
    if (errors == 0 && n_present > 0 && n_missing > 0 && n_unused_lookup > 0 && n_restore > 0 && n_kept > 0) begin
      $display("PASS tb_ren_replica");
    end else begin
      $display("FAIL tb_ren_replica: %0d errors", errors);
    end
    $finish;
  end

endmodule
