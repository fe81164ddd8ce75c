// ============================================================================
// tororo_pilot_fifo.sv : measurement FIFO with reserved entries
// ============================================================================

module tororo_pilot_fifo
  import tororo_pkg::*;
#(
  parameter int DEPTH   = 32,
  parameter int INDEX_W = $clog2(DEPTH)
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,

  input  logic                reserve,
  output logic                space_if_reserve,
  output logic                space_if_idle,

  input  logic                tag_write,
  output logic [INDEX_W-1:0]  tag_index,
  input  logic                tag_symbol_end,
  input  logic [USER_W-1:0]   tag_user,
  input  logic [SLOT_W-1:0]   tag_slot,
  input  logic [SYMBOL_W-1:0] tag_symbol,
  input  logic [COUNT_W-1:0]  tag_count,

  input  logic                result_write,
  input  logic [INDEX_W-1:0]  result_index,
  input  logic [PHASE_W-1:0]  result_phase,
  input  logic [MAG_W-1:0]    result_magnitude,

  output logic                meas_valid,
  output meas_entry_t         meas_entry,
  input  logic                meas_pop
);

  // --------------------------------------------------------------------------
  // Pointers and occupancy
  // --------------------------------------------------------------------------

  // An entry is reserved when its take is made, so the occupancy counts every
  // vector on its way to the FIFO as well as the stored entries. It falls only
  // when the head register is popped. Tags arrive in reservation order, so the
  // tag pointer trails the reserve pointer.
  logic [INDEX_W-1:0] reserve_pointer;
  logic [INDEX_W-1:0] tag_pointer;
  logic [INDEX_W-1:0] read_pointer;
  logic [INDEX_W:0]   occupancy;
  logic               at_depth;
  logic               below_depth;
  logic [DEPTH-1:0]   done;
  logic               pop;
  logic               load;

  assign pop       = meas_pop && meas_valid;
  assign load      = done[read_pointer] && (!meas_valid || meas_pop);
  assign tag_index = tag_pointer;

  // Space after this cycle, with and without a reservation
  assign at_depth         = occupancy == (INDEX_W+1)'(DEPTH);
  assign below_depth      = occupancy == (INDEX_W+1)'(DEPTH - 1);
  assign space_if_idle    = !at_depth || pop;
  assign space_if_reserve = !at_depth && !(below_depth && !pop);

  always_ff @(posedge clk) begin
    if (rst) begin
      reserve_pointer <= '0;
      tag_pointer     <= '0;
      read_pointer    <= '0;
      occupancy       <= '0;
    end else begin
      if (reserve) begin
        reserve_pointer <= reserve_pointer + 1'b1;
      end
      if (tag_write) begin
        tag_pointer <= tag_pointer + 1'b1;
      end
      if (load) begin
        read_pointer <= read_pointer + 1'b1;
      end
      if (reserve) begin
        occupancy <= occupancy + 1'b1 - (INDEX_W+1)'(pop);
      end else begin
        occupancy <= occupancy - (INDEX_W+1)'(pop);
      end
    end
  end

  a_no_overflow:  assert property (@(posedge clk) disable iff (rst) reserve |-> !at_depth);
  a_no_underflow: assert property (@(posedge clk) disable iff (rst) meas_pop |-> meas_valid);
  a_tag_reserved: assert property (@(posedge clk) disable iff (rst) tag_write |-> tag_pointer != reserve_pointer || at_depth);
  a_result_once:  assert property (@(posedge clk) disable iff (rst) result_write |-> !done[result_index]);

  always_ff @(posedge clk) begin
    if (rst) begin
      done <= '0;
    end else begin
      for (int entry = 0; entry < DEPTH; entry++) begin
        if (load && read_pointer == INDEX_W'(entry)) begin
          done[entry] <= 1'b0;
        end
        if (tag_write && tag_symbol_end && tag_pointer == INDEX_W'(entry)) begin
          done[entry] <= 1'b1;
        end
        if (result_write && result_index == INDEX_W'(entry)) begin
          done[entry] <= 1'b1;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Storage
  // --------------------------------------------------------------------------

  logic                symbol_end [DEPTH];
  logic [USER_W-1:0]   user       [DEPTH];
  logic [SLOT_W-1:0]   slot       [DEPTH];
  logic [SYMBOL_W-1:0] symbol     [DEPTH];
  logic [COUNT_W-1:0]  count      [DEPTH];
  logic [PHASE_W-1:0]  phase      [DEPTH];
  logic [MAG_W-1:0]    magnitude  [DEPTH];

  // Each entry has its own pair of clock gates, one for the tags and one for
  // the result, in place of enable multiplexers on every bit.
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic                tag_clk;
    logic                result_clk;
    logic                stored_symbol_end;
    logic [USER_W-1:0]   stored_user;
    logic [SLOT_W-1:0]   stored_slot;
    logic [SYMBOL_W-1:0] stored_symbol;
    logic [COUNT_W-1:0]  stored_count;
    logic [PHASE_W-1:0]  stored_phase;
    logic [MAG_W-1:0]    stored_magnitude;

    tororo_clock_gate u_tag_gate (
      .clk       (clk),
      .enable    (tag_write && tag_pointer == INDEX_W'(entry)),
      .scan_en   (scan_en),
      .gated_clk (tag_clk)
    );

    tororo_clock_gate u_result_gate (
      .clk       (clk),
      .enable    (result_write && result_index == INDEX_W'(entry)),
      .scan_en   (scan_en),
      .gated_clk (result_clk)
    );

    always_ff @(posedge tag_clk) begin
      stored_symbol_end <= tag_symbol_end;
      stored_user       <= tag_user;
      stored_slot       <= tag_slot;
      stored_symbol     <= tag_symbol;
      stored_count      <= tag_count;
    end

    always_ff @(posedge result_clk) begin
      stored_phase     <= result_phase;
      stored_magnitude <= result_magnitude;
    end

    assign symbol_end[entry] = stored_symbol_end;
    assign user[entry]       = stored_user;
    assign slot[entry]       = stored_slot;
    assign symbol[entry]     = stored_symbol;
    assign count[entry]      = stored_count;
    assign phase[entry]      = stored_phase;
    assign magnitude[entry]  = stored_magnitude;
  end

  // --------------------------------------------------------------------------
  // Head register
  // --------------------------------------------------------------------------

  logic head_clk;

  tororo_clock_gate u_head_gate (
    .clk       (clk),
    .enable    (load),
    .scan_en   (scan_en),
    .gated_clk (head_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      meas_valid <= 1'b0;
    end else if (load) begin
      meas_valid <= 1'b1;
    end else if (pop) begin
      meas_valid <= 1'b0;
    end
  end

  // A symbol-end entry never gets a result write, so its phase and magnitude
  // are zeroed here to keep stale or unknown values away from the engine.
  always_ff @(posedge head_clk) begin
    meas_entry.symbol_end <= symbol_end[read_pointer];
    meas_entry.user       <= user[read_pointer];
    meas_entry.slot       <= slot[read_pointer];
    meas_entry.symbol     <= symbol[read_pointer];
    meas_entry.phase      <= symbol_end[read_pointer] ? '0 : phase[read_pointer];
    meas_entry.magnitude  <= symbol_end[read_pointer] ? '0 : magnitude[read_pointer];
    meas_entry.count      <= count[read_pointer];
  end

endmodule
