// ============================================================================
// spl_top_unreset.v
// Top with an unreset ready register
// ============================================================================

module spl_top (
  input          core_clk,
  input          core_rst_n,
  input          host_clk,
  input          host_rst_n,
  input          rec_valid,
  output         rec_ready,
  input  [511:0] rec_data,
  input  [3:0]   rec_keep,
  input          rec_cfg,
  output         line_valid,
  input          line_ready,
  output [511:0] line_data,
  output [7:0]   line_bucket,
  output [1:0]   line_lane,
  output [1:0]   line_fill,
  output         skew_valid,
  input          skew_ready,
  output [63:0]  skew_data,
  input          scan_en,
  input          test_mode,
  input  [40:0]  scan_in,
  output [40:0]  scan_out
);

  reg ready_reg;
  reg line_valid_reg;
  reg skew_valid_reg;

  // The ready register follows the keep bits and is never cleared
  always @(posedge core_clk) begin
    ready_reg <= rec_keep[0];
  end

  always @(posedge core_clk) begin
    if (!core_rst_n)
      line_valid_reg <= 1'b0;
    else
      line_valid_reg <= line_valid_reg & ~line_ready;
  end

  always @(posedge host_clk) begin
    if (!host_rst_n)
      skew_valid_reg <= 1'b0;
    else
      skew_valid_reg <= skew_valid_reg & ~skew_ready;
  end

  assign rec_ready   = ready_reg;
  assign line_valid  = line_valid_reg;
  assign line_data   = {512{1'b0}};
  assign line_bucket = 8'd0;
  assign line_lane   = 2'd0;
  assign line_fill   = 2'd0;
  assign skew_valid  = skew_valid_reg;
  assign skew_data   = 64'd0;
  assign scan_out    = {41{1'b0}};

endmodule
