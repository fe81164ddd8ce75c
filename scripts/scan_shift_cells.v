// ============================================================================
// scan_shift_cells.v : zero-delay scan flop and clock gate models
// ============================================================================

// The kit's own models of these cells take their inputs from timing checks,
// which a zero-delay run leaves undriven, and update outputs in the same
// region as the clock tree's buffers, which races. These update through
// nonblocking assignments, so every flop samples before any output moves.

`timescale 1ns / 1ps

`define SCAN_FLOP(NAME) \
module NAME (QN, D, SE, SI, CLK); \
  output reg QN; \
  input D, SE, SI, CLK; \
  always @(posedge CLK) QN <= ~(SE ? SI : D); \
endmodule

`define CLOCK_GATE(NAME) \
module NAME (GCLK, ENA, SE, CLK); \
  output GCLK; \
  input ENA, SE, CLK; \
  reg enable; \
  always @(CLK or ENA or SE) if (!CLK) enable <= ENA | SE; \
  assign GCLK = CLK & enable; \
endmodule

// Scan flops
`SCAN_FLOP(SDFHx1_ASAP7_75t_R)
`SCAN_FLOP(SDFHx2_ASAP7_75t_R)
`SCAN_FLOP(SDFHx3_ASAP7_75t_R)
`SCAN_FLOP(SDFHx4_ASAP7_75t_R)
`SCAN_FLOP(SDFHx1_ASAP7_75t_L)
`SCAN_FLOP(SDFHx2_ASAP7_75t_L)
`SCAN_FLOP(SDFHx3_ASAP7_75t_L)
`SCAN_FLOP(SDFHx4_ASAP7_75t_L)
`SCAN_FLOP(SDFHx1_ASAP7_75t_SL)
`SCAN_FLOP(SDFHx2_ASAP7_75t_SL)
`SCAN_FLOP(SDFHx3_ASAP7_75t_SL)
`SCAN_FLOP(SDFHx4_ASAP7_75t_SL)

// Clock gates
`CLOCK_GATE(ICGx1_ASAP7_75t_R)
`CLOCK_GATE(ICGx2_ASAP7_75t_R)
`CLOCK_GATE(ICGx3_ASAP7_75t_R)
`CLOCK_GATE(ICGx4_ASAP7_75t_R)
`CLOCK_GATE(ICGx5_ASAP7_75t_R)
