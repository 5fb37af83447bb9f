// ============================================================================
// spl_lane.v
// Small lane netlist for the flat timing fault case
// ============================================================================

module spl_lane (core_clk, d, q);
  input core_clk;
  input d;
  output q;
  wire held;

  DFFHQNx1_ASAP7_75t_R u_flop (.CLK(core_clk), .D(d), .QN(held));
  INVx1_ASAP7_75t_R u_out (.A(held), .Y(q));
endmodule
