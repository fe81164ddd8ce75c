// ============================================================================
// tororo_smoother.sv : lag-2 phase completion and ordered hand-off
// ============================================================================

module tororo_smoother
  import tororo_pkg::*;
(
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,

  // Engine
  input  logic                smoother_open,
  input  logic [SLOT_W-1:0]   smoother_open_slot,
  input  logic [SYMBOL_W-1:0] smoother_open_symbol,
  input  logic                smoother_alloc,
  output logic                smoother_space,
  input  logic                smoother_fill_valid,
  input  logic [3:0]          smoother_fill_index,
  input  logic                smoother_fill_enable,
  input  logic [PHASE_W-1:0]  smoother_fill_base,
  input  logic [PHASE_W-1:0]  smoother_fill_step,

  // Coefficient generator
  output logic                smooth_valid,
  output logic [USER_W-1:0]   smooth_user,
  output logic [SYMBOL_W-1:0] smooth_symbol,
  output logic [SLOT_W-1:0]   smooth_slot,
  output logic [PHASE_W-1:0]  smooth_phase,
  input  logic                smooth_ready
);

  localparam int DEPTH = 16;
  localparam int SYMBOLS_PER_SLOT = 14;
  localparam int SLOTS_PER_FRAME = 20;

  // ==========================================================================
  // Reorder buffer
  // ==========================================================================

  // Entries are allocated in issue order and filled out of order, because a
  // predicted user finishes ahead of a measured user issued before it.
  logic [PHASE_W-1:0] entry_phase [DEPTH];
  logic [DEPTH-1:0]   entry_full;
  logic [3:0]         head;
  logic [4:0]         occupancy;
  logic               take;
  logic               buffer_clk;
  logic [PHASE_W-1:0] fill_phase;

  always_comb begin
    if (smoother_fill_enable) begin
      fill_phase = smoother_fill_base + smoother_fill_step;
    end else begin
      fill_phase = '0;
    end
  end

  tororo_clock_gate u_buffer_gate (
    .clk       (clk),
    .enable    (smoother_fill_valid),
    .scan_en   (scan_en),
    .gated_clk (buffer_clk)
  );

  always_ff @(posedge buffer_clk) begin
    if (smoother_fill_valid) begin
      entry_phase[smoother_fill_index] <= fill_phase;
    end
  end

  assign take = entry_full[head] && (!smooth_valid || smooth_ready);

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_full <= '0;
      head <= '0;
      occupancy <= '0;
      smoother_space <= 1'b0;
    end else begin
      for (int index = 0; index < DEPTH; index++) begin
        if (smoother_fill_valid && smoother_fill_index == 4'(index)) begin
          entry_full[index] <= 1'b1;
        end else if (take && head == 4'(index)) begin
          entry_full[index] <= 1'b0;
        end
      end
      if (take) begin
        head <= head + 4'd1;
      end
      occupancy <= occupancy + 5'(smoother_alloc) - 5'(take);
      smoother_space <= (occupancy + 5'(smoother_alloc) - 5'(take)) < 5'(DEPTH);
    end
  end

  // ==========================================================================
  // Sweep tags
  // ==========================================================================

  // Tags of symbol k-2 for the sweep of symbol k. At most two sweeps are in
  // the buffer, because a sweep holds 256 users and the buffer 16.
  logic [SLOT_W-1:0]   tag_slot [2];
  logic [SYMBOL_W-1:0] tag_symbol [2];
  logic [1:0]          tag_count;
  logic [SLOT_W-1:0]   back_slot;
  logic [SYMBOL_W-1:0] back_symbol;
  logic                sweep_done;
  logic [USER_W-1:0]   next_user;

  always_comb begin
    if (smoother_open_symbol >= SYMBOL_W'(2)) begin
      back_symbol = smoother_open_symbol - SYMBOL_W'(2);
      back_slot = smoother_open_slot;
    end else begin
      back_symbol = smoother_open_symbol + SYMBOL_W'(SYMBOLS_PER_SLOT - 2);
      back_slot = (smoother_open_slot == '0) ? SLOT_W'(SLOTS_PER_FRAME - 1) : smoother_open_slot - 1'b1;
    end
  end

  assign sweep_done = take && next_user == '1;

  always_ff @(posedge clk) begin
    if (rst) begin
      tag_count <= '0;
    end else begin
      if (sweep_done) begin
        tag_slot[0] <= tag_slot[1];
        tag_symbol[0] <= tag_symbol[1];
      end
      if (smoother_open) begin
        if (tag_count == 2'd0 || (tag_count == 2'd1 && sweep_done)) begin
          tag_slot[0] <= back_slot;
          tag_symbol[0] <= back_symbol;
        end else begin
          tag_slot[1] <= back_slot;
          tag_symbol[1] <= back_symbol;
        end
      end
      tag_count <= tag_count + 2'(smoother_open) - 2'(sweep_done);
    end
  end

  // ==========================================================================
  // Output register
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      smooth_valid <= 1'b0;
      next_user <= '0;
    end else begin
      if (take) begin
        smooth_valid <= 1'b1;
        next_user <= next_user + 1'b1;
      end else if (smooth_ready) begin
        smooth_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      smooth_user <= next_user;
      smooth_phase <= entry_phase[head];
      smooth_slot <= tag_slot[0];
      smooth_symbol <= tag_symbol[0];
    end
  end

endmodule
