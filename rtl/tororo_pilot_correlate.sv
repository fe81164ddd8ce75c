// ============================================================================
// tororo_pilot_correlate.sv : references, correlation and accumulation
// ============================================================================

module tororo_pilot_correlate
  import tororo_pkg::*;
#(
  parameter int GENERATORS  = 4,
  parameter int GENERATOR_W = $clog2(GENERATORS)
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,

  // Generator loads
  input  logic [GENERATORS-1:0] load,
  input  logic [30:0]         c_init,
  input  logic [11:0]         distance,
  input  logic                load_ptrs,
  input  logic                load_k4,
  input  logic                load_second,
  input  logic [2:0]          load_port,
  input  logic [2:0]          load_layers_m1,
  input  logic [USER_W-1:0]   load_user,
  input  logic [SLOT_W-1:0]   load_slot,
  input  logic [SYMBOL_W-1:0] load_symbol,
  output logic [GENERATORS-1:0] jumping,

  // Head beat
  input  logic [GENERATOR_W-1:0] head_generator,
  input  logic                beat_measured,
  input  logic                beat_first,
  input  logic                close_take,
  input  logic [1:0]          head_present,
  input  logic [63:0]         head_data,

  // Symbol-end
  input  logic                end_take,
  input  logic                end_pilotless,
  input  logic [SLOT_W-1:0]   end_slot_in,
  input  logic [SYMBOL_W-1:0] end_symbol_in,

  // Entries for the measurement store
  output logic                store_valid,
  output store_entry_t        store_entry,
  output logic                saturated
);

  // --------------------------------------------------------------------------
  // Sizes and codes
  // --------------------------------------------------------------------------

  localparam int ACC_W  = 32;
  localparam int TERM_W = 18;

  localparam logic [2:0] ADVANCE_NONE = 3'd0;
  localparam logic [2:0] ADVANCE_2    = 3'd1;
  localparam logic [2:0] ADVANCE_4    = 3'd2;
  localparam logic [2:0] ADVANCE_48   = 3'd3;
  localparam logic [2:0] ADVANCE_96   = 3'd4;

  // --------------------------------------------------------------------------
  // Generators and their groups
  // --------------------------------------------------------------------------

  logic                  plan_ptrs      [GENERATORS];
  logic                  plan_k4        [GENERATORS];
  logic                  plan_second    [GENERATORS];
  logic [2:0]            plan_port      [GENERATORS];
  logic [2:0]            plan_layers_m1 [GENERATORS];
  logic [USER_W-1:0]     plan_user      [GENERATORS];
  logic [SLOT_W-1:0]     plan_slot      [GENERATORS];
  logic [SYMBOL_W-1:0]   plan_symbol    [GENERATORS];
  logic [2:0]            layer          [GENERATORS];
  logic                  m_odd          [GENERATORS];
  logic [3:0]            near_bits      [GENERATORS];
  logic [1:0]            ptrs2_bits     [GENERATORS];
  logic [1:0]            ptrs4_bits     [GENERATORS];
  logic [GENERATORS-1:0] gold_advance;
  logic [2:0]            gold_select    [GENERATORS];

  for (genvar g = 0; g < GENERATORS; g++) begin : g_generator
    tororo_pilot_gold u_gold (
      .clk            (clk),
      .rst            (rst),
      .load           (load[g]),
      .c_init         (c_init),
      .distance       (distance),
      .busy           (jumping[g]),
      .advance        (gold_advance[g]),
      .advance_select (gold_select[g]),
      .near_bits      (near_bits[g]),
      .ptrs2_bits     (ptrs2_bits[g]),
      .ptrs4_bits     (ptrs4_bits[g])
    );
  end

  always_comb begin
    for (int g = 0; g < GENERATORS; g++) begin
      gold_advance[g] = beat_measured && head_generator == GENERATOR_W'(g);
    end
  end

  always_ff @(posedge clk) begin
    for (int g = 0; g < GENERATORS; g++) begin
      if (load[g]) begin
        plan_ptrs[g]      <= load_ptrs;
        plan_k4[g]        <= load_k4;
        plan_second[g]    <= load_second;
        plan_port[g]      <= load_port;
        plan_layers_m1[g] <= load_layers_m1;
        plan_user[g]      <= load_user;
        plan_slot[g]      <= load_slot;
        plan_symbol[g]    <= load_symbol;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Element references
  // --------------------------------------------------------------------------

  // Each generator steps its own layer and chooses its own advance, so the
  // head's generator index selects only the element references.
  logic       wrap_first   [GENERATORS];
  logic       wrap_second  [GENERATORS];
  logic [2:0] layer_second [GENERATORS];
  logic [2:0] layer_next   [GENERATORS];

  always_comb begin
    for (int g = 0; g < GENERATORS; g++) begin
      wrap_first[g]   = layer[g] == plan_layers_m1[g];
      layer_second[g] = wrap_first[g] ? '0 : layer[g] + 1'b1;
      wrap_second[g]  = layer_second[g] == plan_layers_m1[g];
      layer_next[g]   = wrap_second[g] ? '0 : layer_second[g] + 1'b1;
      if (plan_ptrs[g]) begin
        gold_select[g] = plan_k4[g] ? ADVANCE_96 : ADVANCE_48;
      end else if (wrap_first[g] && wrap_second[g]) begin
        gold_select[g] = ADVANCE_4;
      end else if (wrap_first[g] || wrap_second[g]) begin
        gold_select[g] = ADVANCE_2;
      end else begin
        gold_select[g] = ADVANCE_NONE;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int g = 0; g < GENERATORS; g++) begin
      if (load[g]) begin
        layer[g] <= '0;
        m_odd[g] <= distance[0];
      end else if (gold_advance[g]) begin
        layer[g] <= layer_next[g];
        m_odd[g] <= m_odd[g] ^ wrap_first[g] ^ wrap_second[g];
      end
    end
  end

  logic       head_ptrs;
  logic       head_k4;
  logic       head_second;
  logic [2:0] head_port;
  logic [2:0] head_layer;
  logic [2:0] head_layer_second;
  logic       head_wrap_first;
  logic       head_m_odd;
  logic [3:0] head_near;
  logic [1:0] head_ptrs2;
  logic [1:0] head_ptrs4;

  assign head_ptrs         = plan_ptrs[head_generator];
  assign head_k4           = plan_k4[head_generator];
  assign head_second       = plan_second[head_generator];
  assign head_port         = plan_port[head_generator];
  assign head_layer        = layer[head_generator];
  assign head_layer_second = layer_second[head_generator];
  assign head_wrap_first   = wrap_first[head_generator];
  assign head_m_odd        = m_odd[head_generator];
  assign head_near         = near_bits[head_generator];
  assign head_ptrs2        = ptrs2_bits[head_generator];
  assign head_ptrs4        = ptrs4_bits[head_generator];

  logic [2:0] port_first;
  logic [2:0] port_second;
  logic [1:0] sequence_first;
  logic [1:0] sequence_second;
  logic [1:0] cover_sign;
  logic [1:0] negate_a;
  logic [1:0] negate_b;

  always_comb begin
    port_first  = head_port + head_layer;
    port_second = head_port + head_layer_second;

    if (head_ptrs) begin
      sequence_first  = head_near[1:0];
      sequence_second = head_k4 ? head_ptrs4 : head_ptrs2;
      cover_sign      = 2'b00;
    end else begin
      sequence_first  = head_near[1:0];
      sequence_second = head_wrap_first ? head_near[3:2] : head_near[1:0];
      cover_sign[0]   = (head_m_odd & port_first[0]) ^ (head_second & port_first[2]);
      cover_sign[1]   = ((head_m_odd ^ head_wrap_first) & port_second[0]) ^ (head_second & port_second[2]);
    end

    negate_a = {sequence_second[0], sequence_first[0]} ^ cover_sign;
    negate_b = {sequence_second[1], sequence_first[1]} ^ cover_sign;
  end

  // --------------------------------------------------------------------------
  // Correlation
  // --------------------------------------------------------------------------

  logic                     corr_clk;
  logic                     token;
  logic                     s1_beat;
  logic                     s1_first;
  logic                     s1_close;
  logic                     s1_end;
  logic                     s1_pilotless;
  logic [USER_W-1:0]        s1_user;
  logic [SLOT_W-1:0]        s1_slot;
  logic [SYMBOL_W-1:0]      s1_symbol;
  logic [1:0]               s1_present;
  logic [ELEM_W-1:0]        s1_i_first  [2];
  logic [ELEM_W-1:0]        s1_i_second [2];
  logic [1:0]               s1_i_carry  [2];
  logic [ELEM_W-1:0]        s1_q_first  [2];
  logic [ELEM_W-1:0]        s1_q_second [2];
  logic [1:0]               s1_q_carry  [2];

  logic                     s2_beat;
  logic                     s2_first;
  logic                     s2_close;
  logic                     s2_end;
  logic                     s2_pilotless;
  logic [USER_W-1:0]        s2_user;
  logic [SLOT_W-1:0]        s2_slot;
  logic [SYMBOL_W-1:0]      s2_symbol;
  logic signed [TERM_W-1:0] s2_term_i [2];
  logic signed [TERM_W-1:0] s2_term_q [2];
  logic [1:0]               s2_present_count;
  logic                     entry_end;

  assign token = beat_measured || end_take;

  tororo_clock_gate u_corr_gate (
    .clk       (clk),
    .enable    (token || s1_beat || s1_end || s2_close || s2_end),
    .scan_en   (scan_en),
    .gated_clk (corr_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      s1_beat      <= 1'b0;
      s1_close     <= 1'b0;
      s1_end       <= 1'b0;
      s2_beat      <= 1'b0;
      s2_close     <= 1'b0;
      s2_end       <= 1'b0;
      store_valid  <= 1'b0;
      entry_end    <= 1'b0;
    end else begin
      s1_beat      <= beat_measured;
      s1_close     <= close_take;
      s1_end       <= end_take;
      s2_beat      <= s1_beat;
      s2_close     <= s1_close;
      s2_end       <= s1_end;
      store_valid  <= s2_close || s2_end;
      entry_end    <= s2_end;
    end
  end

  // Products with the conjugate reference (a - j b), a and b = +-1. Each
  // negation is split into an inversion ahead of the s1 register and a carry
  // added with the sum behind it, so the reference bits do not reach the adders.
  logic [ELEM_W-1:0] element_i [2];
  logic [ELEM_W-1:0] element_q [2];

  always_comb begin
    for (int e = 0; e < 2; e++) begin
      element_i[e] = head_data[32*e +: 16];
      element_q[e] = head_data[32*e+16 +: 16];
    end
  end

  always_ff @(posedge corr_clk) begin
    s1_first     <= beat_first;
    s1_pilotless <= end_pilotless;
    s1_present   <= head_present;
    if (end_take) begin
      s1_user   <= '0;
      s1_slot   <= end_slot_in;
      s1_symbol <= end_symbol_in;
    end else begin
      s1_user   <= plan_user[head_generator];
      s1_slot   <= plan_slot[head_generator];
      s1_symbol <= plan_symbol[head_generator];
    end
    for (int e = 0; e < 2; e++) begin
      if (head_present[e]) begin
        s1_i_first[e]  <= element_i[e] ^ {ELEM_W{negate_a[e]}};
        s1_i_second[e] <= element_q[e] ^ {ELEM_W{negate_b[e]}};
        s1_i_carry[e]  <= 2'(negate_a[e]) + 2'(negate_b[e]);
        s1_q_first[e]  <= element_q[e] ^ {ELEM_W{negate_a[e]}};
        s1_q_second[e] <= element_i[e] ^ {ELEM_W{!negate_b[e]}};
        s1_q_carry[e]  <= 2'(negate_a[e]) + 2'(!negate_b[e]);
      end else begin
        s1_i_first[e]  <= '0;
        s1_i_second[e] <= '0;
        s1_i_carry[e]  <= '0;
        s1_q_first[e]  <= '0;
        s1_q_second[e] <= '0;
        s1_q_carry[e]  <= '0;
      end
    end
  end

  logic signed [TERM_W-1:0] term_i [2];
  logic signed [TERM_W-1:0] term_q [2];

  always_comb begin
    for (int e = 0; e < 2; e++) begin
      term_i[e] = TERM_W'($signed(s1_i_first[e])) + TERM_W'($signed(s1_i_second[e])) + TERM_W'(s1_i_carry[e]);
      term_q[e] = TERM_W'($signed(s1_q_first[e])) + TERM_W'($signed(s1_q_second[e])) + TERM_W'(s1_q_carry[e]);
    end
  end

  always_ff @(posedge corr_clk) begin
    s2_first         <= s1_first;
    s2_pilotless     <= s1_pilotless;
    s2_user          <= s1_user;
    s2_slot          <= s1_slot;
    s2_symbol        <= s1_symbol;
    s2_term_i[0]     <= term_i[0];
    s2_term_i[1]     <= term_i[1];
    s2_term_q[0]     <= term_q[0];
    s2_term_q[1]     <= term_q[1];
    s2_present_count <= 2'(s1_present[0]) + 2'(s1_present[1]);
  end

  // --------------------------------------------------------------------------
  // Accumulation
  // --------------------------------------------------------------------------

  // The close travels with the group's last beat, so the vector is the
  // accumulator one cycle after that beat, and the first beat of the next
  // group starts from zero in that same cycle.
  logic signed [ACC_W-1:0] acc_i;
  logic signed [ACC_W-1:0] acc_q;
  logic [COUNT_W-1:0]      acc_count;
  logic signed [ACC_W-1:0] base_i;
  logic signed [ACC_W-1:0] base_q;
  logic [COUNT_W-1:0]      base_count;
  logic signed [ACC_W+1:0] sum_i;
  logic signed [ACC_W+1:0] sum_q;
  logic [COUNT_W:0]        sum_count;
  logic signed [ACC_W-1:0] sat_i;
  logic signed [ACC_W-1:0] sat_q;
  logic                    clip_i;
  logic                    clip_q;
  logic                    clip_count;
  logic                    acc_clk;

  localparam logic signed [ACC_W+1:0] ACC_MAX = {3'b000, {(ACC_W-1){1'b1}}};
  localparam logic signed [ACC_W+1:0] ACC_MIN = {3'b111, {(ACC_W-1){1'b0}}};

  always_comb begin
    base_i     = s2_first ? '0 : acc_i;
    base_q     = s2_first ? '0 : acc_q;
    base_count = s2_first ? '0 : acc_count;
    sum_i      = (ACC_W+2)'(base_i) + (ACC_W+2)'(s2_term_i[0]) + (ACC_W+2)'(s2_term_i[1]);
    sum_q      = (ACC_W+2)'(base_q) + (ACC_W+2)'(s2_term_q[0]) + (ACC_W+2)'(s2_term_q[1]);
    sum_count  = (COUNT_W+1)'(base_count) + (COUNT_W+1)'(s2_present_count);
    clip_i     = sum_i > ACC_MAX || sum_i < ACC_MIN;
    clip_q     = sum_q > ACC_MAX || sum_q < ACC_MIN;
    clip_count = sum_count[COUNT_W];
    sat_i      = clip_i ? (sum_i[ACC_W+1] ? ACC_W'(ACC_MIN) : ACC_W'(ACC_MAX)) : ACC_W'(sum_i);
    sat_q      = clip_q ? (sum_q[ACC_W+1] ? ACC_W'(ACC_MIN) : ACC_W'(ACC_MAX)) : ACC_W'(sum_q);
  end

  tororo_clock_gate u_acc_gate (
    .clk       (clk),
    .enable    (s2_beat),
    .scan_en   (scan_en),
    .gated_clk (acc_clk)
  );

  always_ff @(posedge acc_clk) begin
    if (s2_beat) begin
      acc_i     <= sat_i;
      acc_q     <= sat_q;
      acc_count <= clip_count ? '1 : sum_count[COUNT_W-1:0];
    end
  end

  assign saturated = s2_beat && (clip_i || clip_q || clip_count);

  // --------------------------------------------------------------------------
  // Store entry
  // --------------------------------------------------------------------------

  // The sums of a symbol-end entry are forced to zero, since the accumulators
  // still hold the group before.
  logic                entry_pilotless;
  logic [USER_W-1:0]   entry_user;
  logic [SLOT_W-1:0]   entry_slot;
  logic [SYMBOL_W-1:0] entry_symbol;

  always_ff @(posedge corr_clk) begin
    entry_pilotless <= s2_pilotless;
    entry_user      <= s2_user;
    entry_slot      <= s2_slot;
    entry_symbol    <= s2_symbol;
  end

  assign store_entry.symbol_end = entry_end;
  assign store_entry.pilotless  = entry_end && entry_pilotless;
  assign store_entry.user       = entry_user;
  assign store_entry.slot       = entry_slot;
  assign store_entry.symbol     = entry_symbol;
  assign store_entry.sum_i      = entry_end ? '0 : acc_i;
  assign store_entry.sum_q      = entry_end ? '0 : acc_q;
  assign store_entry.count      = entry_end ? '0 : acc_count;

endmodule
