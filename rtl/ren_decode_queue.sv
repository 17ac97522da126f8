// ============================================================================
// ren_decode_queue.sv
// Decode port register with one skid entry
// ============================================================================

module ren_decode_queue
  import anole_ren_pkg::*;
(
  input  logic                     clk,
  input  logic                     reset,
  input  logic                     scan_en,

  // decode link
  input  logic [LANES-1:0]         dec_valid,
  input  logic [LANES*DEC_UOP_W-1:0] dec_uop,
  output logic                     dec_ready,

  // squash and restore
  input  logic                     squash_port,
  input  logic                     flush,
  input  logic                     busy,
  input  logic                     busy_last,

  // to the idiom detector
  output logic                     dq_valid,
  output logic [LANES-1:0]         dq_lane_valid,
  output logic [LANES*D_RSVD-1:0]  dq_uop,
  input  logic                     id_ready
);

  // Only bits 55:0 of a decoded micro-op are used; the reserved bits are not stored.
  localparam int KEPT_W = D_RSVD;

  logic                       dec_ready_q;
  logic                       transfer;
  logic [LANES*KEPT_W-1:0]    kept_uop;

  logic                       main_valid_q;
  logic                       main_discard_q;
  logic [LANES-1:0]           main_lanes_q;
  logic [LANES*KEPT_W-1:0]    main_uop_q;
  logic                       skid_valid_q;
  logic                       skid_discard_q;
  logic [LANES-1:0]           skid_lanes_q;
  logic [LANES*KEPT_W-1:0]    skid_uop_q;

  logic                       main_live;
  logic                       main_free;
  logic                       main_from_skid;
  logic                       main_from_port;
  logic                       main_load;
  logic                       skid_load;
  logic                       main_valid_next;
  logic                       skid_valid_next;
  logic                       main_clk;
  logic                       skid_clk;

  // port side
  assign transfer = dec_ready_q && dec_valid[0];

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      kept_uop[lane*KEPT_W +: KEPT_W] = dec_uop[lane*DEC_UOP_W +: KEPT_W];
    end
  end

  // The main register feeds the idiom detector directly, which keeps a select
  // off its long path; the skid entry only refills it. Its data select is the
  // skid flag alone, so the late ready chain reaches only the clock enable,
  // because a transfer never meets a full skid entry. A group that arrives
  // with sq_valid is dropped in the next cycle, whether or not the squash is
  // accepted, so it is marked at load.
  assign main_live = main_valid_q && !main_discard_q;
  assign main_free = !main_valid_q || main_discard_q || id_ready;

  assign main_from_skid = main_free && skid_valid_q && !skid_discard_q;
  assign main_from_port = main_free && !main_from_skid && transfer;
  assign main_load      = main_from_skid || main_from_port;
  assign skid_load      = transfer && !main_from_port;

  always_comb begin
    main_valid_next = main_valid_q && !main_free;
    if (main_load) begin
      main_valid_next = 1'b1;
    end
    if (flush) begin
      main_valid_next = 1'b0;
    end
  end

  always_comb begin
    skid_valid_next = skid_valid_q && !main_from_skid && !skid_discard_q;
    if (skid_load) begin
      skid_valid_next = 1'b1;
    end
    if (flush) begin
      skid_valid_next = 1'b0;
    end
  end

  // valid flags
  always_ff @(posedge clk) begin
    if (reset) begin
      main_valid_q   <= 1'b0;
      main_discard_q <= 1'b0;
      skid_valid_q   <= 1'b0;
      skid_discard_q <= 1'b0;
      dec_ready_q    <= 1'b0;
    end else begin
      main_valid_q   <= main_valid_next;
      skid_valid_q   <= skid_valid_next;
      main_discard_q <= main_from_port && squash_port;
      skid_discard_q <= skid_load && squash_port;
      dec_ready_q    <= !skid_valid_next && !squash_port && (!busy || busy_last);
    end
  end

  // data registers
  ren_clock_gate u_main_gate (
    .clk         (clk),
    .enable      (main_load || reset),
    .test_enable (scan_en),
    .gated_clk   (main_clk)
  );

  ren_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load || reset),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge main_clk) begin
    if (reset) begin
      main_lanes_q <= '0;
      main_uop_q   <= '0;
    end else if (skid_valid_q) begin
      main_lanes_q <= skid_lanes_q;
      main_uop_q   <= skid_uop_q;
    end else begin
      main_lanes_q <= dec_valid;
      main_uop_q   <= kept_uop;
    end
  end

  always_ff @(posedge skid_clk) begin
    if (reset) begin
      skid_lanes_q <= '0;
      skid_uop_q   <= '0;
    end else begin
      skid_lanes_q <= dec_valid;
      skid_uop_q   <= kept_uop;
    end
  end

  // outputs
  assign dec_ready     = dec_ready_q;
  assign dq_valid      = main_live;
  assign dq_lane_valid = main_lanes_q;
  assign dq_uop        = main_uop_q;

  // checks
  decode_lanes_contiguous : assume property (
    @(posedge clk) disable iff (reset)
    dec_ready |-> ((dec_valid & (dec_valid + 8'd1)) == 8'd0)
  );

endmodule
