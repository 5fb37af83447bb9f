// ============================================================================
// spl_reset_pipe.v
// Local register stage of a synchronous reset
// ============================================================================

// Each copy is kept as its own instance so that synthesis does not merge the
// copies back into one register with a die-wide fan-out.
(* keep_hierarchy *)
module spl_reset_pipe (
  input  clk,
  input  rst_in_n,
  output rst_out_n
);

  reg stage;

  always @(posedge clk) begin
    stage <= rst_in_n;
  end

  assign rst_out_n = stage;

endmodule
