// ============================================================================
// spl_skew_port.v
// Skew report output register at the host pins
// ============================================================================

module spl_skew_port (
  input         clk,
  input         port_rst_n,
  input         scan_en,

  input         run,
  input         read_valid,
  input  [24:0] read_data,
  output        take,

  output        skew_valid,
  input         skew_ready,
  output [63:0] skew_data
);

  reg         valid_q;
  reg  [24:0] data_q;
  wire        gated_clk;

  // skew_ready reaches only this gate enable, the valid logic and the take
  // count, so a ready high at an edge both takes and refills the register
  wire load = run & read_valid & (~valid_q | skew_ready);

  always @(posedge clk) begin
    if (!port_rst_n) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= run & (read_valid | (valid_q & ~skew_ready));
    end
  end

  spl_clock_gate u_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  always @(posedge gated_clk) begin
    data_q <= read_data;
  end

  assign take       = valid_q & skew_ready;
  assign skew_valid = valid_q;
  assign skew_data  = {32'b0, data_q[24:9], 7'b0, data_q[8:0]};

endmodule
