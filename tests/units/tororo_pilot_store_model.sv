// ============================================================================
// tororo_pilot_store_model.sv : behavioural measurement store for unit benches
// ============================================================================

`timescale 1ns/1ps

module tororo_pilot_store_model
  import tororo_pkg::*;
#(
  parameter int DEPTH = 32
) (
  input  logic         clk,
  input  logic         rst,

  // Estimator side
  input  logic         store_valid,
  input  store_entry_t store_entry,
  output logic         store_credit,
  output logic         store_hold,
  output logic         store_saturated,
  output logic         store_end_opened,

  // Bench side, in estimator order, with phase and magnitude formed. Taking
  // the end of a symbol without pilots stands for the opening of its sweep.
  output logic         meas_valid,
  output meas_entry_t  meas_entry,
  output logic         meas_pilotless,
  input  logic         meas_pop
);

  // --------------------------------------------------------------------------
  // Settings
  // --------------------------------------------------------------------------

  // An entry leaves the buffer, giving its credit back, no earlier than
  // min_wait cycles after it arrived, in a cycle drawn at release_percent,
  // and only while the output queue has room. hold drives store_hold.
  int seed            = 1;
  int min_wait        = 2;
  int release_percent = 100;
  bit hold            = 1'b0;
  int faults          = 0;
  int entries_in      = 0;
  int most_buffered   = 0;

  longint unsigned random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic longint unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state;
  endfunction

  function automatic void reseed(int value);
    seed         = value;
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (longint'(value) * 64'hD1B5_4A32_D192_ED03);
    repeat (4) void'(next_random());
  endfunction

  // --------------------------------------------------------------------------
  // Reference vectoring, pilot chapter section 5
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

  function automatic meas_entry_t vector(store_entry_t entry, output bit saturated);
    meas_entry_t result;
    longint      sum_i;
    longint      sum_q;
    longint      x;
    longint      y;
    longint      z;
    longint      x_next;
    longint      magnitude_full;
    int          shift;

    result            = '0;
    result.symbol_end = entry.symbol_end;
    result.user       = entry.user;
    result.slot       = entry.slot;
    result.symbol     = entry.symbol;
    saturated         = 1'b0;
    if (entry.symbol_end)
      return result;

    sum_i = longint'($signed(entry.sum_i));
    sum_q = longint'($signed(entry.sum_q));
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

    magnitude_full   = x <<< shift;
    saturated        = magnitude_full >= (64'sd1 <<< MAG_W);
    result.phase     = PHASE_W'(z & PHASE_MASK);
    result.magnitude = saturated ? {MAG_W{1'b1}} : MAG_W'(magnitude_full);
    result.count     = entry.count;
    return result;
  endfunction

  // --------------------------------------------------------------------------
  // Buffer and output queue
  // --------------------------------------------------------------------------

  store_entry_t buffer     [$];
  longint       arrived    [$];
  meas_entry_t  out_queue  [$];
  bit           out_pilotless [$];
  longint       cycle = 0;

  assign store_hold = hold;

  always @(posedge clk) begin
    cycle++;
    if (rst) begin
      buffer.delete();
      arrived.delete();
      out_queue.delete();
      out_pilotless.delete();
      store_credit     <= 1'b0;
      store_saturated  <= 1'b0;
      store_end_opened <= 1'b0;
      meas_valid       <= 1'b0;
      meas_entry       <= '0;
      meas_pilotless   <= 1'b0;
    end else begin
      bit leave;
      bit saturated;

      store_end_opened <= 1'b0;
      if (meas_pop && meas_valid) begin
        void'(out_queue.pop_front());
        store_end_opened <= out_pilotless.pop_front();
      end

      if (store_valid) begin
        entries_in++;
        if (buffer.size() >= STORE_PLACES) begin
          faults++;
          $display("UNIT FAIL store model cycle %0d: entry (end %0b user %0d) with all %0d places taken",
                   cycle, store_entry.symbol_end, store_entry.user, STORE_PLACES);
        end
        if (store_entry.pilotless && !store_entry.symbol_end) begin
          faults++;
          $display("UNIT FAIL store model cycle %0d: pilotless set on the entry of user %0d",
                   cycle, store_entry.user);
        end
        buffer.push_back(store_entry);
        arrived.push_back(cycle);
        if (buffer.size() > most_buffered)
          most_buffered = buffer.size();
      end

      leave = buffer.size() != 0 && cycle - arrived[0] >= longint'(min_wait)
             && out_queue.size() < DEPTH && int'(next_random() % 100) < release_percent;
      store_credit    <= leave;
      store_saturated <= 1'b0;
      if (leave) begin
        out_pilotless.push_back(buffer[0].pilotless);
        out_queue.push_back(vector(buffer.pop_front(), saturated));
        void'(arrived.pop_front());
        store_saturated <= saturated;
      end

      meas_valid     <= out_queue.size() != 0;
      meas_entry     <= out_queue.size() != 0 ? out_queue[0] : '0;
      meas_pilotless <= out_queue.size() != 0 && out_pilotless[0];
    end
  end

endmodule
