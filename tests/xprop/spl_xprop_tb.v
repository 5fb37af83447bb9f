// ============================================================================
// spl_xprop_tb.v
// Four-state reset check of the top control outputs
// ============================================================================

`timescale 1ns/1ps

module spl_xprop_tb;

  // --------------------------------------------------------------------------
  // Stimulus
  // --------------------------------------------------------------------------

  reg          core_clk   = 1'b0;
  reg          host_clk   = 1'b0;
  reg          core_rst_n = 1'b0;
  reg          host_rst_n = 1'b0;
  reg          rec_valid  = 1'b0;
  reg  [511:0] rec_data   = {512{1'bx}};
  reg  [3:0]   rec_keep   = 4'bxxxx;
  reg          rec_cfg    = 1'bx;
  reg          line_ready = 1'b0;
  reg          skew_ready = 1'b0;
  reg          scan_en    = 1'b0;
  reg          test_mode  = 1'b0;
  reg  [40:0]  scan_in    = {41{1'bx}};

  wire         rec_ready;
  wire         line_valid;
  wire [511:0] line_data;
  wire [7:0]   line_bucket;
  wire [1:0]   line_lane;
  wire [1:0]   line_fill;
  wire         skew_valid;
  wire [63:0]  skew_data;
  wire [40:0]  scan_out;

  spl_top dut (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .host_clk    (host_clk),
    .host_rst_n  (host_rst_n),
    .rec_valid   (rec_valid),
    .rec_ready   (rec_ready),
    .rec_data    (rec_data),
    .rec_keep    (rec_keep),
    .rec_cfg     (rec_cfg),
    .line_valid  (line_valid),
    .line_ready  (line_ready),
    .line_data   (line_data),
    .line_bucket (line_bucket),
    .line_lane   (line_lane),
    .line_fill   (line_fill),
    .skew_valid  (skew_valid),
    .skew_ready  (skew_ready),
    .skew_data   (skew_data),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  always #0.476 core_clk = ~core_clk;
  always #1.25  host_clk = ~host_clk;

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  reg     check_core = 1'b0;
  reg     check_host = 1'b0;
  integer faults     = 0;

  always @(negedge core_clk) begin
    if (check_core && (rec_ready !== 1'b0 && rec_ready !== 1'b1)) begin
      faults = faults + 1;
      if (faults <= 10)
        $display("XPROP rec_ready is %b at %0t ps", rec_ready, $realtime);
    end
    if (check_core && (line_valid !== 1'b0 && line_valid !== 1'b1)) begin
      faults = faults + 1;
      if (faults <= 10)
        $display("XPROP line_valid is %b at %0t ps", line_valid, $realtime);
    end
  end

  always @(negedge host_clk) begin
    if (check_host && (skew_valid !== 1'b0 && skew_valid !== 1'b1)) begin
      faults = faults + 1;
      if (faults <= 10)
        $display("XPROP skew_valid is %b at %0t ps", skew_valid, $realtime);
    end
  end

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  // Port registers clear from the second synchronizer stage, so outputs are
  // held to known values from the fourth edge of each reset on
  initial begin
    repeat (4) @(posedge host_clk);
    check_host = 1'b1;
  end

  initial begin
    repeat (4) @(posedge core_clk);
    check_core = 1'b1;
    repeat (28) @(posedge core_clk);
    core_rst_n = 1'b1;
    repeat (3) @(posedge core_clk);
    host_rst_n = 1'b1;
    repeat (2000) @(posedge core_clk);
    if (faults == 0)
      $display("XPROP PASS");
    else
      $display("XPROP FAIL (%0d unknown samples)", faults);
    $finish;
  end

endmodule
