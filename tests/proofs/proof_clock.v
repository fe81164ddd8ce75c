// ============================================================================
// proof_clock.v : clock of a multiclock proof
// ============================================================================

module proof_clock #(
  parameter WIDTH = 1
) (
  input [WIDTH-1:0] stimulus
);

  reg clk = 1'b0;

  always @($global_clock) begin
    clk <= !clk;
  end

  `PROOF_TOP u_check (
    .clk      (clk),
    .stimulus (stimulus)
  );

endmodule
