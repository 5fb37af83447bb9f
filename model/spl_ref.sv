// ============================================================================
// spl_ref.sv
// Reference model of the splitter for the testbench
// ============================================================================

package spl_ref_pkg;

  // --------------------------------------------------------------------------
  // Word and record formats
  // --------------------------------------------------------------------------

  localparam bit [3:0] OP_NOP          = 4'd0;
  localparam bit [3:0] OP_SPLITTER     = 4'd1;
  localparam bit [3:0] OP_HEAVY        = 4'd2;
  localparam bit [3:0] OP_THRESHOLD    = 4'd3;
  localparam bit [3:0] OP_KEYFMT       = 4'd4;
  localparam bit [3:0] OP_SEED         = 4'd5;
  localparam bit [3:0] OP_SAMPLE_START = 4'd6;
  localparam bit [3:0] OP_SAMPLE_END   = 4'd7;
  localparam bit [3:0] OP_FLUSH        = 4'd8;

  localparam bit [63:0] PAD_KEY       = 64'hFFFF_FFFF_FFFF_FFFF;
  localparam bit [21:0] COUNT_MAX     = 22'h3F_FFFF;
  localparam bit [23:0] SAMPLE_N_MAX  = 24'hFF_FFFF;
  localparam int        HEAVY_ENTRIES = 16;

  // Payload tags, so that a line slot can be traced to its source
  localparam bit [7:0] TAG_RECORD  = 8'hA5;
  localparam bit [7:0] TAG_TRAILER = 8'hD7;
  localparam bit [7:0] TAG_PROBE   = 8'h9C;

  localparam bit [31:0] SAMPLER_CONST [4] = '{32'h9E37_79B9, 32'h3C6E_F372,
                                               32'hDAA6_6D2B, 32'h78DD_E6E4};

  function automatic bit is_stop(bit [3:0] opcode);
    return opcode == OP_SAMPLE_START || opcode == OP_SAMPLE_END || opcode == OP_FLUSH;
  endfunction

  function automatic bit [127:0] config_word(bit [3:0] opcode, bit [7:0] index,
                                             bit valid, bit [7:0] bucket,
                                             bit [63:0] value);
    bit [127:0] word;
    word          = '0;
    word[127:124] = opcode;
    word[119:112] = index;
    word[104]     = valid;
    word[103:96]  = bucket;
    word[63:0]    = value;
    return word;
  endfunction

  function automatic bit [63:0] record_payload(bit [7:0] tag, bit [1:0] lane,
                                               bit [15:0] phase, bit [31:0] serial);
    return {tag, 6'd0, lane, phase, serial};
  endfunction

  function automatic bit [31:0] xorshift32(bit [31:0] x);
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    return x;
  endfunction

  // --------------------------------------------------------------------------
  // Model
  // --------------------------------------------------------------------------

  class spl_ref;

    // Configuration
    int        heavy_keys = 8;
    bit [63:0] splitter [255];
    bit        heavy_valid  [HEAVY_ENTRIES];
    bit [7:0]  heavy_bucket [HEAVY_ENTRIES];
    bit [63:0] heavy_key    [HEAVY_ENTRIES];
    bit [21:0] threshold;
    bit [31:0] seed;
    bit        sampling;
    bit [15:0] pass_number;

    // Reservoirs
    bit [23:0] sample_n     [4];
    bit [31:0] sample_state [4];
    bit [63:0] sample_slot  [4][256];

    // Lanes
    bit [21:0]  count    [4][256];
    bit [127:0] expected [4][256][$];
    int         outstanding = 0;
    int         epoch       = 0;
    int         pending_by_epoch [int];

    // Record origin by serial: epoch, lane and bucket, -1 once lost, -2 once delivered
    int         origin [int unsigned];
    int         probe_bucket [int unsigned];

    // Skew events of the current pass and reports taken
    bit         skewed      [256];
    bit         skew_heavy  [256];
    bit         skew_plain  [256];
    bit         reported    [256];
    int         reports_taken    = 0;
    int         reports_expected = 0;

    // Reports that a core reset may or may not deliver: 1 allowed, 2 taken
    int         stale_reports [int];

    function new();
      clear_pass_events();
      core_reset();
      foreach (splitter[k])
        splitter[k] = PAD_KEY;
    endfunction

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------

    function void core_reset();
      for (int bucket = 0; bucket < 256; bucket++) begin
        if (skewed[bucket] && !reported[bucket]) begin
          if (skew_heavy[bucket])
            stale_reports[report_key(pass_number, bucket, 1'b1)] = 1;
          if (skew_plain[bucket])
            stale_reports[report_key(pass_number, bucket, 1'b0)] = 1;
        end
        if (reported[bucket]) begin
          stale_reports[report_key(pass_number, bucket, 1'b1)] = 2;
          stale_reports[report_key(pass_number, bucket, 1'b0)] = 2;
        end
      end
      clear_pass_events();

      for (int lane = 0; lane < 4; lane++)
        for (int bucket = 0; bucket < 256; bucket++) begin
          foreach (expected[lane][bucket][i])
            origin[expected[lane][bucket][i][95:64]] = -1;
          expected[lane][bucket].delete();
          count[lane][bucket] = '0;
        end
      outstanding = 0;
      pending_by_epoch.delete();
      epoch++;

      foreach (heavy_valid[entry])
        heavy_valid[entry] = 1'b0;
      threshold   = COUNT_MAX;
      seed        = '0;
      sampling    = 1'b0;
      pass_number = '0;
    endfunction

    function void clear_pass_events();
      foreach (skewed[bucket]) begin
        skewed[bucket]     = 1'b0;
        skew_heavy[bucket] = 1'b0;
        skew_plain[bucket] = 1'b0;
        reported[bucket]   = 1'b0;
      end
      reports_expected = 0;
    endfunction

    function int report_key(bit [15:0] pass, int bucket, bit heavy);
      return {pass, 7'd0, heavy, bucket[7:0]};
    endfunction

    // ------------------------------------------------------------------------
    // Classification
    // ------------------------------------------------------------------------

    function int tree_bucket(bit [63:0] key);
      int below;
      below = 0;
      foreach (splitter[k])
        if (splitter[k] < key)
          below++;
      return below;
    endfunction

    function int bucket_of(bit [63:0] key, output bit heavy);
      heavy = 1'b0;
      for (int entry = 0; entry < heavy_keys; entry++)
        if (heavy_valid[entry] && heavy_key[entry] == key) begin
          heavy = 1'b1;
          return heavy_bucket[entry];
        end
      return tree_bucket(key);
    endfunction

    function void classify(int lane, bit [127:0] record);
      bit        heavy;
      int        bucket;
      bit [21:0] old_count;

      if (record[127:120] == TAG_PROBE)
        return;
      bucket = bucket_of(record[63:0], heavy);
      expected[lane][bucket].push_back(record);
      outstanding++;
      if (pending_by_epoch.exists(epoch))
        pending_by_epoch[epoch]++;
      else
        pending_by_epoch[epoch] = 1;
      origin[record[95:64]] = epoch * 1024 + lane * 256 + bucket;

      old_count = count[lane][bucket];
      if (old_count != COUNT_MAX)
        count[lane][bucket] = old_count + 1'b1;
      if (old_count <= threshold && count[lane][bucket] > threshold) begin
        if (!skewed[bucket])
          reports_expected++;
        skewed[bucket] = 1'b1;
        if (heavy)
          skew_heavy[bucket] = 1'b1;
        else
          skew_plain[bucket] = 1'b1;
      end
    endfunction

    // ------------------------------------------------------------------------
    // Sampling, sort and selection
    // ------------------------------------------------------------------------

    function void start_sampling();
      for (int p = 0; p < 4; p++) begin
        sample_n[p]     = '0;
        sample_state[p] = seed ^ SAMPLER_CONST[p];
        if (sample_state[p] == 32'd0)
          sample_state[p] = SAMPLER_CONST[p];
      end
      sampling = 1'b1;
    endfunction

    function void sample_key(int p, bit [63:0] key);
      bit [23:0] n;
      bit [23:0] u;
      bit [47:0] product;

      n = sample_n[p];
      if (n != SAMPLE_N_MAX)
        n = n + 1'b1;
      sample_n[p]     = n;
      sample_state[p] = xorshift32(sample_state[p]);
      u               = sample_state[p][31:8];
      product         = {24'd0, u} * {24'd0, n};
      if (n <= 24'd256)
        sample_slot[p][n - 1'b1] = key;
      else if (product[47:24] < 24'd256)
        sample_slot[p][product[31:24]] = key;
    endfunction

    function void select_splitters();
      bit [63:0] entry [1024];
      int        valid_keys;
      int        run_start [$];
      int        run_length [$];
      bit        kept [$];
      int        slot;

      // Gather and sort the sample
      valid_keys = 0;
      for (int i = 0; i < 1024; i++) begin
        if ((i / 4) < ((sample_n[i % 4] > 24'd256) ? 256 : int'(sample_n[i % 4]))) begin
          entry[i] = sample_slot[i % 4][i / 4];
          valid_keys++;
        end else begin
          entry[i] = PAD_KEY;
        end
      end
      entry.sort();

      // Splitters
      for (int k = 0; k < 255; k++) begin
        if (valid_keys == 0) begin
          splitter[k] = PAD_KEY;
        end else begin
          slot = ((k + 1) * valid_keys) / 256 - 1;
          splitter[k] = entry[(slot < 0) ? 0 : slot];
        end
      end

      // Runs of equal splitters
      for (int k = 0; k < 255; ) begin
        int last;
        last = k;
        while (last + 1 < 255 && splitter[last + 1] == splitter[k])
          last++;
        if (last > k && valid_keys != 0) begin
          run_start.push_back(k);
          run_length.push_back(last - k + 1);
          kept.push_back(1'b0);
        end
        k = last + 1;
      end

      // Longest runs, ties to the lower start
      for (int chosen = 0; chosen < heavy_keys; chosen++) begin
        int best;
        best = -1;
        foreach (run_start[i])
          if (!kept[i] && (best < 0 || run_length[i] > run_length[best]))
            best = i;
        if (best >= 0)
          kept[best] = 1'b1;
      end

      // Heavy entries in order of start
      foreach (heavy_valid[e])
        heavy_valid[e] = 1'b0;
      slot = 0;
      foreach (run_start[i])
        if (kept[i]) begin
          heavy_valid[slot]  = 1'b1;
          heavy_bucket[slot] = 8'(run_start[i] + 1);
          heavy_key[slot]    = splitter[run_start[i]];
          slot++;
        end
    endfunction

    // ------------------------------------------------------------------------
    // Accepted beats
    // ------------------------------------------------------------------------

    // Returns the opcode of a configuration word, else NOP
    function bit [3:0] accept(bit [511:0] data, bit [3:0] keep, bit cfg);
      bit [127:0] word;
      bit [7:0]   index;

      if (cfg) begin
        if (!keep[0])
          return OP_NOP;
        word  = data[127:0];
        index = word[119:112];
        case (word[127:124])
          OP_SPLITTER:
            if (index != 8'd255)
              splitter[index] = word[63:0];
          OP_HEAVY:
            if (int'(index) < heavy_keys) begin
              heavy_valid[index]  = word[104];
              heavy_bucket[index] = word[103:96];
              heavy_key[index]    = word[63:0];
            end
          OP_THRESHOLD:
            threshold = word[21:0];
          OP_SEED:
            seed = word[31:0];
          OP_SAMPLE_START:
            start_sampling();
          OP_SAMPLE_END:
            if (sampling) begin
              select_splitters();
              sampling = 1'b0;
            end
          default: ;
        endcase
        return (word[127:124] > OP_FLUSH) ? OP_NOP : word[127:124];
      end

      for (int p = 0; p < 4; p++)
        if (keep[p]) begin
          if (sampling)
            sample_key(p, data[128 * p +: 64]);
          else
            classify(p, data[128 * p +: 128]);
        end
      return OP_NOP;
    endfunction

    // Completion of a stopping word; returns a fault description or ""
    function string complete(bit [3:0] opcode);
      string fault;
      fault = "";
      if (opcode != OP_FLUSH && opcode != OP_SAMPLE_START)
        return fault;

      for (int bucket = 0; bucket < 256; bucket++)
        if (skewed[bucket] && !reported[bucket])
          fault = {fault, $sformatf(" %0d", bucket)};
      if (fault != "")
        fault = $sformatf("pass %0d ended without reports for buckets%s", pass_number, fault);
      foreach (pending_by_epoch[old])
        if (old < epoch && pending_by_epoch[old] != 0 && fault == "")
          fault = $sformatf("%0d records of an earlier pass still missing at the end of pass %0d",
                            pending_by_epoch[old], pass_number);

      clear_pass_events();
      for (int lane = 0; lane < 4; lane++)
        for (int bucket = 0; bucket < 256; bucket++)
          count[lane][bucket] = '0;
      pass_number++;
      epoch++;
      return fault;
    endfunction

    // ------------------------------------------------------------------------
    // Line and report checks
    // ------------------------------------------------------------------------

    function string describe(bit [127:0] record);
      int where;
      if (record == '0)
        return "an empty slot";
      if (record[127:120] == TAG_TRAILER)
        return $sformatf("trailer record %0d, which must be discarded", record[95:64]);
      if (record[127:120] != TAG_RECORD && record[127:120] != TAG_PROBE)
        return $sformatf("unknown data %h", record);
      if (!origin.exists(record[95:64]))
        return $sformatf("record %0d, never accepted", record[95:64]);
      where = origin[record[95:64]];
      if (where == -1)
        return $sformatf("record %0d, lost by a core reset", record[95:64]);
      if (where == -2)
        return $sformatf("record %0d, already delivered", record[95:64]);
      return $sformatf("record %0d (key %h) of lane %0d bucket %0d",
                       record[95:64], record[63:0], (where / 256) % 4, where % 256);
    endfunction

    function string check_line(int lane, int bucket, int fill, bit [511:0] data);
      bit [127:0] record;
      int         line_epoch;
      int         where;

      line_epoch = -1;
      for (int s = 0; s < 4; s++) begin
        record = data[128 * s +: 128];
        if (s > fill) begin
          if (record != '0)
            return $sformatf("lane %0d bucket %0d fill %0d: slot %0d holds %s instead of zero",
                             lane, bucket, fill + 1, s, describe(record));
          continue;
        end

        if (record[127:120] == TAG_PROBE) begin
          probe_bucket[record[95:64]] = bucket;
          continue;
        end

        if (expected[lane][bucket].size() == 0 || expected[lane][bucket][0] != record) begin
          string want;
          string got;
          want = (expected[lane][bucket].size() == 0) ? "no record" :
                 describe(expected[lane][bucket][0]);
          got  = describe(record);
          drop(record);
          return $sformatf("lane %0d bucket %0d fill %0d slot %0d: got %s, expected %s",
                           lane, bucket, fill + 1, s, got, want);
        end

        where = origin[record[95:64]];
        if (line_epoch >= 0 && where / 1024 != line_epoch)
          return $sformatf("lane %0d bucket %0d: line mixes records of two passes (slot %0d)",
                           lane, bucket, s);
        line_epoch = where / 1024;
        drop(record);
      end
      return "";
    endfunction

    // Remove a record from its queue, wherever it stands
    function void drop(bit [127:0] record);
      int where;
      int lane;
      int bucket;
      if (!origin.exists(record[95:64]) || origin[record[95:64]] < 0)
        return;
      where  = origin[record[95:64]];
      lane   = (where / 256) % 4;
      bucket = where % 256;
      foreach (expected[lane][bucket][i])
        if (expected[lane][bucket][i] == record) begin
          expected[lane][bucket].delete(i);
          outstanding--;
          pending_by_epoch[where / 1024]--;
          origin[record[95:64]] = -2;
          return;
        end
    endfunction

    function string missing_records(int limit);
      string text;
      int    shown;
      text  = "";
      shown = 0;
      for (int lane = 0; lane < 4; lane++)
        for (int bucket = 0; bucket < 256; bucket++)
          if (expected[lane][bucket].size() != 0 && shown < limit) begin
            text = {text, $sformatf(" lane %0d bucket %0d (%0d records)", lane, bucket,
                                    expected[lane][bucket].size())};
            shown++;
          end
      return text;
    endfunction

    // Reports of a pass cut short by a core reset may still arrive while stale is allowed
    function string take_report(bit [63:0] report, bit allow_stale);
      int        bucket;
      bit        heavy;
      bit [15:0] pass;
      int        key;

      bucket = report[7:0];
      heavy  = report[8];
      pass   = report[31:16];
      key    = report_key(pass, bucket, heavy);
      if (report[15:9] != '0 || report[63:32] != '0)
        return $sformatf("report %h has reserved bits set", report);

      if (pass == pass_number && skewed[bucket] && !reported[bucket]) begin
        if (heavy && !skew_heavy[bucket])
          return $sformatf("report of bucket %0d pass %0d has the heavy flag set", bucket, pass);
        if (!heavy && !skew_plain[bucket])
          return $sformatf("report of bucket %0d pass %0d lacks the heavy flag", bucket, pass);
        reported[bucket] = 1'b1;
        reports_taken++;
        return "";
      end

      if (stale_reports.exists(key) && stale_reports[key] == 1) begin
        stale_reports[key] = 2;
        if (!allow_stale)
          return $sformatf("report of bucket %0d pass %0d arrived long after the core reset",
                           bucket, pass);
        return "";
      end

      if ((pass == pass_number && reported[bucket]) ||
          (stale_reports.exists(key) && stale_reports[key] == 2))
        return $sformatf("duplicate report of bucket %0d pass %0d heavy %0d", bucket, pass, heavy);
      return $sformatf("unexpected report of bucket %0d pass %0d heavy %0d (current pass %0d)",
                       bucket, pass, heavy, pass_number);
    endfunction

  endclass

endpackage
