// ============================================================================
// spl_splitter_bank.v
// Clock-gated splitter flops of one tree level
// ============================================================================

module spl_splitter_bank #(
  parameter NODES = 1
) (
  input                   clk,
  input                   scan_en,
  input                   write,
  input  [3:0]            node,
  input  [63:0]           value,
  output [64*NODES-1:0]   splitters
);

  genvar j;

  generate
    for (j = 0; j < NODES; j = j + 1) begin : g_node
      wire       gated_clk;
      reg [63:0] splitter;

      spl_clock_gate u_gate (
        .clk         (clk),
        .enable      (write & (node == j)),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
      );

      always @(posedge gated_clk) begin
        splitter <= value;
      end

      assign splitters[64*j +: 64] = splitter;
    end
  endgenerate

endmodule
