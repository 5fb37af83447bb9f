// ============================================================================
// spl_rf_64x64.v
// Two-port 64x64 register file wrapper
// ============================================================================

module spl_rf_64x64 (
  input              clk,
  input              ren,
  input  [6-1:0]    raddr,
  output [64-1:0]    rdata,
  input              wen,
  input  [6-1:0]    waddr,
  input  [64-1:0]    wdata,
  input  [64-1:0]    wmask
);

  fakeregfile_64x64 u_macro (
    .rdata_out (rdata),
    .raddr_in  (raddr),
    .waddr_in  (waddr),
    .wdata_in  (wdata),
    .wmask_in  (wmask),
    .wen_in    (wen),
    .ren_in    (ren),
    .rclk      (clk),
    .wclk      (clk)
  );

endmodule
