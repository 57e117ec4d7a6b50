// ----------------------------------------------------------------------
// pe_sched.sv  Round-robin frame scheduler over the channel queues
// ----------------------------------------------------------------------

module pe_sched
  import pe_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_en,

  input  logic [2*CHANNELS+STREAMS-1:0]  queue_ready,
  input  logic [STREAMS-1:0]             moved_hold,
  input  logic [STREAMS-1:0]             stream_space,
  input  logic [STREAMS-1:0]             stream_busy,

  input  logic [CHANNEL_BITS:0]          upcoming_queue,
  input  logic                           commit_valid,
  input  logic [CHANNEL_BITS:0]          commit_queue,
  input  logic [2:0]                     commit_stream,
  output logic                           commit_turn,
  output logic [2:0]                     turn_stream,

  output logic                           pick_valid,
  output logic [CHANNEL_BITS:0]          pick_queue,
  output logic [2:0]                     pick_stream,

  output logic [STREAMS-1:0]             xbar_rx_req
);

  localparam int QUEUES     = 2 * CHANNELS;
  localparam int LISTS      = QUEUES + STREAMS;
  localparam int QUEUE_BITS = CHANNEL_BITS + 1;
  localparam int SPAN       = 16;
  localparam int GROUPS     = (LISTS + SPAN - 1) / SPAN;
  localparam int PADDED     = GROUPS * SPAN;

  // One-hot decode from two predecoded parts
  function automatic logic [QUEUES-1:0] decode_queue(input logic                  valid,
                                                     input logic [QUEUE_BITS-1:0] index);
    logic [15:0] low;
    logic [15:0] high;
    low  = {16{valid}} & (16'd1 << index[3:0]);
    high = 16'd1 << index[QUEUE_BITS-1:4];
    for (int q = 0; q < QUEUES; q++) begin
      decode_queue[q] = low[q % 16] & high[q / 16];
    end
  endfunction

  // ====================================================================
  // Queue streams
  // ====================================================================

  // The lists past the channel queues hold the frames moved off each
  // stream by a table write, one list a stream.
  logic [2:0]        list_stream [LISTS];
  logic [QUEUES-1:0] commit_queues;

  assign commit_queues = decode_queue(commit_valid, commit_queue);

  for (genvar q = 0; q < QUEUES; q++) begin : g_queue
    logic stream_clk;

    pe_clock_gate u_gate (
      .clk       (clk),
      .rst_n     (rst_n),
      .enable    (commit_queues[q]),
      .scan_en   (scan_en),
      .gated_clk (stream_clk)
    );

    logic [2:0] stream_q;

    // Read only while the queue holds frames
    always_ff @(posedge stream_clk) begin
      stream_q <= commit_stream;
    end

    assign list_stream[q] = stream_q;
  end

  for (genvar s = 0; s < STREAMS; s++) begin : g_moved_stream
    assign list_stream[QUEUES + s] = 3'(s);
  end

  // Stream turn of a commit, from the queue read a cycle ahead. The
  // buffer manager then moves the waiting frames to the list of the old
  // stream.
  logic       early_ready;
  logic [2:0] early_stream;

  always_ff @(posedge clk) begin
    early_ready  <= queue_ready[upcoming_queue];
    early_stream <= list_stream[upcoming_queue];
  end

  assign commit_turn = commit_valid & early_ready & (commit_stream != early_stream);
  assign turn_stream = early_stream;

  // ====================================================================
  // Stage 1: eligible queues, first of each group of sixteen
  // ====================================================================

  logic [QUEUE_BITS-1:0] pointer;
  logic [PADDED-1:0]     eligible;
  logic [SPAN-1:0]       from_pointer;

  // A queue waits while the moved list of its stream holds frames, which
  // may be older frames of the same queue. A moved list waits while a
  // link into it is still to be reported by a walk.
  always_comb begin
    eligible = '0;
    for (int q = 0; q < QUEUES; q++) begin
      eligible[q] = queue_ready[q] & stream_space[list_stream[q]] &
                    ~queue_ready[QUEUES + int'(list_stream[q])];
    end
    for (int s = 0; s < STREAMS; s++) begin
      eligible[QUEUES + s] = queue_ready[QUEUES + s] & stream_space[s] & ~moved_hold[s];
    end
  end

  always_comb begin
    for (int k = 0; k < SPAN; k++) begin
      from_pointer[k] = (4'(k) >= pointer[3:0]);
    end
  end

  logic [GROUPS-1:0] after_any;
  logic [3:0]        after_index  [GROUPS];
  logic [2:0]        after_stream [GROUPS];
  logic [GROUPS-1:0] all_any;
  logic [3:0]        all_index    [GROUPS];
  logic [2:0]        all_stream   [GROUPS];

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      logic [SPAN-1:0] bits;
      logic [SPAN-1:0] after;
      bits  = eligible[g * SPAN +: SPAN];
      if (g > int'(pointer[QUEUE_BITS-1:4])) begin
        after = bits;
      end else if (g == int'(pointer[QUEUE_BITS-1:4])) begin
        after = bits & from_pointer;
      end else begin
        after = '0;
      end
      after_any[g]    = 1'b0;
      after_index[g]  = '0;
      after_stream[g] = '0;
      all_any[g]      = 1'b0;
      all_index[g]    = '0;
      all_stream[g]   = '0;
      for (int k = SPAN - 1; k >= 0; k--) begin
        if (g * SPAN + k < LISTS) begin
          if (after[k]) begin
            after_any[g]    = 1'b1;
            after_index[g]  = 4'(k);
            after_stream[g] = list_stream[g * SPAN + k];
          end
          if (bits[k]) begin
            all_any[g]    = 1'b1;
            all_index[g]  = 4'(k);
            all_stream[g] = list_stream[g * SPAN + k];
          end
        end
      end
    end
  end

  logic [GROUPS-1:0] stage_after_any;
  logic [3:0]        stage_after_index  [GROUPS];
  logic [2:0]        stage_after_stream [GROUPS];
  logic [GROUPS-1:0] stage_all_any;
  logic [3:0]        stage_all_index    [GROUPS];
  logic [2:0]        stage_all_stream   [GROUPS];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_after_any <= '0;
      stage_all_any   <= '0;
    end else begin
      stage_after_any <= after_any;
      stage_all_any   <= all_any;
    end
  end

  always_ff @(posedge clk) begin
    stage_after_index  <= after_index;
    stage_after_stream <= after_stream;
    stage_all_index    <= all_index;
    stage_all_stream   <= all_stream;
  end

  // ====================================================================
  // Stage 2: first group, after the pointer before the rest
  // ====================================================================

  // A pick changes the queue counts and the stream space one cycle later,
  // so the two stage-1 results that were computed before that are
  // discarded.
  logic                  choice_valid;
  logic [QUEUE_BITS-1:0] choice_queue;
  logic [2:0]            choice_stream;
  logic                  recent;
  logic                  choose;

  always_comb begin
    choice_valid  = 1'b0;
    choice_queue  = '0;
    choice_stream = '0;
    for (int g = GROUPS - 1; g >= 0; g--) begin
      if (stage_all_any[g]) begin
        choice_valid  = 1'b1;
        choice_queue  = QUEUE_BITS'(g * SPAN) + QUEUE_BITS'(stage_all_index[g]);
        choice_stream = stage_all_stream[g];
      end
    end
    for (int g = GROUPS - 1; g >= 0; g--) begin
      if (stage_after_any[g]) begin
        choice_queue  = QUEUE_BITS'(g * SPAN) + QUEUE_BITS'(stage_after_index[g]);
        choice_stream = stage_after_stream[g];
      end
    end
  end

  // A stream turn makes the two stage-1 results computed before it stale
  // too, since they would send the queue's new frame to its old stream.
  logic turned;

  assign choose = choice_valid & ~pick_valid & ~recent & ~commit_turn & ~turned;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_valid <= 1'b0;
      recent     <= 1'b0;
      turned     <= 1'b0;
      pointer    <= '0;
    end else begin
      pick_valid <= choose;
      recent     <= pick_valid;
      turned     <= commit_turn;
      if (pick_valid) begin
        pointer <= (pick_queue == QUEUE_BITS'(LISTS - 1)) ? '0 : pick_queue + 1'b1;
      end
    end
  end

  logic pick_clk;

  pe_clock_gate u_pick_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (choose),
    .scan_en   (scan_en),
    .gated_clk (pick_clk)
  );

  always_ff @(posedge pick_clk) begin
    if (!rst_n) begin
      pick_queue  <= '0;
      pick_stream <= '0;
    end else begin
      pick_queue  <= choice_queue;
      pick_stream <= choice_stream;
    end
  end

  // ====================================================================
  // Stream requests
  // ====================================================================

  logic [STREAMS-1:0] group_wants [GROUPS];
  logic [STREAMS-1:0] stage_wants [GROUPS];
  logic [STREAMS-1:0] wants;

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      group_wants[g] = '0;
      for (int k = 0; k < SPAN; k++) begin
        if (g * SPAN + k < LISTS) begin
          if (queue_ready[g * SPAN + k]) begin
            group_wants[g][list_stream[g * SPAN + k]] = 1'b1;
          end
        end
      end
    end
  end

  always_comb begin
    wants = stream_busy;
    for (int g = 0; g < GROUPS; g++) begin
      wants = wants | stage_wants[g];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_wants <= '{default: '0};
      xbar_rx_req <= '0;
    end else begin
      stage_wants <= group_wants;
      xbar_rx_req <= wants;
    end
  end

endmodule
