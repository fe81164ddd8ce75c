// ============================================================================
// tororo_kalman_store_tb.sv : unit testbench of the measurement store
// ============================================================================

`timescale 1ns/1ps

module tororo_kalman_store_tb;
  import tororo_pkg::*;

  // --------------------------------------------------------------------------
  // Sizes
  // --------------------------------------------------------------------------

  localparam int USERS          = 256;
  localparam int II             = KALMAN_II;
  localparam int MAX_ENTRIES    = 1 << 16;
  localparam int MAX_SWEEPS     = 512;
  localparam int RING           = 64;
  localparam int STALL_CYCLES   = 6000;

  // Forward-bank accesses of a user after its issue
  localparam int UPDATE_READ_1  = 17;
  localparam int UPDATE_READ_2  = 39;
  localparam int UPDATE_WRITE   = 48;
  localparam int PREDICT_READ   = 1;
  localparam int PREDICT_WRITE  = 6;

  // Work of a queued sweep and of a stored user in the hold-back rule
  localparam int SWEEP_WORK     = 545;
  localparam int USER_WORK      = 6;
  localparam int HOLD_LAG       = 3;

  // Cycles from a sweep's opening to the store's end_opened pulse
  localparam int END_OPENED_LAG = 2;

  // The store's count sees a write or a pop a cycle after this testbench
  // does, so the rule is judged only where the bounds clear the threshold
  // by two measured users.
  localparam int HOLD_MARGIN    = 2 * USER_WORK;

  // The hold-back threshold is lowered, because the work of two slots stays
  // below the design's value of 3,400 and the rule would only be seen low.
  localparam int HOLD_WORK = 2000;

  // Cycles from a store read taken to its rd_valid, fixed within a run and
  // chosen by the seed (2 to 5) unless the plusarg read_latency sets it
  int read_latency;

  // --------------------------------------------------------------------------
  // Device under test
  // --------------------------------------------------------------------------

  logic                 clk = 1'b0;
  logic                 rst;
  logic                 port_rst;
  logic                 scan_en;
  logic                 in_valid;
  store_entry_t         in_entry;
  logic                 in_credit;
  logic                 hold;
  logic                 saturated;
  logic                 end_opened;
  logic                 head_valid;
  meas_entry_t          head_entry;
  logic                 head_pop;
  logic                 next_valid;
  logic                 next_end;
  logic [USER_W-1:0]    next_user;
  logic [SLOT_W-1:0]    next_slot;
  logic [SYMBOL_W-1:0]  next_symbol;
  logic                 sweep_open;
  logic                 sweep_close;
  logic [8:0]           position;
  logic [8:0]           read_done;
  logic [2:0]           bank_free;
  logic                 acc_valid;
  logic [1:0]           acc_bank;
  logic                 acc_write;
  logic [USER_W-1:0]    acc_user;
  logic [STORE_W-1:0]   acc_wdata;
  logic                 rd_valid;
  logic [STORE_W-1:0]   rd_data;

  always #0.5 clk = ~clk;

  tororo_kalman_store #(
    .HOLD_WORK   (HOLD_WORK)
  ) dut (
    .clk         (clk),
    .rst         (rst),
    .port_rst    (port_rst),
    .scan_en     (scan_en),
    .in_valid    (in_valid),
    .in_entry    (in_entry),
    .in_credit   (in_credit),
    .hold        (hold),
    .saturated   (saturated),
    .end_opened  (end_opened),
    .head_valid  (head_valid),
    .head_entry  (head_entry),
    .head_pop    (head_pop),
    .next_valid  (next_valid),
    .next_end    (next_end),
    .next_user   (next_user),
    .next_slot   (next_slot),
    .next_symbol (next_symbol),
    .sweep_open  (sweep_open),
    .sweep_close (sweep_close),
    .position    (position),
    .read_done   (read_done),
    .bank_free   (bank_free),
    .acc_valid   (acc_valid),
    .acc_bank    (acc_bank),
    .acc_write   (acc_write),
    .acc_user    (acc_user),
    .acc_wdata   (acc_wdata),
    .rd_valid    (rd_valid),
    .rd_data     (rd_data)
  );

  // --------------------------------------------------------------------------
  // Random numbers
  // --------------------------------------------------------------------------

  typedef longint unsigned word_t;

  // xorshift64, so that a seed gives the same run in every simulator
  word_t random_state = 64'h6A09_E667_F3BC_C909;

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
  // Reference CORDIC of release 3.0, pilot chapter section 5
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

  function automatic void reference_vector(input  longint             sum_i,
                                           input  longint             sum_q,
                                           output logic [PHASE_W-1:0] phase,
                                           output logic [MAG_W-1:0]   magnitude,
                                           output bit                 saturated_result);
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
    end

    phase            = PHASE_W'(z & PHASE_MASK);
    magnitude_full   = x <<< shift;
    saturated_result = magnitude_full >= (64'sd1 <<< MAG_W);
    magnitude        = saturated_result ? {MAG_W{1'b1}} : MAG_W'(magnitude_full);
  endfunction

  // --------------------------------------------------------------------------
  // Entries pushed since the last reset, in push order
  // --------------------------------------------------------------------------

  store_entry_t entry_in       [MAX_ENTRIES];
  meas_entry_t  entry_out      [MAX_ENTRIES];
  int           entry_sweep    [MAX_ENTRIES];
  bit           entry_written  [MAX_ENTRIES];
  int           entry_push_cycle[MAX_ENTRIES];

  int pushed;
  int popped;
  int writes;
  int ends_pushed;
  int credits;
  int credits_returned;

  // Planned entries of the estimator, pushed in order as credits allow
  store_entry_t plan_entry [MAX_ENTRIES];
  int           plan_gap   [MAX_ENTRIES];
  int           planned;
  int           plan_next;
  int           gap_left;

  // Tags of the next planned symbol
  int tag_slot;
  int tag_symbol;

  // --------------------------------------------------------------------------
  // Behavioural engine
  // --------------------------------------------------------------------------

  typedef enum int {
    ACCESS_NONE,
    ACCESS_READ,
    ACCESS_READ_LAST,
    ACCESS_WRITE
  } access_e;

  // Reserved forward-bank accesses of the engine, by cycle modulo RING
  access_e ring_kind  [RING];
  int      ring_cycle [RING];
  int      ring_sweep [RING];
  int      ring_user  [RING];

  // Per sweep since the reset: cycle of each user's issue, last read and write
  int      user_issued [MAX_SWEEPS][USERS];
  int      user_read   [MAX_SWEEPS][USERS];
  int      sweep_writes[MAX_SWEEPS];
  bit      sweep_pilotless [MAX_SWEEPS];
  int      sweep_open_at   [MAX_SWEEPS];
  int      end_pulses;
  int      pilotless_opened;

  int      sweeps_opened;
  int      open_sweep;
  int      engine_position;
  int      held_index [2];
  int      held_count;
  int      read_pointer;
  int      read_done_history [32];
  int      discards;
  int      last_close_cycle;

  // Engine settings of a phase
  int      pop_percent;
  int      stall_percent;
  int      busy_percent;
  int      read_done_lag;

  // The engine's access of the current cycle
  int      last_access_cycle = -1;
  access_e last_access_kind;
  int      last_access_sweep;

  // Store reads waiting for their data
  int           rd_due   [RING];
  logic [STORE_W-1:0] rd_word [RING];
  bit           rd_pending [RING];

  // --------------------------------------------------------------------------
  // Forward banks: what each word holds, as the engine and the store wrote it
  // --------------------------------------------------------------------------

  typedef enum int {
    WORD_UNKNOWN,
    WORD_FORWARD,
    WORD_STORE
  } word_kind_e;

  word_kind_e         bank_kind  [3][USERS];
  int                 bank_epoch [3][USERS];
  int                 bank_sweep [3][USERS];
  logic [STORE_W-1:0] bank_data  [3][USERS];

  int epoch;

  // --------------------------------------------------------------------------
  // Checks and figures
  // --------------------------------------------------------------------------

  int seed;
  int cycle;
  int errors;
  int last_progress;

  int max_outstanding;
  int saturated_expected;
  int saturated_pulses;
  int hold_cycles;
  int max_work;
  int longest_wait;
  int work_low_history  [HOLD_LAG + 1];
  int work_high_history [HOLD_LAG + 1];

  bit          head_held;
  bit          skip_wait;
  bit          next_wrong;
  meas_entry_t head_seen;
  int          last_pop_cycle;

  string phase_name;
  int    phase_errors;
  int    phase_resets;
  int    entries_before;
  int    pilotless_before;
  int    sweeps_before;
  bit    check_saturation;

  task automatic fail(string message);
    errors++;
    $display("UNIT FAIL cycle %0d: %s", cycle, message);
    if (errors >= 20) begin
      $display("UNIT FAIL tororo_kalman_store seed %0d, stopped after %0d errors", seed, errors);
      $finish;
    end
  endtask

  // --------------------------------------------------------------------------
  // Planned stimulus
  // --------------------------------------------------------------------------

  typedef enum int {
    DATA_RANDOM,
    DATA_CORNERS,
    DATA_SATURATING
  } data_kind_e;

  data_kind_e data_kind;
  int         gap_low;
  int         gap_high;

  function automatic logic [31:0] random_sum();
    int          width;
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

  function automatic logic [31:0] planned_sum();
    case (data_kind)
      DATA_CORNERS:    return corner_sum();
      DATA_SATURATING: return chance(50) ? 32'h8000_0000 + 32'(below(4096)) : 32'h7FFF_F000 + 32'(below(4096));
      default:         return random_sum();
    endcase
  endfunction

  task automatic plan(store_entry_t entry, int gap);
    if (planned >= MAX_ENTRIES)
      $fatal(1, "plan table full");
    plan_entry[planned] = entry;
    plan_gap[planned]   = gap;
    planned++;
  endtask

  // One symbol: a store for each chosen user in ascending order, then its
  // end. A symbol planned without pilots, or one whose chosen users are none
  // and which draws it, ends with the pilotless flag.
  task automatic plan_symbol(int percent, int gap_fixed);
    store_entry_t entry;
    int           stores;

    stores = 0;
    for (int user = 0; user < USERS; user++) begin
      if (!chance(percent))
        continue;
      stores++;
      entry            = '0;
      entry.user       = USER_W'(user);
      entry.slot       = SLOT_W'(tag_slot);
      entry.symbol     = SYMBOL_W'(tag_symbol);
      entry.sum_i      = planned_sum();
      entry.sum_q      = planned_sum();
      entry.count      = chance(10) ? (chance(50) ? '1 : '0) : COUNT_W'(next_random());
      plan(entry, gap_fixed >= 0 ? gap_fixed : between(gap_low, gap_high));
    end
    entry            = '0;
    entry.symbol_end = 1'b1;
    entry.pilotless  = stores == 0 && (percent == 0 || chance(50));
    entry.slot       = SLOT_W'(tag_slot);
    entry.symbol     = SYMBOL_W'(tag_symbol);
    plan(entry, gap_fixed >= 0 ? gap_fixed : between(gap_low, gap_high));

    tag_symbol++;
    if (tag_symbol == 14) begin
      tag_symbol = 0;
      tag_slot   = (tag_slot + 1) % 20;
    end
  endtask

  // --------------------------------------------------------------------------
  // Bookkeeping
  // --------------------------------------------------------------------------

  task automatic clear_state();
    pushed           = 0;
    popped           = 0;
    writes           = 0;
    ends_pushed      = 0;
    credits          = STORE_PLACES;
    credits_returned = 0;
    planned          = 0;
    plan_next        = 0;
    gap_left         = 0;
    sweeps_opened    = 0;
    open_sweep       = -1;
    engine_position  = 0;
    held_count       = 0;
    read_pointer     = USERS;
    last_close_cycle = -10;
    end_pulses       = 0;
    pilotless_opened = 0;
    head_held        = 1'b0;
    last_pop_cycle   = -10;
    for (int n = 0; n < RING; n++) begin
      ring_kind[n]  = ACCESS_NONE;
      ring_cycle[n] = -1;
      rd_pending[n] = 1'b0;
    end
    for (int n = 0; n < 32; n++)
      read_done_history[n] = USERS;
    for (int n = 0; n <= HOLD_LAG; n++) begin
      work_low_history[n]  = 0;
      work_high_history[n] = 0;
    end
    epoch++;
  endtask

  task automatic clear_sweep(int sweep);
    for (int u = 0; u < USERS; u++) begin
      user_issued[sweep][u] = -1;
      user_read[sweep][u]   = -1;
    end
    sweep_writes[sweep] = 0;
  endtask

  function automatic bit ring_free(int at);
    return ring_cycle[at % RING] != at || ring_kind[at % RING] == ACCESS_NONE;
  endfunction

  task automatic reserve(int at, access_e kind, int sweep, int user);
    ring_kind[at % RING]  = kind;
    ring_cycle[at % RING] = at;
    ring_sweep[at % RING] = sweep;
    ring_user[at % RING]  = user;
  endtask

  // The end entry of a sweep carries the pilotless flag, once it is pushed
  function automatic bit pilotless_end(int sweep);
    for (int n = 0; n < pushed; n++)
      if (entry_sweep[n] == sweep && entry_in[n].symbol_end)
        return entry_in[n].pilotless;
    return 1'b0;
  endfunction

  function automatic bit sweep_written_back(int sweep);
    return sweep < 0 || sweep_writes[sweep] == USERS;
  endfunction

  // Honest read_done of the most recently opened sweep
  function automatic int honest_read_done();
    return sweeps_opened == 0 ? USERS : read_pointer;
  endfunction

  function automatic string describe(int index);
    if (index < 0 || index >= pushed)
      return "none";
    if (entry_in[index].symbol_end)
      return $sformatf("end of slot %0d symbol %0d (sweep %0d)", entry_in[index].slot,
                       entry_in[index].symbol, entry_sweep[index]);
    return $sformatf("user %0d slot %0d symbol %0d (sweep %0d)", entry_in[index].user,
                     entry_in[index].slot, entry_in[index].symbol, entry_sweep[index]);
  endfunction

  // --------------------------------------------------------------------------
  // Work of the hold-back rule, bounded from what the ports show
  // --------------------------------------------------------------------------

  // The store's slots are the two oldest sweeps not closed. The high bound
  // counts every pushed store of those sweeps, the low bound only those that
  // were written, and a slot only when it is open or holds a written store.
  task automatic work_bounds(output int work_low, output int work_high);
    int  first_sweep;
    bit  recorded_low [2];
    bit  recorded_high [2];
    int  stores_low;
    int  stores_high;

    first_sweep = sweeps_opened - (open_sweep >= 0 ? 1 : 0);
    recorded_low  = '{0, 0};
    recorded_high = '{0, 0};
    stores_low  = 0;
    stores_high = 0;
    for (int n = popped; n < pushed; n++) begin
      int slot;
      slot = entry_sweep[n] - first_sweep;
      if (slot < 0 || slot > 1)
        continue;
      recorded_high[slot] = 1'b1;
      if (!entry_in[n].symbol_end) begin
        stores_high++;
        if (entry_written[n]) begin
          stores_low++;
          recorded_low[slot] = 1'b1;
        end
      end
    end
    if (open_sweep >= 0)
      recorded_low[0] = 1'b1;

    work_low  = USER_WORK * stores_low;
    work_high = USER_WORK * stores_high;
    for (int slot = 0; slot < 2; slot++) begin
      int sweep_work;
      sweep_work = SWEEP_WORK;
      if (slot == 0 && open_sweep >= 0)
        sweep_work = SWEEP_WORK - 2 * engine_position;
      if (recorded_low[slot])
        work_low += sweep_work;
      if (recorded_high[slot] || (slot == 0 && open_sweep >= 0))
        work_high += sweep_work;
    end
  endtask

  // --------------------------------------------------------------------------
  // Store accesses of one cycle
  // --------------------------------------------------------------------------

  task automatic store_access(bit [2:0] free_now);
    int bank;
    int user;

    if (acc_valid !== 1'b1)
      return;
    if ($isunknown({acc_bank, acc_write, acc_user})) begin
      fail("store access with an unknown bank, direction or user");
      return;
    end
    bank = int'(acc_bank);
    user = int'(acc_user);
    if (bank > 2) begin
      fail($sformatf("store access to bank %0d", bank));
      return;
    end
    if (!free_now[bank])
      fail($sformatf("store %s of bank %0d word %0d in a cycle the engine holds the bank",
                     acc_write ? "write" : "read", bank, user));

    if (acc_write) begin
      int match;
      int sweep;

      // The buffered store it writes: the oldest unwritten store of that
      // user whose sweep uses this bank.
      match = -1;
      for (int n = 0; n < pushed; n++) begin
        if (!entry_in[n].symbol_end && !entry_written[n] && int'(entry_in[n].user) == user &&
            entry_sweep[n] % 3 == bank) begin
          match = n;
          break;
        end
      end
      if (match < 0) begin
        fail($sformatf("store write of bank %0d word %0d matches no buffered store", bank, user));
        return;
      end
      sweep = entry_sweep[match];
      if (acc_wdata !== {entry_in[match].sum_i, entry_in[match].sum_q, entry_in[match].count})
        fail($sformatf("store write of %s: data %020h, expected %020h", describe(match), acc_wdata,
                       {entry_in[match].sum_i, entry_in[match].sum_q, entry_in[match].count}));

      // Sweep k-1 must have read word u of this bank, and read_done must
      // have said so.
      if (sweep > 0 && (user_read[sweep - 1][user] < 0 || user_read[sweep - 1][user] >= cycle))
        fail($sformatf("store write of %s before sweep %0d read word %0d of bank %0d",
                       describe(match), sweep - 1, user, bank));
      if (sweep > 0 && sweep - 1 == sweeps_opened - 1 && int'(read_done) <= user)
        fail($sformatf("store write of %s with read_done %0d of sweep %0d",
                       describe(match), read_done, sweep - 1));
      if (sweep > sweeps_opened)
        fail($sformatf("store write of %s for a slot two sweeps ahead of the last opened", describe(match)));

      // The sweep of the store must not have passed the user.
      if (sweep < sweeps_opened && user_issued[sweep][user] >= 0)
        fail($sformatf("store write of %s after its sweep issued the user", describe(match)));

      entry_written[match]    = 1'b1;
      writes++;
      if (cycle - entry_push_cycle[match] > longest_wait)
        longest_wait = cycle - entry_push_cycle[match];
      last_progress           = cycle;
      bank_kind[bank][user]   = WORD_STORE;
      bank_epoch[bank][user]  = epoch;
      bank_sweep[bank][user]  = sweep;
      bank_data[bank][user]   = acc_wdata;
    end else begin
      logic [STORE_W-1:0] word;

      word = STORE_W'({next_random(), next_random()});
      if (bank_kind[bank][user] == WORD_STORE && bank_epoch[bank][user] == epoch) begin
        word = bank_data[bank][user];
      end else if (bank_kind[bank][user] == WORD_FORWARD && bank_epoch[bank][user] == epoch) begin
        fail($sformatf("store read of bank %0d word %0d after sweep %0d wrote its forward word",
                       bank, user, bank_sweep[bank][user]));
        word = '0;
      end else begin
        fail($sformatf("store read of bank %0d word %0d, which no store has written since the reset",
                       bank, user));
      end
      if (rd_pending[(cycle + read_latency) % RING])
        $fatal(1, "read ring full");
      rd_pending[(cycle + read_latency) % RING] = 1'b1;
      rd_due[(cycle + read_latency) % RING]     = cycle + read_latency;
      rd_word[(cycle + read_latency) % RING]    = word;
    end
  endtask

  // --------------------------------------------------------------------------
  // Engine accesses of one cycle
  // --------------------------------------------------------------------------

  task automatic engine_access();
    int      at;
    access_e kind;
    int      sweep;
    int      user;

    at = cycle % RING;
    if (ring_cycle[at] != cycle || ring_kind[at] == ACCESS_NONE)
      return;
    kind  = ring_kind[at];
    sweep = ring_sweep[at];
    user  = ring_user[at];
    ring_kind[at] = ACCESS_NONE;
    last_access_cycle = cycle;
    last_access_kind  = kind;
    last_access_sweep = sweep;

    if (kind == ACCESS_WRITE) begin
      bank_kind[sweep % 3][user]  = WORD_FORWARD;
      bank_epoch[sweep % 3][user] = epoch;
      bank_sweep[sweep % 3][user] = sweep;
      sweep_writes[sweep]++;
      return;
    end

    // Reads of k-1 and k-2 must find the forward words of those sweeps.
    for (int back = 1; back <= 2; back++) begin
      int bank;
      bank = (sweep - back + 3 * MAX_SWEEPS) % 3;
      if (sweep - back >= 0 && bank_kind[bank][user] == WORD_STORE && bank_epoch[bank][user] == epoch)
        fail($sformatf("sweep %0d read word %0d of bank %0d (sweep %0d) after a store of sweep %0d overwrote it",
                       sweep, user, bank, sweep - back, bank_sweep[bank][user]));
    end
    if (kind == ACCESS_READ_LAST)
      user_read[sweep][user] = cycle;
  endtask

  // --------------------------------------------------------------------------
  // Engine decisions of one cycle
  // --------------------------------------------------------------------------

  bit sampled_head_valid;
  bit sampled_next_valid;
  bit sampled_next_end;
  int sampled_next_user;
  int sampled_next_slot;
  int sampled_next_symbol;

  task automatic engine_decide(output bit pop_now, output bit close_now);
    bit stalled;

    pop_now   = 1'b0;
    close_now = 1'b0;
    stalled   = chance(stall_percent);

    // Sweep open: from the held entry, or from next_* while nothing is held
    if (open_sweep < 0 && !stalled && sweep_written_back(sweeps_opened - 1) && cycle > last_close_cycle + 1 &&
        (held_count > 0 || sampled_next_valid)) begin
      int index;
      int tags_slot;
      int tags_symbol;

      if (sweeps_opened >= MAX_SWEEPS)
        $fatal(1, "sweep table full");
      index       = held_count > 0 ? held_index[0] : popped;
      tags_slot   = held_count > 0 ? int'(entry_in[index].slot)   : sampled_next_slot;
      tags_symbol = held_count > 0 ? int'(entry_in[index].symbol) : sampled_next_symbol;
      if (index >= pushed || entry_sweep[index] != sweeps_opened)
        fail($sformatf("sweep %0d would open on %s", sweeps_opened, describe(index)));
      else if (tags_slot != int'(entry_in[index].slot) || tags_symbol != int'(entry_in[index].symbol))
        fail($sformatf("sweep %0d opens with tags slot %0d symbol %0d, expected those of %s",
                       sweeps_opened, tags_slot, tags_symbol, describe(index)));
      clear_sweep(sweeps_opened);
      sweep_pilotless[sweeps_opened] = pilotless_end(sweeps_opened);
      sweep_open_at[sweeps_opened]   = cycle;
      open_sweep      = sweeps_opened;
      sweeps_opened++;
      engine_position = 0;
      read_pointer    = 0;
      for (int n = 0; n < 32; n++)
        read_done_history[n] = 0;
    end else if (open_sweep >= 0 && engine_position < USERS && !stalled) begin
      bit known;
      bit measured_here;
      bit below_here;

      known         = 1'b0;
      measured_here = 1'b0;
      below_here    = 1'b0;
      if (held_count > 0) begin
        known = 1'b1;
        if (!entry_in[held_index[0]].symbol_end) begin
          measured_here = int'(entry_in[held_index[0]].user) == engine_position;
          below_here    = int'(entry_in[held_index[0]].user) < engine_position;
        end
      end else if (sampled_next_valid) begin
        known = !(!sampled_next_end && sampled_next_user <= engine_position);
      end

      if (below_here) begin
        discards++;
        held_index[0] = held_index[1];
        held_count--;
      end else if (measured_here) begin
        if (cycle % II == 0 && ring_free(cycle + UPDATE_READ_1) && ring_free(cycle + UPDATE_READ_2) &&
            ring_free(cycle + UPDATE_WRITE)) begin
          reserve(cycle + UPDATE_READ_1, ACCESS_READ,      open_sweep, engine_position);
          reserve(cycle + UPDATE_READ_2, ACCESS_READ_LAST, open_sweep, engine_position);
          reserve(cycle + UPDATE_WRITE,  ACCESS_WRITE,     open_sweep, engine_position);
          user_issued[open_sweep][engine_position] = cycle;
          engine_position++;
          held_index[0] = held_index[1];
          held_count--;
        end
      end else if (known) begin
        if (ring_free(cycle + PREDICT_READ) && ring_free(cycle + PREDICT_WRITE)) begin
          reserve(cycle + PREDICT_READ,  ACCESS_READ_LAST, open_sweep, engine_position);
          reserve(cycle + PREDICT_WRITE, ACCESS_WRITE,     open_sweep, engine_position);
          user_issued[open_sweep][engine_position] = cycle;
          engine_position++;
        end
      end
    end else if (open_sweep >= 0 && engine_position == USERS && held_count > 0 && !stalled) begin
      int index;
      index = held_index[0];
      if (!entry_in[index].symbol_end) begin
        discards++;
      end else begin
        if (entry_sweep[index] != open_sweep)
          fail($sformatf("sweep %0d closed by %s", open_sweep, describe(index)));
        close_now  = 1'b1;
        open_sweep = -1;
        last_close_cycle = cycle;
      end
      held_index[0] = held_index[1];
      held_count--;
    end

    // Pop into the held registers
    if (sampled_head_valid && held_count < 2 && chance(pop_percent)) begin
      pop_now = 1'b1;
      held_index[held_count] = popped;
      held_count++;
    end
  endtask

  // --------------------------------------------------------------------------
  // One cycle
  // --------------------------------------------------------------------------

  task automatic step();
    bit       pop_now;
    bit       close_now;
    bit       push_now;
    bit [2:0] free_now;
    int       work_low;
    int       work_high;

    if (!skip_wait) begin
      @(negedge clk);
      cycle++;
    end
    skip_wait = 1'b0;

    // Head and next entry
    sampled_head_valid  = head_valid === 1'b1;
    sampled_next_valid  = next_valid === 1'b1;
    sampled_next_end    = next_end === 1'b1;
    sampled_next_user   = int'(next_user);
    sampled_next_slot   = int'(next_slot);
    sampled_next_symbol = int'(next_symbol);

    if (head_held && (head_valid !== 1'b1 || head_entry !== head_seen))
      fail("head changed or fell while it was not popped");
    if (sampled_head_valid && popped >= pushed)
      fail($sformatf("head valid with %0d entries pushed and %0d popped", pushed, popped));
    if ($isunknown(head_valid) || $isunknown(next_valid))
      fail("head_valid or next_valid unknown");

    if (sampled_next_valid) begin
      int oldest;
      bit match_now;
      bit match_before;

      oldest       = popped;
      match_now    = oldest < pushed && sampled_next_end == entry_in[oldest].symbol_end &&
                     (sampled_next_end || sampled_next_user == int'(entry_in[oldest].user)) &&
                     sampled_next_slot == int'(entry_in[oldest].slot) &&
                     sampled_next_symbol == int'(entry_in[oldest].symbol);
      match_before = last_pop_cycle == cycle - 1 && oldest > 0 &&
                     sampled_next_end == entry_in[oldest - 1].symbol_end &&
                     (sampled_next_end || sampled_next_user == int'(entry_in[oldest - 1].user)) &&
                     sampled_next_slot == int'(entry_in[oldest - 1].slot) &&
                     sampled_next_symbol == int'(entry_in[oldest - 1].symbol);
      // A wrong identity is reported once for each run of cycles that
      // show it.
      if (!match_now && !match_before && !next_wrong)
        fail($sformatf("next shows end %0b user %0d slot %0d symbol %0d, the oldest entry not popped is %s",
                       sampled_next_end, sampled_next_user, sampled_next_slot, sampled_next_symbol,
                       describe(oldest)));
      next_wrong = !match_now && !match_before;
    end else begin
      next_wrong = 1'b0;
    end
    if (sampled_head_valid && !sampled_next_valid)
      fail("head valid while next_valid is low");

    // Engine
    engine_access();
    engine_decide(pop_now, close_now);

    if (pop_now) begin
      if (popped >= pushed) begin
        fail("entry popped that was never pushed");
      end else if (entry_in[popped].symbol_end || entry_written[popped] || head_entry.symbol_end) begin
        if (head_entry !== entry_out[popped])
          fail($sformatf("entry %0d: got end %0b user %0d slot %0d symbol %0d phase %06h magnitude %08h count %0d, expected end %0b user %0d slot %0d symbol %0d phase %06h magnitude %08h count %0d",
                         popped, head_entry.symbol_end, head_entry.user, head_entry.slot, head_entry.symbol,
                         head_entry.phase, head_entry.magnitude, head_entry.count,
                         entry_out[popped].symbol_end, entry_out[popped].user, entry_out[popped].slot,
                         entry_out[popped].symbol, entry_out[popped].phase, entry_out[popped].magnitude,
                         entry_out[popped].count));
      end else begin
        fail($sformatf("entry %0d (%s) at the head before its store was written", popped, describe(popped)));
      end
      popped++;
      last_pop_cycle = cycle;
      last_progress  = cycle;
    end
    head_held = sampled_head_valid && !pop_now;
    head_seen = head_entry;

    // Estimator: push the next planned entry while a credit is held
    push_now = 1'b0;
    if (gap_left > 0)
      gap_left--;
    if (plan_next < planned && gap_left == 0 && credits > 0) begin
      push_now = 1'b1;
      entry_in[pushed] = plan_entry[plan_next];
      entry_sweep[pushed]   = ends_pushed;
      entry_written[pushed] = 1'b0;
      entry_push_cycle[pushed] = cycle;
      if (plan_entry[plan_next].symbol_end) begin
        entry_out[pushed]            = '0;
        entry_out[pushed].symbol_end = 1'b1;
        entry_out[pushed].slot       = plan_entry[plan_next].slot;
        entry_out[pushed].symbol     = plan_entry[plan_next].symbol;
        ends_pushed++;
      end else begin
        logic [PHASE_W-1:0] phase;
        logic [MAG_W-1:0]   magnitude;
        bit                 saturates;

        reference_vector(longint'($signed(plan_entry[plan_next].sum_i)),
                         longint'($signed(plan_entry[plan_next].sum_q)), phase, magnitude, saturates);
        entry_out[pushed].symbol_end = 1'b0;
        entry_out[pushed].user       = plan_entry[plan_next].user;
        entry_out[pushed].slot       = plan_entry[plan_next].slot;
        entry_out[pushed].symbol     = plan_entry[plan_next].symbol;
        entry_out[pushed].phase      = phase;
        entry_out[pushed].magnitude  = magnitude;
        entry_out[pushed].count      = plan_entry[plan_next].count;
        if (saturates)
          saturated_expected++;
      end
      pushed++;
      plan_next++;
      credits--;
      if (plan_next < planned)
        gap_left = plan_gap[plan_next];
      last_progress = cycle;
      if (pushed >= MAX_ENTRIES)
        $fatal(1, "entry table full");
    end
    in_valid <= push_now;
    in_entry <= push_now ? entry_in[pushed - 1] : store_entry_t'({next_random(), next_random()});

    // Engine outputs
    head_pop    <= pop_now;
    sweep_open  <= open_sweep >= 0 || close_now;
    sweep_close <= close_now;
    position    <= 9'(engine_position);
    for (int n = 31; n > 0; n--)
      read_done_history[n] = read_done_history[n - 1];
    while (sweeps_opened > 0) begin
      int last;
      last = sweeps_opened - 1;
      if (read_pointer < USERS && user_read[last][read_pointer] >= 0 && user_read[last][read_pointer] < cycle)
        read_pointer++;
      else
        break;
    end
    read_done_history[0] = honest_read_done();
    read_done <= 9'(read_done_history[read_done_lag]);

    free_now = engine_banks_free();
    for (int b = 0; b < 3; b++)
      if (chance(busy_percent))
        free_now[b] = 1'b0;
    bank_free <= free_now;

    // Read data of earlier store reads
    rd_valid <= 1'b0;
    rd_data  <= STORE_W'({next_random(), next_random()});
    if (rd_pending[cycle % RING] && rd_due[cycle % RING] == cycle) begin
      rd_valid <= 1'b1;
      rd_data  <= rd_word[cycle % RING];
      rd_pending[cycle % RING] = 1'b0;
    end

    // Outputs of this cycle that may follow the inputs
    #0.3;
    if (in_credit === 1'b1) begin
      credits++;
      credits_returned++;
      if (credits > STORE_PLACES)
        fail($sformatf("%0d credits held, more than the %0d places", credits, STORE_PLACES));
    end
    if (saturated === 1'b1)
      saturated_pulses++;
    judge_end_opened();
    store_access(free_now);

    // A credit comes back only for an entry that left the buffer. Every plan
    // keeps users ascending within a symbol, so no entry is a discard.
    if (credits_returned > writes + ends_pushed)
      fail($sformatf("%0d credits returned for %0d writes and %0d symbol ends",
                     credits_returned, writes, ends_pushed));
    if (pushed - credits_returned > max_outstanding)
      max_outstanding = pushed - credits_returned;

    // Hold-back rule, judged only where the bounds agree for HOLD_LAG cycles
    work_bounds(work_low, work_high);
    for (int n = HOLD_LAG; n > 0; n--) begin
      work_low_history[n]  = work_low_history[n - 1];
      work_high_history[n] = work_high_history[n - 1];
    end
    work_low_history[0]  = work_low;
    work_high_history[0] = work_high;
    if (work_high > max_work)
      max_work = work_high;
    if (hold === 1'b1) begin
      int highest;
      hold_cycles++;
      highest = 0;
      for (int n = 0; n <= HOLD_LAG; n++)
        if (work_high_history[n] > highest)
          highest = work_high_history[n];
      if (highest < HOLD_WORK - HOLD_MARGIN)
        fail($sformatf("hold high with the work at most %0d", highest));
    end else begin
      int lowest;
      lowest = work_low_history[0];
      for (int n = 1; n <= HOLD_LAG; n++)
        if (work_low_history[n] < lowest)
          lowest = work_low_history[n];
      if (lowest >= HOLD_WORK + HOLD_MARGIN)
        fail($sformatf("hold low with the work at least %0d", lowest));
      if ($isunknown(hold))
        fail("hold unknown");
    end

    if (cycle - last_progress > STALL_CYCLES) begin
      $display("UNIT FAIL cycle %0d: no push, pop or write in %0d cycles (pushed %0d, written %0d, popped %0d, oldest %s, open sweep %0d at user %0d, %0d held, head %0b, next %0b, credits %0d)",
               cycle, STALL_CYCLES, pushed, writes, popped, describe(popped), open_sweep, engine_position,
               held_count, head_valid, next_valid, credits);
      $display("  sweeps opened %0d, writes of the last %0d, held %s", sweeps_opened, sweeps_opened > 0 ? sweep_writes[sweeps_opened - 1] : -1, describe(held_index[0]));
      $display("UNIT FAIL tororo_kalman_store seed %0d, stopped at a stall", seed);
      $finish;
    end
  endtask

  // end_opened pulses once for each opened sweep of a pilot-less symbol,
  // within END_OPENED_LAG cycles of its opening, and never for another.
  task automatic judge_end_opened();
    int last;

    last = sweeps_opened - 1;
    if (last >= 0 && sweep_pilotless[last] && cycle == sweep_open_at[last] + END_OPENED_LAG + 1)
      pilotless_opened++;
    if (end_opened === 1'b1) begin
      end_pulses++;
      if (last < 0 || !sweep_pilotless[last] || cycle > sweep_open_at[last] + END_OPENED_LAG ||
          end_pulses > pilotless_opened + 1)
        fail($sformatf("end_opened with %s", last < 0 ? "no sweep opened" :
                       $sformatf("sweep %0d opened at cycle %0d, pilotless %0b, %0d pulses for %0d such sweeps",
                                 last, sweep_open_at[last], sweep_pilotless[last], end_pulses, pilotless_opened)));
    end
    if (last >= 0 && sweep_pilotless[last] && cycle == sweep_open_at[last] + END_OPENED_LAG + 1 &&
        end_pulses != pilotless_opened)
      fail($sformatf("%0d end_opened pulses by %0d cycles after sweep %0d of a pilot-less symbol opened, expected %0d",
                     end_pulses, END_OPENED_LAG, last, pilotless_opened));
  endtask

  function automatic bit traffic_left();
    return plan_next < planned || popped < pushed || open_sweep >= 0 || held_count > 0;
  endfunction

  function automatic bit [2:0] engine_banks_free();
    bit [2:0] free_banks;

    free_banks = 3'b111;
    if (last_access_cycle == cycle) begin
      if (last_access_kind == ACCESS_WRITE) begin
        free_banks[last_access_sweep % 3] = 1'b0;
      end else begin
        free_banks[(last_access_sweep + 2) % 3] = 1'b0;
        free_banks[(last_access_sweep + 1) % 3] = 1'b0;
      end
    end
    return free_banks;
  endfunction

  // --------------------------------------------------------------------------
  // Reset
  // --------------------------------------------------------------------------

  task automatic apply_reset(int length);
    @(negedge clk);
    cycle++;
    rst         <= 1'b1;
    port_rst    <= 1'b1;
    in_valid    <= 1'b0;
    head_pop    <= 1'b0;
    sweep_open  <= 1'b0;
    sweep_close <= 1'b0;
    position    <= '0;
    read_done   <= 9'(USERS);
    bank_free   <= 3'b111;
    rd_valid    <= 1'b0;
    repeat (length) begin
      #0.3;
      if (acc_valid === 1'b1)
        fail("store access during reset");
      @(negedge clk);
      cycle++;
    end
    // The reset ends at this edge, so the next step drives the first cycle
    // after it without waiting.
    rst      <= 1'b0;
    port_rst <= 1'b0;
    phase_resets++;
    entries_before   += pushed;
    sweeps_before    += sweeps_opened;
    pilotless_before += pilotless_opened;
    clear_state();
    last_progress = cycle;
    skip_wait     = 1'b1;
  endtask

  // --------------------------------------------------------------------------
  // Phases
  // --------------------------------------------------------------------------

  task automatic defaults();
    pop_percent      = 100;
    stall_percent    = 0;
    busy_percent     = 0;
    read_done_lag    = 0;
    gap_low          = 3;
    gap_high         = 3;
    data_kind        = DATA_RANDOM;
    check_saturation = 1'b1;
  endtask

  task automatic begin_phase(string name);
    phase_name         = name;
    phase_errors       = errors;
    max_outstanding    = 0;
    saturated_expected = 0;
    saturated_pulses   = 0;
    hold_cycles        = 0;
    max_work           = 0;
    longest_wait       = 0;
    discards           = 0;
    phase_resets       = 0;
    entries_before     = -pushed;
    sweeps_before      = -sweeps_opened;
    pilotless_before   = -pilotless_opened;
  endtask

  // Every planned entry goes in and out, and every sweep closes.
  task automatic end_phase();
    while (traffic_left())
      step();
    repeat (60)
      step();
    if (head_valid === 1'b1 || next_valid === 1'b1)
      fail("head or next valid after every entry was popped");
    if (credits != STORE_PLACES)
      fail($sformatf("%0d credits back after the phase, not %0d", credits, STORE_PLACES));
    if (discards != 0)
      fail($sformatf("%0d entries discarded by the engine", discards));
    if (check_saturation) begin
      if (saturated_expected == 0 && saturated_pulses != 0)
        fail($sformatf("%0d saturated pulses without a saturated result", saturated_pulses));
      if (saturated_expected > 0 && (saturated_pulses == 0 || saturated_pulses > saturated_expected))
        fail($sformatf("%0d saturated pulses for %0d saturated results", saturated_pulses, saturated_expected));
    end
    $display("UNIT PHASE %-17s entries %6d  sweeps %4d  pilot-less %3d  resets %3d  max outstanding %0d  longest write wait %5d  max work %5d  hold cycles %6d  saturated %4d/%4d  cycle %8d  %s",
             phase_name, entries_before + pushed, sweeps_before + sweeps_opened, pilotless_before + pilotless_opened,
             phase_resets, max_outstanding, longest_wait, max_work, hold_cycles,
             saturated_pulses, saturated_expected, cycle, errors == phase_errors ? "pass" : "FAIL");
  endtask

  // Resets at random points, each followed by a plan of its own
  task automatic run_with_resets(int symbols, int reset_percent_mille);
    for (int n = 0; n < symbols; n++)
      plan_symbol(chance(25) ? 0 : between(0, 100), -1);
    while (traffic_left()) begin
      if (below(1000) < reset_percent_mille) begin
        apply_reset(between(1, 4));
        for (int k = 0; k < 2; k++)
          plan_symbol(between(0, 60), -1);
      end
      step();
    end
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  initial begin
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    read_latency = 2 + seed % 4;
    void'($value$plusargs("read_latency=%d", read_latency));
    random_state ^= word_t'(seed) * 64'hD1B5_4A32_D192_ED03;
    repeat (4) void'(next_random());

    errors      = 0;
    cycle       = 0;
    epoch       = 0;
    tag_slot    = 0;
    tag_symbol  = 0;
    scan_en     = 1'b0;
    rst         = 1'b1;
    port_rst    = 1'b1;
    in_valid    = 1'b0;
    in_entry    = '0;
    head_pop    = 1'b0;
    sweep_open  = 1'b0;
    sweep_close = 1'b0;
    position    = '0;
    read_done   = 9'(USERS);
    bank_free   = 3'b111;
    rd_valid    = 1'b0;
    rd_data     = '0;
    for (int b = 0; b < 3; b++)
      for (int u = 0; u < USERS; u++)
        bank_kind[b][u] = WORD_UNKNOWN;
    defaults();
    clear_state();
    apply_reset(4);

    // Dense symbols at one store every 3 cycles, engine free
    defaults();
    begin_phase("dense");
    for (int n = 0; n < 4; n++)
      plan_symbol(100, 3);
    end_phase();

    // Five pilot-less symbols queued, then a dense symbol whose stores wait
    // for sweep k-1 behind them
    defaults();
    begin_phase("pilotless_queue");
    for (int n = 0; n < 5; n++)
      plan_symbol(0, 1);
    plan_symbol(100, 3);
    plan_symbol(50, 3);
    end_phase();
    if (max_outstanding != STORE_PLACES)
      fail($sformatf("at most %0d entries outstanding behind the queued sweeps, not %0d",
                     max_outstanding, STORE_PLACES));

    // Random density, gaps, pops, busy banks and late read_done
    defaults();
    begin_phase("random");
    gap_low       = 1;
    gap_high      = 12;
    pop_percent   = 50;
    stall_percent = 10;
    busy_percent  = 20;
    read_done_lag = between(0, 20);
    for (int n = 0; n < 24; n++)
      plan_symbol(chance(25) ? 0 : between(0, 100), -1);
    end_phase();

    // Engine held back so that measurements pile up in both slots
    defaults();
    begin_phase("slow_engine");
    gap_low       = 1;
    gap_high      = 2;
    pop_percent   = 5;
    stall_percent = 60;
    for (int n = 0; n < 6; n++)
      plan_symbol(100, -1);
    end_phase();

    // Number corners and saturating sums
    defaults();
    begin_phase("corners");
    data_kind   = DATA_CORNERS;
    gap_low     = 1;
    gap_high    = 4;
    pop_percent = 70;
    for (int n = 0; n < 6; n++)
      plan_symbol(60, -1);
    end_phase();

    defaults();
    begin_phase("saturating");
    data_kind = DATA_SATURATING;
    for (int n = 0; n < 2; n++)
      plan_symbol(40, -1);
    end_phase();

    // A full symbol written, then a reset before the engine takes it: no
    // store of it may come out of the sparse symbols after the reset.
    defaults();
    begin_phase("stale_after_reset");
    check_saturation = 1'b0;
    for (int n = 0; n < 8; n++) begin
      int target;
      stall_percent = 100;
      plan_symbol(100, 1);
      plan_symbol(100, 1);
      target = between(1, 255);
      while (writes < target)
        step();
      apply_reset(between(1, 4));
      stall_percent = 0;
      plan_symbol(between(0, 10), -1);
      plan_symbol(between(0, 10), -1);
      while (traffic_left())
        step();
    end
    end_phase();

    // Resets in the middle of the traffic
    defaults();
    begin_phase("resets");
    check_saturation = 1'b0;
    gap_low       = 1;
    gap_high      = 6;
    pop_percent   = 60;
    busy_percent  = 10;
    run_with_resets(12, 2);
    end_phase();

    // An entry in the first cycle after a reset
    defaults();
    begin_phase("after_reset");
    check_saturation = 1'b0;
    gap_low  = 0;
    gap_high = 2;
    for (int n = 0; n < 20; n++) begin
      apply_reset(between(1, 3));
      plan_symbol(between(0, 20), -1);
      while (traffic_left())
        step();
    end
    end_phase();

    if (errors == 0)
      $display("UNIT PASS tororo_kalman_store seed %0d, %0d cycles", seed, cycle);
    else
      $display("UNIT FAIL tororo_kalman_store seed %0d, %0d errors", seed, errors);
    $finish;
  end

endmodule
