// ============================================================================
// tororo_kalman.sv : per-user Kalman engine and memory interface
// ============================================================================

module tororo_kalman
  import tororo_pkg::*;
(
  input  logic                clk,
  input  logic                port_rst,
  input  logic                rst,
  input  logic                scan_en,

  // Measurement store, fed by the pilot estimator
  input  logic                store_valid,
  input  store_entry_t        store_entry,
  output logic                store_credit,
  output logic                store_hold,
  output logic                store_saturated,
  output logic                store_end_opened,

  // Descriptor read by the pilot estimator
  input  logic                desc_req_valid,
  input  logic [USER_W-1:0]   desc_req_user,
  output logic                desc_req_ready,
  output logic                desc_rsp_valid,
  output logic [DESC_W-1:0]   desc_rsp_data,

  // Descriptor write from the ring
  input  logic                desc_wr_valid,
  input  logic [USER_W-1:0]   desc_wr_user,
  input  logic [DESC_W-1:0]   desc_wr_data,
  output logic                desc_wr_ready,

  // Configuration
  input  logic [15:0]         cfg_noise_scale,
  input  logic [15:0]         cfg_q_phase,
  input  logic [15:0]         cfg_q_freq,
  input  logic [15:0]         cfg_q_rate,
  input  logic [15:0]         cfg_p0_phase,
  input  logic [15:0]         cfg_p0_freq,
  input  logic [15:0]         cfg_p0_rate,

  // Coefficient bank interlock
  input  logic [1:0]          coef_bank_locked,

  // Smoother
  output logic                smoother_open,
  output logic [SLOT_W-1:0]   smoother_open_slot,
  output logic [SYMBOL_W-1:0] smoother_open_symbol,
  output logic                smoother_alloc,
  input  logic                smoother_space,
  output logic                smoother_fill_valid,
  output logic [3:0]          smoother_fill_index,
  output logic                smoother_fill_enable,
  output logic [PHASE_W-1:0]  smoother_fill_base,
  output logic [PHASE_W-1:0]  smoother_fill_step,

  // State memory
  output logic                state_ram_ce,
  output logic                state_ram_we,
  output logic [7:0]          state_ram_addr,
  output logic [255:0]        state_ram_wdata,
  input  logic [255:0]        state_ram_rdata,

  // Forward-estimate memories
  output logic                fwd_ram0_ce,
  output logic                fwd_ram0_we,
  output logic [7:0]          fwd_ram0_addr,
  output logic [255:0]        fwd_ram0_wdata,
  input  logic [255:0]        fwd_ram0_rdata,
  output logic                fwd_ram1_ce,
  output logic                fwd_ram1_we,
  output logic [7:0]          fwd_ram1_addr,
  output logic [255:0]        fwd_ram1_wdata,
  input  logic [255:0]        fwd_ram1_rdata,
  output logic                fwd_ram2_ce,
  output logic                fwd_ram2_we,
  output logic [7:0]          fwd_ram2_addr,
  output logic [255:0]        fwd_ram2_wdata,
  input  logic [255:0]        fwd_ram2_rdata,

  output logic [STATUS_W-1:0] kalman_status
);

  // ==========================================================================
  // Schedule
  // ==========================================================================

  localparam int II = KALMAN_II;
  localparam int MULTIPLIERS = KALMAN_MULTIPLIERS;
  localparam int OPS = KALMAN_OPS;

  // Operation numbers
  localparam int OP_NS   = 0;
  localparam int OP_N1A  = 1;
  localparam int OP_N1B  = 2;
  localparam int OP_N2A  = 3;
  localparam int OP_N2B  = 4;
  localparam int OP_SQ   = 5;
  localparam int OP_SC   = 6;
  localparam int OP_N3A  = 7;
  localparam int OP_N3B  = 8;
  localparam int OP_N4A  = 9;
  localparam int OP_N4B  = 10;
  localparam int OP_K0   = 11;
  localparam int OP_W    = 14;
  localparam int OP_KU0  = 15;
  localparam int OP_CU00 = 18;
  localparam int OP_CU01 = 19;
  localparam int OP_CU02 = 20;
  localparam int OP_CU11 = 21;
  localparam int OP_CU12 = 22;
  localparam int OP_CU22 = 23;
  localparam int OP_L1   = 24;
  localparam int OP_D0   = 25;
  localparam int OP_L2   = 28;

  // Issue cycle of each operation after the user's issue, operation 0 in
  // the low field. Each table keeps at most KALMAN_MULTIPLIERS operations on
  // one residue modulo its interval.
  localparam logic [OPS*6-1:0] TIMES_N4 = {
    6'd41, 6'd24, 6'd22, 6'd22, 6'd40, 6'd42, 6'd43, 6'd42, 6'd39, 6'd39,
    6'd39, 6'd42, 6'd43, 6'd40, 6'd36, 6'd36, 6'd37, 6'd36, 6'd33, 6'd30,
    6'd27, 6'd24, 6'd18, 6'd15, 6'd12, 6'd9,  6'd6,  6'd3,  6'd1};
  localparam logic [OPS*6-1:0] TIMES_N5 = {
    6'd41, 6'd23, 6'd23, 6'd22, 6'd41, 6'd41, 6'd44, 6'd44, 6'd40, 6'd40,
    6'd40, 6'd43, 6'd44, 6'd40, 6'd37, 6'd37, 6'd38, 6'd37, 6'd33, 6'd30,
    6'd27, 6'd24, 6'd18, 6'd15, 6'd12, 6'd9,  6'd6,  6'd3,  6'd1};
  localparam logic [OPS*6-1:0] TIMES_N6 = {
    6'd40, 6'd22, 6'd22, 6'd22, 6'd40, 6'd40, 6'd43, 6'd42, 6'd39, 6'd39,
    6'd39, 6'd40, 6'd43, 6'd39, 6'd36, 6'd36, 6'd36, 6'd36, 6'd33, 6'd30,
    6'd27, 6'd24, 6'd18, 6'd15, 6'd12, 6'd9,  6'd6,  6'd3,  6'd1};
  localparam logic [OPS*6-1:0] TIMES_N8 = {
    6'd40, 6'd22, 6'd22, 6'd22, 6'd39, 6'd40, 6'd41, 6'd41, 6'd39, 6'd39,
    6'd39, 6'd40, 6'd41, 6'd39, 6'd36, 6'd36, 6'd37, 6'd36, 6'd33, 6'd30,
    6'd27, 6'd24, 6'd18, 6'd15, 6'd12, 6'd9,  6'd6,  6'd3,  6'd1};

  function automatic int op_time(input int op);
    logic [OPS*6-1:0] times;
    case (MULTIPLIERS)
      4:       times = TIMES_N4;
      5:       times = TIMES_N5;
      6:       times = TIMES_N6;
      default: times = TIMES_N8;
    endcase
    return int'(times[op*6 +: 6]);
  endfunction

  // Multiplier of an operation: its rank among operations on the same residue
  function automatic int op_multiplier(input int op);
    int rank;
    rank = 0;
    for (int other = 0; other < op; other++) begin
      if (op_time(other) % II == op_time(op) % II) begin
        rank++;
      end
    end
    return rank;
  endfunction

  // Copy of a value loaded at stage produced, as seen at stage used
  function automatic int copy_at(input int used, input int produced);
    return (used - produced) / II;
  endfunction

  function automatic int latest_gain();
    int latest;
    latest = 0;
    for (int op = OP_K0; op <= OP_W; op++) begin
      if (op_time(op) > latest) begin
        latest = op_time(op);
      end
    end
    return latest;
  endfunction

  function automatic int latest_d();
    int latest;
    latest = 0;
    for (int index = 0; index < 3; index++) begin
      if (op_time(OP_D0 + index) > latest) begin
        latest = op_time(OP_D0 + index);
      end
    end
    return latest;
  endfunction

  // Stages of a measured user, counted from its issue
  localparam int STAGE_ENTRY     = 1;
  localparam int STAGE_READ      = 16;
  localparam int STAGE_DATA      = 19;
  localparam int STAGE_AHEAD     = 21;
  localparam int STAGE_FINAL     = 47;
  localparam int STAGE_LAST      = 48;
  localparam int STAGE_D_LAST    = latest_d() + 3;
  localparam int STAGE_LAG2_GAIN = latest_d() + 4;

  // Stages of the tail that reads a user's words, predicts and writes them
  // back. A predicted user is only a tail. An updated user starts one at
  // STAGE_TAIL to read its state word again instead of carrying it, and holds
  // the result until its own write. The three accesses of an updated user
  // (17, 39 and 48 cycles after issue) fall on different residues for every
  // allowed interval, so updates can issue back to back.
  localparam int TAIL_DATA  = 3;
  localparam int TAIL_FINAL = 5;
  localparam int STAGE_TAIL = 38;

  // Access offsets reserved on the memory ports at issue
  localparam int RESERVE_MEAS_READ  = STAGE_READ + 1;
  localparam int RESERVE_MEAS_TAIL  = STAGE_TAIL + 1;
  localparam int RESERVE_MEAS_WRITE = STAGE_FINAL + 1;
  localparam int RESERVE_PRED_WRITE = TAIL_FINAL + 1;

  // ==========================================================================
  // Arithmetic helpers
  // ==========================================================================

  // Round to nearest, ties away from zero, then saturate to width bits. The
  // value is shifted first and then rounded up by one, so that no long carry
  // chain waits on the shift amount.
  function automatic logic signed [31:0] round_sat(input logic signed [47:0] value,
                                                   input logic [5:0] shift,
                                                   input int width);
    logic signed [47:0] quotient;
    logic signed [47:0] upper;
    logic [47:0]        half;
    logic [47:0]        below_half;
    logic               up;
    logic signed [31:0] high;
    quotient = value >>> shift;
    half = (shift == 0) ? '0 : 48'd1 << (shift - 1);
    below_half = ~({48{1'b1}} << (shift - 1));
    up = ((value & half) != '0) && (!value[47] || (value & below_half) != '0);
    upper = quotient >>> (width - 1);
    high = (32'sd1 <<< (width - 1)) - 32'sd1;
    if (!value[47] && upper != '0) begin
      return high;
    end else if (value[47] && upper != '1) begin
      return -high - 32'sd1;
    end else if (32'(quotient) == high && up) begin
      return high;
    end
    return 32'(quotient) + 32'(up);
  endfunction

  function automatic logic signed [19:0] sat20(input logic signed [23:0] value);
    if (value > 24'sd524287) begin
      return 20'sd524287;
    end else if (value < -24'sd524288) begin
      return -20'sd524288;
    end
    return 20'(value);
  endfunction

  // P00 + P01 + P02 / 2
  function automatic logic signed [19:0] row_gain(input logic signed [19:0] p00,
                                                  input logic signed [19:0] p01,
                                                  input logic signed [19:0] p02);
    logic signed [47:0] sum;
    sum = 48'(p00) * 2 + 48'(p01) * 2 + 48'(p02);
    return 20'(round_sat(sum, 6'd1, 20));
  endfunction

  // Banks of symbols k-1 and k-2 beside the bank of k
  function automatic logic [1:0] previous_bank(input logic [1:0] bank);
    return (bank == 2'd0) ? 2'd2 : bank - 2'd1;
  endfunction

  function automatic logic [1:0] older_bank(input logic [1:0] bank);
    return (bank == 2'd2) ? 2'd0 : bank + 2'd1;
  endfunction

  function automatic logic [18:0] seed(input logic [4:0] index);
    case (index)
      5'd0 : seed = 19'd258111;  5'd1 : seed = 19'd250406;
      5'd2 : seed = 19'd243148;  5'd3 : seed = 19'd236299;
      5'd4 : seed = 19'd229825;  5'd5 : seed = 19'd223696;
      5'd6 : seed = 19'd217886;  5'd7 : seed = 19'd212370;
      5'd8 : seed = 19'd207126;  5'd9 : seed = 19'd202135;
      5'd10: seed = 19'd197379;  5'd11: seed = 19'd192842;
      5'd12: seed = 19'd188508;  5'd13: seed = 19'd184365;
      5'd14: seed = 19'd180400;  5'd15: seed = 19'd176602;
      5'd16: seed = 19'd172961;  5'd17: seed = 19'd169467;
      5'd18: seed = 19'd166111;  5'd19: seed = 19'd162886;
      5'd20: seed = 19'd159783;  5'd21: seed = 19'd156796;
      5'd22: seed = 19'd153919;  5'd23: seed = 19'd151146;
      5'd24: seed = 19'd148471;  5'd25: seed = 19'd145889;
      5'd26: seed = 19'd143395;  5'd27: seed = 19'd140985;
      5'd28: seed = 19'd138655;  5'd29: seed = 19'd136400;
      5'd30: seed = 19'd134218;  default: seed = 19'd132104;
    endcase
  endfunction

  // ==========================================================================
  // Word layouts
  // ==========================================================================

  typedef struct packed {
    logic                      tracked;
    logic [DESC_W-1:0]         descriptor;
    logic signed [COV_W-1:0]   p22;
    logic signed [COV_W-1:0]   p12;
    logic signed [COV_W-1:0]   p11;
    logic signed [COV_W-1:0]   p02;
    logic signed [COV_W-1:0]   p01;
    logic signed [COV_W-1:0]   p00;
    logic signed [19:0]        rate;
    logic signed [19:0]        freq;
    logic signed [PHASE_W-1:0] theta;
  } state_word_t;

  typedef struct packed {
    logic                      continued;
    logic signed [PHASE_W-1:0] lag1;
    logic signed [19:0]        k2;
    logic signed [19:0]        k1;
    logic signed [19:0]        k0;
    logic signed [COV_W-1:0]   p02;
    logic signed [COV_W-1:0]   p01;
    logic signed [COV_W-1:0]   p00;
  } forward_word_t;

  localparam int STATE_BITS = $bits(state_word_t);
  localparam int FORWARD_BITS = $bits(forward_word_t);

  // Filter state without the descriptor
  typedef struct packed {
    logic signed [COV_W-1:0]   p22;
    logic signed [COV_W-1:0]   p12;
    logic signed [COV_W-1:0]   p11;
    logic signed [COV_W-1:0]   p02;
    logic signed [COV_W-1:0]   p01;
    logic signed [COV_W-1:0]   p00;
    logic signed [19:0]        rate;
    logic signed [19:0]        freq;
    logic signed [PHASE_W-1:0] theta;
  } filter_t;

  // ==========================================================================
  // Sweep control
  // ==========================================================================

  logic                  sweep_open;
  logic [8:0]            position;
  logic [1:0]            write_bank;
  logic                  closed_once;
  logic                  state_valid;
  logic [3:0]            issue_index;
  logic [7:0]            discard_count;
  logic [7:0]            sweep_count;
  logic                  closed_last;
  logic                  discarded_last;
  logic [$clog2(II)-1:0] phase;
  logic [II-1:0]         phase_hit;

  logic [15:0]           noise_scale;
  logic [15:0]           q_phase;
  logic [15:0]           q_freq;
  logic [15:0]           q_rate;
  logic [15:0]           p0_phase;
  logic [15:0]           p0_freq;
  logic [15:0]           p0_rate;

  logic [STAGE_LAST:0]   reserved;
  logic [STAGE_LAST:0]   reserve_next;
  logic [STAGE_FINAL:0]  meas_stage;
  logic [TAIL_FINAL:0]   tail_stage;

  logic                  state_read;
  logic                  state_write;
  logic [7:0]            state_address;
  logic                  forward_access;
  logic [1:0]            forward_bank;

  logic [1:0]            held_count;
  logic                  head_valid;
  meas_entry_t           head;
  meas_entry_t           held_next;
  logic                  head_take;
  logic                  head_end;
  logic                  head_bad;
  logic                  head_below;
  logic                  head_match;
  logic                  front_valid;
  logic [SLOT_W-1:0]     front_slot;
  logic [SYMBOL_W-1:0]   front_symbol;
  logic                  next_above;
  logic                  can_predict;
  logic                  can_measure;
  logic                  meas_issue;
  logic                  pred_issue;
  logic                  discard;
  logic                  close_sweep;
  logic                  open_sweep;
  logic                  pipeline_clear;
  logic                  merge_busy;
  logic                  desc_grant;
  logic                  desc_offer;
  logic                  read_waiting;
  logic                  offer_repeat;

  // Store stream and record
  logic                  stored_valid;
  meas_entry_t           stored_entry;
  logic                  stored_pop;
  logic                  next_valid;
  logic                  next_end;
  logic [USER_W-1:0]     next_user;
  logic [SLOT_W-1:0]     next_slot;
  logic [SYMBOL_W-1:0]   next_symbol;
  logic [8:0]            read_done;

  // Store accesses of the forward banks
  logic [2:0]            bank_free;
  logic                  acc_valid;
  logic [1:0]            acc_bank;
  logic                  acc_write;
  logic [USER_W-1:0]     acc_user;
  logic [STORE_W-1:0]    acc_wdata;
  logic                  rd_valid;
  logic [STORE_W-1:0]    rd_data;

  // ==========================================================================
  // Measurement store
  // ==========================================================================

  tororo_kalman_store u_store (
    .clk         (clk),
    .rst         (rst),
    .port_rst    (port_rst),
    .scan_en     (scan_en),
    .in_valid    (store_valid),
    .in_entry    (store_entry),
    .in_credit   (store_credit),
    .hold        (store_hold),
    .saturated   (store_saturated),
    .end_opened  (store_end_opened),
    .head_valid  (stored_valid),
    .head_entry  (stored_entry),
    .head_pop    (stored_pop),
    .next_valid  (next_valid),
    .next_end    (next_end),
    .next_user   (next_user),
    .next_slot   (next_slot),
    .next_symbol (next_symbol),
    .sweep_open  (sweep_open),
    .sweep_close (close_sweep),
    .position    (position),
    .read_done   (read_done),
    .bank_free   (bank_free),
    .acc_valid   (acc_valid),
    .acc_bank    (acc_bank),
    .acc_write   (acc_write),
    .acc_user    (acc_user),
    .acc_wdata   (acc_wdata),
    .rd_valid    (rd_valid),
    .rd_data     (rd_data)
  );

  // ==========================================================================
  // Sweep decisions
  // ==========================================================================

  // Two store entries are taken into registers ahead of use, so that neither
  // the decisions nor the pop hang on the store's logic.
  always_ff @(posedge clk) begin
    if (rst) begin
      held_count <= '0;
    end else begin
      held_count <= held_count + 2'(stored_pop) - 2'(head_take);
    end
  end

  always_ff @(posedge clk) begin
    if (head_take) begin
      head <= (held_count == 2'd2) ? held_next : stored_entry;
    end else if (stored_pop && held_count == 2'd0) begin
      head <= stored_entry;
    end
    if (stored_pop && held_count == 2'd1 && !head_take) begin
      held_next <= stored_entry;
    end
  end

  assign head_valid = held_count != 2'd0;
  assign stored_pop = stored_valid && !port_rst && held_count != 2'd2;

  assign head_end   = head.symbol_end;
  assign head_bad   = (head.magnitude == '0) || (head.count == '0);
  assign head_below = {1'b0, head.user} < position;
  assign head_match = {1'b0, head.user} == position;

  // With both registers empty the oldest recorded entry stands in for the
  // head, although its measurement may still be on its way. It can open a
  // sweep and let lower users be predicted, but a take waits for the data.
  assign front_valid  = head_valid || next_valid;
  assign front_slot   = head_valid ? head.slot : next_slot;
  assign front_symbol = head_valid ? head.symbol : next_symbol;
  assign next_above   = next_end ? !position[8] : {1'b0, next_user} > position;

  // Users of the previous sweep must be written back before the configuration
  // and the tracked qualifier change.
  assign pipeline_clear = (meas_stage[STAGE_FINAL:1] == '0) && (tail_stage[TAIL_FINAL:1] == '0);

  assign can_predict = sweep_open && !reserved[1] && !reserved[RESERVE_PRED_WRITE]
                       && !desc_offer && !offer_repeat && smoother_space;
  assign can_measure = sweep_open && (phase == '0) && !reserved[RESERVE_MEAS_READ]
                       && !reserved[RESERVE_MEAS_TAIL] && !reserved[RESERVE_MEAS_WRITE]
                       && smoother_space;

  always_comb begin
    meas_issue = 1'b0;
    pred_issue = 1'b0;
    discard = 1'b0;
    close_sweep = 1'b0;
    if (sweep_open && head_valid && !port_rst) begin
      if (head_end) begin
        if (position[8]) begin
          close_sweep = 1'b1;
        end else begin
          pred_issue = can_predict;
        end
      end else if (head_below) begin
        discard = 1'b1;
      end else if (head_match) begin
        if (head_bad) begin
          pred_issue = can_predict;
        end else begin
          meas_issue = can_measure;
        end
      end else begin
        pred_issue = can_predict;
      end
    end else if (sweep_open && next_valid && !port_rst) begin
      pred_issue = can_predict && next_above;
    end
  end

  assign head_take = discard || close_sweep || meas_issue
                     || (pred_issue && head_valid && head_match && !head_end);

  assign open_sweep = !sweep_open && front_valid && !port_rst && !desc_wr_valid && !merge_busy
                      && pipeline_clear && !coef_bank_locked[front_symbol[0]];

  always_ff @(posedge clk) begin
    if (rst) begin
      sweep_open <= 1'b0;
      position <= '0;
      write_bank <= '0;
      closed_once <= 1'b0;
      state_valid <= 1'b0;
      issue_index <= '0;
      discard_count <= '0;
      sweep_count <= '0;
      closed_last <= 1'b0;
      discarded_last <= 1'b0;
    end else begin
      if (open_sweep) begin
        sweep_open <= 1'b1;
        position <= '0;
        state_valid <= closed_once;
      end
      if (meas_issue || pred_issue) begin
        position <= position + 9'd1;
        issue_index <= issue_index + 4'd1;
      end
      if (close_sweep) begin
        sweep_open <= 1'b0;
        closed_once <= 1'b1;
        write_bank <= (write_bank == 2'd2) ? 2'd0 : write_bank + 2'd1;
      end
      closed_last <= close_sweep;
      discarded_last <= discard;
      if (closed_last) begin
        sweep_count <= sweep_count + 8'd1;
      end
      if (discarded_last && discard_count != 8'hFF) begin
        discard_count <= discard_count + 8'd1;
      end
    end
  end

  // Configuration is held for the whole sweep
  always_ff @(posedge clk) begin
    if (open_sweep) begin
      noise_scale <= cfg_noise_scale;
      q_phase <= cfg_q_phase;
      q_freq <= cfg_q_freq;
      q_rate <= cfg_q_rate;
      p0_phase <= cfg_p0_phase;
      p0_freq <= cfg_p0_freq;
      p0_rate <= cfg_p0_rate;
    end
  end

  assign smoother_open = open_sweep;
  assign smoother_open_slot = front_slot;
  assign smoother_open_symbol = front_symbol;
  assign smoother_alloc = meas_issue || pred_issue;

  assign kalman_status = {sweep_count, discard_count};

  // Initiation phase, also kept one-hot for the operand selects
  always_ff @(posedge clk) begin
    if (rst || phase == $clog2(II)'(II - 1)) begin
      phase <= '0;
      phase_hit <= II'(1);
    end else begin
      phase <= phase + 1'b1;
      phase_hit <= {phase_hit[II-2:0], 1'b0};
    end
  end

  // ==========================================================================
  // Port reservations and stage tracking
  // ==========================================================================

  always_comb begin
    reserve_next = reserved;
    if (meas_issue) begin
      reserve_next[RESERVE_MEAS_READ] = 1'b1;
      reserve_next[RESERVE_MEAS_TAIL] = 1'b1;
      reserve_next[RESERVE_MEAS_WRITE] = 1'b1;
    end
    if (pred_issue) begin
      reserve_next[RESERVE_PRED_WRITE] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      reserved <= '0;
      meas_stage[STAGE_FINAL:1] <= '0;
      tail_stage[TAIL_FINAL:1] <= '0;
    end else begin
      reserved <= reserve_next >> 1;
      meas_stage[STAGE_FINAL:1] <= meas_stage[STAGE_FINAL-1:0];
      tail_stage[TAIL_FINAL:1] <= tail_stage[TAIL_FINAL-1:0];
    end
  end

  assign meas_stage[0] = meas_issue;
  assign tail_stage[0] = pred_issue || meas_stage[STAGE_TAIL];

  // ==========================================================================
  // Descriptor read and merge
  // ==========================================================================

  typedef enum logic [2:0] {MERGE_IDLE, MERGE_READ, MERGE_WAIT, MERGE_LOAD, MERGE_DATA} merge_state_t;

  merge_state_t        merge_state;
  logic                merge_start;
  logic                merge_wait;
  logic [2:0]          desc_pending;
  logic [5:0]          offer_history;
  logic                offer_room;

  // The port is offered to a waiting descriptor read one cycle ahead, so the
  // engine's issue does not hang on the request. Offers go to every cycle that
  // the engine has not reserved, back to back, but to at most three in any
  // eight, so that a sweep of predictions keeps the rest. While reads wait,
  // a prediction also keeps its write off a cycle that was offered eight
  // cycles earlier. Without that, predictions taken while the offers are
  // spent would write back just as they may start again, and reads would
  // fall to three in thirteen cycles.
  localparam int OFFER_WINDOW = 8;

  assign desc_req_ready = desc_offer && !port_rst;
  assign desc_grant = desc_req_valid && desc_req_ready;
  assign offer_room = $countones({offer_history, desc_offer}) < 3;
  assign offer_repeat = read_waiting && offer_history[OFFER_WINDOW - RESERVE_PRED_WRITE];

  // A write waiting between sweeps stops new offers, so that it waits only for
  // the reads in flight and the last write-backs, however busy the reads are.
  assign merge_wait = desc_wr_valid && !sweep_open;
  assign merge_busy = merge_state != MERGE_IDLE;
  assign merge_start = desc_wr_valid && !port_rst && !sweep_open && !merge_busy
                       && (reserved == '0) && (tail_stage[TAIL_FINAL:1] == '0)
                       && (meas_stage[STAGE_FINAL:1] == '0) && !desc_offer && (desc_pending == '0);
  // The write is taken in the cycle that issues it, so a reset during the merge
  // leaves it pending at its source. The source holds the user and data.
  assign desc_wr_ready = (merge_state == MERGE_DATA) && !port_rst;

  always_ff @(posedge clk) begin
    if (rst) begin
      merge_state <= MERGE_IDLE;
      desc_offer <= 1'b0;
      offer_history <= '0;
      read_waiting <= 1'b0;
      desc_pending <= '0;
    end else begin
      read_waiting <= desc_req_valid;
      desc_offer <= desc_req_valid && offer_room && !reserved[2] && !merge_wait && !merge_busy;
      offer_history <= {offer_history[4:0], desc_offer};
      desc_pending <= {desc_pending[1:0], desc_grant};
      case (merge_state)
        MERGE_IDLE:  merge_state <= merge_start ? MERGE_READ : MERGE_IDLE;
        MERGE_READ:  merge_state <= MERGE_WAIT;
        MERGE_WAIT:  merge_state <= MERGE_LOAD;
        MERGE_LOAD:  merge_state <= MERGE_DATA;
        default:     merge_state <= MERGE_IDLE;
      endcase
    end
  end

  assign desc_rsp_valid = desc_pending[2];

  // ==========================================================================
  // Memory read registers
  // ==========================================================================

  state_word_t   state_data;
  forward_word_t bank_data [3];

  always_ff @(posedge clk) begin
    state_data <= state_word_t'(state_ram_rdata[STATE_BITS-1:0]);
    bank_data[0] <= forward_word_t'(fwd_ram0_rdata[FORWARD_BITS-1:0]);
    bank_data[1] <= forward_word_t'(fwd_ram1_rdata[FORWARD_BITS-1:0]);
    bank_data[2] <= forward_word_t'(fwd_ram2_rdata[FORWARD_BITS-1:0]);
  end

  assign desc_rsp_data = state_data.descriptor;

  // Banks of symbols k-1 and k-2 for the word now in the read registers,
  // tracked from the request so that no decode sits behind the registers
  logic [1:0]    request_bank;
  logic [1:0]    access_bank;
  logic [2:0]    previous_select;
  logic [2:0]    older_select;
  forward_word_t data_previous;
  forward_word_t data_older;

  always_ff @(posedge clk) begin
    request_bank <= forward_bank;
    access_bank <= request_bank;
    for (int bank = 0; bank < 3; bank++) begin
      previous_select[bank] <= previous_bank(access_bank) == 2'(bank);
      older_select[bank] <= older_bank(access_bank) == 2'(bank);
    end
  end

  always_comb begin
    data_previous = '0;
    data_older = '0;
    for (int bank = 0; bank < 3; bank++) begin
      data_previous = data_previous | (previous_select[bank] ? bank_data[bank] : '0);
      data_older = data_older | (older_select[bank] ? bank_data[bank] : '0);
    end
  end

  // ==========================================================================
  // Prediction, shared by both kinds of user
  // ==========================================================================

  logic signed [25:0] sum_p00;
  logic signed [23:0] sum_p00_rest;
  logic signed [25:0] sum_p01;
  logic signed [23:0] sum_p01_rest;
  logic signed [25:0] sum_p02;
  logic signed [23:0] sum_p11;
  logic signed [23:0] sum_p12;
  logic signed [23:0] sum_p22;
  logic signed [PHASE_W-1:0] sum_theta;
  logic               theta_round_up;
  logic signed [20:0] sum_freq;
  logic signed [19:0] held_rate;
  filter_t            ahead;

  // Exact sums, rounded one cycle later. The long sums of P00 and P01 leave
  // the read register as two parts, which are added in the rounding cycle.
  always_ff @(posedge clk) begin
    sum_p00 <= 26'(state_data.p00) * 26'sd4 + 26'(state_data.p01) * 26'sd8 + 26'(state_data.p02) * 26'sd4
               + 26'(state_data.p11) * 26'sd4;
    sum_p00_rest <= 24'(state_data.p12) * 24'sd4 + 24'(state_data.p22) + $signed({6'd0, q_phase, 2'b00});
    sum_p01 <= 26'(state_data.p01) * 26'sd2 + 26'(state_data.p02) * 26'sd2 + 26'(state_data.p11) * 26'sd2;
    sum_p01_rest <= 24'(state_data.p12) * 24'sd3 + 24'(state_data.p22);
    sum_p02 <= 26'(state_data.p02) * 26'sd2 + 26'(state_data.p12) * 26'sd2 + 26'(state_data.p22);
    sum_p11 <= 24'(state_data.p11) + 24'(state_data.p12) * 24'sd2 + 24'(state_data.p22)
               + $signed({8'd0, q_freq});
    sum_p12 <= 24'(state_data.p12) + 24'(state_data.p22);
    sum_p22 <= 24'(state_data.p22) + $signed({8'd0, q_rate});
    sum_theta <= state_data.theta + 24'(state_data.freq) + 24'(state_data.rate >>> 1);
    theta_round_up <= state_data.rate[0] && !state_data.rate[19];
    sum_freq <= 21'(state_data.freq) + 21'(state_data.rate);
    held_rate <= state_data.rate;
  end

  always_ff @(posedge clk) begin
    ahead.p00 <= 20'(round_sat(48'(sum_p00) + 48'(sum_p00_rest), 6'd2, 20));
    ahead.p01 <= 20'(round_sat(48'(sum_p01) + 48'(sum_p01_rest), 6'd1, 20));
    ahead.p02 <= 20'(round_sat(48'(sum_p02), 6'd1, 20));
    ahead.p11 <= sat20(sum_p11);
    ahead.p12 <= sat20(sum_p12);
    ahead.p22 <= sat20(sum_p22);
    ahead.theta <= sum_theta + 24'(theta_round_up);
    ahead.freq <= sat20(24'(sum_freq));
    ahead.rate <= held_rate;
  end

  // ==========================================================================
  // Tail
  // ==========================================================================

  typedef struct packed {
    logic              measured;
    logic [USER_W-1:0] user;
    logic [3:0]        index;
    logic [1:0]        bank;
  } user_tag_t;

  typedef struct packed {
    logic                      continued;
    logic                      previous_continued;
    logic [DESC_W-1:0]         descriptor;
    logic signed [PHASE_W-1:0] theta;
    logic signed [PHASE_W-1:0] lag1;
  } pass_t;

  user_tag_t tail_tag_issue;
  user_tag_t tail_tag [1:TAIL_FINAL];
  pass_t     tail_pass [TAIL_DATA+1:TAIL_FINAL];
  pass_t     tail_capture;

  always_ff @(posedge clk) begin
    tail_tag[1] <= tail_tag_issue;
    for (int stage = 2; stage <= TAIL_FINAL; stage++) begin
      tail_tag[stage] <= tail_tag[stage - 1];
    end
  end

  always_comb begin
    tail_capture.continued = state_valid && state_data.tracked;
    tail_capture.previous_continued = data_previous.continued;
    tail_capture.descriptor = state_data.descriptor;
    tail_capture.theta = state_data.theta;
    tail_capture.lag1 = data_previous.lag1;
  end

  always_ff @(posedge clk) begin
    tail_pass[TAIL_DATA+1] <= tail_capture;
    for (int stage = TAIL_DATA + 2; stage <= TAIL_FINAL; stage++) begin
      tail_pass[stage] <= tail_pass[stage - 1];
    end
  end

  // End of an updated user's tail, held until its write-back
  logic              tail_write;
  logic [USER_W-1:0] held_user;
  logic [3:0]        held_index;
  logic [1:0]        held_bank;
  pass_t             held_pass;
  filter_t           held_ahead;

  assign tail_write = tail_stage[TAIL_FINAL] && !tail_tag[TAIL_FINAL].measured;

  always_ff @(posedge clk) begin
    if (tail_stage[TAIL_FINAL] && tail_tag[TAIL_FINAL].measured) begin
      held_user <= tail_tag[TAIL_FINAL].user;
      held_index <= tail_tag[TAIL_FINAL].index;
      held_bank <= tail_tag[TAIL_FINAL].bank;
      held_pass <= tail_pass[TAIL_FINAL];
      held_ahead <= ahead;
    end
  end

  // ==========================================================================
  // Measured users
  // ==========================================================================

  logic meas_clk;
  logic meas_active;

  assign meas_active = (meas_stage[STAGE_FINAL:1] != '0) || meas_issue;

  tororo_clock_gate u_meas_gate (
    .clk       (clk),
    .enable    (meas_active),
    .scan_en   (scan_en),
    .gated_clk (meas_clk)
  );

  // Load enable of a value that is first usable at stage produced
  function automatic int load_phase(input int produced);
    return (produced - 1) % II;
  endfunction

  // --------------------------------------------------------------------------
  // Entry
  // --------------------------------------------------------------------------

  localparam int TAG_COPIES   = copy_at(STAGE_TAIL, STAGE_ENTRY) + 1;
  localparam int PHASE_COPIES = copy_at(STAGE_FINAL, STAGE_ENTRY) + 1;

  user_tag_t                                    entry_tag;
  logic [TAG_COPIES-1:0][$bits(user_tag_t)-1:0] tag_copy;
  logic [PHASE_COPIES-1:0][PHASE_W-1:0]         entry_phase;
  logic [MAG_W-1:0]                             entry_magnitude;
  logic [COUNT_W-1:0]                           entry_count;

  always_comb begin
    entry_tag.measured = 1'b1;
    entry_tag.user = position[USER_W-1:0];
    entry_tag.index = issue_index;
    entry_tag.bank = write_bank;
  end

  tororo_kalman_hold #(.WIDTH($bits(user_tag_t)), .COPIES(TAG_COPIES)) u_tag_hold (
    .clk (meas_clk), .load (phase_hit[0]), .value (entry_tag), .copies (tag_copy)
  );

  tororo_kalman_hold #(.WIDTH(PHASE_W), .COPIES(PHASE_COPIES)) u_phase_hold (
    .clk (meas_clk), .load (phase_hit[0]), .value (head.phase), .copies (entry_phase)
  );

  always_ff @(posedge meas_clk) begin
    if (phase_hit[0]) begin
      entry_magnitude <= head.magnitude;
      entry_count <= head.count;
    end
  end

  user_tag_t tag_stage [TAG_COPIES];

  always_comb begin
    for (int index = 0; index < TAG_COPIES; index++) begin
      tag_stage[index] = user_tag_t'(tag_copy[index]);
    end
  end

  always_comb begin
    if (meas_stage[STAGE_TAIL]) begin
      tail_tag_issue = tag_stage[copy_at(STAGE_TAIL, STAGE_ENTRY)];
    end else begin
      tail_tag_issue.measured = 1'b0;
      tail_tag_issue.user = position[USER_W-1:0];
      tail_tag_issue.index = issue_index;
      tail_tag_issue.bank = write_bank;
    end
  end

  // --------------------------------------------------------------------------
  // Operation results
  // --------------------------------------------------------------------------

  // Every result is usable three cycles after its operation issues
  logic signed [39:0] product [MULTIPLIERS];
  logic signed [23:0] result_value [1:OPS-1];
  logic [11:0][23:0]  result_copy [1:OPS-1];

  function automatic int result_ready(input int op);
    return op_time(op) + 3;
  endfunction

  function automatic int result_last_use(input int op);
    case (op)
      OP_NS:  return result_ready(OP_NS);
      OP_N1A: return op_time(OP_N1B);
      OP_N1B: return op_time(OP_N2B);
      OP_N2A: return op_time(OP_N2B);
      OP_N2B: return op_time(OP_SQ);
      OP_SQ:  return op_time(OP_SC);
      OP_SC:  return result_ready(OP_SC);
      OP_N3A: return op_time(OP_N3B);
      OP_N3B: return op_time(OP_N4B);
      OP_N4A: return op_time(OP_N4B);
      OP_N4B: return (op_time(OP_W) > op_time(OP_K0 + 2)) ? op_time(OP_W)
                     : ((op_time(OP_K0 + 2) > op_time(OP_K0 + 1)) ? op_time(OP_K0 + 2)
                     : ((op_time(OP_K0 + 1) > op_time(OP_K0)) ? op_time(OP_K0 + 1) : op_time(OP_K0)));
      OP_W:   return (op_time(OP_L1) > op_time(OP_L2)) ? op_time(OP_L1) : op_time(OP_L2);
      OP_D0, OP_D0 + 1, OP_D0 + 2: return STAGE_D_LAST;
      default: return STAGE_FINAL;
    endcase
  endfunction

  // Only the phase terms need 24 bits. Every other result is read as 20 bits
  // or lies in the 20-bit range, so its hold drops the top bits and the copy
  // is sign-extended again.
  for (genvar op = 1; op < OPS; op++) begin : g_result
    localparam int COPIES = copy_at(result_last_use(op), result_ready(op)) + 1;
    localparam int WIDTH = (op == OP_KU0 || op == OP_L1 || op == OP_L2) ? 24 : 20;
    logic [COPIES-1:0][WIDTH-1:0] copies;

    tororo_kalman_hold #(.WIDTH(WIDTH), .COPIES(COPIES)) u_hold (
      .clk (meas_clk), .load (phase_hit[load_phase(result_ready(op))]),
      .value  (result_value[op][WIDTH-1:0]),
      .copies (copies)
    );

    for (genvar index = 0; index < 12; index++) begin : g_copy
      if (index < COPIES) begin : g_used
        assign result_copy[op][index] = 24'($signed(copies[index]));
      end else begin : g_unused
        assign result_copy[op][index] = '0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Magnitude and noise normalization
  // --------------------------------------------------------------------------

  localparam int P_MANTISSA      = 2;
  localparam int P_SEED          = 3;
  localparam int P_SCALE         = 5;
  localparam int P_SHIFT         = 6;
  localparam int MANTISSA_COPIES = copy_at(op_time(OP_N2A), P_MANTISSA) + 1;
  localparam int SEED_COPIES     = copy_at(op_time(OP_N1B), P_SEED) + 1;
  localparam int SCALE_COPIES    = copy_at(op_time(OP_SC), P_SCALE) + 1;
  localparam int SHIFT_COPIES    = copy_at(op_time(OP_SC) + 2, P_SHIFT) + 1;

  logic [18:0]                      magnitude_mantissa;
  logic [4:0]                       magnitude_exponent;
  logic [31:0]                      scale_count;
  logic [18:0]                      scale_mantissa;
  logic [4:0]                       scale_exponent;
  logic [MANTISSA_COPIES-1:0][23:0] mantissa_copy;
  logic [SEED_COPIES-1:0][18:0]     seed_copy;
  logic [SCALE_COPIES-1:0][23:0]    scale_copy;
  logic [SHIFT_COPIES-1:0][5:0]     shift_copy;
  logic [5:0]                       noise_shift;
  logic signed [7:0]                noise_shift_raw;

  tororo_kalman_normalize #(.WIDTH(MAG_W)) u_magnitude_normalize (
    .value    (entry_magnitude),
    .mantissa (magnitude_mantissa),
    .exponent (magnitude_exponent)
  );

  tororo_kalman_hold #(.WIDTH(24), .COPIES(MANTISSA_COPIES)) u_mantissa_hold (
    .clk (meas_clk), .load (phase_hit[load_phase(P_MANTISSA)]),
    .value ({magnitude_exponent, magnitude_mantissa}), .copies (mantissa_copy)
  );

  tororo_kalman_hold #(.WIDTH(19), .COPIES(SEED_COPIES)) u_seed_hold (
    .clk (meas_clk), .load (phase_hit[load_phase(P_SEED)]),
    .value (seed(mantissa_copy[copy_at(P_SEED - 1, P_MANTISSA)][17:13])), .copies (seed_copy)
  );

  // The noise scale times the count is kept whole
  always_ff @(posedge meas_clk) begin
    if (phase_hit[load_phase(result_ready(OP_NS))]) begin
      scale_count <= product[op_multiplier(OP_NS)][31:0];
    end
  end

  tororo_kalman_normalize #(.WIDTH(32)) u_scale_normalize (
    .value    (scale_count),
    .mantissa (scale_mantissa),
    .exponent (scale_exponent)
  );

  tororo_kalman_hold #(.WIDTH(24), .COPIES(SCALE_COPIES)) u_scale_hold (
    .clk (meas_clk), .load (phase_hit[load_phase(P_SCALE)]),
    .value ({scale_exponent, scale_mantissa}), .copies (scale_copy)
  );

  // The shift is clamped to 14..39, because every nonzero product lies in
  // [2^34, 2^37) and the clamp changes no result.
  always_comb begin
    noise_shift_raw = 8'sd2 + 8'(mantissa_copy[copy_at(P_SHIFT - 1, P_MANTISSA)][23:19]) * 8'sd2
                      - 8'(scale_copy[copy_at(P_SHIFT - 1, P_SCALE)][23:19]);
    if (noise_shift_raw < 8'sd14) begin
      noise_shift = 6'd14;
    end else if (noise_shift_raw > 8'sd39) begin
      noise_shift = 6'd39;
    end else begin
      noise_shift = 6'(noise_shift_raw);
    end
  end

  tororo_kalman_hold #(.WIDTH(6), .COPIES(SHIFT_COPIES)) u_shift_hold (
    .clk (meas_clk), .load (phase_hit[load_phase(P_SHIFT)]),
    .value (noise_shift), .copies (shift_copy)
  );

  // --------------------------------------------------------------------------
  // Memory data of a measured user
  // --------------------------------------------------------------------------

  localparam int P_CAPTURE = STAGE_DATA + 1;
  localparam int P_CROSS = P_CAPTURE + 1;

  // The row gain waits for the lag-1 product, the cross terms only for the
  // lag-2 reduction and the gains of k-1 only for their products, so each
  // has its own hold.
  typedef struct packed {
    logic signed [19:0] c0;
    logic signed [19:0] c1;
    logic signed [19:0] c2;
  } cross_t;

  typedef struct packed {
    logic signed [19:0] k0;
    logic signed [19:0] k1;
    logic signed [19:0] k2;
  } gain_t;

  localparam int CROSS_COPIES = copy_at(STAGE_D_LAST, P_CROSS) + 1;
  localparam int ROW_COPIES   = copy_at(op_time(OP_L1), P_CROSS) + 1;
  localparam int GAIN_COPIES  = copy_at(latest_d(), P_CAPTURE) + 1;

  typedef struct packed {
    logic signed [19:0] p00;
    logic signed [19:0] p01;
    logic signed [19:0] p02;
    logic signed [19:0] older_p00;
    logic signed [19:0] older_p01;
    logic signed [19:0] older_p02;
  } cross_raw_t;

  cross_raw_t                                  cross_raw;
  cross_t                                      cross_value;
  gain_t                                       gain_value;
  logic [CROSS_COPIES-1:0][$bits(cross_t)-1:0] cross_copy;
  logic [ROW_COPIES-1:0][19:0]                 row_copy;
  logic [GAIN_COPIES-1:0][$bits(gain_t)-1:0]   gain_copy;

  always_ff @(posedge meas_clk) begin
    if (phase_hit[load_phase(P_CAPTURE)]) begin
      cross_raw.p00 <= state_data.p00;
      cross_raw.p01 <= state_data.p01;
      cross_raw.p02 <= state_data.p02;
      cross_raw.older_p00 <= data_older.p00;
      cross_raw.older_p01 <= data_older.p01;
      cross_raw.older_p02 <= data_older.p02;
    end
  end

  always_comb begin
    cross_value.c0 = row_gain(cross_raw.older_p00, cross_raw.older_p01, cross_raw.older_p02);
    cross_value.c1 = sat20(24'(cross_raw.older_p01) + 24'(cross_raw.older_p02));
    cross_value.c2 = cross_raw.older_p02;
    gain_value.k0 = data_previous.k0;
    gain_value.k1 = data_previous.k1;
    gain_value.k2 = data_previous.k2;
  end

  tororo_kalman_hold #(.WIDTH($bits(cross_t)), .COPIES(CROSS_COPIES)) u_cross_hold (
    .clk (meas_clk), .load (phase_hit[load_phase(P_CROSS)]),
    .value (cross_value), .copies (cross_copy)
  );

  tororo_kalman_hold #(.WIDTH(20), .COPIES(ROW_COPIES)) u_row_hold (
    .clk (meas_clk), .load (phase_hit[load_phase(P_CROSS)]),
    .value (row_gain(cross_raw.p00, cross_raw.p01, cross_raw.p02)), .copies (row_copy)
  );

  tororo_kalman_hold #(.WIDTH($bits(gain_t)), .COPIES(GAIN_COPIES)) u_gain_hold (
    .clk (meas_clk), .load (phase_hit[load_phase(P_CAPTURE)]),
    .value (gain_value), .copies (gain_copy)
  );

  cross_t cross_stage [CROSS_COPIES];
  gain_t  gain_stage [GAIN_COPIES];

  always_comb begin
    for (int index = 0; index < CROSS_COPIES; index++) begin
      cross_stage[index] = cross_t'(cross_copy[index]);
    end
    for (int index = 0; index < GAIN_COPIES; index++) begin
      gain_stage[index] = gain_t'(gain_copy[index]);
    end
  end

  // --------------------------------------------------------------------------
  // Innovation, prediction and innovation variance
  // --------------------------------------------------------------------------

  // Last use of the first row of P-, by the gain or the covariance update
  function automatic int latest_row_use();
    int latest;
    latest = 0;
    for (int op = OP_K0; op <= OP_CU22; op++) begin
      if (op != OP_W && op_time(op) > latest) begin
        latest = op_time(op);
      end
    end
    return latest;
  endfunction

  // Last use of the innovation, by W or by the state update
  function automatic int latest_innovation_use();
    int latest;
    latest = op_time(OP_W);
    for (int op = OP_KU0; op < OP_KU0 + 3; op++) begin
      if (op_time(op) > latest) begin
        latest = op_time(op);
      end
    end
    return latest;
  endfunction

  localparam int P_BASE               = STAGE_AHEAD + 1;
  localparam int P_VARIANCE           = P_BASE + 1;
  localparam int P_VARIANCE_SEED      = P_VARIANCE + 1;
  localparam int BASE_COPIES          = copy_at(latest_row_use(), P_BASE) + 1;
  localparam int INNOVATION_COPIES    = copy_at(latest_innovation_use(), P_BASE) + 1;
  localparam int VARIANCE_COPIES      = copy_at(latest_gain() + 2, P_VARIANCE) + 1;
  localparam int VARIANCE_SEED_COPIES = copy_at(op_time(OP_N3B), P_VARIANCE_SEED) + 1;

  typedef struct packed {
    logic signed [COV_W-1:0] p00;
    logic signed [COV_W-1:0] p01;
    logic signed [COV_W-1:0] p02;
  } row_t;

  row_t                                        base_value;
  logic [BASE_COPIES-1:0][$bits(row_t)-1:0]    base_copy;
  logic signed [PHASE_W-1:0]                   innovation_wide;
  logic signed [19:0]                          innovation;
  logic [INNOVATION_COPIES-1:0][19:0]          innovation_copy;
  logic signed [21:0]                          variance_sum;
  logic [19:0]                                 variance;
  logic [19:0]                                 variance_held;
  logic [18:0]                                 variance_mantissa;
  logic [4:0]                                  variance_exponent;
  logic [VARIANCE_COPIES-1:0][23:0]            variance_copy;
  logic [VARIANCE_SEED_COPIES-1:0][18:0]       variance_seed_copy;

  always_comb begin
    base_value.p00 = ahead.p00;
    base_value.p01 = ahead.p01;
    base_value.p02 = ahead.p02;
  end

  always_comb begin
    innovation_wide = entry_phase[copy_at(STAGE_AHEAD, STAGE_ENTRY)] - ahead.theta;
    innovation = 20'(round_sat(48'(innovation_wide), 6'd4, 20));
  end

  tororo_kalman_hold #(.WIDTH($bits(row_t)), .COPIES(BASE_COPIES)) u_base_hold (
    .clk (meas_clk), .load (phase_hit[load_phase(P_BASE)]),
    .value (base_value), .copies (base_copy)
  );

  tororo_kalman_hold #(.WIDTH(20), .COPIES(INNOVATION_COPIES)) u_innovation_hold (
    .clk (meas_clk), .load (phase_hit[load_phase(P_BASE)]),
    .value (innovation), .copies (innovation_copy)
  );

  row_t base_stage [BASE_COPIES];

  always_comb begin
    for (int index = 0; index < BASE_COPIES; index++) begin
      base_stage[index] = row_t'(base_copy[index]);
    end
  end

  // S = P00 + R, at least 1
  always_comb begin
    variance_sum = 22'(ahead.p00) + 22'(result_copy[OP_SC][copy_at(STAGE_AHEAD, result_ready(OP_SC))]);
    if (variance_sum < 22'sd1) begin
      variance = 20'd1;
    end else begin
      variance = 20'(variance_sum);
    end
  end

  always_ff @(posedge meas_clk) begin
    if (phase_hit[load_phase(P_BASE)]) begin
      variance_held <= variance;
    end
  end

  tororo_kalman_normalize #(.WIDTH(20)) u_variance_normalize (
    .value    (variance_held),
    .mantissa (variance_mantissa),
    .exponent (variance_exponent)
  );

  tororo_kalman_hold #(.WIDTH(24), .COPIES(VARIANCE_COPIES)) u_variance_hold (
    .clk (meas_clk), .load (phase_hit[load_phase(P_VARIANCE)]),
    .value ({variance_exponent, variance_mantissa}), .copies (variance_copy)
  );

  tororo_kalman_hold #(.WIDTH(19), .COPIES(VARIANCE_SEED_COPIES)) u_variance_seed_hold (
    .clk (meas_clk), .load (phase_hit[load_phase(P_VARIANCE_SEED)]),
    .value (seed(variance_copy[copy_at(P_VARIANCE_SEED - 1, P_VARIANCE)][17:13])),
    .copies (variance_seed_copy)
  );

  // --------------------------------------------------------------------------
  // Smoother cross term
  // --------------------------------------------------------------------------

  localparam int P_LAG2_GAIN      = STAGE_LAG2_GAIN + 1;
  localparam int LAG2_GAIN_COPIES = copy_at(op_time(OP_L2), P_LAG2_GAIN) + 1;

  logic signed [19:0]                reduced [3];
  logic signed [19:0]                reduced_held [3];
  logic [LAG2_GAIN_COPIES-1:0][19:0] lag2_gain_copy;

  localparam int CROSS_LAST = copy_at(STAGE_D_LAST, P_CROSS);

  logic signed [23:0] cross_term [3];

  always_comb begin
    for (int index = 0; index < 3; index++) begin
      cross_term[index] = result_copy[OP_D0 + index][copy_at(STAGE_D_LAST, result_ready(OP_D0 + index))];
    end
    reduced[0] = sat20(24'(cross_stage[CROSS_LAST].c0) - cross_term[0]);
    reduced[1] = sat20(24'(cross_stage[CROSS_LAST].c1) - cross_term[1]);
    reduced[2] = sat20(24'(cross_stage[CROSS_LAST].c2) - cross_term[2]);
  end

  always_ff @(posedge meas_clk) begin
    if (phase_hit[load_phase(STAGE_LAG2_GAIN)]) begin
      reduced_held <= reduced;
    end
  end

  tororo_kalman_hold #(.WIDTH(20), .COPIES(LAG2_GAIN_COPIES)) u_lag2_gain_hold (
    .clk (meas_clk), .load (phase_hit[load_phase(P_LAG2_GAIN)]),
    .value (row_gain(reduced_held[0], reduced_held[1], reduced_held[2])), .copies (lag2_gain_copy)
  );

  // --------------------------------------------------------------------------
  // Operands
  // --------------------------------------------------------------------------

  logic signed [19:0] operand_a [OPS];
  logic signed [19:0] operand_b [OPS];

  always_comb begin
    operand_a[OP_NS]  = 20'({4'd0, entry_count});
    operand_b[OP_NS]  = 20'({4'd0, noise_scale});
    operand_a[OP_N1A] = 20'({1'b0, mantissa_copy[copy_at(op_time(OP_N1A), P_MANTISSA)][18:0]});
    operand_b[OP_N1A] = 20'({1'b0, seed_copy[copy_at(op_time(OP_N1A), P_SEED)]});
    operand_a[OP_N1B] = 20'({1'b0, seed_copy[copy_at(op_time(OP_N1B), P_SEED)]});
    operand_b[OP_N1B] = 20'(result_copy[OP_N1A][copy_at(op_time(OP_N1B), result_ready(OP_N1A))]);
    operand_a[OP_N2A] = 20'({1'b0, mantissa_copy[copy_at(op_time(OP_N2A), P_MANTISSA)][18:0]});
    operand_b[OP_N2A] = 20'(result_copy[OP_N1B][copy_at(op_time(OP_N2A), result_ready(OP_N1B))]);
    operand_a[OP_N2B] = 20'(result_copy[OP_N1B][copy_at(op_time(OP_N2B), result_ready(OP_N1B))]);
    operand_b[OP_N2B] = 20'(result_copy[OP_N2A][copy_at(op_time(OP_N2B), result_ready(OP_N2A))]);
    operand_a[OP_SQ]  = 20'(result_copy[OP_N2B][copy_at(op_time(OP_SQ), result_ready(OP_N2B))]);
    operand_b[OP_SQ]  = 20'(result_copy[OP_N2B][copy_at(op_time(OP_SQ), result_ready(OP_N2B))]);
    operand_a[OP_SC]  = 20'(result_copy[OP_SQ][copy_at(op_time(OP_SC), result_ready(OP_SQ))]);
    operand_b[OP_SC]  = 20'({1'b0, scale_copy[copy_at(op_time(OP_SC), P_SCALE)][18:0]});
    operand_a[OP_N3A] = 20'({1'b0, variance_copy[copy_at(op_time(OP_N3A), P_VARIANCE)][18:0]});
    operand_b[OP_N3A] = 20'({1'b0, variance_seed_copy[copy_at(op_time(OP_N3A), P_VARIANCE_SEED)]});
    operand_a[OP_N3B] = 20'({1'b0, variance_seed_copy[copy_at(op_time(OP_N3B), P_VARIANCE_SEED)]});
    operand_b[OP_N3B] = 20'(result_copy[OP_N3A][copy_at(op_time(OP_N3B), result_ready(OP_N3A))]);
    operand_a[OP_N4A] = 20'({1'b0, variance_copy[copy_at(op_time(OP_N4A), P_VARIANCE)][18:0]});
    operand_b[OP_N4A] = 20'(result_copy[OP_N3B][copy_at(op_time(OP_N4A), result_ready(OP_N3B))]);
    operand_a[OP_N4B] = 20'(result_copy[OP_N3B][copy_at(op_time(OP_N4B), result_ready(OP_N3B))]);
    operand_b[OP_N4B] = 20'(result_copy[OP_N4A][copy_at(op_time(OP_N4B), result_ready(OP_N4A))]);
    operand_a[OP_K0]     = base_stage[copy_at(op_time(OP_K0), P_BASE)].p00;
    operand_b[OP_K0]     = 20'(result_copy[OP_N4B][copy_at(op_time(OP_K0), result_ready(OP_N4B))]);
    operand_a[OP_K0 + 1] = base_stage[copy_at(op_time(OP_K0 + 1), P_BASE)].p01;
    operand_b[OP_K0 + 1] = 20'(result_copy[OP_N4B][copy_at(op_time(OP_K0 + 1), result_ready(OP_N4B))]);
    operand_a[OP_K0 + 2] = base_stage[copy_at(op_time(OP_K0 + 2), P_BASE)].p02;
    operand_b[OP_K0 + 2] = 20'(result_copy[OP_N4B][copy_at(op_time(OP_K0 + 2), result_ready(OP_N4B))]);
    operand_a[OP_W]      = innovation_copy[copy_at(op_time(OP_W), P_BASE)];
    operand_b[OP_W]      = 20'(result_copy[OP_N4B][copy_at(op_time(OP_W), result_ready(OP_N4B))]);
    for (int index = 0; index < 3; index++) begin
      operand_a[OP_KU0 + index] = 20'(result_copy[OP_K0 + index][copy_at(op_time(OP_KU0 + index),
                                                                         result_ready(OP_K0 + index))]);
      operand_b[OP_KU0 + index] = innovation_copy[copy_at(op_time(OP_KU0 + index), P_BASE)];
    end
    operand_a[OP_CU00] = 20'(result_copy[OP_K0][copy_at(op_time(OP_CU00), result_ready(OP_K0))]);
    operand_b[OP_CU00] = base_stage[copy_at(op_time(OP_CU00), P_BASE)].p00;
    operand_a[OP_CU01] = 20'(result_copy[OP_K0][copy_at(op_time(OP_CU01), result_ready(OP_K0))]);
    operand_b[OP_CU01] = base_stage[copy_at(op_time(OP_CU01), P_BASE)].p01;
    operand_a[OP_CU02] = 20'(result_copy[OP_K0][copy_at(op_time(OP_CU02), result_ready(OP_K0))]);
    operand_b[OP_CU02] = base_stage[copy_at(op_time(OP_CU02), P_BASE)].p02;
    operand_a[OP_CU11] = 20'(result_copy[OP_K0 + 1][copy_at(op_time(OP_CU11), result_ready(OP_K0 + 1))]);
    operand_b[OP_CU11] = base_stage[copy_at(op_time(OP_CU11), P_BASE)].p01;
    operand_a[OP_CU12] = 20'(result_copy[OP_K0 + 1][copy_at(op_time(OP_CU12), result_ready(OP_K0 + 1))]);
    operand_b[OP_CU12] = base_stage[copy_at(op_time(OP_CU12), P_BASE)].p02;
    operand_a[OP_CU22] = 20'(result_copy[OP_K0 + 2][copy_at(op_time(OP_CU22), result_ready(OP_K0 + 2))]);
    operand_b[OP_CU22] = base_stage[copy_at(op_time(OP_CU22), P_BASE)].p02;
    operand_a[OP_L1] = row_copy[copy_at(op_time(OP_L1), P_CROSS)];
    operand_b[OP_L1] = 20'(result_copy[OP_W][copy_at(op_time(OP_L1), result_ready(OP_W))]);
    for (int index = 0; index < 3; index++) begin
      operand_a[OP_D0 + index] = cross_stage[copy_at(op_time(OP_D0 + index), P_CROSS)].c0;
    end
    operand_b[OP_D0]     = gain_stage[copy_at(op_time(OP_D0), P_CAPTURE)].k0;
    operand_b[OP_D0 + 1] = gain_stage[copy_at(op_time(OP_D0 + 1), P_CAPTURE)].k1;
    operand_b[OP_D0 + 2] = gain_stage[copy_at(op_time(OP_D0 + 2), P_CAPTURE)].k2;
    operand_a[OP_L2] = lag2_gain_copy[copy_at(op_time(OP_L2), P_LAG2_GAIN)];
    operand_b[OP_L2] = 20'(result_copy[OP_W][copy_at(op_time(OP_L2), result_ready(OP_W))]);
  end

  // --------------------------------------------------------------------------
  // Multipliers
  // --------------------------------------------------------------------------

  logic signed [19:0] select_a [MULTIPLIERS][OPS];
  logic signed [19:0] select_b [MULTIPLIERS][OPS];
  logic signed [19:0] multiplier_a [MULTIPLIERS];
  logic signed [19:0] multiplier_b [MULTIPLIERS];

  for (genvar unit = 0; unit < MULTIPLIERS; unit++) begin : g_multiplier
    logic [II-1:0] select_phase_a;
    logic [II-1:0] select_phase_b;

    // Each operand of each multiplier has its own phase ring, so that a phase
    // bit drives 20 selects and no deep buffer tree. The rings return to 1 in
    // the same cycle as phase_hit.
    always_ff @(posedge clk) begin
      if (rst) begin
        select_phase_a <= II'(1);
        select_phase_b <= II'(1);
      end else begin
        select_phase_a <= {select_phase_a[II-2:0], select_phase_a[II-1]};
        select_phase_b <= {select_phase_b[II-2:0], select_phase_b[II-1]};
      end
    end

    assert property (@(posedge clk) disable iff (rst !== 1'b0)
      select_phase_a == phase_hit && select_phase_b == phase_hit);

    for (genvar op = 0; op < OPS; op++) begin : g_select
      localparam bit MINE = op_multiplier(op) == unit;
      localparam int RESIDUE = op_time(op) % II;
      assign select_a[unit][op] = (MINE && select_phase_a[RESIDUE]) ? operand_a[op] : '0;
      assign select_b[unit][op] = (MINE && select_phase_b[RESIDUE]) ? operand_b[op] : '0;
    end

    always_comb begin
      multiplier_a[unit] = '0;
      multiplier_b[unit] = '0;
      for (int op = 0; op < OPS; op++) begin
        multiplier_a[unit] = multiplier_a[unit] | select_a[unit][op];
        multiplier_b[unit] = multiplier_b[unit] | select_b[unit][op];
      end
    end

    tororo_kalman_multiplier u_multiplier (
      .clk       (meas_clk),
      .operand_a (multiplier_a[unit]),
      .operand_b (multiplier_b[unit]),
      .product   (product[unit])
    );
  end

  // --------------------------------------------------------------------------
  // Rounding of each product
  // --------------------------------------------------------------------------

  logic [4:0] gain_exponent_k [3];
  logic [4:0] gain_exponent_w;
  logic [5:0] noise_shift_used;

  always_comb begin
    noise_shift_used = shift_copy[copy_at(op_time(OP_SC) + 2, P_SHIFT)];
    for (int index = 0; index < 3; index++) begin
      gain_exponent_k[index] = variance_copy[copy_at(op_time(OP_K0 + index) + 2, P_VARIANCE)][23:19];
    end
    gain_exponent_w = variance_copy[copy_at(op_time(OP_W) + 2, P_VARIANCE)][23:19];
  end

  // Product of each operation, in the cycle before its result register
  logic signed [47:0] op_product [OPS];

  for (genvar op = 0; op < OPS; op++) begin : g_op_product
    assign op_product[op] = 48'(product[op_multiplier(op)]);
  end

  always_comb begin
    result_value[OP_N1A] = 24'sd524288 - 24'(round_sat(op_product[OP_N1A], 6'd18, 20));
    result_value[OP_N1B] = 24'(round_sat(op_product[OP_N1B], 6'd18, 20));
    result_value[OP_N2A] = 24'sd524288 - 24'(round_sat(op_product[OP_N2A], 6'd18, 20));
    result_value[OP_N2B] = 24'(round_sat(op_product[OP_N2B], 6'd18, 20));
    result_value[OP_SQ]  = 24'(round_sat(op_product[OP_SQ], 6'd18, 20));
    result_value[OP_SC]  = 24'(round_sat(op_product[OP_SC], noise_shift_used, 20));
    result_value[OP_N3A] = 24'sd524288 - 24'(round_sat(op_product[OP_N3A], 6'd18, 20));
    result_value[OP_N3B] = 24'(round_sat(op_product[OP_N3B], 6'd18, 20));
    result_value[OP_N4A] = 24'sd524288 - 24'(round_sat(op_product[OP_N4A], 6'd18, 20));
    result_value[OP_N4B] = 24'(round_sat(op_product[OP_N4B], 6'd18, 20));
    for (int index = 0; index < 3; index++) begin
      result_value[OP_K0 + index] = 24'(round_sat(op_product[OP_K0 + index], 6'(gain_exponent_k[index]), 20));
    end
    result_value[OP_W]   = 24'(round_sat(op_product[OP_W], 6'(gain_exponent_w) + 6'd6, 20));
    result_value[OP_KU0] = 24'(round_sat(op_product[OP_KU0], 6'd14, 24));
    result_value[OP_KU0 + 1] = 24'(round_sat(op_product[OP_KU0 + 1], 6'd14, 20));
    result_value[OP_KU0 + 2] = 24'(round_sat(op_product[OP_KU0 + 2], 6'd14, 20));
    for (int op = OP_CU00; op <= OP_CU22; op++) begin
      result_value[op] = 24'(round_sat(op_product[op], 6'd18, 20));
    end
    result_value[OP_L1] = 24'(round_sat(op_product[OP_L1], 6'd8, 24));
    for (int op = OP_D0; op < OP_D0 + 3; op++) begin
      result_value[op] = 24'(round_sat(op_product[op], 6'd18, 20));
    end
    result_value[OP_L2] = 24'(round_sat(op_product[OP_L2], 6'd8, 24));
  end

  // ==========================================================================
  // Write-back
  // ==========================================================================

  // Predicted user, from its tail
  state_word_t   pred_state_word;
  forward_word_t pred_forward_word;

  always_comb begin
    pred_state_word = '0;
    pred_forward_word = '0;
    pred_state_word.descriptor = tail_pass[TAIL_FINAL].descriptor;
    if (tail_pass[TAIL_FINAL].continued) begin
      pred_state_word.tracked = 1'b1;
      pred_state_word.theta = ahead.theta;
      pred_state_word.freq = ahead.freq;
      pred_state_word.rate = ahead.rate;
      pred_state_word.p00 = ahead.p00;
      pred_state_word.p01 = ahead.p01;
      pred_state_word.p02 = ahead.p02;
      pred_state_word.p11 = ahead.p11;
      pred_state_word.p12 = ahead.p12;
      pred_state_word.p22 = ahead.p22;
      pred_forward_word.p00 = ahead.p00;
      pred_forward_word.p01 = ahead.p01;
      pred_forward_word.p02 = ahead.p02;
      pred_forward_word.lag1 = tail_pass[TAIL_FINAL].theta;
      pred_forward_word.continued = 1'b1;
    end
  end

  // Updated user, from its held tail and its products
  state_word_t        meas_state_word;
  forward_word_t      meas_forward_word;
  logic               meas_update;
  logic               meas_start;
  logic signed [23:0] final_result [1:OPS-1];

  for (genvar op = 1; op < OPS; op++) begin : g_final_result
    if (result_last_use(op) == STAGE_FINAL) begin : g_used
      assign final_result[op] = result_copy[op][copy_at(STAGE_FINAL, result_ready(op))];
    end else begin : g_unused
      assign final_result[op] = '0;
    end
  end

  function automatic logic signed [19:0] covariance(input logic signed [19:0] value,
                                                    input logic signed [23:0] term,
                                                    input logic diagonal);
    logic signed [19:0] difference;
    difference = sat20(24'(value) - 24'(term));
    if (diagonal && difference < 0) begin
      return '0;
    end
    return difference;
  endfunction

  always_comb begin
    meas_update = held_pass.continued && held_pass.descriptor[49];
    meas_start = !held_pass.continued && held_pass.descriptor[49];

    meas_state_word = '0;
    meas_forward_word = '0;
    meas_state_word.descriptor = held_pass.descriptor;
    if (held_pass.continued) begin
      meas_state_word.tracked = 1'b1;
      meas_state_word.theta = held_ahead.theta;
      meas_state_word.freq = held_ahead.freq;
      meas_state_word.rate = held_ahead.rate;
      meas_state_word.p00 = held_ahead.p00;
      meas_state_word.p01 = held_ahead.p01;
      meas_state_word.p02 = held_ahead.p02;
      meas_state_word.p11 = held_ahead.p11;
      meas_state_word.p12 = held_ahead.p12;
      meas_state_word.p22 = held_ahead.p22;
      meas_forward_word.lag1 = held_pass.theta;
      meas_forward_word.continued = 1'b1;
    end else if (meas_start) begin
      meas_state_word.tracked = 1'b1;
      meas_state_word.theta = entry_phase[copy_at(STAGE_FINAL, STAGE_ENTRY)];
      meas_state_word.p00 = {1'b0, p0_phase, 3'b000};
      meas_state_word.p11 = {1'b0, p0_freq, 3'b000};
      meas_state_word.p22 = {1'b0, p0_rate, 3'b000};
    end

    if (meas_update) begin
      meas_state_word.theta = held_ahead.theta + 24'(final_result[OP_KU0]);
      meas_state_word.freq = sat20(24'(held_ahead.freq) + 24'(final_result[OP_KU0 + 1]));
      meas_state_word.rate = sat20(24'(held_ahead.rate) + 24'(final_result[OP_KU0 + 2]));
      meas_state_word.p00 = covariance(held_ahead.p00, final_result[OP_CU00], 1'b1);
      meas_state_word.p01 = covariance(held_ahead.p01, final_result[OP_CU01], 1'b0);
      meas_state_word.p02 = covariance(held_ahead.p02, final_result[OP_CU02], 1'b0);
      meas_state_word.p11 = covariance(held_ahead.p11, final_result[OP_CU11], 1'b1);
      meas_state_word.p12 = covariance(held_ahead.p12, final_result[OP_CU12], 1'b0);
      meas_state_word.p22 = covariance(held_ahead.p22, final_result[OP_CU22], 1'b1);
      meas_forward_word.k0 = 20'(final_result[OP_K0]);
      meas_forward_word.k1 = 20'(final_result[OP_K0 + 1]);
      meas_forward_word.k2 = 20'(final_result[OP_K0 + 2]);
      meas_forward_word.lag1 = held_pass.theta + 24'(final_result[OP_L1]);
    end

    meas_forward_word.p00 = meas_state_word.p00;
    meas_forward_word.p01 = meas_state_word.p01;
    meas_forward_word.p02 = meas_state_word.p02;
  end

  // ==========================================================================
  // Memory requests
  // ==========================================================================

  logic          merge_read;
  logic          merge_write;
  state_word_t   merge_word;
  logic [2:0]    bank_read;
  logic [2:0]    bank_write;

  assign merge_read = merge_state == MERGE_READ;
  assign merge_write = merge_state == MERGE_DATA;

  // A descriptor written invalid ends the user's track, so that the next valid
  // descriptor of the index starts a fresh filter.
  always_comb begin
    merge_word = state_data;
    merge_word.descriptor = desc_wr_data;
    merge_word.tracked = state_data.tracked && desc_wr_data[49];
  end

  always_comb begin
    state_read = 1'b0;
    state_write = 1'b0;
    state_address = '0;
    forward_access = 1'b0;
    forward_bank = '0;
    if (meas_stage[STAGE_READ]) begin
      state_read = 1'b1;
      state_address = tag_stage[copy_at(STAGE_READ, STAGE_ENTRY)].user;
      forward_access = 1'b1;
      forward_bank = tag_stage[copy_at(STAGE_READ, STAGE_ENTRY)].bank;
    end else if (tail_stage[0]) begin
      state_read = 1'b1;
      state_address = tail_tag_issue.user;
      forward_access = 1'b1;
      forward_bank = tail_tag_issue.bank;
    end else if (tail_write) begin
      state_write = 1'b1;
      state_address = tail_tag[TAIL_FINAL].user;
      forward_access = 1'b1;
      forward_bank = tail_tag[TAIL_FINAL].bank;
    end else if (meas_stage[STAGE_FINAL]) begin
      state_write = 1'b1;
      state_address = held_user;
      forward_access = 1'b1;
      forward_bank = held_bank;
    end else if (desc_grant) begin
      state_read = 1'b1;
      state_address = desc_req_user;
    end else if (merge_read) begin
      state_read = 1'b1;
      state_address = desc_wr_user;
    end else if (merge_write) begin
      state_write = 1'b1;
      state_address = desc_wr_user;
    end
  end

  // An update's first read touches the banks of symbols k-1 and k-2, every
  // other read only the bank of k-1, and a write the bank of k. Only the first
  // read uses the forward word of k-2, so the others leave that bank to the
  // store.
  logic older_read;

  assign older_read = meas_stage[STAGE_READ];

  always_comb begin
    for (int bank = 0; bank < 3; bank++) begin
      bank_write[bank] = forward_access && state_write && (forward_bank == 2'(bank));
      bank_read[bank] = forward_access && state_read
                        && (previous_bank(forward_bank) == 2'(bank)
                            || (older_read && older_bank(forward_bank) == 2'(bank)));
    end
  end

  always_ff @(posedge clk) begin
    if (port_rst) begin
      state_ram_ce <= 1'b0;
      state_ram_we <= 1'b0;
    end else begin
      state_ram_ce <= state_read || state_write;
      state_ram_we <= state_write;
    end
  end

  state_word_t   state_write_word;
  forward_word_t forward_write_word;

  always_ff @(posedge clk) begin
    state_ram_addr <= state_address;
    if (tail_write) begin
      state_write_word <= pred_state_word;
      forward_write_word <= pred_forward_word;
    end else if (meas_stage[STAGE_FINAL]) begin
      state_write_word <= meas_state_word;
      forward_write_word <= meas_forward_word;
    end else if (merge_write) begin
      state_write_word <= merge_word;
    end
  end

  assign state_ram_wdata = 256'(state_write_word);

  // ==========================================================================
  // Store accesses of the forward banks
  // ==========================================================================

  // bank_free tells the store which banks the engine leaves alone in the next
  // cycle's memory decision, and a store access is registered once before it
  // joins that decision, because it crosses between the bank columns. Every
  // engine access of the next cycle is known from the stages, except a
  // prediction's read of the bank of k-1, which the store never uses, so that
  // bank is never offered.
  logic [2:0]         bank_busy;
  logic [1:0]         busy_read_bank;
  logic [1:0]         busy_tail_bank;

  assign busy_read_bank = tag_stage[copy_at(STAGE_READ - 1, STAGE_ENTRY)].bank;
  assign busy_tail_bank = tag_stage[copy_at(STAGE_TAIL - 1, STAGE_ENTRY)].bank;

  always_comb begin
    bank_busy = '0;
    bank_busy[previous_bank(write_bank)] = 1'b1;
    if (meas_stage[STAGE_READ - 1]) begin
      bank_busy[previous_bank(busy_read_bank)] = 1'b1;
      bank_busy[older_bank(busy_read_bank)] = 1'b1;
    end
    if (meas_stage[STAGE_TAIL - 1]) begin
      bank_busy[previous_bank(busy_tail_bank)] = 1'b1;
    end
    if (tail_stage[TAIL_FINAL - 1] && !tail_tag[TAIL_FINAL - 1].measured) begin
      bank_busy[tail_tag[TAIL_FINAL - 1].bank] = 1'b1;
    end
    if (meas_stage[STAGE_FINAL - 1]) begin
      bank_busy[held_bank] = 1'b1;
    end
  end

  assign bank_free = ~bank_busy;

  logic               taken_valid;
  logic [1:0]         taken_bank;
  logic               taken_write;
  logic [USER_W-1:0]  taken_user;
  logic [STORE_W-1:0] taken_wdata;
  logic [2:0]         store_read;
  logic [2:0]         store_write;

  always_ff @(posedge clk) begin
    if (rst) begin
      taken_valid <= 1'b0;
    end else begin
      taken_valid <= acc_valid;
    end
  end

  // Loaded in every cycle, because an enable from acc_valid would wait on the
  // store's whole decision.
  always_ff @(posedge clk) begin
    taken_bank <= acc_bank;
    taken_write <= acc_write;
    taken_user <= acc_user;
    taken_wdata <= acc_wdata;
  end

  always_comb begin
    for (int bank = 0; bank < 3; bank++) begin
      store_read[bank] = taken_valid && !taken_write && taken_bank == 2'(bank);
      store_write[bank] = taken_valid && taken_write && taken_bank == 2'(bank);
    end
  end

  // ==========================================================================
  // Forward-bank registers
  // ==========================================================================

  // Each bank has its own address and stored-field registers, because the
  // store can use one bank while the engine uses another. Bits 144:0 of the
  // write data are shared, and a store write leaves them as they are, since
  // no sweep reads them before the sweep of the same symbol writes the word.
  logic [2:0]               bank_ce;
  logic [2:0]               bank_we;
  logic [2:0][USER_W-1:0]   bank_addr;
  logic [2:0][STORE_W-1:0]  bank_stored;
  logic [2:0][255:0]        bank_rdata;

  // The stored fields are cleared from the write stages directly, which the
  // reservations keep apart from every read, so that the enable of these
  // registers does not wait on a prediction's issue.
  logic [2:0] engine_write;

  always_comb begin
    for (int bank = 0; bank < 3; bank++) begin
      engine_write[bank] = (tail_write && tail_tag[TAIL_FINAL].bank == 2'(bank))
                           || (meas_stage[STAGE_FINAL] && held_bank == 2'(bank));
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 3; bank++) begin
      if (port_rst) begin
        bank_ce[bank] <= 1'b0;
        bank_we[bank] <= 1'b0;
      end else begin
        bank_ce[bank] <= bank_read[bank] || bank_write[bank] || store_read[bank] || store_write[bank];
        bank_we[bank] <= bank_write[bank] || store_write[bank];
      end
      bank_addr[bank] <= (store_read[bank] || store_write[bank]) ? taken_user : state_address;
      if (store_write[bank]) begin
        bank_stored[bank] <= taken_wdata;
      end else if (engine_write[bank]) begin
        bank_stored[bank] <= '0;
      end
    end
  end

  assign fwd_ram0_ce = bank_ce[0];
  assign fwd_ram0_we = bank_we[0];
  assign fwd_ram0_addr = bank_addr[0];
  assign fwd_ram0_wdata = {(255 - STORE_LSB - STORE_W + 1)'(0), bank_stored[0], FORWARD_BITS'(forward_write_word)};
  assign fwd_ram1_ce = bank_ce[1];
  assign fwd_ram1_we = bank_we[1];
  assign fwd_ram1_addr = bank_addr[1];
  assign fwd_ram1_wdata = {(255 - STORE_LSB - STORE_W + 1)'(0), bank_stored[1], FORWARD_BITS'(forward_write_word)};
  assign fwd_ram2_ce = bank_ce[2];
  assign fwd_ram2_we = bank_we[2];
  assign fwd_ram2_addr = bank_addr[2];
  assign fwd_ram2_wdata = {(255 - STORE_LSB - STORE_W + 1)'(0), bank_stored[2], FORWARD_BITS'(forward_write_word)};

  assign bank_rdata[0] = fwd_ram0_rdata;
  assign bank_rdata[1] = fwd_ram1_rdata;
  assign bank_rdata[2] = fwd_ram2_rdata;

  // Store reads come back four cycles after the store takes them: the access
  // register, the bank's own registers, the macro and a capture register at
  // each bank. The store registers the data again on arrival, so the wire
  // from either column has a cycle of its own.
  logic [2:0]               read_macro;
  logic [2:0]               read_data;
  logic [2:0]               read_capture;
  logic [2:0][STORE_W-1:0]  capture;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_macro <= '0;
      read_data <= '0;
      read_capture <= '0;
    end else begin
      read_macro <= port_rst ? '0 : store_read;
      read_data <= read_macro;
      read_capture <= read_data;
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 3; bank++) begin
      if (read_data[bank]) begin
        capture[bank] <= bank_rdata[bank][STORE_LSB +: STORE_W];
      end
    end
  end

  assign rd_valid = read_capture != '0;
  assign rd_data = (read_capture[0] ? capture[0] : '0) | (read_capture[1] ? capture[1] : '0)
                   | (read_capture[2] ? capture[2] : '0);

  // ==========================================================================
  // Read progress of the sweep
  // ==========================================================================

  // Users below the position have been issued, and a predicted user reads in
  // its issue cycle. An updated user reads STAGE_READ cycles after its issue,
  // so the oldest one still on its way bounds the progress. After a close the
  // last users' reads finish, and the value rises to 256.
  always_comb begin
    read_done = sweep_open ? position : 9'd256;
    for (int stage = 1; stage <= STAGE_READ; stage++) begin
      if (meas_stage[stage]) begin
        read_done = {1'b0, tag_stage[copy_at(stage, STAGE_ENTRY)].user};
      end
    end
  end

  // ==========================================================================
  // Smoothed phase hand-off
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      smoother_fill_valid <= 1'b0;
    end else begin
      smoother_fill_valid <= tail_write || meas_stage[STAGE_FINAL];
    end
  end

  always_ff @(posedge clk) begin
    if (meas_stage[STAGE_FINAL]) begin
      smoother_fill_index <= held_index;
      smoother_fill_enable <= held_pass.continued && held_pass.previous_continued;
      smoother_fill_base <= held_pass.lag1;
      smoother_fill_step <= meas_update ? 24'(final_result[OP_L2]) : '0;
    end else begin
      smoother_fill_index <= tail_tag[TAIL_FINAL].index;
      smoother_fill_enable <= tail_pass[TAIL_FINAL].continued && tail_pass[TAIL_FINAL].previous_continued;
      smoother_fill_base <= tail_pass[TAIL_FINAL].lag1;
      smoother_fill_step <= '0;
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  // At most one access on the shared ports in any cycle
  assert property (@(posedge clk) disable iff (rst !== 1'b0)
    $onehot0({meas_stage[STAGE_READ], tail_stage[0], tail_write, meas_stage[STAGE_FINAL], desc_grant,
              merge_read, merge_write}));

  // A sweep reads the banks of k-1 and k-2 and only writes its own bank of k,
  // which the store alone reads. Store and engine never share a bank's cycle.
  for (genvar bank = 0; bank < 3; bank++) begin : g_bank_check
    assert property (@(posedge clk) disable iff (rst !== 1'b0)
      !(bank_read[bank] && forward_bank == 2'(bank)));
    assert property (@(posedge clk) disable iff (rst !== 1'b0)
      !((store_read[bank] || store_write[bank]) && (bank_read[bank] || bank_write[bank])));
  end
  assert property (@(posedge clk) disable iff (rst !== 1'b0) acc_valid |-> bank_free[acc_bank]);
  assert property (@(posedge clk) disable iff (rst !== 1'b0) engine_write == bank_write);
  assert property (@(posedge clk) disable iff (rst !== 1'b0)
    forward_access && state_read |-> $countones(bank_read) == (older_read ? 2 : 1));

`ifndef SYNTHESIS
  // Words of each bank that the sweep reading it as k-2 has read, for the
  // check that a store write never overwrites a forward word still to be
  // read. A bank's flags clear when that sweep opens and when the sweep that
  // writes the bank closes.
  logic [2:0][255:0] word_read;

  always_ff @(posedge clk) begin
    if (rst) begin
      word_read <= '0;
      word_read[0] <= '1;
    end else begin
      if (open_sweep) begin
        word_read[older_bank(write_bank)] <= '0;
      end
      if (pred_issue) begin
        word_read[older_bank(write_bank)][position[USER_W-1:0]] <= 1'b1;
      end
      if (older_read && state_read) begin
        word_read[older_bank(forward_bank)][state_address] <= 1'b1;
      end
      if (close_sweep) begin
        word_read[write_bank] <= '0;
      end
    end
  end

  for (genvar bank = 0; bank < 3; bank++) begin : g_store_check
    assert property (@(posedge clk) disable iff (rst !== 1'b0)
      store_write[bank] |-> word_read[bank][taken_user])
      else $error("tororo_kalman: store write of user %0d in bank %0d before its read as k-2", taken_user, bank);
  end

  // A store write into the open sweep's bank is for a user not yet issued
  assert property (@(posedge clk) disable iff (rst !== 1'b0)
    acc_valid && acc_write && sweep_open && acc_bank == write_bank |-> {1'b0, acc_user} >= position);
`endif

  assert property (@(posedge clk) disable iff (rst !== 1'b0) write_bank != 2'd3);

endmodule
