// ----------------------------------------------------------------------
// pe_buf_mgr.sv  Cell allocation, link memory and channel queues
// ----------------------------------------------------------------------

module pe_buf_mgr
  import pe_pkg::*;
#(
  parameter int SLOTS = 6
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,

  input  logic                         write_valid,
  input  logic                         write_store,
  input  logic                         write_first,
  input  logic                         write_last,
  input  logic [$clog2(SLOTS)-1:0]     write_slot,
  input  logic [3:0]                   write_bytes,

  output logic                         cell_write_valid,
  output logic [CELL_BITS-1:0]         cell_write_cell,
  output logic [1:0]                   cell_write_beat,

  output logic                         frame_done,
  output logic [$clog2(SLOTS)-1:0]     frame_done_slot,
  output logic [CELL_BITS-1:0]         frame_done_cells,
  output logic                         frame_done_no_cells,

  input  logic [CHANNEL_BITS-1:0]      query_channel,
  output logic [9:0]                   query_cells,

  input  logic [CHANNEL_BITS:0]        upcoming_queue,
  input  logic                         commit_valid,
  input  logic                         drop_valid,
  input  logic [$clog2(SLOTS)-1:0]     decide_slot,
  input  logic [CHANNEL_BITS-1:0]      commit_channel,
  input  logic                         commit_group,
  input  logic [FUNCTION_BITS-1:0]     commit_function,
  input  logic                         commit_yellow,
  input  logic                         commit_turn,
  input  logic [2:0]                   turn_stream,

  output logic [2*CHANNELS+STREAMS-1:0] queue_ready,
  output logic [STREAMS-1:0]           moved_hold,
  input  logic                         pick_valid,
  input  logic [CHANNEL_BITS:0]        pick_queue,
  output logic                         pick_head_valid,
  output logic [CELL_BITS-1:0]         pick_head,

  input  logic                         report_valid,
  input  logic [CHANNEL_BITS:0]        report_queue,
  input  logic [CELL_BITS-1:0]         report_next,
  input  logic [2:0]                   report_stream,

  input  logic                         link_read_valid,
  input  logic [CELL_BITS-1:0]         link_read_cell,
  output logic [1:0]                   link_read_ready,
  output logic [31:0]                  link_read_data,
  output logic [CHANNEL_BITS-1:0]      link_read_channel,

  input  logic                         release_valid,
  input  logic [CELL_BITS-1:0]         release_cell,
  input  logic [CHANNEL_BITS-1:0]      release_channel,

  output logic [9:0]                   free_cells
);

  localparam int SLOT_BITS  = $clog2(SLOTS);
  localparam int QUEUES     = 2 * CHANNELS;
  localparam int LISTS      = QUEUES + STREAMS;
  localparam int QUEUE_BITS = CHANNEL_BITS + 1;
  localparam int HALF       = CELLS / 2;
  localparam int FIND_GROUP = 16;
  localparam int FINDS      = HALF / FIND_GROUP;
  localparam int WORD_BITS  = 32;

  // Link word: [8:0] next cell, [9] last cell of its frame, [10] next
  // frame linked, [12:11] beats less one, [16:13] bytes of the last beat
  // less one, [26:17] function, [27] yellow, [31:28] low bits of the
  // channel. The frame fields are valid in the first cell and the length
  // fields in the last cell.
  localparam int TAIL_BITS    = WORD_BITS - CELL_BITS - 2;
  localparam int CHANNEL_USED = $clog2(CHANNELS);
  localparam int CHANNEL_LOW  = (CHANNEL_USED < 4) ? CHANNEL_USED : 4;
  localparam int CHANNEL_HIGH = CHANNEL_USED - CHANNEL_LOW;

  // One-hot decodes from two predecoded parts
  function automatic logic [CELLS-1:0] decode_cell(input logic                 valid,
                                                   input logic [CELL_BITS-1:0] index);
    logic [7:0]  low;
    logic [63:0] high;
    low  = {8{valid}} & (8'd1 << index[2:0]);
    high = 64'd1 << index[8:3];
    for (int c = 0; c < CELLS; c++) begin
      decode_cell[c] = low[c % 8] & high[c / 8];
    end
  endfunction

  function automatic logic [2*CHANNELS+STREAMS-1:0] decode_queue(input logic                  valid,
                                                                 input logic [CHANNEL_BITS:0] index);
    logic [15:0] low;
    logic [15:0] high;
    low  = {16{valid}} & (16'd1 << index[3:0]);
    high = 16'd1 << index[CHANNEL_BITS:4];
    for (int q = 0; q < 2 * CHANNELS + STREAMS; q++) begin
      decode_queue[q] = low[q % 16] & high[q / 16];
    end
  endfunction

  function automatic logic [CHANNELS-1:0] decode_channel(input logic                    valid,
                                                         input logic [CHANNEL_BITS-1:0] index);
    logic [7:0]  low;
    logic [15:0] high;
    low  = {8{valid}} & (8'd1 << index[2:0]);
    high = 16'd1 << index[CHANNEL_BITS-1:3];
    for (int i = 0; i < CHANNELS; i++) begin
      decode_channel[i] = low[i % 8] & high[i / 8];
    end
  endfunction

  // ====================================================================
  // Free map and find-first
  // ====================================================================

  // Each cycle searches one parity half, so a result is cleared from the
  // map before the next search of the same half.
  logic [CELLS-1:0]       free_map;
  logic                   phase;
  logic [HALF-1:0]        half;
  logic [1:0]             prefetch_count [2];
  logic [7:0]             prefetch_address [2][2];
  logic                   find_start;
  logic [FINDS-1:0]       group_any;
  logic [3:0]             group_index [FINDS];

  always_comb begin
    for (int k = 0; k < HALF; k++) begin
      half[k] = free_map[2 * k + int'(phase)];
    end
  end

  assign find_start = (prefetch_count[phase] != 2'd2);

  always_comb begin
    for (int g = 0; g < FINDS; g++) begin
      group_any[g]   = 1'b0;
      group_index[g] = '0;
      for (int k = FIND_GROUP - 1; k >= 0; k--) begin
        if (half[g * FIND_GROUP + k]) begin
          group_any[g]   = 1'b1;
          group_index[g] = 4'(k);
        end
      end
    end
  end

  logic             find_valid;
  logic             find_parity;
  logic [FINDS-1:0] find_any;
  logic [3:0]       find_index [FINDS];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase      <= 1'b0;
      find_valid <= 1'b0;
    end else begin
      phase      <= ~phase;
      find_valid <= find_start;
    end
  end

  always_ff @(posedge clk) begin
    find_parity <= phase;
    find_any    <= group_any;
    find_index  <= group_index;
  end

  logic       found;
  logic [7:0] found_address;

  always_comb begin
    found         = 1'b0;
    found_address = '0;
    for (int g = FINDS - 1; g >= 0; g--) begin
      if (find_any[g]) begin
        found         = find_valid;
        found_address = {4'(g), find_index[g]};
      end
    end
  end

  // ====================================================================
  // Prefetched cells, two of each parity
  // ====================================================================

  logic       take;
  logic       take_parity;
  logic [1:0] push_parity;
  logic [1:0] pop_parity;

  assign push_parity = {found & find_parity, found & ~find_parity};
  assign pop_parity  = {take & take_parity, take & ~take_parity};

  for (genvar p = 0; p < 2; p++) begin : g_prefetch
    logic [1:0] kept;

    assign kept = prefetch_count[p] - 2'(pop_parity[p]);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        prefetch_count[p] <= '0;
      end else begin
        prefetch_count[p] <= kept + 2'(push_parity[p]);
      end
    end

    for (genvar e = 0; e < 2; e++) begin : g_entry
      logic load;
      logic entry_clk;

      if (e == 0) begin : g_head
        assign load = pop_parity[p] | (push_parity[p] & (kept == 2'd0));
      end else begin : g_tail
        assign load = push_parity[p] & (kept == 2'd1);
      end

      pe_clock_gate u_gate (
        .clk       (clk),
        .rst_n     (rst_n),
        .enable    (load),
        .scan_en   (scan_en),
        .gated_clk (entry_clk)
      );

      logic [7:0] address_q;

      always_ff @(posedge entry_clk) begin
        if (e == 0 && pop_parity[p] && kept != 2'd0) begin
          address_q <= prefetch_address[p][1];
        end else begin
          address_q <= found_address;
        end
      end

      assign prefetch_address[p][e] = address_q;
    end
  end

  // ====================================================================
  // Frame writes
  // ====================================================================

  logic [1:0]           write_index;
  logic [CELL_BITS-1:0] write_cell;
  logic [CELL_BITS-1:0] write_first_cell;
  logic [CELL_BITS-1:0] write_second_cell;
  logic [CELL_BITS-1:0] write_cells;
  logic                 write_broken;
  logic                 last_parity;

  logic [1:0]           beat_index;
  logic                 broken;
  logic                 need;
  logic                 fail;
  logic [CELL_BITS-1:0] new_cell;
  logic [CELL_BITS-1:0] beat_cell;
  logic [CELL_BITS-1:0] cells_before;
  logic [CELL_BITS-1:0] cells_after;
  logic                 store;
  logic [CELL_BITS-1:0] frame_first;
  logic [CELL_BITS-1:0] frame_second;

  assign beat_index   = write_first ? 2'd0 : write_index;
  assign broken       = ~write_first & write_broken;
  assign need         = write_valid & write_store & ~broken & (beat_index == 2'd0);

  // Alternate cell parity so that consecutive cells use both bank groups
  always_comb begin
    if (prefetch_count[~last_parity] != 2'd0) begin
      take_parity = ~last_parity;
    end else begin
      take_parity = last_parity;
    end
  end

  assign take         = need & (prefetch_count[take_parity] != 2'd0);
  assign fail         = need & ~take;
  assign new_cell     = {prefetch_address[take_parity][0], take_parity};
  assign beat_cell    = take ? new_cell : write_cell;
  assign store        = write_valid & write_store & ~broken & ~fail;
  assign cells_before = write_first ? '0 : write_cells;
  assign cells_after  = cells_before + CELL_BITS'(take);
  assign frame_first  = (take && cells_before == '0) ? new_cell : write_first_cell;
  assign frame_second = (take && cells_before == CELL_BITS'(1)) ? new_cell : write_second_cell;

  assign cell_write_valid = store;
  assign cell_write_cell  = beat_cell;
  assign cell_write_beat  = beat_index;

  logic write_clk;

  pe_clock_gate u_write_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (write_valid),
    .scan_en   (scan_en),
    .gated_clk (write_clk)
  );

  always_ff @(posedge write_clk) begin
    if (!rst_n) begin
      write_index       <= '0;
      write_cell        <= '0;
      write_first_cell  <= '0;
      write_second_cell <= '0;
      write_cells       <= '0;
      write_broken      <= 1'b0;
    end else begin
      write_index       <= beat_index + 2'd1;
      write_cell        <= beat_cell;
      write_first_cell  <= frame_first;
      write_second_cell <= frame_second;
      write_cells       <= cells_after;
      write_broken      <= broken | fail;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_parity <= 1'b1;
    end else if (take) begin
      last_parity <= take_parity;
    end
  end

  // Frame record at the last beat
  logic [CELL_BITS-1:0] slot_first  [SLOTS];
  logic [CELL_BITS-1:0] slot_second [SLOTS];
  logic [CELL_BITS-1:0] slot_last   [SLOTS];
  logic [CELL_BITS-1:0] slot_cells  [SLOTS];
  logic [1:0]           slot_beats  [SLOTS];
  logic [3:0]           slot_bytes  [SLOTS];
  logic                 slot_single [SLOTS];

  for (genvar k = 0; k < SLOTS; k++) begin : g_slot
    logic record;
    logic record_clk;

    assign record = write_valid & write_last & (write_slot == SLOT_BITS'(k));

    pe_clock_gate u_gate (
      .clk       (clk),
      .rst_n     (rst_n),
      .enable    (record),
      .scan_en   (scan_en),
      .gated_clk (record_clk)
    );

    logic [CELL_BITS-1:0] first_q;
    logic [CELL_BITS-1:0] second_q;
    logic [CELL_BITS-1:0] last_q;
    logic [CELL_BITS-1:0] cells_q;
    logic [1:0]           beats_q;
    logic [3:0]           bytes_q;
    logic                 single_q;

    always_ff @(posedge record_clk) begin
      first_q  <= frame_first;
      second_q <= frame_second;
      last_q   <= beat_cell;
      cells_q  <= cells_after;
      beats_q  <= beat_index;
      bytes_q  <= write_bytes;
      single_q <= (cells_after == CELL_BITS'(1));
    end

    assign slot_first[k]  = first_q;
    assign slot_second[k] = second_q;
    assign slot_last[k]   = last_q;
    assign slot_cells[k]  = cells_q;
    assign slot_beats[k]  = beats_q;
    assign slot_bytes[k]  = bytes_q;
    assign slot_single[k] = single_q;
  end

  logic done_clk;
  logic frame_end;

  assign frame_end = write_valid & write_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_done <= 1'b0;
    end else begin
      frame_done <= frame_end;
    end
  end

  pe_clock_gate u_done_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (frame_end),
    .scan_en   (scan_en),
    .gated_clk (done_clk)
  );

  always_ff @(posedge done_clk) begin
    frame_done_slot     <= write_slot;
    frame_done_cells    <= cells_after;
    frame_done_no_cells <= broken | fail;
  end

  // ====================================================================
  // In-progress map and cell release
  // ====================================================================

  // Every cell of a frame not yet decided holds the number of the frame's
  // record, so a drop returns all of them in one cycle. The all-ones
  // value marks a cell outside any undecided frame.
  localparam int                   OWNER_BITS = $clog2(SLOTS + 1);
  localparam logic [OWNER_BITS-1:0] NONE      = '1;

  logic [OWNER_BITS-1:0] owner [CELLS];
  logic                  decide;
  logic                  marked;
  logic [CELL_BITS-1:0]  marked_cell;
  logic [SLOT_BITS-1:0]  marked_slot;
  logic [CELLS-1:0]      mark_cells;
  logic [CELLS-1:0]      clear_cells;
  logic [CELLS-1:0]      release_cells;

  assign decide = commit_valid | drop_valid;

  // The mark is set a cycle after the allocation, long before the frame
  // can be decided.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      marked <= 1'b0;
    end else begin
      marked <= take;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      marked_cell <= new_cell;
      marked_slot <= write_slot;
    end
  end

  assign mark_cells    = decode_cell(marked, marked_cell);
  assign clear_cells   = decode_cell(found, {found_address, find_parity});
  assign release_cells = decode_cell(release_valid, release_cell);

  for (genvar c = 0; c < CELLS; c++) begin : g_cell
    logic mine;

    assign mine = (owner[c] == OWNER_BITS'(decide_slot));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        owner[c]    <= NONE;
        free_map[c] <= 1'b1;
      end else begin
        if (mark_cells[c]) begin
          owner[c] <= OWNER_BITS'(marked_slot);
        end else if (decide & mine) begin
          owner[c] <= NONE;
        end
        free_map[c] <= (free_map[c] & ~clear_cells[c]) | release_cells[c] | (drop_valid & mine);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_cells <= 10'(CELLS);
    end else begin
      free_cells <= free_cells - 10'(take) + 10'(release_valid) +
                    (drop_valid ? 10'(slot_cells[decide_slot]) : 10'd0);
    end
  end

  // ====================================================================
  // Queued cells of each channel
  // ====================================================================

  // A commit adds its cells a cycle later, which the next frame's credit
  // check still sees because counted frames are four cycles apart.
  logic                    added;
  logic [CHANNEL_BITS-1:0] added_channel;
  logic [CELL_BITS-1:0]    added_cells;
  logic                    added_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      added <= 1'b0;
    end else begin
      added <= commit_valid;
    end
  end

  pe_clock_gate u_added_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (commit_valid),
    .scan_en   (scan_en),
    .gated_clk (added_clk)
  );

  always_ff @(posedge added_clk) begin
    added_channel <= commit_channel;
    added_cells   <= slot_cells[decide_slot];
  end

  logic [9:0] channel_cells [CHANNELS];
  logic [9:0] commit_sum;
  logic [9:0] release_sum;
  logic       release_same;

  assign release_same = release_valid & (release_channel == added_channel);
  assign commit_sum   = channel_cells[added_channel] + 10'(added_cells) - 10'(release_same);
  assign release_sum  = channel_cells[release_channel] - 10'd1;

  logic [CHANNELS-1:0] commit_channels;
  logic [CHANNELS-1:0] release_channels;

  assign commit_channels  = decode_channel(added, added_channel);
  assign release_channels = decode_channel(release_valid, release_channel);

  for (genvar i = 0; i < CHANNELS; i++) begin : g_channel
    logic commit_here;
    logic release_here;
    logic channel_clk;

    assign commit_here  = commit_channels[i];
    assign release_here = release_channels[i];

    pe_clock_gate u_gate (
      .clk       (clk),
      .rst_n     (rst_n),
      .enable    (commit_here | release_here),
      .scan_en   (scan_en),
      .gated_clk (channel_clk)
    );

    logic [9:0] cells_q;

    always_ff @(posedge channel_clk) begin
      if (!rst_n) begin
        cells_q <= '0;
      end else if (commit_here) begin
        cells_q <= commit_sum;
      end else begin
        cells_q <= release_sum;
      end
    end

    assign channel_cells[i] = cells_q;
  end

  always_ff @(posedge clk) begin
    query_cells <= channel_cells[query_channel];
  end

  // ====================================================================
  // Channel queues and moved lists
  // ====================================================================

  // count: committed frames not yet picked. head: first cell of the
  // oldest of them, once known. tail: last cell of the newest frame and
  // the fields of its link word, so that the word can be written again
  // with its next frame without a read.
  //
  // A commit that turns its queue to another stream is never linked
  // behind the waiting frames. They are appended whole to the moved list
  // of the old stream, one list a stream after the channel queues, and
  // the queue starts again with the new frame.
  logic [CELL_BITS-1:0]  queue_count       [LISTS];
  logic [CELL_BITS-1:0]  queue_head        [LISTS];
  logic [LISTS-1:0]      queue_head_valid;
  logic [CELL_BITS-1:0]  queue_tail        [LISTS];
  logic [TAIL_BITS-1:0]  queue_tail_fields [LISTS];
  logic [LISTS-1:0]      queue_tail_picked;
  logic [LISTS-1:0]      queue_tail_pick;

  logic [QUEUE_BITS-1:0] commit_queue;
  logic                  direct;
  logic                  rewrite;
  logic                  pick_same;
  logic                  report_same;
  logic [CELL_BITS-1:0]  pick_count;
  logic [CELL_BITS-1:0]  commit_count_next;
  logic [CELL_BITS-1:0]  pick_count_next;
  logic [TAIL_BITS-1:0]  new_tail_fields;

  assign commit_queue = {commit_channel, commit_group};

  // A report of a queue whose waiting frames were moved before their
  // head was known belongs to the moved list (see below)
  logic report_kept;
  logic redirect;

  assign report_kept = report_valid & ~redirect;

  // The queue of a commit is read in the cycle before it, when the frame
  // is in the last stage of the decision. Commits are four cycles apart,
  // so only a pick or a report in that cycle needs to be added in.
  logic [QUEUE_BITS-1:0] early_queue;
  logic [CELL_BITS-1:0]  early_count;
  logic [CELL_BITS-1:0]  early_tail;
  logic [TAIL_BITS-1:0]  early_fields;
  logic                  early_picked;
  logic                  early_pick;
  logic                  early_tail_pick;
  logic [CELL_BITS-1:0]  early_head;
  logic                  early_head_valid;
  logic                  early_report;
  logic [CELL_BITS-1:0]  early_report_next;
  logic [CELL_BITS-1:0]  commit_count;
  logic                  commit_picked;

  always_ff @(posedge clk) begin
    early_queue       <= upcoming_queue;
    early_count       <= queue_count[upcoming_queue];
    early_tail        <= queue_tail[upcoming_queue];
    early_fields      <= queue_tail_fields[upcoming_queue];
    early_picked      <= queue_tail_picked[upcoming_queue];
    early_pick        <= pick_valid & (pick_queue == upcoming_queue);
    early_tail_pick   <= queue_tail_pick[upcoming_queue];
    early_head        <= queue_head[upcoming_queue];
    early_head_valid  <= queue_head_valid[upcoming_queue];
    early_report      <= report_kept & (report_queue == upcoming_queue);
    early_report_next <= report_next;
  end

  assign commit_count  = early_count - CELL_BITS'(early_pick);
  assign commit_picked = early_picked | early_tail_pick;

  // A commit whose tail frame is already picked sets the head itself,
  // since no walk will read the tail's next pointer. So does a turning
  // commit.
  assign direct  = commit_valid & (commit_picked | commit_turn);
  assign rewrite = commit_valid & ~commit_picked & ~commit_turn;

  logic [LISTS-1:0] commit_queues;
  logic [LISTS-1:0] pick_queues;
  logic [LISTS-1:0] report_queues;

  assign commit_queues = decode_queue(commit_valid, commit_queue);
  assign pick_queues   = decode_queue(pick_valid, pick_queue);
  assign report_queues = decode_queue(report_kept, report_queue);

  // The scheduler picks a queue only from a count seen at least two
  // cycles earlier with no pick since, so a picked queue holds a frame
  // before any commit in the same cycle. That commit is then never
  // direct unless it turns the queue, and the head of a pick comes from
  // the queue or the walk.
  assign pick_same   = commit_valid & pick_valid & (commit_queue == pick_queue);
  assign report_same = report_kept & (report_queue == pick_queue);

  // Picked queue read as one-hot AND-OR
  logic                 picked_head_valid;
  logic [CELL_BITS-1:0] picked_head;

  always_comb begin
    picked_head_valid = 1'b0;
    picked_head       = '0;
    pick_count        = '0;
    for (int q = 0; q < LISTS; q++) begin
      picked_head_valid = picked_head_valid | (pick_queues[q] & queue_head_valid[q]);
      picked_head       = picked_head | ({CELL_BITS{pick_queues[q]}} & queue_head[q]);
      pick_count        = pick_count | ({CELL_BITS{pick_queues[q]}} & queue_count[q]);
    end
  end

  assign pick_head_valid = picked_head_valid | report_same;
  assign pick_head       = report_same ? report_next : picked_head;

  assign commit_count_next = commit_turn ? CELL_BITS'(1) :
                             commit_count + CELL_BITS'(1) - CELL_BITS'(pick_same);
  assign pick_count_next   = pick_count - CELL_BITS'(1);
  assign new_tail_fields   = {4'(commit_channel[CHANNEL_LOW-1:0]), commit_yellow, commit_function,
                              slot_bytes[decide_slot], slot_beats[decide_slot]};

  // ------------------------------------------------------------------
  // Waiting frames of a turning commit
  // ------------------------------------------------------------------

  // A pick of the queue in the commit cycle takes the oldest frame to the
  // old stream, and the walk of that frame then reports the next head.
  logic [CELL_BITS-1:0] moved_count;
  logic                 moving;
  logic                 moved_head_known;
  logic [CELL_BITS-1:0] moved_head;
  logic                 report_commit;

  assign report_commit    = report_kept & (report_queue == commit_queue);
  assign moved_count      = commit_count - CELL_BITS'(pick_same);
  assign moving           = commit_turn & (moved_count != '0);
  assign moved_head_known = ~pick_same &
                            (report_commit | ((early_head_valid | early_report) & ~early_pick));
  assign moved_head       = report_commit ? report_next :
                            early_report  ? early_report_next : early_head;

  // Moved list of the old stream. Its tail word is linked to the moved
  // frames (a junction) while its tail frame is not picked, else the
  // moved frames become its head.
  logic [STREAMS-1:0]   moved_lists;
  logic                 target_picked;
  logic [CELL_BITS-1:0] target_tail;
  logic [TAIL_BITS-1:0] target_fields;
  logic                 junction;
  logic                 junction_now;
  logic                 moved_direct;

  assign moved_lists   = {STREAMS{moving}} & (STREAMS'(1) << turn_stream);
  assign target_picked = queue_tail_picked[QUEUES + int'(turn_stream)];
  assign target_tail   = queue_tail[QUEUES + int'(turn_stream)];
  assign target_fields = queue_tail_fields[QUEUES + int'(turn_stream)];
  assign junction      = moving & ~target_picked;
  assign junction_now  = junction & moved_head_known;
  assign moved_direct  = moving & target_picked;

  // ------------------------------------------------------------------
  // Heads still to be reported
  // ------------------------------------------------------------------

  // When the head of the moved frames is not known, a walk of the old
  // stream's context still holds the queue's last picked frame, and its
  // report gives the head. Such a report comes from that context for
  // that queue, and each context holds at most two picked frames, so two
  // entries a stream are enough. The entry gives the report to the moved
  // list as its head, or writes the junction with it. The moved list is
  // held meanwhile.
  localparam int WAITS = 2;

  logic                  wait_valid  [STREAMS][WAITS];
  logic [QUEUE_BITS-1:0] wait_queue  [STREAMS][WAITS];
  logic                  wait_head   [STREAMS][WAITS];
  logic [CELL_BITS-1:0]  wait_cell   [STREAMS][WAITS];
  logic [TAIL_BITS-1:0]  wait_fields [STREAMS][WAITS];
  logic [WAITS-1:0]      wait_hit;
  logic                  hit_head;
  logic [CELL_BITS-1:0]  hit_cell;
  logic [TAIL_BITS-1:0]  hit_fields;
  logic                  wait_start;
  logic [WAITS-1:0]      wait_free;
  logic [WAITS-1:0]      wait_take;

  always_comb begin
    hit_head   = 1'b0;
    hit_cell   = '0;
    hit_fields = '0;
    for (int k = 0; k < WAITS; k++) begin
      wait_hit[k] = report_valid & wait_valid[report_stream][k] &
                    (wait_queue[report_stream][k] == report_queue);
      hit_head    = hit_head | (wait_hit[k] & wait_head[report_stream][k]);
      hit_cell    = hit_cell | ({CELL_BITS{wait_hit[k]}} & wait_cell[report_stream][k]);
      hit_fields  = hit_fields | ({TAIL_BITS{wait_hit[k]}} & wait_fields[report_stream][k]);
    end
  end

  assign redirect   = |wait_hit;
  assign wait_start = moving & ~moved_head_known;

  // An entry freed by a report in this cycle can be taken again
  always_comb begin
    for (int k = 0; k < WAITS; k++) begin
      wait_free[k] = ~wait_valid[turn_stream][k] | (wait_hit[k] & (report_stream == turn_stream));
    end
    wait_take = '0;
    if (wait_start) begin
      wait_take = wait_free[0] ? 2'b01 : 2'b10;
    end
  end

  for (genvar m = 0; m < STREAMS; m++) begin : g_wait
    logic [WAITS-1:0] hit_here;
    logic [WAITS-1:0] take_here;

    assign hit_here  = wait_hit & {WAITS{report_stream == 3'(m)}};
    assign take_here = wait_take & {WAITS{turn_stream == 3'(m)}};
    assign moved_hold[m] = wait_valid[m][0] | wait_valid[m][1];

    for (genvar k = 0; k < WAITS; k++) begin : g_entry
      logic entry_clk;

      pe_clock_gate u_gate (
        .clk       (clk),
        .rst_n     (rst_n),
        .enable    (take_here[k]),
        .scan_en   (scan_en),
        .gated_clk (entry_clk)
      );

      logic                  valid_q;
      logic [QUEUE_BITS-1:0] queue_q;
      logic                  head_q;
      logic [CELL_BITS-1:0]  cell_q;
      logic [TAIL_BITS-1:0]  fields_q;

      always_ff @(posedge entry_clk) begin
        queue_q  <= commit_queue;
        head_q   <= moved_direct;
        cell_q   <= target_tail;
        fields_q <= target_fields;
      end

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          valid_q <= 1'b0;
        end else if (take_here[k]) begin
          valid_q <= 1'b1;
        end else if (hit_here[k]) begin
          valid_q <= 1'b0;
        end
      end

      assign wait_valid[m][k]  = valid_q;
      assign wait_queue[m][k]  = queue_q;
      assign wait_head[m][k]   = head_q;
      assign wait_cell[m][k]   = cell_q;
      assign wait_fields[m][k] = fields_q;
    end
  end

  // ------------------------------------------------------------------
  // Lists
  // ------------------------------------------------------------------

  for (genvar q = 0; q < LISTS; q++) begin : g_queue
    logic                 commit_here;
    logic                 pick_here;
    logic                 report_here;
    logic                 head_here;
    logic                 set_head;
    logic                 set_head_valid;
    logic [CELL_BITS-1:0] set_head_cell;
    logic [CELL_BITS-1:0] add_count_next;
    logic [CELL_BITS-1:0] add_tail;
    logic [TAIL_BITS-1:0] add_fields;
    logic                 count_clk;
    logic                 head_clk;
    logic                 tail_clk;
    logic [CELL_BITS-1:0] count_q;
    logic                 ready_q;
    logic [CELL_BITS-1:0] head_q;
    logic [CELL_BITS-1:0] tail_q;
    logic [TAIL_BITS-1:0] fields_q;
    logic                 tail_pick;

    if (q < QUEUES) begin : g_channel
      assign commit_here    = commit_queues[q];
      assign head_here      = 1'b0;
      assign set_head       = commit_here & direct;
      assign set_head_valid = 1'b1;
      assign set_head_cell  = slot_first[decide_slot];
      assign add_count_next = commit_count_next;
      assign add_tail       = slot_last[decide_slot];
      assign add_fields     = new_tail_fields;
    end else begin : g_moved
      assign commit_here    = moved_lists[q - QUEUES];
      assign head_here      = redirect & hit_head & (report_stream == 3'(q - QUEUES));
      assign set_head       = commit_here & moved_direct;
      assign set_head_valid = moved_head_known;
      assign set_head_cell  = moved_head;
      assign add_count_next = count_q + moved_count - CELL_BITS'(pick_here);
      assign add_tail       = early_tail;
      assign add_fields     = early_fields;
    end

    assign pick_here   = pick_queues[q];
    assign report_here = report_queues[q] | head_here;

    pe_clock_gate u_count_gate (
      .clk       (clk),
      .rst_n     (rst_n),
      .enable    (commit_here | pick_here),
      .scan_en   (scan_en),
      .gated_clk (count_clk)
    );

    pe_clock_gate u_head_gate (
      .clk       (clk),
      .rst_n     (rst_n),
      .enable    (set_head | report_here),
      .scan_en   (scan_en),
      .gated_clk (head_clk)
    );

    pe_clock_gate u_tail_gate (
      .clk       (clk),
      .rst_n     (rst_n),
      .enable    (commit_here),
      .scan_en   (scan_en),
      .gated_clk (tail_clk)
    );

    // A commit in the same cycle counts before the pick
    assign tail_pick = pick_here & (commit_here ? ~ready_q : (count_q == CELL_BITS'(1)));

    assign queue_tail_pick[q] = tail_pick;

    always_ff @(posedge count_clk) begin
      if (!rst_n) begin
        count_q <= '0;
        ready_q <= 1'b0;
      end else if (commit_here) begin
        count_q <= add_count_next;
        ready_q <= (add_count_next != '0);
      end else begin
        count_q <= pick_count_next;
        ready_q <= (pick_count_next != '0);
      end
    end

    always_ff @(posedge head_clk) begin
      if (set_head) begin
        head_q <= set_head_cell;
      end else begin
        head_q <= report_next;
      end
    end

    always_ff @(posedge tail_clk) begin
      tail_q   <= add_tail;
      fields_q <= add_fields;
    end

    assign queue_count[q]       = count_q;
    assign queue_ready[q]       = ready_q;
    assign queue_head[q]        = head_q;
    assign queue_tail[q]        = tail_q;
    assign queue_tail_fields[q] = fields_q;

    // The head set by a turning commit is that of its new frame, whatever
    // the pick in the same cycle took
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        queue_head_valid[q]  <= 1'b0;
        queue_tail_picked[q] <= 1'b1;
      end else begin
        if (set_head) begin
          queue_head_valid[q] <= set_head_valid;
        end else if (pick_here) begin
          queue_head_valid[q] <= 1'b0;
        end else if (report_here) begin
          queue_head_valid[q] <= 1'b1;
        end
        if (commit_here) begin
          queue_tail_picked[q] <= tail_pick;
        end else if (tail_pick) begin
          queue_tail_picked[q] <= 1'b1;
        end
      end
    end
  end

  // ====================================================================
  // Link writes
  // ====================================================================

  // Six buffered writes, served in this order, one a macro a cycle:
  // the middle cell of a frame being written, then the old tail, the
  // first and the last cell of a committed frame, and the junctions of a
  // moved list written at a turn and at a report. A read waits while its
  // macro has a write pending, so it always sees the words written
  // before it was requested.
  localparam int WRITES = 6;

  logic [WRITES-1:0]    link_load;
  logic [CELL_BITS-1:0] link_load_cell [WRITES];
  logic [WORD_BITS-1:0] link_load_word [WRITES];
  logic [WRITES-1:0]    link_pending;
  logic [CELL_BITS-1:0] link_cell [WRITES];
  logic [WORD_BITS-1:0] link_word [WRITES];
  logic                 single;
  logic [TAIL_BITS+1:0] last_fields;

  assign single      = slot_single[decide_slot];
  assign last_fields = {new_tail_fields, 1'b0, 1'b1};

  assign link_load[0]      = take & (cells_before >= CELL_BITS'(2));
  assign link_load_cell[0] = write_cell;
  assign link_load_word[0] = {4'd0, 1'b0, 10'd0, 4'd15, 2'd3, 1'b0, 1'b0, new_cell};

  assign link_load[1]      = rewrite;
  assign link_load_cell[1] = early_tail;
  assign link_load_word[1] = {early_fields, 1'b1, 1'b1, slot_first[decide_slot]};

  assign link_load[2]      = commit_valid;
  assign link_load_cell[2] = slot_first[decide_slot];
  assign link_load_word[2] = single ? {last_fields, CELL_BITS'(0)} :
                             {4'(commit_channel[CHANNEL_LOW-1:0]), commit_yellow, commit_function,
                              4'd15, 2'd3, 1'b0, 1'b0, slot_second[decide_slot]};

  assign link_load[3]      = commit_valid & ~single;
  assign link_load_cell[3] = slot_last[decide_slot];
  assign link_load_word[3] = {last_fields, CELL_BITS'(0)};

  assign link_load[4]      = junction_now;
  assign link_load_cell[4] = target_tail;
  assign link_load_word[4] = {target_fields, 1'b1, 1'b1, moved_head};

  assign link_load[5]      = redirect & ~hit_head;
  assign link_load_cell[5] = hit_cell;
  assign link_load_word[5] = {hit_fields, 1'b1, 1'b1, report_next};

  logic [1:0]        write_go;
  logic [WRITES-1:0] served;
  logic [7:0]        write_address [2];
  logic [WORD_BITS-1:0] write_word [2];

  always_comb begin
    logic taken;
    served = '0;
    for (int m = 0; m < 2; m++) begin
      taken            = 1'b0;
      write_go[m]      = 1'b0;
      write_address[m] = '0;
      write_word[m]    = '0;
      for (int w = WRITES - 1; w >= 0; w--) begin
        if (link_pending[w] && link_cell[w][0] == 1'(m)) begin
          write_go[m]      = 1'b1;
          write_address[m] = link_cell[w][CELL_BITS-1:1];
          write_word[m]    = link_word[w];
        end
      end
      for (int w = 0; w < WRITES; w++) begin
        if (link_pending[w] && link_cell[w][0] == 1'(m) && !taken) begin
          served[w] = 1'b1;
          taken     = 1'b1;
        end
      end
    end
  end

  // A macro takes reads again once no write for it is left
  logic [WRITES-1:0] pending_next;
  logic [1:0]        busy_next;

  assign pending_next = link_load | (link_pending & ~served);

  always_comb begin
    busy_next = '0;
    for (int w = 0; w < WRITES; w++) begin
      if (pending_next[w]) begin
        busy_next[link_load[w] ? link_load_cell[w][0] : link_cell[w][0]] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_read_ready <= 2'b11;
    end else begin
      link_read_ready <= ~busy_next;
    end
  end

  for (genvar w = 0; w < WRITES; w++) begin : g_link_write
    logic load_clk;

    pe_clock_gate u_gate (
      .clk       (clk),
      .rst_n     (rst_n),
      .enable    (link_load[w]),
      .scan_en   (scan_en),
      .gated_clk (load_clk)
    );

    logic [CELL_BITS-1:0] cell_q;
    logic [WORD_BITS-1:0] word_q;

    always_ff @(posedge load_clk) begin
      cell_q <= link_load_cell[w];
      word_q <= link_load_word[w];
    end

    assign link_cell[w] = cell_q;
    assign link_word[w] = word_q;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        link_pending[w] <= 1'b0;
      end else begin
        link_pending[w] <= pending_next[w];
      end
    end
  end

  // ====================================================================
  // Link memory, interleaved by cell parity
  // ====================================================================

  logic [1:0]  read_go;
  logic        read_parity;
  logic [31:0] link_data [2];

  for (genvar m = 0; m < 2; m++) begin : g_link
    logic       bank_enable;
    logic [7:0] bank_address;

    assign read_go[m]         = link_read_valid & (link_read_cell[0] == 1'(m)) & ~write_go[m];
    assign bank_enable        = write_go[m] | read_go[m];
    assign bank_address       = write_go[m] ? write_address[m] : link_read_cell[CELL_BITS-1:1];

    pe_sram_256x32 u_link (
      .clk        (clk),
      .scan_en    (scan_en),
      .enable     (bank_enable),
      .write      (write_go[m]),
      .address    (bank_address),
      .write_data (write_word[m]),
      .read_data  (link_data[m])
    );
  end

  always_ff @(posedge clk) begin
    if (link_read_valid) begin
      read_parity <= link_read_cell[0];
    end
  end

  assign link_read_data = link_data[read_parity];

  // ====================================================================
  // Channel of each frame, at its first cell
  // ====================================================================

  // The walk reads the channel of each frame here rather than from its
  // queue, so that a list may hold frames of several channels. The bits
  // above the four in the link word are kept in registers.
  logic [CHANNEL_USED-1:0] read_channel;

  if (CHANNEL_HIGH > 0) begin : g_high
    logic [CHANNEL_HIGH-1:0] frame_channel [CELLS];
    logic [CELLS-1:0]        channel_load;
    logic [CELL_BITS-1:0]    read_cell;

    assign channel_load = decode_cell(commit_valid, slot_first[decide_slot]);

    for (genvar c = 0; c < CELLS; c++) begin : g_frame_channel
      always_ff @(posedge clk) begin
        if (channel_load[c]) begin
          frame_channel[c] <= commit_channel[CHANNEL_USED-1:CHANNEL_LOW];
        end
      end
    end

    always_ff @(posedge clk) begin
      if (link_read_valid) begin
        read_cell <= link_read_cell;
      end
    end

    assign read_channel = {frame_channel[read_cell], link_read_data[28 +: CHANNEL_LOW]};
  end else begin : g_low
    assign read_channel = link_read_data[28 +: CHANNEL_LOW];
  end

  assign link_read_channel = CHANNEL_BITS'(read_channel);

endmodule
