// ============================================================================
// spl_lane_line_out.v
// Three-entry lane line output buffer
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
  output         taken,

  output reg     line_valid,
  input          line_ready,
  output [511:0] line_data,
  output [7:0]   line_bucket,
  output [1:0]   line_fill,

  output         empty
);

  // Entries fill in order: output register, then first and second skid
  reg first_valid;
  reg second_valid;

  wire take = line_valid & line_ready;

  assign accept = assembled_valid & (~second_valid | take);
  assign taken  = take;
  assign empty  = ~line_valid & ~first_valid;

  wire load_out    = (~line_valid | take) & (first_valid | accept);
  wire load_first  = take ? (first_valid & (second_valid | accept))
                          : (~first_valid & line_valid & accept);
  wire load_second = accept & (take ? second_valid : (first_valid & ~second_valid));

  always @(posedge clk) begin
    if (!rst_n) begin
      line_valid   <= 1'b0;
      first_valid  <= 1'b0;
      second_valid <= 1'b0;
    end else if (take) begin
      line_valid   <= first_valid | accept;
      first_valid  <= second_valid | (first_valid & accept);
      second_valid <= second_valid & accept;
    end else begin
      line_valid   <= line_valid | accept;
      first_valid  <= first_valid | (line_valid & accept);
      second_valid <= second_valid | (first_valid & accept);
    end
  end

  wire [521:0] assembled_line = {assembled_fill, assembled_bucket, assembled_data};

  // --------------------------------------------------------------------------
  // Second skid entry
  // --------------------------------------------------------------------------

  wire        second_clk;
  reg [521:0] second_line;

  spl_clock_gate u_second_gate (
    .clk         (clk),
    .enable      (load_second),
    .test_enable (scan_en),
    .gated_clk   (second_clk)
  );

  always @(posedge second_clk) begin
    second_line <= assembled_line;
  end

  // --------------------------------------------------------------------------
  // First skid entry
  // --------------------------------------------------------------------------

  wire        first_clk;
  reg [521:0] first_line;

  spl_clock_gate u_first_gate (
    .clk         (clk),
    .enable      (load_first),
    .test_enable (scan_en),
    .gated_clk   (first_clk)
  );

  always @(posedge first_clk) begin
    first_line <= second_valid ? second_line : assembled_line;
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
    out_line <= first_valid ? first_line : assembled_line;
  end

  assign line_data   = out_line[511:0];
  assign line_bucket = out_line[519:512];
  assign line_fill   = out_line[521:520];

endmodule
