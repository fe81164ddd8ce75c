// ============================================================================
// tororo_reset_sync.sv : staged reset synchronizer
// ============================================================================

// Assertion is synchronized as well as release, because the scan flops have
// no asynchronous reset, so the clock must run while rst_n_async is low.
// port_rst asserts one cycle ahead of rst and releases one cycle after it.
module tororo_reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  output logic port_rst,
  output logic rst
);

  logic [2:0] sync_stage;

  always_ff @(posedge clk) begin
    sync_stage <= {sync_stage[1:0], rst_n_async};
  end

  // Staging
  always_ff @(posedge clk) begin
    port_rst <= !sync_stage[2] || rst;
    rst      <= !sync_stage[2] && port_rst;
  end

endmodule
