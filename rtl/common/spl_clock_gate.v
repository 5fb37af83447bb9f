// ============================================================================
// spl_clock_gate.v
// Integrated clock gate wrapper
// ============================================================================

module spl_clock_gate (
  input  clk,
  input  enable,
  input  test_enable,
  output gated_clk
);

  reg enable_latch;

  // Latch open while the clock is low
  always @(*) begin
    if (!clk)
      enable_latch = enable | test_enable;
  end

  assign gated_clk = clk & enable_latch;

endmodule
