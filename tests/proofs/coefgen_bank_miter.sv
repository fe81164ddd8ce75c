// ============================================================================
// coefgen_bank_miter.sv : bank completion of the coefficient generator
// ============================================================================

module coefgen_bank_miter (
  input logic        clk,
  input logic        rst,
  input logic        smooth_valid,
  input logic [7:0]  smooth_user,
  input logic [3:0]  smooth_symbol,
  input logic [23:0] smooth_phase,
  input logic        coef_wr_ready
);

  // Both copies
  logic        ready_a, ready_b;
  logic        wr_valid_a, wr_valid_b;
  logic [7:0]  wr_addr_a, wr_addr_b;
  logic [63:0] wr_data_a, wr_data_b;
  logic [1:0]  done_a, done_b;
  logic [3:0]  symbol_a, symbol_b;

  tororo_coefgen u_original (
    .clk (clk), .rst (rst), .scan_en (1'b0),
    .smooth_valid (smooth_valid), .smooth_ready (ready_a), .smooth_user (smooth_user),
    .smooth_symbol (smooth_symbol), .smooth_phase (smooth_phase),
    .coef_wr_valid (wr_valid_a), .coef_wr_ready (coef_wr_ready), .coef_wr_addr (wr_addr_a),
    .coef_wr_data (wr_data_a), .coef_bank_done (done_a), .coef_bank_symbol (symbol_a)
  );

  tororo_coefgen_mutant u_mutant (
    .clk (clk), .rst (rst), .scan_en (1'b0),
    .smooth_valid (smooth_valid), .smooth_ready (ready_b), .smooth_user (smooth_user),
    .smooth_symbol (smooth_symbol), .smooth_phase (smooth_phase),
    .coef_wr_valid (wr_valid_b), .coef_wr_ready (coef_wr_ready), .coef_wr_addr (wr_addr_b),
    .coef_wr_data (wr_data_b), .coef_bank_done (done_b), .coef_bank_symbol (symbol_b)
  );

  // Round register at the cut
  logic       round_valid;
  logic [7:0] round_user;
  logic [3:0] round_symbol;
  logic       advance;

  assign round_valid = u_original.round_valid;
  assign round_user = u_original.round_user;
  assign round_symbol = u_original.round_symbol;
  assign advance = u_original.advance;

  // Order of the users taken from the round register
  // The core reset empties the CORDIC pipeline in one edge, and the first
  // user handed over after it is user 0.
  logic       started = 1'b0;
  logic       was_rst = 1'b0;
  logic [7:0] expected_user = '0;
  logic [3:0] sweep_symbol = '0;
  logic       taken;

  assign taken = advance && round_valid && !rst;

  always_ff @(posedge clk) begin
    started <= 1'b1;
    was_rst <= rst;
    if (rst) begin
      expected_user <= '0;
    end else if (taken) begin
      expected_user <= expected_user + 8'd1;
      sweep_symbol <= round_symbol;
    end
  end

  // Both copies see the same round register
  always_comb begin
    assume (u_mutant.round_valid == u_original.round_valid);
    assume (u_mutant.round_user == u_original.round_user);
    assume (u_mutant.round_symbol == u_original.round_symbol);
    assume (u_mutant.round_cos == u_original.round_cos);
    assume (u_mutant.round_sin == u_original.round_sin);
  end

  always_comb begin
    if (!started) begin
      assume (rst);
    end
    if (was_rst) begin
      assume (!round_valid);
    end
`ifndef FREE_ORDER
    if (taken) begin
      assume (round_user == expected_user);
      if (expected_user != '0) begin
        assume (round_symbol == sweep_symbol);
      end
    end
`endif
  end

  // Ports that the rotator reads
  always_comb begin
    if (started) begin
      assert (ready_a == ready_b);
      assert (wr_valid_a == wr_valid_b);
      assert (wr_addr_a == wr_addr_b);
      assert (wr_data_a == wr_data_b);
      assert (done_a == done_b);
      if (done_a != 2'b00) begin
        assert (symbol_a == symbol_b);
      end
    end
  end

  // A bank completes under the assumptions
  always_comb begin
    cover (done_a != 2'b00 && symbol_a == 4'd9);
  end

endmodule
