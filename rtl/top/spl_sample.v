// ============================================================================
// spl_sample.v
// Sampler, sorter and selector with the reservoir SRAMs
// ============================================================================

module spl_sample #(
  parameter HEAVY_KEYS = 8
) (
  input          clk,
  input          rst_n,
  input          scan_en,
  input  [31:0]  seed,
  input          prime,
  input          start,
  input  [3:0]   key_valid,
  input  [255:0] keys,
  input          select_start,
  output [3:0]   load_valid,
  output [127:0] load_word,
  output         busy
);

  localparam [127:0] STREAMS = {32'h78DDE6E4, 32'hDAA66D2B, 32'h3C6EF372, 32'h9E3779B9};

  localparam [1:0] IDLE   = 2'd0;
  localparam [1:0] DRAIN  = 2'd1;
  localparam [1:0] SORT   = 2'd2;
  localparam [1:0] SELECT = 2'd3;

  reg  [1:0] mode;
  wire       accepting = (mode == IDLE);

  // --------------------------------------------------------------------------
  // Key input register
  // --------------------------------------------------------------------------

  reg  [3:0]   key_valid_q;
  reg  [255:0] key_q;
  wire [3:0]   clk_key;

  always @(posedge clk) begin
    if (!rst_n)
      key_valid_q <= 4'd0;
    else
      key_valid_q <= accepting ? key_valid : 4'd0;
  end

  genvar p;

  generate
    for (p = 0; p < 4; p = p + 1) begin : slot
      spl_clock_gate u_gate_key (
        .clk         (clk),
        .enable      (key_valid[p] & accepting),
        .test_enable (scan_en),
        .gated_clk   (clk_key[p])
      );

      always @(posedge clk_key[p]) begin
        key_q[64*p+63:64*p] <= keys[64*p+63:64*p];
      end
    end
  endgenerate

  // --------------------------------------------------------------------------
  // Reservoirs
  // --------------------------------------------------------------------------

  wire [3:0]   write_valid;
  wire [31:0]  write_slot;
  wire [35:0]  fill;
  wire [3:0]   pending;

  generate
    for (p = 0; p < 4; p = p + 1) begin : reservoir
      spl_sampler #(
        .STREAM (STREAMS[32*p+31:32*p])
      ) u_sampler (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_en     (scan_en),
        .prime       (prime & accepting),
        .start       (start & accepting),
        .seed        (seed),
        .key_valid   (key_valid_q[p]),
        .write_valid (write_valid[p]),
        .write_slot  (write_slot[8*p+7:8*p]),
        .fill        (fill[9*p+8:9*p]),
        .pending     (pending[p])
      );
    end
  endgenerate

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  reg        busy_q;
  reg        sort_start;
  reg        select_go;
  reg [10:0] total;
  wire       sort_done;
  wire       last_word;
  wire       drained = (key_valid_q == 4'd0) & (pending == 4'd0);

  always @(posedge clk) begin
    if (!rst_n) begin
      mode       <= IDLE;
      busy_q     <= 1'b0;
      sort_start <= 1'b0;
      select_go  <= 1'b0;
    end else begin
      sort_start <= 1'b0;
      select_go  <= 1'b0;
      case (mode)
        IDLE: begin
          if (select_start) begin
            mode   <= DRAIN;
            busy_q <= 1'b1;
          end
        end
        DRAIN: begin
          if (drained) begin
            mode       <= SORT;
            sort_start <= 1'b1;
          end
        end
        SORT: begin
          if (sort_done) begin
            mode      <= SELECT;
            select_go <= 1'b1;
          end
        end
        default: begin
          if (last_word) begin
            mode   <= IDLE;
            busy_q <= 1'b0;
          end
        end
      endcase
    end
  end

  always @(posedge clk) begin
    if ((mode == DRAIN) & drained)
      total <= {2'd0, fill[8:0]} + {2'd0, fill[17:9]} + {2'd0, fill[26:18]} + {2'd0, fill[35:27]};
  end

  assign busy = busy_q;

  // --------------------------------------------------------------------------
  // Sorter and selector
  // --------------------------------------------------------------------------

  wire [3:0]   sort_ce;
  wire         sort_we;
  wire [7:0]   sort_addr;
  wire [255:0] sort_wdata;
  wire [255:0] ram_rdata;
  wire         read_valid;
  wire [9:0]   read_index;

  spl_sorter u_sorter (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .start     (sort_start),
    .fill      (fill),
    .key_load  (|key_valid_q),
    .keys      (key_q),
    .done      (sort_done),
    .ram_ce    (sort_ce),
    .ram_we    (sort_we),
    .ram_addr  (sort_addr),
    .ram_wdata (sort_wdata),
    .ram_rdata (ram_rdata)
  );

  spl_selector #(
    .HEAVY_KEYS (HEAVY_KEYS)
  ) u_selector (
    .clk        (clk),
    .rst_n      (rst_n),
    .start      (select_go),
    .total      (total),
    .read_valid (read_valid),
    .read_index (read_index),
    .ram_rdata  (ram_rdata),
    .load_valid (load_valid),
    .load_word  (load_word),
    .last_word  (last_word)
  );

  // --------------------------------------------------------------------------
  // Reservoir SRAMs
  // --------------------------------------------------------------------------

  wire sort_owner   = (mode == SORT);
  wire select_owner = (mode == SELECT);

  generate
    for (p = 0; p < 4; p = p + 1) begin : bank
      wire        ce    = sort_owner   ? sort_ce[p] :
                          select_owner ? read_valid & (read_index[1:0] == p) :
                                         write_valid[p];
      wire        we    = sort_owner ? sort_we : ~select_owner;
      wire [7:0]  addr  = sort_owner   ? sort_addr :
                          select_owner ? read_index[9:2] :
                                         write_slot[8*p+7:8*p];
      wire [63:0] wdata = sort_wdata[64*p+63:64*p];

      spl_ram_256x64 u_ram (
        .clk   (clk),
        .ce    (ce),
        .we    (we),
        .addr  (addr),
        .wdata (wdata),
        .rdata (ram_rdata[64*p+63:64*p])
      );
    end
  endgenerate

endmodule
