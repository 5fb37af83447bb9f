// ============================================================================
// spl_top.v
// Euphonia-SPL splitter top level
// ============================================================================

// HEAVY_KEYS must equal spl_lane's default. The lanes are hardened blocks and
// take no parameter override, so both defaults are changed together.
module spl_top #(
  parameter HEAVY_KEYS = 4
) (
  input          core_clk,
  input          core_rst_n,
  input          host_clk,
  input          host_rst_n,

  input          rec_valid,
  output         rec_ready,
  input  [511:0] rec_data,
  input  [3:0]   rec_keep,
  input          rec_cfg,

  output         line_valid,
  input          line_ready,
  output [511:0] line_data,
  output [7:0]   line_bucket,
  output [1:0]   line_lane,
  output [1:0]   line_fill,

  output         skew_valid,
  input          skew_ready,
  output [63:0]  skew_data,

  input          scan_en,
  input          test_mode,
  input  [40:0]  scan_in,
  output [40:0]  scan_out
);

  // ==========================================================================
  // Resets
  // ==========================================================================

  wire core_port_rst_n;
  wire core_logic_rst_n;
  wire host_port_rst_n;
  wire host_logic_rst_n;

  spl_reset_sync u_core_reset (
    .clk        (core_clk),
    .rst_in_n   (core_rst_n),
    .test_mode  (test_mode),
    .port_rst_n (core_port_rst_n),
    .rst_n      (core_logic_rst_n)
  );

  spl_reset_sync u_host_reset (
    .clk        (host_clk),
    .rst_in_n   (host_rst_n),
    .test_mode  (test_mode),
    .port_rst_n (host_port_rst_n),
    .rst_n      (host_logic_rst_n)
  );

  // Local reset copies
  // The core reset reaches about 11,000 flops across the whole die, so the
  // logic of each unit gets its own registered copy placed near its loads.
  // The few port registers keep the second synchronizer stage, so they are
  // cleared ahead of the logic and released before it. The units that own
  // a port register also see the third stage itself, so a one-cycle reset
  // cannot let a port register rise between its own clear and the clear of
  // the logic behind it.
  wire rec_in_rst_n;
  wire control_rst_n;
  wire sample_rst_n;
  wire lane0_rst_n;
  wire lane1_rst_n;
  wire lane2_rst_n;
  wire lane3_rst_n;
  wire pair01_rst_n;
  wire pair23_rst_n;
  wire line_out_rst_n;
  wire skew_rst_n;

  spl_reset_pipe u_reset_rec_in (
    .clk       (core_clk),
    .rst_in_n  (core_logic_rst_n),
    .rst_out_n (rec_in_rst_n)
  );

  spl_reset_pipe u_reset_control (
    .clk       (core_clk),
    .rst_in_n  (core_logic_rst_n),
    .rst_out_n (control_rst_n)
  );

  spl_reset_pipe u_reset_sample (
    .clk       (core_clk),
    .rst_in_n  (core_logic_rst_n),
    .rst_out_n (sample_rst_n)
  );

  spl_reset_pipe u_reset_lane0 (
    .clk       (core_clk),
    .rst_in_n  (core_logic_rst_n),
    .rst_out_n (lane0_rst_n)
  );

  spl_reset_pipe u_reset_lane1 (
    .clk       (core_clk),
    .rst_in_n  (core_logic_rst_n),
    .rst_out_n (lane1_rst_n)
  );

  spl_reset_pipe u_reset_lane2 (
    .clk       (core_clk),
    .rst_in_n  (core_logic_rst_n),
    .rst_out_n (lane2_rst_n)
  );

  spl_reset_pipe u_reset_lane3 (
    .clk       (core_clk),
    .rst_in_n  (core_logic_rst_n),
    .rst_out_n (lane3_rst_n)
  );

  spl_reset_pipe u_reset_pair01 (
    .clk       (core_clk),
    .rst_in_n  (core_logic_rst_n),
    .rst_out_n (pair01_rst_n)
  );

  spl_reset_pipe u_reset_pair23 (
    .clk       (core_clk),
    .rst_in_n  (core_logic_rst_n),
    .rst_out_n (pair23_rst_n)
  );

  spl_reset_pipe u_reset_line_out (
    .clk       (core_clk),
    .rst_in_n  (core_logic_rst_n),
    .rst_out_n (line_out_rst_n)
  );

  spl_reset_pipe u_reset_skew (
    .clk       (core_clk),
    .rst_in_n  (core_logic_rst_n),
    .rst_out_n (skew_rst_n)
  );

  // ==========================================================================
  // Input register and run control
  // ==========================================================================

  wire         discard;
  wire         sampling;
  wire         beat_accepted;
  wire         word_valid;
  wire [3:0]   word_opcode;
  wire [31:0]  word_value;
  wire [31:0]  seed;
  wire         sample_prime;
  wire         sample_start;
  wire         select_start;
  wire         sample_busy;
  wire [3:0]   load_valid;
  wire [127:0] load_word;
  wire         clear_pass;
  wire         all_delivered;

  wire [3:0]   lane_in_valid;
  wire [3:0]   lane_in_cfg;
  wire [511:0] lane_in_data;
  wire [3:0]   lane_in_ready;
  wire [3:0]   key_valid;
  wire [255:0] keys;

  spl_rec_in u_rec_in (
    .clk           (core_clk),
    .rst_n         (rec_in_rst_n),
    .rec_valid     (rec_valid),
    .rec_ready     (rec_ready),
    .rec_data      (rec_data),
    .rec_keep      (rec_keep),
    .rec_cfg       (rec_cfg),
    .discard       (discard),
    .sampling      (sampling),
    .load_valid    (load_valid),
    .load_word     (load_word),
    .beat_accepted (beat_accepted),
    .word_valid    (word_valid),
    .word_opcode   (word_opcode),
    .word_value    (word_value),
    .lane_valid    (lane_in_valid),
    .lane_cfg      (lane_in_cfg),
    .lane_data     (lane_in_data),
    .key_valid     (key_valid),
    .keys          (keys)
  );

  spl_control u_control (
    .clk           (core_clk),
    .port_rst_n    (core_port_rst_n),
    .rst_n         (control_rst_n & core_logic_rst_n),
    .beat_accepted (beat_accepted),
    .word_valid    (word_valid),
    .word_opcode   (word_opcode),
    .word_value    (word_value),
    .lane_ready    (lane_in_ready),
    .all_delivered (all_delivered),
    .sample_busy   (sample_busy),
    .rec_ready     (rec_ready),
    .discard       (discard),
    .sampling      (sampling),
    .seed          (seed),
    .sample_prime  (sample_prime),
    .sample_start  (sample_start),
    .select_start  (select_start),
    .clear_pass    (clear_pass)
  );

  // ==========================================================================
  // Sampler, sorter and selector
  // ==========================================================================

  spl_sample #(
    .HEAVY_KEYS (HEAVY_KEYS)
  ) u_sample (
    .clk          (core_clk),
    .rst_n        (sample_rst_n),
    .scan_en      (scan_en),
    .seed         (seed),
    .prime        (sample_prime),
    .start        (sample_start),
    .key_valid    (key_valid),
    .keys         (keys),
    .select_start (select_start),
    .load_valid   (load_valid),
    .load_word    (load_word),
    .busy         (sample_busy)
  );

  // ==========================================================================
  // Lanes
  // ==========================================================================

  wire [3:0]    lane_line_valid;
  wire [3:0]    lane_line_ready;
  wire [2047:0] lane_line_data;
  wire [31:0]   lane_line_bucket;
  wire [7:0]    lane_line_fill;
  wire [3:0]    lane_skew_valid;
  wire [31:0]   lane_skew_bucket;
  wire [3:0]    lane_skew_heavy;

  spl_lane u_lane0 (
    .core_clk    (core_clk),
    .core_rst_n  (lane0_rst_n),
    .rec_valid   (lane_in_valid[0]),
    .rec_cfg     (lane_in_cfg[0]),
    .rec_data    (lane_in_data[127:0]),
    .rec_ready   (lane_in_ready[0]),
    .line_valid  (lane_line_valid[0]),
    .line_ready  (lane_line_ready[0]),
    .line_data   (lane_line_data[511:0]),
    .line_bucket (lane_line_bucket[7:0]),
    .line_fill   (lane_line_fill[1:0]),
    .skew_valid  (lane_skew_valid[0]),
    .skew_bucket (lane_skew_bucket[7:0]),
    .skew_heavy  (lane_skew_heavy[0]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[16:9]),
    .scan_out    (scan_out[16:9])
  );

  spl_lane u_lane1 (
    .core_clk    (core_clk),
    .core_rst_n  (lane1_rst_n),
    .rec_valid   (lane_in_valid[1]),
    .rec_cfg     (lane_in_cfg[1]),
    .rec_data    (lane_in_data[255:128]),
    .rec_ready   (lane_in_ready[1]),
    .line_valid  (lane_line_valid[1]),
    .line_ready  (lane_line_ready[1]),
    .line_data   (lane_line_data[1023:512]),
    .line_bucket (lane_line_bucket[15:8]),
    .line_fill   (lane_line_fill[3:2]),
    .skew_valid  (lane_skew_valid[1]),
    .skew_bucket (lane_skew_bucket[15:8]),
    .skew_heavy  (lane_skew_heavy[1]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[24:17]),
    .scan_out    (scan_out[24:17])
  );

  spl_lane u_lane2 (
    .core_clk    (core_clk),
    .core_rst_n  (lane2_rst_n),
    .rec_valid   (lane_in_valid[2]),
    .rec_cfg     (lane_in_cfg[2]),
    .rec_data    (lane_in_data[383:256]),
    .rec_ready   (lane_in_ready[2]),
    .line_valid  (lane_line_valid[2]),
    .line_ready  (lane_line_ready[2]),
    .line_data   (lane_line_data[1535:1024]),
    .line_bucket (lane_line_bucket[23:16]),
    .line_fill   (lane_line_fill[5:4]),
    .skew_valid  (lane_skew_valid[2]),
    .skew_bucket (lane_skew_bucket[23:16]),
    .skew_heavy  (lane_skew_heavy[2]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[32:25]),
    .scan_out    (scan_out[32:25])
  );

  spl_lane u_lane3 (
    .core_clk    (core_clk),
    .core_rst_n  (lane3_rst_n),
    .rec_valid   (lane_in_valid[3]),
    .rec_cfg     (lane_in_cfg[3]),
    .rec_data    (lane_in_data[511:384]),
    .rec_ready   (lane_in_ready[3]),
    .line_valid  (lane_line_valid[3]),
    .line_ready  (lane_line_ready[3]),
    .line_data   (lane_line_data[2047:1536]),
    .line_bucket (lane_line_bucket[31:24]),
    .line_fill   (lane_line_fill[7:6]),
    .skew_valid  (lane_skew_valid[3]),
    .skew_bucket (lane_skew_bucket[31:24]),
    .skew_heavy  (lane_skew_heavy[3]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[40:33]),
    .scan_out    (scan_out[40:33])
  );

  // Top chains are stitched by the flow
  assign scan_out[8:0] = 9'd0;

  // ==========================================================================
  // Line arbiters and output buffer
  // ==========================================================================

  wire         north_valid;
  wire         north_ready;
  wire [511:0] north_data;
  wire [7:0]   north_bucket;
  wire [1:0]   north_lane;
  wire [1:0]   north_fill;

  wire         south_valid;
  wire         south_ready;
  wire [511:0] south_data;
  wire [7:0]   south_bucket;
  wire [1:0]   south_lane;
  wire [1:0]   south_fill;

  spl_line_pair #(
    .PAIR (0)
  ) u_pair01 (
    .clk         (core_clk),
    .rst_n       (pair01_rst_n),
    .scan_en     (scan_en),
    .even_valid  (lane_line_valid[0]),
    .even_ready  (lane_line_ready[0]),
    .even_data   (lane_line_data[511:0]),
    .even_bucket (lane_line_bucket[7:0]),
    .even_fill   (lane_line_fill[1:0]),
    .odd_valid   (lane_line_valid[1]),
    .odd_ready   (lane_line_ready[1]),
    .odd_data    (lane_line_data[1023:512]),
    .odd_bucket  (lane_line_bucket[15:8]),
    .odd_fill    (lane_line_fill[3:2]),
    .out_valid   (north_valid),
    .out_ready   (north_ready),
    .out_data    (north_data),
    .out_bucket  (north_bucket),
    .out_lane    (north_lane),
    .out_fill    (north_fill)
  );

  spl_line_pair #(
    .PAIR (1)
  ) u_pair23 (
    .clk         (core_clk),
    .rst_n       (pair23_rst_n),
    .scan_en     (scan_en),
    .even_valid  (lane_line_valid[2]),
    .even_ready  (lane_line_ready[2]),
    .even_data   (lane_line_data[1535:1024]),
    .even_bucket (lane_line_bucket[23:16]),
    .even_fill   (lane_line_fill[5:4]),
    .odd_valid   (lane_line_valid[3]),
    .odd_ready   (lane_line_ready[3]),
    .odd_data    (lane_line_data[2047:1536]),
    .odd_bucket  (lane_line_bucket[31:24]),
    .odd_fill    (lane_line_fill[7:6]),
    .out_valid   (south_valid),
    .out_ready   (south_ready),
    .out_data    (south_data),
    .out_bucket  (south_bucket),
    .out_lane    (south_lane),
    .out_fill    (south_fill)
  );

  spl_line_out u_line_out (
    .clk          (core_clk),
    .port_rst_n   (core_port_rst_n),
    .rst_n        (line_out_rst_n & core_logic_rst_n),
    .scan_en      (scan_en),
    .north_valid  (north_valid),
    .north_ready  (north_ready),
    .north_data   (north_data),
    .north_bucket (north_bucket),
    .north_lane   (north_lane),
    .north_fill   (north_fill),
    .south_valid  (south_valid),
    .south_ready  (south_ready),
    .south_data   (south_data),
    .south_bucket (south_bucket),
    .south_lane   (south_lane),
    .south_fill   (south_fill),
    .line_valid   (line_valid),
    .line_ready   (line_ready),
    .line_data    (line_data),
    .line_bucket  (line_bucket),
    .line_lane    (line_lane),
    .line_fill    (line_fill)
  );

  // ==========================================================================
  // Skew reports
  // ==========================================================================

  spl_skew u_skew (
    .core_clk        (core_clk),
    .core_rst_n      (skew_rst_n),
    .host_clk        (host_clk),
    .host_rst_n      (host_logic_rst_n),
    .host_port_rst_n (host_port_rst_n),
    .event_valid     (lane_skew_valid),
    .event_bucket    (lane_skew_bucket),
    .event_heavy     (lane_skew_heavy),
    .all_delivered   (all_delivered),
    .clear_pass      (clear_pass),
    .skew_valid      (skew_valid),
    .skew_ready      (skew_ready),
    .skew_data       (skew_data),
    .scan_en         (scan_en)
  );

endmodule
