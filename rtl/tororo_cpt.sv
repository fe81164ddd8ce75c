// ============================================================================
// tororo_cpt.sv : common-phase and Doppler tracker top level
// ============================================================================

module tororo_cpt
  import tororo_pkg::*;
(
  // Core clock and reset
  input  logic                clk,
  input  logic                rst_n,

  // Pilot input
  input  logic                pilot_tvalid,
  output logic                pilot_tready,
  input  logic                pilot_tlast,
  input  logic [63:0]         pilot_tdata,
  input  logic [7:0]          pilot_tkeep,
  input  logic [USER_W-1:0]   pilot_user,
  input  logic [SYMBOL_W-1:0] pilot_symbol,
  input  logic [SLOT_W-1:0]   pilot_slot,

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

  // Symbol strobe
  input  logic                symbol_strobe,

  // Register ring
  input  logic                ring_clk,
  input  logic                ring_rst_n,
  input  logic [1:0]          ring_node_id,
  input  logic                ring_in_valid,
  input  logic [15:0]         ring_in_data,
  output logic                ring_out_valid,
  output logic [15:0]         ring_out_data,

  // Scan
  input  logic                scan_en,
  input  logic                scan_mode,
  input  logic [15:0]         scan_in,
  output logic [15:0]         scan_out
);

  // --------------------------------------------------------------------------
  // Control: resets, strobe, register ring
  // --------------------------------------------------------------------------

  logic                core_port_rst;
  logic                core_rst;
  logic                strobe_pulse;

  logic [15:0]         cfg_noise_scale;
  logic [15:0]         cfg_q_phase;
  logic [15:0]         cfg_q_freq;
  logic [15:0]         cfg_q_rate;
  logic [15:0]         cfg_p0_phase;
  logic [15:0]         cfg_p0_freq;
  logic [15:0]         cfg_p0_rate;

  logic                desc_wr_valid;
  logic [USER_W-1:0]   desc_wr_user;
  logic [DESC_W-1:0]   desc_wr_data;
  logic                desc_wr_ready;

  logic [STATUS_W-1:0] pilot_status;
  logic [STATUS_W-1:0] kalman_status;
  logic [STATUS_W-1:0] rotator_status;

  tororo_control u_control (
    .clk             (clk),
    .rst_n           (rst_n),
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .scan_en         (scan_en),
    .core_port_rst   (core_port_rst),
    .core_rst        (core_rst),
    .symbol_strobe   (symbol_strobe),
    .strobe_pulse    (strobe_pulse),
    .ring_node_id    (ring_node_id),
    .ring_in_valid   (ring_in_valid),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_data   (ring_out_data),
    .cfg_noise_scale (cfg_noise_scale),
    .cfg_q_phase     (cfg_q_phase),
    .cfg_q_freq      (cfg_q_freq),
    .cfg_q_rate      (cfg_q_rate),
    .cfg_p0_phase    (cfg_p0_phase),
    .cfg_p0_freq     (cfg_p0_freq),
    .cfg_p0_rate     (cfg_p0_rate),
    .desc_wr_valid   (desc_wr_valid),
    .desc_wr_user    (desc_wr_user),
    .desc_wr_data    (desc_wr_data),
    .desc_wr_ready   (desc_wr_ready),
    .pilot_status    (pilot_status),
    .kalman_status   (kalman_status),
    .rotator_status  (rotator_status)
  );

  // --------------------------------------------------------------------------
  // Pilot phase estimator
  // --------------------------------------------------------------------------

  logic                desc_req_valid;
  logic [USER_W-1:0]   desc_req_user;
  logic                desc_req_ready;
  logic                desc_rsp_valid;
  logic [DESC_W-1:0]   desc_rsp_data;

  logic                store_valid;
  store_entry_t        store_entry;
  logic                store_credit;
  logic                store_hold;
  logic                store_saturated;
  logic                store_end_opened;

  tororo_pilot u_pilot (
    .clk              (clk),
    .port_rst         (core_port_rst),
    .rst              (core_rst),
    .scan_en          (scan_en),
    .pilot_tvalid     (pilot_tvalid),
    .pilot_tready     (pilot_tready),
    .pilot_tlast      (pilot_tlast),
    .pilot_tdata      (pilot_tdata),
    .pilot_tkeep      (pilot_tkeep),
    .pilot_user       (pilot_user),
    .pilot_symbol     (pilot_symbol),
    .pilot_slot       (pilot_slot),
    .strobe_pulse     (strobe_pulse),
    .desc_req_valid   (desc_req_valid),
    .desc_req_user    (desc_req_user),
    .desc_req_ready   (desc_req_ready),
    .desc_rsp_valid   (desc_rsp_valid),
    .desc_rsp_data    (desc_rsp_data),
    .store_valid      (store_valid),
    .store_entry      (store_entry),
    .store_credit     (store_credit),
    .store_hold       (store_hold),
    .store_saturated  (store_saturated),
    .store_end_opened (store_end_opened),
    .pilot_status     (pilot_status)
  );

  // --------------------------------------------------------------------------
  // Kalman engine and smoother
  // --------------------------------------------------------------------------

  logic                state_ram_ce;
  logic                state_ram_we;
  logic [7:0]          state_ram_addr;
  logic [255:0]        state_ram_wdata;
  logic [255:0]        state_ram_rdata;

  logic                fwd_ram0_ce;
  logic                fwd_ram0_we;
  logic [7:0]          fwd_ram0_addr;
  logic [255:0]        fwd_ram0_wdata;
  logic [255:0]        fwd_ram0_rdata;
  logic                fwd_ram1_ce;
  logic                fwd_ram1_we;
  logic [7:0]          fwd_ram1_addr;
  logic [255:0]        fwd_ram1_wdata;
  logic [255:0]        fwd_ram1_rdata;
  logic                fwd_ram2_ce;
  logic                fwd_ram2_we;
  logic [7:0]          fwd_ram2_addr;
  logic [255:0]        fwd_ram2_wdata;
  logic [255:0]        fwd_ram2_rdata;

  logic                smoother_open;
  logic [SLOT_W-1:0]   smoother_open_slot;
  logic [SYMBOL_W-1:0] smoother_open_symbol;
  logic                smoother_alloc;
  logic                smoother_space;
  logic                smoother_fill_valid;
  logic [3:0]          smoother_fill_index;
  logic                smoother_fill_enable;
  logic [PHASE_W-1:0]  smoother_fill_base;
  logic [PHASE_W-1:0]  smoother_fill_step;

  logic                smooth_valid;
  logic                smooth_ready;
  logic [USER_W-1:0]   smooth_user;
  logic [SYMBOL_W-1:0] smooth_symbol;
  logic [PHASE_W-1:0]  smooth_phase;

  logic [1:0]          coef_bank_locked;

  tororo_kalman u_kalman (
    .clk                  (clk),
    .port_rst             (core_port_rst),
    .rst                  (core_rst),
    .scan_en              (scan_en),
    .store_valid          (store_valid),
    .store_entry          (store_entry),
    .store_credit         (store_credit),
    .store_hold           (store_hold),
    .store_saturated      (store_saturated),
    .store_end_opened     (store_end_opened),
    .desc_req_valid       (desc_req_valid),
    .desc_req_user        (desc_req_user),
    .desc_req_ready       (desc_req_ready),
    .desc_rsp_valid       (desc_rsp_valid),
    .desc_rsp_data        (desc_rsp_data),
    .desc_wr_valid        (desc_wr_valid),
    .desc_wr_user         (desc_wr_user),
    .desc_wr_data         (desc_wr_data),
    .desc_wr_ready        (desc_wr_ready),
    .cfg_noise_scale      (cfg_noise_scale),
    .cfg_q_phase          (cfg_q_phase),
    .cfg_q_freq           (cfg_q_freq),
    .cfg_q_rate           (cfg_q_rate),
    .cfg_p0_phase         (cfg_p0_phase),
    .cfg_p0_freq          (cfg_p0_freq),
    .cfg_p0_rate          (cfg_p0_rate),
    .coef_bank_locked     (coef_bank_locked),
    .smoother_open        (smoother_open),
    .smoother_open_slot   (smoother_open_slot),
    .smoother_open_symbol (smoother_open_symbol),
    .smoother_alloc       (smoother_alloc),
    .smoother_space       (smoother_space),
    .smoother_fill_valid  (smoother_fill_valid),
    .smoother_fill_index  (smoother_fill_index),
    .smoother_fill_enable (smoother_fill_enable),
    .smoother_fill_base   (smoother_fill_base),
    .smoother_fill_step   (smoother_fill_step),
    .state_ram_ce         (state_ram_ce),
    .state_ram_we         (state_ram_we),
    .state_ram_addr       (state_ram_addr),
    .state_ram_wdata      (state_ram_wdata),
    .state_ram_rdata      (state_ram_rdata),
    .fwd_ram0_ce          (fwd_ram0_ce),
    .fwd_ram0_we          (fwd_ram0_we),
    .fwd_ram0_addr        (fwd_ram0_addr),
    .fwd_ram0_wdata       (fwd_ram0_wdata),
    .fwd_ram0_rdata       (fwd_ram0_rdata),
    .fwd_ram1_ce          (fwd_ram1_ce),
    .fwd_ram1_we          (fwd_ram1_we),
    .fwd_ram1_addr        (fwd_ram1_addr),
    .fwd_ram1_wdata       (fwd_ram1_wdata),
    .fwd_ram1_rdata       (fwd_ram1_rdata),
    .fwd_ram2_ce          (fwd_ram2_ce),
    .fwd_ram2_we          (fwd_ram2_we),
    .fwd_ram2_addr        (fwd_ram2_addr),
    .fwd_ram2_wdata       (fwd_ram2_wdata),
    .fwd_ram2_rdata       (fwd_ram2_rdata),
    .kalman_status        (kalman_status)
  );

  // The data port carries no slot tag, so smooth_slot has no reader
  tororo_smoother u_smoother (
    .clk                  (clk),
    .rst                  (core_rst),
    .scan_en              (scan_en),
    .smoother_open        (smoother_open),
    .smoother_open_slot   (smoother_open_slot),
    .smoother_open_symbol (smoother_open_symbol),
    .smoother_alloc       (smoother_alloc),
    .smoother_space       (smoother_space),
    .smoother_fill_valid  (smoother_fill_valid),
    .smoother_fill_index  (smoother_fill_index),
    .smoother_fill_enable (smoother_fill_enable),
    .smoother_fill_base   (smoother_fill_base),
    .smoother_fill_step   (smoother_fill_step),
    .smooth_valid         (smooth_valid),
    .smooth_user          (smooth_user),
    .smooth_symbol        (smooth_symbol),
    .smooth_slot          (),
    .smooth_phase         (smooth_phase),
    .smooth_ready         (smooth_ready)
  );

  // --------------------------------------------------------------------------
  // Coefficient generator and rotator
  // --------------------------------------------------------------------------

  logic                coef_wr_valid;
  logic                coef_wr_ready;
  logic [7:0]          coef_wr_addr;
  logic [63:0]         coef_wr_data;
  logic [1:0]          coef_bank_done;
  logic [SYMBOL_W-1:0] coef_bank_symbol;

  logic                coef_ram_ce;
  logic                coef_ram_we;
  logic [7:0]          coef_ram_addr;
  logic [63:0]         coef_ram_wdata;
  logic [63:0]         coef_ram_rdata;

  tororo_coefgen u_coefgen (
    .clk              (clk),
    .rst              (core_rst),
    .scan_en          (scan_en),
    .smooth_valid     (smooth_valid),
    .smooth_ready     (smooth_ready),
    .smooth_user      (smooth_user),
    .smooth_symbol    (smooth_symbol),
    .smooth_phase     (smooth_phase),
    .coef_wr_valid    (coef_wr_valid),
    .coef_wr_ready    (coef_wr_ready),
    .coef_wr_addr     (coef_wr_addr),
    .coef_wr_data     (coef_wr_data),
    .coef_bank_done   (coef_bank_done),
    .coef_bank_symbol (coef_bank_symbol)
  );

  tororo_rotator u_rotator (
    .clk              (clk),
    .port_rst         (core_port_rst),
    .rst              (core_rst),
    .scan_en          (scan_en),
    .slot_tvalid      (slot_tvalid),
    .slot_tready      (slot_tready),
    .slot_tlast       (slot_tlast),
    .slot_tdata       (slot_tdata),
    .slot_user        (slot_user),
    .slot_layer       (slot_layer),
    .slot_symbol      (slot_symbol),
    .comb_tvalid      (comb_tvalid),
    .comb_tready      (comb_tready),
    .comb_tlast       (comb_tlast),
    .comb_tdata       (comb_tdata),
    .comb_user        (comb_user),
    .comb_layer       (comb_layer),
    .comb_symbol      (comb_symbol),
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
    .coef_ram_wdata   (coef_ram_wdata),
    .coef_ram_rdata   (coef_ram_rdata),
    .rotator_status   (rotator_status)
  );

  // --------------------------------------------------------------------------
  // Memories
  // --------------------------------------------------------------------------

  tororo_ram_256x256 u_state_ram (
    .clk   (clk),
    .ce    (state_ram_ce),
    .we    (state_ram_we),
    .addr  (state_ram_addr),
    .wdata (state_ram_wdata),
    .rdata (state_ram_rdata)
  );

  tororo_ram_256x256 u_fwd_ram0 (
    .clk   (clk),
    .ce    (fwd_ram0_ce),
    .we    (fwd_ram0_we),
    .addr  (fwd_ram0_addr),
    .wdata (fwd_ram0_wdata),
    .rdata (fwd_ram0_rdata)
  );

  tororo_ram_256x256 u_fwd_ram1 (
    .clk   (clk),
    .ce    (fwd_ram1_ce),
    .we    (fwd_ram1_we),
    .addr  (fwd_ram1_addr),
    .wdata (fwd_ram1_wdata),
    .rdata (fwd_ram1_rdata)
  );

  tororo_ram_256x256 u_fwd_ram2 (
    .clk   (clk),
    .ce    (fwd_ram2_ce),
    .we    (fwd_ram2_we),
    .addr  (fwd_ram2_addr),
    .wdata (fwd_ram2_wdata),
    .rdata (fwd_ram2_rdata)
  );

  tororo_ram_256x64 u_coef_ram (
    .clk   (clk),
    .ce    (coef_ram_ce),
    .we    (coef_ram_we),
    .addr  (coef_ram_addr),
    .wdata (coef_ram_wdata),
    .rdata (coef_ram_rdata)
  );

  // --------------------------------------------------------------------------
  // Scan
  // --------------------------------------------------------------------------

  // Chains are stitched in layout
  assign scan_out = '0;

endmodule
