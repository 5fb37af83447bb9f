// ============================================================================
// spl_skew_maps.v
// Skew bucket maps and report scanner
// ============================================================================

module spl_skew_maps (
  input         clk,
  input         rst_n,

  input  [3:0]  event_valid,
  input  [31:0] event_bucket,
  input  [3:0]  event_heavy,

  input         clear_pass,
  output        all_delivered,

  input         run,
  input         resend,
  input  [3:0]  fifo_level,
  output        write_valid,
  output [24:0] write_data,

  input         delivered_valid,
  input  [7:0]  delivered_bucket
);

  integer k;

  // --------------------------------------------------------------------------
  // Event register
  // --------------------------------------------------------------------------

  // Events are registered as two one-hot halves of the bucket number, so no
  // register bit drives the whole 256-bit decode
  reg [63:0] event_high;
  reg [63:0] event_low;

  always @(*) begin
    for (k = 0; k < 4; k = k + 1) begin
      event_high[16*k +: 16] = event_valid[k] ? (16'b1 << event_bucket[8*k+4 +: 4]) : 16'b0;
      event_low[16*k +: 16]  = 16'b1 << event_bucket[8*k +: 4];
    end
  end

  reg [3:0]  event_valid_q;
  reg [63:0] event_high_q;
  reg [63:0] event_low_q;
  reg [3:0]  event_heavy_q;

  always @(posedge clk) begin
    if (!rst_n) begin
      event_valid_q <= 4'b0;
      event_high_q  <= 64'b0;
    end else begin
      event_valid_q <= event_valid;
      event_high_q  <= event_high;
    end
  end

  always @(posedge clk) begin
    event_low_q   <= event_low;
    event_heavy_q <= event_heavy;
  end

  reg [255:0] skewed_set;
  reg [255:0] heavy_set;
  integer     g;
  integer     i;

  always @(*) begin
    skewed_set = 256'b0;
    heavy_set  = 256'b0;
    for (k = 0; k < 4; k = k + 1) begin
      for (g = 0; g < 16; g = g + 1) begin
        for (i = 0; i < 16; i = i + 1) begin
          skewed_set[16*g + i] = skewed_set[16*g + i] | (event_high_q[16*k + g] & event_low_q[16*k + i]);
          heavy_set[16*g + i]  = heavy_set[16*g + i] | (event_high_q[16*k + g] & event_low_q[16*k + i] & event_heavy_q[k]);
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Scanner
  // --------------------------------------------------------------------------

  reg  [255:0] skewed;
  reg  [255:0] heavy;
  reg  [255:0] sent;
  reg  [255:0] delivered;
  reg  [15:0]  pass;

  reg  [15:0]  group;
  reg          pick_valid_q;
  reg  [3:0]   pick_group_q;
  reg  [3:0]   pick_index_q;
  reg  [15:0]  pick_heavy_q;

  // Skewed buckets not yet sent
  wire [255:0] unsent = skewed & ~sent;

  // One-hot group select, to keep the select fanout off the scan path
  reg  [15:0] group_pending;
  reg  [15:0] group_heavy;
  reg  [3:0]  group_index;

  always @(*) begin
    group_pending = 16'b0;
    group_heavy   = 16'b0;
    group_index   = 4'd0;
    for (k = 0; k < 16; k = k + 1) begin
      group_pending = group_pending | ({16{group[k]}} & unsent[16*k +: 16]);
      group_heavy   = group_heavy | ({16{group[k]}} & heavy[16*k +: 16]);
      group_index   = group_index | ({4{group[k]}} & k[3:0]);
    end
  end

  // The pick in the write stage has not reached the sent map yet, so it is
  // masked to avoid sending it twice. It always belongs to the current group
  // because the group moves on only when nothing was found.
  wire [15:0] in_flight = pick_valid_q ? (16'b1 << pick_index_q) : 16'b0;
  wire [15:0] pending   = group_pending & ~in_flight;

  reg  [3:0]  first;

  always @(*) begin
    first = 4'd0;
    for (k = 15; k >= 0; k = k - 1) begin
      if (pending[k]) begin
        first = k[3:0];
      end
    end
  end

  wire       found  = |pending;
  wire [4:0] queued = {1'b0, fifo_level} + {4'b0, pick_valid_q};
  wire       room   = (queued < 5'd8);
  wire       pick   = run & found & room;

  // The group moves on when it has nothing unsent. The in-flight pick is not
  // masked here, which can cost one idle cycle but keeps the select mux out
  // of the pointer loop.
  reg  [15:0] group_unsent;

  always @(*) begin
    for (k = 0; k < 16; k = k + 1) begin
      group_unsent[k] = |unsent[16*k +: 16];
    end
  end

  wire group_busy = |(group & group_unsent);

  always @(posedge clk) begin
    if (!rst_n) begin
      group        <= 16'b1;
      pick_valid_q <= 1'b0;
    end else begin
      pick_valid_q <= pick;
      if (run & ~group_busy) begin
        group <= {group[14:0], group[15]};
      end
    end
  end

  always @(posedge clk) begin
    pick_group_q <= group_index;
    pick_index_q <= first;
    pick_heavy_q <= group_heavy;
  end

  // Report write
  wire [7:0] pick_bucket = {pick_group_q, pick_index_q};
  wire       pick_heavy  = pick_heavy_q[pick_index_q];

  assign write_valid = pick_valid_q & run;
  assign write_data  = {pass, pick_heavy, pick_bucket};

  // --------------------------------------------------------------------------
  // Maps
  // --------------------------------------------------------------------------

  wire [255:0] sent_set      = write_valid ? (256'b1 << pick_bucket) : 256'b0;
  wire [255:0] delivered_set = delivered_valid ? (256'b1 << delivered_bucket) : 256'b0;
  wire [255:0] sent_kept     = resend ? delivered : sent;

  always @(posedge clk) begin
    if (!rst_n) begin
      skewed    <= 256'b0;
      heavy     <= 256'b0;
      sent      <= 256'b0;
      delivered <= 256'b0;
    end else if (clear_pass) begin
      skewed    <= skewed_set;
      heavy     <= heavy_set;
      sent      <= 256'b0;
      delivered <= 256'b0;
    end else begin
      skewed    <= skewed | skewed_set;
      heavy     <= heavy | heavy_set;
      sent      <= sent_kept | sent_set;
      delivered <= delivered | delivered_set;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      pass <= 16'd0;
    end else if (clear_pass) begin
      pass <= pass + 16'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Delivery status
  // --------------------------------------------------------------------------

  // The 256-bit reduction is split over two edges. An event is counted as
  // undelivered from the lane entry register until its bucket shows in
  // group_open, so the flush cannot end between an event and its map update.
  reg  [15:0] group_open;
  reg         event_mapped;
  reg         all_delivered_q;

  wire events_in_flight = |event_valid | |event_valid_q | event_mapped;

  always @(posedge clk) begin
    if (!rst_n) begin
      group_open      <= 16'b0;
      event_mapped    <= 1'b0;
      all_delivered_q <= 1'b0;
    end else begin
      for (k = 0; k < 16; k = k + 1) begin
        group_open[k] <= |(skewed[16*k +: 16] & ~delivered[16*k +: 16]);
      end
      event_mapped    <= |event_valid_q;
      all_delivered_q <= ~events_in_flight & ~|group_open;
    end
  end

  assign all_delivered = all_delivered_q;

endmodule
