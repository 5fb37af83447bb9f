// ============================================================================
// spl_free_rows.v
// Free staging row map and prefetched row supply
// ============================================================================

module spl_free_rows (
  input            clk,
  input            rst_n,

  input            alloc,
  input            release_valid,
  input      [7:0] release_row,

  output     [7:0] supply_row,
  output reg [8:0] free_count
);

  localparam SUPPLY = 4;

  reg  [2:0]  supply_count;
  wire [15:0] take;

  // --------------------------------------------------------------------------
  // Groups of 16 rows
  // --------------------------------------------------------------------------

  // Every group keeps its lowest free row as a registered candidate outside
  // its map, and searches again when the candidate is taken. The loop through
  // each map is then a 16-bit search, and a single group can still give one
  // row every cycle.
  wire [15:0] candidate_valid;
  wire [63:0] candidate_member;

  genvar group;
  genvar bit_index;

  generate
    for (group = 0; group < 16; group = group + 1) begin : row_group
      reg [15:0] free_map;
      reg        valid;
      reg [3:0]  member;

      wire [15:0] below;
      wire [15:0] first;

      for (bit_index = 0; bit_index < 16; bit_index = bit_index + 1) begin : scan
        if (bit_index == 0) begin : lowest
          assign below[bit_index] = 1'b0;
        end else begin : higher
          assign below[bit_index] = |free_map[bit_index-1:0];
        end
        assign first[bit_index] = free_map[bit_index] & ~below[bit_index];
      end

      reg [3:0] first_member;
      integer   position;

      always @(*) begin
        first_member = 4'd0;
        for (position = 0; position < 16; position = position + 1)
          first_member = first_member | ({4{first[position]}} & position[3:0]);
      end

      wire search = ~valid | take[group];
      wire load   = search & (|free_map);

      wire        release_here = release_valid & (release_row[7:4] == group);
      wire [15:0] released     = release_here ? (16'd1 << release_row[3:0]) : 16'd0;

      always @(posedge clk) begin
        if (!rst_n) begin
          free_map <= {16{1'b1}};
          valid    <= 1'b0;
        end else begin
          free_map <= (free_map & ~({16{load}} & first)) | released;
          valid    <= load | (valid & ~take[group]);
        end
      end

      always @(posedge clk) begin
        if (load)
          member <= first_member;
      end

      assign candidate_valid[group]          = valid;
      assign candidate_member[4*group +: 4]  = member;
    end
  endgenerate

  // --------------------------------------------------------------------------
  // Candidate pick
  // --------------------------------------------------------------------------

  wire refill = (|candidate_valid) & (supply_count < SUPPLY);

  wire [15:0] candidate_below;

  genvar index;
  generate
    for (index = 0; index < 16; index = index + 1) begin : pick
      if (index == 0) begin : lowest
        assign candidate_below[index] = 1'b0;
      end else begin : higher
        assign candidate_below[index] = |candidate_valid[index-1:0];
      end
      assign take[index] = refill & candidate_valid[index] & ~candidate_below[index];
    end
  endgenerate

  reg [7:0] picked_row;
  integer   picked;

  always @(*) begin
    picked_row = 8'd0;
    for (picked = 0; picked < 16; picked = picked + 1)
      picked_row = picked_row | ({8{take[picked]}} & {picked[3:0], candidate_member[4*picked +: 4]});
  end

  // --------------------------------------------------------------------------
  // Supply queue
  // --------------------------------------------------------------------------

  // The refill does not wait for this cycle's allocation, which arrives late,
  // so under a steady allocation a full supply settles at three rows
  reg [7:0] supply [0:SUPPLY-1];

  wire       pop         = alloc & (supply_count != 3'd0);
  wire [2:0] refill_slot = supply_count - {2'd0, pop};

  integer slot;

  always @(posedge clk) begin
    for (slot = 0; slot < SUPPLY; slot = slot + 1) begin
      if (refill && refill_slot == slot[2:0])
        supply[slot] <= picked_row;
      else if (pop && slot < SUPPLY - 1)
        supply[slot] <= supply[slot + 1];
    end
  end

  always @(posedge clk) begin
    if (!rst_n)
      supply_count <= 3'd0;
    else
      supply_count <= supply_count - {2'd0, pop} + {2'd0, refill};
  end

  assign supply_row = supply[0];

  // --------------------------------------------------------------------------
  // Free count
  // --------------------------------------------------------------------------

  // Rows in a group map, a candidate or the supply all count as free
  always @(posedge clk) begin
    if (!rst_n)
      free_count <= 9'd256;
    else
      free_count <= free_count - {8'd0, alloc} + {8'd0, release_valid};
  end

endmodule
