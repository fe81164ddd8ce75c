// ============================================================================
// tororo_pilot_sequence.sv : beat queue head and symbol-end issue
// ============================================================================

module tororo_pilot_sequence
  import tororo_pkg::*;
(
  input  logic                clk,
  input  logic                rst,

  // Beat queue head
  input  logic                head_valid,
  input  logic                head_blocked,
  input  logic                head_discard,
  input  logic                head_first,
  input  logic                head_last,
  input  logic                head_end,
  input  logic [SLOT_W-1:0]   head_slot,
  input  logic [SYMBOL_W-1:0] head_symbol,
  output logic                pop,

  // Symbol-ends without pilots
  input  logic                empty_here,
  output logic                empty_issue,

  // Descriptor queue and generators
  input  logic                head_set_up,
  input  logic                head_no_reference,
  input  logic [1:0]          owned,
  input  logic [1:0]          jumping,
  output logic                head_start,
  output logic [1:0]          release_generator,
  output logic                head_generator,

  // Correlation
  output logic                beat_measured,
  output logic                beat_first,

  // Measurement back end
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
  // for its generator. A measured group's last beat leaves only while the
  // back end has a FIFO entry and a CORDIC place for its vector.
  logic                end_waiting;
  logic [SLOT_W-1:0]   end_wait_slot;
  logic [SYMBOL_W-1:0] end_wait_symbol;
  logic                group_dropped;
  logic                real_issue;
  logic                beat_turn;
  logic                generator_ready;
  logic                start_ready;
  logic                measured;
  logic                close_ok;

  assign real_issue      = end_waiting && end_ready;
  assign empty_issue     = !end_waiting && empty_here && end_ready;
  assign beat_turn       = !end_waiting && !empty_here && head_valid && !head_blocked;
  assign generator_ready = owned[head_generator] && !jumping[head_generator];
  assign start_ready     = head_set_up && (head_no_reference || generator_ready);
  assign measured        = head_first ? !head_no_reference : !group_dropped;
  assign close_ok        = !measured || !head_last || close_ready;

  always_comb begin
    pop = 1'b0;
    if (beat_turn) begin
      if (head_discard) begin
        pop = 1'b1;
      end else if (head_first) begin
        pop = start_ready && close_ok;
      end else begin
        pop = close_ok;
      end
    end
  end

  assign head_start    = pop && !head_discard && head_first;
  assign beat_measured = pop && !head_discard && measured;
  assign beat_first    = head_first;
  assign close_take    = beat_measured && head_last;
  assign end_take      = real_issue || empty_issue;
  assign end_slot      = end_waiting ? end_wait_slot : empty_slot;
  assign end_symbol    = end_waiting ? end_wait_symbol : empty_symbol;

  assign release_generator[0] = close_take && !head_generator;
  assign release_generator[1] = close_take && head_generator;

  // --------------------------------------------------------------------------
  // Head registers
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      end_waiting    <= 1'b0;
      group_dropped  <= 1'b0;
      head_generator <= 1'b0;
      tags_known     <= 1'b0;
      last_slot      <= '0;
      last_symbol    <= '0;
    end else begin
      if (end_take) begin
        tags_known  <= 1'b1;
        last_slot   <= end_slot;
        last_symbol <= end_symbol;
      end
      if (pop && head_end) begin
        end_waiting <= 1'b1;
      end else if (real_issue) begin
        end_waiting <= 1'b0;
      end
      if (head_start) begin
        group_dropped <= head_no_reference;
      end
      if (close_take) begin
        head_generator <= !head_generator;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pop && head_end) begin
      end_wait_slot   <= head_slot;
      end_wait_symbol <= head_symbol;
    end
  end

  a_close_credit: assert property (@(posedge clk) disable iff (rst) close_take |-> close_ready);
  a_end_credit:   assert property (@(posedge clk) disable iff (rst) end_take |-> end_ready);
  a_one_take:     assert property (@(posedge clk) disable iff (rst) !(close_take && end_take));

endmodule
