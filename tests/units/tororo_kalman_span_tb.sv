// ============================================================================
// tororo_kalman_span_tb.sv : update spans of dense and pilot-less symbols
// ============================================================================

`timescale 1ns/1ps

module tororo_kalman_span_tb;
  import tororo_pkg::*;

  localparam int USERS        = 256;
  localparam int UPDATE_BOUND = 15360 / KALMAN_MULTIPLIERS;
  localparam int MAX_SYMBOLS  = 64;

  // Queue count of the interface datasheet, section 3.5: a sweep counts 545
  // cycles and 6 for each measured group, ends no earlier than 620 cycles
  // after its symbol's last pilot, and the bound holds for a symbol that
  // starts with at most 3,200 cycles queued.
  localparam int SWEEP_COUNT  = 545;
  localparam int GROUP_COUNT  = 6;
  localparam int PILOT_TAIL   = 620;
  localparam int QUEUE_LIMIT  = 3200;

  // Strobe distances at the estimator's strobe_pulse: a strobe two cycles
  // after the beat before it, and a beat eight cycles after the strobe
  localparam int STROBE_AFTER_BEAT = 2;
  localparam int BEAT_AFTER_STROBE = 8;

  // --------------------------------------------------------------------------
  // Device under test: estimator, engine, smoother and the memories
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
  logic [STATUS_W-1:0] pilot_status;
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

  tororo_pilot u_pilot (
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
    .store_end_opened(store_end_opened),
    .pilot_status    (pilot_status)
  );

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
  word_t random_state = 64'hA54F_F53A_5F1D_36F1;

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
      $display("UNIT FAIL tororo_kalman_span seed %0d, stopped after %0d errors", seed, errors);
      $finish;
    end
  endtask

  // --------------------------------------------------------------------------
  // Events at the pilot port
  // --------------------------------------------------------------------------

  // A strobe event holds the distance from the strobe before it; a beat
  // event holds the beat. Symbols are numbered in the order their ends
  // reach the engine.
  typedef struct {
    bit                  strobe;
    int                  spacing;
    bit                  last;
    logic [63:0]         data;
    logic [USER_W-1:0]   user;
    logic [SLOT_W-1:0]   slot;
    logic [SYMBOL_W-1:0] symbol;
    int                  symbol_index;
  } event_t;

  event_t events [$];
  int     symbols;
  bit     symbol_pilots [MAX_SYMBOLS];
  int     symbol_groups [MAX_SYMBOLS];
  int     symbol_end    [MAX_SYMBOLS];
  int     symbol_done   [MAX_SYMBOLS];
  int     symbol_start  [MAX_SYMBOLS];
  int     symbol_first  [MAX_SYMBOLS];
  int     symbol_beats  [MAX_SYMBOLS];
  int     symbol_open   [MAX_SYMBOLS];

  int tag_slot;
  int tag_symbol;

  task automatic next_tags();
    tag_symbol++;
    if (tag_symbol == 14) begin
      tag_symbol = 0;
      tag_slot   = (tag_slot + 1) % 20;
    end
  endtask

  task automatic add_strobe(int spacing);
    event_t strobe;

    strobe         = '{default: 0};
    strobe.strobe  = 1'b1;
    strobe.spacing = spacing;
    strobe.symbol_index = -1;
    events.push_back(strobe);
  endtask

  // A symbol of groups of the given beats for users 0 up, closed by
  // pilot_tlast on its last beat
  task automatic add_symbol(int groups, int beats);
    if (symbols >= MAX_SYMBOLS)
      $fatal(1, "symbol table full");
    for (int g = 0; g < groups; g++) begin
      for (int b = 0; b < beats; b++) begin
        event_t beat;

        beat              = '{default: 0};
        beat.user         = USER_W'(g);
        beat.slot         = SLOT_W'(tag_slot);
        beat.symbol       = SYMBOL_W'(tag_symbol);
        beat.last         = g == groups - 1 && b == beats - 1;
        beat.symbol_index = symbols;
        beat.data         = {16'(between(4000, 20000)), 16'(between(4000, 20000)),
                             16'(between(4000, 20000)), 16'(between(4000, 20000))};
        events.push_back(beat);
      end
    end
    symbol_pilots[symbols] = 1'b1;
    symbol_groups[symbols] = groups;
    symbol_beats[symbols]  = groups * beats;
    symbol_end[symbols]    = -1;
    symbol_done[symbols]   = -1;
    symbol_start[symbols]  = -1;
    symbol_open[symbols]   = -1;
    symbols++;
    next_tags();
  endtask

  // A strobe that finds no symbol opened since the strobe before closes a
  // symbol without pilots.
  task automatic add_pilotless(int spacing);
    if (symbols >= MAX_SYMBOLS)
      $fatal(1, "symbol table full");
    add_strobe(spacing);
    events[events.size() - 1].symbol_index = symbols;
    symbol_pilots[symbols] = 1'b0;
    symbol_groups[symbols] = 0;
    symbol_end[symbols]    = -1;
    symbol_done[symbols]   = -1;
    symbol_start[symbols]  = -1;
    symbol_open[symbols]   = -1;
    symbols++;
    next_tags();
  endtask

  // --------------------------------------------------------------------------
  // One cycle
  // --------------------------------------------------------------------------

  int  next_event;
  bit  beat_offered;
  bit  offered_ready;
  int  last_strobe;
  int  last_accept;
  int  late_strobes;
  int  sweeps_done;
  int  span_max;
  int  busy_end;
  int  judged;

  task automatic step();
    bit accept_now;

    @(negedge clk);
    cycle++;

    // The last user of each sweep leaves the smoother; sweeps close in
    // symbol order.
    if (smooth_valid === 1'b1 && smooth_user === 8'd255) begin
      if (sweeps_done >= symbols) begin
        fail("a sweep beyond the symbols sent");
      end else begin
        symbol_done[sweeps_done] = cycle;
        sweeps_done++;
      end
    end

    strobe_pulse <= 1'b0;
    accept_now = pilot_tvalid === 1'b1 && offered_ready;
    if (accept_now) begin
      if (symbol_end[events[next_event].symbol_index] < 0) begin
        symbol_start[events[next_event].symbol_index] = last_strobe;
        symbol_open[events[next_event].symbol_index]  = last_strobe;
        symbol_first[events[next_event].symbol_index] = cycle;
      end
      symbol_end[events[next_event].symbol_index] = cycle;
      last_accept  = cycle;
      beat_offered = 1'b0;
      next_event++;
    end

    if (!beat_offered && next_event < events.size()) begin
      if (events[next_event].strobe) begin
        pilot_tvalid <= 1'b0;
        if (cycle - last_strobe >= events[next_event].spacing && cycle - last_accept >= STROBE_AFTER_BEAT) begin
          if (cycle - last_strobe > events[next_event].spacing && last_strobe >= 0)
            late_strobes++;
          strobe_pulse <= 1'b1;
          if (events[next_event].symbol_index >= 0 && !symbol_pilots[events[next_event].symbol_index]) begin
            symbol_start[events[next_event].symbol_index] = last_strobe;
            symbol_open[events[next_event].symbol_index]  = cycle;
            symbol_end[events[next_event].symbol_index]   = cycle;
          end
          last_strobe   = cycle;
          next_event++;
        end
      end else if (cycle - last_strobe >= BEAT_AFTER_STROBE) begin
        pilot_tvalid <= 1'b1;
        pilot_tdata  <= events[next_event].data;
        pilot_tkeep  <= 8'hFF;
        pilot_user   <= events[next_event].user;
        pilot_slot   <= events[next_event].slot;
        pilot_symbol <= events[next_event].symbol;
        pilot_tlast  <= events[next_event].last;
        beat_offered  = 1'b1;
      end else begin
        pilot_tvalid <= 1'b0;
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
    rst           <= 1'b1;
    port_rst      <= 1'b1;
    pilot_tvalid  <= 1'b0;
    strobe_pulse  <= 1'b0;
    desc_wr_valid <= 1'b0;
    repeat (4) begin
      @(negedge clk);
      cycle++;
    end
    rst      <= 1'b0;
    port_rst <= 1'b0;
    events.delete();
    symbols       = 0;
    next_event    = 0;
    beat_offered  = 1'b0;
    offered_ready = 1'b0;
    last_strobe   = -1000;
    last_accept   = -1000;
    late_strobes  = 0;
    sweeps_done   = 0;
    tag_slot      = below(20);
    tag_symbol    = below(14);
  endtask

  // Every user tracked with one layer of DM-RS in every symbol
  task automatic write_descriptors();
    for (int u = 0; u < USERS; u++) begin
      logic [DESC_W-1:0] word;

      word        = DESC_W'(next_random());
      word[8:0]   = 9'(below(546));
      word[48:35] = '1;
      word[49]    = 1'b1;
      word[52:50] = 3'd0;
      word[55:53] = '0;
      desc_wr_valid <= 1'b1;
      desc_wr_user  <= USER_W'(u);
      desc_wr_data  <= word;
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
  endtask

  // Every event goes in and every symbol is swept. The span of a symbol
  // runs from its last accepted beat, or from the strobe that ends a
  // pilot-less symbol, to its last user at the smoother's output.
  task automatic finish_run(string name);
    int limit;

    limit = cycle + 20000 + 4000 * symbols;
    while ((next_event < events.size() || sweeps_done < symbols) && cycle < limit)
      step();
    if (sweeps_done < symbols)
      fail($sformatf("%s: %0d of %0d symbols swept, %0d of %0d events in", name, sweeps_done, symbols,
                     next_event, events.size()));
    repeat (20)
      step();
    if (pilot_status !== '0 || kalman_status !== {8'(symbols), 8'd0})
      fail($sformatf("%s: pilot_status %04h and kalman_status %04h after %0d symbols, expected 0000 and %02h00",
                     name, pilot_status, kalman_status, symbols, 8'(symbols)));
    if (late_strobes > 0)
      $display("UNIT NOTE %s: %0d strobes came later than their spacing, behind beats held by the port",
               name, late_strobes);
    busy_end = -1;
    for (int s = 0; s < sweeps_done; s++) begin
      int span;
      int queue;
      int sweep_end;
      int intake;

      queue     = busy_end > symbol_start[s] ? busy_end - symbol_start[s] : 0;
      sweep_end = (busy_end > symbol_open[s] ? busy_end : symbol_open[s]) + SWEEP_COUNT
                  + GROUP_COUNT * symbol_groups[s];
      if (symbol_pilots[s] && sweep_end < symbol_end[s] + PILOT_TAIL)
        sweep_end = symbol_end[s] + PILOT_TAIL;
      busy_end  = sweep_end;

      // With the engine free, a symbol of B beats at one a cycle is taken
      // in B - 1 cycles (estimator chapter, section 7.3).
      intake = symbol_pilots[s] ? symbol_end[s] - symbol_first[s] : 0;
      if (symbol_pilots[s] && queue == 0 && intake > symbol_beats[s] - 1)
        fail($sformatf("%s: %0d beats of symbol %0d taken in %0d cycles with the engine free, not %0d", name,
                       symbol_beats[s], s, intake, symbol_beats[s] - 1));

      span = symbol_done[s] - symbol_end[s];
      $display("UNIT SPAN %-14s symbol %2d  %-9s %3d groups  start %6d  intake %5d  end %6d  queued %5d  last user out %6d  span %5d%s",
               name, s, symbol_pilots[s] ? "pilots" : "pilotless", symbol_groups[s], symbol_start[s], intake,
               symbol_end[s], queue, symbol_done[s], span, queue > QUEUE_LIMIT ? "  not judged" : "");
      if (queue > QUEUE_LIMIT)
        continue;
      judged++;
      if (span > span_max)
        span_max = span;
      if (span > UPDATE_BOUND)
        fail($sformatf("%s: update span of symbol %0d is %0d cycles behind %0d queued, bound %0d", name, s, span,
                       queue, UPDATE_BOUND));
    end
  endtask

  // --------------------------------------------------------------------------
  // Sequences
  // --------------------------------------------------------------------------

  // Design review item M2: 184 three-beat groups in the first 560 cycles,
  // then strobes 560 cycles apart, two of them closing pilot-less symbols,
  // then a full symbol of three-beat groups and two more pilot-less symbols.
  task automatic run_spacing_560();
    apply_reset();
    write_descriptors();
    add_strobe(0);
    add_symbol(184, 3);
    add_strobe(560);
    add_pilotless(560);
    add_pilotless(560);
    add_symbol(256, 3);
    add_strobe(560);
    add_pilotless(560);
    add_pilotless(560);
    add_symbol(20, 3);
    finish_run("spacing_560");
  endtask

  // Pilot-less symbols queue their sweeps behind a symbol of three-beat
  // groups (or behind none) and ahead of a full symbol of three-beat groups,
  // whose stores wait for the last of those sweeps.
  task automatic run_queued(string name, int groups, int pilotless, int spacing);
    apply_reset();
    write_descriptors();
    add_strobe(0);
    if (groups > 0) begin
      add_symbol(groups, 3);
      add_strobe(spacing);
    end
    for (int n = 0; n < pilotless; n++)
      add_pilotless(spacing);
    add_symbol(256, 3);
    add_strobe(spacing);
    add_pilotless(spacing);
    finish_run(name);
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  initial begin
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    random_state ^= word_t'(seed) * 64'hD1B5_4A32_D192_ED03;
    repeat (4) void'(next_random());

    errors        = 0;
    cycle         = 0;
    span_max      = 0;
    judged        = 0;
    scan_en       = 1'b0;
    rst           = 1'b1;
    port_rst      = 1'b1;
    pilot_tvalid  = 1'b0;
    pilot_tlast   = 1'b0;
    pilot_tdata   = '0;
    pilot_tkeep   = '0;
    pilot_user    = '0;
    pilot_slot    = '0;
    pilot_symbol  = '0;
    strobe_pulse  = 1'b0;
    desc_wr_valid = 1'b0;
    desc_wr_user  = '0;
    desc_wr_data  = '0;

    run_spacing_560();
    run_queued("queued_400", between(100, 256), 3, 400);
    run_queued("queued_10x3", between(60, 120), 3, 10);
    run_queued("queued_10x5", 0, 5, 10);

    $display("UNIT FIGURE largest update span %0d cycles of %0d judged, bound %0d", span_max, judged, UPDATE_BOUND);
    if (judged == 0)
      fail("no update span judged");
    if (errors == 0)
      $display("UNIT PASS tororo_kalman_span seed %0d, %0d cycles", seed, cycle);
    else
      $display("UNIT FAIL tororo_kalman_span seed %0d, %0d errors", seed, errors);
    $finish;
  end

endmodule
