// ============================================================================
// spl_selector.v
// Splitter selection, heavy-key runs and lane load words
// ============================================================================

module spl_selector #(
  parameter HEAVY_KEYS = 8
) (
  input              clk,
  input              rst_n,
  input              start,
  input      [10:0]  total,
  output reg         read_valid,
  output reg [9:0]   read_index,
  input      [255:0] ram_rdata,
  output     [3:0]   load_valid,
  output reg [127:0] load_word,
  output reg         last_word
);

  localparam [3:0] OPCODE_SPLITTER = 4'd1;
  localparam [3:0] OPCODE_HEAVY    = 4'd2;
  localparam [7:0] LAST_SPLITTER   = 8'd254;
  localparam [4:0] LAST_ENTRY      = HEAVY_KEYS - 1;

  localparam [2:0] IDLE   = 3'd0;
  localparam [2:0] SPLIT  = 3'd1;
  localparam [2:0] INSERT = 3'd2;
  localparam [2:0] ORDER  = 3'd3;
  localparam [2:0] FETCH  = 3'd4;
  localparam [2:0] FINISH = 3'd5;

  reg  [2:0] mode;
  reg  [4:0] entry;
  reg        empty;

  wire        head_valid;
  wire [7:0]  head_start;
  wire [9:0]  head_index;

  // --------------------------------------------------------------------------
  // Entry index
  // --------------------------------------------------------------------------

  // The accumulator holds (k+1)*n, and the entry of splitter k is its
  // quotient by 256 less one, floored at zero.
  reg        issuing;
  reg [7:0]  issue_count;
  reg [17:0] accumulator;

  wire [9:0] quotient = accumulator[17:8];

  always @(posedge clk) begin
    if (!rst_n) begin
      issuing    <= 1'b0;
      read_valid <= 1'b0;
    end else if (start) begin
      issuing    <= 1'b1;
      read_valid <= 1'b0;
    end else begin
      read_valid <= issuing | (mode == FETCH);
      if (issuing & (issue_count == LAST_SPLITTER))
        issuing <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (start) begin
      issue_count <= 8'd0;
      accumulator <= {7'd0, total};
      empty       <= (total == 11'd0);
    end else if (issuing) begin
      issue_count <= issue_count + 8'd1;
      accumulator <= accumulator + {7'd0, total};
    end
  end

  // Heavy entries read their key back from the sorted sample
  always @(posedge clk) begin
    if (issuing)
      read_index <= (quotient == 10'd0) ? 10'd0 : quotient - 10'd1;
    else if (mode == FETCH)
      read_index <= head_valid ? head_index : 10'd0;
  end

  // --------------------------------------------------------------------------
  // Read pipeline
  // --------------------------------------------------------------------------

  // Each read carries a tag: heavy word, entry valid, run start
  reg        returned;
  reg        fetched;
  reg [9:0]  returned_index;
  reg [9:0]  fetched_index;
  reg [9:0]  read_tag;
  reg [9:0]  returned_tag;
  reg [9:0]  fetched_tag;
  reg [63:0] splitter;

  always @(posedge clk) begin
    if (!rst_n) begin
      returned <= 1'b0;
      fetched  <= 1'b0;
    end else begin
      returned <= read_valid;
      fetched  <= returned;
    end
  end

  always @(posedge clk) begin
    read_tag       <= {(mode == FETCH), head_valid, head_start};
    returned_tag   <= read_tag;
    fetched_tag    <= returned_tag;
    returned_index <= read_index;
    if (returned) begin
      fetched_index <= returned_index;
      case (returned_index[1:0])
        2'd0:    splitter <= ram_rdata[63:0];
        2'd1:    splitter <= ram_rdata[127:64];
        2'd2:    splitter <= ram_rdata[191:128];
        default: splitter <= ram_rdata[255:192];
      endcase
    end
  end

  wire       heavy_word  = fetched_tag[9];
  wire       heavy_valid = fetched_tag[8];
  wire [7:0] heavy_start = fetched_tag[7:0];

  // --------------------------------------------------------------------------
  // Runs of equal splitters
  // --------------------------------------------------------------------------

  reg [7:0]  emit_count;
  reg [7:0]  run_start;
  reg [7:0]  run_length;
  reg [9:0]  run_index;
  reg        candidate;
  reg [7:0]  candidate_start;
  reg [7:0]  candidate_length;
  reg [9:0]  candidate_index;

  // The load word still holds the previous splitter, because heavy words
  // follow only after the last splitter
  wire split_word = fetched & ~heavy_word;
  wire same       = (splitter == load_word[63:0]);

  always @(posedge clk) begin
    if (!rst_n)
      candidate <= 1'b0;
    else if (split_word & (emit_count != 8'd0))
      candidate <= ~empty & (same ? (emit_count == LAST_SPLITTER) : (run_length[7:1] != 7'd0));
    else
      candidate <= 1'b0;
  end

  always @(posedge clk) begin
    if (start)
      emit_count <= 8'd0;
    else if (fetched)
      emit_count <= emit_count + 8'd1;
  end

  always @(posedge clk) begin
    if (split_word) begin
      candidate_start  <= run_start;
      candidate_length <= same ? run_length + 8'd1 : run_length;
      candidate_index  <= run_index;
      if ((emit_count == 8'd0) | ~same) begin
        run_start  <= emit_count;
        run_length <= 8'd1;
        run_index  <= fetched_index;
      end else begin
        run_length <= run_length + 8'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Heavy table
  // --------------------------------------------------------------------------

  spl_heavy_runs #(
    .HEAVY_KEYS (HEAVY_KEYS)
  ) u_heavy_runs (
    .clk           (clk),
    .rst_n         (rst_n),
    .clear         (start),
    .insert        (candidate),
    .insert_start  (candidate_start),
    .insert_length (candidate_length),
    .insert_index  (candidate_index),
    .order         (mode == ORDER),
    .order_odd     (entry[0]),
    .shift         (mode == FETCH),
    .head_valid    (head_valid),
    .head_start    (head_start),
    .head_index    (head_index)
  );

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  always @(posedge clk) begin
    if (!rst_n)
      mode <= IDLE;
    else if (start)
      mode <= SPLIT;
    else begin
      case (mode)
        SPLIT:   if (split_word & (emit_count == LAST_SPLITTER)) mode <= INSERT;
        INSERT:  mode <= ORDER;
        ORDER:   if (entry == LAST_ENTRY) mode <= FETCH;
        FETCH:   if (entry == LAST_ENTRY) mode <= FINISH;
        FINISH:  if (last_word) mode <= IDLE;
        default: mode <= IDLE;
      endcase
    end
  end

  always @(posedge clk) begin
    if ((mode == INSERT) | (mode == FINISH) | ((mode == ORDER) & (entry == LAST_ENTRY)))
      entry <= 5'd0;
    else if ((mode == ORDER) | (mode == FETCH))
      entry <= entry + 5'd1;
  end

  // --------------------------------------------------------------------------
  // Load words
  // --------------------------------------------------------------------------

  // The emit count wraps after the last splitter, so one more than it numbers
  // the heavy entries.
  wire [7:0]  heavy_entry  = emit_count + 8'd1;
  wire [7:0]  heavy_bucket = heavy_valid ? heavy_start + 8'd1 : 8'd0;
  wire [63:0] heavy_value  = heavy_valid ? splitter : 64'd0;

  // One copy of load_valid for each record slice, so that each copy drives
  // only its own slice's word select toward its lane. The copies carry
  // keep, because synthesis would otherwise merge them into one flop.
  genvar c;
  generate
    for (c = 0; c < 4; c = c + 1) begin : load_copy
      reg valid_q;

      (* keep *)
      always @(posedge clk) begin
        if (!rst_n)
          valid_q <= 1'b0;
        else
          valid_q <= fetched;
      end

      assign load_valid[c] = valid_q;
    end
  endgenerate

  always @(posedge clk) begin
    if (!rst_n)
      last_word <= 1'b0;
    else
      last_word <= fetched & heavy_word & (heavy_entry == {3'd0, LAST_ENTRY});
  end

  always @(posedge clk) begin
    if (split_word)
      load_word <= {OPCODE_SPLITTER, 4'd0, emit_count, 48'd0, splitter};
    else if (fetched)
      load_word <= {OPCODE_HEAVY, 4'd0, heavy_entry, 7'd0, heavy_valid, heavy_bucket, 32'd0, heavy_value};
  end

endmodule
