// ============================================================================
// scan_shift_tb.sv : shift test of every scan chain
// ============================================================================

// Both clocks run at the 10 ns shift period with scan_en and scan_mode high.
// Each chain gets its own pseudo-random stream. Every stage of a chain inverts
// (SDFH has QN only), so a chain of L flops returns its input L cycles later,
// inverted where L is odd. The chain lengths come as plusargs (+length0=691).

`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS  = 16;
  localparam int LONGEST = 4096;
  localparam int EXTRA   = 64;

  logic               clk = 1'b0;
  logic               ring_clk = 1'b0;
  logic [CHAINS-1:0]  scan_in = '0;
  wire  [CHAINS-1:0]  scan_out;

  int                 length [CHAINS];
  logic [31:0]        stream [CHAINS];
  bit                 sent [CHAINS][LONGEST + EXTRA];
  int                 errors [CHAINS];
  int                 cycles;
  int                 longest;
  int                 passed;
  int                 failed;

  tororo_cpt dut (
    .clk        (clk),
    .rst_n      (1'b1),
    .ring_clk   (ring_clk),
    .ring_rst_n (1'b1),
    .scan_en    (1'b1),
    .scan_mode  (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  always #5 clk = ~clk;
  always #5 ring_clk = ~ring_clk;

  // Chain lengths
  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain])) begin
        $fatal(1, "no length for chain %0d", chain);
      end
      if (length[chain] < 1 || length[chain] > LONGEST) begin
        $fatal(1, "chain %0d: length %0d out of range", chain, length[chain]);
      end
      if (length[chain] > longest) begin
        longest = length[chain];
      end
      stream[chain] = 32'h1 + 32'h9e37 * chain;
      errors[chain] = 0;
    end
  end

  // Stimulus and check, both on the falling edge
  initial begin
    #1;
    cycles = longest + EXTRA;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain]) begin
          automatic bit expected = sent[chain][cycle - length[chain]] ^ length[chain][0];
          if (scan_out[chain] !== expected) begin
            if (errors[chain] == 0) begin
              $display("chain %0d: scan_out %b at cycle %0d, expected %b", chain, scan_out[chain],
                       cycle, expected);
            end
            errors[chain]++;
          end
        end
        stream[chain] = {stream[chain][30:0], stream[chain][31] ^ stream[chain][21] ^ stream[chain][1] ^ stream[chain][0]};
        sent[chain][cycle] = stream[chain][0];
        scan_in[chain] = stream[chain][0];
      end
    end

    passed = 0;
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (errors[chain] == 0) begin
        passed++;
        $display("chain %0d: %0d flops, %0d bits checked, ok", chain, length[chain], cycles - length[chain]);
      end else begin
        failed++;
        $display("chain %0d: %0d flops, %0d of %0d bits wrong", chain, length[chain], errors[chain],
                 cycles - length[chain]);
      end
    end
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $error("scan shift failed on %0d chains", failed);
    end
    $finish;
  end

endmodule
