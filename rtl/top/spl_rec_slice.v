// ============================================================================
// spl_rec_slice.v
// One 128-bit slice of the west input register
// ============================================================================

module spl_rec_slice (
  input          clk,
  input          rst_n,

  input          rec_valid,
  input          rec_ready,
  input  [127:0] rec_slot,
  input          rec_slot_keep,
  input          rec_first_keep,
  input          rec_cfg,

  input  [127:0] first_word,
  input          discard,
  input          sampling,
  input          load_valid,
  input  [127:0] load_word,

  output [127:0] slot_word,
  output         accepted,
  output         config_word,

  output         lane_valid,
  output         lane_cfg,
  output [127:0] lane_data,
  output         key_valid,
  output [63:0]  key
);

  // Pin registers
  reg         valid_q;
  reg         cfg_q;
  reg         first_keep_q;
  reg         slot_keep_q;
  reg [127:0] slot_q;
  reg         ready_q;

  // Each slice keeps its own copy of the beat control to cut the fan-out
  // toward its lane. The control flops carry keep, because synthesis would
  // otherwise merge the four copies back into one set.
  (* keep *)
  always @(posedge clk) begin
    valid_q      <= rec_valid;
    cfg_q        <= rec_cfg;
    first_keep_q <= rec_first_keep;
    slot_keep_q  <= rec_slot_keep;
  end

  always @(posedge clk) begin
    slot_q <= rec_slot;
  end

  // rec_ready as it stood when the beat was sampled
  (* keep *)
  always @(posedge clk) begin
    if (!rst_n)
      ready_q <= 1'b0;
    else
      ready_q <= rec_ready;
  end

  // Word to the lane and key to the sampler
  wire kept   = accepted & ~discard;
  wire record = kept & ~cfg_q & slot_keep_q;

  assign accepted    = valid_q & ready_q;
  assign config_word = kept & cfg_q & first_keep_q;
  assign slot_word   = slot_q;

  assign lane_valid = load_valid | config_word | (record & ~sampling);
  assign lane_cfg   = load_valid | cfg_q;
  assign lane_data  = ({128{load_valid}}           & load_word)  |
                      ({128{~load_valid & cfg_q}}  & first_word) |
                      ({128{~load_valid & ~cfg_q}} & slot_q);

  assign key_valid = record & sampling;
  assign key       = slot_q[63:0];

endmodule
