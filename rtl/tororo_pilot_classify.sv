// ============================================================================
// tororo_pilot_classify.sv : group and symbol classifier at queue entry
// ============================================================================

module tororo_pilot_classify
  import tororo_pkg::*;
#(
  parameter int POSITION_W = 6
) (
  input  logic                  clk,
  input  logic                  rst,

  input  logic                  slice_valid,
  input  logic                  slice_last,
  input  logic [1:0]            slice_present,
  input  logic [1:0]            slice_mixed,
  input  logic [USER_W-1:0]     slice_user,
  input  logic [SYMBOL_W-1:0]   slice_symbol,
  input  logic [SLOT_W-1:0]     slice_slot,
  input  logic                  strobe_arrived,

  // Marks of the beat written this cycle
  output logic                  mark_discard,
  output logic                  mark_first,
  output logic                  mark_last,
  output logic                  mark_end,
  output logic                  mark_tail,

  // Marks added to the newest beat that is not late
  output logic                  patch_last,
  output logic                  patch_end,
  output logic                  open_next,

  // Group start towards the descriptor queue
  output logic                  group_push,
  output logic [USER_W-1:0]     group_user_out,
  output logic [SLOT_W-1:0]     group_slot,
  output logic [SYMBOL_W-1:0]   group_symbol,

  // Symbol-ends of symbols without pilots
  input  logic                  pop,
  input  logic                  empty_issue,
  output logic                  empty_here,
  input  logic                  end_opened,

  // Status events
  output logic                  event_out_of_order,
  output logic                  event_mixed_keep,
  output logic                  event_tag_change,
  output logic                  event_late,
  output logic                  event_missing_first,
  output logic                  event_overrun
);

  // --------------------------------------------------------------------------
  // Sizes and codes
  // --------------------------------------------------------------------------

  localparam int PLACES  = 32;
  localparam int PLACE_W = $clog2(PLACES);
  localparam int WAIT_W  = 10;

  localparam logic [WAIT_W-1:0]   WAIT_LIMIT  = 10'd765;
  localparam logic [SYMBOL_W-1:0] LAST_SYMBOL = 4'd13;
  localparam logic [SLOT_W-1:0]   LAST_SLOT   = 5'd19;

  // --------------------------------------------------------------------------
  // Classifier state
  // --------------------------------------------------------------------------

  logic                open;
  logic [SLOT_W-1:0]   open_slot;
  logic [SYMBOL_W-1:0] open_symbol;
  logic                tag_known;
  logic [SLOT_W-1:0]   last_slot;
  logic [SYMBOL_W-1:0] last_symbol;
  logic                seen_strobe;
  logic                opened_since_strobe;
  logic                group_active;
  logic                group_in_order;
  logic [USER_W-1:0]   group_user;
  logic [USER_W-1:0]   last_user;
  logic                last_user_valid;

  // --------------------------------------------------------------------------
  // Beat rules
  // --------------------------------------------------------------------------

  logic beat_late;
  logic beat_live;
  logic beat_change;
  logic open_before;
  logic beat_opens;
  logic beat_same_group;
  logic beat_new_group;
  logic beat_out_of_order;
  logic beat_start;
  logic beat_closes;
  logic in_order_after;

  assign beat_late         = slice_valid && tag_known
                          && slice_slot == last_slot && slice_symbol == last_symbol;
  assign beat_live         = slice_valid && !beat_late;
  assign beat_change       = beat_live && open
                          && (slice_slot != open_slot || slice_symbol != open_symbol);
  assign open_before       = open && !beat_change;
  assign beat_opens        = beat_live && !open_before;
  assign beat_same_group   = beat_live && open_before && group_active && slice_user == group_user;
  assign beat_new_group    = beat_live && !beat_same_group;
  assign beat_out_of_order = beat_new_group && last_user_valid && !beat_change
                          && slice_user <= last_user;
  assign beat_start        = beat_new_group && !beat_out_of_order;
  assign beat_closes       = beat_live && slice_last;
  assign in_order_after    = beat_new_group ? !beat_out_of_order : group_in_order;

  // State after the beat, ahead of a strobe of the same cycle
  logic                open_mid;
  logic [SLOT_W-1:0]   open_slot_mid;
  logic [SYMBOL_W-1:0] open_symbol_mid;
  logic                tag_known_mid;
  logic [SLOT_W-1:0]   last_slot_mid;
  logic [SYMBOL_W-1:0] last_symbol_mid;
  logic                opened_mid;
  logic                group_active_mid;

  always_comb begin
    open_mid         = beat_live ? !slice_last : open;
    open_slot_mid    = beat_opens ? slice_slot : open_slot;
    open_symbol_mid  = beat_opens ? slice_symbol : open_symbol;
    tag_known_mid    = tag_known;
    last_slot_mid    = last_slot;
    last_symbol_mid  = last_symbol;
    opened_mid       = opened_since_strobe || beat_opens;
    group_active_mid = beat_live ? !slice_last : group_active;
    if (beat_change) begin
      tag_known_mid   = 1'b1;
      last_slot_mid   = open_slot;
      last_symbol_mid = open_symbol;
    end
    if (beat_closes) begin
      tag_known_mid   = 1'b1;
      last_slot_mid   = open_slot_mid;
      last_symbol_mid = open_symbol_mid;
    end
  end

  // --------------------------------------------------------------------------
  // Strobe rules
  // --------------------------------------------------------------------------

  logic strobe_ends;
  logic strobe_empty;
  logic strobe_lost;
  logic strobe_taken;
  logic empty_merge;
  logic empty_push;

  logic [SLOT_W-1:0]   next_slot;
  logic [SYMBOL_W-1:0] next_symbol;

  // Tags of a symbol that had no pilots
  always_comb begin
    next_slot   = '0;
    next_symbol = '0;
    if (tag_known_mid) begin
      if (last_symbol_mid == LAST_SYMBOL) begin
        next_slot = (last_slot_mid == LAST_SLOT) ? '0 : last_slot_mid + 1'b1;
      end else begin
        next_slot   = last_slot_mid;
        next_symbol = last_symbol_mid + 1'b1;
      end
    end
  end

  assign strobe_ends  = strobe_arrived && open_mid;
  assign strobe_empty = strobe_arrived && !open_mid && seen_strobe && !opened_mid;
  assign strobe_lost  = strobe_empty && !empty_merge && !empty_push;
  assign strobe_taken = strobe_arrived && !strobe_lost;

  // --------------------------------------------------------------------------
  // Marks and patches
  // --------------------------------------------------------------------------

  // A group's last beat and a symbol's last beat are known only from the
  // event behind them, so they are marked on the newest beat that is not
  // late. The head moves that beat to its hold register while the symbol is
  // open, and the patches then go there.
  always_comb begin
    mark_discard = beat_late || (beat_live && !in_order_after);
    mark_first   = beat_start;
    mark_last    = beat_live && in_order_after && (slice_last || strobe_ends);
    mark_end     = beat_live && (slice_last || strobe_ends);
    mark_tail    = beat_live;
    if (beat_live) begin
      patch_last = beat_new_group && group_active && group_in_order;
      patch_end  = beat_change;
    end else begin
      patch_last = strobe_ends && group_active && group_in_order;
      patch_end  = strobe_ends;
    end
  end

  assign open_next = open_mid && !strobe_ends;

  assign group_push     = beat_start;
  assign group_user_out = slice_user;
  assign group_slot     = slice_slot;
  assign group_symbol   = slice_symbol;

  // --------------------------------------------------------------------------
  // Classifier registers
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      open                <= 1'b0;
      open_slot           <= '0;
      open_symbol         <= '0;
      tag_known           <= 1'b0;
      last_slot           <= '0;
      last_symbol         <= '0;
      seen_strobe         <= 1'b0;
      opened_since_strobe <= 1'b0;
      group_active        <= 1'b0;
      group_in_order      <= 1'b0;
      group_user          <= '0;
      last_user           <= '0;
      last_user_valid     <= 1'b0;
    end else begin
      open                <= open_next;
      open_slot           <= open_slot_mid;
      open_symbol         <= open_symbol_mid;
      tag_known           <= tag_known_mid;
      last_slot           <= last_slot_mid;
      last_symbol         <= last_symbol_mid;
      opened_since_strobe <= opened_mid;
      group_active        <= group_active_mid;
      group_in_order      <= in_order_after;

      if (beat_new_group) begin
        group_user <= slice_user;
      end

      if (beat_change) begin
        last_user_valid <= 1'b0;
      end
      if (beat_start) begin
        last_user       <= slice_user;
        last_user_valid <= 1'b1;
      end
      if (beat_closes) begin
        last_user_valid <= 1'b0;
      end

      if (strobe_taken) begin
        seen_strobe         <= 1'b1;
        opened_since_strobe <= 1'b0;
      end
      if (strobe_ends) begin
        open            <= 1'b0;
        tag_known       <= 1'b1;
        last_slot       <= open_slot_mid;
        last_symbol     <= open_symbol_mid;
        last_user_valid <= 1'b0;
        group_active    <= 1'b0;
      end
      if (strobe_empty && !strobe_lost) begin
        tag_known   <= 1'b1;
        last_slot   <= next_slot;
        last_symbol <= next_symbol;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Symbol-ends without pilots
  // --------------------------------------------------------------------------

  // Each place holds a run of symbol-ends that wait at one beat position. The
  // late beats between two of them are discarded at the head, so a run is kept
  // until a beat that is not late. Runs are parted by such beats or by a full
  // count, so 32 places hold any 765 waiting ends. Their tags follow those of
  // the end before them, and the head forms them again. An end counts against
  // the limit until the engine opens its sweep, not only while it has a place,
  // because the store can take ends behind a stalled sweep that a full FIFO
  // held back in release 3.0.
  logic [POSITION_W-1:0] write_count;
  logic [POSITION_W-1:0] pop_count;
  logic [POSITION_W-1:0] place_position [PLACES];
  logic [7:0]            place_count    [PLACES];
  logic [PLACE_W-1:0]    place_write;
  logic [PLACE_W-1:0]    place_read;
  logic [PLACE_W-1:0]    place_tail;
  logic [PLACE_W:0]      place_fill;
  logic [WAIT_W-1:0]     waiting;
  logic                  run_open;
  logic                  place_retire;

  assign place_tail   = place_write - 1'b1;
  assign place_retire = empty_issue && place_count[place_read] == 8'd1
                     && !(empty_merge && place_tail == place_read);
  assign empty_merge  = strobe_empty && run_open && !beat_live && place_fill != '0
                     && place_count[place_tail] != 8'hFF && waiting != WAIT_LIMIT
                     && !(empty_issue && place_fill == 1 && place_count[place_read] == 8'd1);
  assign empty_push   = strobe_empty && !empty_merge && waiting != WAIT_LIMIT
                     && place_fill != (PLACE_W+1)'(PLACES);

  assign empty_here   = place_fill != '0 && place_position[place_read] == pop_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_count <= '0;
      pop_count   <= '0;
      place_write <= '0;
      place_read  <= '0;
      place_fill  <= '0;
      waiting     <= '0;
      run_open    <= 1'b0;
    end else begin
      write_count <= write_count + POSITION_W'(slice_valid);
      pop_count   <= pop_count + POSITION_W'(pop);
      if (empty_push) begin
        place_write <= place_write + 1'b1;
      end
      if (place_retire) begin
        place_read <= place_read + 1'b1;
      end
      place_fill <= place_fill + (PLACE_W+1)'(empty_push) - (PLACE_W+1)'(place_retire);
      waiting    <= waiting + WAIT_W'(empty_push || empty_merge) - WAIT_W'(end_opened);
      if (empty_push) begin
        run_open <= 1'b1;
      end else if (beat_live) begin
        run_open <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int place = 0; place < PLACES; place++) begin
      if (empty_push && place_write == PLACE_W'(place)) begin
        place_position[place] <= write_count + POSITION_W'(slice_valid);
        place_count[place]    <= 8'd1;
      end else begin
        place_count[place] <= place_count[place]
                            + 8'(empty_merge && place_tail == PLACE_W'(place))
                            - 8'(empty_issue && place_read == PLACE_W'(place));
      end
    end
  end

  // --------------------------------------------------------------------------
  // Status events
  // --------------------------------------------------------------------------

  assign event_out_of_order  = beat_out_of_order;
  assign event_mixed_keep    = slice_valid && slice_mixed != '0;
  assign event_tag_change    = beat_change;
  assign event_late          = beat_late;
  assign event_missing_first = beat_start && !slice_present[0];
  assign event_overrun       = strobe_lost;

endmodule
