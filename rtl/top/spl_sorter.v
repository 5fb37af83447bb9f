// ============================================================================
// spl_sorter.v
// Folded bitonic sort of the sample in place
// ============================================================================

module spl_sorter (
  input          clk,
  input          rst_n,
  input          scan_en,
  input          start,
  input  [35:0]  fill,
  input          key_load,
  input  [255:0] keys,
  output reg     done,
  output [3:0]   ram_ce,
  output         ram_we,
  output [7:0]   ram_addr,
  output [255:0] ram_wdata,
  input  [255:0] ram_rdata
);

  localparam [3:0] LAST_LEVEL = 4'd10;

  // --------------------------------------------------------------------------
  // Schedule
  // --------------------------------------------------------------------------

  // A pair of rows takes four cycles: read A, read B, then the writes of the
  // previous pair. Stage k = 2^level, partner distance j = 2^step. Steps 0
  // and 1 pair rows 2q and 2q+1 and exchange inside each row. The compare
  // starts in phase 3, ends in phase 0 of the next period, and the exchange
  // runs in phase 1, one cycle before the first write.
  reg       reading;
  reg       writing;
  reg [1:0] phase;
  reg [3:0] level;
  reg [3:0] step;
  reg [6:0] pair;
  reg [7:0] row_a;
  reg [7:0] row_b;
  reg [7:0] write_row_a;
  reg [7:0] write_row_b;
  reg       capture_across;
  reg       capture_half;

  wire last_pair  = (pair == 7'd127);
  wire last_step  = last_pair & (step == 4'd0);
  wire last_stage = last_step & (level == LAST_LEVEL);

  wire [6:0] next_pair = pair + 7'd1;
  wire [3:0] next_step = !last_pair ? step : (step == 4'd0) ? level : step - 4'd1;

  // Row A has a zero inserted at the partner bit, row B a one
  wire [2:0] step_offset = next_step[2:0] - 3'd2;
  wire [2:0] position    = (next_step[3:1] != 3'd0) ? step_offset : 3'd0;
  wire [7:0] partner     = 8'd1 << position;
  wire [7:0] below       = partner - 8'd1;
  wire [7:0] next_row_a  = ({1'b0, next_pair} & below) | (({1'b0, next_pair} & ~below) << 1);

  always @(posedge clk) begin
    if (!rst_n) begin
      reading <= 1'b0;
      writing <= 1'b0;
      phase   <= 2'd0;
      done    <= 1'b0;
    end else begin
      done <= 1'b0;
      if (start) begin
        reading <= 1'b1;
        writing <= 1'b0;
        phase   <= 2'd0;
      end else if (reading | writing) begin
        phase <= phase + 2'd1;
        if (phase == 2'd3) begin
          writing <= reading;
          done    <= writing & ~reading;
          if (last_stage)
            reading <= 1'b0;
        end
      end
    end
  end

  always @(posedge clk) begin
    if (start) begin
      level <= 4'd1;
      step  <= 4'd0;
      pair  <= 7'd0;
      row_a <= 8'd0;
      row_b <= 8'd1;
      capture_across <= 1'b0;
      capture_half   <= 1'b0;
    end else if (reading & (phase == 2'd3)) begin
      pair  <= next_pair;
      step  <= next_step;
      row_a <= next_row_a;
      row_b <= next_row_a | partner;
      capture_across <= (next_step[3:1] != 3'd0);
      capture_half   <= (next_step == 4'd1);
      if (last_step)
        level <= level + 4'd1;
    end
  end

  always @(posedge clk) begin
    if (phase == 2'd3) begin
      write_row_a <= row_a;
      write_row_b <= row_b;
    end
  end

  // --------------------------------------------------------------------------
  // SRAM port
  // --------------------------------------------------------------------------

  wire read_cycle  = reading & ~phase[1];
  wire write_cycle = writing & phase[1];

  reg [7:0] address;

  always @(*) begin
    case (phase)
      2'd0:    address = row_a;
      2'd1:    address = row_b;
      2'd2:    address = write_row_a;
      default: address = write_row_b;
    endcase
  end

  reg [255:0] write_a;
  reg [255:0] write_b;

  assign ram_ce    = {4{read_cycle | write_cycle}};
  assign ram_we    = write_cycle;
  assign ram_addr  = address;
  assign ram_wdata = phase[0] ? write_b : write_a;

  // --------------------------------------------------------------------------
  // Read registers
  // --------------------------------------------------------------------------

  // Unfilled slots are forced to all ones as they are read in the first
  // stage, so the pads sort last without a separate clearing pass.
  reg [3:0] pad;

  always @(posedge clk) begin
    if (!rst_n)
      pad <= 4'd0;
    else begin
      pad[0] <= read_cycle & (level == 4'd1) & ({1'b0, address} >= fill[8:0]);
      pad[1] <= read_cycle & (level == 4'd1) & ({1'b0, address} >= fill[17:9]);
      pad[2] <= read_cycle & (level == 4'd1) & ({1'b0, address} >= fill[26:18]);
      pad[3] <= read_cycle & (level == 4'd1) & ({1'b0, address} >= fill[35:27]);
    end
  end

  wire [255:0] read_data = ram_rdata | {{64{pad[3]}}, {64{pad[2]}}, {64{pad[1]}}, {64{pad[0]}}};

  wire [63:0] data_0 = read_data[63:0];
  wire [63:0] data_1 = read_data[127:64];
  wire [63:0] data_2 = read_data[191:128];
  wire [63:0] data_3 = read_data[255:192];

  // The operands are sorted into compare order as they are read, so the
  // compare starts straight from flops. Across rows the upper operands come
  // with row B and the lower operands of units 2 and 3 with row A, and inside
  // a row the other way round, so those two groups have a gate that follows
  // the step.
  wire clk_lower_a;
  wire clk_upper_b;
  wire clk_upper_01;
  wire clk_lower_23;

  spl_clock_gate u_gate_lower_a (
    .clk         (clk),
    .enable      (reading & (phase == 2'd1)),
    .test_enable (scan_en),
    .gated_clk   (clk_lower_a)
  );

  spl_clock_gate u_gate_upper_b (
    .clk         (clk),
    .enable      (reading & (phase == 2'd2)),
    .test_enable (scan_en),
    .gated_clk   (clk_upper_b)
  );

  spl_clock_gate u_gate_upper_01 (
    .clk         (clk),
    .enable      (reading & (phase == (capture_across ? 2'd2 : 2'd1))),
    .test_enable (scan_en),
    .gated_clk   (clk_upper_01)
  );

  spl_clock_gate u_gate_lower_23 (
    .clk         (clk),
    .enable      (reading & (phase == (capture_across ? 2'd1 : 2'd2))),
    .test_enable (scan_en),
    .gated_clk   (clk_lower_23)
  );

  reg [63:0] lower_0;
  reg [63:0] lower_1;
  reg [63:0] lower_2;
  reg [63:0] lower_3;
  reg [63:0] upper_0;
  reg [63:0] upper_1;
  reg [63:0] upper_2;
  reg [63:0] upper_3;

  always @(posedge clk_lower_a) begin
    lower_0 <= data_0;
    lower_1 <= (capture_across | capture_half) ? data_1 : data_2;
  end

  always @(posedge clk_upper_b) begin
    upper_2 <= (capture_across | capture_half) ? data_2 : data_1;
    upper_3 <= data_3;
  end

  always @(posedge clk_upper_01) begin
    upper_0 <= capture_across ? data_0 : capture_half ? data_2 : data_1;
    upper_1 <= capture_across ? data_1 : data_3;
  end

  always @(posedge clk_lower_23) begin
    lower_2 <= capture_across ? data_2 : data_0;
    lower_3 <= capture_across ? data_3 : capture_half ? data_1 : data_2;
  end

  // --------------------------------------------------------------------------
  // Exchange control
  // --------------------------------------------------------------------------

  // Direction of a pair is bit `level` of its lower entry index {row, column}
  reg       across;
  reg       half;
  reg [3:0] descending;

  wire [1:0]  upper_column = (step == 4'd0) ? 2'd2 : 2'd1;
  wire [7:0]  row_units_23 = (step[3:1] != 3'd0) ? row_a : row_b;
  wire [10:0] index_0      = {1'b0, row_a, 2'd0};
  wire [10:0] index_1      = {1'b0, row_a, upper_column};
  wire [10:0] index_2      = {1'b0, row_units_23, 2'd0};
  wire [10:0] index_3      = {1'b0, row_units_23, upper_column};

  always @(posedge clk) begin
    if (phase == 2'd2) begin
      across        <= (step[3:1] != 3'd0);
      half          <= (step == 4'd1);
      descending[0] <= index_0[level];
      descending[1] <= index_1[level];
      descending[2] <= index_2[level];
      descending[3] <= index_3[level];
    end
  end

  // --------------------------------------------------------------------------
  // Compare-exchange units
  // --------------------------------------------------------------------------

  wire [63:0] low_0;
  wire [63:0] low_1;
  wire [63:0] low_2;
  wire [63:0] low_3;
  wire [63:0] high_0;
  wire [63:0] high_1;
  wire [63:0] high_2;
  wire [63:0] high_3;

  spl_compare_exchange u_exchange_0 (
    .clk        (clk),
    .compare    (phase == 2'd3),
    .resolve    (phase == 2'd0),
    .lower      (lower_0),
    .upper      (upper_0),
    .descending (descending[0]),
    .lower_out  (low_0),
    .upper_out  (high_0)
  );

  spl_compare_exchange u_exchange_1 (
    .clk        (clk),
    .compare    (phase == 2'd3),
    .resolve    (phase == 2'd0),
    .lower      (lower_1),
    .upper      (upper_1),
    .descending (descending[1]),
    .lower_out  (low_1),
    .upper_out  (high_1)
  );

  spl_compare_exchange u_exchange_2 (
    .clk        (clk),
    .compare    (phase == 2'd3),
    .resolve    (phase == 2'd0),
    .lower      (lower_2),
    .upper      (upper_2),
    .descending (descending[2]),
    .lower_out  (low_2),
    .upper_out  (high_2)
  );

  spl_compare_exchange u_exchange_3 (
    .clk        (clk),
    .compare    (phase == 2'd3),
    .resolve    (phase == 2'd0),
    .lower      (lower_3),
    .upper      (upper_3),
    .descending (descending[3]),
    .lower_out  (low_3),
    .upper_out  (high_3)
  );

  // --------------------------------------------------------------------------
  // Write registers
  // --------------------------------------------------------------------------

  // Outside the sort, row A's write register takes the sampler keys, which
  // the reservoirs then write through the same SRAM data path
  wire clk_write_a;
  wire clk_write_b;

  spl_clock_gate u_gate_write_a (
    .clk         (clk),
    .enable      ((writing & (phase == 2'd1)) | key_load),
    .test_enable (scan_en),
    .gated_clk   (clk_write_a)
  );

  spl_clock_gate u_gate_write_b (
    .clk         (clk),
    .enable      (writing & (phase == 2'd1)),
    .test_enable (scan_en),
    .gated_clk   (clk_write_b)
  );

  always @(posedge clk_write_a) begin
    if (writing) begin
      write_a[63:0]    <= low_0;
      write_a[127:64]  <= (across | half) ? low_1 : high_0;
      write_a[191:128] <= across ? low_2 : half ? high_0 : low_1;
      write_a[255:192] <= across ? low_3 : high_1;
    end else begin
      write_a <= keys;
    end
  end

  always @(posedge clk_write_b) begin
    write_b[63:0]    <= across ? high_0 : low_2;
    write_b[127:64]  <= across ? high_1 : half ? low_3 : high_2;
    write_b[191:128] <= (across | half) ? high_2 : low_3;
    write_b[255:192] <= high_3;
  end

endmodule
