// ============================================================================
// ren_apb_counters.sv
// Event counters and core side of APB handshake
// ============================================================================

module ren_apb_counters
  import anole_ren_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_en,
  input  logic                  count_en,
  input  logic [4*EVENTS-1:0]   events,
  input  logic                  request,
  input  logic                  request_clear,
  input  logic [2:0]            request_index,
  output logic                  acknowledge,
  output logic [31:0]           hold
);

  // ------------------------------------------------------------------------
  // Request handshake
  // ------------------------------------------------------------------------

  logic request_seen;
  logic capture;
  logic clear;

  ren_sync #(
    .WIDTH (1)
  ) u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_seen)
  );

  assign capture = request_seen & !acknowledge;
  assign clear   = capture & request_clear;

  // Acknowledge is held high in reset. A request still up when the reset
  // ends is then answered without a capture, and the handshake only returns
  // to idle once the request has been seen low.
  always_ff @(posedge clk) begin
    if (reset) begin
      acknowledge <= 1'b1;
    end
    else begin
      acknowledge <= request_seen;
    end
  end

  // ------------------------------------------------------------------------
  // Counters
  // ------------------------------------------------------------------------

  logic [31:0] count [EVENTS];

  // A clear wins over the increment of its cycle
  always_ff @(posedge clk) begin
    for (int k = 0; k < EVENTS; k++) begin
      if (reset || clear) begin
        count[k] <= '0;
      end
      else if (count_en) begin
        count[k] <= count[k] + 32'(events[4*k +: 4]);
      end
    end
  end

  // ------------------------------------------------------------------------
  // Hold register
  // ------------------------------------------------------------------------

  logic hold_load;
  logic hold_clk;

  assign hold_load = reset | (capture & !request_clear);

  ren_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (hold_load),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  // The request lines are stable from before the synchronized request rises
  // until it falls, so the index is read here without a synchronizer.
  always_ff @(posedge hold_clk) begin
    if (reset) begin
      hold <= '0;
    end
    else begin
      hold <= count[request_index];
    end
  end

  // ------------------------------------------------------------------------
  // Checks
  // ------------------------------------------------------------------------

  // The clear flag and index must not move under a request that the core
  // may still capture, an APB reset included
  request_lines_held : assert property (
    @(posedge clk)
    request_seen && $past(request_seen) |-> $stable(request_clear) && $stable(request_index)
  );

endmodule
