# ============================================================================
# keyx.patch
# Revision keyx: key extraction and normalization, with its bench
# ============================================================================

diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -7,6 +7,7 @@
     "rtl/macros/fakeregfile_128x64.v",
     "rtl/macros/fakeregfile_64x64.v",
     "rtl/common/spl_clock_gate.v",
+    "rtl/common/spl_key_normalize.v",
     "rtl/common/spl_ram_128x64.v",
     "rtl/common/spl_ram_256x128.v",
     "rtl/common/spl_ram_256x64.v",
@@ -32,6 +33,7 @@
     "rtl/top/spl_control.v",
     "rtl/top/spl_gated_reg.v",
     "rtl/top/spl_heavy_runs.v",
+    "rtl/top/spl_key_stage.v",
     "rtl/top/spl_line_out.v",
     "rtl/top/spl_line_pair.v",
     "rtl/top/spl_line_skid.v",
@@ -93,7 +95,8 @@
       "+test=two_passes",
       "+test=periodic",
       "+test=one_lane",
-      "+test=partial_beats"
+      "+test=partial_beats",
+      "+test=keyx"
     ]
   },
   "spec": "doc/spec.rst",
diff -ruN a/designs/spl_lane.json b/designs/spl_lane.json
--- a/designs/spl_lane.json
+++ b/designs/spl_lane.json
@@ -6,6 +6,7 @@
     "rtl/macros/fakeregfile_64x64.v",
     "rtl/macros/fakeregfile_128x64.v",
     "rtl/common/spl_clock_gate.v",
+    "rtl/common/spl_key_normalize.v",
     "rtl/common/spl_ram_128x64.v",
     "rtl/common/spl_ram_256x128.v",
     "rtl/common/spl_rf_128x64.v",
@@ -49,6 +50,7 @@
       "rtl/top/spl_control.v",
       "rtl/top/spl_gated_reg.v",
       "rtl/top/spl_heavy_runs.v",
+      "rtl/top/spl_key_stage.v",
       "rtl/top/spl_line_out.v",
       "rtl/top/spl_line_pair.v",
       "rtl/top/spl_line_skid.v",
@@ -82,7 +84,8 @@
       "+test=two_passes",
       "+test=periodic",
       "+test=one_lane",
-      "+test=partial_beats"
+      "+test=partial_beats",
+      "+test=keyx"
     ]
   },
   "spec": "doc/spec.rst",
diff -ruN a/model/spl_ref.sv b/model/spl_ref.sv
--- a/model/spl_ref.sv
+++ b/model/spl_ref.sv
@@ -54,6 +54,34 @@
     return {tag, 6'd0, lane, phase, serial};
   endfunction
 
+  // Key format: value[3:0] byte offset, value[5:4] type, value[6] descending.
+  // Bytes past the end of the record read as zero, and type 3 reads as
+  // unsigned.
+  function automatic bit [63:0] normalize_key(bit [127:0] record, bit [6:0] format);
+    bit [127:0] shifted;
+    bit [63:0]  key;
+    shifted = record >> (8 * format[3:0]);
+    key     = shifted[63:0];
+    case (format[5:4])
+      2'd1:    key[63] = ~key[63];
+      2'd2:    key = key[63] ? ~key : {1'b1, key[62:0]};
+      default: ;
+    endcase
+    return format[6] ? ~key : key;
+  endfunction
+
+  // Raw key at offset 0 that normalizes to the given key
+  function automatic bit [63:0] raw_key(bit [63:0] key, bit [6:0] format);
+    if (format[6])
+      key = ~key;
+    case (format[5:4])
+      2'd1:    key[63] = ~key[63];
+      2'd2:    key = key[63] ? {1'b0, key[62:0]} : ~key;
+      default: ;
+    endcase
+    return key;
+  endfunction
+
   function automatic bit [31:0] xorshift32(bit [31:0] x);
     x = x ^ (x << 13);
     x = x ^ (x >> 17);
@@ -75,6 +103,7 @@
     bit [63:0] heavy_key    [HEAVY_ENTRIES];
     bit [21:0] threshold;
     bit [31:0] seed;
+    bit [6:0]  key_format;
     bit        sampling;
     bit [15:0] pass_number;
 
@@ -146,6 +175,7 @@
         heavy_valid[entry] = 1'b0;
       threshold   = COUNT_MAX;
       seed        = '0;
+      key_format  = '0;
       sampling    = 1'b0;
       pass_number = '0;
     endfunction
@@ -194,7 +224,7 @@
 
       if (record[127:120] == TAG_PROBE)
         return;
-      bucket = bucket_of(record[63:0], heavy);
+      bucket = bucket_of(normalize_key(record, key_format), heavy);
       expected[lane][bucket].push_back(record);
       outstanding++;
       if (pending_by_epoch.exists(epoch))
@@ -231,12 +261,14 @@
       sampling = 1'b1;
     endfunction
 
-    function void sample_key(int p, bit [63:0] key);
+    function void sample_key(int p, bit [127:0] record);
+      bit [63:0] key;
       bit [23:0] n;
       bit [23:0] u;
       bit [47:0] product;
 
-      n = sample_n[p];
+      key = normalize_key(record, key_format);
+      n   = sample_n[p];
       if (n != SAMPLE_N_MAX)
         n = n + 1'b1;
       sample_n[p]     = n;
@@ -343,6 +375,8 @@
             end
           OP_THRESHOLD:
             threshold = word[21:0];
+          OP_KEYFMT:
+            key_format = word[6:0];
           OP_SEED:
             seed = word[31:0];
           OP_SAMPLE_START:
@@ -360,7 +394,7 @@
       for (int p = 0; p < 4; p++)
         if (keep[p]) begin
           if (sampling)
-            sample_key(p, data[128 * p +: 64]);
+            sample_key(p, data[128 * p +: 128]);
           else
             classify(p, data[128 * p +: 128]);
         end
diff -ruN a/rtl/common/spl_key_normalize.v b/rtl/common/spl_key_normalize.v
--- a/rtl/common/spl_key_normalize.v
+++ b/rtl/common/spl_key_normalize.v
@@ -0,0 +1,28 @@
+// ============================================================================
+// spl_key_normalize.v
+// Key extraction at a byte offset and normalization
+// ============================================================================
+
+module spl_key_normalize (
+  input  [127:0] record,
+  input  [6:0]   format,
+  output [63:0]  key
+);
+
+  wire [3:0] offset      = format[3:0];
+  wire       signed_key  = (format[5:4] == 2'd1);
+  wire       double_key  = (format[5:4] == 2'd2);
+  wire       descending  = format[6];
+
+  // Byte offset
+  // Offsets 9 to 15 are reserved and shift zero bytes in past the end of
+  // the record, so the key stays defined for every format value.
+  wire [127:0] shifted = record >> {offset, 3'b000};
+  wire [63:0]  raw     = shifted[63:0];
+
+  // Order-preserving transform
+  wire [63:0] flip = {signed_key | double_key, {63{double_key & raw[63]}}};
+
+  assign key = raw ^ flip ^ {64{descending}};
+
+endmodule
diff -ruN a/rtl/lane/spl_lane.v b/rtl/lane/spl_lane.v
--- a/rtl/lane/spl_lane.v
+++ b/rtl/lane/spl_lane.v
@@ -31,7 +31,7 @@
 
   // Edge at which the front end registers a classified word, counted with
   // the lane input register as edge 1
-  localparam CLASSIFY_LATENCY = 9;
+  localparam CLASSIFY_LATENCY = 10;
 
   wire         stop_seen;
   wire         cls_valid;
diff -ruN a/rtl/lane/spl_lane_classify.v b/rtl/lane/spl_lane_classify.v
--- a/rtl/lane/spl_lane_classify.v
+++ b/rtl/lane/spl_lane_classify.v
@@ -1,6 +1,6 @@
 // ============================================================================
 // spl_lane_classify.v
-// Lane input register, splitter tree and heavy-key match
+// Lane input register, key stage, splitter tree and heavy-key match
 // ============================================================================
 
 module spl_lane_classify #(
@@ -23,9 +23,11 @@
   output         cls_heavy
 );
 
-  // Stage s holds the word registered at edge s. The tree stages count from
-  // ROOT, the stage whose key enters levels 0 and 1.
-  localparam ROOT   = 1;
+  // Stage s holds the word registered at edge s. The key stage is stage 2,
+  // and the tree stages count from ROOT, the stage whose key enters levels
+  // 0 and 1.
+  localparam KEY    = 2;
+  localparam ROOT   = KEY;
   localparam MIDDLE = ROOT + 1;
   localparam LEAF   = ROOT + 2;
   localparam LEVEL6 = ROOT + 4;
@@ -36,6 +38,7 @@
 
   localparam OP_SPLITTER     = 4'd1;
   localparam OP_HEAVY        = 4'd2;
+  localparam OP_KEYFMT       = 4'd4;
   localparam OP_SAMPLE_START = 4'd6;
   localparam OP_FLUSH        = 4'd8;
 
@@ -76,6 +79,42 @@
   assign stop_seen = word_config[1] & ((input_opcode == OP_FLUSH) | (input_opcode == OP_SAMPLE_START));
 
   // --------------------------------------------------------------------------
+  // Key stage
+  // --------------------------------------------------------------------------
+
+  // The staging write needs the record unchanged, so the normalized key runs
+  // in a pipeline of its own beside the word. Configuration words keep bits
+  // 63:0, since splitters and heavy keys arrive already normalized.
+  reg  [6:0]                   key_format;
+  reg  [64*(STAGES-KEY+1)-1:0] key_data;
+  wire [63:0]                  input_key;
+
+  always @(posedge clk) begin
+    if (!rst_n)
+      key_format <= 7'd0;
+    else if (word_config[1] & (input_opcode == OP_KEYFMT))
+      key_format <= input_word[6:0];
+  end
+
+  spl_key_normalize u_normalize (
+    .record (input_word),
+    .format (key_format),
+    .key    (input_key)
+  );
+
+  always @(posedge clk) begin
+    key_data <= {key_data[64*(STAGES-KEY)-1:0], word_config[1] ? input_word[63:0] : input_key};
+  end
+
+  wire [63:0] root_key   = key_data[64*(ROOT-KEY)   +: 64];
+  wire [63:0] middle_key = key_data[64*(MIDDLE-KEY) +: 64];
+  wire [63:0] leaf_key   = key_data[64*(LEAF-KEY)   +: 64];
+  wire [63:0] level6_key = key_data[64*(LEVEL6-KEY) +: 64];
+  wire [63:0] heavy_key  = key_data[64*(HEAVY-KEY)  +: 64];
+  wire [63:0] level7_key = key_data[64*(LEVEL7-KEY) +: 64];
+  wire [63:0] result_key = key_data[64*(RESULT-KEY) +: 64];
+
+  // --------------------------------------------------------------------------
   // Splitter tree
   // --------------------------------------------------------------------------
 
@@ -90,13 +129,13 @@
   spl_tree_flops u_tree_flops (
     .clk          (clk),
     .scan_en      (scan_en),
-    .root_key     (root_word[63:0]),
+    .root_key     (root_key),
     .root_write   (root_write),
     .root_index   (root_word[119:112]),
-    .middle_key   (middle_word[63:0]),
+    .middle_key   (middle_key),
     .middle_write (middle_write),
     .middle_index (middle_word[119:112]),
-    .leaf_key     (leaf_word[63:0]),
+    .leaf_key     (leaf_key),
     .level5_node  (level5_node)
   );
 
@@ -109,17 +148,17 @@
     .level5_read  (word_record[LEAF]),
     .level5_write (leaf_write),
     .level5_index (leaf_word[119:112]),
-    .level5_value (leaf_word[63:0]),
-    .level6_key   (level6_word[63:0]),
+    .level5_value (leaf_key),
+    .level6_key   (level6_key),
     .level6_read  (word_record[LEVEL6]),
     .level6_write (level6_write),
     .level6_index (level6_word[119:112]),
-    .level7_key   (level7_word[63:0]),
+    .level7_key   (level7_key),
     .level7_read  (word_record[LEVEL7]),
     .level7_write (level7_write),
     .level7_index (level7_word[119:112]),
     .level7_node  (level7_node),
-    .result_key   (result_word[63:0]),
+    .result_key   (result_key),
     .result_right (result_right)
   );
 
@@ -140,8 +179,8 @@
     .index        (heavy_word[119:112]),
     .entry_valid  (heavy_word[104]),
     .entry_bucket (heavy_word[103:96]),
-    .entry_key    (heavy_word[63:0]),
-    .key          (heavy_word[63:0]),
+    .entry_key    (heavy_key),
+    .key          (heavy_key),
     .match        (heavy_match),
     .bucket       (heavy_bucket)
   );
@@ -164,7 +203,7 @@
 
   // Bits 7:1 do not depend on the level-7 compare, so their override is
   // registered and the state address leaves a flop directly. Only bit 0
-  // passes the compare and the override mux after edge 9.
+  // passes the compare and the override mux after edge 10.
   reg       bucket_heavy;
   reg [6:0] bucket_high;
   reg       heavy_low;
diff -ruN a/rtl/top/spl_key_stage.v b/rtl/top/spl_key_stage.v
--- a/rtl/top/spl_key_stage.v
+++ b/rtl/top/spl_key_stage.v
@@ -0,0 +1,83 @@
+// ============================================================================
+// spl_key_stage.v
+// Sampler key extraction and normalization stage
+// ============================================================================
+
+module spl_key_stage (
+  input          clk,
+  input          rst_n,
+  input          scan_en,
+
+  input          word_valid,
+  input  [3:0]   word_opcode,
+  input  [6:0]   word_format,
+
+  input  [3:0]   record_valid,
+  input  [511:0] records,
+
+  output [3:0]   key_valid,
+  output [255:0] keys
+);
+
+  localparam OP_KEYFMT = 4'd4;
+
+  // --------------------------------------------------------------------------
+  // Key format
+  // --------------------------------------------------------------------------
+
+  // Written as the word leaves the input register, so a record in the next
+  // beat already takes the new format
+  reg [6:0] format;
+
+  always @(posedge clk) begin
+    if (!rst_n)
+      format <= 7'd0;
+    else if (word_valid & (word_opcode == OP_KEYFMT))
+      format <= word_format;
+  end
+
+  // --------------------------------------------------------------------------
+  // Key registers
+  // --------------------------------------------------------------------------
+
+  reg [3:0] valid_q;
+
+  always @(posedge clk) begin
+    if (!rst_n)
+      valid_q <= 4'd0;
+    else
+      valid_q <= record_valid;
+  end
+
+  genvar p;
+
+  generate
+    for (p = 0; p < 4; p = p + 1) begin : slot
+      wire [63:0] key;
+      wire        clk_key;
+      reg  [63:0] key_q;
+
+      spl_key_normalize u_normalize (
+        .record (records[128*p+127:128*p]),
+        .format (format),
+        .key    (key)
+      );
+
+      spl_clock_gate u_gate_key (
+        .clk         (clk),
+        .enable      (record_valid[p]),
+        .test_enable (scan_en),
+        .gated_clk   (clk_key)
+      );
+
+      always @(posedge clk_key) begin
+        key_q <= key;
+      end
+
+      assign keys[64*p+63:64*p] = key_q;
+    end
+  endgenerate
+
+  assign key_valid = valid_q;
+
+endmodule
diff -ruN a/rtl/top/spl_rec_in.v b/rtl/top/spl_rec_in.v
--- a/rtl/top/spl_rec_in.v
+++ b/rtl/top/spl_rec_in.v
@@ -28,7 +28,7 @@
   output [511:0] lane_data,
 
   output [3:0]   key_valid,
-  output [255:0] keys
+  output [511:0] key_records
 );
 
   wire [127:0] first_word;
@@ -57,7 +57,7 @@
     .lane_cfg       (lane_cfg[0]),
     .lane_data      (lane_data[127:0]),
     .key_valid      (key_valid[0]),
-    .key            (keys[63:0])
+    .key_record     (key_records[127:0])
   );
 
   genvar p;
@@ -84,7 +84,7 @@
         .lane_cfg       (lane_cfg[p]),
         .lane_data      (lane_data[128*p+127:128*p]),
         .key_valid      (key_valid[p]),
-        .key            (keys[64*p+63:64*p])
+        .key_record     (key_records[128*p+127:128*p])
       );
     end
   endgenerate
diff -ruN a/rtl/top/spl_rec_slice.v b/rtl/top/spl_rec_slice.v
--- a/rtl/top/spl_rec_slice.v
+++ b/rtl/top/spl_rec_slice.v
@@ -28,7 +28,7 @@
   output         lane_cfg,
   output [127:0] lane_data,
   output         key_valid,
-  output [63:0]  key
+  output [127:0] key_record
 );
 
   // Pin registers
@@ -63,7 +63,7 @@
       ready_q <= rec_ready;
   end
 
-  // Word to the lane and key to the sampler
+  // Word to the lane and record to the key stage
   wire kept   = accepted & ~discard;
   wire record = kept & ~cfg_q & slot_keep_q;
 
@@ -77,7 +77,7 @@
                       ({128{~load_valid & cfg_q}}  & first_word) |
                       ({128{~load_valid & ~cfg_q}} & slot_q);
 
-  assign key_valid = record & sampling;
-  assign key       = slot_q[63:0];
+  assign key_valid  = record & sampling;
+  assign key_record = slot_q;
 
 endmodule
diff -ruN a/rtl/top/spl_top.v b/rtl/top/spl_top.v
--- a/rtl/top/spl_top.v
+++ b/rtl/top/spl_top.v
@@ -171,6 +171,8 @@
   wire [3:0]   lane_in_cfg;
   wire [511:0] lane_in_data;
   wire [3:0]   lane_in_ready;
+  wire [3:0]   record_valid;
+  wire [511:0] records;
   wire [3:0]   key_valid;
   wire [255:0] keys;
 
@@ -193,8 +195,8 @@
     .lane_valid    (lane_in_valid),
     .lane_cfg      (lane_in_cfg),
     .lane_data     (lane_in_data),
-    .key_valid     (key_valid),
-    .keys          (keys)
+    .key_valid     (record_valid),
+    .key_records   (records)
   );
 
   spl_control u_control (
@@ -222,6 +224,19 @@
   // Sampler, sorter and selector
   // ==========================================================================
 
+  spl_key_stage u_key_stage (
+    .clk          (core_clk),
+    .rst_n        (sample_rst_n),
+    .scan_en      (scan_en),
+    .word_valid   (word_valid),
+    .word_opcode  (word_opcode),
+    .word_format  (word_value[6:0]),
+    .record_valid (record_valid),
+    .records      (records),
+    .key_valid    (key_valid),
+    .keys         (keys)
+  );
+
   spl_sample #(
     .HEAVY_KEYS (HEAVY_KEYS)
   ) u_sample (
diff -ruN a/tb/spl_tb.sv b/tb/spl_tb.sv
--- a/tb/spl_tb.sv
+++ b/tb/spl_tb.sv
@@ -497,7 +497,7 @@
       keys.push_back(random_key());
     for (int i = 0; i < keys.size(); i += 4) begin
       foreach (beat_keys[p])
-        beat_keys[p] = keys[i + p];
+        beat_keys[p] = raw_key(keys[i + p], model.key_format);
       put_keys(beat_keys, 4'hF);
     end
   endfunction
@@ -589,7 +589,7 @@
     value = model.heavy_key[last];
     flush_pass(0, 20000);
     put_config(OP_HEAVY, 8'(last), 1'b0, 8'd0, 64'd0);
-    put_same(value, 2);
+    put_same(raw_key(value, model.key_format), 2);
     flush_pass(0, 20000);
   endtask
 
@@ -640,6 +640,10 @@
     // probes of the loaded splitters follow in a pass of their own.
     cycle_limit = 160000;
     put_config(OP_THRESHOLD, 8'd0, 1'b0, 8'd0, 64'd16);
+
+    // IEEE doubles in descending order map random keys to random keys, so
+    // the rate is that of the base revision
+    put_config(OP_KEYFMT, 8'd0, 1'b0, 8'd0, 64'h60);
     frequent = random_key();
     for (int i = 0; i < 4 * 66000; i++)
       sample.push_back(($urandom_range(99) == 0) ? frequent : random_key());
@@ -1184,7 +1188,8 @@
     uniform_splitters(values);
     put_splitters(values);
 
-    // Ignored words: no keep, unknown opcodes, index 255, heavy index 200, other slots
+    // Ignored words: no keep, unknown opcodes, index 255, heavy index 200,
+    // KEYFMT with only reserved bits set, other slots
     beat = config_beat(OP_THRESHOLD, 8'd0, 1'b0, 8'd0, 64'd0);
     beat.keep = 4'b1110;
     stimulus.push_back(beat);
@@ -1192,7 +1197,7 @@
       put_config(4'(opcode), 8'd3, 1'b1, 8'd9, 64'd0);
     put_config(OP_SPLITTER, 8'd255, 1'b0, 8'd0, 64'd0);
     put_config(OP_HEAVY, 8'd200, 1'b1, 8'd9, ignored_heavy);
-    put_config(OP_KEYFMT, 8'd0, 1'b0, 8'd0, 64'h48);
+    put_config(OP_KEYFMT, 8'd9, 1'b1, 8'd9, 64'hFFFF_FFFF_FFFF_FF80);
     beat = config_beat(OP_NOP, 8'd0, 1'b0, 8'd0, 64'd0);
     beat.keep = 4'hF;
     for (int p = 1; p < 4; p++)
@@ -1235,6 +1240,188 @@
     flush_pass(4, 20000);
   endtask
 
+  // Values of each key type in increasing order, with both NaN signs,
+  // both infinities and both zeros for IEEE doubles
+  function automatic void ordered_values(int kind, output bit [63:0] values [$]);
+    case (kind)
+      0: values = '{64'h0000_0000_0000_0000, 64'h0000_0000_0000_0001,
+                    64'h7FFF_FFFF_FFFF_FFFF, 64'h8000_0000_0000_0000,
+                    64'hFFFF_FFFF_FFFF_FFFE, 64'hFFFF_FFFF_FFFF_FFFF};
+      1: values = '{64'h8000_0000_0000_0000, 64'h8000_0000_0000_0001,
+                    64'hFFFF_FFFF_FFFF_FFFF, 64'h0000_0000_0000_0000,
+                    64'h0000_0000_0000_0001, 64'h7FFF_FFFF_FFFF_FFFF};
+      default:
+        values = '{64'hFFFF_FFFF_FFFF_FFFF,   // negative NaN, largest payload
+                   64'hFFF8_0000_0000_0000,   // negative quiet NaN
+                   64'hFFF0_0000_0000_0000,   // negative infinity
+                   64'hFFEF_FFFF_FFFF_FFFF,   // most negative finite
+                   64'hBFF0_0000_0000_0000,   // -1.0
+                   64'h8000_0000_0000_0001,   // negative smallest subnormal
+                   64'h8000_0000_0000_0000,   // negative zero
+                   64'h0000_0000_0000_0000,   // positive zero
+                   64'h0000_0000_0000_0001,   // positive smallest subnormal
+                   64'h3FF0_0000_0000_0000,   // 1.0
+                   64'h7FEF_FFFF_FFFF_FFFF,   // largest finite
+                   64'h7FF0_0000_0000_0000,   // positive infinity
+                   64'h7FF0_0000_0000_0001,   // signalling NaN
+                   64'h7FF8_0000_0000_0000,   // quiet NaN
+                   64'h7FFF_FFFF_FFFF_FFFF};  // positive NaN, largest payload
+    endcase
+  endfunction
+
+  // A sampling pass of the ordered values, sixteen copies each, so that each
+  // value becomes a run of four splitters. Probe records of the values must
+  // then leave in buckets that follow the order of the type, in every lane.
+  task automatic order_pass(int kind, bit descending, bit send_format);
+    bit [63:0]  values [$];
+    bit [63:0]  keys [$];
+    bit [127:0] record;
+    beat_t      beat;
+    int         serials [$];
+    int         bucket;
+    int         previous;
+
+    if (send_format)
+      put_config(OP_KEYFMT, 8'd0, 1'b0, 8'd0, {57'd0, descending, 2'(kind), 4'd0});
+    ordered_values(kind, values);
+    foreach (values[v])
+      for (int c = 0; c < 16; c++)
+        keys.push_back(values[v]);
+    while (keys.size() < 1024)
+      keys.push_back(random_key());
+    keys.shuffle();
+    sample_pass(keys, 40000);
+
+    foreach (values[v]) begin
+      beat = '0;
+      for (int p = 0; p < 4; p++) begin
+        record = make_record(p, values[v], TAG_PROBE);
+        beat.data[128 * p +: 128] = record;
+        serials.push_back(serial);
+      end
+      beat.keep = 4'hF;
+      stimulus.push_back(beat);
+      put_same(values[v], 1);
+    end
+    put_random(200, 4'hF);
+    flush_pass(0, 20000);
+    wait_cycles(50);
+
+    for (int p = 0; p < 4; p++) begin
+      previous = -1;
+      foreach (values[v]) begin
+        if (!model.probe_bucket.exists(serials[4 * v + p])) begin
+          fail($sformatf("type %0d probe %h never left lane %0d", kind, values[v], p));
+          continue;
+        end
+        bucket = model.probe_bucket[serials[4 * v + p]];
+        if (descending)
+          bucket = 255 - bucket;
+        if (bucket <= previous)
+          fail($sformatf("type %0d descending %0b: %h left lane %0d in bucket %0d, out of order",
+                         kind, descending, values[v], p, model.probe_bucket[serials[4 * v + p]]));
+        previous = bucket;
+      end
+    end
+  endtask
+
+  // Random records at one byte offset, with splitters and one heavy key loaded
+  // by word in normalized form from the keys of those records
+  task automatic offset_pass(bit [6:0] format);
+    beat_t      beats [$];
+    beat_t      beat;
+    bit [63:0]  keys [$];
+    bit [63:0]  values [255];
+    bit [127:0] record;
+
+    put_config(OP_KEYFMT, 8'd0, 1'b0, 8'd0, {57'd0, format});
+    for (int t = 0; t < 1024; t++) begin
+      beat = '0;
+      for (int p = 0; p < 4; p++) begin
+        record = make_record(p, random_key(), TAG_RECORD);
+        beat.data[128 * p +: 128] = record;
+        keys.push_back(normalize_key(record, format));
+      end
+      beat.keep = 4'hF;
+      beats.push_back(beat);
+    end
+    keys.sort();
+    for (int k = 0; k < 255; k++)
+      values[k] = keys[16 * k + 15];
+    put_splitters(values);
+    put_config(OP_HEAVY, 8'd0, 1'b1, 8'd190, keys[1000]);
+    foreach (beats[t])
+      stimulus.push_back(beats[t]);
+    flush_pass(0, 20000);
+  endtask
+
+  // A sampling pass and a classify pass of random records at one byte offset
+  task automatic sampled_pass(bit [6:0] format);
+    bit [63:0] keys [$];
+
+    put_config(OP_KEYFMT, 8'd0, 1'b0, 8'd0, {57'd0, format});
+    for (int i = 0; i < 1024; i++)
+      keys.push_back(random_key());
+    sample_pass(keys, 40000);
+    put_random(256, 4'hF);
+    flush_pass(0, 20000);
+  endtask
+
+  // Key formats of the revision keyx
+  task automatic run_keyx();
+    bit [63:0] values [255];
+    bit [63:0] heavy;
+
+    cycle_limit = 400000;
+    uniform_splitters(values);
+    put_splitters(values);
+    probe_heavy_keys();
+
+    // A core reset returns the format to unsigned, ascending, offset 0
+    put_config(OP_KEYFMT, 8'd0, 1'b0, 8'd0, 64'h67);
+    wait_idle(5000, "format word");
+    core_reset_pulse(3);
+    wait_cycles(20);
+    order_pass(0, 1'b0, 1'b0);
+
+    // Each type in both orders
+    order_pass(0, 1'b1, 1'b1);
+    order_pass(1, 1'b0, 1'b1);
+    order_pass(1, 1'b1, 1'b1);
+    order_pass(2, 1'b0, 1'b1);
+    order_pass(2, 1'b1, 1'b1);
+    for (int entry = 0; entry < 16; entry++)
+      put_config(OP_HEAVY, 8'(entry), 1'b0, 8'd0, 64'd0);
+
+    // Every byte offset, with the types and orders in turn, then reserved
+    // offset and type values
+    for (int offset = 0; offset <= 8; offset++)
+      offset_pass({1'((offset / 3) % 2), 2'(offset % 3), 4'(offset)});
+    offset_pass(7'h7C);
+    put_config(OP_HEAVY, 8'd0, 1'b0, 8'd0, 64'd0);
+
+    // Sampler keys at offsets that use every step of the byte shift
+    sampled_pass(7'h57);
+    sampled_pass(7'h28);
+
+    // A heavy key loaded by word in normalized form, and a format change in
+    // mid-pass, which applies to the records behind the word
+    put_config(OP_KEYFMT, 8'd0, 1'b0, 8'd0, 64'h60);
+    uniform_splitters(values);
+    put_splitters(values);
+    heavy = {8'd90, 56'h12_3456_789A_BCDE};
+    put_config(OP_HEAVY, 8'd0, 1'b1, 8'd3, heavy);
+    put_same(raw_key(heavy, 7'h60), 4);
+    put_random(100, 4'hF);
+    put_config(OP_KEYFMT, 8'd0, 1'b0, 8'd0, 64'h10);
+    put_same(raw_key(heavy, 7'h60), 4);
+    put_same(raw_key(heavy, 7'h10), 4);
+    put_random(100, 4'hF);
+    flush_pass(0, 20000);
+    put_config(OP_HEAVY, 8'd0, 1'b0, 8'd0, 64'd0);
+    put_config(OP_KEYFMT, 8'd0, 1'b0, 8'd0, 64'd0);
+  endtask
+
   // ==========================================================================
   // Main
   // ==========================================================================
@@ -1260,6 +1447,7 @@
       "periodic":      run_periodic();
       "one_lane":      run_one_lane();
       "partial_beats": run_partial_beats();
+      "keyx":          run_keyx();
       default:         fatal($sformatf("unknown run %s", test_name));
     endcase
 
