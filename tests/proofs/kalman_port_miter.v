// ============================================================================
// kalman_port_miter.v : Kalman engine pair compared at every port
// ============================================================================

module kalman_port_miter (
  input          clk,
  input [1305:0] stimulus
);

  // Registered inputs
  reg           port_rst = 1'b1;
  reg           rst = 1'b1;
  reg           meas_valid = 1'b0;
  reg  [89:0]   meas_entry = 90'd0;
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
    {port_rst, rst, meas_valid, meas_entry, desc_req_valid, desc_req_user, desc_wr_valid,
     desc_wr_user, desc_wr_data, cfg, coef_bank_locked, smoother_space, state_ram_rdata,
     fwd_ram_rdata} <= stimulus;
  end

  // Both engines, every input shared
  wire [1204:0] out_a;
  wire [1204:0] out_b;

  kalman_copy #(.MUTANT(0)) u_original (
    .clk (clk), .port_rst (port_rst), .rst (rst), .meas_valid (meas_valid),
    .meas_entry (meas_entry), .desc_req_valid (desc_req_valid), .desc_req_user (desc_req_user),
    .desc_wr_valid (desc_wr_valid), .desc_wr_user (desc_wr_user), .desc_wr_data (desc_wr_data),
    .cfg (cfg), .coef_bank_locked (coef_bank_locked), .smoother_space (smoother_space),
    .state_ram_rdata (state_ram_rdata), .fwd_ram_rdata (fwd_ram_rdata), .outputs (out_a)
  );

  kalman_copy #(.MUTANT(1)) u_mutant (
    .clk (clk), .port_rst (port_rst), .rst (rst), .meas_valid (meas_valid),
    .meas_entry (meas_entry), .desc_req_valid (desc_req_valid), .desc_req_user (desc_req_user),
    .desc_wr_valid (desc_wr_valid), .desc_wr_user (desc_wr_user), .desc_wr_data (desc_wr_data),
    .cfg (cfg), .coef_bank_locked (coef_bank_locked), .smoother_space (smoother_space),
    .state_ram_rdata (state_ram_rdata), .fwd_ram_rdata (fwd_ram_rdata), .outputs (out_b)
  );

  // Every output in every cycle
  always @* begin
    assert (out_a == out_b);
  end

endmodule
