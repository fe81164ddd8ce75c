// ============================================================================
// tororo_pilot_slice.sv : pilot port and strobe registers
// ============================================================================

module tororo_pilot_slice
  import tororo_pkg::*;
(
  input  logic                clk,
  input  logic                rst,

  input  logic                pilot_tvalid,
  input  logic                pilot_tready,
  input  logic                pilot_tlast,
  input  logic [63:0]         pilot_tdata,
  input  logic [7:0]          pilot_tkeep,
  input  logic [USER_W-1:0]   pilot_user,
  input  logic [SYMBOL_W-1:0] pilot_symbol,
  input  logic [SLOT_W-1:0]   pilot_slot,
  input  logic                strobe_pulse,

  output logic                accept,
  output logic                slice_valid,
  output logic                slice_last,
  output logic [63:0]         slice_data,
  output logic [1:0]          slice_present,
  output logic [1:0]          slice_mixed,
  output logic [USER_W-1:0]   slice_user,
  output logic [SYMBOL_W-1:0] slice_symbol,
  output logic [SLOT_W-1:0]   slice_slot,
  output logic                strobe_arrived
);

  // --------------------------------------------------------------------------
  // Handshake
  // --------------------------------------------------------------------------

  logic [7:0] slice_keep;

  assign accept = pilot_tvalid && pilot_tready;

  always_ff @(posedge clk) begin
    if (rst) begin
      slice_valid    <= 1'b0;
      strobe_arrived <= 1'b0;
    end else begin
      slice_valid    <= accept;
      strobe_arrived <= strobe_pulse;
    end
  end

  // --------------------------------------------------------------------------
  // Beat registers
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (accept) begin
      slice_last   <= pilot_tlast;
      slice_data   <= pilot_tdata;
      slice_keep   <= pilot_tkeep;
      slice_user   <= pilot_user;
      slice_symbol <= pilot_symbol;
      slice_slot   <= pilot_slot;
    end
  end

  always_comb begin
    for (int e = 0; e < 2; e++) begin
      slice_present[e] = slice_keep[4*e +: 4] == 4'hF;
      slice_mixed[e]   = slice_keep[4*e +: 4] != 4'hF && slice_keep[4*e +: 4] != 4'h0;
    end
  end

endmodule
