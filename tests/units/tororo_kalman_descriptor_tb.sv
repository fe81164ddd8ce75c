// ============================================================================
// tororo_kalman_descriptor_tb.sv : descriptor reads against the engine's cycles
// ============================================================================

`timescale 1ns/1ps

module tororo_kalman_descriptor_tb;
  import tororo_pkg::*;

  localparam int USERS         = 256;
  localparam int RESPONSE      = 3;
  localparam int WINDOW        = 8;
  localparam int READS_WINDOW  = 3;
  localparam int MAX_CYCLES    = 1 << 17;
  localparam int MAX_SWEEPS    = 64;

  // State-port accesses of a user after its first read, Kalman engine
  // chapter section 7.2: reads at issue + 17 and + 39, write at + 48 for an
  // update, read at + 1 and write at + 6 for a prediction.
  localparam int UPDATE_SECOND = 39 - 17;
  localparam int UPDATE_WRITE  = 48 - 17;
  localparam int PREDICT_WRITE = 6 - 1;

  // With a read waiting in every cycle, reads take exactly 3 of every 8
  // cycles on fixed residues, and a prediction's read and write 5 cycles apart
  // fit at most twice into the other 5, so a pilot-less sweep takes up to
  // 4 cycles a user.
  localparam int PILOTLESS_SWEEP = 4 * USERS + 16;

  // Reads in any 64 cycles while one waits: 3 in 8, less the one read that
  // the first engine access of a sweep can move into the next window
  localparam int LONG_WINDOW     = 64;
  localparam int LONG_READS      = 3 * LONG_WINDOW / WINDOW - 1;

  // A prediction reads the state port 1 cycle and writes it 6 cycles after
  // its issue. While reads wait it also keeps its write off a cycle that was
  // offered 8 cycles earlier.
  localparam int PREDICT_READ_AFTER  = 1;
  localparam int PREDICT_WRITE_AFTER = 6;
  localparam int REPEAT_DISTANCE     = 8;

  // A descriptor write waiting between sweeps stops new offers, so the last
  // read is accepted in its first cycle, answered 3 cycles later, and the
  // merge reads, waits, loads and writes in the 4 cycles after that.
  localparam int WRITE_WAIT = 1 + RESPONSE + 4;

  // --------------------------------------------------------------------------
  // Device under test: engine, smoother and the four 256x256 memories
  // --------------------------------------------------------------------------

  logic                clk = 1'b0;
  logic                port_rst;
  logic                rst;
  logic                scan_en;
  logic                store_valid;
  store_entry_t        store_entry;
  logic                store_credit;
  logic                store_hold;
  logic                store_saturated;
  logic                store_end_opened;
  logic                desc_req_valid;
  logic [USER_W-1:0]   desc_req_user;
  logic                desc_req_ready;
  logic                desc_rsp_valid;
  logic [DESC_W-1:0]   desc_rsp_data;
  logic                desc_wr_valid;
  logic [USER_W-1:0]   desc_wr_user;
  logic [DESC_W-1:0]   desc_wr_data;
  logic                desc_wr_ready;
  logic                smoother_open;
  logic [SLOT_W-1:0]   smoother_open_slot;
  logic [SYMBOL_W-1:0] smoother_open_symbol;
  logic                smoother_alloc;
  logic                smoother_space;
  logic                smoother_fill_valid;
  logic [3:0]          smoother_fill_index;
  logic                smoother_fill_enable;
  logic [PHASE_W-1:0]  smoother_fill_base;
  logic [PHASE_W-1:0]  smoother_fill_step;
  logic                smooth_valid;
  logic [USER_W-1:0]   smooth_user;
  logic [SYMBOL_W-1:0] smooth_symbol;
  logic [SLOT_W-1:0]   smooth_slot;
  logic [PHASE_W-1:0]  smooth_phase;
  logic [STATUS_W-1:0] kalman_status;

  logic                state_ram_ce;
  logic                state_ram_we;
  logic [7:0]          state_ram_addr;
  logic [255:0]        state_ram_wdata;
  logic [255:0]        state_ram_rdata;
  logic                fwd_ram_ce    [3];
  logic                fwd_ram_we    [3];
  logic [7:0]          fwd_ram_addr  [3];
  logic [255:0]        fwd_ram_wdata [3];
  logic [255:0]        fwd_ram_rdata [3];

  always #0.5 clk = ~clk;

  tororo_kalman u_kalman (
    .clk                  (clk),
    .port_rst             (port_rst),
    .rst                  (rst),
    .scan_en              (scan_en),
    .store_valid          (store_valid),
    .store_entry          (store_entry),
    .store_credit         (store_credit),
    .store_hold           (store_hold),
    .store_saturated      (store_saturated),
    .store_end_opened     (store_end_opened),
    .desc_req_valid       (desc_req_valid),
    .desc_req_user        (desc_req_user),
    .desc_req_ready       (desc_req_ready),
    .desc_rsp_valid       (desc_rsp_valid),
    .desc_rsp_data        (desc_rsp_data),
    .desc_wr_valid        (desc_wr_valid),
    .desc_wr_user         (desc_wr_user),
    .desc_wr_data         (desc_wr_data),
    .desc_wr_ready        (desc_wr_ready),
    .cfg_noise_scale      (CFG_NOISE_SCALE_RESET),
    .cfg_q_phase          (CFG_Q_PHASE_RESET),
    .cfg_q_freq           (CFG_Q_FREQ_RESET),
    .cfg_q_rate           (CFG_Q_RATE_RESET),
    .cfg_p0_phase         (CFG_P0_PHASE_RESET),
    .cfg_p0_freq          (CFG_P0_FREQ_RESET),
    .cfg_p0_rate          (CFG_P0_RATE_RESET),
    .coef_bank_locked     (2'b00),
    .smoother_open        (smoother_open),
    .smoother_open_slot   (smoother_open_slot),
    .smoother_open_symbol (smoother_open_symbol),
    .smoother_alloc       (smoother_alloc),
    .smoother_space       (smoother_space),
    .smoother_fill_valid  (smoother_fill_valid),
    .smoother_fill_index  (smoother_fill_index),
    .smoother_fill_enable (smoother_fill_enable),
    .smoother_fill_base   (smoother_fill_base),
    .smoother_fill_step   (smoother_fill_step),
    .state_ram_ce         (state_ram_ce),
    .state_ram_we         (state_ram_we),
    .state_ram_addr       (state_ram_addr),
    .state_ram_wdata      (state_ram_wdata),
    .state_ram_rdata      (state_ram_rdata),
    .fwd_ram0_ce          (fwd_ram_ce[0]),
    .fwd_ram0_we          (fwd_ram_we[0]),
    .fwd_ram0_addr        (fwd_ram_addr[0]),
    .fwd_ram0_wdata       (fwd_ram_wdata[0]),
    .fwd_ram0_rdata       (fwd_ram_rdata[0]),
    .fwd_ram1_ce          (fwd_ram_ce[1]),
    .fwd_ram1_we          (fwd_ram_we[1]),
    .fwd_ram1_addr        (fwd_ram_addr[1]),
    .fwd_ram1_wdata       (fwd_ram_wdata[1]),
    .fwd_ram1_rdata       (fwd_ram_rdata[1]),
    .fwd_ram2_ce          (fwd_ram_ce[2]),
    .fwd_ram2_we          (fwd_ram_we[2]),
    .fwd_ram2_addr        (fwd_ram_addr[2]),
    .fwd_ram2_wdata       (fwd_ram_wdata[2]),
    .fwd_ram2_rdata       (fwd_ram_rdata[2]),
    .kalman_status        (kalman_status)
  );

  tororo_smoother u_smoother (
    .clk                  (clk),
    .rst                  (rst),
    .scan_en              (scan_en),
    .smoother_open        (smoother_open),
    .smoother_open_slot   (smoother_open_slot),
    .smoother_open_symbol (smoother_open_symbol),
    .smoother_alloc       (smoother_alloc),
    .smoother_space       (smoother_space),
    .smoother_fill_valid  (smoother_fill_valid),
    .smoother_fill_index  (smoother_fill_index),
    .smoother_fill_enable (smoother_fill_enable),
    .smoother_fill_base   (smoother_fill_base),
    .smoother_fill_step   (smoother_fill_step),
    .smooth_valid         (smooth_valid),
    .smooth_user          (smooth_user),
    .smooth_symbol        (smooth_symbol),
    .smooth_slot          (smooth_slot),
    .smooth_phase         (smooth_phase),
    .smooth_ready         (1'b1)
  );

  tororo_ram_256x256 u_state_ram (
    .clk   (clk),
    .ce    (state_ram_ce),
    .we    (state_ram_we),
    .addr  (state_ram_addr),
    .wdata (state_ram_wdata),
    .rdata (state_ram_rdata)
  );

  for (genvar b = 0; b < 3; b++) begin : g_fwd_ram
    tororo_ram_256x256 u_fwd_ram (
      .clk   (clk),
      .ce    (fwd_ram_ce[b]),
      .we    (fwd_ram_we[b]),
      .addr  (fwd_ram_addr[b]),
      .wdata (fwd_ram_wdata[b]),
      .rdata (fwd_ram_rdata[b])
    );
  end

  // --------------------------------------------------------------------------
  // Random numbers
  // --------------------------------------------------------------------------

  typedef longint unsigned word_t;

  // xorshift64, so that a seed gives the same run in every simulator
  word_t random_state = 64'h3C6E_F372_FE94_F82B;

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
  // Checks
  // --------------------------------------------------------------------------

  int seed;
  int cycle;
  int errors;

  task automatic fail(string message);
    errors++;
    $display("UNIT FAIL cycle %0d: %s", cycle, message);
    if (errors >= 20) begin
      $display("UNIT FAIL tororo_kalman_descriptor seed %0d, stopped after %0d errors", seed, errors);
      $finish;
    end
  endtask

  // --------------------------------------------------------------------------
  // Descriptors
  // --------------------------------------------------------------------------

  // Every user tracked with DM-RS in every symbol; the other fields differ
  // from user to user, so a read of the wrong word shows.
  logic [DESC_W-1:0] descriptor [USERS];

  // A read that meets a merge may return the descriptor it replaces
  int                replaced_user = -1;
  int                replaced_until;
  logic [DESC_W-1:0] replaced_word;

  function automatic logic [DESC_W-1:0] random_descriptor();
    logic [DESC_W-1:0] word;

    word        = DESC_W'(next_random());
    word[48:35] = '1;
    word[49]    = 1'b1;
    word[55:53] = '0;
    return word;
  endfunction

  // --------------------------------------------------------------------------
  // Requester
  // --------------------------------------------------------------------------

  int  request_percent;
  int  request_period;
  bit  request_valid;
  int  request_user;
  int  response_due  [$];
  int  response_user [$];
  int  read_offset;
  int  accepted_total;

  // Offer, accepted read and waiting request of every cycle
  bit  offer_at     [MAX_CYCLES];
  bit  accept_at    [MAX_CYCLES];
  bit  waiting_at   [MAX_CYCLES];

  // Issues, smoother space and state-port use of every cycle, and whether a
  // sweep of predictions had users left in it
  bit  alloc_at      [MAX_CYCLES];
  bit  space_at      [MAX_CYCLES];
  bit  port_at       [MAX_CYCLES];
  bit  predicting_at [MAX_CYCLES];
  bit  judge_predictions;
  int  predictions_withheld;

  int  withheld;
  int  min_reads_long;
  int  first_access_offer;
  bit  awaiting_first_access;
  int  min_reads_waiting;
  int  min_reads_cycle;
  int  max_offers;
  int  max_reads;

  // --------------------------------------------------------------------------
  // Estimator: store entries as credits allow
  // --------------------------------------------------------------------------

  store_entry_t plan [$];
  int           credits;
  int           end_pulses;
  int           entry_gap;

  int tag_slot;
  int tag_symbol;

  task automatic plan_symbol(int percent);
    store_entry_t entry;

    for (int user = 0; user < USERS; user++) begin
      if (!chance(percent))
        continue;
      entry        = '0;
      entry.user   = USER_W'(user);
      entry.slot   = SLOT_W'(tag_slot);
      entry.symbol = SYMBOL_W'(tag_symbol);
      entry.sum_i  = SUM_W'($signed(32'(next_random())) >>> between(0, 12));
      entry.sum_q  = SUM_W'($signed(32'(next_random())) >>> between(0, 12));
      entry.count  = COUNT_W'(between(1, 65535));
      plan.push_back(entry);
    end
    entry            = '0;
    entry.symbol_end = 1'b1;
    entry.pilotless  = percent == 0;
    entry.slot       = SLOT_W'(tag_slot);
    entry.symbol     = SYMBOL_W'(tag_symbol);
    plan.push_back(entry);
    tag_symbol++;
    if (tag_symbol == 14) begin
      tag_symbol = 0;
      tag_slot   = (tag_slot + 1) % 20;
    end
  endtask

  // --------------------------------------------------------------------------
  // State-port accesses of the engine, by sweep and user
  // --------------------------------------------------------------------------

  int sweeps;
  int sweep_open_cycle [MAX_SWEEPS];
  int sweep_last_alloc [MAX_SWEEPS];
  int sweep_allocs     [MAX_SWEEPS];
  int access_count     [USERS];
  int access_cycle     [USERS][4];
  bit access_write     [USERS][4];
  int judged;
  int updates_seen;
  int predictions_seen;
  int longest_pilotless;

  // Each user of a closed sweep must show exactly one update or one
  // prediction at the state port.
  task automatic judge_sweep_accesses(int sweep);
    judged = sweep + 1;
    for (int u = 0; u < USERS; u++) begin
      bit update;
      bit prediction;

      update = access_count[u] == 3 && !access_write[u][0] && !access_write[u][1] && access_write[u][2] &&
               access_cycle[u][1] - access_cycle[u][0] == UPDATE_SECOND &&
               access_cycle[u][2] - access_cycle[u][0] == UPDATE_WRITE;
      prediction = access_count[u] == 2 && !access_write[u][0] && access_write[u][1] &&
                   access_cycle[u][1] - access_cycle[u][0] == PREDICT_WRITE;
      if (update)
        updates_seen++;
      else if (prediction)
        predictions_seen++;
      else
        fail($sformatf("sweep %0d user %0d: %0d state-port accesses at cycles %0d %0d %0d %0d (writes %b), neither an update nor a prediction",
                       sweep, u, access_count[u], access_cycle[u][0], access_cycle[u][1], access_cycle[u][2],
                       access_cycle[u][3], {access_write[u][0], access_write[u][1], access_write[u][2]}));
      access_count[u] = 0;
    end
  endtask

  // Takes the access of a user at a cycle out of its sweep's record
  function automatic bit drop_access(int user, int at);
    for (int n = 0; n < access_count[user] && n < 4; n++) begin
      if (access_cycle[user][n] == at && !access_write[user][n]) begin
        for (int m = n; m < 3; m++) begin
          access_cycle[user][m] = access_cycle[user][m + 1];
          access_write[user][m] = access_write[user][m + 1];
        end
        access_count[user]--;
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  int merge_user;
  int merge_write_due = -1;

  // --------------------------------------------------------------------------
  // One cycle
  // --------------------------------------------------------------------------

  bit merging;

  task automatic step();
    int at;

    @(negedge clk);
    cycle++;
    if (cycle >= MAX_CYCLES)
      $fatal(1, "cycle table full");
    at = cycle;

    // Responses, exactly 3 cycles after acceptance and in order
    if (desc_rsp_valid === 1'b1) begin
      if (response_due.size() == 0 || response_due[0] != cycle) begin
        fail($sformatf("desc_rsp_valid with %0s", response_due.size() == 0 ? "no read in flight" :
                       $sformatf("the oldest read due at cycle %0d", response_due[0])));
      end else begin
        if (desc_rsp_data !== descriptor[response_user[0]] &&
            !(response_user[0] == replaced_user && cycle <= replaced_until && desc_rsp_data === replaced_word))
          fail($sformatf("descriptor of user %0d: got %014h, expected %014h", response_user[0], desc_rsp_data,
                         descriptor[response_user[0]]));
      end
    end
    if (response_due.size() > 0 && response_due[0] <= cycle) begin
      if (desc_rsp_valid !== 1'b1)
        fail($sformatf("no response for user %0d, 3 cycles after its acceptance", response_user[0]));
      void'(response_due.pop_front());
      void'(response_user.pop_front());
    end

    // Request: held until accepted, a new one on the next cycle
    if (!request_valid && (chance(request_percent) || (request_period > 0 && cycle % request_period == 0))) begin
      request_valid = 1'b1;
      request_user  = below(USERS);
    end
    desc_req_valid <= request_valid;
    desc_req_user  <= USER_W'(request_user);
    offer_at[at]     = desc_req_ready === 1'b1;
    waiting_at[at]   = request_valid;
    accept_at[at]    = request_valid && desc_req_ready === 1'b1;
    if (accept_at[at]) begin
      response_due.push_back(cycle + RESPONSE);
      response_user.push_back(request_user);
      accepted_total++;
      request_valid = 1'b0;
    end

    // A merge reads its user 2 cycles before desc_wr_ready and writes it in
    // the cycle after. Neither belongs to a sweep.
    if (desc_wr_ready === 1'b1) begin
      merge_user      = int'(desc_wr_user);
      merge_write_due = at + 1;
      if (sweeps > 0 && !drop_access(merge_user, at - 2))
        fail($sformatf("no state-port read of user %0d 2 cycles before desc_wr_ready", merge_user));
    end
    if (at == merge_write_due) begin
      if (state_ram_ce !== 1'b1 || state_ram_we !== 1'b1 || int'(state_ram_addr) != merge_user)
        fail($sformatf("no state-port write of user %0d in the cycle after desc_wr_ready", merge_user));
    end

    // State port: a read of the accepted user read_offset cycles after its
    // acceptance, every other access the engine's
    if (state_ram_ce === 1'b1 && at == merge_write_due) begin
      // merge write, checked above
    end else if (state_ram_ce === 1'b1) begin
      int user;
      int due;

      user = int'(state_ram_addr);
      due  = at - read_offset;
      if (read_offset >= 0 && due > 0 && accept_at[due]) begin
        if (state_ram_we !== 1'b0 || user != response_user_of(due))
          fail($sformatf("state port in the read cycle of the request accepted at cycle %0d: %s of word %0d",
                         due, state_ram_we ? "write" : "read", user));
      end else if (sweeps > 0) begin
        if (awaiting_first_access) begin
          first_access_offer    = at - read_offset;
          awaiting_first_access = 1'b0;
        end
        if (access_count[user] < 4) begin
          access_cycle[user][access_count[user]] = cycle;
          access_write[user][access_count[user]] = state_ram_we === 1'b1;
        end
        access_count[user]++;
      end
    end else if (read_offset >= 0 && at - read_offset > 0 && accept_at[at - read_offset]) begin
      fail($sformatf("no state-port read for the request accepted at cycle %0d", at - read_offset));
    end

    // Shares of the port, judged 2 cycles late so that the first engine
    // access of a sweep is known for the windows that hold its offer cycle
    if (cycle > LONG_WINDOW + 4) begin
      int last;
      int offers;
      int reads;
      bit waited;

      last   = at - 2;
      offers = 0;
      reads  = 0;
      waited = !merging;
      for (int n = 0; n < WINDOW; n++) begin
        offers += offer_at[last - n];
        reads  += accept_at[last - n];
      end
      for (int n = 0; n < WINDOW + 2; n++)
        waited &= waiting_at[last - n] || accept_at[last - n];
      if (offers > max_offers)
        max_offers = offers;
      if (reads > max_reads)
        max_reads = reads;
      if (offers > READS_WINDOW)
        fail($sformatf("%0d reads offered in the 8 cycles up to cycle %0d", offers, last));
      if (waited && reads < min_reads_waiting &&
          !(first_access_offer > last - WINDOW && first_access_offer <= last)) begin
        min_reads_waiting = reads;
        min_reads_cycle   = last;
      end

      reads  = 0;
      waited = !merging;
      for (int n = 0; n < LONG_WINDOW; n++)
        reads += accept_at[last - n];
      for (int n = 0; n < LONG_WINDOW + 2; n++)
        waited &= waiting_at[last - n] || accept_at[last - n];
      if (waited && reads < min_reads_long)
        min_reads_long = reads;
    end

    // An offer is due in every cycle whose read cycle at the state port the
    // engine leaves free, while a read waits and the last 7 cycles hold fewer
    // than 3 offers. Judged once the read cycle has passed.
    if (read_offset >= 0 && at - read_offset > WINDOW && !merging) begin
      int due;
      int offers;

      due    = at - read_offset;
      offers = 0;
      for (int n = 1; n < WINDOW; n++)
        offers += offer_at[due - n];
      if (!offer_at[due] && waiting_at[due - 1] && waiting_at[due] && offers < READS_WINDOW &&
          state_ram_ce !== 1'b1) begin
        withheld++;
        if (withheld <= 5)
          fail($sformatf("no offer in cycle %0d, with a read waiting, %0d offers in the 7 cycles before and the state port free in its read cycle",
                         due, offers));
      end
    end

    // A prediction is due in every cycle of a sweep of predictions in which
    // the smoother has space, no read is offered, the state port is free in
    // the prediction's read and write cycles, and the write cycle is not one
    // that was offered 8 cycles earlier while a read waits. Judged once the
    // write cycle has passed.
    alloc_at[at]      = smoother_alloc === 1'b1;
    space_at[at]      = smoother_space === 1'b1;
    port_at[at]       = state_ram_ce === 1'b1;
    predicting_at[at] = judge_predictions && !merging && sweeps > 0 && sweep_allocs[sweeps - 1] < USERS &&
                        at > sweep_open_cycle[sweeps - 1] + 1;
    if (read_offset >= 0 && at > PREDICT_WRITE_AFTER + REPEAT_DISTANCE) begin
      int issue;
      int write;
      bit repeat_cycle;

      issue        = at - PREDICT_WRITE_AFTER;
      write        = issue + PREDICT_WRITE_AFTER;
      repeat_cycle = waiting_at[issue - 1] && offer_at[write - REPEAT_DISTANCE - read_offset];
      if (predicting_at[issue] && !alloc_at[issue] && space_at[issue] &&
          !offer_at[issue] && !repeat_cycle && !port_at[issue + PREDICT_READ_AFTER] && !port_at[write]) begin
        predictions_withheld++;
        if (predictions_withheld <= 5)
          fail($sformatf("no prediction issued in cycle %0d of a sweep of predictions, with smoother space, no offer, the state port free in cycles %0d and %0d, and %0s",
                         issue, issue + PREDICT_READ_AFTER, write,
                         waiting_at[issue - 1] ? "no offer 8 cycles before the write" : "no read waiting"));
      end
    end

    // Sweeps
    if (smoother_open === 1'b1) begin
      if (sweeps > judged)
        judge_sweep_accesses(sweeps - 1);
      if (sweeps >= MAX_SWEEPS)
        $fatal(1, "sweep table full");
      sweep_open_cycle[sweeps] = cycle;
      awaiting_first_access    = 1'b1;
      sweep_allocs[sweeps]     = 0;
      sweeps++;
    end
    if (smoother_alloc === 1'b1 && sweeps > 0) begin
      sweep_allocs[sweeps - 1]++;
      sweep_last_alloc[sweeps - 1] = cycle;
    end

    // Estimator
    if (store_credit === 1'b1)
      credits++;
    if (store_end_opened === 1'b1)
      end_pulses++;
    store_valid <= 1'b0;
    store_entry <= store_entry_t'({next_random(), next_random()});
    if (entry_gap > 0) begin
      entry_gap--;
    end else if (plan.size() > 0 && credits > 0) begin
      store_valid <= 1'b1;
      store_entry <= plan[0];
      void'(plan.pop_front());
      credits--;
    end
  endtask

  // The user of the read accepted at a cycle, from the responses in flight
  function automatic int response_user_of(int accepted);
    for (int n = 0; n < response_due.size(); n++)
      if (response_due[n] == accepted + RESPONSE)
        return response_user[n];
    return -1;
  endfunction

  // --------------------------------------------------------------------------
  // Reset, descriptor writes and phases
  // --------------------------------------------------------------------------

  task automatic apply_reset();
    @(negedge clk);
    cycle++;
    rst            <= 1'b1;
    port_rst       <= 1'b1;
    store_valid    <= 1'b0;
    desc_req_valid <= 1'b0;
    desc_wr_valid  <= 1'b0;
    repeat (4) begin
      @(negedge clk);
      cycle++;
    end
    rst      <= 1'b0;
    port_rst <= 1'b0;
    plan.delete();
    response_due.delete();
    response_user.delete();
    credits       = STORE_PLACES;
    end_pulses    = 0;
    entry_gap     = 0;
    request_valid = 1'b0;
    sweeps        = 0;
    judged        = 0;
    first_access_offer    = -100;
    awaiting_first_access = 1'b0;
    merging       = 1'b0;
    for (int u = 0; u < USERS; u++)
      access_count[u] = 0;
  endtask

  // Every descriptor written over the merge port, one at a time
  task automatic write_descriptors();
    merging = 1'b1;
    for (int u = 0; u < USERS; u++) begin
      descriptor[u]  = random_descriptor();
      desc_wr_valid <= 1'b1;
      desc_wr_user  <= USER_W'(u);
      desc_wr_data  <= descriptor[u];
      do
        step();
      while (desc_wr_ready !== 1'b1);

      // User and data stay until the edge that ends the cycle of
      // desc_wr_ready.
      desc_wr_valid <= 1'b0;
      step();
    end
    repeat (20)
      step();
    merging = 1'b0;
  endtask

  // The first read with the engine idle fixes the cycle of the state-port
  // read after acceptance.
  task automatic find_read_offset();
    int accepted_at;
    int user;

    read_offset     = -1;
    request_percent = 100;
    accepted_at     = -1;
    while (accepted_at < 0) begin
      step();
      if (accept_at[cycle]) begin
        accepted_at = cycle;
        user        = response_user[response_user.size() - 1];
      end
    end
    request_percent = 0;
    for (int n = 0; n < 4 && read_offset < 0; n++) begin
      if (n > 0)
        step();
      if (state_ram_ce === 1'b1 && state_ram_we === 1'b0 && int'(state_ram_addr) == user)
        read_offset = cycle - accepted_at;
    end
    if (read_offset < 0)
      fail("no state-port read within 3 cycles of an accepted request");
    repeat (10)
      step();
  endtask

  // A descriptor write arrives with reads requested every period cycles,
  // once with the engine idle and once during a sweep of predictions with the
  // next symbol queued behind it. It must be taken within WRITE_WAIT cycles
  // of its arrival or of the last state-port write of the sweep, whichever is
  // later, and no sweep may open while it waits.
  int write_waits [2];
  int longest_write_wait;

  task automatic write_between_sweeps(int period);
    for (int during_sweep = 0; during_sweep < 2; during_sweep++) begin
      int user;
      int arrival;
      int limit;
      int ready;
      int last_write;
      int wait_cycles;
      int first_sweep;
      logic [DESC_W-1:0] word;

      request_period = period;
      first_sweep    = sweeps;
      if (during_sweep) begin
        plan_symbol(0);
        plan_symbol(between(30, 100));
        limit = cycle + 4000;
        while ((sweeps == first_sweep || sweep_allocs[sweeps - 1] < between(20, 200)) && cycle < limit)
          step();
      end else begin
        repeat (between(20, 60))
          step();
      end

      user          = below(USERS);
      word          = random_descriptor();
      merging        = 1'b1;
      arrival        = cycle;
      replaced_user  = user;
      replaced_word  = descriptor[user];
      replaced_until = MAX_CYCLES;
      descriptor[user] = word;
      desc_wr_valid <= 1'b1;
      desc_wr_user  <= USER_W'(user);
      desc_wr_data  <= word;
      ready         = -1;
      last_write    = -1;
      limit         = cycle + 4000;
      while (ready < 0 && cycle < limit) begin
        step();
        if (state_ram_ce === 1'b1 && state_ram_we === 1'b1)
          last_write = cycle;
        if (smoother_open === 1'b1 && cycle > arrival + 1)
          fail($sformatf("period %0d: a sweep opened in cycle %0d while the descriptor write of cycle %0d waited",
                         period, cycle, arrival));
        if (desc_wr_ready === 1'b1)
          ready = cycle;
      end
      desc_wr_valid <= 1'b0;
      step();

      if (ready < 0) begin
        fail($sformatf("period %0d%0s: descriptor write of cycle %0d not taken in 4000 cycles", period,
                       during_sweep ? " during a sweep" : "", arrival));
      end else begin
        wait_cycles = ready - (last_write >= arrival && last_write < ready ? last_write : arrival);
        if (wait_cycles > write_waits[during_sweep])
          write_waits[during_sweep] = wait_cycles;
        if (wait_cycles > WRITE_WAIT)
          fail($sformatf("period %0d%0s: descriptor write of cycle %0d taken in cycle %0d, %0d cycles after %0s, more than %0d",
                         period, during_sweep ? " during a sweep" : "", arrival, ready, wait_cycles,
                         last_write >= arrival && last_write < ready ? "the sweep's last write" : "its arrival",
                         WRITE_WAIT));
      end

      replaced_until = cycle + 2 * RESPONSE;
      repeat (8)
        step();
      merging = 1'b0;

      limit = cycle + 8000;
      while ((plan.size() > 0 || (sweeps > first_sweep && sweep_allocs[sweeps - 1] < USERS)) && cycle < limit)
        step();
      repeat (80)
        step();
      request_period = 0;
      while (request_valid || response_due.size() > 0)
        step();
      if (plan.size() > 0)
        fail($sformatf("period %0d: %0d store entries left after the write", period, plan.size()));
    end
  endtask

  int phase_errors;

  task automatic run_phase(string name, int symbols, int percent, int requests, int gap);
    int first_sweep;
    int limit;

    phase_errors      = errors;
    min_reads_waiting = WINDOW;
    min_reads_long    = LONG_WINDOW;
    max_offers        = 0;
    max_reads         = 0;
    updates_seen      = 0;
    predictions_seen  = 0;
    longest_pilotless = 0;
    request_percent   = requests;
    judge_predictions = percent == 0;
    first_sweep       = sweeps;
    end_pulses        = 0;
    for (int s = 0; s < symbols; s++) begin
      plan_symbol(percent);
      if (gap > 0) begin
        limit = cycle + gap;
        while (cycle < limit)
          step();
      end
    end
    limit = cycle + 4000 * symbols + 4000;
    while ((plan.size() > 0 || sweeps < first_sweep + symbols ||
            (symbols > 0 && sweep_allocs[sweeps - 1] < USERS)) && cycle < limit)
      step();
    repeat (80)
      step();
    request_percent   = 0;
    judge_predictions = 1'b0;
    while (request_valid || response_due.size() > 0)
      step();
    if (sweeps > judged)
      judge_sweep_accesses(sweeps - 1);
    if (end_pulses != (percent == 0 ? symbols : 0))
      fail($sformatf("%s: %0d store_end_opened pulses for %0d pilot-less sweeps", name, end_pulses,
                     percent == 0 ? symbols : 0));
    if (kalman_status !== {8'(sweeps), 8'd0})
      fail($sformatf("%s: kalman_status %04h after %0d sweeps with no discard", name, kalman_status, sweeps));
    if (requests == 100 && min_reads_waiting < READS_WINDOW)
      fail($sformatf("%s: a waiting read got %0d cycles in the 8 up to cycle %0d", name, min_reads_waiting,
                     min_reads_cycle));
    if (requests == 100 && min_reads_long < LONG_READS)
      fail($sformatf("%s: a waiting read got %0d cycles in %0d", name, min_reads_long, LONG_WINDOW));
    if (sweeps < first_sweep + symbols || (symbols > 0 && sweep_allocs[sweeps - 1] < USERS))
      fail($sformatf("%s: %0d of %0d sweeps opened, the last with %0d users", name, sweeps - first_sweep,
                     symbols, sweep_allocs[sweeps - 1]));
    for (int s = first_sweep; s < sweeps; s++)
      if (percent == 0 && sweep_last_alloc[s] - sweep_open_cycle[s] + 1 > longest_pilotless)
        longest_pilotless = sweep_last_alloc[s] - sweep_open_cycle[s] + 1;
    $display("UNIT PHASE %-12s sweeps %2d  updates %4d  predictions %4d  reads %5d  reads in 8 waiting %0d to %0d  in 64 at least %0d  offers in 8 at most %0d  longest pilot-less sweep %4d  cycle %7d  %s",
             name, sweeps - first_sweep, updates_seen, predictions_seen, accepted_total, min_reads_waiting,
             max_reads, min_reads_long, max_offers, longest_pilotless, cycle, errors == phase_errors ? "pass" : "FAIL");
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  initial begin
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    random_state ^= word_t'(seed) * 64'hD1B5_4A32_D192_ED03;
    repeat (4) void'(next_random());

    errors          = 0;
    cycle           = 0;
    tag_slot        = 0;
    tag_symbol      = 0;
    accepted_total  = 0;
    withheld        = 0;
    scan_en         = 1'b0;
    rst             = 1'b1;
    port_rst        = 1'b1;
    store_valid     = 1'b0;
    store_entry     = '0;
    desc_req_valid  = 1'b0;
    desc_req_user   = '0;
    desc_wr_valid   = 1'b0;
    desc_wr_user    = '0;
    desc_wr_data    = '0;
    request_percent = 0;
    request_period  = 0;
    read_offset     = -1;
    judge_predictions    = 1'b0;
    predictions_withheld = 0;
    apply_reset();

    write_descriptors();
    find_read_offset();

    // Reads with the engine idle
    run_phase("idle", 0, 0, 100, 0);

    // Back-to-back updates of every user, a read always waiting; the first
    // sweep starts the users, the others update them
    run_phase("updates", 3, 100, 100, 0);

    // Pilot-less sweeps of predictions with a read always waiting
    run_phase("pilotless", 3, 0, 100, 1200);
    if (longest_pilotless > PILOTLESS_SWEEP)
      fail($sformatf("a pilot-less sweep took %0d cycles with reads waiting, more than %0d",
                     longest_pilotless, PILOTLESS_SWEEP));

    // Random density and requests
    run_phase("random", 4, between(20, 90), 40, 0);

    // Pilot-less sweeps with a read now and then, so that reads often stop
    // waiting just before an offer's repeat cycle
    run_phase("sparse", 2, 0, 20, 1200);

    // Descriptor writes between sweeps, reads one every 2 to 12 cycles
    phase_errors = errors;
    for (int period = 2; period <= 12; period++)
      write_between_sweeps(period);

    $display("UNIT PHASE %-12s longest wait of a descriptor write %0d cycles idle, %0d cycles behind a sweep  %s",
             "writes", write_waits[0], write_waits[1], errors == phase_errors ? "pass" : "FAIL");

    if (errors == 0)
      $display("UNIT PASS tororo_kalman_descriptor seed %0d, %0d cycles", seed, cycle);
    else
      $display("UNIT FAIL tororo_kalman_descriptor seed %0d, %0d errors", seed, errors);
    $finish;
  end

endmodule
