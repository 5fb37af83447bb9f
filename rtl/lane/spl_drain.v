// ============================================================================
// spl_drain.v
// Drain queue, staging reads and line assembly
// ============================================================================

module spl_drain #(
  parameter DEPTH      = 48,
  parameter COUNT_BITS = 6
) (
  input                       clk,
  input                       rst_n,
  input                       scan_en,

  // closed rows
  input                       push,
  input      [7:0]            push_row,
  input      [7:0]            push_bucket,
  input      [1:0]            push_fill,
  output reg [COUNT_BITS-1:0] queue_count,

  // staging reads
  input      [3:0]            bank_busy,
  output     [3:0]            read_enable,
  output     [7:0]            read_row,
  input      [511:0]          read_data,
  output                      release_valid,
  output     [7:0]            release_row,

  // assembled line
  output                      assembled_valid,
  output     [511:0]          assembled_data,
  output reg [7:0]            assembled_bucket,
  output reg [1:0]            assembled_fill,
  input                       buffer_accept,
  input                       line_taken,

  output                      idle
);

  // --------------------------------------------------------------------------
  // Drain queue
  // --------------------------------------------------------------------------

  // One-hot ring pointers, so that the head read is an AND-OR with a
  // fanout of 18 on each select instead of a wide binary mux
  reg  [DEPTH-1:0]    write_slot;
  reg  [DEPTH-1:0]    read_slot;
  wire [18*DEPTH-1:0] queue;

  wire pop;

  genvar entry;
  generate
    for (entry = 0; entry < DEPTH; entry = entry + 1) begin : queue_entry
      reg [17:0] data;

      always @(posedge clk) begin
        if (push && write_slot[entry])
          data <= {push_row, push_bucket, push_fill};
      end

      assign queue[18*entry +: 18] = data;
    end
  endgenerate

  // The pop decision arrives late, so it only selects between two
  // precomputed counts
  wire [COUNT_BITS-1:0] count_after_push = queue_count + {{(COUNT_BITS-1){1'b0}}, push};

  always @(posedge clk) begin
    if (!rst_n) begin
      write_slot  <= {{(DEPTH-1){1'b0}}, 1'b1};
      read_slot   <= {{(DEPTH-1){1'b0}}, 1'b1};
      queue_count <= {COUNT_BITS{1'b0}};
    end else begin
      if (push)
        write_slot <= {write_slot[DEPTH-2:0], write_slot[DEPTH-1]};
      if (pop)
        read_slot <= {read_slot[DEPTH-2:0], read_slot[DEPTH-1]};
      queue_count <= pop ? count_after_push - 1'b1 : count_after_push;
    end
  end

  reg [17:0] queue_head;
  integer    head_entry;

  always @(*) begin
    queue_head = 18'd0;
    for (head_entry = 0; head_entry < DEPTH; head_entry = head_entry + 1)
      queue_head = queue_head | ({18{read_slot[head_entry]}} & queue[18*head_entry +: 18]);
  end

  // --------------------------------------------------------------------------
  // Line credits
  // --------------------------------------------------------------------------

  // A line holds a credit from its first read until it leaves the lane, and
  // four credits cover the assembly register and the three output entries.
  // The read issue then needs no line_ready, which arrives late from the top.
  reg [2:0] lines_open;
  wire      line_start;
  wire      credit = ~lines_open[2];

  always @(posedge clk) begin
    if (!rst_n)
      lines_open <= 3'd0;
    else
      lines_open <= lines_open + {2'd0, line_start} - {2'd0, line_taken};
  end

  // --------------------------------------------------------------------------
  // Read head
  // --------------------------------------------------------------------------

  reg       head_valid;
  reg [7:0] head_row;
  reg [7:0] head_bucket;
  reg [1:0] head_fill;
  reg [3:0] head_pending;
  reg       head_started;

  reg       land_valid;
  reg [3:0] land_slots;
  reg [7:0] land_row;
  reg [7:0] land_bucket;
  reg [1:0] land_fill;
  reg       land_first;
  reg       land_last;

  reg       assembly_valid;
  reg       assembly_complete;

  wire       read_go    = head_valid & (head_started | credit);
  wire [7:0] busy_twice = {bank_busy, bank_busy} >> head_row[1:0];
  wire [3:0] read_slots = {4{read_go}} & head_pending & ~busy_twice[3:0];
  wire [3:0] remaining  = head_pending & ~read_slots;
  wire       head_done  = head_valid & (remaining == 4'd0);
  wire [7:0] read_twice = {read_slots, read_slots} << head_row[1:0];

  assign line_start  = ~head_started & (|read_slots);
  assign read_enable = read_twice[7:4];
  assign read_row    = head_row;

  assign pop = (~head_valid | head_done) & (queue_count != {COUNT_BITS{1'b0}});

  wire [1:0] pop_fill = queue_head[1:0];

  // The head row is reset because it rotates the read enables, and a shift
  // by an unknown amount is unknown even with no slot to read
  always @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      head_row   <= 8'd0;
    end else if (pop) begin
      head_valid <= 1'b1;
      head_row   <= queue_head[17:10];
    end else if (head_done) begin
      head_valid <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (pop) begin
      head_bucket  <= queue_head[9:2];
      head_fill    <= pop_fill;
      head_pending <= {pop_fill == 2'd3, pop_fill >= 2'd2, pop_fill != 2'd0, 1'b1};
      head_started <= 1'b0;
    end else begin
      head_pending <= remaining;
      head_started <= head_started | (|read_slots);
    end
  end

  // --------------------------------------------------------------------------
  // Landing stage
  // --------------------------------------------------------------------------

  always @(posedge clk) begin
    if (!rst_n)
      land_valid <= 1'b0;
    else
      land_valid <= |read_slots;
  end

  always @(posedge clk) begin
    land_slots  <= read_slots;
    land_row    <= head_row;
    land_bucket <= head_bucket;
    land_fill   <= head_fill;
    land_first  <= ~head_started;
    land_last   <= (remaining == 4'd0);
  end

  assign release_valid = land_valid & land_last;
  assign release_row   = land_row;

  // --------------------------------------------------------------------------
  // Assembly register
  // --------------------------------------------------------------------------

  wire [1023:0] data_twice = {read_data, read_data};
  wire [511:0]  data_slots = data_twice[128*land_row[1:0] +: 512];

  genvar slot;
  generate
    for (slot = 0; slot < 4; slot = slot + 1) begin : assembly_slot
      wire        slot_clk;
      reg [127:0] slot_data;

      spl_clock_gate u_gate (
        .clk         (clk),
        .enable      (land_valid & (land_slots[slot] | land_first)),
        .test_enable (scan_en),
        .gated_clk   (slot_clk)
      );

      // Slots above the fill are cleared by the first landing
      always @(posedge slot_clk) begin
        slot_data <= land_slots[slot] ? data_slots[128*slot +: 128] : 128'd0;
      end

      assign assembled_data[128*slot +: 128] = slot_data;
    end
  endgenerate

  wire assembly_complete_after = land_valid ? land_last : assembly_complete;

  always @(posedge clk) begin
    if (!rst_n) begin
      assembly_valid    <= 1'b0;
      assembly_complete <= 1'b0;
    end else begin
      assembly_valid    <= land_valid | (assembly_valid & ~buffer_accept);
      assembly_complete <= assembly_complete_after;
    end
  end

  always @(posedge clk) begin
    if (land_valid && land_first) begin
      assembled_bucket <= land_bucket;
      assembled_fill   <= land_fill;
    end
  end

  assign assembled_valid = assembly_valid & assembly_complete;

  assign idle = ~head_valid & ~land_valid & ~assembly_valid & (queue_count == {COUNT_BITS{1'b0}});

endmodule
