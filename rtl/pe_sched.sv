// ----------------------------------------------------------------------
// pe_sched.sv  Round-robin frame scheduler over the channel queues
// ----------------------------------------------------------------------

module pe_sched
  import pe_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  input  logic [2*CHANNELS-1:0]   queue_ready,
  input  logic [STREAMS-1:0]      stream_space,
  input  logic [STREAMS-1:0]      stream_busy,

  input  logic                    commit_valid,
  input  logic [CHANNEL_BITS:0]   commit_queue,
  input  logic [2:0]              commit_stream,

  input  logic                    done_valid,
  input  logic [CHANNEL_BITS:0]   done_queue,

  output logic                    pick_valid,
  output logic [CHANNEL_BITS:0]   pick_queue,
  output logic [2:0]              pick_stream,

  output logic [STREAMS-1:0]      xbar_rx_req
);

  localparam int QUEUES     = 2 * CHANNELS;
  localparam int QUEUE_BITS = CHANNEL_BITS + 1;
  localparam int SPAN       = 16;
  localparam int GROUPS     = (QUEUES + SPAN - 1) / SPAN;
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

  // A queue is active while a stream context holds frames of it that are
  // not yet walked. Its next pointers then pass inside that context, so a
  // queue whose stream changed waits until the old context is done.
  logic [2:0]        queue_stream [QUEUES];
  logic [QUEUES-1:0] queue_active;
  logic [QUEUES-1:0] queue_moved;
  logic [QUEUES-1:0] commit_queues;
  logic [QUEUES-1:0] pick_queues;
  logic [QUEUES-1:0] done_queues;

  assign commit_queues = decode_queue(commit_valid, commit_queue);
  assign pick_queues   = decode_queue(pick_valid, pick_queue);
  assign done_queues   = decode_queue(done_valid, done_queue);

  for (genvar q = 0; q < QUEUES; q++) begin : g_queue
    logic commit_here;
    logic pick_here;
    logic done_here;
    logic active_next;
    logic stream_clk;

    assign commit_here = commit_queues[q];
    assign pick_here   = pick_queues[q];
    assign done_here   = done_queues[q];
    assign active_next = pick_here | (queue_active[q] & ~done_here);

    pe_clock_gate u_gate (
      .clk       (clk),
      .rst_n     (rst_n),
      .enable    (commit_here),
      .scan_en   (scan_en),
      .gated_clk (stream_clk)
    );

    logic [2:0] stream_q;

    // Read only while the queue holds frames
    always_ff @(posedge stream_clk) begin
      stream_q <= commit_stream;
    end

    assign queue_stream[q] = stream_q;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        queue_active[q] <= 1'b0;
        queue_moved[q]  <= 1'b0;
      end else begin
        queue_active[q] <= active_next;
        queue_moved[q]  <= active_next &
                           (queue_moved[q] | (commit_here & (commit_stream != queue_stream[q])));
      end
    end
  end

  // ====================================================================
  // Stage 1: eligible queues, first of each group of sixteen
  // ====================================================================

  logic [QUEUE_BITS-1:0] pointer;
  logic [PADDED-1:0]     eligible;
  logic [SPAN-1:0]       from_pointer;

  always_comb begin
    eligible = '0;
    for (int q = 0; q < QUEUES; q++) begin
      eligible[q] = queue_ready[q] & stream_space[queue_stream[q]] &
                    ~(queue_active[q] & queue_moved[q]);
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
        if (g * SPAN + k < QUEUES) begin
          if (after[k]) begin
            after_any[g]    = 1'b1;
            after_index[g]  = 4'(k);
            after_stream[g] = queue_stream[g * SPAN + k];
          end
          if (bits[k]) begin
            all_any[g]    = 1'b1;
            all_index[g]  = 4'(k);
            all_stream[g] = queue_stream[g * SPAN + k];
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

  // A pick changes the queue counts, the stream space and the active
  // flags one cycle later, so the two stage-1 results that were computed
  // before that are discarded.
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

  assign choose = choice_valid & ~pick_valid & ~recent;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_valid <= 1'b0;
      recent     <= 1'b0;
      pointer    <= '0;
    end else begin
      pick_valid <= choose;
      recent     <= pick_valid;
      if (pick_valid) begin
        pointer <= (pick_queue == QUEUE_BITS'(QUEUES - 1)) ? '0 : pick_queue + 1'b1;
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
        if (g * SPAN + k < QUEUES) begin
          if (queue_ready[g * SPAN + k]) begin
            group_wants[g][queue_stream[g * SPAN + k]] = 1'b1;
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
