// ============================================================================
// tororo_kalman_multiplier.sv : two-stage signed 20x20 multiplier
// ============================================================================

// Stage 1 forms the product of the low halves, the product of the high halves
// and the sum of the two cross products. Stage 2 adds the three, so neither
// stage holds a full 20x20 multiply.
module tororo_kalman_multiplier (
  input  logic               clk,
  input  logic signed [19:0] operand_a,
  input  logic signed [19:0] operand_b,
  output logic signed [39:0] product
);

  logic signed [10:0] a_low;
  logic signed [10:0] b_low;
  logic signed [9:0]  a_high;
  logic signed [9:0]  b_high;
  logic signed [20:0] low_high;
  logic signed [20:0] high_low;
  logic signed [21:0] low_low;
  logic signed [21:0] middle;
  logic signed [19:0] high_high;

  // Operand halves, the low halves unsigned, and the cross products
  always_comb begin
    a_low = $signed({1'b0, operand_a[9:0]});
    b_low = $signed({1'b0, operand_b[9:0]});
    a_high = operand_a[19:10];
    b_high = operand_b[19:10];
    low_high = a_low * b_high;
    high_low = a_high * b_low;
  end

  // Stage 1
  always_ff @(posedge clk) begin
    low_low <= a_low * b_low;
    middle <= 22'(low_high) + 22'(high_low);
    high_high <= a_high * b_high;
  end

  // Stage 2
  always_ff @(posedge clk) begin
    product <= (40'(high_high) <<< 20) + (40'(middle) <<< 10) + 40'(low_low);
  end

endmodule
