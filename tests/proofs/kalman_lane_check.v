// ============================================================================
// kalman_lane_check.v : assertions over the lane miter's checks
// ============================================================================

module kalman_lane_check (
  input          clk,
  input [1305:0] stimulus
);

  wire [`CHECK_COUNT-1:0] checks;

  kalman_lane_miter u_miter (
    .clk      (clk),
    .stimulus (stimulus),
    .checks   (checks)
  );

  genvar index;
  generate
    for (index = 0; index < `CHECK_COUNT; index = index + 1) begin : g_check
      always @* begin
        assert (checks[index]);
      end
    end
  endgenerate

endmodule
