// ============================================================================
// kalman_noise_chain.sv : noise chain of one Kalman lane
// ============================================================================

// The proof runner writes kalman_noise_lines.svh from the engine's own text:
// the rounding and seed functions, the operands and results of operations 1
// to 6 and the noise shift. Every copy index names the lane's own value here.
module kalman_noise_chain
  import tororo_pkg::*;
#(
  parameter bit MUTANT = 1'b0
) (
  input  logic             clk,
  input  logic [MAG_W-1:0] magnitude,
  input  logic [31:0]      scale_count,
  output logic [23:0]      normalized,
  output logic [19:0]      noise
);

  // Names of the engine
  localparam int OPS        = 7;
  localparam int OP_NS      = 0;
  localparam int OP_N1A     = 1;
  localparam int OP_N1B     = 2;
  localparam int OP_N2A     = 3;
  localparam int OP_N2B     = 4;
  localparam int OP_SQ      = 5;
  localparam int OP_SC      = 6;
  localparam int P_MANTISSA = 2;
  localparam int P_SEED     = 3;
  localparam int P_SCALE    = 5;
  localparam int P_SHIFT    = 6;

  function automatic int copy_at(input int used, input int produced);
    return 0;
  endfunction

  function automatic int op_time(input int op);
    return 0;
  endfunction

  function automatic int result_ready(input int op);
    return 0;
  endfunction

  logic [18:0]        magnitude_mantissa;
  logic [4:0]         magnitude_exponent;
  logic [18:0]        scale_mantissa;
  logic [4:0]         scale_exponent;
  logic [0:0][23:0]   mantissa_copy;
  logic [0:0][18:0]   seed_copy;
  logic [0:0][23:0]   scale_copy;
  logic [0:0][5:0]    shift_copy;
  logic [18:0]        seed_value;
  logic [5:0]         noise_shift;
  logic signed [7:0]  noise_shift_raw;
  logic [5:0]         noise_shift_used;
  logic signed [19:0] operand_a [OPS];
  logic signed [19:0] operand_b [OPS];
  logic signed [39:0] product [OPS];
  logic signed [47:0] op_product [OPS];
  logic signed [23:0] result_value [1:OPS-1];
  logic [OPS-1:1][19:0] result_hold;
  logic [11:0][23:0]  result_copy [1:OPS-1];

  `include "kalman_noise_lines.svh"

  // Normalizers
  if (MUTANT) begin : g_mutant
    tororo_kalman_normalize_mutant #(.WIDTH(MAG_W)) u_magnitude_normalize (
      .value    (magnitude),
      .mantissa (magnitude_mantissa),
      .exponent (magnitude_exponent)
    );
  end else begin : g_original
    tororo_kalman_normalize #(.WIDTH(MAG_W)) u_magnitude_normalize (
      .value    (magnitude),
      .mantissa (magnitude_mantissa),
      .exponent (magnitude_exponent)
    );
  end

  tororo_kalman_normalize #(.WIDTH(32)) u_scale_normalize (
    .value    (scale_count),
    .mantissa (scale_mantissa),
    .exponent (scale_exponent)
  );

  // Holds, one copy each
  always_ff @(posedge clk) begin
    mantissa_copy[0] <= {magnitude_exponent, magnitude_mantissa};
    seed_copy[0] <= seed_value;
    scale_copy[0] <= {scale_exponent, scale_mantissa};
    shift_copy[0] <= noise_shift;
    for (int op = 1; op < OPS; op++) begin
      result_hold[op] <= result_value[op][19:0];
    end
  end

  always_comb begin
    for (int op = 1; op < OPS; op++) begin
      result_copy[op] = '0;
      result_copy[op][0] = 24'($signed(result_hold[op]));
    end
  end

  // One multiplier for each operation
  assign operand_a[OP_NS] = '0;
  assign operand_b[OP_NS] = '0;

  for (genvar op = 0; op < OPS; op++) begin : g_multiplier
    tororo_kalman_multiplier u_multiplier (
      .clk       (clk),
      .operand_a (operand_a[op]),
      .operand_b (operand_b[op]),
      .product   (product[op])
    );

    assign op_product[op] = 48'(product[op]);
  end

  assign normalized = {magnitude_exponent, magnitude_mantissa};
  assign noise = result_copy[OP_SC][0][19:0];

endmodule

// Original and mutant chain on shared inputs
module kalman_noise_pair
  import tororo_pkg::*;
(
  input  logic             clk,
  input  logic [MAG_W-1:0] magnitude,
  input  logic [31:0]      scale_count,
  output logic             normalized_equal,
  output logic [19:0]      noise_original,
  output logic [19:0]      noise_mutant
);

  logic [23:0] normalized_original;
  logic [23:0] normalized_mutant;

  kalman_noise_chain #(.MUTANT(1'b0)) u_original (
    .clk         (clk),
    .magnitude   (magnitude),
    .scale_count (scale_count),
    .normalized  (normalized_original),
    .noise       (noise_original)
  );

  kalman_noise_chain #(.MUTANT(1'b1)) u_mutant (
    .clk         (clk),
    .magnitude   (magnitude),
    .scale_count (scale_count),
    .normalized  (normalized_mutant),
    .noise       (noise_mutant)
  );

  assign normalized_equal = normalized_original == normalized_mutant;

endmodule
