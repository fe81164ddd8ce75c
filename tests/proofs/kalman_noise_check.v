// ============================================================================
// kalman_noise_check.v : noise of both chains for constant inputs
// ============================================================================

// LOW and HIGH bound the magnitude. With NORMALIZER the check is that both
// normalizers agree, otherwise that both noise values agree.
module kalman_noise_check (
  input clk
);

  localparam SETTLE = 30;

  (* anyconst *) reg [31:0] magnitude;
  (* anyconst *) reg [31:0] scale_count;

  wire        normalized_equal;
  wire [19:0] noise_original;
  wire [19:0] noise_mutant;

  kalman_noise_pair u_pair (
    .clk              (clk),
    .magnitude        (magnitude),
    .scale_count      (scale_count),
    .normalized_equal (normalized_equal),
    .noise_original   (noise_original),
    .noise_mutant     (noise_mutant)
  );

  // Every register of the chains has settled after SETTLE edges
  reg [5:0] step = 6'd0;

  always @(posedge clk) begin
    if (step != SETTLE) begin
      step <= step + 6'd1;
    end
  end

  always @* begin
    assume (magnitude >= `LOW && magnitude <= `HIGH);
`ifdef NORMALIZER
    assert (normalized_equal);
`else
    if (step == SETTLE) begin
      assert (noise_original == noise_mutant);
    end
`endif
  end

endmodule
