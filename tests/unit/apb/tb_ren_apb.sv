// ============================================================================
// tb_ren_apb.sv
// Unit testbench of the APB block
// ============================================================================

module tb_ren_apb;

  timeunit 1ns;
  timeprecision 100fs;

  import anole_ren_pkg::*;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  localparam realtime CLK_PERIOD  = 1.0714;
  localparam realtime PCLK_PERIOD = 10.0;
  localparam realtime PCLK_PHASE  = 3.3;

  logic clk       = 1'b0;
  logic pclk      = 1'b0;
  logic rst_n     = 1'b0;
  logic presetn   = 1'b0;
  logic scan_mode = 1'b0;
  logic core_reset;

  initial begin
    forever begin
      #(CLK_PERIOD / 2);
      clk = !clk;
    end
  end

  // The APB clock starts at an offset and has an unrelated period
  initial begin
    #PCLK_PHASE;
    forever begin
      #(PCLK_PERIOD / 2);
      pclk = !pclk;
    end
  end

  ren_reset_sync u_core_reset (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_mode (scan_mode),
    .reset     (core_reset)
  );

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic [11:0]         apb_paddr   = '0;
  logic                apb_psel    = 1'b0;
  logic                apb_penable = 1'b0;
  logic                apb_pwrite  = 1'b0;
  logic [31:0]         apb_pwdata  = '0;
  logic [31:0]         apb_prdata;
  logic                apb_pready;
  logic                apb_pslverr;
  logic [4*EVENTS-1:0] events      = '0;
  logic                move_en;
  logic                zero_en;

  ren_apb u_dut (
    .pclk        (pclk),
    .presetn     (presetn),
    .apb_paddr   (apb_paddr),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_mode   (scan_mode),
    .scan_en     (1'b0),
    .clk         (clk),
    .rst_n       (rst_n),
    .core_reset  (core_reset),
    .events      (events),
    .move_en     (move_en),
    .zero_en     (zero_en)
  );

  // ==========================================================================
  // Results
  // ==========================================================================

  int passed = 0;
  int failed = 0;

  function automatic void check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end
    else begin
      failed++;
      $display("FAIL  %0t  %s", $realtime, what);
    end
  endfunction

  // ==========================================================================
  // Events and reference counters
  // ==========================================================================

  typedef enum int {
    EVENTS_NONE,
    EVENTS_RANDOM,
    EVENTS_FIXED
  } event_mode_t;

  event_mode_t event_mode = EVENTS_NONE;

  // Events change just after each clk edge
  always @(posedge clk) begin
    #0.1;
    for (int k = 0; k < EVENTS; k++) begin
      case (event_mode)
        EVENTS_RANDOM: events[4*k +: 4] = 4'($urandom);
        EVENTS_FIXED:  events[4*k +: 4] = 4'(k + 1);
        default:       events[4*k +: 4] = 4'd0;
      endcase
    end
  end

  // The model takes the clear instant and the synchronized enable from the
  // block, and applies the counting rules itself.
  logic [31:0] model [EVENTS];
  logic [31:0] window [$];
  logic [31:0] window_before_reset [$];
  bit          window_open = 1'b0;
  int          window_index = 0;
  bit          reset_marked = 1'b0;

  initial begin
    for (int k = 0; k < EVENTS; k++) begin
      model[k] = '0;
    end
  end

  always @(posedge clk) begin
    if (window_open) begin
      window.push_back(model[window_index]);
      if (!reset_marked) begin
        window_before_reset.push_back(model[window_index]);
      end
    end
    if (core_reset) begin
      reset_marked = 1'b1;
    end

    for (int k = 0; k < EVENTS; k++) begin
      if (core_reset || u_dut.u_counters.clear) begin
        model[k] <= '0;
      end
      else if (u_dut.u_counters.count_en) begin
        model[k] <= model[k] + 32'(events[4*k +: 4]);
      end
    end
  end

  function automatic bit found(input logic [31:0] value, input logic [31:0] values [$]);
    foreach (values[i]) begin
      if (values[i] == value) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // ==========================================================================
  // Overlapping core reset
  // ==========================================================================

  logic counter_read;
  int   reset_age = -1;

  assign counter_read = apb_psel & apb_penable & !apb_pwrite & (apb_paddr >= 12'h010) & (apb_paddr <= 12'h02C);

  // Waiting edges of the current counter read since rst_n was seen low
  always @(posedge pclk) begin
    if (!counter_read || apb_pready) begin
      reset_age <= -1;
    end
    else if (reset_age >= 0) begin
      reset_age <= reset_age + 1;
    end
    else if (!rst_n) begin
      reset_age <= 0;
    end
  end

  // A read that saw rst_n low two waiting edges before its end fails
  read_over_core_reset : assert property (@(posedge pclk) disable iff (!presetn)
    counter_read && apb_pready && reset_age >= 2 |-> apb_pslverr) else check(1'b0, "read over a core reset ends with PSLVERR");

  // ==========================================================================
  // APB master
  // ==========================================================================

  // Drives a transfer whose setup phase starts now, just after a pclk edge.
  // The transfer is dropped without a response if presetn falls.
  task automatic apb_now(input logic write, input logic [11:0] address, input logic [31:0] data,
                         output logic [31:0] read_data, output logic error, output int waits,
                         output bit completed);
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = address;
    apb_pwdata  = data;
    @(posedge pclk);
    #0.2;
    apb_penable = 1'b1;
    waits       = 0;
    completed   = 1'b0;
    forever begin
      #(PCLK_PERIOD - 0.4);
      if (!presetn) begin
        break;
      end
      if (apb_pready) begin
        completed = 1'b1;
        break;
      end
      @(posedge pclk);
      #0.2;
      waits++;
    end
    read_data = apb_prdata;
    error     = apb_pslverr;
    @(posedge pclk);
    #0.2;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic apb(input logic write, input logic [11:0] address, input logic [31:0] data,
                     output logic [31:0] read_data, output logic error, output int waits);
    bit completed;
    @(posedge pclk);
    #0.2;
    apb_now(write, address, data, read_data, error, waits, completed);
  endtask

  // Counter read, recording the reference values seen while it runs
  task automatic read_counter_now(input int index, output logic [31:0] value, output logic error,
                                  output int waits, output bit completed);
    window.delete();
    window_before_reset.delete();
    window_index = index;
    reset_marked = 1'b0;
    window_open  = 1'b1;
    apb_now(1'b0, ADDR_COUNTER + 12'(4 * index), '0, value, error, waits, completed);
    window_open  = 1'b0;
  endtask

  task automatic read_counter(input int index, output logic [31:0] value, output logic error,
                              output int waits);
    bit completed;
    @(posedge pclk);
    #0.2;
    read_counter_now(index, value, error, waits, completed);
  endtask

  // ==========================================================================
  // Common checks
  // ==========================================================================

  logic [31:0] data;
  logic        error;
  int          waits;
  bit          completed;

  task automatic expect_register(input logic write, input logic [11:0] address, input logic [31:0] write_data,
                                 input logic expected_error, input logic [31:0] expected_data, input string what);
    apb(write, address, write_data, data, error, waits);
    check(waits == 0, $sformatf("%s: no wait state (%0d)", what, waits));
    check(error == expected_error, $sformatf("%s: error %0b", what, error));
    if (!write && !expected_error) begin
      check(data == expected_data, $sformatf("%s: data %h, expected %h", what, data, expected_data));
    end
  endtask

  task automatic expect_counter(input int index, input string what);
    read_counter(index, data, error, waits);
    check(!error, $sformatf("%s: counter %0d read OKAY", what, index));
    check(waits > 0, $sformatf("%s: counter %0d read takes wait states", what, index));
    check(found(data, window), $sformatf("%s: counter %0d value %0d within its window (%0d to %0d)",
                                         what, index, data, window[0], window[$]));
  endtask

  task automatic wait_core_out_of_reset();
    do begin
      apb(1'b0, ADDR_STATUS, '0, data, error, waits);
    end while (data[0]);
  endtask

  task automatic pulse_core_reset(input realtime length);
    rst_n = 1'b0;
    #length;
    rst_n = 1'b1;
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================

  localparam logic [11:0] unmapped [8] = '{12'h00C, 12'h030, 12'h034, 12'h100, 12'hFFC, 12'h002, 12'h011, 12'h801};

  int nominal_waits;
  int okay_count;
  int error_count;

  initial begin
    // ------------------------------------------------------------ power-on
    #50;
    presetn = 1'b1;
    rst_n   = 1'b1;
    event_mode = EVENTS_RANDOM;
    wait_core_out_of_reset();

    // ------------------------------------------------------------ registers
    expect_register(1'b0, ADDR_CTRL, '0, 1'b0, 32'h7, "CTRL after reset");
    #(4 * CLK_PERIOD);
    check(move_en && zero_en, "enables after reset");
    expect_register(1'b0, ADDR_STATUS, '0, 1'b0, 32'h0, "STATUS out of reset");
    expect_register(1'b1, ADDR_CTRL, 32'hFFFF_FFFC, 1'b0, '0, "CTRL write");
    #(4 * CLK_PERIOD - 0.2);
    check(!move_en && !zero_en, "enables 4 clk after a CTRL write");
    expect_register(1'b0, ADDR_CTRL, '0, 1'b0, 32'h4, "CTRL read back");
    expect_register(1'b1, ADDR_CTRL, 32'h3, 1'b0, '0, "CTRL write");
    #(4 * CLK_PERIOD - 0.2);
    check(move_en && zero_en, "enables 4 clk after a second CTRL write");
    expect_register(1'b0, ADDR_CTRL, '0, 1'b0, 32'h3, "CTRL read back");
    expect_register(1'b1, ADDR_CTRL, 32'h7, 1'b0, '0, "CTRL restore");
    expect_register(1'b1, ADDR_STATUS, 32'h1, 1'b1, '0, "STATUS write");
    expect_register(1'b1, ADDR_COUNTER, 32'h1, 1'b1, '0, "counter write");
    expect_register(1'b1, 12'h02C, 32'h1, 1'b1, '0, "counter write");
    expect_register(1'b0, ADDR_CLEAR, '0, 1'b0, 32'h0, "CLEAR read");
    expect_register(1'b1, ADDR_CLEAR, 32'h0, 1'b0, '0, "CLEAR write of 0");
    foreach (unmapped[i]) begin
      expect_register(1'b0, unmapped[i], '0, 1'b1, '0, $sformatf("unmapped read %h", unmapped[i]));
      expect_register(1'b1, unmapped[i], '1, 1'b1, '0, $sformatf("unmapped write %h", unmapped[i]));
    end
    expect_register(1'b0, ADDR_CTRL, '0, 1'b0, 32'h7, "CTRL unchanged by errors");

    // ------------------------------------------------------------ counter reads
    for (int round = 0; round < 3; round++) begin
      for (int k = 0; k < EVENTS; k++) begin
        expect_counter(k, "running");
      end
    end
    read_counter(0, data, error, waits);
    nominal_waits = waits;
    $display("INFO  counter read takes %0d wait states", nominal_waits);

    // count_en low freezes the counters
    expect_register(1'b1, ADDR_CTRL, 32'h3, 1'b0, '0, "count_en off");
    #(4 * CLK_PERIOD);
    for (int k = 0; k < EVENTS; k++) begin
      logic [31:0] first;
      read_counter(k, first, error, waits);
      read_counter(k, data, error, waits);
      check(!error && data == first && found(data, window), $sformatf("counter %0d frozen at %0d", k, data));
    end
    expect_register(1'b1, ADDR_CTRL, 32'h7, 1'b0, '0, "count_en on");

    // ------------------------------------------------------------ CLEAR against increments
    event_mode = EVENTS_FIXED;
    #(4 * CLK_PERIOD);
    fork
      begin
        apb(1'b1, ADDR_CLEAR, 32'h1, data, error, waits);
        check(!error && waits > 0, $sformatf("CLEAR write OKAY after %0d wait states", waits));
      end
      begin
        @(posedge clk iff u_dut.u_counters.clear);
        check(events != '0, "increments present in the clear cycle");
        #0.05;
        for (int k = 0; k < EVENTS; k++) begin
          check(u_dut.u_counters.count[k] == 0, $sformatf("clear wins over increment, counter %0d", k));
        end
        @(posedge clk);
        #0.05;
        for (int k = 0; k < EVENTS; k++) begin
          check(u_dut.u_counters.count[k] == 32'(k + 1), $sformatf("counter %0d counts after clear", k));
        end
      end
    join
    event_mode = EVENTS_NONE;
    #(4 * CLK_PERIOD);
    for (int k = 0; k < EVENTS; k++) begin
      read_counter(k, data, error, waits);
      check(!error && data == model[k], $sformatf("counter %0d after clear: %0d, expected %0d", k, data, model[k]));
    end
    event_mode = EVENTS_RANDOM;
    #2000;

    // ------------------------------------------------------------ core reset
    // Accesses while the core is in reset
    rst_n = 1'b0;
    #(3 * PCLK_PERIOD);
    expect_register(1'b0, ADDR_STATUS, '0, 1'b0, 32'h1, "STATUS in core reset");
    for (int k = 0; k < EVENTS; k++) begin
      expect_register(1'b0, ADDR_COUNTER + 12'(4 * k), '0, 1'b1, '0, $sformatf("counter %0d read in core reset", k));
    end
    expect_register(1'b1, ADDR_CLEAR, 32'h1, 1'b1, '0, "CLEAR in core reset");
    expect_register(1'b1, ADDR_CLEAR, 32'h0, 1'b1, '0, "CLEAR of 0 in core reset");
    expect_register(1'b1, ADDR_CTRL, 32'h5, 1'b0, '0, "CTRL write in core reset");
    expect_register(1'b0, ADDR_CTRL, '0, 1'b0, 32'h5, "CTRL read in core reset");

    // Access in the first pclk cycle after rst_n rises
    @(posedge pclk);
    #0.1;
    rst_n = 1'b1;
    #0.1;
    apb_now(1'b0, ADDR_COUNTER, '0, data, error, waits, completed);
    check(error && waits == 0, "counter read in the first cycle after rst_n rises");
    wait_core_out_of_reset();

    @(posedge pclk);
    #0.2;
    pulse_core_reset(2 * CLK_PERIOD);
    apb_now(1'b0, ADDR_STATUS, '0, data, error, waits, completed);
    check(!error && waits == 0 && data == 32'h0, "STATUS in the first access after a minimum core reset, which ends as it rises");
    apb_now(1'b0, ADDR_COUNTER, '0, data, error, waits, completed);
    check(error && waits == 0, "counter read in the second access after a minimum core reset");
    wait_core_out_of_reset();

    // STATUS rises at the second pclk edge after rst_n falls
    @(posedge pclk);
    #0.2;
    pulse_core_reset(2 * CLK_PERIOD);
    @(posedge pclk);
    #0.2;
    apb_now(1'b0, ADDR_STATUS, '0, data, error, waits, completed);
    check(!error && waits == 0 && data == 32'h1, "STATUS in an access that ends at the third pclk edge after a minimum core reset");
    wait_core_out_of_reset();

    expect_register(1'b0, ADDR_CTRL, '0, 1'b0, 32'h5, "CTRL kept over a core reset");
    expect_register(1'b1, ADDR_CTRL, 32'h7, 1'b0, '0, "CTRL restore");
    for (int k = 0; k < EVENTS; k++) begin
      expect_counter(k, "after core reset");
    end

    // Minimum-length core reset at every pclk cycle of a counter read, at
    // three phases within the cycle, then a longer one
    okay_count  = 0;
    error_count = 0;
    for (int length = 0; length < 2; length++) begin
      for (int cycle = 0; cycle <= nominal_waits + 3; cycle++) begin
        for (int phase = 0; phase < 3; phase++) begin
          automatic realtime delay = cycle * PCLK_PERIOD + 0.7 + phase * 3.1;
          automatic realtime reset_length = (length == 0) ? 2 * CLK_PERIOD : 3.5 * PCLK_PERIOD;
          #1500;
          @(posedge pclk);
          #0.2;
          fork
            read_counter_now(3, data, error, waits, completed);
            begin
              #delay;
              pulse_core_reset(reset_length);
            end
          join
          if (error) begin
            error_count++;
          end
          else begin
            okay_count++;
            check(found(data, window_before_reset),
                  $sformatf("core reset at cycle %0d phase %0d: OKAY only with a pre-reset value (%0d)",
                            cycle, phase, data));
          end
          wait_core_out_of_reset();
          expect_counter(3, $sformatf("recovery after core reset at cycle %0d phase %0d", cycle, phase));
        end
      end
    end
    $display("INFO  reads hit by a core reset: %0d OKAY with the old value, %0d PSLVERR", okay_count, error_count);
    check(error_count > 0 && okay_count > 0, "both outcomes seen in the core reset sweep");

    // ------------------------------------------------------------ APB reset
    // Minimum-length APB reset at every pclk cycle of a counter read, then an
    // access in the first cycle after presetn rises
    for (int cycle = 0; cycle <= nominal_waits + 3; cycle++) begin
      expect_register(1'b1, ADDR_CTRL, 32'h4, 1'b0, '0, "CTRL before APB reset");
      #(4 * CLK_PERIOD);
      @(posedge pclk);
      #0.2;
      fork
        read_counter_now(5, data, error, waits, completed);
        begin
          #(cycle * PCLK_PERIOD);
          presetn = 1'b0;
          #(2 * PCLK_PERIOD);
          presetn = 1'b1;
        end
      join
      if (completed) begin
        check(!error && found(data, window), $sformatf("read completed before APB reset at cycle %0d", cycle));
      end
      apb_now(1'b0, ADDR_CTRL, '0, data, error, waits, completed);
      check(completed && !error && data == 32'h7 && waits <= 1,
            $sformatf("CTRL defaults in the first access after APB reset at cycle %0d (%0d waits)", cycle, waits));
      check(move_en && zero_en, "enables back to defaults");
      check(u_dut.u_counters.acknowledge == 1'b0, "core side idle after APB reset");
      expect_counter(5, $sformatf("recovery after APB reset at cycle %0d", cycle));
    end

    // Access in the first cycle after presetn rises, a write this time
    @(posedge pclk);
    #0.2;
    presetn = 1'b0;
    #(2 * PCLK_PERIOD);
    presetn = 1'b1;
    apb_now(1'b1, ADDR_CTRL, 32'h6, data, error, waits, completed);
    check(completed && !error && waits <= 1, "CTRL write in the first cycle after presetn rises");
    expect_register(1'b0, ADDR_CTRL, '0, 1'b0, 32'h6, "CTRL write kept");
    expect_register(1'b1, ADDR_CTRL, 32'h7, 1'b0, '0, "CTRL restore");
    for (int k = 0; k < EVENTS; k++) begin
      expect_counter(k, "final");
    end

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "APB unit test failed");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #2ms;
    $fatal(1, "timeout");
  end

endmodule
