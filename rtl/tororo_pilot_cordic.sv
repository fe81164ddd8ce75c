// ============================================================================
// tororo_pilot_cordic.sv : iterative vectoring CORDIC for pilot sums
// ============================================================================

module tororo_pilot_cordic
  import tororo_pkg::*;
#(
  parameter int INDEX_W = 5
) (
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,

  input  logic               in_valid,
  input  logic [23:0]        in_i,
  input  logic [23:0]        in_q,
  input  logic [3:0]         in_shift,
  input  logic [INDEX_W-1:0] in_index,

  output logic               out_valid,
  output logic [INDEX_W-1:0] out_index,
  output logic [PHASE_W-1:0] out_phase,
  output logic [MAG_W-1:0]   out_magnitude,
  output logic               out_saturated
);

  // --------------------------------------------------------------------------
  // Sizes and angles
  // --------------------------------------------------------------------------

  localparam int NORM_W     = 24;
  localparam int WIDTH      = 26;
  localparam int ITERATIONS = 23;
  localparam int STEP_W     = 5;

  // round(atan(2**-k) / (2 pi) * 2**24), in turns. The table covers every
  // value of the step counter to avoid a read past its end.
  localparam logic [PHASE_W-1:0] ANGLE [2**STEP_W] = '{
    0:  24'd2097152, 1:  24'd1238021, 2:  24'd654136, 3:  24'd332050,
    4:  24'd166669,  5:  24'd83416,   6:  24'd41718,  7:  24'd20860,
    8:  24'd10430,   9:  24'd5215,    10: 24'd2608,   11: 24'd1304,
    12: 24'd652,     13: 24'd326,     14: 24'd163,    15: 24'd81,
    16: 24'd41,      17: 24'd20,      18: 24'd10,     19: 24'd5,
    20: 24'd3,       21: 24'd1,       22: 24'd1,      default: '0
  };

  localparam logic [PHASE_W-1:0] QUARTER_TURN = 24'h40_0000;

  // --------------------------------------------------------------------------
  // Control
  // --------------------------------------------------------------------------

  logic              held;
  logic              busy;
  logic              load;
  logic [STEP_W-1:0] step;
  logic [STEP_W-1:0] x_step;
  logic [STEP_W-1:0] y_step;
  logic              last_step;
  logic              gated_clk;

  assign load      = held && !busy;
  assign last_step = step == STEP_W'(ITERATIONS - 1);

  tororo_clock_gate u_gate (
    .clk       (clk),
    .enable    (in_valid || held || busy),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  a_one_waiting: assert property (@(posedge clk) disable iff (rst) in_valid |-> !held || load);

  always_ff @(posedge clk) begin
    if (rst) begin
      held      <= 1'b0;
      busy      <= 1'b0;
      step      <= '0;
      out_valid <= 1'b0;
    end else begin
      if (in_valid) begin
        held <= 1'b1;
      end else if (load) begin
        held <= 1'b0;
      end

      if (load) begin
        busy <= 1'b1;
        step <= '0;
      end else if (busy) begin
        busy <= !last_step;
        step <= step + 1'b1;
      end

      out_valid <= busy && last_step;
    end
  end

  // --------------------------------------------------------------------------
  // Input register
  // --------------------------------------------------------------------------

  logic [NORM_W-1:0]  held_i;
  logic [NORM_W-1:0]  held_q;
  logic [3:0]         held_shift;
  logic [INDEX_W-1:0] held_index;

  always_ff @(posedge gated_clk) begin
    if (in_valid) begin
      held_i     <= in_i;
      held_q     <= in_q;
      held_shift <= in_shift;
      held_index <= in_index;
    end
  end

  // --------------------------------------------------------------------------
  // Pre-rotation and iterations
  // --------------------------------------------------------------------------

  logic signed [WIDTH-1:0] x;
  logic signed [WIDTH-1:0] y;
  logic [PHASE_W-1:0]      z;
  logic [PHASE_W-1:0]      angle;
  logic [3:0]              scale;
  logic [INDEX_W-1:0]      index;
  logic signed [WIDTH-1:0] wide_i;
  logic signed [WIDTH-1:0] wide_q;
  logic signed [WIDTH-1:0] x_shifted;
  logic signed [WIDTH-1:0] y_shifted;

  assign wide_i    = WIDTH'($signed(held_i));
  assign wide_q    = WIDTH'($signed(held_q));
  assign x_shifted = x >>> x_step;
  assign y_shifted = y >>> y_step;

  // Each shifter has a copy of the step count, to halve the fan-out of its
  // select lines.
  always_ff @(posedge gated_clk) begin
    if (load) begin
      x_step <= '0;
      y_step <= '0;
    end else if (busy) begin
      x_step <= step + 1'b1;
      y_step <= step + 1'b1;
    end
  end

  // Angle of the coming step
  always_ff @(posedge gated_clk) begin
    if (load) begin
      angle <= ANGLE[0];
    end else if (busy) begin
      angle <= ANGLE[step + 1'b1];
    end
  end

  always_ff @(posedge gated_clk) begin
    if (load) begin
      if (!wide_i[WIDTH-1]) begin
        x <= wide_i;
        y <= wide_q;
        z <= '0;
      end else if (!wide_q[WIDTH-1]) begin
        x <= wide_q;
        y <= -wide_i;
        z <= QUARTER_TURN;
      end else begin
        x <= -wide_q;
        y <= wide_i;
        z <= -QUARTER_TURN;
      end
      scale <= held_shift;
      index <= held_index;
    end else if (busy) begin
      if (!y[WIDTH-1]) begin
        x <= x + y_shifted;
        y <= y - x_shifted;
        z <= z + angle;
      end else begin
        x <= x - y_shifted;
        y <= y + x_shifted;
        z <= z - angle;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Result
  // --------------------------------------------------------------------------

  logic [WIDTH+7:0] magnitude_wide;

  assign magnitude_wide = {8'd0, x} << scale;

  assign out_index     = index;
  assign out_phase     = z;
  assign out_saturated = magnitude_wide[WIDTH+7:MAG_W] != '0;
  assign out_magnitude = out_saturated ? {MAG_W{1'b1}} : magnitude_wide[MAG_W-1:0];

endmodule
