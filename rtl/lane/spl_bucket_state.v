// ============================================================================
// spl_bucket_state.v
// Bucket state read-modify-write with forwarding
// ============================================================================

module spl_bucket_state (
  input              clk,
  input              rst_n,
  input              scan_en,

  // classified words
  input              cls_valid,
  input              cls_cfg,
  input      [127:0] cls_data,
  input      [7:0]   cls_bucket,
  input              cls_heavy,

  // row supply
  input      [7:0]   supply_row,
  output             alloc,

  // walker access
  input              walk_read,
  input      [7:0]   walk_bucket,
  output     [31:0]  walk_state,
  input              walk_write,
  input      [7:0]   walk_write_bucket,
  input      [31:0]  walk_write_state,
  input              clear_valid,

  // staging write request
  output reg [3:0]   stage_write,
  output reg [7:0]   stage_row,
  output reg [127:0] stage_data,

  // update register
  output reg         update_record,
  output reg         update_close,
  output     [7:0]   update_row,
  output reg [7:0]   update_bucket,
  output             stop_passed,

  // skew event
  output reg         skew_valid,
  output reg [7:0]   skew_bucket,
  output reg         skew_heavy
);

  localparam OP_THRESHOLD    = 4'd3;
  localparam OP_SAMPLE_START = 4'd6;
  localparam OP_FLUSH        = 4'd8;

  localparam [21:0] COUNT_MAX = 22'h3FFFFF;

  wire cls_record = cls_valid & ~cls_cfg;

  reg [31:0] update_state;

  // --------------------------------------------------------------------------
  // Read stage (edge 10)
  // --------------------------------------------------------------------------

  reg         read_record;
  reg         read_cfg;
  reg [7:0]   read_bucket;
  reg         read_heavy;
  reg [127:0] read_word;

  always @(posedge clk) begin
    if (!rst_n) begin
      read_record <= 1'b0;
      read_cfg    <= 1'b0;
    end else begin
      read_record <= cls_record;
      read_cfg    <= cls_cfg;
    end
  end

  always @(posedge clk) begin
    read_bucket <= cls_bucket;
    read_heavy  <= cls_heavy;
  end

  wire read_word_clk;

  spl_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (cls_valid | cls_cfg),
    .test_enable (scan_en),
    .gated_clk   (read_word_clk)
  );

  always @(posedge read_word_clk) begin
    read_word <= cls_data;
  end

  // --------------------------------------------------------------------------
  // State register file
  // --------------------------------------------------------------------------

  wire [63:0] state_rdata;

  wire        write_enable = update_record | walk_write;
  wire [7:0]  write_bucket = update_record ? update_bucket : walk_write_bucket;
  wire [31:0] write_state  = update_record ? update_state : walk_write_state;
  wire [63:0] write_mask   = write_bucket[0] ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};

  spl_rf_128x64 u_state_rf (
    .clk   (clk),
    .ren   (cls_record | walk_read),
    .raddr (cls_record ? cls_bucket[7:1] : walk_bucket[7:1]),
    .rdata (state_rdata),
    .wen   (write_enable),
    .waddr (write_bucket[7:1]),
    .wdata ({write_state, write_state}),
    .wmask (write_mask)
  );

  // Valid bits
  reg [255:0] bucket_valid;

  always @(posedge clk) begin
    if (!rst_n || clear_valid)
      bucket_valid <= 256'd0;
    else if (update_record)
      bucket_valid[update_bucket] <= 1'b1;
  end

  // Walker read in flight
  reg walk_read_held;
  reg walk_half;
  reg walk_valid;

  always @(posedge clk) begin
    if (!rst_n)
      walk_read_held <= 1'b0;
    else
      walk_read_held <= walk_read;
  end

  always @(posedge clk) begin
    walk_half  <= walk_bucket[0];
    walk_valid <= bucket_valid[walk_bucket];
  end

  // --------------------------------------------------------------------------
  // Forwarding selects
  // --------------------------------------------------------------------------

  reg         modify_record;
  reg         modify_cfg;
  reg [7:0]   modify_bucket;
  reg         modify_heavy;
  reg [127:0] modify_word;
  reg [3:0]   modify_select;
  reg [31:0]  stored_half;

  reg         history1_record;
  reg [7:0]   history1_bucket;
  reg [31:0]  history1_state;
  reg         history2_record;
  reg [31:0]  history2_state;

  // The three updates ahead of the record in the read stage move to the
  // update and history registers at the next edge. The matches are taken
  // here, so the modify cycle starts from a one-hot select.
  wire match1 = modify_record   & (read_bucket == modify_bucket);
  wire match2 = update_record   & (read_bucket == update_bucket);
  wire match3 = history1_record & (read_bucket == history1_bucket);

  wire [3:0] select_next;

  assign select_next[0] = match1;
  assign select_next[1] = ~match1 & match2;
  assign select_next[2] = ~match1 & ~match2 & match3;
  assign select_next[3] = ~match1 & ~match2 & ~match3 & bucket_valid[read_bucket];

  // --------------------------------------------------------------------------
  // Modify stage (edge 11)
  // --------------------------------------------------------------------------

  always @(posedge clk) begin
    if (!rst_n) begin
      modify_record <= 1'b0;
      modify_cfg    <= 1'b0;
    end else begin
      modify_record <= read_record;
      modify_cfg    <= read_cfg;
    end
  end

  always @(posedge clk) begin
    modify_bucket <= read_bucket;
    modify_heavy  <= read_heavy;
    modify_select <= select_next;
  end

  wire capture_half = read_record | walk_read_held;
  wire upper_half   = read_record ? read_bucket[0] : walk_half;
  wire keep_half    = read_record | walk_valid;

  // A record takes the half as read and the select applies its valid bit,
  // while the walker sees an invalid bucket as an empty one
  always @(posedge clk) begin
    if (capture_half)
      stored_half <= {32{keep_half}} & (upper_half ? state_rdata[63:32] : state_rdata[31:0]);
  end

  wire modify_word_clk;

  spl_clock_gate u_modify_gate (
    .clk         (clk),
    .enable      (read_record | read_cfg),
    .test_enable (scan_en),
    .gated_clk   (modify_word_clk)
  );

  always @(posedge modify_word_clk) begin
    modify_word <= read_word;
  end

  assign walk_state = stored_half;

  // --------------------------------------------------------------------------
  // State update
  // --------------------------------------------------------------------------

  // Every source gets its own incrementer and threshold compare, so that
  // the select is the last step before the update register
  wire [127:0] source_state = {stored_half, history2_state, history1_state, update_state};
  wire         source_none  = ~|modify_select;
  wire [87:0]  source_count;
  wire [3:0]   source_hit;

  reg [21:0] threshold;
  reg        threshold_live;
  reg        threshold_zero;

  genvar source;
  generate
    for (source = 0; source < 4; source = source + 1) begin : count_source
      wire [21:0] count = source_state[32*source +: 22];

      assign source_count[22*source +: 22] = count + {21'd0, ~&count};
      assign source_hit[source]            = (count == threshold);
    end
  endgenerate

  wire [31:0] state_in = ({32{modify_select[0]}} & update_state)
                       | ({32{modify_select[1]}} & history1_state)
                       | ({32{modify_select[2]}} & history2_state)
                       | ({32{modify_select[3]}} & stored_half);

  wire [21:0] count_next = ({22{modify_select[0]}} & source_count[21:0])
                         | ({22{modify_select[1]}} & source_count[43:22])
                         | ({22{modify_select[2]}} & source_count[65:44])
                         | ({22{modify_select[3]}} & source_count[87:66])
                         | {21'd0, source_none};

  wire        count_hit = (|(modify_select & source_hit)) | (source_none & threshold_zero);

  wire [1:0]  fill_in   = state_in[23:22];
  wire [7:0]  row_in    = state_in[31:24];
  wire        open_row  = (fill_in == 2'd0);
  wire [7:0]  row_used  = open_row ? supply_row : row_in;
  wire [1:0]  fill_next = fill_in + 2'd1;
  wire [1:0]  bank      = fill_in + row_used[1:0];

  assign alloc = modify_record & open_row;

  // Threshold
  wire [3:0] opcode = modify_word[127:124];

  always @(posedge clk) begin
    if (!rst_n) begin
      threshold      <= COUNT_MAX;
      threshold_live <= 1'b0;
      threshold_zero <= 1'b0;
    end else if (modify_cfg && opcode == OP_THRESHOLD) begin
      threshold      <= modify_word[21:0];
      threshold_live <= (modify_word[21:0] != COUNT_MAX);
      threshold_zero <= (modify_word[21:0] == 22'd0);
    end
  end

  assign stop_passed = modify_cfg & ((opcode == OP_FLUSH) | (opcode == OP_SAMPLE_START));

  // A saturated count never passes the threshold, so passing it by one
  // reduces to an equality with the count before the update
  wire skew_event = modify_record & threshold_live & count_hit;

  // --------------------------------------------------------------------------
  // Update register (edge 12)
  // --------------------------------------------------------------------------

  always @(posedge clk) begin
    if (!rst_n) begin
      update_record   <= 1'b0;
      update_close    <= 1'b0;
      history1_record <= 1'b0;
      history2_record <= 1'b0;
      stage_write     <= 4'd0;
      skew_valid      <= 1'b0;
    end else begin
      update_record   <= modify_record;
      update_close    <= modify_record & (fill_in == 2'd3);
      history1_record <= update_record;
      history2_record <= history1_record;
      stage_write     <= {4{modify_record}} & (4'd1 << bank);
      skew_valid      <= skew_event;
    end
  end

  always @(posedge clk) begin
    update_bucket   <= modify_bucket;
    update_state    <= {row_used, fill_next, count_next};
    history1_bucket <= update_bucket;
    history1_state  <= update_state;
    history2_state  <= history1_state;
    stage_row       <= row_used;
  end

  assign update_row = update_state[31:24];

  always @(posedge clk) begin
    if (skew_event) begin
      skew_bucket <= modify_bucket;
      skew_heavy  <= modify_heavy;
    end
  end

  // Staging write data
  wire stage_clk;

  spl_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (modify_record),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  always @(posedge stage_clk) begin
    stage_data <= modify_word;
  end

endmodule
