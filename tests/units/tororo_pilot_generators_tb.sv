// ============================================================================
// tororo_pilot_generators_tb.sv : four Gold generators on three-beat groups
// ============================================================================

`timescale 1ns/1ps

module tororo_pilot_generators_tb;
  import tororo_pkg::*;

  localparam int MAX_SEQUENCE = 1 << 14;
  localparam int USERS        = 256;

  // The engine's state port at N = 4 with back-to-back updates: an update
  // holds residues 0, 1 and 7 of 8, and reads take at most 3 of any 8 cycles.
  localparam int II            = 8;
  localparam int READ_WINDOW   = 8;
  localparam int READS_WINDOW  = 3;
  localparam int RESPONSE      = 3;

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
  logic [STATUS_W-1:0] pilot_status;

  always #0.5 clk = ~clk;

  tororo_pilot dut (
    .clk             (clk),
    .port_rst        (port_rst),
    .rst             (rst),
    .scan_en         (scan_en),
    .pilot_tvalid    (pilot_tvalid),
    .pilot_tready    (pilot_tready),
    .pilot_tlast     (pilot_tlast),
    .pilot_tdata     (pilot_tdata),
    .pilot_tkeep     (pilot_tkeep),
    .pilot_user      (pilot_user),
    .pilot_symbol    (pilot_symbol),
    .pilot_slot      (pilot_slot),
    .strobe_pulse    (strobe_pulse),
    .desc_req_valid  (desc_req_valid),
    .desc_req_user   (desc_req_user),
    .desc_req_ready  (desc_req_ready),
    .desc_rsp_valid  (desc_rsp_valid),
    .desc_rsp_data   (desc_rsp_data),
    .store_valid     (store_valid),
    .store_entry     (store_entry),
    .store_credit    (store_credit),
    .store_hold      (store_hold),
    .store_saturated (store_saturated),
    .store_end_opened(1'b0),
    .pilot_status    (pilot_status)
  );

  // --------------------------------------------------------------------------
  // Random numbers
  // --------------------------------------------------------------------------

  typedef longint unsigned word_t;

  // xorshift64, so that a seed gives the same run in every simulator
  word_t random_state = 64'hBB67_AE85_84CA_A73B;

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
  // Gold sequence, TS 38.211 section 5.2.1, one bit at a time
  // --------------------------------------------------------------------------

  bit gold [MAX_SEQUENCE];
  bit x1   [MAX_SEQUENCE + 1631];
  bit x2   [MAX_SEQUENCE + 1631];

  task automatic make_sequence(longint c_init, int length);
    if (length > MAX_SEQUENCE)
      $fatal(1, "sequence of %0d bits is too long", length);
    for (int n = 0; n < 31; n++) begin
      x1[n] = n == 0;
      x2[n] = c_init[n];
    end
    for (int n = 0; n + 31 < length + 1600; n++) begin
      x1[n+31] = x1[n+3] ^ x1[n];
      x2[n+31] = x2[n+3] ^ x2[n+2] ^ x2[n+1] ^ x2[n];
    end
    for (int n = 0; n < length; n++)
      gold[n] = x1[n+1600] ^ x2[n+1600];
  endtask

  // Largest octal digit of the jump distance D = 800 + m0
  function automatic int jump_digit(int m0);
    int distance;
    int largest;

    distance = 800 + m0;
    largest  = 0;
    for (int d = 0; d < 4; d++)
      if (((distance >> (3 * d)) & 7) > largest)
        largest = (distance >> (3 * d)) & 7;
    return largest;
  endfunction

  // --------------------------------------------------------------------------
  // Descriptors, pilot chapter section 2
  // --------------------------------------------------------------------------

  logic [DESC_W-1:0] descriptor [USERS];

  // A DM-RS user of the given layers in every symbol, with first_rb drawn so
  // that the jump takes exactly the wanted number of cycles.
  task automatic set_user(int user, int layers, int wanted_jump);
    logic [DESC_W-1:0] word;
    int                first_rb;

    do
      first_rb = below(546);
    while (wanted_jump > 0 && jump_digit(6 * first_rb) != wanted_jump);

    word        = '0;
    word[8:0]   = 9'(first_rb);
    word[24:9]  = 16'(next_random());
    word[25]    = 1'(below(2));
    word[28:26] = 3'(below(8));
    word[30:29] = 2'(below(4));
    word[34:31] = 4'(below(12));
    word[48:35] = '1;
    word[49]    = 1'b1;
    word[52:50] = 3'(layers - 1);
    descriptor[user] = word;
  endtask

  // --------------------------------------------------------------------------
  // Beats and expected store entries
  // --------------------------------------------------------------------------

  typedef struct packed {
    logic                last;
    logic [63:0]         data;
    logic [7:0]          keep;
    logic [USER_W-1:0]   user;
    logic [SLOT_W-1:0]   slot;
    logic [SYMBOL_W-1:0] symbol;
  } beat_t;

  beat_t        beats    [$];
  store_entry_t expected [$];
  int           jump_seen [8];

  int amplitude;
  int noise;
  int absent_percent;

  function automatic int clamp_16(int value);
    return value > 32767 ? 32767 : (value < -32768 ? -32768 : value);
  endfunction

  // One DM-RS group of one resource block for each beat triple, correlated
  // here against the bit-serial sequence.
  task automatic add_group(int user, int slot, int symbol, int group_beats, bit last);
    int           first_rb;
    int           n_id;
    int           n_scid;
    int           port_0;
    int           layers;
    bit           second;
    int           m0;
    longint       c_init;
    longint       sum_i;
    longint       sum_q;
    int           count;
    store_entry_t entry;

    first_rb = int'(descriptor[user][8:0]);
    n_id     = int'(descriptor[user][24:9]);
    n_scid   = int'(descriptor[user][25]);
    port_0   = int'(descriptor[user][28:26]);
    layers   = int'(descriptor[user][52:50]) + 1;
    second   = symbol > 0;
    m0       = 6 * first_rb;
    c_init   = ((64'd1 << 17) * (14 * slot + symbol + 1) * (2 * longint'(n_id) + 1)
               + 2 * longint'(n_id) + longint'(n_scid)) % (64'd1 << 31);
    make_sequence(c_init, 2 * (m0 + 2 * group_beats / layers + 2));
    jump_seen[jump_digit(m0)]++;

    sum_i = 0;
    sum_q = 0;
    count = 0;
    for (int b = 0; b < group_beats; b++) begin
      beat_t beat;

      beat        = '0;
      beat.user   = USER_W'(user);
      beat.slot   = SLOT_W'(slot);
      beat.symbol = SYMBOL_W'(symbol);
      beat.last   = last && b == group_beats - 1;
      for (int e = 0; e < 2; e++) begin
        int index;
        int m;
        int port;
        int w;
        int a;
        int bq;
        int x_i;
        int x_q;

        index = 2 * b + e;
        m     = m0 + index / layers;
        port  = (port_0 + index % layers) % 8;
        w     = ((m % 2 == 1) && (port % 2 == 1)) ? -1 : 1;
        if (second && port >= 4)
          w = -w;
        a   = gold[2 * m] ? -1 : 1;
        bq  = gold[2 * m + 1] ? -1 : 1;
        x_i = clamp_16(amplitude * w * a + between(-noise, noise));
        x_q = clamp_16(amplitude * w * bq + between(-noise, noise));
        beat.data[32*e +: 32] = {16'(x_q), 16'(x_i)};
        if ((b == 0 && e == 0) || !chance(absent_percent)) begin
          beat.keep[4*e +: 4] = 4'hF;
          sum_i += w * (a * x_i + bq * x_q);
          sum_q += w * (a * x_q - bq * x_i);
          count++;
        end
      end
      beats.push_back(beat);
    end

    entry        = '0;
    entry.user   = USER_W'(user);
    entry.slot   = SLOT_W'(slot);
    entry.symbol = SYMBOL_W'(symbol);
    entry.sum_i  = SUM_W'(sum_i);
    entry.sum_q  = SUM_W'(sum_q);
    entry.count  = COUNT_W'(count);
    expected.push_back(entry);
  endtask

  task automatic add_symbol_end(int slot, int symbol);
    store_entry_t entry;

    entry            = '0;
    entry.symbol_end = 1'b1;
    entry.slot       = SLOT_W'(slot);
    entry.symbol     = SYMBOL_W'(symbol);
    expected.push_back(entry);
  endtask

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
      $display("UNIT FAIL tororo_pilot_generators seed %0d, stopped after %0d errors", seed, errors);
      $finish;
    end
  endtask

  // --------------------------------------------------------------------------
  // Descriptor port of the engine
  // --------------------------------------------------------------------------

  typedef enum int {
    OFFER_UPDATES,
    OFFER_FREE,
    OFFER_RANDOM
  } offer_e;

  offer_e offer_kind;
  bit     offer_history [READ_WINDOW];
  int     response_due  [$];
  int     response_user [$];

  // Offer of this cycle: the free residues 2 to 6 of back-to-back
  // updates, every cycle, or a random subset, and never more than 3 reads
  // in any 8 cycles.
  function automatic bit next_offer();
    int offers;
    bit free_cycle;

    offers = 0;
    for (int n = 0; n < READ_WINDOW - 1; n++)
      offers += offer_history[n];
    case (offer_kind)
      OFFER_UPDATES: free_cycle = (cycle % II) >= 2 && (cycle % II) <= 6;
      OFFER_FREE:    free_cycle = 1'b1;
      default:       free_cycle = chance(50);
    endcase
    return free_cycle && offers < READS_WINDOW;
  endfunction

  // --------------------------------------------------------------------------
  // Behavioural store: a credit back some cycles after each entry
  // --------------------------------------------------------------------------

  int credit_low;
  int credit_high;
  int credit_due [$];
  int credits_out;
  int received;

  // --------------------------------------------------------------------------
  // One cycle
  // --------------------------------------------------------------------------

  int  next_beat;
  bit  beat_offered;
  bit  offered_ready;
  int  first_accept;
  int  last_accept;

  task automatic step();
    bit accept_now;
    bit offer_now;

    @(negedge clk);
    cycle++;

    // Descriptor reads: accepted on an offered cycle, answered 3 cycles later
    desc_rsp_valid <= 1'b0;
    desc_rsp_data  <= DESC_W'(next_random());
    if (response_due.size() > 0 && response_due[0] == cycle) begin
      desc_rsp_valid <= 1'b1;
      desc_rsp_data  <= descriptor[response_user[0]];
      void'(response_due.pop_front());
      void'(response_user.pop_front());
    end
    for (int n = READ_WINDOW - 1; n > 0; n--)
      offer_history[n] = offer_history[n - 1];
    offer_now        = next_offer();
    offer_history[0] = offer_now;
    desc_req_ready <= offer_now;
    if (offer_now && desc_req_valid === 1'b1) begin
      response_due.push_back(cycle + RESPONSE);
      response_user.push_back(int'(desc_req_user));
    end

    // Store entries, compared in order
    if (store_valid === 1'b1) begin
      if (received >= expected.size())
        fail($sformatf("store entry %0d (end %0b user %0d) beyond the %0d expected",
                       received, store_entry.symbol_end, store_entry.user, expected.size()));
      else if (store_entry !== expected[received])
        fail($sformatf("store entry %0d: got end %0b user %0d slot %0d symbol %0d sums %08h %08h count %0d, expected end %0b user %0d slot %0d symbol %0d sums %08h %08h count %0d",
                       received, store_entry.symbol_end, store_entry.user, store_entry.slot,
                       store_entry.symbol, store_entry.sum_i, store_entry.sum_q, store_entry.count,
                       expected[received].symbol_end, expected[received].user, expected[received].slot,
                       expected[received].symbol, expected[received].sum_i, expected[received].sum_q,
                       expected[received].count));
      received++;
      credits_out++;
      if (credits_out > STORE_PLACES)
        fail($sformatf("%0d store entries without a credit back, more than the %0d places",
                       credits_out, STORE_PLACES));
      credit_due.push_back(cycle + between(credit_low, credit_high));
    end
    store_credit <= 1'b0;
    if (credit_due.size() > 0 && credit_due[0] <= cycle) begin
      store_credit <= 1'b1;
      credits_out--;
      void'(credit_due.pop_front());
    end

    // Pilot beats at one a cycle
    accept_now = pilot_tvalid === 1'b1 && offered_ready;
    if (accept_now) begin
      if (first_accept < 0)
        first_accept = cycle;
      last_accept  = cycle;
      beat_offered = 1'b0;
      next_beat++;
    end
    if (!beat_offered && next_beat < beats.size()) begin
      pilot_tvalid <= 1'b1;
      pilot_tdata  <= beats[next_beat].data;
      pilot_tkeep  <= beats[next_beat].keep;
      pilot_user   <= beats[next_beat].user;
      pilot_slot   <= beats[next_beat].slot;
      pilot_symbol <= beats[next_beat].symbol;
      pilot_tlast  <= beats[next_beat].last;
      beat_offered  = 1'b1;
    end else if (!beat_offered) begin
      pilot_tvalid <= 1'b0;
    end
    offered_ready = pilot_tready === 1'b1;
  endtask

  // --------------------------------------------------------------------------
  // Reset and runs
  // --------------------------------------------------------------------------

  task automatic apply_reset();
    @(negedge clk);
    cycle++;
    rst            <= 1'b1;
    port_rst       <= 1'b1;
    pilot_tvalid   <= 1'b0;
    desc_req_ready <= 1'b0;
    desc_rsp_valid <= 1'b0;
    store_credit   <= 1'b0;
    repeat (4) begin
      @(negedge clk);
      cycle++;
    end
    rst      <= 1'b0;
    port_rst <= 1'b0;

    beats.delete();
    expected.delete();
    response_due.delete();
    response_user.delete();
    credit_due.delete();
    for (int n = 0; n < READ_WINDOW; n++)
      offer_history[n] = 1'b0;
    credits_out    = 0;
    received       = 0;
    next_beat      = 0;
    beat_offered   = 1'b0;
    offered_ready  = 1'b0;
    first_accept   = -1;
    last_accept    = -1;
    amplitude      = 20000;
    noise          = 0;
    absent_percent = 0;
    credit_low     = 2;
    credit_high    = 2;
    offer_kind     = OFFER_UPDATES;
  endtask

  // Every beat goes in and every entry comes out. With a free store a
  // symbol of B beats offered at one a cycle must be taken in B - 1 cycles
  // (pilot chapter, section 7.3).
  task automatic finish_run(string name, bit judge_intake);
    int limit;
    int intake;

    limit = cycle + 8 * beats.size() + 2000;
    while ((next_beat < beats.size() || received < expected.size()) && cycle < limit)
      step();
    if (received < expected.size())
      fail($sformatf("%s: %0d of %0d store entries, %0d of %0d beats in", name, received,
                     expected.size(), next_beat, beats.size()));
    repeat (40)
      step();
    if (pilot_status !== '0)
      fail($sformatf("%s: pilot_status %04h, expected 0000", name, pilot_status));

    intake = last_accept - first_accept;
    if (judge_intake && intake > beats.size() - 1)
      fail($sformatf("%s: %0d beats of %0d groups taken in %0d cycles, not %0d", name, beats.size(),
                     expected.size() - 1, intake, beats.size() - 1));
    $display("UNIT RUN %-16s beats %5d  entries %4d  intake %5d cycles  %5.2f cycles a group  cycle %8d",
             name, beats.size(), expected.size(), intake,
             real'(intake + 1) / real'(expected.size() - 1), cycle);
  endtask

  // --------------------------------------------------------------------------
  // Cases
  // --------------------------------------------------------------------------

  // Every user a three-beat group (one resource block, one layer) at the
  // given jump, in one symbol closed by pilot_tlast.
  task automatic run_three_beat(string name, int wanted_jump, offer_e offers, bit judge_intake);
    int slot;
    int symbol;

    apply_reset();
    offer_kind = offers;
    slot       = below(20);
    symbol     = below(14);
    for (int user = 0; user < USERS; user++)
      set_user(user, 1, wanted_jump);
    for (int user = 0; user < USERS; user++)
      add_group(user, slot, symbol, 3, user == USERS - 1);
    add_symbol_end(slot, symbol);
    finish_run(name, judge_intake);
  endtask

  // Groups of 3 or 6 beats at random jumps, noise, absent elements and a
  // store that returns its credits late, over three symbols.
  task automatic run_mixed(string name);
    int slot;
    int symbol;

    apply_reset();
    offer_kind     = OFFER_RANDOM;
    credit_low     = 1;
    credit_high    = 12;
    noise          = 3000;
    absent_percent = 10;
    slot           = below(20);
    symbol         = below(12);
    for (int user = 0; user < USERS; user++)
      set_user(user, between(1, 2), 0);
    for (int s = 0; s < 3; s++) begin
      int last_user;

      last_user = -1;
      for (int user = 0; user < USERS; user++)
        if (chance(70))
          last_user = user;
      for (int user = 0; user <= last_user; user++) begin
        int layers;
        if (user != last_user && !chance(70))
          continue;
        layers = int'(descriptor[user][52:50]) + 1;
        add_group(user, slot, symbol + s, 3 * layers * between(1, 2), user == last_user);
      end
      if (last_user >= 0)
        add_symbol_end(slot, symbol + s);
    end
    finish_run(name, 1'b0);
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
    scan_en         = 1'b0;
    rst             = 1'b1;
    port_rst        = 1'b1;
    pilot_tvalid    = 1'b0;
    pilot_tlast     = 1'b0;
    pilot_tdata     = '0;
    pilot_tkeep     = '0;
    pilot_user      = '0;
    pilot_slot      = '0;
    pilot_symbol    = '0;
    strobe_pulse    = 1'b0;
    desc_req_ready  = 1'b0;
    desc_rsp_valid  = 1'b0;
    desc_rsp_data   = '0;
    store_credit    = 1'b0;
    store_hold      = 1'b0;
    store_saturated = 1'b0;

    run_three_beat("j7_updates", 7, OFFER_UPDATES, 1'b1);
    run_three_beat("j7_free_port", 7, OFFER_FREE, 1'b1);
    run_three_beat("j7_random_port", 7, OFFER_RANDOM, 1'b0);
    run_three_beat("any_j_updates", 0, OFFER_UPDATES, 1'b1);
    run_mixed("mixed");
    run_mixed("mixed_again");

    if (jump_seen[7] < 3 * USERS)
      fail($sformatf("only %0d groups at J = 7", jump_seen[7]));
    if (errors == 0)
      $display("UNIT PASS tororo_pilot_generators seed %0d, %0d cycles", seed, cycle);
    else
      $display("UNIT FAIL tororo_pilot_generators seed %0d, %0d errors", seed, errors);
    $finish;
  end

endmodule
