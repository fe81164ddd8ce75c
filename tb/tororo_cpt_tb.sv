// ============================================================================
// tororo_cpt_tb.sv : self-checking top-level testbench
// ============================================================================

`timescale 1ns/1ps

module tororo_cpt_tb;

  import tororo_pkg::*;
  import tororo_tb_pkg::*;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // Inputs change at the falling edge and outputs are judged a quarter
  // period later, so no check races the rising edge.
  real  clk_period_ns  = 0.889;
  real  ring_period_ns = 10.0;
  logic clk            = 1'b0;
  logic ring_clk       = 1'b0;
  event core_sample;
  event ring_sample;

  initial begin
    real high_ns;

    if (!$value$plusargs("period_ns=%f", clk_period_ns))
      clk_period_ns = 0.889;
    high_ns = $floor(clk_period_ns * 500.0) / 1000.0;
    forever begin
      #(clk_period_ns - high_ns) clk = 1'b1;
      #(high_ns) clk = 1'b0;
    end
  end

  always @(negedge clk) begin
    #(clk_period_ns / 4.0);
    -> core_sample;
  end

  // The ring clock starts off the core clock's grid, since the two are
  // asynchronous.
  initial begin
    #(1.37);
    forever #(ring_period_ns / 2.0) ring_clk = ~ring_clk;
  end

  always @(negedge ring_clk) begin
    #(ring_period_ns / 4.0);
    -> ring_sample;
  end

  // ==========================================================================
  // Ports
  // ==========================================================================

  logic        rst_n;
  logic        ring_rst_n;

  logic        pilot_tvalid;
  logic        pilot_tready;
  logic        pilot_tlast;
  logic [63:0] pilot_tdata;
  logic [7:0]  pilot_tkeep;
  logic [7:0]  pilot_user;
  logic [3:0]  pilot_symbol;
  logic [4:0]  pilot_slot;

  logic        slot_tvalid;
  logic        slot_tready;
  logic        slot_tlast;
  logic [63:0] slot_tdata;
  logic [7:0]  slot_user;
  logic [3:0]  slot_layer;
  logic [3:0]  slot_symbol;

  logic        comb_tvalid;
  logic        comb_tready;
  logic        comb_tlast;
  logic [63:0] comb_tdata;
  logic [7:0]  comb_user;
  logic [3:0]  comb_layer;
  logic [3:0]  comb_symbol;

  logic        symbol_strobe;

  logic [1:0]  ring_node_id;
  logic        ring_in_valid;
  logic [15:0] ring_in_data;
  logic        ring_out_valid;
  logic [15:0] ring_out_data;

  logic        scan_en;
  logic        scan_mode;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  tororo_cpt dut (.*);

  // ==========================================================================
  // Run state
  // ==========================================================================

  string  test_name;
  int     seed        = 1;
  longint max_cycles  = 3000000;
  int     errors      = 0;
  int     error_limit = 20;

  longint cycle      = 0;
  longint ring_cycle = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  always @(posedge ring_clk)
    ring_cycle <= ring_cycle + 1;

  function automatic void fail(string message);
    errors++;
    if (errors <= error_limit)
      $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

  task automatic finish_run();
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  endtask

  // ==========================================================================
  // Reset timing
  // ==========================================================================

  // Edges of the reset's own clock, counted from the first edge after the
  // pin changes. Transfers may complete up to edge ASSERT_EDGES, and the
  // ports are quiet after it. The core's ports come back no earlier than
  // edge CORE_RELEASE_EDGES, once the configuration has been reloaded from
  // the ring. The ring takes no word until RING_FIRST_WORD periods after
  // its pin rises.
  localparam int CORE_RESET_MIN     = 5;
  localparam int RING_RESET_MIN     = 5;
  localparam int CORE_ASSERT_EDGES  = 5;
  localparam int RING_ASSERT_EDGES  = 5;
  localparam int CORE_RELEASE_EDGES = 8;
  localparam int RING_FIRST_WORD    = 6;
  localparam int RELOAD_RING_CYCLES = 10;

  // ==========================================================================
  // Case files
  // ==========================================================================

  // Each array is one bit wider than its file's lines. Entries that the
  // file does not fill keep the top bit set and mark the end.
  localparam int PILOT_DEPTH  = 1 << 17;
  localparam int CONFIG_DEPTH = 1 << 13;
  localparam int COEF_DEPTH   = 1 << 14;
  localparam int DATA_DEPTH   = 1 << 14;

  logic [128:0] pilot_file  [PILOT_DEPTH];
  logic [32:0]  config_file [CONFIG_DEPTH];
  logic [64:0]  coef_file   [COEF_DEPTH];
  logic [64:0]  data_file   [DATA_DEPTH];
  logic [32:0]  status_file [2];

  string case_name;
  int    pilot_count;
  int    config_count;
  int    coef_count;
  int    data_count;

  logic [31:0] coef_table [logic [16:0]];
  bit          coef_used  [logic [16:0]];

  localparam logic [63:0] DATA_LAST_MARK = 64'hFFFF_FFFF_FFFF_FFFF;

  task automatic load_case(string name);
    string folder;

    case_name = name;
`ifdef CASE_ROOT
    folder = {`CASE_ROOT, name};
`else
    folder = {"tests/cases/", name};
`endif
    for (int i = 0; i < PILOT_DEPTH; i++)
      pilot_file[i] = '1;
    for (int i = 0; i < CONFIG_DEPTH; i++)
      config_file[i] = '1;
    for (int i = 0; i < COEF_DEPTH; i++)
      coef_file[i] = '1;
    for (int i = 0; i < DATA_DEPTH; i++)
      data_file[i] = '1;
    status_file[0] = '1;
    status_file[1] = '1;

    $readmemh({folder, "/pilot.hex"}, pilot_file);
    $readmemh({folder, "/config.hex"}, config_file);
    $readmemh({folder, "/coef.hex"}, coef_file);
    $readmemh({folder, "/data.hex"}, data_file);
    $readmemh({folder, "/status.hex"}, status_file);

    pilot_count = 0;
    while (pilot_count < PILOT_DEPTH && pilot_file[pilot_count][128] === 1'b0)
      pilot_count++;
    config_count = 0;
    while (config_count < CONFIG_DEPTH && config_file[config_count][32] === 1'b0)
      config_count++;
    coef_count = 0;
    while (coef_count < COEF_DEPTH && coef_file[coef_count][64] === 1'b0)
      coef_count++;
    data_count = 0;
    while (data_count < DATA_DEPTH && data_file[data_count][64] === 1'b0)
      data_count++;

    coef_table.delete();
    coef_used.delete();
    for (int i = 0; i < coef_count; i++) begin
      logic [16:0] key;

      key = coef_key(coef_file[i][63:59], coef_file[i][58:55], coef_file[i][54:47]);
      if (coef_table.exists(key) && coef_table[key] != coef_file[i][31:0])
        fail($sformatf("%s: coef.hex gives two values for slot %0d symbol %0d user %0d",
                       name, coef_file[i][63:59], coef_file[i][58:55], coef_file[i][54:47]));
      coef_table[key] = coef_file[i][31:0];
    end

    if (pilot_count == 0)
      fail($sformatf("%s: pilot.hex is missing or empty", name));
    if (coef_count == 0)
      fail($sformatf("%s: coef.hex is missing or empty", name));
    if (data_count == 0)
      fail($sformatf("%s: data.hex is missing or empty", name));
    if (status_file[0][32] !== 1'b0)
      fail($sformatf("%s: status.hex is missing or empty", name));
    if (pilot_count == PILOT_DEPTH || config_count == CONFIG_DEPTH || coef_count == COEF_DEPTH || data_count == DATA_DEPTH)
      fail($sformatf("%s: a case file fills its whole array", name));
    $display("case %s: %0d pilot events, %0d ring writes, %0d coefficients, %0d data lines",
             name, pilot_count, config_count, coef_count, data_count);
    index_data_lines();
  endtask

  // The case whose refused descriptor write is meant to set desc_refused
  function automatic bit case_refuses_descriptor();
    return case_name == "rc6_desc_busy";
  endfunction

  // In the reuse case every beat of the reused index must also equal its
  // rotation with the coefficient of the fresh index, where that index has one.
  localparam logic [7:0] REUSED_USER = 8'd5;
  localparam logic [7:0] FRESH_USER  = 8'd6;

  int twin_beats;
  int twin_symbols;

  function automatic bit case_reuses_index();
    return case_name == "rc16_user_reuse";
  endfunction

  // Cases whose pilots are offered at one beat a cycle, with no source gaps
  function automatic bit case_at_full_rate();
    return case_name == "r9_one_beat" || case_name == "rc21_two_beat_groups"
        || case_name == "rc22_one_beat_behind_long"
        || case_name == "rc25_drop_pairs" || case_name == "rc26_drops_from_253"
        || case_name == "rc27_drops_from_254";
  endfunction

  // ==========================================================================
  // Symbol order
  // ==========================================================================

  // Tags wrap every frame, so each symbol gets an unwrapped index near a
  // reference that follows its stream.
  localparam int FRAME_SYMBOLS = SYMBOLS_PER_SLOT * SLOTS_PER_FRAME;

  function automatic int unwrap(int index, int reference);
    int delta;

    delta = (index - reference) % FRAME_SYMBOLS;
    if (delta < 0)
      delta += FRAME_SYMBOLS;
    if (delta >= FRAME_SYMBOLS / 2)
      delta -= FRAME_SYMBOLS;
    return reference + delta;
  endfunction

  int data_line_symbol [DATA_DEPTH];
  int first_pilot_symbol;

  task automatic index_data_lines();
    int reference;

    first_pilot_symbol = 0;
    for (int i = 0; i < pilot_count; i++)
      if (pilot_file[i][127:124] == 4'd0) begin
        first_pilot_symbol = symbol_index(pilot_file[i][114:110], pilot_file[i][109:106]);
        break;
      end

    reference = first_pilot_symbol;
    for (int i = 0; i < data_count; i++) begin
      if (data_file[i][63:0] != DATA_LAST_MARK)
        reference = unwrap(symbol_index(data_file[i][63:59], data_file[i][58:55]), reference);
      data_line_symbol[i] = reference;
    end
  endtask

  // ==========================================================================
  // Traffic state
  // ==========================================================================

  typedef struct packed {
    logic [63:0] data;
    logic [7:0]  user;
    logic [3:0]  layer;
    logic [3:0]  symbol;
    logic        last;
    logic        twin;
    logic [63:0] twin_data;
    longint      accepted;
    int          index;
  } beat_t;

  beat_t  expected [$];
  longint expected_empty_cycle = 0;

  bit     pilot_done;
  bit     abort_traffic;

  longint last_pilot_cycle  [int];
  int     pilot_groups      [int];
  longint first_pilot_cycle [int];
  longint pilot_first_offer [int];
  longint data_first_offer  [int];
  longint data_first_accept [int];
  longint data_last_accept  [int];
  int     data_beats        [int];
  longint data_last_output  [int];
  int     pilot_beats       [int];
  int     pilot_elements    [int];
  int     pilot_group_max   [int];

  longint update_cycles_max = 0;
  int     update_samples    = 0;
  int     latency_max       = 0;
  int     latency_samples   = 0;
  int     pilot_beats_sent;
  int     data_beats_sent;
  int     waited_least;
  int     waited_most;
  bit     waited_known = 1'b1;
  int     pilot_event;
  int     data_line;
  int     comb_beats_seen;

  // ==========================================================================
  // Combiner sink
  // ==========================================================================

  // 0: always ready, 1: random, 2: held low, 3: left to the scenario
  int comb_mode          = 0;
  int comb_ready_percent = 70;

  always @(negedge clk) begin
    case (comb_mode)
      0:       comb_tready = 1'b1;
      1:       comb_tready = ($urandom_range(99) < comb_ready_percent);
      2:       comb_tready = 1'b0;
      default: ;
    endcase
  end

  // ==========================================================================
  // Forced write slots
  // ==========================================================================

  // While a data symbol streams without gaps into a combiner that takes
  // every beat, slot_tready falls inside the symbol only for a coefficient
  // write that has waited 16 cycles, so two such holds are at least 15
  // accepted beats apart. In the one-beat case the sweep that completes the
  // next symbol's bank runs during the symbol before it, so the next symbol
  // must be taken at once.
  localparam int FORCED_MIN_BEATS = 15;
  localparam int NEXT_SYMBOL_MAX  = 8;

  bit     forced_check      = 1'b0;
  bit     forced_open       = 1'b0;
  int     forced_beats      = 0;
  int     forced_holds      = 0;
  int     forced_beats_min  = 0;
  longint forced_last_cycle = -1;

  function automatic void forced_slot_check();
    if (forced_open && slot_tvalid === 1'b1 && slot_tready !== 1'b1) begin
      forced_holds++;
      if (forced_holds == 1 || forced_beats < forced_beats_min)
        forced_beats_min = forced_beats;
      if (forced_beats < FORCED_MIN_BEATS)
        fail($sformatf("slot_tready held low inside a symbol after %0d beats, expected %0d or more",
                       forced_beats, FORCED_MIN_BEATS));
      forced_beats = 0;
    end

    if ((slot_tvalid && slot_tready) === 1'b1) begin
      if (!forced_open) begin
        if (forced_last_cycle >= 0 && cycle - forced_last_cycle > NEXT_SYMBOL_MAX)
          fail($sformatf("data symbol %0d taken %0d cycles after the previous slot_tlast", slot_symbol,
                         cycle - forced_last_cycle));
        forced_open  = 1'b1;
        forced_beats = 0;
      end
      forced_beats++;
      if (slot_tlast === 1'b1) begin
        forced_open       = 1'b0;
        forced_last_cycle = cycle;
      end
    end
  endfunction

  // ==========================================================================
  // Port checks
  // ==========================================================================

  // Cycles in which every clk-domain handshake output must be low
  longint core_quiet_from = 64'h7FFF_FFFF_FFFF_FFFF;
  longint core_quiet_to   = -1;
  longint ring_quiet_from = 64'h7FFF_FFFF_FFFF_FFFF;
  longint ring_quiet_to   = -1;

  // Outputs are judged only after a reset has acted
  bit core_judged = 1'b0;
  bit ring_judged = 1'b0;

  longint comb_stall_cycle     = -1;
  longint port_progress_cycle  = 0;
  longint bench_progress_cycle = 0;

  logic        comb_held       = 1'b0;
  logic [63:0] comb_held_data;
  logic [16:0] comb_held_tags;
  logic        slot_last_taken = 1'b0;

  always @(core_sample) begin
    // Ports quiet while the core is in reset
    if (cycle >= core_quiet_from && cycle <= core_quiet_to) begin
      if (pilot_tready !== 1'b0)
        fail("pilot_tready high while the core is in reset");
      if (slot_tready !== 1'b0)
        fail("slot_tready high while the core is in reset");
      if (comb_tvalid !== 1'b0)
        fail("comb_tvalid high while the core is in reset");
    end

    // No unknown control output once reset has acted
    if (core_judged) begin
      if ($isunknown(pilot_tready))
        fail("pilot_tready unknown");
      if ($isunknown(slot_tready))
        fail("slot_tready unknown");
      if ($isunknown(comb_tvalid))
        fail("comb_tvalid unknown");
      if (comb_tvalid === 1'b1 && $isunknown({comb_tlast, comb_tdata, comb_user, comb_layer, comb_symbol}))
        fail("comb beat has unknown bits");
      if ($isunknown(scan_out))
        fail("scan_out unknown");
    end

    // Output beat held until taken
    if (core_judged && comb_held) begin
      if (comb_tvalid !== 1'b1)
        fail("comb_tvalid withdrawn before the beat was taken");
      else if (comb_tdata !== comb_held_data || {comb_tlast, comb_user, comb_layer, comb_symbol} !== comb_held_tags)
        fail("comb beat changed while stalled");
    end
    comb_held      = core_judged && comb_tvalid === 1'b1 && comb_tready !== 1'b1;
    comb_held_data = comb_tdata;
    comb_held_tags = {comb_tlast, comb_user, comb_layer, comb_symbol};

    // slot_tready falls after every slot_tlast beat
    if (core_judged && slot_last_taken && slot_tready !== 1'b0)
      fail("slot_tready not low in the cycle after a slot_tlast beat");
    slot_last_taken = (slot_tvalid && slot_tready && slot_tlast) === 1'b1;

    if (forced_check && core_judged)
      forced_slot_check();

    if (comb_tready !== 1'b1)
      comb_stall_cycle = cycle;

    if ((pilot_tvalid && pilot_tready) === 1'b1 || (slot_tvalid && slot_tready) === 1'b1 || (comb_tvalid && comb_tready) === 1'b1)
      port_progress_cycle = cycle;

    if (core_judged && (comb_tvalid && comb_tready) === 1'b1)
      check_output_beat();

    if (expected.size() == 0)
      expected_empty_cycle = cycle;
    note_back_pressure();
  end

  function automatic void check_output_beat();
    beat_t want;
    int    latency;

    comb_beats_seen++;
    if (expected.size() == 0) begin
      fail($sformatf("output beat with no accepted input: user %0d layer %0d symbol %0d",
                     comb_user, comb_layer, comb_symbol));
      return;
    end
    want = expected.pop_front();
    data_last_output[want.index] = cycle;

    if (comb_tdata !== want.data)
      fail($sformatf("output data %h, expected %h (user %0d layer %0d symbol %0d)",
                     comb_tdata, want.data, want.user, want.layer, want.symbol));
    if (comb_user !== want.user || comb_layer !== want.layer || comb_symbol !== want.symbol)
      fail($sformatf("output tags user %0d layer %0d symbol %0d, expected %0d %0d %0d",
                     comb_user, comb_layer, comb_symbol, want.user, want.layer, want.symbol));
    if (comb_tlast !== want.last)
      fail($sformatf("comb_tlast %b, expected %b (user %0d symbol %0d)",
                     comb_tlast, want.last, want.user, want.symbol));
    if (want.twin) begin
      twin_beats++;
      if (comb_tdata !== want.twin_data)
        fail($sformatf("reused index %0d differs from fresh index %0d in symbol %0d: %h, fresh start gives %h",
                       REUSED_USER, FRESH_USER, want.symbol, comb_tdata, want.twin_data));
    end

    // Latency is judged only once the pipeline has drained after the last
    // stall, since earlier beats can still sit in the output slices.
    if (comb_stall_cycle < expected_empty_cycle && want.accepted >= expected_empty_cycle) begin
      latency = int'(cycle - want.accepted);
      latency_samples++;
      if (latency > latency_max)
        latency_max = latency;
      if (latency != ROTATOR_LATENCY)
        fail($sformatf("rotator latency %0d cycles, expected %0d", latency, ROTATOR_LATENCY));
    end
  endfunction

  // Ring words come back in the order sent. Data words of a read of this
  // node are captured, every other word must come back unchanged.
  logic [15:0] ring_expect  [$];
  bit          ring_capture [$];
  logic [15:0] ring_read_data [$];
  longint      ring_last_word_cycle = 0;

  always @(ring_sample) begin
    if (ring_cycle >= ring_quiet_from && ring_cycle <= ring_quiet_to && ring_out_valid !== 1'b0)
      fail("ring_out_valid high while the ring is in reset");
    if (ring_judged && $isunknown(ring_out_valid))
      fail("ring_out_valid unknown");
    if (ring_judged && ring_out_valid === 1'b1 && $isunknown(ring_out_data))
      fail("ring_out_data unknown");

    if (ring_judged && ring_out_valid === 1'b1) begin
      ring_last_word_cycle = ring_cycle;
      if (ring_expect.size() == 0) begin
        fail($sformatf("ring word %h with no frame sent", ring_out_data));
      end else begin
        logic [15:0] want;
        bit          capture;

        want    = ring_expect.pop_front();
        capture = ring_capture.pop_front();
        if (capture)
          ring_read_data.push_back(ring_out_data);
        else if (ring_out_data !== want)
          fail($sformatf("ring word %h came back as %h", want, ring_out_data));
      end
    end

    if (ring_judged && ring_expect.size() > 0 && ring_cycle - ring_last_word_cycle > 64) begin
      fail($sformatf("ring: %0d words never came back", ring_expect.size()));
      ring_expect  = {};
      ring_capture = {};
    end
  end

  // ==========================================================================
  // Watchdog
  // ==========================================================================

  int watchdog_cycles = 30000;

  always @(core_sample) begin
    longint last;

    last = (port_progress_cycle > bench_progress_cycle) ? port_progress_cycle : bench_progress_cycle;
    if (cycle - last > watchdog_cycles) begin
      fail($sformatf("watchdog: no transfer for %0d cycles, %0d beats still expected",
                     watchdog_cycles, expected.size()));
      $display("  pilot event %0d of %0d, pilot_tvalid %b pilot_tready %b", pilot_event, pilot_count, pilot_tvalid, pilot_tready);
      $display("  data line %0d of %0d, slot_tvalid %b slot_tready %b symbol %0d", data_line, data_count,
               slot_tvalid, slot_tready, slot_symbol);
      finish_run();
    end
    if (cycle > max_cycles) begin
      fail($sformatf("run longer than %0d cycles", max_cycles));
      finish_run();
    end
    if (errors >= error_limit)
      finish_run();
  end

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam logic [15:0] REG_IDENTITY       = 16'h0000;
  localparam logic [15:0] REG_CONTROL_STATUS = 16'h0001;
  localparam logic [15:0] REG_NOISE_SCALE    = 16'h0008;
  localparam logic [15:0] REG_DESC_DATA0     = 16'h0010;
  localparam logic [15:0] REG_DESC_USER      = 16'h0014;
  localparam logic [15:0] REG_PILOT_STATUS   = 16'h0018;
  localparam logic [15:0] REG_KALMAN_STATUS  = 16'h0019;
  localparam logic [15:0] REG_ROTATOR_STATUS = 16'h001A;
  localparam logic [15:0] REG_UNMAPPED       = 16'h003F;

  localparam int DESC_BUSY      = 0;
  localparam int CFG_PUBLISHING = 1;
  localparam int DESC_REFUSED   = 8;

  // noise_scale, q_phase, q_freq, q_rate, p0_phase, p0_freq, p0_rate
  localparam logic [15:0] CONFIG_RESET [7] = '{16'h0800, 16'h0400, 16'h0004, 16'h0001,
                                               16'h4000, 16'h0400, 16'h0001};

  // ==========================================================================
  // Register ring
  // ==========================================================================

  // Frames of the control chapter: a header with the node, the direction,
  // the word count and the first register, then one to eight data words.
  // Writes are sent back to back without waiting for their words to come
  // around; a read waits for its data.
  bit ring_locked = 1'b0;
  bit ring_hold   = 1'b0;
  int ring_generation = 0;

  function automatic logic [15:0] ring_header(logic [1:0] node, bit write, int words, logic [15:0] address);
    return {node, write, 3'(words - 1), 4'b0000, address[5:0]};
  endfunction

  task automatic ring_acquire();
    while (ring_locked || ring_hold)
      @(negedge ring_clk);
    ring_locked = 1'b1;
  endtask

  task automatic ring_release();
    ring_locked = 1'b0;
  endtask

  // Stops at a ring reset, which may cut the frame
  task automatic ring_send(logic [15:0] words [$], bit capture);
    foreach (words[i]) begin
      @(negedge ring_clk);
      if (ring_hold) begin
        ring_in_valid = 1'b0;
        ring_in_data  = '0;
        return;
      end
      ring_in_valid = 1'b1;
      ring_in_data  = words[i];
      ring_expect.push_back(words[i]);
      ring_capture.push_back(capture && i > 0);
      ring_last_word_cycle = ring_cycle;
    end
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data  = '0;
  endtask

  task automatic ring_write_words(logic [1:0] node, logic [15:0] address, logic [15:0] values [$]);
    logic [15:0] frame [$];

    frame = {ring_header(node, 1'b1, values.size(), address)};
    foreach (values[i])
      frame.push_back(values[i]);
    ring_acquire();
    ring_send(frame, 1'b0);
    ring_release();
    bench_progress_cycle = cycle;
  endtask

  task automatic ring_write(logic [15:0] address, logic [15:0] value);
    ring_write_words(ring_node_id, address, '{value});
  endtask

  task automatic ring_read_words(logic [1:0] node, logic [15:0] address, int count, output logic [15:0] values [$]);
    logic [15:0] frame [$];
    int          generation;
    int          waited;

    frame = {ring_header(node, 1'b0, count, address)};
    for (int i = 0; i < count; i++)
      frame.push_back(16'h0000);
    ring_acquire();
    generation = ring_generation;
    ring_read_data = {};
    ring_send(frame, node == ring_node_id);
    waited = 0;
    while (node == ring_node_id && ring_read_data.size() < count && generation == ring_generation && waited < 80) begin
      @(ring_sample);
      waited++;
    end
    values = {};
    if (node == ring_node_id && generation == ring_generation) begin
      if (ring_read_data.size() < count)
        fail($sformatf("ring read of %h: %0d of %0d words came back", address, ring_read_data.size(), count));
      for (int i = 0; i < count; i++)
        values.push_back((ring_read_data.size() > 0) ? ring_read_data.pop_front() : 16'hXXXX);
    end
    ring_release();
    bench_progress_cycle = cycle;
  endtask

  task automatic ring_read(logic [15:0] address, output logic [15:0] value);
    logic [15:0] values [$];

    ring_read_words(ring_node_id, address, 1, values);
    value = (values.size() > 0) ? values[0] : 16'hXXXX;
  endtask

  // Frames of every length for the other three nodes pass unchanged, and
  // the node still finds its own frames among them
  task automatic ring_pass_check();
    logic [15:0] values [$];
    logic [15:0] value;

    for (int length = 1; length <= 8; length++) begin
      logic [1:0]  other;
      logic [15:0] words [$];

      other = ring_node_id + 2'(1 + length % 3);
      words = {};
      for (int i = 0; i < length; i++)
        words.push_back(16'(16'hA500 + 16 * length + i));
      if (length % 2 == 0)
        ring_write_words(other, REG_NOISE_SCALE, words);
      else
        ring_read_words(other, REG_NOISE_SCALE, length, values);
    end

    ring_read(REG_IDENTITY, value);
    if (value !== {8'(KALMAN_II), 8'(KALMAN_MULTIPLIERS)})
      fail($sformatf("IDENTITY reads %h, expected II %0d and %0d multipliers", value, KALMAN_II, KALMAN_MULTIPLIERS));
    ring_write(REG_UNMAPPED, 16'hFFFF);
    ring_read(REG_UNMAPPED, value);
    if (value !== 16'h0000)
      fail($sformatf("unmapped register reads %h", value));
    ring_read_words(ring_node_id, REG_NOISE_SCALE, 7, values);
    foreach (values[i])
      if (values[i] !== CONFIG_RESET[i])
        fail($sformatf("register %h reads %h after reset, expected %h", 16'(REG_NOISE_SCALE + i), values[i], CONFIG_RESET[i]));
  endtask

  // ==========================================================================
  // Configuration
  // ==========================================================================

  logic [15:0] written_value [logic [15:0]];
  bit          desc_pending;

  function automatic bit descriptor_register(logic [15:0] address);
    return address >= REG_DESC_DATA0 && address <= REG_DESC_USER;
  endfunction

  task automatic wait_control_clear(int bit_index, string what);
    logic [15:0] status;
    int          polls;

    polls = 0;
    do begin
      ring_read(REG_CONTROL_STATUS, status);
      polls++;
    end while (status[bit_index] !== 1'b0 && polls < 100);
    if (status[bit_index] !== 1'b0)
      fail($sformatf("%s still set after %0d status reads", what, polls));
  endtask

  // Consecutive registers go into one frame of up to eight words. A frame
  // ends at DESC_USER, and the next descriptor register waits for
  // desc_busy to clear, as software must.
  task automatic config_apply(int first, int count, bit poll_busy);
    int i;

    i = first;
    while (i < first + count) begin
      logic [15:0] address;
      logic [15:0] values [$];

      address = config_file[i][31:16];
      values  = {config_file[i][15:0]};
      i++;
      while (i < first + count && values.size() < 8 && address + values.size() != REG_DESC_USER + 1
             && config_file[i][31:16] == address + values.size()) begin
        values.push_back(config_file[i][15:0]);
        i++;
      end

      if (desc_pending && poll_busy && descriptor_register(address)) begin
        wait_control_clear(DESC_BUSY, "desc_busy");
        desc_pending = 1'b0;
      end
      ring_write_words(ring_node_id, address, values);
      foreach (values[k]) begin
        written_value[address + k] = values[k];
        if (address + k == REG_DESC_USER)
          desc_pending = 1'b1;
      end
    end
  endtask

  task automatic config_read_back();
    foreach (written_value[address]) begin
      logic [15:0] value;
      logic [15:0] want;

      want = written_value[address];
      if (address == REG_DESC_DATA0 + 3 || address == REG_DESC_USER)
        want = {8'h00, want[7:0]};
      ring_read(address, value);
      if (value !== want)
        fail($sformatf("ring register %h reads %h, written %h", address, value, want));
    end
  endtask

  // Status at the end of a case. The pilot status, the discard count and
  // the sweep count come from status.hex. A zero-element probe beat after a
  // core reset opens one more symbol, so it adds one sweep.
  int probe_symbols = 0;

  task automatic status_check(bit expect_refused);
    logic [15:0] control_status;
    logic [15:0] pilot_status;
    logic [15:0] kalman_status;
    logic [15:0] rotator_status;
    logic [7:0]  want_sweeps;
    int          outcome;

    // Sweeps after the last data symbol's may still run, so the sweep count
    // is polled first, for up to 40 reads (about 9 us).
    want_sweeps = status_file[0][31:24] + 8'(probe_symbols);
    for (int poll = 0; poll < 40; poll++) begin
      repeat (16) @(negedge ring_clk);
      ring_read(REG_KALMAN_STATUS, kalman_status);
      if (kalman_status[15:8] === want_sweeps)
        break;
    end
    repeat (16) @(negedge ring_clk);
    ring_read(REG_CONTROL_STATUS, control_status);
    ring_read(REG_PILOT_STATUS, pilot_status);
    ring_read(REG_KALMAN_STATUS, kalman_status);
    ring_read(REG_ROTATOR_STATUS, rotator_status);
    $display("case %s: CONTROL_STATUS %h PILOT_STATUS %h KALMAN_STATUS %h ROTATOR_STATUS %h",
             case_name, control_status, pilot_status, kalman_status, rotator_status);

    // A second line of status.hex is the status of the other outcome of an
    // order that the interface datasheet leaves free.
    outcome = 0;
    if (status_file[1][32] === 1'b0 && pilot_status === status_file[1][15:0]
        && kalman_status[7:0] === status_file[1][23:16])
      outcome = 1;
    if (status_file[1][32] === 1'b0)
      $display("case %s: status of outcome %0d of 2", case_name, outcome + 1);

    if (control_status[DESC_REFUSED] !== expect_refused)
      fail($sformatf("%s: desc_refused is %b", case_name, control_status[DESC_REFUSED]));
    if (pilot_status !== status_file[outcome][15:0])
      fail($sformatf("%s: PILOT_STATUS %h, expected %h", case_name, pilot_status, status_file[outcome][15:0]));
    if (kalman_status[7:0] !== status_file[outcome][23:16])
      fail($sformatf("%s: %0d measurements discarded, expected %0d", case_name, kalman_status[7:0],
                     status_file[outcome][23:16]));
    if (kalman_status[15:8] !== want_sweeps)
      fail($sformatf("%s: %0d sweeps closed, expected %0d", case_name, kalman_status[15:8], want_sweeps));
    if (waited_known && (rotator_status[7:0] < waited_least || rotator_status[7:0] > waited_most))
      fail($sformatf("%s: %0d data symbols counted as waiting, expected %0d to %0d", case_name,
                     rotator_status[7:0], waited_least, waited_most));
    if (rotator_status[15:8] !== 8'h00)
      fail($sformatf("%s: rotator symbol_mismatch or reserved bits set (%h)", case_name, rotator_status));

    if (expect_refused) begin
      ring_write(REG_CONTROL_STATUS, 16'h0100);
      ring_read(REG_CONTROL_STATUS, control_status);
      if (control_status[DESC_REFUSED] !== 1'b0)
        fail("desc_refused not cleared by writing 1");
    end
  endtask

  // ==========================================================================
  // Pilot source
  // ==========================================================================

  int pilot_gap_percent = 0;
  int config_skip = 0;
  int config_claimed;
  int config_sent;
  int config_next;

  task automatic pilot_idle();
    pilot_tvalid = 1'b0;
    pilot_tlast  = 1'b0;
    pilot_tdata  = '0;
    pilot_tkeep  = '0;
    pilot_user   = '0;
    pilot_symbol = '0;
    pilot_slot   = '0;
  endtask

  // The first pilot event of symbol s waits until the first beat of data
  // symbol s-4, or of the last data symbol before it, has been offered.
  // Sweep s writes that symbol's bank, and the data must hold it first.
  task automatic pilot_pace(int symbol);
    int need;
    bit found;

    found = 1'b0;
    need  = 0;
    for (int i = 0; i < data_count; i++)
      if (data_file[i][63:0] != DATA_LAST_MARK && data_line_symbol[i] <= symbol - 4)
        if (!found || data_line_symbol[i] > need) begin
          need  = data_line_symbol[i];
          found = 1'b1;
        end
    while (found && !data_first_offer.exists(need) && !abort_traffic)
      @(negedge clk);
  endtask

  // Rises and falls off the clock grid; five cycles each way is one more
  // than the stated minimum.
  task automatic strobe_pulse();
    real offset_ns;

    offset_ns = clk_period_ns * $urandom_range(999) / 1000.0;
    #(offset_ns);
    symbol_strobe = 1'b1;
    repeat (5) @(negedge clk);
    #(offset_ns);
    symbol_strobe = 1'b0;
    repeat (5) @(negedge clk);
    bench_progress_cycle = cycle;
  endtask

  // Strobes of the symbols from period_first to period_last rise exactly one
  // symbol period after the strobe before. A strobe that the pilots or the
  // source rule hold past that point fails.
  localparam int SYMBOL_PERIOD = 40180;

  int     period_first = 1;
  int     period_last  = 0;
  longint strobe_cycle [int];

  task automatic strobe_hold(int symbol);
    longint due;

    if (symbol >= period_first && symbol <= period_last && strobe_cycle.exists(symbol - 1)) begin
      due = strobe_cycle[symbol - 1] + SYMBOL_PERIOD;
      if (cycle > due)
        fail($sformatf("strobe of symbol %0d is %0d cycles late for the symbol period", symbol, cycle - due));
      while (cycle < due && !abort_traffic) begin
        @(negedge clk);
        bench_progress_cycle = cycle;
      end
    end
    strobe_cycle[symbol] = cycle;
  endtask

  // ==========================================================================
  // Source waits
  // ==========================================================================

  // An idle event of pilot.hex may carry a condition that the pilot source
  // waits for first: the sweeps that the model has closed by then, every
  // ring write so far taken by the core, the first accepted beat of a data
  // symbol, or the last word of every ring write so far sent. Each places the next event by what the block has done, not by
  // when it accepted a beat.
  localparam int WAIT_SWEEPS = 1;
  localparam int WAIT_MERGED = 2;
  localparam int WAIT_DATA   = 3;
  localparam int WAIT_SENT   = 4;
  localparam int WAIT_POLLS  = 2000;

  task automatic wait_sweeps_closed(logic [7:0] count);
    logic [15:0] status;
    logic [7:0]  want;
    int          polls;

    want  = count + 8'(probe_symbols);
    polls = 0;
    forever begin
      ring_read(REG_KALMAN_STATUS, status);
      if (!$isunknown(status) && 8'(status[15:8] - want) < 8'd128)
        break;
      if (abort_traffic)
        return;
      if (++polls == WAIT_POLLS) begin
        fail($sformatf("%s: sweep count stays at %0d, the source waits for %0d", case_name, status[15:8], want));
        return;
      end
      repeat (8) @(negedge ring_clk);
    end
  endtask

  // Every claimed ring write has been sent, the core holds the last
  // descriptor and configuration, and a strobe after this is late enough
  // for the values to be in use.
  task automatic wait_writes_taken();
    logic [15:0] status;
    int          polls;

    while (config_sent < config_next && !abort_traffic)
      @(negedge ring_clk);
    polls = 0;
    forever begin
      ring_read(REG_CONTROL_STATUS, status);
      if (status[DESC_BUSY] === 1'b0 && status[CFG_PUBLISHING] === 1'b0)
        break;
      if (abort_traffic)
        return;
      if (++polls == WAIT_POLLS) begin
        fail($sformatf("%s: desc_busy or cfg_publishing still set, the source waits for both to clear",
                       case_name));
        return;
      end
      repeat (4) @(negedge ring_clk);
    end
    desc_pending = 1'b0;
    repeat (8) @(negedge ring_clk);
  endtask

  task automatic source_wait(int condition, logic [31:0] argument, int reference);
    int symbol;

    case (condition)
      0: ;
      WAIT_SWEEPS:
        wait_sweeps_closed(argument[7:0]);
      WAIT_MERGED:
        wait_writes_taken();
      WAIT_DATA: begin
        symbol = unwrap(symbol_index(argument[8:4], argument[3:0]), reference);
        while (!data_first_accept.exists(symbol) && !abort_traffic)
          @(negedge clk);
      end
      WAIT_SENT:
        while (config_sent < config_next && !abort_traffic)
          @(negedge ring_clk);
      default:
        fail($sformatf("%s pilot.hex event %0d waits on unknown condition %0d", case_name, pilot_event, condition));
    endcase

    // The ring waits end on ring_clk, so the next beat is driven from a falling
    // edge of clk again. A beat raised inside the high phase would be dropped
    // at the falling edge before any rising edge could take it.
    if (condition != 0)
      @(negedge clk);
    bench_progress_cycle = cycle;
  endtask

  // In the timeline run the pilot_tlast beat of symbol s waits until the
  // first beat of data symbol s-2 has been offered, where the case has that
  // symbol, so that its update span is measured whatever the intake rate.
  bit tlast_paced = 1'b0;
  int tlast_held  [int];

  task automatic tlast_pace(int symbol);
    bit     found;
    longint start;

    found = 1'b0;
    for (int i = 0; i < data_count; i++)
      if (data_file[i][63:0] != DATA_LAST_MARK && data_line_symbol[i] == symbol - 2)
        found = 1'b1;
    start = cycle;
    while (found && !data_first_offer.exists(symbol - 2) && !abort_traffic) begin
      @(negedge clk);
      bench_progress_cycle = cycle;
    end
    if (cycle > start) begin
      tlast_held[symbol] = int'(cycle - start);
      $display("HOLD %s symbol %0d: pilot_tlast held %0d cycles until data symbol %0d was offered", case_name,
               symbol, cycle - start, symbol - 2);
    end
  endtask

  task automatic pilot_source();
    int open_symbol;
    int reference;
    bit opened;
    int group_user;
    int group_symbol;
    int group_beats;

    opened    = 1'b0;
    reference = first_pilot_symbol;
    group_user = -1;
    @(negedge clk);
    for (int i = 0; i < pilot_count && !abort_traffic; i++) begin
      logic [127:0] event_word;

      event_word  = pilot_file[i][127:0];
      pilot_event = i;
      case (event_word[127:124])
        4'd0: begin
          int tag;

          tag = unwrap(symbol_index(event_word[114:110], event_word[109:106]), reference);
          reference = tag;
          if (!opened || tag != open_symbol) begin
            pilot_idle();
            pilot_pace(tag);
            open_symbol = tag;
            opened = 1'b1;
          end
          while (pilot_gap_percent > 0 && $urandom_range(99) < pilot_gap_percent) begin
            pilot_idle();
            @(negedge clk);
          end
          if (event_word[123] && tlast_paced)
            tlast_pace(tag);
          if (!pilot_first_offer.exists(tag))
            pilot_first_offer[tag] = cycle;
          pilot_tvalid = 1'b1;
          pilot_tlast  = event_word[123];
          pilot_tkeep  = event_word[122:115];
          pilot_slot   = event_word[114:110];
          pilot_symbol = event_word[109:106];
          pilot_user   = event_word[105:98];
          pilot_tdata  = event_word[63:0];
          while (pilot_tready !== 1'b1 && !abort_traffic)
            @(negedge clk);
          if (abort_traffic)
            break;
          pilot_beats_sent++;
          if (!first_pilot_cycle.exists(tag)) begin
            first_pilot_cycle[tag] = cycle;
            pilot_beats[tag]       = 0;
            pilot_elements[tag]    = 0;
            pilot_group_max[tag]   = 0;
          end
          pilot_beats[tag]++;
          pilot_elements[tag] += int'(event_word[118:115] == 4'hF) + int'(event_word[122:119] == 4'hF);
          if (group_user != int'(event_word[105:98]) || group_symbol != tag) begin
            group_user   = int'(event_word[105:98]);
            group_symbol = tag;
            group_beats  = 0;
            pilot_groups[tag] = pilot_groups.exists(tag) ? pilot_groups[tag] + 1 : 1;
          end
          group_beats++;
          if (group_beats > pilot_group_max[tag])
            pilot_group_max[tag] = group_beats;
          if (event_word[123])
            last_pilot_cycle[tag] = cycle;
          @(negedge clk);
          pilot_idle();
        end
        4'd1: begin
          pilot_idle();
          if (opened) begin
            pilot_pace(open_symbol + 1);
            open_symbol++;
            reference = open_symbol;
          end
          strobe_hold(opened ? open_symbol : first_pilot_symbol);
          strobe_pulse();
        end
        4'd2: begin
          pilot_idle();
          source_wait(int'(event_word[123:120]), event_word[47:16], reference);
          repeat (event_word[15:0]) begin
            @(negedge clk);
            bench_progress_cycle = cycle;
          end
        end
        4'd3:
          config_next += int'(event_word[15:0]);
        default:
          fail($sformatf("%s pilot.hex event %0d has unknown kind %0d", case_name, i, event_word[127:124]));
      endcase
    end
    pilot_idle();
    pilot_done = 1'b1;
  endtask

  // Ring writes that pilot.hex places between its events. The case that
  // expects a refused descriptor write gets its writes without the busy
  // poll that a host would make.
  // Ring reset next to the in-traffic release of rc19_release_ring: 1 resets
  // the ring before its first write, 2 once the release has completed.
  int release_ring_mode = 0;
  int release_line;

  task automatic config_source();
    bit blind;

    blind = case_refuses_descriptor();
    forever begin
      if (abort_traffic)
        break;
      if (config_sent < config_next) begin
        if (release_ring_mode == 1 && config_sent == release_line) begin
          $display("ring reset just before the release at cycle %0d", cycle);
          ring_reset(RING_RESET_MIN);
        end
        config_apply(config_sent, 1, !blind);
        config_sent++;
        if (release_ring_mode == 2 && config_sent == release_line + 5) begin
          wait_control_clear(DESC_BUSY, "desc_busy");
          desc_pending = 1'b0;
          $display("ring reset just after the release at cycle %0d", cycle);
          ring_reset(RING_RESET_MIN);
          ring_first_access();
        end
      end else if (pilot_done) begin
        break;
      end else begin
        @(negedge ring_clk);
      end
    end
  endtask

  // ==========================================================================
  // Data source
  // ==========================================================================

  int data_gap_percent = 0;

  // Comb stall held by the scenario from the first beat of one data symbol
  // until the pilots of a later symbol have begun
  int hold_data_symbol  = -1000;
  int hold_pilot_symbol = -1000;
  int hold_extra_cycles = 1500;

  task automatic slot_idle();
    slot_tvalid = 1'b0;
    slot_tlast  = 1'b0;
    slot_tdata  = '0;
    slot_user   = '0;
    slot_layer  = '0;
    slot_symbol = '0;
  endtask

  task automatic data_source();
    @(negedge clk);
    for (int i = 0; i < data_count && !abort_traffic; i++) begin
      logic [63:0] line;
      logic [31:0] state;
      logic [31:0] coef;
      logic [16:0] key;
      int          beats;
      int          symbol;
      bit          last_run;

      line      = data_file[i][63:0];
      data_line = i;
      if (line == DATA_LAST_MARK)
        continue;
      beats    = int'(line[31:16]);
      symbol   = data_line_symbol[i];
      last_run = (i + 1 < data_count) && data_file[i + 1][63:0] == DATA_LAST_MARK;
      key      = coef_key(line[63:59], line[58:55], line[54:47]);
      if (!coef_table.exists(key)) begin
        fail($sformatf("%s data.hex line %0d: no coefficient for slot %0d symbol %0d user %0d",
                       case_name, i, line[63:59], line[58:55], line[54:47]));
        coef = 32'h0000_7FFF;
      end else begin
        coef = coef_table[key];
        coef_used[key] = 1'b1;
      end

      state = generator_start(line[15:0]);
      for (int beat = 0; beat < beats && !abort_traffic; beat++) begin
        logic [63:0] data;
        beat_t       entry;

        state = generator_step(state);
        data[31:0] = generator_element(state);
        state = generator_step(state);
        data[63:32] = generator_element(state);

        while (data_gap_percent > 0 && $urandom_range(99) < data_gap_percent) begin
          slot_idle();
          @(negedge clk);
        end
        slot_tvalid = 1'b1;
        slot_tdata  = data;
        slot_user   = line[54:47];
        slot_layer  = line[46:43];
        slot_symbol = line[58:55];
        slot_tlast  = last_run && beat == beats - 1;
        if (!data_first_offer.exists(symbol))
          data_first_offer[symbol] = cycle;
        while (slot_tready !== 1'b1 && !abort_traffic)
          @(negedge clk);
        if (abort_traffic)
          break;

        entry.data     = rotate_beat(data, coef);
        entry.user     = line[54:47];
        entry.layer    = line[46:43];
        entry.symbol   = line[58:55];
        entry.last     = last_run && beat == beats - 1;
        entry.twin     = 1'b0;
        if (case_reuses_index() && line[54:47] == REUSED_USER
            && coef_table.exists(coef_key(line[63:59], line[58:55], FRESH_USER))) begin
          entry.twin      = 1'b1;
          entry.twin_data = rotate_beat(data, coef_table[coef_key(line[63:59], line[58:55], FRESH_USER)]);
        end
        entry.accepted = cycle;
        entry.index    = symbol;
        expected.push_back(entry);
        data_beats_sent++;

        if (!data_first_accept.exists(symbol)) begin
          data_first_accept[symbol] = cycle;
          data_beats[symbol] = 0;
          note_update_cycles(symbol);
          note_waited(cycle - data_first_offer[symbol]);
          if (symbol == hold_data_symbol)
            fork
              comb_hold();
            join_none
        end
        data_last_accept[symbol] = cycle;
        data_beats[symbol]++;
        @(negedge clk);
        slot_idle();
      end
    end
    slot_idle();
  endtask

  task automatic comb_hold();
    int saved;

    saved = comb_mode;
    comb_mode = 2;
    while (!first_pilot_cycle.exists(hold_pilot_symbol) && !pilot_done && !abort_traffic)
      @(negedge clk);
    repeat (hold_extra_cycles) @(negedge clk);
    comb_mode = saved;
  endtask

  // A first beat whose bank is complete is taken 2 cycles after it is
  // offered, so a symbol taken later may have waited for its bank, and one
  // taken after more than 64 cycles did, unless the combiner is held.
  localparam int WAITED_CYCLES = 64;

  function automatic void note_waited(longint delay);
    if (delay > 2)
      waited_most++;
    if (delay > WAITED_CYCLES)
      waited_least++;
  endfunction

  // ==========================================================================
  // Update span
  // ==========================================================================

  // A sample runs from the pilot_tlast beat of symbol k to the first
  // accepted beat of data symbol k-2. It counts only when that beat was
  // offered by the pilot_tlast beat and the rotator was free of back
  // pressure over the whole span. Back pressure starts at an output beat
  // that comb_tready holds and lasts until the block is empty again, since
  // the beats it piled up can hold slot_tready low.
  localparam int UPDATE_BOUND = 15360 / KALMAN_MULTIPLIERS;

  // A data symbol whose coefficients are ready is taken within this many
  // cycles of the previous symbol's last beat.
  localparam int ROTATOR_WAIT_CYCLES = 8;

  bit     back_pressure       = 1'b0;
  longint back_pressure_cycle = -1;
  longint update_span [int];

  function automatic void note_back_pressure();
    if (comb_tvalid === 1'b1 && comb_tready !== 1'b1)
      back_pressure = 1'b1;
    else if (expected.size() == 0)
      back_pressure = 1'b0;
    if (back_pressure)
      back_pressure_cycle = cycle;
  endfunction

  function automatic longint symbol_start(int symbol);
    if (strobe_cycle.exists(symbol))
      return strobe_cycle[symbol];
    if (pilot_first_offer.exists(symbol))
      return pilot_first_offer[symbol];
    return -1;
  endfunction

  // Sweeps run one at a time in symbol order. A sweep takes SWEEP_CYCLES
  // plus MEASURED_CYCLES for each group, cannot open before its symbol
  // starts, and closes within SWEEP_TAIL of its pilot_tlast beat once it has
  // caught up with the pilots. A pilot-less sweep opens at the strobe that
  // ends its symbol. The bound holds when at most QUEUE_LIMIT cycles of
  // earlier sweeps are left at the start of symbol k.
  localparam int SWEEP_CYCLES    = 545;
  localparam int MEASURED_CYCLES = KALMAN_II - 2;
  localparam int SWEEP_TAIL      = 620;
  localparam int QUEUE_LIMIT     = 3200;

  int update_judged     = 0;
  int update_unjudged   = 0;

  function automatic longint sweeps_queued(int symbol);
    int     symbols [$];
    longint busy;

    foreach (strobe_cycle[index])
      if (index < symbol)
        symbols.push_back(index);
    foreach (pilot_first_offer[index])
      if (index < symbol && !strobe_cycle.exists(index))
        symbols.push_back(index);
    symbols.sort();

    busy = 0;
    foreach (symbols[i]) begin
      int     index;
      longint next_start;
      longint start;

      index      = symbols[i];
      start      = symbol_start(index);
      next_start = (i + 1 < symbols.size()) ? symbol_start(symbols[i + 1]) : symbol_start(symbol);
      if (pilot_groups.exists(index)) begin
        longint work_end;
        longint pilot_end;

        work_end  = ((busy > start) ? busy : start) + SWEEP_CYCLES + MEASURED_CYCLES * pilot_groups[index];
        pilot_end = (last_pilot_cycle.exists(index) ? last_pilot_cycle[index] : next_start) + SWEEP_TAIL;
        busy      = (work_end > pilot_end) ? work_end : pilot_end;
      end else begin
        busy = ((busy > next_start) ? busy : next_start) + SWEEP_CYCLES;
      end
    end
    return (busy > symbol_start(symbol)) ? busy - symbol_start(symbol) : 0;
  endfunction

  function automatic void note_update_cycles(int symbol);
    longint span;
    longint queued;

    if (!last_pilot_cycle.exists(symbol + 2))
      return;
    if (data_first_offer[symbol] > last_pilot_cycle[symbol + 2])
      return;
    if (back_pressure_cycle >= last_pilot_cycle[symbol + 2])
      return;
    span   = cycle - last_pilot_cycle[symbol + 2];
    queued = sweeps_queued(symbol + 2);
    if (queued > QUEUE_LIMIT) begin
      update_unjudged++;
      $display("UPDATE %s symbol %0d: %0d cycles behind %0d cycles of queued sweeps, not judged", case_name,
               symbol + 2, span, queued);
      return;
    end
    $display("UPDATE %s symbol %0d: %0d cycles behind %0d cycles of queued sweeps", case_name, symbol + 2, span,
             queued);
    update_judged++;
    update_span[symbol + 2] = span;
    update_samples++;
    if (span > update_cycles_max)
      update_cycles_max = span;
    if (span > UPDATE_BOUND)
      fail($sformatf("update span of symbol %0d is %0d cycles, bound %0d", symbol + 2, span, UPDATE_BOUND));
  endfunction

  // ==========================================================================
  // Resets
  // ==========================================================================

  localparam longint NEVER = 64'h7FFF_FFFF_FFFF_FFFF;

  real    core_fall_ns;
  real    ring_fall_ns;
  longint core_live_cycle;
  longint probe_cycle;

  task automatic drive_idle_pins();
    pilot_idle();
    slot_idle();
    symbol_strobe = 1'b0;
    ring_in_valid = 1'b0;
    ring_in_data  = '0;
    scan_en       = 1'b0;
    scan_mode     = 1'b0;
    scan_in       = '0;
  endtask

  // The pin falls at a random point of a cycle
  task automatic core_reset_assert();
    real offset_ns;

    offset_ns = clk_period_ns * $urandom_range(900) / 1000.0;
    @(negedge clk);
    #(offset_ns);
    rst_n = 1'b0;
    core_fall_ns = $realtime;
    core_judged = 1'b0;
    probe_symbols = 0;
    @(posedge clk);
    @(core_sample);
    core_quiet_from = cycle + CORE_ASSERT_EDGES - 1;
    core_quiet_to   = NEVER;
  endtask

  // The pin rises at a falling edge, so the edge that first sees it is
  // known. Ports stay quiet until the earliest edge, and come back once the
  // configuration has been reloaded.
  task automatic core_reset_release();
    longint first_edge;
    int     bound;

    @(negedge clk);
    rst_n = 1'b1;
    @(posedge clk);
    @(core_sample);
    first_edge    = cycle;
    core_quiet_to = first_edge + CORE_RELEASE_EDGES - 2;
    bound = CORE_RELEASE_EDGES + int'(RELOAD_RING_CYCLES * ring_period_ns / clk_period_ns);
    while (pilot_tready !== 1'b1 && cycle < first_edge + bound) begin
      if (slot_tready !== 1'b0 || comb_tvalid !== 1'b0)
        fail("slot_tready or comb_tvalid high before the core ports are back");
      @(core_sample);
    end
    if (pilot_tready !== 1'b1)
      fail($sformatf("pilot_tready still low %0d cycles after the core reset", bound));
    core_live_cycle = cycle;
    core_judged = 1'b1;
    bench_progress_cycle = cycle;
  endtask

  task automatic core_hold(real length_ns);
    while ($realtime - core_fall_ns < length_ns)
      @(negedge clk);
  endtask

  task automatic core_reset(int length);
    core_reset_assert();
    core_hold(length * clk_period_ns);
    core_reset_release();
  endtask

  // Sources stop before the pin falls, since no word may reach the ring
  // while it is in reset
  task automatic ring_reset_assert();
    real offset_ns;

    ring_hold = 1'b1;
    offset_ns = ring_period_ns * $urandom_range(900) / 1000.0;
    @(negedge ring_clk);
    #(offset_ns);
    ring_rst_n = 1'b0;
    ring_fall_ns = $realtime;
    ring_judged = 1'b0;
    ring_generation++;
    ring_expect    = {};
    ring_capture   = {};
    ring_read_data = {};
    @(posedge ring_clk);
    @(ring_sample);
    ring_quiet_from = ring_cycle + RING_ASSERT_EDGES - 1;
    ring_quiet_to   = NEVER;
  endtask

  task automatic ring_reset_release();
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (RING_FIRST_WORD - 1) @(negedge ring_clk);
    ring_quiet_to = ring_cycle;
    ring_last_word_cycle = ring_cycle;
    ring_judged = 1'b1;
    ring_hold = 1'b0;
    bench_progress_cycle = cycle;
  endtask

  task automatic ring_hold_pin(real length_ns);
    while ($realtime - ring_fall_ns < length_ns)
      @(negedge ring_clk);
  endtask

  task automatic ring_reset(int length);
    ring_reset_assert();
    ring_hold_pin(length * ring_period_ns);
    ring_reset_release();
  endtask

  // Both at their minimum length, rst_n rising two ring periods or more
  // after ring_rst_n
  task automatic both_resets();
    fork
      core_reset_assert();
      ring_reset_assert();
    join
    core_hold(CORE_RESET_MIN * clk_period_ns);
    ring_hold_pin(RING_RESET_MIN * ring_period_ns);
    ring_reset_release();
    core_reset_release();
  endtask

  // A beat offered from the release, taken in the first cycle that the port
  // is back. Its elements are zero, so the user is not measured and every
  // user stays new; it only opens and closes a symbol far from the case's.
  task automatic pilot_probe();
    int first;

    first = 0;
    while (first < pilot_count && pilot_file[first][127:124] != 4'd0)
      first++;
    @(negedge clk);
    pilot_tvalid = 1'b1;
    pilot_tlast  = 1'b1;
    pilot_tkeep  = 8'hFF;
    pilot_tdata  = '0;
    pilot_user   = pilot_file[first][105:98];
    pilot_symbol = pilot_file[first][109:106];
    pilot_slot   = 5'((pilot_file[first][114:110] + 10) % SLOTS_PER_FRAME);
    while (pilot_tready !== 1'b1)
      @(negedge clk);
    probe_cycle = cycle;
    probe_symbols++;
    @(negedge clk);
    pilot_idle();
  endtask

  task automatic core_reset_probed(int length);
    core_reset_assert();
    core_hold(length * clk_period_ns);
    fork
      core_reset_release();
      pilot_probe();
    join
    if (probe_cycle != core_live_cycle)
      fail($sformatf("first pilot beat taken in cycle %0d, port back in cycle %0d", probe_cycle, core_live_cycle));
  endtask

  // First frame after a ring reset
  task automatic ring_first_access();
    logic [15:0] value;

    ring_read(REG_NOISE_SCALE, value);
    if (value !== CONFIG_RESET[0])
      fail($sformatf("first ring read after the reset gave %h, reset value %h", value, CONFIG_RESET[0]));
  endtask

  // ==========================================================================
  // Case runner
  // ==========================================================================

  task automatic traffic_clear();
    expected = {};
    last_pilot_cycle.delete();
    pilot_groups.delete();
    first_pilot_cycle.delete();
    data_first_offer.delete();
    data_first_accept.delete();
    data_last_accept.delete();
    data_beats.delete();
    data_last_output.delete();
    pilot_beats.delete();
    pilot_elements.delete();
    pilot_group_max.delete();
    tlast_held.delete();
    pilot_first_offer.delete();
    strobe_cycle.delete();
    update_span.delete();
    back_pressure    = 1'b0;
    pilot_done       = 1'b0;
    abort_traffic    = 1'b0;
    pilot_beats_sent = 0;
    data_beats_sent  = 0;
    waited_least     = 0;
    waited_most      = 0;
    comb_beats_seen  = 0;
    twin_beats       = 0;
  endtask

  // Writes that no ring event claims, read back, then published before the
  // first strobe
  task automatic case_configure();
    config_claimed = 0;
    for (int i = 0; i < pilot_count; i++)
      if (pilot_file[i][127:124] == 4'd3)
        config_claimed += int'(pilot_file[i][15:0]);
    if (config_claimed > config_count) begin
      fail($sformatf("%s: pilot.hex claims more ring writes than config.hex holds", case_name));
      config_claimed = config_count;
    end
    written_value.delete();
    desc_pending = 1'b0;
    config_apply(config_skip, config_count - config_claimed - config_skip, 1'b1);
    if (desc_pending)
      wait_control_clear(DESC_BUSY, "desc_busy");
    desc_pending = 1'b0;
    config_read_back();
    wait_control_clear(CFG_PUBLISHING, "cfg_publishing");
    repeat (8) @(negedge ring_clk);
    $display("case %s: configured at cycle %0d", case_name, cycle);
  endtask

  task automatic case_traffic();
    config_sent = config_count - config_claimed;
    config_next = config_sent;
    fork
      pilot_source();
      data_source();
      config_source();
    join
  endtask

  task automatic case_drain();
    int waited;

    waited = 0;
    while (expected.size() > 0 && waited < 5000) begin
      @(core_sample);
      waited++;
    end
    if (expected.size() > 0)
      fail($sformatf("%s: %0d accepted beats never left the block", case_name, expected.size()));
    repeat (20) @(core_sample);
  endtask

  task automatic case_finish();
    int unused;

    case_drain();
    status_check(case_refuses_descriptor());
    unused = 0;
    foreach (coef_table[key])
      if (!coef_used.exists(key))
        unused++;
    $display("case %s: %0d pilot beats, %0d data beats in, %0d out, %0d coefficients unused, cycle %0d",
             case_name, pilot_beats_sent, data_beats_sent, comb_beats_seen, unused, cycle);
    if (case_reuses_index()) begin
      twin_symbols = 0;
      foreach (coef_table[key])
        if (key[7:0] == FRESH_USER && coef_table.exists({key[16:8], REUSED_USER}))
          twin_symbols++;
      $display("case %s: reused index %0d equal to fresh index %0d on %0d beats of %0d symbols", case_name,
               REUSED_USER, FRESH_USER, twin_beats, twin_symbols);
      if (twin_beats == 0 || twin_symbols == 0)
        fail("reuse case compared no beat of the reused index with the fresh index");
    end
  endtask

  task automatic run_case(string name);
    int gap_percent;

    load_case(name);
    gap_percent = pilot_gap_percent;
    if (case_at_full_rate())
      pilot_gap_percent = 0;
    traffic_clear();
    case_configure();
    case_traffic();
    case_finish();
    pilot_gap_percent = gap_percent;
  endtask

  // ==========================================================================
  // Scenarios
  // ==========================================================================

  // Both pins low from time zero, the ring released first
  task automatic start_up();
    drive_idle_pins();
    rst_n        = 1'b0;
    ring_rst_n   = 1'b0;
    ring_hold    = 1'b1;
    core_fall_ns = 0.0;
    ring_fall_ns = 0.0;
    core_quiet_from = CORE_ASSERT_EDGES;
    ring_quiet_from = RING_ASSERT_EDGES;
    core_quiet_to   = NEVER;
    ring_quiet_to   = NEVER;
    ring_hold_pin(RING_RESET_MIN * ring_period_ns);
    ring_reset_release();
    core_reset_release();
    ring_pass_check();
  endtask

  task automatic cases_in_turn(string names [$]);
    foreach (names[i]) begin
      if (i > 0)
        both_resets();
      run_case(names[i]);
    end
  endtask

  task automatic scenario_workload();
    longint rotate_cycles;

    comb_mode = 0;
    run_case("workload");

    rotate_cycles = 0;
    foreach (data_beats[symbol])
      if (data_beats[symbol] == FULL_SYMBOL_BEATS && data_last_accept[symbol] - data_first_accept[symbol] + 1 > rotate_cycles)
        rotate_cycles = data_last_accept[symbol] - data_first_accept[symbol] + 1;
    if (rotate_cycles == 0)
      fail("workload has no full 16-layer symbol of data");
    else
      $display("FIGURE rotate_cycles %0d", rotate_cycles);
    if (update_samples == 0)
      fail("workload gave no update_cycles sample");
    if (latency_samples == 0)
      fail("workload gave no unstalled latency sample");
    else
      $display("FIGURE rotator_latency %0d", latency_max);
    $display("FIGURE kalman_multipliers %0d", KALMAN_MULTIPLIERS);
  endtask

  task automatic scenario_cases(string names [$]);
    comb_mode         = 1;
    pilot_gap_percent = 10;
    data_gap_percent  = 10;
    cases_in_turn(names);
  endtask

  // Long symbols of other group mixes, offered at one beat a cycle into a
  // combiner that takes every beat. Their figures are printed, not judged, and
  // stay out of the timeline run's minimum.
  task automatic intake_case(string name, string figure);
    both_resets();
    comb_mode         = 0;
    pilot_gap_percent = 0;
    data_gap_percent  = 0;
    run_case(name);
    intake_report();
    intake_figure(figure);
  endtask

  task automatic lookahead_cases(string names [$]);
    both_resets();
    scenario_cases(names);
  endtask

  // The combiner stalls the first data symbol until the pilots of the sweep
  // that would overwrite its bank have begun
  task automatic scenario_stalled(string name, int extra_cycles);
    comb_mode         = 0;
    pilot_gap_percent = 0;
    data_gap_percent  = 0;
    load_case(name);
    hold_data_symbol  = data_line_symbol[0];
    hold_pilot_symbol = data_line_symbol[0] + 4;
    hold_extra_cycles = extra_cycles;
    waited_known      = 1'b0;
    traffic_clear();
    case_configure();
    case_traffic();
    case_finish();
    hold_data_symbol  = -1000;
    waited_known      = 1'b1;
  endtask

  // One-beat runs that read a new coefficient in every cycle while a sweep
  // writes the other bank
  task automatic scenario_forced_write();
    comb_mode         = 0;
    pilot_gap_percent = 0;
    data_gap_percent  = 0;
    forced_check      = 1'b1;
    forced_open       = 1'b0;
    forced_holds      = 0;
    forced_last_cycle = -1;
    run_case("rc8_forced_write");
    forced_check = 1'b0;
    $display("case %s: %0d forced write slots, at least %0d beats apart", case_name, forced_holds,
             forced_beats_min);
    if (forced_holds == 0)
      fail("no forced write slot while every beat read a coefficient during a sweep");
  endtask

  // The core half resets the core after an even number of writes. The ring
  // half resets the ring under a core that holds the written values, so
  // the reset values must reach it.
  task automatic scenario_config_reset();
    comb_mode = 1;

    load_case("r7_config");
    traffic_clear();
    case_configure();
    core_reset(CORE_RESET_MIN);
    case_traffic();
    case_finish();

    traffic_clear();
    case_configure();
    core_reset(CORE_RESET_MIN);
    ring_reset(RING_RESET_MIN);
    ring_first_access();
    load_case("r7_defaults");
    traffic_clear();
    case_configure();
    case_traffic();
    case_finish();

    both_resets();
    run_case("rc10_config_bits");
  endtask

  // Core reset while pilots, data and results are in flight and a ring
  // read is passing. The sources hold their beats through the reset, as if
  // reset with the core, and drop them just before the release.
  task automatic core_reset_in_traffic();
    wait_in_flight();
    fork
      begin
        logic [15:0] value;

        ring_read(REG_NOISE_SCALE, value);
        if (value !== written_value[REG_NOISE_SCALE])
          fail($sformatf("ring read during the core reset gave %h, written %h",
                         value, written_value[REG_NOISE_SCALE]));
      end
    join_none
    $display("core reset in traffic at cycle %0d: %0d beats inside, pilot_tvalid %b",
             cycle, expected.size(), pilot_tvalid);
    core_reset_assert();
    core_hold(CORE_RESET_MIN * clk_period_ns);
    abort_traffic = 1'b1;
    @(negedge clk);
    pilot_idle();
    slot_idle();
    fork
      core_reset_release();
      pilot_probe();
    join
    if (probe_cycle != core_live_cycle)
      fail($sformatf("first pilot beat taken in cycle %0d, port back in cycle %0d", probe_cycle, core_live_cycle));
  endtask

  // Waits for beats inside the rotator while a pilot beat is offered, or
  // for beats alone once the pilots are done
  task automatic wait_in_flight();
    forever begin
      @(negedge clk);
      if (expected.size() > 0 && (pilot_tvalid === 1'b1 || pilot_done))
        break;
      if (pilot_done && expected.size() == 0 && data_first_accept.exists(data_line_symbol[data_count - 1])) begin
        fail("no data in flight for the reset in traffic");
        break;
      end
    end
  endtask

  // Ring reset after the header of a read, while the last data symbol is
  // rotated. The rotation goes on, and the first frame after the reset
  // reads the reset value.
  task automatic ring_reset_in_traffic();
    logic [15:0] value;

    while (!(pilot_done && data_first_accept.exists(data_line_symbol[data_count - 1])) && !abort_traffic)
      @(negedge clk);
    $display("ring reset in traffic at cycle %0d: %0d beats inside", cycle, expected.size());
    fork
      ring_read(REG_NOISE_SCALE, value);
      begin
        @(negedge ring_clk);
        #(1.0);
        ring_reset(RING_RESET_MIN);
      end
    join
    ring_first_access();
    written_value.delete();
    config_apply(0, config_count - config_claimed, 1'b1);
    config_read_back();
  endtask

  // A release written just before a core reset, so that the reset meets its
  // merge, or as the first access after the reset. Either way the descriptor
  // must be invalid after the reset, and the user starts afresh only at its
  // next valid descriptor.
  task automatic release_core_reset(bit write_first);
    both_resets();
    run_case("r7_config");
    load_case("rc18_release_core");
    traffic_clear();
    if (write_first) begin
      config_apply(0, 5, 1'b1);
      $display("core reset just after the release at cycle %0d", cycle);
      core_reset(CORE_RESET_MIN);
      wait_control_clear(DESC_BUSY, "desc_busy");
      config_skip = 5;
    end else begin
      core_reset(CORE_RESET_MIN);
      $display("release as the first access after the core reset at cycle %0d", cycle);
    end
    case_configure();
    config_skip = 0;
    case_traffic();
    case_finish();
  endtask

  task automatic release_ring_reset(int mode);
    both_resets();
    load_case("rc19_release_ring");
    traffic_clear();
    case_configure();
    release_line      = config_count - config_claimed;
    release_ring_mode = mode;
    case_traffic();
    release_ring_mode = 0;
    case_finish();
  endtask

  // The core reset pin falls in the cycle after a given pilot beat of the
  // case was accepted, or after the first beat refused from then on. A block
  // that refuses none of the next REFUSAL_BEATS beats is reset after the last
  // of them, since the point only varies the state that the reset meets.
  // Beats inside the block are lost, and the first beat after the reset is
  // the probe.
  localparam int REFUSAL_BEATS = 40;

  task automatic core_reset_at_beat(int beat, bit refused);
    string where;

    while (pilot_beats_sent < beat && !pilot_done)
      @(negedge clk);
    where = "";
    if (refused) begin
      while (!pilot_done && pilot_beats_sent < beat + REFUSAL_BEATS
             && (pilot_tvalid !== 1'b1 || pilot_tready !== 1'b0))
        @(negedge clk);
      where = (pilot_tvalid === 1'b1 && pilot_tready === 1'b0) ? ", first refused beat,"
                                                                : ", no beat refused,";
    end
    if (pilot_done)
      fail($sformatf("%s: pilots ended before the reset after beat %0d", case_name, beat));
    $display("core reset after pilot beat %0d%s at cycle %0d: %0d data beats inside, pilot_tvalid %b pilot_tready %b",
             pilot_beats_sent, where, cycle, expected.size(), pilot_tvalid, pilot_tready);
    core_reset_assert();
    core_hold(CORE_RESET_MIN * clk_period_ns);
    abort_traffic = 1'b1;
    @(negedge clk);
    pilot_idle();
    slot_idle();
    fork
      core_reset_release();
      pilot_probe();
    join
    if (probe_cycle != core_live_cycle)
      fail($sformatf("first pilot beat taken in cycle %0d, port back in cycle %0d", probe_cycle, core_live_cycle));
  endtask

  // Each pass is cut by a reset at its own point. The last reset falls inside
  // a group of symbol 2, and the whole case follows with its first beat, of a
  // lower user and the same tags, offered from the release. That beat must be
  // taken at once and open a new symbol, and the case must match the
  // reference from a core reset.
  localparam int RESET_POINTS       = 9;
  localparam int FINAL_RESET_BEAT   = 50;
  localparam int RESET_BEATS   [RESET_POINTS] = '{1, 96, 97, 136, 139, 143, 160, 97, 136};
  localparam bit RESET_REFUSED [RESET_POINTS] = '{0, 0, 0, 0, 0, 0, 0, 1, 1};

  task automatic scenario_reset_points();
    int first;

    both_resets();
    load_case("rl4_reset_points");
    traffic_clear();
    case_configure();
    for (int i = 0; i < RESET_POINTS; i++) begin
      fork
        case_traffic();
        core_reset_at_beat(RESET_BEATS[i], RESET_REFUSED[i]);
      join
      traffic_clear();
    end

    fork
      case_traffic();
      begin
        while (pilot_beats_sent < FINAL_RESET_BEAT && !pilot_done)
          @(negedge clk);
        $display("core reset after pilot beat %0d at cycle %0d, the case follows from the release",
                 pilot_beats_sent, cycle);
        core_reset_assert();
        core_hold(CORE_RESET_MIN * clk_period_ns);
        abort_traffic = 1'b1;
      end
    join
    @(negedge clk);
    pilot_idle();
    slot_idle();
    traffic_clear();
    first = first_pilot_symbol;
    fork
      core_reset_release();
      case_traffic();
    join
    if (!first_pilot_cycle.exists(first) || first_pilot_cycle[first] != core_live_cycle)
      fail($sformatf("first pilot beat after the reset taken in cycle %0d, port back in cycle %0d",
                     first_pilot_cycle.exists(first) ? first_pilot_cycle[first] : -1, core_live_cycle));
    case_finish();
  endtask

  task automatic scenario_reset_traffic();
    comb_mode = 1;
    load_case("r7_config");
    traffic_clear();
    case_configure();
    fork
      case_traffic();
      core_reset_in_traffic();
    join
    traffic_clear();
    case_traffic();
    case_finish();

    core_reset(CORE_RESET_MIN);
    traffic_clear();
    fork
      case_traffic();
      ring_reset_in_traffic();
    join
    case_finish();

    release_core_reset(1'b1);
    release_core_reset(1'b0);
    release_ring_reset(1);
    release_ring_reset(2);
  endtask

  // Every input at random, with no reset before
  task automatic random_activity(int cycles);
    repeat (cycles) begin
      @(negedge clk);
      pilot_tvalid  = 1'($urandom);
      pilot_tlast   = 1'($urandom);
      pilot_tdata   = {$urandom, $urandom};
      pilot_tkeep   = 8'($urandom);
      pilot_user    = 8'($urandom);
      pilot_symbol  = 4'($urandom);
      pilot_slot    = 5'($urandom);
      slot_tvalid   = 1'($urandom);
      slot_tlast    = 1'($urandom);
      slot_tdata    = {$urandom, $urandom};
      slot_user     = 8'($urandom);
      slot_layer    = 4'($urandom);
      slot_symbol   = 4'($urandom);
      comb_tready   = 1'($urandom);
      ring_in_valid = 1'($urandom);
      ring_in_data  = 16'($urandom);
      if ($urandom_range(15) == 0)
        symbol_strobe = ~symbol_strobe;
    end
    drive_idle_pins();
  endtask

  task automatic scenario_reset_random();
    comb_mode  = 3;
    drive_idle_pins();
    rst_n      = 1'b1;
    ring_rst_n = 1'b1;
    random_activity(1500);
    comb_mode  = 1;

    both_resets();
    ring_pass_check();
    run_case("r7_config");

    core_reset_probed(CORE_RESET_MIN);
    traffic_clear();
    case_traffic();
    case_finish();

    ring_reset(RING_RESET_MIN);
    ring_first_access();
    traffic_clear();
    case_configure();
    core_reset(CORE_RESET_MIN);
    case_traffic();
    case_finish();
  endtask

  // A noise_scale write whose publication is cut by a reset a given number
  // of core cycles after the ring edge that takes its data word
  int crossing_cycles = 48;

  task automatic cut_publication(int offset, int which, logic [15:0] value);
    fork
      ring_write(REG_NOISE_SCALE, value);
      begin
        @(negedge ring_clk);
        @(negedge ring_clk);
        @(posedge ring_clk);
        repeat (offset) @(posedge clk);
        case (which)
          0:       core_reset(CORE_RESET_MIN);
          1:       ring_reset(RING_RESET_MIN);
          default: both_resets();
        endcase
      end
    join
    if (which != 0)
      ring_first_access();
    wait_control_clear(CFG_PUBLISHING, "cfg_publishing");
  endtask

  task automatic scenario_reset_crossing();
    comb_mode = 1;
    load_case("r7_config");
    traffic_clear();
    case_configure();

    for (int offset = 0; offset < crossing_cycles; offset++)
      cut_publication(offset, 0, (offset % 2 == 0) ? 16'h1357 : written_value[REG_NOISE_SCALE]);
    ring_write(REG_NOISE_SCALE, written_value[REG_NOISE_SCALE]);
    wait_control_clear(CFG_PUBLISHING, "cfg_publishing");
    core_reset(CORE_RESET_MIN);
    traffic_clear();
    case_traffic();
    case_finish();

    for (int offset = 0; offset < crossing_cycles; offset++)
      cut_publication(offset, 1 + offset % 2, 16'h2468);
    core_reset(CORE_RESET_MIN);
    load_case("r7_defaults");
    traffic_clear();
    case_configure();
    case_traffic();
    case_finish();
  endtask

  // ==========================================================================
  // Saturation cases
  // ==========================================================================

  // Full-amplitude groups, most of them longer than the pilot format allows,
  // so that the correlation sums need every normalising shift or saturate.
  // PILOT_STATUS bit 6 is judged by the status check of each case.
  task automatic scenario_saturation();
    scenario_cases('{"rs1_wide_sums", "rs2_clip_q", "rs3_clip_i"});
  endtask

  // ==========================================================================
  // Symbol timeline
  // ==========================================================================

  function automatic void full_data_symbols(ref int symbols [$]);
    int beats [int];

    for (int i = 0; i < data_count; i++)
      if (data_file[i][63:0] != DATA_LAST_MARK) begin
        if (!beats.exists(data_line_symbol[i]))
          beats[data_line_symbol[i]] = 0;
        beats[data_line_symbol[i]] += int'(data_file[i][31:16]);
      end
    symbols = {};
    foreach (beats[symbol])
      if (beats[symbol] == FULL_SYMBOL_BEATS)
        symbols.push_back(symbol);
  endfunction

  // Intake runs from the first offered to the last accepted pilot beat, and
  // the coefficients of symbol k-2 are complete at the first accepted beat of
  // that data symbol, where the update span counts.
  localparam int LONG_SYMBOL_BEATS = 4096;
  localparam int SHORT_GROUPS      = 256;
  localparam int SHORT_GROUP_BEATS = 3;

  int intake_milli_min  = -1;
  int short_group_max   = -1;
  int serial_span_max   = -1;
  int case_intake_milli = -1;

  function automatic void intake_report();
    foreach (last_pilot_cycle[symbol]) begin
      longint cycles;

      if (!pilot_first_offer.exists(symbol) || !pilot_beats.exists(symbol))
        continue;
      cycles = last_pilot_cycle[symbol] - pilot_first_offer[symbol];
      $display("INTAKE symbol=%0d beats=%0d groups=%0d cycles=%0d", symbol, pilot_beats[symbol],
               pilot_groups[symbol], cycles);
      if (update_span.exists(symbol)) begin
        $display("UPDATE symbol=%0d data_symbol=%0d cycles=%0d", symbol, symbol - 2, update_span[symbol]);
        $display("COMPLETE symbol=%0d data_symbol=%0d cycles=%0d", symbol, symbol - 2,
                 data_first_accept[symbol - 2] - pilot_first_offer[symbol]);
      end

      // Elements a kilocycle of every long symbol, the lowest is the figure
      if (pilot_beats[symbol] >= LONG_SYMBOL_BEATS && cycles > 0) begin
        int milli;

        milli = int'(longint'(1000) * pilot_elements[symbol] / cycles);
        $display("INTAKE_MILLI %s symbol=%0d elements=%0d cycles=%0d milli=%0d", case_name, symbol,
                 pilot_elements[symbol], cycles, milli);
        if (tlast_held.exists(symbol))
          fail($sformatf("intake of long symbol %0d includes %0d cycles held for data", symbol, tlast_held[symbol]));
        if (intake_milli_min < 0 || milli < intake_milli_min)
          intake_milli_min = milli;
        if (case_intake_milli < 0 || milli < case_intake_milli)
          case_intake_milli = milli;
      end

      // Cycles a group of every symbol of 256 three-beat groups, rounded up
      if (pilot_groups[symbol] == SHORT_GROUPS && pilot_group_max[symbol] == SHORT_GROUP_BEATS
          && pilot_beats[symbol] == SHORT_GROUPS * SHORT_GROUP_BEATS) begin
        int per_group;

        per_group = int'((cycles + SHORT_GROUPS - 1) / SHORT_GROUPS);
        if (tlast_held.exists(symbol))
          $display("SHORT_GROUPS %s symbol=%0d cycles=%0d per_group=%0d held %0d cycles, not counted", case_name,
                   symbol, cycles, per_group, tlast_held[symbol]);
        else begin
          $display("SHORT_GROUPS %s symbol=%0d cycles=%0d per_group=%0d", case_name, symbol, cycles, per_group);
          if (per_group > short_group_max)
            short_group_max = per_group;
        end
      end
    end
  endfunction

  // Serial span of a full data symbol j: from the first offered pilot beat of
  // symbol j+2 to the transfer of the last output beat of data symbol j
  function automatic void span_report(int symbols [$]);
    foreach (symbols[i]) begin
      int     data_symbol;
      longint span;

      data_symbol = symbols[i];
      if (!pilot_first_offer.exists(data_symbol + 2) || !data_last_output.exists(data_symbol)) begin
        fail($sformatf("serial span of data symbol %0d has no start or end", data_symbol));
        continue;
      end
      span = data_last_output[data_symbol] - pilot_first_offer[data_symbol + 2];
      $display("SPAN %s data_symbol=%0d pilot_symbol=%0d cycles=%0d period=%0d", case_name, data_symbol,
               data_symbol + 2, span, SYMBOL_PERIOD);
      if (span > serial_span_max)
        serial_span_max = int'(span);
    end
  endfunction

  // Data symbol j waits for the coefficients that the pilots of symbol j+2
  // complete, is taken within the update bound of its last pilot and rotates
  // without a gap. The pilots of a symbol are taken within one symbol period,
  // and each data symbol after the first waits for its own coefficients, never
  // for the rotator, so no backlog can build up. The rotation of symbol j may
  // run past the strobe of symbol j+3, because that symbol's pilots use the
  // other coefficient bank; the margin to that strobe is printed, not judged.
  function automatic void timeline_check(int symbols [$]);
    foreach (symbols[i]) begin
      int     data_symbol;
      int     symbol;
      longint lag;
      longint update;
      longint complete;
      longint rotation;
      longint margin;

      data_symbol = symbols[i];
      symbol      = data_symbol + 2;
      if (i > 0 && data_symbol != symbols[i - 1] + 1)
        fail($sformatf("full data symbols %0d and %0d are not consecutive", symbols[i - 1], data_symbol));
      if (!strobe_cycle.exists(symbol) || !strobe_cycle.exists(symbol + 1) || !last_pilot_cycle.exists(symbol)
          || !pilot_first_offer.exists(symbol) || !data_last_accept.exists(data_symbol)) begin
        fail($sformatf("timeline of data symbol %0d is incomplete", data_symbol));
        continue;
      end

      lag      = data_first_accept[data_symbol] - strobe_cycle[symbol];
      update   = data_first_accept[data_symbol] - last_pilot_cycle[symbol];
      complete = data_first_accept[data_symbol] - pilot_first_offer[symbol];
      rotation = data_last_accept[data_symbol] - data_first_accept[data_symbol] + 1;
      margin   = strobe_cycle[symbol + 1] - data_last_accept[data_symbol];
      $display("TIMELINE data_symbol=%0d strobe=%0d period=%0d lag=%0d intake=%0d update=%0d complete=%0d rotation=%0d end=%0d next_strobe_margin=%0d",
               data_symbol, strobe_cycle[symbol], strobe_cycle[symbol + 1] - strobe_cycle[symbol], lag,
               last_pilot_cycle[symbol] - pilot_first_offer[symbol], update, complete, rotation,
               data_last_accept[data_symbol] - strobe_cycle[symbol], margin);

      if (data_first_offer[data_symbol] > last_pilot_cycle[symbol])
        fail($sformatf("data symbol %0d offered %0d cycles after the last pilot of symbol %0d", data_symbol,
                       data_first_offer[data_symbol] - last_pilot_cycle[symbol], symbol));
      if (update > UPDATE_BOUND)
        fail($sformatf("data symbol %0d taken %0d cycles after the last pilot of symbol %0d, bound %0d",
                       data_symbol, update, symbol, UPDATE_BOUND));
      if (rotation > FULL_SYMBOL_BEATS)
        fail($sformatf("data symbol %0d rotated in %0d cycles, bound %0d", data_symbol, rotation, FULL_SYMBOL_BEATS));
      if (last_pilot_cycle[symbol] - pilot_first_offer[symbol] >= SYMBOL_PERIOD)
        fail($sformatf("pilots of symbol %0d took %0d cycles, longer than the symbol period", symbol,
                       last_pilot_cycle[symbol] - pilot_first_offer[symbol]));
      if (i > 0 && data_first_accept[data_symbol] - data_last_accept[symbols[i - 1]] <= ROTATOR_WAIT_CYCLES)
        fail($sformatf("data symbol %0d was taken %0d cycles after symbol %0d ended, so it waited for the rotator",
                       data_symbol, data_first_accept[data_symbol] - data_last_accept[symbols[i - 1]],
                       symbols[i - 1]));
    end
  endfunction

  // Pilots and data at full rate into a combiner that takes every beat, with
  // the strobes after each full data symbol's first coefficient sweep held to
  // the symbol period
  task automatic timeline_case(string name, int least);
    int full [$];

    comb_mode         = 0;
    pilot_gap_percent = 0;
    data_gap_percent  = 0;
    tlast_paced       = 1'b1;
    load_case(name);
    full_data_symbols(full);
    if (full.size() < least)
      fail($sformatf("%s has %0d full data symbols, at least %0d needed", name, full.size(), least));
    if (full.size() > 0) begin
      period_first = full[0] + 3;
      period_last  = full[full.size() - 1] + 3;
    end
    traffic_clear();
    case_configure();
    case_traffic();
    case_finish();
    intake_report();
    timeline_check(full);
    span_report(full);
    period_last = 0;
    tlast_paced = 1'b0;
  endtask

  // The intake of one case's long symbol as a figure of its own
  task automatic intake_figure(string figure);
    if (case_intake_milli < 0)
      fail($sformatf("%s has no pilot symbol of %0d beats or more", case_name, LONG_SYMBOL_BEATS));
    else
      $display("FIGURE %s %0d", figure, case_intake_milli);
    case_intake_milli = -1;
  endtask

  // Intake bounds of the specification. The sign-off limits hold the printed
  // figures as well, but the mutant check sees only the bench's verdict.
  localparam int INTAKE_BOUND_MILLI         = 1900;
  localparam int UNIFORM_INTAKE_BOUND_MILLI = 1990;

  function automatic void intake_bound(string figure, int milli, int bound);
    if (milli >= 0 && milli < bound)
      fail($sformatf("%s is %0d elements a kilocycle, below the bound of %0d", figure, milli, bound));
  endfunction

  task automatic scenario_timeline();
    timeline_case("timeline", 3);
    intake_bound("pilot_intake_uniform_milli", case_intake_milli, UNIFORM_INTAKE_BOUND_MILLI);
    intake_figure("pilot_intake_uniform_milli");
    both_resets();
    timeline_case("timeline_mixed", 1);
    intake_figure("pilot_intake_mixed_milli");

    if (intake_milli_min < 0)
      fail("timeline has no pilot symbol of 4096 beats or more");
    else
      $display("FIGURE pilot_intake_milli %0d", intake_milli_min);
    intake_bound("pilot_intake_milli", intake_milli_min, INTAKE_BOUND_MILLI);
    if (short_group_max < 0)
      fail("timeline has no symbol of 256 three-beat groups");
    else
      $display("FIGURE pilot_short_group_cycles %0d", short_group_max);
    if (serial_span_max < 0)
      fail("timeline has no serial span");
    else
      $display("FIGURE serial_span_max %0d", serial_span_max);
  endtask

  // ==========================================================================
  // Estimator corner cases
  // ==========================================================================

  // An idle event of no cycles, with no condition and this argument, marks
  // the place in pilot.hex where the testbench itself raises the strobe pin,
  // while the pilot source goes on offering beats.
  localparam logic [31:0] BENCH_STROBE_MARK = 32'h0000_5742;
  localparam int          STROBE_WINDOW     = 8;

  int   corner_strobes  = 0;
  int   corner_accepted = 0;
  real  corner_accept_ns [$];
  bit   corner_counting = 1'b0;
  real  corner_rise_ns  = 0.0;
  event corner_taken;

  always @(posedge symbol_strobe)
    corner_strobes++;

  always @(posedge clk)
    corner_rise_ns = $realtime;

  // A beat seen with both handshakes high is taken at the next rising edge
  always @(core_sample)
    if (corner_counting && (pilot_tvalid && pilot_tready) === 1'b1) begin
      corner_accepted++;
      corner_accept_ns.push_back(corner_rise_ns + clk_period_ns);
      -> corner_taken;
    end

  function automatic int strobe_events();
    int count;

    count = 0;
    for (int i = 0; i < pilot_count; i++)
      if (pilot_file[i][127:124] == 4'd1)
        count++;
    return count;
  endfunction

  function automatic int beats_before_last_strobe();
    int beats;
    int count;

    beats = 0;
    count = 0;
    for (int i = 0; i < pilot_count; i++) begin
      if (pilot_file[i][127:124] == 4'd0)
        count++;
      if (pilot_file[i][127:124] == 4'd1)
        beats = count;
    end
    return beats;
  endfunction

  function automatic int beats_before_mark();
    int count;

    count = 0;
    for (int i = 0; i < pilot_count; i++) begin
      if (pilot_file[i][127:124] == 4'd2 && pilot_file[i][123:120] == 4'd0
          && pilot_file[i][47:16] == BENCH_STROBE_MARK && pilot_file[i][15:0] == 16'd0)
        return count;
      if (pilot_file[i][127:124] == 4'd0)
        count++;
    end
    return -1;
  endfunction

  task automatic read_overrun(int first_strobe, int strobes, bit expect_set);
    logic [15:0] status;

    repeat (16) @(negedge ring_clk);
    ring_read(REG_PILOT_STATUS, status);
    $display("case %s: PILOT_STATUS %h after %0d strobes at cycle %0d", case_name, status, strobes, cycle);
    if (corner_strobes - first_strobe != strobes)
      fail($sformatf("%s: PILOT_STATUS read after strobe %0d instead of %0d", case_name,
                     corner_strobes - first_strobe, strobes));
    if (status[7] !== expect_set)
      fail($sformatf("%s: strobe_overrun is %b after %0d strobes, expected %b", case_name, status[7], strobes,
                     expect_set));
  endtask

  // The combiner holds the first data symbol from its first accepted beat,
  // so the sweep that overwrites its bank waits, until the first beat after
  // the last strobe has been accepted. PILOT_STATUS is read after the last
  // strobe that must still wait and after the one that is lost.
  task automatic overrun_watch(int first_strobe, int held_symbol, int release_beats);
    int last;

    last = first_strobe + strobe_events();
    while (!data_first_accept.exists(held_symbol) && !abort_traffic)
      @(negedge clk);
    comb_mode = 2;

    wait (corner_strobes == last - 1 || abort_traffic);
    read_overrun(first_strobe, last - 1 - first_strobe, 1'b0);
    wait (corner_strobes == last || abort_traffic);
    read_overrun(first_strobe, last - first_strobe, 1'b1);

    while (pilot_beats_sent < release_beats && !abort_traffic)
      @(negedge clk);
    comb_mode = 0;
  endtask

  // Draining the waiting symbol-ends takes one pilot-less sweep each, about
  // 400,000 cycles, so by default the core is reset once the beats after
  // the lost strobe are in, and +overrun_drain runs the case to its end.
  task automatic overrun_cut(int beats);
    logic [15:0] status;

    while (pilot_beats_sent < beats && !abort_traffic)
      @(negedge clk);
    repeat (16) @(negedge ring_clk);
    ring_read(REG_PILOT_STATUS, status);
    $display("case %s: PILOT_STATUS %h with the beats after the lost strobe taken at cycle %0d", case_name,
             status, cycle);
    if (status !== 16'h0080)
      fail($sformatf("%s: PILOT_STATUS %h after the lost strobe, expected 0080", case_name, status));
    $display("core reset behind the lost strobe at cycle %0d", cycle);
    core_reset_assert();
    core_hold(CORE_RESET_MIN * clk_period_ns);
    abort_traffic = 1'b1;
    @(negedge clk);
    pilot_idle();
    slot_idle();
    fork
      core_reset_release();
      pilot_probe();
    join
    if (probe_cycle != core_live_cycle)
      fail($sformatf("first pilot beat taken in cycle %0d, port back in cycle %0d", probe_cycle, core_live_cycle));
  endtask

  task automatic overrun_case(string name);
    int first_strobe;
    int beats;

    comb_mode         = 0;
    pilot_gap_percent = 0;
    data_gap_percent  = 0;
    load_case(name);
    beats = 0;
    for (int i = 0; i < pilot_count; i++)
      if (pilot_file[i][127:124] == 4'd0)
        beats++;
    waited_known = 1'b0;
    traffic_clear();
    case_configure();
    first_strobe = corner_strobes;
    fork
      overrun_watch(first_strobe, data_line_symbol[0], beats_before_last_strobe() + 1);
    join_none
    if ($test$plusargs("overrun_drain")) begin
      case_traffic();
      case_finish();
    end else begin
      fork
        case_traffic();
        overrun_cut(beats);
      join
      comb_mode = 0;
      traffic_clear();
    end
    waited_known = 1'b1;
  endtask

  // The strobe pin rises a fraction of a period after the rising edge that
  // takes the marked beat, while the beats behind it are offered at one a
  // cycle. Every beat taken before the pin rises must be ahead of the strobe
  // and every beat taken 8 or more cycles after it behind, and the drop
  // count shows where the strobe fell, because each beat ahead of it is an
  // out-of-order group and each behind it is late.
  real bench_strobe_ns;

  task automatic bench_strobe(int marked_beats, real fraction);
    while (corner_accepted < marked_beats && !abort_traffic)
      @(corner_taken);
    #(corner_accept_ns[marked_beats - 1] + clk_period_ns * fraction - $realtime);
    bench_strobe_ns = $realtime;
    symbol_strobe = 1'b1;
    repeat (5) @(negedge clk);
    symbol_strobe = 1'b0;
    repeat (5) @(negedge clk);
    bench_progress_cycle = cycle;
  endtask

  task automatic strobe_beat_case(string name, real fraction);
    int          marked;
    int          earliest;
    int          latest;
    int          placed;
    logic [15:0] status;

    comb_mode         = 1;
    pilot_gap_percent = 0;
    data_gap_percent  = 10;
    load_case(name);
    marked = beats_before_mark();
    if (marked < 0)
      fail($sformatf("%s: pilot.hex has no bench strobe mark", name));
    traffic_clear();
    case_configure();
    corner_accepted = 0;
    corner_accept_ns = {};
    corner_counting = 1'b1;
    fork
      bench_strobe(marked, fraction);
    join_none
    case_traffic();
    case_drain();
    corner_counting = 1'b0;

    earliest = 0;
    latest   = 0;
    foreach (corner_accept_ns[i]) begin
      if (corner_accept_ns[i] < bench_strobe_ns)
        earliest++;
      if (corner_accept_ns[i] < bench_strobe_ns + STROBE_WINDOW * clk_period_ns)
        latest++;
    end

    // Sweeps first, since the drops of the last symbol are counted before
    // its sweep closes
    for (int poll = 0; poll < 40; poll++) begin
      logic [15:0] kalman;

      repeat (16) @(negedge ring_clk);
      ring_read(REG_KALMAN_STATUS, kalman);
      if (kalman[15:8] === status_file[0][31:24])
        break;
    end
    ring_read(REG_PILOT_STATUS, status);
    placed = marked + int'(status[15:8]) - int'(status_file[0][15:8]);
    $display("case %s: strobe behind %0d beats, %0d taken before the pin rose and %0d within %0d cycles of it",
             name, placed, earliest, latest, STROBE_WINDOW);
    if (placed < earliest || placed > latest)
      fail($sformatf("%s: strobe behind %0d beats, outside %0d to %0d", name, placed, earliest, latest));
    else if (placed > 0 && placed < corner_accept_ns.size())
      $display("case %s: the beats on either side of the strobe were taken %0.2f and %0.2f cycles after the pin rose",
               name, (corner_accept_ns[placed - 1] - bench_strobe_ns) / clk_period_ns,
               (corner_accept_ns[placed] - bench_strobe_ns) / clk_period_ns);

    // The status of the place found is the second outcome of status.hex
    status_file[1] = status_file[0];
    status_file[1][15:8] = status_file[0][15:8] + 8'(placed - marked);
    status_check(1'b0);
  endtask

  task automatic scenario_corners();
    comb_mode         = 1;
    pilot_gap_percent = 0;
    data_gap_percent  = 10;
    run_case("re1_ends_one_beat");
    both_resets();
    run_case("re2_ends_trailing");
    both_resets();
    pilot_gap_percent = 10;
    run_case("re3_ptrs_code3");
    both_resets();
    strobe_beat_case("re5_strobe_beat", 0.25);
    both_resets();
    strobe_beat_case("re5_strobe_beat", 0.9);
    both_resets();
    overrun_case("re4_strobe_overrun");
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("max_cycles=%d", max_cycles));
    void'($urandom(seed));
    ring_node_id = 2'd2;
    comb_tready  = 1'b1;
    $display("test %s seed %0d clk %0.3f ns", test_name, seed, clk_period_ns);

    if (test_name != "reset_random")
      start_up();

    case (test_name)
      "workload":       scenario_workload();
      "reference":      scenario_cases('{"r1_reference", "rc7_order", "rc11_reciprocal_ties", "rc25_drop_pairs",
                                         "rc26_drops_from_253", "rc27_drops_from_254"});
      "pilotless":      scenario_cases('{"r2_pilotless", "rc1_gap_user100"});
      "tail":           scenario_cases('{"r3_tail", "r9_one_beat", "rc21_two_beat_groups",
                                         "rc22_one_beat_behind_long"});
      "back_to_back": begin
        scenario_cases('{"r5_back_to_back"});
        both_resets();
        scenario_stalled("rc4_stalled_data", 1500);
        both_resets();
        scenario_forced_write();
        both_resets();
        scenario_stalled("rc14_release_locked_bank", 1500);
        both_resets();
        scenario_stalled("rc15_release_reuse_queued", 6000);
      end
      "strobes":        scenario_cases('{"r10_strobes", "rc2_slot", "rc9_slot_edge"});
      "keep_busy":      scenario_cases('{"rc3_odd_ptrs", "rc6_desc_busy", "rc12_release_restart",
                                         "rc13_release_in_sweep"});
      "config_reset":   scenario_config_reset();
      "reset_traffic":  scenario_reset_traffic();
      "reset_random":   scenario_reset_random();
      "reset_crossing": scenario_reset_crossing();
      "timeline":       scenario_timeline();
      default:          fail($sformatf("unknown test %s", test_name));
    endcase

    // Release and strobe spacing cases
    if (test_name == "keep_busy") begin
      both_resets();
      scenario_cases('{"rc16_user_reuse", "rc17_release_states", "rc23_late_beats_rewrite",
                       "rc24_release_near_merge"});
    end
    if (test_name == "strobes") begin
      both_resets();
      scenario_cases('{"rc20_strobe_spacing", "rc28_first_strobe"});
    end

    // Look-ahead cases
    case (test_name)
      "strobes":   lookahead_cases('{"rl1_strobe_window"});
      "reference": lookahead_cases('{"rl2_group_drops"});
      "tail":      lookahead_cases('{"rl3_tlast_tags"});
      "keep_busy": lookahead_cases('{"rl5_descriptor_race"});
      "pilotless": begin
        intake_case("rl7_short_heavy", "pilot_short_heavy_intake_milli");
        intake_case("rl8_mixed_after_pilotless", "pilot_mixed_after_pilotless_intake_milli");
      end
      "reset_traffic": scenario_reset_points();
      default: ;
    endcase

    // Saturation cases, at the end of the reference run, because the sign-off
    // command takes twelve runs at most
    if (test_name == "reference") begin
      both_resets();
      scenario_saturation();
    end

    // Estimator corner cases, at the end of the strobes run, for the same reason
    if (test_name == "strobes") begin
      both_resets();
      scenario_corners();
    end

    $display("update spans judged %0d, largest %0d cycles, %0d spans behind more than %0d cycles of queued sweeps",
             update_judged, update_cycles_max, update_unjudged, QUEUE_LIMIT);
    if (update_samples > 0)
      $display("FIGURE update_cycles %0d", update_cycles_max);
    finish_run();
  end

endmodule
