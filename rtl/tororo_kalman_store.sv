// ============================================================================
// tororo_kalman_store.sv : measurement store in the forward banks
// ============================================================================

module tororo_kalman_store
  import tororo_pkg::*;
#(
  parameter int HOLD_WORK = 3400
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                port_rst,
  input  logic                scan_en,

  input  logic                in_valid,
  input  store_entry_t        in_entry,
  output logic                in_credit,
  output logic                hold,
  output logic                saturated,
  output logic                end_opened,

  output logic                head_valid,
  output meas_entry_t         head_entry,
  input  logic                head_pop,

  output logic                next_valid,
  output logic                next_end,
  output logic [USER_W-1:0]   next_user,
  output logic [SLOT_W-1:0]   next_slot,
  output logic [SYMBOL_W-1:0] next_symbol,

  input  logic                sweep_open,
  input  logic                sweep_close,
  input  logic [8:0]          position,
  input  logic [8:0]          read_done,

  input  logic [2:0]          bank_free,
  output logic                acc_valid,
  output logic [1:0]          acc_bank,
  output logic                acc_write,
  output logic [USER_W-1:0]   acc_user,
  output logic [STORE_W-1:0]  acc_wdata,
  input  logic                rd_valid,
  input  logic [STORE_W-1:0]  rd_data
);

  // --------------------------------------------------------------------------
  // Sizes
  // --------------------------------------------------------------------------

  localparam int USERS        = 2 ** USER_W;
  localparam int BUFFER_W     = $clog2(STORE_PLACES);
  localparam int UNITS        = 3;
  localparam int PLACES       = 2;
  localparam int RESULTS      = 5;
  localparam int RESULT_W     = $clog2(RESULTS);
  localparam int TICKETS      = 8;
  localparam int TICKET_W     = $clog2(TICKETS);
  localparam int NORM_W       = 24;
  localparam int WORK_W       = 13;
  localparam int SWEEP_WORK   = 545;
  localparam int MEASURE_WORK = 6;

  // ==========================================================================
  // Write buffer
  // ==========================================================================

  store_entry_t         buffer [STORE_PLACES];
  store_entry_t         front;
  logic [BUFFER_W-1:0]  buffer_write;
  logic [BUFFER_W-1:0]  buffer_read;
  logic [BUFFER_W:0]    buffer_count;
  logic                 front_valid;
  logic                 buffer_pop;

  for (genvar place = 0; place < STORE_PLACES; place++) begin : g_buffer
    logic         place_clk;
    store_entry_t held_entry;

    tororo_clock_gate u_place_gate (
      .clk       (clk),
      .enable    (in_valid && buffer_write == BUFFER_W'(place)),
      .scan_en   (scan_en),
      .gated_clk (place_clk)
    );

    always_ff @(posedge place_clk) begin
      held_entry <= in_entry;
    end

    assign buffer[place] = held_entry;
  end

  assign front       = buffer[buffer_read];
  assign front_valid = buffer_count != '0;

  function automatic logic [BUFFER_W-1:0] next_place(input logic [BUFFER_W-1:0] place);
    return (place == BUFFER_W'(STORE_PLACES - 1)) ? '0 : place + 1'b1;
  endfunction

  always_ff @(posedge clk) begin
    if (rst) begin
      buffer_write <= '0;
      buffer_read  <= '0;
      buffer_count <= '0;
      in_credit    <= 1'b0;
    end else begin
      if (in_valid) begin
        buffer_write <= next_place(buffer_write);
      end
      if (buffer_pop) begin
        buffer_read <= next_place(buffer_read);
      end
      buffer_count <= buffer_count + (BUFFER_W+1)'(in_valid) - (BUFFER_W+1)'(buffer_pop);
      in_credit    <= buffer_pop;
    end
  end

  // ==========================================================================
  // Record
  // ==========================================================================

  // Slots are created, read and freed in the same alternating order, so one
  // pointer each names the slot to create next, the slot being read and the
  // oldest slot (A). The other slot is B. The read pointer can come round to
  // A again while A's sweep still runs, so a slot also flags its issued end.
  logic [1:0]          slot_valid;
  logic [1:0]          slot_ended;
  logic [1:0]          slot_issued;
  logic [1:0]          slot_pilotless;
  logic [SLOT_W-1:0]   slot_tag   [2];
  logic [SYMBOL_W-1:0] symbol_tag [2];
  logic [1:0]          slot_bank  [2];
  logic [USERS-1:0]    stored;
  logic                create_slot;
  logic                read_slot;
  logic                oldest_slot;
  logic                filling_slot;
  logic [1:0]          last_bank;
  logic [1:0]          new_bank;
  logic                oldest_opened;
  logic                closed_last;

  assign filling_slot = !create_slot;
  assign new_bank     = (last_bank == 2'd2) ? 2'd0 : last_bank + 2'd1;

  // Buffer head decisions
  logic need_slot;
  logic create;
  logic front_in_a;
  logic front_below;
  logic front_read;
  logic record_end;
  logic discard;
  logic write_ready;
  logic end_issue;
  logic ticket_room;

  assign need_slot   = !slot_valid[filling_slot] || slot_ended[filling_slot];
  assign create      = front_valid && need_slot && !slot_valid[create_slot];
  assign front_in_a  = filling_slot == oldest_slot;
  assign front_below = {1'b0, front.user} < position;
  assign front_read  = {1'b0, front.user} < read_done;

  assign record_end  = front_valid && !need_slot && front.symbol_end;
  assign discard     = front_valid && !need_slot && !front.symbol_end && front_in_a && oldest_opened
                       && front_below && ticket_room && !end_issue;

  // A store of user u waits until the sweep before its symbol has read word u
  always_comb begin
    write_ready = 1'b0;
    if (front_valid && !need_slot && !front.symbol_end) begin
      if (front_in_a) begin
        write_ready = oldest_opened ? !front_below : front_read;
      end else begin
        write_ready = oldest_opened && front_read;
      end
    end
  end

  // The open level is ignored in the cycle after a close, when it may still
  // show the closed sweep. The engine never opens the next one that early.
  // end_opened marks the opening of a pilot-less symbol's sweep, up to which
  // the estimator counts its end as waiting.
  always_ff @(posedge clk) begin
    if (rst) begin
      slot_valid     <= '0;
      slot_ended     <= '0;
      slot_issued    <= '0;
      slot_pilotless <= '0;
      create_slot    <= 1'b0;
      oldest_slot    <= 1'b0;
      read_slot      <= 1'b0;
      last_bank      <= 2'd2;
      oldest_opened  <= 1'b0;
      closed_last    <= 1'b0;
      end_opened     <= 1'b0;
    end else begin
      if (create) begin
        slot_valid[create_slot]     <= 1'b1;
        slot_ended[create_slot]     <= 1'b0;
        slot_issued[create_slot]    <= 1'b0;
        slot_pilotless[create_slot] <= 1'b0;
        create_slot                 <= !create_slot;
        last_bank                   <= new_bank;
      end
      if (record_end) begin
        slot_ended[filling_slot]     <= 1'b1;
        slot_pilotless[filling_slot] <= front.pilotless;
      end
      if (end_issue) begin
        slot_issued[read_slot] <= 1'b1;
        read_slot              <= !read_slot;
      end
      if (sweep_close) begin
        slot_valid[oldest_slot] <= 1'b0;
        oldest_slot             <= !oldest_slot;
        oldest_opened           <= 1'b0;
      end else if (sweep_open && !closed_last) begin
        oldest_opened <= 1'b1;
      end
      closed_last <= sweep_close;
      end_opened  <= sweep_open && !closed_last && !sweep_close && !oldest_opened
                     && slot_pilotless[oldest_slot];
    end
  end

  always_ff @(posedge clk) begin
    if (create) begin
      slot_tag[create_slot]   <= front.slot;
      symbol_tag[create_slot] <= front.symbol;
      slot_bank[create_slot]  <= new_bank;
    end
  end

  // --------------------------------------------------------------------------
  // Bank access
  // --------------------------------------------------------------------------

  // Everything but bank_free comes from flops, so the access valid is one
  // gate from the engine's bank decision. Its effects on the stored map and
  // the tickets are applied one cycle later.
  logic              read_ready;
  logic              offer_valid;
  logic              offer_write;
  logic              taken_write;
  logic              taken_read;
  logic              taken_slot;
  logic [USER_W-1:0] taken_user;
  logic              settle_write;
  logic              settle_read;
  logic              settle_slot;
  logic              first_valid;
  logic [USER_W-1:0] first_user;
  logic              first_fresh;
  logic              write_settling;
  logic [TICKET_W:0] ticket_count;
  logic [RESULT_W:0] measures;
  logic [UNITS-1:0]  issue_turn;
  logic [1:0]        places [UNITS];
  logic [UNITS-1:0]  unit_full;

  always_comb begin
    for (int unit = 0; unit < UNITS; unit++) begin
      unit_full[unit] = places[unit] == 2'(PLACES);
    end
  end

  assign read_ready  = first_valid && first_fresh && !taken_read && !settle_read
                       && ticket_count < (TICKET_W+1)'(TICKETS - 1) && measures < (RESULT_W+1)'(RESULTS)
                       && (issue_turn & ~unit_full) != '0;
  assign offer_write = write_ready;
  assign offer_valid = write_ready || read_ready;

  assign acc_bank  = offer_write ? slot_bank[filling_slot] : slot_bank[read_slot];
  assign acc_valid = offer_valid && bank_free[acc_bank] && !port_rst;
  assign acc_write = offer_write;
  assign acc_user  = offer_write ? front.user : first_user;
  assign acc_wdata = offer_write ? STORE_W'({front.sum_i, front.sum_q, front.count}) : '0;

  assign buffer_pop = (acc_valid && offer_write) || record_end || discard;

  always_ff @(posedge clk) begin
    if (rst) begin
      taken_write  <= 1'b0;
      taken_read   <= 1'b0;
      settle_write <= 1'b0;
      settle_read  <= 1'b0;
    end else begin
      taken_write  <= acc_valid && offer_write;
      taken_read   <= acc_valid && !offer_write;
      settle_write <= taken_write;
      settle_read  <= taken_read;
    end
  end

  always_ff @(posedge clk) begin
    taken_slot  <= offer_write ? filling_slot : read_slot;
    taken_user  <= acc_user;
    settle_slot <= taken_slot;
  end

  // --------------------------------------------------------------------------
  // Stored map
  // --------------------------------------------------------------------------

  // A bit is set when its user's word has been written and cleared when the
  // word's read is issued. Only these flops say what is stored, so nothing
  // left in a bank by an earlier symbol or before a reset is ever read.
  //
  // One map serves both slots. B is written only below read_done, which
  // never passes the position of A's open sweep, and the sweep never passes
  // a user of A that is stored and not yet read. While A's sweep is open, A's
  // bits therefore lie at or above the position and B's below it. Before it
  // opens only A is written, and once A's end has gone only B is left.
  always_ff @(posedge clk) begin
    if (rst) begin
      stored <= '0;
    end else begin
      if (taken_write) begin
        stored[taken_user] <= 1'b1;
      end
      if (taken_read) begin
        stored[taken_user] <= 1'b0;
      end
    end
  end

  // Lowest stored user, by a binary tree
  function automatic logic [USER_W:0] lowest(input logic [USERS-1:0] bits);
    logic [USERS-1:0]  found;
    logic [USER_W-1:0] index [USERS];
    found = bits;
    for (int node = 0; node < USERS; node++) begin
      index[node] = '0;
    end
    for (int level = 0; level < USER_W; level++) begin
      for (int node = 0; node < (USERS >> (level + 1)); node++) begin
        index[node] = found[2*node] ? index[2*node] : (index[2*node+1] | (USER_W'(1) << level));
        found[node] = found[2*node] || found[2*node+1];
      end
    end
    return {found[0], index[0]};
  endfunction

  // The search runs on the map's flops, so it trails the accesses by three
  // cycles. Reads wait for it to settle, and so does the end of a slot that
  // has just been written. It is stale for one cycle after the read pointer
  // moves on. While A is read in its open sweep, B's bits below the position
  // are masked.
  logic [USERS-1:0] search_mask;

  always_comb begin
    search_mask = '1;
    if (read_slot == oldest_slot && oldest_opened) begin
      for (int user = 0; user < USERS; user++) begin
        search_mask[user] = 9'(user) >= position;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      first_valid <= 1'b0;
      first_user  <= '0;
      first_fresh <= 1'b0;
    end else begin
      {first_valid, first_user} <= lowest(stored & search_mask);
      first_fresh <= !end_issue;
    end
  end

  assign write_settling = (taken_write && taken_slot == read_slot)
                          || (settle_write && settle_slot == read_slot);

  // --------------------------------------------------------------------------
  // Symbol end of the slot being read
  // --------------------------------------------------------------------------

  // The end follows the slot's last stored user
  assign ticket_room = ticket_count < (TICKET_W+1)'(TICKETS) && !taken_read;
  assign end_issue   = slot_valid[read_slot] && slot_ended[read_slot] && !slot_issued[read_slot]
                       && !first_valid && first_fresh && !write_settling && ticket_room;

  // ==========================================================================
  // Tickets
  // ==========================================================================

  // Every entry passed to the engine takes a ticket in stream order: a stored
  // user as its read is taken, a symbol end, or a discard. A ticket names its
  // record slot, which stays until its sweep closes.
  typedef struct packed {
    logic                symbol_end;
    logic                measured;
    logic [USER_W-1:0]   user;
    logic                record;
  } ticket_t;

  ticket_t              tickets [TICKETS];
  ticket_t              ticket_in;
  ticket_t              ticket_front;
  logic                 ticket_push;
  logic                 ticket_pop;
  logic [TICKET_W-1:0]  ticket_write;
  logic [TICKET_W-1:0]  ticket_read;

  always_comb begin
    ticket_in = '0;
    if (taken_read) begin
      ticket_in.measured = 1'b1;
      ticket_in.user     = taken_user;
      ticket_in.record   = taken_slot;
    end else if (end_issue) begin
      ticket_in.symbol_end = 1'b1;
      ticket_in.record     = read_slot;
    end else begin
      ticket_in.user   = front.user;
      ticket_in.record = filling_slot;
    end
  end

  assign ticket_push = taken_read || end_issue || discard;

  for (genvar entry = 0; entry < TICKETS; entry++) begin : g_ticket
    logic    entry_clk;
    ticket_t held_ticket;

    tororo_clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (ticket_push && ticket_write == TICKET_W'(entry)),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      held_ticket <= ticket_in;
    end

    assign tickets[entry] = held_ticket;
  end

  assign ticket_front = tickets[ticket_read];

  always_ff @(posedge clk) begin
    if (rst) begin
      ticket_write <= '0;
      ticket_read  <= '0;
      ticket_count <= '0;
    end else begin
      if (ticket_push) begin
        ticket_write <= ticket_write + 1'b1;
      end
      if (ticket_pop) begin
        ticket_read <= ticket_read + 1'b1;
      end
      ticket_count <= ticket_count + (TICKET_W+1)'(ticket_push) - (TICKET_W+1)'(ticket_pop);
    end
  end

  // ==========================================================================
  // Read data and normalization
  // ==========================================================================

  // The read word is registered here first, because it comes from the bank
  // registers in either column.
  store_word_t word;
  logic        word_valid;
  logic        word_clk;

  tororo_clock_gate u_word_gate (
    .clk       (clk),
    .enable    (rd_valid),
    .scan_en   (scan_en),
    .gated_clk (word_clk)
  );

  always_ff @(posedge word_clk) begin
    word <= store_word_t'(rd_data);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= rd_valid;
    end
  end

  // Both sums are shifted right by the smallest amount (0 to 8) that brings
  // them into 24 signed bits, and the magnitude is shifted back at the end.
  logic [3:0]        shift;
  logic [NORM_W-1:0] norm_i;
  logic [NORM_W-1:0] norm_q;

  function automatic logic fits(input logic [31:0] value, input int amount);
    logic [31:0] upper;
    upper = value >> (NORM_W - 1 + amount);
    return (upper == '0) || (upper == ({32{1'b1}} >> (NORM_W - 1 + amount)));
  endfunction

  always_comb begin
    shift = 4'd8;
    for (int amount = 7; amount >= 0; amount--) begin
      if (fits(word.sum_i, amount) && fits(word.sum_q, amount)) begin
        shift = 4'(amount);
      end
    end
  end

  assign norm_i = NORM_W'($signed(word.sum_i) >>> shift);
  assign norm_q = NORM_W'($signed(word.sum_q) >>> shift);

  // ==========================================================================
  // CORDIC units
  // ==========================================================================

  // Reads return in issue order and every unit spends 24 cycles on a vector,
  // so the units take vectors in turn and finish in the same order, never two
  // in one cycle. A read is issued only while the unit in turn has a free
  // place (input register or iteration), counted from the issue.
  logic [UNITS-1:0]   vector_turn;
  logic [UNITS-1:0]   unit_result;
  logic [PHASE_W-1:0] unit_phase     [UNITS];
  logic [MAG_W-1:0]   unit_magnitude [UNITS];
  logic [UNITS-1:0]   unit_saturated;

  for (genvar unit = 0; unit < UNITS; unit++) begin : g_unit
    tororo_pilot_cordic #(
      .INDEX_W (1)
    ) u_cordic (
      .clk           (clk),
      .rst           (rst),
      .scan_en       (scan_en),
      .in_valid      (word_valid && vector_turn[unit]),
      .in_i          (norm_i),
      .in_q          (norm_q),
      .in_shift      (shift),
      .in_index      (1'b0),
      .out_valid     (unit_result[unit]),
      .out_index     (),
      .out_phase     (unit_phase[unit]),
      .out_magnitude (unit_magnitude[unit]),
      .out_saturated (unit_saturated[unit])
    );
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      issue_turn  <= UNITS'(1);
      vector_turn <= UNITS'(1);
      for (int unit = 0; unit < UNITS; unit++) begin
        places[unit] <= '0;
      end
    end else begin
      if (taken_read) begin
        issue_turn <= {issue_turn[UNITS-2:0], issue_turn[UNITS-1]};
      end
      if (word_valid) begin
        vector_turn <= {vector_turn[UNITS-2:0], vector_turn[UNITS-1]};
      end
      for (int unit = 0; unit < UNITS; unit++) begin
        places[unit] <= places[unit] + 2'(taken_read && issue_turn[unit]) - 2'(unit_result[unit]);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Result queue
  // --------------------------------------------------------------------------

  // An entry takes the count when the word enters a unit and the phase and
  // magnitude when the unit delivers, both in issue order. Every measured
  // ticket not yet in the head register is counted, so the queue can't
  // overflow however long the engine waits.
  typedef struct packed {
    logic [PHASE_W-1:0] phase;
    logic [MAG_W-1:0]   magnitude;
  } result_t;

  result_t select_result;
  logic    select_saturated;
  logic    result_write;

  always_comb begin
    select_result    = '0;
    select_saturated = 1'b0;
    for (int unit = 0; unit < UNITS; unit++) begin
      select_result.phase     |= unit_result[unit] ? unit_phase[unit] : '0;
      select_result.magnitude |= unit_result[unit] ? unit_magnitude[unit] : '0;
      select_saturated        |= unit_result[unit] && unit_saturated[unit];
    end
  end

  assign result_write = unit_result != '0;

  always_ff @(posedge clk) begin
    if (rst) begin
      saturated <= 1'b0;
    end else begin
      saturated <= select_saturated;
    end
  end

  result_t              results [RESULTS];
  logic [COUNT_W-1:0]   counts  [RESULTS];
  logic [RESULT_W-1:0]  count_index;
  logic [RESULT_W-1:0]  result_write_index;
  logic [RESULT_W-1:0]  result_read_index;
  logic [RESULT_W:0]    result_count;
  logic                 result_pop;

  for (genvar entry = 0; entry < RESULTS; entry++) begin : g_result
    logic               count_clk;
    logic               result_clk;
    logic [COUNT_W-1:0] held_count;
    result_t            held_result;

    tororo_clock_gate u_count_gate (
      .clk       (clk),
      .enable    (word_valid && count_index == RESULT_W'(entry)),
      .scan_en   (scan_en),
      .gated_clk (count_clk)
    );

    tororo_clock_gate u_result_gate (
      .clk       (clk),
      .enable    (result_write && result_write_index == RESULT_W'(entry)),
      .scan_en   (scan_en),
      .gated_clk (result_clk)
    );

    always_ff @(posedge count_clk) begin
      held_count <= word.count;
    end

    always_ff @(posedge result_clk) begin
      held_result <= select_result;
    end

    assign counts[entry]  = held_count;
    assign results[entry] = held_result;
  end

  function automatic logic [RESULT_W-1:0] following(input logic [RESULT_W-1:0] index);
    return (index == RESULT_W'(RESULTS - 1)) ? '0 : index + 1'b1;
  endfunction

  always_ff @(posedge clk) begin
    if (rst) begin
      count_index        <= '0;
      result_write_index <= '0;
      result_read_index  <= '0;
      result_count       <= '0;
    end else begin
      if (word_valid) begin
        count_index <= following(count_index);
      end
      if (result_write) begin
        result_write_index <= following(result_write_index);
      end
      if (result_pop) begin
        result_read_index <= following(result_read_index);
      end
      result_count <= result_count + (RESULT_W+1)'(result_write) - (RESULT_W+1)'(result_pop);
    end
  end

  // ==========================================================================
  // Head register
  // ==========================================================================

  logic head_load;
  logic head_stored;
  logic head_clk;

  assign head_load  = (ticket_count != '0) && (!head_valid || head_pop)
                      && (!ticket_front.measured || result_count != '0);
  assign ticket_pop = head_load;
  assign result_pop = head_load && ticket_front.measured;

  tororo_clock_gate u_head_gate (
    .clk       (clk),
    .enable    (head_load),
    .scan_en   (scan_en),
    .gated_clk (head_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid  <= 1'b0;
      head_stored <= 1'b0;
      measures    <= '0;
    end else begin
      if (head_load) begin
        head_valid  <= 1'b1;
        head_stored <= ticket_front.measured;
      end else if (head_pop) begin
        head_valid  <= 1'b0;
        head_stored <= 1'b0;
      end
      measures <= measures + (RESULT_W+1)'(taken_read) - (RESULT_W+1)'(result_pop);
    end
  end

  // A symbol end or a discard carries no result, so its phase, magnitude and
  // count are zero as in the FIFO of release 3.0.
  always_ff @(posedge head_clk) begin
    head_entry.symbol_end <= ticket_front.symbol_end;
    head_entry.user       <= ticket_front.user;
    head_entry.slot       <= slot_tag[ticket_front.record];
    head_entry.symbol     <= symbol_tag[ticket_front.record];
    head_entry.phase      <= ticket_front.measured ? results[result_read_index].phase : '0;
    head_entry.magnitude  <= ticket_front.measured ? results[result_read_index].magnitude : '0;
    head_entry.count      <= ticket_front.measured ? counts[result_read_index] : '0;
  end

  // ==========================================================================
  // Oldest entry not yet popped
  // ==========================================================================

  // Formed from this cycle's state and registered, so it lags by one cycle.
  // The engine uses it only with its own registers empty, which is never the
  // cycle after a pop.
  always_ff @(posedge clk) begin
    if (rst) begin
      next_valid  <= 1'b0;
      next_end    <= 1'b0;
      next_user   <= '0;
      next_slot   <= '0;
      next_symbol <= '0;
    end else if (head_valid) begin
      next_valid  <= 1'b1;
      next_end    <= head_entry.symbol_end;
      next_user   <= head_entry.user;
      next_slot   <= head_entry.slot;
      next_symbol <= head_entry.symbol;
    end else if (ticket_count != '0) begin
      next_valid  <= 1'b1;
      next_end    <= ticket_front.symbol_end;
      next_user   <= ticket_front.user;
      next_slot   <= slot_tag[ticket_front.record];
      next_symbol <= symbol_tag[ticket_front.record];
    end else if (slot_valid[read_slot] && !slot_issued[read_slot] && first_fresh
                 && (first_valid || (slot_ended[read_slot] && !write_settling))) begin
      next_valid  <= 1'b1;
      next_end    <= !first_valid;
      next_user   <= first_valid ? first_user : '0;
      next_slot   <= slot_tag[read_slot];
      next_symbol <= symbol_tag[read_slot];
    end else begin
      next_valid  <= 1'b0;
      next_end    <= 1'b0;
      next_user   <= '0;
      next_slot   <= '0;
      next_symbol <= '0;
    end
  end

  // ==========================================================================
  // Update-bound hold-back
  // ==========================================================================

  // Each recorded symbol is a sweep ahead of about 545 cycles, less two a
  // user already issued, and each stored user not yet popped adds six. A
  // store is counted in the cycle after its access and the position is
  // registered, so that no access decision reaches the counter.
  logic [9:0]        pending;
  logic [8:0]        work_position;
  logic [WORK_W-1:0] work;

  always_ff @(posedge clk) begin
    if (rst) begin
      pending       <= '0;
      work_position <= '0;
    end else begin
      pending       <= pending + 10'(taken_write) - 10'(head_pop && head_stored);
      work_position <= position;
    end
  end

  always_comb begin
    work = WORK_W'(SWEEP_WORK) * WORK_W'(slot_valid[0]) + WORK_W'(SWEEP_WORK) * WORK_W'(slot_valid[1])
           + WORK_W'(MEASURE_WORK) * WORK_W'(pending);
    if (oldest_opened) begin
      work = work - WORK_W'({work_position, 1'b0});
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      hold <= 1'b0;
    end else begin
      hold <= work >= WORK_W'(HOLD_WORK);
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

`ifndef SYNTHESIS
  logic [3:0] reads_due;

  always_ff @(posedge clk) begin
    if (rst) begin
      reads_due <= '0;
    end else begin
      reads_due <= reads_due + 4'(acc_valid && !acc_write) - 4'(rd_valid);
    end
  end

  a_buffer_room:  assert property (@(posedge clk) disable iff (rst !== 1'b0) in_valid |-> buffer_count != (BUFFER_W+1)'(STORE_PLACES));
  a_head_pop:     assert property (@(posedge clk) disable iff (rst !== 1'b0) head_pop |-> head_valid);
  a_read_due:     assert property (@(posedge clk) disable iff (rst !== 1'b0) rd_valid |-> reads_due != '0);
  a_bank_free:    assert property (@(posedge clk) disable iff (rst !== 1'b0) acc_valid |-> bank_free[acc_bank]);
  a_one_result:   assert property (@(posedge clk) disable iff (rst !== 1'b0) $onehot0(unit_result));
  a_result_room:  assert property (@(posedge clk) disable iff (rst !== 1'b0) result_write |-> result_count != (RESULT_W+1)'(RESULTS) || result_pop);
  a_ticket_room:  assert property (@(posedge clk) disable iff (rst !== 1'b0) ticket_push |-> ticket_count != (TICKET_W+1)'(TICKETS));
  a_one_push:     assert property (@(posedge clk) disable iff (rst !== 1'b0) $onehot0({taken_read, end_issue, discard}));
  a_open_slot:    assert property (@(posedge clk) disable iff (rst !== 1'b0) sweep_open |-> slot_valid[oldest_slot]);
  a_close_slot:   assert property (@(posedge clk) disable iff (rst !== 1'b0)
                    sweep_close |-> oldest_opened && slot_issued[oldest_slot]);
  a_map_set:      assert property (@(posedge clk) disable iff (rst !== 1'b0) taken_write |-> !stored[taken_user]);
  a_map_clear:    assert property (@(posedge clk) disable iff (rst !== 1'b0) taken_read |-> stored[taken_user]);

  // The two slots' stored users lie on either side of the open sweep's
  // position
  a_map_split:    assert property (@(posedge clk) disable iff (rst !== 1'b0)
                    taken_write && oldest_opened && taken_slot != oldest_slot |-> {1'b0, taken_user} < position);
  a_pending:      assert property (@(posedge clk) disable iff (rst !== 1'b0) !(pending == '0 && head_pop && head_stored));

  // A store for B, or for A before its sweep opens, follows the reads of the
  // sweep before it
  a_write_rule:   assert property (@(posedge clk) disable iff (rst !== 1'b0)
                    acc_valid && acc_write && !(front_in_a && oldest_opened) |-> {1'b0, acc_user} < read_done);
`endif

endmodule
