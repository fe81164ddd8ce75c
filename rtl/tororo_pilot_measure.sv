// ============================================================================
// tororo_pilot_measure.sv : pilot CORDIC units, places and measurement FIFO
// ============================================================================

module tororo_pilot_measure
  import tororo_pkg::*;
(
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,

  output logic                close_ready,
  output logic                end_ready,
  input  logic                close_take,
  input  logic                end_take,

  input  logic                vector_valid,
  input  logic [31:0]         vector_i,
  input  logic [31:0]         vector_q,
  input  logic [COUNT_W-1:0]  vector_count,
  input  logic [USER_W-1:0]   vector_user,
  input  logic [SLOT_W-1:0]   vector_slot,
  input  logic [SYMBOL_W-1:0] vector_symbol,

  input  logic                end_valid,
  input  logic [SLOT_W-1:0]   end_slot,
  input  logic [SYMBOL_W-1:0] end_symbol,

  output logic                meas_valid,
  output meas_entry_t         meas_entry,
  input  logic                meas_pop,

  output logic                magnitude_saturated
);

  // --------------------------------------------------------------------------
  // Sizes
  // --------------------------------------------------------------------------

  localparam int UNITS      = 3;
  localparam int PLACES     = 2;
  localparam int FIFO_DEPTH = 32;
  localparam int INDEX_W    = $clog2(FIFO_DEPTH);
  localparam int NORM_W     = 24;

  // --------------------------------------------------------------------------
  // Turns and places
  // --------------------------------------------------------------------------

  // Closes and vectors each go round the units in the same order, and vectors
  // arrive in take order, so each side keeps its own one-hot turn.
  logic [UNITS-1:0] take_turn;
  logic [UNITS-1:0] take_turn_next;
  logic [UNITS-1:0] vector_turn;
  logic [UNITS-1:0] following_turn;
  logic [1:0]       places      [UNITS];
  logic [1:0]       places_next [UNITS];
  logic [UNITS-1:0] unit_full;
  logic [UNITS-1:0] unit_result;

  assign following_turn = {take_turn[UNITS-2:0], take_turn[UNITS-1]};
  assign take_turn_next = close_take ? following_turn : take_turn;

  // A unit stays full when it is full now and delivers nothing. A take never
  // goes to the unit that has the next turn, so it does not enter this.
  always_comb begin
    for (int unit = 0; unit < UNITS; unit++) begin
      places_next[unit] = places[unit] + 2'(close_take && take_turn[unit]) - 2'(unit_result[unit]);
      unit_full[unit]   = places[unit] == 2'(PLACES) && !unit_result[unit];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      take_turn   <= UNITS'(1);
      vector_turn <= UNITS'(1);
      for (int unit = 0; unit < UNITS; unit++) begin
        places[unit] <= '0;
      end
    end else begin
      take_turn <= take_turn_next;
      if (vector_valid) begin
        vector_turn <= {vector_turn[UNITS-2:0], vector_turn[UNITS-1]};
      end
      for (int unit = 0; unit < UNITS; unit++) begin
        places[unit] <= places_next[unit];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Ready flags
  // --------------------------------------------------------------------------

  // Both flags are formed from the state after this cycle's takes, pops and
  // results, so a take in every cycle never overfills a unit or the FIFO. The
  // takes only select between outcomes prepared from registers, because they
  // arrive late from the beat queue.
  logic space_if_reserve;
  logic space_if_idle;
  logic place_if_close;
  logic place_if_idle;

  assign place_if_close = (following_turn & ~unit_full) != '0;
  assign place_if_idle  = (take_turn & ~unit_full) != '0;

  always_ff @(posedge clk) begin
    if (rst) begin
      close_ready <= 1'b0;
      end_ready   <= 1'b0;
    end else if (close_take) begin
      close_ready <= space_if_reserve && place_if_close;
      end_ready   <= space_if_reserve;
    end else if (end_take) begin
      close_ready <= space_if_reserve && place_if_idle;
      end_ready   <= space_if_reserve;
    end else begin
      close_ready <= space_if_idle && place_if_idle;
      end_ready   <= space_if_idle;
    end
  end

  a_close_ready: assert property (@(posedge clk) disable iff (rst) close_take |-> close_ready);
  a_end_ready:   assert property (@(posedge clk) disable iff (rst) end_take |-> end_ready);
  a_one_take:    assert property (@(posedge clk) disable iff (rst) !(close_take && end_take));
  a_one_write:   assert property (@(posedge clk) disable iff (rst) !(vector_valid && end_valid));
  a_one_result:  assert property (@(posedge clk) disable iff (rst) $onehot0(unit_result));

  // --------------------------------------------------------------------------
  // Normalization
  // --------------------------------------------------------------------------

  // Both sums are shifted right by the smallest amount (0 to 8) that brings
  // them into 24 signed bits, and the magnitude is shifted back at the end.
  logic [3:0]        shift;
  logic [NORM_W-1:0] norm_i;
  logic [NORM_W-1:0] norm_q;

  function automatic logic fits(input logic [31:0] value, input int amount);
    logic [31:0] upper;
    upper = value >> (NORM_W - 1 + amount);
    return (upper == '0) || (upper == ({32{1'b1}} >> (NORM_W - 1 + amount)));
  endfunction

  always_comb begin
    shift = 4'd8;
    for (int amount = 7; amount >= 0; amount--) begin
      if (fits(vector_i, amount) && fits(vector_q, amount)) begin
        shift = 4'(amount);
      end
    end
  end

  assign norm_i = NORM_W'($signed(vector_i) >>> shift);
  assign norm_q = NORM_W'($signed(vector_q) >>> shift);

  // --------------------------------------------------------------------------
  // CORDIC units
  // --------------------------------------------------------------------------

  logic [INDEX_W-1:0] tag_index;
  logic [INDEX_W-1:0] unit_index     [UNITS];
  logic [PHASE_W-1:0] unit_phase     [UNITS];
  logic [MAG_W-1:0]   unit_magnitude [UNITS];
  logic [UNITS-1:0]   unit_saturated;

  for (genvar unit = 0; unit < UNITS; unit++) begin : g_unit
    tororo_pilot_cordic #(
      .INDEX_W (INDEX_W)
    ) u_cordic (
      .clk           (clk),
      .rst           (rst),
      .scan_en       (scan_en),
      .in_valid      (vector_valid && vector_turn[unit]),
      .in_i          (norm_i),
      .in_q          (norm_q),
      .in_shift      (shift),
      .in_index      (tag_index),
      .out_valid     (unit_result[unit]),
      .out_index     (unit_index[unit]),
      .out_phase     (unit_phase[unit]),
      .out_magnitude (unit_magnitude[unit]),
      .out_saturated (unit_saturated[unit])
    );
  end

  // --------------------------------------------------------------------------
  // Result register
  // --------------------------------------------------------------------------

  // Vectors arrive one a cycle in take order and each unit spends 24 cycles
  // on a vector, so the units start and finish in take order, never two in
  // one cycle, and a single result port serves all three.
  logic [INDEX_W-1:0] select_index;
  logic [PHASE_W-1:0] select_phase;
  logic [MAG_W-1:0]   select_magnitude;
  logic               select_saturated;

  always_comb begin
    select_index     = '0;
    select_phase     = '0;
    select_magnitude = '0;
    select_saturated = 1'b0;
    for (int unit = 0; unit < UNITS; unit++) begin
      select_index     |= unit_result[unit] ? unit_index[unit] : '0;
      select_phase     |= unit_result[unit] ? unit_phase[unit] : '0;
      select_magnitude |= unit_result[unit] ? unit_magnitude[unit] : '0;
      select_saturated |= unit_result[unit] && unit_saturated[unit];
    end
  end

  // The result is registered once ahead of the FIFO, because its write fans
  // out to every entry. The place is given back as the unit delivers, and the
  // entry stays reserved until the head is popped.
  logic               result_clk;
  logic               result_write;
  logic [INDEX_W-1:0] result_index;
  logic [PHASE_W-1:0] result_phase;
  logic [MAG_W-1:0]   result_magnitude;

  tororo_clock_gate u_result_gate (
    .clk       (clk),
    .enable    (unit_result != '0),
    .scan_en   (scan_en),
    .gated_clk (result_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      result_write        <= 1'b0;
      magnitude_saturated <= 1'b0;
    end else begin
      result_write        <= unit_result != '0;
      magnitude_saturated <= select_saturated;
    end
  end

  always_ff @(posedge result_clk) begin
    result_index     <= select_index;
    result_phase     <= select_phase;
    result_magnitude <= select_magnitude;
  end

  // --------------------------------------------------------------------------
  // Measurement FIFO
  // --------------------------------------------------------------------------

  tororo_pilot_fifo #(
    .DEPTH (FIFO_DEPTH)
  ) u_fifo (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .reserve          (close_take || end_take),
    .space_if_reserve (space_if_reserve),
    .space_if_idle    (space_if_idle),
    .tag_write        (vector_valid || end_valid),
    .tag_index        (tag_index),
    .tag_symbol_end   (end_valid),
    .tag_user         (end_valid ? '0 : vector_user),
    .tag_slot         (end_valid ? end_slot : vector_slot),
    .tag_symbol       (end_valid ? end_symbol : vector_symbol),
    .tag_count        (end_valid ? '0 : vector_count),
    .result_write     (result_write),
    .result_index     (result_index),
    .result_phase     (result_phase),
    .result_magnitude (result_magnitude),
    .meas_valid       (meas_valid),
    .meas_entry       (meas_entry),
    .meas_pop         (meas_pop)
  );

  // --------------------------------------------------------------------------
  // Take and write order checks
  // --------------------------------------------------------------------------

`ifndef SYNTHESIS
  // Bookkeeping for the checks only: vectors still due at each unit, symbol-end
  // tags still due, and the kind of every reserved entry.
  logic [1:0]            vectors_due [UNITS];
  logic [INDEX_W:0]      ends_due;
  logic [INDEX_W-1:0]    kind_pointer;
  logic [FIFO_DEPTH-1:0] reserved_end;

  always_ff @(posedge clk) begin
    if (rst) begin
      ends_due     <= '0;
      kind_pointer <= '0;
      reserved_end <= '0;
      for (int unit = 0; unit < UNITS; unit++) begin
        vectors_due[unit] <= '0;
      end
    end else begin
      for (int unit = 0; unit < UNITS; unit++) begin
        vectors_due[unit] <= vectors_due[unit] + 2'(close_take && take_turn[unit]) - 2'(vector_valid && vector_turn[unit]);
      end
      ends_due <= ends_due + (INDEX_W+1)'(end_take) - (INDEX_W+1)'(end_valid);
      if (close_take || end_take) begin
        kind_pointer               <= kind_pointer + 1'b1;
        reserved_end[kind_pointer] <= end_take;
      end
    end
  end

  for (genvar unit = 0; unit < UNITS; unit++) begin : g_check
    a_vector_due: assert property (@(posedge clk) disable iff (rst) vector_valid && vector_turn[unit] |-> vectors_due[unit] != '0);
    a_place_held: assert property (@(posedge clk) disable iff (rst) places[unit] <= 2'(PLACES));
  end

  a_end_due:      assert property (@(posedge clk) disable iff (rst) end_valid |-> ends_due != '0);
  a_vector_order: assert property (@(posedge clk) disable iff (rst) vector_valid |-> !reserved_end[tag_index]);
  a_end_order:    assert property (@(posedge clk) disable iff (rst) end_valid |-> reserved_end[tag_index]);
`endif

endmodule
