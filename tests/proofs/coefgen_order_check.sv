// ============================================================================
// coefgen_order_check.sv : user order through the CORDIC pipeline
// ============================================================================

module coefgen_order_check (
  input logic        clk,
  input logic [37:0] stimulus
);

  // Registered inputs
  logic        rst = 1'b1;
  logic        smooth_valid = 1'b0;
  logic [7:0]  smooth_user = '0;
  logic [3:0]  smooth_symbol = '0;
  logic [23:0] smooth_phase = '0;
  logic        coef_wr_ready = 1'b0;
  logic        smooth_ready;

  always_ff @(posedge clk) begin
    {rst, smooth_valid, smooth_user, smooth_symbol, smooth_phase, coef_wr_ready} <= stimulus;
  end

  tororo_coefgen u_original (
    .clk (clk), .rst (rst), .scan_en (1'b0),
    .smooth_valid (smooth_valid), .smooth_ready (smooth_ready), .smooth_user (smooth_user),
    .smooth_symbol (smooth_symbol), .smooth_phase (smooth_phase),
    .coef_wr_valid (), .coef_wr_ready (coef_wr_ready), .coef_wr_addr (),
    .coef_wr_data (), .coef_bank_done (), .coef_bank_symbol ()
  );

  // Order at the input, as the smoother hands users over
  logic [7:0] input_user = '0;
  logic [3:0] input_symbol = '0;
  logic       handed;

  assign handed = smooth_valid && smooth_ready && !rst;

  always_ff @(posedge clk) begin
    if (rst) begin
      input_user <= '0;
    end else if (handed) begin
      input_user <= input_user + 8'd1;
      input_symbol <= smooth_symbol;
    end
  end

  always_comb begin
    if (handed) begin
      assume (smooth_user == input_user);
      if (input_user != '0) begin
        assume (smooth_symbol == input_symbol);
      end
    end
  end

  // Order at the round register, as the bank completion proof assumes
  logic       was_rst = 1'b1;
  logic [7:0] round_user_expected = '0;
  logic [3:0] round_symbol_expected = '0;
  logic       taken;

  assign taken = u_original.advance && u_original.round_valid && !rst;

  always_ff @(posedge clk) begin
    was_rst <= rst;
    if (rst) begin
      round_user_expected <= '0;
    end else if (taken) begin
      round_user_expected <= round_user_expected + 8'd1;
      round_symbol_expected <= u_original.round_symbol;
    end
  end

  always_comb begin
    if (was_rst) begin
      assert (!u_original.round_valid);
    end
    if (taken) begin
      assert (u_original.round_user == round_user_expected);
      if (round_user_expected != '0) begin
        assert (u_original.round_symbol == round_symbol_expected);
      end
    end
  end

  // Pipeline contents, youngest first, as induction strengthening
  // Slot k < 19 is CORDIC stage k and slot 19 the round register.
  localparam int SLOTS = 20;

  logic             slot_valid  [SLOTS];
  logic [7:0]       slot_user   [SLOTS];
  logic [3:0]       slot_symbol [SLOTS];
  logic [7:0]       younger     [SLOTS];

  always_comb begin
    for (int k = 0; k < SLOTS - 1; k++) begin
      slot_valid[k] = u_original.stage_valid[k];
      slot_user[k] = u_original.stage_user[k];
      slot_symbol[k] = u_original.stage_symbol[k];
    end
    slot_valid[SLOTS-1] = u_original.round_valid;
    slot_user[SLOTS-1] = u_original.round_user;
    slot_symbol[SLOTS-1] = u_original.round_symbol;
    younger[0] = '0;
    for (int k = 1; k < SLOTS; k++) begin
      younger[k] = younger[k-1] + 8'(slot_valid[k-1]);
    end
  end

  always_comb begin
    if (!rst) begin
      assert (input_user == round_user_expected + younger[SLOTS-1] + 8'(slot_valid[SLOTS-1]));
      if (round_user_expected != '0
          && (input_user == '0 || input_user >= round_user_expected)) begin
        assert (input_symbol == round_symbol_expected);
      end
    end
    for (int k = 0; k < SLOTS; k++) begin
      if (slot_valid[k] && !rst) begin
        assert (slot_user[k] == input_user - 8'd1 - younger[k]);
        if (input_user == '0 || younger[k] < input_user) begin
          assert (slot_symbol[k] == input_symbol);
        end
        if (slot_user[k] != '0 && round_user_expected != '0
            && slot_user[k] >= round_user_expected) begin
          assert (slot_symbol[k] == round_symbol_expected);
        end
      end
      for (int j = 0; j < k; j++) begin
        if (slot_valid[k] && slot_valid[j] && !rst && slot_user[k] < slot_user[j]) begin
          assert (slot_symbol[k] == slot_symbol[j]);
        end
      end
    end
  end

endmodule
