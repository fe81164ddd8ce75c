// ============================================================================
// tororo_pilot_fifo.sv : measurement FIFO with reserved entries
// ============================================================================

module tororo_pilot_fifo
  import tororo_pkg::*;
#(
  parameter int DEPTH   = 16,
  parameter int INDEX_W = $clog2(DEPTH)
) (
  input  logic                clk,
  input  logic                rst,

  input  logic                reserve,
  output logic [INDEX_W-1:0]  reserve_index,
  output logic                full,

  input  logic                tag_write,
  input  logic [INDEX_W-1:0]  tag_index,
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

  // An entry is reserved when its token leaves the group sequencer, so the
  // occupancy counts every vector still in the CORDIC as well as stored ones.
  // It falls only when the head register is popped.
  logic [INDEX_W-1:0] write_pointer;
  logic [INDEX_W-1:0] read_pointer;
  logic [INDEX_W:0]   occupancy;
  logic [DEPTH-1:0]   done;
  logic               pop;
  logic               load;

  assign pop           = meas_pop && meas_valid;
  assign load          = done[read_pointer] && (!meas_valid || meas_pop);
  assign reserve_index = write_pointer;
  assign full          = occupancy == (INDEX_W+1)'(DEPTH);

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      occupancy     <= '0;
    end else begin
      if (reserve) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (load) begin
        read_pointer <= read_pointer + 1'b1;
      end
      occupancy <= occupancy + (INDEX_W+1)'(reserve) - (INDEX_W+1)'(pop);
    end
  end

  a_no_overflow: assert property (@(posedge clk) disable iff (rst) reserve |-> !full);

  always_ff @(posedge clk) begin
    if (rst) begin
      done <= '0;
    end else begin
      for (int entry = 0; entry < DEPTH; entry++) begin
        if (load && read_pointer == INDEX_W'(entry)) begin
          done[entry] <= 1'b0;
        end
        if (tag_write && tag_symbol_end && tag_index == INDEX_W'(entry)) begin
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

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < DEPTH; entry++) begin
      if (tag_write && tag_index == INDEX_W'(entry)) begin
        symbol_end[entry] <= tag_symbol_end;
        user[entry]       <= tag_user;
        slot[entry]       <= tag_slot;
        symbol[entry]     <= tag_symbol;
        count[entry]      <= tag_count;
      end
      if (result_write && result_index == INDEX_W'(entry)) begin
        phase[entry]     <= result_phase;
        magnitude[entry] <= result_magnitude;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Head register
  // --------------------------------------------------------------------------

  // A symbol-end entry never gets a result write, so its phase and magnitude
  // are zeroed here to keep stale or unknown values away from the engine.
  always_ff @(posedge clk) begin
    if (rst) begin
      meas_valid <= 1'b0;
    end else if (load) begin
      meas_valid <= 1'b1;
    end else if (pop) begin
      meas_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      meas_entry.symbol_end <= symbol_end[read_pointer];
      meas_entry.user       <= user[read_pointer];
      meas_entry.slot       <= slot[read_pointer];
      meas_entry.symbol     <= symbol[read_pointer];
      meas_entry.phase      <= symbol_end[read_pointer] ? '0 : phase[read_pointer];
      meas_entry.magnitude  <= symbol_end[read_pointer] ? '0 : magnitude[read_pointer];
      meas_entry.count      <= count[read_pointer];
    end
  end

endmodule
