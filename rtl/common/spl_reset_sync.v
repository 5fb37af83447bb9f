// ============================================================================
// spl_reset_sync.v
// Three-flop reset synchronizer with test bypass
// ============================================================================

module spl_reset_sync (
  input  clk,
  input  rst_in_n,
  input  test_mode,
  output port_rst_n,
  output rst_n
);

  reg stage1;
  reg stage2;
  reg stage3;

  // The reset enters as data, because no ASAP7 scan flop has an asynchronous
  // clear, so assertion and release both take effect through the chain
  always @(posedge clk) begin
    stage1 <= rst_in_n;
    stage2 <= stage1;
    stage3 <= stage2;
  end

  // Port registers clear one cycle before the logic behind them, and leave
  // reset one cycle earlier as well
  assign port_rst_n = test_mode ? rst_in_n : stage2;
  assign rst_n      = test_mode ? rst_in_n : stage3;

endmodule
