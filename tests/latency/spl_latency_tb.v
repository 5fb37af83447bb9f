// ============================================================================
// spl_latency_tb.v
// Acceptance to staging write latency under back-pressure
// ============================================================================

`timescale 1ns/1ps

module spl_latency_tb;

  localparam RECORDS = 16384;

  // --------------------------------------------------------------------------
  // Design
  // --------------------------------------------------------------------------

  reg          core_clk   = 1'b0;
  reg          host_clk   = 1'b0;
  reg          core_rst_n = 1'b0;
  reg          host_rst_n = 1'b0;
  reg          rec_valid  = 1'b0;
  reg  [511:0] rec_data   = {512{1'b0}};
  reg  [3:0]   rec_keep   = 4'b0000;
  reg          rec_cfg    = 1'b0;
  reg          line_ready = 1'b0;
  reg          skew_ready = 1'b1;
  reg          scan_en    = 1'b0;
  reg          test_mode  = 1'b0;
  reg  [40:0]  scan_in    = {41{1'b0}};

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
  // Staging write probes
  // --------------------------------------------------------------------------

  wire [15:0]       stage_write;
  wire [16*128-1:0] stage_data;
  wire [16*2-1:0]   stage_lane;

  `include "probes.vh"

  // --------------------------------------------------------------------------
  // Scoreboard
  // --------------------------------------------------------------------------

  integer       edge_count = 0;
  integer       limit      = 15;
  integer       beats      = 1500;
  integer       stalled    = 0;
  integer       accepted   = 0;
  integer       faults     = 0;
  integer       latest     = 0;
  integer       earliest   = 1000;
  reg  [127:0]  sent_record [0:RECORDS-1];
  integer       sent_edge   [0:RECORDS-1];
  reg  [1:0]    sent_slot   [0:RECORDS-1];
  reg           written     [0:RECORDS-1];
  integer       slot;

  always @(posedge core_clk) begin
    if (core_rst_n && rec_ready !== 1'b0 && rec_ready !== 1'b1)
      report_fault("unknown rec_ready", accepted);
    if (rec_valid && rec_ready === 1'b0)
      stalled = stalled + 1;
    if (rec_valid && rec_ready && !rec_cfg) begin
      for (slot = 0; slot < 4; slot = slot + 1) begin
        if (rec_keep[slot]) begin
          sent_record[accepted] = rec_data[128*slot +: 128];
          sent_edge[accepted]   = edge_count;
          sent_slot[accepted]   = slot;
          written[accepted]     = 1'b0;
          accepted = accepted + 1;
        end
      end
    end
    edge_count <= edge_count + 1;
  end

  task automatic report_fault;
    input [8*64-1:0] text;
    input integer    sequence;
    begin
      faults = faults + 1;
      if (faults <= 20)
        $display("LATENCY %0s: record %0d at edge %0d", text, sequence, edge_count);
    end
  endtask

  // Called from the probes at each rising edge of a staging SRAM clock
  task automatic stage_written;
    input integer sram;
    reg   [127:0] record;
    integer       sequence;
    integer       latency;
    begin
      if (stage_write[sram]) begin
        record   = stage_data[128*sram +: 128];
        sequence = record[95:64];
        if (record[127:120] !== 8'hA5 || sequence < 0 || sequence >= accepted) begin
          report_fault("unknown write", sequence);
        end else if (sent_record[sequence] !== record) begin
          report_fault("corrupted record", sequence);
        end else if (written[sequence]) begin
          report_fault("second write", sequence);
        end else if (sent_slot[sequence] !== stage_lane[2*sram +: 2]) begin
          report_fault("written in the wrong lane", sequence);
        end else begin
          written[sequence] = 1'b1;
          latency = edge_count - sent_edge[sequence];
          if (latency > latest)
            latest = latency;
          if (latency < earliest)
            earliest = latency;
          if (latency > limit)
            report_fault("late write", sequence);
        end
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Line back-pressure
  // --------------------------------------------------------------------------

  // Long stalls with short windows keep every lane near its throttle point
  integer hold = 0;
  reg     drain = 1'b0;

  always @(negedge core_clk) begin
    if (drain) begin
      line_ready <= 1'b1;
    end else if (hold > 0) begin
      hold = hold - 1;
    end else if (line_ready) begin
      line_ready <= 1'b0;
      hold = 20 + ({$random} % 100);
    end else begin
      line_ready <= 1'b1;
      hold = {$random} % 8;
    end
  end

  // --------------------------------------------------------------------------
  // Source
  // --------------------------------------------------------------------------

  task send_beat;
    input         cfg;
    input [3:0]   keep;
    input [511:0] data;
    begin
      rec_valid = 1'b1;
      rec_cfg   = cfg;
      rec_keep  = keep;
      rec_data  = data;
      @(posedge core_clk);
      while (rec_ready !== 1'b1)
        @(posedge core_clk);
      @(negedge core_clk);
      rec_valid = 1'b0;
    end
  endtask

  reg     [511:0] beat;
  reg     [3:0]   keep;
  reg     [63:0]  splitter;
  integer         index;
  integer         count;
  integer         sequence;

  initial begin
    if ($value$plusargs("limit=%d", limit))
      $display("LATENCY limit %0d edges", limit);
    if ($value$plusargs("beats=%d", beats))
      $display("LATENCY %0d record beats", beats);

    repeat (20) @(posedge core_clk);
    core_rst_n = 1'b1;
    host_rst_n = 1'b1;
    while (!rec_ready)
      @(posedge core_clk);
    @(negedge core_clk);

    // Splitters at the top of each 1/256 of the key range
    for (index = 0; index < 255; index = index + 1) begin
      splitter = index + 1;
      splitter = (splitter << 56) - 1;
      send_beat(1'b1, 4'b0001, {384'd0, 4'd1, 4'd0, index[7:0], 48'd0, splitter});
    end

    // Records, tagged in the payload with their acceptance order
    sequence = 0;
    for (count = 0; count < beats; count = count + 1) begin
      keep = ({$random} % 8 == 0) ? $random : 4'b1111;
      beat = {512{1'b0}};
      for (index = 0; index < 4; index = index + 1) begin
        if (keep[index]) begin
          beat[128*index +: 128] = {8'hA5, 24'd0, sequence[31:0], $random, $random};
          sequence = sequence + 1;
        end
      end
      if (keep != 4'b0000)
        send_beat(1'b0, keep, beat);
      if ({$random} % 10 == 0)
        @(negedge core_clk);
    end

    drain = 1'b1;
    repeat (200) @(posedge core_clk);

    for (index = 0; index < accepted; index = index + 1)
      if (!written[index])
        report_fault("never written", index);

    $display("LATENCY %0d records accepted, %0d cycles stalled by rec_ready", accepted, stalled);
    $display("LATENCY staging write %0d to %0d edges after acceptance", earliest, latest);
    if (faults == 0 && accepted > 0)
      $display("LATENCY PASS");
    else
      $display("LATENCY FAIL (%0d faults)", faults);
    $finish;
  end

  // Watchdog
  initial begin
    #200000;
    $display("LATENCY FAIL (watchdog)");
    $finish;
  end

endmodule
