// ============================================================================
// ren_idiom.sv
// Idiom detection, in-group dependencies and bundle split
// ============================================================================

module ren_idiom
  import anole_ren_pkg::*;
(
  input  logic                        clk,
  input  logic                        reset,
  input  logic                        scan_en,

  // enables
  input  logic                        move_en,
  input  logic                        zero_en,

  // from the decode queue
  input  logic                        dq_valid,
  input  logic [LANES-1:0]            dq_lane_valid,
  input  logic [LANES*D_RSVD-1:0]     dq_uop,
  output logic                        id_ready,

  // current map and count margins
  input  logic [AREGS*10-1:0]         map_flat,
  input  logic [PREGS-1:0]            low_count,

  // flush
  input  logic                        flush,

  // to rename
  output logic                        id_valid,
  output logic [LANES-1:0]            id_lane_valid,
  output logic [LANES*D_RSVD-1:0]     id_uop,
  output logic [LANES-1:0]            id_bundle,
  output logic                        id_split,
  output logic                        id_branch,
  output logic [LANES-1:0]            id_zero,
  output logic [LANES-1:0]            id_move,
  output logic [LANES-1:0]            id_margin,
  output logic [4*28-1:0]             id_override,
  input  logic                        id_done,
  input  logic                        id_keep
);

  // Override selects are kept for earlier slots only: the pair (slot j, earlier
  // slot i) sits at bit j*(j-1)/2 + i of each 28-bit group. Groups 0 to 2 are
  // the sources, group 3 the old mapping of the destination.
  localparam int PAIRS = LANES * (LANES - 1) / 2;

  function automatic int pair(input int slot, input int earlier);
    pair = slot * (slot - 1) / 2 + earlier;
  endfunction

  // ---------------------------------------------------------------- fields
  logic [AREG_W-1:0] src  [LANES][SRCS];
  logic              srcv [LANES][SRCS];
  logic [AREG_W-1:0] dst  [LANES];
  logic [LANES-1:0]  valid;
  logic [LANES-1:0]  writes;
  logic [LANES-1:0]  cluster;
  logic [LANES-1:0]  branch;
  logic [3:0]        op_class [LANES];

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      src[lane][0]   = dq_uop[lane*D_RSVD+D_SRC0 +: AREG_W];
      src[lane][1]   = dq_uop[lane*D_RSVD+D_SRC1 +: AREG_W];
      src[lane][2]   = dq_uop[lane*D_RSVD+D_SRC2 +: AREG_W];
      srcv[lane][0]  = dq_uop[lane*D_RSVD+D_SRC0_V];
      srcv[lane][1]  = dq_uop[lane*D_RSVD+D_SRC1_V];
      srcv[lane][2]  = dq_uop[lane*D_RSVD+D_SRC2_V];
      dst[lane]      = dq_uop[lane*D_RSVD+D_DST +: AREG_W];
      valid[lane]    = dq_lane_valid[lane];
      writes[lane]   = dq_lane_valid[lane] && dq_uop[lane*D_RSVD+D_DST_V];
      cluster[lane]  = dq_uop[lane*D_RSVD+D_CLUSTER];
      branch[lane]   = dq_uop[lane*D_RSVD+D_BRANCH];
      op_class[lane] = dq_uop[lane*D_RSVD+D_CLASS +: 4];
    end
  end

  // ---------------------------------------------------------------- group in rename
  logic [AREGS-1:0] rn_writes;

  always_comb begin
    rn_writes = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (id_valid && id_lane_valid[lane] && id_uop[lane*D_RSVD+D_DST_V]) begin
        rn_writes[id_uop[lane*D_RSVD+D_DST +: AREG_W]] = 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------- zeroing idioms
  logic [LANES-1:0] zero;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      zero[lane] = 1'b0;
      if (op_class[lane] == CLASS_XOR || op_class[lane] == CLASS_SUB) begin
        zero[lane] = srcv[lane][0] && srcv[lane][1] && src[lane][0] == src[lane][1];
      end
      if (op_class[lane] == CLASS_MOVZ) begin
        zero[lane] = 1'b1;
      end
      zero[lane] = zero[lane] && writes[lane] && zero_en;
    end
  end

  // ---------------------------------------------------------------- moves
  logic [AREGS-1:0] group_writes;
  logic [LANES-1:0] move_ok;
  logic [LANES-1:0] margin_ok;

  always_comb begin
    group_writes = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (writes[lane]) begin
        group_writes[dst[lane]] = 1'b1;
      end
    end
  end

  // The map read here still lacks the writes of the group now in RN, so a
  // source that group writes is not aliased. The margin comes straight from
  // the count flip-flops, which miss at most three groups of four aliases.
  // The margin and the other conditions are registered apart, because the
  // count look-up ends far from the rest, and RN combines them. The choice of
  // the first four and the ranks are left to RN as well.
  always_comb begin
    logic [9:0] mapping;
    for (int lane = 0; lane < LANES; lane++) begin
      mapping         = map_flat[src[lane][0]*10 +: 10];
      margin_ok[lane] = mapping[9] || low_count[mapping[8:0]];
      move_ok[lane]   = move_en && writes[lane] && op_class[lane] == CLASS_MOV && srcv[lane][0]
                        && !group_writes[src[lane][0]] && !rn_writes[src[lane][0]];
    end
  end

  // ---------------------------------------------------------------- bundle split
  logic [LANES-1:0] bundle;

  always_comb begin
    int seen [CLUSTERS];
    logic split_seen;
    seen[0]    = 0;
    seen[1]    = 0;
    split_seen = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (valid[lane]) begin
        seen[cluster[lane]] = seen[cluster[lane]] + 1;
      end
      if (valid[lane] && seen[cluster[lane]] == LINK_LANES + 1) begin
        split_seen = 1'b1;
      end
      bundle[lane] = split_seen;
    end
  end

  // ---------------------------------------------------------------- overrides
  logic [4*PAIRS-1:0] override;

  always_comb begin
    logic [AREG_W-1:0] wanted;
    logic              found;
    override = '0;
    for (int lane = 1; lane < LANES; lane++) begin
      for (int kind = 0; kind < 4; kind++) begin
        wanted = (kind == 3) ? dst[lane] : src[lane][kind];
        found  = 1'b0;
        for (int earlier = lane - 1; earlier >= 0; earlier--) begin
          if (!found && writes[earlier] && dst[earlier] == wanted && bundle[earlier] == bundle[lane]) begin
            override[kind*PAIRS + pair(lane, earlier)] = 1'b1;
            found = 1'b1;
          end
        end
      end
    end
  end

  // ---------------------------------------------------------------- output register
  logic       id_valid_q;
  logic       id_load;
  logic       id_clk;

  assign id_ready = !id_valid_q || id_done;
  assign id_load  = dq_valid && id_ready && !flush;

  always_ff @(posedge clk) begin
    if (reset) begin
      id_valid_q <= 1'b0;
    end else if (flush) begin
      id_valid_q <= id_valid_q && id_keep;
    end else if (id_ready) begin
      id_valid_q <= dq_valid;
    end
  end

  ren_clock_gate u_id_gate (
    .clk         (clk),
    .enable      (id_load || reset),
    .test_enable (scan_en),
    .gated_clk   (id_clk)
  );

  always_ff @(posedge id_clk) begin
    if (reset) begin
      id_lane_valid <= '0;
      id_uop        <= '0;
      id_bundle     <= '0;
      id_split      <= 1'b0;
      id_branch     <= 1'b0;
      id_zero       <= '0;
      id_move       <= '0;
      id_margin     <= '0;
      id_override   <= '0;
    end else begin
      id_lane_valid <= valid;
      id_uop        <= dq_uop;
      id_bundle     <= bundle & valid;
      id_split      <= |(bundle & valid);
      id_branch     <= |(branch & valid);
      id_zero       <= zero;
      id_move       <= move_ok;
      id_margin     <= margin_ok;
      id_override   <= override;
    end
  end

  assign id_valid = id_valid_q;

endmodule
