// ============================================================================
// spl_lane_line_out.v
// Two-entry lane line output buffer
// ============================================================================

module spl_lane_line_out (
  input          clk,
  input          rst_n,
  input          scan_en,

  input          assembled_valid,
  input  [511:0] assembled_data,
  input  [7:0]   assembled_bucket,
  input  [1:0]   assembled_fill,
  output         accept,
  output         room,

  output reg     line_valid,
  input          line_ready,
  output [511:0] line_data,
  output [7:0]   line_bucket,
  output [1:0]   line_fill,

  output         empty
);

  reg skid_valid;

  wire take      = line_valid & line_ready;
  wire full      = line_valid & skid_valid;
  wire load_out  = (~line_valid | take) & (skid_valid | accept);
  wire load_skid = accept & line_valid & ~(skid_valid ^ take);
  wire out_next  = (line_valid & ~take) | skid_valid | accept;
  wire skid_next = skid_valid ? (~take | accept) : (line_valid & ~take & accept);

  assign accept = assembled_valid & (~full | take);
  assign room   = ~(out_next & skid_next);
  assign empty  = ~line_valid & ~skid_valid;

  always @(posedge clk) begin
    if (!rst_n) begin
      line_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      line_valid <= out_next;
      skid_valid <= skid_next;
    end
  end

  wire [521:0] assembled_line = {assembled_fill, assembled_bucket, assembled_data};

  // --------------------------------------------------------------------------
  // Skid entry
  // --------------------------------------------------------------------------

  wire        skid_clk;
  reg [521:0] skid_line;

  spl_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (load_skid),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always @(posedge skid_clk) begin
    skid_line <= assembled_line;
  end

  // --------------------------------------------------------------------------
  // Output register
  // --------------------------------------------------------------------------

  wire        out_clk;
  reg [521:0] out_line;

  spl_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (load_out),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always @(posedge out_clk) begin
    out_line <= skid_valid ? skid_line : assembled_line;
  end

  assign line_data   = out_line[511:0];
  assign line_bucket = out_line[519:512];
  assign line_fill   = out_line[521:520];

endmodule
