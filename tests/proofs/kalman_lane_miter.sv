// ============================================================================
// kalman_lane_miter.sv : Kalman engine pair with per-lane invariants
// ============================================================================

// CHECK_COUNT and FORCED_BIT come from the proof runner, which also writes
// the checks included below.
module kalman_lane_miter (
  input                         clk,
  input      [1305:0]           stimulus,
  output     [`CHECK_COUNT-1:0] checks
);

  // Registered inputs
  logic           port_rst = 1'b1;
  logic           rst = 1'b1;
  logic           meas_valid = 1'b0;
  logic  [89:0]   meas_entry = 90'd0;
  logic           desc_req_valid = 1'b0;
  logic  [7:0]    desc_req_user = 8'd0;
  logic           desc_wr_valid = 1'b0;
  logic  [7:0]    desc_wr_user = 8'd0;
  logic  [55:0]   desc_wr_data = 56'd0;
  logic  [111:0]  cfg = 112'd0;
  logic  [1:0]    coef_bank_locked = 2'd0;
  logic           smoother_space = 1'b0;
  logic  [255:0]  state_ram_rdata = 256'd0;
  logic  [767:0]  fwd_ram_rdata = 768'd0;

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

  // Magnitude of the user at each stage of the measurement pipeline. The
  // stage advances every cycle and a reset clears it, so the magnitude is
  // shifted every cycle and only read where the stage is occupied.
  localparam int LOW_W  = `FORCED_BIT;
  localparam int LANES  = 20;

  logic [LANES:1]            lane_small = '0;
  logic [LANES:1][LOW_W-1:0] lane_low = '0;

  always @(posedge clk) begin
    lane_small[1] <= u_original.g_original.u_kalman.head.magnitude < 32'(1 << LOW_W);
    lane_low[1] <= u_original.g_original.u_kalman.head.magnitude[LOW_W-1:0];
    for (int stage = 2; stage <= LANES; stage++) begin
      lane_small[stage] <= lane_small[stage - 1];
      lane_low[stage] <= lane_low[stage - 1];
    end
  end

  // The first clock edge applies the reset, and the phase rings hold only
  // from then on
  logic started = 1'b0;

  always @(posedge clk) begin
    started <= 1'b1;
  end

  `include "kalman_lane_checks.svh"

endmodule
