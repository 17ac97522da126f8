// ============================================================================
// ren_free_queue.sv
// Sixteen-entry queue of picked free registers
// ============================================================================

module ren_free_queue
  import anole_ren_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  reset,

  // pushes from the cluster's four slices, lowest slice first
  input  logic [LINK_LANES-1:0]                 push_valid,
  input  logic [LINK_LANES*PREG_W-1:0]          push_preg,

  // heads taken by rename
  input  logic [2:0]                            pop,
  output logic [LINK_LANES*PREG_W-1:0]          head,
  output logic [$clog2(FREEQ_DEPTH):0]          count
);

  localparam int POINTER_W = $clog2(FREEQ_DEPTH);

  logic [FREEQ_DEPTH-1:0][PREG_W-1:0] entry;
  logic [POINTER_W-1:0]               read_pointer;
  logic [POINTER_W-1:0]               write_pointer;
  logic [POINTER_W:0]                 fill;

  assign count = fill;

  // ---------------------------------------------------------------- heads
  always_comb begin
    for (int k = 0; k < LINK_LANES; k++) begin
      head[k*PREG_W +: PREG_W] = entry[read_pointer + POINTER_W'(k)];
    end
  end

  // ---------------------------------------------------------------- pushes
  logic [FREEQ_DEPTH-1:0][PREG_W-1:0] entry_next;
  logic [POINTER_W-1:0]               write_next;
  logic [POINTER_W:0]                 push_count;

  always_comb begin
    entry_next = entry;
    write_next = write_pointer;
    push_count = '0;
    for (int k = 0; k < LINK_LANES; k++) begin
      if (push_valid[k]) begin
        entry_next[write_next] = push_preg[k*PREG_W +: PREG_W];
        write_next             = write_next + POINTER_W'(1);
        push_count             = push_count + (POINTER_W+1)'(1);
      end
    end
  end

  // ---------------------------------------------------------------- registers
  always_ff @(posedge clk) begin
    if (reset) begin
      entry         <= '0;
      read_pointer  <= '0;
      write_pointer <= '0;
      fill          <= '0;
    end else begin
      entry         <= entry_next;
      read_pointer  <= read_pointer + POINTER_W'(pop);
      write_pointer <= write_next;
      fill          <= fill + push_count - (POINTER_W+1)'(pop);
    end
  end

  // ---------------------------------------------------------------- assertions
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (pop <= 3'(LINK_LANES));
      assert ((POINTER_W+1)'(pop) <= fill);
      assert (fill + push_count <= (POINTER_W+1)'(FREEQ_DEPTH));
    end
  end

endmodule
