// ============================================================================
// tororo_tb_pkg.sv : testbench arithmetic, data generator and tags
// ============================================================================

package tororo_tb_pkg;

  // --------------------------------------------------------------------------
  // Interface figures
  // --------------------------------------------------------------------------

  localparam int ROTATOR_LATENCY   = 7;
  localparam int SYMBOLS_PER_SLOT  = 14;
  localparam int SLOTS_PER_FRAME   = 20;
  localparam int FULL_SYMBOL_BEATS = 26208;

  // --------------------------------------------------------------------------
  // Rounding and rotation
  // --------------------------------------------------------------------------

  function automatic longint round_sat(longint value, int shift, int width);
    longint magnitude;
    longint result;
    longint high;
    longint low;

    magnitude = (value < 0) ? -value : value;
    if (shift > 0)
      magnitude = (magnitude + (longint'(1) <<< (shift - 1))) >>> shift;
    result = (value < 0) ? -magnitude : magnitude;

    high = (longint'(1) <<< (width - 1)) - 1;
    low  = -(longint'(1) <<< (width - 1));
    if (result > high)
      result = high;
    if (result < low)
      result = low;
    return result;
  endfunction

  // Element {Q, I} times coefficient {sin, cos}
  function automatic logic [31:0] rotate_element(logic [31:0] element, logic [31:0] coef);
    longint x_i;
    longint x_q;
    longint c;
    longint s;
    longint y_i;
    longint y_q;

    x_i = longint'($signed(element[15:0]));
    x_q = longint'($signed(element[31:16]));
    c   = longint'($signed(coef[15:0]));
    s   = longint'($signed(coef[31:16]));

    y_i = round_sat(x_i * c - x_q * s, 15, 16);
    y_q = round_sat(x_i * s + x_q * c, 15, 16);
    return {y_q[15:0], y_i[15:0]};
  endfunction

  function automatic logic [63:0] rotate_beat(logic [63:0] data, logic [31:0] coef);
    return {rotate_element(data[63:32], coef), rotate_element(data[31:0], coef)};
  endfunction

  // --------------------------------------------------------------------------
  // Data generator
  // --------------------------------------------------------------------------

  // Each run of data.hex starts the generator from its 16-bit seed. The upper
  // half of the state is fixed so that a zero seed still gives a live state.
  function automatic logic [31:0] generator_start(logic [15:0] seed);
    return {seed, 16'hACE1};
  endfunction

  function automatic logic [31:0] generator_step(logic [31:0] state);
    logic [31:0] next;

    next = state;
    next = next ^ (next << 13);
    next = next ^ (next >> 17);
    next = next ^ (next << 5);
    return next;
  endfunction

  // One element in sixteen is taken from the corners of the range, so that
  // every run drives the rotator into saturation.
  function automatic logic [31:0] generator_element(logic [31:0] state);
    logic [15:0] corner_i;
    logic [15:0] corner_q;

    if (state[31:28] != 4'd0)
      return state;
    corner_i = state[0] ? 16'h8000 : 16'h7FFF;
    corner_q = state[1] ? 16'h8000 : 16'h7FFF;
    return {corner_q, corner_i};
  endfunction

  // --------------------------------------------------------------------------
  // Symbol tags
  // --------------------------------------------------------------------------

  function automatic int symbol_index(logic [4:0] slot, logic [3:0] symbol);
    return int'(slot) * SYMBOLS_PER_SLOT + int'(symbol);
  endfunction

  function automatic logic [16:0] coef_key(logic [4:0] slot, logic [3:0] symbol, logic [7:0] user);
    return {slot, symbol, user};
  endfunction

endpackage
