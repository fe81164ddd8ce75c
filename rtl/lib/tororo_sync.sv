// ============================================================================
// tororo_sync.sv : multi-flop level synchronizer
// ============================================================================

// Every bit is synchronized on its own, so a bus must be held stable or Gray
// coded by its source.
module tororo_sync #(
  parameter int WIDTH  = 1,
  parameter int STAGES = 2
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] async_in,
  output logic [WIDTH-1:0] sync_out
);

  logic [STAGES-1:0][WIDTH-1:0] sync_stage;

  always_ff @(posedge clk) begin
    sync_stage <= {sync_stage[STAGES-2:0], async_in};
  end

  assign sync_out = sync_stage[STAGES-1];

endmodule
