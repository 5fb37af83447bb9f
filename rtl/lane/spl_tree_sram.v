// ============================================================================
// spl_tree_sram.v
// Splitter tree levels 5 to 7 in macros
// ============================================================================

module spl_tree_sram (
  input         clk,

  // The key of the level-6 and level-7 address stages also carries the value
  // of a SPLITTER word in that stage.

  // level 5 address stage
  input  [4:0]  level5_node,
  input         level5_read,
  input         level5_write,
  input  [7:0]  level5_index,
  input  [63:0] level5_value,

  // level 6 address stage
  input  [63:0] level6_key,
  input         level6_read,
  input         level6_write,
  input  [7:0]  level6_index,

  // level 7 address stage
  input  [63:0] level7_key,
  input         level7_read,
  input         level7_write,
  input  [7:0]  level7_index,

  // level 7 read stage and result stage
  output [6:0]  level7_node,
  input  [63:0] result_key,
  output        result_right
);

  // --------------------------------------------------------------------------
  // Level 5
  // --------------------------------------------------------------------------

  // Rows 32 to 63 of the level-5 register file are not used.
  wire        level5_load = level5_write & (level5_index[2:0] == 3'b011);
  wire [63:0] level5_rdata;

  spl_rf_64x64 u_level5 (
    .clk   (clk),
    .ren   (level5_read),
    .raddr ({1'b0, level5_node}),
    .rdata (level5_rdata),
    .wen   (level5_load),
    .waddr ({1'b0, level5_index[7:3]}),
    .wdata (level5_value),
    .wmask ({64{1'b1}})
  );

  reg [4:0]  level5_node_read;
  reg [4:0]  level5_node_data;
  reg [63:0] level5_data;

  always @(posedge clk) begin
    level5_node_read <= level5_node;
    level5_node_data <= level5_node_read;
    level5_data      <= level5_rdata;
  end

  // --------------------------------------------------------------------------
  // Level 6
  // --------------------------------------------------------------------------

  wire        level6_load = level6_write & (level6_index[1:0] == 2'b01);
  wire [5:0]  level6_node = {level5_node_data, level6_key > level5_data};
  wire [63:0] level6_rdata;

  spl_rf_64x64 u_level6 (
    .clk   (clk),
    .ren   (level6_read),
    .raddr (level6_node),
    .rdata (level6_rdata),
    .wen   (level6_load),
    .waddr (level6_index[7:2]),
    .wdata (level6_key),
    .wmask ({64{1'b1}})
  );

  reg [5:0]  level6_node_read;
  reg [5:0]  level6_node_data;
  reg [63:0] level6_data;

  always @(posedge clk) begin
    level6_node_read <= level6_node;
    level6_node_data <= level6_node_read;
    level6_data      <= level6_rdata;
  end

  // --------------------------------------------------------------------------
  // Level 7
  // --------------------------------------------------------------------------

  // The single port is shared safely, because a SPLITTER word in the address
  // stage means that no record is there.
  wire        level7_load      = level7_write & ~level7_index[0];
  wire [6:0]  level7_read_node = {level6_node_data, level7_key > level6_data};
  wire [63:0] level7_rdata;

  spl_ram_128x64 u_level7 (
    .clk   (clk),
    .ce    (level7_read | level7_load),
    .we    (level7_load),
    .addr  (level7_load ? level7_index[7:1] : level7_read_node),
    .wdata (level7_key),
    .rdata (level7_rdata)
  );

  reg [6:0]  level7_node_read;
  reg [63:0] level7_data;

  always @(posedge clk) begin
    level7_node_read <= level7_read_node;
    level7_data      <= level7_rdata;
  end

  assign level7_node  = level7_node_read;
  assign result_right = result_key > level7_data;

endmodule
