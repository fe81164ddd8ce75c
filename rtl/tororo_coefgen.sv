// ============================================================================
// tororo_coefgen.sv : smoothed phase to cos and sin coefficients
// ============================================================================

module tororo_coefgen
  import tororo_pkg::*;
(
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,

  // Smoothed phase from the engine
  input  logic                smooth_valid,
  output logic                smooth_ready,
  input  logic [USER_W-1:0]   smooth_user,
  input  logic [SYMBOL_W-1:0] smooth_symbol,
  input  logic [PHASE_W-1:0]  smooth_phase,

  // Coefficient memory writes
  output logic                coef_wr_valid,
  input  logic                coef_wr_ready,
  output logic [7:0]          coef_wr_addr,
  output logic [63:0]         coef_wr_data,

  // Bank completion
  output logic [1:0]          coef_bank_done,
  output logic [SYMBOL_W-1:0] coef_bank_symbol
);

  // --------------------------------------------------------------------------
  // CORDIC constants
  // --------------------------------------------------------------------------

  localparam int STAGES      = 18;
  localparam int XY_W        = 21;
  localparam int ANGLE_W     = PHASE_W - 2;
  localparam int ROUND_SHIFT = 4;

  // 2**19 / prod(sqrt(1 + 2**(-2i))) for i = 0 .. 17
  localparam logic signed [XY_W-1:0] START_LENGTH = 21'sd318375;

  // atan(2**-i) / (2 pi) in units of 2**-24 turn; iteration 0 (1/8 turn) is
  // folded into the quadrant logic.
  function automatic logic signed [ANGLE_W-1:0] atan_step(input int iteration);
    case (iteration)
      1:       return 22'sd1238021;
      2:       return 22'sd654136;
      3:       return 22'sd332050;
      4:       return 22'sd166669;
      5:       return 22'sd83416;
      6:       return 22'sd41718;
      7:       return 22'sd20860;
      8:       return 22'sd10430;
      9:       return 22'sd5215;
      10:      return 22'sd2608;
      11:      return 22'sd1304;
      12:      return 22'sd652;
      13:      return 22'sd326;
      14:      return 22'sd163;
      15:      return 22'sd81;
      16:      return 22'sd41;
      default: return 22'sd20;
    endcase
  endfunction

  // --------------------------------------------------------------------------
  // Pipeline control
  // --------------------------------------------------------------------------

  // Index k holds the vector after k iterations, and stage_angle[k] the
  // residual angle entering iteration k, sign-extended.
  logic                       stage_valid  [STAGES+1];
  logic [USER_W-1:0]          stage_user   [STAGES+1];
  logic [SYMBOL_W-1:0]        stage_symbol [STAGES+1];
  logic signed [XY_W-1:0]     stage_x      [1:STAGES];
  logic signed [XY_W-1:0]     stage_y      [1:STAGES];
  logic signed [ANGLE_W-1:0]  stage_angle  [1:STAGES-2];
  logic                       stage_up_x   [1:STAGES-1];
  logic                       stage_up_y   [1:STAGES-1];

  logic                       round_valid;
  logic [USER_W-1:0]          round_user;
  logic [SYMBOL_W-1:0]        round_symbol;
  logic signed [COEF_W-1:0]   round_cos;
  logic signed [COEF_W-1:0]   round_sin;

  logic                       write_valid;
  logic                       advance;
  logic                       busy;
  logic                       cordic_enable;
  logic                       cordic_clk;

  // The whole pipeline holds while an odd user waits for the write buffer.
  assign advance      = !(round_valid && round_user[0] && write_valid);
  assign smooth_ready = advance;

  always_comb begin
    busy = smooth_valid || round_valid;
    for (int k = 0; k <= STAGES; k++) begin
      busy = busy || stage_valid[k];
    end
  end

  assign cordic_enable = rst || (advance && busy);

  tororo_clock_gate u_cordic_gate (
    .clk       (clk),
    .enable    (cordic_enable),
    .scan_en   (scan_en),
    .gated_clk (cordic_clk)
  );

  // --------------------------------------------------------------------------
  // Input register
  // --------------------------------------------------------------------------

  logic [PHASE_W-1:0] input_phase;

  always_ff @(posedge cordic_clk) begin
    stage_valid[0]  <= !rst && smooth_valid;
    stage_user[0]   <= smooth_user;
    stage_symbol[0] <= smooth_symbol;
    input_phase     <= smooth_phase;
  end

  // --------------------------------------------------------------------------
  // Quadrant fold and iteration 0
  // --------------------------------------------------------------------------

  // phi = -theta is moved by 1/8 turn, so the top two bits give the nearest
  // quarter turn and bit 21 the sign of the residual. Iteration 0 turns the
  // residual by 1/8 turn toward zero, which leaves exactly the low 22 bits.
  // The start vector is (START_LENGTH, 0) turned by the quadrant, so the
  // first iteration reduces to a choice among eight constant vectors.
  logic [PHASE_W-1:0]     fold_shifted;
  logic [1:0]             fold_quadrant;
  logic                   first_up;
  logic signed [XY_W-1:0] first_x;
  logic signed [XY_W-1:0] first_y;

  assign fold_shifted  = ~input_phase + 24'h200001;
  assign fold_quadrant = fold_shifted[PHASE_W-1 -: 2];
  assign first_up      = fold_shifted[ANGLE_W-1];

  always_comb begin
    case ({fold_quadrant, first_up})
      3'b000:  {first_x, first_y} = { START_LENGTH, -START_LENGTH};
      3'b001:  {first_x, first_y} = { START_LENGTH,  START_LENGTH};
      3'b010:  {first_x, first_y} = { START_LENGTH,  START_LENGTH};
      3'b011:  {first_x, first_y} = {-START_LENGTH,  START_LENGTH};
      3'b100:  {first_x, first_y} = {-START_LENGTH,  START_LENGTH};
      3'b101:  {first_x, first_y} = {-START_LENGTH, -START_LENGTH};
      3'b110:  {first_x, first_y} = {-START_LENGTH, -START_LENGTH};
      default: {first_x, first_y} = { START_LENGTH, -START_LENGTH};
    endcase
  end

  always_ff @(posedge cordic_clk) begin
    stage_valid[1]  <= !rst && stage_valid[0];
    stage_user[1]   <= stage_user[0];
    stage_symbol[1] <= stage_symbol[0];
    stage_x[1]      <= first_x;
    stage_y[1]      <= first_y;
    stage_angle[1]  <= fold_shifted[ANGLE_W-1:0];
    stage_up_x[1]   <= !first_up;
    stage_up_y[1]   <= !first_up;
  end

  // --------------------------------------------------------------------------
  // Iterations 1 to 17
  // --------------------------------------------------------------------------

  for (genvar i = 1; i < STAGES; i++) begin : g_iteration
    localparam logic signed [ANGLE_W-1:0] ATAN = atan_step(i);

    logic signed [XY_W-1:0] x_shifted;
    logic signed [XY_W-1:0] y_shifted;

    assign x_shifted = stage_x[i] >>> i;
    assign y_shifted = stage_y[i] >>> i;

    always_ff @(posedge cordic_clk) begin
      stage_valid[i+1]  <= !rst && stage_valid[i];
      stage_user[i+1]   <= stage_user[i];
      stage_symbol[i+1] <= stage_symbol[i];
      stage_x[i+1]      <= stage_up_x[i] ? stage_x[i] - y_shifted : stage_x[i] + y_shifted;
      stage_y[i+1]      <= stage_up_y[i] ? stage_y[i] + x_shifted : stage_y[i] - x_shifted;
    end

    // The residual stays within atan(2**-i) after iteration i, so only its
    // low bits are stored and the rest is sign. Its sign is also kept in two
    // registered copies, one for each of the x and y adders.
    if (i + 1 < STAGES) begin : g_angle
      localparam int NEXT_W = PHASE_W - i - 1;

      logic                     up;
      logic signed [NEXT_W-1:0] angle_next;

      assign up         = !stage_angle[i][ANGLE_W-1];
      assign angle_next = NEXT_W'(up ? stage_angle[i] - ATAN : stage_angle[i] + ATAN);

      always_ff @(posedge cordic_clk) begin
        stage_up_x[i+1] <= !angle_next[NEXT_W-1];
        stage_up_y[i+1] <= !angle_next[NEXT_W-1];
      end

      if (i + 2 < STAGES) begin : g_residual
        logic signed [NEXT_W-1:0] angle_q;

        always_ff @(posedge cordic_clk) begin
          angle_q <= angle_next;
        end

        assign stage_angle[i+1] = ANGLE_W'(angle_q);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Round to Q1.15
  // --------------------------------------------------------------------------

  // Rounding away from zero on a tie adds one to the shifted value when bit 3
  // is set, unless the value is negative and the bits below are all zero.
  // Over all phases x and y stay within 2**19 + 6 in magnitude, so only +1
  // needs saturating.
  function automatic logic signed [COEF_W-1:0] round_coef(input logic signed [XY_W-1:0] value);
    logic                             round_up;
    logic signed [XY_W-ROUND_SHIFT:0] shifted;
    round_up = value[ROUND_SHIFT-1] && (!value[XY_W-1] || (|value[ROUND_SHIFT-2:0]));
    shifted  = (XY_W-ROUND_SHIFT+1)'(value >>> ROUND_SHIFT) + (XY_W-ROUND_SHIFT+1)'(round_up);
    if (shifted > 18'sd32767) begin
      return 16'sd32767;
    end
    return shifted[COEF_W-1:0];
  endfunction

  always_ff @(posedge cordic_clk) begin
    round_valid  <= !rst && stage_valid[STAGES];
    round_user   <= stage_user[STAGES];
    round_symbol <= stage_symbol[STAGES];
    round_cos    <= round_coef(stage_x[STAGES]);
    round_sin    <= round_coef(stage_y[STAGES]);
  end

  // --------------------------------------------------------------------------
  // User pairing and write buffer
  // --------------------------------------------------------------------------

  logic                  take_even;
  logic                  take_odd;
  logic                  write_done;
  logic [31:0]           even_word;
  logic [7:0]            write_addr;
  logic [63:0]           write_data;
  logic [SYMBOL_W-1:0]   write_symbol;

  assign take_even  = advance && round_valid && !round_user[0];
  assign take_odd   = advance && round_valid && round_user[0];
  assign write_done = write_valid && coef_wr_ready;

  always_ff @(posedge clk) begin
    if (take_even) begin
      even_word <= {round_sin, round_cos};
    end
    if (take_odd) begin
      write_addr   <= {round_symbol[0], round_user[USER_W-1:1]};
      write_data   <= {round_sin, round_cos, even_word};
      write_symbol <= round_symbol;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_valid <= 1'b0;
    end else if (take_odd) begin
      write_valid <= 1'b1;
    end else if (write_done) begin
      write_valid <= 1'b0;
    end
  end

  assign coef_wr_valid = write_valid;
  assign coef_wr_addr  = write_addr;
  assign coef_wr_data  = write_data;

  // --------------------------------------------------------------------------
  // Bank completion
  // --------------------------------------------------------------------------

  // Users arrive in ascending order, so the write of pair 127 completes a bank.
  always_ff @(posedge clk) begin
    if (rst) begin
      coef_bank_done   <= 2'b00;
      coef_bank_symbol <= '0;
    end else begin
      coef_bank_done <= 2'b00;
      if (write_done && (&write_addr[6:0])) begin
        coef_bank_done[write_addr[7]] <= 1'b1;
        coef_bank_symbol              <= write_symbol;
      end
    end
  end

endmodule
