// ============================================================================
// tororo_pilot_sequence.sv : beat queue head and symbol-end issue
// ============================================================================

module tororo_pilot_sequence
  import tororo_pkg::*;
#(
  parameter int GENERATORS  = 4,
  parameter int GENERATOR_W = $clog2(GENERATORS)
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,

  // Beat queue head
  input  logic                head_valid,
  input  logic                head_blocked,
  input  logic                head_discard,
  input  logic                head_first,
  input  logic                head_last,
  input  logic                head_end,
  input  logic [SLOT_W-1:0]   head_slot,
  input  logic [SYMBOL_W-1:0] head_symbol,
  input  logic [1:0]          head_present,
  input  logic [63:0]         head_data,
  output logic                pop,

  // Marks of the newest beat that is not late
  input  logic                mark_tail,
  input  logic                patch_last,
  input  logic                patch_end,
  input  logic                open_next,

  // Symbol-ends without pilots
  input  logic                empty_here,
  output logic                empty_issue,

  // Descriptor queue and generators
  input  logic                head_set_up,
  input  logic                head_no_reference,
  input  logic [GENERATORS-1:0]  owned,
  input  logic [GENERATORS-1:0]  jumping,
  output logic                   head_start,
  output logic [GENERATORS-1:0]  release_generator,
  output logic [GENERATOR_W-1:0] head_generator,

  // Correlation
  output logic                beat_measured,
  output logic                beat_first,
  output logic [1:0]          take_present,
  output logic [63:0]         take_data,

  // Store credits
  input  logic                close_ready,
  input  logic                end_ready,
  output logic                close_take,
  output logic                end_take,
  output logic [SLOT_W-1:0]   end_slot,
  output logic [SYMBOL_W-1:0] end_symbol
);

  // --------------------------------------------------------------------------
  // Tags of symbols without pilots
  // --------------------------------------------------------------------------

  // They follow the tags of the symbol-end before, as at the classifier, which
  // issues its ends in the same order.
  localparam logic [SYMBOL_W-1:0] LAST_SYMBOL = 4'd13;
  localparam logic [SLOT_W-1:0]   LAST_SLOT   = 5'd19;

  logic                tags_known;
  logic [SLOT_W-1:0]   last_slot;
  logic [SYMBOL_W-1:0] last_symbol;
  logic [SLOT_W-1:0]   empty_slot;
  logic [SYMBOL_W-1:0] empty_symbol;

  always_comb begin
    empty_slot   = '0;
    empty_symbol = '0;
    if (tags_known) begin
      if (last_symbol == LAST_SYMBOL) begin
        empty_slot = (last_slot == LAST_SLOT) ? '0 : last_slot + 1'b1;
      end else begin
        empty_slot   = last_slot;
        empty_symbol = last_symbol + 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Admission
  // --------------------------------------------------------------------------

  // A symbol-end follows the beat that carries its mark, ahead of anything
  // else. A group's first beat waits for its descriptor and, when measured,
  // for its generator. A measured group's last beat leaves only with a store
  // credit and while the store does not hold it back.
  logic                end_waiting;
  logic [SLOT_W-1:0]   end_wait_slot;
  logic [SYMBOL_W-1:0] end_wait_symbol;
  logic                group_dropped;
  logic                real_issue;
  logic                head_turn;
  logic                beat_turn;
  logic                move;
  logic                queue_pop;
  logic                queue_take;
  logic                generator_ready;
  logic                start_ready;
  logic                measured;
  logic                close_ok;

  logic                hold_valid;
  logic                hold_open;
  logic                hold_first;
  logic                hold_measured;
  logic                hold_last;
  logic                hold_end;
  logic [1:0]          hold_present;
  logic [SLOT_W-1:0]   hold_slot;
  logic [SYMBOL_W-1:0] hold_symbol;
  logic [63:0]         hold_data;
  logic                hold_take;
  logic                hold_clk;

  // The newest beat that is not late can't be taken while its symbol is open,
  // because its close or symbol-end is not known yet. It moves to the hold
  // register instead, so that the late beats queued behind it are still
  // discarded. Later beats that are not late wait until the held beat is
  // taken with its marks. An out-of-order beat is held too, for its
  // symbol-end, and is not correlated.
  assign real_issue      = end_waiting && end_ready;
  assign empty_issue     = !end_waiting && !hold_valid && empty_here && end_ready;
  assign head_turn       = !end_waiting && !empty_here && head_valid;
  assign beat_turn       = head_turn && !head_blocked && (!hold_valid || (head_discard && !head_end));
  assign generator_ready = owned[head_generator] && !jumping[head_generator];
  assign start_ready     = head_set_up && (head_no_reference || generator_ready);
  assign move            = head_turn && head_blocked && !hold_valid && (!head_first || start_ready);
  assign measured        = head_first ? !head_no_reference : !group_dropped;
  assign close_ok        = !measured || !head_last || close_ready;
  assign hold_take       = hold_valid && !hold_open && (!hold_measured || !hold_last || close_ready);

  always_comb begin
    queue_pop = 1'b0;
    if (beat_turn) begin
      if (head_discard) begin
        queue_pop = 1'b1;
      end else if (head_first) begin
        queue_pop = start_ready && close_ok;
      end else begin
        queue_pop = close_ok;
      end
    end
  end

  assign pop           = queue_pop || move;
  assign queue_take    = queue_pop && !head_discard;
  assign head_start    = pop && !head_discard && head_first;
  assign beat_measured = (queue_take && measured) || (hold_take && hold_measured);
  assign beat_first    = hold_valid ? hold_first : head_first;
  assign take_present  = hold_valid ? hold_present : head_present;
  assign take_data     = hold_valid ? hold_data : head_data;
  assign close_take    = beat_measured && (hold_valid ? hold_last : head_last);
  assign end_take      = real_issue || empty_issue;
  assign end_slot      = end_waiting ? end_wait_slot : empty_slot;
  assign end_symbol    = end_waiting ? end_wait_symbol : empty_symbol;

  // --------------------------------------------------------------------------
  // Hold register
  // --------------------------------------------------------------------------

  // The held beat stays open until a beat that is not late is written behind
  // it or a strobe ends its symbol. Until then the classifier's patches are
  // its own, from the cycle in which it leaves the queue.
  always_ff @(posedge clk) begin
    if (rst) begin
      hold_valid <= 1'b0;
      hold_open  <= 1'b0;
    end else begin
      if (move) begin
        hold_valid <= 1'b1;
      end else if (hold_take) begin
        hold_valid <= 1'b0;
      end
      hold_open <= (move || hold_open) && open_next && !mark_tail;
    end
  end

  always_ff @(posedge clk) begin
    if (move) begin
      hold_first    <= head_first;
      hold_measured <= measured && !head_discard;
      hold_last     <= head_last || patch_last;
      hold_end      <= head_end || patch_end;
      hold_present  <= head_present;
      hold_slot     <= head_slot;
      hold_symbol   <= head_symbol;
    end else if (hold_open) begin
      hold_last <= hold_last || patch_last;
      hold_end  <= hold_end || patch_end;
    end
  end

  tororo_clock_gate u_hold_gate (
    .clk       (clk),
    .enable    (move),
    .scan_en   (scan_en),
    .gated_clk (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    if (move) begin
      hold_data <= head_data;
    end
  end

  always_comb begin
    for (int g = 0; g < GENERATORS; g++) begin
      release_generator[g] = close_take && head_generator == GENERATOR_W'(g);
    end
  end

  // --------------------------------------------------------------------------
  // Head registers
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      end_waiting    <= 1'b0;
      group_dropped  <= 1'b0;
      head_generator <= '0;
      tags_known     <= 1'b0;
      last_slot      <= '0;
      last_symbol    <= '0;
    end else begin
      if (end_take) begin
        tags_known  <= 1'b1;
        last_slot   <= end_slot;
        last_symbol <= end_symbol;
      end
      if ((queue_pop && head_end) || (hold_take && hold_end)) begin
        end_waiting <= 1'b1;
      end else if (real_issue) begin
        end_waiting <= 1'b0;
      end
      if (head_start) begin
        group_dropped <= head_no_reference;
      end
      if (close_take) begin
        head_generator <= head_generator + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (hold_take) begin
      end_wait_slot   <= hold_slot;
      end_wait_symbol <= hold_symbol;
    end else if (queue_pop && head_end) begin
      end_wait_slot   <= head_slot;
      end_wait_symbol <= head_symbol;
    end
  end

  a_close_credit: assert property (@(posedge clk) disable iff (rst !== 1'b0) close_take |-> close_ready);
  a_end_credit:   assert property (@(posedge clk) disable iff (rst !== 1'b0) end_take |-> end_ready);
  a_one_take:     assert property (@(posedge clk) disable iff (rst !== 1'b0) !(close_take && end_take));
  a_hold_first:   assert property (@(posedge clk) disable iff (rst !== 1'b0) hold_valid |-> !end_waiting);
  a_hold_blocked: assert property (@(posedge clk) disable iff (rst !== 1'b0) move |-> !head_last && !head_end);

endmodule
