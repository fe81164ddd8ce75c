// ============================================================================
// tororo_pilot_corners_tb.sv : estimator outcomes at sums, plans and strobes
// ============================================================================

`timescale 1ns/1ps

module tororo_pilot_corners_tb;
  import tororo_pkg::*;

  localparam int MAX_SEQUENCE = 1 << 18;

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

  function automatic void reference_vector(input  longint             sum_i,
                                           input  longint             sum_q,
                                           output logic [PHASE_W-1:0] phase,
                                           output logic [MAG_W-1:0]   magnitude,
                                           output bit                 saturated,
                                           output int                 shift);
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

    phase          = PHASE_W'(z & PHASE_MASK);
    magnitude_full = x <<< shift;
    saturated      = magnitude_full >= (64'sd1 <<< MAG_W);
    magnitude      = saturated ? {MAG_W{1'b1}} : MAG_W'(magnitude_full);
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

  // --------------------------------------------------------------------------
  // Descriptors, pilot chapter section 2
  // --------------------------------------------------------------------------

  typedef struct packed {
    logic [8:0]  first_rb;
    logic [15:0] n_id;
    logic        n_scid;
    logic [2:0]  port;
    logic [1:0]  ptrs_spacing;
    logic [3:0]  ptrs_offset;
    logic [13:0] dmrs_mask;
    logic        valid;
    logic [2:0]  layers_m1;
  } fields_t;

  logic [DESC_W-1:0] descriptor [256];

  function automatic logic [DESC_W-1:0] pack_descriptor(fields_t f);
    logic [DESC_W-1:0] word;

    word        = '0;
    word[8:0]   = f.first_rb;
    word[24:9]  = f.n_id;
    word[25]    = f.n_scid;
    word[28:26] = f.port;
    word[30:29] = f.ptrs_spacing;
    word[34:31] = f.ptrs_offset;
    word[48:35] = f.dmrs_mask;
    word[49]    = f.valid;
    word[52:50] = f.layers_m1;
    return word;
  endfunction

  function automatic fields_t random_fields();
    fields_t f;

    f.first_rb     = 9'(below(500));
    f.n_id         = 16'(next_random());
    f.n_scid       = 1'(below(2));
    f.port         = 3'(below(8));
    f.ptrs_spacing = 2'(below(4));
    f.ptrs_offset  = 4'(below(12));
    f.dmrs_mask    = 14'(next_random());
    f.valid        = 1'b1;
    f.layers_m1    = 3'(below(8));
    return f;
  endfunction

  // --------------------------------------------------------------------------
  // Events at the pilot port and expected entries
  // --------------------------------------------------------------------------

  typedef struct packed {
    logic                strobe;
    logic                last;
    logic [63:0]         data;
    logic [7:0]          keep;
    logic [USER_W-1:0]   user;
    logic [SLOT_W-1:0]   slot;
    logic [SYMBOL_W-1:0] symbol;
  } event_t;

  event_t      events   [$];
  meas_entry_t expected [$];
  int          beats_total;
  int          drops_expected;
  bit          saturation_expected;
  bit          late_expected;
  bit          overrun_expected;
  int          shift_seen [9];
  int          deep_negative_sums;

  // Elements of a group: x = A w (a + jb) j^r + noise, so the product with
  // the conjugate reference is about 2A j^r for every element.
  int amplitude;
  int rotation;
  int noise;
  int absent_percent;

  function automatic int clamp_16(int value);
    return value > 32767 ? 32767 : (value < -32768 ? -32768 : value);
  endfunction

  function automatic longint saturate_32(longint value);
    return value > 64'sd2147483647 ? 64'sd2147483647 : (value < -64'sd2147483648 ? -64'sd2147483648 : value);
  endfunction

  // One group of the given beats. A group of an unmeasured plan is expected
  // to be dropped at its descriptor.
  task automatic add_group(int user, int slot, int symbol, int beats, bit last);
    fields_t    f;
    bit         dmrs;
    bit         ptrs;
    bit         second;
    int         layers;
    int         first_dmrs;
    int         cinit_symbol;
    int         m0;
    int         spacing;
    int         elements;
    int         m_last;
    longint     c_init;
    longint     sum_i;
    longint     sum_q;
    int         count;
    meas_entry_t entry;
    bit         magnitude_saturated;
    int         shift;

    f.first_rb     = descriptor[user][8:0];
    f.n_id         = descriptor[user][24:9];
    f.n_scid       = descriptor[user][25];
    f.port         = descriptor[user][28:26];
    f.ptrs_spacing = descriptor[user][30:29];
    f.ptrs_offset  = descriptor[user][34:31];
    f.dmrs_mask    = descriptor[user][48:35];
    f.valid        = descriptor[user][49];
    f.layers_m1    = descriptor[user][52:50];

    // Plan of section 2 and the reference of section 3
    dmrs       = symbol <= 13 && f.dmrs_mask[symbol];
    ptrs       = !dmrs && symbol <= 13 && (f.ptrs_spacing == 2'd1 || f.ptrs_spacing == 2'd2)
              && f.dmrs_mask != '0;
    first_dmrs = 0;
    for (int l = 13; l >= 0; l--)
      if (f.dmrs_mask[l])
        first_dmrs = l;
    cinit_symbol = dmrs ? symbol : first_dmrs;
    second       = dmrs && symbol > 0 && f.dmrs_mask[symbol - 1];
    layers       = int'(f.layers_m1) + 1;
    spacing      = f.ptrs_spacing == 2'd2 ? 4 : 2;
    m0           = 6 * int'(f.first_rb) + (ptrs ? int'(f.ptrs_offset) / 2 : 0);
    elements     = 2 * beats;
    m_last       = ptrs ? m0 + 6 * spacing * elements : m0 + elements / layers + 1;
    c_init       = ((64'd1 << 17) * (14 * slot + cinit_symbol + 1) * (2 * longint'(f.n_id) + 1)
                   + 2 * longint'(f.n_id) + longint'(f.n_scid)) % (64'd1 << 31);
    make_sequence(c_init, 2 * m_last + 2);

    sum_i = 0;
    sum_q = 0;
    count = 0;
    for (int b = 0; b < beats; b++) begin
      event_t beat;

      beat        = '0;
      beat.user   = USER_W'(user);
      beat.slot   = SLOT_W'(slot);
      beat.symbol = SYMBOL_W'(symbol);
      beat.last   = last && b == beats - 1;
      for (int e = 0; e < 2; e++) begin
        int index;
        int m;
        int a;
        int bq;
        int w;
        int ref_i;
        int ref_q;
        int x_i;
        int x_q;

        index = 2 * b + e;
        if (ptrs) begin
          m = m0 + 6 * spacing * index;
          w = 1;
        end else begin
          int port;
          m    = m0 + index / layers;
          port = (int'(f.port) + index % layers) % 8;
          w    = ((m % 2 == 1) && (port % 2 == 1)) ? -1 : 1;
          if (second && port >= 4)
            w = -w;
        end
        a  = gold[2 * m] ? -1 : 1;
        bq = gold[2 * m + 1] ? -1 : 1;
        case (rotation)
          0:       begin ref_i = a;   ref_q = bq;  end
          1:       begin ref_i = -bq; ref_q = a;   end
          2:       begin ref_i = -a;  ref_q = -bq; end
          default: begin ref_i = bq;  ref_q = -a;  end
        endcase
        x_i = clamp_16(amplitude * w * ref_i + between(-noise, noise));
        x_q = clamp_16(amplitude * w * ref_q + between(-noise, noise));
        beat.data[32*e +: 32] = {16'(x_q), 16'(x_i)};
        if ((b == 0 && e == 0) || !chance(absent_percent)) begin
          beat.keep[4*e +: 4] = 4'hF;
          sum_i += w * (a * x_i + bq * x_q);
          sum_q += w * (a * x_q - bq * x_i);
          count++;
        end
      end
      if (saturate_32(sum_i) != sum_i || saturate_32(sum_q) != sum_q || count > 65535)
        saturation_expected = 1'b1;
      sum_i = saturate_32(sum_i);
      sum_q = saturate_32(sum_q);
      if (count > 65535)
        count = 65535;
      events.push_back(beat);
    end
    beats_total += beats;

    if (f.valid && (dmrs || ptrs)) begin
      entry        = '0;
      entry.user   = USER_W'(user);
      entry.slot   = SLOT_W'(slot);
      entry.symbol = SYMBOL_W'(symbol);
      entry.count  = COUNT_W'(count);
      reference_vector(sum_i, sum_q, entry.phase, entry.magnitude, magnitude_saturated, shift);
      if (magnitude_saturated)
        saturation_expected = 1'b1;
      expected.push_back(entry);
      shift_seen[shift]++;
      if (sum_i < -(64'sd1 <<< 29) || sum_q < -(64'sd1 <<< 29))
        deep_negative_sums++;
    end else begin
      drops_expected++;
    end
  endtask

  // The end of a symbol without pilots carries pilotless to the store.
  bit pilotless_at [int];

  task automatic add_symbol_end(int slot, int symbol, bit pilotless = 1'b0);
    meas_entry_t entry;

    entry            = '0;
    entry.symbol_end = 1'b1;
    entry.slot       = SLOT_W'(slot);
    entry.symbol     = SYMBOL_W'(symbol);
    pilotless_at[expected.size()] = pilotless;
    expected.push_back(entry);
  endtask

  task automatic add_strobe();
    event_t strobe;

    strobe        = '0;
    strobe.strobe = 1'b1;
    events.push_back(strobe);
  endtask

  // A beat with the tags of the symbol that ended last
  task automatic add_late_beat(int user, int slot, int symbol);
    event_t beat;

    beat        = '0;
    beat.user   = USER_W'(user);
    beat.slot   = SLOT_W'(slot);
    beat.symbol = SYMBOL_W'(symbol);
    beat.last   = 1'(below(2));
    beat.keep   = 8'hFF;
    beat.data   = next_random();
    events.push_back(beat);
    beats_total++;
    late_expected = 1'b1;
  endtask

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  int seed;
  int cycle;
  int errors;
  int popped;
  int saturated_runs;

  task automatic fail(string message);
    errors++;
    $display("UNIT FAIL cycle %0d: %s", cycle, message);
    if (errors >= 20) begin
      $display("UNIT FAIL tororo_pilot_corners seed %0d, stopped after %0d errors", seed, errors);
      $finish;
    end
  endtask

  // --------------------------------------------------------------------------
  // Port driver
  // --------------------------------------------------------------------------

  int  latency_low;
  int  latency_high;
  bit  hold_responses;
  bit  engine_offers;
  int  offer_phase;
  bit  offer_history [8];
  bit  valid_before;
  int  read_user [$];
  int  read_due  [$];
  int  pop_percent;

  int  next_event;
  int  accepted;
  bit  beat_offered;
  bit  offered_ready;
  int  last_strobe;
  int  last_accept;
  int  first_offer;
  int  ready_low_cycles;

  task automatic step();
    bit accept_now;
    bit pop_now;
    bit offer;

    @(negedge clk);
    cycle++;

    // Descriptor port: reads are accepted back to back and answered in
    // order. With engine_offers the port is offered as behind back-to-back
    // updates: never at residues 0, 1 and 7 of 8, at most three offers in any
    // eight cycles, each from the request of the cycle before, and every
    // answer exactly 3 cycles after its acceptance.
    desc_req_ready <= 1'b0;
    desc_rsp_valid <= 1'b0;
    desc_rsp_data  <= DESC_W'(next_random());
    if (engine_offers) begin
      int offers;
      int residue;

      offers = 0;
      for (int h = 0; h < 7; h++)
        offers += offer_history[h];
      residue = (cycle + offer_phase) % 8;
      offer   = valid_before && residue != 0 && residue != 1 && residue != 7 && offers < 3;
    end else begin
      offer = desc_req_valid === 1'b1;
    end
    for (int h = 7; h > 0; h--)
      offer_history[h] = offer_history[h-1];
    offer_history[0] = offer;
    valid_before     = desc_req_valid === 1'b1;
    if (offer)
      desc_req_ready <= 1'b1;
    if (offer && desc_req_valid === 1'b1) begin
      int due;

      due = cycle + (engine_offers ? 3 : between(latency_low, latency_high));
      if (read_due.size() != 0 && due <= read_due[$])
        due = read_due[$] + 1;
      read_user.push_back(desc_req_user);
      read_due.push_back(due);
    end
    if (read_due.size() != 0 && !hold_responses && cycle >= read_due[0]) begin
      desc_rsp_valid <= 1'b1;
      desc_rsp_data  <= descriptor[read_user.pop_front()];
      void'(read_due.pop_front());
    end

    // Measurement entries, compared in full
    pop_now  = meas_valid === 1'b1 && chance(pop_percent);
    meas_pop <= pop_now;
    if (pop_now) begin
      if (popped >= expected.size())
        fail($sformatf("entry %0d (end %0b user %0d slot %0d symbol %0d) that no group or symbol gives",
                       popped, meas_entry.symbol_end, meas_entry.user, meas_entry.slot, meas_entry.symbol));
      else if (meas_entry !== expected[popped])
        fail($sformatf("entry %0d: got end %0b user %0d slot %0d symbol %0d phase %06h magnitude %08h count %0d, expected end %0b user %0d slot %0d symbol %0d phase %06h magnitude %08h count %0d",
                       popped, meas_entry.symbol_end, meas_entry.user, meas_entry.slot, meas_entry.symbol,
                       meas_entry.phase, meas_entry.magnitude, meas_entry.count,
                       expected[popped].symbol_end, expected[popped].user, expected[popped].slot,
                       expected[popped].symbol, expected[popped].phase, expected[popped].magnitude,
                       expected[popped].count));
      else if (meas_pilotless !== (pilotless_at.exists(popped) && pilotless_at[popped]))
        fail($sformatf("entry %0d (end %0b slot %0d symbol %0d): pilotless %0b, expected %0b",
                       popped, meas_entry.symbol_end, meas_entry.slot, meas_entry.symbol, meas_pilotless,
                       pilotless_at.exists(popped) && pilotless_at[popped]));
      popped++;
    end

    // Pilot events: a beat is offered until taken, and a strobe comes two
    // cycles after the beat before it and eight after the strobe before it.
    strobe_pulse <= 1'b0;
    accept_now = pilot_tvalid === 1'b1 && offered_ready;
    if (accept_now) begin
      accepted++;
      last_accept  = cycle;
      beat_offered = 1'b0;
      next_event++;
    end
    if (beat_offered && !offered_ready && pilot_tvalid === 1'b1 && first_offer >= 0)
      ready_low_cycles++;

    if (!beat_offered && next_event < events.size()) begin
      if (events[next_event].strobe) begin
        pilot_tvalid <= 1'b0;
        if (cycle - last_accept >= 2 && cycle - last_strobe >= 8) begin
          strobe_pulse <= 1'b1;
          last_strobe   = cycle;
          next_event++;
        end
      end else begin
        pilot_tvalid <= 1'b1;
        pilot_tdata  <= events[next_event].data;
        pilot_tkeep  <= events[next_event].keep;
        pilot_user   <= events[next_event].user;
        pilot_slot   <= events[next_event].slot;
        pilot_symbol <= events[next_event].symbol;
        pilot_tlast  <= events[next_event].last;
        beat_offered  = 1'b1;
        if (first_offer < 0)
          first_offer = cycle;
      end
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
    strobe_pulse   <= 1'b0;
    desc_req_ready <= 1'b0;
    desc_rsp_valid <= 1'b0;
    meas_pop       <= 1'b0;
    repeat (4) begin
      @(negedge clk);
      cycle++;
    end
    rst      <= 1'b0;
    port_rst <= 1'b0;

    events.delete();
    expected.delete();
    beats_total         = 0;
    drops_expected      = 0;
    saturation_expected = 1'b0;
    late_expected       = 1'b0;
    overrun_expected    = 1'b0;
    pilotless_at.delete();
    popped              = 0;
    next_event          = 0;
    accepted            = 0;
    beat_offered        = 1'b0;
    offered_ready       = 1'b0;
    valid_before        = 1'b0;
    engine_offers       = 1'b0;
    offer_phase         = below(8);
    read_user.delete();
    read_due.delete();
    for (int h = 0; h < 8; h++)
      offer_history[h] = 1'b0;
    last_strobe         = -100;
    last_accept         = -100;
    first_offer         = -1;
    ready_low_cycles    = 0;
    latency_low         = 2;
    latency_high        = 6;
    hold_responses      = 1'b0;
    pop_percent         = 100;
    amplitude           = 32767;
    rotation            = 0;
    noise               = 0;
    absent_percent      = 0;
  endtask

  // Every event goes in and every entry comes out, then the status is judged.
  task automatic finish_run(string name);
    logic [STATUS_W-1:0] status_expected;
    int                  limit;

    limit = cycle + 4 * beats_total + 64 * expected.size() + 4000;
    while ((next_event < events.size() || popped < expected.size()) && cycle < limit)
      step();
    if (popped < expected.size())
      fail($sformatf("%s: %0d of %0d entries out, %0d of %0d events in",
                     name, popped, expected.size(), next_event, events.size()));
    repeat (80)
      step();

    status_expected       = '0;
    status_expected[3]    = late_expected;
    status_expected[7]    = overrun_expected;
    status_expected[4]    = drops_expected > 0;
    status_expected[6]    = saturation_expected;
    status_expected[15:8] = 8'(drops_expected > 255 ? 255 : drops_expected);
    if (pilot_status !== status_expected)
      fail($sformatf("%s: pilot_status %04h, expected %04h", name, pilot_status, status_expected));
    if (saturation_expected)
      saturated_runs++;
    $display("UNIT RUN %-14s beats %6d  entries %4d  drops %2d  status %04h  cycle %8d",
             name, beats_total, expected.size(), drops_expected, pilot_status, cycle);
  endtask

  task automatic set_descriptor(int user, fields_t f);
    descriptor[user] = pack_descriptor(f);
  endtask

  // --------------------------------------------------------------------------
  // Cases
  // --------------------------------------------------------------------------

  // Reference plans: DM-RS, PT-RS at K = 2 and 4, and the codes and masks
  // that leave a group without a reference.
  task automatic run_plans();
    int slot;
    int symbol;
    int user;

    apply_reset();
    slot   = below(20);
    symbol = below(14);
    amplitude      = between(100, 20000);
    noise          = 300;
    absent_percent = 10;
    user           = 0;
    for (int g = 0; g < 40 && user < 256; g++) begin
      fields_t f;

      f = random_fields();
      case (g % 8)
        0, 1:    f.dmrs_mask[symbol] = 1'b1;
        2:       begin f.dmrs_mask[symbol] = 1'b0; f.ptrs_spacing = 2'd1; end
        3:       begin f.dmrs_mask[symbol] = 1'b0; f.ptrs_spacing = 2'd2; end
        4:       begin f.dmrs_mask[symbol] = 1'b0; f.ptrs_spacing = 2'd3; end
        5:       begin f.dmrs_mask[symbol] = 1'b0; f.ptrs_spacing = 2'd0; end
        6:       begin f.dmrs_mask = '0; f.ptrs_spacing = 2'(between(1, 2)); end
        default: f.valid = chance(50);
      endcase
      if (f.dmrs_mask[symbol] == 1'b0 && g % 8 != 6 && f.dmrs_mask == '0)
        f.dmrs_mask[(symbol + 1) % 14] = 1'b1;
      set_descriptor(user, f);
      rotation = below(4);
      add_group(user, slot, symbol, between(1, 40), 1'b0);
      user += between(1, 5);
    end
    begin
      event_t tail;

      tail      = events.pop_back();
      tail.last = 1'b1;
      events.push_back(tail);
    end
    add_symbol_end(slot, symbol);
    finish_run("plans");
  endtask

  // Long groups at full amplitude: sums of 25 to 31 bits, shifts 1 to 7,
  // with the negative sums between -2**30 and -2**29 that need a shift of 7.
  task automatic run_long_groups(int groups);
    int slot;
    int symbol;

    apply_reset();
    slot   = below(20);
    symbol = below(14);
    for (int g = 0; g < groups; g++) begin
      fields_t f;
      int      beats;

      f                   = random_fields();
      f.first_rb          = 9'(below(100));
      f.layers_m1         = 3'd7;
      f.dmrs_mask[symbol] = 1'b1;
      set_descriptor(g, f);
      beats     = g < 2 ? 6552 : between(300, 6552);
      rotation  = g == 0 ? 2 : (g == 1 ? 3 : below(4));
      amplitude = g < 2 ? 32767 : between(16384, 32767);
      noise     = 0;
      add_group(g, slot, symbol, beats, g == groups - 1);
    end
    add_symbol_end(slot, symbol);
    finish_run("long_groups");
  endtask

  // Groups longer than the pilot format allows, so that a sum or the count
  // saturates. Each run is alone after a reset, so the saturated flag is
  // judged for that one group.
  task automatic run_saturation(string name, int beats, int turn, int level, int spread);
    fields_t f;
    int      slot;
    int      symbol;

    apply_reset();
    slot   = below(20);
    symbol = below(14);
    f                   = random_fields();
    f.first_rb          = 9'(below(400));
    f.layers_m1         = 3'd0;
    f.dmrs_mask[symbol] = 1'b1;
    set_descriptor(7, f);
    rotation  = turn;
    amplitude = level;
    noise     = spread;
    add_group(7, slot, symbol, beats, 1'b1);
    add_symbol_end(slot, symbol);
    finish_run(name);
  endtask

  // Symbol-ends without pilots waiting behind a held head: one-beat groups
  // that each end their symbol, each followed by strobes that close two to
  // four symbols without pilots in one run, with late beats inside the runs.
  // Batches follow without a reset, so the runs pass every place.
  int tag_slot;
  int tag_symbol;

  task automatic next_tags();
    tag_symbol++;
    if (tag_symbol == 14) begin
      tag_symbol = 0;
      tag_slot   = (tag_slot + 1) % 20;
    end
  endtask

  task automatic run_waiting_ends(int batches);
    int limit;

    apply_reset();
    tag_slot   = below(20);
    tag_symbol = below(14);
    for (int u = 0; u < 256; u++) begin
      fields_t f;

      f           = random_fields();
      f.dmrs_mask = 14'h3FFF;
      f.layers_m1 = 3'(below(2));
      set_descriptor(u, f);
    end
    amplitude = between(1000, 30000);
    noise     = 500;

    for (int batch = 0; batch < batches; batch++) begin
      int start;

      start = expected.size();
      hold_responses = 1'b1;
      for (int n = 0; n < 10; n++) begin
        int  empties;
        bit  late_added;

        rotation = below(4);
        add_group(below(256), tag_slot, tag_symbol, 1, 1'b1);
        add_symbol_end(tag_slot, tag_symbol);
        add_strobe();
        empties    = between(2, 4);
        late_added = 1'b0;
        for (int k = 0; k < empties; k++) begin
          add_strobe();
          next_tags();
          add_symbol_end(tag_slot, tag_symbol, 1'b1);
          if (k < empties - 1 && !late_added && chance(30)) begin
            add_late_beat(below(256), tag_slot, tag_symbol);
            late_added = 1'b1;
          end
        end
        next_tags();
      end

      // Hold the head until every event of the batch is in, then drain.
      limit = cycle + 2000;
      while (next_event < events.size() && cycle < limit)
        step();
      repeat (20)
        step();
      if (popped != start || next_event < events.size())
        fail($sformatf("waiting_ends: %0d entries out and %0d of %0d events in while the head was held, expected %0d entries",
                       popped, next_event, events.size(), start));
      hold_responses = 1'b0;
      limit = cycle + 4000;
      while (popped < expected.size() && cycle < limit)
        step();
    end
    finish_run("waiting_ends");
  endtask

  // Symbol-ends without pilots with no beat behind them: a symbol of a few
  // groups, ended at pilot_tlast or by a strobe, then strobes that close one
  // to four symbols without pilots. Every end must leave before the next
  // symbol is offered, because a later beat would hide one that waits too long.
  task automatic run_trailing_ends(int symbols);
    int user;
    int limit;

    apply_reset();
    tag_slot   = below(20);
    tag_symbol = below(14);
    for (int u = 0; u < 256; u++) begin
      fields_t f;

      f           = random_fields();
      f.dmrs_mask = 14'h3FFF;
      f.layers_m1 = 3'(below(2));
      set_descriptor(u, f);
    end
    amplitude = between(1000, 30000);
    noise     = 500;

    for (int s = 0; s < symbols; s++) begin
      int groups;
      int empties;
      bit by_strobe;

      groups    = between(1, 3);
      by_strobe = chance(50);
      user      = below(50);
      for (int g = 0; g < groups; g++) begin
        rotation = below(4);
        add_group(user, tag_slot, tag_symbol, between(2, 20), !by_strobe && g == groups - 1);
        user += between(1, 60);
      end
      add_symbol_end(tag_slot, tag_symbol);
      add_strobe();
      empties = between(1, 4);
      for (int k = 0; k < empties; k++) begin
        add_strobe();
        next_tags();
        add_symbol_end(tag_slot, tag_symbol, 1'b1);
      end
      next_tags();

      limit = cycle + 2000;
      while ((next_event < events.size() || popped < expected.size()) && cycle < limit)
        step();
      if (popped < expected.size())
        fail($sformatf("trailing_ends: %0d of %0d entries out with no beat behind the last strobe",
                       popped, expected.size()));
    end
    finish_run("trailing_ends");
  endtask

  // Strobe overrun: the store's entries are not taken, so no sweep opens and
  // every end of a symbol without pilots stays counted, in the estimator or
  // in the store. 765 are kept, and the strobe that would add one more is
  // lost. The first strobe after the group closes nothing, since it is the
  // first after a reset.
  task automatic run_overrun();
    int limit;

    apply_reset();
    pop_percent = 0;
    tag_slot    = below(20);
    tag_symbol  = below(14);
    for (int u = 0; u < 256; u++) begin
      fields_t f;

      f           = random_fields();
      f.dmrs_mask = 14'h3FFF;
      set_descriptor(u, f);
    end
    amplitude = between(1000, 30000);
    noise     = 500;
    rotation  = below(4);
    add_group(below(256), tag_slot, tag_symbol, 2, 1'b1);
    add_symbol_end(tag_slot, tag_symbol);
    add_strobe();
    for (int k = 0; k < 765; k++) begin
      add_strobe();
      next_tags();
      add_symbol_end(tag_slot, tag_symbol, 1'b1);
    end

    limit = cycle + 20000;
    while (next_event < events.size() && cycle < limit)
      step();
    repeat (20)
      step();
    if (pilot_status[7] !== 1'b0)
      fail("overrun: strobe_overrun set with 765 symbol-ends counted");

    add_strobe();
    overrun_expected = 1'b1;
    while (next_event < events.size() && cycle < limit)
      step();
    repeat (20)
      step();
    if (pilot_status[7] !== 1'b1)
      fail($sformatf("overrun: strobe_overrun %0b after the strobe beyond 765 symbol-ends, expected 1",
                     pilot_status[7]));
    pop_percent = 100;
    finish_run("overrun");
  endtask

  // Uniform groups of 51 and 54 beats at one beat a cycle with the engine
  // free: the port takes a beat in every cycle (pilot chapter, section 7.4).
  task automatic run_intake(int groups);
    int slot;
    int symbol;
    int intake;

    apply_reset();
    slot   = below(20);
    symbol = below(14);
    amplitude = between(1000, 30000);
    noise     = 200;
    for (int g = 0; g < groups; g++) begin
      fields_t f;
      int      beats;

      f                   = random_fields();
      f.dmrs_mask[symbol] = 1'b1;
      if (chance(50)) begin
        f.layers_m1 = 3'd0;
        beats       = chance(50) ? 51 : 54;
      end else begin
        f.layers_m1 = 3'd1;
        beats       = 54;
      end
      set_descriptor(g, f);
      rotation = below(4);
      add_group(g, slot, symbol, beats, g == groups - 1);
    end
    add_symbol_end(slot, symbol);
    while (accepted < beats_total && cycle < 100000)
      step();
    intake = last_accept - first_offer;
    $display("UNIT RUN intake         %0d beats taken in %0d cycles, pilot_tready low in %0d",
             beats_total, intake, ready_low_cycles);
    if (intake > beats_total)
      fail($sformatf("intake: %0d beats of groups of 51 or 54 took %0d cycles, not one a cycle",
                     beats_total, intake));
    finish_run("intake");
  endtask

  // A first resource block whose jump has the largest octal digit 7
  // (800 + 6 first_rb), so that every set-up takes the longest jump.
  function automatic int slow_first_rb();
    int rb;
    int distance;
    int digit;

    do begin
      rb       = below(500);
      distance = 800 + 6 * rb;
      digit    = 0;
      for (int d = 0; d < 4; d++)
        if (((distance >> (3 * d)) & 7) > digit)
          digit = (distance >> (3 * d)) & 7;
    end while (digit != 7);
    return rb;
  endfunction

  // Full DM-RS symbols offered at one beat a cycle with the store free and
  // the descriptor port offered as behind back-to-back updates. short_groups
  // one-layer groups of one resource block (3 beats) at J = 7 come first, and
  // long groups of four layers make up 13,104 beats when long_groups is set.
  task automatic run_short_groups(string name, int short_groups, bit long_groups, int beats_allowed);
    int slot;
    int symbol;
    int intake;
    int users;

    apply_reset();
    engine_offers = 1'b1;
    slot      = below(20);
    symbol    = below(14);
    amplitude = between(1000, 30000);
    noise     = 200;
    users     = long_groups ? short_groups + 4 : short_groups;
    for (int g = 0; g < users; g++) begin
      fields_t f;
      int      beats;

      f                   = random_fields();
      f.dmrs_mask[symbol] = 1'b1;
      if (g < short_groups) begin
        f.first_rb  = 9'(slow_first_rb());
        f.layers_m1 = 3'd0;
        beats       = 3;
      end else begin
        f.first_rb  = 9'(below(250));
        f.layers_m1 = 3'd3;
        beats       = g == users - 1 ? 2988 : 3120;
      end
      set_descriptor(g, f);
      rotation = below(4);
      add_group(g, slot, symbol, beats, g == users - 1);
    end
    add_symbol_end(slot, symbol);
    while (accepted < beats_total && cycle < 200000)
      step();
    intake = last_accept - first_offer + 1;
    $display("UNIT RUN %-14s %0d beats taken in %0d cycles, %0d elements a kilocycle, %0.2f cycles a group, pilot_tready low in %0d",
             name, beats_total, intake, 2000 * beats_total / intake,
             real'(intake) / real'(users), ready_low_cycles);
    if (intake > beats_allowed)
      fail($sformatf("%s: %0d beats took %0d cycles, more than %0d", name, beats_total, intake, beats_allowed));
    finish_run(name);
  endtask

  initial begin
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    u_store.reseed(seed);
    random_state ^= word_t'(seed) * 64'hD1B5_4A32_D192_ED03;
    repeat (4) void'(next_random());

    errors             = 0;
    cycle              = 0;
    deep_negative_sums = 0;
    saturated_runs     = 0;
    for (int s = 0; s <= 8; s++)
      shift_seen[s] = 0;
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
    for (int u = 0; u < 256; u++)
      descriptor[u] = pack_descriptor(random_fields());

    repeat (3)
      run_plans();
    run_long_groups(6);
    run_intake(40);
    run_short_groups("three_beat", 256, 1'b0, 768 + 8);
    run_short_groups("short_heavy", 252, 1'b1, 13104 + 8);
    run_trailing_ends(12);
    run_waiting_ends(8);
    run_overrun();

    // I, Q and the count past their ranges, one at a time
    run_saturation("saturate_i", 20000, 0, 32767, 0);
    run_saturation("saturate_q", 20000, 1, 32767, 0);
    run_saturation("saturate_-q", 20000, 3, between(30000, 32767), 100);
    run_saturation("saturate_-i", 20000, 2, between(30000, 32767), 100);
    run_saturation("count", 32800, 0, 0, 2000);

    $display("UNIT RUN shifts         %0d %0d %0d %0d %0d %0d %0d %0d %0d (s = 0 to 8), %0d sums below -2**29",
             shift_seen[0], shift_seen[1], shift_seen[2], shift_seen[3], shift_seen[4],
             shift_seen[5], shift_seen[6], shift_seen[7], shift_seen[8], deep_negative_sums);
    if (shift_seen[7] == 0 || deep_negative_sums == 0)
      fail("no long group needed a shift of 7 with a sum below -2**29");
    if (saturated_runs != 5)
      fail($sformatf("%0d runs saturated, expected 5", saturated_runs));

    errors += u_store.faults;
    if (errors == 0)
      $display("UNIT PASS tororo_pilot_corners seed %0d, %0d cycles", seed, cycle);
    else
      $display("UNIT FAIL tororo_pilot_corners seed %0d, %0d errors", seed, errors);
    $finish;
  end

  // A hang fails the run.
  initial begin
    #(5_000_000);
    $display("UNIT FAIL tororo_pilot_corners seed %0d, time-out", seed);
    $finish;
  end

endmodule
