// ============================================================================
// ren_dispatch.sv
// Two wait entries of one dispatch link
// ============================================================================

module ren_dispatch
  import anole_ren_pkg::*;
(
  input  logic                              clk,
  input  logic                              reset,
  input  logic                              scan_en,

  // from the copy scheduler
  input  logic                              cw_load,
  input  logic [LINK_LANES-1:0]             cw_lanes,
  input  logic [LINK_LANES*REN_UOP_W-1:0]   cw_uop,
  output logic                              cw_open,
  output logic                              cw_entry,

  // copies toward this cluster that name each entry
  input  logic [1:0]                        copy_waiting,

  // flush
  input  logic                              flush,
  input  logic [CKPT_W-1:0]                 flush_ckpt,
  input  logic [3:0]                        flush_keep,
  input  logic [CKPT_W-1:0]                 flush_tail,
  output logic [1:0]                        tail_named,

  // registered lanes, for the producer marks
  output logic [2*LINK_LANES-1:0]           wait_lanes,
  output logic [2*LINK_LANES*REN_UOP_W-1:0] wait_uop,

  // dispatch link
  input  logic                              link_open,
  output logic                              push,
  output logic [LINK_LANES-1:0]             push_lanes,
  output logic [LINK_LANES*REN_UOP_W-1:0]   push_uop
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

  logic [LINK_LANES-1:0]           lanes_q [2];
  logic [LINK_LANES*REN_UOP_W-1:0] uop_q [2];
  logic                            head_q;
  logic [1:0]                      full;
  logic [LINK_LANES-1:0]           lanes_younger [2];
  logic                            tail;
  logic                            move;
  logic [1:0]                      entry_clk;

  always_comb begin
    for (int entry = 0; entry < 2; entry++) begin
      full[entry] = |lanes_q[entry];
    end
  end

  // The entry that the next bundle takes. When both are full it is the head,
  // which must be leaving.
  assign tail = head_q ^ (full[head_q] && !full[!head_q]);

  // The head moves once every copy that names it has left the copy link and
  // the dispatch skid register is free, all from registered state.
  assign move    = full[head_q] && !copy_waiting[head_q] && link_open && !flush;
  assign cw_open = !full[tail] || move;
  assign cw_entry = tail;

  // flush marks
  always_comb begin
    for (int entry = 0; entry < 2; entry++) begin
      for (int lane = 0; lane < LINK_LANES; lane++) begin
        lanes_younger[entry][lane] = younger(uop_q[entry][lane*REN_UOP_W+R_AGE_CK +: AGE_W],
                                             flush_ckpt, flush_keep, flush_tail);
      end
    end
  end

  // Every lane of an entry comes from one bundle and carries its entry.
  always_comb begin
    tail_named = '0;
    for (int step = 0; step < 2; step++) begin
      for (int entry = 0; entry < 2; entry++) begin
        if (full[entry] && uop_q[entry][R_AGE_CK +: CKPT_W] == flush_tail + CKPT_W'(step)) begin
          tail_named[step] = 1'b1;
        end
      end
    end
  end

  // entries
  for (genvar entry = 0; entry < 2; entry++) begin : g_entry
    logic                            load_here;
    logic [LINK_LANES*REN_UOP_W-1:0] entry_uop_q;

    assign load_here = cw_load && tail == entry[0];

    always_ff @(posedge clk) begin
      if (reset) begin
        lanes_q[entry] <= '0;
      end else if (flush) begin
        lanes_q[entry] <= lanes_q[entry] & ~lanes_younger[entry];
      end else if (load_here) begin
        lanes_q[entry] <= cw_lanes;
      end else if (move && head_q == entry[0]) begin
        lanes_q[entry] <= '0;
      end
    end

    ren_clock_gate u_gate (
      .clk         (clk),
      .enable      (load_here || reset),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[entry])
    );

    always_ff @(posedge entry_clk[entry]) begin
      if (reset) begin
        entry_uop_q <= '0;
      end else begin
        entry_uop_q <= cw_uop;
      end
    end

    assign uop_q[entry] = entry_uop_q;

    assign wait_lanes[entry*LINK_LANES +: LINK_LANES]                 = lanes_q[entry];
    assign wait_uop[entry*LINK_LANES*REN_UOP_W +: LINK_LANES*REN_UOP_W] = uop_q[entry];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      head_q <= 1'b0;
    end else if (move) begin
      head_q <= !head_q;
    end
  end

  assign push       = move;
  assign push_lanes = lanes_q[head_q];
  assign push_uop   = uop_q[head_q];

  // checks
  for (genvar entry = 0; entry < 2; entry++) begin : g_check
    wait_lanes_contiguous : assert property (
      @(posedge clk) disable iff (reset)
      contiguous(lanes_q[entry])
    );

    flush_keeps_prefix : assert property (
      @(posedge clk) disable iff (reset)
      !flush || contiguous(lanes_q[entry] & ~lanes_younger[entry])
    );
  end

  head_first : assert property (
    @(posedge clk) disable iff (reset)
    full[head_q] || !full[!head_q]
  );

  load_only_when_open : assert property (
    @(posedge clk) disable iff (reset)
    !cw_load || (cw_open && !flush)
  );

endmodule
