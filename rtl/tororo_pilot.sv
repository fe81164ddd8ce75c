// ============================================================================
// tororo_pilot.sv : pilot phase estimator
// ============================================================================

module tororo_pilot
  import tororo_pkg::*;
(
  input  logic                clk,
  input  logic                port_rst,
  input  logic                rst,
  input  logic                scan_en,

  input  logic                pilot_tvalid,
  output logic                pilot_tready,
  input  logic                pilot_tlast,
  input  logic [63:0]         pilot_tdata,
  input  logic [7:0]          pilot_tkeep,
  input  logic [USER_W-1:0]   pilot_user,
  input  logic [SYMBOL_W-1:0] pilot_symbol,
  input  logic [SLOT_W-1:0]   pilot_slot,

  input  logic                strobe_pulse,

  output logic                desc_req_valid,
  output logic [USER_W-1:0]   desc_req_user,
  input  logic                desc_req_ready,
  input  logic                desc_rsp_valid,
  input  logic [DESC_W-1:0]   desc_rsp_data,

  output logic                meas_valid,
  output meas_entry_t         meas_entry,
  input  logic                meas_pop,

  output logic [STATUS_W-1:0] pilot_status
);

  // --------------------------------------------------------------------------
  // Sizes and codes
  // --------------------------------------------------------------------------

  localparam int BEAT_DEPTH = 4;
  localparam int FIFO_DEPTH = 16;
  localparam int INDEX_W    = $clog2(FIFO_DEPTH);
  localparam int ACC_W      = 32;
  localparam int TERM_W     = 18;
  localparam int M0_W       = 12;

  localparam logic [SYMBOL_W-1:0] LAST_SYMBOL = 4'd13;
  localparam logic [SLOT_W-1:0]   LAST_SLOT   = 5'd19;

  localparam logic [1:0] TOKEN_BEAT  = 2'd0;
  localparam logic [1:0] TOKEN_CLOSE = 2'd1;
  localparam logic [1:0] TOKEN_END   = 2'd2;

  localparam logic [2:0] ADVANCE_NONE = 3'd0;
  localparam logic [2:0] ADVANCE_2    = 3'd1;
  localparam logic [2:0] ADVANCE_4    = 3'd2;
  localparam logic [2:0] ADVANCE_48   = 3'd3;
  localparam logic [2:0] ADVANCE_96   = 3'd4;

  localparam int FLAG_OUT_OF_ORDER   = 0;
  localparam int FLAG_MIXED_KEEP     = 1;
  localparam int FLAG_TAG_CHANGE     = 2;
  localparam int FLAG_LATE_PILOT     = 3;
  localparam int FLAG_NO_REFERENCE   = 4;
  localparam int FLAG_MISSING_FIRST  = 5;
  localparam int FLAG_SATURATED      = 6;
  localparam int FLAG_STROBE_OVERRUN = 7;

  typedef struct packed {
    logic                last;
    logic [USER_W-1:0]   user;
    logic [SLOT_W-1:0]   slot;
    logic [SYMBOL_W-1:0] symbol;
    logic [1:0]          present;
    logic [1:0]          mixed;
  } mark_t;

  typedef struct packed {
    mark_t       mark;
    logic [63:0] data;
  } beat_t;

  typedef enum logic [2:0] {
    STATE_READY,
    STATE_FETCH,
    STATE_WAIT,
    STATE_CINIT,
    STATE_LOAD,
    STATE_JUMP
  } state_t;

  typedef enum logic [3:0] {
    ACT_WAIT,
    ACT_CLOSE,
    ACT_END,
    ACT_STROBE_OPEN,
    ACT_EMPTY_END,
    ACT_STROBE_ONLY,
    ACT_LATE,
    ACT_TAG_CHANGE,
    ACT_BEAT,
    ACT_NEW_GROUP
  } action_t;

  // --------------------------------------------------------------------------
  // Port slice
  // --------------------------------------------------------------------------

  logic                accept;
  logic                slice_valid;
  logic                slice_last;
  logic [63:0]         slice_data;
  logic [7:0]          slice_keep;
  logic [USER_W-1:0]   slice_user;
  logic [SYMBOL_W-1:0] slice_symbol;
  logic [SLOT_W-1:0]   slice_slot;

  assign accept = pilot_tvalid && pilot_tready;

  always_ff @(posedge clk) begin
    if (rst) begin
      slice_valid <= 1'b0;
    end else begin
      slice_valid <= accept;
    end
  end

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

  // --------------------------------------------------------------------------
  // Beat queue
  // --------------------------------------------------------------------------

  beat_t       slice_beat;
  beat_t       queue [BEAT_DEPTH];
  beat_t       head;
  logic [1:0]  queue_write;
  logic [1:0]  queue_read;
  logic [2:0]  queue_fill;
  logic        head_valid;
  logic        pop;
  logic [2:0]  outstanding;
  logic [2:0]  outstanding_next;

  always_comb begin
    slice_beat.mark.last   = slice_last;
    slice_beat.mark.user   = slice_user;
    slice_beat.mark.slot   = slice_slot;
    slice_beat.mark.symbol = slice_symbol;
    slice_beat.data        = slice_data;
    for (int e = 0; e < 2; e++) begin
      slice_beat.mark.present[e] = slice_keep[4*e +: 4] == 4'hF;
      slice_beat.mark.mixed[e]   = slice_keep[4*e +: 4] != 4'hF && slice_keep[4*e +: 4] != 4'h0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_write <= '0;
      queue_read  <= '0;
      queue_fill  <= '0;
    end else begin
      if (slice_valid) begin
        queue_write <= queue_write + 1'b1;
      end
      if (pop) begin
        queue_read <= queue_read + 1'b1;
      end
      queue_fill <= queue_fill + 3'(slice_valid) - 3'(pop);
    end
  end

  always_ff @(posedge clk) begin
    if (slice_valid) begin
      queue[queue_write] <= slice_beat;
    end
  end

  a_queue_room: assert property (@(posedge clk) disable iff (rst)
                                 slice_valid |-> queue_fill < 3'(BEAT_DEPTH));

  // The head's tags and flags are registered one cycle ahead of the read
  // pointer, from the entry that it will point at, so that the sequencer
  // decides from flops. Only the data passes the queue's read multiplexer.
  logic [1:0] queue_step;
  mark_t      stay_mark;
  mark_t      step_mark;
  mark_t      head_mark;

  assign queue_step = queue_read + 1'b1;
  assign stay_mark  = (slice_valid && queue_write == queue_read) ? slice_beat.mark : queue[queue_read].mark;
  assign step_mark  = (slice_valid && queue_write == queue_step) ? slice_beat.mark : queue[queue_step].mark;

  always_ff @(posedge clk) begin
    head_mark <= pop ? step_mark : stay_mark;
  end

  assign head = '{mark: head_mark, data: queue[queue_read].data};

  assign head_valid = queue_fill != '0;

  // Every accepted beat holds a queue entry until it is popped, so tready is
  // raised only while a beat accepted next cycle still finds an entry.
  assign outstanding      = queue_fill + 3'(slice_valid);
  assign outstanding_next = outstanding + 3'(accept) - 3'(pop);

  always_ff @(posedge clk) begin
    if (port_rst) begin
      pilot_tready <= 1'b0;
    end else begin
      pilot_tready <= outstanding_next < 3'(BEAT_DEPTH);
    end
  end

  // --------------------------------------------------------------------------
  // Strobe ordering
  // --------------------------------------------------------------------------

  // A strobe takes effect after the beats that were accepted before it
  // reached the unit. Waiting strobes are kept as the count of accepted beats
  // at their arrival, modulo 8, with the number of strobes that share it.
  // At most five beats are outstanding, so at most six counts differ.
  // Both the strobe and the accepted beats are counted one cycle late, from
  // strobe_arrived and slice_valid, so that pilot_tvalid reaches only the port
  // slice and the queue's handshake.
  localparam int STROBE_PLACES = 8;
  localparam int PLACE_W       = $clog2(STROBE_PLACES);

  logic               strobe_arrived;
  logic [2:0]         accept_count;
  logic [2:0]         pop_count;
  logic [2:0]         arrival;
  logic [2:0]         strobe_position [STROBE_PLACES];
  logic [7:0]         strobe_count    [STROBE_PLACES];
  logic [PLACE_W-1:0] strobe_write;
  logic [PLACE_W-1:0] strobe_read;
  logic [PLACE_W-1:0] strobe_tail;
  logic [PLACE_W:0]   strobe_fill;
  logic               strobe_ready;
  logic               strobe_consume;
  logic               strobe_retire;
  logic               strobe_merge;
  logic               strobe_push;
  logic               strobe_lost;
  logic [PLACE_W-1:0] read_next;
  logic [2:0]         read_position;

  assign arrival       = accept_count + 3'(slice_valid);
  assign strobe_tail   = strobe_write - 1'b1;
  assign strobe_ready  = strobe_fill != '0 && read_position == pop_count;
  assign strobe_retire = strobe_consume && strobe_count[strobe_read] == 8'd1
                      && !(strobe_merge && strobe_tail == strobe_read);
  assign strobe_merge  = strobe_arrived && strobe_fill != '0
                      && strobe_position[strobe_tail] == arrival
                      && strobe_count[strobe_tail] != '1
                      && !(strobe_consume && strobe_fill == 1 && strobe_count[strobe_read] == 8'd1);
  assign strobe_push   = strobe_arrived && !strobe_merge && strobe_fill != (PLACE_W+1)'(STROBE_PLACES);
  assign strobe_lost   = strobe_arrived && !strobe_merge && !strobe_push;

  always_ff @(posedge clk) begin
    if (rst) begin
      strobe_arrived <= 1'b0;
      accept_count   <= '0;
      pop_count      <= '0;
      strobe_write   <= '0;
      strobe_read    <= '0;
      strobe_fill    <= '0;
    end else begin
      strobe_arrived <= strobe_pulse;
      accept_count   <= arrival;
      pop_count      <= pop_count + 3'(pop);
      if (strobe_push) begin
        strobe_write <= strobe_write + 1'b1;
      end
      if (strobe_retire) begin
        strobe_read <= strobe_read + 1'b1;
      end
      strobe_fill <= strobe_fill + (PLACE_W+1)'(strobe_push) - (PLACE_W+1)'(strobe_retire);
    end
  end

  // The position of the oldest waiting strobe is registered from the place
  // that the read pointer moves to, so the sequencer does not wait on the
  // place multiplexer.
  assign read_next = strobe_read + PLACE_W'(strobe_retire);

  always_ff @(posedge clk) begin
    if (strobe_push && strobe_write == read_next) begin
      read_position <= arrival;
    end else begin
      read_position <= strobe_position[read_next];
    end
  end

  always_ff @(posedge clk) begin
    for (int place = 0; place < STROBE_PLACES; place++) begin
      if (strobe_push && strobe_write == PLACE_W'(place)) begin
        strobe_position[place] <= arrival;
        strobe_count[place]    <= 8'd1;
      end else begin
        strobe_count[place] <= strobe_count[place]
                             + 8'(strobe_merge && strobe_tail == PLACE_W'(place))
                             - 8'(strobe_consume && strobe_read == PLACE_W'(place));
      end
    end
  end

  // --------------------------------------------------------------------------
  // Group sequencer state
  // --------------------------------------------------------------------------

  state_t              state;
  action_t             action;

  logic                open;
  logic [SLOT_W-1:0]   open_slot;
  logic [SYMBOL_W-1:0] open_symbol;
  logic                tag_known;
  logic [SLOT_W-1:0]   last_slot;
  logic [SYMBOL_W-1:0] last_symbol;
  logic                seen_strobe;
  logic                opened_since_strobe;
  logic                end_pending;
  logic                group_active;
  logic                measuring;
  logic [USER_W-1:0]   group_user;
  logic [USER_W-1:0]   last_user;
  logic                last_user_valid;

  logic                credit;
  logic                close_credit;
  logic                vector_waiting;
  logic                head_late;
  logic                head_other_symbol;
  logic                head_same_group;
  logic                head_out_of_order;
  logic [SLOT_W-1:0]   empty_slot;
  logic [SYMBOL_W-1:0] empty_symbol;
  logic                fifo_full;

  assign credit            = !fifo_full;
  assign close_credit      = !fifo_full && !vector_waiting;
  assign head_late         = tag_known && head.mark.slot == last_slot && head.mark.symbol == last_symbol;
  assign head_other_symbol = open && (head.mark.slot != open_slot || head.mark.symbol != open_symbol);
  assign head_same_group   = group_active && head.mark.user == group_user;
  assign head_out_of_order = last_user_valid && head.mark.user <= last_user;

  // Tag of a symbol that had no pilots
  always_comb begin
    empty_slot   = '0;
    empty_symbol = '0;
    if (tag_known) begin
      if (last_symbol == LAST_SYMBOL) begin
        empty_slot = (last_slot == LAST_SLOT) ? '0 : last_slot + 1'b1;
      end else begin
        empty_slot   = last_slot;
        empty_symbol = last_symbol + 1'b1;
      end
    end
  end

  // Action of a ready cycle
  always_comb begin
    action = ACT_WAIT;
    if (state == STATE_READY) begin
      if (end_pending) begin
        if (group_active && measuring) begin
          action = close_credit ? ACT_CLOSE : ACT_WAIT;
        end else begin
          action = credit ? ACT_END : ACT_WAIT;
        end
      end else if (strobe_ready) begin
        if (open) begin
          action = ACT_STROBE_OPEN;
        end else if (seen_strobe && !opened_since_strobe) begin
          action = credit ? ACT_EMPTY_END : ACT_WAIT;
        end else begin
          action = ACT_STROBE_ONLY;
        end
      end else if (head_valid) begin
        if (head_late) begin
          action = ACT_LATE;
        end else if (head_other_symbol) begin
          action = ACT_TAG_CHANGE;
        end else if (head_same_group) begin
          action = ACT_BEAT;
        end else if (group_active && measuring) begin
          action = close_credit ? ACT_NEW_GROUP : ACT_WAIT;
        end else begin
          action = ACT_NEW_GROUP;
        end
      end
    end
  end

  assign pop            = action == ACT_BEAT || action == ACT_LATE;
  assign strobe_consume = action == ACT_STROBE_OPEN || action == ACT_EMPTY_END
                       || action == ACT_STROBE_ONLY;

  // --------------------------------------------------------------------------
  // Descriptor fields
  // --------------------------------------------------------------------------

  logic [8:0]          desc_first_rb;
  logic [15:0]         desc_n_id;
  logic                desc_n_scid;
  logic [2:0]          desc_port;
  logic [1:0]          desc_ptrs_spacing;
  logic [3:0]          desc_ptrs_offset;
  logic [13:0]         desc_dmrs_mask;
  logic                desc_valid;
  logic [2:0]          desc_layers_m1;

  assign desc_first_rb     = desc_rsp_data[8:0];
  assign desc_n_id         = desc_rsp_data[24:9];
  assign desc_n_scid       = desc_rsp_data[25];
  assign desc_port         = desc_rsp_data[28:26];
  assign desc_ptrs_spacing = desc_rsp_data[30:29];
  assign desc_ptrs_offset  = desc_rsp_data[34:31];
  assign desc_dmrs_mask    = desc_rsp_data[48:35];
  assign desc_valid        = desc_rsp_data[49];
  assign desc_layers_m1    = desc_rsp_data[52:50];

  // --------------------------------------------------------------------------
  // Group plan
  // --------------------------------------------------------------------------

  logic [15:0]         mask_wide;
  logic                plan_is_dmrs;
  logic                plan_is_ptrs;
  logic                plan_no_reference;
  logic [3:0]          first_dmrs_symbol;
  logic [3:0]          cinit_symbol;
  logic [8:0]          factor_next;
  logic [M0_W-1:0]     m0_next;
  logic                response;

  assign response  = desc_rsp_valid
                  && ((state == STATE_FETCH && desc_req_ready) || state == STATE_WAIT);
  assign mask_wide = {2'b00, desc_dmrs_mask};

  always_comb begin
    first_dmrs_symbol = '0;
    for (int l = 13; l >= 0; l--) begin
      if (desc_dmrs_mask[l]) begin
        first_dmrs_symbol = 4'(l);
      end
    end
  end

  assign plan_is_dmrs      = mask_wide[open_symbol];
  assign plan_is_ptrs      = !plan_is_dmrs && open_symbol <= LAST_SYMBOL
                          && (desc_ptrs_spacing == 2'd1 || desc_ptrs_spacing == 2'd2)
                          && desc_dmrs_mask != '0;
  assign plan_no_reference = !desc_valid || !(plan_is_dmrs || plan_is_ptrs);
  assign cinit_symbol      = plan_is_dmrs ? open_symbol : first_dmrs_symbol;
  assign factor_next       = 9'(open_slot) * 9'd14 + 9'(cinit_symbol) + 9'd1;
  assign m0_next           = M0_W'(desc_first_rb) * M0_W'(6)
                           + (plan_is_ptrs ? M0_W'(desc_ptrs_offset[3:1]) : '0);

  logic                plan_ptrs;
  logic                plan_k4;
  logic                plan_second;
  logic [2:0]          plan_port;
  logic [2:0]          plan_layers_m1;
  logic [8:0]          plan_factor;
  logic [15:0]         plan_n_id;
  logic                plan_n_scid;
  logic [M0_W-1:0]     plan_m0;

  always_ff @(posedge clk) begin
    if (response) begin
      plan_ptrs      <= plan_is_ptrs;
      plan_k4        <= desc_ptrs_spacing == 2'd2;
      plan_second    <= plan_is_dmrs && open_symbol != '0 && mask_wide[open_symbol - 1'b1];
      plan_port      <= desc_port;
      plan_layers_m1 <= desc_layers_m1;
      plan_factor    <= factor_next;
      plan_n_id      <= desc_n_id;
      plan_n_scid    <= desc_n_scid;
      plan_m0        <= m0_next;
    end
  end

  // --------------------------------------------------------------------------
  // c_init and generator
  // --------------------------------------------------------------------------

  // Only the low 14 bits of (14 n_s + l + 1)(2 N_ID + 1) reach c_init, since
  // the product is scaled by 2**17 and taken modulo 2**31. The product is
  // registered a cycle ahead of the generator's load.
  logic [13:0] cinit_product;
  logic [30:0] c_init;
  logic [11:0] distance;
  logic        gold_load;
  logic        gold_busy;
  logic        gold_advance;
  logic [2:0]  gold_select;
  logic [3:0]  near_bits;
  logic [1:0]  ptrs2_bits;
  logic [1:0]  ptrs4_bits;

  always_ff @(posedge clk) begin
    if (state == STATE_CINIT) begin
      cinit_product <= 14'(plan_factor * {plan_n_id[12:0], 1'b1});
    end
  end

  assign c_init        = {cinit_product, plan_n_id, plan_n_scid};
  assign distance      = 12'd800 + plan_m0;
  assign gold_load     = state == STATE_LOAD;
  assign gold_advance  = action == ACT_BEAT && measuring;

  tororo_pilot_gold u_gold (
    .clk            (clk),
    .rst            (rst),
    .load           (gold_load),
    .c_init         (c_init),
    .distance       (distance),
    .busy           (gold_busy),
    .advance        (gold_advance),
    .advance_select (gold_select),
    .near_bits      (near_bits),
    .ptrs2_bits     (ptrs2_bits),
    .ptrs4_bits     (ptrs4_bits)
  );

  // --------------------------------------------------------------------------
  // Element references
  // --------------------------------------------------------------------------

  logic [2:0] layer;
  logic       m_odd;
  logic       wrap_first;
  logic       wrap_second;
  logic [2:0] layer_second;
  logic [2:0] layer_next;
  logic [2:0] port_first;
  logic [2:0] port_second;
  logic [1:0] sequence_first;
  logic [1:0] sequence_second;
  logic [1:0] cover_sign;
  logic [1:0] negate_a;
  logic [1:0] negate_b;

  always_comb begin
    wrap_first   = layer == plan_layers_m1;
    layer_second = wrap_first ? '0 : layer + 1'b1;
    wrap_second  = layer_second == plan_layers_m1;
    layer_next   = wrap_second ? '0 : layer_second + 1'b1;
    port_first   = plan_port + layer;
    port_second  = plan_port + layer_second;

    if (plan_ptrs) begin
      sequence_first  = near_bits[1:0];
      sequence_second = plan_k4 ? ptrs4_bits : ptrs2_bits;
      cover_sign      = 2'b00;
      gold_select     = plan_k4 ? ADVANCE_96 : ADVANCE_48;
    end else begin
      sequence_first  = near_bits[1:0];
      sequence_second = wrap_first ? near_bits[3:2] : near_bits[1:0];
      cover_sign[0]   = (m_odd & port_first[0]) ^ (plan_second & port_first[2]);
      cover_sign[1]   = ((m_odd ^ wrap_first) & port_second[0]) ^ (plan_second & port_second[2]);
      if (wrap_first && wrap_second) begin
        gold_select = ADVANCE_4;
      end else if (wrap_first || wrap_second) begin
        gold_select = ADVANCE_2;
      end else begin
        gold_select = ADVANCE_NONE;
      end
    end

    negate_a = {sequence_second[0], sequence_first[0]} ^ cover_sign;
    negate_b = {sequence_second[1], sequence_first[1]} ^ cover_sign;
  end

  always_ff @(posedge clk) begin
    if (state == STATE_CINIT) begin
      layer <= '0;
      m_odd <= plan_m0[0];
    end else if (gold_advance) begin
      layer <= layer_next;
      m_odd <= m_odd ^ wrap_first ^ wrap_second;
    end
  end

  // --------------------------------------------------------------------------
  // Sequencer registers
  // --------------------------------------------------------------------------

  logic [7:0] flags;
  logic [7:0] dropped;
  logic       drop_group;

  assign drop_group = (action == ACT_NEW_GROUP && head_out_of_order)
                   || (response && plan_no_reference);

  always_ff @(posedge clk) begin
    if (rst) begin
      state               <= STATE_READY;
      open                <= 1'b0;
      open_slot           <= '0;
      open_symbol         <= '0;
      tag_known           <= 1'b0;
      last_slot           <= '0;
      last_symbol         <= '0;
      seen_strobe         <= 1'b0;
      opened_since_strobe <= 1'b0;
      end_pending         <= 1'b0;
      group_active        <= 1'b0;
      measuring           <= 1'b0;
      group_user          <= '0;
      last_user           <= '0;
      last_user_valid     <= 1'b0;
    end else begin
      unique case (state)
        STATE_READY: begin
          unique case (action)
            ACT_CLOSE: begin
              group_active <= 1'b0;
              measuring    <= 1'b0;
            end
            ACT_END: begin
              open            <= 1'b0;
              tag_known       <= 1'b1;
              last_slot       <= open_slot;
              last_symbol     <= open_symbol;
              last_user_valid <= 1'b0;
              group_active    <= 1'b0;
              measuring       <= 1'b0;
              end_pending     <= 1'b0;
            end
            ACT_STROBE_OPEN: begin
              end_pending         <= 1'b1;
              seen_strobe         <= 1'b1;
              opened_since_strobe <= 1'b0;
            end
            ACT_EMPTY_END: begin
              tag_known           <= 1'b1;
              last_slot           <= empty_slot;
              last_symbol         <= empty_symbol;
              seen_strobe         <= 1'b1;
              opened_since_strobe <= 1'b0;
            end
            ACT_STROBE_ONLY: begin
              seen_strobe         <= 1'b1;
              opened_since_strobe <= 1'b0;
            end
            ACT_TAG_CHANGE: begin
              end_pending <= 1'b1;
            end
            ACT_BEAT: begin
              if (head.mark.last) begin
                end_pending <= 1'b1;
              end
            end
            ACT_NEW_GROUP: begin
              if (!open) begin
                open                <= 1'b1;
                open_slot           <= head.mark.slot;
                open_symbol         <= head.mark.symbol;
                opened_since_strobe <= 1'b1;
              end
              group_active <= 1'b1;
              measuring    <= 1'b0;
              group_user   <= head.mark.user;
              if (!head_out_of_order) begin
                last_user       <= head.mark.user;
                last_user_valid <= 1'b1;
                state           <= STATE_FETCH;
              end
            end
            default: begin
            end
          endcase
        end

        STATE_FETCH,
        STATE_WAIT: begin
          if (response) begin
            state <= plan_no_reference ? STATE_READY : STATE_CINIT;
          end else if (desc_req_ready) begin
            state <= STATE_WAIT;
          end
        end

        STATE_CINIT: begin
          state <= STATE_LOAD;
        end

        STATE_LOAD: begin
          state <= STATE_JUMP;
        end

        STATE_JUMP: begin
          if (!gold_busy) begin
            measuring <= 1'b1;
            state     <= STATE_READY;
          end
        end

        default: begin
          state <= STATE_READY;
        end
      endcase
    end
  end

  assign desc_req_valid = state == STATE_FETCH;
  assign desc_req_user  = group_user;

  // --------------------------------------------------------------------------
  // Tokens
  // --------------------------------------------------------------------------

  logic                token_valid;
  logic [1:0]          token_kind;
  logic [USER_W-1:0]   token_user;
  logic [SLOT_W-1:0]   token_slot;
  logic [SYMBOL_W-1:0] token_symbol;
  logic                fifo_reserve;
  logic [INDEX_W-1:0]  fifo_index;

  always_comb begin
    token_valid  = 1'b0;
    token_kind   = TOKEN_BEAT;
    token_user   = '0;
    token_slot   = open_slot;
    token_symbol = open_symbol;
    unique case (action)
      ACT_BEAT: begin
        token_valid = measuring;
      end
      ACT_CLOSE: begin
        token_valid = 1'b1;
        token_kind  = TOKEN_CLOSE;
        token_user  = group_user;
      end
      ACT_NEW_GROUP: begin
        token_valid = group_active && measuring;
        token_kind  = TOKEN_CLOSE;
        token_user  = group_user;
      end
      ACT_END: begin
        token_valid = 1'b1;
        token_kind  = TOKEN_END;
      end
      ACT_EMPTY_END: begin
        token_valid  = 1'b1;
        token_kind   = TOKEN_END;
        token_slot   = empty_slot;
        token_symbol = empty_symbol;
      end
      default: begin
      end
    endcase
  end

  assign fifo_reserve = token_valid && token_kind != TOKEN_BEAT;

  // --------------------------------------------------------------------------
  // Correlation
  // --------------------------------------------------------------------------

  logic                     corr_clk;
  logic                     s1_valid;
  logic [1:0]               s1_kind;
  logic [INDEX_W-1:0]       s1_index;
  logic [USER_W-1:0]        s1_user;
  logic [SLOT_W-1:0]        s1_slot;
  logic [SYMBOL_W-1:0]      s1_symbol;
  logic [1:0]               s1_present;
  logic [ELEM_W-1:0]        s1_i_first  [2];
  logic [ELEM_W-1:0]        s1_i_second [2];
  logic [1:0]               s1_i_carry  [2];
  logic [ELEM_W-1:0]        s1_q_first  [2];
  logic [ELEM_W-1:0]        s1_q_second [2];
  logic [1:0]               s1_q_carry  [2];

  logic                     s2_valid;
  logic [1:0]               s2_kind;
  logic [INDEX_W-1:0]       s2_index;
  logic [USER_W-1:0]        s2_user;
  logic [SLOT_W-1:0]        s2_slot;
  logic [SYMBOL_W-1:0]      s2_symbol;
  logic signed [TERM_W-1:0] s2_term_i [2];
  logic signed [TERM_W-1:0] s2_term_q [2];
  logic [1:0]               s2_present_count;

  tororo_clock_gate u_corr_gate (
    .clk       (clk),
    .enable    (token_valid || s1_valid),
    .scan_en   (scan_en),
    .gated_clk (corr_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
    end else begin
      s1_valid <= token_valid;
      s2_valid <= s1_valid;
    end
  end

  // Products with the conjugate reference (a - j b), a and b = +-1. Each
  // negation is split into an inversion ahead of the s1 register and a carry
  // added with the sum behind it, so the reference bits do not reach the adders.
  logic [ELEM_W-1:0] element_i [2];
  logic [ELEM_W-1:0] element_q [2];

  always_comb begin
    for (int e = 0; e < 2; e++) begin
      element_i[e] = head.data[32*e +: 16];
      element_q[e] = head.data[32*e+16 +: 16];
    end
  end

  always_ff @(posedge corr_clk) begin
    s1_kind    <= token_kind;
    s1_index   <= fifo_index;
    s1_user    <= token_user;
    s1_slot    <= token_slot;
    s1_symbol  <= token_symbol;
    s1_present <= head.mark.present;
    for (int e = 0; e < 2; e++) begin
      if (head.mark.present[e]) begin
        s1_i_first[e]  <= element_i[e] ^ {ELEM_W{negate_a[e]}};
        s1_i_second[e] <= element_q[e] ^ {ELEM_W{negate_b[e]}};
        s1_i_carry[e]  <= 2'(negate_a[e]) + 2'(negate_b[e]);
        s1_q_first[e]  <= element_q[e] ^ {ELEM_W{negate_a[e]}};
        s1_q_second[e] <= element_i[e] ^ {ELEM_W{!negate_b[e]}};
        s1_q_carry[e]  <= 2'(negate_a[e]) + 2'(!negate_b[e]);
      end else begin
        s1_i_first[e]  <= '0;
        s1_i_second[e] <= '0;
        s1_i_carry[e]  <= '0;
        s1_q_first[e]  <= '0;
        s1_q_second[e] <= '0;
        s1_q_carry[e]  <= '0;
      end
    end
  end

  logic signed [TERM_W-1:0] term_i [2];
  logic signed [TERM_W-1:0] term_q [2];

  always_comb begin
    for (int e = 0; e < 2; e++) begin
      term_i[e] = TERM_W'($signed(s1_i_first[e])) + TERM_W'($signed(s1_i_second[e])) + TERM_W'(s1_i_carry[e]);
      term_q[e] = TERM_W'($signed(s1_q_first[e])) + TERM_W'($signed(s1_q_second[e])) + TERM_W'(s1_q_carry[e]);
    end
  end

  always_ff @(posedge corr_clk) begin
    s2_kind          <= s1_kind;
    s2_index         <= s1_index;
    s2_user          <= s1_user;
    s2_slot          <= s1_slot;
    s2_symbol        <= s1_symbol;
    s2_term_i[0]     <= term_i[0];
    s2_term_i[1]     <= term_i[1];
    s2_term_q[0]     <= term_q[0];
    s2_term_q[1]     <= term_q[1];
    s2_present_count <= 2'(s1_present[0]) + 2'(s1_present[1]);
  end

  // --------------------------------------------------------------------------
  // Accumulation
  // --------------------------------------------------------------------------

  logic signed [ACC_W-1:0]   acc_i;
  logic signed [ACC_W-1:0]   acc_q;
  logic [COUNT_W-1:0]        acc_count;
  logic signed [ACC_W+1:0]   sum_i;
  logic signed [ACC_W+1:0]   sum_q;
  logic [COUNT_W:0]          sum_count;
  logic signed [ACC_W-1:0]   sat_i;
  logic signed [ACC_W-1:0]   sat_q;
  logic                      clip_i;
  logic                      clip_q;
  logic                      clip_count;
  logic                      s2_beat;
  logic                      s2_close;
  logic                      s2_end;

  localparam logic signed [ACC_W+1:0] ACC_MAX = {3'b000, {(ACC_W-1){1'b1}}};
  localparam logic signed [ACC_W+1:0] ACC_MIN = {3'b111, {(ACC_W-1){1'b0}}};

  assign s2_beat  = s2_valid && s2_kind == TOKEN_BEAT;
  assign s2_close = s2_valid && s2_kind == TOKEN_CLOSE;
  assign s2_end   = s2_valid && s2_kind == TOKEN_END;

  always_comb begin
    sum_i     = (ACC_W+2)'(acc_i) + (ACC_W+2)'(s2_term_i[0]) + (ACC_W+2)'(s2_term_i[1]);
    sum_q     = (ACC_W+2)'(acc_q) + (ACC_W+2)'(s2_term_q[0]) + (ACC_W+2)'(s2_term_q[1]);
    sum_count = (COUNT_W+1)'(acc_count) + (COUNT_W+1)'(s2_present_count);
    clip_i    = sum_i > ACC_MAX || sum_i < ACC_MIN;
    clip_q    = sum_q > ACC_MAX || sum_q < ACC_MIN;
    clip_count = sum_count[COUNT_W];
    sat_i     = clip_i ? (sum_i[ACC_W+1] ? ACC_W'(ACC_MIN) : ACC_W'(ACC_MAX)) : ACC_W'(sum_i);
    sat_q     = clip_q ? (sum_q[ACC_W+1] ? ACC_W'(ACC_MIN) : ACC_W'(ACC_MAX)) : ACC_W'(sum_q);
  end

  always_ff @(posedge clk) begin
    if (rst || s2_close) begin
      acc_i     <= '0;
      acc_q     <= '0;
      acc_count <= '0;
    end else if (s2_beat) begin
      acc_i     <= sat_i;
      acc_q     <= sat_q;
      acc_count <= clip_count ? '1 : sum_count[COUNT_W-1:0];
    end
  end

  // --------------------------------------------------------------------------
  // CORDIC and measurement FIFO
  // --------------------------------------------------------------------------

  logic                 result_valid;
  logic [INDEX_W-1:0]   result_index;
  logic [PHASE_W-1:0]   result_phase;
  logic [MAG_W-1:0]     result_magnitude;
  logic                 result_saturated;
  logic                 vector_taken;

  // One vector at a time waits for the CORDIC, from its close token until the
  // CORDIC takes it, so a close token is held back while one waits.
  always_ff @(posedge clk) begin
    if (rst) begin
      vector_waiting <= 1'b0;
    end else if (token_valid && token_kind == TOKEN_CLOSE) begin
      vector_waiting <= 1'b1;
    end else if (vector_taken) begin
      vector_waiting <= 1'b0;
    end
  end

  tororo_pilot_cordic #(
    .INDEX_W (INDEX_W)
  ) u_cordic (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .in_valid      (s2_close),
    .in_i          (acc_i),
    .in_q          (acc_q),
    .in_index      (s2_index),
    .in_taken      (vector_taken),
    .out_valid     (result_valid),
    .out_index     (result_index),
    .out_phase     (result_phase),
    .out_magnitude (result_magnitude),
    .out_saturated (result_saturated)
  );

  tororo_pilot_fifo #(
    .DEPTH (FIFO_DEPTH)
  ) u_fifo (
    .clk              (clk),
    .rst              (rst),
    .reserve          (fifo_reserve),
    .reserve_index    (fifo_index),
    .full             (fifo_full),
    .tag_write        (s2_close || s2_end),
    .tag_index        (s2_index),
    .tag_symbol_end   (s2_end),
    .tag_user         (s2_user),
    .tag_slot         (s2_slot),
    .tag_symbol       (s2_symbol),
    .tag_count        (s2_end ? '0 : acc_count),
    .result_write     (result_valid),
    .result_index     (result_index),
    .result_phase     (result_phase),
    .result_magnitude (result_magnitude),
    .meas_valid       (meas_valid),
    .meas_entry       (meas_entry),
    .meas_pop         (meas_pop)
  );

  // --------------------------------------------------------------------------
  // Status
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      flags   <= '0;
      dropped <= '0;
    end else begin
      if (action == ACT_NEW_GROUP && head_out_of_order) begin
        flags[FLAG_OUT_OF_ORDER] <= 1'b1;
      end
      if (pop && head.mark.mixed != '0) begin
        flags[FLAG_MIXED_KEEP] <= 1'b1;
      end
      if (action == ACT_TAG_CHANGE) begin
        flags[FLAG_TAG_CHANGE] <= 1'b1;
      end
      if (action == ACT_LATE) begin
        flags[FLAG_LATE_PILOT] <= 1'b1;
      end
      if (response && plan_no_reference) begin
        flags[FLAG_NO_REFERENCE] <= 1'b1;
      end
      if (action == ACT_NEW_GROUP && !head_out_of_order && !head.mark.present[0]) begin
        flags[FLAG_MISSING_FIRST] <= 1'b1;
      end
      if ((s2_beat && (clip_i || clip_q || clip_count)) || (result_valid && result_saturated)) begin
        flags[FLAG_SATURATED] <= 1'b1;
      end
      if (strobe_lost) begin
        flags[FLAG_STROBE_OVERRUN] <= 1'b1;
      end
      if (drop_group && dropped != '1) begin
        dropped <= dropped + 1'b1;
      end
    end
  end

  assign pilot_status = {dropped, flags};

endmodule
