// ============================================================================
// spl_walker.v
// Flush and early close walk over the bucket states
// ============================================================================

module spl_walker #(
  parameter COUNT_BITS = 6
) (
  input                   clk,
  input                   rst_n,

  input                   start_flush,
  input                   start_early,
  input  [COUNT_BITS-1:0] queue_free,

  // state file access
  output                  read,
  output [7:0]            bucket,
  input  [31:0]           read_state,
  output                  write,
  output [7:0]            write_bucket,
  output [31:0]           write_state,

  // open rows to the drain queue
  output                  push,
  output [7:0]            push_row,
  output [7:0]            push_bucket,
  output [1:0]            push_fill,

  output reg              active,
  output                  finish,
  output reg              flush_mode
);

  reg [8:0] next_bucket;
  reg       read_valid;
  reg [7:0] read_bucket;
  reg       state_valid;
  reg [7:0] state_bucket;

  // --------------------------------------------------------------------------
  // Read issue
  // --------------------------------------------------------------------------

  // Every read in flight may still push a row, so the queue must have room
  // for all of them before the next read goes out
  wire [COUNT_BITS-1:0] in_flight = {{(COUNT_BITS-1){1'b0}}, read_valid} + {{(COUNT_BITS-1){1'b0}}, state_valid};

  wire walking = active & ~next_bucket[8];
  wire room    = (queue_free > in_flight);

  assign read   = walking & room;
  assign bucket = next_bucket[7:0];
  assign finish = active & next_bucket[8] & ~read_valid & ~state_valid;

  always @(posedge clk) begin
    if (!rst_n) begin
      active      <= 1'b0;
      flush_mode  <= 1'b0;
      next_bucket <= 9'd0;
    end else if (!active && (start_flush || start_early)) begin
      active      <= 1'b1;
      flush_mode  <= start_flush;
      next_bucket <= 9'd0;
    end else begin
      if (finish)
        active <= 1'b0;
      if (read)
        next_bucket <= next_bucket + 9'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Read data and close
  // --------------------------------------------------------------------------

  always @(posedge clk) begin
    if (!rst_n) begin
      read_valid  <= 1'b0;
      state_valid <= 1'b0;
    end else begin
      read_valid  <= read;
      state_valid <= read_valid;
    end
  end

  always @(posedge clk) begin
    read_bucket  <= next_bucket[7:0];
    state_bucket <= read_bucket;
  end

  wire [1:0] fill = read_state[23:22];
  wire       open = state_valid & (fill != 2'd0);

  assign push        = open;
  assign push_row    = read_state[31:24];
  assign push_bucket = state_bucket;
  assign push_fill   = fill - 2'd1;

  // An early close keeps the count and only empties the row
  assign write        = open & ~flush_mode;
  assign write_bucket = state_bucket;
  assign write_state  = {read_state[31:24], 2'b00, read_state[21:0]};

endmodule
