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
  input  logic                    commit_linked,
  input  logic [CELL_BITS-1:0]    commit_first,

  input  logic                    done_valid,
  input  logic [CHANNEL_BITS:0]   done_queue,

  input  logic                    report_valid,
  input  logic [CHANNEL_BITS:0]   report_queue,
  input  logic [CELL_BITS-1:0]    report_next,
  input  logic [2:0]              report_stream,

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

  // Every frame keeps the stream of its own lookup. While all waiting
  // frames of a queue share the stream of its newest frame (the tail
  // stream), the queue is picked at full rate under that stream. A linked
  // commit of another stream splits the queue at its first cell (the
  // mark). The frames ahead of the mark are then picked one at a time,
  // because the stream of each one is known only once the walk of the
  // frame before it reads the link word that holds it. The walk that
  // reports the mark as its next frame ends the split.
  //
  // A queue is active while a stream context holds frames of it that are
  // not yet walked. Its next pointers then pass inside that context, so a
  // queue whose head stream changed waits until the old context is done.
  logic [2:0]           queue_stream [QUEUES];
  logic [CELL_BITS-1:0] queue_mark   [QUEUES];
  logic [QUEUES-1:0]    queue_split;
  logic [QUEUES-1:0]    queue_blind;
  logic [QUEUES-1:0]    queue_active;
  logic [QUEUES-1:0]    queue_moved;
  logic [QUEUES-1:0]    commit_queues;
  logic [QUEUES-1:0]    pick_queues;
  logic [QUEUES-1:0]    done_queues;
  logic [QUEUES-1:0]    report_queues;

  assign commit_queues = decode_queue(commit_valid, commit_queue);
  assign pick_queues   = decode_queue(pick_valid, pick_queue);
  assign done_queues   = decode_queue(done_valid, done_queue);
  assign report_queues = decode_queue(report_valid, report_queue);

  // Mark of the reported queue, read as one-hot AND-OR
  logic [CELL_BITS-1:0] reported_mark;
  logic                 mark_reached;

  always_comb begin
    reported_mark = '0;
    for (int q = 0; q < QUEUES; q++) begin
      reported_mark = reported_mark | ({CELL_BITS{report_queues[q]}} & queue_mark[q]);
    end
  end

  assign mark_reached = (reported_mark == report_next);

  for (genvar q = 0; q < QUEUES; q++) begin : g_queue
    logic       commit_here;
    logic       pick_here;
    logic       done_here;
    logic       report_here;
    logic       reached;
    logic       changed;
    logic       boundary;
    logic       uniform;
    logic       split_next;
    logic       active_next;
    logic [2:0] tail_stream;
    logic [2:0] head_stream;
    logic [2:0] head_next;
    logic       tail_clk;
    logic       head_clk;
    logic       mark_clk;

    assign commit_here = commit_queues[q];
    assign pick_here   = pick_queues[q];
    assign done_here   = done_queues[q];
    assign report_here = report_queues[q];
    assign reached     = report_here & mark_reached;
    assign changed     = (commit_stream != tail_stream);
    assign boundary    = commit_here & commit_linked & changed;
    assign uniform     = ~queue_split[q] | reached;
    assign split_next  = boundary | (queue_split[q] & ~reached);
    assign active_next = pick_here | (queue_active[q] & ~done_here);

    // Head stream: read from the walk while split, else the tail stream
    always_comb begin
      if (queue_split[q] && !reached) begin
        head_next = report_here ? report_stream : head_stream;
      end else if (boundary || !commit_here) begin
        head_next = tail_stream;
      end else begin
        head_next = commit_stream;
      end
    end

    pe_clock_gate u_tail_gate (
      .clk       (clk),
      .rst_n     (rst_n),
      .enable    (commit_here),
      .scan_en   (scan_en),
      .gated_clk (tail_clk)
    );

    pe_clock_gate u_head_gate (
      .clk       (clk),
      .rst_n     (rst_n),
      .enable    (commit_here | report_here),
      .scan_en   (scan_en),
      .gated_clk (head_clk)
    );

    pe_clock_gate u_mark_gate (
      .clk       (clk),
      .rst_n     (rst_n),
      .enable    (boundary),
      .scan_en   (scan_en),
      .gated_clk (mark_clk)
    );

    // Read only while the queue holds frames
    always_ff @(posedge tail_clk) begin
      tail_stream <= commit_stream;
    end

    always_ff @(posedge head_clk) begin
      head_stream <= head_next;
    end

    always_ff @(posedge mark_clk) begin
      queue_mark[q] <= commit_first;
    end

    assign queue_stream[q] = head_stream;

    // A pick in split leaves the next head stream unknown until its walk
    // reports it. A direct commit of another stream moves the head
    // stream away from the context still walking the queue.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        queue_split[q]  <= 1'b0;
        queue_blind[q]  <= 1'b0;
        queue_active[q] <= 1'b0;
        queue_moved[q]  <= 1'b0;
      end else begin
        queue_split[q]  <= split_next;
        queue_blind[q]  <= split_next &
                           (pick_here | (queue_blind[q] & ~report_here & ~(boundary & uniform)));
        queue_active[q] <= active_next;
        queue_moved[q]  <= active_next &
                           (queue_moved[q] | (commit_here & ~commit_linked & changed));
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
                    ~queue_moved[q] & ~queue_blind[q];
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
          if (queue_ready[g * SPAN + k] && !queue_blind[g * SPAN + k]) begin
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
