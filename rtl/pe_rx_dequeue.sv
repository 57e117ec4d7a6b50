// ----------------------------------------------------------------------
// pe_rx_dequeue.sv  Stream contexts, cell reads and crossbar tenure
// ----------------------------------------------------------------------

module pe_rx_dequeue
  import pe_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,

  input  logic                         pick_valid,
  input  logic [CHANNEL_BITS:0]        pick_queue,
  input  logic [2:0]                   pick_stream,
  input  logic                         pick_head_valid,
  input  logic [CELL_BITS-1:0]         pick_head,
  output logic [STREAMS-1:0]           stream_space,
  output logic [STREAMS-1:0]           stream_busy,
  input  logic [STREAMS-1:0]           stream_request,

  output logic                         link_read_valid,
  output logic [CELL_BITS-1:0]         link_read_cell,
  input  logic [1:0]                   link_read_ready,
  input  logic [31:0]                  link_read_data,
  input  logic [CHANNEL_BITS-1:0]      link_read_channel,
  output logic                         report_valid,
  output logic [CHANNEL_BITS:0]        report_queue,
  output logic [CELL_BITS-1:0]         report_next,
  output logic [2:0]                   report_stream,

  output logic                         read_valid,
  output logic [CELL_BITS-1:0]         read_cell,
  output logic [1:0]                   read_beat,
  input  logic                         read_stall,
  input  logic [DATA_BITS-1:0]         read_data,

  input  logic [CELL_BITS:0]           free_cells,

  output logic                         release_valid,
  output logic [CELL_BITS-1:0]         release_cell,
  output logic [CHANNEL_BITS-1:0]      release_channel,

  output logic [DATA_BITS-1:0]         xbar_rx_tdata,
  output logic [KEEP_BITS-1:0]         xbar_rx_tkeep,
  output logic                         xbar_rx_tlast,
  output logic [XBAR_RX_USER_BITS-1:0] xbar_rx_tuser,
  output logic [2:0]                   xbar_rx_tdest,
  output logic                         xbar_rx_tvalid,
  output logic [STREAMS-1:0]           xbar_rx_request,
  output logic [STREAMS-1:0]           xbar_rx_release,
  input  logic [STREAMS-1:0]           xbar_rx_grant,
  input  logic [STREAMS-1:0]           xbar_rx_yield,
  input  logic [STREAMS-1:0]           xbar_rx_credit
);

  localparam int QUEUE_BITS  = CHANNEL_BITS + 1;
  localparam int PICK_DEPTH  = 2;
  localparam int DESC_DEPTH  = 3;
  localparam int CREDIT_BITS = 6;
  localparam int WAIT_BITS   = 7;

  typedef struct packed {
    logic [CELL_BITS-1:0]     index;
    logic [1:0]               beats;
    logic                     last;
    logic [3:0]               bytes;
    logic                     first;
    logic [FUNCTION_BITS-1:0] host_function;
    logic                     yellow;
    logic [CHANNEL_BITS-1:0]  channel;
  } cell_t;

  typedef struct packed {
    logic [QUEUE_BITS-1:0] channel_queue;
    logic [CELL_BITS-1:0]  head;
    logic                  known;
  } pick_t;

  typedef struct packed {
    logic [2:0]               stream;
    logic [CELL_BITS-1:0]     index;
    logic                     cell_done;
    logic                     frame_last;
    logic [3:0]               bytes;
    logic [FUNCTION_BITS-1:0] host_function;
    logic                     yellow;
    logic [CHANNEL_BITS-1:0]  channel;
  } beat_t;

  // Round-robin choice, lowest index at or after the pointer
  function automatic logic [2:0] rotate_first(input logic [STREAMS-1:0] requests,
                                              input logic [2:0]         pointer);
    logic [2*STREAMS-1:0] rotated;
    logic [2:0]           choice;
    rotated = {requests, requests} >> pointer;
    choice  = '0;
    for (int k = STREAMS - 1; k >= 0; k--) begin
      if (rotated[k]) begin
        choice = pointer + 3'(k);
      end
    end
    return choice;
  endfunction

  function automatic logic [STREAMS-1:0] first_one(input logic [STREAMS-1:0] requests);
    logic [STREAMS-1:0] below;
    below = '0;
    for (int k = 1; k < STREAMS; k++) begin
      below[k] = below[k-1] | requests[k-1];
    end
    return requests & ~below;
  endfunction

  // ====================================================================
  // Crossbar inputs
  // ====================================================================

  logic [STREAMS-1:0] grant_q;
  logic [STREAMS-1:0] yield_q;
  logic [STREAMS-1:0] credit_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_q  <= '0;
      yield_q  <= '0;
      credit_q <= '0;
    end else begin
      grant_q  <= xbar_rx_grant;
      yield_q  <= xbar_rx_yield;
      credit_q <= xbar_rx_credit;
    end
  end

  // ====================================================================
  // Link read arbitration
  // ====================================================================

  logic [STREAMS-1:0]   walk_active;
  logic [STREAMS-1:0]   walk_wait;
  logic [CELL_BITS-1:0] walk_cell [STREAMS];
  logic [1:0]           desc_count [STREAMS];
  logic [STREAMS-1:0]   link_want;
  logic [2:0]           link_pointer;
  logic [2:0]           link_choice;
  logic [2:0]           link_owner;
  logic                 link_owner_valid;

  always_comb begin
    for (int s = 0; s < STREAMS; s++) begin
      link_want[s] = walk_active[s] & ~walk_wait[s] & (desc_count[s] != 2'(DESC_DEPTH)) &
                     link_read_ready[walk_cell[s][0]];
    end
  end

  logic [STREAMS-1:0] link_grant;

  assign link_choice     = rotate_first(link_want, link_pointer);
  assign link_read_valid = |link_want;

  // One-hot grant for the address path, the same choice as link_choice
  always_comb begin
    logic [STREAMS-1:0] after;
    for (int k = 0; k < STREAMS; k++) begin
      after[k] = link_want[k] & (3'(k) >= link_pointer);
    end
    link_grant = (after != '0) ? first_one(after) : first_one(link_want);
  end

  always_comb begin
    link_read_cell = '0;
    for (int s = 0; s < STREAMS; s++) begin
      link_read_cell = link_read_cell | ({CELL_BITS{link_grant[s]}} & walk_cell[s]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_pointer     <= '0;
      link_owner_valid <= 1'b0;
      link_owner       <= '0;
    end else begin
      link_owner_valid <= link_read_valid;
      if (link_read_valid) begin
        link_owner   <= link_choice;
        link_pointer <= link_choice + 3'd1;
      end
    end
  end

  // Link word returned in the cycle after the request
  logic [CELL_BITS-1:0]     word_next;
  logic                     word_last;
  logic                     word_linked;
  logic [1:0]               word_beats;
  logic [3:0]               word_bytes;
  logic [FUNCTION_BITS-1:0] word_function;
  logic                     word_yellow;

  assign word_next     = link_read_data[8:0];
  assign word_last     = link_read_data[9];
  assign word_linked   = link_read_data[10];
  assign word_beats    = link_read_data[12:11];
  assign word_bytes    = link_read_data[16:13];
  assign word_function = link_read_data[26:17];
  assign word_yellow   = link_read_data[27];

  // ====================================================================
  // Cell read arbitration
  // ====================================================================

  logic [STREAMS-1:0] read_able;
  logic [STREAMS-1:0] read_ready;
  logic [STREAMS-1:0] read_allow;
  logic [2:0]         read_pointer;
  logic [2:0]         rotate_choice;
  logic [2:0]         read_choice;
  logic               lead_valid;
  logic [2:0]         lead_stream;
  logic               lead_ready;
  logic               issue_open;
  logic               issue;
  cell_t              desc_head [STREAMS];
  logic [1:0]         next_beat [STREAMS];
  logic [STREAMS-1:0] tenure;
  logic [STREAMS-1:0] ending;
  logic [STREAMS-1:0] in_frame;
  logic [STREAMS-1:0] has_credit;
  beat_t              issue_beat;

  always_comb begin
    for (int s = 0; s < STREAMS; s++) begin
      read_able[s] = (desc_count[s] != '0) & tenure[s] & ~ending[s] & has_credit[s];
    end
  end

  // The lead frame takes every beat that it can, ahead of the mask
  assign read_ready    = read_able & read_allow;
  assign lead_ready    = lead_valid & read_able[lead_stream];
  assign rotate_choice = rotate_first(read_ready, read_pointer);
  assign read_choice   = lead_ready ? lead_stream : rotate_choice;
  assign issue_open    = ~read_valid | ~read_stall;
  assign issue         = issue_open & (lead_ready | (|read_ready));

  always_comb begin
    cell_t head;
    head                     = desc_head[read_choice];
    issue_beat.stream        = read_choice;
    issue_beat.index         = head.index;
    issue_beat.cell_done     = (next_beat[read_choice] == head.beats);
    issue_beat.frame_last    = head.last & (next_beat[read_choice] == head.beats);
    issue_beat.bytes         = head.bytes;
    issue_beat.host_function = head.host_function;
    issue_beat.yellow        = head.yellow;
    issue_beat.channel       = head.channel;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer <= '0;
    end else if (issue) begin
      read_pointer <= read_choice + 3'd1;
    end
  end

  // Lead frame, the first to take a beat while no other leads
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lead_valid  <= 1'b0;
      lead_stream <= '0;
    end else if (issue) begin
      if (!lead_valid) begin
        lead_valid  <= ~issue_beat.frame_last;
        lead_stream <= read_choice;
      end else if (lead_ready && issue_beat.frame_last) begin
        lead_valid <= 1'b0;
      end
    end
  end

  // ====================================================================
  // Read priority
  // ====================================================================

  // Order of service in the cycles that the lead frame leaves: a context
  // kept waiting too long, a frame in progress for a stream that another
  // slice requests, a new frame for such a stream, any other frame in
  // progress, then any other new frame. Frames in progress of one rank go
  // in stream order. The mask is registered to keep it off the issue path.
  // A context waits behind another only while that one is assured of a
  // beat in the next cycle, so the mask never stops every context that is
  // ready.
  logic [STREAMS-1:0] assured;
  logic [STREAMS-1:0] overdue;
  logic [STREAMS-1:0] contended;
  logic [STREAMS-1:0] wanted_frame;
  logic [STREAMS-1:0] wanted_start;
  logic [STREAMS-1:0] plain_frame;

  assign wanted_frame = assured & contended & in_frame;
  assign wanted_start = assured & contended & ~in_frame;
  assign plain_frame  = assured & ~contended & in_frame;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_allow <= '1;
    end else begin
      for (int s = 0; s < STREAMS; s++) begin
        logic [STREAMS-1:0] lower;
        logic [STREAMS-1:0] ahead;
        for (int k = 0; k < STREAMS; k++) begin
          lower[k] = (k < s);
        end
        if (overdue[s]) begin
          ahead = overdue & lower;
        end else if (contended[s] && in_frame[s]) begin
          ahead = overdue | (wanted_frame & lower);
        end else if (contended[s]) begin
          ahead = overdue | wanted_frame;
        end else if (in_frame[s]) begin
          ahead = overdue | wanted_frame | wanted_start | (plain_frame & lower);
        end else begin
          ahead = overdue | wanted_frame | wanted_start | plain_frame;
        end
        read_allow[s] <= ~|(ahead & ~(STREAMS'(1) << s));
      end
    end
  end

  // ====================================================================
  // Crossbar requests
  // ====================================================================

  // While a frame of one stream flows, the slice withholds its requests
  // for the other streams. A grant for them would be declined or would
  // hold a stream idle behind the whole frame, and the request alone asks
  // the other streams' tenants to yield.
  logic [STREAMS-1:0] flowing;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      xbar_rx_request <= '0;
    end else begin
      for (int s = 0; s < STREAMS; s++) begin
        xbar_rx_request[s] <= stream_request[s] & ~|(flowing & ~(STREAMS'(1) << s));
      end
    end
  end

  // Issue stage, read by the tenure logic
  beat_t      issue_stage;
  logic [2:0] read_stream;

  assign read_stream = issue_stage.stream;

  // ====================================================================
  // Stream contexts
  // ====================================================================

  logic [STREAMS-1:0]    report_here;
  logic [QUEUE_BITS-1:0] context_queue [STREAMS];

  for (genvar s = 0; s < STREAMS; s++) begin : g_context
    logic incoming;
    logic data_here;
    logic issue_here;

    assign incoming   = pick_valid & (pick_stream == 3'(s));
    assign data_here  = link_owner_valid & (link_owner == 3'(s));
    assign issue_here = issue & (read_choice == 3'(s));

    // ------------------------------------------------------------------
    // Picked frames
    // ------------------------------------------------------------------

    logic [1:0] pick_count;
    pick_t      picks [PICK_DEPTH];
    pick_t      arriving;
    logic       walk_end;
    logic [1:0] picks_kept;

    assign arriving.channel_queue = pick_queue;
    assign arriving.head  = pick_head;
    assign arriving.known = pick_head_valid;

    assign walk_end   = data_here & word_last;
    assign picks_kept = pick_count - 2'(walk_end);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        pick_count <= '0;
      end else begin
        pick_count <= picks_kept + 2'(incoming);
      end
    end

    for (genvar e = 0; e < PICK_DEPTH; e++) begin : g_pick
      logic load;
      logic pick_clk;

      if (e == 0) begin : g_head
        assign load = walk_end | (incoming & (picks_kept == 2'd0));
      end else begin : g_tail
        assign load = incoming & (picks_kept == 2'd1);
      end

      pe_clock_gate u_gate (
        .clk       (clk),
        .rst_n     (rst_n),
        .enable    (load),
        .scan_en   (scan_en),
        .gated_clk (pick_clk)
      );

      pick_t pick_q;

      always_ff @(posedge pick_clk) begin
        if (e == 0 && walk_end && picks_kept != 2'd0) begin
          pick_q <= picks[1];
        end else begin
          pick_q <= arriving;
        end
      end

      assign picks[e] = pick_q;
    end

    assign stream_space[s] = (pick_count != 2'(PICK_DEPTH));

    // ------------------------------------------------------------------
    // Walker
    // ------------------------------------------------------------------

    // At the last cell of a frame the walker moves straight on to the
    // next picked frame. When that frame is of the same queue and its
    // head was not yet known, the next pointer just read is its head.
    logic                     walk_first;
    logic [QUEUE_BITS-1:0]    walk_queue;
    logic [FUNCTION_BITS-1:0] walk_function;
    logic                     walk_yellow;
    logic [CHANNEL_BITS-1:0]  walk_channel;
    logic                     follow_valid;
    pick_t                    follow;
    logic                     follow_same;
    logic                     chain;
    logic                     start_idle;

    always_comb begin
      if (pick_count == 2'd2) begin
        follow_valid = 1'b1;
        follow       = picks[1];
      end else begin
        follow_valid = (pick_count == 2'd1) & incoming;
        follow       = arriving;
      end
    end

    assign follow_same = follow_valid & (follow.channel_queue == walk_queue);
    assign chain       = follow_same & ~follow.known & word_linked;
    assign start_idle  = ~walk_active[s] & (pick_count != '0) & picks[0].known;

    assign report_here[s]   = walk_end & word_linked & ~chain;
    assign context_queue[s] = walk_queue;

    logic link_granted;

    assign link_granted = link_grant[s];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        walk_active[s] <= 1'b0;
        walk_wait[s]   <= 1'b0;
      end else begin
        if (link_granted) begin
          walk_wait[s] <= 1'b1;
        end else if (data_here) begin
          walk_wait[s] <= 1'b0;
        end
        if (data_here) begin
          if (word_last && !chain && !(follow_valid && follow.known)) begin
            walk_active[s] <= 1'b0;
          end
        end else if (start_idle) begin
          walk_active[s] <= 1'b1;
        end
      end
    end

    // Walk data, valid while walk_active
    always_ff @(posedge clk) begin
      if (data_here) begin
        if (walk_first) begin
          walk_function <= word_function;
          walk_yellow   <= word_yellow;
          walk_channel  <= link_read_channel;
        end
        if (!word_last) begin
          walk_cell[s] <= word_next;
          walk_first   <= 1'b0;
        end else if (chain) begin
          walk_cell[s] <= word_next;
          walk_first   <= 1'b1;
        end else if (follow_valid && follow.known) begin
          walk_cell[s] <= follow.head;
          walk_first   <= 1'b1;
          walk_queue   <= follow.channel_queue;
        end
      end else if (start_idle) begin
        walk_cell[s] <= picks[0].head;
        walk_first   <= 1'b1;
        walk_queue   <= picks[0].channel_queue;
      end
    end

    // ------------------------------------------------------------------
    // Walked cells
    // ------------------------------------------------------------------

    cell_t      cells [DESC_DEPTH];
    cell_t      walked;
    logic       cell_pop;
    logic [1:0] cells_kept;
    logic [1:0] beat;

    assign walked.index         = walk_cell[s];
    assign walked.beats         = word_last ? word_beats : 2'd3;
    assign walked.last          = word_last;
    assign walked.bytes         = word_bytes;
    assign walked.first         = walk_first;
    assign walked.host_function = walk_first ? word_function : walk_function;
    assign walked.yellow        = walk_first ? word_yellow : walk_yellow;
    assign walked.channel       = walk_first ? link_read_channel : walk_channel;

    logic head_done;

    assign head_done  = (beat == desc_head[s].beats);
    assign cell_pop   = issue_here & head_done;
    assign cells_kept = desc_count[s] - 2'(cell_pop);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        desc_count[s] <= '0;
      end else begin
        desc_count[s] <= cells_kept + 2'(data_here);
      end
    end

    for (genvar e = 0; e < DESC_DEPTH; e++) begin : g_cell
      logic load;
      logic cell_clk;

      assign load = (cell_pop & (2'(e) < cells_kept)) | (data_here & (2'(e) == cells_kept));

      pe_clock_gate u_gate (
        .clk       (clk),
        .rst_n     (rst_n),
        .enable    (load),
        .scan_en   (scan_en),
        .gated_clk (cell_clk)
      );

      cell_t cell_q;

      if (e < DESC_DEPTH - 1) begin : g_shift
        always_ff @(posedge cell_clk) begin
          if (data_here && 2'(e) == cells_kept) begin
            cell_q <= walked;
          end else begin
            cell_q <= cells[e+1];
          end
        end
      end else begin : g_end
        always_ff @(posedge cell_clk) begin
          cell_q <= walked;
        end
      end

      assign cells[e] = cell_q;
    end

    assign desc_head[s] = cells[0];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        beat <= '0;
      end else if (issue_here) begin
        beat <= head_done ? 2'd0 : beat + 2'd1;
      end
    end

    assign next_beat[s]   = beat;
    assign stream_busy[s] = (pick_count != '0) | (desc_count[s] != '0);

    // ------------------------------------------------------------------
    // Tenure
    // ------------------------------------------------------------------

    logic [CREDIT_BITS-1:0] credits;
    logic                   declined;
    logic                   served;
    logic                   served_next;
    logic                   others_busy;
    logic                   decline;
    logic                   accept;
    logic                   in_flight;
    logic                   finish;
    logic                   frame_next;
    logic                   release_now;
    logic [STREAMS-1:0]     lower_streams;

    assign lower_streams = (STREAMS'(1) << s) - STREAMS'(1);

    // Another held tenure counts as busy, because its frame goes first and
    // this stream would wait idle behind it for up to a whole frame. So
    // does a grant of a lower stream in the same cycle.
    assign others_busy    = |((in_frame | (tenure & ~ending) | (grant_q & lower_streams)) & ~(STREAMS'(1) << s));
    assign decline        = grant_q[s] & others_busy & yield_q[s] & ~declined;
    assign accept         = grant_q[s] & ~decline;
    assign in_flight      = read_valid & (read_stream == 3'(s));
    assign finish         = tenure[s] & ending[s] & ~in_flight;
    assign release_now    = decline | (accept & ~stream_request[s]) | finish;
    assign has_credit[s]  = (credits != '0);
    assign flowing[s]     = in_frame[s] & has_credit[s];

    // Both sums are formed before the issue choice, which selects late
    logic [CREDIT_BITS-1:0] credits_kept;
    logic [CREDIT_BITS-1:0] credits_spent;

    assign credits_kept  = credits + CREDIT_BITS'(credit_q[s]);
    assign credits_spent = credits_kept - CREDIT_BITS'(1);

    // ------------------------------------------------------------------
    // Rank for the read priority
    // ------------------------------------------------------------------

    // Assured: able to issue next cycle whether or not it issues now,
    // without ending its frame or its tenure
    logic cells_lasting;
    logic staying;

    assign cells_lasting = (desc_count[s] > 2'd1) | ((desc_count[s] == 2'd1) & ~head_done) | data_here;
    assign staying       = in_frame[s] | (stream_request[s] & ~(yield_q[s] & served));
    assign assured[s]    = tenure[s] & ~ending[s] & staying & (credits_kept > CREDIT_BITS'(1)) &
                           cells_lasting & ~(desc_head[s].last & head_done);

    // A stream that another slice requests at the grant, or once the
    // tenure sees yield, goes ahead of the others
    logic asked_at_grant;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        asked_at_grant <= 1'b0;
      end else if (accept) begin
        asked_at_grant <= yield_q[s];
      end
    end

    assign contended[s] = asked_at_grant | yield_q[s];

    // A context kept waiting with credit for 127 cycles goes first in the
    // cycles that the lead frame leaves, so that a stalled lead frame and
    // a run of requested streams cannot hold a tenure's credits unused.
    logic [WAIT_BITS-1:0] wait_count;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        wait_count <= '0;
      end else if (!tenure[s] || !has_credit[s] || in_flight) begin
        wait_count <= '0;
      end else if (wait_count != '1) begin
        wait_count <= wait_count + WAIT_BITS'(1);
      end
    end

    assign overdue[s] = (wait_count == '1) & tenure[s] & ~ending[s] & staying & has_credit[s] &
                        (desc_count[s] != '0);

    // A tenure that another slice asks for ends after its first frame
    assign served_next = served | (cell_pop & desc_head[s].last);

    always_comb begin
      frame_next = in_frame[s];
      if (issue_here) begin
        if (head_done && desc_head[s].last) begin
          frame_next = 1'b0;
        end else if (desc_head[s].first && beat == 2'd0) begin
          frame_next = 1'b1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        tenure[s]          <= 1'b0;
        ending[s]          <= 1'b0;
        in_frame[s]        <= 1'b0;
        credits            <= '0;
        declined           <= 1'b0;
        served             <= 1'b0;
        xbar_rx_release[s] <= 1'b0;
      end else begin
        xbar_rx_release[s] <= release_now;
        in_frame[s]        <= frame_next;
        if (decline) begin
          declined <= 1'b1;
        end else if (accept) begin
          declined <= 1'b0;
        end
        if (release_now) begin
          tenure[s] <= 1'b0;
          ending[s] <= 1'b0;
          credits   <= '0;
        end else if (accept) begin
          tenure[s] <= 1'b1;
          ending[s] <= 1'b0;
          served    <= 1'b0;
          credits   <= CREDIT_BITS'(credit_q[s]);
        end else if (tenure[s]) begin
          credits <= issue_here ? credits_spent : credits_kept;
          served  <= served_next;
          if (!frame_next && ((yield_q[s] && served_next) || !stream_request[s])) begin
            ending[s] <= 1'b1;
          end
        end
      end
    end
  end

  // Walk results, at most one a cycle from the context that read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      report_valid <= 1'b0;
    end else begin
      report_valid <= |report_here;
    end
  end

  always_ff @(posedge clk) begin
    if (link_owner_valid) begin
      report_queue  <= context_queue[link_owner];
      report_next   <= word_next;
      report_stream <= link_owner;
    end
  end

  // ====================================================================
  // Read pipeline
  // ====================================================================

  // A read waits in the issue stage while it meets the buffer write. Its
  // data leaves the banks one stage later and is held at the port.
  logic issue_clk;

  assign read_cell = issue_stage.index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else if (issue_open) begin
      read_valid <= issue;
    end
  end

  pe_clock_gate u_issue_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (issue),
    .scan_en   (scan_en),
    .gated_clk (issue_clk)
  );

  always_ff @(posedge issue_clk) begin
    issue_stage <= issue_beat;
    read_beat   <= next_beat[read_choice];
  end

  logic  memory_valid;
  beat_t memory_stage;
  logic  memory_go;
  logic  memory_clk;

  assign memory_go = read_valid & ~read_stall;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      memory_valid <= 1'b0;
    end else begin
      memory_valid <= memory_go;
    end
  end

  pe_clock_gate u_memory_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (memory_go),
    .scan_en   (scan_en),
    .gated_clk (memory_clk)
  );

  always_ff @(posedge memory_clk) begin
    memory_stage <= issue_stage;
  end

  assign release_valid   = memory_valid & memory_stage.cell_done;
  assign release_cell    = memory_stage.index;
  assign release_channel = memory_stage.channel;

  logic [KEEP_BITS-1:0] last_keep;
  logic                 output_clk;

  always_comb begin
    for (int i = 0; i < KEEP_BITS; i++) begin
      last_keep[i] = (4'(i) <= memory_stage.bytes);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      xbar_rx_tvalid <= 1'b0;
    end else begin
      xbar_rx_tvalid <= memory_valid;
    end
  end

  pe_clock_gate u_output_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (memory_valid),
    .scan_en   (scan_en),
    .gated_clk (output_clk)
  );

  always_ff @(posedge output_clk) begin
    xbar_rx_tdata <= read_data;
    xbar_rx_tkeep <= memory_stage.frame_last ? last_keep : '1;
    xbar_rx_tuser <= {memory_stage.yellow, memory_stage.channel, memory_stage.host_function};
    xbar_rx_tdest <= memory_stage.stream;
  end

  // ====================================================================
  // Cell pressure
  // ====================================================================

  // Between beats, tlast tells the top that the slice is short of cells,
  // so that its streams grant it ahead of the other requesters. The mark
  // is a frame and a half of 9,000 bytes, which leaves room for the frame
  // that arrives while the slice waits for its grant.
  localparam int CROWDED_FREE = 212;

  logic crowded;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      crowded       <= 1'b0;
      xbar_rx_tlast <= 1'b0;
    end else begin
      crowded       <= (free_cells < (CELL_BITS + 1)'(CROWDED_FREE));
      xbar_rx_tlast <= memory_valid ? memory_stage.frame_last : crowded;
    end
  end

endmodule
