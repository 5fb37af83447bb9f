// ============================================================================
// spl_internal_tb.sv
// Top bench runs that set state inside the design
// ============================================================================

module spl_internal_tb;

  spl_tb bench ();

  // ==========================================================================
  // Handshake levels at power-up
  // ==========================================================================

  // core_req and host_ack have no reset. +handshake=RA starts them at
  // core_req R and host_ack A, and the handshake must bring any pair home.
  bit [1:0] levels = 2'b00;

  initial begin
    if ($value$plusargs("handshake=%b", levels)) begin
      force bench.dut.u_skew.u_fifo.core_req = levels[1];
      force bench.dut.u_skew.u_fifo.host_ack = levels[0];
      #0.1;
      release bench.dut.u_skew.u_fifo.core_req;
      release bench.dut.u_skew.u_fifo.host_ack;
      $display("INFO core_req %0b and host_ack %0b at power-up", levels[1], levels[0]);
    end
  end

  // ==========================================================================
  // Bucket count preload
  // ==========================================================================

  // The count field of one bucket is written into its half of the state row,
  // with fill and row kept, while the lane is idle
`define SPL_PRELOAD(LANE) \
    begin \
      word = bench.dut.LANE.u_store.u_state.u_state_rf.u_macro.mem[row]; \
      word[32 * half +: 22] = bench.preload_count; \
      bench.dut.LANE.u_store.u_state.u_state_rf.u_macro.mem[row] = word; \
    end

  always @(negedge bench.core_clk) begin
    bit [63:0] word;
    int        row;
    int        half;

    if (bench.preload_served != bench.preload_asked) begin
      row  = bench.preload_bucket / 2;
      half = bench.preload_bucket % 2;
      case (bench.preload_lane)
        0:       `SPL_PRELOAD(u_lane0)
        1:       `SPL_PRELOAD(u_lane1)
        2:       `SPL_PRELOAD(u_lane2)
        default: `SPL_PRELOAD(u_lane3)
      endcase
      $display("INFO lane %0d bucket %0d count set to %h", bench.preload_lane,
               bench.preload_bucket, bench.preload_count);
      bench.preload_served = bench.preload_asked;
    end
  end

`undef SPL_PRELOAD

endmodule
