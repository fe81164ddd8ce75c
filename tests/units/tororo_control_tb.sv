// ============================================================================
// tororo_control_tb.sv : core reset and clock-domain crossings of the control unit
// ============================================================================

`timescale 1ns/1fs

module tororo_control_tb;
  import tororo_pkg::*;

  localparam int MAX_ERRORS    = 20;
  localparam int CONFIG_WORDS  = 7;
  localparam int STATUS_UNITS  = 3;
  localparam int RELEASE_BOUND = 6;
  localparam int STATUS_FRESH  = 12;

  // Register map, interface datasheet section 4.2
  localparam logic [5:0]  ADDR_IDENTITY  = 6'h00;
  localparam logic [5:0]  ADDR_CONTROL   = 6'h01;
  localparam logic [5:0]  ADDR_CONFIG    = 6'h08;
  localparam logic [5:0]  ADDR_DESC      = 6'h10;
  localparam logic [5:0]  ADDR_DESC_USER = 6'h14;
  localparam logic [5:0]  ADDR_STATUS    = 6'h18;
  localparam logic [15:0] IDENTITY_VALUE = 16'h0804;
  localparam logic [15:0] CONTROL_BITS   = 16'h0103;

  typedef logic [CONFIG_WORDS-1:0][15:0] bank_t;

  localparam bank_t CONFIG_RESET = {16'h0001, 16'h0400, 16'h4000, 16'h0001,
                                    16'h0004, 16'h0400, 16'h0800};

  // Status words of the units: a tag, the number of releases, a count and its
  // complement, so that a word built from two different words shows
  localparam logic [2:0] STATUS_TAG [STATUS_UNITS] = '{3'b101, 3'b011, 3'b110};

  // Handshakes, and their phases as {request, acknowledge}
  localparam int HS_CONFIG     = 0;
  localparam int HS_DESCRIPTOR = 1;
  localparam int HS_STATUS     = 2;

  // --------------------------------------------------------------------------
  // Device under test
  // --------------------------------------------------------------------------

  logic                clk      = 1'b0;
  logic                ring_clk = 1'b0;
  logic                rst_n;
  logic                ring_rst_n;
  logic                scan_en;
  logic                core_port_rst;
  logic                core_rst;
  logic                symbol_strobe;
  logic                strobe_pulse;
  logic [1:0]          ring_node_id;
  logic                ring_in_valid;
  logic [15:0]         ring_in_data;
  logic                ring_out_valid;
  logic [15:0]         ring_out_data;
  logic [15:0]         cfg_noise_scale;
  logic [15:0]         cfg_q_phase;
  logic [15:0]         cfg_q_freq;
  logic [15:0]         cfg_q_rate;
  logic [15:0]         cfg_p0_phase;
  logic [15:0]         cfg_p0_freq;
  logic [15:0]         cfg_p0_rate;
  logic                desc_wr_valid;
  logic [USER_W-1:0]   desc_wr_user;
  logic [DESC_W-1:0]   desc_wr_data;
  logic                desc_wr_ready;
  logic [STATUS_W-1:0] status_value [STATUS_UNITS];

  tororo_control dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .scan_en         (scan_en),
    .core_port_rst   (core_port_rst),
    .core_rst        (core_rst),
    .symbol_strobe   (symbol_strobe),
    .strobe_pulse    (strobe_pulse),
    .ring_node_id    (ring_node_id),
    .ring_in_valid   (ring_in_valid),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_data   (ring_out_data),
    .cfg_noise_scale (cfg_noise_scale),
    .cfg_q_phase     (cfg_q_phase),
    .cfg_q_freq      (cfg_q_freq),
    .cfg_q_rate      (cfg_q_rate),
    .cfg_p0_phase    (cfg_p0_phase),
    .cfg_p0_freq     (cfg_p0_freq),
    .cfg_p0_rate     (cfg_p0_rate),
    .desc_wr_valid   (desc_wr_valid),
    .desc_wr_user    (desc_wr_user),
    .desc_wr_data    (desc_wr_data),
    .desc_wr_ready   (desc_wr_ready),
    .pilot_status    (status_value[0]),
    .kalman_status   (status_value[1]),
    .rotator_status  (status_value[2])
  );

  function automatic bank_t cfg_outputs();
    return {cfg_p0_rate, cfg_p0_freq, cfg_p0_phase, cfg_q_rate,
            cfg_q_freq, cfg_q_phase, cfg_noise_scale};
  endfunction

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

  function automatic bank_t random_bank();
    bank_t bank;
    for (int i = 0; i < CONFIG_WORDS; i++)
      bank[i] = 16'(next_random());
    return bank;
  endfunction

  // Every word differs from the same word of the other bank
  function automatic bank_t other_bank(bank_t bank);
    bank_t other;
    for (int i = 0; i < CONFIG_WORDS; i++) begin
      other[i] = 16'(next_random());
      if (other[i] == bank[i])
        other[i] = ~bank[i];
    end
    return other;
  endfunction

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------

  int      seed;
  realtime clk_period;
  realtime ring_period;
  realtime ring_phase;

  // The ring clock starts at a random phase that is off the 0.5 ps grid of
  // clk, so the two clocks never have an edge at the same instant.
  task automatic start_clocks();
    clk_period  = seed % 2 == 1 ? 0.889 : 0.888;
    ring_period = seed / 2 % 2 == 0 ? 10.006 : 10.0;
    ring_phase  = real'(below(10000)) / 1000.0 + 0.00025;
    fork
      forever #(clk_period / 2.0) clk = ~clk;
      begin
        #(ring_phase);
        forever #(ring_period / 2.0) ring_clk = ~ring_clk;
      end
    join_none
  endtask

  // Reset and release times, and the handshake phases at each reset
  longint     clk_edge;
  longint     release_edge;
  realtime    rst_fall_time;
  realtime    release_time = -1.0;
  realtime    reset_time;
  realtime    port_release_time;
  int         release_lower;
  int         release_version;
  int         releases;
  int         resets;
  bit         bound_armed;
  real        bound_largest;
  int         bound_checked;
  logic       core_rst_before  = 1'b1;
  logic       core_port_before = 1'b1;
  bank_t      cfg_before;
  logic [1:0] phase_at_edge [3];
  logic [1:0] cfg_phase_at_fall;
  logic       rst_at_edge;
  int         phase_hits [3][4];

  // --------------------------------------------------------------------------
  // Failures, stalls and the watchdog
  // --------------------------------------------------------------------------

  int errors;
  int max_errors;
  int progress;
  bit checking;

  task automatic summary_fail(string reason);
    $display("UNIT FAIL tororo_control seed %0d, %s", seed, reason);
    $finish;
  endtask

  // The run ends with the time step of the last allowed failure, so later
  // failures of that step are counted but not shown.
  function automatic void fail(string message);
    errors++;
    if (errors > max_errors)
      return;
    $display("UNIT FAIL %.3f ns: %s", $realtime, message);
    if (errors == max_errors) begin
      $display("UNIT FAIL tororo_control seed %0d, stopped after %0d errors", seed, errors);
      $finish;
    end
  endfunction

  task automatic stall(string message);
    $display("UNIT FAIL %.3f ns: stall, %s", $realtime, message);
    summary_fail("stopped at a stall");
  endtask

  // Every release, ring word and descriptor transfer counts as progress
  initial begin : watchdog
    int seen;
    seen = 0;
    forever begin
      #(50000.0);
      if (progress == seen)
        stall("no release, ring word or descriptor transfer in 50 us");
      seen = progress;
    end
  end

  // --------------------------------------------------------------------------
  // Unit status inputs
  // --------------------------------------------------------------------------

  logic [4:0] status_count [STATUS_UNITS];
  logic [2:0] status_epoch;
  logic       status_in_reset = 1'b1;

  // Each unit's status changes every cycle and is clear while core_rst is
  // high, as a status register of a unit in reset is.
  always @(negedge clk) begin
    if (status_in_reset && core_rst === 1'b0)
      status_epoch = status_epoch + 3'd1;
    status_in_reset = core_rst !== 1'b0;
    for (int u = 0; u < STATUS_UNITS; u++) begin
      if (status_in_reset) begin
        status_value[u] = '0;
      end else begin
        status_count[u] = status_count[u] + 5'(1 + u);
        status_value[u] = {STATUS_TAG[u], status_epoch, status_count[u], ~status_count[u]};
      end
    end
  end

  function automatic bit status_word_legal(int unit, logic [15:0] value);
    if (value == 16'd0)
      return 1'b1;
    return value[15:13] == STATUS_TAG[unit] && value[4:0] == ~value[9:5];
  endfunction

  // --------------------------------------------------------------------------
  // Kalman engine's descriptor port
  // --------------------------------------------------------------------------

  int ready_percent;
  bit engine_hold;

  // The engine's port is held while its logic is in reset
  always @(negedge clk) begin
    desc_wr_ready = core_port_rst === 1'b0 && !engine_hold && chance(ready_percent);
  end

  typedef struct packed {
    logic [USER_W-1:0] user;
    logic [DESC_W-1:0] data;
  } descriptor_t;

  descriptor_t desc_written [$];
  int          desc_taken;
  int          desc_repeats;
  int          desc_transfers;
  bit          desc_waiting;
  descriptor_t desc_offered;
  logic        core_port_rst_before;

  always @(posedge clk) begin
    descriptor_t offered;
    offered = '{desc_wr_user, desc_wr_data};
    if (checking) begin
      if (desc_waiting && core_port_rst_before === 1'b0 && core_port_rst === 1'b0 &&
          (desc_wr_valid !== 1'b1 || offered != desc_offered))
        fail($sformatf("desc_wr_valid fell or the descriptor changed before the engine took it (user %02h)",
                       desc_offered.user));
      if (desc_wr_valid === 1'b1 && desc_wr_ready === 1'b1) begin
        desc_transfers++;
        progress++;
        if (desc_taken < desc_written.size() && offered == desc_written[desc_taken]) begin
          desc_taken++;
        end else if (desc_taken > 0 && offered == desc_written[desc_taken - 1]) begin
          desc_repeats++;
        end else begin
          int found;
          found = -1;
          for (int k = desc_taken + 1; k < desc_written.size(); k++)
            if (offered == desc_written[k])
              found = k;
          if (found >= 0) begin
            fail($sformatf("descriptor %0d taken while %0d to %0d were lost", found, desc_taken, found - 1));
            desc_taken = found + 1;
          end else begin
            fail($sformatf("forged descriptor taken: user %02h data %014h, written %0d, taken %0d",
                           offered.user, offered.data, desc_written.size(), desc_taken));
          end
        end
      end
    end
    desc_waiting         = desc_wr_valid === 1'b1 && desc_wr_ready !== 1'b1;
    desc_offered         = offered;
    core_port_rst_before = core_port_rst;
  end

  // --------------------------------------------------------------------------
  // Ring model
  // --------------------------------------------------------------------------

  // Output word kinds
  localparam int EXPECT_WORD    = 0;
  localparam int EXPECT_CONTROL = 1;
  localparam int EXPECT_STATUS  = 2;

  typedef struct {
    int          kind;
    int          unit;
    logic [15:0] value;
    int          read_id;
  } expect_t;

  expect_t     expected [$];
  logic [15:0] read_result [int];
  int          read_ids;
  int          ring_words_out;
  int          status_reads;
  int          status_fresh;
  int          status_in_core_reset;
  int          control_reads;

  bank_t       cfg_model;
  bank_t       versions [$];
  realtime     version_time [$];
  descriptor_t desc_model;

  bit          ring_busy;
  bit          frame_open;
  bit          frame_config;
  realtime     entry_time [$];

  function automatic logic [15:0] header_word(logic [1:0] node, bit write, int count, logic [5:0] address);
    return {node, write, 3'(count - 1), 4'b0000, address};
  endfunction

  function automatic logic [15:0] register_value(logic [5:0] address);
    if (address >= ADDR_CONFIG && address < ADDR_CONFIG + 6'(CONFIG_WORDS))
      return cfg_model[address - ADDR_CONFIG];
    case (address)
      ADDR_IDENTITY:  return IDENTITY_VALUE;
      6'h10:          return desc_model.data[15:0];
      6'h11:          return desc_model.data[31:16];
      6'h12:          return desc_model.data[47:32];
      6'h13:          return {8'd0, desc_model.data[55:48]};
      ADDR_DESC_USER: return {8'd0, desc_model.user};
      default:        return 16'd0;
    endcase
  endfunction

  // Register write as the datasheet gives it. The testbench writes a
  // descriptor only after reading desc_busy clear, so no write is refused.
  function automatic void register_write(logic [5:0] address, logic [15:0] value);
    if (address >= ADDR_CONFIG && address < ADDR_CONFIG + 6'(CONFIG_WORDS)) begin
      cfg_model[address - ADDR_CONFIG] = value;
      frame_config = 1'b1;
    end
    case (address)
      6'h10:          desc_model.data[15:0]  = value;
      6'h11:          desc_model.data[31:16] = value;
      6'h12:          desc_model.data[47:32] = value;
      6'h13:          desc_model.data[55:48] = value[7:0];
      ADDR_DESC_USER: begin
        desc_model.user = value[USER_W-1:0];
        desc_written.push_back(desc_model);
      end
      default: ;
    endcase
  endfunction

  // Sends whole frames, gaps[i] idle cycles ahead of word i, and follows
  // them word by word as the node does. Returns the read identifiers of the
  // data words that this node replaces.
  task automatic send_frame(input logic [15:0] words [$], input int gaps [$], output int ids [$]);
    int         left;
    int         index;
    bit         write;
    bit         hit;
    logic [5:0] address;

    while (ring_busy)
      @(negedge ring_clk);
    ring_busy  = 1'b1;
    ids        = {};
    entry_time = {};
    left       = 0;
    index      = 0;
    write      = 1'b0;
    hit        = 1'b0;
    address    = '0;

    for (int i = 0; i < words.size(); i++) begin
      expect_t entry;
      bit      header;
      for (int g = 0; g < gaps[i]; g++) begin
        @(negedge ring_clk);
        ring_in_valid = 1'b0;
        ring_in_data  = 16'(next_random());
      end
      @(negedge ring_clk);
      ring_in_valid = 1'b1;
      ring_in_data  = words[i];

      header = left == 0;
      if (header) begin
        left    = 1 + int'(words[i][12:10]);
        index   = 0;
        write   = words[i][13];
        hit     = words[i][15:14] == ring_node_id;
        address = words[i][5:0];
      end
      entry = '{EXPECT_WORD, 0, words[i], -1};
      if (!header && hit && !write) begin
        logic [5:0] register;
        register      = address + 6'(index);
        entry.read_id = read_ids++;
        entry.value   = register_value(register);
        if (register == ADDR_CONTROL)
          entry.kind = EXPECT_CONTROL;
        if (register >= ADDR_STATUS && register < ADDR_STATUS + 6'(STATUS_UNITS)) begin
          entry.kind = EXPECT_STATUS;
          entry.unit = int'(register - ADDR_STATUS);
        end
        ids.push_back(entry.read_id);
      end
      expected.push_back(entry);

      // The word enters the block at this edge
      @(posedge ring_clk);
      entry_time.push_back($realtime);
      if (header) begin
        frame_open   = 1'b1;
        frame_config = hit && write && address < ADDR_CONFIG + 6'(CONFIG_WORDS) &&
                       address + 6'(left - 1) >= ADDR_CONFIG;
      end else begin
        if (hit && write)
          register_write(address + 6'(index), words[i]);
        index++;
        left--;
        if (left == 0) begin
          if (frame_config) begin
            versions.push_back(cfg_model);
            version_time.push_back($realtime);
          end
          frame_open   = 1'b0;
          frame_config = 1'b0;
        end
      end
    end
    if (left != 0)
      $fatal(1, "word stream ends %0d words inside a frame", left);

    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_busy     = 1'b0;
  endtask

  // Output words are compared in order with the words sent
  always @(posedge ring_clk) begin
    if (checking) begin
      if (ring_out_valid === 1'b1) begin
        ring_words_out++;
        progress++;
        if (expected.size() == 0) begin
          fail($sformatf("ring_out_data %04h with no word sent for it", ring_out_data));
        end else begin
          expect_t entry;
          entry = expected.pop_front();
          case (entry.kind)
            EXPECT_WORD:
              if (ring_out_data !== entry.value)
                fail($sformatf("ring_out_data %04h, expected %04h", ring_out_data, entry.value));
            EXPECT_CONTROL: begin
              control_reads++;
              if ((ring_out_data & ~CONTROL_BITS) !== 16'd0 || ring_out_data[8] !== 1'b0)
                fail($sformatf("CONTROL_STATUS read %04h, desc_refused set or unused bits set", ring_out_data));
            end
            default: begin
              realtime read_time;
              status_reads++;
              read_time = $realtime - ring_period;
              if ($isunknown(ring_out_data) || !status_word_legal(entry.unit, ring_out_data))
                fail($sformatf("status register %0d read %04h, neither zero nor a word of its unit",
                               entry.unit, ring_out_data));
              else if (fresh_required(read_time)) begin
                status_fresh++;
                if (ring_out_data == 16'd0 || ring_out_data[12:10] != status_epoch)
                  fail($sformatf("status register %0d read %04h %.1f ring_clk periods after the release, a word from before it",
                                 entry.unit, ring_out_data, (read_time - release_time) / ring_period));
              end
              if (core_rst !== 1'b0)
                status_in_core_reset++;
            end
          endcase
          if (entry.read_id >= 0)
            read_result[entry.read_id] = ring_out_data;
        end
      end else if (ring_out_valid !== 1'b0) begin
        fail("ring_out_valid unknown");
      end
    end
  end

  task automatic write_registers(logic [1:0] node, logic [5:0] address, logic [15:0] values [$], int gap_high);
    logic [15:0] words [$];
    int          gaps [$];
    int          ids [$];
    words = {header_word(node, 1'b1, values.size(), address)};
    gaps  = {0};
    foreach (values[i]) begin
      words.push_back(values[i]);
      gaps.push_back(between(0, gap_high));
    end
    send_frame(words, gaps, ids);
  endtask

  task automatic write_config(bank_t bank);
    logic [15:0] values [$];
    for (int i = 0; i < CONFIG_WORDS; i++)
      values.push_back(bank[i]);
    write_registers(ring_node_id, ADDR_CONFIG, values, 0);
  endtask

  task automatic read_registers(logic [5:0] address, int count, output logic [15:0] values [$]);
    logic [15:0] words [$];
    int          gaps [$];
    int          ids [$];
    int          waited;
    words = {header_word(ring_node_id, 1'b0, count, address)};
    gaps  = {0};
    for (int i = 0; i < count; i++) begin
      words.push_back(16'(next_random()));
      gaps.push_back(0);
    end
    send_frame(words, gaps, ids);
    values = {};
    foreach (ids[i]) begin
      waited = 0;
      while (!read_result.exists(ids[i])) begin
        @(posedge ring_clk);
        if (++waited > 20)
          stall($sformatf("read of register %02h not returned", address + 6'(i)));
      end
      values.push_back(read_result[ids[i]]);
      read_result.delete(ids[i]);
    end
  endtask

  // CONTROL_STATUS polled until the given bits are clear
  task automatic wait_control_clear(logic [15:0] bits, string what);
    logic [15:0] values [$];
    for (int poll = 0; poll < 400; poll++) begin
      read_registers(ADDR_CONTROL, 1, values);
      if ((values[0] & bits) == 16'd0)
        return;
    end
    stall($sformatf("%s still set after 400 reads of CONTROL_STATUS", what));
  endtask

  task automatic wait_publication();
    wait_control_clear(16'h0002, "cfg_publishing");
  endtask

  task automatic write_descriptor(descriptor_t descriptor);
    logic [15:0] values [$];
    wait_control_clear(16'h0001, "desc_busy");
    values = {};
    values.push_back(descriptor.data[15:0]);
    values.push_back(descriptor.data[31:16]);
    values.push_back(descriptor.data[47:32]);
    values.push_back(16'(descriptor.data[55:48]));
    values.push_back(16'(descriptor.user));
    if (values.size() != 5)
      $fatal(1, "descriptor frame of %0d data words", values.size());
    write_registers(ring_node_id, ADDR_DESC, values, 0);
  endtask

  function automatic descriptor_t random_descriptor();
    descriptor_t descriptor;
    descriptor.user = USER_W'(next_random());
    descriptor.data = DESC_W'(next_random());
    return descriptor;
  endfunction

  // --------------------------------------------------------------------------
  // Resets and releases
  // --------------------------------------------------------------------------

  always @(posedge clk) clk_edge++;

  // The reload after a core reset waits for a frame that is passing, so the
  // release must give that frame's configuration or a later one.
  always @(negedge dut.rst) begin
    rst_fall_time     = $realtime;
    release_lower     = versions.size() - 1 + (frame_open && frame_config ? 1 : 0);
    cfg_phase_at_fall = phase_at_edge[HS_CONFIG];
  end

  always @(negedge core_rst) release_time = $realtime;

  always @(posedge core_rst) reset_time = $realtime;

  // A status register shows only words of the present run once the core
  // has been out of reset for 12 ring_clk periods.
  function automatic bit fresh_required(realtime read_time);
    return release_time >= 0.0 && read_time > release_time &&
           (reset_time < release_time || read_time < reset_time) &&
           read_time - release_time >= real'(STATUS_FRESH) * ring_period;
  endfunction

  always @(negedge core_port_rst) port_release_time = $realtime;

  function automatic int matching_version(bank_t bank, int low, int high);
    for (int v = high; v >= low; v--)
      if (v >= 0 && v < versions.size() && versions[v] == bank)
        return v;
    return -1;
  endfunction

  function automatic void judge_release();
    bank_t bank;
    int    older;
    real   periods;

    releases++;
    progress++;
    release_edge = clk_edge;
    bank         = cfg_outputs();

    release_version = matching_version(bank, release_lower, versions.size() - 1);
    if (release_version < 0) begin
      older = matching_version(bank, 0, release_lower - 1);
      if (older >= 0)
        fail($sformatf("core released on configuration %0d of %.3f us, not on %0d or later (noise scale %04h, expected %04h)",
                       older, version_time[older] / 1000.0, release_lower, bank[0], versions[versions.size() - 1][0]));
      else
        fail($sformatf("core released on a configuration never written (noise scale %04h, expected %04h)",
                       bank[0], versions[versions.size() - 1][0]));
      release_version = -1;
    end

    periods = (release_time - rst_fall_time) / ring_period;
    if (bound_armed) begin
      bound_checked++;
      if (periods > bound_largest)
        bound_largest = periods;
      if (periods > real'(RELEASE_BOUND))
        fail($sformatf("core_rst fell %.2f ring_clk periods after rst, more than %0d", periods, RELEASE_BOUND));
    end
  endfunction

  always @(negedge clk) begin
    if (checking) begin
      if (dut.rst === 1'b1 && core_rst !== 1'b1)
        fail("core_rst low while rst is high");
      if (core_rst !== 1'b0 && core_port_rst !== 1'b1)
        fail("core_port_rst low while core_rst is high");
      if (core_rst_before === 1'b1 && core_rst === 1'b0)
        judge_release();
      if (core_port_before === 1'b1 && core_port_rst === 1'b0 && clk_edge != release_edge + 1)
        fail($sformatf("core_port_rst fell %0d edges after core_rst, not 1", clk_edge - release_edge));
      if (core_rst_before === 1'b0 && cfg_outputs() !== cfg_before)
        fail($sformatf("cfg_* changed with core_rst low and no strobe (noise scale %04h to %04h)",
                       cfg_before[0], cfg_outputs()[0]));
      if (strobe_pulse !== 1'b0)
        fail("strobe_pulse without a strobe");
    end
    core_rst_before  = core_rst;
    core_port_before = core_port_rst;
    cfg_before       = cfg_outputs();
  end

  task automatic pulse_reset(int periods);
    @(negedge clk);
    rst_n = 1'b0;
    resets++;
    repeat (periods) @(negedge clk);
    rst_n = 1'b1;
  endtask

  // Waits until the core units are released after rst_n has risen
  task automatic wait_release();
    int waited;
    waited = 0;
    repeat (6) @(negedge clk);
    while (core_rst !== 1'b0 || core_port_rst !== 1'b0) begin
      @(negedge clk);
      if (++waited > int'(2000.0 * ring_period / clk_period))
        stall($sformatf("core_rst %b core_port_rst %b 2000 ring_clk periods after rst_n rose",
                        core_rst, core_port_rst));
    end
  endtask

  task automatic core_reset(int periods);
    pulse_reset(periods);
    wait_release();
  endtask

  // --------------------------------------------------------------------------
  // Crossings
  // --------------------------------------------------------------------------

  function automatic string hs_name(int hs);
    case (hs)
      HS_CONFIG:     return "configuration";
      HS_DESCRIPTOR: return "descriptor";
      default:       return "status";
    endcase
  endfunction

  function automatic logic [1:0] handshake_phase(int hs);
    case (hs)
      HS_CONFIG:     return {dut.u_ring.cfg_request, dut.cfg_ack};
      HS_DESCRIPTOR: return {dut.u_ring.desc_request, dut.desc_ack};
      default:       return {dut.u_ring.status_request, dut.status_ack};
    endcase
  endfunction

  function automatic string phase_name(int phase);
    case (phase)
      2'b10:   return "request high, acknowledge low";
      2'b11:   return "both high";
      2'b01:   return "request low, acknowledge high";
      default: return "both low";
    endcase
  endfunction

  int order_errors [3];

  // Four-phase order: an acknowledge rises only on a high request and falls
  // only on a low one, and a request rises only on a low acknowledge and
  // falls only on a high one.
  function automatic void judge_order(int hs, bit acknowledge_moved);
    logic [1:0] phase;
    bit         moved;
    bit         other;
    string      mover;
    string      against;
    phase = handshake_phase(hs);
    if (!checking || $isunknown(phase))
      return;
    if (acknowledge_moved) begin
      moved   = phase[0];
      other   = phase[1];
      mover   = "acknowledge";
      against = "request";
    end else begin
      moved   = phase[1];
      other   = phase[0];
      mover   = "request";
      against = "acknowledge";
    end
    if (acknowledge_moved ? moved != other : moved == other) begin
      order_errors[hs]++;
      if (moved)
        mover = {mover, " rose"};
      else
        mover = {mover, " fell"};
      if (other)
        against = {against, " high"};
      else
        against = {against, " low"};
      fail($sformatf("%s handshake: %s with the %s", hs_name(hs), mover, against));
    end
  endfunction

  always @(dut.u_ring.cfg_request)    judge_order(HS_CONFIG, 1'b0);
  always @(dut.cfg_ack)               judge_order(HS_CONFIG, 1'b1);
  always @(dut.u_ring.desc_request)   judge_order(HS_DESCRIPTOR, 1'b0);
  always @(dut.desc_ack)              judge_order(HS_DESCRIPTOR, 1'b1);
  always @(dut.u_ring.status_request) judge_order(HS_STATUS, 1'b0);
  always @(dut.status_ack)            judge_order(HS_STATUS, 1'b1);

  // Held banks: time of the last change, and stability before each capture.
  // Each bank changes only at an edge of its own clock, so a change is found
  // by comparing it with its value at the last opposite edge, and it is dated
  // to the last rising edge of that clock.
  typedef logic [USER_W+DESC_W-1:0] staged_t;

  realtime ring_edge_time;
  realtime clk_edge_time;
  realtime cfg_held_time;
  realtime desc_held_time;
  realtime status_held_time;
  bank_t   cfg_held_last;
  staged_t desc_held_last;
  logic [STATUS_UNITS-1:0][STATUS_W-1:0] status_held_last;
  logic    load_at_clk_edge;
  int      cfg_captures;
  int      desc_captures;
  int      status_loads;
  int      stability_errors [3];

  function automatic realtime cfg_held_changed();
    return dut.cfg_held !== cfg_held_last ? ring_edge_time : cfg_held_time;
  endfunction

  function automatic realtime desc_held_changed();
    return {dut.desc_user, dut.desc_data} !== desc_held_last ? ring_edge_time : desc_held_time;
  endfunction

  function automatic realtime status_held_changed();
    return dut.status_held !== status_held_last ? clk_edge_time : status_held_time;
  endfunction

  always @(negedge ring_clk) begin
    cfg_held_time  = cfg_held_changed();
    desc_held_time = desc_held_changed();
    cfg_held_last  = dut.cfg_held;
    desc_held_last = {dut.desc_user, dut.desc_data};
  end

  always @(negedge clk) begin
    if (dut.status_held !== status_held_last && checking && load_at_clk_edge === 1'b1) begin
      stability_errors[HS_STATUS]++;
      fail("status_held changed while status_load is high");
    end
    status_held_time = status_held_changed();
    status_held_last = dut.status_held;
  end

  always @(posedge clk) begin
    load_at_clk_edge = dut.u_ring.status_load;
    if (checking && dut.cfg_capture === 1'b1) begin
      cfg_captures++;
      if ($realtime - cfg_held_changed() < 2.0 * clk_period) begin
        stability_errors[HS_CONFIG]++;
        fail($sformatf("cfg_held captured %.3f ns after it changed, less than two clk periods",
                       $realtime - cfg_held_changed()));
      end
    end
    if (checking && dut.desc_capture === 1'b1) begin
      desc_captures++;
      if ($realtime - desc_held_changed() < 2.0 * clk_period) begin
        stability_errors[HS_DESCRIPTOR]++;
        fail($sformatf("desc_user or desc_data captured %.3f ns after it changed, less than two clk periods",
                       $realtime - desc_held_changed()));
      end
    end
    clk_edge_time = $realtime;
  end

  always @(posedge ring_clk) begin
    if (checking && dut.u_ring.status_load === 1'b1 && dut.u_ring.rst === 1'b0) begin
      status_loads++;
      if ($realtime - status_held_changed() < 2.0 * ring_period) begin
        stability_errors[HS_STATUS]++;
        fail($sformatf("status snapshot loaded %.3f ns after status_held changed, less than two ring_clk periods",
                       $realtime - status_held_changed()));
      end
    end
    ring_edge_time = $realtime;
  end

  // Phase of every handshake at the edge where rst rises
  always @(posedge clk) begin
    for (int hs = 0; hs < 3; hs++)
      phase_at_edge[hs] = handshake_phase(hs);
    rst_at_edge = dut.rst;
  end

  always @(negedge clk) begin
    if (checking && rst_at_edge === 1'b0 && dut.rst === 1'b1)
      for (int hs = 0; hs < 3; hs++)
        if (!$isunknown(phase_at_edge[hs]))
          phase_hits[hs][phase_at_edge[hs]]++;
  end

  // Hits of the directed resets are counted from a base
  int phase_base [3][4];

  task automatic clear_phase_hits();
    for (int hs = 0; hs < 3; hs++)
      for (int p = 0; p < 4; p++) begin
        phase_hits[hs][p] = 0;
        phase_base[hs][p] = 0;
      end
  endtask

  task automatic mark_phase_base(int hs);
    for (int p = 0; p < 4; p++)
      phase_base[hs][p] = phase_hits[hs][p];
  endtask

  function automatic string phase_counts(int hs, bit directed);
    int count [4];
    for (int p = 0; p < 4; p++)
      count[p] = phase_hits[hs][p] - (directed ? phase_base[hs][p] : 0);
    return $sformatf("%0d %0d %0d %0d", count[2'b10], count[2'b11], count[2'b01], count[2'b00]);
  endfunction

  function automatic bit phases_reached(int hs, int target);
    for (int p = 0; p < 4; p++)
      if (phase_hits[hs][p] - phase_base[hs][p] < target)
        return 1'b0;
    return 1'b1;
  endfunction

  task automatic judge_phases(string test, int hs, int target);
    for (int p = 0; p < 4; p++)
      if (phase_hits[hs][p] - phase_base[hs][p] < target)
        fail($sformatf("%s: %0d directed resets in the %s handshake phase %s, fewer than %0d",
                       test, phase_hits[hs][p] - phase_base[hs][p], hs_name(hs), phase_name(p), target));
  endtask

  task automatic wait_clk(int periods);
    repeat (periods) @(negedge clk);
  endtask

  task automatic wait_ring(int periods);
    repeat (periods) @(negedge ring_clk);
  endtask

  // --------------------------------------------------------------------------
  // Case A: registers written inside a long core reset
  // --------------------------------------------------------------------------

  task automatic test_case_a(int trials);
    int    failed;
    int    old_values;
    int    errors_before;
    bank_t first;
    bank_t second;
    int    second_version;

    failed = 0;
    old_values = 0;
    for (int trial = 0; trial < trials; trial++) begin
      errors_before = errors;
      first  = random_bank();
      second = other_bank(first);

      write_config(first);
      wait_publication();
      wait_clk(between(0, 20));
      core_reset(5);
      if (cfg_outputs() != first)
        fail($sformatf("case A trial %0d: core runs on noise scale %04h after the short reset, not %04h",
                       trial, cfg_outputs()[0], first[0]));

      wait_clk(between(0, 50));
      @(negedge clk);
      rst_n = 1'b0;
      resets++;
      wait_ring(between(3, 12));
      write_config(second);
      second_version = versions.size() - 1;
      wait_ring(between(10, 30));
      @(negedge clk);
      rst_n = 1'b1;
      wait_release();
      if (release_version != second_version) begin
        if (cfg_outputs() == first)
          old_values++;
        fail($sformatf("case A trial %0d: released on noise scale %04h, not the %04h written in the reset",
                       trial, cfg_outputs()[0], second[0]));
      end

      wait_clk(between(20, 100));
      if (cfg_outputs() != second)
        fail($sformatf("case A trial %0d: noise scale %04h before the next write, not %04h",
                       trial, cfg_outputs()[0], second[0]));
      if (errors != errors_before)
        failed++;
    end
    $display("case_a: %0d trials, %0d failed, %0d released on the values written before the reset",
             trials, failed, old_values);
  endtask

  // --------------------------------------------------------------------------
  // Case B: a frame passing at the release
  // --------------------------------------------------------------------------

  int case_b_early;

  // rst_n rises after the frame's second word. With a short reset the frame
  // has begun before rst_n falls. With a long one it begins 3 to 8 ring_clk
  // periods into the reset, after the ring has seen it.
  task automatic case_b_trial(string name, bit write, bit long_reset);
    logic [15:0] words [$];
    int          gaps [$];
    int          ids [$];
    bank_t       bank;
    bit          reset_low;
    int          frame_version;
    int          releases_before;
    int          entered;

    wait_publication();
    wait_clk(between(0, 30));

    bank  = random_bank();
    words = {header_word(ring_node_id, write, 8 - int'(write), ADDR_CONFIG)};
    gaps  = {0};
    for (int i = 0; i < 8 - int'(write); i++) begin
      words.push_back(write ? bank[i] : 16'(next_random()));
      gaps.push_back(between(1, 4));
    end
    reset_low       = 1'b0;
    releases_before = releases;

    fork
      begin
        if (long_reset) begin
          while (!reset_low)
            @(negedge ring_clk);
          wait_ring(between(3, 8));
        end
        send_frame(words, gaps, ids);
      end
      begin
        if (long_reset) begin
          @(negedge clk);
          rst_n = 1'b0;
          reset_low = 1'b1;
        end else begin
          realtime second_entry;
          while (entry_time.size() < 1 || !ring_busy)
            @(negedge clk);
          second_entry = entry_time[0] + real'(gaps[1] + 1) * ring_period;
          while ($realtime + clk_period < second_entry - 12.0 * clk_period)
            @(negedge clk);
          rst_n = 1'b0;
        end
        resets++;
        while (entry_time.size() < 2 || !ring_busy)
          @(negedge clk);
        wait_clk(long_reset ? between(0, 3) : 0);
        @(negedge clk);
        rst_n = 1'b1;
        wait_release();
      end
    join

    frame_version = versions.size() - 1;
    if (releases != releases_before + 1)
      fail($sformatf("case B %s: %0d releases, not 1", name, releases - releases_before));
    entered = 0;
    foreach (entry_time[i])
      if (entry_time[i] < release_time)
        entered++;
    if (release_time <= entry_time[words.size() - 1] || port_release_time <= entry_time[words.size() - 1]) begin
      case_b_early++;
      fail($sformatf("case B %s: core_rst fell after %0d of the frame's %0d words", name, entered, words.size()));
    end
    if (write && release_version != frame_version)
      fail($sformatf("case B %s: released on noise scale %04h, not the frame's %04h",
                     name, cfg_outputs()[0], bank[0]));
    wait_ring(4);
  endtask

  // A publication that began before the release is acknowledged but not
  // applied. The first frame is written in the reset and a slow second frame
  // follows it after 0 or 1 idle cycles, so that the first frame's
  // publication starts around the second header, and rst falls at a random
  // point around that start. Every trial whose second frame is open at the
  // fall of rst is judged against the second frame, and the trials in which
  // the request is also high and not yet acknowledged are counted.
  int case_c_judged;
  int case_c_open;

  task automatic case_c_trial();
    logic [15:0] words [$];
    int          gaps [$];
    int          ids [$];
    bank_t       first;
    bank_t       second;
    realtime     rise_time;
    int          releases_before;
    int          entered;

    wait_publication();
    wait_clk(between(0, 30));
    first  = random_bank();
    second = other_bank(first);
    words  = {header_word(ring_node_id, 1'b1, CONFIG_WORDS, ADDR_CONFIG)};
    gaps   = {0};
    for (int i = 0; i < CONFIG_WORDS; i++) begin
      words.push_back(first[i]);
      gaps.push_back(0);
    end
    words.push_back(header_word(ring_node_id, 1'b1, CONFIG_WORDS, ADDR_CONFIG));
    gaps.push_back(below(2));
    for (int i = 0; i < CONFIG_WORDS; i++) begin
      words.push_back(second[i]);
      gaps.push_back(between(1, 4));
    end
    releases_before = releases;

    @(negedge clk);
    rst_n = 1'b0;
    resets++;
    fork
      begin
        wait_ring(between(3, 6));
        send_frame(words, gaps, ids);
      end
      begin
        while (entry_time.size() < 1 || !ring_busy)
          @(negedge clk);
        rise_time = entry_time[0] + real'(CONFIG_WORDS) * ring_period + real'(below(40) - 4) * clk_period;
        while ($realtime < rise_time)
          @(negedge clk);
        rst_n = 1'b1;
        wait_release();
      end
    join

    if (releases != releases_before + 1)
      fail($sformatf("publication: %0d releases, not 1", releases - releases_before));
    if (release_lower == versions.size() - 1) begin
      string kind;
      case_c_open++;
      if (cfg_phase_at_fall == 2'b10) begin
        case_c_judged++;
        kind = "publication in flight at the fall of rst";
      end else begin
        kind = "second frame open at the fall of rst";
      end
      entered = 0;
      foreach (entry_time[i])
        if (entry_time[i] < release_time)
          entered++;
      if (release_time <= entry_time[words.size() - 1]) begin
        case_b_early++;
        fail($sformatf("publication, %s: core_rst fell after %0d of the two frames' %0d words",
                       kind, entered, words.size()));
      end
      if (cfg_outputs() != second)
        fail($sformatf("publication, %s: released on noise scale %04h, not the second frame's %04h",
                       kind, cfg_outputs()[0], second[0]));
    end
    wait_ring(4);
  endtask

  task automatic test_case_b(int trials);
    int errors_before;
    int read_before;
    errors_before = errors;
    case_b_early  = 0;
    read_before   = ring_words_out;
    for (int trial = 0; trial < trials; trial++) begin
      case_b_trial("read, 12-cycle reset", 1'b0, 1'b0);
      case_b_trial("write, 12-cycle reset", 1'b1, 1'b0);
      case_b_trial("read, long reset", 1'b0, 1'b1);
      case_b_trial("write, long reset", 1'b1, 1'b1);
    end
    $display("case_b: %0d trials of 4 kinds, %0d released before the frame's last word, %0d ring words out, %0d errors",
             trials, case_b_early, ring_words_out - read_before, errors - errors_before);
  endtask

  task automatic test_publication(int trials);
    int errors_before;
    errors_before = errors;
    case_b_early  = 0;
    case_c_judged = 0;
    case_c_open   = 0;
    for (int trial = 0; trial < 40 * trials && case_c_judged < trials; trial++)
      case_c_trial();
    if (case_c_judged < trials)
      fail($sformatf("publication: %0d trials with the publication unacknowledged at the fall of rst, fewer than %0d",
                     case_c_judged, trials));
    $display("publication: %0d trials with the second frame open at the fall of rst, %0d of them with a publication unacknowledged",
             case_c_open, case_c_judged);
    $display("publication: %0d released before the second frame's last word, %0d errors",
             case_b_early, errors - errors_before);
  endtask

  // --------------------------------------------------------------------------
  // Release bound with the ring idle
  // --------------------------------------------------------------------------

  task automatic test_release_bound(int count);
    int errors_before;
    errors_before = errors;
    wait_publication();
    wait_ring(20);
    bound_largest = 0.0;
    bound_checked = 0;
    for (int n = 0; n < count; n++) begin
      wait_clk(between(0, 11));
      bound_armed = 1'b1;
      core_reset(between(5, 40));
      bound_armed = 1'b0;
      wait_ring(between(10, 30));
    end
    if (bound_checked != count)
      fail($sformatf("release bound judged at %0d of %0d releases", bound_checked, count));
    $display("release_bound: %0d resets, largest release %.2f ring_clk periods after rst, bound %0d, %0d errors",
             count, bound_largest, RELEASE_BOUND, errors - errors_before);
  endtask

  // --------------------------------------------------------------------------
  // Status across core resets
  // --------------------------------------------------------------------------

  bit traffic_stop;

  task automatic status_reader();
    logic [15:0] values [$];
    while (!traffic_stop) begin
      read_registers(ADDR_STATUS, STATUS_UNITS, values);
      wait_ring(between(0, 12));
    end
  endtask

  // A reset at a random time: the next one may begin before the units are
  // released.
  task automatic random_reset();
    pulse_reset(between(6, 25));
    if (chance(25)) begin
      wait_clk(between(1, 60));
    end else begin
      wait_release();
      wait_clk(between(0, 300));
    end
  endtask

  task automatic test_status(int count, int target);
    int errors_before;
    int loads_before;
    int reads_before;
    int in_reset_before;
    int fresh_before;
    int resets_before;
    int attempts;

    errors_before   = errors;
    loads_before    = status_loads;
    reads_before    = status_reads;
    in_reset_before = status_in_core_reset;
    fresh_before    = status_fresh;
    resets_before   = resets;
    clear_phase_hits();
    traffic_stop = 1'b0;
    fork
      status_reader();
      begin
        for (int n = 0; n < count; n++)
          random_reset();

        // Directed: reset at a random point of one handshake cycle, counted from
        // the acknowledge's fall, until every phase holds the target
        mark_phase_base(HS_STATUS);
        attempts = 0;
        while (!phases_reached(HS_STATUS, target) && attempts < 40 * target) begin
          attempts++;
          while (dut.status_ack !== 1'b1)
            @(negedge clk);
          while (dut.status_ack !== 1'b0)
            @(negedge clk);
          wait_clk(between(0, 7 * 12));
          core_reset(between(6, 25));
        end
        wait_release();
        traffic_stop = 1'b1;
      end
    join
    judge_phases("status", HS_STATUS, target);
    $display("status: %0d resets (%0d directed), %0d snapshot loads, %0d status words read (%0d in a core reset, %0d judged as fresh)",
             resets - resets_before, attempts, status_loads - loads_before, status_reads - reads_before,
             status_in_core_reset - in_reset_before, status_fresh - fresh_before);
    $display("status: phases at reset (request high, both high, acknowledge high, both low) %s, of the directed %s",
             phase_counts(HS_STATUS, 1'b0), phase_counts(HS_STATUS, 1'b1));
    $display("status: %0d changes of status_held while loading or too late, %0d four-phase errors, %0d errors",
             stability_errors[HS_STATUS], order_errors[HS_STATUS], errors - errors_before);
  endtask

  // --------------------------------------------------------------------------
  // Descriptor and configuration handshakes across core resets
  // --------------------------------------------------------------------------

  // Software: descriptors, now and then a configuration frame of one to seven
  // words, and frames for the other nodes, which pass unchanged
  task automatic software(int descriptors);
    for (int n = 0; n < descriptors && !traffic_stop; n++) begin
      write_descriptor(random_descriptor());
      if (chance(30)) begin
        logic [15:0] values [$];
        int first;
        int count;
        first = between(0, CONFIG_WORDS - 1);
        count = between(1, CONFIG_WORDS - first);
        values = {};
        for (int i = 0; i < count; i++)
          values.push_back(16'(next_random()));
        write_registers(ring_node_id, ADDR_CONFIG + 6'(first), values, chance(20) ? 2 : 0);
      end
      if (chance(10)) begin
        logic [15:0] values [$];
        values = {16'(next_random()), 16'(next_random())};
        write_registers(ring_node_id + 2'(between(1, 3)), ADDR_CONFIG, values, 1);
      end
      if (chance(10)) begin
        logic [15:0] values [$];
        read_registers(ADDR_IDENTITY, 2, values);
        if (values[0] !== IDENTITY_VALUE)
          fail($sformatf("IDENTITY read %04h", values[0]));
      end
    end
  endtask

  task automatic drain_descriptors(string test);
    engine_hold = 1'b0;
    wait_control_clear(16'h0001, "desc_busy");
    wait_clk(20);
    if (desc_taken != desc_written.size())
      fail($sformatf("%s: %0d of %0d descriptors reached the engine", test, desc_taken, desc_written.size()));
  endtask

  task automatic test_handshakes(int descriptors, int target);
    int errors_before;
    int written_before;
    int repeats_before;
    int resets_before;
    int attempts_desc;
    int attempts_cfg;

    errors_before  = errors;
    written_before = desc_written.size();
    repeats_before = desc_repeats;
    resets_before  = resets;
    clear_phase_hits();

    // Random resets against software traffic and random back pressure
    traffic_stop = 1'b0;
    fork
      begin
        software(descriptors);
        traffic_stop = 1'b1;
      end
      while (!traffic_stop) begin
        ready_percent = between(10, 90);
        engine_hold   = chance(10);
        random_reset();
        engine_hold   = 1'b0;
      end
    join
    drain_descriptors("handshakes");

    // Directed descriptor resets: a write, then a reset while the engine holds
    // it back, or at a random point after the engine has taken it
    mark_phase_base(HS_DESCRIPTOR);
    attempts_desc = 0;
    while (!phases_reached(HS_DESCRIPTOR, target) && attempts_desc < 60 * target) begin
      attempts_desc++;
      ready_percent = between(20, 90);
      write_descriptor(random_descriptor());
      if (chance(25)) begin
        engine_hold = 1'b1;
        wait_clk(between(20, 80));
      end else begin
        for (int waited = 0; waited < 400 && dut.desc_ack !== 1'b1; waited++)
          @(negedge clk);
        wait_clk(between(0, 4 * 12));
      end
      core_reset(between(6, 25));
      engine_hold = 1'b0;
    end
    drain_descriptors("directed descriptor resets");
    judge_phases("handshakes", HS_DESCRIPTOR, target);

    // Directed configuration resets: a frame, then a reset at a random point
    // of its publication
    mark_phase_base(HS_CONFIG);
    attempts_cfg = 0;
    while (!phases_reached(HS_CONFIG, target) && attempts_cfg < 60 * target) begin
      logic [15:0] values [$];
      attempts_cfg++;
      values = {};
      for (int i = 0; i < CONFIG_WORDS; i++)
        values.push_back(16'(next_random()));
      write_registers(ring_node_id, ADDR_CONFIG, values, 0);
      wait_clk(between(0, 8 * 12));
      core_reset(between(6, 25));
      wait_ring(between(0, 10));
    end
    judge_phases("handshakes", HS_CONFIG, target);

    $display("handshakes: %0d resets (%0d and %0d directed), %0d descriptors written, %0d repeated, %0d configuration captures, %0d descriptor captures",
             resets - resets_before, attempts_desc, attempts_cfg, desc_written.size() - written_before,
             desc_repeats - repeats_before, cfg_captures, desc_captures);
    $display("handshakes: phases at reset, descriptor %s, of the directed %s, configuration %s, of the directed %s",
             phase_counts(HS_DESCRIPTOR, 1'b0), phase_counts(HS_DESCRIPTOR, 1'b1),
             phase_counts(HS_CONFIG, 1'b0), phase_counts(HS_CONFIG, 1'b1));
    $display("handshakes: four-phase errors %0d configuration, %0d descriptor, stability errors %0d and %0d, %0d errors",
             order_errors[HS_CONFIG], order_errors[HS_DESCRIPTOR], stability_errors[HS_CONFIG],
             stability_errors[HS_DESCRIPTOR], errors - errors_before);
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  string only;

  function automatic bit selected(string name);
    return only == "" || only == name;
  endfunction

  initial begin
    int scale;

    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    random_state ^= word_t'(seed) * 64'hD1B5_4A32_D192_ED03;
    repeat (4) void'(next_random());
    scale = 1;
    void'($value$plusargs("scale=%d", scale));
    max_errors = MAX_ERRORS;
    void'($value$plusargs("max_errors=%d", max_errors));
    only = "";
    void'($value$plusargs("test=%s", only));

    errors        = 0;
    progress      = 0;
    checking      = 1'b0;
    rst_n         = 1'b0;
    ring_rst_n    = 1'b0;
    scan_en       = 1'b0;
    symbol_strobe = 1'b0;
    ring_node_id  = 2'(seed);
    ring_in_valid = 1'b0;
    ring_in_data  = '0;
    ready_percent = 60;
    engine_hold   = 1'b0;
    ring_busy     = 1'b0;
    frame_open    = 1'b0;
    frame_config  = 1'b0;
    cfg_model     = CONFIG_RESET;
    versions      = {CONFIG_RESET};
    version_time  = {0.0};
    desc_model    = '0;
    release_lower = 0;
    status_epoch = '0;
    for (int u = 0; u < STATUS_UNITS; u++)
      status_count[u] = 5'(8 * u);
    start_clocks();
    $display("tororo_control seed %0d: clk %.3f ns, ring_clk %.3f ns, phase %.5f ns, node %0d",
             seed, clk_period, ring_period, ring_phase, ring_node_id);

    // Power-up: both resets, rst_n rising 3 ring_clk periods after ring_rst_n
    wait_ring(8);
    ring_rst_n = 1'b1;
    wait_ring(3);
    checking = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    wait_release();
    wait_ring(6);
    if (cfg_outputs() != CONFIG_RESET)
      fail($sformatf("noise scale %04h after power-up, not the reset value", cfg_outputs()[0]));

    if (selected("case_a"))
      test_case_a(200 * scale);
    if (selected("case_b"))
      test_case_b(40 * scale);
    if (selected("release_bound"))
      test_release_bound(1000 * scale);
    if (selected("status"))
      test_status(20000 * scale, 100);
    if (selected("handshakes"))
      test_handshakes(3000 * scale, 50);
    if (selected("publication"))
      test_publication(40 * scale);

    wait_ring(20);
    if (expected.size() != 0)
      fail($sformatf("%0d ring words sent but not out", expected.size()));
    $display("tororo_control: %0d resets, %0d releases, %0d snapshot loads, %0d ring words, %0d descriptor transfers",
             resets, releases, status_loads, ring_words_out, desc_transfers);
    if (errors == 0)
      $display("UNIT PASS tororo_control seed %0d, %.1f us simulated", seed, $realtime / 1000.0);
    else
      $display("UNIT FAIL tororo_control seed %0d, %0d errors", seed, errors);
    $finish;
  end

endmodule
