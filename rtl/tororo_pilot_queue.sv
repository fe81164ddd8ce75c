// ============================================================================
// tororo_pilot_queue.sv : pilot beat queue with group marks
// ============================================================================

module tororo_pilot_queue
  import tororo_pkg::*;
#(
  parameter int DEPTH   = 24,
  parameter int INDEX_W = $clog2(DEPTH)
) (
  input  logic                clk,
  input  logic                port_rst,
  input  logic                rst,
  input  logic                scan_en,

  input  logic                accept,
  output logic                pilot_tready,

  input  logic                write,
  input  logic [63:0]         write_data,
  input  logic [1:0]          write_present,
  input  logic [SLOT_W-1:0]   write_slot,
  input  logic [SYMBOL_W-1:0] write_symbol,
  input  logic                write_discard,
  input  logic                write_first,
  input  logic                write_last,
  input  logic                write_end,
  input  logic                write_tail,

  input  logic                patch_last,
  input  logic                patch_end,
  input  logic                open_next,

  input  logic                pop,
  output logic                head_valid,
  output logic                head_blocked,
  output logic                head_discard,
  output logic                head_first,
  output logic                head_last,
  output logic                head_end,
  output logic [1:0]          head_present,
  output logic [SLOT_W-1:0]   head_slot,
  output logic [SYMBOL_W-1:0] head_symbol,
  output logic [63:0]         head_data
);

  // --------------------------------------------------------------------------
  // Entries
  // --------------------------------------------------------------------------

  typedef struct packed {
    logic                discard;
    logic                first;
    logic                last;
    logic                finish;
    logic [1:0]          present;
    logic [SLOT_W-1:0]   slot;
    logic [SYMBOL_W-1:0] symbol;
  } mark_t;

  localparam logic [INDEX_W-1:0] LAST_INDEX = INDEX_W'(DEPTH - 1);

  mark_t              mark [DEPTH];
  logic [63:0]        data [DEPTH];
  mark_t              write_mark;
  logic [INDEX_W-1:0] write_index;
  logic [INDEX_W-1:0] read_index;
  logic [INDEX_W-1:0] step_index;
  logic [INDEX_W-1:0] tail_index;
  logic [INDEX_W-1:0] tail_next;
  logic               tail_valid;
  logic               tail_live;
  logic [INDEX_W:0]   fill;
  logic               data_clk;

  assign write_mark = '{discard: write_discard, first: write_first, last: write_last,
                        finish: write_end, present: write_present,
                        slot: write_slot, symbol: write_symbol};

  assign step_index = (read_index == LAST_INDEX) ? '0 : read_index + 1'b1;
  assign tail_next  = (write && write_tail) ? write_index : tail_index;
  assign tail_live  = (write && write_tail) || tail_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_index <= '0;
      read_index  <= '0;
      tail_index  <= '0;
      tail_valid  <= 1'b0;
      fill        <= '0;
    end else begin
      if (write) begin
        write_index <= (write_index == LAST_INDEX) ? '0 : write_index + 1'b1;
      end
      if (pop) begin
        read_index <= step_index;
      end
      tail_index <= tail_next;

      // The newest beat that is not late can leave while its symbol is open,
      // and its marks are then patched at the head's hold register. The entry
      // that it left must take no more patches, since a late beat can reuse it.
      if (write && write_tail) begin
        tail_valid <= 1'b1;
      end else if (pop && read_index == tail_index) begin
        tail_valid <= 1'b0;
      end
      fill       <= fill + (INDEX_W+1)'(write) - (INDEX_W+1)'(pop);
    end
  end

  a_queue_room: assert property (@(posedge clk) disable iff (rst !== 1'b0)
                                 write |-> fill < (INDEX_W+1)'(DEPTH));
  a_pop_valid:  assert property (@(posedge clk) disable iff (rst !== 1'b0)
                                 pop |-> fill != '0);

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < DEPTH; entry++) begin
      if (write && write_index == INDEX_W'(entry)) begin
        mark[entry] <= write_mark;
      end else if (tail_valid && tail_index == INDEX_W'(entry)) begin
        if (patch_last) begin
          mark[entry].last <= 1'b1;
        end
        if (patch_end) begin
          mark[entry].finish <= 1'b1;
        end
      end
    end
  end

  tororo_clock_gate u_data_gate (
    .clk       (clk),
    .enable    (write),
    .scan_en   (scan_en),
    .gated_clk (data_clk)
  );

  always_ff @(posedge data_clk) begin
    for (int entry = 0; entry < DEPTH; entry++) begin
      if (write && write_index == INDEX_W'(entry)) begin
        data[entry] <= write_data;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Head
  // --------------------------------------------------------------------------

  // The head's marks are registered one cycle ahead from the entry that the
  // read pointer will point at, with this cycle's write and patch folded in,
  // so the head decides from flops. Only the data passes the read mux.
  function automatic mark_t look(input logic [INDEX_W-1:0] index);
    mark_t seen;
    seen = mark[index];
    if (write && write_index == index) begin
      seen = write_mark;
    end else if (tail_valid && tail_index == index) begin
      seen.last   = mark[index].last || patch_last;
      seen.finish = mark[index].finish || patch_end;
    end
    return seen;
  endfunction

  mark_t stay_mark;
  mark_t step_mark;
  mark_t head_mark;
  logic  stay_blocked;
  logic  step_blocked;

  assign stay_mark    = look(read_index);
  assign step_mark    = look(step_index);
  assign stay_blocked = open_next && tail_live && tail_next == read_index;
  assign step_blocked = open_next && tail_live && tail_next == step_index;

  always_ff @(posedge clk) begin
    head_mark <= pop ? step_mark : stay_mark;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      head_blocked <= 1'b0;
    end else begin
      head_blocked <= pop ? step_blocked : stay_blocked;
    end
  end

  assign head_valid   = fill != '0;
  assign head_discard = head_mark.discard;
  assign head_first   = head_mark.first;
  assign head_last    = head_mark.last;
  assign head_end     = head_mark.finish;
  assign head_present = head_mark.present;
  assign head_slot    = head_mark.slot;
  assign head_symbol  = head_mark.symbol;
  assign head_data    = data[read_index];

  // --------------------------------------------------------------------------
  // Ready
  // --------------------------------------------------------------------------

  // Every accepted beat holds an entry until the head, so tready is raised
  // only while a beat accepted next cycle still finds one. The four cases of
  // accept and pop are compared ahead, since accept arrives late from the pins.
  logic [INDEX_W:0] outstanding;
  logic             below_less_one;
  logic             below;
  logic             below_more_one;

  assign outstanding    = fill + (INDEX_W+1)'(write);
  assign below_less_one = outstanding < (INDEX_W+1)'(DEPTH - 1);
  assign below          = outstanding < (INDEX_W+1)'(DEPTH);
  assign below_more_one = outstanding <= (INDEX_W+1)'(DEPTH);

  always_ff @(posedge clk) begin
    if (port_rst) begin
      pilot_tready <= 1'b0;
    end else if (accept) begin
      pilot_tready <= pop ? below : below_less_one;
    end else begin
      pilot_tready <= pop ? below_more_one : below;
    end
  end

endmodule
