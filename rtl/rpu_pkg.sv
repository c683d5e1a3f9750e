// ---------------------------------------------------------------
// rpu_pkg.sv  Shared parameters and widths of rpu
// ---------------------------------------------------------------

package rpu_pkg;

  // ---------------------------------------------------------------
  // Lanes and pixel interval
  // ---------------------------------------------------------------

  // Accepted lane counts are 9 to 15.
  parameter int LANES      = 11;
  parameter int TERMS      = 44;
  parameter int INTERVAL   = (TERMS + LANES - 1) / LANES;
  parameter int FS_LATENCY = 3;

  // ---------------------------------------------------------------
  // Frame store
  // ---------------------------------------------------------------

  parameter int PIXEL_W      = 8;
  parameter int BANKS        = 4;
  parameter int WORD_PIXELS  = 16;
  parameter int WORD_W       = PIXEL_W * WORD_PIXELS;
  parameter int SRAM_ADDR_W  = 8;
  parameter int POS_W        = 4;

  // ---------------------------------------------------------------
  // Configuration and homography
  // ---------------------------------------------------------------

  parameter int WIDTH_W      = 9;
  parameter int HEIGHT_W     = 7;
  parameter int SCALE_W      = 3;
  parameter int OFFSET_W     = 7;
  parameter int FIELD_W      = 16;
  parameter int H_COUNT      = 8;
  parameter int H_W          = 24;

  // ---------------------------------------------------------------
  // Pixel pipeline
  // ---------------------------------------------------------------

  parameter int COORD_W      = 16;
  parameter int U_W          = 8;
  parameter int V_W          = 6;
  parameter int FRAC_W       = 4;
  parameter int GRAD_W       = 14;
  parameter int RESIDUAL_W   = 17;
  parameter int J_COUNT      = 8;
  parameter int OPERAND_W    = 17;
  parameter int SUM_W        = 50;

  // ---------------------------------------------------------------
  // Streams and output
  // ---------------------------------------------------------------

  parameter int S_DATA_W       = 32;
  parameter int S_BEAT_W       = S_DATA_W + 2;
  parameter int M_DATA_W       = 64;
  parameter int HEIGHT_OUT_W   = 16;
  parameter int SEQUENCE_W     = 16;
  parameter int SOLVE_CYCLES_W = 20;
  parameter int LEADING_BEATS  = 5;

endpackage
