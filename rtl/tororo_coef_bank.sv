// ============================================================================
// tororo_coef_bank.sv : coefficient bank tracker and memory port
// ============================================================================

module tororo_coef_bank
  import tororo_pkg::*;
(
  input  logic                clk,
  input  logic                port_rst,
  input  logic                rst,

  // Rotator reads
  input  logic                read_request,
  input  logic [7:0]          read_addr,

  // First beat of a data symbol
  input  logic                check_valid,
  input  logic [SYMBOL_W-1:0] check_symbol,
  output logic                check_pass,
  input  logic                release_lock,
  output logic                force_slot,

  // Generator writes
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
  output logic [63:0]         coef_ram_wdata
);

  // --------------------------------------------------------------------------
  // Bank state
  // --------------------------------------------------------------------------

  logic [1:0]          bank_complete;
  logic [SYMBOL_W-1:0] bank_symbol [2];
  logic                check_bank;
  logic                write_bank;
  logic                write_grant;

  assign check_bank = check_symbol[0];
  assign check_pass = check_valid && bank_complete[check_bank] && (bank_symbol[check_bank] == check_symbol);
  assign write_bank = coef_wr_addr[7];

  // A bank is complete, with its symbol tag, from the generator's report of
  // its last word until a new sweep writes it or a data symbol has used it.
  // The data port carries no slot tag, so a bank may match one symbol only.
  for (genvar b = 0; b < 2; b++) begin : g_bank
    always_ff @(posedge clk) begin
      if (rst) begin
        bank_complete[b] <= 1'b0;
      end else if (coef_bank_done[b]) begin
        bank_complete[b] <= 1'b1;
      end else if (write_grant && (write_bank == b)) begin
        bank_complete[b] <= 1'b0;
      end else if (release_lock && coef_bank_locked[b]) begin
        bank_complete[b] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (coef_bank_done[b]) begin
        bank_symbol[b] <= coef_bank_symbol;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Lock
  // --------------------------------------------------------------------------

  // A bank is locked from the check of a symbol's first beat until its last
  // beat is accepted. Only one symbol is open at a time.
  always_ff @(posedge clk) begin
    if (rst) begin
      coef_bank_locked <= 2'b00;
    end else if (check_pass) begin
      coef_bank_locked[check_bank] <= 1'b1;
    end else if (release_lock) begin
      coef_bank_locked <= 2'b00;
    end
  end

  // --------------------------------------------------------------------------
  // Memory arbitration
  // --------------------------------------------------------------------------

  // Reads win. A write also waits while its bank is locked, or is being
  // locked in this cycle, because a sweep started just before the lock may
  // still reach the generator.
  logic write_blocked;

  assign write_blocked = coef_bank_locked[write_bank] || (check_pass && (check_bank == write_bank));
  assign coef_wr_ready = !port_rst && !read_request && !write_blocked;
  assign write_grant   = coef_wr_valid && coef_wr_ready;

  assign coef_ram_ce    = !port_rst && (read_request || write_grant);
  assign coef_ram_we    = write_grant;
  assign coef_ram_addr  = read_request ? read_addr : coef_wr_addr;
  assign coef_ram_wdata = coef_wr_data;

  // --------------------------------------------------------------------------
  // Forced write slot
  // --------------------------------------------------------------------------

  // After the 15th cycle lost to a read, the input is held for one cycle, so
  // the write finds a free cycle after 16 lost cycles.
  logic       write_waiting;
  logic [3:0] wait_count;

  assign write_waiting = coef_wr_valid && read_request && !write_blocked && !port_rst;
  assign force_slot    = write_waiting && (wait_count == 4'd14);

  always_ff @(posedge clk) begin
    if (rst || write_grant) begin
      wait_count <= 4'd0;
    end else if (write_waiting) begin
      wait_count <= wait_count + 4'd1;
    end
  end

endmodule
