// ============================================================================
// tororo_pilot.sv : pilot phase estimator
// ============================================================================

module tororo_pilot
  import tororo_pkg::*;
(
  input  logic                clk,
  input  logic                port_rst,
  input  logic                rst,
  input  logic                scan_en,

  input  logic                pilot_tvalid,
  output logic                pilot_tready,
  input  logic                pilot_tlast,
  input  logic [63:0]         pilot_tdata,
  input  logic [7:0]          pilot_tkeep,
  input  logic [USER_W-1:0]   pilot_user,
  input  logic [SYMBOL_W-1:0] pilot_symbol,
  input  logic [SLOT_W-1:0]   pilot_slot,

  input  logic                strobe_pulse,

  output logic                desc_req_valid,
  output logic [USER_W-1:0]   desc_req_user,
  input  logic                desc_req_ready,
  input  logic                desc_rsp_valid,
  input  logic [DESC_W-1:0]   desc_rsp_data,

  output logic                store_valid,
  output store_entry_t        store_entry,
  input  logic                store_credit,
  input  logic                store_hold,
  input  logic                store_saturated,
  input  logic                store_end_opened,

  output logic [STATUS_W-1:0] pilot_status
);

  // --------------------------------------------------------------------------
  // Port slice
  // --------------------------------------------------------------------------

  logic                accept;
  logic                slice_valid;
  logic                slice_last;
  logic [63:0]         slice_data;
  logic [1:0]          slice_present;
  logic [1:0]          slice_mixed;
  logic [USER_W-1:0]   slice_user;
  logic [SYMBOL_W-1:0] slice_symbol;
  logic [SLOT_W-1:0]   slice_slot;
  logic                strobe_arrived;

  tororo_pilot_slice u_slice (
    .clk            (clk),
    .rst            (rst),
    .pilot_tvalid   (pilot_tvalid),
    .pilot_tready   (pilot_tready),
    .pilot_tlast    (pilot_tlast),
    .pilot_tdata    (pilot_tdata),
    .pilot_tkeep    (pilot_tkeep),
    .pilot_user     (pilot_user),
    .pilot_symbol   (pilot_symbol),
    .pilot_slot     (pilot_slot),
    .strobe_pulse   (strobe_pulse),
    .accept         (accept),
    .slice_valid    (slice_valid),
    .slice_last     (slice_last),
    .slice_data     (slice_data),
    .slice_present  (slice_present),
    .slice_mixed    (slice_mixed),
    .slice_user     (slice_user),
    .slice_symbol   (slice_symbol),
    .slice_slot     (slice_slot),
    .strobe_arrived (strobe_arrived)
  );

  // --------------------------------------------------------------------------
  // Group classifier
  // --------------------------------------------------------------------------

  logic                mark_discard;
  logic                mark_first;
  logic                mark_last;
  logic                mark_end;
  logic                mark_tail;
  logic                patch_last;
  logic                patch_end;
  logic                open_next;
  logic                group_push;
  logic [USER_W-1:0]   group_user;
  logic [SLOT_W-1:0]   group_slot;
  logic [SYMBOL_W-1:0] group_symbol;
  logic                pop;
  logic                empty_issue;
  logic                empty_here;
  logic                event_out_of_order;
  logic                event_mixed_keep;
  logic                event_tag_change;
  logic                event_late;
  logic                event_missing_first;
  logic                event_overrun;

  tororo_pilot_classify u_classify (
    .clk                 (clk),
    .rst                 (rst),
    .slice_valid         (slice_valid),
    .slice_last          (slice_last),
    .slice_present       (slice_present),
    .slice_mixed         (slice_mixed),
    .slice_user          (slice_user),
    .slice_symbol        (slice_symbol),
    .slice_slot          (slice_slot),
    .strobe_arrived      (strobe_arrived),
    .mark_discard        (mark_discard),
    .mark_first          (mark_first),
    .mark_last           (mark_last),
    .mark_end            (mark_end),
    .mark_tail           (mark_tail),
    .patch_last          (patch_last),
    .patch_end           (patch_end),
    .open_next           (open_next),
    .group_push          (group_push),
    .group_user_out      (group_user),
    .group_slot          (group_slot),
    .group_symbol        (group_symbol),
    .pop                 (pop),
    .empty_issue         (empty_issue),
    .empty_here          (empty_here),
    .end_opened          (store_end_opened),
    .event_out_of_order  (event_out_of_order),
    .event_mixed_keep    (event_mixed_keep),
    .event_tag_change    (event_tag_change),
    .event_late          (event_late),
    .event_missing_first (event_missing_first),
    .event_overrun       (event_overrun)
  );

  // --------------------------------------------------------------------------
  // Beat queue
  // --------------------------------------------------------------------------

  logic                head_valid;
  logic                head_blocked;
  logic                head_discard;
  logic                head_first;
  logic                head_last;
  logic                head_end;
  logic [1:0]          head_present;
  logic [SLOT_W-1:0]   head_slot;
  logic [SYMBOL_W-1:0] head_symbol;
  logic [63:0]         head_data;

  tororo_pilot_queue u_queue (
    .clk           (clk),
    .port_rst      (port_rst),
    .rst           (rst),
    .scan_en       (scan_en),
    .accept        (accept),
    .pilot_tready  (pilot_tready),
    .write         (slice_valid),
    .write_data    (slice_data),
    .write_present (slice_present),
    .write_slot    (slice_slot),
    .write_symbol  (slice_symbol),
    .write_discard (mark_discard),
    .write_first   (mark_first),
    .write_last    (mark_last),
    .write_end     (mark_end),
    .write_tail    (mark_tail),
    .patch_last    (patch_last),
    .patch_end     (patch_end),
    .open_next     (open_next),
    .pop           (pop),
    .head_valid    (head_valid),
    .head_blocked  (head_blocked),
    .head_discard  (head_discard),
    .head_first    (head_first),
    .head_last     (head_last),
    .head_end      (head_end),
    .head_present  (head_present),
    .head_slot     (head_slot),
    .head_symbol   (head_symbol),
    .head_data     (head_data)
  );

  // --------------------------------------------------------------------------
  // Descriptor queue
  // --------------------------------------------------------------------------

  localparam int GENERATORS  = 4;
  localparam int GENERATOR_W = $clog2(GENERATORS);

  logic                head_start;
  logic                head_set_up;
  logic                head_no_reference;
  logic                drop_no_reference;
  logic [GENERATORS-1:0] release_generator;
  logic [GENERATORS-1:0] owned;
  logic [GENERATORS-1:0] load;
  logic [30:0]         c_init;
  logic [11:0]         distance;
  logic                load_ptrs;
  logic                load_k4;
  logic                load_second;
  logic [2:0]          load_port;
  logic [2:0]          load_layers_m1;
  logic [USER_W-1:0]   load_user;
  logic [SLOT_W-1:0]   load_slot;
  logic [SYMBOL_W-1:0] load_symbol;

  tororo_pilot_descriptor #(
    .GENERATORS (GENERATORS)
  ) u_descriptor (
    .clk               (clk),
    .rst               (rst),
    .group_push        (group_push),
    .group_user        (group_user),
    .group_slot        (group_slot),
    .group_symbol      (group_symbol),
    .desc_req_valid    (desc_req_valid),
    .desc_req_user     (desc_req_user),
    .desc_req_ready    (desc_req_ready),
    .desc_rsp_valid    (desc_rsp_valid),
    .desc_rsp_data     (desc_rsp_data),
    .head_start        (head_start),
    .head_set_up       (head_set_up),
    .head_no_reference (head_no_reference),
    .drop_no_reference (drop_no_reference),
    .release_generator (release_generator),
    .owned             (owned),
    .load              (load),
    .c_init            (c_init),
    .distance          (distance),
    .load_ptrs         (load_ptrs),
    .load_k4           (load_k4),
    .load_second       (load_second),
    .load_port         (load_port),
    .load_layers_m1    (load_layers_m1),
    .load_user         (load_user),
    .load_slot_tag     (load_slot),
    .load_symbol_tag   (load_symbol)
  );

  // --------------------------------------------------------------------------
  // Head
  // --------------------------------------------------------------------------

  logic [GENERATORS-1:0]  jumping;
  logic [GENERATOR_W-1:0] head_generator;
  logic                beat_measured;
  logic                beat_first;
  logic [1:0]          take_present;
  logic [63:0]         take_data;
  logic                close_ready;
  logic                end_ready;
  logic                close_take;
  logic                end_take;
  logic [SLOT_W-1:0]   take_slot;
  logic [SYMBOL_W-1:0] take_symbol;

  tororo_pilot_sequence #(
    .GENERATORS (GENERATORS)
  ) u_sequence (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .head_valid        (head_valid),
    .head_blocked      (head_blocked),
    .head_discard      (head_discard),
    .head_first        (head_first),
    .head_last         (head_last),
    .head_end          (head_end),
    .head_slot         (head_slot),
    .head_symbol       (head_symbol),
    .head_present      (head_present),
    .head_data         (head_data),
    .pop               (pop),
    .mark_tail         (mark_tail),
    .patch_last        (patch_last),
    .patch_end         (patch_end),
    .open_next         (open_next),
    .empty_here        (empty_here),
    .empty_issue       (empty_issue),
    .head_set_up       (head_set_up),
    .head_no_reference (head_no_reference),
    .owned             (owned),
    .jumping           (jumping),
    .head_start        (head_start),
    .release_generator (release_generator),
    .head_generator    (head_generator),
    .beat_measured     (beat_measured),
    .beat_first        (beat_first),
    .take_present      (take_present),
    .take_data         (take_data),
    .close_ready       (close_ready),
    .end_ready         (end_ready),
    .close_take        (close_take),
    .end_take          (end_take),
    .end_slot          (take_slot),
    .end_symbol        (take_symbol)
  );

  // --------------------------------------------------------------------------
  // Correlation and accumulation
  // --------------------------------------------------------------------------

  logic                sum_saturated;

  tororo_pilot_correlate #(
    .GENERATORS (GENERATORS)
  ) u_correlate (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .load           (load),
    .c_init         (c_init),
    .distance       (distance),
    .load_ptrs      (load_ptrs),
    .load_k4        (load_k4),
    .load_second    (load_second),
    .load_port      (load_port),
    .load_layers_m1 (load_layers_m1),
    .load_user      (load_user),
    .load_slot      (load_slot),
    .load_symbol    (load_symbol),
    .jumping        (jumping),
    .head_generator (head_generator),
    .beat_measured  (beat_measured),
    .beat_first     (beat_first),
    .close_take     (close_take),
    .head_present   (take_present),
    .head_data      (take_data),
    .end_take       (end_take),
    .end_pilotless  (empty_issue),
    .end_slot_in    (take_slot),
    .end_symbol_in  (take_symbol),
    .store_valid    (store_valid),
    .store_entry    (store_entry),
    .saturated      (sum_saturated)
  );

  // --------------------------------------------------------------------------
  // Store credits
  // --------------------------------------------------------------------------

  tororo_pilot_credit u_credit (
    .clk          (clk),
    .rst          (rst),
    .close_take   (close_take),
    .end_take     (end_take),
    .close_ready  (close_ready),
    .end_ready    (end_ready),
    .store_credit (store_credit),
    .store_hold   (store_hold)
  );

  // --------------------------------------------------------------------------
  // Status
  // --------------------------------------------------------------------------

  tororo_pilot_status u_status (
    .clk                 (clk),
    .rst                 (rst),
    .event_out_of_order  (event_out_of_order),
    .event_mixed_keep    (event_mixed_keep),
    .event_tag_change    (event_tag_change),
    .event_late          (event_late),
    .event_no_reference  (drop_no_reference),
    .event_missing_first (event_missing_first),
    .event_saturated     (sum_saturated || store_saturated),
    .event_overrun       (event_overrun),
    .pilot_status        (pilot_status)
  );

endmodule
