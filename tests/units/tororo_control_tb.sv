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
  localparam int BUSY_BOUND    = 7;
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
  realtime    release_before = -1.0e9;
  realtime    reset_time;
  realtime    port_release_time;
  realtime    pin_rise_time;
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
  realtime     config_end [$];
  realtime     config_until [$];
  realtime     ring_publish_from = -1.0e9;
  int          ring_edges_out    = 5;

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
            config_until.push_back($realtime + real'(write_window($realtime)) * ring_period);
            config_end.push_back($realtime);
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

  // The 5th ring_clk edge out of a ring reset
  always @(posedge ring_rst_n) ring_edges_out = 0;

  always @(posedge ring_clk) begin
    if (ring_edges_out < 5) begin
      ring_edges_out++;
      if (ring_edges_out == 5)
        ring_publish_from = $realtime;
    end
  end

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

  always @(negedge core_rst) begin
    release_before = release_time;
    release_time   = $realtime;
  end

  always @(posedge core_rst) reset_time = $realtime;

  // A status register shows only words of the present run once the core
  // has been out of reset for 12 ring_clk periods.
  function automatic bit fresh_required(realtime read_time);
    return release_time >= 0.0 && read_time > release_time &&
           (reset_time < release_time || read_time < reset_time) &&
           read_time - release_time >= real'(STATUS_FRESH) * ring_period;
  endfunction

  always @(negedge core_port_rst) port_release_time = $realtime;

  always @(posedge rst_n) pin_rise_time = $realtime;

  // A ring reset returns the registers to their reset values
  always @(posedge dut.u_ring.rst) begin
    if (checking) begin
      cfg_model = CONFIG_RESET;
      desc_model = '0;
      versions.push_back(cfg_model);
      version_time.push_back($realtime);
    end
  end

  // --------------------------------------------------------------------------
  // Symbol strobe
  // --------------------------------------------------------------------------

  realtime strobe_rise_time = -1.0;
  longint  strobe_rise_edge;
  bit      strobe_due;
  logic    strobe_before = 1'b0;
  int      strobe_pulses;
  bank_t   applied_bank;

  always @(posedge symbol_strobe) begin
    strobe_rise_time = $realtime;
    strobe_rise_edge = clk_edge;
    strobe_due       = 1'b1;
  end

  // The pulse follows the rise after the three synchronizer flops and the
  // edge detector, at the fourth edge of clk
  function automatic bit strobe_expected();
    longint edges;
    edges = clk_edge - strobe_rise_edge;
    return strobe_due && edges >= 3 && edges <= 5;
  endfunction

  // symbol_strobe rises at the given time and stays high for 6 to 10 clk
  // periods. The bank applied by its pulse is left in applied_bank.
  task automatic strobe_at(realtime at);
    int pulses_before;
    if (at > $realtime)
      #(at - $realtime);
    pulses_before = strobe_pulses;
    symbol_strobe = 1'b1;
    #(real'(between(6, 10)) * clk_period);
    symbol_strobe = 1'b0;
    wait_clk(2);
    if (strobe_pulses != pulses_before + 1)
      fail($sformatf("%0d strobe pulses for one rise of symbol_strobe", strobe_pulses - pulses_before));
    #(real'(between(4, 8)) * clk_period);
  endtask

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
      judge_quiet("release_bound", rst_fall_time);
    end
  endfunction

  // The tests bound by RELEASE_BOUND alone must have no publication under way
  function automatic void judge_quiet(string test, realtime from);
    int kind;
    kind = release_class(from);
    class_count[kind]++;
    if (kind != CLASS_QUIET)
      fail($sformatf("%s: release with %s, outside the test's bound of %0d (rst fell at %.3f ns)",
                     test, class_name(kind), RELEASE_BOUND, rst_fall_time));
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
      if (core_rst_before === 1'b0 && strobe_before !== 1'b1 && cfg_outputs() !== cfg_before)
        fail($sformatf("cfg_* changed with core_rst low and no strobe (noise scale %04h to %04h)",
                       cfg_before[0], cfg_outputs()[0]));
      if (strobe_before === 1'b1)
        applied_bank = cfg_outputs();
      if (strobe_pulse === 1'b1 && strobe_expected()) begin
        strobe_due = 1'b0;
        strobe_pulses++;
      end else if (strobe_pulse !== 1'b0) begin
        fail("strobe_pulse without a strobe");
      end
      if (strobe_due && clk_edge - strobe_rise_edge > 5 && dut.rst === 1'b0) begin
        strobe_due = 1'b0;
        fail($sformatf("no strobe_pulse for the rise of symbol_strobe at %.3f ns", strobe_rise_time));
      end
    end
    core_rst_before  = core_rst;
    core_port_before = core_port_rst;
    cfg_before       = cfg_outputs();
    strobe_before    = strobe_pulse;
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
  // Release classes
  // --------------------------------------------------------------------------

  localparam int CLASS_QUIET = 0;
  localparam int CLASS_BUSY  = 1;
  localparam int CLASSES     = 2;

  int  class_count [CLASSES];
  real class_largest [CLASSES];

  // Under way, as the interface datasheet gives it: 2 to 7 ring_clk periods
  // after the last word of a Kalman write, or 2 to 11 when that word entered
  // while an earlier publication was under way, from the 5th to the 10th
  // ring_clk edge out of a ring reset, and for 5 periods after a release. A
  // release has one under way when such a time holds the start of its bound,
  // or when one starts less than one clk period after that start, which the
  // core can take as under way. The start of the bound can lie on a ring_clk
  // edge, so the end is compared with a margin far below one period.
  function automatic bit under_way_at(realtime from, realtime to, realtime at);
    realtime margin;
    margin = 0.01 * ring_period;
    return from < at + clk_period && at - margin <= to;
  endfunction

  function automatic bit publication_under_way(realtime at);
    if (under_way_at(release_before, release_before + 5.0 * ring_period, at))
      return 1'b1;
    if (under_way_at(ring_publish_from, ring_publish_from + 5.0 * ring_period, at))
      return 1'b1;
    for (int i = config_end.size() - 1; i >= 0; i--) begin
      if (config_end[i] + 11.0 * ring_period < at - ring_period)
        break;
      if (under_way_at(config_end[i] + 2.0 * ring_period, config_until[i], at))
        return 1'b1;
    end
    return 1'b0;
  endfunction

  // Length of the window of a Kalman write whose last word enters now. A word
  // on the edge that starts or ends an earlier window is inside it, so the ends
  // are compared with a margin far below one period.
  function automatic int write_window(realtime at);
    realtime margin;
    bit      earlier;
    margin  = 0.01 * ring_period;
    earlier = release_time >= 0.0 && at >= release_time - margin &&
              at <= release_time + 5.0 * ring_period + margin;
    if (at >= ring_publish_from - margin && at <= ring_publish_from + 5.0 * ring_period + margin)
      earlier = 1'b1;
    for (int i = config_end.size() - 1; i >= 0 && config_end[i] + 11.0 * ring_period >= at - margin; i--)
      if (at >= config_end[i] + 2.0 * ring_period - margin && at <= config_until[i] + margin)
        earlier = 1'b1;
    return earlier ? 11 : 7;
  endfunction

  // Start of the first publication under way after the time, for the report
  // of a late release
  function automatic realtime next_under_way(realtime at);
    realtime next;
    next = 1.0e18;
    if (release_before > at)
      next = release_before;
    if (ring_publish_from > at && ring_publish_from < next)
      next = ring_publish_from;
    for (int i = config_end.size() - 1; i >= 0 && config_end[i] + 11.0 * ring_period >= at; i--)
      if (config_end[i] + 2.0 * ring_period > at && config_end[i] + 2.0 * ring_period < next)
        next = config_end[i] + 2.0 * ring_period;
    return next;
  endfunction

  function automatic int release_class(realtime from);
    return publication_under_way(from) ? CLASS_BUSY : CLASS_QUIET;
  endfunction

  function automatic int class_bound(int kind);
    return kind == CLASS_QUIET ? RELEASE_BOUND : BUSY_BOUND;
  endfunction

  function automatic string class_name(int kind);
    return kind == CLASS_QUIET ? "no publication under way" : "a publication under way";
  endfunction

  function automatic void class_clear();
    for (int kind = 0; kind < CLASSES; kind++) begin
      class_count[kind]   = 0;
      class_largest[kind] = -1000.0;
    end
  endfunction

  // Counts the release in its class and fails it past the class's bound
  function automatic bit judge_class(string test, int kind, real periods, realtime from, string start);
    string next;
    class_count[kind]++;
    if (periods > class_largest[kind])
      class_largest[kind] = periods;
    if (periods <= real'(class_bound(kind)))
      return 1'b0;
    next = "";
    if (kind == CLASS_QUIET && next_under_way(from) < release_time)
      next = $sformatf(", the next under way from %.3f ns", next_under_way(from));
    fail($sformatf("%s: core_rst fell %.2f ring_clk periods after %s, more than %0d with %s (rst fell at %.3f ns%s)",
                   test, periods, start, class_bound(kind), class_name(kind), rst_fall_time, next));
    return 1'b1;
  endfunction

  function automatic string class_summary();
    string text;
    text = "";
    for (int kind = 0; kind < CLASSES; kind++) begin
      if (kind > 0)
        text = {text, ", "};
      if (class_count[kind] == 0)
        text = {text, $sformatf("none with %s", class_name(kind))};
      else
        text = {text, $sformatf("%0d with %s (largest %.2f, bound %0d)", class_count[kind],
                                class_name(kind), class_largest[kind], class_bound(kind))};
    end
    return text;
  endfunction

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

    // A ring reset clears the requests in any phase
    if (!acknowledge_moved && dut.u_ring.rst === 1'b1)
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
    class_clear();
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
    $display("release_bound: %0d of %0d releases with no publication under way", class_count[CLASS_QUIET], count);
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
  // Frame trains
  // --------------------------------------------------------------------------

  // Frames sent back to back in one call of send_frame. A train started at a
  // falling edge of ring_clk has its first word enter 1.5 periods later.
  logic [15:0] train_words [$];
  int          train_gaps [$];
  int          train_heads [$];
  realtime     train_entry;

  function automatic void train_clear();
    train_words = {};
    train_gaps  = {};
    train_heads = {};
  endfunction

  function automatic void train_frame(logic [1:0] node, bit write, logic [5:0] address, logic [15:0] values [$]);
    train_heads.push_back(train_words.size());
    train_words.push_back(header_word(node, write, values.size(), address));
    train_gaps.push_back(0);
    foreach (values[i]) begin
      train_words.push_back(values[i]);
      train_gaps.push_back(0);
    end
  endfunction

  function automatic int train_last(int frame);
    return (frame + 1 < train_heads.size() ? train_heads[frame + 1] : train_words.size()) - 1;
  endfunction

  function automatic void train_config(bank_t bank, int count);
    logic [15:0] values [$];
    for (int i = 0; i < count; i++)
      values.push_back(i < CONFIG_WORDS ? bank[i] : 16'(next_random()));
    train_frame(ring_node_id, 1'b1, ADDR_CONFIG, values);
  endfunction

  // A read of this node, or a read or write for the next node
  function automatic void train_random(bit own, int count);
    logic [15:0] values [$];
    for (int i = 0; i < count; i++)
      values.push_back(16'(next_random()));
    if (own)
      train_frame(ring_node_id, 1'b0, 6'(next_random()), values);
    else
      train_frame(ring_node_id + 2'd1, chance(50), 6'(next_random()), values);
  endfunction

  task automatic train_start();
    @(negedge ring_clk);
    entry_time  = {};
    train_entry = $realtime + 1.5 * ring_period;
  endtask

  task automatic train_send();
    int ids [$];
    send_frame(train_words, train_gaps, ids);
    if (entry_time[0] - train_entry > 0.001 || train_entry - entry_time[0] > 0.001)
      $fatal(1, "train entered at %.3f ns, not %.3f ns", entry_time[0], train_entry);
  endtask

  function automatic realtime word_entry(int index);
    return train_entry + real'(index) * ring_period;
  endfunction

  // Index of the frame whose header entered before the time and whose last
  // word entered after it, or -1
  function automatic int frame_passing(realtime at);
    for (int f = 0; f < train_heads.size(); f++)
      if (word_entry(train_heads[f]) < at && at < word_entry(train_last(f)))
        return f;
    return -1;
  endfunction

  // Start of the release bound after rst falls: the fall, or the last word of
  // a frame passing at it. A frame whose header enters within one clk period
  // after the fall can be taken as passing.
  function automatic realtime release_from(realtime fall);
    realtime from;
    from = fall;
    for (int f = 0; f < train_heads.size(); f++)
      if (word_entry(train_heads[f]) < fall + clk_period && word_entry(train_last(f)) > from)
        from = word_entry(train_last(f));
    return from;
  endfunction

  // Judges the release against the bound of its class, gives its time in
  // ring_clk periods after the start of the bound and returns whether it
  // came later
  function automatic bit judge_release_bound(string test, output real periods);
    realtime from;
    from    = release_from(rst_fall_time);
    periods = (release_time - from) / ring_period;
    return judge_class(test, release_class(from), periods, from,
                       "rst or the passing frame's last word");
  endfunction

  // rst falls at the fourth rising edge of clk after rst_n rises
  task automatic rst_fall_at(realtime target);
    @(negedge clk);
    while ($realtime + 3.5 * clk_period < target)
      @(negedge clk);
    rst_n = 1'b1;
  endtask

  function automatic real uniform(real low, real high);
    return low + (high - low) * real'(below(1000000)) / 1000000.0;
  endfunction

  // --------------------------------------------------------------------------
  // Configuration written under ring traffic
  // --------------------------------------------------------------------------

  int traffic_fourth;

  // Applies what the ring has published, so that the values in use are known
  task automatic settle_strobe(string test);
    wait_publication();
    wait_ring(2);
    strobe_at($realtime + uniform(0.0, ring_period));
    if (applied_bank != cfg_model)
      fail($sformatf("%s: noise scale %04h in use after an idle strobe, not %04h",
                     test, applied_bank[0], cfg_model[0]));
  endtask

  // A write of the Kalman registers followed back to back by frames for the
  // next node, or five writes back to back. symbol_strobe rises 8 to 14
  // ring_clk periods after the last word of the first write, or of the third.
  task automatic traffic_trial(bit own, bit full_frames);
    bank_t   bank;
    int      base;
    int      last;
    int      version;
    real     offset;
    realtime strobe_time;

    settle_strobe("write_traffic");
    offset = uniform(8.0, 14.0);
    bank   = other_bank(cfg_outputs());
    base   = versions.size();
    train_clear();
    train_config(bank, CONFIG_WORDS);
    if (own) begin
      for (int f = 1; f < 5; f++) begin
        bank = other_bank(bank);
        train_config(bank, CONFIG_WORDS);
      end
      last = train_last(2);
    end else if (full_frames) begin
      last = train_last(0);
      for (int f = between(3, 4); f > 0; f--)
        train_random(1'b0, 8);
    end else begin
      last = train_last(0);
      while (real'(train_words.size() - 1 - last) < offset + 12.0)
        train_random(1'b0, between(1, 8));
    end

    train_start();
    strobe_time = word_entry(last) + offset * ring_period;
    fork
      train_send();
      strobe_at(strobe_time);
    join

    version = matching_version(applied_bank, base, versions.size() - 1);
    if (!own) begin
      if (version != base)
        fail($sformatf("write_traffic, next node: noise scale %04h in use from the strobe %.1f ring_clk periods after the write, not %04h",
                       applied_bank[0], offset, versions[base][0]));
    end else if (version < base + 2 || version_time[version] > strobe_time) begin
      fail($sformatf("write_traffic, own node: noise scale %04h in use from the strobe %.1f ring_clk periods after the third write, not %04h",
                     applied_bank[0], offset, versions[base + 2][0]));
    end else if (version > base + 2) begin
      traffic_fourth++;
    end
    wait_ring(4);
  endtask

  task automatic test_write_traffic(int trials);
    int errors_before;
    int words_before;
    int pulses_before;
    int failed [2];
    int error_mark;

    errors_before  = errors;
    words_before   = ring_words_out;
    pulses_before  = strobe_pulses;
    traffic_fourth = 0;
    failed         = '{0, 0};
    for (int trial = 0; trial < trials; trial++) begin
      error_mark = errors;
      traffic_trial(1'b0, chance(50));
      if (errors != error_mark)
        failed[0]++;
      error_mark = errors;
      traffic_trial(1'b1, 1'b1);
      if (errors != error_mark)
        failed[1]++;
    end
    if (strobe_pulses - pulses_before != 4 * trials)
      fail($sformatf("write_traffic: %0d strobe pulses, not %0d", strobe_pulses - pulses_before, 4 * trials));
    $display("write_traffic: %0d trials of 2 kinds, %0d failed with frames for the next node, %0d with five writes (%0d on the fourth write's values)",
             trials, failed[0], failed[1], traffic_fourth);
    $display("write_traffic: %0d ring words out, %0d strobe pulses, %0d errors",
             ring_words_out - words_before, strobe_pulses - pulses_before, errors - errors_before);
  endtask

  // --------------------------------------------------------------------------
  // Short write behind a publication
  // --------------------------------------------------------------------------

  localparam int BEHIND_FRAMES = 0;
  localparam int BEHIND_IDLE   = 1;
  localparam int BEHIND_ALONE  = 2;
  localparam int STROBE_LEAD   = 8;

  typedef struct {
    int  kind;
    int  count;
    real lead;
    bit  hit;
  } behind_t;

  behind_t behind_results [$];
  int      behind_open [3];

  function automatic string behind_name(int kind);
    case (kind)
      BEHIND_FRAMES: return "publication under way, frames behind";
      BEHIND_IDLE:   return "publication under way, ring idle";
      default:       return "no publication under way, frames behind";
    endcase
  endfunction

  // A Kalman write of 1 or 2 data words (values C) follows a write of the 7
  // Kalman registers (values B) back to back, so that the publication of B
  // starts in the header cycle of C, or it is sent alone. Frames of 8 data
  // words follow C back to back for 27 ring_clk periods, or the ring stays
  // idle. symbol_strobe rises the given number of periods after the last
  // word of C enters.
  task automatic behind_trial(int kind, real lead);
    bank_t   first;
    bank_t   second;
    behind_t result;
    int      last;
    int      version;
    bit      handshake_open;
    bit      under_way;
    realtime strobe_time;

    settle_strobe("write_behind");
    train_clear();
    first = cfg_model;
    if (kind != BEHIND_ALONE) begin
      first = other_bank(cfg_model);
      train_config(first, CONFIG_WORDS);
    end
    second = other_bank(first);
    result = '{kind, between(1, 2), lead, 1'b0};
    train_config(second, result.count);
    last = train_words.size() - 1;
    if (kind != BEHIND_IDLE)
      while (train_words.size() - 1 - last < 20)
        train_random(chance(30), 8);

    train_start();
    strobe_time    = word_entry(last) + lead * ring_period;
    handshake_open = 1'b0;
    fork
      train_send();
      strobe_at(strobe_time);

      // Handshake in the cycle after the last word of C
      begin
        while ($realtime < word_entry(last) + 1.25 * ring_period)
          @(negedge ring_clk);
        handshake_open = dut.u_ring.cfg_request === 1'b1 || dut.u_ring.cfg_ack_sync === 1'b1;
      end
    join

    version   = versions.size() - 1;
    under_way = publication_under_way(word_entry(last));
    if (handshake_open)
      behind_open[kind]++;
    if (under_way != (kind != BEHIND_ALONE) || handshake_open != (kind != BEHIND_ALONE))
      fail($sformatf("write_behind, %s: publication %0s under way and handshake %0s as the short write ended",
                     behind_name(kind), under_way ? "was" : "was not", handshake_open ? "open" : "closed"));

    result.hit = applied_bank == versions[version];
    behind_results.push_back(result);
    if (!result.hit && matching_version(applied_bank, kind == BEHIND_ALONE ? version - 1 : version - 2,
                                        version - 1) < 0)
      fail($sformatf("write_behind, %s: noise scale %04h in use from the strobe, a configuration not written last",
                     behind_name(kind), applied_bank[0]));
    else if (!result.hit && lead >= real'(STROBE_LEAD))
      fail($sformatf("write_behind, %s: noise scale %04h in use from the strobe %.2f ring_clk periods after a write of %0d data word%s, not %04h",
                     behind_name(kind), applied_bank[0], lead, result.count, plural(result.count),
                     versions[version][0]));
    wait_ring(4);
  endtask

  function automatic string plural(int count);
    string ending;
    ending = "";
    if (count != 1)
      ending = "s";
    return ending;
  endfunction

  // Largest lead of a strobe that missed C, and the lead from which every
  // strobe had it
  function automatic string behind_summary(int kind);
    int  trials;
    int  missed;
    int  missed_rule;
    real largest [3];
    real every;
    string text;

    trials      = 0;
    missed      = 0;
    missed_rule = 0;
    largest     = '{-1.0, -1.0, -1.0};
    foreach (behind_results[i]) begin
      if (behind_results[i].kind != kind)
        continue;
      trials++;
      if (!behind_results[i].hit) begin
        missed++;
        if (behind_results[i].lead >= real'(STROBE_LEAD))
          missed_rule++;
        if (behind_results[i].lead > largest[0])
          largest[0] = behind_results[i].lead;
        if (behind_results[i].lead > largest[behind_results[i].count])
          largest[behind_results[i].count] = behind_results[i].lead;
      end
    end
    every = 1.0e9;
    foreach (behind_results[i])
      if (behind_results[i].kind == kind && behind_results[i].hit &&
          behind_results[i].lead > largest[0] && behind_results[i].lead < every)
        every = behind_results[i].lead;

    text = $sformatf("%s, %0d trials, %0d missed C", behind_name(kind), trials, missed);
    if (missed > 0)
      text = {text, $sformatf(", largest missed lead %.2f (1 data word %.2f, 2 data words %.2f)",
                              largest[0], largest[1], largest[2])};
    if (every < 1.0e8)
      text = {text, $sformatf(", every trial on C from %.2f", every)};
    else
      text = {text, ", no trial on C above the largest missed lead"};
    return {text, $sformatf(", %0d missed at %0d or more, bound %0d", missed_rule, STROBE_LEAD, STROBE_LEAD)};
  endfunction

  // The lead is swept from 4 to 18 ring_clk periods in steps of 1/16
  task automatic test_write_behind(int passes);
    int errors_before;
    int pulses_before;
    int trials;

    errors_before  = errors;
    pulses_before  = strobe_pulses;
    behind_results = {};
    behind_open    = '{0, 0, 0};
    for (int pass = 0; pass < passes; pass++)
      for (int step = 0; step < 224; step++)
        for (int kind = 0; kind < 3; kind++)
          behind_trial(kind, 4.0 + (real'(step) + uniform(0.0, 1.0)) / 16.0);
    trials = 224 * passes;
    if (behind_results.size() != 3 * trials)
      fail($sformatf("write_behind: %0d trials judged, not %0d", behind_results.size(), 3 * trials));
    if (strobe_pulses - pulses_before != 6 * trials)
      fail($sformatf("write_behind: %0d strobe pulses, not %0d", strobe_pulses - pulses_before, 6 * trials));
    for (int kind = 0; kind < 3; kind++)
      $display("write_behind: %s", behind_summary(kind));
    $display("write_behind: handshake open as the short write ended in %0d, %0d and %0d of %0d trials of each kind, %0d errors",
             behind_open[BEHIND_FRAMES], behind_open[BEHIND_IDLE], behind_open[BEHIND_ALONE], trials,
             errors - errors_before);
  endtask

  // --------------------------------------------------------------------------
  // Release with frames back to back
  // --------------------------------------------------------------------------

  real traffic_largest;
  int  traffic_judged;
  int  traffic_late;
  int  traffic_idle;

  // rst_n is low for 12 clk periods and rises after the given word (1 for the
  // header) of a read frame of 8 data words for this node. Three frames follow
  // it back to back, or frames run back to back for 200 ring_clk periods.
  task automatic release_traffic_trial(bit own, int word, bit endless);
    int      target;
    int      last;
    int      ahead;
    real     periods;
    realtime rise_time;
    string   behind;

    wait_publication();
    wait_clk(between(0, 30));
    train_clear();
    ahead = endless ? between(20, 80) : 0;
    while (train_words.size() < ahead)
      train_random(chance(50), between(1, 8));
    target = train_heads.size();
    train_random(1'b1, 8);
    if (endless) begin
      while (train_words.size() < 200)
        train_random(chance(50), between(1, 8));
    end else begin
      for (int f = 0; f < 3; f++)
        train_random(own, 8);
    end
    last = train_last(target);
    if (endless)
      behind = "frames for 200 periods";
    else if (own)
      behind = "own frames behind";
    else
      behind = "next node's frames behind";

    train_start();
    rise_time = word_entry(train_heads[target] + word - 1) + uniform(0.05, 0.95) * ring_period;
    fork
      train_send();
      begin
        while ($realtime < rise_time - 12.0 * clk_period)
          @(negedge clk);
        pulse_reset(12);
        wait_release();
      end
    join

    traffic_judged++;
    judge_quiet("release_traffic", release_from(rst_fall_time));
    periods = (release_time - word_entry(last)) / ring_period;
    if (periods > traffic_largest)
      traffic_largest = periods;
    if (frame_passing(rst_fall_time) != target)
      fail($sformatf("release_traffic: rst fell at %.3f ns, outside the read frame", rst_fall_time));
    if (release_time <= word_entry(last) || port_release_time <= word_entry(last)) begin
      traffic_late++;
      fail($sformatf("release_traffic: core_rst fell %.2f ring_clk periods before the read frame's last word",
                     -periods));
    end else if (periods > real'(RELEASE_BOUND)) begin
      traffic_late++;
      fail($sformatf("release_traffic: core_rst fell %.2f ring_clk periods after the read frame's last word, more than %0d (rst_n rose after word %0d, %s)",
                     periods, RELEASE_BOUND, word, behind));
    end
    if (endless && release_time >= word_entry(train_words.size() - 1)) begin
      traffic_idle++;
      fail("release_traffic: core released only after the ring went idle");
    end
    wait_ring(4);
  endtask

  task automatic test_release_traffic(int trials);
    int errors_before;
    errors_before   = errors;
    traffic_largest = 0.0;
    traffic_judged  = 0;
    traffic_late    = 0;
    traffic_idle    = 0;
    class_clear();
    for (int trial = 0; trial < trials; trial++)
      for (int word = 1; word <= 7; word++) begin
        release_traffic_trial(1'b0, word, 1'b0);
        release_traffic_trial(1'b1, word, 1'b0);
      end
    for (int trial = 0; trial < trials / 2; trial++)
      release_traffic_trial(1'b0, between(1, 7), 1'b1);
    if (traffic_judged != 14 * trials + trials / 2)
      fail($sformatf("release_traffic: %0d releases judged, not %0d", traffic_judged, 14 * trials + trials / 2));
    $display("release_traffic: %0d releases, %0d late or early, largest %.2f ring_clk periods after the read frame's last word, bound %0d",
             traffic_judged, traffic_late, traffic_largest, RELEASE_BOUND);
    $display("release_traffic: %0d of %0d releases with no publication under way", class_count[CLASS_QUIET], traffic_judged);
    $display("release_traffic: %0d of %0d releases under 200 periods of frames came once the ring was idle, %0d errors",
             traffic_idle, trials / 2, errors - errors_before);
  endtask

  // --------------------------------------------------------------------------
  // Fall of rst across a frame boundary
  // --------------------------------------------------------------------------

  int  boundary_kind [3];
  int  boundary_second [3];
  real boundary_largest;

  // A write of the Kalman registers (B) and a second write (C) back to back,
  // with rst falling at the given offset from the second header's entry
  task automatic boundary_trial(real offset);
    bank_t   first;
    bank_t   second;
    int      count;
    int      base;
    int      kind;
    real     periods;
    bank_t   bank;
    realtime first_last;
    realtime second_head;
    realtime second_last;

    wait_publication();
    wait_clk(between(0, 30));
    first  = other_bank(cfg_model);
    second = other_bank(first);
    count  = between(1, 8);
    base   = versions.size();
    train_clear();
    train_config(first, CONFIG_WORDS);
    train_config(second, count);

    @(negedge clk);
    rst_n = 1'b0;
    resets++;
    wait_ring(between(1, 3));
    train_start();
    first_last  = word_entry(train_last(0));
    second_head = word_entry(train_heads[1]);
    second_last = word_entry(train_last(1));
    fork
      train_send();
      begin
        rst_fall_at(second_head + offset * ring_period);
        wait_release();
      end
    join

    bank = cfg_outputs();
    kind = rst_fall_time < first_last ? 0 : rst_fall_time < second_head ? 1 : 2;
    boundary_kind[kind]++;
    if (bank == versions[base + 1])
      boundary_second[kind]++;
    else if (bank != versions[base])
      fail($sformatf("reset_boundary: released on noise scale %04h, neither the first frame's %04h nor the second's %04h",
                     bank[0], versions[base][0], versions[base + 1][0]));
    if (release_time <= first_last)
      fail($sformatf("reset_boundary: core_rst fell %.2f ring_clk periods before the first frame's last word",
                     (first_last - release_time) / ring_period));
    void'(judge_release_bound("reset_boundary", periods));
    if (periods > boundary_largest)
      boundary_largest = periods;
    if (kind == 2) begin
      if (release_time <= second_last)
        fail($sformatf("reset_boundary: rst fell %.2f ring_clk periods after the second header, core_rst %.2f periods before the second frame's last word",
                       (rst_fall_time - second_head) / ring_period, (second_last - release_time) / ring_period));
      if (bank != versions[base + 1])
        fail($sformatf("reset_boundary: rst fell %.2f ring_clk periods after the second header, released on the first frame's noise scale %04h",
                       (rst_fall_time - second_head) / ring_period, bank[0]));
    end
    wait_ring(4);
  endtask

  // rst falls from 2 ring_clk periods before the first frame's last word to
  // 3 after the second header, in steps of 1/16 period
  task automatic test_reset_boundary(int passes);
    int errors_before;
    errors_before = errors;
    boundary_largest = -1000.0;
    class_clear();
    for (int kind = 0; kind < 3; kind++) begin
      boundary_kind[kind]   = 0;
      boundary_second[kind] = 0;
    end
    for (int pass = 0; pass < passes; pass++)
      for (int step = 0; step < 96; step++)
        boundary_trial(-3.0 + (real'(step) + uniform(0.0, 1.0)) / 16.0);
    for (int kind = 0; kind < 3; kind++)
      if (boundary_kind[kind] < 10 * passes)
        fail($sformatf("reset_boundary: %0d trials of kind %0d, fewer than %0d", boundary_kind[kind], kind, 10 * passes));
    $display("reset_boundary: rst fell in the first frame in %0d trials (%0d on the second frame's values), between the frames in %0d (%0d), after the second header in %0d (%0d)",
             boundary_kind[0], boundary_second[0], boundary_kind[1], boundary_second[1],
             boundary_kind[2], boundary_second[2]);
    $display("reset_boundary: %0d trials, largest release %.2f ring_clk periods after rst or the passing frame's last word, %0d errors",
             96 * passes, boundary_largest, errors - errors_before);
    $display("reset_boundary: releases by class, %s", class_summary());
  endtask

  // --------------------------------------------------------------------------
  // Short second reset
  // --------------------------------------------------------------------------

  int  short_kind [2];
  int  short_passing;
  int  short_early;
  int  short_slow;
  real short_largest;

  // A first reset falls inside a write of 6 to 8 words with frames back to
  // back behind it. A second reset of 5 clk periods follows while the core
  // waits for its reload, or 0 to 4 ring_clk periods after the release, and
  // the sweep moves its end across the frames behind.
  task automatic short_reset_trial(bit after_release, real sweep);
    int      frame;
    int      kind;
    realtime first_fall;
    realtime first_release;
    realtime second_fall;
    real     periods;

    wait_publication();
    wait_clk(between(0, 30));
    train_clear();
    train_config(other_bank(cfg_model), between(5, 7));
    while (train_words.size() < 60) begin
      if (chance(50))
        train_config(other_bank(cfg_model), between(1, CONFIG_WORDS));
      else
        train_random(chance(30), between(1, 8));
    end

    @(negedge clk);
    rst_n = 1'b0;
    resets++;
    wait_ring(between(1, 3));
    train_start();
    first_release = -1.0;
    fork
      train_send();
      begin
        rst_fall_at(word_entry(0) + uniform(0.2, 2.5) * ring_period);
        while (dut.rst !== 1'b0)
          @(negedge clk);
        first_fall = rst_fall_time;
        if (after_release) begin
          wait_release();
          first_release = release_time;
          if (release_time <= word_entry(train_last(0)))
            fail($sformatf("short_reset: first release %.2f ring_clk periods before the frame's last word",
                           (word_entry(train_last(0)) - release_time) / ring_period));
          if (judge_release_bound("short_reset, first release", periods))
            short_slow++;
          if (periods > short_largest)
            short_largest = periods;
          while ($realtime < first_release + sweep * 4.0 * ring_period)
            @(negedge clk);
        end else begin
          second_fall = first_fall + 10.0 * clk_period +
                        sweep * (word_entry(train_last(0)) + 2.0 * ring_period - first_fall - 10.0 * clk_period);
          while ($realtime + 8.5 * clk_period < second_fall)
            @(negedge clk);
        end
        kind = core_rst === 1'b1 ? 0 : 1;
        pulse_reset(5);
        wait_release();
      end
    join

    short_kind[kind]++;
    second_fall = rst_fall_time;
    frame = frame_passing(second_fall);
    if (frame >= 0) begin
      short_passing++;
      if (release_time <= word_entry(train_last(frame)))
        short_early++;
      if (release_time <= word_entry(train_last(frame)))
        fail($sformatf("short_reset: rst fell in frame %0d, core_rst %.2f ring_clk periods before its last word (second reset %0s)",
                       frame, (word_entry(train_last(frame)) - release_time) / ring_period,
                       kind == 0 ? "while waiting" : "after a release"));
    end
    if (judge_release_bound("short_reset", periods))
      short_slow++;
    if (periods > short_largest)
      short_largest = periods;
    wait_ring(4);
  endtask

  task automatic test_short_reset(int passes);
    int errors_before;
    errors_before = errors;
    short_kind    = '{0, 0};
    short_passing = 0;
    short_early   = 0;
    short_slow    = 0;
    short_largest = -1000.0;
    class_clear();
    for (int pass = 0; pass < passes; pass++)
      for (int step = 0; step < 64; step++) begin
        short_reset_trial(1'b0, (real'(step) + uniform(0.0, 1.0)) / 64.0);
        short_reset_trial(1'b1, (real'(step) + uniform(0.0, 1.0)) / 64.0);
      end
    if (short_kind[0] < 32 * passes || short_kind[1] < 32 * passes)
      fail($sformatf("short_reset: %0d second resets while waiting and %0d after a release, fewer than %0d",
                     short_kind[0], short_kind[1], 32 * passes));
    $display("short_reset: %0d second resets while the core waits, %0d after a release, %0d with rst falling inside a frame, %0d released before its last word",
             short_kind[0], short_kind[1], short_passing, short_early);
    $display("short_reset: largest release %.2f ring_clk periods after rst or the passing frame's last word, %0d later than the bound of their class, %0d errors",
             short_largest, short_slow, errors - errors_before);
    $display("short_reset: releases by class, %s", class_summary());
  endtask

  // --------------------------------------------------------------------------
  // Release with a publication under way
  // --------------------------------------------------------------------------

  real busy_core [2];
  real busy_port [2];
  real busy_after_rst [2];

  function automatic void busy_measure(int kind, string name);
    real periods;
    if (release_time - pin_rise_time > busy_core[kind])
      busy_core[kind] = release_time - pin_rise_time;
    if (port_release_time - pin_rise_time > busy_port[kind])
      busy_port[kind] = port_release_time - pin_rise_time;
    periods = (release_time - rst_fall_time) / ring_period;
    if (periods > busy_after_rst[kind])
      busy_after_rst[kind] = periods;
    void'(judge_class({"release_busy, ", name}, release_class(rst_fall_time), periods, rst_fall_time, "rst"));
  endfunction

  // Both resets as at power-up: ring_rst_n low for 5 to 8 ring_clk periods
  // and rst_n rising 2 to 5 periods after it
  task automatic busy_power_trial();
    wait_control_clear(16'h0003, "desc_busy or cfg_publishing");
    wait_ring(between(2, 6));
    #(uniform(0.0, ring_period));
    ring_rst_n = 1'b0;
    #(uniform(0.0, ring_period));
    rst_n = 1'b0;
    resets++;
    #(uniform(5.0, 8.0) * ring_period);
    ring_rst_n = 1'b1;
    #(uniform(2.0, 5.0) * ring_period);
    rst_n = 1'b1;
    wait_release();
    busy_measure(0, "both resets");
    if (cfg_outputs() != CONFIG_RESET)
      fail($sformatf("release_busy: noise scale %04h after both resets, not the reset value", cfg_outputs()[0]));
    wait_ring(6);
  endtask

  // A core reset of 5 to 40 clk periods whose pin rises the given number of
  // ring_clk periods after the last word of a write of the Kalman registers
  task automatic busy_frame_trial(real after);
    int      low;
    realtime rise_time;

    wait_publication();
    wait_clk(between(0, 30));
    train_clear();
    train_config(other_bank(cfg_model), CONFIG_WORDS);
    low = between(5, 40);
    train_start();
    rise_time = word_entry(train_last(0)) + after * ring_period;
    fork
      train_send();
      begin
        while ($realtime + real'(low) * clk_period < rise_time)
          @(negedge clk);
        pulse_reset(low);
        wait_release();
      end
    join
    busy_measure(1, "after a write");
    wait_ring(4);
  endtask

  task automatic test_release_busy(int trials, int passes);
    int errors_before;
    errors_before = errors;
    class_clear();
    for (int kind = 0; kind < 2; kind++) begin
      busy_core[kind]      = 0.0;
      busy_port[kind]      = 0.0;
      busy_after_rst[kind] = 0.0;
    end
    for (int trial = 0; trial < trials; trial++)
      busy_power_trial();
    for (int pass = 0; pass < passes; pass++)
      for (int step = 0; step < 128; step++)
        busy_frame_trial(8.0 * (real'(step) + uniform(0.0, 1.0)) / 128.0);
    $display("release_busy: both resets, %0d trials, rst_n to core_rst %.3f ns (%.2f ring_clk periods), to core_port_rst %.3f ns (%.2f), rst to core_rst %.2f periods",
             trials, busy_core[0], busy_core[0] / ring_period, busy_port[0], busy_port[0] / ring_period, busy_after_rst[0]);
    $display("release_busy: after a write, %0d trials, rst_n to core_rst %.3f ns (%.2f ring_clk periods), to core_port_rst %.3f ns (%.2f), rst to core_rst %.2f periods",
             128 * passes, busy_core[1], busy_core[1] / ring_period, busy_port[1], busy_port[1] / ring_period, busy_after_rst[1]);
    $display("release_busy: releases by class, %s", class_summary());
    $display("release_busy: %0d errors", errors - errors_before);
  endtask

  // --------------------------------------------------------------------------
  // Release behind a short passing frame
  // --------------------------------------------------------------------------

  real passing_largest;
  int  passing_early;
  int  passing_late;
  int  passing_stale;

  // A Kalman write of 1 to 7 registers from NOISE_SCALE on, 0 to 2 idle cycles,
  // then a frame of 1 to 3 data words for the next node, which passes at the
  // release, and three frames of 8 data words for the next node back to back
  // behind it. rst_n is low for 12 clk periods and rises the given number of
  // ring_clk periods after the write's last word, inside the short frame, so
  // that the write's publication is under way at the fall of rst.
  task automatic release_behind_trial(real rise_after);
    bank_t   bank;
    int      count;
    int      gap;
    int      length;
    int      version;
    int      write_last;
    int      short_head;
    int      short_last;
    int      choices [$];
    int      choice;
    int      kind;
    real     periods;
    realtime write_end;
    realtime rise_time;
    realtime from;

    // Idle cycles and short frame lengths that hold the rise
    choices = {};
    for (int g = 0; g <= 2; g++)
      for (int n = 1; n <= 3; n++)
        if (real'(1 + g) < rise_after && rise_after + 1.05 * clk_period / ring_period < real'(1 + g + n))
          choices.push_back(4 * g + n);
    if (choices.size() == 0)
      $fatal(1, "release_behind: no short frame holds a rise %.2f periods after the write", rise_after);
    choice = choices[below(choices.size())];
    gap    = choice / 4;
    length = choice % 4;

    wait_publication();
    wait_clk(between(0, 30));
    train_clear();
    bank  = other_bank(cfg_model);
    count = between(1, CONFIG_WORDS);
    train_config(bank, count);
    write_last = train_words.size() - 1;
    short_head = train_words.size();
    train_random(1'b0, length);
    short_last = train_words.size() - 1;
    train_gaps[short_head] = gap;
    for (int f = 0; f < 3; f++)
      train_random(1'b0, 8);
    version = versions.size();

    train_start();
    write_end = word_entry(write_last);
    rise_time = write_end + rise_after * ring_period;
    fork
      train_send();
      begin
        while ($realtime + 13.0 * clk_period < rise_time)
          @(negedge clk);
        pulse_reset(12);
        wait_release();
      end
    join

    // Stimulus as planned
    if (entry_time[write_last] - write_end > 0.001 || write_end - entry_time[write_last] > 0.001 ||
        versions.size() != version + 1)
      $fatal(1, "release_behind: write ended at %.3f ns, not %.3f ns", entry_time[write_last], write_end);
    if (pin_rise_time <= entry_time[short_head] || pin_rise_time >= entry_time[short_last])
      fail($sformatf("release_behind: rst_n rose at %.3f ns, outside the short frame (%.3f to %.3f ns)",
                     pin_rise_time, entry_time[short_head], entry_time[short_last]));

    from    = rst_fall_time > entry_time[short_last] ? rst_fall_time : entry_time[short_last];
    periods = (release_time - from) / ring_period;
    if (periods > passing_largest)
      passing_largest = periods;
    kind = release_class(from);
    if (kind != CLASS_BUSY)
      fail($sformatf("release_behind: no publication under way at the start of the bound, rst_n rose %.2f ring_clk periods after the write",
                     (pin_rise_time - write_end) / ring_period));
    if (release_time <= entry_time[short_last] || port_release_time <= entry_time[short_last]) begin
      passing_early++;
      fail($sformatf("release_behind: core_rst fell %.2f and core_port_rst %.2f ring_clk periods before the passing frame's last word",
                     (entry_time[short_last] - release_time) / ring_period,
                     (entry_time[short_last] - port_release_time) / ring_period));
    end
    if (judge_class("release_behind", kind, periods, from, "the later of rst and the passing frame's last word"))
      passing_late++;
    if (cfg_outputs() != versions[version]) begin
      passing_stale++;
      fail($sformatf("release_behind: released on noise scale %04h, not the write's %04h (%0d register%s written)",
                     cfg_outputs()[0], versions[version][0], count, plural(count)));
    end
    wait_ring(4);
  endtask

  // The rise of rst_n is swept from 2 to 5.9 ring_clk periods after the
  // write's last word. The short frame's last word enters at most 6 periods
  // after it, and rst_n must rise before that word.
  task automatic test_release_behind(int trials);
    int errors_before;
    errors_before   = errors;
    passing_largest = -1000.0;
    passing_early   = 0;
    passing_late    = 0;
    passing_stale   = 0;
    class_clear();
    for (int trial = 0; trial < trials; trial++)
      release_behind_trial(2.0 + 3.9 * (real'(trial) + uniform(0.0, 1.0)) / real'(trials));
    if (class_count[CLASS_QUIET] + class_count[CLASS_BUSY] != trials)
      fail($sformatf("release_behind: %0d releases judged, not %0d",
                     class_count[CLASS_QUIET] + class_count[CLASS_BUSY], trials));
    $display("release_behind: %0d trials, largest release %.2f ring_clk periods after rst or the passing frame's last word, bound %0d",
             trials, passing_largest, BUSY_BOUND);
    $display("release_behind: %0d released before the passing frame's last word, %0d later than the bound of their class, %0d not on the write's values, %0d errors",
             passing_early, passing_late, passing_stale, errors - errors_before);
    $display("release_behind: releases by class, %s", class_summary());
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
    if (selected("write_traffic"))
      test_write_traffic(150 * scale);
    if (selected("release_traffic"))
      test_release_traffic(30 * scale);
    if (selected("reset_boundary"))
      test_reset_boundary(12 * scale);
    if (selected("short_reset"))
      test_short_reset(4 * scale);
    if (selected("release_busy"))
      test_release_busy(200 * scale, 2 * scale);
    if (selected("write_behind"))
      test_write_behind(scale);
    if (selected("release_behind"))
      test_release_behind(128 * scale);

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
