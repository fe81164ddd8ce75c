// ============================================================================
// tororo_kalman_normalize.sv : leading-one normalizer to a Q1.18 mantissa
// ============================================================================

// value = mantissa * 2^(exponent - 18). Bits below the mantissa are dropped
// when the exponent exceeds 18. A zero value gives a zero mantissa.
module tororo_kalman_normalize #(
  parameter int WIDTH = 32
) (
  input  logic [WIDTH-1:0] value,
  output logic [18:0]      mantissa,
  output logic [4:0]       exponent
);

  always_comb begin
    exponent = '0;
    for (int index = 0; index < WIDTH; index++) begin
      if (value[index]) begin
        exponent = 5'(index);
      end
    end
  end

  assign mantissa = 19'({value, 18'd0} >> exponent);

endmodule
