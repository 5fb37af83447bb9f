// ============================================================================
// spl_rec_in.v
// West input register and per-lane word select
// ============================================================================

module spl_rec_in (
  input          clk,
  input          rst_n,

  input          rec_valid,
  input          rec_ready,
  input  [511:0] rec_data,
  input  [3:0]   rec_keep,
  input          rec_cfg,

  input          discard,
  input          sampling,
  input  [3:0]   load_valid,
  input  [127:0] load_word,

  output         beat_accepted,
  output         word_valid,
  output [3:0]   word_opcode,
  output [31:0]  word_value,

  output [3:0]   lane_valid,
  output [3:0]   lane_cfg,
  output [511:0] lane_data,

  output [3:0]   key_valid,
  output [255:0] keys
);

  wire [127:0] first_word;
  wire         first_accepted;
  wire         first_config;

  // Slot 0 also carries every configuration word
  spl_rec_slice u_slice0 (
    .clk            (clk),
    .rst_n          (rst_n),
    .rec_valid      (rec_valid),
    .rec_ready      (rec_ready),
    .rec_slot       (rec_data[127:0]),
    .rec_slot_keep  (rec_keep[0]),
    .rec_first_keep (rec_keep[0]),
    .rec_cfg        (rec_cfg),
    .first_word     (first_word),
    .discard        (discard),
    .sampling       (sampling),
    .load_valid     (load_valid[0]),
    .load_word      (load_word),
    .slot_word      (first_word),
    .accepted       (first_accepted),
    .config_word    (first_config),
    .lane_valid     (lane_valid[0]),
    .lane_cfg       (lane_cfg[0]),
    .lane_data      (lane_data[127:0]),
    .key_valid      (key_valid[0]),
    .key            (keys[63:0])
  );

  genvar p;
  generate
    for (p = 1; p < 4; p = p + 1) begin : slice
      spl_rec_slice u_slice (
        .clk            (clk),
        .rst_n          (rst_n),
        .rec_valid      (rec_valid),
        .rec_ready      (rec_ready),
        .rec_slot       (rec_data[128*p+127:128*p]),
        .rec_slot_keep  (rec_keep[p]),
        .rec_first_keep (rec_keep[0]),
        .rec_cfg        (rec_cfg),
        .first_word     (first_word),
        .discard        (discard),
        .sampling       (sampling),
        .load_valid     (load_valid[p]),
        .load_word      (load_word),
        .slot_word      (),
        .accepted       (),
        .config_word    (),
        .lane_valid     (lane_valid[p]),
        .lane_cfg       (lane_cfg[p]),
        .lane_data      (lane_data[128*p+127:128*p]),
        .key_valid      (key_valid[p]),
        .key            (keys[64*p+63:64*p])
      );
    end
  endgenerate

  // Slot 0 word to the run control
  assign beat_accepted = first_accepted;
  assign word_valid    = first_config;
  assign word_opcode   = first_word[127:124];
  assign word_value    = first_word[31:0];

endmodule
