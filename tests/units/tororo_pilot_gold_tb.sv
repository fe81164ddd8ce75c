// ============================================================================
// tororo_pilot_gold_tb.sv : unit testbench of the jump-ahead Gold generator
// ============================================================================

`timescale 1ns/1ps

module tororo_pilot_gold_tb;

  // --------------------------------------------------------------------------
  // Sequence sizes, TS 38.211 section 5.2.1
  // --------------------------------------------------------------------------

  localparam int NC          = 1600;
  localparam int M0_LIMIT    = 4096 - 800;
  localparam int BITS        = 65536;
  localparam int LOAD_CYCLES = 2;

  // Advance selects of the generator port
  localparam logic [2:0] ADVANCE_NONE = 3'd0;
  localparam logic [2:0] ADVANCE_2    = 3'd1;
  localparam logic [2:0] ADVANCE_4    = 3'd2;
  localparam logic [2:0] ADVANCE_48   = 3'd3;
  localparam logic [2:0] ADVANCE_96   = 3'd4;

  // --------------------------------------------------------------------------
  // Device under test
  // --------------------------------------------------------------------------

  logic        clk = 1'b0;
  logic        rst;
  logic        load;
  logic [30:0] c_init;
  logic [11:0] distance;
  logic        busy;
  logic        advance;
  logic [2:0]  advance_select;
  logic [3:0]  near_bits;
  logic [1:0]  ptrs2_bits;
  logic [1:0]  ptrs4_bits;

  always #0.5 clk = ~clk;

  tororo_pilot_gold dut (
    .clk            (clk),
    .rst            (rst),
    .load           (load),
    .c_init         (c_init),
    .distance       (distance),
    .busy           (busy),
    .advance        (advance),
    .advance_select (advance_select),
    .near_bits      (near_bits),
    .ptrs2_bits     (ptrs2_bits),
    .ptrs4_bits     (ptrs4_bits)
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

  function automatic bit chance(int percent);
    return below(100) < percent;
  endfunction

  // --------------------------------------------------------------------------
  // Bit-serial reference
  // --------------------------------------------------------------------------

  bit x1 [BITS];
  bit x2 [BITS];
  int x2_length;
  logic [30:0] x2_value;

  task automatic make_x1();
    for (int n = 0; n < 31; n++)
      x1[n] = n == 0;
    for (int n = 0; n + 31 < BITS; n++)
      x1[n + 31] = x1[n + 3] ^ x1[n];
  endtask

  task automatic make_x2(logic [30:0] value, int length);
    if (length > BITS)
      $fatal(1, "reference sequence of %0d bits does not fit", length);
    for (int n = 0; n < 31; n++)
      x2[n] = value[n];
    for (int n = 0; n + 31 < length; n++)
      x2[n + 31] = x2[n + 3] ^ x2[n + 2] ^ x2[n + 1] ^ x2[n];
    x2_length = length;
    x2_value  = value;
  endtask

  // Bit n of x1 + x2; the window at position p holds bits p to p + 30.
  function automatic bit sum_bit(int n);
    if (n >= x2_length)
      $fatal(1, "reference sequence too short");
    return x1[n] ^ x2[n];
  endfunction

  function automatic int largest_digit(int value);
    int largest;

    largest = 0;
    for (int d = 0; d < 4; d++)
      if (((value >> (3 * d)) & 7) > largest)
        largest = (value >> (3 * d)) & 7;
    return largest;
  endfunction

  function automatic int step_of(logic [2:0] select);
    case (select)
      ADVANCE_2:  return 2;
      ADVANCE_4:  return 4;
      ADVANCE_48: return 48;
      ADVANCE_96: return 96;
      default:    return 0;
    endcase
  endfunction

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  int seed;
  int cycle;
  int errors;
  int groups;
  int beats;
  int longest_setup [8];

  task automatic fail(string message);
    errors++;
    $display("UNIT FAIL cycle %0d: %s", cycle, message);
    if (errors >= 20) begin
      $display("UNIT FAIL tororo_pilot_gold seed %0d, stopped after %0d errors", seed, errors);
      $finish;
    end
  endtask

  task automatic tick();
    @(negedge clk);
    cycle++;
  endtask

  // Outputs at window position p (in bits of x1 and x2)
  task automatic check_window(int position, string where);
    logic [3:0] near_expected;
    logic [1:0] ptrs2_expected;
    logic [1:0] ptrs4_expected;

    for (int k = 0; k < 4; k++)
      near_expected[k] = sum_bit(position + k);
    for (int k = 0; k < 2; k++) begin
      ptrs2_expected[k] = sum_bit(position + 24 + k);
      ptrs4_expected[k] = sum_bit(position + 48 + k);
    end
    if (near_bits !== near_expected || ptrs2_bits !== ptrs2_expected || ptrs4_bits !== ptrs4_expected)
      fail($sformatf("%s, c_init %08h, at c(%0d): near %04b ptrs2 %02b ptrs4 %02b, expected %04b %02b %02b",
                     where, x2_value, position - NC, near_bits, ptrs2_bits, ptrs4_bits,
                     near_expected, ptrs2_expected, ptrs4_expected));
  endtask

  // One group: load c_init, jump to m0, then step through the beats. A beat
  // may follow an idle cycle, in which the window must hold. The load comes
  // in the cycle after the last beat of the group before.
  task automatic run_group(logic [30:0] value, int m0, int steps, int step_kind, int idle_percent);
    int jump;
    int position;
    int waited;

    jump = 800 + m0;
    make_x2(value, 2 * jump + (step_kind == 2 ? 4 : 96) * steps + 128);

    if (busy !== 1'b0)
      fail("busy high before a load");
    load           <= 1'b1;
    c_init         <= value;
    distance       <= 12'(jump);
    advance        <= 1'b0;
    advance_select <= ADVANCE_NONE;
    tick();
    load <= 1'b0;

    // The jump takes as many cycles as the largest octal digit of D.
    waited = 1;
    while (busy === 1'b1 && waited <= 12) begin
      tick();
      waited++;
    end
    if (busy !== 1'b0)
      fail($sformatf("busy still high %0d cycles after the load of m0 = %0d", waited, m0));
    if (waited > largest_digit(jump) + LOAD_CYCLES)
      fail($sformatf("m0 = %0d (D = %04o) took %0d cycles to load and jump, more than J + 2 = %0d",
                     m0, jump, waited, largest_digit(jump) + LOAD_CYCLES));
    if (waited > longest_setup[largest_digit(jump)])
      longest_setup[largest_digit(jump)] = waited;

    position = 2 * jump;
    check_window(position, $sformatf("first beat of m0 = %0d", m0));
    c_init   <= 31'(next_random());
    distance <= 12'(next_random());

    for (int n = 0; n < steps; n++) begin
      logic [2:0] select;

      case (step_kind)
        0:       select = 3'(below(5));
        1:       select = ADVANCE_96;
        default: select = chance(50) ? ADVANCE_2 : ADVANCE_4;
      endcase
      if (chance(idle_percent)) begin
        advance        <= 1'b0;
        advance_select <= 3'(below(5));
        tick();
        check_window(position, "idle cycle");
      end
      advance        <= 1'b1;
      advance_select <= select;
      tick();
      position += step_of(select);
      advance <= 1'b0;
      check_window(position, $sformatf("beat %0d after a step of %0d", n, step_of(select)));
      beats++;
    end
    advance_select <= ADVANCE_NONE;
    groups++;
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  initial begin
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    random_state ^= word_t'(seed) * 64'hD1B5_4A32_D192_ED03;
    repeat (4) void'(next_random());

    errors         = 0;
    cycle          = 0;
    groups         = 0;
    beats          = 0;
    rst            = 1'b1;
    load           = 1'b0;
    c_init         = '0;
    distance       = '0;
    advance        = 1'b0;
    advance_select = ADVANCE_NONE;
    for (int j = 0; j < 8; j++)
      longest_setup[j] = 0;
    make_x1();
    repeat (3) tick();
    rst <= 1'b0;

    // Every m0, random c_init, every kind of step
    for (int m0 = 0; m0 < M0_LIMIT; m0++) begin
      if (chance(30))
        repeat (1 + below(3)) tick();
      run_group(31'(next_random()), m0, 6, 0, 20);
    end

    // c_init corners
    run_group(31'h0000_0000, below(M0_LIMIT), 40, 0, 10);
    run_group(31'h7FFF_FFFF, below(M0_LIMIT), 40, 0, 10);
    for (int b = 0; b < 31; b++)
      run_group(31'(1) << b, below(M0_LIMIT), 20, 0, 10);

    // c_init of real groups, TS 38.211 section 6.4.1.1.1.1
    for (int n = 0; n < 200; n++) begin
      longint n_id;
      longint slot;
      longint symbol;
      longint product;

      n_id    = below(65536);
      slot    = below(20);
      symbol  = below(14);
      product = (64'sd1 <<< 17) * (14 * slot + symbol + 1) * (2 * n_id + 1) + 2 * n_id + below(2);
      run_group(31'(product), below(M0_LIMIT), 20, 0, 10);
    end

    // Long groups: PT-RS at K = 4 across the band, and DM-RS steps
    for (int n = 0; n < 4; n++)
      run_group(31'(next_random()), below(M0_LIMIT), 400, 1, 5);
    for (int n = 0; n < 4; n++)
      run_group(31'(next_random()), below(M0_LIMIT), 2000, 2, 5);

    // Reset in the middle of a jump and of a stream
    for (int n = 0; n < 50; n++) begin
      tick();
      load     <= 1'b1;
      c_init   <= 31'(next_random());
      distance <= 12'(800 + below(M0_LIMIT));
      tick();
      load <= 1'b0;
      repeat (below(12)) begin
        advance        <= chance(50);
        advance_select <= 3'(below(5));
        tick();
      end
      advance <= 1'b0;
      rst     <= 1'b1;
      repeat (1 + below(3)) tick();
      rst <= 1'b0;
      run_group(31'(next_random()), below(M0_LIMIT), 10, 0, 10);
    end

    for (int j = 2; j < 8; j++)
      $display("UNIT GOLD J = %0d: load and jump in %0d cycles at most", j, longest_setup[j]);
    if (errors == 0)
      $display("UNIT PASS tororo_pilot_gold seed %0d, %0d groups, %0d beats, %0d cycles",
               seed, groups, beats, cycle);
    else
      $display("UNIT FAIL tororo_pilot_gold seed %0d, %0d errors", seed, errors);
    $finish;
  end

endmodule
