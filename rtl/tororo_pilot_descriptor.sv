// ============================================================================
// tororo_pilot_descriptor.sv : descriptor queue, c_init and generator loads
// ============================================================================

module tororo_pilot_descriptor
  import tororo_pkg::*;
#(
  parameter int GROUPS     = 24,
  parameter int ENTRIES    = 8,
  parameter int GENERATORS = 4,
  parameter int M0_W       = 12
) (
  input  logic                clk,
  input  logic                rst,

  // Group starts from the classifier
  input  logic                group_push,
  input  logic [USER_W-1:0]   group_user,
  input  logic [SLOT_W-1:0]   group_slot,
  input  logic [SYMBOL_W-1:0] group_symbol,

  // Descriptor port
  output logic                desc_req_valid,
  output logic [USER_W-1:0]   desc_req_user,
  input  logic                desc_req_ready,
  input  logic                desc_rsp_valid,
  input  logic [DESC_W-1:0]   desc_rsp_data,

  // Head group
  input  logic                head_start,
  output logic                head_set_up,
  output logic                head_no_reference,
  output logic                drop_no_reference,

  // Generator loads
  input  logic [GENERATORS-1:0] release_generator,
  output logic [GENERATORS-1:0] owned,
  output logic [GENERATORS-1:0] load,
  output logic [30:0]         c_init,
  output logic [11:0]         distance,
  output logic                load_ptrs,
  output logic                load_k4,
  output logic                load_second,
  output logic [2:0]          load_port,
  output logic [2:0]          load_layers_m1,
  output logic [USER_W-1:0]   load_user,
  output logic [SLOT_W-1:0]   load_slot_tag,
  output logic [SYMBOL_W-1:0] load_symbol_tag
);

  // --------------------------------------------------------------------------
  // Sizes and codes
  // --------------------------------------------------------------------------

  localparam int GROUP_W     = $clog2(GROUPS);
  localparam int ENTRY_W     = $clog2(ENTRIES);
  localparam int GENERATOR_W = $clog2(GENERATORS);

  localparam logic [GROUP_W-1:0]  LAST_GROUP  = GROUP_W'(GROUPS - 1);
  localparam logic [ENTRY_W-1:0]  LAST_ENTRY  = ENTRY_W'(ENTRIES - 1);

  function automatic logic [ENTRY_W-1:0] next_entry(input logic [ENTRY_W-1:0] entry);
    return (entry == LAST_ENTRY) ? '0 : entry + 1'b1;
  endfunction
  localparam logic [SYMBOL_W-1:0] LAST_SYMBOL = 4'd13;

  // --------------------------------------------------------------------------
  // Group starts waiting for a read
  // --------------------------------------------------------------------------

  logic [USER_W-1:0]   wait_user   [GROUPS];
  logic [SLOT_W-1:0]   wait_slot   [GROUPS];
  logic [SYMBOL_W-1:0] wait_symbol [GROUPS];
  logic [GROUP_W-1:0]  wait_write;
  logic [GROUP_W-1:0]  wait_read;
  logic                wait_empty;

  assign wait_empty = wait_write == wait_read;

  always_ff @(posedge clk) begin
    for (int group = 0; group < GROUPS; group++) begin
      if (group_push && wait_write == GROUP_W'(group)) begin
        wait_user[group]   <= group_user;
        wait_slot[group]   <= group_slot;
        wait_symbol[group] <= group_symbol;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Read requests
  // --------------------------------------------------------------------------

  // Reads are pipelined. A request is loaded from the oldest group start in
  // the cycle after the one before was accepted, or in the same cycle, while
  // an entry is free. Responses come back in request order, so each one fills
  // the oldest entry that is still waiting for its descriptor.
  logic                grant;
  logic                response;
  logic                issue;
  logic [USER_W-1:0]   issue_user;
  logic [SLOT_W-1:0]   issue_slot;
  logic [SYMBOL_W-1:0] issue_symbol;
  logic [SLOT_W-1:0]   request_slot;
  logic [SYMBOL_W-1:0] request_symbol;
  logic [ENTRY_W-1:0]  alloc_entry;
  logic [ENTRY_W-1:0]  response_entry;
  logic [ENTRY_W-1:0]  head_entry;
  logic [ENTRY_W:0]    entry_count;
  logic [ENTRY_W:0]    outstanding;
  logic                head_free;

  assign grant     = desc_req_valid && desc_req_ready;
  assign response  = desc_rsp_valid && (outstanding != '0 || grant);
  assign issue     = (!desc_req_valid || desc_req_ready) && (!wait_empty || group_push)
                  && entry_count != (ENTRY_W+1)'(ENTRIES);
  assign head_free = head_start;

  always_comb begin
    if (wait_empty) begin
      issue_user   = group_user;
      issue_slot   = group_slot;
      issue_symbol = group_symbol;
    end else begin
      issue_user   = wait_user[wait_read];
      issue_slot   = wait_slot[wait_read];
      issue_symbol = wait_symbol[wait_read];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      wait_write     <= '0;
      wait_read      <= '0;
      desc_req_valid <= 1'b0;
      alloc_entry    <= '0;
      response_entry <= '0;
      head_entry     <= '0;
      entry_count    <= '0;
      outstanding    <= '0;
    end else begin
      if (group_push) begin
        wait_write <= (wait_write == LAST_GROUP) ? '0 : wait_write + 1'b1;
      end
      if (issue) begin
        wait_read   <= (wait_read == LAST_GROUP) ? '0 : wait_read + 1'b1;
        alloc_entry <= next_entry(alloc_entry);
      end
      if (response) begin
        response_entry <= next_entry(response_entry);
      end
      if (head_free) begin
        head_entry <= next_entry(head_entry);
      end
      entry_count <= entry_count + (ENTRY_W+1)'(issue) - (ENTRY_W+1)'(head_free);
      outstanding <= outstanding + (ENTRY_W+1)'(grant) - (ENTRY_W+1)'(response);

      if (issue) begin
        desc_req_valid <= 1'b1;
      end else if (desc_req_ready) begin
        desc_req_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      desc_req_user <= issue_user;
    end
  end

  a_response_due: assert property (@(posedge clk) disable iff (rst !== 1'b0)
                                   desc_rsp_valid |-> outstanding != '0 || grant);
  a_entry_room:   assert property (@(posedge clk) disable iff (rst !== 1'b0)
                                   entry_count <= (ENTRY_W+1)'(ENTRIES));

  // --------------------------------------------------------------------------
  // Descriptor fields and group plan
  // --------------------------------------------------------------------------

  logic [8:0]      desc_first_rb;
  logic [15:0]     desc_n_id;
  logic            desc_n_scid;
  logic [2:0]      desc_port;
  logic [1:0]      desc_ptrs_spacing;
  logic [3:0]      desc_ptrs_offset;
  logic [13:0]     desc_dmrs_mask;
  logic            desc_valid;
  logic [2:0]      desc_layers_m1;

  assign desc_first_rb     = desc_rsp_data[8:0];
  assign desc_n_id         = desc_rsp_data[24:9];
  assign desc_n_scid       = desc_rsp_data[25];
  assign desc_port         = desc_rsp_data[28:26];
  assign desc_ptrs_spacing = desc_rsp_data[30:29];
  assign desc_ptrs_offset  = desc_rsp_data[34:31];
  assign desc_dmrs_mask    = desc_rsp_data[48:35];
  assign desc_valid        = desc_rsp_data[49];
  assign desc_layers_m1    = desc_rsp_data[52:50];

  logic [15:0]     mask_wide;
  logic            plan_is_dmrs;
  logic            plan_is_ptrs;
  logic            plan_no_reference;
  logic [3:0]      first_dmrs_symbol;
  logic [3:0]      cinit_symbol;
  logic [8:0]      factor_next;
  logic [M0_W-1:0] m0_next;

  assign mask_wide = {2'b00, desc_dmrs_mask};

  always_comb begin
    first_dmrs_symbol = '0;
    for (int l = 13; l >= 0; l--) begin
      if (desc_dmrs_mask[l]) begin
        first_dmrs_symbol = 4'(l);
      end
    end
  end

  assign plan_is_dmrs      = mask_wide[request_symbol];
  assign plan_is_ptrs      = !plan_is_dmrs && request_symbol <= LAST_SYMBOL
                          && (desc_ptrs_spacing == 2'd1 || desc_ptrs_spacing == 2'd2)
                          && desc_dmrs_mask != '0;
  assign plan_no_reference = !desc_valid || !(plan_is_dmrs || plan_is_ptrs);
  assign cinit_symbol      = plan_is_dmrs ? request_symbol : first_dmrs_symbol;
  assign factor_next       = 9'(request_slot) * 9'd14 + 9'(cinit_symbol) + 9'd1;
  assign m0_next           = M0_W'(desc_first_rb) * M0_W'(6)
                           + (plan_is_ptrs ? M0_W'(desc_ptrs_offset[3:1]) : '0);

  assign drop_no_reference = response && plan_no_reference;

  // --------------------------------------------------------------------------
  // Entries
  // --------------------------------------------------------------------------

  logic                entry_returned  [ENTRIES];
  logic                entry_passed    [ENTRIES];
  logic                entry_no_ref    [ENTRIES];
  logic                entry_ptrs      [ENTRIES];
  logic                entry_k4        [ENTRIES];
  logic                entry_second    [ENTRIES];
  logic [2:0]          entry_port      [ENTRIES];
  logic [2:0]          entry_layers_m1 [ENTRIES];
  logic [13:0]         entry_product   [ENTRIES];
  logic [15:0]         entry_n_id      [ENTRIES];
  logic                entry_n_scid    [ENTRIES];
  logic [M0_W-1:0]     entry_m0        [ENTRIES];
  logic [USER_W-1:0]   entry_user      [ENTRIES];
  logic [SLOT_W-1:0]   entry_slot      [ENTRIES];
  logic [SYMBOL_W-1:0] entry_symbol    [ENTRIES];

  // The tags of the entry that the next response fills are held in their own
  // registers, so no entry mux stands ahead of the plan decode.
  logic [ENTRY_W-1:0] response_after;

  assign response_after = next_entry(response_entry);

  always_ff @(posedge clk) begin
    if (issue && alloc_entry == (response ? response_after : response_entry)) begin
      request_slot   <= issue_slot;
      request_symbol <= issue_symbol;
    end else if (response) begin
      request_slot   <= entry_slot[response_after];
      request_symbol <= entry_symbol[response_after];
    end
  end

  logic [ENTRY_W-1:0]     load_entry;
  logic                   load_candidate;
  logic                   load_skip;
  logic                   load_now;
  logic [GENERATOR_W-1:0] load_generator;

  // Only the low 14 bits of (14 n_s + l + 1) (2 N_ID + 1) reach c_init, since
  // the product is scaled by 2**17 and taken modulo 2**31. It is formed in the
  // cycle after the response from registered operands, and the entry counts
  // as returned from then on.
  logic                   product_due;
  logic [ENTRY_W-1:0]     product_entry;
  logic [8:0]             product_factor;
  logic [12:0]            product_n_id;

  always_ff @(posedge clk) begin
    if (rst) begin
      product_due <= 1'b0;
    end else begin
      product_due <= response;
    end
  end

  always_ff @(posedge clk) begin
    if (response) begin
      product_entry  <= response_entry;
      product_factor <= factor_next;
      product_n_id   <= desc_n_id[12:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int entry = 0; entry < ENTRIES; entry++) begin
        entry_returned[entry] <= 1'b0;
        entry_passed[entry]   <= 1'b0;
      end
    end else begin
      for (int entry = 0; entry < ENTRIES; entry++) begin
        if (issue && alloc_entry == ENTRY_W'(entry)) begin
          entry_returned[entry] <= 1'b0;
          entry_passed[entry]   <= 1'b0;
        end else begin
          if (product_due && product_entry == ENTRY_W'(entry)) begin
            entry_returned[entry] <= 1'b1;
          end
          if ((load_skip || load_now) && load_entry == ENTRY_W'(entry)) begin
            entry_passed[entry] <= 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (issue && alloc_entry == ENTRY_W'(entry)) begin
        entry_user[entry]   <= issue_user;
        entry_slot[entry]   <= issue_slot;
        entry_symbol[entry] <= issue_symbol;
      end
      if (response && response_entry == ENTRY_W'(entry)) begin
        entry_no_ref[entry]    <= plan_no_reference;
        entry_ptrs[entry]      <= plan_is_ptrs;
        entry_k4[entry]        <= desc_ptrs_spacing == 2'd2;
        entry_second[entry]    <= plan_is_dmrs && request_symbol != '0
                                  && mask_wide[request_symbol - 1'b1];
        entry_port[entry]      <= desc_port;
        entry_layers_m1[entry] <= desc_layers_m1;
        entry_n_id[entry]      <= desc_n_id;
        entry_n_scid[entry]    <= desc_n_scid;
        entry_m0[entry]        <= m0_next;
      end
      if (product_due && product_entry == ENTRY_W'(entry)) begin
        entry_product[entry] <= 14'(product_factor * {product_n_id, 1'b1});
      end
    end
  end

  assign head_set_up       = entry_count != '0 && entry_passed[head_entry];
  assign head_no_reference = entry_no_ref[head_entry];

  // --------------------------------------------------------------------------
  // c_init and loads
  // --------------------------------------------------------------------------

  // Groups are loaded in order, each into the generator after the one before,
  // once that generator has given up its previous group. A group without a
  // reference is passed over. An entry is given back only once passed, so a
  // free entry is never a candidate.
  assign load_candidate = entry_returned[load_entry] && !entry_passed[load_entry];
  assign load_skip      = load_candidate && entry_no_ref[load_entry];
  assign load_now       = load_candidate && !entry_no_ref[load_entry] && !owned[load_generator];

  always_ff @(posedge clk) begin
    if (rst) begin
      load_entry     <= '0;
      load_generator <= '0;
      owned          <= '0;
    end else begin
      if (load_skip || load_now) begin
        load_entry <= next_entry(load_entry);
      end
      if (load_now) begin
        load_generator <= load_generator + 1'b1;
      end
      for (int g = 0; g < GENERATORS; g++) begin
        if (load_now && load_generator == GENERATOR_W'(g)) begin
          owned[g] <= 1'b1;
        end else if (release_generator[g]) begin
          owned[g] <= 1'b0;
        end
      end
    end
  end

  always_comb begin
    for (int g = 0; g < GENERATORS; g++) begin
      load[g] = load_now && load_generator == GENERATOR_W'(g);
    end
  end

  assign c_init          = {entry_product[load_entry], entry_n_id[load_entry], entry_n_scid[load_entry]};
  assign distance        = 12'd800 + entry_m0[load_entry];
  assign load_ptrs       = entry_ptrs[load_entry];
  assign load_k4         = entry_k4[load_entry];
  assign load_second     = entry_second[load_entry];
  assign load_port       = entry_port[load_entry];
  assign load_layers_m1  = entry_layers_m1[load_entry];
  assign load_user       = entry_user[load_entry];
  assign load_slot_tag   = entry_slot[load_entry];
  assign load_symbol_tag = entry_symbol[load_entry];

endmodule
