// ============================================================================
// slvt_heavy.v
// Netlist with too many SLVT cells
// ============================================================================

module slvt_stage (a, y);
  input a;
  output y;
  wire n1;

  BUFx2_ASAP7_75t_SL u_first (.A(a), .Y(n1));
  INVx1_ASAP7_75t_SL u_second (.A(n1), .Y(y));
endmodule

module slvt_heavy (clk, d, q);
  input clk;
  input d;
  output q;
  wire n1;
  wire n2;

  TAPCELL_ASAP7_75t_R tap_0 ();
  DFFHQNx1_ASAP7_75t_R \u_state/q_reg  (.CLK(clk), .D(d), .QN(n1));
  slvt_stage u_stage_a (.a(n1), .y(n2));
  slvt_stage u_stage_b (.a(n2), .y(q));
  fakeram_256x128 u_ram ();
endmodule
