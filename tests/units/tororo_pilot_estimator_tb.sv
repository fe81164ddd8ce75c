// ============================================================================
// tororo_pilot_estimator_tb.sv : queue boundaries of the pilot phase estimator
// ============================================================================

`timescale 1ns/1ps

module tororo_pilot_estimator_tb;
  import tororo_pkg::*;

  // --------------------------------------------------------------------------
  // Sizes of the estimator
  // --------------------------------------------------------------------------

  localparam int BEAT_QUEUE       = 24;
  localparam int STORE_DEPTH      = 32;
  localparam int STORE_HELD       = STORE_DEPTH + STORE_PLACES;
  localparam int DESCRIPTOR_QUEUE = 8;
  localparam int LATENCY_HIGH     = 10;
  localparam int MAX_BEATS        = 1 << 16;
  localparam int MAX_ENTRIES      = 1 << 14;

  // Cycles that a free queue entry may take to show at pilot_tready
  localparam int READY_LAG        = 3;

  // --------------------------------------------------------------------------
  // Device under test
  // --------------------------------------------------------------------------

  logic                clk = 1'b0;
  logic                port_rst;
  logic                rst;
  logic                scan_en;
  logic                pilot_tvalid;
  logic                pilot_tready;
  logic                pilot_tlast;
  logic [63:0]         pilot_tdata;
  logic [7:0]          pilot_tkeep;
  logic [USER_W-1:0]   pilot_user;
  logic [SYMBOL_W-1:0] pilot_symbol;
  logic [SLOT_W-1:0]   pilot_slot;
  logic                strobe_pulse;
  logic                desc_req_valid;
  logic [USER_W-1:0]   desc_req_user;
  logic                desc_req_ready;
  logic                desc_rsp_valid;
  logic [DESC_W-1:0]   desc_rsp_data;
  logic                store_valid;
  store_entry_t        store_entry;
  logic                store_credit;
  logic                store_hold;
  logic                store_saturated;
  logic                store_end_opened;
  logic                meas_valid;
  meas_entry_t         meas_entry;
  logic                meas_pilotless;
  logic                meas_pop;
  logic [STATUS_W-1:0] pilot_status;

  always #0.5 clk = ~clk;

  tororo_pilot dut (
    .clk            (clk),
    .port_rst       (port_rst),
    .rst            (rst),
    .scan_en        (scan_en),
    .pilot_tvalid   (pilot_tvalid),
    .pilot_tready   (pilot_tready),
    .pilot_tlast    (pilot_tlast),
    .pilot_tdata    (pilot_tdata),
    .pilot_tkeep    (pilot_tkeep),
    .pilot_user     (pilot_user),
    .pilot_symbol   (pilot_symbol),
    .pilot_slot     (pilot_slot),
    .strobe_pulse   (strobe_pulse),
    .desc_req_valid (desc_req_valid),
    .desc_req_user  (desc_req_user),
    .desc_req_ready (desc_req_ready),
    .desc_rsp_valid (desc_rsp_valid),
    .desc_rsp_data  (desc_rsp_data),
    .store_valid     (store_valid),
    .store_entry     (store_entry),
    .store_credit    (store_credit),
    .store_hold      (store_hold),
    .store_saturated  (store_saturated),
    .store_end_opened (store_end_opened),
    .pilot_status     (pilot_status)
  );

  // The store gives credits back and hands the entries on in order, with
  // phase and magnitude formed from the sums.
  tororo_pilot_store_model u_store (
    .clk             (clk),
    .rst             (rst),
    .store_valid     (store_valid),
    .store_entry     (store_entry),
    .store_credit    (store_credit),
    .store_hold      (store_hold),
    .store_saturated  (store_saturated),
    .store_end_opened (store_end_opened),
    .meas_valid       (meas_valid),
    .meas_entry       (meas_entry),
    .meas_pilotless   (meas_pilotless),
    .meas_pop         (meas_pop)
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
  // Descriptors
  // --------------------------------------------------------------------------

  logic [DESC_W-1:0] descriptor [256];
  bit                tracked    [256];

  function automatic logic [DESC_W-1:0] make_descriptor(bit valid);
    logic [DESC_W-1:0] word;

    word        = '0;
    word[8:0]   = 9'(below(400));
    word[24:9]  = 16'(next_random());
    word[25]    = 1'(below(2));
    word[28:26] = 3'(below(8));
    word[48:35] = 14'h3FFF;
    word[49]    = valid;
    word[52:50] = 3'(below(4));
    return word;
  endfunction

  task automatic make_descriptors(int invalid_percent);
    for (int u = 0; u < 256; u++) begin
      tracked[u]    = !chance(invalid_percent);
      descriptor[u] = make_descriptor(tracked[u]);
    end
  endtask

  // --------------------------------------------------------------------------
  // Stimulus: symbols of groups in ascending user order
  // --------------------------------------------------------------------------

  logic [63:0]         beat_data   [MAX_BEATS];
  logic [7:0]          beat_keep   [MAX_BEATS];
  logic [USER_W-1:0]   beat_user   [MAX_BEATS];
  logic [SLOT_W-1:0]   beat_slot   [MAX_BEATS];
  logic [SYMBOL_W-1:0] beat_symbol [MAX_BEATS];
  bit                  beat_last   [MAX_BEATS];

  meas_entry_t expected [MAX_ENTRIES];
  int          entry_last_beat [MAX_ENTRIES];
  int          beat_count;
  int          entry_count;
  int          drops_expected;
  int          next_slot;
  int          next_symbol;

  function automatic logic [7:0] random_keep(bit first);
    logic [7:0] keep;

    keep[3:0] = first || chance(85) ? 4'hF : 4'h0;
    keep[7:4] = chance(85) ? 4'hF : 4'h0;
    return keep;
  endfunction

  int pair_percent;

  // One group; a dropped group gives no entry and one count.
  task automatic add_group(int user, int beats, bit measured);
    int present;

    present = 0;
    for (int b = 0; b < beats; b++) begin
      int n;
      n = beat_count;
      if (n >= MAX_BEATS)
        $fatal(1, "beat table full");
      beat_data[n]   = {32'(next_random()), 32'(next_random())};
      beat_keep[n]   = random_keep(b == 0);
      beat_user[n]   = USER_W'(user);
      beat_slot[n]   = SLOT_W'(next_slot);
      beat_symbol[n] = SYMBOL_W'(next_symbol);
      beat_last[n]   = 1'b0;
      present += (beat_keep[n][3:0] == 4'hF) + (beat_keep[n][7:4] == 4'hF);
      beat_count++;
    end
    if (measured) begin
      expected[entry_count]        = '0;
      expected[entry_count].user   = USER_W'(user);
      expected[entry_count].slot   = SLOT_W'(next_slot);
      expected[entry_count].symbol = SYMBOL_W'(next_symbol);
      expected[entry_count].count  = COUNT_W'(present);
      entry_last_beat[entry_count] = beat_count - 1;
      entry_count++;
    end else begin
      drops_expected++;
    end
  endtask

  // One symbol of the given number of groups, of low to high beats each. At
  // pair_percent a group is replaced by a pair: an untracked user's group and
  // a one-beat group of a lower user, dropped by the order check.
  task automatic add_symbol(int groups, int low, int high);
    int user;
    int room;

    user = below(8);
    for (int g = 0; g < groups && user <= 255; g++) begin
      int untracked;

      untracked = user;
      while (untracked <= 255 && tracked[untracked])
        untracked++;
      // The lower user must differ from the untracked one, whose beats it
      // would otherwise join.
      if (chance(pair_percent) && untracked <= 255 && untracked > 0) begin
        add_group(untracked, between(2, 12), 1'b0);
        add_group(between(0, untracked - 1), 1, 1'b0);
        user = untracked;
      end else begin
        add_group(user, between(low, high), tracked[user]);
      end
      room = 255 - user;
      user += 1 + (room > 0 ? below(room < 4 ? room : 4) : 0);
    end
    beat_last[beat_count - 1]       = 1'b1;
    expected[entry_count]            = '0;
    expected[entry_count].symbol_end = 1'b1;
    expected[entry_count].slot       = SLOT_W'(next_slot);
    expected[entry_count].symbol     = SYMBOL_W'(next_symbol);
    entry_last_beat[entry_count]     = beat_count - 1;
    entry_count++;
    if (entry_count >= MAX_ENTRIES)
      $fatal(1, "entry table full");

    next_symbol++;
    if (next_symbol == 14) begin
      next_symbol = 0;
      next_slot   = (next_slot + 1) % 20;
    end
  endtask

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  int seed;
  int cycle;
  int errors;
  int accepted;
  int popped;
  int seen;
  int left_beats;
  bit first_after_reset;
  logic [7:0] last_dropped;
  int double_drops;
  bit offered_ready;

  task automatic fail(string message);
    errors++;
    $display("UNIT FAIL cycle %0d: %s", cycle, message);
    if (errors >= 20) begin
      $display("UNIT FAIL tororo_pilot_estimator seed %0d, stopped after %0d errors", seed, errors);
      $finish;
    end
  endtask

  // --------------------------------------------------------------------------
  // Descriptor port
  // --------------------------------------------------------------------------

  int  latency_low;
  int  latency_high;
  int  req_ready_percent;
  bit  hold_responses;
  bit  engine_offers;
  int  offer_phase;
  bit  offer_history [8];
  bit  valid_before;
  int  read_user [$];
  int  read_due  [$];
  int  reads;
  int  latency_seen [LATENCY_HIGH + 1];
  bit  request_held;
  int  request_user;

  // Reads are accepted back to back and answered in order, each after its
  // own latency but never in the cycle of the answer before. With
  // engine_offers the port is offered as the engine offers it behind
  // back-to-back updates: never at residues 0, 1 and 7 of 8, at most three
  // offers in any eight cycles, each decided from the request of the cycle
  // before, and every answer exactly 3 cycles after its acceptance.
  task automatic answer_reads();
    bit offer;
    int offers;
    int residue;
    int due;

    desc_req_ready <= 1'b0;
    desc_rsp_valid <= 1'b0;
    desc_rsp_data  <= DESC_W'(next_random());

    if (engine_offers) begin
      offers = 0;
      for (int h = 0; h < 7; h++)
        offers += offer_history[h];
      residue = (cycle + offer_phase) % 8;
      offer   = valid_before && residue != 0 && residue != 1 && residue != 7 && offers < 3;
    end else begin
      offer = desc_req_valid === 1'b1 && chance(req_ready_percent);
    end
    for (int h = 7; h > 0; h--)
      offer_history[h] = offer_history[h-1];
    offer_history[0] = offer;
    valid_before     = desc_req_valid === 1'b1;

    request_held = 1'b0;
    if (offer)
      desc_req_ready <= 1'b1;
    if (offer && desc_req_valid === 1'b1) begin
      due = cycle + (engine_offers ? 3 : between(latency_low, latency_high));
      if (read_due.size() != 0 && due <= read_due[$])
        due = read_due[$] + 1;
      if (due - cycle <= LATENCY_HIGH)
        latency_seen[due - cycle]++;
      read_user.push_back(desc_req_user);
      read_due.push_back(due);
      reads++;
      if (read_due.size() > DESCRIPTOR_QUEUE)
        fail($sformatf("%0d descriptor reads outstanding, more than the %0d entries",
                       read_due.size(), DESCRIPTOR_QUEUE));
    end else begin
      request_held = desc_req_valid === 1'b1;
      request_user = desc_req_user;
    end

    if (read_due.size() != 0 && !hold_responses && cycle >= read_due[0]) begin
      desc_rsp_valid <= 1'b1;
      desc_rsp_data  <= descriptor[read_user.pop_front()];
      void'(read_due.pop_front());
    end
  endtask

  // --------------------------------------------------------------------------
  // Traffic settings
  // --------------------------------------------------------------------------

  int  valid_percent;
  int  pop_percent;

  // The store's hold-back: a close taken in the cycle in which store_hold
  // rises still reaches the store three cycles later, and none after that.
  localparam int HOLD_LAG = 4;

  int  hold_percent;
  int  hold_since;
  int  held_cycles;
  int  held_groups;
  bit  ready_history [READY_LAG + 1];

  task automatic clear_counts();
    beat_count       = 0;
    entry_count      = 0;
    drops_expected   = 0;
    accepted         = 0;
    popped           = 0;
    seen             = 0;
    left_beats       = 0;
    reads            = 0;
    request_held     = 1'b0;
    valid_before     = 1'b0;
    read_user.delete();
    read_due.delete();
    for (int h = 0; h < 8; h++)
      offer_history[h] = 1'b0;
    next_slot        = below(20);
    next_symbol      = below(14);
    for (int h = 0; h <= READY_LAG; h++)
      ready_history[h] = 1'b0;
  endtask

  // One cycle: judge the outputs, answer the descriptor port, drive the pilots
  task automatic step(bit offer, bit pop_allowed);
    bit accept_now;
    bit pop_now;
    int queued;

    @(negedge clk);
    cycle++;

    if (first_after_reset && pilot_tready !== 1'b1)
      fail("pilot_tready low in the first cycle after the resets");
    first_after_reset = 1'b0;

    // Hold-back of closes
    if (store_valid === 1'b1 && store_entry.symbol_end === 1'b0 && u_store.hold
        && cycle - hold_since >= HOLD_LAG)
      fail($sformatf("entry of user %0d reached the store %0d cycles into store_hold",
                     store_entry.user, cycle - hold_since));
    if (u_store.hold) begin
      held_cycles++;
      if (popped < entry_count && accepted > left_beats)
        held_groups++;
    end
    if (hold_percent > 0 && chance(u_store.hold ? 3 : hold_percent)) begin
      u_store.hold = !u_store.hold;
      hold_since   = cycle;
    end

    // Descriptor requests
    if (request_held && (desc_req_valid !== 1'b1 || desc_req_user !== USER_W'(request_user)))
      fail("desc_req_valid or desc_req_user changed before desc_req_ready");
    answer_reads();

    // Measurement entries
    pop_now  = pop_allowed && meas_valid === 1'b1;
    meas_pop <= pop_now;
    if (pop_now) begin
      meas_entry_t got;

      got = meas_entry;
      got.phase     = '0;
      got.magnitude = '0;
      if (popped >= entry_count)
        fail("measurement entry that no group or symbol gives");
      else if (got !== expected[popped])
        fail($sformatf("entry %0d: got end %0b user %0d slot %0d symbol %0d count %0d, expected end %0b user %0d slot %0d symbol %0d count %0d",
                       popped, got.symbol_end, got.user, got.slot, got.symbol, got.count,
                       expected[popped].symbol_end, expected[popped].user, expected[popped].slot,
                       expected[popped].symbol, expected[popped].count));
      if (expected[popped].symbol_end && (meas_entry.phase !== '0 || meas_entry.magnitude !== '0))
        fail("symbol-end entry with a phase or magnitude");
      popped++;
    end

    // Beats known to have left the queue: those of every entry seen at the head
    while (seen < popped + (meas_valid === 1'b1 && !pop_now ? 1 : 0) && seen < entry_count) begin
      left_beats = entry_last_beat[seen] + 1;
      seen++;
    end

    // pilot_tready must be high once the queue has had room for a few cycles.
    queued = accepted - left_beats;
    for (int h = READY_LAG; h > 0; h--)
      ready_history[h] = ready_history[h-1];
    ready_history[0] = queued < BEAT_QUEUE - 2;
    if (pilot_tready !== 1'b1 && ready_history.and() == 1'b1 && !rst && !port_rst)
      fail($sformatf("pilot_tready low with at most %0d beats queued", queued));

    // Two drops counted in one cycle
    if (pilot_status[15:8] == last_dropped + 8'd2)
      double_drops++;
    last_dropped = pilot_status[15:8];

    // Pilots, taken at the edge before this cycle with the ready of the cycle before
    accept_now = pilot_tvalid === 1'b1 && offered_ready;
    if (accept_now) begin
      accepted++;
      if (accepted - left_beats > BEAT_QUEUE && hold_responses)
        fail($sformatf("%0d beats accepted while the head is held, more than the %0d queue entries",
                       accepted, BEAT_QUEUE));
    end

    if ((accept_now || pilot_tvalid !== 1'b1) && accepted < beat_count && offer) begin
      int n;
      n = accepted;
      pilot_tvalid <= chance(valid_percent);
      pilot_tdata  <= beat_data[n];
      pilot_tkeep  <= beat_keep[n];
      pilot_user   <= beat_user[n];
      pilot_slot   <= beat_slot[n];
      pilot_symbol <= beat_symbol[n];
      pilot_tlast  <= beat_last[n];
    end else if (accept_now || accepted >= beat_count || !offer) begin
      pilot_tvalid <= 1'b0;
    end
    offered_ready = pilot_tready === 1'b1;
  endtask

  // --------------------------------------------------------------------------
  // Reset
  // --------------------------------------------------------------------------

  task automatic apply_reset(int length);
    @(negedge clk);
    cycle++;
    rst            <= 1'b1;
    port_rst       <= 1'b1;
    pilot_tvalid   <= 1'b0;
    desc_req_ready <= 1'b0;
    desc_rsp_valid <= 1'b0;
    meas_pop       <= 1'b0;
    repeat (length) begin
      @(negedge clk);
      cycle++;
      if (pilot_tready === 1'b1)
        fail("pilot_tready high in reset");
    end
    rst      <= 1'b0;
    port_rst <= 1'b0;
    offered_ready = 1'b0;
    last_dropped  = '0;
    clear_counts();
    first_after_reset = 1'b1;
  endtask

  // --------------------------------------------------------------------------
  // Runs
  // --------------------------------------------------------------------------

  task automatic defaults();
    latency_low       = 0;
    latency_high      = LATENCY_HIGH;
    req_ready_percent = 70;
    hold_responses    = 1'b0;
    engine_offers     = 1'b0;
    offer_phase       = below(8);
    valid_percent     = 100;
    pair_percent      = 0;
    pop_percent       = 100;
    hold_percent      = 0;
    u_store.min_wait        = 2;
    u_store.release_percent = 100;
    u_store.hold            = 1'b0;
  endtask

  // Every entry must come out and the drop count must match.
  task automatic drain(string name);
    int waited;

    waited = 0;
    while ((accepted < beat_count || popped < entry_count) && waited < 20 * beat_count + 2000) begin
      step(1'b1, chance(pop_percent));
      waited++;
    end
    if (popped < entry_count)
      fail($sformatf("%s: %0d of %0d entries out, %0d of %0d beats accepted",
                     name, popped, entry_count, accepted, beat_count));
    repeat (60)
      step(1'b1, 1'b1);
    if (meas_valid === 1'b1)
      fail($sformatf("%s: entry left over", name));
    if (pilot_status[15:8] !== 8'(drops_expected > 255 ? 255 : drops_expected))
      fail($sformatf("%s: drop count %0d, expected %0d", name, pilot_status[15:8], drops_expected));
    if (pilot_status[4] !== (drops_expected > 0))
      fail($sformatf("%s: no_reference flag %0b with %0d invalid groups", name, pilot_status[4], drops_expected));
    $display("UNIT RUN %-16s beats %6d  entries %5d  drops %3d  cycle %8d",
             name, beat_count, entry_count, drops_expected, cycle);
  endtask

  initial begin
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    u_store.reseed(seed);
    random_state ^= word_t'(seed) * 64'hD1B5_4A32_D192_ED03;
    repeat (4) void'(next_random());

    errors         = 0;
    cycle          = 0;
    double_drops   = 0;
    last_dropped   = '0;
    scan_en        = 1'b0;
    rst            = 1'b1;
    port_rst       = 1'b1;
    pilot_tvalid   = 1'b0;
    pilot_tlast    = 1'b0;
    pilot_tdata    = '0;
    pilot_tkeep    = '0;
    pilot_user     = '0;
    pilot_slot     = '0;
    pilot_symbol   = '0;
    strobe_pulse   = 1'b0;
    desc_req_ready = 1'b0;
    desc_rsp_valid = 1'b0;
    desc_rsp_data  = '0;
    meas_pop       = 1'b0;
    for (int l = 0; l <= LATENCY_HIGH; l++)
      latency_seen[l] = 0;
    defaults();
    make_descriptors(0);
    apply_reset(8);

    // Queue full: the first group's descriptor is held back, so the head
    // waits and exactly the queue's entries are accepted.
    for (int n = 0; n < 10; n++) begin
      defaults();
      make_descriptors(0);
      apply_reset(between(1, 8));
      add_symbol(between(1, 4), 30, 60);
      hold_responses = 1'b1;
      repeat (between(60, 200))
        step(1'b1, 1'b1);
      if (accepted != BEAT_QUEUE)
        fail($sformatf("%0d beats accepted while the first descriptor was held, not %0d",
                       accepted, BEAT_QUEUE));
      if (pilot_tready === 1'b1)
        fail("pilot_tready high with the beat queue full");
      if (reads != 1)
        fail($sformatf("%0d descriptor reads while the first was outstanding", reads));
      hold_responses = 1'b0;
      drain("queue_full");
    end

    // Descriptor queue full: one-beat groups with every response held back,
    // so exactly the queue's entries are read while the beat queue fills.
    for (int n = 0; n < 6; n++) begin
      defaults();
      make_descriptors(0);
      apply_reset(between(1, 8));
      add_symbol(between(40, 80), 1, 1);
      hold_responses = 1'b1;
      repeat (between(60, 200))
        step(1'b1, 1'b1);
      if (reads != DESCRIPTOR_QUEUE)
        fail($sformatf("%0d descriptor reads with every response held, not %0d", reads, DESCRIPTOR_QUEUE));
      if (accepted != BEAT_QUEUE)
        fail($sformatf("%0d beats accepted with every response held, not %0d", accepted, BEAT_QUEUE));
      hold_responses = 1'b0;
      drain("reads_held");
    end

    // Descriptor latencies from 0 to 10, one-beat to long groups
    for (int n = 0; n < 6; n++) begin
      defaults();
      make_descriptors(10);
      apply_reset(between(1, 4));
      add_symbol(between(20, 120), 1, 3);
      add_symbol(between(5, 40), 1, 40);
      add_symbol(between(50, 200), 1, 8);
      valid_percent = n < 3 ? 100 : 70;
      pop_percent   = n < 3 ? 100 : 50;
      drain("latencies");
    end

    // Store held: with no entry handed on, one-beat groups stop at the
    // store's output entries and its buffer places, and the descriptor queue
    // fills behind the waiting head.
    for (int n = 0; n < 4; n++) begin
      int groups;

      defaults();
      make_descriptors(0);
      apply_reset(between(1, 4));
      latency_high = 2;
      add_symbol(200, 1, 1);
      repeat (2000)
        step(1'b1, 1'b0);
      groups = reads;
      $display("UNIT RUN store_held       %0d reads, %0d beats accepted with the store held", groups, accepted);
      if (groups < STORE_HELD + DESCRIPTOR_QUEUE || groups > STORE_HELD + DESCRIPTOR_QUEUE + 1)
        fail($sformatf("%0d descriptor reads with %0d store entries held, expected %0d or %0d",
                       groups, STORE_HELD, STORE_HELD + DESCRIPTOR_QUEUE, STORE_HELD + DESCRIPTOR_QUEUE + 1));
      if (accepted != STORE_HELD + BEAT_QUEUE && accepted != STORE_HELD + BEAT_QUEUE + 1)
        fail($sformatf("%0d beats accepted with the store held, expected %0d or %0d",
                       accepted, STORE_HELD + BEAT_QUEUE, STORE_HELD + BEAT_QUEUE + 1));
      drain("store_held");
    end

    // Slow store: credits come back late and at random, so closes and
    // symbol-ends wait at the head for a place.
    for (int n = 0; n < 6; n++) begin
      defaults();
      make_descriptors(10);
      apply_reset(between(1, 4));
      u_store.min_wait        = between(1, 40);
      u_store.release_percent = between(5, 60);
      add_symbol(between(20, 120), 1, 3);
      add_symbol(between(5, 40), 1, 40);
      pop_percent = 70;
      drain("slow_store");
    end

    // Store hold-back: store_hold rises and falls at random, and no close
    // may reach the store once it has been high for the lag.
    held_cycles = 0;
    held_groups = 0;
    for (int n = 0; n < 6; n++) begin
      defaults();
      make_descriptors(10);
      apply_reset(between(1, 4));
      hold_percent = between(1, 4);
      hold_since   = cycle;
      add_symbol(between(20, 120), 1, 4);
      add_symbol(between(5, 40), 1, 40);
      drain("store_hold");
      u_store.hold = 1'b0;
    end
    $display("UNIT RUN store_hold       %0d cycles held, %0d of them with a group waiting", held_cycles, held_groups);
    if (held_groups < 200)
      fail($sformatf("store_hold met a waiting group in only %0d cycles", held_groups));

    // The engine's offers behind back-to-back updates, with a slow store
    for (int n = 0; n < 4; n++) begin
      defaults();
      make_descriptors(10);
      apply_reset(between(1, 4));
      engine_offers = 1'b1;
      if (n >= 2) begin
        u_store.min_wait        = between(1, 20);
        u_store.release_percent = between(20, 80);
      end
      add_symbol(between(50, 200), 1, 3);
      add_symbol(between(5, 40), 1, 40);
      drain("engine_offers");
    end

    // Drop pairs: an untracked user's drop at its descriptor's return can
    // meet the drop of the out-of-order group behind it in one cycle.
    double_drops = 0;
    for (int n = 0; n < 12; n++) begin
      defaults();
      make_descriptors(30);
      apply_reset(between(1, 4));
      pair_percent = 40;
      // The last run takes the counter past 255.
      for (int k = 0; k < (n == 11 ? 9 : 3); k++)
        add_symbol(between(20, 80), 1, 6);
      drain("drop_pairs");
    end
    $display("UNIT RUN drop_pairs       %0d cycles with two drops counted", double_drops);
    if (double_drops == 0)
      fail("no two drops were counted in one cycle");

    // Core and port resets at random points of the traffic
    for (int n = 0; n < 60; n++) begin
      defaults();
      make_descriptors(10);
      apply_reset(between(1, 4));
      add_symbol(between(5, 60), 1, 30);
      add_symbol(between(5, 60), 1, 30);
      valid_percent = 80;
      pop_percent   = 60;
      if (chance(30))
        hold_responses = 1'b1;
      repeat (between(0, 400))
        step(1'b1, chance(pop_percent));
      apply_reset(between(1, 4));
      if (pilot_status !== '0)
        fail($sformatf("pilot_status %04h after a core reset", pilot_status));
      if (meas_valid === 1'b1)
        fail("measurement entry valid after a core reset");
      if (desc_req_valid === 1'b1)
        fail("descriptor read after a core reset");
      defaults();
      add_symbol(between(1, 20), 1, 10);
      drain("after_reset");
    end

    for (int l = 0; l <= LATENCY_HIGH; l++)
      if (latency_seen[l] == 0)
        fail($sformatf("no descriptor response at latency %0d", l));

    errors += u_store.faults;
    if (errors == 0)
      $display("UNIT PASS tororo_pilot_estimator seed %0d, %0d cycles", seed, cycle);
    else
      $display("UNIT FAIL tororo_pilot_estimator seed %0d, %0d errors", seed, errors);
    $finish;
  end

  // A hang fails the run.
  initial begin
    #(5_000_000);
    $display("UNIT FAIL tororo_pilot_estimator seed %0d, time-out", seed);
    $finish;
  end

endmodule
