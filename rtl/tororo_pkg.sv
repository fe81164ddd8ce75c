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

  // --------------------------------------------------------------------------
  // Measurement store entry
  // --------------------------------------------------------------------------

  // What the estimator hands to the measurement store for each measured group
  // (raw sums and element count) and for each symbol end (tags only, and
  // whether the symbol had no pilots). The sums and the count of a group are
  // kept in bits 224:145 of forward bank k's word u until the sweep of symbol
  // k reads them.
  localparam int SUM_W = 32;

  typedef struct packed {
    logic                symbol_end;
    logic                pilotless;
    logic [USER_W-1:0]   user;
    logic [SLOT_W-1:0]   slot;
    logic [SYMBOL_W-1:0] symbol;
    logic [SUM_W-1:0]    sum_i;
    logic [SUM_W-1:0]    sum_q;
    logic [COUNT_W-1:0]  count;
  } store_entry_t;

  // The stored fields of a group, in the order of their bits in the word
  typedef struct packed {
    logic [SUM_W-1:0]    sum_i;
    logic [SUM_W-1:0]    sum_q;
    logic [COUNT_W-1:0]  count;
  } store_word_t;

  localparam int STORE_W     = $bits(store_word_t);   // 80
  localparam int STORE_LSB   = 145;                    // first bit in the forward word

  // Places of the store's write buffer, which the estimator holds as credits
  localparam int STORE_PLACES = 4;

endpackage
