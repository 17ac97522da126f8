// ============================================================================
// ren_count_slice.sv
// Acquire and release counts for one slice
// ============================================================================

module ren_count_slice
  import anole_ren_pkg::*;
#(
  parameter int SLICE = 0
) (
  input  logic                                  clk,
  input  logic                                  reset,
  input  logic                                  scan_en,

  // requests for the next cycle
  input  logic [LINK_LANES-1:0]                 alloc_valid,
  input  logic [LINK_LANES*PREG_W-1:0]          alloc_preg,
  input  logic [LINK_LANES-1:0]                 alloc_enable,
  input  logic [MOVES_PER_GROUP-1:0]            alias_valid,
  input  logic [MOVES_PER_GROUP*PREG_W-1:0]     alias_preg,
  input  logic [LANES-1:0]                      release_valid,
  input  logic [LANES*PREG_W-1:0]               release_preg,
  input  logic                                  restore_next,
  input  logic                                  replay_next,

  // snapshot counts, read in the restore cycle
  input  logic [SLICE_USED*COUNT_W-1:0]         restore_acquire,

  // picker
  input  logic                                  pick_enable,
  output logic                                  pick_valid,
  output logic [PREG_W-1:0]                     pick_preg,

  output logic [SLICE_USED*COUNT_W-1:0]         acquire,
  output logic [SLICE_USED-1:0]                 low_count
);

  localparam int INDEX_W = $clog2(SLICE_REGS);
  localparam int GROUPS  = SLICE_REGS / 8;

  localparam int UPPER_W = PREG_W - INDEX_W;

  localparam logic [UPPER_W-1:0] SLICE_ID = UPPER_W'(SLICE);

  logic [SLICE_USED-1:0][COUNT_W-1:0] acquire_count;
  logic [SLICE_USED-1:0][COUNT_W-1:0] release_count;
  logic [SLICE_USED-1:0]              reserved;

  assign acquire = acquire_count;

  // ---------------------------------------------------------------- request registers
  // Each slice keeps its own copy of every request, reduced to a hit bit and
  // the offset in the slice, so that the update cycle starts from flip-flops
  // next to the counts. A release of an unused number is dropped here.
  logic [LINK_LANES-1:0]                      alloc_hit_q;
  logic [LINK_LANES-1:0][INDEX_W-1:0]         alloc_offset_q;
  logic [LINK_LANES-1:0]                      alloc_enable_q;
  logic [MOVES_PER_GROUP-1:0]                 alias_hit_q;
  logic [MOVES_PER_GROUP-1:0][INDEX_W-1:0]    alias_offset_q;
  logic [LANES-1:0]                           release_hit_q;
  logic [LANES-1:0][INDEX_W-1:0]              release_offset_q;
  logic                                       restore_q;
  logic                                       replay_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      alloc_hit_q      <= '0;
      alloc_offset_q   <= '0;
      alloc_enable_q   <= '0;
      alias_hit_q      <= '0;
      alias_offset_q   <= '0;
      release_hit_q    <= '0;
      release_offset_q <= '0;
      restore_q        <= 1'b0;
      replay_q         <= 1'b0;
    end else begin
      for (int port = 0; port < LINK_LANES; port++) begin
        alloc_hit_q[port]    <= alloc_valid[port] && alloc_preg[port*PREG_W+INDEX_W +: UPPER_W] == SLICE_ID;
        alloc_offset_q[port] <= alloc_preg[port*PREG_W +: INDEX_W];
      end
      alloc_enable_q <= alloc_enable;
      for (int port = 0; port < MOVES_PER_GROUP; port++) begin
        alias_hit_q[port]    <= alias_valid[port] && alias_preg[port*PREG_W+INDEX_W +: UPPER_W] == SLICE_ID;
        alias_offset_q[port] <= alias_preg[port*PREG_W +: INDEX_W];
      end
      for (int port = 0; port < LANES; port++) begin
        release_hit_q[port]    <= release_valid[port] && release_preg[port*PREG_W+INDEX_W +: UPPER_W] == SLICE_ID
                                  && release_preg[port*PREG_W +: INDEX_W] < INDEX_W'(SLICE_USED);
        release_offset_q[port] <= release_preg[port*PREG_W +: INDEX_W];
      end
      restore_q <= restore_next;
      replay_q  <= replay_next;
    end
  end

  // ---------------------------------------------------------------- port decode
  logic [LINK_LANES-1:0][SLICE_USED-1:0]      alloc_hit;
  logic [MOVES_PER_GROUP-1:0][SLICE_USED-1:0] alias_hit;
  logic [LANES-1:0][SLICE_USED-1:0]           release_hit;

  always_comb begin
    for (int port = 0; port < LINK_LANES; port++) begin
      alloc_hit[port] = SLICE_USED'(alloc_hit_q[port] && alloc_enable_q[port]) << alloc_offset_q[port];
    end
    for (int port = 0; port < MOVES_PER_GROUP; port++) begin
      alias_hit[port] = SLICE_USED'(alias_hit_q[port]) << alias_offset_q[port];
    end
    for (int port = 0; port < LANES; port++) begin
      release_hit[port] = SLICE_USED'(release_hit_q[port]) << release_offset_q[port];
    end
  end

  // ---------------------------------------------------------------- clock enables
  logic acquire_enable;
  logic release_enable;

  assign acquire_enable = reset || restore_q || |(alloc_hit_q & alloc_enable_q) || |alias_hit_q;
  assign release_enable = reset || |release_hit_q;

  // ---------------------------------------------------------------- count update
  // An allocated register has no mapping yet, so no alias names it in the same
  // cycle. The allocation is therefore ORed into bit 0 of the alias sum rather
  // than added.
  logic [SLICE_USED-1:0]              allocated;
  logic [SLICE_USED-1:0][2:0]         alias_add;
  logic [SLICE_USED-1:0][2:0]         acquire_add;
  logic [SLICE_USED-1:0][COUNT_W-1:0] release_add;
  logic [SLICE_USED-1:0][COUNT_W-1:0] acquire_next;
  logic [SLICE_USED-1:0][COUNT_W-1:0] release_next;

  always_comb begin
    for (int r = 0; r < SLICE_USED; r++) begin
      allocated[r] = 1'b0;
      for (int port = 0; port < LINK_LANES; port++) begin
        allocated[r] = allocated[r] | alloc_hit[port][r];
      end

      alias_add[r]   = (3'(alias_hit[0][r]) + 3'(alias_hit[1][r])) + (3'(alias_hit[2][r]) + 3'(alias_hit[3][r]));
      acquire_add[r] = {alias_add[r][2:1], alias_add[r][0] | allocated[r]};

      release_add[r] = ((COUNT_W'(release_hit[0][r]) + COUNT_W'(release_hit[1][r]))
                     +  (COUNT_W'(release_hit[2][r]) + COUNT_W'(release_hit[3][r])))
                     + ((COUNT_W'(release_hit[4][r]) + COUNT_W'(release_hit[5][r]))
                     +  (COUNT_W'(release_hit[6][r]) + COUNT_W'(release_hit[7][r])));

      if (restore_q) begin
        acquire_next[r] = restore_acquire[r*COUNT_W +: COUNT_W];
      end else begin
        acquire_next[r] = acquire_count[r] + COUNT_W'(acquire_add[r]);
      end
      release_next[r] = release_count[r] + release_add[r];
    end
  end

  // ---------------------------------------------------------------- count flags
  // The low-count flags are registered from the next counts, so they change
  // in the same edge as the counts, and the idiom detector's look-up across
  // the die starts from flip-flops.
  logic [SLICE_USED-1:0][COUNT_W-1:0] live;
  logic [SLICE_USED-1:0][COUNT_W-1:0] live_next;
  logic [SLICE_USED-1:0]              low_next;
  logic [SLICE_USED-1:0]              free;

  always_comb begin
    for (int r = 0; r < SLICE_USED; r++) begin
      live[r]      = acquire_count[r] - release_count[r];
      live_next[r] = acquire_next[r] - release_next[r];
      low_next[r]  = live_next[r] <= COUNT_W'(3);
      free[r]      = live[r] == '0 && !reserved[r];
    end
  end

  function automatic logic [SLICE_USED-1:0] low_flags(input logic [SLICE_USED-1:0][COUNT_W-1:0] counts);
    for (int r = 0; r < SLICE_USED; r++) begin
      low_flags[r] = counts[r] <= COUNT_W'(3);
    end
  endfunction

  // ---------------------------------------------------------------- picker
  function automatic logic [2:0] lowest(input logic [7:0] bits);
    lowest = 3'd0;
    for (int b = 7; b >= 0; b--) begin
      if (bits[b]) begin
        lowest = 3'(b);
      end
    end
  endfunction

  // Offsets from SLICE_USED up enter the picker as constant zeros, so an
  // unused number is never offered.
  logic [SLICE_REGS-1:0]    candidate;
  logic [GROUPS-1:0]        group_any;
  logic [GROUPS-1:0][2:0]   group_lowest;
  logic [2:0]               pick_group;
  logic [INDEX_W-1:0]       pick_index;
  logic [SLICE_USED-1:0]    pick_hot;

  always_comb begin
    candidate = SLICE_REGS'(free);
    for (int g = 0; g < GROUPS; g++) begin
      group_any[g]    = |candidate[g*8 +: 8];
      group_lowest[g] = lowest(candidate[g*8 +: 8]);
    end
    pick_group = lowest(group_any);
    pick_index = {pick_group, group_lowest[pick_group]};
    pick_valid = pick_enable && |group_any;
    pick_preg  = {SLICE_ID, pick_index};
    pick_hot   = SLICE_USED'(pick_valid) << pick_index;
  end

  // ---------------------------------------------------------------- reserve bits
  // A replay leaves every reserve bit alone. A kept slot's register may have
  // been released and picked again before the restore, and clearing its bit
  // would let it be picked a second time.
  logic [SLICE_USED-1:0] reserved_next;

  always_comb begin
    for (int r = 0; r < SLICE_USED; r++) begin
      reserved_next[r] = (reserved[r] || pick_hot[r]) && !(allocated[r] && !replay_q);
    end
  end

  // ---------------------------------------------------------------- registers
  logic acquire_clk;
  logic release_clk;
  logic low_clk;

  ren_clock_gate u_acquire_gate (
    .clk         (clk),
    .enable      (acquire_enable),
    .test_enable (scan_en),
    .gated_clk   (acquire_clk)
  );

  ren_clock_gate u_release_gate (
    .clk         (clk),
    .enable      (release_enable),
    .test_enable (scan_en),
    .gated_clk   (release_clk)
  );

  ren_clock_gate u_low_gate (
    .clk         (clk),
    .enable      (acquire_enable || release_enable),
    .test_enable (scan_en),
    .gated_clk   (low_clk)
  );

  always_ff @(posedge acquire_clk) begin
    if (reset) begin
      acquire_count <= '0;
    end else begin
      acquire_count <= acquire_next;
    end
  end

  always_ff @(posedge release_clk) begin
    if (reset) begin
      release_count <= '0;
    end else begin
      release_count <= release_next;
    end
  end

  always_ff @(posedge low_clk) begin
    if (reset) begin
      low_count <= '1;
    end else begin
      low_count <= low_next;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      reserved <= '0;
    end else begin
      reserved <= reserved_next;
    end
  end

  // ---------------------------------------------------------------- assertions
  // Between the restore load and the replay a count can sit one below zero, so
  // the range checks skip those two cycles.
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!pick_valid || candidate[pick_index]);
      assert (!pick_valid || pick_index < INDEX_W'(SLICE_USED));
      assert (low_count == SLICE_USED'(low_flags(live)));
      for (int port = 0; port < LINK_LANES; port++) begin
        assert (!(alloc_hit_q[port] && alloc_enable_q[port]) || alloc_offset_q[port] < INDEX_W'(SLICE_USED));
      end
      for (int port = 0; port < MOVES_PER_GROUP; port++) begin
        assert (!alias_hit_q[port] || alias_offset_q[port] < INDEX_W'(SLICE_USED));
      end
      for (int r = 0; r < SLICE_USED; r++) begin
        assert (!(allocated[r] && alias_add[r] != '0));
        assert (5'(alloc_hit[0][r]) + 5'(alloc_hit[1][r]) + 5'(alloc_hit[2][r]) + 5'(alloc_hit[3][r]) <= 5'd1);
        if (!restore_q && !replay_q) begin
          assert (5'(live[r]) + 5'(acquire_add[r]) <= 5'd15 + 5'(release_add[r]));
          assert (5'(live[r]) + 5'(acquire_add[r]) >= 5'(release_add[r]));
        end
      end
    end
  end

endmodule
