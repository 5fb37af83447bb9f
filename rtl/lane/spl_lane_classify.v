// ============================================================================
// spl_lane_classify.v
// Lane input register, splitter tree and heavy-key match
// ============================================================================

module spl_lane_classify #(
  parameter HEAVY_KEYS = 8
) (
  input          clk,
  input          rst_n,
  input          scan_en,

  input          rec_valid,
  input          rec_cfg,
  input  [127:0] rec_data,

  output         stop_seen,

  output         cls_valid,
  output         cls_cfg,
  output [127:0] cls_data,
  output [7:0]   cls_bucket,
  output         cls_heavy
);

  // Stage s holds the word registered at edge s. The tree stages count from
  // ROOT, the stage whose key enters levels 0 and 1.
  localparam ROOT   = 1;
  localparam MIDDLE = ROOT + 1;
  localparam LEAF   = ROOT + 2;
  localparam LEVEL6 = ROOT + 4;
  localparam HEAVY  = ROOT + 5;
  localparam LEVEL7 = ROOT + 6;
  localparam RESULT = ROOT + 8;
  localparam STAGES = RESULT;

  localparam OP_SPLITTER     = 4'd1;
  localparam OP_HEAVY        = 4'd2;
  localparam OP_SAMPLE_START = 4'd6;
  localparam OP_FLUSH        = 4'd8;

  // --------------------------------------------------------------------------
  // Word pipeline
  // --------------------------------------------------------------------------

  reg [STAGES:1]       word_record;
  reg [STAGES:1]       word_config;
  reg [128*STAGES-1:0] word_data;

  always @(posedge clk) begin
    if (!rst_n) begin
      word_record <= {STAGES{1'b0}};
      word_config <= {STAGES{1'b0}};
    end else begin
      word_record <= {word_record[STAGES-1:1], rec_valid & ~rec_cfg};
      word_config <= {word_config[STAGES-1:1], rec_valid & rec_cfg};
    end
  end

  always @(posedge clk) begin
    word_data <= {word_data[128*(STAGES-1)-1:0], rec_data};
  end

  wire [127:0] input_word  = word_data[0            +: 128];
  wire [127:0] root_word   = word_data[128*(ROOT-1)   +: 128];
  wire [127:0] middle_word = word_data[128*(MIDDLE-1) +: 128];
  wire [127:0] leaf_word   = word_data[128*(LEAF-1)   +: 128];
  wire [127:0] level6_word = word_data[128*(LEVEL6-1) +: 128];
  wire [127:0] heavy_word  = word_data[128*(HEAVY-1)  +: 128];
  wire [127:0] level7_word = word_data[128*(LEVEL7-1) +: 128];
  wire [127:0] result_word = word_data[128*(RESULT-1) +: 128];

  // Stopping words
  wire [3:0] input_opcode = input_word[127:124];

  assign stop_seen = word_config[1] & ((input_opcode == OP_FLUSH) | (input_opcode == OP_SAMPLE_START));

  // --------------------------------------------------------------------------
  // Splitter tree
  // --------------------------------------------------------------------------

  wire root_write   = word_config[ROOT]   & (root_word[127:124]   == OP_SPLITTER);
  wire middle_write = word_config[MIDDLE] & (middle_word[127:124] == OP_SPLITTER);
  wire leaf_write   = word_config[LEAF]   & (leaf_word[127:124]   == OP_SPLITTER);
  wire level6_write = word_config[LEVEL6] & (level6_word[127:124] == OP_SPLITTER);
  wire level7_write = word_config[LEVEL7] & (level7_word[127:124] == OP_SPLITTER);

  wire [4:0] level5_node;

  spl_tree_flops u_tree_flops (
    .clk          (clk),
    .scan_en      (scan_en),
    .root_key     (root_word[63:0]),
    .root_write   (root_write),
    .root_index   (root_word[119:112]),
    .middle_key   (middle_word[63:0]),
    .middle_write (middle_write),
    .middle_index (middle_word[119:112]),
    .leaf_key     (leaf_word[63:0]),
    .level5_node  (level5_node)
  );

  wire [6:0] level7_node;
  wire       result_right;

  spl_tree_sram u_tree_sram (
    .clk          (clk),
    .level5_node  (level5_node),
    .level5_read  (word_record[LEAF]),
    .level5_write (leaf_write),
    .level5_index (leaf_word[119:112]),
    .level5_value (leaf_word[63:0]),
    .level6_key   (level6_word[63:0]),
    .level6_read  (word_record[LEVEL6]),
    .level6_write (level6_write),
    .level6_index (level6_word[119:112]),
    .level7_key   (level7_word[63:0]),
    .level7_read  (word_record[LEVEL7]),
    .level7_write (level7_write),
    .level7_index (level7_word[119:112]),
    .level7_node  (level7_node),
    .result_key   (result_word[63:0]),
    .result_right (result_right)
  );

  // --------------------------------------------------------------------------
  // Heavy keys
  // --------------------------------------------------------------------------

  // The table is read and written in the level-6 read stage, which has no
  // compare of its own, and the result is carried down to the tree result.
  wire       heavy_match;
  wire [7:0] heavy_bucket;

  spl_heavy_table #(.HEAVY_KEYS(HEAVY_KEYS)) u_heavy (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .write        (word_config[HEAVY] & (heavy_word[127:124] == OP_HEAVY)),
    .index        (heavy_word[119:112]),
    .entry_valid  (heavy_word[104]),
    .entry_bucket (heavy_word[103:96]),
    .entry_key    (heavy_word[63:0]),
    .key          (heavy_word[63:0]),
    .match        (heavy_match),
    .bucket       (heavy_bucket)
  );

  reg       address7_heavy;
  reg [7:0] address7_heavy_bucket;
  reg       read7_heavy;
  reg [7:0] read7_heavy_bucket;

  always @(posedge clk) begin
    address7_heavy        <= heavy_match & word_record[HEAVY];
    address7_heavy_bucket <= heavy_bucket;
    read7_heavy           <= address7_heavy;
    read7_heavy_bucket    <= address7_heavy_bucket;
  end

  // --------------------------------------------------------------------------
  // Bucket
  // --------------------------------------------------------------------------

  // Bits 7:1 do not depend on the level-7 compare, so their override is
  // registered and the state address leaves a flop directly. Only bit 0
  // passes the compare and the override mux after edge 9.
  reg       bucket_heavy;
  reg [6:0] bucket_high;
  reg       heavy_low;

  always @(posedge clk) begin
    bucket_heavy <= read7_heavy;
    bucket_high  <= read7_heavy ? read7_heavy_bucket[7:1] : level7_node;
    heavy_low    <= read7_heavy_bucket[0];
  end

  assign cls_valid  = word_record[STAGES];
  assign cls_cfg    = word_config[STAGES];
  assign cls_data   = result_word;
  assign cls_bucket = {bucket_high, bucket_heavy ? heavy_low : result_right};
  assign cls_heavy  = bucket_heavy;

endmodule
