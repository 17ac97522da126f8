// ============================================================================
// ren_copy_link.sv
// Copy output and skid registers with producer marks
// ============================================================================

module ren_copy_link
  import anole_ren_pkg::*;
#(
  parameter int HELD = 3 * LINK_LANES
)
(
  input  logic                                 clk,
  input  logic                                 reset,
  input  logic                                 scan_en,

  // copies from the copy scheduler
  input  logic                                 push,
  input  logic [COPIES_PER_LINK-1:0]           push_lanes,
  input  logic [COPIES_PER_LINK*C_PROD-1:0]    push_op,
  input  logic [COPIES_PER_LINK-1:0]           push_local,
  input  logic                                 push_entry,
  output logic                                 open,

  // producers on the home dispatch link
  input  logic [HELD-1:0]                      held_alloc,
  input  logic [HELD*PREG_W-1:0]               held_pdst,
  input  logic [LINK_LANES-1:0]                out_alloc,
  input  logic [LINK_LANES*PREG_W-1:0]         out_pdst,
  input  logic                                 disp_ready,

  // wait entries of the other link that still have a copy here
  output logic [1:0]                           waiting,

  // flush
  input  logic                                 flush,
  input  logic [CKPT_W-1:0]                    flush_ckpt,
  input  logic [3:0]                           flush_keep,
  input  logic [CKPT_W-1:0]                    flush_tail,
  output logic [1:0]                           tail_named,

  // pins
  output logic [COPIES_PER_LINK-1:0]           copy_valid,
  output logic [COPIES_PER_LINK*COPY_OP_W-1:0] copy_op,
  input  logic                                 copy_ready,

  // transfer record
  output logic [1:0]                           sent
);

  localparam int BODY_W    = C_PROD;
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

  logic [COPIES_PER_LINK-1:0]        out_valid_q;
  logic [COPIES_PER_LINK*BODY_W-1:0] out_op_q;
  logic [COPIES_PER_LINK-1:0]        out_prod_q;
  logic                              out_entry_q;
  logic [COPIES_PER_LINK-1:0]        skid_valid_q;
  logic [COPIES_PER_LINK*BODY_W-1:0] skid_op_q;
  logic [COPIES_PER_LINK-1:0]        skid_prod_q;
  logic                              skid_entry_q;
  logic [1:0]                        sent_q;

  logic                              out_full;
  logic                              skid_full;
  logic [COPIES_PER_LINK-1:0]        out_younger;
  logic [COPIES_PER_LINK-1:0]        skid_younger;
  logic [COPIES_PER_LINK-1:0]        push_valid;
  logic [COPIES_PER_LINK-1:0]        out_kept;
  logic [COPIES_PER_LINK-1:0]        skid_kept;
  logic                              out_clk;
  logic                              skid_clk;

  assign out_full  = |out_valid_q;
  assign skid_full = |skid_valid_q;
  assign open      = !skid_full;

  // flush marks
  always_comb begin
    for (int lane = 0; lane < COPIES_PER_LINK; lane++) begin
      out_younger[lane]  = younger(out_op_q[lane*BODY_W+C_AGE +: AGE_W],
                                   flush_ckpt, flush_keep, flush_tail);
      skid_younger[lane] = younger(skid_op_q[lane*BODY_W+C_AGE +: AGE_W],
                                   flush_ckpt, flush_keep, flush_tail);
    end
  end

  // Both copies of a register come from one bundle and carry its entry.
  always_comb begin
    for (int step = 0; step < 2; step++) begin
      tail_named[step] = (out_full && out_op_q[C_AGE +: CKPT_W] == flush_tail + CKPT_W'(step))
                         || (skid_full && skid_op_q[C_AGE +: CKPT_W] == flush_tail + CKPT_W'(step));
    end
  end

  assign push_valid = push && !flush ? push_lanes : '0;
  assign out_kept   = flush ? out_valid_q & ~out_younger : out_valid_q;
  assign skid_kept  = flush ? skid_valid_q & ~skid_younger : skid_valid_q;

  // ---------------------------------------------------------------- producer marks
  // A loaded copy is marked when its producer is earlier in its bundle, in a
  // wait entry or the skid register of the home link, or in the home output
  // register and not leaving at this edge. A mark clears at the edge where
  // its producer leaves. disp_ready enters only the last term of each.
  logic [COPIES_PER_LINK-1:0] push_held;
  logic [COPIES_PER_LINK-1:0] push_in_out;
  logic [COPIES_PER_LINK-1:0] out_in_out;
  logic [COPIES_PER_LINK-1:0] skid_in_out;
  logic [COPIES_PER_LINK-1:0] push_prod;
  logic [COPIES_PER_LINK-1:0] out_prod_kept;
  logic [COPIES_PER_LINK-1:0] skid_prod_kept;

  always_comb begin
    for (int lane = 0; lane < COPIES_PER_LINK; lane++) begin
      logic [PREG_W-1:0] push_preg;
      logic [PREG_W-1:0] out_preg;
      logic [PREG_W-1:0] skid_preg;

      push_preg         = push_op[lane*BODY_W+C_PREG +: PREG_W];
      out_preg          = out_op_q[lane*BODY_W+C_PREG +: PREG_W];
      skid_preg         = skid_op_q[lane*BODY_W+C_PREG +: PREG_W];
      push_held[lane]   = push_local[lane];
      push_in_out[lane] = 1'b0;
      out_in_out[lane]  = 1'b0;
      skid_in_out[lane] = 1'b0;
      for (int held = 0; held < HELD; held++) begin
        if (held_alloc[held] && held_pdst[held*PREG_W +: PREG_W] == push_preg) begin
          push_held[lane] = 1'b1;
        end
      end
      for (int lane_out = 0; lane_out < LINK_LANES; lane_out++) begin
        if (out_alloc[lane_out] && out_pdst[lane_out*PREG_W +: PREG_W] == push_preg) begin
          push_in_out[lane] = 1'b1;
        end
        if (out_alloc[lane_out] && out_pdst[lane_out*PREG_W +: PREG_W] == out_preg) begin
          out_in_out[lane] = 1'b1;
        end
        if (out_alloc[lane_out] && out_pdst[lane_out*PREG_W +: PREG_W] == skid_preg) begin
          skid_in_out[lane] = 1'b1;
        end
      end
    end
  end

  assign push_prod      = push_held | (push_in_out & {COPIES_PER_LINK{!disp_ready}});
  assign out_prod_kept  = out_prod_q & ~(out_in_out & {COPIES_PER_LINK{disp_ready}});
  assign skid_prod_kept = skid_prod_q & ~(skid_in_out & {COPIES_PER_LINK{disp_ready}});

  // ---------------------------------------------------------------- output register
  ren_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_full || push || reset),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid_q <= '0;
      out_prod_q  <= '0;
    end else if (copy_ready) begin
      out_valid_q <= skid_full ? skid_kept : push_valid;
      out_prod_q  <= skid_full ? skid_prod_kept : push_prod;
    end else begin
      out_valid_q <= out_full ? out_kept : push_valid;
      out_prod_q  <= out_full ? out_prod_kept : push_prod;
    end
  end

  always_ff @(posedge out_clk) begin
    if (reset) begin
      out_op_q    <= '0;
      out_entry_q <= 1'b0;
    end else if (copy_ready) begin
      out_op_q    <= skid_full ? skid_op_q : push_op;
      out_entry_q <= skid_full ? skid_entry_q : push_entry;
    end else if (!out_full) begin
      out_op_q    <= push_op;
      out_entry_q <= push_entry;
    end
  end

  // ---------------------------------------------------------------- skid register
  ren_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      ((push && !skid_full) || reset),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      skid_valid_q <= '0;
      skid_prod_q  <= '0;
    end else begin
      if (copy_ready) begin
        skid_valid_q <= '0;
      end else if (skid_full) begin
        skid_valid_q <= skid_kept;
      end else if (out_full) begin
        skid_valid_q <= push_valid;
      end
      skid_prod_q <= skid_full ? skid_prod_kept : push_prod;
    end
  end

  always_ff @(posedge skid_clk) begin
    if (reset) begin
      skid_op_q    <= '0;
      skid_entry_q <= 1'b0;
    end else begin
      skid_op_q    <= push_op;
      skid_entry_q <= push_entry;
    end
  end

  // ---------------------------------------------------------------- records
  always_ff @(posedge clk) begin
    if (reset) begin
      sent_q <= '0;
    end else if (copy_ready) begin
      sent_q <= 2'(out_valid_q[0]) + 2'(out_valid_q[1]);
    end else begin
      sent_q <= '0;
    end
  end

  // A wait entry is free to move once no copy that names it is held here,
  // in the output or the skid register.
  always_comb begin
    for (int entry = 0; entry < 2; entry++) begin
      waiting[entry] = (out_full && out_entry_q == entry[0]) || (skid_full && skid_entry_q == entry[0]);
    end
  end

  // pins
  always_comb begin
    for (int lane = 0; lane < COPIES_PER_LINK; lane++) begin
      copy_op[lane*COPY_OP_W +: COPY_OP_W] = {out_prod_q[lane], out_op_q[lane*BODY_W +: BODY_W]};
    end
  end

  assign copy_valid = out_valid_q;
  assign sent       = sent_q;

  // checks
  copy_lanes_contiguous : assert property (
    @(posedge clk) disable iff (reset)
    !out_valid_q[1] || out_valid_q[0]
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
    !flush || ((!out_kept[1] || out_kept[0]) && (!skid_kept[1] || skid_kept[0])
               && (!(|skid_kept) || |out_kept))
  );

endmodule
