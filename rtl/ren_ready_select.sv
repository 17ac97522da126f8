// ============================================================================
// ren_ready_select.sv
// Selection of a precomputed term by the ready inputs
// ============================================================================

module ren_ready_select (
  input  logic        clk,
  input  logic        reset,
  input  logic [15:0] value_if,
  input  logic        copy0_ready,
  input  logic        copy1_ready,
  input  logic        disp0_ready,
  input  logic        disp1_ready,
  output logic        value
);

  // The index of value_if is {disp1, disp0, copy1, copy0}. The term can only
  // rise when a link becomes ready, so each level is early | (ready & late)
  // and needs one cell. The copy readies come last because their budget is
  // the shortest.
  logic [7:0] by_disp0;
  logic [3:0] by_disp1;
  logic [1:0] by_copy0;

  for (genvar index = 0; index < 8; index++) begin : g_disp0
    localparam int LOW  = ((index >> 2) << 3) | (index & 3);
    localparam int HIGH = LOW | 4;

    ren_late_or u_select (
      .late      (disp0_ready),
      .when_late (value_if[HIGH]),
      .early     (value_if[LOW]),
      .result    (by_disp0[index])
    );
  end

  for (genvar index = 0; index < 4; index++) begin : g_disp1
    ren_late_or u_select (
      .late      (disp1_ready),
      .when_late (by_disp0[index | 4]),
      .early     (by_disp0[index]),
      .result    (by_disp1[index])
    );
  end

  for (genvar index = 0; index < 2; index++) begin : g_copy0
    ren_late_or u_select (
      .late      (copy0_ready),
      .when_late (by_disp1[(index << 1) | 1]),
      .early     (by_disp1[index << 1]),
      .result    (by_copy0[index])
    );
  end

  ren_late_or u_copy1 (
    .late      (copy1_ready),
    .when_late (by_copy0[1]),
    .early     (by_copy0[0]),
    .result    (value)
  );

  // checks
  for (genvar index = 0; index < 16; index++) begin : g_rising
    for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : g_bit
      if (((index >> bit_index) & 1) == 0) begin : g_check
        rises_with_ready : assert property (
          @(posedge clk) disable iff (reset)
          !value_if[index] || value_if[index | (1 << bit_index)]
        );
      end
    end
  end

endmodule
