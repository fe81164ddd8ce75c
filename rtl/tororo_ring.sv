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
  output logic                             cfg_held_header,
  output logic                             cfg_held_parity,
  output logic                             header_parity,
  input  logic                             cfg_ack,
  input  logic                             cfg_reload,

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

  // Parity of the headers that have entered, flipped at the edge that samples
  // each header, so the core can order a header against its own release
  logic header_next;

  assign header_next = in_valid && !port_rst && !header &&
                       (payload ? (words_left == 4'd1) : (words_left == 4'd0));

  always_ff @(posedge ring_clk) begin
    if (rst) begin
      header_parity <= 1'b0;
    end else if (header_next) begin
      header_parity <= !header_parity;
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
  logic             cfg_dirty;
  logic             cfg_start;
  logic             cfg_pending;
  logic             cfg_held_clk;

  always_ff @(posedge ring_clk) begin
    if (rst) begin
      cfg_register <= CFG_RESET;
    end else if (config_write) begin
      cfg_register[index] <= word;
    end
  end

  // A publication starts between frames, in a cycle with no word or with a
  // header, so that the registers written by one frame reach the core together.
  // It needs both handshake levels low, and a write or a reload request from
  // the core.
  assign cfg_start   = !cfg_request && !cfg_ack_sync && (words_left == 4'd0) &&
                       (cfg_dirty || cfg_reload_sync);
  assign cfg_pending = cfg_dirty || cfg_request || cfg_ack_sync;

  always_ff @(posedge ring_clk) begin
    if (rst) begin
      cfg_dirty <= 1'b1;
    end else if (config_write) begin
      cfg_dirty <= 1'b1;
    end else if (cfg_start) begin
      cfg_dirty <= 1'b0;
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

  // Held for the core until the request falls, with whether a header was in
  // the node when the publication started and the parity of that header
  always_ff @(posedge cfg_held_clk) begin
    cfg_held        <= cfg_register;
    cfg_held_header <= word_valid;
    cfg_held_parity <= header_parity;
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
