// ============================================================================
// spl_ram_128x64.v
// Single-port 128x64 SRAM wrapper
// ============================================================================

module spl_ram_128x64 (
  input              clk,
  input              ce,
  input              we,
  input  [7-1:0]    addr,
  input  [64-1:0]    wdata,
  output [64-1:0]    rdata
);

  fakeram7_128x64 u_macro (
    .rd_out  (rdata),
    .addr_in (addr),
    .we_in   (we),
    .wd_in   (wdata),
    .clk     (clk),
    .ce_in   (ce)
  );

endmodule
