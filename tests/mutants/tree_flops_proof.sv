// ============================================================================
// tree_flops_proof.sv
// Proof bench comparing two copies of spl_tree_flops
// ============================================================================

// The original (gold) and the mutated copy (gate) take the words of the
// lane's classify pipeline at its root, middle and leaf stages, and their
// level-5 node must agree whenever the leaf stage holds a record.
module tree_flops_proof (
  input         clk,
  input         word_valid,
  input         word_cfg,
  input [127:0] word
);

  localparam OP_SPLITTER = 4'd1;

  // Classify stages 1 to 3
  reg [3:1]   record;
  reg [3:1]   config;
  reg [127:0] root_word;
  reg [127:0] middle_word;
  reg [127:0] leaf_word;

  always @(posedge clk) begin
    record      <= {record[2:1], word_valid & ~word_cfg};
    config      <= {config[2:1], word_valid & word_cfg};
    root_word   <= word;
    middle_word <= root_word;
    leaf_word   <= middle_word;
  end

  wire root_write   = config[1] & (root_word[127:124] == OP_SPLITTER);
  wire middle_write = config[2] & (middle_word[127:124] == OP_SPLITTER);

  wire [4:0] gold_node;
  wire [4:0] gate_node;

  gold u_gold (
    .clk          (clk),
    .scan_en      (1'b0),
    .root_key     (root_word[63:0]),
    .root_write   (root_write),
    .root_index   (root_word[119:112]),
    .middle_key   (middle_word[63:0]),
    .middle_write (middle_write),
    .middle_index (middle_word[119:112]),
    .leaf_key     (leaf_word[63:0]),
    .level5_node  (gold_node)
  );

  gate u_gate (
    .clk          (clk),
    .scan_en      (1'b0),
    .root_key     (root_word[63:0]),
    .root_write   (root_write),
    .root_index   (root_word[119:112]),
    .middle_key   (middle_word[63:0]),
    .middle_write (middle_write),
    .middle_index (middle_word[119:112]),
    .leaf_key     (leaf_word[63:0]),
    .level5_node  (gate_node)
  );

  // Clock and input
  // core_clk changes at every step, and the lane's input comes from
  // registers, so it changes only at a rising edge
  reg started = 1'b0;

  always @($global_clock) begin
    started <= 1'b1;
    if (started) begin
      assume (clk != $past(clk));
      if (!$rose(clk))
        assume ($stable(word_valid) && $stable(word_cfg) && $stable(word));
      if (record[3])
        assert (gold_node == gate_node);
    end
  end

endmodule
