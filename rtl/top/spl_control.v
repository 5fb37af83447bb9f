// ============================================================================
// spl_control.v
// Run control, mode, seed and stop sequencing
// ============================================================================

module spl_control (
  input         clk,
  input         port_rst_n,
  input         rst_n,

  input         beat_accepted,
  input         word_valid,
  input  [3:0]  word_opcode,
  input  [31:0] word_value,

  input  [3:0]  lane_ready,
  input         all_delivered,
  input         sample_busy,

  output        rec_ready,
  output        discard,
  output        sampling,
  output [31:0] seed,
  output        sample_prime,
  output        sample_start,
  output        select_start,
  output        clear_pass
);

  // Opcodes
  localparam OP_SEED         = 4'd5;
  localparam OP_SAMPLE_START = 4'd6;
  localparam OP_SAMPLE_END   = 4'd7;
  localparam OP_FLUSH        = 4'd8;

  // States
  localparam RUN    = 2'd0;
  localparam HOLD   = 2'd1;
  localparam FLUSH  = 2'd2;
  localparam SELECT = 2'd3;

  reg  [1:0]  state;
  reg  [1:0]  next_state;
  reg  [1:0]  settle_count;
  reg         start_pending;
  reg         busy_seen;
  reg         trailer_pending;
  reg         sampling_mode;
  reg  [31:0] seed_value;
  reg         ready_q;
  reg         sample_prime_q;
  reg         sample_start_q;
  reg         select_start_q;
  reg         clear_pass_q;

  // Word decode
  wire stop_flush = word_valid & (word_opcode == OP_FLUSH);
  wire stop_start = word_valid & (word_opcode == OP_SAMPLE_START);
  wire stop_end   = word_valid & (word_opcode == OP_SAMPLE_END);
  wire stop_any   = stop_flush | stop_start | stop_end;
  wire seed_write = word_valid & (word_opcode == OP_SEED);

  // A lane clears its ready two edges after the input register captures the
  // stopping word, so lane ready is ignored for the first three flush cycles
  wire lanes_ready = &lane_ready;
  wire flush_done  = (settle_count == 2'd3) & lanes_ready & all_delivered;
  wire select_done = busy_seen & ~sample_busy & lanes_ready;

  // Next state
  always @(*) begin
    next_state = state;
    case (state)
      RUN: begin
        if (stop_flush | stop_start)
          next_state = FLUSH;
        else if (stop_end)
          next_state = sampling_mode ? SELECT : HOLD;
      end
      HOLD: begin
        next_state = RUN;
      end
      FLUSH: begin
        if (flush_done)
          next_state = RUN;
      end
      SELECT: begin
        if (select_done)
          next_state = RUN;
      end
    endcase
  end

  always @(posedge clk) begin
    if (!rst_n)
      state <= RUN;
    else
      state <= next_state;
  end

  // Wait counters and flags
  always @(posedge clk) begin
    if (!rst_n) begin
      settle_count  <= 2'd0;
      busy_seen     <= 1'b0;
      start_pending <= 1'b0;
    end else begin
      if (state != FLUSH)
        settle_count <= 2'd0;
      else if (settle_count != 2'd3)
        settle_count <= settle_count + 2'd1;

      busy_seen <= (state == SELECT) & (busy_seen | sample_busy);

      if (state == RUN && (stop_flush || stop_start))
        start_pending <= stop_start;
    end
  end

  // Trailer
  // The next accepted beat after a stopping word is dropped, whether it
  // arrives in the following cycle or only after the input resumes
  always @(posedge clk) begin
    if (!rst_n)
      trailer_pending <= 1'b0;
    else if (stop_any)
      trailer_pending <= 1'b1;
    else if (beat_accepted)
      trailer_pending <= 1'b0;
  end

  // Mode and seed
  always @(posedge clk) begin
    if (!rst_n) begin
      sampling_mode <= 1'b0;
      seed_value    <= 32'd0;
    end else begin
      if (state == FLUSH && flush_done && start_pending)
        sampling_mode <= 1'b1;
      else if (state == SELECT && select_done)
        sampling_mode <= 1'b0;

      if (seed_write)
        seed_value <= word_value;
    end
  end

  // Pulses
  always @(posedge clk) begin
    if (!rst_n) begin
      sample_prime_q <= 1'b0;
      sample_start_q <= 1'b0;
      select_start_q <= 1'b0;
      clear_pass_q   <= 1'b0;
    end else begin
      sample_prime_q <= (state == RUN) & stop_start;
      sample_start_q <= (state == FLUSH) & flush_done & start_pending;
      select_start_q <= (state == RUN) & stop_end & sampling_mode;
      clear_pass_q   <= (state == FLUSH) & flush_done;
    end
  end

  // Input ready
  always @(posedge clk) begin
    if (!port_rst_n)
      ready_q <= 1'b0;
    else
      ready_q <= rst_n & lanes_ready & (next_state == RUN);
  end

  assign rec_ready    = ready_q;
  assign discard      = trailer_pending;
  assign sampling     = sampling_mode;
  assign seed         = seed_value;
  assign sample_prime = sample_prime_q;
  assign sample_start = sample_start_q;
  assign select_start = select_start_q;
  assign clear_pass   = clear_pass_q;

endmodule
