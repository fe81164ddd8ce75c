// ============================================================================
// kalman_descriptor_check.v : descriptor reads and merges on the state memory
// ============================================================================

// MUTANT_COPY selects the renamed mutant copy of the engine. The state memory
// answers a read in the cycle after the engine presents it.
module kalman_descriptor_check (
  input          clk,
  input [1305:0] stimulus
);

  // Registered inputs
  reg           rst_n = 1'b0;
  reg           cfg_apply = 1'b0;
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
    {rst_n, cfg_apply, meas_valid, meas_entry, desc_req_valid, desc_req_user, desc_wr_valid,
     desc_wr_user, desc_wr_data, cfg, coef_bank_locked, smoother_space, state_ram_rdata,
     fwd_ram_rdata} <= stimulus;
  end

  // Core resets, as the control unit forms them from the reset pin. The
  // configuration wait ends at a free cycle.
  wire sync_port_rst;
  wire sync_rst;
  reg  config_wait = 1'b1;
  reg  config_wait_delayed = 1'b1;

  tororo_reset_sync u_reset_sync (
    .clk         (clk),
    .rst_n_async (rst_n),
    .port_rst    (sync_port_rst),
    .rst         (sync_rst)
  );

  always @(posedge clk) begin
    if (sync_rst) begin
      config_wait <= 1'b1;
      config_wait_delayed <= 1'b1;
    end else begin
      if (cfg_apply) begin
        config_wait <= 1'b0;
      end
      config_wait_delayed <= config_wait;
    end
  end

  wire port_rst = sync_port_rst || config_wait || config_wait_delayed;
  wire rst = sync_rst || config_wait;

  // The engine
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

`ifdef MUTANT_COPY
  tororo_kalman_mutant u_kalman (
`else
  tororo_kalman u_kalman (
`endif
    .clk (clk), .port_rst (port_rst), .rst (rst), .scan_en (1'b0),
    .meas_valid (meas_valid), .meas_entry (meas_entry), .meas_pop (meas_pop),
    .desc_req_valid (desc_req_valid), .desc_req_user (desc_req_user),
    .desc_req_ready (desc_req_ready), .desc_rsp_valid (desc_rsp_valid),
    .desc_rsp_data (desc_rsp_data), .desc_wr_valid (desc_wr_valid),
    .desc_wr_user (desc_wr_user), .desc_wr_data (desc_wr_data), .desc_wr_ready (desc_wr_ready),
    .cfg_noise_scale (cfg[15:0]), .cfg_q_phase (cfg[31:16]), .cfg_q_freq (cfg[47:32]),
    .cfg_q_rate (cfg[63:48]), .cfg_p0_phase (cfg[79:64]), .cfg_p0_freq (cfg[95:80]),
    .cfg_p0_rate (cfg[111:96]), .coef_bank_locked (coef_bank_locked),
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

  // Fields of the state word: tracked flag 240, descriptor 239:184
  wire        read_now = ram_ce[0] && !ram_we[0];
  wire        write_now = ram_ce[0] && ram_we[0];
  wire [7:0]  address_now = ram_addr[7:0];
  wire        grant = desc_req_valid && desc_req_ready;

  // History
  reg  [3:1]  grant_last = 3'd0;
  reg  [7:0]  grant_user [1:3];
  reg  [2:1]  read_last = 2'd0;
  reg  [2:1]  write_last = 2'd0;
  reg  [7:0]  address_last [1:2];
  reg  [56:0] rdata_last [1:2];
  reg         ready_last = 1'b0;
  reg  [7:0]  write_user_last = 8'd0;
  reg  [55:0] write_data_last = 56'd0;
  reg         pending_last = 1'b0;
  reg  [3:0]  low_count = 4'd0;
  reg         rst_n_last = 1'b0;

  always @(posedge clk) begin
    grant_last <= {grant_last[2:1], grant};
    grant_user[1] <= desc_req_user;
    grant_user[2] <= grant_user[1];
    grant_user[3] <= grant_user[2];
    read_last <= {read_last[1], read_now};
    write_last <= {write_last[1], write_now};
    address_last[1] <= address_now;
    address_last[2] <= address_last[1];
    rdata_last[1] <= state_ram_rdata[240:184];
    rdata_last[2] <= rdata_last[1];
    ready_last <= desc_wr_ready;
    write_user_last <= desc_wr_user;
    write_data_last <= desc_wr_data;
    pending_last <= desc_wr_valid && !desc_wr_ready;
    low_count <= rst_n ? 4'd0 : (low_count == 4'd15 ? low_count : low_count + 4'd1);
    rst_n_last <= rst_n;
  end

  // Sources: the reset pin is low for at least 5 cycles, and a descriptor
  // write stays offered, with its user and data, until it is taken
  always @* begin
    if (rst_n && !rst_n_last) begin
      assume (low_count >= 4'd5);
    end
    if (pending_last) begin
      assume (desc_wr_valid && desc_wr_user == write_user_last && desc_wr_data == write_data_last);
    end
  end

  // A granted read is presented in the next cycle, and its answer is the
  // response three cycles after the grant
  always @* begin
    if (grant_last[1]) begin
      assert (read_now && address_now == grant_user[1]);
    end
    if (desc_rsp_valid) begin
      assert (grant_last[3] && read_last[2] && address_last[2] == grant_user[3]);
      assert (desc_rsp_data == rdata_last[1][55:0]);
    end
  end

  // A merge reads the word two cycles before it takes the write, presents no
  // other write in between, and writes that word back with the new descriptor
  always @* begin
    if (desc_wr_ready) begin
      assert (read_last[2] && address_last[2] == desc_wr_user);
      assert (!write_last[1] && !write_now);
    end
    if (ready_last) begin
      assert (write_now && address_now == write_user_last);
      assert (ram_wdata[239:184] == write_data_last);
      assert (ram_wdata[240] == (rdata_last[2][56] && write_data_last[49]));
    end
  end

endmodule
