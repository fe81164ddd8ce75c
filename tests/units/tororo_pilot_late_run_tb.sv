// ============================================================================
// tororo_pilot_late_run_tb.sv : late beats behind an open pilot symbol
// ============================================================================

`timescale 1ns/1ps

module tororo_pilot_late_run_tb;
  import tororo_pkg::*;

  // --------------------------------------------------------------------------
  // Limits
  // --------------------------------------------------------------------------

  localparam int MAX_EVENTS  = 1024;
  localparam int MAX_ENTRIES = 64;
  localparam int READY_LOW   = 64;
  localparam int DRAIN       = 400;

  localparam logic [STATUS_W-1:0] OUT_OF_ORDER = 16'h0001;
  localparam logic [STATUS_W-1:0] TAG_CHANGE   = 16'h0004;
  localparam logic [STATUS_W-1:0] LATE_PILOT   = 16'h0008;
  localparam logic [STATUS_W-1:0] NO_REFERENCE = 16'h0010;
  localparam logic [STATUS_W-1:0] ONE_DROP     = 16'h0100;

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

  word_t random_state = 64'h2545_F491_4F6C_DD1D;

  function automatic word_t next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state;
  endfunction

  function automatic int between(int low, int high);
    return low + int'(next_random() % word_t'(high - low + 1));
  endfunction

  // --------------------------------------------------------------------------
  // Descriptors
  // --------------------------------------------------------------------------

  // DM-RS in every symbol, one layer
  logic [DESC_W-1:0] descriptor [256];

  task automatic make_descriptors();
    for (int u = 0; u < 256; u++) begin
      descriptor[u]        = '0;
      descriptor[u][8:0]   = 9'(between(0, 400));
      descriptor[u][24:9]  = 16'(next_random());
      descriptor[u][28:26] = 3'(between(0, 7));
      descriptor[u][48:35] = 14'h3FFF;
      descriptor[u][49]    = 1'b1;
    end
  endtask

  // --------------------------------------------------------------------------
  // Case tables
  // --------------------------------------------------------------------------

  // An event is a beat or a strobe. A strobe is sent once every beat ahead of
  // it has been accepted, so its place among the beats is known.
  bit                  event_strobe [MAX_EVENTS];
  logic [USER_W-1:0]   event_user   [MAX_EVENTS];
  logic [SLOT_W-1:0]   event_slot   [MAX_EVENTS];
  logic [SYMBOL_W-1:0] event_symbol [MAX_EVENTS];
  bit                  event_last   [MAX_EVENTS];
  logic [63:0]         event_data   [MAX_EVENTS];
  int                  event_count;
  int                  beat_total;

  meas_entry_t         expected [MAX_ENTRIES];
  int                  entry_count;
  logic [STATUS_W-1:0] status_expected;

  task automatic clear_case();
    event_count     = 0;
    beat_total      = 0;
    entry_count     = 0;
    status_expected = '0;
  endtask

  task automatic add_beats(int user, int slot, int symbol, int beats, bit last);
    for (int b = 0; b < beats; b++) begin
      event_strobe[event_count] = 1'b0;
      event_user[event_count]   = USER_W'(user);
      event_slot[event_count]   = SLOT_W'(slot);
      event_symbol[event_count] = SYMBOL_W'(symbol);
      event_last[event_count]   = last && b == beats - 1;
      event_data[event_count]   = next_random() & 64'h0FFF_0FFF_0FFF_0FFF;
      event_count++;
      beat_total++;
    end
  endtask

  task automatic add_strobe();
    event_strobe[event_count] = 1'b1;
    event_count++;
  endtask

  // Every beat carries both elements, so a group of n beats counts 2n.
  task automatic expect_group(int user, int slot, int symbol, int beats);
    expected[entry_count]        = '0;
    expected[entry_count].user   = USER_W'(user);
    expected[entry_count].slot   = SLOT_W'(slot);
    expected[entry_count].symbol = SYMBOL_W'(symbol);
    expected[entry_count].count  = COUNT_W'(2 * beats);
    entry_count++;
  endtask

  task automatic expect_end(int slot, int symbol);
    expected[entry_count]            = '0;
    expected[entry_count].symbol_end = 1'b1;
    expected[entry_count].slot       = SLOT_W'(slot);
    expected[entry_count].symbol     = SYMBOL_W'(symbol);
    entry_count++;
  endtask

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  int    seed;
  int    cycle;
  int    errors;
  string case_name;

  task automatic fail(string message);
    errors++;
    $display("UNIT FAIL cycle %0d %s: %s", cycle, case_name, message);
    if (errors >= 20) begin
      $display("UNIT FAIL tororo_pilot_late_run seed %0d, stopped after %0d errors", seed, errors);
      $finish;
    end
  endtask

  // --------------------------------------------------------------------------
  // One cycle
  // --------------------------------------------------------------------------

  int  next_event;
  int  accepted;
  int  popped;
  int  ready_low;
  int  latency_high;
  int  pop_percent;
  bit  offered_ready;
  int  read_user [$];
  int  read_due  [$];

  task automatic step();
    bit accept_now;
    bit pop_now;

    @(negedge clk);
    cycle++;

    // Beats, taken at the edge before with the ready of the cycle before
    accept_now = pilot_tvalid === 1'b1 && offered_ready;
    if (accept_now) begin
      accepted++;
      next_event++;
    end
    if (pilot_tvalid === 1'b1 && !offered_ready)
      ready_low++;
    else
      ready_low = 0;
    if (ready_low == READY_LOW)
      fail($sformatf("pilot_tready low for %0d cycles after %0d of %0d beats", READY_LOW, accepted, beat_total));

    strobe_pulse <= 1'b0;
    pilot_tvalid <= 1'b0;
    if (next_event < event_count && event_strobe[next_event]) begin
      if (!accept_now) begin
        strobe_pulse <= 1'b1;
        next_event++;
      end
    end else if (next_event < event_count) begin
      pilot_tvalid <= 1'b1;
      pilot_tdata  <= event_data[next_event];
      pilot_tkeep  <= 8'hFF;
      pilot_user   <= event_user[next_event];
      pilot_slot   <= event_slot[next_event];
      pilot_symbol <= event_symbol[next_event];
      pilot_tlast  <= event_last[next_event];
    end
    offered_ready = pilot_tready === 1'b1;

    // Descriptor port: every read is accepted and answered in order
    desc_req_ready <= 1'b0;
    desc_rsp_valid <= 1'b0;
    if (desc_req_valid === 1'b1) begin
      int due;

      due = cycle + between(0, latency_high);
      if (read_due.size() != 0 && due <= read_due[$])
        due = read_due[$] + 1;
      desc_req_ready <= 1'b1;
      read_user.push_back(desc_req_user);
      read_due.push_back(due);
    end
    if (read_due.size() != 0 && cycle >= read_due[0]) begin
      desc_rsp_valid <= 1'b1;
      desc_rsp_data  <= descriptor[read_user.pop_front()];
      void'(read_due.pop_front());
    end

    // Measurement entries
    pop_now  = meas_valid === 1'b1 && between(1, 100) <= pop_percent;
    meas_pop <= pop_now;
    if (pop_now) begin
      meas_entry_t got;

      got           = meas_entry;
      got.phase     = '0;
      got.magnitude = '0;
      if (popped >= entry_count)
        fail($sformatf("entry %0d beyond the %0d expected: end %0b user %0d slot %0d symbol %0d",
                       popped, entry_count, got.symbol_end, got.user, got.slot, got.symbol));
      else if (got !== expected[popped])
        fail($sformatf("entry %0d: got end %0b user %0d slot %0d symbol %0d count %0d, expected end %0b user %0d slot %0d symbol %0d count %0d",
                       popped, got.symbol_end, got.user, got.slot, got.symbol, got.count,
                       expected[popped].symbol_end, expected[popped].user, expected[popped].slot,
                       expected[popped].symbol, expected[popped].count));
      popped++;
    end
  endtask

  // --------------------------------------------------------------------------
  // Runs
  // --------------------------------------------------------------------------

  task automatic run_case(string name);
    int limit;
    int waited;

    case_name = name;

    @(negedge clk);
    rst            <= 1'b1;
    port_rst       <= 1'b1;
    pilot_tvalid   <= 1'b0;
    strobe_pulse   <= 1'b0;
    desc_req_ready <= 1'b0;
    desc_rsp_valid <= 1'b0;
    meas_pop       <= 1'b0;
    repeat (4) @(negedge clk);
    rst      <= 1'b0;
    port_rst <= 1'b0;

    next_event       = 0;
    accepted         = 0;
    popped           = 0;
    ready_low        = 0;
    offered_ready    = 1'b0;
    read_user.delete();
    read_due.delete();

    // Every beat must be taken at once, none waits for a strobe
    limit = 4 * event_count + 200;
    for (waited = 0; next_event < event_count && waited < limit; waited++)
      step();
    if (accepted != beat_total)
      fail($sformatf("%0d of %0d beats accepted in %0d cycles", accepted, beat_total, limit));

    for (waited = 0; waited < DRAIN; waited++)
      step();
    if (popped != entry_count)
      fail($sformatf("%0d of %0d entries out", popped, entry_count));
    if (pilot_status !== status_expected)
      fail($sformatf("pilot_status %04h, expected %04h", pilot_status, status_expected));
  endtask

  // Section 6.3 of the pilot chapter: a beat with the tags of the symbol that
  // ended last is dropped at the head, however many follow an open symbol.
  task automatic late_run(int lates);
    clear_case();
    add_beats(1, 0, 1, 1, 1'b1);
    add_beats(5, 0, 2, 1, 1'b0);
    add_beats(9, 0, 1, lates, 1'b0);
    add_beats(6, 0, 2, 1, 1'b1);
    expect_group(1, 0, 1, 1);
    expect_end(0, 1);
    expect_group(5, 0, 2, 1);
    expect_group(6, 0, 2, 1);
    expect_end(0, 2);
    status_expected = LATE_PILOT;
    run_case($sformatf("late run of %0d", lates));
  endtask

  // The late run follows a group of several beats, and the strobe, not a
  // beat, ends the open symbol.
  task automatic late_run_strobe(int lates);
    clear_case();
    add_beats(1, 0, 1, 1, 1'b1);
    add_beats(5, 0, 2, 3, 1'b0);
    add_beats(9, 0, 1, lates, 1'b1);
    add_strobe();
    add_beats(7, 0, 3, 2, 1'b1);
    expect_group(1, 0, 1, 1);
    expect_end(0, 1);
    expect_group(5, 0, 2, 3);
    expect_end(0, 2);
    expect_group(7, 0, 3, 2);
    expect_end(0, 3);
    status_expected = LATE_PILOT;
    run_case($sformatf("late run of %0d ended by a strobe", lates));
  endtask

  // The open group is dropped by its descriptor.
  task automatic late_run_dropped(int lates);
    descriptor[5][49] = 1'b0;
    clear_case();
    add_beats(1, 0, 1, 1, 1'b1);
    add_beats(5, 0, 2, 1, 1'b0);
    add_beats(9, 0, 1, lates, 1'b0);
    add_beats(6, 0, 2, 1, 1'b1);
    expect_group(1, 0, 1, 1);
    expect_end(0, 1);
    expect_group(6, 0, 2, 1);
    expect_end(0, 2);
    status_expected = LATE_PILOT | NO_REFERENCE | ONE_DROP;
    run_case($sformatf("late run of %0d behind a dropped group", lates));
    descriptor[5][49] = 1'b1;
  endtask

  // The open beat is a group out of user order, which is dropped but still
  // carries the symbol's end when tlast or a strobe comes behind it.
  task automatic late_run_out_of_order(int lates, bit strobe);
    clear_case();
    add_beats(1, 0, 1, 1, 1'b1);
    add_beats(5, 0, 2, 2, 1'b0);
    add_beats(3, 0, 2, 1, 1'b0);
    add_beats(9, 0, 1, lates, 1'b0);
    if (strobe)
      add_strobe();
    else
      add_beats(6, 0, 2, 1, 1'b1);
    expect_group(1, 0, 1, 1);
    expect_end(0, 1);
    expect_group(5, 0, 2, 2);
    if (!strobe)
      expect_group(6, 0, 2, 1);
    expect_end(0, 2);
    status_expected = OUT_OF_ORDER | LATE_PILOT | ONE_DROP;
    if (strobe)
      run_case($sformatf("late run of %0d behind an out-of-order beat, strobe", lates));
    else
      run_case($sformatf("late run of %0d behind an out-of-order beat", lates));
  endtask

  // One corrupted symbol tag on the 15th beat of user 1 in a symbol of ten
  // 30-beat groups. Symbol 2 ends at the tag change, so its remaining beats
  // are late, and the strobe after them ends symbol 3.
  task automatic corrupted_tag();
    clear_case();
    add_beats(1, 0, 2, 14, 1'b0);
    add_beats(1, 0, 3, 1, 1'b0);
    add_beats(1, 0, 2, 15, 1'b0);
    for (int u = 2; u <= 10; u++)
      add_beats(u, 0, 2, 30, u == 10);
    add_strobe();
    expect_group(1, 0, 2, 14);
    expect_end(0, 2);
    expect_group(1, 0, 3, 1);
    expect_end(0, 3);
    status_expected = TAG_CHANGE | LATE_PILOT;
    run_case("corrupted symbol tag");
  endtask

  initial begin
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    u_store.reseed(seed);
    random_state ^= word_t'(seed) * 64'h9E37_79B9_7F4A_7C15;
    void'(next_random());

    cycle        = 0;
    errors       = 0;
    scan_en      = 1'b0;
    latency_high = seed == 1 ? 0 : 6;
    pop_percent  = seed == 1 ? 100 : 40;
    make_descriptors();

    late_run(22);
    late_run(23);
    late_run(60);
    late_run_strobe(40);
    late_run_dropped(30);
    late_run_out_of_order(30, 1'b0);
    late_run_out_of_order(30, 1'b1);
    corrupted_tag();

    errors += u_store.faults;
    if (errors == 0)
      $display("UNIT PASS tororo_pilot_late_run seed %0d, %0d cycles", seed, cycle);
    else
      $display("UNIT FAIL tororo_pilot_late_run seed %0d, %0d errors", seed, errors);
    $finish;
  end

endmodule
