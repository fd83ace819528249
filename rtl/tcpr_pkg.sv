// =============================================================================
// tcpr_pkg.sv: Tramore-CPR parameters and formats
// =============================================================================

package tcpr_pkg;

  // Energy window size
  localparam int WINDOW_TAPS = 5;
  localparam int WINDOW_HALF = (WINDOW_TAPS - 1) / 2;

  // Beat and block
  localparam int LANES       = 4;
  localparam int BLOCK_BEATS = 8;
  localparam int WINDOW_BEATS = 256;

  // Lag from the slicer stream to the final energy read
  localparam int FIN_LAG = 172;

  // Field widths
  localparam int IQ_W     = 8;
  localparam int POWER_W  = 7;
  localparam int WEIGHT_W = 6;
  localparam int ENERGY_W = 7;
  localparam int PHASE_W  = 10;
  localparam int SOFT_W   = 6;
  localparam int AMP_W    = 8;
  localparam int SUM_W    = 32;
  localparam int COEF_W   = 16;

  // Register file
  localparam int APB_ADDR_W   = 12;
  localparam int APB_DATA_W   = 32;
  localparam int TABLE_SIZE   = 32;
  localparam int SCALE_W      = 4;
  localparam int SPACING_W    = 8;

endpackage
