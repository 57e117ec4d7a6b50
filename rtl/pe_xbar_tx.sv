// ----------------------------------------------------------------------
// pe_xbar_tx.sv  Transmit crossbar, host streams to slice columns
// ----------------------------------------------------------------------

module pe_xbar_tx
  import pe_pkg::*;
(
  input  logic                                        clk,
  input  logic                                        scan_en,
  input  logic [STREAMS-1:0]                          stream_rst_n,
  input  logic [STREAMS-1:0]                          midspan_rst_n,
  input  logic [STREAMS-1:0]                          back_rst_n,
  input  logic [1:0]                                  half_rst_n,
  input  logic [PORTS-1:0]                            column_rst_n,
  input  logic                                        core_ready,

  // Host streams
  input  logic [STREAMS-1:0][DATA_BITS-1:0]           host_tdata,
  input  logic [STREAMS-1:0][KEEP_BITS-1:0]           host_tkeep,
  input  logic [STREAMS-1:0]                          host_tlast,
  input  logic [STREAMS-1:0][HOST_TX_USER_BITS-1:0]   host_tuser,
  input  logic [STREAMS-1:0]                          host_tvalid,
  output logic [STREAMS-1:0]                          host_tready,

  // Slice columns
  output logic [PORTS-1:0][DATA_BITS-1:0]             slice_tdata,
  output logic [PORTS-1:0][KEEP_BITS-1:0]             slice_tkeep,
  output logic [PORTS-1:0]                            slice_tlast,
  output logic [PORTS-1:0][XBAR_TX_USER_BITS-1:0]     slice_tuser,
  output logic [PORTS-1:0]                            slice_tvalid,
  input  logic [PORTS-1:0]                            slice_stop
);

  // ----------------------------------------------------------------------
  // Sizes
  // ----------------------------------------------------------------------

  localparam int PORT_BITS    = $clog2(PORTS);
  localparam int COUNT_BITS   = $clog2(KEEP_BITS);
  localparam int HALF_PORTS   = PORTS / 2;
  localparam int CHANNEL_LSB  = LENGTH_BITS + PORT_BITS;

  // A first beat written at edge A has its result back at A+6, and a won
  // frame frees its beats in that same cycle, so the beat leaves at A+7.
  // With tready registered, eight entries keep one beat a cycle.
  localparam int FIFO_DEPTH   = 8;
  localparam int INDEX_BITS   = $clog2(FIFO_DEPTH);

  // A first beat launched at edge L reaches mid-span 1 at L+1, is decided
  // by its column's arbiter at L+3, and the result returns through the
  // copies and the back register to the stream at L+5.
  localparam int RESULT_DELAY = 6;

  // ----------------------------------------------------------------------
  // Beat formats
  // ----------------------------------------------------------------------

  // Byte count instead of tkeep, which holds contiguous ones from bit 0
  typedef struct packed {
    logic [DATA_BITS-1:0]         data;
    logic [COUNT_BITS-1:0]        count;
    logic                         last;
    logic [XBAR_TX_USER_BITS-1:0] user;
    logic [PORT_BITS-1:0]         port;
    logic                         first;
  } fifo_beat_t;

  typedef struct packed {
    logic [DATA_BITS-1:0]         data;
    logic [COUNT_BITS-1:0]        count;
    logic                         last;
    logic [XBAR_TX_USER_BITS-1:0] user;
    logic                         resend;
  } bus_beat_t;

  function automatic logic [COUNT_BITS-1:0] keep_to_count(input logic [KEEP_BITS-1:0] keep);
    logic [COUNT_BITS-1:0] count;
    count[3] = keep[8];
    count[2] = keep[12] | (keep[4] & ~keep[8]);
    count[1] = keep[14] | (keep[10] & ~keep[12]) | (keep[6] & ~keep[8]) | (keep[2] & ~keep[4]);
    count[0] = keep[15] | (keep[13] & ~keep[14]) | (keep[11] & ~keep[12]) | (keep[9] & ~keep[10])
             | (keep[7] & ~keep[8]) | (keep[5] & ~keep[6]) | (keep[3] & ~keep[4]) | (keep[1] & ~keep[2]);
    return count;
  endfunction

  function automatic logic [KEEP_BITS-1:0] count_to_keep(input logic [COUNT_BITS-1:0] count);
    logic [KEEP_BITS-1:0] keep;
    for (int i = 0; i < KEEP_BITS; i++) begin
      keep[i] = (i <= int'(count));
    end
    return keep;
  endfunction

  // First request at or after the start, where from[k] is set for every
  // k at or above the start. Each request is compared with the requests
  // ahead of it, so the pick is a flat AND-OR of registered masks.
  function automatic logic [STREAMS-1:0] pick_first(
    input logic [STREAMS-1:0] request,
    input logic [STREAMS-1:0] from
  );
    logic [STREAMS-1:0] pick;
    logic [STREAMS-1:0] ahead;
    for (int s = 0; s < STREAMS; s++) begin
      for (int k = 0; k < STREAMS; k++) begin
        if (k < s) begin
          ahead[k] = from[k] | ~from[s];
        end else if (k > s) begin
          ahead[k] = from[k] & ~from[s];
        end else begin
          ahead[k] = 1'b0;
        end
      end
      pick[s] = request[s] & ~(|(request & ahead));
    end
    return pick;
  endfunction

  // Start mask after a grant: every stream above the granted one
  function automatic logic [STREAMS-1:0] after_grant(input logic [STREAMS-1:0] grant);
    logic [STREAMS-1:0] from;
    from[0] = 1'b0;
    for (int k = 1; k < STREAMS; k++) begin
      from[k] = from[k-1] | grant[k-1];
    end
    return from;
  endfunction

  // ----------------------------------------------------------------------
  // Buses between the stream and column groups
  // ----------------------------------------------------------------------

  // Mid-span 2, one copy for each half of the columns. The destination
  // is held apart for first and later beats, {later, first}, so that the
  // arbiters read their requests straight from registers.
  logic      [2*HALF_PORTS-1:0] west_dest  [STREAMS];
  bus_beat_t                    west_beat  [STREAMS];
  logic      [2*HALF_PORTS-1:0] east_dest  [STREAMS];
  bus_beat_t                    east_beat  [STREAMS];

  // Arbiter decisions, beside the copies
  logic [STREAMS-1:0] column_grant [PORTS];
  logic [STREAMS-1:0] column_load  [PORTS];
  logic               column_take  [PORTS];
  logic               column_any   [PORTS];

  // Stop of each column
  logic [PORTS-1:0]   column_stop;

  // Core ready toward the streams, from the west end along the row
  logic ready_west;
  logic ready_midspan;

  always_ff @(posedge clk) begin
    if (!column_rst_n[0]) begin
      ready_west    <= 1'b0;
      ready_midspan <= 1'b0;
    end else begin
      ready_west    <= core_ready;
      ready_midspan <= ready_west;
    end
  end

  // ----------------------------------------------------------------------
  // Streams
  // ----------------------------------------------------------------------

  for (genvar s = 0; s < STREAMS; s++) begin : g_stream

    // Reset copies of the stream band, its mid-span 1, its return row
    // and the west and east copies blocks
    logic rst_n;
    logic midspan_reset_n;
    logic back_reset_n;
    logic west_reset_n;
    logic east_reset_n;

    assign rst_n           = stream_rst_n[s];
    assign midspan_reset_n = midspan_rst_n[s];
    assign back_reset_n    = back_rst_n[s];
    assign west_reset_n    = half_rst_n[0];
    assign east_reset_n    = half_rst_n[1];

    // Results and stop from the columns, gathered by half at the copies
    logic [HALF_PORTS-1:0] west_grants;
    logic [HALF_PORTS-1:0] east_grants;
    logic                  west_granted;
    logic                  east_granted;
    logic [HALF_PORTS-1:0] west_stop;
    logic [HALF_PORTS-1:0] east_stop;
    logic                  back_result_granted;
    logic [PORTS-1:0]      back_stop;
    logic                  back_ready;
    logic                  result_granted;
    logic                  ready_seen;
    logic [PORTS-1:0]      stop_seen;

    always_comb begin
      for (int p = 0; p < HALF_PORTS; p++) begin
        west_grants[p] = column_grant[p][s];
        east_grants[p] = column_grant[p + HALF_PORTS][s];
      end
    end

    always_ff @(posedge clk) begin
      if (!west_reset_n) begin
        west_granted <= 1'b0;
        west_stop    <= '1;
      end else begin
        west_granted <= |west_grants;
        west_stop    <= column_stop[HALF_PORTS-1:0];
      end
    end

    always_ff @(posedge clk) begin
      if (!east_reset_n) begin
        east_granted <= 1'b0;
        east_stop    <= '1;
      end else begin
        east_granted <= |east_grants;
        east_stop    <= column_stop[PORTS-1:HALF_PORTS];
      end
    end

    always_ff @(posedge clk) begin
      if (!back_reset_n) begin
        back_result_granted <= 1'b0;
        back_stop           <= '1;
        back_ready          <= 1'b0;
      end else begin
        back_result_granted <= west_granted | east_granted;
        back_stop           <= {east_stop, west_stop};
        back_ready          <= ready_midspan;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        result_granted <= 1'b0;
        ready_seen     <= 1'b0;
        stop_seen      <= '1;
      end else begin
        result_granted <= back_result_granted;
        ready_seen     <= back_ready;
        stop_seen      <= back_stop;
      end
    end

    // Host beat into the FIFO
    logic                  tready;
    logic                  accept;
    logic                  in_frame;
    logic [PORT_BITS-1:0]  frame_port;
    logic [PORT_BITS-1:0]  host_port;
    fifo_beat_t            beat_in;

    assign host_port     = host_tuser[s][LENGTH_BITS +: PORT_BITS];
    assign accept        = host_tvalid[s] & tready;
    assign beat_in.data  = host_tdata[s];
    assign beat_in.count = keep_to_count(host_tkeep[s]);
    assign beat_in.last  = host_tlast[s];
    assign beat_in.user  = {host_tuser[s][CHANNEL_LSB +: CHANNEL_BITS], host_tuser[s][LENGTH_BITS-1:0]};
    assign beat_in.port  = in_frame ? frame_port : host_port;
    assign beat_in.first = ~in_frame;
    assign host_tready[s] = tready;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        in_frame <= 1'b0;
      end else if (accept) begin
        in_frame <= ~host_tlast[s];
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        frame_port <= '0;
      end else if (accept && !in_frame) begin
        frame_port <= host_port;
      end
    end

    // FIFO entries
    logic [INDEX_BITS:0] write_pointer;
    logic [INDEX_BITS:0] send_pointer;
    logic [INDEX_BITS:0] head_pointer;
    fifo_beat_t          entry [FIFO_DEPTH];

    // The entry under the write pointer is free while tready is high, so
    // its gate opens on tready alone and the pins reach no clock gate. A
    // gate sits well ahead of its registers in the clock tree, which left
    // an enable from the pins no time in the cycle.
    for (genvar e = 0; e < FIFO_DEPTH; e++) begin : g_entry
      logic       gated_clk;
      fifo_beat_t stored;

      pe_clock_gate u_gate (
        .clk       (clk),
        .rst_n     (rst_n),
        .enable    (tready && write_pointer[INDEX_BITS-1:0] == INDEX_BITS'(e)),
        .scan_en   (scan_en),
        .gated_clk (gated_clk)
      );

      always_ff @(posedge gated_clk) begin
        stored <= beat_in;
      end

      assign entry[e] = stored;
    end

    // Frames launched and waiting for their result
    logic                pending_valid [RESULT_DELAY];
    logic [INDEX_BITS:0] pending_start [RESULT_DELAY];
    logic [PORT_BITS-1:0] pending_port;
    logic                resend_pending;
    logic                reject;
    logic                unresolved;
    logic                oldest_valid;
    logic [INDEX_BITS:0] oldest_start;

    // A missing result counts as a loss, so the frame is sent again.
    assign reject = pending_valid[RESULT_DELAY-1] & ~result_granted;

    // Oldest frame still waiting for its result. A frame whose result is
    // in holds its beats only if it lost.
    always_comb begin
      unresolved   = reject;
      oldest_valid = 1'b0;
      oldest_start = '0;
      for (int k = 0; k < RESULT_DELAY - 1; k++) begin
        unresolved = unresolved | pending_valid[k];
        if (pending_valid[k]) begin
          oldest_valid = 1'b1;
          oldest_start = pending_start[k];
        end
      end
    end

    // Launch into the launch register. Whether a beat waits and the head
    // beat's first flag and port are held in registers. The stop of the
    // head's port is looked up from the stream's own copy of the column
    // stops, so the long return hop ends in a register.
    typedef struct packed {
      logic                 first;
      logic [PORT_BITS-1:0] port;
    } head_t;

    head_t head;
    logic  available;
    logic  port_blocked;
    logic  head_stop;
    logic  launch;

    // A first beat to another port waits until every earlier frame has
    // won, so that a lost frame is only ever followed by frames to its
    // own port, which its column refuses until the lost frame returns.
    assign port_blocked = head.first & unresolved & (pending_port != head.port);
    assign head_stop    = stop_seen[head.port];
    assign launch       = available & ~reject & ~port_blocked & ~head_stop;

    // Head candidates for each move of the send pointer, formed before
    // launch is known. A lost frame's start is still held in the FIFO. The
    // host beat takes the place of the entry that it is written to, and
    // is selected last, as it arrives late from the pins.
    logic [INDEX_BITS:0] next_pointer;
    logic [INDEX_BITS:0] restart_pointer;
    fifo_beat_t          next_entry;
    fifo_beat_t          restart_entry;
    head_t               moved_head;
    head_t               in_head;
    logic                write_at_send;
    logic                write_at_next;
    logic                head_write;

    assign next_pointer    = send_pointer + 1'b1;
    assign restart_pointer = pending_start[RESULT_DELAY-1];
    assign next_entry      = entry[next_pointer[INDEX_BITS-1:0]];
    assign restart_entry   = entry[restart_pointer[INDEX_BITS-1:0]];

    always_comb begin
      if (reject) begin
        moved_head = '{first: restart_entry.first, port: restart_entry.port};
      end else if (launch) begin
        moved_head = '{first: next_entry.first, port: next_entry.port};
      end else begin
        moved_head = head;
      end
    end

    assign in_head    = '{first: beat_in.first, port: beat_in.port};
    // Both pointer compares are made from registers, and launch only
    // selects between them.
    assign write_at_send = write_pointer == send_pointer;
    assign write_at_next = write_pointer == next_pointer;
    assign head_write    = accept & ~reject & (launch ? write_at_next : write_at_send);

    always_ff @(posedge clk) begin
      head <= head_write ? in_head : moved_head;
    end

    // A lost frame's start is always behind the write pointer.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        available <= 1'b0;
      end else if (reject) begin
        available <= 1'b1;
      end else if (launch) begin
        available <= accept | (next_pointer != write_pointer);
      end else begin
        available <= accept | available;
      end
    end

    // One-hot copy of the send pointer, which reads the entry for the
    // launch register through an AND-OR
    logic [FIFO_DEPTH-1:0] send_select;
    fifo_beat_t            send_beat;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        send_select <= FIFO_DEPTH'(1);
      end else if (reject) begin
        send_select <= FIFO_DEPTH'(1) << restart_pointer[INDEX_BITS-1:0];
      end else if (launch) begin
        send_select <= {send_select[FIFO_DEPTH-2:0], send_select[FIFO_DEPTH-1]};
      end
    end

    always_comb begin
      send_beat = '0;
      for (int e = 0; e < FIFO_DEPTH; e++) begin
        send_beat = send_beat | (entry[e] & {$bits(fifo_beat_t){send_select[e]}});
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        send_pointer   <= '0;
        resend_pending <= 1'b0;
        pending_port   <= '0;
      end else begin
        if (reject) begin
          send_pointer   <= restart_pointer;
          resend_pending <= 1'b1;
        end else if (launch) begin
          send_pointer <= next_pointer;
          if (head.first) begin
            resend_pending <= 1'b0;
            pending_port   <= head.port;
          end
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n || reject) begin
        for (int k = 0; k < RESULT_DELAY; k++) begin
          pending_valid[k] <= 1'b0;
        end
      end else begin
        pending_valid[0] <= launch & head.first;
        for (int k = 1; k < RESULT_DELAY; k++) begin
          pending_valid[k] <= pending_valid[k-1];
        end
      end
    end

    always_ff @(posedge clk) begin
      pending_start[0] <= send_pointer;
      for (int k = 1; k < RESULT_DELAY; k++) begin
        pending_start[k] <= pending_start[k-1];
      end
    end

    // Release of sent beats of won frames
    logic                release_beat;
    logic                release_held;
    logic [INDEX_BITS:0] occupancy;
    logic [INDEX_BITS:0] occupancy_bound;
    logic                room;
    logic                room_after_release;

    assign release_held    = (oldest_valid & head_pointer == oldest_start)
                           | (reject & head_pointer == pending_start[RESULT_DELAY-1]);
    assign release_beat    = (head_pointer != send_pointer) & ~release_held;
    assign occupancy       = write_pointer - head_pointer;
    assign occupancy_bound = occupancy + (INDEX_BITS+1)'(tready);

    // Room for the next beat with and without a release, so that release
    // only selects
    assign room               = occupancy_bound < (INDEX_BITS+1)'(FIFO_DEPTH);
    assign room_after_release = occupancy_bound <= (INDEX_BITS+1)'(FIFO_DEPTH);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_pointer <= '0;
        head_pointer  <= '0;
        tready        <= 1'b0;
      end else begin
        write_pointer <= write_pointer + (INDEX_BITS+1)'(accept);
        head_pointer  <= head_pointer + (INDEX_BITS+1)'(release_beat);
        tready        <= ready_seen & (release_beat ? room_after_release : room);
      end
    end

    // Launch register, between the stream and mid-span 1. The beat
    // register has no enable, because it only changes with the FIFO head.
    logic       launch_valid;
    logic       launch_west;
    logic       launch_east;
    logic       launch_resend;
    fifo_beat_t launch_beat;

    always_ff @(posedge clk) begin
      if (!midspan_reset_n) begin
        launch_valid  <= 1'b0;
        launch_west   <= 1'b0;
        launch_east   <= 1'b0;
        launch_resend <= 1'b0;
      end else begin
        launch_valid  <= launch;
        launch_west   <= launch & (head.port < PORT_BITS'(HALF_PORTS));
        launch_east   <= launch & (head.port >= PORT_BITS'(HALF_PORTS));
        launch_resend <= resend_pending & head.first;
      end
    end

    always_ff @(posedge clk) begin
      launch_beat <= send_beat;
    end

    // Mid-span 1. The copies' gates take their enables from registers of
    // this level.
    logic       midspan1_valid;
    logic       midspan1_west;
    logic       midspan1_east;
    logic       midspan1_resend;
    fifo_beat_t midspan1_beat;

    always_ff @(posedge clk) begin
      if (!midspan_reset_n) begin
        midspan1_valid  <= 1'b0;
        midspan1_west   <= 1'b0;
        midspan1_east   <= 1'b0;
        midspan1_resend <= 1'b0;
      end else begin
        midspan1_valid  <= launch_valid;
        midspan1_west   <= launch_west;
        midspan1_east   <= launch_east;
        midspan1_resend <= launch_resend;
      end
    end

    always_ff @(posedge clk) begin
      midspan1_beat <= launch_beat;
    end

    // Mid-span 2, west and east copies
    bus_beat_t            midspan2_beat;
    logic [PORTS-1:0]     midspan2_dest;
    logic                 west_clk;
    logic                 east_clk;
    bus_beat_t            west_stored;
    bus_beat_t            east_stored;

    assign midspan2_beat.data   = midspan1_beat.data;
    assign midspan2_beat.count  = midspan1_beat.count;
    assign midspan2_beat.last   = midspan1_beat.last;
    assign midspan2_beat.user   = midspan1_beat.user;
    assign midspan2_beat.resend = midspan1_resend;

    always_comb begin
      midspan2_dest = '0;
      midspan2_dest[midspan1_beat.port] = midspan1_valid;
    end

    always_ff @(posedge clk) begin
      if (!west_reset_n) begin
        west_dest[s] <= '0;
      end else begin
        west_dest[s] <= {midspan2_dest[HALF_PORTS-1:0] & {HALF_PORTS{~midspan1_beat.first}},
                         midspan2_dest[HALF_PORTS-1:0] & {HALF_PORTS{midspan1_beat.first}}};
      end
    end

    always_ff @(posedge clk) begin
      if (!east_reset_n) begin
        east_dest[s] <= '0;
      end else begin
        east_dest[s] <= {midspan2_dest[PORTS-1:HALF_PORTS] & {HALF_PORTS{~midspan1_beat.first}},
                         midspan2_dest[PORTS-1:HALF_PORTS] & {HALF_PORTS{midspan1_beat.first}}};
      end
    end

    pe_clock_gate u_gate_west (
      .clk       (clk),
      .rst_n     (west_reset_n),
      .enable    (midspan1_west),
      .scan_en   (scan_en),
      .gated_clk (west_clk)
    );

    pe_clock_gate u_gate_east (
      .clk       (clk),
      .rst_n     (east_reset_n),
      .enable    (midspan1_east),
      .scan_en   (scan_en),
      .gated_clk (east_clk)
    );

    always_ff @(posedge west_clk) begin
      west_stored <= midspan2_beat;
    end

    always_ff @(posedge east_clk) begin
      east_stored <= midspan2_beat;
    end

    assign west_beat[s] = west_stored;
    assign east_beat[s] = east_stored;

  end

  // ----------------------------------------------------------------------
  // Column arbiters
  // ----------------------------------------------------------------------

  // Each arbiter sits with the copies of its column's half, so that its
  // requests and its results stay local there and only the select goes
  // out to the column register.
  for (genvar p = 0; p < PORTS; p++) begin : g_arbiter

    logic rst_n;

    assign rst_n = column_rst_n[p];

    // Arrivals at the copies
    logic [STREAMS-1:0] request;
    logic [STREAMS-1:0] arrival_later;
    logic [STREAMS-1:0] arrival_resend;
    logic [STREAMS-1:0] arrival_last;

    for (genvar s = 0; s < STREAMS; s++) begin : g_arrival
      if (p < HALF_PORTS) begin : g_west
        assign request[s]        = west_dest[s][p];
        assign arrival_later[s]  = west_dest[s][HALF_PORTS + p];
        assign arrival_resend[s] = west_beat[s].resend;
        assign arrival_last[s]   = west_beat[s].last;
      end else begin : g_east
        assign request[s]        = east_dest[s][p - HALF_PORTS];
        assign arrival_later[s]  = east_dest[s][p];
        assign arrival_resend[s] = east_beat[s].resend;
        assign arrival_last[s]   = east_beat[s].last;
      end
    end

    // Arbiter state
    logic               busy;
    logic [STREAMS-1:0] holder;
    logic [STREAMS-1:0] refused;
    logic [STREAMS-1:1] start_above;
    logic               round_robin_free;
    logic [STREAMS-1:0] turn_free;

    logic [STREAMS-1:0] start_from;
    logic [STREAMS-1:0] continuation;
    logic [STREAMS-1:0] alone;
    logic [STREAMS-1:0] grant;
    logic [STREAMS-1:0] load;
    logic               busy_next;
    logic [STREAMS-1:0] holder_next;
    logic [STREAMS-1:0] refused_next;
    logic [STREAMS-1:0] start_from_next;
    logic [STREAMS-1:0] turn_next;

    assign start_from   = {start_above, 1'b0};
    assign continuation = arrival_later & holder;

    always_comb begin
      for (int s = 0; s < STREAMS; s++) begin
        alone[s] = ~(|(request & ~(STREAMS'(1) << s)));
      end
    end

    // A free column takes a first beat that arrives alone. First beats
    // that arrive together are all refused, and a stream whose frame was
    // refused here has the column reserved in round-robin turn, where
    // only its marked resend can win. So no stream starves behind
    // back-to-back frames, a refused frame is never overtaken by a later
    // frame of its own stream, and the column register loads through
    // selects that need no arbitration: a beat loaded there without a
    // grant is not marked valid.
    assign grant = (request & alone & {STREAMS{round_robin_free}})
                 | (request & arrival_resend & turn_free);
    assign load  = continuation | (request & ({STREAMS{round_robin_free}} | turn_free));

    always_comb begin
      busy_next       = busy;
      start_from_next = start_from;
      if (|grant) begin
        busy_next       = ~(|(grant & arrival_last));
        start_from_next = after_grant(grant);
      end else if (|(continuation & arrival_last)) begin
        busy_next = 1'b0;
      end
    end

    assign holder_next  = !busy_next ? '0 : (|grant) ? grant : holder;
    assign refused_next = (refused & ~request) | (request & ~grant);
    assign turn_next    = pick_first(refused_next, start_from_next);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        busy             <= 1'b0;
        holder           <= '0;
        refused          <= '0;
        start_above      <= '0;
        round_robin_free <= 1'b1;
        turn_free        <= '0;
      end else begin
        busy             <= busy_next;
        holder           <= holder_next;
        refused          <= refused_next;
        start_above      <= start_from_next[STREAMS-1:1];
        round_robin_free <= ~busy_next & ~(|refused_next);
        turn_free        <= busy_next ? '0 : turn_next;
      end
    end

    assign column_grant[p] = grant;
    assign column_load[p]  = load;
    assign column_take[p]  = |(grant | continuation);
    assign column_any[p]   = |(request | arrival_later);

  end

  // ----------------------------------------------------------------------
  // Slice columns
  // ----------------------------------------------------------------------

  for (genvar p = 0; p < PORTS; p++) begin : g_column

    logic rst_n;

    assign rst_n = column_rst_n[p];

    // Stop from the slice
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        column_stop[p] <= 1'b1;
      end else begin
        column_stop[p] <= slice_stop[p];
      end
    end

    // Column register, loaded through an AND-OR of the copies. Its gate
    // opens for any beat bound here, taken or not.
    bus_beat_t                    arrival_beat [STREAMS];
    logic [STREAMS-1:0]           selected;
    bus_beat_t                    column_mux;
    logic                         column_valid;
    logic                         column_clk;
    logic [DATA_BITS-1:0]         column_data;
    logic [KEEP_BITS-1:0]         column_keep;
    logic                         column_last;
    logic [XBAR_TX_USER_BITS-1:0] column_user;

    for (genvar s = 0; s < STREAMS; s++) begin : g_arrival
      if (p < HALF_PORTS) begin : g_west
        assign arrival_beat[s] = west_beat[s];
      end else begin : g_east
        assign arrival_beat[s] = east_beat[s];
      end
    end

    assign selected = column_load[p];

    always_comb begin
      column_mux = '0;
      for (int s = 0; s < STREAMS; s++) begin
        column_mux = column_mux | (arrival_beat[s] & {$bits(bus_beat_t){selected[s]}});
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        column_valid <= 1'b0;
      end else begin
        column_valid <= column_take[p];
      end
    end

    pe_clock_gate u_gate_column (
      .clk       (clk),
      .rst_n     (rst_n),
      .enable    (column_any[p]),
      .scan_en   (scan_en),
      .gated_clk (column_clk)
    );

    always_ff @(posedge column_clk) begin
      column_data <= column_mux.data;
      column_keep <= count_to_keep(column_mux.count);
      column_last <= column_mux.last;
      column_user <= column_mux.user;
    end

    assign slice_tdata[p]  = column_data;
    assign slice_tkeep[p]  = column_keep;
    assign slice_tlast[p]  = column_last;
    assign slice_tuser[p]  = column_user;
    assign slice_tvalid[p] = column_valid;

  end

endmodule
