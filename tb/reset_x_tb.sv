// ============================================================================
// reset_x_tb.sv
// Control outputs known after reset, four-state
// ============================================================================

module reset_x_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import anole_ren_pkg::*;

  // ==========================================================================
  // Ports
  // ==========================================================================

  logic         clk;
  logic         pclk;
  logic         rst_n;
  logic         presetn;
  logic [7:0]   dec_valid;
  logic [575:0] dec_uop;
  logic         dec_ready;
  logic [3:0]   disp0_valid;
  logic [383:0] disp0_uop;
  logic [3:0]   disp1_valid;
  logic [383:0] disp1_uop;
  logic [1:0]   copy0_valid;
  logic [39:0]  copy0_op;
  logic [1:0]   copy1_valid;
  logic [39:0]  copy1_op;
  logic [7:0]   cmt_valid;
  logic [71:0]  cmt_preg;
  logic [7:0]   cmt_ckfree;
  logic         sq_valid;
  logic [5:0]   sq_ckpt;
  logic [3:0]   sq_keep;
  logic [11:0]  apb_paddr;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [31:0]  apb_pwdata;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic [39:0]  scan_out;
  int           checked;
  int           unknown;
  bit           watch;

  anole_ren dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .pclk        (pclk),
    .presetn     (presetn),
    .dec_valid   (dec_valid),
    .dec_uop     (dec_uop),
    .dec_ready   (dec_ready),
    .disp0_valid (disp0_valid),
    .disp0_uop   (disp0_uop),
    .disp0_ready (1'b1),
    .disp1_valid (disp1_valid),
    .disp1_uop   (disp1_uop),
    .disp1_ready (1'b1),
    .copy0_valid (copy0_valid),
    .copy0_op    (copy0_op),
    .copy0_ready (1'b1),
    .copy1_valid (copy1_valid),
    .copy1_op    (copy1_op),
    .copy1_ready (1'b1),
    .cmt_valid   (cmt_valid),
    .cmt_preg    (cmt_preg),
    .cmt_ckfree  (cmt_ckfree),
    .sq_valid    (sq_valid),
    .sq_ckpt     (sq_ckpt),
    .sq_keep     (sq_keep),
    .apb_paddr   (apb_paddr),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     (40'd0),
    .scan_out    (scan_out)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================

  initial begin
    clk = 0;
    forever #0.5359 clk = ~clk;
  end

  initial begin
    pclk = 0;
    #3.71;
    forever #5.0 pclk = ~pclk;
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  // Every core edge once the reset has had two edges to act
  always @(posedge clk) begin
    if (watch) begin
      checked++;
      if ($isunknown({dec_ready, disp0_valid, disp1_valid, copy0_valid, copy1_valid})) begin
        unknown++;
        $error("unknown core control output at %0t: dec_ready %b disp0_valid %b disp1_valid %b copy0_valid %b copy1_valid %b",
               $realtime, dec_ready, disp0_valid, disp1_valid, copy0_valid, copy1_valid);
      end
    end
  end

  always @(posedge pclk) begin
    if (watch) begin
      checked++;
      if ($isunknown({apb_pready, apb_pslverr})) begin
        unknown++;
        $error("unknown APB control output at %0t: apb_pready %b apb_pslverr %b", $realtime, apb_pready, apb_pslverr);
      end
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  int waits;

  initial begin
    rst_n       = 0;
    presetn     = 0;
    watch       = 0;
    checked     = 0;
    unknown     = 0;
    dec_valid   = 0;
    dec_uop     = 0;
    cmt_valid   = 0;
    cmt_preg    = 0;
    cmt_ckfree  = 0;
    sq_valid    = 0;
    sq_ckpt     = 0;
    sq_keep     = 0;
    apb_paddr   = 0;
    apb_psel    = 0;
    apb_penable = 0;
    apb_pwrite  = 0;
    apb_pwdata  = 0;

    // Reset, watched from the third edge of each clock. With
    // +short_core_reset the core reset lasts only two clk edges, before the
    // first pclk edge, while the APB reset spans four pclk edges.
    if ($test$plusargs("short_core_reset")) begin
      #2.2;
      rst_n = 1;
      repeat (4) @(posedge clk);
      watch = 1;
      repeat (3) @(posedge pclk);
      presetn = 1;
    end
    else begin
      repeat (3) @(posedge pclk);
      watch = 1;
      repeat (4) @(posedge pclk);
      presetn = 1;
      @(negedge clk);
      rst_n = 1;
    end

    // a few groups of plain micro-ops
    repeat (6) @(negedge clk);
    for (int g = 0; g < 8; g++) begin
      dec_valid = 8'hff;
      for (int l = 0; l < 8; l++) begin
        dec_uop[72 * l +: 72]                  = '0;
        dec_uop[72 * l + D_DST +: 5]           = 5'(l + 8 * (g % 4));
        dec_uop[72 * l + D_DST_V]              = 1'b1;
        dec_uop[72 * l + D_SRC0 +: 5]          = 5'(l);
        dec_uop[72 * l + D_SRC0_V]             = 1'b1;
        dec_uop[72 * l + D_CLUSTER]            = l[0];
        dec_uop[72 * l + D_BRANCH]             = l == 3;
      end
      @(negedge clk);
      while (dec_ready !== 1'b1)
        @(negedge clk);
    end
    dec_valid = 0;

    // A CTRL read, then a counter read through the handshake, which must end
    @(posedge pclk);
    apb_psel  <= 1;
    apb_paddr <= ADDR_CTRL;
    @(posedge pclk);
    apb_penable <= 1;
    @(posedge pclk);
    apb_psel    <= 0;
    apb_penable <= 0;

    @(posedge pclk);
    apb_psel  <= 1;
    apb_paddr <= ADDR_COUNTER;
    @(posedge pclk);
    apb_penable <= 1;
    waits = 0;
    @(posedge pclk);
    while (apb_pready !== 1'b1 && waits < 60) begin
      waits++;
      @(posedge pclk);
    end
    apb_psel    <= 0;
    apb_penable <= 0;
    if (apb_pready !== 1'b1) begin
      unknown++;
      $error("counter read after reset did not end in 60 pclk edges");
    end

    repeat (40) @(negedge clk);
    if (unknown == 0 && checked > 0)
      $display("RESET X PASS: %0d samples", checked);
    else
      $error("RESET X FAIL: %0d unknown of %0d samples", unknown, checked);
    $finish;
  end

endmodule
