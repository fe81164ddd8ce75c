// ============================================================================
// tororo_control.sv : resets, symbol strobe and clock-domain crossings
// ============================================================================

module tororo_control
  import tororo_pkg::*;
(
  // Clocks and resets
  input  logic                clk,
  input  logic                rst_n,
  input  logic                ring_clk,
  input  logic                ring_rst_n,
  input  logic                scan_en,
  output logic                core_port_rst,
  output logic                core_rst,

  // Symbol strobe
  input  logic                symbol_strobe,
  output logic                strobe_pulse,

  // Register ring
  input  logic [1:0]          ring_node_id,
  input  logic                ring_in_valid,
  input  logic [15:0]         ring_in_data,
  output logic                ring_out_valid,
  output logic [15:0]         ring_out_data,

  // Kalman configuration
  output logic [15:0]         cfg_noise_scale,
  output logic [15:0]         cfg_q_phase,
  output logic [15:0]         cfg_q_freq,
  output logic [15:0]         cfg_q_rate,
  output logic [15:0]         cfg_p0_phase,
  output logic [15:0]         cfg_p0_freq,
  output logic [15:0]         cfg_p0_rate,

  // Descriptor write
  output logic                desc_wr_valid,
  output logic [USER_W-1:0]   desc_wr_user,
  output logic [DESC_W-1:0]   desc_wr_data,
  input  logic                desc_wr_ready,

  // Unit status
  input  logic [STATUS_W-1:0] pilot_status,
  input  logic [STATUS_W-1:0] kalman_status,
  input  logic [STATUS_W-1:0] rotator_status
);

  localparam int STATUS_UNITS = 3;

  // --------------------------------------------------------------------------
  // Reset synchronizers
  // --------------------------------------------------------------------------

  logic port_rst;
  logic rst;
  logic ring_port_rst;
  logic ring_rst;

  tororo_reset_sync u_core_reset_sync (
    .clk         (clk),
    .rst_n_async (rst_n),
    .port_rst    (port_rst),
    .rst         (rst)
  );

  tororo_reset_sync u_ring_reset_sync (
    .clk         (ring_clk),
    .rst_n_async (ring_rst_n),
    .port_rst    (ring_port_rst),
    .rst         (ring_rst)
  );

  // --------------------------------------------------------------------------
  // Core reset held until the configuration is loaded
  // --------------------------------------------------------------------------

  // The other units stay in reset after a core reset until the configuration
  // has been reloaded from the ring, so they never run on unloaded values.
  logic config_wait;
  logic config_wait_delayed;
  logic cfg_apply;

  always_ff @(posedge clk) begin
    if (rst) begin
      config_wait <= 1'b1;
    end else if (cfg_apply) begin
      config_wait <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      config_wait_delayed <= 1'b1;
    end else begin
      config_wait_delayed <= config_wait;
    end
  end

  assign core_rst      = rst || config_wait;
  assign core_port_rst = port_rst || config_wait || config_wait_delayed;

  // Reload request to the ring, raised once rst has fallen and the header
  // count sampled at the release has settled two cycles earlier, so that the
  // ring publishes what it holds at the release and after any passing frame.
  logic       cfg_reload;
  logic [3:0] released;

  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_reload <= 1'b0;
      released   <= 4'b0000;
    end else begin
      cfg_reload <= config_wait && released[3];
      released   <= {released[2:0], 1'b1};
    end
  end

  // --------------------------------------------------------------------------
  // Symbol strobe
  // --------------------------------------------------------------------------

  logic strobe_sync;
  logic strobe_last;

  tororo_sync #(
    .WIDTH  (1),
    .STAGES (3)
  ) u_strobe_sync (
    .clk      (clk),
    .async_in (symbol_strobe),
    .sync_out (strobe_sync)
  );

  // No reset, so that a strobe held high through a reset gives no event
  always_ff @(posedge clk) begin
    strobe_last <= strobe_sync;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      strobe_pulse <= 1'b0;
    end else begin
      strobe_pulse <= strobe_sync && !strobe_last;
    end
  end

  // --------------------------------------------------------------------------
  // Ring node
  // --------------------------------------------------------------------------

  logic                                  cfg_request;
  logic [6:0][15:0]                      cfg_held;
  logic                                  cfg_held_open;
  logic [1:0]                            cfg_held_count;
  logic [1:0]                            header_count;
  logic [1:0]                            reload_count;
  logic                                  cfg_ack;
  logic                                  desc_request;
  logic [USER_W-1:0]                     desc_user;
  logic [DESC_W-1:0]                     desc_data;
  logic                                  desc_ack;
  logic                                  status_request;
  logic                                  status_ack;
  logic [STATUS_UNITS-1:0][STATUS_W-1:0] status_held;

  tororo_ring #(
    .STATUS_UNITS (STATUS_UNITS)
  ) u_ring (
    .ring_clk       (ring_clk),
    .port_rst       (ring_port_rst),
    .rst            (ring_rst),
    .scan_en        (scan_en),
    .node_id        (ring_node_id),
    .in_valid       (ring_in_valid),
    .in_data        (ring_in_data),
    .out_valid      (ring_out_valid),
    .out_data       (ring_out_data),
    .cfg_request    (cfg_request),
    .cfg_held       (cfg_held),
    .cfg_held_open  (cfg_held_open),
    .cfg_held_count (cfg_held_count),
    .header_count   (header_count),
    .cfg_ack        (cfg_ack),
    .cfg_reload     (cfg_reload),
    .reload_count   (reload_count),
    .desc_request   (desc_request),
    .desc_user      (desc_user),
    .desc_data      (desc_data),
    .desc_ack       (desc_ack),
    .status_request (status_request),
    .status_ack     (status_ack),
    .status_held    (status_held)
  );

  // --------------------------------------------------------------------------
  // Configuration bank
  // --------------------------------------------------------------------------

  logic             cfg_request_sync;
  logic             cfg_capture;
  logic             cfg_armed;
  logic             cfg_armed_header;
  logic             cfg_counts;
  logic             cfg_fresh;
  logic             cfg_next_clk;
  logic             cfg_bank_clk;
  logic [6:0][15:0] cfg_next;
  logic [6:0][15:0] cfg_bank;

  tororo_sync u_cfg_request_sync (
    .clk      (clk),
    .async_in (cfg_request),
    .sync_out (cfg_request_sync)
  );

  // A published bank is captured at once, which frees the ring for the next
  // one, and applied at the next strobe or while the units wait in reset.
  assign cfg_capture = cfg_request_sync && !cfg_ack;
  assign cfg_apply   = cfg_fresh && (strobe_pulse || config_wait);

  // The acknowledge has no reset, so it falls only after the request and the
  // handshake keeps its order through a core reset. The ring's reset holds the
  // request low, which clears it at power-up.
  always_ff @(posedge clk) begin
    if (cfg_capture) begin
      cfg_ack <= 1'b1;
    end else if (!cfg_request_sync) begin
      cfg_ack <= 1'b0;
    end
  end

  // Header count of the node, sampled once every header that entered before
  // rst fell shows in it, one cycle of margin included. The ring holds back a
  // publication while a frame that entered before the sample is in the node.
  logic [1:0] header_count_sync;
  logic       header_since_release;

  tororo_sync #(
    .WIDTH (2)
  ) u_header_count_sync (
    .clk      (clk),
    .async_in (header_count),
    .sync_out (header_count_sync)
  );

  always_ff @(posedge clk) begin
    if (!released[2]) begin
      reload_count <= header_count_sync;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      header_since_release <= 1'b0;
    end else if (released[2] && (header_count_sync != reload_count)) begin
      header_since_release <= 1'b1;
    end
  end

  // A bank counts only from a publication that began after rst fell, once the
  // request has been seen low from the second cycle out of rst. One begun with
  // a frame in the node also needs that frame to have entered after the
  // release: either its header count differs from the one sampled at the
  // release, or the request was seen low after a header that entered since had
  // shown.
  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_armed        <= 1'b0;
      cfg_armed_header <= 1'b0;
    end else if (!cfg_request_sync) begin
      cfg_armed        <= cfg_armed || released[1];
      cfg_armed_header <= cfg_armed_header || header_since_release;
    end
  end

  assign cfg_counts = cfg_armed && (!cfg_held_open || cfg_armed_header ||
                                    (cfg_held_count != reload_count));

  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_fresh <= 1'b0;
    end else if (cfg_capture && cfg_counts) begin
      cfg_fresh <= 1'b1;
    end else if (cfg_apply) begin
      cfg_fresh <= 1'b0;
    end
  end

  tororo_clock_gate u_cfg_next_gate (
    .clk       (clk),
    .enable    (cfg_capture),
    .scan_en   (scan_en),
    .gated_clk (cfg_next_clk)
  );

  always_ff @(posedge cfg_next_clk) begin
    cfg_next <= cfg_held;
  end

  tororo_clock_gate u_cfg_bank_gate (
    .clk       (clk),
    .enable    (cfg_apply),
    .scan_en   (scan_en),
    .gated_clk (cfg_bank_clk)
  );

  always_ff @(posedge cfg_bank_clk) begin
    cfg_bank <= cfg_next;
  end

  assign cfg_noise_scale = cfg_bank[0];
  assign cfg_q_phase     = cfg_bank[1];
  assign cfg_q_freq      = cfg_bank[2];
  assign cfg_q_rate      = cfg_bank[3];
  assign cfg_p0_phase    = cfg_bank[4];
  assign cfg_p0_freq     = cfg_bank[5];
  assign cfg_p0_rate     = cfg_bank[6];

  // --------------------------------------------------------------------------
  // Descriptor write
  // --------------------------------------------------------------------------

  logic desc_request_sync;
  logic desc_capture;
  logic desc_clk;

  tororo_sync u_desc_request_sync (
    .clk      (clk),
    .async_in (desc_request),
    .sync_out (desc_request_sync)
  );

  assign desc_capture = desc_request_sync && !desc_ack && !desc_wr_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      desc_wr_valid <= 1'b0;
    end else if (desc_capture) begin
      desc_wr_valid <= 1'b1;
    end else if (desc_wr_ready) begin
      desc_wr_valid <= 1'b0;
    end
  end

  // No reset, as for the configuration acknowledge
  always_ff @(posedge clk) begin
    if (desc_wr_valid && desc_wr_ready) begin
      desc_ack <= 1'b1;
    end else if (!desc_request_sync) begin
      desc_ack <= 1'b0;
    end
  end

  tororo_clock_gate u_desc_gate (
    .clk       (clk),
    .enable    (desc_capture),
    .scan_en   (scan_en),
    .gated_clk (desc_clk)
  );

  always_ff @(posedge desc_clk) begin
    desc_wr_user <= desc_user;
    desc_wr_data <= desc_data;
  end

  // --------------------------------------------------------------------------
  // Status capture
  // --------------------------------------------------------------------------

  logic status_request_sync;
  logic status_capture;
  logic status_clk;

  tororo_sync u_status_request_sync (
    .clk      (clk),
    .async_in (status_request),
    .sync_out (status_request_sync)
  );

  assign status_capture = status_request_sync && !status_ack;

  // No reset, as for the configuration acknowledge, so the held bank changes
  // only at a capture and stays stable while the ring loads it.
  always_ff @(posedge clk) begin
    if (status_capture) begin
      status_ack <= 1'b1;
    end else if (!status_request_sync) begin
      status_ack <= 1'b0;
    end
  end

  tororo_clock_gate u_status_gate (
    .clk       (clk),
    .enable    (status_capture),
    .scan_en   (scan_en),
    .gated_clk (status_clk)
  );

  always_ff @(posedge status_clk) begin
    status_held <= {rotator_status, kalman_status, pilot_status};
  end

endmodule
