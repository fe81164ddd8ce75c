// ============================================================================
// tororo_pkg.sv : shared parameters, formats and types
// ============================================================================

package tororo_pkg;

  // --------------------------------------------------------------------------
  // Kalman engine sizing
  // --------------------------------------------------------------------------

  // Only 4, 5, 6 and 8 shorten the initiation interval; the value is set at
  // first synthesis.
  parameter  int KALMAN_MULTIPLIERS = 4;
  localparam int KALMAN_OPS         = 29;
  localparam int KALMAN_II          = (KALMAN_OPS + KALMAN_MULTIPLIERS - 1) / KALMAN_MULTIPLIERS;

  // --------------------------------------------------------------------------
  // Number formats and tags
  // --------------------------------------------------------------------------

  localparam int ELEM_W   = 16;
  localparam int PHASE_W  = 24;
  localparam int COV_W    = 20;
  localparam int COEF_W   = 16;

  localparam int USER_W   = 8;
  localparam int SYMBOL_W = 4;
  localparam int SLOT_W   = 5;
  localparam int LAYER_W  = 4;

  localparam int DESC_W   = 56;
  localparam int MAG_W    = 32;
  localparam int COUNT_W  = 16;

  // Unit status vector read over the register ring
  localparam int STATUS_W = 16;

  // --------------------------------------------------------------------------
  // Kalman configuration reset values
  // --------------------------------------------------------------------------

  localparam logic [15:0] CFG_NOISE_SCALE_RESET = 16'h0800;
  localparam logic [15:0] CFG_Q_PHASE_RESET     = 16'h0400;
  localparam logic [15:0] CFG_Q_FREQ_RESET      = 16'h0004;
  localparam logic [15:0] CFG_Q_RATE_RESET      = 16'h0001;
  localparam logic [15:0] CFG_P0_PHASE_RESET    = 16'h4000;
  localparam logic [15:0] CFG_P0_FREQ_RESET     = 16'h0400;
  localparam logic [15:0] CFG_P0_RATE_RESET     = 16'h0001;

  // --------------------------------------------------------------------------
  // Measurement FIFO entry
  // --------------------------------------------------------------------------

  // A symbol-end entry carries only its symbol and slot tags.
  typedef struct packed {
    logic                symbol_end;
    logic [USER_W-1:0]   user;
    logic [SLOT_W-1:0]   slot;
    logic [SYMBOL_W-1:0] symbol;
    logic [PHASE_W-1:0]  phase;
    logic [MAG_W-1:0]    magnitude;
    logic [COUNT_W-1:0]  count;
  } meas_entry_t;

endpackage
