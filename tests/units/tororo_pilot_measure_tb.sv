// ============================================================================
// tororo_pilot_measure_tb.sv : unit testbench of the measurement back end
// ============================================================================

`timescale 1ns/1ps

module tororo_pilot_measure_tb;
  import tororo_pkg::*;

  // --------------------------------------------------------------------------
  // Sizes of the back end
  // --------------------------------------------------------------------------

  localparam int UNITS           = 3;
  localparam int PLACES_PER_UNIT = 2;
  localparam int FIFO_DEPTH      = 32;
  localparam int CORDIC_CYCLES   = 24;

  // A vector certainly holds its place until this many cycles before its
  // earliest result.
  localparam int RESULT_MARGIN   = 4;

  // Cycles a free place or entry may take to show at the ready outputs
  localparam int READY_LAG       = 2;

  localparam int MAX_TAKES       = 1 << 17;
  localparam int DRAIN_CYCLES    = 4000;
  localparam int STALL_CYCLES    = 1000;

  // --------------------------------------------------------------------------
  // Device under test
  // --------------------------------------------------------------------------

  logic                clk = 1'b0;
  logic                rst;
  logic                scan_en;
  logic                close_ready;
  logic                end_ready;
  logic                close_take;
  logic                end_take;
  logic                vector_valid;
  logic [31:0]         vector_i;
  logic [31:0]         vector_q;
  logic [COUNT_W-1:0]  vector_count;
  logic [USER_W-1:0]   vector_user;
  logic [SLOT_W-1:0]   vector_slot;
  logic [SYMBOL_W-1:0] vector_symbol;
  logic                end_valid;
  logic [SLOT_W-1:0]   end_slot;
  logic [SYMBOL_W-1:0] end_symbol;
  logic                meas_valid;
  meas_entry_t         meas_entry;
  logic                meas_pop;
  logic                magnitude_saturated;

  always #0.5 clk = ~clk;

  tororo_pilot_measure dut (
    .clk                 (clk),
    .rst                 (rst),
    .scan_en             (scan_en),
    .close_ready         (close_ready),
    .end_ready           (end_ready),
    .close_take          (close_take),
    .end_take            (end_take),
    .vector_valid        (vector_valid),
    .vector_i            (vector_i),
    .vector_q            (vector_q),
    .vector_count        (vector_count),
    .vector_user         (vector_user),
    .vector_slot         (vector_slot),
    .vector_symbol       (vector_symbol),
    .end_valid           (end_valid),
    .end_slot            (end_slot),
    .end_symbol          (end_symbol),
    .meas_valid          (meas_valid),
    .meas_entry          (meas_entry),
    .meas_pop            (meas_pop),
    .magnitude_saturated (magnitude_saturated)
  );

  // --------------------------------------------------------------------------
  // Random numbers
  // --------------------------------------------------------------------------

  typedef longint unsigned word_t;

  // xorshift64, so that a seed gives the same run in every simulator
  word_t random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic word_t next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state;
  endfunction

  function automatic int below(int limit);
    return int'(next_random() % word_t'(limit));
  endfunction

  function automatic int between(int low, int high);
    return low + below(high - low + 1);
  endfunction

  function automatic bit chance(int percent);
    return below(100) < percent;
  endfunction

  // --------------------------------------------------------------------------
  // Reference CORDIC, pilot chapter section 5
  // --------------------------------------------------------------------------

  localparam longint PHASE_MASK   = (64'sd1 <<< PHASE_W) - 1;
  localparam longint QUARTER_TURN = 64'sd1 <<< (PHASE_W - 2);

  longint cordic_angle [23] = '{
    2097152, 1238021, 654136, 332050, 166669, 83416, 41718, 20860,
    10430, 5215, 2608, 1304, 652, 326, 163, 81,
    41, 20, 10, 5, 3, 1, 1
  };

  function automatic bit fits_24(longint value);
    return value >= -(64'sd1 <<< 23) && value < (64'sd1 <<< 23);
  endfunction

  function automatic void reference_vector(input  longint           sum_i,
                                           input  longint           sum_q,
                                           output logic [PHASE_W-1:0] phase,
                                           output logic [MAG_W-1:0]   magnitude,
                                           output bit                 saturated);
    int     shift;
    longint x;
    longint y;
    longint z;
    longint x_next;
    longint magnitude_full;

    shift = 8;
    for (int s = 0; s < 8; s++) begin
      if (fits_24(sum_i >>> s) && fits_24(sum_q >>> s)) begin
        shift = s;
        break;
      end
    end
    sum_i = sum_i >>> shift;
    sum_q = sum_q >>> shift;

    if (sum_i >= 0) begin
      x = sum_i;
      y = sum_q;
      z = 0;
    end else if (sum_q >= 0) begin
      x = sum_q;
      y = -sum_i;
      z = QUARTER_TURN;
    end else begin
      x = -sum_q;
      y = sum_i;
      z = -QUARTER_TURN;
    end

    for (int k = 0; k < 23; k++) begin
      if (y >= 0) begin
        x_next = x + (y >>> k);
        y      = y - (x >>> k);
        z      = z + cordic_angle[k];
      end else begin
        x_next = x - (y >>> k);
        y      = y + (x >>> k);
        z      = z - cordic_angle[k];
      end
      x = x_next;
      if (x < -(64'sd1 <<< 25) || x >= (64'sd1 <<< 25) || y < -(64'sd1 <<< 25) || y >= (64'sd1 <<< 25))
        $fatal(1, "reference CORDIC out of its 26-bit range");
    end

    phase          = PHASE_W'(z & PHASE_MASK);
    magnitude_full = x <<< shift;
    saturated      = magnitude_full >= (64'sd1 <<< MAG_W);
    magnitude      = saturated ? {MAG_W{1'b1}} : MAG_W'(magnitude_full);
  endfunction

  // --------------------------------------------------------------------------
  // Takes and their expected entries
  // --------------------------------------------------------------------------

  bit                  take_is_close [MAX_TAKES];
  int                  write_due     [MAX_TAKES];
  int                  take_unit     [MAX_TAKES];
  logic [31:0]         take_i        [MAX_TAKES];
  logic [31:0]         take_q        [MAX_TAKES];
  meas_entry_t         expected      [MAX_TAKES];
  bit                  expect_saturated [MAX_TAKES];

  // Vector cycle and earliest result of each close, per unit
  int                  vector_cycle  [MAX_TAKES];
  int                  earliest_result [MAX_TAKES];

  int seed;
  int takes;
  int closes;
  int writes;
  int pops;
  int seen;
  int cycle;
  int errors;
  int checks;

  // Closes of each unit that may still hold a place, oldest first
  localparam int LIST_SIZE = 64;
  int unit_list  [UNITS][LIST_SIZE];
  int unit_first [UNITS];
  int unit_end   [UNITS];
  int unit_last_result [UNITS];

  // Closes of each unit whose entry has not been at the head
  int unit_unseen [UNITS];

  // Ready conditions of the last cycles, newest first
  bit close_allowed_history [UNITS][READY_LAG + 1];
  bit end_allowed_history [READY_LAG + 1];

  // Figures of the phase
  int max_reserved;
  int max_unwritten_closes;
  int t4_events;
  int saturated_expected;
  int saturated_pulses;
  int consecutive_closes;
  int idle_cycles;

  task automatic fail(string message);
    errors++;
    $display("UNIT FAIL cycle %0d: %s", cycle, message);
    if (errors >= 20) begin
      $display("UNIT FAIL tororo_pilot_measure seed %0d, stopped after %0d errors", seed, errors);
      $finish;
    end
  endtask

  // --------------------------------------------------------------------------
  // Stimulus settings of a phase
  // --------------------------------------------------------------------------

  typedef enum int {
    DATA_RANDOM,
    DATA_CORNERS,
    DATA_SATURATING
  } data_kind_e;

  string      phase_name;
  int         close_percent;
  int         end_percent;
  int         burst_percent;
  int         burst_low;
  int         burst_high;
  int         gap_high;
  int         delay_low;
  int         delay_high;
  int         pop_percent;
  int         pop_hold_percent;
  int         pop_hold_high;
  int         reset_percent;
  data_kind_e data_kind;

  int burst_left;
  int gap_left;
  int pop_hold_left;

  // --------------------------------------------------------------------------
  // Vector data
  // --------------------------------------------------------------------------

  function automatic logic [31:0] random_sum();
    int width;
    logic [63:0] raw;

    width = between(1, 32);
    raw   = next_random();
    return 32'($signed(raw[31:0]) >>> (32 - width));
  endfunction

  function automatic logic [31:0] corner_sum();
    case (below(12))
      0:       return 32'h8000_0000;
      1:       return 32'h7FFF_FFFF;
      2:       return 32'h0000_0000;
      3:       return 32'hFFFF_FFFF;
      4:       return 32'h0000_0001;
      5:       return 32'h007F_FFFF;
      6:       return 32'hFF80_0000;
      7:       return 32'h0080_0000;
      8:       return 32'hFF7F_FFFF;
      9:       return 32'h4000_0000;
      10:      return 32'hC000_0000;
      default: return random_sum();
    endcase
  endfunction

  task automatic new_close(int index);
    logic [PHASE_W-1:0] phase;
    logic [MAG_W-1:0]   magnitude;
    bit                 saturated;
    logic [63:0]        raw;

    case (data_kind)
      DATA_CORNERS: begin
        take_i[index] = corner_sum();
        take_q[index] = corner_sum();
      end
      DATA_SATURATING: begin
        take_i[index] = chance(50) ? 32'h8000_0000 + 32'(below(4096)) : 32'h7FFF_F000 + 32'(below(4096));
        take_q[index] = chance(50) ? 32'h8000_0000 + 32'(below(4096)) : 32'h7FFF_F000 + 32'(below(4096));
      end
      default: begin
        take_i[index] = random_sum();
        take_q[index] = random_sum();
      end
    endcase

    reference_vector(longint'($signed(take_i[index])), longint'($signed(take_q[index])),
                     phase, magnitude, saturated);

    raw = next_random();
    expected[index].symbol_end = 1'b0;
    expected[index].user       = raw[7:0];
    expected[index].slot       = raw[12:8];
    expected[index].symbol     = raw[16:13];
    expected[index].phase      = phase;
    expected[index].magnitude  = magnitude;
    expected[index].count      = chance(10) ? (chance(50) ? '1 : '0) : raw[47:32];
    expect_saturated[index]    = saturated;
    take_is_close[index]       = 1'b1;
  endtask

  task automatic new_end(int index);
    logic [63:0] raw;

    raw = next_random();
    expected[index]            = '0;
    expected[index].symbol_end = 1'b1;
    expected[index].slot       = raw[4:0];
    expected[index].symbol     = raw[8:5];
    expect_saturated[index]    = 1'b0;
    take_is_close[index]       = 1'b0;
  endtask

  // --------------------------------------------------------------------------
  // Bookkeeping
  // --------------------------------------------------------------------------

  task automatic clear_state();
    takes   = 0;
    closes  = 0;
    writes  = 0;
    pops    = 0;
    seen    = 0;
    for (int u = 0; u < UNITS; u++) begin
      unit_first[u] = 0;
      unit_end[u]   = 0;
      unit_last_result[u] = -1000;
      unit_unseen[u]      = 0;
      for (int h = 0; h <= READY_LAG; h++)
        close_allowed_history[u][h] = 1'b0;
    end
    for (int h = 0; h <= READY_LAG; h++)
      end_allowed_history[h] = 1'b0;
    burst_left    = 0;
    gap_left      = 0;
    pop_hold_left = 0;
    consecutive_closes = 0;
  endtask

  // Places that a unit certainly holds at the start of this cycle
  function automatic int places_held(int unit);
    int held;

    held = 0;
    for (int n = unit_first[unit]; n < unit_end[unit]; n++) begin
      int k;
      k = unit_list[unit][n % LIST_SIZE];
      if (vector_cycle[k] < 0 || cycle < earliest_result[k] - RESULT_MARGIN)
        held++;
    end
    return held;
  endfunction

  // A unit is certainly iterating when a delivered vector has not reached its result.
  function automatic bit unit_iterating(int unit);
    for (int n = unit_first[unit]; n < unit_end[unit]; n++) begin
      int k;
      k = unit_list[unit][n % LIST_SIZE];
      if (vector_cycle[k] >= 0 && vector_cycle[k] < cycle && cycle < earliest_result[k] - RESULT_MARGIN)
        return 1'b1;
    end
    return 1'b0;
  endfunction

  task automatic prune_places();
    for (int u = 0; u < UNITS; u++) begin
      while (unit_first[u] < unit_end[u] &&
             vector_cycle[unit_list[u][unit_first[u] % LIST_SIZE]] >= 0 &&
             cycle >= earliest_result[unit_list[u][unit_first[u] % LIST_SIZE]] - RESULT_MARGIN)
        unit_first[u]++;
    end
  endtask

  // --------------------------------------------------------------------------
  // One cycle: judge the outputs, then drive the inputs
  // --------------------------------------------------------------------------

  logic        sampled_close_ready;
  logic        sampled_end_ready;
  logic        sampled_meas_valid;
  meas_entry_t sampled_meas_entry;
  bit          head_held;
  meas_entry_t held_entry;

  task automatic step(bit want_close_now, bit want_end_now, bit pop_allowed);
    int  reserved;
    int  turn;
    bit  close_now;
    bit  end_now;
    bit  write_now;
    bit  pop_now;

    @(negedge clk);
    cycle++;
    prune_places();

    sampled_close_ready = close_ready;
    sampled_end_ready   = end_ready;
    sampled_meas_valid  = meas_valid;
    sampled_meas_entry  = meas_entry;

    if (magnitude_saturated === 1'b1)
      saturated_pulses++;

    // Head stability
    if (head_held && (meas_valid !== 1'b1 || meas_entry !== held_entry))
      fail("FIFO head changed or fell while it was not popped");

    // Entries seen at the head
    if (meas_valid === 1'b1 && pops >= writes)
      fail($sformatf("FIFO head valid with no complete entry (takes %0d, pops %0d)", takes, pops));
    while (seen < pops + (meas_valid === 1'b1 ? 1 : 0) && seen < takes) begin
      if (take_is_close[seen])
        unit_unseen[take_unit[seen]]--;
      seen++;
    end

    // Ready conditions for the lag check
    reserved = takes - pops;
    for (int u = 0; u < UNITS; u++) begin
      for (int h = READY_LAG; h > 0; h--)
        close_allowed_history[u][h] = close_allowed_history[u][h-1];
      close_allowed_history[u][0] = unit_unseen[u] < PLACES_PER_UNIT && reserved < FIFO_DEPTH;
    end
    for (int h = READY_LAG; h > 0; h--)
      end_allowed_history[h] = end_allowed_history[h-1];
    end_allowed_history[0] = reserved < FIFO_DEPTH;

    turn = closes % UNITS;
    if (close_ready !== 1'b1 && close_allowed_history[turn].and() == 1'b1) begin
      fail($sformatf("close_ready withheld: unit %0d holds at most %0d places and %0d entries are reserved",
                     turn, unit_unseen[turn], reserved));
    end
    if (end_ready !== 1'b1 && end_allowed_history.and() == 1'b1)
      fail($sformatf("end_ready withheld with %0d entries reserved", reserved));
    checks++;

    // Drive
    close_now = want_close_now && close_ready === 1'b1;
    end_now   = !close_now && want_end_now && end_ready === 1'b1;
    write_now = writes < takes && cycle >= write_due[writes];
    pop_now   = pop_allowed && meas_valid === 1'b1;

    close_take   <= close_now;
    end_take     <= end_now;
    vector_valid <= 1'b0;
    end_valid    <= 1'b0;
    meas_pop     <= pop_now;

    if (write_now) begin
      int k;
      k = writes;
      if (take_is_close[k]) begin
        vector_valid  <= 1'b1;
        vector_i      <= take_i[k];
        vector_q      <= take_q[k];
        vector_count  <= expected[k].count;
        vector_user   <= expected[k].user;
        vector_slot   <= expected[k].slot;
        vector_symbol <= expected[k].symbol;
        vector_cycle[k] = cycle;
        earliest_result[k] = cycle + CORDIC_CYCLES;
        if (unit_last_result[take_unit[k]] + CORDIC_CYCLES > earliest_result[k])
          earliest_result[k] = unit_last_result[take_unit[k]] + CORDIC_CYCLES;
        unit_last_result[take_unit[k]] = earliest_result[k];
        if (expect_saturated[k])
          saturated_expected++;
      end else begin
        end_valid  <= 1'b1;
        end_slot   <= expected[k].slot;
        end_symbol <= expected[k].symbol;
      end
      writes++;
    end else begin
      vector_i      <= 32'(next_random());
      vector_q      <= 32'(next_random());
      vector_count  <= COUNT_W'(next_random());
      vector_user   <= USER_W'(next_random());
      vector_slot   <= SLOT_W'(next_random());
      vector_symbol <= SYMBOL_W'(next_random());
      end_slot      <= SLOT_W'(next_random());
      end_symbol    <= SYMBOL_W'(next_random());
    end

    // Pop and compare
    if (pop_now) begin
      if (pops >= takes) begin
        fail("entry popped that no take reserved");
      end else if (meas_entry !== expected[pops]) begin
        fail($sformatf("entry %0d (%s): got end %0b user %0d slot %0d symbol %0d phase %06h magnitude %08h count %0d, expected end %0b user %0d slot %0d symbol %0d phase %06h magnitude %08h count %0d",
                       pops, take_is_close[pops] ? "close" : "symbol end",
                       meas_entry.symbol_end, meas_entry.user, meas_entry.slot, meas_entry.symbol,
                       meas_entry.phase, meas_entry.magnitude, meas_entry.count,
                       expected[pops].symbol_end, expected[pops].user, expected[pops].slot,
                       expected[pops].symbol, expected[pops].phase, expected[pops].magnitude,
                       expected[pops].count));
      end
      pops++;
      idle_cycles = 0;
    end
    head_held  = meas_valid === 1'b1 && !pop_now;
    held_entry = meas_entry;

    // Record the takes
    if (close_now) begin
      int k;
      k = takes;
      if (places_held(closes % UNITS) >= PLACES_PER_UNIT)
        fail($sformatf("close taken while unit %0d holds both its places", closes % UNITS));
      new_close(k);
      take_unit[k]    = closes % UNITS;
      write_due[k]    = cycle + between(delay_low, delay_high);
      vector_cycle[k] = -1;
      unit_list[take_unit[k]][unit_end[take_unit[k]] % LIST_SIZE] = k;
      unit_end[take_unit[k]]++;
      if (unit_end[take_unit[k]] - unit_first[take_unit[k]] > LIST_SIZE)
        $fatal(1, "unit list full");
      unit_unseen[take_unit[k]]++;
      takes++;
      phase_takes++;
      closes++;
      idle_cycles = 0;
    end
    if (end_now) begin
      int k;
      k = takes;
      new_end(k);
      take_unit[k]  = -1;
      write_due[k]  = cycle + between(delay_low, delay_high);
      takes++;
      phase_takes++;
      idle_cycles = 0;
    end
    if (takes >= MAX_TAKES)
      $fatal(1, "take table full");

    // Figures
    if (takes - pops > FIFO_DEPTH)
      fail($sformatf("%0d FIFO entries reserved", takes - pops));
    if (takes - pops > max_reserved)
      max_reserved = takes - pops;
    begin
      int unwritten;
      int held_total;
      unwritten = 0;
      for (int k = writes; k < takes; k++)
        if (take_is_close[k])
          unwritten++;
      if (unwritten > max_unwritten_closes)
        max_unwritten_closes = unwritten;
      held_total = 0;
      for (int u = 0; u < UNITS; u++)
        held_total += places_held(u);
      if (close_now && held_total > UNITS * PLACES_PER_UNIT)
        fail($sformatf("%0d closes outstanding in the CORDIC path", held_total));
    end

    if (close_now) begin
      consecutive_closes++;
      if (consecutive_closes >= 2 && unit_iterating(0) && unit_iterating(1) && unit_iterating(2))
        t4_events++;
    end else begin
      consecutive_closes = 0;
    end

    if ((want_close_now || want_end_now) && !close_now && !end_now && !pop_now)
      idle_cycles++;
    if (idle_cycles > STALL_CYCLES) begin
      $display("UNIT FAIL cycle %0d: no take and no pop in %0d cycles while takes were offered",
               cycle, STALL_CYCLES);
      $display("UNIT FAIL tororo_pilot_measure seed %0d, stopped at a stall", seed);
      $finish;
    end

    // Outputs come from flops, so driving the inputs must not move them.
    #0.2;
    if (close_ready !== sampled_close_ready || end_ready !== sampled_end_ready ||
        meas_valid !== sampled_meas_valid || meas_entry !== sampled_meas_entry)
      fail("an output follows an input of the same cycle");
  endtask

  // --------------------------------------------------------------------------
  // Reset
  // --------------------------------------------------------------------------

  task automatic apply_reset(int length);
    @(negedge clk);
    cycle++;
    rst          <= 1'b1;
    close_take   <= 1'b0;
    end_take     <= 1'b0;
    vector_valid <= 1'b0;
    end_valid    <= 1'b0;
    meas_pop     <= 1'b0;
    repeat (length) begin
      @(negedge clk);
      cycle++;
    end
    rst <= 1'b0;
    clear_state();
    head_held = 1'b0;
  endtask

  // --------------------------------------------------------------------------
  // Phases
  // --------------------------------------------------------------------------

  task automatic defaults();
    close_percent    = 100;
    end_percent      = 0;
    burst_percent    = 0;
    burst_low        = 1;
    burst_high       = 1;
    gap_high         = 0;
    delay_low        = 2;
    delay_high       = 2;
    pop_percent      = 100;
    pop_hold_percent = 0;
    pop_hold_high    = 0;
    reset_percent    = 0;
    data_kind        = DATA_RANDOM;
  endtask

  // Ends follow a close at end_percent, bursts alternate with gaps when
  // burst_percent is set, and pops are held off now and then.
  int phase_errors;
  int phase_takes;

  task automatic begin_phase();
    phase_errors         = errors;
    phase_takes          = 0;
    max_reserved         = 0;
    max_unwritten_closes = 0;
    t4_events            = 0;
    saturated_expected   = 0;
    saturated_pulses     = 0;
    idle_cycles          = 0;
  endtask

  task automatic run_phase(int offers);
    int offered;

    begin_phase();
    offered = 0;

    while (offered < offers) begin
      bit want_close;
      bit want_end;
      bit pop_allowed;

      want_close = 1'b0;
      want_end   = 1'b0;
      if (burst_percent > 0) begin
        if (burst_left == 0 && gap_left == 0) begin
          burst_left = between(burst_low, burst_high);
          gap_left   = chance(burst_percent) ? 0 : between(1, gap_high);
        end
        if (gap_left > 0) begin
          gap_left--;
        end else begin
          want_close = 1'b1;
        end
      end else begin
        want_close = chance(close_percent);
      end
      if (want_close && chance(end_percent)) begin
        want_close = 1'b0;
        want_end   = 1'b1;
      end

      if (pop_hold_left > 0) begin
        pop_hold_left--;
        pop_allowed = 1'b0;
      end else begin
        if (chance(pop_hold_percent))
          pop_hold_left = between(1, pop_hold_high);
        pop_allowed = chance(pop_percent);
      end

      if (reset_percent > 0 && chance(reset_percent)) begin
        apply_reset(between(1, 4));
        continue;
      end

      step(want_close, want_end, pop_allowed);
      if (close_take || end_take) begin
        offered++;
        if (burst_left > 0)
          burst_left--;
      end
    end

    end_phase();
  endtask

  // Every entry must leave, and the saturation pulses must match the results.
  task automatic end_phase();
    int drain;

    drain = 0;
    while ((pops < takes || writes < takes) && drain < DRAIN_CYCLES) begin
      step(1'b0, 1'b0, 1'b1);
      drain++;
    end
    if (pops < takes)
      fail($sformatf("%0d of %0d entries not delivered %0d cycles after the last take",
                     takes - pops, takes, DRAIN_CYCLES));
    repeat (40)
      step(1'b0, 1'b0, 1'b1);
    if (meas_valid === 1'b1)
      fail("FIFO head valid after every entry was popped");

    if (reset_percent == 0) begin
      if (saturated_expected == 0 && saturated_pulses != 0)
        fail($sformatf("%0d magnitude_saturated pulses without a saturated result", saturated_pulses));
      if (saturated_expected > 0 && (saturated_pulses == 0 || saturated_pulses > saturated_expected))
        fail($sformatf("%0d magnitude_saturated pulses for %0d saturated results",
                       saturated_pulses, saturated_expected));
    end

    $display("UNIT PHASE %-12s takes %6d  max reserved %2d  max unwritten closes %2d  t4 events %5d  saturated %4d/%4d  cycle %8d  %s",
             phase_name, phase_takes, max_reserved, max_unwritten_closes, t4_events,
             saturated_pulses, saturated_expected, cycle, errors == phase_errors ? "pass" : "FAIL");
  endtask

  // Three closes start the three units. A second run of closes follows once
  // every unit iterates, so that closes meet empty input registers in
  // consecutive cycles, and it goes on for as long as ready allows.
  task automatic run_t4(int repeats);
    begin_phase();
    for (int n = 0; n < repeats; n++) begin
      int taken;
      int offered;

      taken = 0;
      while (taken < UNITS) begin
        step(1'b1, 1'b0, 1'b1);
        if (close_take)
          taken++;
      end
      repeat (between(delay_high, delay_high + 4))
        step(1'b0, 1'b0, 1'b1);
      offered = between(UNITS * PLACES_PER_UNIT, 3 * UNITS * PLACES_PER_UNIT);
      taken = 0;
      while (taken < offered) begin
        step(1'b1, 1'b0, 1'b1);
        if (close_take)
          taken++;
      end
      repeat (between(0, 3 * CORDIC_CYCLES))
        step(1'b0, 1'b0, 1'b1);
    end
    end_phase();
    if (t4_events < repeats)
      fail($sformatf("T4 case reached %0d times in %0d runs", t4_events, repeats));
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  initial begin
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    random_state ^= word_t'(seed) * 64'hD1B5_4A32_D192_ED03;
    repeat (4) void'(next_random());

    errors       = 0;
    checks       = 0;
    cycle        = 0;
    scan_en      = 1'b0;
    rst          = 1'b1;
    close_take   = 1'b0;
    end_take     = 1'b0;
    vector_valid = 1'b0;
    end_valid    = 1'b0;
    meas_pop     = 1'b0;
    head_held    = 1'b0;
    clear_state();
    apply_reset(4);

    // Full rate, vectors two cycles behind their closes as in the front end
    defaults();
    phase_name  = "full_rate";
    end_percent = 5;
    run_phase(3000);

    // T4: one-beat groups closing in consecutive cycles with every unit busy
    defaults();
    phase_name = "t4_one_beat";
    run_t4(300);

    defaults();
    phase_name = "t4_delay_1_3";
    delay_low  = 1;
    delay_high = 3;
    run_t4(300);

    // Bursts of closes and symbol ends
    defaults();
    phase_name    = "bursts";
    burst_percent = 30;
    burst_low     = 1;
    burst_high    = 12;
    gap_high      = 60;
    end_percent   = 15;
    delay_low     = 1;
    delay_high    = 30;
    pop_percent   = 60;
    run_phase(3000);

    // Random gaps and back pressure
    defaults();
    phase_name    = "random_gaps";
    close_percent = 40;
    end_percent   = 20;
    delay_low     = 1;
    delay_high    = 80;
    pop_percent   = 30;
    run_phase(3000);

    // Head held off until every entry is reserved
    defaults();
    phase_name       = "fifo_full";
    end_percent      = 40;
    delay_low        = 1;
    delay_high       = 10;
    pop_percent      = 80;
    pop_hold_percent = 2;
    pop_hold_high    = 300;
    run_phase(3000);
    if (max_reserved != FIFO_DEPTH)
      fail($sformatf("FIFO filled to %0d entries, not %0d", max_reserved, FIFO_DEPTH));

    // Symbol ends only
    defaults();
    phase_name       = "ends_only";
    end_percent      = 100;
    delay_low        = 1;
    delay_high       = 5;
    pop_percent      = 50;
    pop_hold_percent = 2;
    pop_hold_high    = 100;
    run_phase(1000);
    if (max_reserved != FIFO_DEPTH)
      fail($sformatf("FIFO filled to %0d entries with symbol ends, not %0d", max_reserved, FIFO_DEPTH));

    // Vectors held back, so closes stop at the six places
    defaults();
    phase_name  = "late_vectors";
    delay_low   = 60;
    delay_high  = 200;
    end_percent = 10;
    run_phase(600);
    if (max_unwritten_closes != UNITS * PLACES_PER_UNIT)
      fail($sformatf("at most %0d closes were waiting for their vectors, not %0d",
                     max_unwritten_closes, UNITS * PLACES_PER_UNIT));

    // Number corners and saturation
    defaults();
    phase_name  = "corners";
    data_kind   = DATA_CORNERS;
    end_percent = 5;
    delay_low   = 1;
    delay_high  = 6;
    pop_percent = 70;
    run_phase(2000);

    defaults();
    phase_name  = "saturating";
    data_kind   = DATA_SATURATING;
    delay_low   = 1;
    delay_high  = 6;
    run_phase(300);

    // Resets at random points of the traffic
    defaults();
    phase_name       = "resets";
    close_percent    = 70;
    end_percent      = 15;
    delay_low        = 1;
    delay_high       = 40;
    pop_percent      = 50;
    pop_hold_percent = 1;
    pop_hold_high    = 100;
    reset_percent    = 1;
    run_phase(4000);

    // First take in the first cycle after a reset
    for (int n = 0; n < 20; n++) begin
      defaults();
      phase_name = "after_reset";
      apply_reset(between(1, 3));
      run_phase(between(1, 40));
    end

    if (errors == 0)
      $display("UNIT PASS tororo_pilot_measure seed %0d, %0d cycles", seed, cycle);
    else
      $display("UNIT FAIL tororo_pilot_measure seed %0d, %0d errors", seed, errors);
    $finish;
  end

endmodule
