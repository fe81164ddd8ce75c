// ============================================================================
// tororo_xcheck_tb.sv : unknown outputs after reset, four-state
// ============================================================================

// The top-level testbench runs unchanged inside this module and drives the
// design, so every one of its runs can be judged here.
module tororo_xcheck_tb;

  tororo_cpt_tb bench ();

  // Three synchronizer stages, port_rst, then the output register
  localparam int RESET_EDGES   = 5;
  localparam int MESSAGE_LIMIT = 20;

  int  unknowns     = 0;
  int  core_judged  = 0;
  int  ring_judged  = 0;
  int  core_low     = 0;
  int  ring_low     = 0;
  bit  core_armed   = 1'b0;
  bit  ring_armed   = 1'b0;

  function automatic void report(string name, string value);
    unknowns++;
    if (unknowns <= MESSAGE_LIMIT)
      $error("XCHECK %s is 'b%s at %.3f ns", name, value, $realtime);
  endfunction

  // ==========================================================================
  // Reset has acted
  // ==========================================================================

  // A domain is judged from the falling edge after its reset pin has been low
  // at RESET_EDGES rising edges of its own clock, and from then on to the end
  // of the run, through later resets of either domain.

  always @(posedge bench.clk) begin
    core_low = (bench.rst_n === 1'b0) ? core_low + 1 : 0;
    if (core_low >= RESET_EDGES)
      core_armed = 1'b1;
  end

  always @(posedge bench.ring_clk) begin
    ring_low = (bench.ring_rst_n === 1'b0) ? ring_low + 1 : 0;
    if (ring_low >= RESET_EDGES)
      ring_armed = 1'b1;
  end

  // ==========================================================================
  // Core outputs
  // ==========================================================================

  always @(negedge bench.clk) begin
    if (core_armed) begin
      core_judged++;
      if ($isunknown(bench.pilot_tready))
        report("pilot_tready", $sformatf("%b", bench.pilot_tready));
      if ($isunknown(bench.slot_tready))
        report("slot_tready", $sformatf("%b", bench.slot_tready));
      if ($isunknown(bench.comb_tvalid))
        report("comb_tvalid", $sformatf("%b", bench.comb_tvalid));
      if ($isunknown(bench.scan_out))
        report("scan_out", $sformatf("%b", bench.scan_out));

      // Tags and data while valid
      if (bench.comb_tvalid === 1'b1) begin
        if ($isunknown(bench.comb_tlast))
          report("comb_tlast", $sformatf("%b", bench.comb_tlast));
        if ($isunknown(bench.comb_user))
          report("comb_user", $sformatf("%b", bench.comb_user));
        if ($isunknown(bench.comb_layer))
          report("comb_layer", $sformatf("%b", bench.comb_layer));
        if ($isunknown(bench.comb_symbol))
          report("comb_symbol", $sformatf("%b", bench.comb_symbol));
        if ($isunknown(bench.comb_tdata))
          report("comb_tdata", $sformatf("%b", bench.comb_tdata));
      end
    end
  end

  // ==========================================================================
  // Ring outputs
  // ==========================================================================

  always @(negedge bench.ring_clk) begin
    if (ring_armed) begin
      ring_judged++;
      if ($isunknown(bench.ring_out_valid))
        report("ring_out_valid", $sformatf("%b", bench.ring_out_valid));
      if (bench.ring_out_valid === 1'b1 && $isunknown(bench.ring_out_data))
        report("ring_out_data", $sformatf("%b", bench.ring_out_data));
    end
  end

  // ==========================================================================
  // Verdict
  // ==========================================================================

  // A domain that was never judged fails, because its reset never acted.
  final begin
    if (unknowns == 0 && core_judged > 0 && ring_judged > 0)
      $display("XCHECK PASS: %0d clk and %0d ring_clk cycles judged", core_judged, ring_judged);
    else
      $display("XCHECK FAIL: %0d unknown values, %0d clk and %0d ring_clk cycles judged",
               unknowns, core_judged, ring_judged);
  end

endmodule
