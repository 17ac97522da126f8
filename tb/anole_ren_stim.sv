// ============================================================================
// anole_ren_stim.sv
// Decode groups for the top-level testbench
// ============================================================================

package anole_ren_stim;

  import anole_ren_pkg::*;
  import anole_ren_model::*;

  function automatic logic [71:0] make_uop(bit [3:0] op_class, bit cluster, bit branch,
                                           bit dst_v, bit [4:0] dst,
                                           bit src0_v, bit [4:0] src0,
                                           bit src1_v, bit [4:0] src1,
                                           bit src2_v, bit [4:0] src2);
    logic [71:0] uop;
    uop                  = '0;
    uop[D_SRC0 +: 5]     = src0;
    uop[D_SRC0_V]        = src0_v;
    uop[D_SRC1 +: 5]     = src1;
    uop[D_SRC1_V]        = src1_v;
    uop[D_SRC2 +: 5]     = src2;
    uop[D_SRC2_V]        = src2_v;
    uop[D_DST +: 5]      = dst;
    uop[D_DST_V]         = dst_v;
    uop[D_CLUSTER]       = cluster;
    uop[D_BRANCH]        = branch;
    uop[D_CLASS +: 4]    = op_class;
    return uop;
  endfunction

  class ren_stim_group;
    logic [71:0] lanes [$];
    int          seqs [$];

    function bit [31:0] writes();
      bit [31:0] mask;
      mask = 0;
      foreach (lanes[l])
        if (lanes[l][D_DST_V])
          mask[lanes[l][D_DST +: 5]] = 1;
      return mask;
    endfunction

    function void add(logic [71:0] uop);
      lanes.push_back(uop);
    endfunction
  endclass

  // ==========================================================================
  // Generator
  // ==========================================================================

  class ren_stimulus;
    ren_random rng;

    // home clusters that the value of each register may have, 0 for zero
    bit [1:0]  home [AREGS];

    // mix
    int        size_min;
    int        size_max;
    int        cluster_max;
    int        copy_limit;
    int        cross_pct;
    int        branch_pct;
    int        move_pct;
    int        zero_pct;
    int        load_pct;
    int        store_pct;
    int        odd_pct;
    int        reg_span;

    function new(int seed);
      rng = new(seed);
      workload();
      forget();
    endfunction

    function void forget();
      foreach (home[r])
        home[r] = 2'b00;
    endfunction

    // Steady traffic without contention
    function void workload();
      size_min    = 8;
      size_max    = 8;
      cluster_max = 4;
      copy_limit  = 2;
      cross_pct   = 30;
      branch_pct  = 25;
      move_pct    = 12;
      zero_pct    = 6;
      load_pct    = 20;
      store_pct   = 10;
      odd_pct     = 0;
      reg_span    = 32;
    endfunction

    // Anything the interface allows
    function void random_mix();
      size_min    = 1;
      size_max    = 8;
      cluster_max = 8;
      copy_limit  = -1;
      cross_pct   = 35;
      branch_pct  = 35;
      move_pct    = 15;
      zero_pct    = 8;
      load_pct    = 15;
      store_pct   = 10;
      odd_pct     = 5;
      reg_span    = 32;
    endfunction

    function bit [4:0] pick_reg();
      return 5'(rng.range(0, reg_span - 1));
    endfunction

    // A source for a consumer on a cluster, within the copy budget of the group
    function bit pick_source(bit cluster, ref bit [31:0] counted [2], ref int crossings [2], output bit [4:0] src);
      int limit;
      limit = copy_limit < 0 ? 99 : copy_limit;
      for (int attempt = 0; attempt < 12; attempt++) begin
        src = pick_reg();
        if (!home[src][!cluster] || counted[cluster][src])
          return 1;
        if (crossings[cluster] < limit) begin
          if (rng.chance(cross_pct)) begin
            counted[cluster][src] = 1;
            crossings[cluster]++;
            return 1;
          end
        end
      end
      return 0;
    endfunction

    function ren_stim_group group();
      ren_stim_group result;
      int            size;
      int            count [2];
      int            branch_lane;
      int            second_branch;
      bit   [31:0]   counted [2];
      int            crossings [2];
      bit            cluster;
      int            kind;
      bit   [3:0]    op_class;
      bit            dst_v;
      bit   [4:0]    dst;
      bit            src_v [3];
      bit   [4:0]    src [3];
      bit            branch;
      logic [71:0]   uop;

      result        = new();
      size          = rng.range(size_min, size_max);
      count[0]      = 0;
      count[1]      = 0;
      counted[0]    = 0;
      counted[1]    = 0;
      crossings[0]  = 0;
      crossings[1]  = 0;
      branch_lane   = rng.chance(branch_pct) ? rng.range(0, size - 1) : -1;
      second_branch = -1;
      if (branch_lane >= 0) begin
        if (rng.chance(20))
          second_branch = rng.range(0, size - 1);
      end

      for (int lane = 0; lane < size; lane++) begin
        cluster = rng.chance(50);
        if (count[cluster] >= cluster_max)
          cluster = !cluster;
        count[cluster]++;
        branch = lane == branch_lane || lane == second_branch;

        // class
        kind = rng.range(0, 99);
        for (int n = 0; n < 3; n++) begin
          src_v[n] = 0;
          src[n]   = 0;
        end
        dst_v = 1;
        dst   = pick_reg();
        if (branch) begin
          op_class = CLASS_BRANCH;
          dst_v    = rng.chance(20);
          src_v[0] = 1;
          src_v[1] = rng.chance(50);
        end else if (kind < move_pct) begin
          op_class = CLASS_MOV;
          src_v[0] = 1;
        end else if (kind < move_pct + zero_pct) begin
          case (rng.range(0, 2))
            0:       op_class = CLASS_XOR;
            1:       op_class = CLASS_SUB;
            default: op_class = CLASS_MOVZ;
          endcase
          if (op_class != CLASS_MOVZ) begin
            src_v[0] = 1;
            src_v[1] = 1;
          end
        end else if (kind < move_pct + zero_pct + load_pct) begin
          op_class = CLASS_LOAD;
          src_v[0] = 1;
        end else if (kind < move_pct + zero_pct + load_pct + store_pct) begin
          op_class = CLASS_STORE;
          dst_v    = 0;
          src_v[0] = 1;
          src_v[1] = 1;
          src_v[2] = rng.chance(30);
        end else if (kind < move_pct + zero_pct + load_pct + store_pct + odd_pct) begin
          op_class = 4'(rng.range(8, 15));
          dst_v    = rng.chance(70);
          for (int n = 0; n < 3; n++)
            src_v[n] = rng.chance(50);
        end else begin
          op_class = CLASS_ALU;
          src_v[0] = 1;
          src_v[1] = rng.chance(70);
          src_v[2] = rng.chance(10);
        end
        if (odd_pct > 0) begin
          if (rng.chance(3)) begin
            dst_v    = !dst_v;
            src_v[0] = rng.chance(50);
          end
        end

        // sources
        // Random draws stay out of && operands, so that every simulator draws alike
        for (int n = 0; n < 3; n++) begin
          if (src_v[n]) begin
            if (!pick_source(cluster, counted, crossings, src[n]))
              src_v[n] = 0;
          end
        end
        if ((op_class == CLASS_XOR || op_class == CLASS_SUB) && src_v[0] && src_v[1]) begin
          if (rng.chance(80))
            src[1] = src[0];
        end

        // fields of unread sources carry whatever decode left there
        for (int n = 0; n < 3; n++)
          if (!src_v[n])
            src[n] = pick_reg();

        uop = make_uop(op_class, cluster, branch, dst_v, dst, src_v[0], src[0], src_v[1], src[1], src_v[2], src[2]);
        uop[D_OP +: 6]      = 6'(rng.next());
        uop[D_RSVD +: 16]   = 16'(rng.next());
        result.add(uop);

        // where the new value may live
        if (dst_v) begin
          counted[0][dst] = 0;
          counted[1][dst] = 0;
          if (op_class == CLASS_MOV && src_v[0])
            home[dst] = home[src[0]] | (2'b01 << cluster);
          else
            home[dst] = 2'b01 << cluster;
        end
      end
      return result;
    endfunction
  endclass

endpackage
