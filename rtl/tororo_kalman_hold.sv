// ============================================================================
// tororo_kalman_hold.sv : value chain advancing once per interval
// ============================================================================

// Copy i holds a user's value from i intervals after it was loaded, because
// the next measured user overwrites copy 0 one initiation interval later.
module tororo_kalman_hold #(
  parameter int WIDTH  = 1,
  parameter int COPIES = 1
) (
  input  logic                         clk,
  input  logic                         load,
  input  logic [WIDTH-1:0]             value,
  output logic [COPIES-1:0][WIDTH-1:0] copies
);

  always_ff @(posedge clk) begin
    if (load) begin
      copies[0] <= value;
      for (int index = 1; index < COPIES; index++) begin
        copies[index] <= copies[index - 1];
      end
    end
  end

endmodule
