// ============================================================================
// tororo_ring.sv : register ring node and register file
// ============================================================================

module tororo_ring
  import tororo_pkg::*;
#(
  parameter int STATUS_UNITS = 3
) (
  input  logic                             ring_clk,
  input  logic                             port_rst,
  input  logic                             rst,
  input  logic                             scan_en,

  // Ring ports
  input  logic [1:0]                       node_id,
  input  logic                             in_valid,
  input  logic [15:0]                      in_data,
  output logic                             out_valid,
  output logic [15:0]                      out_data,

  // Configuration crossing
  output logic                             cfg_request,
  output logic [6:0][15:0]                 cfg_held,
  output logic                             cfg_held_open,
  output logic [1:0]                       cfg_held_count,
  output logic [1:0]                       header_count,
  input  logic                             cfg_ack,
  input  logic                             cfg_reload,
  input  logic [1:0]                       reload_count,

  // Descriptor crossing
  output logic                             desc_request,
  output logic [USER_W-1:0]                desc_user,
  output logic [DESC_W-1:0]                desc_data,
  input  logic                             desc_ack,

  // Status crossing
  output logic                             status_request,
  input  logic                             status_ack,
  input  logic [STATUS_UNITS-1:0][STATUS_W-1:0] status_held
);

  // --------------------------------------------------------------------------
  // Register map
  // --------------------------------------------------------------------------

  localparam logic [5:0] ADDR_IDENTITY = 6'h00;
  localparam logic [5:0] ADDR_CONTROL  = 6'h01;
  localparam logic [2:0] PAGE_CONFIG   = 3'b001;
  localparam logic [2:0] PAGE_DESC     = 3'b010;
  localparam logic [2:0] PAGE_STATUS   = 3'b011;

  localparam logic [2:0] DESC_USER_INDEX = 3'd4;

  localparam logic [6:0][15:0] CFG_RESET = {
    CFG_P0_RATE_RESET,
    CFG_P0_FREQ_RESET,
    CFG_P0_PHASE_RESET,
    CFG_Q_RATE_RESET,
    CFG_Q_FREQ_RESET,
    CFG_Q_PHASE_RESET,
    CFG_NOISE_SCALE_RESET
  };

  localparam logic [15:0] IDENTITY = {8'(KALMAN_II), 8'(KALMAN_MULTIPLIERS)};

  // --------------------------------------------------------------------------
  // Synchronizers from the core
  // --------------------------------------------------------------------------

  logic cfg_ack_sync;
  logic cfg_reload_sync;
  logic desc_ack_sync;
  logic status_ack_sync;

  tororo_sync u_cfg_ack_sync (
    .clk      (ring_clk),
    .async_in (cfg_ack),
    .sync_out (cfg_ack_sync)
  );

  tororo_sync u_cfg_reload_sync (
    .clk      (ring_clk),
    .async_in (cfg_reload),
    .sync_out (cfg_reload_sync)
  );

  // Gray-coded header count that the core sampled at its release. It settles
  // two clk periods before the reload request rises, and it is read only while
  // the synchronized request is high. At another core reset it can step in both
  // bits while the old request still shows here; what the node then starts or
  // holds back, the core judges on its own.
  logic [1:0] reload_count_sync;

  tororo_sync #(
    .WIDTH (2)
  ) u_reload_count_sync (
    .clk      (ring_clk),
    .async_in (reload_count),
    .sync_out (reload_count_sync)
  );

  tororo_sync u_desc_ack_sync (
    .clk      (ring_clk),
    .async_in (desc_ack),
    .sync_out (desc_ack_sync)
  );

  tororo_sync u_status_ack_sync (
    .clk      (ring_clk),
    .async_in (status_ack),
    .sync_out (status_ack_sync)
  );

  // --------------------------------------------------------------------------
  // Input register
  // --------------------------------------------------------------------------

  logic        word_valid;
  logic [15:0] word;

  always_ff @(posedge ring_clk) begin
    if (port_rst) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= in_valid;
    end
  end

  always_ff @(posedge ring_clk) begin
    word <= in_data;
  end

  // --------------------------------------------------------------------------
  // Frame tracking
  // --------------------------------------------------------------------------

  logic [3:0] words_left;
  logic       access_hit;
  logic       access_write;
  logic [5:0] access_address;
  logic       header;
  logic       payload;
  logic       register_write;
  logic       register_read;

  assign header         = word_valid && (words_left == 4'd0);
  assign payload        = word_valid && (words_left != 4'd0);
  assign register_write = payload && access_hit && access_write;
  assign register_read  = payload && access_hit && !access_write;

  always_ff @(posedge ring_clk) begin
    if (rst) begin
      words_left <= 4'd0;
    end else if (header) begin
      words_left <= {1'b0, word[12:10]} + 4'd1;
    end else if (payload) begin
      words_left <= words_left - 4'd1;
    end
  end

  // Gray-coded count of the headers that have entered, stepped at the edge that
  // samples each header, so the core can order a frame against its own release.
  // Headers are at least two ring_clk periods apart, so one bit changes at a time.
  logic header_next;
  logic frame_open;

  assign header_next = in_valid && !port_rst && !header &&
                       (payload ? (words_left == 4'd1) : (words_left == 4'd0));

  // A frame stays open after this cycle unless its last word is in the node
  assign frame_open  = header || (words_left > 4'd1) ||
                       ((words_left == 4'd1) && !word_valid);

  always_ff @(posedge ring_clk) begin
    if (rst) begin
      header_count <= 2'b00;
    end else if (header_next) begin
      header_count <= header_count[1] ^ header_count[0] ?
                      {!header_count[1], header_count[0]} :
                      {header_count[1], !header_count[0]};
    end
  end

  always_ff @(posedge ring_clk) begin
    if (header) begin
      access_hit     <= (word[15:14] == node_id);
      access_write   <= word[13];
      access_address <= word[5:0];
    end else if (payload) begin
      access_address <= access_address + 6'd1;
    end
  end

  // Address decode
  logic       config_write;
  logic       control_write;
  logic       desc_access;
  logic [2:0] index;

  assign index         = access_address[2:0];
  assign config_write  = register_write && (access_address[5:3] == PAGE_CONFIG) && (index != 3'd7);
  assign control_write = register_write && (access_address == ADDR_CONTROL);
  assign desc_access   = register_write && (access_address[5:3] == PAGE_DESC) && (index <= DESC_USER_INDEX);

  // --------------------------------------------------------------------------
  // Configuration registers and publication
  // --------------------------------------------------------------------------

  logic [6:0][15:0] cfg_register;
  logic [6:0][15:0] cfg_register_next;
  logic [6:0][15:0] cfg_commit;
  logic             cfg_wrote;
  logic             cfg_commit_load;
  logic             cfg_commit_clk;
  logic             cfg_dirty;
  logic             reload_past;
  logic             reload_hold;
  logic             cfg_start;
  logic             cfg_pending;
  logic             cfg_held_clk;

  always_comb begin
    cfg_register_next = cfg_register;
    if (config_write) begin
      cfg_register_next[index] = word;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (rst) begin
      cfg_register <= CFG_RESET;
    end else begin
      cfg_register <= cfg_register_next;
    end
  end

  // A frame that wrote a configuration register is committed with its last
  // word, so the registers written by one frame reach the core together and a
  // publication may start at any time. One that starts with the last word
  // takes the frame with it.
  assign cfg_commit_load = payload && (words_left == 4'd1) && (cfg_wrote || config_write);

  always_ff @(posedge ring_clk) begin
    if (rst) begin
      cfg_wrote <= 1'b0;
    end else if (cfg_commit_load) begin
      cfg_wrote <= 1'b0;
    end else if (config_write) begin
      cfg_wrote <= 1'b1;
    end
  end

  tororo_clock_gate u_cfg_commit_gate (
    .clk       (ring_clk),
    .enable    (cfg_commit_load || rst),
    .scan_en   (scan_en),
    .gated_clk (cfg_commit_clk)
  );

  always_ff @(posedge cfg_commit_clk) begin
    if (rst) begin
      cfg_commit <= CFG_RESET;
    end else begin
      cfg_commit <= cfg_register_next;
    end
  end

  // While the core asks for a reload, a frame whose header entered before the
  // core sampled the count at its release is passing, and a publication begun
  // with it in the node would not count. One that entered later shows a
  // different count, and once one has shown, no frame in the node is passing,
  // until the core samples the count again at another release.
  logic [1:0] reload_count_last;

  always_ff @(posedge ring_clk) begin
    reload_count_last <= reload_count_sync;
  end

  always_ff @(posedge ring_clk) begin
    if (rst || !cfg_reload_sync || (reload_count_sync != reload_count_last)) begin
      reload_past <= 1'b0;
    end else if (header_count != reload_count_sync) begin
      reload_past <= 1'b1;
    end
  end

  assign reload_hold = cfg_reload_sync && frame_open && !reload_past &&
                       (header_count == reload_count_sync);

  // A publication needs both handshake levels low, and a commit or a reload
  // request from the core.
  assign cfg_start   = !cfg_request && !cfg_ack_sync && !reload_hold &&
                       (cfg_dirty || cfg_reload_sync);
  assign cfg_pending = cfg_dirty || cfg_request || cfg_ack_sync;

  always_ff @(posedge ring_clk) begin
    if (rst) begin
      cfg_dirty <= 1'b1;
    end else if (cfg_start) begin
      cfg_dirty <= 1'b0;
    end else if (cfg_commit_load) begin
      cfg_dirty <= 1'b1;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (rst) begin
      cfg_request <= 1'b0;
    end else if (cfg_start) begin
      cfg_request <= 1'b1;
    end else if (cfg_ack_sync) begin
      cfg_request <= 1'b0;
    end
  end

  tororo_clock_gate u_cfg_held_gate (
    .clk       (ring_clk),
    .enable    (cfg_start),
    .scan_en   (scan_en),
    .gated_clk (cfg_held_clk)
  );

  // Held for the core until the request falls, with whether a frame was open
  // when the publication started and that frame's header count
  always_ff @(posedge cfg_held_clk) begin
    cfg_held       <= cfg_commit_load ? cfg_register_next : cfg_commit;
    cfg_held_open  <= frame_open;
    cfg_held_count <= header_count;
  end

  // --------------------------------------------------------------------------
  // Descriptor staging
  // --------------------------------------------------------------------------

  logic desc_busy;
  logic desc_accept;
  logic desc_refused;

  assign desc_busy   = desc_request || desc_ack_sync;
  assign desc_accept = desc_access && !desc_busy;

  always_ff @(posedge ring_clk) begin
    if (rst) begin
      desc_data <= '0;
      desc_user <= '0;
    end else if (desc_accept) begin
      case (index)
        3'd0:    desc_data[15:0]  <= word;
        3'd1:    desc_data[31:16] <= word;
        3'd2:    desc_data[47:32] <= word;
        3'd3:    desc_data[55:48] <= word[7:0];
        default: desc_user        <= word[USER_W-1:0];
      endcase
    end
  end

  always_ff @(posedge ring_clk) begin
    if (rst) begin
      desc_request <= 1'b0;
    end else if (desc_accept && (index == DESC_USER_INDEX)) begin
      desc_request <= 1'b1;
    end else if (desc_ack_sync) begin
      desc_request <= 1'b0;
    end
  end

  // Sticky, cleared by writing 1 to bit 8 of the control register
  always_ff @(posedge ring_clk) begin
    if (rst) begin
      desc_refused <= 1'b0;
    end else if (desc_access && desc_busy) begin
      desc_refused <= 1'b1;
    end else if (control_write && word[8]) begin
      desc_refused <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Status snapshot
  // --------------------------------------------------------------------------

  logic                                  status_load;
  logic                                  status_clk;
  logic [STATUS_UNITS-1:0][STATUS_W-1:0] status_snapshot;

  assign status_load = status_request && status_ack_sync;

  // The request runs continuously, so the snapshot is refreshed every few
  // ring_clk cycles.
  always_ff @(posedge ring_clk) begin
    if (rst) begin
      status_request <= 1'b0;
    end else if (!status_request && !status_ack_sync) begin
      status_request <= 1'b1;
    end else if (status_load) begin
      status_request <= 1'b0;
    end
  end

  tororo_clock_gate u_status_gate (
    .clk       (ring_clk),
    .enable    (status_load || rst),
    .scan_en   (scan_en),
    .gated_clk (status_clk)
  );

  always_ff @(posedge status_clk) begin
    if (rst) begin
      status_snapshot <= '0;
    end else begin
      status_snapshot <= status_held;
    end
  end

  // --------------------------------------------------------------------------
  // Read data and output register
  // --------------------------------------------------------------------------

  logic [15:0] read_data;

  always_comb begin
    read_data = 16'd0;
    case (access_address[5:3])
      3'b000: begin
        if (access_address == ADDR_IDENTITY) begin
          read_data = IDENTITY;
        end else if (access_address == ADDR_CONTROL) begin
          read_data = {7'd0, desc_refused, 6'd0, cfg_pending, desc_busy};
        end
      end
      PAGE_CONFIG: begin
        for (int i = 0; i < 7; i++) begin
          if (index == 3'(i)) begin
            read_data = cfg_register[i];
          end
        end
      end
      PAGE_DESC: begin
        case (index)
          3'd0:    read_data = desc_data[15:0];
          3'd1:    read_data = desc_data[31:16];
          3'd2:    read_data = desc_data[47:32];
          3'd3:    read_data = {8'd0, desc_data[55:48]};
          3'd4:    read_data = {{(16 - USER_W){1'b0}}, desc_user};
          default: read_data = 16'd0;
        endcase
      end
      PAGE_STATUS: begin
        if (index < 3'(STATUS_UNITS)) begin
          read_data = status_snapshot[index];
        end
      end
      default: read_data = 16'd0;
    endcase
  end

  always_ff @(posedge ring_clk) begin
    if (port_rst) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= word_valid;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (register_read) begin
      out_data <= read_data;
    end else begin
      out_data <= word;
    end
  end

endmodule
