// ============================================================================
// spl_heavy_table.v
// Heavy-key table with equality match
// ============================================================================

module spl_heavy_table #(
  parameter HEAVY_KEYS = 8
) (
  input         clk,
  input         rst_n,
  input         scan_en,

  // HEAVY word
  input         write,
  input  [7:0]  index,
  input         entry_valid,
  input  [7:0]  entry_bucket,
  input  [63:0] entry_key,

  // lookup
  input  [63:0] key,
  output        match,
  output [7:0]  bucket
);

  // --------------------------------------------------------------------------
  // Entries
  // --------------------------------------------------------------------------

  wire [HEAVY_KEYS-1:0]   hit;
  wire [8*HEAVY_KEYS-1:0] buckets;

  genvar k;

  generate
    for (k = 0; k < HEAVY_KEYS; k = k + 1) begin : g_entry
      wire       select = write & (index == k);
      wire       gated_clk;
      reg        entry_valid_q;
      reg [63:0] entry_key_q;
      reg [7:0]  entry_bucket_q;

      spl_clock_gate u_gate (
        .clk         (clk),
        .enable      (select),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
      );

      always @(posedge gated_clk) begin
        entry_key_q    <= entry_key;
        entry_bucket_q <= entry_bucket;
      end

      // Valid bits stay on the free-running clock so that reset reaches them.
      always @(posedge clk) begin
        if (!rst_n)
          entry_valid_q <= 1'b0;
        else if (select)
          entry_valid_q <= entry_valid;
      end

      assign hit[k]            = entry_valid_q & (key == entry_key_q);
      assign buckets[8*k +: 8] = entry_bucket_q;
    end
  endgenerate

  // --------------------------------------------------------------------------
  // Match
  // --------------------------------------------------------------------------

  // Keys loaded by the selector are distinct. If the host loads one key
  // twice, the lowest matching entry wins.
  wire [HEAVY_KEYS-1:0] first_hit;

  assign first_hit[0] = hit[0];

  generate
    for (k = 1; k < HEAVY_KEYS; k = k + 1) begin : g_first
      assign first_hit[k] = hit[k] & ~(|hit[k-1:0]);
    end
  endgenerate

  reg [7:0] match_bucket;
  integer   i;

  always @(*) begin
    match_bucket = 8'd0;
    for (i = 0; i < HEAVY_KEYS; i = i + 1) begin
      match_bucket = match_bucket | ({8{first_hit[i]}} & buckets[8*i +: 8]);
    end
  end

  assign match  = |hit;
  assign bucket = match_bucket;

endmodule
