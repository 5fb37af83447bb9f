// ============================================================================
// spl_lane.v
// Small lane netlist for the flat timing cases
// ============================================================================

module spl_lane (core_clk, d, q);
  input core_clk;
  input d;
  output q;
  wire staged;
  wire held;

  DFFHQNx1_ASAP7_75t_R u_first (.CLK(core_clk), .D(d), .QN(staged));
  DFFHQNx1_ASAP7_75t_R u_flop (.CLK(core_clk), .D(staged), .QN(held));
  INVx1_ASAP7_75t_R u_out (.A(held), .Y(q));
endmodule
