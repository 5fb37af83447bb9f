// ============================================================================
// spl_compare_exchange.v
// One compare-exchange unit of the bitonic sorter
// ============================================================================

module spl_compare_exchange (
  input  [63:0] lower,
  input  [63:0] upper,
  input         descending,
  input         exchange,
  output        swap,
  output [63:0] lower_out,
  output [63:0] upper_out
);

  // Equal keys may be swapped in a descending pair, which changes nothing
  assign swap = (lower > upper) ^ descending;

  assign lower_out = exchange ? upper : lower;
  assign upper_out = exchange ? lower : upper;

endmodule
