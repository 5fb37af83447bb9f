// ============================================================================
// spl_scan_tb.v
// Scan shift through every chain of a netlist
// ============================================================================

`timescale 1ns/1ps

module spl_scan_tb;

  // Chain table from the netlist trace: CHAINS, LONGEST, CHECKED, and the
  // length and inversion of every chain
  `include "scan_chains.vh"

  // --------------------------------------------------------------------------
  // Shift mode
  // --------------------------------------------------------------------------

  reg               core_clk  = 1'b0;
  reg               host_clk  = 1'b0;
  reg               rst_n     = 1'b1;
  reg               scan_en   = 1'b1;
  reg               test_mode = 1'b1;
  reg  [CHAINS-1:0] scan_in;
  wire [CHAINS-1:0] scan_out;

  `include "scan_dut.vh"

  // Both clocks at the 100 MHz shift rate
  always #5 core_clk = ~core_clk;
  always #5 host_clk = ~host_clk;

  // --------------------------------------------------------------------------
  // Pattern
  // --------------------------------------------------------------------------

  reg [63:0]       pattern = 64'h9e37_79b9_7f4a_7c15;
  reg [CHAINS-1:0] history [0:LONGEST+CHECKED];

  task next_pattern;
    begin
      pattern = pattern ^ (pattern << 13);
      pattern = pattern ^ (pattern >> 7);
      pattern = pattern ^ (pattern << 17);
    end
  endtask

  // --------------------------------------------------------------------------
  // Shift and compare
  // --------------------------------------------------------------------------

  // CHECKED pseudo-random bits go in, followed by zeros, so only the flops
  // that hold the pattern toggle and the run stays short. After edge k,
  // scan_out of a chain of length L holds the bit that was on scan_in before
  // edge k-L+1, inverted when L is odd.
  integer cycle;
  integer chain;
  integer compared [0:CHAINS-1];
  integer errors   [0:CHAINS-1];
  integer failed;
  reg     expected;

  initial begin
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      compared[chain] = 0;
      errors[chain]   = 0;
    end
    scan_in    = pattern[CHAINS-1:0];
    history[0] = scan_in;

    for (cycle = 1; cycle <= LONGEST + CHECKED; cycle = cycle + 1) begin
      @(negedge core_clk);
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        if (cycle >= length[chain] && cycle < length[chain] + CHECKED) begin
          expected = history[cycle - length[chain]][chain] ^ inverted[chain];
          compared[chain] = compared[chain] + 1;
          if (scan_out[chain] !== expected) begin
            errors[chain] = errors[chain] + 1;
            if (errors[chain] <= 3)
              $display("SCAN MISMATCH chain %0d cycle %0d scan_out %b expected %b",
                       chain, cycle, scan_out[chain], expected);
          end
        end
      end
      next_pattern;
      scan_in        = cycle < CHECKED ? pattern[CHAINS-1:0] : {CHAINS{1'b0}};
      history[cycle] = scan_in;
    end

    failed = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      $display("SCAN CHAIN %0d length %0d inverted %0d compared %0d errors %0d",
               chain, length[chain], inverted[chain], compared[chain], errors[chain]);
      if (errors[chain] != 0 || compared[chain] != CHECKED)
        failed = failed + 1;
    end
    if (failed == 0)
      $display("SCAN PASS");
    else
      $display("SCAN FAIL (%0d chains)", failed);
    $finish;
  end

endmodule
