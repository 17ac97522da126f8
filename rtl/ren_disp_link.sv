// ============================================================================
// ren_disp_link.sv
// Output and skid registers of one dispatch link
// ============================================================================

module ren_disp_link
  import anole_ren_pkg::*;
(
  input  logic                              clk,
  input  logic                              reset,
  input  logic                              scan_en,

  // entry from the wait registers
  input  logic                              push,
  input  logic [LINK_LANES-1:0]             push_lanes,
  input  logic [LINK_LANES*REN_UOP_W-1:0]   push_uop,
  output logic                              open,

  // flush
  input  logic                              flush,
  input  logic [CKPT_W-1:0]                 flush_ckpt,
  input  logic [3:0]                        flush_keep,
  input  logic [CKPT_W-1:0]                 flush_tail,
  output logic [1:0]                        tail_named,

  // registered lanes, for the producer marks
  output logic [LINK_LANES-1:0]             out_lanes,
  output logic [LINK_LANES*REN_UOP_W-1:0]   out_uop,
  output logic [LINK_LANES-1:0]             skid_lanes,
  output logic [LINK_LANES*REN_UOP_W-1:0]   skid_uop,

  // pins
  output logic [LINK_LANES-1:0]             disp_valid,
  output logic [LINK_LANES*REN_UOP_W-1:0]   disp_uop,
  input  logic                              disp_ready,

  // stall record
  output logic                              stall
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

  logic [LINK_LANES-1:0]           out_valid_q;
  logic [LINK_LANES*REN_UOP_W-1:0] out_uop_q;
  logic [LINK_LANES-1:0]           skid_valid_q;
  logic [LINK_LANES*REN_UOP_W-1:0] skid_uop_q;
  logic                            stall_q;
  logic [LINK_LANES-1:0]           out_younger;
  logic [LINK_LANES-1:0]           skid_younger;
  logic [LINK_LANES-1:0]           push_valid;
  logic [LINK_LANES-1:0]           out_kept;
  logic [LINK_LANES-1:0]           skid_kept;
  logic                            out_full;
  logic                            skid_full;
  logic [LINK_LANES-1:0]           valid_if_taken;
  logic [LINK_LANES-1:0]           valid_if_held;
  logic [LINK_LANES*REN_UOP_W-1:0] uop_if_taken;
  logic [LINK_LANES*REN_UOP_W-1:0] uop_if_held;
  logic                            out_clk;
  logic                            skid_clk;

  assign out_full  = |out_valid_q;
  assign skid_full = |skid_valid_q;
  assign open      = !skid_full;

  // flush marks
  always_comb begin
    for (int lane = 0; lane < LINK_LANES; lane++) begin
      out_younger[lane]  = younger(out_uop_q[lane*REN_UOP_W+R_AGE_CK +: AGE_W],
                                   flush_ckpt, flush_keep, flush_tail);
      skid_younger[lane] = younger(skid_uop_q[lane*REN_UOP_W+R_AGE_CK +: AGE_W],
                                   flush_ckpt, flush_keep, flush_tail);
    end
  end

  // Every lane of a register comes from one bundle and carries its entry.
  // flush_tail is the list tail in every cycle.
  always_comb begin
    for (int step = 0; step < 2; step++) begin
      tail_named[step] = (out_full && out_uop_q[R_AGE_CK +: CKPT_W] == flush_tail + CKPT_W'(step))
                         || (skid_full && skid_uop_q[R_AGE_CK +: CKPT_W] == flush_tail + CKPT_W'(step));
    end
  end

  assign push_valid = push && !flush ? push_lanes : '0;
  assign out_kept   = flush ? out_valid_q & ~out_younger : out_valid_q;
  assign skid_kept  = flush ? skid_valid_q & ~skid_younger : skid_valid_q;

  // Both next states come from registered state alone, and disp_ready only
  // chooses between them at the flip-flops.
  assign valid_if_taken = skid_full ? skid_kept : push_valid;
  assign valid_if_held  = out_full ? out_kept : push_valid;
  assign uop_if_taken   = skid_full ? skid_uop_q : push_uop;
  assign uop_if_held    = out_full ? out_uop_q : push_uop;

  // output register
  ren_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_full || push || reset),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid_q <= '0;
    end else if (disp_ready) begin
      out_valid_q <= valid_if_taken;
    end else begin
      out_valid_q <= valid_if_held;
    end
  end

  always_ff @(posedge out_clk) begin
    if (reset) begin
      out_uop_q <= '0;
    end else if (disp_ready) begin
      out_uop_q <= uop_if_taken;
    end else begin
      out_uop_q <= uop_if_held;
    end
  end

  // skid register
  // The data loads whenever the skid is empty, so disp_ready reaches only its
  // valid bits. Data loaded behind an entry that left stays invalid.
  ren_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      ((push && !skid_full) || reset),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      skid_valid_q <= '0;
    end else if (disp_ready) begin
      skid_valid_q <= '0;
    end else if (skid_full) begin
      skid_valid_q <= skid_kept;
    end else if (out_full) begin
      skid_valid_q <= push_valid;
    end
  end

  always_ff @(posedge skid_clk) begin
    if (reset) begin
      skid_uop_q <= '0;
    end else begin
      skid_uop_q <= push_uop;
    end
  end

  // stall record
  always_ff @(posedge clk) begin
    if (reset) begin
      stall_q <= 1'b0;
    end else begin
      stall_q <= out_full && !disp_ready;
    end
  end

  assign stall      = stall_q;
  assign out_lanes  = out_valid_q;
  assign out_uop    = out_uop_q;
  assign skid_lanes = skid_valid_q;
  assign skid_uop   = skid_uop_q;
  assign disp_valid = out_valid_q;
  assign disp_uop   = out_uop_q;

  // checks
  out_lanes_contiguous : assert property (
    @(posedge clk) disable iff (reset)
    contiguous(out_valid_q)
  );

  skid_behind_output : assert property (
    @(posedge clk) disable iff (reset)
    !skid_full || out_full
  );

  no_push_into_full_skid : assert property (
    @(posedge clk) disable iff (reset)
    !push || !skid_full
  );

  flush_keeps_prefix : assert property (
    @(posedge clk) disable iff (reset)
    !flush || (contiguous(out_kept) && contiguous(skid_kept) && (!(|skid_kept) || |out_kept))
  );

endmodule
