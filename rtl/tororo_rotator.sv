// ============================================================================
// tororo_rotator.sv : two-lane complex rotator
// ============================================================================

module tororo_rotator
  import tororo_pkg::*;
(
  input  logic                clk,
  input  logic                port_rst,
  input  logic                rst,
  input  logic                scan_en,

  // Data input
  input  logic                slot_tvalid,
  output logic                slot_tready,
  input  logic                slot_tlast,
  input  logic [63:0]         slot_tdata,
  input  logic [USER_W-1:0]   slot_user,
  input  logic [LAYER_W-1:0]  slot_layer,
  input  logic [SYMBOL_W-1:0] slot_symbol,

  // Data output
  output logic                comb_tvalid,
  input  logic                comb_tready,
  output logic                comb_tlast,
  output logic [63:0]         comb_tdata,
  output logic [USER_W-1:0]   comb_user,
  output logic [LAYER_W-1:0]  comb_layer,
  output logic [SYMBOL_W-1:0] comb_symbol,

  // Generator writes and bank state
  input  logic                coef_wr_valid,
  output logic                coef_wr_ready,
  input  logic [7:0]          coef_wr_addr,
  input  logic [63:0]         coef_wr_data,
  input  logic [1:0]          coef_bank_done,
  input  logic [SYMBOL_W-1:0] coef_bank_symbol,
  output logic [1:0]          coef_bank_locked,

  // Coefficient memory
  output logic                coef_ram_ce,
  output logic                coef_ram_we,
  output logic [7:0]          coef_ram_addr,
  output logic [63:0]         coef_ram_wdata,
  input  logic [63:0]         coef_ram_rdata,

  output logic [STATUS_W-1:0] rotator_status
);

  // --------------------------------------------------------------------------
  // Sizes
  // --------------------------------------------------------------------------

  // A credit leaves at acceptance and returns one cycle after the beat leaves
  // the output register, nine cycles later at the earliest, so nine places
  // (output register and eight FIFO entries) keep the input at full rate.
  localparam int CREDITS    = 9;
  localparam int FIFO_DEPTH = CREDITS - 1;
  localparam int PTR_W      = 3;
  localparam int CREDIT_W   = 4;

  typedef struct packed {
    logic                last;
    logic [USER_W-1:0]   user;
    logic [LAYER_W-1:0]  layer;
    logic [SYMBOL_W-1:0] symbol;
  } beat_tag_t;

  typedef struct packed {
    beat_tag_t tag;
    logic [63:0] data;
  } beat_t;

  // --------------------------------------------------------------------------
  // Input slice
  // --------------------------------------------------------------------------

  logic        accept;
  logic        first_pending;
  logic        in_valid;
  logic        in_first;
  beat_tag_t   in_tag;
  logic [63:0] in_data;

  assign accept = slot_tvalid && slot_tready;

  always_ff @(posedge clk) begin
    if (accept) begin
      in_data       <= slot_tdata;
      in_tag.last   <= slot_tlast;
      in_tag.user   <= slot_user;
      in_tag.layer  <= slot_layer;
      in_tag.symbol <= slot_symbol;
      in_first      <= first_pending;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid      <= 1'b0;
      first_pending <= 1'b1;
    end else begin
      in_valid <= accept;
      if (accept) begin
        first_pending <= slot_tlast;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Symbol check and input handshake
  // --------------------------------------------------------------------------

  // slot_tready falls after every last beat. The next symbol's first beat is
  // then sampled while it waits and is let in only once its bank is complete
  // with its symbol tag, which takes two idle cycles.
  logic                peek_valid;
  logic [SYMBOL_W-1:0] peek_symbol;
  logic                check_valid;
  logic                check_pass;
  logic                release_lock;
  logic                force_slot;
  logic                open;
  logic                open_next;
  logic                symbol_bank;
  logic [SYMBOL_W-1:0] open_symbol;

  always_ff @(posedge clk) begin
    if (rst) begin
      peek_valid <= 1'b0;
    end else begin
      peek_valid <= slot_tvalid && !slot_tready;
    end
  end

  always_ff @(posedge clk) begin
    peek_symbol <= slot_symbol;
    if (check_pass) begin
      symbol_bank <= peek_symbol[0];
      open_symbol <= peek_symbol;
    end
  end

  assign open         = |coef_bank_locked;
  assign check_valid  = !open && peek_valid;
  assign release_lock = accept && slot_tlast;
  assign open_next    = check_pass || (open && !release_lock);

  // Credits count free places behind the pipeline. The decision for the next
  // cycle assumes the beat now offered is taken, so no port input enters it.
  logic [CREDIT_W-1:0] credits;
  logic [CREDIT_W-1:0] credits_next;
  logic                accept_q;
  logic                pop_q;

  assign credits_next = credits - CREDIT_W'(accept_q) + CREDIT_W'(pop_q);

  always_ff @(posedge clk) begin
    if (rst) begin
      credits  <= CREDIT_W'(CREDITS);
      accept_q <= 1'b0;
      pop_q    <= 1'b0;
    end else begin
      credits  <= credits_next;
      accept_q <= accept;
      pop_q    <= comb_tvalid && comb_tready;
    end
  end

  always_ff @(posedge clk) begin
    if (port_rst) begin
      slot_tready <= 1'b0;
    end else begin
      slot_tready <= open_next && !force_slot && (credits_next > CREDIT_W'(slot_tready));
    end
  end

  // --------------------------------------------------------------------------
  // Coefficient read
  // --------------------------------------------------------------------------

  // The pair word stays in the coefficient register until a beat of another
  // pair, or the first beat of a symbol, reads a new one.
  logic                read_request;
  logic                read_pending;
  logic [USER_W-2:0]   loaded_pair;
  logic [63:0]         coef_word;

  assign read_request = in_valid && (in_first || (in_tag.user[USER_W-1:1] != loaded_pair));

  always_ff @(posedge clk) begin
    if (read_request) begin
      loaded_pair <= in_tag.user[USER_W-1:1];
    end
    if (read_pending) begin
      coef_word <= coef_ram_rdata;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= read_request;
    end
  end

  tororo_coef_bank u_coef_bank (
    .clk              (clk),
    .port_rst         (port_rst),
    .rst              (rst),
    .read_request     (read_request),
    .read_addr        ({symbol_bank, in_tag.user[USER_W-1:1]}),
    .check_valid      (check_valid),
    .check_symbol     (peek_symbol),
    .check_pass       (check_pass),
    .release_lock     (release_lock),
    .force_slot       (force_slot),
    .coef_wr_valid    (coef_wr_valid),
    .coef_wr_ready    (coef_wr_ready),
    .coef_wr_addr     (coef_wr_addr),
    .coef_wr_data     (coef_wr_data),
    .coef_bank_done   (coef_bank_done),
    .coef_bank_symbol (coef_bank_symbol),
    .coef_bank_locked (coef_bank_locked),
    .coef_ram_ce      (coef_ram_ce),
    .coef_ram_we      (coef_ram_we),
    .coef_ram_addr    (coef_ram_addr),
    .coef_ram_wdata   (coef_ram_wdata)
  );

  // --------------------------------------------------------------------------
  // Multiply pipeline
  // --------------------------------------------------------------------------

  logic        access_valid;
  beat_tag_t   access_tag;
  logic [63:0] access_data;
  logic        operand_valid;
  beat_tag_t   operand_tag;
  logic [63:0] operand_data;
  logic        product_valid;
  beat_tag_t   product_tag;
  logic        sum_valid;
  beat_tag_t   sum_tag;
  logic        round_valid;
  beat_tag_t   round_tag;
  logic [63:0] round_data;
  logic        pipe_enable;
  logic        pipe_clk;

  assign pipe_enable = rst || in_valid || access_valid || operand_valid || product_valid || sum_valid || round_valid;

  tororo_clock_gate u_pipe_gate (
    .clk       (clk),
    .enable    (pipe_enable),
    .scan_en   (scan_en),
    .gated_clk (pipe_clk)
  );

  always_ff @(posedge pipe_clk) begin
    access_valid  <= !rst && in_valid;
    access_tag    <= in_tag;
    access_data   <= in_data;
    operand_valid <= !rst && access_valid;
    operand_tag   <= access_tag;
    operand_data  <= access_data;
    product_valid <= !rst && operand_valid;
    product_tag   <= operand_tag;
    sum_valid     <= !rst && product_valid;
    sum_tag       <= product_tag;
    round_valid   <= !rst && sum_valid;
    round_tag     <= sum_tag;
  end

  // The odd-user select of the pair word is registered once for each lane
  // and half word, so that its fan-out does not delay the multiplier inputs.
  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    logic [1:0]  coef_odd;
    logic [31:0] operand_coef;

    always_ff @(posedge pipe_clk) begin
      coef_odd <= {2{access_tag.user[0]}};
    end

    assign operand_coef[31:16] = coef_odd[1] ? coef_word[63:48] : coef_word[31:16];
    assign operand_coef[15:0]  = coef_odd[0] ? coef_word[47:32] : coef_word[15:0];

    tororo_rotator_lane u_lane (
      .clk     (pipe_clk),
      .element (operand_data[32*lane +: 32]),
      .coef    (operand_coef),
      .result  (round_data[32*lane +: 32])
    );
  end

  // --------------------------------------------------------------------------
  // Output register and FIFO
  // --------------------------------------------------------------------------

  // Every round beat is written into the FIFO, and a beat that goes straight
  // into the output register is skipped by the read pointer. The next output
  // beat is chosen from registers alone, so comb_tready only decides between
  // holding and loading the output register, and moves the read pointer and
  // the count. Credits see it one cycle later.
  beat_t               round_beat;
  beat_t               next_beat;
  beat_t               fifo_entry [FIFO_DEPTH];
  logic [PTR_W-1:0]    fifo_read;
  logic [PTR_W-1:0]    fifo_write;
  logic [CREDIT_W-1:0] fifo_count;
  logic                fifo_empty;
  logic                next_valid;
  logic                head_free;
  logic                pull;

  assign round_beat = '{tag: round_tag, data: round_data};
  assign fifo_empty = (fifo_count == '0);
  assign next_beat  = fifo_empty ? round_beat : fifo_entry[fifo_read];
  assign next_valid = !fifo_empty || round_valid;
  assign head_free  = !comb_tvalid || comb_tready;
  assign pull       = head_free && next_valid;

  always_ff @(posedge clk) begin
    if (port_rst) begin
      comb_tvalid <= 1'b0;
    end else if (head_free) begin
      comb_tvalid <= next_valid;
    end
  end

  // comb_tlast is cleared with an empty load so it is never unknown after reset
  always_ff @(posedge clk) begin
    if (head_free) begin
      comb_tlast  <= next_valid && next_beat.tag.last;
      comb_user   <= next_beat.tag.user;
      comb_layer  <= next_beat.tag.layer;
      comb_symbol <= next_beat.tag.symbol;
      comb_tdata  <= next_beat.data;
    end
    if (round_valid) begin
      fifo_entry[fifo_write] <= round_beat;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fifo_read  <= '0;
      fifo_write <= '0;
      fifo_count <= '0;
    end else begin
      if (pull) begin
        fifo_read <= fifo_read + PTR_W'(1);
      end
      if (round_valid) begin
        fifo_write <= fifo_write + PTR_W'(1);
      end
      fifo_count <= fifo_count + CREDIT_W'(round_valid) - CREDIT_W'(pull);
    end
  end

  // Credits bound the FIFO
  assert property (@(posedge clk) disable iff (rst) (round_valid && !pull) |-> (fifo_count != CREDIT_W'(FIFO_DEPTH)))
    else $error("tororo_rotator: output FIFO overflow");

  // --------------------------------------------------------------------------
  // Status
  // --------------------------------------------------------------------------

  // Counts symbols whose first beat found its coefficients not yet complete,
  // and flags a beat whose symbol tag differs from its symbol's first beat.
  logic       checked;
  logic [7:0] waited_symbols;
  logic       symbol_mismatch;

  always_ff @(posedge clk) begin
    if (rst) begin
      checked         <= 1'b0;
      waited_symbols  <= 8'd0;
      symbol_mismatch <= 1'b0;
    end else begin
      if (check_valid) begin
        checked <= 1'b1;
      end
      if (release_lock) begin
        checked <= 1'b0;
      end
      if (check_valid && !checked && !check_pass && (waited_symbols != 8'hFF)) begin
        waited_symbols <= waited_symbols + 8'd1;
      end
      if (in_valid && !in_first && (in_tag.symbol != open_symbol)) begin
        symbol_mismatch <= 1'b1;
      end
    end
  end

  assign rotator_status = {7'd0, symbol_mismatch, waited_symbols};

endmodule
