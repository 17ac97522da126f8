// ============================================================================
// ren_dispatch.sv
// Wait and output registers of one dispatch link
// ============================================================================

module ren_dispatch
  import anole_ren_pkg::*;
(
  input  logic                              clk,
  input  logic                              reset,
  input  logic                              scan_en,

  // from the copy scheduler
  input  logic                              cw_offer,
  input  logic                              cw_load,
  input  logic [LINK_LANES-1:0]             cw_lane_valid,
  input  logic [LINK_LANES*REN_UOP_W-1:0]   cw_uop,
  output logic [3:0]                        cw_free_if,

  // copy link toward this cluster
  input  logic [COPIES_PER_LINK-1:0]        copy_valid,
  input  logic                              copy_ready,

  // flush
  input  logic                              flush,
  input  logic [CKPT_W-1:0]                 flush_ckpt,
  input  logic [3:0]                        flush_keep,
  input  logic [CKPT_W-1:0]                 flush_tail,

  // dispatch link
  output logic [LINK_LANES-1:0]             disp_valid,
  output logic [LINK_LANES*REN_UOP_W-1:0]   disp_uop,
  input  logic                              disp_ready
);

  localparam int AGE_INGRP = R_AGE_IN - R_AGE_CK;
  localparam int AGE_SLOT  = R_AGE_SLOT - R_AGE_CK;
  localparam int SLOT_W    = AGE_W - AGE_SLOT;

  function automatic logic younger(
    input logic [AGE_W-1:0]  age,
    input logic [CKPT_W-1:0] point,
    input logic [3:0]        keep,
    input logic [CKPT_W-1:0] tail
  );
    logic [CKPT_W-1:0] age_after;
    logic [CKPT_W-1:0] tail_after;
    logic              same_entry;

    age_after  = age[CKPT_W-1:0] - point - 1'b1;
    tail_after = tail - point - 1'b1;
    same_entry = age[CKPT_W-1:0] == point
                 && (!age[AGE_INGRP] || {1'b0, age[AGE_SLOT +: SLOT_W]} >= keep);
    younger    = same_entry || age_after < tail_after;
  endfunction

  function automatic logic contiguous(input logic [LINK_LANES-1:0] lanes);
    contiguous = 1'b1;
    for (int lane = 1; lane < LINK_LANES; lane++) begin
      if (lanes[lane] && !lanes[lane-1]) begin
        contiguous = 1'b0;
      end
    end
  endfunction

  logic [LINK_LANES-1:0]           wait_valid_q;
  logic [LINK_LANES*REN_UOP_W-1:0] wait_uop_q;
  logic [LINK_LANES-1:0]           out_valid_q;
  logic [LINK_LANES*REN_UOP_W-1:0] out_uop_q;
  logic [LINK_LANES-1:0]           wait_younger;
  logic [LINK_LANES-1:0]           out_younger;
  logic [LINK_LANES-1:0]           wait_valid_next;
  logic [LINK_LANES-1:0]           out_valid_next;
  logic                            cw_free;
  logic                            wait_move;
  logic [3:0]                      move_if;
  logic [1:0]                      move_by_disp;
  logic                            wait_held;
  logic                            wait_clk;
  logic                            out_clk;

  assign cw_free   = !(|wait_valid_q) || wait_move;
  assign wait_held = !flush && |wait_valid_q;

  // The move is formed for each value of the two readies, which then select
  // through one cell each. The copy ready comes from the far edge, so it
  // joins last. Copies loaded at this edge belong to a later bundle, so only
  // the copies held now are waited for.
  always_comb begin
    for (int value = 0; value < 4; value++) begin
      move_if[value] = wait_held
                       && (!(|copy_valid) || value[0])
                       && (!(|out_valid_q) || value[1]);
    end
  end

  for (genvar copy = 0; copy < 2; copy++) begin : g_move_disp
    ren_late_or u_select (
      .late      (disp_ready),
      .when_late (move_if[2 | copy]),
      .early     (move_if[copy]),
      .result    (move_by_disp[copy])
    );
  end

  ren_late_or u_move (
    .late      (copy_ready),
    .when_late (move_by_disp[1]),
    .early     (move_by_disp[0]),
    .result    (wait_move)
  );

  // The copy scheduler takes the free state for every value of the two ready
  // inputs, indexed {disp_ready, copy_ready}, and selects with the pins late.
  always_comb begin
    for (int value = 0; value < 4; value++) begin
      cw_free_if[value] = !(|wait_valid_q) || move_if[value];
    end
  end

  // flush marks
  always_comb begin
    for (int lane = 0; lane < LINK_LANES; lane++) begin
      wait_younger[lane] = younger(wait_uop_q[lane*REN_UOP_W+R_AGE_CK +: AGE_W],
                                   flush_ckpt, flush_keep, flush_tail);
      out_younger[lane]  = younger(out_uop_q[lane*REN_UOP_W+R_AGE_CK +: AGE_W],
                                   flush_ckpt, flush_keep, flush_tail);
    end
  end

  // wait register
  always_comb begin
    wait_valid_next = wait_valid_q;
    if (flush) begin
      wait_valid_next = wait_valid_q & ~wait_younger;
    end else if (cw_load) begin
      wait_valid_next = cw_lane_valid;
    end else if (wait_move) begin
      wait_valid_next = '0;
    end
  end

  // output register
  always_comb begin
    out_valid_next = out_valid_q;
    if (flush) begin
      out_valid_next = disp_ready ? '0 : out_valid_q & ~out_younger;
    end else if (wait_move) begin
      out_valid_next = wait_valid_q;
    end else if (disp_ready) begin
      out_valid_next = '0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      wait_valid_q <= '0;
      out_valid_q  <= '0;
    end else begin
      wait_valid_q <= wait_valid_next;
      out_valid_q  <= out_valid_next;
    end
  end

  // Both gates open on the early part of their load condition. The ready
  // inputs arrive too late for a gate, which sees its clock one subtree
  // early, so they act at the registers' hold muxes.
  ren_clock_gate u_wait_gate (
    .clk         (clk),
    .enable      (cw_offer || reset),
    .test_enable (scan_en),
    .gated_clk   (wait_clk)
  );

  ren_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (wait_held || reset),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge wait_clk) begin
    if (reset) begin
      wait_uop_q <= '0;
    end else if (cw_load) begin
      wait_uop_q <= cw_uop;
    end
  end

  always_ff @(posedge out_clk) begin
    if (reset) begin
      out_uop_q <= '0;
    end else if (wait_move) begin
      out_uop_q <= wait_uop_q;
    end
  end

  // pins
  assign disp_valid = out_valid_q;
  assign disp_uop   = out_uop_q;

  // checks
  wait_lanes_contiguous : assert property (
    @(posedge clk) disable iff (reset)
    contiguous(wait_valid_q)
  );

  out_lanes_contiguous : assert property (
    @(posedge clk) disable iff (reset)
    contiguous(out_valid_q)
  );

  flush_keeps_wait_prefix : assert property (
    @(posedge clk) disable iff (reset)
    !flush || contiguous(wait_valid_q & ~wait_younger)
  );

  flush_keeps_out_prefix : assert property (
    @(posedge clk) disable iff (reset)
    !flush || contiguous(out_valid_q & ~out_younger)
  );

  no_load_over_waiting : assert property (
    @(posedge clk) disable iff (reset)
    !cw_load || cw_free
  );

  load_within_offer : assert property (
    @(posedge clk) disable iff (reset)
    !cw_load || cw_offer
  );

endmodule
