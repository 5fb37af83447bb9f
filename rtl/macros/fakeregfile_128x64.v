// ============================================================================
// fakeregfile_128x64.v
// Behavioural model of the fakeregfile_128x64 macro
// ============================================================================

module fakeregfile_128x64 (
  output reg [64-1:0] rdata_out,
  input      [7-1:0] raddr_in,
  input      [7-1:0] waddr_in,
  input      [64-1:0] wdata_in,
  input      [64-1:0] wmask_in,
  input               wen_in,
  input               ren_in,
  input               rclk,
  input               wclk
);

  reg [64-1:0] mem [0:128-1];

  // Read port
  always @(posedge rclk) begin
    if (ren_in)
      rdata_out <= mem[raddr_in];
    else
      rdata_out <= {64{1'bx}};
  end

  // Masked write port; a read at the same edge returns the old word
  always @(posedge wclk) begin
    if (wen_in)
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
  end

endmodule
