// ============================================================================
// scan_shift_memories.v : memory stubs for the shift test
// ============================================================================

`timescale 1ns / 1ps

// Memories, which hold no scan flops. Their inputs are unknown while the
// chains fill, so they read as zero here.
module fakeram7_256x256 (
  input          clk,
  input          ce_in,
  input          we_in,
  input  [7:0]   addr_in,
  input  [255:0] wd_in,
  output [255:0] rd_out
);
  assign rd_out = '0;
endmodule

module fakeram_256x64 (
  input         clk,
  input         ce_in,
  input         we_in,
  input  [7:0]  addr_in,
  input  [63:0] wd_in,
  output [63:0] rd_out
);
  assign rd_out = '0;
endmodule
