// ============================================================================
// tororo_pilot_gold.sv : jump-ahead Gold sequence generator
// ============================================================================

module tororo_pilot_gold (
  input  logic        clk,
  input  logic        rst,

  input  logic        load,
  input  logic [30:0] c_init,
  input  logic [11:0] distance,
  output logic        busy,

  input  logic        advance,
  input  logic [2:0]  advance_select,

  output logic [3:0]  near_bits,
  output logic [1:0]  ptrs2_bits,
  output logic [1:0]  ptrs4_bits
);

  // --------------------------------------------------------------------------
  // Jump matrices
  // --------------------------------------------------------------------------

  localparam int WINDOW = 31;
  localparam int MATRIX = WINDOW * WINDOW;

  localparam logic [WINDOW-1:0] X1_TAPS = 31'h0000_0009;
  localparam logic [WINDOW-1:0] X2_TAPS = 31'h0000_000F;

  localparam logic [2:0] ADVANCE_2    = 3'd1;
  localparam logic [2:0] ADVANCE_4    = 3'd2;
  localparam logic [2:0] ADVANCE_48   = 3'd3;
  localparam logic [2:0] ADVANCE_96   = 3'd4;

  // Row j of a matrix is the set of window bits whose sum is bit j of the
  // window moved forward by distance bits. Evaluated at elaboration only.
  function automatic logic [MATRIX-1:0] jump_matrix(input logic [WINDOW-1:0] taps,
                                                   input int                steps);
    logic [MATRIX-1:0] rows;
    logic [WINDOW-1:0] fresh;
    rows = '0;
    for (int j = 0; j < WINDOW; j++) begin
      rows[WINDOW*j + j] = 1'b1;
    end
    for (int step = 0; step < steps; step++) begin
      fresh = '0;
      for (int tap = 0; tap < WINDOW; tap++) begin
        if (taps[tap]) begin
          fresh = fresh ^ rows[WINDOW*tap +: WINDOW];
        end
      end
      rows = {fresh, rows[MATRIX-1:WINDOW]};
    end
    return rows;
  endfunction

  function automatic logic [WINDOW-1:0] move(input logic [WINDOW-1:0] window,
                                             input logic [MATRIX-1:0] matrix);
    logic [WINDOW-1:0] moved;
    for (int j = 0; j < WINDOW; j++) begin
      moved[j] = ^(window & matrix[WINDOW*j +: WINDOW]);
    end
    return moved;
  endfunction

  localparam logic [MATRIX-1:0] X1_BY_2    = jump_matrix(X1_TAPS, 2);
  localparam logic [MATRIX-1:0] X1_BY_4    = jump_matrix(X1_TAPS, 4);
  localparam logic [MATRIX-1:0] X1_BY_16   = jump_matrix(X1_TAPS, 16);
  localparam logic [MATRIX-1:0] X1_BY_48   = jump_matrix(X1_TAPS, 48);
  localparam logic [MATRIX-1:0] X1_BY_96   = jump_matrix(X1_TAPS, 96);
  localparam logic [MATRIX-1:0] X1_BY_128  = jump_matrix(X1_TAPS, 128);
  localparam logic [MATRIX-1:0] X1_BY_1024 = jump_matrix(X1_TAPS, 1024);

  localparam logic [MATRIX-1:0] X2_BY_2    = jump_matrix(X2_TAPS, 2);
  localparam logic [MATRIX-1:0] X2_BY_4    = jump_matrix(X2_TAPS, 4);
  localparam logic [MATRIX-1:0] X2_BY_16   = jump_matrix(X2_TAPS, 16);
  localparam logic [MATRIX-1:0] X2_BY_48   = jump_matrix(X2_TAPS, 48);
  localparam logic [MATRIX-1:0] X2_BY_96   = jump_matrix(X2_TAPS, 96);
  localparam logic [MATRIX-1:0] X2_BY_128  = jump_matrix(X2_TAPS, 128);
  localparam logic [MATRIX-1:0] X2_BY_1024 = jump_matrix(X2_TAPS, 1024);

  // --------------------------------------------------------------------------
  // State
  // --------------------------------------------------------------------------

  logic [WINDOW-1:0] x1;
  logic [WINDOW-1:0] x2;
  logic [2:0]        digit [4];
  logic [3:0]        active;
  logic [3:0]        remaining;

  logic [WINDOW-1:0] x1_jumped;
  logic [WINDOW-1:0] x2_jumped;
  logic [WINDOW-1:0] x1_stepped;
  logic [WINDOW-1:0] x2_stepped;

  // Each digit's nonzero flag and their OR are kept in registers, because
  // they select the jump for all 62 window bits.
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      remaining[i] = digit[i] > 3'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Group start jump
  // --------------------------------------------------------------------------

  // The window moves 2 * distance bits as four octal digits, each digit
  // applying its own stride once a cycle, so a jump takes at most seven cycles.
  always_comb begin
    x1_jumped = x1;
    x2_jumped = x2;
    if (active[0]) begin
      x1_jumped = move(x1_jumped, X1_BY_2);
      x2_jumped = move(x2_jumped, X2_BY_2);
    end
    if (active[1]) begin
      x1_jumped = move(x1_jumped, X1_BY_16);
      x2_jumped = move(x2_jumped, X2_BY_16);
    end
    if (active[2]) begin
      x1_jumped = move(x1_jumped, X1_BY_128);
      x2_jumped = move(x2_jumped, X2_BY_128);
    end
    if (active[3]) begin
      x1_jumped = move(x1_jumped, X1_BY_1024);
      x2_jumped = move(x2_jumped, X2_BY_1024);
    end
  end

  // --------------------------------------------------------------------------
  // Beat stepping
  // --------------------------------------------------------------------------

  always_comb begin
    unique case (advance_select)
      ADVANCE_2: begin
        x1_stepped = move(x1, X1_BY_2);
        x2_stepped = move(x2, X2_BY_2);
      end
      ADVANCE_4: begin
        x1_stepped = move(x1, X1_BY_4);
        x2_stepped = move(x2, X2_BY_4);
      end
      ADVANCE_48: begin
        x1_stepped = move(x1, X1_BY_48);
        x2_stepped = move(x2, X2_BY_48);
      end
      ADVANCE_96: begin
        x1_stepped = move(x1, X1_BY_96);
        x2_stepped = move(x2, X2_BY_96);
      end
      default: begin
        x1_stepped = x1;
        x2_stepped = x2;
      end
    endcase
  end

  // --------------------------------------------------------------------------
  // Registers
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      digit[0] <= '0;
      digit[1] <= '0;
      digit[2] <= '0;
      digit[3] <= '0;
      active   <= '0;
      busy     <= 1'b0;
    end else if (load) begin
      digit[0] <= distance[2:0];
      digit[1] <= distance[5:3];
      digit[2] <= distance[8:6];
      digit[3] <= distance[11:9];
      for (int i = 0; i < 4; i++) begin
        active[i] <= distance[3*i +: 3] != '0;
      end
      busy <= distance != '0;
    end else begin
      for (int i = 0; i < 4; i++) begin
        if (active[i]) begin
          digit[i] <= digit[i] - 3'd1;
        end
      end
      active <= remaining;
      busy   <= remaining != '0;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      x1 <= 31'd1;
      x2 <= c_init;
    end else if (busy) begin
      x1 <= x1_jumped;
      x2 <= x2_jumped;
    end else if (advance) begin
      x1 <= x1_stepped;
      x2 <= x2_stepped;
    end
  end

  // --------------------------------------------------------------------------
  // Sequence bits
  // --------------------------------------------------------------------------

  assign near_bits  = x1[3:0] ^ x2[3:0];
  assign ptrs2_bits = x1[25:24] ^ x2[25:24];

  always_comb begin
    for (int j = 0; j < 2; j++) begin
      ptrs4_bits[j] = ^(x1 & X1_BY_48[WINDOW*j +: WINDOW]) ^ ^(x2 & X2_BY_48[WINDOW*j +: WINDOW]);
    end
  end

endmodule
