// ============================================================================
// spl_tree_flops.v
// Splitter tree levels 0 to 4 in flops
// ============================================================================

module spl_tree_flops (
  input         clk,
  input         scan_en,

  // levels 0 and 1
  input  [63:0] root_key,
  input         root_write,
  input  [7:0]  root_index,

  // levels 2 and 3, and level-4 writes
  input  [63:0] middle_key,
  input         middle_write,
  input  [7:0]  middle_index,

  // level 4
  input  [63:0] leaf_key,

  output [4:0]  level5_node
);

  // --------------------------------------------------------------------------
  // Splitter storage
  // --------------------------------------------------------------------------

  // The key input of each stage also carries the value of a SPLITTER word,
  // because both are bits 63:0 of the word in that stage.
  wire [63:0]   level0;
  wire [127:0]  level1;
  wire [255:0]  level2;
  wire [511:0]  level3;
  wire [1023:0] level4;

  spl_splitter_bank #(.NODES(1)) u_level0 (
    .clk       (clk),
    .scan_en   (scan_en),
    .write     (root_write & (root_index == 8'b0111_1111)),
    .node      (4'd0),
    .value     (root_key),
    .splitters (level0)
  );

  spl_splitter_bank #(.NODES(2)) u_level1 (
    .clk       (clk),
    .scan_en   (scan_en),
    .write     (root_write & (root_index[6:0] == 7'b011_1111)),
    .node      ({3'd0, root_index[7]}),
    .value     (root_key),
    .splitters (level1)
  );

  spl_splitter_bank #(.NODES(4)) u_level2 (
    .clk       (clk),
    .scan_en   (scan_en),
    .write     (middle_write & (middle_index[5:0] == 6'b01_1111)),
    .node      ({2'd0, middle_index[7:6]}),
    .value     (middle_key),
    .splitters (level2)
  );

  spl_splitter_bank #(.NODES(8)) u_level3 (
    .clk       (clk),
    .scan_en   (scan_en),
    .write     (middle_write & (middle_index[4:0] == 5'b0_1111)),
    .node      ({1'b0, middle_index[7:5]}),
    .value     (middle_key),
    .splitters (level3)
  );

  // Level 4 is written one stage early, in step with the candidate register
  // below that reads it.
  spl_splitter_bank #(.NODES(16)) u_level4 (
    .clk       (clk),
    .scan_en   (scan_en),
    .write     (middle_write & (middle_index[3:0] == 4'b0111)),
    .node      (middle_index[7:4]),
    .value     (middle_key),
    .splitters (level4)
  );

  // --------------------------------------------------------------------------
  // Levels 0 and 1
  // --------------------------------------------------------------------------

  // Both children are compared beside the parent, and the parent's result
  // picks one, so two levels take one cycle.
  wire root_right  = root_key > level0;
  wire left_right  = root_key > level1[63:0];
  wire right_right = root_key > level1[127:64];

  reg [1:0] level2_node;

  always @(posedge clk) begin
    level2_node <= {root_right, root_right ? right_right : left_right};
  end

  // --------------------------------------------------------------------------
  // Levels 2 and 3
  // --------------------------------------------------------------------------

  // Every level-2 and level-3 splitter is compared with the key and the path
  // bits pick the results. A 64-bit mux ahead of the compare would put the
  // select fanout of about 900 loads on the critical path.
  wire [3:0] parent_right_all;
  wire [7:0] child_right_all;

  genvar p;
  genvar c;

  generate
    for (p = 0; p < 4; p = p + 1) begin : g_parent
      assign parent_right_all[p] = middle_key > level2[64*p +: 64];
    end

    for (c = 0; c < 8; c = c + 1) begin : g_child
      assign child_right_all[c] = middle_key > level3[64*c +: 64];
    end
  endgenerate

  wire parent_right = parent_right_all[level2_node];
  wire child_right  = child_right_all[{level2_node, parent_right}];

  // The four level-4 splitters below the level-2 node are registered here
  // and all compared in the next stage, which keeps the select off the
  // level-5 address path as well.
  reg [3:0]   level4_node;
  reg [255:0] leaf_candidates;

  always @(posedge clk) begin
    level4_node     <= {level2_node, parent_right, child_right};
    leaf_candidates <= level4[256*level2_node +: 256];
  end

  // --------------------------------------------------------------------------
  // Level 4
  // --------------------------------------------------------------------------

  wire [3:0] leaf_right;

  genvar n;

  generate
    for (n = 0; n < 4; n = n + 1) begin : g_leaf
      assign leaf_right[n] = leaf_key > leaf_candidates[64*n +: 64];
    end
  endgenerate

  assign level5_node = {level4_node, leaf_right[level4_node[1:0]]};

endmodule
