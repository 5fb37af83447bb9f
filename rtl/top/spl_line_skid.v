// ============================================================================
// spl_line_skid.v
// Line input with registered ready and one skid entry
// ============================================================================

module spl_line_skid #(
  parameter WIDTH = 522
) (
  input              clk,
  input              rst_n,
  input              scan_en,

  input              in_valid,
  output             in_ready,
  input  [WIDTH-1:0] in_data,

  output             arriving,
  output             held,
  output [WIDTH-1:0] held_data,
  input              take
);

  reg ready;
  reg held_q;

  // Ready is the registered inverse of held, so a line can arrive only while
  // the skid entry is empty
  wire offer = held_q | arriving;
  wire park  = arriving & ~take;

  assign arriving = in_valid & ready;
  assign held     = held_q;
  assign in_ready = ready;

  spl_gated_reg #(
    .WIDTH (WIDTH)
  ) u_held (
    .clk     (clk),
    .enable  (park),
    .scan_en (scan_en),
    .d       (in_data),
    .q       (held_data)
  );

  always @(posedge clk) begin
    if (!rst_n) begin
      held_q <= 1'b0;
      ready  <= 1'b0;
    end else begin
      held_q <= offer & ~take;
      ready  <= ~(offer & ~take);
    end
  end

endmodule
