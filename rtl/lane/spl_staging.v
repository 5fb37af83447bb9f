// ============================================================================
// spl_staging.v
// Four single-port staging SRAMs
// ============================================================================

module spl_staging (
  input          clk,

  input  [3:0]   write_enable,
  input  [7:0]   write_row,
  input  [127:0] write_data,

  input  [3:0]   read_enable,
  input  [7:0]   read_row,
  output [511:0] read_data
);

  // The pipeline write owns a bank in its cycle, and the drain never asks
  // for that bank, so the read enable needs no masking here
  spl_ram_256x128 u_bank0 (
    .clk   (clk),
    .ce    (write_enable[0] | read_enable[0]),
    .we    (write_enable[0]),
    .addr  (write_enable[0] ? write_row : read_row),
    .wdata (write_data),
    .rdata (read_data[127:0])
  );

  spl_ram_256x128 u_bank1 (
    .clk   (clk),
    .ce    (write_enable[1] | read_enable[1]),
    .we    (write_enable[1]),
    .addr  (write_enable[1] ? write_row : read_row),
    .wdata (write_data),
    .rdata (read_data[255:128])
  );

  spl_ram_256x128 u_bank2 (
    .clk   (clk),
    .ce    (write_enable[2] | read_enable[2]),
    .we    (write_enable[2]),
    .addr  (write_enable[2] ? write_row : read_row),
    .wdata (write_data),
    .rdata (read_data[383:256])
  );

  spl_ram_256x128 u_bank3 (
    .clk   (clk),
    .ce    (write_enable[3] | read_enable[3]),
    .we    (write_enable[3]),
    .addr  (write_enable[3] ? write_row : read_row),
    .wdata (write_data),
    .rdata (read_data[511:384])
  );

endmodule
