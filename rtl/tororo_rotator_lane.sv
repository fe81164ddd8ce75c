// ============================================================================
// tororo_rotator_lane.sv : one complex multiply with rounding
// ============================================================================

module tororo_rotator_lane
  import tororo_pkg::*;
(
  input  logic        clk,
  input  logic [31:0] element,
  input  logic [31:0] coef,
  output logic [31:0] result
);

  localparam int PRODUCT_W = 24;
  localparam int SUM_W     = 33;

  // --------------------------------------------------------------------------
  // Operands
  // --------------------------------------------------------------------------

  // Each coefficient is split into a signed high byte and an unsigned low
  // byte. The first stage holds the eight 16x8 products apart, which leaves
  // room for the coefficient select and for slower cells, and the second
  // stage adds them.
  logic signed [ELEM_W-1:0] in_i;
  logic signed [ELEM_W-1:0] in_q;
  logic signed [7:0]        cos_high;
  logic signed [8:0]        cos_low;
  logic signed [7:0]        sin_high;
  logic signed [8:0]        sin_low;

  assign in_i     = element[15:0];
  assign in_q     = element[31:16];
  assign cos_high = coef[15:8];
  assign cos_low  = {1'b0, coef[7:0]};
  assign sin_high = coef[31:24];
  assign sin_low  = {1'b0, coef[23:16]};

  // --------------------------------------------------------------------------
  // Multiply stage 1
  // --------------------------------------------------------------------------

  logic signed [PRODUCT_W-1:0] i_cos_high;
  logic signed [PRODUCT_W-1:0] i_cos_low;
  logic signed [PRODUCT_W-1:0] i_sin_high;
  logic signed [PRODUCT_W-1:0] i_sin_low;
  logic signed [PRODUCT_W-1:0] q_cos_high;
  logic signed [PRODUCT_W-1:0] q_cos_low;
  logic signed [PRODUCT_W-1:0] q_sin_high;
  logic signed [PRODUCT_W-1:0] q_sin_low;

  always_ff @(posedge clk) begin
    i_cos_high <= in_i * cos_high;
    i_cos_low  <= in_i * cos_low;
    i_sin_high <= in_i * sin_high;
    i_sin_low  <= in_i * sin_low;
    q_cos_high <= in_q * cos_high;
    q_cos_low  <= in_q * cos_low;
    q_sin_high <= in_q * sin_high;
    q_sin_low  <= in_q * sin_low;
  end

  // --------------------------------------------------------------------------
  // Multiply stage 2
  // --------------------------------------------------------------------------

  logic signed [SUM_W-1:0] i_sum;
  logic signed [SUM_W-1:0] q_sum;

  always_ff @(posedge clk) begin
    i_sum <= ((SUM_W'(i_cos_high) - SUM_W'(q_sin_high)) <<< 8) + SUM_W'(i_cos_low) - SUM_W'(q_sin_low);
    q_sum <= ((SUM_W'(i_sin_high) + SUM_W'(q_cos_high)) <<< 8) + SUM_W'(i_sin_low) + SUM_W'(q_cos_low);
  end

  // --------------------------------------------------------------------------
  // Round and saturate
  // --------------------------------------------------------------------------

  // Rounding away from zero on a tie adds one to the shifted value when bit 14
  // is set, unless the value is negative and the bits below are all zero.
  function automatic logic [ELEM_W-1:0] round_element(input logic signed [SUM_W-1:0] value);
    logic                       round_up;
    logic signed [SUM_W-15:0]   shifted;
    round_up = value[14] && (!value[SUM_W-1] || (|value[13:0]));
    shifted  = (SUM_W-14)'(value >>> 15) + (SUM_W-14)'(round_up);
    if (shifted > 19'sd32767) begin
      return 16'h7FFF;
    end
    if (shifted < -19'sd32768) begin
      return 16'h8000;
    end
    return shifted[ELEM_W-1:0];
  endfunction

  always_ff @(posedge clk) begin
    result <= {round_element(q_sum), round_element(i_sum)};
  end

endmodule
