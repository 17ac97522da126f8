// ============================================================================
// anole_ren_pkg.sv
// Sizes and micro-op field layouts
// ============================================================================

package anole_ren_pkg;

  // ---------------------------------------------------------------- sizes
  // Register numbers keep 256 a cluster, so PREGS is the numbering space and
  // sets the bus widths. Only offsets below SLICE_USED in every slice are in
  // use, and the numbers from SLICE_USED up have no counters or replica bits.
  localparam int PREGS_PER_CLUSTER = 240;
  localparam int CLUSTERS          = 2;
  localparam int PREG_W            = 9;
  localparam int CLUSTER_NUMBERS   = 2 ** (PREG_W - 1);
  localparam int PREGS             = CLUSTER_NUMBERS * CLUSTERS;
  localparam int PREGS_USED        = PREGS_PER_CLUSTER * CLUSTERS;
  localparam int AREGS             = 32;
  localparam int AREG_W            = 5;
  localparam int LANES             = 8;
  localparam int LINK_LANES        = 4;
  localparam int SRCS              = 3;
  localparam int MOVES_PER_GROUP   = 4;
  localparam int COPIES_PER_LINK   = 2;
  localparam int SLICE_REGS        = 64;
  localparam int SLICES            = PREGS / SLICE_REGS;
  localparam int SLICE_USED        = PREGS_USED / SLICES;
  localparam int CKPTS             = 64;
  localparam int CKPT_W            = 6;
  localparam int COUNT_W           = 4;
  localparam int FREEQ_DEPTH       = 16;
  localparam int SCAN_CHAINS       = 40;

  // ---------------------------------------------------------------- widths
  localparam int DEC_UOP_W  = 72;
  localparam int REN_UOP_W  = 96;
  localparam int COPY_OP_W  = 20;
  localparam int AGE_W      = 10;
  localparam int OP_W       = 26;
  localparam int MAP_W      = PREG_W + 1;
  localparam int RECORD_W   = 17;
  localparam int EVENTS     = 8;

  // ---------------------------------------------------------------- decoded micro-op
  localparam int D_SRC0     = 0;
  localparam int D_SRC0_V   = 5;
  localparam int D_SRC1     = 6;
  localparam int D_SRC1_V   = 11;
  localparam int D_SRC2     = 12;
  localparam int D_SRC2_V   = 17;
  localparam int D_DST      = 18;
  localparam int D_DST_V    = 23;
  localparam int D_CLUSTER  = 24;
  localparam int D_BRANCH   = 25;
  localparam int D_CLASS    = 26;
  localparam int D_OP       = 30;
  localparam int D_RSVD     = 56;

  // ---------------------------------------------------------------- renamed micro-op
  localparam int R_PSRC0    = 0;
  localparam int R_SRC0_Z   = 9;
  localparam int R_SRC0_V   = 10;
  localparam int R_PSRC1    = 11;
  localparam int R_SRC1_Z   = 20;
  localparam int R_SRC1_V   = 21;
  localparam int R_PSRC2    = 22;
  localparam int R_SRC2_Z   = 31;
  localparam int R_SRC2_V   = 32;
  localparam int R_PDST     = 33;
  localparam int R_DST_Z    = 42;
  localparam int R_DST_A    = 43;
  localparam int R_DST_V    = 44;
  localparam int R_OLD      = 45;
  localparam int R_OLD_Z    = 54;
  localparam int R_AGE_CK   = 55;
  localparam int R_AGE_IN   = 61;
  localparam int R_AGE_SLOT = 62;
  localparam int R_BRANCH   = 65;
  localparam int R_CLASS    = 66;
  localparam int R_OP       = 70;

  // ---------------------------------------------------------------- copy op
  localparam int C_PREG     = 0;
  localparam int C_AGE      = 9;
  localparam int C_PROD     = 19;

  // ---------------------------------------------------------------- operation classes
  localparam logic [3:0] CLASS_ALU    = 4'd0;
  localparam logic [3:0] CLASS_MOV    = 4'd1;
  localparam logic [3:0] CLASS_XOR    = 4'd2;
  localparam logic [3:0] CLASS_SUB    = 4'd3;
  localparam logic [3:0] CLASS_MOVZ   = 4'd4;
  localparam logic [3:0] CLASS_LOAD   = 4'd5;
  localparam logic [3:0] CLASS_STORE  = 4'd6;
  localparam logic [3:0] CLASS_BRANCH = 4'd7;

  // ---------------------------------------------------------------- APB map
  localparam logic [11:0] ADDR_CTRL    = 12'h000;
  localparam logic [11:0] ADDR_STATUS  = 12'h004;
  localparam logic [11:0] ADDR_CLEAR   = 12'h008;
  localparam logic [11:0] ADDR_COUNTER = 12'h010;

  // ---------------------------------------------------------------- events
  localparam int EV_UOPS       = 0;
  localparam int EV_MOVES      = 1;
  localparam int EV_ZEROS      = 2;
  localparam int EV_COPIES     = 3;
  localparam int EV_SQUASHES   = 4;
  localparam int EV_STALL_FREE = 5;
  localparam int EV_STALL_CKPT = 6;
  localparam int EV_STALL_LINK = 7;

endpackage
