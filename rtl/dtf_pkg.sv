// ============================================================================
// dtf_pkg.sv : shared sizes, stream tag fields and word types
// ============================================================================

package dtf_pkg;

  // ---------------------------------------------------------------------------
  // Sizing
  // ---------------------------------------------------------------------------
  parameter int LAYERS        = 4;
  parameter int SECTORS       = 8;
  parameter int COLUMNS       = 4;
  parameter int SLOTS         = 4;
  parameter int SEEDS         = 32;
  parameter int WORDS         = 64;
  parameter int HYPOTHESES    = 16;
  parameter int CHAIN_STAGES  = 16;
  parameter int FRAME_CYCLES  = 1600;
  parameter int CONFIG_BEATS  = 16;
  parameter int RECORDS       = 32;

  // ---------------------------------------------------------------------------
  // Field widths
  // ---------------------------------------------------------------------------
  parameter int BEAT_BITS     = 144;
  parameter int DATA_BITS     = 128;
  parameter int TAG_BITS      = 16;
  parameter int WORD_BITS     = 64;
  parameter int RESIDUAL_BITS = 10;
  parameter int TERM_BITS     = 28;
  parameter int CHI2_BITS     = TERM_BITS + $clog2(LAYERS);
  parameter int THRESHOLD_BITS = 30;
  parameter int ADDRESS_BITS  = 10;

  // ---------------------------------------------------------------------------
  // Tag fields, bit positions inside the 16-bit tag
  // ---------------------------------------------------------------------------
  parameter int TAG_KIND_HI   = 15;
  parameter int TAG_KIND_LO   = 14;
  parameter int TAG_BROADCAST = 13;
  parameter int TAG_SECTOR_HI = 12;
  parameter int TAG_SECTOR_LO = 10;
  parameter int TAG_LAYER_HI  = 9;
  parameter int TAG_LAYER_LO  = 7;
  parameter int TAG_INDEX_HI  = 5;
  parameter int TAG_INDEX_LO  = 0;

  // Beat kinds
  parameter logic [1:0] KIND_START  = 2'b00;
  parameter logic [1:0] KIND_SEED   = 2'b01;
  parameter logic [1:0] KIND_HIT    = 2'b10;
  parameter logic [1:0] KIND_CONFIG = 2'b11;

  // Output word types
  parameter logic [1:0] TYPE_TRACK   = 2'b01;
  parameter logic [1:0] TYPE_ECHO    = 2'b10;
  parameter logic [1:0] TYPE_TRAILER = 2'b11;

  // ---------------------------------------------------------------------------
  // Configuration register map
  // ---------------------------------------------------------------------------
  parameter logic [9:0] ADDR_OFFSET_BASE = 10'h000;
  parameter logic [9:0] ADDR_Z_BASE      = 10'h080;
  parameter logic [9:0] ADDR_WEIGHT_BASE = 10'h088;
  parameter logic [9:0] ADDR_THRESHOLD   = 10'h090;
  parameter logic [9:0] ADDR_COMMIT      = 10'h0FF;

  // ---------------------------------------------------------------------------
  // Arithmetic
  // ---------------------------------------------------------------------------
  parameter int DEFLECTION_SHIFT  = 12;
  parameter int NO_HIT_RESIDUAL   = 1023;
  parameter int CHI2_RECORD_MAX   = 262143;

  // ---------------------------------------------------------------------------
  // Simulation checks
  // ---------------------------------------------------------------------------
  // Loaded by reset into a register that only assertions read. A random
  // power-up state matches it with a chance of 2^-16, so the checks stay off
  // until a reset has reached them.
  parameter logic [15:0] CHECK_KEY = 16'hA53C;

endpackage
