// ============================================================================
// fakeram_256x64.sv : behavioural 256x64 SRAM for simulation
// ============================================================================

// A read in the same cycle as a write returns the old word, as the macro does.
module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [63:0] memory [256];

  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
      rd_out <= memory[addr_in];
    end
  end

  // Control pins must be known whenever the macro is selected
  assert property (@(posedge clk) ce_in |-> !$isunknown({we_in, addr_in}))
    else $error("fakeram_256x64: unknown we_in or addr_in with ce_in high");

endmodule
