// ============================================================================
// kalman_entry_miter.v : Kalman engine with free symbol-end magnitudes
// ============================================================================

module kalman_entry_miter (
  input          clk,
  input [1337:0] stimulus
);

  // Registered inputs
  reg           port_rst = 1'b1;
  reg           rst = 1'b1;
  reg           meas_valid = 1'b0;
  reg  [89:0]   meas_entry = 90'd0;
  reg  [31:0]   other_magnitude = 32'd0;
  reg           desc_req_valid = 1'b0;
  reg  [7:0]    desc_req_user = 8'd0;
  reg           desc_wr_valid = 1'b0;
  reg  [7:0]    desc_wr_user = 8'd0;
  reg  [55:0]   desc_wr_data = 56'd0;
  reg  [111:0]  cfg = 112'd0;
  reg  [1:0]    coef_bank_locked = 2'd0;
  reg           smoother_space = 1'b0;
  reg  [255:0]  state_ram_rdata = 256'd0;
  reg  [767:0]  fwd_ram_rdata = 768'd0;

  always @(posedge clk) begin
    {port_rst, rst, meas_valid, meas_entry, other_magnitude, desc_req_valid, desc_req_user,
     desc_wr_valid, desc_wr_user, desc_wr_data, cfg, coef_bank_locked, smoother_space,
     state_ram_rdata, fwd_ram_rdata} <= stimulus;
  end

  // The mutant's FIFO head differs only in the magnitude of a symbol-end entry
  // (meas_entry_t: symbol_end 89, magnitude 47:16)
  wire [89:0] entry_a = meas_entry[89] ? {meas_entry[89:48], 32'd0, meas_entry[15:0]} : meas_entry;
  wire [89:0] entry_b = meas_entry[89] ? {meas_entry[89:48], other_magnitude, meas_entry[15:0]}
                                       : meas_entry;

  // Both engines
  wire [1204:0] out_a;
  wire [1204:0] out_b;

  kalman_copy u_original (
    .clk (clk), .port_rst (port_rst), .rst (rst), .meas_valid (meas_valid),
    .meas_entry (entry_a), .desc_req_valid (desc_req_valid), .desc_req_user (desc_req_user),
    .desc_wr_valid (desc_wr_valid), .desc_wr_user (desc_wr_user), .desc_wr_data (desc_wr_data),
    .cfg (cfg), .coef_bank_locked (coef_bank_locked), .smoother_space (smoother_space),
    .state_ram_rdata (state_ram_rdata), .fwd_ram_rdata (fwd_ram_rdata), .outputs (out_a)
  );

  kalman_copy u_mutant (
    .clk (clk), .port_rst (port_rst), .rst (rst), .meas_valid (meas_valid),
    .meas_entry (entry_b), .desc_req_valid (desc_req_valid), .desc_req_user (desc_req_user),
    .desc_wr_valid (desc_wr_valid), .desc_wr_user (desc_wr_user), .desc_wr_data (desc_wr_data),
    .cfg (cfg), .coef_bank_locked (coef_bank_locked), .smoother_space (smoother_space),
    .state_ram_rdata (state_ram_rdata), .fwd_ram_rdata (fwd_ram_rdata), .outputs (out_b)
  );

  // Every output in every cycle
  always @* begin
    assert (out_a == out_b);
  end

endmodule

// MUTANT selects the renamed mutant copy of the engine
module kalman_copy #(
  parameter MUTANT = 0
) (
  input           clk,
  input           port_rst,
  input           rst,
  input           meas_valid,
  input  [89:0]   meas_entry,
  input           desc_req_valid,
  input  [7:0]    desc_req_user,
  input           desc_wr_valid,
  input  [7:0]    desc_wr_user,
  input  [55:0]   desc_wr_data,
  input  [111:0]  cfg,
  input  [1:0]    coef_bank_locked,
  input           smoother_space,
  input  [255:0]  state_ram_rdata,
  input  [767:0]  fwd_ram_rdata,
  output [1204:0] outputs
);

  wire          meas_pop;
  wire          desc_req_ready;
  wire          desc_rsp_valid;
  wire [55:0]   desc_rsp_data;
  wire          desc_wr_ready;
  wire          smoother_open;
  wire [4:0]    smoother_open_slot;
  wire [3:0]    smoother_open_symbol;
  wire          smoother_alloc;
  wire          smoother_fill_valid;
  wire [3:0]    smoother_fill_index;
  wire          smoother_fill_enable;
  wire [23:0]   smoother_fill_base;
  wire [23:0]   smoother_fill_step;
  wire [3:0]    ram_ce;
  wire [3:0]    ram_we;
  wire [31:0]   ram_addr;
  wire [1023:0] ram_wdata;
  wire [15:0]   kalman_status;

  if (MUTANT) begin : g_mutant
    tororo_kalman_mutant u_kalman (
      .clk (clk), .port_rst (port_rst), .rst (rst), .scan_en (1'b0),
      .meas_valid (meas_valid), .meas_entry (meas_entry), .meas_pop (meas_pop),
      .desc_req_valid (desc_req_valid), .desc_req_user (desc_req_user),
      .desc_req_ready (desc_req_ready), .desc_rsp_valid (desc_rsp_valid),
      .desc_rsp_data (desc_rsp_data),
      .desc_wr_valid (desc_wr_valid), .desc_wr_user (desc_wr_user),
      .desc_wr_data (desc_wr_data), .desc_wr_ready (desc_wr_ready),
      .cfg_noise_scale (cfg[15:0]), .cfg_q_phase (cfg[31:16]), .cfg_q_freq (cfg[47:32]),
      .cfg_q_rate (cfg[63:48]), .cfg_p0_phase (cfg[79:64]), .cfg_p0_freq (cfg[95:80]),
      .cfg_p0_rate (cfg[111:96]),
      .coef_bank_locked (coef_bank_locked),
      .smoother_open (smoother_open), .smoother_open_slot (smoother_open_slot),
      .smoother_open_symbol (smoother_open_symbol), .smoother_alloc (smoother_alloc),
      .smoother_space (smoother_space), .smoother_fill_valid (smoother_fill_valid),
      .smoother_fill_index (smoother_fill_index), .smoother_fill_enable (smoother_fill_enable),
      .smoother_fill_base (smoother_fill_base), .smoother_fill_step (smoother_fill_step),
      .state_ram_ce (ram_ce[0]), .state_ram_we (ram_we[0]), .state_ram_addr (ram_addr[7:0]),
      .state_ram_wdata (ram_wdata[255:0]), .state_ram_rdata (state_ram_rdata),
      .fwd_ram0_ce (ram_ce[1]), .fwd_ram0_we (ram_we[1]), .fwd_ram0_addr (ram_addr[15:8]),
      .fwd_ram0_wdata (ram_wdata[511:256]), .fwd_ram0_rdata (fwd_ram_rdata[255:0]),
      .fwd_ram1_ce (ram_ce[2]), .fwd_ram1_we (ram_we[2]), .fwd_ram1_addr (ram_addr[23:16]),
      .fwd_ram1_wdata (ram_wdata[767:512]), .fwd_ram1_rdata (fwd_ram_rdata[511:256]),
      .fwd_ram2_ce (ram_ce[3]), .fwd_ram2_we (ram_we[3]), .fwd_ram2_addr (ram_addr[31:24]),
      .fwd_ram2_wdata (ram_wdata[1023:768]), .fwd_ram2_rdata (fwd_ram_rdata[767:512]),
      .kalman_status (kalman_status)
    );
  end else begin : g_original
    tororo_kalman u_kalman (
      .clk (clk), .port_rst (port_rst), .rst (rst), .scan_en (1'b0),
      .meas_valid (meas_valid), .meas_entry (meas_entry), .meas_pop (meas_pop),
      .desc_req_valid (desc_req_valid), .desc_req_user (desc_req_user),
      .desc_req_ready (desc_req_ready), .desc_rsp_valid (desc_rsp_valid),
      .desc_rsp_data (desc_rsp_data),
      .desc_wr_valid (desc_wr_valid), .desc_wr_user (desc_wr_user),
      .desc_wr_data (desc_wr_data), .desc_wr_ready (desc_wr_ready),
      .cfg_noise_scale (cfg[15:0]), .cfg_q_phase (cfg[31:16]), .cfg_q_freq (cfg[47:32]),
      .cfg_q_rate (cfg[63:48]), .cfg_p0_phase (cfg[79:64]), .cfg_p0_freq (cfg[95:80]),
      .cfg_p0_rate (cfg[111:96]),
      .coef_bank_locked (coef_bank_locked),
      .smoother_open (smoother_open), .smoother_open_slot (smoother_open_slot),
      .smoother_open_symbol (smoother_open_symbol), .smoother_alloc (smoother_alloc),
      .smoother_space (smoother_space), .smoother_fill_valid (smoother_fill_valid),
      .smoother_fill_index (smoother_fill_index), .smoother_fill_enable (smoother_fill_enable),
      .smoother_fill_base (smoother_fill_base), .smoother_fill_step (smoother_fill_step),
      .state_ram_ce (ram_ce[0]), .state_ram_we (ram_we[0]), .state_ram_addr (ram_addr[7:0]),
      .state_ram_wdata (ram_wdata[255:0]), .state_ram_rdata (state_ram_rdata),
      .fwd_ram0_ce (ram_ce[1]), .fwd_ram0_we (ram_we[1]), .fwd_ram0_addr (ram_addr[15:8]),
      .fwd_ram0_wdata (ram_wdata[511:256]), .fwd_ram0_rdata (fwd_ram_rdata[255:0]),
      .fwd_ram1_ce (ram_ce[2]), .fwd_ram1_we (ram_we[2]), .fwd_ram1_addr (ram_addr[23:16]),
      .fwd_ram1_wdata (ram_wdata[767:512]), .fwd_ram1_rdata (fwd_ram_rdata[511:256]),
      .fwd_ram2_ce (ram_ce[3]), .fwd_ram2_we (ram_we[3]), .fwd_ram2_addr (ram_addr[31:24]),
      .fwd_ram2_wdata (ram_wdata[1023:768]), .fwd_ram2_rdata (fwd_ram_rdata[767:512]),
      .kalman_status (kalman_status)
    );
  end

  assign outputs = {meas_pop, desc_req_ready, desc_rsp_valid, desc_rsp_data, desc_wr_ready,
                    smoother_open, smoother_open_slot, smoother_open_symbol, smoother_alloc,
                    smoother_fill_valid, smoother_fill_index, smoother_fill_enable,
                    smoother_fill_base, smoother_fill_step, ram_ce, ram_we, ram_addr,
                    ram_wdata, kalman_status};

endmodule
