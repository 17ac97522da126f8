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
  localparam int COUNT_W_Q = POINTER_W + 1;
  localparam int WINDOW    = 2 * LINK_LANES;

  logic [FREEQ_DEPTH-1:0][PREG_W-1:0] entry;
  logic [LINK_LANES-1:0][PREG_W-1:0]  head_q;
  logic [POINTER_W-1:0]               read_pointer;
  logic [POINTER_W-1:0]               write_pointer;
  logic [COUNT_W_Q-1:0]               fill;

  assign count = fill;
  assign head  = head_q;

  // ---------------------------------------------------------------- push order
  // Pushes and pops arrive late, so each is turned into one-hot codes that
  // select among values formed from the registers alone.
  logic [LINK_LANES-1:0][LINK_LANES-1:0] push_rank_is;
  logic [LINK_LANES:0]                   push_count_is;
  logic [LINK_LANES:0]                   pop_is;
  logic [POINTER_W:0]                    push_count;

  always_comb begin
    logic [LINK_LANES:0] ahead;
    ahead = '0;
    ahead[0] = 1'b1;
    for (int k = 0; k < LINK_LANES; k++) begin
      push_rank_is[k] = ahead[LINK_LANES-1:0];
      if (push_valid[k]) begin
        ahead = ahead << 1;
      end
    end
    push_count_is = ahead;
    push_count    = '0;
    for (int k = 0; k < LINK_LANES; k++) begin
      push_count = push_count + (POINTER_W+1)'(push_valid[k]);
    end
    for (int m = 0; m <= LINK_LANES; m++) begin
      pop_is[m] = pop == 3'(m);
    end
  end

  // ---------------------------------------------------------------- pushes
  logic [FREEQ_DEPTH-1:0][PREG_W-1:0] entry_next;

  always_comb begin
    logic [POINTER_W-1:0] position;
    entry_next = entry;
    for (int k = 0; k < LINK_LANES; k++) begin
      for (int rank = 0; rank < LINK_LANES; rank++) begin
        position = write_pointer + POINTER_W'(rank);
        if (push_valid[k] && push_rank_is[k][rank]) begin
          entry_next[position] = push_preg[k*PREG_W +: PREG_W];
        end
      end
    end
  end

  // ---------------------------------------------------------------- heads
  // The four oldest entries are kept in their own registers, so rename reads
  // them without the read pointer multiplexer. The next heads come from the
  // eight oldest positions after this cycle's pushes, shifted by the pop.
  // Positions at or above the fill take the pushes in order.
  logic [WINDOW-1:0][PREG_W-1:0]         window;
  logic [WINDOW-1:0][PREG_W-1:0]         pushed;
  logic [LINK_LANES-1:0][PREG_W-1:0]     head_next;

  always_comb begin
    for (int j = 0; j < WINDOW; j++) begin
      if (j < LINK_LANES) begin
        window[j] = head_q[j];
      end else begin
        window[j] = entry[read_pointer + POINTER_W'(j)];
      end
      pushed[j] = window[j];
      if (COUNT_W_Q'(j) >= fill) begin
        pushed[j] = '0;
        for (int k = 0; k < LINK_LANES; k++) begin
          for (int rank = 0; rank < LINK_LANES; rank++) begin
            if (push_valid[k] && push_rank_is[k][rank] && fill + COUNT_W_Q'(rank) == COUNT_W_Q'(j)) begin
              pushed[j] = pushed[j] | push_preg[k*PREG_W +: PREG_W];
            end
          end
        end
      end
    end
    for (int k = 0; k < LINK_LANES; k++) begin
      head_next[k] = '0;
      for (int shift = 0; shift <= LINK_LANES; shift++) begin
        if (pop_is[shift]) begin
          head_next[k] = head_next[k] | pushed[shift + k];
        end
      end
    end
  end

  // ---------------------------------------------------------------- fill
  logic [COUNT_W_Q-1:0] fill_next;

  always_comb begin
    fill_next = '0;
    for (int m = 0; m <= LINK_LANES; m++) begin
      for (int n = 0; n <= LINK_LANES; n++) begin
        if (pop_is[m] && push_count_is[n]) begin
          fill_next = fill_next | (fill + COUNT_W_Q'(n) - COUNT_W_Q'(m));
        end
      end
    end
  end

  // ---------------------------------------------------------------- registers
  always_ff @(posedge clk) begin
    if (reset) begin
      entry         <= '0;
      head_q        <= '0;
      read_pointer  <= '0;
      write_pointer <= '0;
      fill          <= '0;
    end else begin
      entry         <= entry_next;
      head_q        <= head_next;
      read_pointer  <= read_pointer + POINTER_W'(pop);
      write_pointer <= write_pointer + POINTER_W'(push_count);
      fill          <= fill_next;
    end
  end

  // ---------------------------------------------------------------- assertions
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (pop <= 3'(LINK_LANES));
      assert (COUNT_W_Q'(pop) <= fill);
      assert (fill + push_count <= COUNT_W_Q'(FREEQ_DEPTH));
      for (int k = 0; k < LINK_LANES; k++) begin
        assert (COUNT_W_Q'(k) >= fill || head_q[k] == entry[read_pointer + POINTER_W'(k)]);
      end
    end
  end

endmodule
