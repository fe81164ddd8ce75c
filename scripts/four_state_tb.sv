// ============================================================================
// four_state_tb.sv : handshake outputs known after reset
// ============================================================================

// Every flop of the netlist starts unknown. Both resets are applied as at
// power-up, with the inputs idle. From the end of the minimum reset length on,
// each handshake output must be 0 or 1 at every falling edge of its clock.
// +no_reset keeps both resets high, which the check must catch.

`timescale 1ps / 1ps

module four_state_tb;

  localparam int RING_PERIOD     = 10000;
  localparam int RESET_CYCLES    = 8;
  localparam int RELEASE_GAP     = 3;
  localparam int RUN_CYCLES      = 100;
  localparam int CORE_SETTLE     = 8;
  localparam int OUTPUTS         = 4;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic core_checked = 1'b0;
  logic ring_checked = 1'b0;

  wire  pilot_tready;
  wire  slot_tready;
  wire  comb_tvalid;
  wire  ring_out_valid;

  string names [OUTPUTS] = '{"pilot_tready", "slot_tready", "comb_tvalid", "ring_out_valid"};
  int    unknown [OUTPUTS];
  int    first_high [OUTPUTS];
  int    core_cycle = 0;
  int    passed;
  int    failed;

  tororo_cpt dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .pilot_tvalid   (1'b0),
    .pilot_tready   (pilot_tready),
    .pilot_tlast    (1'b0),
    .pilot_tdata    (64'd0),
    .pilot_tkeep    (8'd0),
    .pilot_user     (8'd0),
    .pilot_symbol   (4'd0),
    .pilot_slot     (5'd0),
    .slot_tvalid    (1'b0),
    .slot_tready    (slot_tready),
    .slot_tlast     (1'b0),
    .slot_tdata     (64'd0),
    .slot_user      (8'd0),
    .slot_layer     (4'd0),
    .slot_symbol    (4'd0),
    .comb_tvalid    (comb_tvalid),
    .comb_tready    (1'b1),
    .comb_tlast     (),
    .comb_tdata     (),
    .comb_user      (),
    .comb_layer     (),
    .comb_symbol    (),
    .symbol_strobe  (1'b0),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_node_id   (2'd0),
    .ring_in_valid  (1'b0),
    .ring_in_data   (16'd0),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (),
    .scan_en        (1'b0),
    .scan_mode      (1'b0),
    .scan_in        (16'd0),
    .scan_out       ()
  );

  // Clocks, 889 ps and 10 ns
  always begin
    #444 clk = 1'b1;
    #445 clk = 1'b0;
  end
  always #(RING_PERIOD / 2) ring_clk = ~ring_clk;

  initial begin
    for (int output_index = 0; output_index < OUTPUTS; output_index++) begin
      unknown[output_index] = 0;
      first_high[output_index] = -1;
    end
  end

  // Core handshakes
  always @(negedge clk) begin
    core_cycle++;
    if (core_cycle > CORE_SETTLE) begin
      core_checked <= 1'b1;
    end
    if (core_checked) begin
      check(0, pilot_tready);
      check(1, slot_tready);
      check(2, comb_tvalid);
    end
  end

  // Ring handshake
  always @(negedge ring_clk) begin
    if (ring_checked) begin
      check(3, ring_out_valid);
    end
  end

  task automatic check(input int output_index, input logic value);
    if ($isunknown(value)) begin
      if (unknown[output_index] == 0) begin
        $display("%s unknown at %0t ps", names[output_index], $time);
      end
      unknown[output_index]++;
    end else if (value && first_high[output_index] < 0) begin
      first_high[output_index] = $time;
    end
  endtask

  // Power-up sequence: ring_rst_n rises first, rst_n some ring periods later
  initial begin
    if ($test$plusargs("no_reset")) begin
      rst_n = 1'b1;
      ring_rst_n = 1'b1;
    end
    repeat (RESET_CYCLES) @(negedge ring_clk);
    ring_checked = 1'b1;
    ring_rst_n = 1'b1;
    repeat (RELEASE_GAP) @(negedge ring_clk);
    rst_n = 1'b1;
    repeat (RUN_CYCLES) @(negedge ring_clk);

    passed = 0;
    failed = 0;
    for (int output_index = 0; output_index < OUTPUTS; output_index++) begin
      if (unknown[output_index] == 0) begin
        passed++;
        if (first_high[output_index] >= 0) begin
          $display("%s: known throughout, first high at %0d ps", names[output_index], first_high[output_index]);
        end else begin
          $display("%s: known throughout, low", names[output_index]);
        end
      end else begin
        failed++;
        $display("%s: unknown at %0d checked edges", names[output_index], unknown[output_index]);
      end
    end
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $error("%0d handshake outputs unknown after reset", failed);
    end
    $finish;
  end

endmodule
