// ============================================================================
// spl_skew.v
// Skew reporter with crossing to the host clock
// ============================================================================

module spl_skew (
  input         core_clk,
  input         core_rst_n,
  input         host_clk,
  input         host_rst_n,
  input         host_port_rst_n,

  input  [3:0]  event_valid,
  input  [31:0] event_bucket,
  input  [3:0]  event_heavy,
  output        all_delivered,
  input         clear_pass,

  output        skew_valid,
  input         skew_ready,
  output [63:0] skew_data,

  input         scan_en
);

  wire        core_run;
  wire        resend;
  wire [3:0]  write_level;
  wire        write_valid;
  wire [24:0] write_data;
  wire        delivered_valid;
  wire [7:0]  delivered_bucket;

  wire        host_run;
  wire        take;
  wire        read_valid;
  wire [24:0] read_data;

  // Lane event entry
  // Each lane's event is registered before the map logic so that placement
  // can put these flops between the lane and the maps at the north end.
  reg  [3:0]  entry_valid;
  reg  [31:0] entry_bucket;
  reg  [3:0]  entry_heavy;

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      entry_valid <= 4'b0;
    end else begin
      entry_valid <= event_valid;
    end
  end

  always @(posedge core_clk) begin
    entry_bucket <= event_bucket;
    entry_heavy  <= event_heavy;
  end

  // Core side
  spl_skew_maps u_maps (
    .clk              (core_clk),
    .rst_n            (core_rst_n),
    .event_valid      (entry_valid),
    .event_bucket     (entry_bucket),
    .event_heavy      (entry_heavy),
    .clear_pass       (clear_pass),
    .all_delivered    (all_delivered),
    .run              (core_run),
    .resend           (resend),
    .fifo_level       (write_level),
    .write_valid      (write_valid),
    .write_data       (write_data),
    .delivered_valid  (delivered_valid),
    .delivered_bucket (delivered_bucket)
  );

  // Crossing
  spl_skew_fifo u_fifo (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .host_clk         (host_clk),
    .host_rst_n       (host_rst_n),
    .scan_en          (scan_en),
    .write_valid      (write_valid),
    .write_data       (write_data),
    .write_level      (write_level),
    .core_run         (core_run),
    .resend           (resend),
    .delivered_valid  (delivered_valid),
    .delivered_bucket (delivered_bucket),
    .host_run         (host_run),
    .read_offset      (skew_valid),
    .take             (take),
    .read_valid       (read_valid),
    .read_data        (read_data)
  );

  // Host pins
  spl_skew_port u_port (
    .clk        (host_clk),
    .port_rst_n (host_port_rst_n),
    .scan_en    (scan_en),
    .run        (host_run),
    .read_valid (read_valid),
    .read_data  (read_data),
    .take       (take),
    .skew_valid (skew_valid),
    .skew_ready (skew_ready),
    .skew_data  (skew_data)
  );

endmodule
