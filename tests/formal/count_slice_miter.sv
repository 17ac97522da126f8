// ============================================================================
// count_slice_miter.sv
// Count slice against its mutated copy
// ============================================================================

// Both copies share every input, which the solver may change in any step,
// and every output of the two is compared in every step after the first
// clock edge. The inputs are not restricted to what ren_state drives, so the
// result holds in any environment. The slice number is set where the RTL is
// read.
import anole_ren_pkg::*;

module count_slice_miter (
  input  logic                              clk,
  input  logic                              reset,
  input  logic                              scan_en,
  input  logic [LINK_LANES-1:0]             alloc_valid,
  input  logic [LINK_LANES*PREG_W-1:0]      alloc_preg,
  input  logic [LINK_LANES-1:0]             alloc_enable,
  input  logic [MOVES_PER_GROUP-1:0]        alias_valid,
  input  logic [MOVES_PER_GROUP*PREG_W-1:0] alias_preg,
  input  logic [LANES-1:0]                  release_valid,
  input  logic [LANES*PREG_W-1:0]           release_preg,
  input  logic                              restore_next,
  input  logic                              replay_next,
  input  logic [SLICE_USED*COUNT_W-1:0]     restore_acquire,
  input  logic                              pick_enable
);

  // ---------------------------------------------------------------- copies
  logic                          gold_pick_valid;
  logic [PREG_W-1:0]             gold_pick_preg;
  logic [SLICE_USED*COUNT_W-1:0] gold_acquire;
  logic [SLICE_USED-1:0]         gold_low_count;
  logic                          mutant_pick_valid;
  logic [PREG_W-1:0]             mutant_pick_preg;
  logic [SLICE_USED*COUNT_W-1:0] mutant_acquire;
  logic [SLICE_USED-1:0]         mutant_low_count;

  ren_count_slice u_gold (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .alloc_valid     (alloc_valid),
    .alloc_preg      (alloc_preg),
    .alloc_enable    (alloc_enable),
    .alias_valid     (alias_valid),
    .alias_preg      (alias_preg),
    .release_valid   (release_valid),
    .release_preg    (release_preg),
    .restore_next    (restore_next),
    .replay_next     (replay_next),
    .restore_acquire (restore_acquire),
    .pick_enable     (pick_enable),
    .pick_valid      (gold_pick_valid),
    .pick_preg       (gold_pick_preg),
    .acquire         (gold_acquire),
    .low_count       (gold_low_count)
  );

  ren_count_slice_mutant u_mutant (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .alloc_valid     (alloc_valid),
    .alloc_preg      (alloc_preg),
    .alloc_enable    (alloc_enable),
    .alias_valid     (alias_valid),
    .alias_preg      (alias_preg),
    .release_valid   (release_valid),
    .release_preg    (release_preg),
    .restore_next    (restore_next),
    .replay_next     (replay_next),
    .restore_acquire (restore_acquire),
    .pick_enable     (pick_enable),
    .pick_valid      (mutant_pick_valid),
    .pick_preg       (mutant_pick_preg),
    .acquire         (mutant_acquire),
    .low_count       (mutant_low_count)
  );

  // ---------------------------------------------------------------- clock and reset
  // Each solver step is half a clock period, and the first step is low. Reset
  // is held through the first rising edge. The reset synchronizer holds it for
  // two rising edges after every core reset, so this is the weakest start the
  // block sees.
  logic [1:0] step = 2'd0;
  logic       clk_q;

  always @($global_clock) begin
    clk_q <= clk;
    if (step != 2'd3) begin
      step <= step + 2'd1;
    end
  end

  always @* begin
    if (step == 2'd0) begin
      assume (!clk);
    end else begin
      assume (clk != clk_q);
    end
    if (step < 2'd2) begin
      assume (reset);
    end
  end

  // ---------------------------------------------------------------- outputs
  always @* begin
    if (step >= 2'd2) begin
      assert (gold_pick_valid == mutant_pick_valid);
      assert (gold_pick_preg == mutant_pick_preg);
      assert (gold_acquire == mutant_acquire);
      assert (gold_low_count == mutant_low_count);
    end
  end

endmodule
