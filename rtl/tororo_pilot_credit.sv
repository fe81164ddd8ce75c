// ============================================================================
// tororo_pilot_credit.sv : measurement store credits and hold-back
// ============================================================================

module tororo_pilot_credit
  import tororo_pkg::*;
#(
  parameter int PLACES  = STORE_PLACES,
  parameter int PLACE_W = $clog2(PLACES + 1)
) (
  input  logic clk,
  input  logic rst,

  // Takes at the head
  input  logic close_take,
  input  logic end_take,
  output logic close_ready,
  output logic end_ready,

  // Store
  input  logic store_credit,
  input  logic store_hold
);

  // --------------------------------------------------------------------------
  // Credits
  // --------------------------------------------------------------------------

  // One credit stands for one place of the store's write buffer. It is taken
  // as a close or a symbol-end leaves the head, so the sums still in the
  // correlation stages hold theirs, and it comes back when the store has
  // written or recorded the entry.
  logic [PLACE_W-1:0] credits;
  logic [PLACE_W:0]   credits_back;
  logic               take;

  assign take         = close_take || end_take;
  assign credits_back = (PLACE_W+1)'(credits) + (PLACE_W+1)'(store_credit);

  always_ff @(posedge clk) begin
    if (rst) begin
      credits <= PLACE_W'(PLACES);
    end else begin
      credits <= PLACE_W'(credits_back - (PLACE_W+1)'(take));
    end
  end

  // --------------------------------------------------------------------------
  // Ready flags
  // --------------------------------------------------------------------------

  // Both flags come from flops and hold the credits left after this cycle's
  // take and return. The take only selects between the two outcomes, because
  // it arrives late from the head. The hold is sampled here, so a close waits
  // from the cycle after the store raises it.
  logic left_if_take;
  logic left_if_idle;

  assign left_if_take = credits_back > (PLACE_W+1)'(1);
  assign left_if_idle = credits_back != '0;

  always_ff @(posedge clk) begin
    if (rst) begin
      close_ready <= 1'b0;
      end_ready   <= 1'b0;
    end else if (take) begin
      close_ready <= left_if_take && !store_hold;
      end_ready   <= left_if_take;
    end else begin
      close_ready <= left_if_idle && !store_hold;
      end_ready   <= left_if_idle;
    end
  end

  a_close_credit: assert property (@(posedge clk) disable iff (rst !== 1'b0) close_take |-> close_ready);
  a_end_credit:   assert property (@(posedge clk) disable iff (rst !== 1'b0) end_take |-> end_ready);
  a_credit_kept:  assert property (@(posedge clk) disable iff (rst !== 1'b0)
                                   credits_back <= (PLACE_W+1)'(PLACES));

endmodule
