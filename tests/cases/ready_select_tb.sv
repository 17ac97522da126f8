// ============================================================================
// ready_select_tb.sv
// Rising-term assertion of the ready selection
// ============================================================================

module ready_select_tb;

  logic        clk = 1'b0;
  logic        reset = 1'b1;
  logic [15:0] value_if;
  logic [3:0]  ready;
  logic        value;

  ren_ready_select u_select (
    .clk         (clk),
    .reset       (reset),
    .value_if    (value_if),
    .copy0_ready (ready[0]),
    .copy1_ready (ready[1]),
    .disp0_ready (ready[2]),
    .disp1_ready (ready[3]),
    .value       (value)
  );

  always #5 clk = !clk;

  // A term that rises with every ready input must select exactly, and with
  // +falling one that drops when copy0 becomes ready must fire the assertion.
  initial begin
    value_if = 16'hfffe;
    if ($test$plusargs("falling")) begin
      value_if = 16'h0001;
    end
    @(negedge clk);
    reset = 1'b0;
    for (int index = 0; index < 16; index++) begin
      ready = 4'(index);
      @(negedge clk);
      if (value !== value_if[index]) begin
        $error("value %0d selects %b", index, value);
      end
    end
    $finish;
  end

endmodule
