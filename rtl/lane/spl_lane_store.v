// ============================================================================
// spl_lane_store.v
// Lane back end with state, staging, drain and throttle
// ============================================================================

module spl_lane_store #(
  parameter CLASSIFY_LATENCY = 9
) (
  input          clk,
  input          rst_n,
  input          scan_en,

  // lane port and front end
  input          rec_valid,
  input          rec_cfg,
  output reg     rec_ready,
  input          stop_seen,
  input          cls_valid,
  input          cls_cfg,
  input  [127:0] cls_data,
  input  [7:0]   cls_bucket,
  input          cls_heavy,

  // line output
  output         line_valid,
  input          line_ready,
  output [511:0] line_data,
  output [7:0]   line_bucket,
  output [1:0]   line_fill,

  // skew event
  output         skew_valid,
  output [7:0]   skew_bucket,
  output         skew_heavy
);

  // Records that can still need a row or a queue entry when the ready
  // register is set: the stages from the lane input register through the
  // update register (CLASSIFY_LATENCY + 3), the word now at the port, and
  // three more words that can follow before a cleared ready takes effect.
  localparam RECORDS_AHEAD = CLASSIFY_LATENCY + 7;
  localparam DRAIN_DEPTH   = 32 + RECORDS_AHEAD;
  localparam COUNT_BITS    = 6;

  // --------------------------------------------------------------------------
  // Bucket state
  // --------------------------------------------------------------------------

  wire [7:0]   supply_row;
  wire         alloc;
  wire [8:0]   free_count;

  wire         walk_read;
  wire [7:0]   walk_bucket;
  wire [31:0]  walk_state;
  wire         walk_write;
  wire [7:0]   walk_write_bucket;
  wire [31:0]  walk_write_state;
  wire         walk_push;
  wire [7:0]   walk_push_row;
  wire [7:0]   walk_push_bucket;
  wire [1:0]   walk_push_fill;
  wire         walk_active;
  wire         walk_finish;
  wire         walk_flush;

  wire [3:0]   stage_write;
  wire [7:0]   stage_row;
  wire [127:0] stage_data;

  wire         update_record;
  wire         update_close;
  wire [7:0]   update_row;
  wire [7:0]   update_bucket;
  wire         stop_passed;

  spl_bucket_state u_state (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .cls_valid         (cls_valid),
    .cls_cfg           (cls_cfg),
    .cls_data          (cls_data),
    .cls_bucket        (cls_bucket),
    .cls_heavy         (cls_heavy),
    .supply_row        (supply_row),
    .alloc             (alloc),
    .walk_read         (walk_read),
    .walk_bucket       (walk_bucket),
    .walk_state        (walk_state),
    .walk_write        (walk_write),
    .walk_write_bucket (walk_write_bucket),
    .walk_write_state  (walk_write_state),
    .clear_valid       (walk_finish & walk_flush),
    .stage_write       (stage_write),
    .stage_row         (stage_row),
    .stage_data        (stage_data),
    .update_record     (update_record),
    .update_close      (update_close),
    .update_row        (update_row),
    .update_bucket     (update_bucket),
    .stop_passed       (stop_passed),
    .skew_valid        (skew_valid),
    .skew_bucket       (skew_bucket),
    .skew_heavy        (skew_heavy)
  );

  // --------------------------------------------------------------------------
  // Free rows
  // --------------------------------------------------------------------------

  wire       release_valid;
  wire [7:0] release_row;

  spl_free_rows u_free_rows (
    .clk           (clk),
    .rst_n         (rst_n),
    .alloc         (alloc),
    .release_valid (release_valid),
    .release_row   (release_row),
    .supply_row    (supply_row),
    .free_count    (free_count)
  );

  // --------------------------------------------------------------------------
  // Staging SRAMs
  // --------------------------------------------------------------------------

  wire [3:0]   read_enable;
  wire [7:0]   read_row;
  wire [511:0] read_data;

  spl_staging u_staging (
    .clk          (clk),
    .write_enable (stage_write),
    .write_row    (stage_row),
    .write_data   (stage_data),
    .read_enable  (read_enable),
    .read_row     (read_row),
    .read_data    (read_data)
  );

  // --------------------------------------------------------------------------
  // Drain and line output
  // --------------------------------------------------------------------------

  wire                  queue_push   = update_close | walk_push;
  wire [7:0]            queue_row    = update_close ? update_row : walk_push_row;
  wire [7:0]            queue_bucket = update_close ? update_bucket : walk_push_bucket;
  wire [1:0]            queue_fill   = update_close ? 2'd3 : walk_push_fill;
  wire [COUNT_BITS-1:0] queue_count;
  wire [COUNT_BITS-1:0] queue_free   = DRAIN_DEPTH - queue_count;

  wire         assembled_valid;
  wire [511:0] assembled_data;
  wire [7:0]   assembled_bucket;
  wire [1:0]   assembled_fill;
  wire         buffer_accept;
  wire         line_taken;
  wire         drain_idle;
  wire         line_empty;

  spl_drain #(
    .DEPTH      (DRAIN_DEPTH),
    .COUNT_BITS (COUNT_BITS)
  ) u_drain (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .push             (queue_push),
    .push_row         (queue_row),
    .push_bucket      (queue_bucket),
    .push_fill        (queue_fill),
    .queue_count      (queue_count),
    .bank_busy        (stage_write),
    .read_enable      (read_enable),
    .read_row         (read_row),
    .read_data        (read_data),
    .release_valid    (release_valid),
    .release_row      (release_row),
    .assembled_valid  (assembled_valid),
    .assembled_data   (assembled_data),
    .assembled_bucket (assembled_bucket),
    .assembled_fill   (assembled_fill),
    .buffer_accept    (buffer_accept),
    .line_taken       (line_taken),
    .idle             (drain_idle)
  );

  spl_lane_line_out u_line_out (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .assembled_valid  (assembled_valid),
    .assembled_data   (assembled_data),
    .assembled_bucket (assembled_bucket),
    .assembled_fill   (assembled_fill),
    .accept           (buffer_accept),
    .taken            (line_taken),
    .line_valid       (line_valid),
    .line_ready       (line_ready),
    .line_data        (line_data),
    .line_bucket      (line_bucket),
    .line_fill        (line_fill),
    .empty            (line_empty)
  );

  // --------------------------------------------------------------------------
  // Walker
  // --------------------------------------------------------------------------

  wire flush_start;
  wire early_start;

  spl_walker #(
    .COUNT_BITS (COUNT_BITS)
  ) u_walker (
    .clk          (clk),
    .rst_n        (rst_n),
    .start_flush  (flush_start),
    .start_early  (early_start),
    .queue_free   (queue_free),
    .read         (walk_read),
    .bucket       (walk_bucket),
    .read_state   (walk_state),
    .write        (walk_write),
    .write_bucket (walk_write_bucket),
    .write_state  (walk_write_state),
    .push         (walk_push),
    .push_row     (walk_push_row),
    .push_bucket  (walk_push_bucket),
    .push_fill    (walk_push_fill),
    .active       (walk_active),
    .finish       (walk_finish),
    .flush_mode   (walk_flush)
  );

  // --------------------------------------------------------------------------
  // Records in flight
  // --------------------------------------------------------------------------

  reg       port_record;
  reg [4:0] records_in_flight;
  reg [1:0] ready_low_cycles;

  always @(posedge clk) begin
    if (!rst_n) begin
      port_record       <= 1'b0;
      records_in_flight <= 5'd0;
    end else begin
      port_record       <= rec_valid & ~rec_cfg;
      records_in_flight <= records_in_flight + {4'd0, port_record} - {4'd0, update_record};
    end
  end

  // The word at the port is counted whether or not it is a record, so that
  // no port input feeds the ready logic
  wire [5:0] records_ahead = {1'b0, records_in_flight} + {5'd0, port_record} + 6'd4;

  wire rows_ok  = (free_count >= {3'd0, records_ahead});
  wire queue_ok = (queue_free >= records_ahead);

  // Two words can still arrive after ready falls, so the pipeline is known
  // to stay empty only from the third cycle of a low ready
  always @(posedge clk) begin
    if (!rst_n || rec_ready)
      ready_low_cycles <= 2'd0;
    else if (ready_low_cycles != 2'd3)
      ready_low_cycles <= ready_low_cycles + 2'd1;
  end

  wire quiet = (ready_low_cycles == 2'd3) & ~port_record & (records_in_flight == 5'd0);

  // --------------------------------------------------------------------------
  // Flush and early close
  // --------------------------------------------------------------------------

  reg flush_pending;
  reg stop_reached;
  reg flush_walked;

  wire flush_done = flush_pending & flush_walked & drain_idle & line_empty & (free_count == 9'd256);

  assign flush_start = flush_pending & stop_reached & quiet & ~walk_active & ~flush_walked;
  assign early_start = ~flush_pending & ~stop_seen & quiet & ~rows_ok & drain_idle & ~walk_active;

  always @(posedge clk) begin
    if (!rst_n) begin
      flush_pending <= 1'b0;
      stop_reached  <= 1'b0;
      flush_walked  <= 1'b0;
    end else begin
      flush_pending <= stop_seen | (flush_pending & ~flush_done);
      stop_reached  <= flush_pending & ~flush_done & (stop_reached | stop_passed);
      flush_walked  <= flush_pending & ~flush_done & (flush_walked | (walk_finish & walk_flush));
    end
  end

  // --------------------------------------------------------------------------
  // Throttle
  // --------------------------------------------------------------------------

  always @(posedge clk) begin
    if (!rst_n)
      rec_ready <= 1'b0;
    else
      rec_ready <= ~flush_pending & ~stop_seen & ~walk_active & rows_ok & queue_ok;
  end

endmodule
