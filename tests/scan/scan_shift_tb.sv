// ============================================================================
// scan_shift_tb.sv
// Shift patterns through every scan chain of a netlist
// ============================================================================

module scan_shift_tb;

  timeunit 1ns;
  timeprecision 100ps;

  localparam int CHAINS    = 40;
  localparam int MAX_STEPS = 8192;

  // ==========================================================================
  // Ports
  // ==========================================================================

  logic              clk;
  logic              pclk;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  anole_ren dut (
    .clk         (clk),
    .rst_n       (1'b1),
    .pclk        (pclk),
    .presetn     (1'b1),
    .dec_valid   ('0),
    .dec_uop     ('0),
    .dec_ready   (),
    .disp0_valid (),
    .disp0_uop   (),
    .disp0_ready (1'b0),
    .disp1_valid (),
    .disp1_uop   (),
    .disp1_ready (1'b0),
    .copy0_valid (),
    .copy0_op    (),
    .copy0_ready (1'b0),
    .copy1_valid (),
    .copy1_op    (),
    .copy1_ready (1'b0),
    .cmt_valid   ('0),
    .cmt_preg    ('0),
    .cmt_ckfree  ('0),
    .sq_valid    (1'b0),
    .sq_ckpt     ('0),
    .sq_keep     ('0),
    .apb_paddr   ('0),
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (1'b0),
    .apb_pwdata  ('0),
    .apb_prdata  (),
    .apb_pready  (),
    .apb_pslverr (),
    .scan_mode   (1'b1),
    .scan_en     (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // Both at 10 ns. The APB clock rises 5 ns after the core clock, so that a
  // chain that crossed between them would lose or gain a bit.
  initial begin
    clk = 1'b0;
    forever begin
      #5 clk = !clk;
    end
  end

  initial begin
    pclk = 1'b0;
    #5;
    forever begin
      #5 pclk = !pclk;
    end
  end

  // ==========================================================================
  // Shift
  // ==========================================================================

  // Step k drives pattern word k 1 ns after the APB clock edge and records
  // scan_out just before it, after k edges of each clock.
  logic [CHAINS-1:0] pattern [MAX_STEPS];
  string             pattern_file;
  string             response_file;
  int                steps;
  int                response;

  initial begin
    scan_in = '0;
    if (!$value$plusargs("patterns=%s", pattern_file) ||
        !$value$plusargs("responses=%s", response_file) ||
        !$value$plusargs("steps=%d", steps) || steps > MAX_STEPS) begin
      $fatal(1, "need +patterns=FILE +responses=FILE +steps=N, N at most %0d", MAX_STEPS);
    end
    $readmemh(pattern_file, pattern, 0, steps - 1);
    response = $fopen(response_file, "w");

    #0.5;
    for (int step = 0; step <= steps; step++) begin
      $fwrite(response, "%h\n", scan_out);
      #0.5;
      if (step < steps) begin
        scan_in = pattern[step];
      end
      #9.5;
    end
    $fclose(response);
    $finish;
  end

endmodule
