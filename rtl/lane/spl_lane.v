// ============================================================================
// spl_lane.v
// Lane partition top
// ============================================================================

module spl_lane #(
  parameter HEAVY_KEYS = 4
) (
  input          core_clk,
  input          core_rst_n,

  input          rec_valid,
  input          rec_cfg,
  input  [127:0] rec_data,
  output         rec_ready,

  output         line_valid,
  input          line_ready,
  output [511:0] line_data,
  output [7:0]   line_bucket,
  output [1:0]   line_fill,

  output         skew_valid,
  output [7:0]   skew_bucket,
  output         skew_heavy,

  input          scan_en,
  input  [7:0]   scan_in,
  output [7:0]   scan_out
);

  // Edge at which the front end registers a classified word, counted with
  // the lane input register as edge 1
  localparam CLASSIFY_LATENCY = 9;

  wire         stop_seen;
  wire         cls_valid;
  wire         cls_cfg;
  wire [127:0] cls_data;
  wire [7:0]   cls_bucket;
  wire         cls_heavy;

  spl_lane_classify #(
    .HEAVY_KEYS (HEAVY_KEYS)
  ) u_classify (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .rec_valid  (rec_valid),
    .rec_cfg    (rec_cfg),
    .rec_data   (rec_data),
    .stop_seen  (stop_seen),
    .cls_valid  (cls_valid),
    .cls_cfg    (cls_cfg),
    .cls_data   (cls_data),
    .cls_bucket (cls_bucket),
    .cls_heavy  (cls_heavy)
  );

  spl_lane_store #(
    .CLASSIFY_LATENCY (CLASSIFY_LATENCY)
  ) u_store (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .rec_valid   (rec_valid),
    .rec_cfg     (rec_cfg),
    .rec_ready   (rec_ready),
    .stop_seen   (stop_seen),
    .cls_valid   (cls_valid),
    .cls_cfg     (cls_cfg),
    .cls_data    (cls_data),
    .cls_bucket  (cls_bucket),
    .cls_heavy   (cls_heavy),
    .line_valid  (line_valid),
    .line_ready  (line_ready),
    .line_data   (line_data),
    .line_bucket (line_bucket),
    .line_fill   (line_fill),
    .skew_valid  (skew_valid),
    .skew_bucket (skew_bucket),
    .skew_heavy  (skew_heavy)
  );

  // The flow stitches the chains
  assign scan_out = 8'd0;

endmodule
