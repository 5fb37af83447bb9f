// ============================================================================
// spl_skew_fifo.v
// Report FIFO to host_clk with reset handshake
// ============================================================================

module spl_skew_fifo (
  input         core_clk,
  input         core_rst_n,
  input         host_clk,
  input         host_rst_n,
  input         scan_en,

  input         write_valid,
  input  [24:0] write_data,
  output [3:0]  write_level,
  output        core_run,
  output        resend,
  output        delivered_valid,
  output [7:0]  delivered_bucket,

  output        host_run,
  input         read_offset,
  input         take,
  output        read_valid,
  output [24:0] read_data
);

  // --------------------------------------------------------------------------
  // Storage
  // --------------------------------------------------------------------------

  reg  [3:0]  write_bin;
  reg  [3:0]  write_gray;
  reg  [3:0]  done_bin;
  wire [24:0] slot [0:7];

  genvar s;
  generate
    for (s = 0; s < 8; s = s + 1) begin : entry
      wire        gated_clk;
      reg  [24:0] data;

      spl_clock_gate u_gate (
        .clk         (core_clk),
        .enable      (write_valid & (write_bin[2:0] == s)),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
      );

      always @(posedge gated_clk) begin
        data <= write_data;
      end

      assign slot[s] = data;
    end
  endgenerate

  // --------------------------------------------------------------------------
  // Crossings
  // --------------------------------------------------------------------------

  reg         core_req;
  reg         host_need;
  reg         host_ack;
  reg  [3:0]  take_bin;
  reg  [3:0]  take_gray;

  wire [3:0]  take_gray_sync;
  wire        host_need_sync;
  wire        host_ack_sync;
  wire [3:0]  write_gray_sync;
  wire        core_req_sync;

  // The chains have no reset, so a reset of the receiving side never shows
  // it a request or acknowledge level that the other side does not drive
  spl_sync #(
    .WIDTH (4)
  ) u_take_sync (
    .clk   (core_clk),
    .rst_n (1'b1),
    .d     (take_gray),
    .q     (take_gray_sync)
  );

  spl_sync #(
    .WIDTH (2)
  ) u_host_state_sync (
    .clk   (core_clk),
    .rst_n (1'b1),
    .d     ({host_ack, host_need}),
    .q     ({host_ack_sync, host_need_sync})
  );

  spl_sync #(
    .WIDTH (4)
  ) u_write_sync (
    .clk   (host_clk),
    .rst_n (1'b1),
    .d     (write_gray),
    .q     (write_gray_sync)
  );

  spl_sync #(
    .WIDTH (1)
  ) u_core_req_sync (
    .clk   (host_clk),
    .rst_n (1'b1),
    .d     (core_req),
    .q     (core_req_sync)
  );

  wire [3:0] take_sync_bin;
  wire [3:0] write_sync_bin;

  assign take_sync_bin[3]  = take_gray_sync[3];
  assign take_sync_bin[2]  = take_sync_bin[3] ^ take_gray_sync[2];
  assign take_sync_bin[1]  = take_sync_bin[2] ^ take_gray_sync[1];
  assign take_sync_bin[0]  = take_sync_bin[1] ^ take_gray_sync[0];

  assign write_sync_bin[3] = write_gray_sync[3];
  assign write_sync_bin[2] = write_sync_bin[3] ^ write_gray_sync[2];
  assign write_sync_bin[1] = write_sync_bin[2] ^ write_gray_sync[1];
  assign write_sync_bin[0] = write_sync_bin[1] ^ write_gray_sync[0];

  // --------------------------------------------------------------------------
  // Core side handshake
  // --------------------------------------------------------------------------

  reg  running;
  reg  cleared;
  reg  aligned;

  // Entries taken before the acknowledge are marked delivered first. A host
  // side request closes the port long before it acknowledges, so the take
  // count is settled here. After a core reset the count is not walked.
  wire walk_done = (done_bin == take_sync_bin);
  wire hold_done = core_req & host_ack_sync & (walk_done | ~aligned);
  wire raise     = ~running & ~core_req & ~cleared & ~host_ack_sync;
  wire settled   = ~core_req & cleared & ~host_ack_sync;
  wire again     = settled & host_need_sync;
  wire resume    = settled & ~host_need_sync;

  // The request has no reset. Dropping it at a core reset would end a
  // handshake that the host side has not finished.
  always @(posedge core_clk) begin
    if (raise) begin
      core_req <= 1'b1;
    end else if (hold_done) begin
      core_req <= 1'b0;
    end
  end

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      running <= 1'b0;
      cleared <= 1'b0;
      aligned <= 1'b0;
    end else begin
      if (resume) begin
        running <= 1'b1;
      end else if (host_need_sync) begin
        running <= 1'b0;
      end

      if (hold_done) begin
        cleared <= 1'b1;
      end else if (again | resume) begin
        cleared <= 1'b0;
      end

      if (resume) begin
        aligned <= 1'b1;
      end else if (hold_done) begin
        aligned <= 1'b0;
      end
    end
  end

  assign core_run = running;
  assign resend   = hold_done;

  // --------------------------------------------------------------------------
  // Core side pointers
  // --------------------------------------------------------------------------

  wire walk_allowed = running | (core_req & aligned);
  wire walk         = walk_allowed & ~walk_done;

  wire [3:0] write_next = write_bin + 4'd1;
  wire [3:0] done_next  = done_bin + 4'd1;

  // The pointers have no reset. The handshake clears them once the host side
  // is held, because a pointer that jumps under a running host side shows it
  // stale entries.
  always @(posedge core_clk) begin
    if (hold_done) begin
      write_bin  <= 4'd0;
      write_gray <= 4'd0;
    end else if (write_valid) begin
      write_bin  <= write_next;
      write_gray <= write_next ^ {1'b0, write_next[3:1]};
    end
  end

  always @(posedge core_clk) begin
    if (hold_done) begin
      done_bin <= 4'd0;
    end else if (walk) begin
      done_bin <= done_next;
    end
  end

  assign write_level      = write_bin - done_bin;
  assign delivered_valid  = walk;
  assign delivered_bucket = slot[done_bin[2:0]][7:0];

  // --------------------------------------------------------------------------
  // Host side handshake
  // --------------------------------------------------------------------------

  wire ack_rise = core_req_sync & ~host_ack;
  wire ack_fall = ~core_req_sync & host_ack;

  always @(posedge host_clk) begin
    if (ack_rise) begin
      host_ack <= 1'b1;
    end else if (ack_fall) begin
      host_ack <= 1'b0;
    end
  end

  always @(posedge host_clk) begin
    if (!host_rst_n) begin
      host_need <= 1'b1;
    end else if (ack_rise) begin
      host_need <= 1'b0;
    end
  end

  // The port closes as soon as a request is seen
  assign host_run = ~host_need & ~host_ack & ~core_req_sync;

  // --------------------------------------------------------------------------
  // Host side pointer and read
  // --------------------------------------------------------------------------

  wire [3:0] take_next = take_bin + 4'd1;

  // Cleared as the acknowledge falls, while the core side waits with its
  // request low. The core walks again one cycle after it sees the fall, by
  // which time the zero has arrived.
  always @(posedge host_clk) begin
    if (ack_fall) begin
      take_bin  <= 4'd0;
      take_gray <= 4'd0;
    end else if (take) begin
      take_bin  <= take_next;
      take_gray <= take_next ^ {1'b0, take_next[3:1]};
    end
  end

  // Storage is read under the synchronized write pointer only
  wire [3:0] read_bin = take_bin + {3'b0, read_offset};

  assign read_valid = (read_bin != write_sync_bin);
  assign read_data  = slot[read_bin[2:0]];

endmodule
