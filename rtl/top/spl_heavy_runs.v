// ============================================================================
// spl_heavy_runs.v
// Longest equal-splitter runs, kept for the heavy keys
// ============================================================================

module spl_heavy_runs #(
  parameter HEAVY_KEYS = 8
) (
  input         clk,
  input         rst_n,
  input         clear,
  input         insert,
  input  [7:0]  insert_start,
  input  [7:0]  insert_length,
  input  [9:0]  insert_index,
  input         order,
  input         order_odd,
  input         shift,
  output        head_valid,
  output [7:0]  head_start,
  output [9:0]  head_index
);

  localparam ENTRIES = HEAVY_KEYS;

  reg [ENTRIES-1:0]    valid;
  reg [8*ENTRIES-1:0]  start;
  reg [8*ENTRIES-1:0]  length;
  reg [10*ENTRIES-1:0] index;

  // --------------------------------------------------------------------------
  // Neighbours
  // --------------------------------------------------------------------------

  // Entries are padded by one on each side so that entry i finds its left
  // neighbour at pad index i and its right neighbour at pad index i+2.
  wire [ENTRIES+1:0]     valid_pad  = {1'b0, valid, 1'b0};
  wire [8*ENTRIES+15:0]  start_pad  = {8'd0, start, 8'd0};
  wire [8*ENTRIES+15:0]  length_pad = {8'd0, length, 8'd0};
  wire [10*ENTRIES+19:0] index_pad  = {10'd0, index, 10'd0};

  // Insert keeps the list ordered by length, longest first, and a new run
  // goes behind every run of equal length because its start is the highest.
  wire [ENTRIES-1:0] longer;
  wire [ENTRIES-1:0] after;

  genvar i;

  generate
    for (i = 0; i < ENTRIES; i = i + 1) begin : compare
      assign longer[i] = valid[i] & (length[8*i+7:8*i] >= insert_length);
      if (i < ENTRIES - 1) begin : pair
        assign after[i] = {~valid[i], start[8*i+7:8*i]} > {~valid[i+1], start[8*i+15:8*i+8]};
      end else begin : last
        assign after[i] = 1'b0;
      end
    end
  endgenerate

  wire [ENTRIES-1:0] longer_pad = {longer[ENTRIES-2:0], 1'b1};
  wire [ENTRIES-1:0] after_pad  = {after[ENTRIES-2:0], 1'b0};

  // --------------------------------------------------------------------------
  // Entries
  // --------------------------------------------------------------------------

  // Order runs one odd-even transposition round a cycle, sorting by start,
  // and shift moves every entry one place towards the head.
  generate
    for (i = 0; i < ENTRIES; i = i + 1) begin : entry
      wire       left_of_pair = (order_odd == ((i % 2) == 1));
      wire       take_new     = insert & ~longer[i] & longer_pad[i];
      wire       take_left    = (insert & ~longer[i] & ~longer_pad[i]) | (order & ~left_of_pair & after_pad[i]);
      wire       take_right   = shift | (order & left_of_pair & after[i]);

      always @(posedge clk) begin
        if (!rst_n | clear)
          valid[i] <= 1'b0;
        else if (take_new)
          valid[i] <= 1'b1;
        else if (take_left)
          valid[i] <= valid_pad[i];
        else if (take_right)
          valid[i] <= valid_pad[i+2];
      end

      always @(posedge clk) begin
        if (take_new) begin
          start[8*i+7:8*i]   <= insert_start;
          length[8*i+7:8*i]  <= insert_length;
          index[10*i+9:10*i] <= insert_index;
        end else if (take_left) begin
          start[8*i+7:8*i]   <= start_pad[8*i+7:8*i];
          length[8*i+7:8*i]  <= length_pad[8*i+7:8*i];
          index[10*i+9:10*i] <= index_pad[10*i+9:10*i];
        end else if (take_right) begin
          start[8*i+7:8*i]   <= start_pad[8*i+23:8*i+16];
          length[8*i+7:8*i]  <= length_pad[8*i+23:8*i+16];
          index[10*i+9:10*i] <= index_pad[10*i+29:10*i+20];
        end
      end
    end
  endgenerate

  assign head_valid = valid[0];
  assign head_start = start[7:0];
  assign head_index = index[9:0];

endmodule
