// ============================================================================
// ren_map.sv
// Register map with bundle override and write-back
// ============================================================================

module ren_map
  import anole_ren_pkg::*;
(
  input  logic                          clk,
  input  logic                          reset,

  // bundle slots
  input  logic [LANES*D_RSVD-1:0]       slot_uop,
  input  logic [4*28-1:0]               slot_override,
  input  logic [LANES-1:0]              slot_zero,
  input  logic [LANES-1:0]              slot_alias,
  input  logic [LANES*PREG_W-1:0]       slot_head,
  input  logic [LANES-1:0]              slot_last,
  input  logic                          write,

  // mappings seen by the slots
  output logic [LANES*SRCS*10-1:0]      src_mapping,
  output logic [LANES*10-1:0]           old_mapping,
  output logic [LANES*10-1:0]           new_mapping,
  output logic [AREGS*10-1:0]           map_flat,

  // restore
  input  logic                          restore,
  input  logic [AREGS*10+LANES*RECORD_W-1:0] restore_data,
  input  logic [3:0]                    restore_keep
);

  // A mapping is a register in bits 8:0 and the zero flag in bit 9.
  localparam int         PAIRS        = LANES * (LANES - 1) / 2;
  localparam logic [9:0] ZERO_MAPPING = 10'h200;

  function automatic int pair(input int slot, input int earlier);
    pair = slot * (slot - 1) / 2 + earlier;
  endfunction

  logic [9:0] entry_q [AREGS];

  always_comb begin
    for (int entry = 0; entry < AREGS; entry++) begin
      map_flat[entry*10 +: 10] = entry_q[entry];
    end
  end

  // ---------------------------------------------------------------- read
  logic [AREG_W-1:0] name  [LANES][4];
  logic [9:0]        read  [LANES][4];

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      name[lane][0] = slot_uop[lane*D_RSVD+D_SRC0 +: AREG_W];
      name[lane][1] = slot_uop[lane*D_RSVD+D_SRC1 +: AREG_W];
      name[lane][2] = slot_uop[lane*D_RSVD+D_SRC2 +: AREG_W];
      name[lane][3] = slot_uop[lane*D_RSVD+D_DST +: AREG_W];
      for (int kind = 0; kind < 4; kind++) begin
        read[lane][kind] = entry_q[name[lane][kind]];
      end
    end
  end

  // ---------------------------------------------------------------- new mappings
  // An alias takes the map value of its source unchanged: no slot of its group
  // writes that source, so no override can apply.
  logic [9:0] fresh [LANES];

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (slot_zero[lane]) begin
        fresh[lane] = ZERO_MAPPING;
      end else if (slot_alias[lane]) begin
        fresh[lane] = read[lane][0];
      end else begin
        fresh[lane] = {1'b0, slot_head[lane*PREG_W +: PREG_W]};
      end
      new_mapping[lane*10 +: 10] = fresh[lane];
    end
  end

  // ---------------------------------------------------------------- override
  always_comb begin
    logic       hit;
    logic [9:0] value;
    for (int lane = 0; lane < LANES; lane++) begin
      for (int kind = 0; kind < 4; kind++) begin
        hit   = 1'b0;
        value = '0;
        for (int earlier = 0; earlier < lane; earlier++) begin
          if (slot_override[kind*PAIRS + pair(lane, earlier)]) begin
            hit   = 1'b1;
            value = value | fresh[earlier];
          end
        end
        if (!hit) begin
          value = read[lane][kind];
        end
        if (kind == 3) begin
          old_mapping[lane*10 +: 10] = value;
        end else begin
          src_mapping[(lane*SRCS+kind)*10 +: 10] = value;
        end
      end
    end
  end

  // ---------------------------------------------------------------- restore record
  // A restore writes the kept record slots through the same write network as a
  // bundle, with the last kept writer of each entry taking it.
  logic [AREG_W-1:0] record_name  [LANES];
  logic [9:0]        record_value [LANES];
  logic [LANES-1:0]  record_last;

  always_comb begin
    int base;
    for (int slot = 0; slot < LANES; slot++) begin
      base = AREGS*10 + slot*RECORD_W;
      record_name[slot]  = restore_data[base+11 +: AREG_W];
      record_value[slot] = {restore_data[base+10], restore_data[base +: PREG_W]};
      record_last[slot]  = restore_data[base+16] && slot < int'(restore_keep);
    end
    for (int slot = 0; slot < LANES; slot++) begin
      for (int later = slot + 1; later < LANES; later++) begin
        if (record_last[later] && record_name[later] == record_name[slot]) begin
          record_last[slot] = 1'b0;
        end
      end
    end
  end

  // ---------------------------------------------------------------- write-back
  logic [AREG_W-1:0] write_name  [LANES];
  logic [9:0]        write_value [LANES];
  logic [LANES-1:0]  write_mask;
  logic [LANES-1:0]  hits [AREGS];
  logic [9:0]        written [AREGS];

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      write_name[lane]  = restore ? record_name[lane] : name[lane][3];
      write_value[lane] = restore ? record_value[lane] : fresh[lane];
    end
    write_mask = restore ? record_last : slot_last;
  end

  always_comb begin
    for (int entry = 0; entry < AREGS; entry++) begin
      written[entry] = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        hits[entry][lane] = write_mask[lane] && int'(write_name[lane]) == entry;
        if (hits[entry][lane]) begin
          written[entry] = written[entry] | write_value[lane];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < AREGS; entry++) begin
      if (reset) begin
        entry_q[entry] <= ZERO_MAPPING;
      end else if (restore) begin
        entry_q[entry] <= (|hits[entry]) ? written[entry] : restore_data[entry*10 +: 10];
      end else if (write && |hits[entry]) begin
        entry_q[entry] <= written[entry];
      end
    end
  end

  // checks
  for (genvar entry = 0; entry < AREGS; entry++) begin : g_check
    map_written_once : assert property (
      @(posedge clk) disable iff (reset)
      (write || restore) |-> $onehot0(hits[entry])
    );
  end

endmodule
