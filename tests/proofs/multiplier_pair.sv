// ============================================================================
// multiplier_pair.sv : two Kalman multipliers on shared operands
// ============================================================================

module multiplier_pair (
  input                      clk,
  input  logic signed [19:0] operand_a,
  input  logic signed [19:0] operand_b,
  output logic               products_differ
);

  logic signed [19:0] second_a;
  logic signed [39:0] first_product;
  logic signed [39:0] second_product;

  // The failing variant gives the second copy a different operand
`ifdef DIFFERENT_OPERAND
  assign second_a = operand_a ^ 20'sd1;
`else
  assign second_a = operand_a;
`endif

  tororo_kalman_multiplier u_first (
    .clk       (clk),
    .operand_a (operand_a),
    .operand_b (operand_b),
    .product   (first_product)
  );

  tororo_kalman_multiplier u_second (
    .clk       (clk),
    .operand_a (second_a),
    .operand_b (operand_b),
    .product   (second_product)
  );

  assign products_differ = first_product != second_product;

endmodule
