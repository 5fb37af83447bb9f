// ============================================================================
// spl_sampler.v
// Reservoir sampling generator for one reservoir
// ============================================================================

module spl_sampler #(
  parameter [31:0] STREAM = 32'h9E3779B9
) (
  input             clk,
  input             rst_n,
  input             start,
  input      [31:0] seed,
  input             key_valid,
  input      [63:0] key,
  output reg        write_valid,
  output reg [7:0]  write_slot,
  output reg [63:0] write_key,
  output reg [8:0]  fill,
  output            pending
);

  // --------------------------------------------------------------------------
  // Count and generator
  // --------------------------------------------------------------------------

  reg  [23:0] count;
  reg         short_count;
  reg  [31:0] state;
  wire [23:0] next_count = count + 24'd1;
  wire [31:0] seeded     = seed ^ STREAM;
  wire [31:0] shift_13   = state ^ (state << 13);
  wire [31:0] shift_17   = shift_13 ^ (shift_13 >> 17);
  wire [31:0] next_state = shift_17 ^ (shift_17 << 5);
  wire        saturated  = (count == 24'hFFFFFF);

  always @(posedge clk) begin
    if (!rst_n) begin
      count       <= 24'd0;
      short_count <= 1'b1;
      fill        <= 9'd0;
      state       <= STREAM;
    end else if (start) begin
      count       <= 24'd0;
      short_count <= 1'b1;
      fill        <= 9'd0;
      state       <= (seeded == 32'd0) ? STREAM : seeded;
    end else if (key_valid) begin
      if (!fill[8])
        fill <= fill + 9'd1;
      if (!saturated) begin
        count       <= next_count;
        short_count <= (next_count[23:16] == 8'd0);
      end
      state <= next_state;
    end
  end

  // --------------------------------------------------------------------------
  // Multiplier operands
  // --------------------------------------------------------------------------

  // Below 2^16 the count fits 16 bits, and above it a kept key needs
  // u < 2^16, so a 24x16 product with swapped operands is exact. The
  // operands are chosen from the next count and state and registered with
  // them, which keeps the select fanout out of the multiply.
  wire        short_next = (count[23:16] == 8'd0) & (count[15:0] != 16'hFFFF);
  wire [23:0] count_next = saturated ? count : next_count;

  reg  [23:0] wide;
  reg  [15:0] narrow;

  always @(posedge clk) begin
    if (key_valid & ~start) begin
      wide   <= short_next ? next_state[31:8] : count_next;
      narrow <= short_next ? count_next[15:0] : next_state[23:8];
    end
  end

  // --------------------------------------------------------------------------
  // Acceptance pipeline
  // --------------------------------------------------------------------------

  reg        stage1_valid;
  reg [63:0] stage1_key;

  always @(posedge clk) begin
    if (!rst_n)
      stage1_valid <= 1'b0;
    else
      stage1_valid <= key_valid & ~start;
  end

  always @(posedge clk) begin
    stage1_key <= key;
  end

  // The product is formed as four 24x4 products, summed in pairs and then
  // in full, with a register after each step.
  wire [23:0] random = state[31:8];

  reg        stage2_valid;
  reg        stage2_direct;
  reg        stage2_reject;
  reg [7:0]  stage2_slot;
  reg [27:0] product_0;
  reg [27:0] product_1;
  reg [27:0] product_2;
  reg [27:0] product_3;
  reg [63:0] stage2_key;

  always @(posedge clk) begin
    if (!rst_n)
      stage2_valid <= 1'b0;
    else
      stage2_valid <= stage1_valid;
  end

  always @(posedge clk) begin
    stage2_direct <= (count[23:9] == 15'd0) & ~(count[8] & (count[7:0] != 8'd0));
    stage2_reject <= ~short_count & (random[23:16] != 8'd0);
    stage2_slot   <= count[7:0] - 8'd1;
    product_0     <= wide * narrow[3:0];
    product_1     <= wide * narrow[7:4];
    product_2     <= wide * narrow[11:8];
    product_3     <= wide * narrow[15:12];
    stage2_key    <= stage1_key;
  end

  reg        stage3_valid;
  reg        stage3_direct;
  reg        stage3_reject;
  reg [7:0]  stage3_slot;
  reg [31:0] product_low;
  reg [31:0] product_high;
  reg [63:0] stage3_key;

  always @(posedge clk) begin
    if (!rst_n)
      stage3_valid <= 1'b0;
    else
      stage3_valid <= stage2_valid;
  end

  always @(posedge clk) begin
    stage3_direct <= stage2_direct;
    stage3_reject <= stage2_reject;
    stage3_slot   <= stage2_slot;
    product_low   <= {4'd0, product_0} + {product_1, 4'd0};
    product_high  <= {4'd0, product_2} + {product_3, 4'd0};
    stage3_key    <= stage2_key;
  end

  wire [39:0] product  = {8'd0, product_low} + {product_high, 8'd0};
  wire        in_range = ~stage3_reject & (product[39:32] == 8'd0);

  always @(posedge clk) begin
    if (!rst_n)
      write_valid <= 1'b0;
    else
      write_valid <= stage3_valid & (stage3_direct | in_range);
  end

  always @(posedge clk) begin
    write_slot <= stage3_direct ? stage3_slot : product[31:24];
    write_key  <= stage3_key;
  end

  assign pending = stage1_valid | stage2_valid | stage3_valid | write_valid;

endmodule
