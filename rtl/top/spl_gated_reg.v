// ============================================================================
// spl_gated_reg.v
// Wide register behind one clock gate
// ============================================================================

module spl_gated_reg #(
  parameter WIDTH = 522
) (
  input              clk,
  input              enable,
  input              scan_en,
  input  [WIDTH-1:0] d,
  output [WIDTH-1:0] q
);

  wire             gated_clk;
  reg  [WIDTH-1:0] bits;

  spl_clock_gate u_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  always @(posedge gated_clk) begin
    bits <= d;
  end

  assign q = bits;

endmodule
