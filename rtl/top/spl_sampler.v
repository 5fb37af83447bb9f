// ============================================================================
// spl_sampler.v
// Reservoir sampling generator for one reservoir
// ============================================================================

module spl_sampler #(
  parameter [31:0] STREAM = 32'h9E3779B9
) (
  input             clk,
  input             rst_n,
  input             scan_en,
  input             prime,
  input             start,
  input      [31:0] seed,
  input             key_valid,
  output reg        write_valid,
  output reg [7:0]  write_slot,
  output reg [8:0]  fill,
  output            pending
);

  // --------------------------------------------------------------------------
  // Fill
  // --------------------------------------------------------------------------

  // The fill is the count while the count is below 256, so it also gives the
  // direct slot. The full count is kept only by the generator below.
  wire take = key_valid & ~start;

  always @(posedge clk) begin
    if (!rst_n | start)
      fill <= 9'd0;
    else if (take & ~fill[8])
      fill <= fill + 9'd1;
  end

  // --------------------------------------------------------------------------
  // Generator, three keys ahead
  // --------------------------------------------------------------------------

  // The count and the generator do not depend on the keys, so the product of
  // a key is formed before the key arrives. The generator and the three
  // product stages advance with every key taken, and also while they are
  // fewer than three keys ahead. The prime pulse comes with the decode of
  // SAMPLE_START, and the flush that follows gives at least three idle
  // cycles before the first key of the pass, so the stages are full before
  // any key needs them.
  reg  [23:0] count;
  reg  [31:0] state;
  reg  [1:0]  lead;
  wire [31:0] seeded     = seed ^ STREAM;
  wire [31:0] shift_13   = state ^ (state << 13);
  wire [31:0] shift_17   = shift_13 ^ (shift_13 >> 17);
  wire [31:0] next_state = shift_17 ^ (shift_17 << 5);
  wire        saturated  = (count == 24'hFFFFFF);
  wire [23:0] count_next = saturated ? count : count + 24'd1;
  wire        advance    = take | (lead != 2'd3);

  always @(posedge clk) begin
    if (!rst_n) begin
      count <= 24'd0;
      state <= STREAM;
      lead  <= 2'd0;
    end else if (prime) begin
      count <= 24'd0;
      state <= (seeded == 32'd0) ? STREAM : seeded;
      lead  <= 2'd0;
    end else if (advance) begin
      count <= count_next;
      state <= next_state;
      if (~take)
        lead <= lead + 2'd1;
    end
  end

  wire clk_ahead;

  spl_clock_gate u_gate_ahead (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (clk_ahead)
  );

  // --------------------------------------------------------------------------
  // Multiplier operands
  // --------------------------------------------------------------------------

  // Below 2^16 the count fits 16 bits, and above it a kept key needs
  // u < 2^16, so a 24x16 product with swapped operands is exact. The
  // operands are chosen from the next count and state and registered with
  // them, which keeps the select fanout out of the multiply.
  wire short_next = (count_next[23:16] == 8'd0);

  reg  [23:0] wide;
  reg  [15:0] narrow;
  reg         operand_reject;

  always @(posedge clk_ahead) begin
    wide           <= short_next ? next_state[31:8] : count_next;
    narrow         <= short_next ? count_next[15:0] : next_state[23:8];
    operand_reject <= ~short_next & (next_state[31:24] != 8'd0);
  end

  // --------------------------------------------------------------------------
  // Product stages
  // --------------------------------------------------------------------------

  // The product is kept in carry-save form, so the only carry-propagate
  // adders are a 16-bit one in stage 3 and a 24-bit one at the write
  // request. Stage 2 reduces the sixteen rows of u * n to two rows for each
  // byte of the narrow operand. Stage 3 reduces those four rows to two and
  // keeps only the carry out of bit 15, because the low bits of the product
  // are not used. No carry leaves bit 39, because every row is positive and
  // the product is below 2^40.
  function [39:0] csa_sum;
    input [39:0] a;
    input [39:0] b;
    input [39:0] c;
    begin
      csa_sum = a ^ b ^ c;
    end
  endfunction

  function [39:0] csa_carry;
    input [39:0] a;
    input [39:0] b;
    input [39:0] c;
    begin
      csa_carry = ((a & b) | (a & c) | (b & c)) << 1;
    end
  endfunction

  wire [39:0] row [0:15];

  genvar r;

  generate
    for (r = 0; r < 16; r = r + 1) begin : rows
      assign row[r] = {16'd0, wide & {24{narrow[r]}}} << r;
    end
  endgenerate

  // Each nibble to two rows
  wire [39:0] nibble_sum_a   [0:3];
  wire [39:0] nibble_carry_a [0:3];
  wire [39:0] nibble_sum     [0:3];
  wire [39:0] nibble_carry   [0:3];

  generate
    for (r = 0; r < 4; r = r + 1) begin : nibble
      assign nibble_sum_a[r]   = csa_sum(row[4*r], row[4*r+1], row[4*r+2]);
      assign nibble_carry_a[r] = csa_carry(row[4*r], row[4*r+1], row[4*r+2]);
      assign nibble_sum[r]     = csa_sum(nibble_sum_a[r], nibble_carry_a[r], row[4*r+3]);
      assign nibble_carry[r]   = csa_carry(nibble_sum_a[r], nibble_carry_a[r], row[4*r+3]);
    end
  endgenerate

  // Each byte to two rows
  wire [39:0] low_sum_a    = csa_sum(nibble_sum[0], nibble_carry[0], nibble_sum[1]);
  wire [39:0] low_carry_a  = csa_carry(nibble_sum[0], nibble_carry[0], nibble_sum[1]);
  wire [39:0] low_sum_b    = csa_sum(low_sum_a, low_carry_a, nibble_carry[1]);
  wire [39:0] low_carry_b  = csa_carry(low_sum_a, low_carry_a, nibble_carry[1]);
  wire [39:0] high_sum_a   = csa_sum(nibble_sum[2], nibble_carry[2], nibble_sum[3]);
  wire [39:0] high_carry_a = csa_carry(nibble_sum[2], nibble_carry[2], nibble_sum[3]);
  wire [39:0] high_sum_b   = csa_sum(high_sum_a, high_carry_a, nibble_carry[3]);
  wire [39:0] high_carry_b = csa_carry(high_sum_a, high_carry_a, nibble_carry[3]);

  reg        product_reject;
  reg [31:0] low_sum;
  reg [31:0] low_carry;
  reg [31:0] high_sum;
  reg [31:0] high_carry;

  always @(posedge clk_ahead) begin
    product_reject <= operand_reject;
    low_sum        <= low_sum_b[31:0];
    low_carry      <= low_carry_b[31:0];
    high_sum       <= high_sum_b[39:8];
    high_carry     <= high_carry_b[39:8];
  end

  // Both bytes to two rows, and bits 15:0 to their carry
  wire [39:0] merge_sum_a   = csa_sum({8'd0, low_sum}, {8'd0, low_carry}, {high_sum, 8'd0});
  wire [39:0] merge_carry_a = csa_carry({8'd0, low_sum}, {8'd0, low_carry}, {high_sum, 8'd0});
  wire [39:0] merge_sum     = csa_sum(merge_sum_a, merge_carry_a, {high_carry, 8'd0});
  wire [39:0] merge_carry   = csa_carry(merge_sum_a, merge_carry_a, {high_carry, 8'd0});
  wire [16:0] merge_low     = {1'b0, merge_sum[15:0]} + {1'b0, merge_carry[15:0]};

  reg        sum_reject;
  reg [23:0] upper_sum;
  reg [23:0] upper_carry;
  reg        low_carry_out;

  always @(posedge clk_ahead) begin
    sum_reject    <= product_reject;
    upper_sum     <= merge_sum[39:16];
    upper_carry   <= merge_carry[39:16];
    low_carry_out <= merge_low[16];
  end

  // --------------------------------------------------------------------------
  // Write request
  // --------------------------------------------------------------------------

  // Bits 39:16 of the product, with the low carry entering through bit 0
  wire [24:0] upper    = {upper_sum, 1'b1} + {upper_carry, low_carry_out};
  wire [23:0] product  = upper[24:1];
  wire        in_range = ~sum_reject & (product[23:16] == 8'd0);
  wire        direct   = ~fill[8];

  always @(posedge clk) begin
    if (!rst_n)
      write_valid <= 1'b0;
    else
      write_valid <= take & (direct | in_range);
  end

  always @(posedge clk) begin
    write_slot <= direct ? fill[7:0] : product[15:8];
  end

  // --------------------------------------------------------------------------
  // Pending
  // --------------------------------------------------------------------------

  // A taken key stays pending for three cycles and a kept key for four, so
  // the drain has a fixed length after the last key
  reg [2:0] taken;
  reg [2:0] kept;

  always @(posedge clk) begin
    if (!rst_n) begin
      taken <= 3'd0;
      kept  <= 3'd0;
    end else begin
      taken <= {taken[1:0], take};
      kept  <= {kept[1:0], write_valid};
    end
  end

  assign pending = |taken | kept[2];

endmodule
