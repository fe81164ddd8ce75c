// ============================================================================
// tororo_pilot_status.sv : pilot status flags and drop counter
// ============================================================================

module tororo_pilot_status
  import tororo_pkg::*;
(
  input  logic                clk,
  input  logic                rst,

  input  logic                event_out_of_order,
  input  logic                event_mixed_keep,
  input  logic                event_tag_change,
  input  logic                event_late,
  input  logic                event_no_reference,
  input  logic                event_missing_first,
  input  logic                event_saturated,
  input  logic                event_overrun,

  output logic [STATUS_W-1:0] pilot_status
);

  // --------------------------------------------------------------------------
  // Flags and counter
  // --------------------------------------------------------------------------

  localparam int FLAG_OUT_OF_ORDER   = 0;
  localparam int FLAG_MIXED_KEEP     = 1;
  localparam int FLAG_TAG_CHANGE     = 2;
  localparam int FLAG_LATE_PILOT     = 3;
  localparam int FLAG_NO_REFERENCE   = 4;
  localparam int FLAG_MISSING_FIRST  = 5;
  localparam int FLAG_SATURATED      = 6;
  localparam int FLAG_STROBE_OVERRUN = 7;

  logic [7:0] flags;
  logic [7:0] dropped;
  logic [8:0] dropped_sum;

  // An out-of-order drop at the classifier and a drop at a descriptor's
  // return can fall in one cycle, and both are counted.
  assign dropped_sum = 9'(dropped) + 9'(event_out_of_order) + 9'(event_no_reference);

  always_ff @(posedge clk) begin
    if (rst) begin
      flags   <= '0;
      dropped <= '0;
    end else begin
      if (event_out_of_order) begin
        flags[FLAG_OUT_OF_ORDER] <= 1'b1;
      end
      if (event_mixed_keep) begin
        flags[FLAG_MIXED_KEEP] <= 1'b1;
      end
      if (event_tag_change) begin
        flags[FLAG_TAG_CHANGE] <= 1'b1;
      end
      if (event_late) begin
        flags[FLAG_LATE_PILOT] <= 1'b1;
      end
      if (event_no_reference) begin
        flags[FLAG_NO_REFERENCE] <= 1'b1;
      end
      if (event_missing_first) begin
        flags[FLAG_MISSING_FIRST] <= 1'b1;
      end
      if (event_saturated) begin
        flags[FLAG_SATURATED] <= 1'b1;
      end
      if (event_overrun) begin
        flags[FLAG_STROBE_OVERRUN] <= 1'b1;
      end
      dropped <= dropped_sum[8] ? 8'hFF : dropped_sum[7:0];
    end
  end

  assign pilot_status = {dropped, flags};

endmodule
