// ============================================================================
// spl_line_out.v
// Final line arbiter and east output buffer
// ============================================================================

module spl_line_out (
  input          clk,
  input          port_rst_n,
  input          rst_n,
  input          scan_en,

  input          north_valid,
  output         north_ready,
  input  [511:0] north_data,
  input  [7:0]   north_bucket,
  input  [1:0]   north_lane,
  input  [1:0]   north_fill,

  input          south_valid,
  output         south_ready,
  input  [511:0] south_data,
  input  [7:0]   south_bucket,
  input  [1:0]   south_lane,
  input  [1:0]   south_fill,

  output         line_valid,
  input          line_ready,
  output [511:0] line_data,
  output [7:0]   line_bucket,
  output [1:0]   line_lane,
  output [1:0]   line_fill
);

  localparam LINE_BITS = 524;

  wire                 north_arriving;
  wire                 north_held;
  wire [LINE_BITS-1:0] north_line;
  wire [LINE_BITS-1:0] north_held_line;
  wire                 north_take;

  wire                 south_arriving;
  wire                 south_held;
  wire [LINE_BITS-1:0] south_line;
  wire [LINE_BITS-1:0] south_held_line;
  wire                 south_take;

  assign north_line = {north_lane, north_fill, north_bucket, north_data};
  assign south_line = {south_lane, south_fill, south_bucket, south_data};

  // Input skids
  spl_line_skid #(
    .WIDTH (LINE_BITS)
  ) u_north (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .in_valid    (north_valid),
    .in_ready    (north_ready),
    .in_data     (north_line),
    .arriving    (north_arriving),
    .held        (north_held),
    .held_data   (north_held_line),
    .take        (north_take)
  );

  spl_line_skid #(
    .WIDTH (LINE_BITS)
  ) u_south (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .in_valid    (south_valid),
    .in_ready    (south_ready),
    .in_data     (south_line),
    .arriving    (south_arriving),
    .held        (south_held),
    .held_data   (south_held_line),
    .take        (south_take)
  );

  // Round-robin grant
  reg  head_valid;
  reg  spare_valid;
  reg  last_south;
  reg  write_entry;

  // The read pointer selects the head entry for all 524 output bits. As one
  // register it drove about 530 multiplexers, which made the line outputs
  // miss setup behind its fan-out tree and left its own hold unrepaired,
  // since the same input was setup-critical (run top-15). It is kept as one
  // copy for each slice of the line, so that each output bit sees one flop
  // and one multiplexer. The copies are written alike and never differ.
  localparam READ_COPIES = 16;
  localparam READ_SLICE  = (LINE_BITS + READ_COPIES - 1) / READ_COPIES;
  (* keep *) reg [READ_COPIES-1:0] read_entry;

  // The buffer takes a line only while the spare entry is empty. That flag is
  // a register, so line_ready never reaches the grant or the skids.
  wire north_offer = north_held | north_arriving;
  wire south_offer = south_held | south_arriving;
  wire accept      = ~spare_valid;
  wire pick_south  = south_offer & (~north_offer | ~last_south);
  wire push        = accept & (north_offer | south_offer);

  assign north_take = push & ~pick_south;
  assign south_take = push & pick_south;

  always @(posedge clk) begin
    if (!rst_n) begin
      last_south <= 1'b0;
    end else if (push) begin
      last_south <= pick_south;
    end
  end

  // Output buffer valid logic
  // head_valid marks one line held and spare_valid a second one behind it
  wire refill = spare_valid | push;
  wire pop    = head_valid & line_ready;

  // The port register leaves reset one stage before the logic behind it,
  // so it takes no line while that logic is still in reset. Without rst_n
  // here a one-cycle core reset offered a line from before the reset.
  always @(posedge clk) begin
    if (!port_rst_n) begin
      head_valid <= 1'b0;
    end else if (head_valid) begin
      head_valid <= rst_n & (~line_ready | refill);
    end else begin
      head_valid <= rst_n & push;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      spare_valid <= 1'b0;
    end else begin
      spare_valid <= head_valid & ~line_ready & refill;
    end
  end

  // Entry pointers
  // The two entries are written in turn and read in turn. line_ready arrives
  // late in the cycle, so it reaches only the flags and the read pointer and
  // never a clock-gate enable.
  always @(posedge clk) begin
    if (!rst_n) begin
      write_entry <= 1'b0;
    end else if (push) begin
      write_entry <= ~write_entry;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      read_entry <= {READ_COPIES{1'b0}};
    end else if (pop) begin
      read_entry <= ~read_entry;
    end
  end

`ifndef SYNTHESIS
  // The copies never differ once reset. Gate-level runs start every flop
  // at a random value, so the check waits for the first reset.
  reg read_copies_reset = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      read_copies_reset <= 1'b1;
    end else if (read_copies_reset && read_entry !== {READ_COPIES{1'b0}} &&
                 read_entry !== {READ_COPIES{1'b1}}) begin
      $error("spl_line_out: read pointer copies differ: %b", read_entry);
    end
  end
`endif

  // Output buffer entries
  // The selects include the push, so chosen is zero without a push
  wire [LINE_BITS-1:0] chosen = ({LINE_BITS{north_take & north_held}}  & north_held_line) |
                                ({LINE_BITS{north_take & ~north_held}} & north_line)      |
                                ({LINE_BITS{south_take & south_held}}  & south_held_line) |
                                ({LINE_BITS{south_take & ~south_held}} & south_line);
  wire [LINE_BITS-1:0] entry0_line_n;
  wire [LINE_BITS-1:0] entry1_line_n;

  // Both entries hold the line inverted, because the flops of the library
  // have only an inverted output.
  spl_gated_reg #(
    .WIDTH (LINE_BITS)
  ) u_entry0 (
    .clk     (clk),
    .enable  (push & ~write_entry),
    .scan_en (scan_en),
    .d       (~chosen),
    .q       (entry0_line_n)
  );

  spl_gated_reg #(
    .WIDTH (LINE_BITS)
  ) u_entry1 (
    .clk     (clk),
    .enable  (push & write_entry),
    .scan_en (scan_en),
    .d       (~chosen),
    .q       (entry1_line_n)
  );

  wire [LINE_BITS-1:0] head_line;

  genvar slice;
  generate
    for (slice = 0; slice < READ_COPIES; slice = slice + 1) begin : g_read
      localparam LOW  = slice * READ_SLICE;
      localparam HIGH = (LOW + READ_SLICE > LINE_BITS) ? LINE_BITS - 1 : LOW + READ_SLICE - 1;
      assign head_line[HIGH:LOW] = read_entry[slice] ? ~entry1_line_n[HIGH:LOW] : ~entry0_line_n[HIGH:LOW];
    end
  endgenerate

  assign line_valid  = head_valid;
  assign line_data   = head_line[511:0];
  assign line_bucket = head_line[519:512];
  assign line_fill   = head_line[521:520];
  assign line_lane   = head_line[523:522];

endmodule
