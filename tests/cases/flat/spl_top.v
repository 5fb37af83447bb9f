// ============================================================================
// spl_top.v
// Small top netlist for the flat timing cases
// ============================================================================

module spl_top (core_clk, din, dout);
  input core_clk;
  input din;
  output dout;
  wire link0;
  wire link1;
  wire link2;
  wire link3;

  spl_lane u_lane0 (.core_clk(core_clk), .d(din), .q(link0));
  spl_lane u_lane1 (.core_clk(core_clk), .d(link0), .q(link1));
  spl_lane u_lane2 (.core_clk(core_clk), .d(link1), .q(link2));
  spl_lane u_lane3 (.core_clk(core_clk), .d(link2), .q(link3));
  BUFx2_ASAP7_75t_R u_out (.A(link3), .Y(dout));
endmodule
