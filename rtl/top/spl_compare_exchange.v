// ============================================================================
// spl_compare_exchange.v
// One compare-exchange unit of the bitonic sorter
// ============================================================================

module spl_compare_exchange (
  input         clk,
  input         compare,
  input         resolve,
  input  [63:0] lower,
  input  [63:0] upper,
  input         descending,
  output [63:0] lower_out,
  output [63:0] upper_out
);

  // The compare is split over two cycles at bit 32 to keep the 64-bit carry
  // chain out of one cycle.
  reg high_greater;
  reg high_equal;
  reg low_greater;
  reg exchange;

  always @(posedge clk) begin
    if (compare) begin
      high_greater <= (lower[63:32] > upper[63:32]);
      high_equal   <= (lower[63:32] == upper[63:32]);
      low_greater  <= (lower[31:0] > upper[31:0]);
    end
  end

  // Equal keys may be swapped in a descending pair, which changes nothing
  always @(posedge clk) begin
    if (resolve)
      exchange <= (high_greater | (high_equal & low_greater)) ^ descending;
  end

  assign lower_out = exchange ? upper : lower;
  assign upper_out = exchange ? lower : upper;

endmodule
