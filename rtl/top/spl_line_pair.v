// ============================================================================
// spl_line_pair.v
// Round-robin line arbiter for two lanes
// ============================================================================

module spl_line_pair #(
  parameter PAIR = 0
) (
  input          clk,
  input          rst_n,
  input          scan_en,

  input          even_valid,
  output         even_ready,
  input  [511:0] even_data,
  input  [7:0]   even_bucket,
  input  [1:0]   even_fill,

  input          odd_valid,
  output         odd_ready,
  input  [511:0] odd_data,
  input  [7:0]   odd_bucket,
  input  [1:0]   odd_fill,

  output         out_valid,
  input          out_ready,
  output [511:0] out_data,
  output [7:0]   out_bucket,
  output [1:0]   out_lane,
  output [1:0]   out_fill
);

  localparam LINE_BITS = 522;

  wire                 even_arriving;
  wire                 even_held;
  wire [LINE_BITS-1:0] even_line;
  wire [LINE_BITS-1:0] even_held_line;
  wire                 even_take;

  wire                 odd_arriving;
  wire                 odd_held;
  wire [LINE_BITS-1:0] odd_line;
  wire [LINE_BITS-1:0] odd_held_line;
  wire                 odd_take;

  assign even_line = {even_fill, even_bucket, even_data};
  assign odd_line  = {odd_fill, odd_bucket, odd_data};

  // Input skids
  spl_line_skid #(
    .WIDTH (LINE_BITS)
  ) u_even (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .in_valid    (even_valid),
    .in_ready    (even_ready),
    .in_data     (even_line),
    .arriving    (even_arriving),
    .held        (even_held),
    .held_data   (even_held_line),
    .take        (even_take)
  );

  spl_line_skid #(
    .WIDTH (LINE_BITS)
  ) u_odd (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .in_valid    (odd_valid),
    .in_ready    (odd_ready),
    .in_data     (odd_line),
    .arriving    (odd_arriving),
    .held        (odd_held),
    .held_data   (odd_held_line),
    .take        (odd_take)
  );

  // Registered grant
  // The output register takes only the lane named by sel_odd, so the wide
  // select is a flop and never waits for a lane valid. A line from the other
  // lane parks in its skid and is taken next, which costs one idle cycle on a
  // change of lane but keeps the round robin between two waiting lines.
  reg  sel_odd;
  reg  out_held;

  wire even_offer = even_held | even_arriving;
  wire odd_offer  = odd_held | odd_arriving;
  wire free       = ~out_held | out_ready;
  wire load       = free & (sel_odd ? odd_offer : even_offer);

  assign even_take = load & ~sel_odd;
  assign odd_take  = load & sel_odd;

  wire even_wait = even_offer & ~even_take;
  wire odd_wait  = odd_offer & ~odd_take;

  always @(posedge clk) begin
    if (!rst_n) begin
      out_held <= 1'b0;
      sel_odd  <= 1'b0;
    end else begin
      out_held <= load | (out_held & ~out_ready);
      if (even_wait & odd_wait)
        sel_odd <= sel_odd ^ load;
      else if (even_wait | odd_wait)
        sel_odd <= odd_wait;
    end
  end

  // Output register
  wire [LINE_BITS-1:0] next_line = ({LINE_BITS{~sel_odd & even_held}}  & even_held_line) |
                                   ({LINE_BITS{~sel_odd & ~even_held}} & even_line)      |
                                   ({LINE_BITS{sel_odd & odd_held}}    & odd_held_line)  |
                                   ({LINE_BITS{sel_odd & ~odd_held}}   & odd_line);
  wire [LINE_BITS:0]   out_line_n;
  wire [LINE_BITS:0]   out_line = ~out_line_n;

  // The register holds the line inverted. The flops of the library have
  // only an inverted output, so the line then leaves them with no inverter.
  spl_gated_reg #(
    .WIDTH (LINE_BITS + 1)
  ) u_out (
    .clk     (clk),
    .enable  (load),
    .scan_en (scan_en),
    .d       (~{sel_odd, next_line}),
    .q       (out_line_n)
  );

  assign out_valid  = out_held;
  assign out_data   = out_line[511:0];
  assign out_bucket = out_line[519:512];
  assign out_fill   = out_line[521:520];
  assign out_lane   = {PAIR[0], out_line[522]};

endmodule
