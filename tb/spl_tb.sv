// ============================================================================
// spl_tb.sv
// Self-checking top-level testbench for spl_top
// ============================================================================

module spl_tb;

  import spl_ref_pkg::*;

  // ==========================================================================
  // Clocks, resets and ports
  // ==========================================================================

  real core_period = 0.952;
  real host_period = 2.5;

  logic core_clk   = 1'b0;
  logic host_clk   = 1'b0;
  logic core_rst_n = 1'b0;
  logic host_rst_n = 1'b0;

  logic         rec_valid  = 1'b0;
  wire          rec_ready;
  logic [511:0] rec_data   = '0;
  logic [3:0]   rec_keep   = '0;
  logic         rec_cfg    = 1'b0;
  wire          line_valid;
  logic         line_ready = 1'b0;
  wire  [511:0] line_data;
  wire  [7:0]   line_bucket;
  wire  [1:0]   line_lane;
  wire  [1:0]   line_fill;
  wire          skew_valid;
  logic         skew_ready = 1'b0;
  wire  [63:0]  skew_data;
  wire  [40:0]  scan_out;

  initial begin
    if ($value$plusargs("period_ns=%f", core_period))
      $display("INFO core_clk period %.3f ns", core_period);
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  // Host clock starts off the core grid so that the two edges rarely meet
  initial begin
    #0.37;
    forever #(host_period / 2.0) host_clk = ~host_clk;
  end

  spl_top dut (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .host_clk    (host_clk),
    .host_rst_n  (host_rst_n),
    .rec_valid   (rec_valid),
    .rec_ready   (rec_ready),
    .rec_data    (rec_data),
    .rec_keep    (rec_keep),
    .rec_cfg     (rec_cfg),
    .line_valid  (line_valid),
    .line_ready  (line_ready),
    .line_data   (line_data),
    .line_bucket (line_bucket),
    .line_lane   (line_lane),
    .line_fill   (line_fill),
    .skew_valid  (skew_valid),
    .skew_ready  (skew_ready),
    .skew_data   (skew_data),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     (41'd0),
    .scan_out    (scan_out)
  );

  // ==========================================================================
  // Bench state
  // ==========================================================================

  typedef struct packed {
    logic         trailer;
    logic         hold_off;
    logic         cfg;
    logic [3:0]   keep;
    logic [511:0] data;
  } beat_t;

  typedef enum int {SKEW_ALWAYS, SKEW_LOW, SKEW_AFTER_VALID, SKEW_RANDOM} skew_mode_t;

  // Every variable has a start value, because gate-level runs start from random state
  spl_ref      model = new();
  beat_t       stimulus [$];
  string       test_name   = "workload";
  int unsigned seed_value  = 1;
  int          errors      = 0;
  longint      cycle       = 0;
  longint      cycle_limit = 400000;

  // Record port
  bit          op_running               = 1'b0;
  bit          trailer_owed             = 1'b0;
  int          since_stop               = 0;
  bit [3:0]    stop_opcode              = OP_NOP;
  longint      records_at_stop          = 0;
  longint      last_record_cycle        = 0;
  longint      first_record_cycle       = -1;
  longint      last_record_at_stop      = 0;
  realtime     last_record_time         = 0.0;
  realtime     last_record_at_stop_time = 0.0;
  longint      window_start             = -1;
  longint      window_records           = 0;
  realtime     window_time              = 0.0;
  longint      beats_accepted           = 0;
  longint      records_accepted         = 0;
  int          trailers_taken           = 0;
  int          trailers_late            = 0;
  int          valid_percent            = 100;
  bit          full_lines_only          = 1'b0;

  // Line port
  int          line_ready_percent = 100;
  int          line_run_longest   = 1;
  int          line_run_left      = 0;
  bit          line_run_value     = 1'b1;
  bit          line_waiting       = 1'b0;
  bit [523:0]  line_seen          = '0;
  longint      lines_taken        = 0;
  longint      partial_lines      = 0;
  longint      partial_at_stop    = 0;
  int          lines_by_lane [4]  = '{0, 0, 0, 0};
  int          pair_run           = 0;
  int          pair_run_longest   = 0;
  int          pair_watch         = 0;
  int          last_pair          = -1;

  // Skew port
  skew_mode_t  skew_mode          = SKEW_ALWAYS;
  int          skew_ready_percent = 50;
  bit          skew_waiting       = 1'b0;
  bit [63:0]   skew_seen          = '0;
  bit          skew_valid_before  = 1'b0;
  bit          skew_popped_before = 1'b0;
  int          reports_taken      = 0;
  realtime     skew_hold_free_at  = 0.0;

  // Reset tracking; bit N holds the pin as sampled N+1 edges back
  bit [3:0]    core_pin_history   = 4'b1111;
  bit [3:0]    host_pin_history   = 4'b1111;
  bit          core_armed         = 1'b0;
  bit          host_armed         = 1'b0;
  bit          core_in_reset      = 1'b0;
  bit          host_in_reset      = 1'b0;
  bit          core_reset_applied = 1'b0;
  int          core_resets        = 0;
  realtime     stale_until        = 0.0;
  int          core_high_edges    = 0;

  // Stimulus
  int unsigned serial = 0;
  bit [15:0]   phase  = '0;

  // Count preload, served only by the bench wrapper in tests/internal
  int          preload_asked  = 0;
  int          preload_served = 0;
  int          preload_lane   = 0;
  int          preload_bucket = 0;
  bit [21:0]   preload_count  = '0;

  // ==========================================================================
  // Fault reporting
  // ==========================================================================

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL [%s] cycle %0d: %s", test_name, cycle, message);
    if (errors >= 20) begin
      $display("BENCH FAIL [%s] stopped after %0d faults", test_name, errors);
      $finish;
    end
  endfunction

  function automatic void fatal(string message);
    $display("BENCH FAIL [%s] cycle %0d: %s", test_name, cycle, message);
    $display("BENCH FAIL [%s] run abandoned with %0d earlier faults", test_name, errors);
    $finish;
  endfunction

  // ==========================================================================
  // Core clock: record driver and line monitor
  // ==========================================================================

  always @(posedge core_clk) begin
    cycle            = cycle + 1;
    core_pin_history = {core_pin_history[2:0], core_rst_n};
    core_high_edges  = core_rst_n ? core_high_edges + 1 : 0;
    if (!core_rst_n)
      skew_hold_free_at = $realtime + 300.0;
    if (cycle > cycle_limit)
      fatal($sformatf("watchdog: run still going after %0d cycles", cycle_limit));
  end

  function automatic void drive(beat_t beat);
    rec_valid = 1'b1;
    rec_data  = beat.data;
    rec_keep  = beat.keep;
    rec_cfg   = beat.cfg;
  endfunction

  // Idle cycles carry noise, since the port must ignore everything without rec_valid
  function automatic void drive_idle();
    rec_valid = 1'b0;
    for (int i = 0; i < 16; i++)
      rec_data[32 * i +: 32] = $urandom;
    rec_keep = 4'($urandom);
    rec_cfg  = 1'($urandom);
  endfunction

  function automatic void next_line_ready();
    if (line_run_left == 0) begin
      line_run_value = ($urandom_range(99) < line_ready_percent);
      line_run_left  = 1 + $urandom_range(line_run_longest - 1);
    end
    line_run_left--;
    line_ready = line_run_value;
  endfunction

  function automatic void accept_head();
    beat_t    beat;
    bit [3:0] opcode;

    beat = stimulus.pop_front();
    if (core_in_reset)
      fail($sformatf("beat accepted while the core logic is in reset (reset pin high for %0d edges)",
                     core_high_edges));
    beats_accepted++;
    if (trailer_owed) begin
      trailer_owed = 1'b0;
      trailers_taken++;
      if (since_stop > 1)
        trailers_late++;
      return;
    end

    opcode = model.accept(beat.data, beat.keep, beat.cfg);
    if (!beat.cfg) begin
      records_accepted += $countones(beat.keep);
      last_record_cycle = cycle + 1;
      if (first_record_cycle < 0)
        first_record_cycle = cycle + 1;
      last_record_time  = $realtime;
    end
    if (is_stop(opcode)) begin
      op_running               = 1'b1;
      trailer_owed             = 1'b1;
      since_stop               = 0;
      stop_opcode              = opcode;
      records_at_stop          = records_accepted;
      last_record_at_stop      = last_record_cycle;
      partial_at_stop          = partial_lines;
      last_record_at_stop_time = last_record_time;
      full_lines_only          = 1'b0;
    end
  endfunction

  always @(negedge core_clk) begin
    string fault;

    // Reset window: the ports clear from the second synchronizer stage, and
    // the logic leaves reset one register after the third
    if (core_pin_history == 4'b0000)
      core_armed = 1'b1;
    core_in_reset = core_armed && !(core_pin_history[2] && core_pin_history[3]);
    if (core_in_reset) begin
      if (!core_reset_applied) begin
        model.core_reset();
        op_running         = 1'b0;
        trailer_owed       = 1'b0;
        core_reset_applied = 1'b1;
        stale_until        = $realtime + 1.5 * core_period + 5.0 * host_period;
        core_resets++;
      end
      if (rec_ready)
        fail($sformatf("rec_ready is high while the core logic is in reset (reset pin high for %0d edges)",
                       core_high_edges));
      if (line_valid)
        fail($sformatf("line_valid is high while the core logic is in reset (reset pin high for %0d edges)",
                       core_high_edges));
    end else begin
      core_reset_applied = 1'b0;
    end

    // Line port
    next_line_ready();
    if (line_waiting && core_armed && !core_in_reset) begin
      if (!line_valid)
        fail("line_valid fell before the line was taken");
      else if ({line_data, line_bucket, line_lane, line_fill} != line_seen)
        fail("line changed before it was taken");
    end
    if (line_valid && line_ready && core_armed && !core_in_reset) begin
      fault = model.check_line(line_lane, line_bucket, line_fill, line_data);
      if (fault != "")
        fail(fault);
      lines_taken++;
      lines_by_lane[line_lane]++;
      if (line_fill != 2'd3) begin
        partial_lines++;
        if (full_lines_only)
          fail($sformatf("partial line of lane %0d bucket %0d before the flush with random keys",
                         line_lane, line_bucket));
      end
      pair_run  = (line_lane / 2 == last_pair) ? pair_run + 1 : 1;
      last_pair = line_lane / 2;
      if (pair_watch > 0) begin
        pair_watch--;
        if (pair_run > pair_run_longest)
          pair_run_longest = pair_run;
      end
    end
    line_waiting = line_valid && !line_ready;
    line_seen    = {line_data, line_bucket, line_lane, line_fill};

    // Record port
    if (cycle + 1 == window_start) begin
      window_records = records_accepted;
      window_time    = $realtime;
    end
    if (op_running) begin
      since_stop++;
      if (since_stop == 2 && rec_ready)
        fail($sformatf("rec_ready is high two cycles after stopping word %0d", stop_opcode));
      if (since_stop > 2 && rec_ready && !core_in_reset) begin
        fault = model.complete(stop_opcode);
        if (fault != "")
          fail(fault);
        op_running = 1'b0;
      end
    end

    // A trailer may hold off in the cycle after its stopping word
    if (stimulus.size() != 0 && $urandom_range(99) < valid_percent &&
        !(stimulus[0].hold_off && op_running && since_stop == 1)) begin
      drive(stimulus[0]);
      if (rec_ready)
        accept_head();
    end else begin
      drive_idle();
    end
  end

  // ==========================================================================
  // Host clock: skew port
  // ==========================================================================

  always @(posedge host_clk)
    host_pin_history = {host_pin_history[2:0], host_rst_n};

  always @(negedge host_clk) begin
    string fault;
    bit    popped;

    if (host_pin_history[2:0] == 3'b000)
      host_armed = 1'b1;
    host_in_reset = host_armed && !host_pin_history[2];

    case (skew_mode)
      SKEW_ALWAYS:      skew_ready = 1'b1;
      SKEW_LOW:         skew_ready = 1'b0;
      SKEW_AFTER_VALID: skew_ready = skew_valid_before && !skew_popped_before;
      default:          skew_ready = ($urandom_range(99) < skew_ready_percent);
    endcase

    if (host_in_reset && skew_valid)
      fail("skew_valid is high while the host logic is in reset");

    // A reset of either side may withdraw the offered report
    if (skew_waiting && host_armed && !host_in_reset && $realtime > skew_hold_free_at) begin
      if (!skew_valid)
        fail("skew_valid fell before the report was taken");
      else if (skew_data != skew_seen)
        fail("skew_data changed before the report was taken");
    end
    if (host_in_reset)
      skew_hold_free_at = $realtime + 20.0;

    popped = skew_valid && skew_ready && host_armed && !host_in_reset;
    if (popped) begin
      fault = model.take_report(skew_data, $realtime + host_period / 2.0 <= stale_until);
      if (fault != "")
        fail(fault);
      reports_taken++;
    end
    skew_waiting       = skew_valid && !skew_ready;
    skew_seen          = skew_data;
    skew_valid_before  = skew_valid;
    skew_popped_before = popped;
  end

  // ==========================================================================
  // Stimulus helpers
  // ==========================================================================

  function automatic bit [63:0] random_key();
    return {$urandom, $urandom};
  endfunction

  // With uniform splitters the bucket is the top byte of the key
  function automatic bit [63:0] bucket_key(int bucket);
    return {bucket[7:0], 24'($urandom), $urandom};
  endfunction

  function automatic bit [127:0] make_record(int lane, bit [63:0] key, bit [7:0] tag);
    serial++;
    return {record_payload(tag, lane[1:0], phase, serial), key};
  endfunction

  function automatic void put_keys(bit [63:0] keys [4], bit [3:0] keep);
    beat_t beat;
    beat = '0;
    for (int p = 0; p < 4; p++)
      beat.data[128 * p +: 128] = make_record(p, keys[p], TAG_RECORD);
    beat.keep = keep;
    stimulus.push_back(beat);
  endfunction

  function automatic void put_random(int beats, bit [3:0] keep);
    bit [63:0] keys [4];
    for (int t = 0; t < beats; t++) begin
      foreach (keys[p])
        keys[p] = random_key();
      put_keys(keys, keep);
    end
  endfunction

  function automatic void put_same(bit [63:0] key, int beats);
    bit [63:0] keys [4];
    foreach (keys[p])
      keys[p] = key;
    for (int t = 0; t < beats; t++)
      put_keys(keys, 4'hF);
  endfunction

  function automatic beat_t config_beat(bit [3:0] opcode, bit [7:0] index, bit valid,
                                        bit [7:0] bucket, bit [63:0] value);
    beat_t beat;
    beat = '0;
    for (int i = 4; i < 16; i++)
      beat.data[32 * i +: 32] = $urandom;
    beat.data[127:0] = config_word(opcode, index, valid, bucket, value);
    beat.cfg         = 1'b1;
    beat.keep        = 4'b0001;
    return beat;
  endfunction

  function automatic void put_config(bit [3:0] opcode, bit [7:0] index, bit valid,
                                     bit [7:0] bucket, bit [63:0] value);
    stimulus.push_back(config_beat(opcode, index, valid, bucket, value));
  endfunction

  // Trailer kinds: 0 NOP word, 1 four records, 2 a THRESHOLD 0 word,
  // 3 a SAMPLE_START word, 4 four records offered only after the operation
  function automatic void put_stop(bit [3:0] opcode, int trailer_kind);
    beat_t trailer;
    put_config(opcode, 8'd0, 1'b0, 8'd0, 64'd0);
    case (trailer_kind)
      1, 4: begin
        trailer = '0;
        for (int p = 0; p < 4; p++)
          trailer.data[128 * p +: 128] = make_record(p, random_key(), TAG_TRAILER);
        trailer.keep     = 4'hF;
        trailer.hold_off = (trailer_kind == 4);
      end
      2:       trailer = config_beat(OP_THRESHOLD, 8'd0, 1'b0, 8'd0, 64'd0);
      3:       trailer = config_beat(OP_SAMPLE_START, 8'd0, 1'b0, 8'd0, 64'd0);
      default: trailer = config_beat(OP_NOP, 8'd0, 1'b0, 8'd0, 64'd0);
    endcase
    trailer.trailer = 1'b1;
    stimulus.push_back(trailer);
    phase++;
  endfunction

  function automatic void put_splitters(bit [63:0] values [255]);
    for (int k = 0; k < 255; k++)
      put_config(OP_SPLITTER, 8'(k), 1'b0, 8'd0, values[k]);
  endfunction

  function automatic void uniform_splitters(output bit [63:0] values [255]);
    for (int k = 0; k < 255; k++)
      values[k] = {8'(k), 56'hFF_FFFF_FFFF_FFFF};
  endfunction

  function automatic void random_splitters(output bit [63:0] values [255]);
    for (int k = 0; k < 255; k++)
      values[k] = random_key();
    values.sort();
  endfunction

  // Keys on and beside every loaded splitter
  function automatic void put_splitter_probes();
    bit [63:0] keys [$];
    bit [63:0] beat_keys [4];
    for (int k = 0; k < 255; k++) begin
      keys.push_back(model.splitter[k]);
      if (model.splitter[k] != PAD_KEY)
        keys.push_back(model.splitter[k] + 1);
      if (model.splitter[k] != 64'd0)
        keys.push_back(model.splitter[k] - 1);
    end
    while (keys.size() % 4 != 0)
      keys.push_back(random_key());
    for (int i = 0; i < keys.size(); i += 4) begin
      foreach (beat_keys[p])
        beat_keys[p] = keys[i + p];
      put_keys(beat_keys, 4'hF);
    end
  endfunction

  // ==========================================================================
  // Waits
  // ==========================================================================

  task automatic wait_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic wait_idle(int limit, string what);
    int waited;
    waited = 0;
    while ((stimulus.size() != 0 || op_running || trailer_owed) && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
    if (waited >= limit)
      fatal($sformatf("%s not done after %0d cycles (%0d beats queued, operation %0b, rec_ready %0b)",
                      what, limit, stimulus.size(), op_running, rec_ready));
  endtask

  task automatic wait_drained(int limit, string what);
    int waited;
    wait_idle(limit, what);
    waited = 0;
    while (model.outstanding != 0 && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
    if (model.outstanding != 0)
      fatal($sformatf("%s: %0d records never left in a line:%s", what, model.outstanding,
                      model.missing_records(6)));
  endtask

  task automatic wait_reports(int count, int limit);
    int waited;
    waited = 0;
    while (reports_taken < count && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
    if (reports_taken < count)
      fatal($sformatf("only %0d of %0d skew reports arrived", reports_taken, count));
  endtask

  task automatic wait_offered(int limit);
    int waited;
    waited = 0;
    while (!skew_valid && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
    if (!skew_valid)
      fatal("no skew report was offered");
  endtask

  task automatic flush_pass(int trailer_kind, int limit);
    put_stop(OP_FLUSH, trailer_kind);
    wait_drained(limit, "flush");
  endtask

  task automatic sample_pass(bit [63:0] keys [$], int limit, int flush_at = -1);
    bit [63:0] beat_keys [4];
    bit [3:0]  keep;
    put_config(OP_SEED, 8'd0, 1'b0, 8'd0, {32'd0, $urandom});
    put_stop(OP_SAMPLE_START, 1);
    for (int i = 0; i < keys.size(); i += 4) begin
      if (i == flush_at)
        put_stop(OP_FLUSH, 4);
      keep = '0;
      foreach (beat_keys[p]) begin
        beat_keys[p] = random_key();
        if (i + p < keys.size()) begin
          beat_keys[p] = keys[i + p];
          keep[p]      = 1'b1;
        end
      end
      put_keys(beat_keys, keep);
    end
    put_stop(OP_SAMPLE_END, (flush_at < 0) ? 1 : 4);
    wait_idle(limit + keys.size() / 4, "sort and load");
    if (model.outstanding != 0)
      fail($sformatf("%0d records still missing after SAMPLE_START:%s", model.outstanding,
                     model.missing_records(6)));
  endtask

  // After a flush the host drops the last kept heavy entry, whose run starts last
  task automatic drop_last_heavy();
    int        last;
    bit [63:0] value;
    last = -1;
    for (int entry = 0; entry < model.heavy_keys; entry++)
      if (model.heavy_valid[entry])
        last = entry;
    if (last < 0)
      return;
    value = model.heavy_key[last];
    flush_pass(0, 20000);
    put_config(OP_HEAVY, 8'(last), 1'b0, 8'd0, 64'd0);
    put_same(value, 2);
    flush_pass(0, 20000);
  endtask

  task automatic core_reset_pulse(int edges);
    @(negedge core_clk);
    core_rst_n = 1'b0;
    repeat (edges) @(negedge core_clk);
    core_rst_n = 1'b1;
  endtask

  task automatic host_reset_pulse(int edges);
    @(negedge host_clk);
    host_rst_n = 1'b0;
    repeat (edges) @(negedge host_clk);
    host_rst_n = 1'b1;
  endtask

  task automatic start_up();
    int waited;
    core_rst_n = 1'b0;
    host_rst_n = 1'b0;
    repeat (20) @(negedge core_clk);
    host_rst_n = 1'b1;
    core_rst_n = 1'b1;
    waited = 0;
    while (!rec_ready && waited < 2000) begin
      @(posedge core_clk);
      waited++;
    end
    if (!rec_ready)
      fatal("rec_ready never rose after reset");
  endtask

  // Records accepted per cycle from the window start to the last record before the flush
  function automatic real window_rate();
    longint cycles;
    cycles = last_record_at_stop - window_start + 1;
    $display("INFO rate window of %0d cycles from cycle %0d, %0d records", cycles, window_start,
             records_at_stop - window_records);
    return real'(records_at_stop - window_records) / real'(cycles);
  endfunction

  // ==========================================================================
  // Runs
  // ==========================================================================

  // Sampling pass, sort and a long classify pass at full rate
  task automatic run_workload();
    bit [63:0] sample [$];
    bit [63:0] frequent;
    real       rate;

    // Each reservoir is offered 66,000 keys, so its count passes 16 bits, and
    // one key in a hundred repeats, so the sample holds one heavy run. The
    // probes of the loaded splitters follow in a pass of their own.
    cycle_limit = 160000;
    put_config(OP_THRESHOLD, 8'd0, 1'b0, 8'd0, 64'd16);
    frequent = random_key();
    for (int i = 0; i < 4 * 66000; i++)
      sample.push_back(($urandom_range(99) == 0) ? frequent : random_key());
    sample_pass(sample, 40000);

    window_start    = cycle + 500;
    full_lines_only = 1'b1;
    put_random(3000, 4'hF);
    put_stop(OP_FLUSH, 0);
    while (!(op_running && since_stop >= 2))
      @(posedge core_clk);
    pair_run_longest = 0;
    pair_watch       = 256;
    wait_drained(20000, "workload flush");

    rate = window_rate();
    $display("FIGURE records_per_cycle %.2f", rate);
    $display("FIGURE classify_start_ns %.1f", window_time);
    $display("FIGURE classify_end_ns %.1f", last_record_at_stop_time);
    if (rate < 3.995)
      fail($sformatf("%.3f records per cycle with random keys, below four", rate));

    // Every lane holds far more than 64 open rows when the flush starts, so in
    // its first 256 lines the final arbiter must alternate between the pairs
    $display("INFO longest run of lines from one lane pair early in the flush: %0d",
             pair_run_longest);
    if (pair_run_longest > 16)
      fail($sformatf("%0d lines in a row from one lane pair while all lanes were flushing",
                     pair_run_longest));

    put_splitter_probes();
    drop_last_heavy();
  endtask

  // Resets of either side in mid-traffic
  task automatic run_resets();
    bit [63:0] values [255];
    bit [63:0] keys [4];
    beat_t     held;
    int        base;
    int        next_bucket;
    int        pulses [3] = '{2, 3, 20};

    cycle_limit = 80000;
    uniform_splitters(values);
    put_splitters(values);

    // A first pass with one report, so that later passes carry a new number
    put_config(OP_THRESHOLD, 8'd0, 1'b0, 8'd0, 64'd6);
    put_same(bucket_key(33), 8);
    put_random(100, 4'hF);
    flush_pass(0, 20000);

    // Core reset while lanes hold open rows in bucket 7 and rec_valid stays high
    for (int t = 0; t < 300; t++) begin
      foreach (keys[p]) begin
        keys[p] = random_key();
        if (keys[p][63:56] == 8'd7)
          keys[p][63:56] = 8'd8;
        if (t == 150 || t == 151)
          keys[p] = bucket_key(7);
      end
      put_keys(keys, 4'hF);
    end
    while (stimulus.size() > 100)
      @(posedge core_clk);
    foreach (keys[p])
      keys[p] = bucket_key(7);
    put_keys(keys, 4'hF);
    held = stimulus.pop_back();
    fork
      core_reset_pulse(20);
    join_none
    while (!core_in_reset)
      @(posedge core_clk);
    stimulus.push_front(held);
    wait_idle(20000, "traffic after the core reset");
    flush_pass(0, 20000);

    // Core reset pulses with reports pending on the host side
    foreach (pulses[i]) begin
      base      = 40 + 20 * i;
      skew_mode = SKEW_ALWAYS;
      put_config(OP_THRESHOLD, 8'd0, 1'b0, 8'd0, 64'd2);
      for (int b = 0; b < 8; b++)
        put_same(bucket_key(base + b), 4);
      wait_reports(reports_taken + 3, 5000);
      skew_mode = SKEW_LOW;
      put_random(200, 4'hF);
      wait_cycles(60);
      core_reset_pulse(pulses[i]);
      wait_cycles(100);
      skew_mode = SKEW_ALWAYS;
      wait_idle(20000, "traffic after a core reset pulse");
      flush_pass(0, 20000);
    end

    // Two-cycle core reset while the lanes and line arbiters hold full
    // lines against a stopped line port
    skew_mode          = SKEW_ALWAYS;
    line_ready_percent = 0;
    for (int b = 0; b < 16; b++)
      put_same(bucket_key(160 + b), 4);
    wait_idle(20000, "lines held by back-pressure");
    wait_cycles(40);
    core_reset_pulse(2);
    wait_cycles(20);
    line_ready_percent = 100;
    put_random(50, 4'hF);
    flush_pass(0, 20000);

    // Host reset with reports pending, while records keep flowing
    skew_mode = SKEW_RANDOM;
    skew_ready_percent = 20;
    put_config(OP_THRESHOLD, 8'd0, 1'b0, 8'd0, 64'd2);
    for (int b = 0; b < 12; b++)
      put_same(bucket_key(120 + b), 4);
    put_random(400, 4'hF);
    wait_reports(reports_taken + 3, 5000);
    @(negedge host_clk);
    host_rst_n = 1'b0;
    repeat (6) @(negedge host_clk);
    host_rst_n = 1'b1;
    skew_mode  = SKEW_ALWAYS;
    wait_idle(20000, "traffic after the host reset");
    flush_pass(0, 20000);

    // A short host reset with a report offered on the port
    put_config(OP_THRESHOLD, 8'd0, 1'b0, 8'd0, 64'd2);
    skew_mode = SKEW_LOW;
    for (int b = 0; b < 4; b++)
      put_same(bucket_key(200 + b), 4);
    wait_idle(20000, "skewed records");
    while (!skew_valid)
      @(posedge core_clk);
    host_reset_pulse(2);
    skew_mode = SKEW_ALWAYS;
    put_random(100, 4'hF);
    flush_pass(0, 20000);

    // Resets nested inside the skew report handshake, each order of host and
    // core reset, with the second one swept across the first one's handshake
    next_bucket = 0;
    for (int order = 0; order < 4; order++)
      for (int delay = 0; delay < 14; delay++)
        nested_case(order[1], order[0], delay, next_bucket);
  endtask

  // Two-cycle core resets while full lines stream out at full rate. The run
  // stays out of the sign-off list, which holds at most 12 runs.
  task automatic run_pulse_lines();
    bit [63:0] values [255];

    cycle_limit = 20000;
    uniform_splitters(values);
    put_splitters(values);
    for (int offset = 0; offset < 3; offset++) begin
      for (int b = 0; b < 32; b++)
        put_same(bucket_key(100 + b), 4);
      wait_idle(20000, "full lines");
      wait_cycles(offset);
      core_reset_pulse(2);
      wait_cycles(40);
      flush_pass(0, 20000);
    end
  endtask

  // Six skewed buckets whose reports wait in the FIFO, after the host has
  // taken at least one of them, so both pointers have moved
  task automatic queue_reports(inout int next_bucket);
    put_config(OP_THRESHOLD, 8'd0, 1'b0, 8'd0, 64'd2);
    skew_mode = SKEW_LOW;
    for (int b = 0; b < 6; b++) begin
      put_same(bucket_key(next_bucket % 256), 3);
      next_bucket++;
    end
    wait_idle(5000, "skewed records");
    wait_offered(2000);
    skew_mode          = SKEW_RANDOM;
    skew_ready_percent = 50;
    wait_reports(reports_taken + 1, 2000);
  endtask

  // A second reset of either side while the first one's handshake runs
  task automatic nested_case(bit first_core, bit second_core, int delay, inout int next_bucket);
    queue_reports(next_bucket);
    fork
      if (first_core)
        core_reset_pulse(2);
      else
        host_reset_pulse(2);
      begin
        @(negedge host_clk);
        repeat (delay) @(negedge host_clk);
        if (second_core)
          core_reset_pulse(2);
        else
          host_reset_pulse(2);
      end
    join
    repeat (40) @(negedge host_clk);
    skew_mode = SKEW_ALWAYS;

    // Reports made after the resets
    put_config(OP_THRESHOLD, 8'd0, 1'b0, 8'd0, 64'd2);
    for (int b = 0; b < 2; b++) begin
      put_same(bucket_key(next_bucket % 256), 3);
      next_bucket++;
    end
    flush_pass(0, 20000);
  endtask


  // Runs below need the bench wrapper in tests/internal, which sets state
  // inside the design that no port reaches

  // Start after power-up with the handshake levels that the wrapper set,
  // with reports queued at once (+queued) or with no report at all
  // Records go to heavy buckets, since the splitters are undefined after
  // power-up and loading them would take 255 cycles
  task automatic run_power_up();
    bit queued;

    cycle_limit = 20000;
    queued      = $test$plusargs("queued");
    for (int entry = 0; entry < 4; entry++)
      put_config(OP_HEAVY, 8'(entry), 1'b1, 8'(40 * entry + 7), {8'(40 * entry + 7), 56'h77});
    if (queued) begin
      put_config(OP_THRESHOLD, 8'd0, 1'b0, 8'd0, 64'd2);
      skew_mode = SKEW_LOW;
    end
    for (int entry = 0; entry < 4; entry++)
      put_same({8'(40 * entry + 7), 56'h77}, 3);
    wait_idle(2000, "heavy records");
    if (queued) begin
      wait_offered(2000);
      skew_mode          = SKEW_RANDOM;
      skew_ready_percent = 50;
      wait_reports(reports_taken + 1, 2000);
    end
    skew_mode = SKEW_ALWAYS;
    flush_pass(0, 20000);
    if (reports_taken != (queued ? 4 : 0))
      fail($sformatf("%0d reports after power-up, expected %0d", reports_taken, queued ? 4 : 0));
  endtask

  // The wrapper writes the count of one lane's bucket into its state file
  task automatic preload(int lane, int bucket, bit [21:0] count);
    int waited;
    preload_lane   = lane;
    preload_bucket = bucket;
    preload_count  = count;
    preload_asked++;
    waited = 0;
    while (preload_served != preload_asked && waited < 10) begin
      @(posedge core_clk);
      waited++;
    end
    if (preload_served != preload_asked)
      fatal("count preload not served: this run needs the wrapper bench of tests/internal");
    model.count[lane][bucket] = count;
  endtask

  // Counts near 3FFFFF, one bucket in each lane
  task automatic run_saturation();
    bit [63:0] values [255];
    bit [63:0] keys [4];
    int        bucket [4] = '{90, 91, 92, 93};
    int        reports_before;

    cycle_limit = 20000;
    uniform_splitters(values);
    put_splitters(values);

    // One record in each bucket sets its valid bit and opens its row
    foreach (keys[p])
      keys[p] = bucket_key(bucket[p]);
    put_keys(keys, 4'hF);
    wait_idle(2000, "first records");
    wait_cycles(30);
    preload(0, bucket[0], 22'h3F_FFFD);
    preload(1, bucket[1], 22'h3F_FFFD);
    preload(2, bucket[2], 22'h3F_FFFD);
    preload(3, bucket[3], 22'h3F_FFFC);

    // Threshold off: lane 0 back to back through the forwarding path, lane 1
    // spaced out through the state file, both past 3FFFFF
    put_config(OP_THRESHOLD, 8'd0, 1'b0, 8'd0, 64'h3F_FFFF);
    foreach (keys[p])
      keys[p] = bucket_key(bucket[0]);
    for (int t = 0; t < 4; t++)
      put_keys(keys, 4'b0001);
    foreach (keys[p])
      keys[p] = bucket_key(bucket[1]);
    for (int t = 0; t < 4; t++) begin
      put_keys(keys, 4'b0010);
      for (int gap = 0; gap < 6; gap++)
        put_config(OP_NOP, 8'd0, 1'b0, 8'd0, 64'd0);
    end

    // A saturated count stays above a low threshold, so no event
    put_config(OP_THRESHOLD, 8'd0, 1'b0, 8'd0, 64'd1);
    foreach (keys[p])
      keys[p] = bucket_key(bucket[p]);
    put_keys(keys, 4'b0011);

    // The step to 3FFFFF passes a threshold of 3FFFFE, once
    reports_before = reports_taken;
    put_config(OP_THRESHOLD, 8'd0, 1'b0, 8'd0, 64'h3F_FFFE);
    for (int t = 0; t < 5; t++)
      put_keys(keys, 4'b1100);
    flush_pass(0, 20000);
    if (reports_taken - reports_before != 2)
      fail($sformatf("%0d reports in the saturation pass, expected buckets %0d and %0d",
                     reports_taken - reports_before, bucket[2], bucket[3]));
  endtask

  // Beats whose four slots take keys 4t to 4t+3, wrapping at 1,024
  task automatic put_in_turn(int beats);
    bit [63:0] keys [4];

    for (int t = 0; t < beats; t++) begin
      foreach (keys[p])
        keys[p] = 64'((4 * t + p) % 1024);
      put_keys(keys, 4'hF);
    end
  endtask

  // Every lane visits every bucket once in turn
  task automatic run_in_turn();
    bit [63:0] values [255];
    bit [63:0] keys [4];

    cycle_limit = 120000;
    for (int k = 0; k < 255; k++)
      values[k] = 64'(4 * k + 3);
    put_splitters(values);
    put_in_turn(1280);
    flush_pass(0, 60000);

    // Closed rows wait for the line port while every bucket holds an open row
    line_ready_percent = 30;
    line_run_longest   = 100;
    put_in_turn(1280);
    flush_pass(0, 60000);

    // Every bucket holds a row, then each closes and opens again at once
    line_ready_percent = 100;
    line_run_longest   = 1;
    put_in_turn(768);
    wait_idle(60000, "three rounds in turn");
    line_ready_percent = 30;
    line_run_longest   = 100;
    for (int t = 0; t < 512; t++) begin
      foreach (keys[p])
        keys[p] = 64'((4 * (t / 2) + p) % 1024);
      put_keys(keys, 4'hF);
    end
    flush_pass(0, 60000);
    line_ready_percent = 100;
    line_run_longest   = 1;

    // FLUSH arrives while the lanes run short of rows, at several points
    // around the start of their early close
    for (int beats = 236; beats <= 256; beats += 4) begin
      put_in_turn(beats);
      flush_pass(0, 60000);
    end
  endtask

  // Random and heavy back-pressure on the line port
  task automatic run_backpressure();
    bit [63:0] values [255];

    cycle_limit = 80000;
    uniform_splitters(values);
    put_splitters(values);
    wait_idle(5000, "splitter load");

    valid_percent      = 90;
    line_ready_percent = 60;
    line_run_longest   = 6;
    full_lines_only    = 1'b1;
    for (int t = 0; t < 1500; t++)
      put_random(1, ($urandom_range(4) == 0) ? 4'($urandom) : 4'hF);
    wait_idle(30000, "random back-pressure");

    valid_percent      = 100;
    line_ready_percent = 20;
    line_run_longest   = 200;
    put_random(1500, 4'hF);
    flush_pass(1, 60000);
    line_ready_percent = 100;
    line_run_longest   = 1;
  endtask

  // Number of heavy entries, found from the lines of probe records
  task automatic probe_heavy_keys();
    bit [127:0] record;
    beat_t      beat;
    int         serials [16];
    int         found;

    for (int entry = 0; entry < 16; entry++)
      put_config(OP_HEAVY, 8'(entry), 1'b1, 8'(16 * entry + 2), {8'(16 * entry + 8), 56'h1234});
    for (int entry = 0; entry < 16; entry++) begin
      record           = make_record(0, {8'(16 * entry + 8), 56'h1234}, TAG_PROBE);
      serials[entry]   = serial;
      beat             = '0;
      beat.data[127:0] = record;
      beat.keep        = 4'b0001;
      stimulus.push_back(beat);
    end
    flush_pass(0, 20000);
    wait_cycles(50);

    found = 0;
    for (int entry = 0; entry < 16; entry++) begin
      if (!model.probe_bucket.exists(serials[entry]))
        fatal($sformatf("heavy probe record %0d never left", entry));
      if (model.probe_bucket[serials[entry]] == 16 * entry + 2) begin
        if (found != entry)
          fatal($sformatf("heavy entry %0d matched after a missing entry", entry));
        found++;
      end else if (model.probe_bucket[serials[entry]] != 16 * entry + 8) begin
        fatal($sformatf("heavy probe %0d went to bucket %0d", entry,
                        model.probe_bucket[serials[entry]]));
      end
    end
    if (found < 4)
      fatal($sformatf("only %0d heavy entries work", found));
    model.heavy_keys = found;
    $display("INFO HEAVY_KEYS is %0d", found);
    for (int entry = 0; entry < 16; entry++)
      put_config(OP_HEAVY, 8'(entry), 1'b0, 8'd0, 64'd0);

    // One key in two entries goes to the lower entry's bucket
    put_config(OP_HEAVY, 8'd3, 1'b1, 8'd31, {8'd10, 56'h55});
    put_config(OP_HEAVY, 8'd2, 1'b1, 8'd30, {8'd10, 56'h55});
    put_same({8'd10, 56'h55}, 2);
    flush_pass(0, 20000);
    put_config(OP_HEAVY, 8'd2, 1'b0, 8'd0, 64'd0);
    put_config(OP_HEAVY, 8'd3, 1'b0, 8'd0, 64'd0);
  endtask

  // Heavy keys from host words and from the selector
  task automatic run_heavy();
    bit [63:0] values [255];
    bit [63:0] keys [$];
    bit [63:0] repeated [22];
    int        run_start [$];
    int        copies;
    int        few_runs [2] = '{3, 5};

    cycle_limit = 160000;
    uniform_splitters(values);
    put_splitters(values);
    probe_heavy_keys();

    // Host-loaded runs of 2, 3 and 12, and more runs than entries
    run_start = '{20, 60, 100};
    for (int j = 0; j < 16; j++)
      run_start.push_back(140 + 3 * j);
    foreach (run_start[r]) begin
      int length;
      length = (r == 1) ? 3 : (r == 2) ? 12 : 2;
      for (int k = 1; k < length; k++)
        values[run_start[r] + k] = values[run_start[r]];
    end
    put_splitters(values);
    for (int entry = 0; entry < 16; entry++)
      put_config(OP_HEAVY, 8'(entry), 1'b1, 8'(run_start[entry] + 1), values[run_start[entry]]);
    put_config(OP_THRESHOLD, 8'd0, 1'b0, 8'd0, 64'd4);
    foreach (run_start[r]) begin
      put_same(values[run_start[r]], 6);
      put_same(values[run_start[r]] + 1, 1);
      put_same(values[run_start[r]] - 1, 1);
    end
    put_random(200, 4'hF);
    flush_pass(0, 20000);

    // Sampled duplicates: runs of 2, 3 and 12 and nineteen more runs of 2
    foreach (repeated[v]) begin
      repeated[v] = random_key();
      copies = (v == 1) ? 12 : (v == 2) ? 48 : 8;
      for (int c = 0; c < copies; c++)
        keys.push_back(repeated[v]);
    end
    while (keys.size() < 1024)
      keys.push_back(random_key());
    keys.shuffle();
    sample_pass(keys, 40000);

    put_config(OP_THRESHOLD, 8'd0, 1'b0, 8'd0, 64'd4);
    foreach (repeated[v]) begin
      put_same(repeated[v], 6);
      put_same(repeated[v] + 1, 1);
      put_same(repeated[v] - 1, 1);
    end
    put_splitter_probes();
    put_random(200, 4'hF);
    flush_pass(0, 20000);

    // Three and then five runs near the top of the sample. Entries are filled
    // in order of run start, so entry 1 holds the second run and the last
    // entry the run that starts last. Of the three runs the first is the
    // shortest, so the selector meets them in length order as the second,
    // the third and the first, and must sort all three by start.
    foreach (few_runs[pass]) begin
      keys.delete();
      for (int v = 0; v < few_runs[pass]; v++) begin
        repeated[v] = {8'(8'hD8 + 8 * v), 24'($urandom), $urandom};
        copies = (v == 1 || (few_runs[pass] == 3 && v == 2)) ? 12 : 8;
        for (int c = 0; c < copies; c++)
          keys.push_back(repeated[v]);
      end
      while (keys.size() < 1024)
        keys.push_back(random_key());
      keys.shuffle();
      sample_pass(keys, 40000);
      for (int v = 0; v < few_runs[pass]; v++)
        put_same(repeated[v], 2);
      put_random(50, 4'hF);
      flush_pass(0, 20000);

      put_config(OP_HEAVY, 8'd1, 1'b0, 8'd0, 64'd0);
      for (int v = 0; v < few_runs[pass]; v++)
        put_same(repeated[v], 2);
      put_random(50, 4'hF);
      flush_pass(0, 20000);
      drop_last_heavy();
    end
  endtask

  // Skew reports against different hosts
  task automatic run_skew();
    bit [63:0] values [255];
    bit [63:0] keys [4];

    cycle_limit = 80000;
    uniform_splitters(values);
    put_splitters(values);

    // Host holds skew_ready low for a whole pass, so the flush must wait
    skew_mode = SKEW_LOW;
    put_config(OP_THRESHOLD, 8'd0, 1'b0, 8'd0, 64'd3);
    for (int t = 0; t < 600; t++) begin
      foreach (keys[p])
        keys[p] = bucket_key($urandom_range(99));
      put_keys(keys, 4'hF);
    end
    put_stop(OP_FLUSH, 0);
    while (!(op_running && since_stop >= 2))
      @(posedge core_clk);
    wait_cycles(1500);
    if (!op_running)
      fail("flush completed while skew reports were still pending");
    $display("INFO %0d buckets skewed in the held pass", model.reports_expected);
    skew_mode = SKEW_ALWAYS;
    wait_drained(20000, "flush after skew_ready low");

    // One bucket over the threshold in all four lanes
    put_config(OP_THRESHOLD, 8'd0, 1'b0, 8'd0, 64'd5);
    put_same(bucket_key(200), 8);
    for (int t = 0; t < 300; t++) begin
      foreach (keys[p]) begin
        keys[p] = random_key();
        if (keys[p][63:56] == 8'd200)
          keys[p][63:56] = 8'd201;
      end
      put_keys(keys, 4'hF);
    end
    flush_pass(0, 20000);

    // Host raises skew_ready one cycle after skew_valid, threshold changed in mid-pass
    skew_mode = SKEW_AFTER_VALID;
    for (int t = 0; t < 100; t++) begin
      foreach (keys[p])
        keys[p] = bucket_key($urandom_range(39));
      put_keys(keys, 4'hF);
    end
    put_config(OP_THRESHOLD, 8'd0, 1'b0, 8'd0, 64'd2);
    for (int t = 0; t < 200; t++) begin
      foreach (keys[p])
        keys[p] = bucket_key($urandom_range(79));
      put_keys(keys, 4'hF);
    end
    flush_pass(0, 20000);

    // Random host with many reports
    skew_mode = SKEW_RANDOM;
    skew_ready_percent = 50;
    put_config(OP_THRESHOLD, 8'd0, 1'b0, 8'd0, 64'd1);
    put_random(300, 4'hF);
    flush_pass(0, 20000);
    skew_mode = SKEW_ALWAYS;
  endtask

  // Sampling passes of few and of many keys, each checked by probe records.
  // Duplicated keys give a different number of heavy runs in each pass, and the
  // host then drops the last kept entry, which must hold the run that starts last.
  task automatic run_sample_sizes();
    int        sizes [6]  = '{1024, 600, 255, 2, 1, 1023};
    int        copies [6] = '{6, 4, 1, 0, 0, 7};
    bit [63:0] keys [$];
    bit [63:0] value;
    bit [63:0] values [255];

    // The selector keeps only as many runs as the table has entries
    cycle_limit = 260000;
    uniform_splitters(values);
    put_splitters(values);
    probe_heavy_keys();

    foreach (sizes[i]) begin
      keys.delete();
      for (int run = 0; run < copies[i]; run++) begin
        value = random_key();
        for (int c = 0; c < ((sizes[i] < 256) ? 2 : 8); c++)
          keys.push_back(value);
      end
      while (keys.size() < sizes[i])
        keys.push_back(random_key());
      keys.shuffle();
      sample_pass(keys, 40000, (sizes[i] == 600) ? 300 : -1);
      $display("INFO sample of %0d keys: s[0] %h, s[254] %h, heavy entry 0 valid %0b",
               sizes[i], model.splitter[0], model.splitter[254], model.heavy_valid[0]);
      put_splitter_probes();
      put_random(20, 4'hF);

      drop_last_heavy();
    end
    flush_pass(0, 20000);
  endtask

  // Two classify passes back to back with different splitters
  task automatic run_two_passes();
    bit [63:0] values [255];
    int        changed [9] = '{127, 63, 159, 47, 7, 43, 9, 100, 254};

    cycle_limit = 60000;
    random_splitters(values);
    put_splitters(values);
    put_random(500, 4'hF);
    put_stop(OP_FLUSH, 1);
    random_splitters(values);
    put_splitters(values);
    put_random(500, 4'hF);
    put_stop(OP_FLUSH, 2);
    put_random(100, 4'hF);
    put_stop(OP_FLUSH, 3);
    put_random(100, 4'hF);
    flush_pass(0, 30000);

    // One splitter of each tree level, and a heavy entry, changed in mid-pass
    uniform_splitters(values);
    put_splitters(values);
    foreach (changed[i]) begin
      put_same({8'(changed[i]), 56'h80_0000_0000_0000}, 1);
      put_config(OP_SPLITTER, 8'(changed[i]), 1'b0, 8'd0, {8'(changed[i]), 56'h40_0000_0000_0000});
      put_same({8'(changed[i]), 56'h80_0000_0000_0000}, 1);
      put_config(OP_SPLITTER, 8'(changed[i]), 1'b0, 8'd0, values[changed[i]]);
      put_same({8'(changed[i]), 56'h80_0000_0000_0000}, 1);
    end
    put_same({8'd200, 56'h1234}, 1);
    put_config(OP_HEAVY, 8'd0, 1'b1, 8'd5, {8'd200, 56'h1234});
    put_same({8'd200, 56'h1234}, 1);
    put_config(OP_HEAVY, 8'd0, 1'b0, 8'd5, {8'd200, 56'h1234});
    put_same({8'd200, 56'h1234}, 1);
    put_random(50, 4'hF);
    flush_pass(0, 30000);
  endtask

  // Key of slot p in beat i of order a to d (0 to 3), in a pass of the given beats
  function automatic bit [63:0] order_key(int order, int beats, int i, int p);
    bit [63:0] step;
    case (order)
      0:       return {8'(i % 256), 56'(p)};
      1:       return {8'(i % 248), 56'(p)};
      2:       return {7'(i % 128), 57'(p)};
      default: begin
        step = ((64'd1 << 62) - 64'd1) / 64'(beats);
        return 64'(4 * i + p) * step;
      end
    endcase
  endfunction

  // One key order at full offered rate, measured from the first record to
  // the last record beat before FLUSH
  task automatic key_order_pass(int order, int beats, real floor);
    string     name;
    bit [63:0] keys [4];
    longint    records_before;
    longint    partial_before;
    longint    records;
    longint    cycles;
    real       rate;

    name               = $sformatf("%c", 8'd97 + 8'(order));
    records_before     = records_accepted;
    partial_before     = partial_lines;
    first_record_cycle = -1;
    for (int i = 0; i < beats; i++) begin
      foreach (keys[p])
        keys[p] = order_key(order, beats, i, p);
      put_keys(keys, 4'hF);
    end
    flush_pass(0, 20 * beats + 20000);

    records = records_at_stop - records_before;
    cycles  = last_record_at_stop - first_record_cycle + 1;
    rate    = real'(records) / real'(cycles);
    $display("RATE order %s %.3f records per cycle, floor %.2f, %0d records in %0d cycles, %0d partial lines before FLUSH",
             name, rate, floor, records, cycles, partial_at_stop - partial_before);
    if (rate < floor)
      fail($sformatf("order %s: %.3f records per cycle, below %.2f", name, rate, floor));
  endtask

  // Keys in record-index order, which close lines in bursts, then four more
  // periodic key orders, each after its own flush
  task automatic run_periodic();
    bit [63:0] values [255];
    bit [63:0] keys [4];
    int        beats;
    real       raised;
    real       floors [4] = '{0.91, 1.7, 2.7, 3.4};

    beats  = 12000;
    raised = 0.0;
    if ($value$plusargs("beats=%d", beats))
      ;
    if ($value$plusargs("min_rate=%f", raised))
      ;
    cycle_limit = 60000 + 12 * beats;
    uniform_splitters(values);
    put_splitters(values);
    wait_idle(5000, "splitter load");

    window_start = cycle + 500;
    for (int t = 0; t < 2500; t++) begin
      foreach (keys[p])
        keys[p] = 64'(4 * t + p) << 56;
      put_keys(keys, 4'hF);
    end
    put_stop(OP_FLUSH, 0);
    wait_drained(30000, "periodic flush");
    $display("FIGURE periodic_records_per_cycle %.2f", window_rate());

    // Orders a to d, each held to its measured rate rounded down
    foreach (floors[order])
      key_order_pass(order, beats, (raised > floors[order]) ? raised : floors[order]);
  endtask

  // Lane 0 alone closes lines, then lanes 1 to 3 hold rows that never fill
  task automatic run_one_lane();
    bit [63:0] values [255];
    bit [63:0] keys [4];

    cycle_limit = 60000;
    uniform_splitters(values);
    put_splitters(values);
    for (int t = 0; t < 1024; t++) begin
      foreach (keys[p])
        keys[p] = random_key();
      keys[0] = bucket_key(4 * (t % 64));
      put_keys(keys, 4'b0001);
    end
    wait_idle(20000, "lane 0 traffic");
    for (int lane = 1; lane < 4; lane++)
      if (lines_by_lane[lane] != 0)
        fail($sformatf("lane %0d sent %0d lines without records", lane, lines_by_lane[lane]));

    for (int t = 0; t < 200; t++) begin
      keys[0] = random_key();
      for (int p = 1; p < 4; p++)
        keys[p] = bucket_key((t + 50 * p) % 256);
      put_keys(keys, 4'hF);
    end
    flush_pass(0, 20000);
  endtask

  // Passes that end in partly filled beats, and words that must be ignored
  task automatic run_partial_beats();
    bit [63:0] values [255];
    bit [63:0] keys [4];
    bit [63:0] ignored_heavy;
    beat_t     beat;

    cycle_limit = 60000;
    ignored_heavy = bucket_key(100);
    uniform_splitters(values);
    put_splitters(values);

    // Ignored words: no keep, unknown opcodes, index 255, heavy index 200, other slots
    beat = config_beat(OP_THRESHOLD, 8'd0, 1'b0, 8'd0, 64'd0);
    beat.keep = 4'b1110;
    stimulus.push_back(beat);
    for (int opcode = 9; opcode < 16; opcode++)
      put_config(4'(opcode), 8'd3, 1'b1, 8'd9, 64'd0);
    put_config(OP_SPLITTER, 8'd255, 1'b0, 8'd0, 64'd0);
    put_config(OP_HEAVY, 8'd200, 1'b1, 8'd9, ignored_heavy);
    put_config(OP_KEYFMT, 8'd0, 1'b0, 8'd0, 64'h48);
    beat = config_beat(OP_NOP, 8'd0, 1'b0, 8'd0, 64'd0);
    beat.keep = 4'hF;
    for (int p = 1; p < 4; p++)
      beat.data[128 * p +: 128] = config_word(OP_FLUSH, 8'd0, 1'b0, 8'd0, 64'd0);
    stimulus.push_back(beat);

    // Threshold word with reserved bits and high value bits set
    beat = config_beat(OP_THRESHOLD, 8'd0, 1'b0, 8'd0, {42'h3FF_FFFF_FFFF, 22'd5});
    beat.data[123:120] = 4'hF;
    beat.data[111:105] = 7'h7F;
    beat.data[95:64]   = 32'hFFFF_FFFF;
    stimulus.push_back(beat);

    // Pass ending in one record
    put_same(ignored_heavy, 2);
    for (int t = 0; t < 60; t++)
      put_random(1, 4'($urandom));
    put_random(1, 4'b0001);
    flush_pass(1, 20000);

    // Pass ending in two records, with SAMPLE_END in the classify mode, which
    // keeps the counts, so bucket 77 passes the threshold of 5 only after it
    put_random(30, 4'hF);
    put_same(bucket_key(77), 4);
    put_stop(OP_SAMPLE_END, 1);
    put_same(bucket_key(77), 4);
    for (int t = 0; t < 30; t++)
      put_random(1, 4'($urandom));
    put_random(1, 4'b0011);
    flush_pass(2, 20000);

    // Pass ending in three records
    put_config(OP_THRESHOLD, 8'd0, 1'b0, 8'd0, 64'd3);
    for (int t = 0; t < 60; t++) begin
      foreach (keys[p])
        keys[p] = bucket_key($urandom_range(15));
      put_keys(keys, 4'($urandom));
    end
    put_random(1, 4'b0111);
    flush_pass(4, 20000);
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin
    if ($value$plusargs("test=%s", test_name))
      ;
    if ($value$plusargs("seed=%d", seed_value))
      ;
    void'($urandom(seed_value));
    $display("INFO run %s, seed %0d", test_name, seed_value);

    start_up();
    case (test_name)
      "workload":      run_workload();
      "resets":        run_resets();
      "pulse_lines":   run_pulse_lines();
      "power_up":      run_power_up();
      "saturation":    run_saturation();
      "in_turn":       run_in_turn();
      "backpressure":  run_backpressure();
      "heavy":         run_heavy();
      "skew":          run_skew();
      "sample_sizes":  run_sample_sizes();
      "two_passes":    run_two_passes();
      "periodic":      run_periodic();
      "one_lane":      run_one_lane();
      "partial_beats": run_partial_beats();
      default:         fatal($sformatf("unknown run %s", test_name));
    endcase

    // Late lines or reports would still show up here
    wait_drained(20000, "end of run");
    wait_cycles(300);
    if (skew_valid)
      fail("a skew report is still offered at the end of the run");

    $display("INFO %0d beats, %0d records, %0d lines (%0d partial), %0d reports, %0d core resets",
             beats_accepted, records_accepted, lines_taken, partial_lines, reports_taken,
             core_resets);
    $display("INFO %0d trailers taken, %0d of them after the operation",
             trailers_taken, trailers_late);
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL [%s] %0d faults", test_name, errors);
    $finish;
  end

endmodule
