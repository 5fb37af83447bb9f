// ============================================================================
// spl_scan_case.v
// A four-flop scan chain whose scan-out path shares a buffer with logic
// ============================================================================

// Stitched order f0 -> f1 -> f2 -> f3. The last flop's output reaches the
// scan-out port's buffer through the repair buffer b_share, which also
// feeds pin B of the XNOR that drives y. Placed by check_scan_order.tcl
// so that the reorder makes f1 the last flop of the chain.
module spl_scan_case (input clk, input a, input scan_en, input [0:0] scan_in,
                      output [0:0] scan_out, output y);

  wire clk_leaf, q0, q1, q2, q3, shared, port_in;

  BUFx2_ASAP7_75t_R clk_buf (.A(clk), .Y(clk_leaf));
  SDFHx1_ASAP7_75t_R f0 (.CLK(clk_leaf), .D(a), .SE(scan_en), .SI(scan_in[0]), .QN(q0));
  SDFHx1_ASAP7_75t_R f1 (.CLK(clk_leaf), .D(a), .SE(scan_en), .SI(q0), .QN(q1));
  SDFHx1_ASAP7_75t_R f2 (.CLK(clk_leaf), .D(a), .SE(scan_en), .SI(q1), .QN(q2));
  SDFHx1_ASAP7_75t_R f3 (.CLK(clk_leaf), .D(a), .SE(scan_en), .SI(q2), .QN(q3));
  BUFx2_ASAP7_75t_R b_share (.A(q3), .Y(shared));
  BUFx2_ASAP7_75t_R b_port (.A(shared), .Y(scan_out[0]));
  XNOR2x2_ASAP7_75t_R x (.A(a), .B(shared), .Y(y));
endmodule
