// ============================================================================
// spl_ram_256x64.v
// Single-port 256x64 SRAM wrapper
// ============================================================================

module spl_ram_256x64 (
  input              clk,
  input              ce,
  input              we,
  input  [8-1:0]    addr,
  input  [64-1:0]    wdata,
  output [64-1:0]    rdata
);

  fakeram_256x64 u_macro (
    .rd_out  (rdata),
    .addr_in (addr),
    .we_in   (we),
    .wd_in   (wdata),
    .clk     (clk),
    .ce_in   (ce)
  );

endmodule
