// ============================================================================
// ren_apb.sv
// APB slave for control, status and counters
// ============================================================================

module ren_apb
  import anole_ren_pkg::*;
(
  input  logic                  pclk,
  input  logic                  presetn,
  input  logic [11:0]           apb_paddr,
  input  logic                  apb_psel,
  input  logic                  apb_penable,
  input  logic                  apb_pwrite,
  // Write data bits 31:3 select nothing
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]           apb_pwdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0]           apb_prdata,
  output logic                  apb_pready,
  output logic                  apb_pslverr,
  input  logic                  scan_mode,
  input  logic                  scan_en,
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  core_reset,
  input  logic [4*EVENTS-1:0]   events,
  output logic                  move_en,
  output logic                  zero_en
);

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic apb_reset;
  logic status_reset;
  logic core_reset_pclk;
  logic core_in_reset;
  logic core_in_reset_seen;

  ren_reset_sync u_apb_reset (
    .clk       (pclk),
    .rst_n     (presetn),
    .scan_mode (scan_mode),
    .reset     (apb_reset)
  );

  // Core-in-reset flag
  ren_reset_sync u_status_reset (
    .clk       (pclk),
    .rst_n     (rst_n),
    .scan_mode (scan_mode),
    .reset     (status_reset)
  );

  // The flag is set at once by rst_n, and is held until the core's own
  // synchronized reset has also been seen low in pclk. It therefore never
  // clears while the core flip-flops are still in reset, whatever the ratio
  // of the two clocks.
  ren_sync #(
    .WIDTH (1)
  ) u_core_reset_sync (
    .clk (pclk),
    .d   (core_reset),
    .q   (core_reset_pclk)
  );

  assign core_in_reset = status_reset | core_reset_pclk;

  // The flag rises asynchronously, so the transfer logic and STATUS use a
  // synchronized copy. Read directly, it could change at the pclk edge that
  // ends a STATUS read.
  ren_sync #(
    .WIDTH (1)
  ) u_status_sync (
    .clk (pclk),
    .d   (core_in_reset),
    .q   (core_in_reset_seen)
  );

  // ==========================================================================
  // Address decode
  // ==========================================================================

  logic        access;
  logic [11:0] counter_offset;
  logic        select_control;
  logic        select_status;
  logic        select_clear;
  logic        select_counter;
  logic        mapped;
  logic        crossing;
  logic        crossing_error;
  logic        access_error;

  assign access         = apb_psel & apb_penable;
  assign counter_offset = apb_paddr - ADDR_COUNTER;

  assign select_control = apb_paddr == ADDR_CTRL;
  assign select_status  = apb_paddr == ADDR_STATUS;
  assign select_clear   = apb_paddr == ADDR_CLEAR;
  assign select_counter = (counter_offset[11:5] == '0) & (counter_offset[1:0] == 2'b00);
  assign mapped         = select_control | select_status | select_clear | select_counter;

  // Counter reads and clears go through the core-domain handshake. A CLEAR
  // write with bit 0 low asks for nothing and ends at once.
  assign crossing       = (select_counter & !apb_pwrite) | (select_clear & apb_pwrite & apb_pwdata[0]);
  assign crossing_error = ((select_counter & !apb_pwrite) | (select_clear & apb_pwrite)) & core_in_reset_seen;

  assign access_error   = !mapped | (apb_pwrite & (select_status | select_counter)) | crossing_error;

  // ==========================================================================
  // Control register
  // ==========================================================================

  logic [2:0] control;
  logic [2:0] control_core;
  logic       count_en;
  logic       control_write;

  always_ff @(posedge pclk) begin
    if (apb_reset) begin
      control <= 3'b111;
    end
    else if (control_write) begin
      control <= apb_pwdata[2:0];
    end
  end

  ren_sync #(
    .WIDTH (3)
  ) u_control_sync (
    .clk (clk),
    .d   (control),
    .q   (control_core)
  );

  assign move_en  = control_core[0];
  assign zero_en  = control_core[1];
  assign count_en = control_core[2];

  // ==========================================================================
  // Handshake with the core domain
  // ==========================================================================

  typedef enum logic [1:0] {
    IDLE,
    REQUEST,
    RETURN,
    DONE
  } state_t;

  state_t      state;
  logic        request;
  logic        request_clear;
  logic [2:0]  request_index;
  logic        acknowledge;
  logic        acknowledge_seen;
  logic [31:0] hold;
  logic [31:0] read_data;
  logic        error;
  logic        start;

  ren_apb_counters u_counters (
    .clk           (clk),
    .reset         (core_reset),
    .scan_en       (scan_en),
    .count_en      (count_en),
    .events        (events),
    .request       (request),
    .request_clear (request_clear),
    .request_index (request_index),
    .acknowledge   (acknowledge),
    .hold          (hold)
  );

  ren_sync #(
    .WIDTH (1)
  ) u_acknowledge_sync (
    .clk (pclk),
    .d   (acknowledge),
    .q   (acknowledge_seen)
  );

  // A new request waits until the previous handshake has returned to zero
  assign start         = (state == IDLE) & access & crossing & !core_in_reset_seen & !acknowledge_seen
                       & !request & !apb_reset;
  assign control_write = (state == IDLE) & access & apb_pwrite & select_control;

  // The request and its clear flag and index are kept through an APB reset,
  // because the core may already have seen the request at any clk period.
  // The request falls once the acknowledge is seen, and a new one starts only
  // after the handshake has returned to zero, so the lines stay still while
  // the core can capture them. The request has no reset of its own. The
  // core-in-reset flag clears it, since the core holds the acknowledge high
  // through its reset and so captures nothing, even where a short core reset
  // at power-up gives pclk no edge with the acknowledge high.
  always_ff @(posedge pclk) begin
    if (acknowledge_seen || core_in_reset_seen) begin
      request <= 1'b0;
    end
    else if (start) begin
      request <= 1'b1;
    end
  end

  always_ff @(posedge pclk) begin
    if (start) begin
      request_clear <= select_clear;
      request_index <= counter_offset[4:2];
    end
  end

  // A transfer ends with OKAY only after the acknowledge has been seen low
  // again, at least three pclk edges after the hold register was sampled. Any
  // core reset that began before the sample has reached the synchronized flag
  // by then, so a value changed by a reset never ends with OKAY. A core reset
  // ends the transfer with PSLVERR once the acknowledge, which the core holds
  // high in reset, has been seen. The return to zero then finishes in IDLE.
  always_ff @(posedge pclk) begin
    if (apb_reset) begin
      state     <= IDLE;
      read_data <= '0;
      error     <= 1'b0;
    end
    else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= REQUEST;
            error <= 1'b0;
          end
        end

        REQUEST: begin
          error <= error | core_in_reset_seen;
          if (acknowledge_seen) begin
            read_data <= hold;
            if (error || core_in_reset_seen) begin
              state <= DONE;
            end
            else begin
              state <= RETURN;
            end
          end
        end

        RETURN: begin
          error <= error | core_in_reset_seen;
          if (error || core_in_reset_seen || !acknowledge_seen) begin
            state <= DONE;
          end
        end

        DONE: begin
          state <= IDLE;
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // ==========================================================================
  // Response
  // ==========================================================================

  logic immediate;

  // Accesses that need no handshake complete in their first access cycle
  assign immediate = (state == IDLE) & !(crossing & !core_in_reset_seen);

  // PREADY stays low until the APB reset is released, so that an access
  // started just after presetn rises waits rather than being lost.
  assign apb_pready  = !apb_reset & ((state == DONE) | immediate);
  assign apb_pslverr = apb_pready & ((state == DONE) ? error : access_error);

  always_comb begin
    if (state == DONE) begin
      apb_prdata = error ? '0 : read_data;
    end
    else if (select_control) begin
      apb_prdata = {29'd0, control};
    end
    else if (select_status) begin
      apb_prdata = {31'd0, core_in_reset_seen};
    end
    else begin
      apb_prdata = '0;
    end
  end

endmodule
