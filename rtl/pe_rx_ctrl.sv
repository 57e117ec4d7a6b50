// ----------------------------------------------------------------------
// pe_rx_ctrl.sv  Receive admission, lookup, policing, commit or drop
// ----------------------------------------------------------------------

module pe_rx_ctrl
  import pe_pkg::*;
#(
  parameter int SLOTS = 6
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,

  input  logic                         header_tpid_ok,
  input  logic                         header_hit,
  input  logic [CHANNEL_BITS-1:0]      header_channel,
  input  logic                         header_group,
  input  logic [11:0]                  header_vid,

  input  logic                         stored_valid,
  input  logic                         stored_first,
  input  logic                         stored_last,
  input  logic [3:0]                   stored_bytes,
  input  logic [LENGTH_BITS-1:0]       stored_length,
  input  logic                         stored_long,
  input  logic                         stored_error,

  output logic                         write_valid,
  output logic                         write_store,
  output logic                         write_first,
  output logic                         write_last,
  output logic [$clog2(SLOTS)-1:0]     write_slot,
  output logic [3:0]                   write_bytes,

  input  logic                         frame_done,
  input  logic [$clog2(SLOTS)-1:0]     frame_done_slot,
  input  logic [CELL_BITS-1:0]         frame_done_cells,
  input  logic                         frame_done_no_cells,

  output logic                         rx_lookup_valid,
  output logic [CHANNEL_BITS-1:0]      rx_lookup_channel,
  input  logic                         rx_lookup_ready,
  input  logic                         rx_entry_valid,
  input  logic [127:0]                 rx_entry,

  output logic                         frame_valid,
  output logic [CHANNEL_BITS-1:0]      frame_channel,
  output logic [LENGTH_BITS-1:0]       frame_length,
  output logic [11:0]                  frame_cir,
  output logic [11:0]                  frame_pir,
  output logic [7:0]                   frame_cbs,
  output logic [7:0]                   frame_pbs,
  input  logic                         result_valid,
  input  logic [1:0]                   result_color,

  output logic                         count_valid,
  output logic [CHANNEL_BITS-1:0]      count_channel,
  output logic                         count_frame,
  output logic [LENGTH_BITS-1:0]       count_bytes,
  output logic                         count_drop,

  output logic                         count_rx_no_tag,
  output logic                         count_rx_unknown_svid,
  output logic                         count_rx_mac_err,
  output logic                         count_rx_no_cells,
  output logic                         count_rx_overrun,

  output logic [CHANNEL_BITS-1:0]      query_channel,
  input  logic [9:0]                   query_cells,

  output logic [CHANNEL_BITS:0]        upcoming_queue,
  output logic                         commit_valid,
  output logic                         drop_valid,
  output logic [$clog2(SLOTS)-1:0]     decide_slot,
  output logic [CHANNEL_BITS-1:0]      commit_channel,
  output logic                         commit_group,
  output logic [FUNCTION_BITS-1:0]     commit_function,
  output logic                         commit_yellow,
  output logic [2:0]                   commit_stream
);

  localparam int SLOT_BITS = $clog2(SLOTS);
  localparam int DEPTH     = 7;

  localparam logic [2:0] KIND_UNKNOWN = 3'd0;
  localparam logic [2:0] KIND_MAC     = 3'd1;
  localparam logic [2:0] KIND_LONG    = 3'd2;
  localparam logic [2:0] KIND_CELLS   = 3'd3;
  localparam logic [2:0] KIND_POLICE  = 3'd4;

  function automatic logic [SLOT_BITS-1:0] next_slot(input logic [SLOT_BITS-1:0] slot);
    if (slot == SLOT_BITS'(SLOTS - 1)) begin
      return '0;
    end
    return slot + 1'b1;
  endfunction

  // ====================================================================
  // Admission at the first stored beat
  // ====================================================================

  logic [SLOT_BITS-1:0] alloc_ptr;
  logic [SLOT_BITS:0]   used_count;
  logic                 first_beat;
  logic                 short_frame;
  logic                 no_tag;
  logic                 unknown;
  logic                 slot_free;
  logic                 admit;
  logic                 overrun;
  logic                 frame_admitted;
  logic [SLOT_BITS-1:0] frame_slot;
  logic                 beat_admitted;
  logic                 final_valid;

  assign first_beat  = stored_valid & stored_first;
  assign short_frame = stored_last & (stored_bytes < 4'd13);
  assign no_tag      = ~header_tpid_ok | short_frame;
  assign unknown     = ~no_tag & ~header_hit;
  assign slot_free   = (used_count != (SLOT_BITS + 1)'(SLOTS));
  assign admit       = first_beat & ~no_tag & ~unknown & slot_free;
  assign overrun     = first_beat & ~no_tag & ~unknown & ~slot_free;

  assign beat_admitted = stored_first ? admit : frame_admitted;

  assign write_valid = stored_valid & beat_admitted;
  assign write_store = ~stored_long;
  assign write_first = stored_first;
  assign write_last  = stored_last;
  assign write_slot  = stored_first ? alloc_ptr : frame_slot;
  assign write_bytes = stored_bytes;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_admitted <= 1'b0;
      frame_slot     <= '0;
      alloc_ptr      <= '0;
      used_count     <= '0;
    end else begin
      if (first_beat) begin
        frame_admitted <= admit;
        frame_slot     <= alloc_ptr;
      end
      if (admit) begin
        alloc_ptr <= next_slot(alloc_ptr);
      end
      used_count <= used_count + (SLOT_BITS + 1)'(admit) - (SLOT_BITS + 1)'(final_valid);
    end
  end

  // ====================================================================
  // Pending frame records
  // ====================================================================

  logic [CHANNEL_BITS-1:0]  slot_channel  [SLOTS];
  logic                     slot_group    [SLOTS];
  logic [11:0]              slot_vid      [SLOTS];
  logic [LENGTH_BITS-1:0]   slot_length   [SLOTS];
  logic                     slot_error    [SLOTS];
  logic                     slot_long     [SLOTS];
  logic [CELL_BITS-1:0]     slot_cells    [SLOTS];
  logic                     slot_no_cells [SLOTS];
  logic                     slot_entry_ok [SLOTS];
  logic [FUNCTION_BITS-1:0] slot_function [SLOTS];
  logic [2:0]               slot_stream   [SLOTS];
  logic [8:0]               slot_credit   [SLOTS];
  logic [11:0]              slot_cir      [SLOTS];
  logic [11:0]              slot_pir      [SLOTS];
  logic [7:0]               slot_cbs      [SLOTS];
  logic [7:0]               slot_pbs      [SLOTS];
  logic [SLOTS-1:0]         slot_done;
  logic [SLOTS-1:0]         slot_captured;

  logic [SLOT_BITS-1:0]     entry_ptr;
  logic                     entry_ok;

  // Channel entry fields
  assign entry_ok = rx_entry[0] & (rx_entry[12:1] == slot_vid[entry_ptr]);

  for (genvar k = 0; k < SLOTS; k++) begin : g_slot
    logic admit_here;
    logic end_here;
    logic done_here;
    logic entry_here;
    logic admit_clk;
    logic end_clk;
    logic done_clk;
    logic entry_clk;

    assign admit_here = admit & (alloc_ptr == SLOT_BITS'(k));
    assign end_here   = write_valid & stored_last & (write_slot == SLOT_BITS'(k));
    assign done_here  = frame_done & (frame_done_slot == SLOT_BITS'(k));
    assign entry_here = rx_entry_valid & (entry_ptr == SLOT_BITS'(k));

    pe_clock_gate u_admit_gate (
      .clk       (clk),
      .rst_n     (rst_n),
      .enable    (admit_here),
      .scan_en   (scan_en),
      .gated_clk (admit_clk)
    );

    pe_clock_gate u_end_gate (
      .clk       (clk),
      .rst_n     (rst_n),
      .enable    (end_here),
      .scan_en   (scan_en),
      .gated_clk (end_clk)
    );

    pe_clock_gate u_done_gate (
      .clk       (clk),
      .rst_n     (rst_n),
      .enable    (done_here),
      .scan_en   (scan_en),
      .gated_clk (done_clk)
    );

    pe_clock_gate u_entry_gate (
      .clk       (clk),
      .rst_n     (rst_n),
      .enable    (entry_here),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    logic [CHANNEL_BITS-1:0]  channel_q;
    logic                     group_q;
    logic [11:0]              vid_q;
    logic [LENGTH_BITS-1:0]   length_q;
    logic                     error_q;
    logic                     long_q;
    logic [CELL_BITS-1:0]     cells_q;
    logic                     no_cells_q;
    logic                     entry_ok_q;
    logic [FUNCTION_BITS-1:0] function_q;
    logic [2:0]               stream_q;
    logic [8:0]               credit_q;
    logic [11:0]              cir_q;
    logic [11:0]              pir_q;
    logic [7:0]               cbs_q;
    logic [7:0]               pbs_q;

    always_ff @(posedge admit_clk) begin
      channel_q <= header_channel;
      group_q   <= header_group;
      vid_q     <= header_vid;
    end

    always_ff @(posedge end_clk) begin
      length_q <= stored_length;
      error_q  <= stored_error;
      long_q   <= stored_long;
    end

    always_ff @(posedge done_clk) begin
      cells_q    <= frame_done_cells;
      no_cells_q <= frame_done_no_cells;
    end

    always_ff @(posedge entry_clk) begin
      entry_ok_q <= entry_ok;
      function_q <= group_q ? rx_entry[35:26] : rx_entry[22:13];
      stream_q   <= group_q ? rx_entry[38:36] : rx_entry[25:23];
      credit_q   <= rx_entry[47:39];
      cir_q      <= rx_entry[99:88];
      pir_q      <= rx_entry[111:100];
      cbs_q      <= rx_entry[119:112];
      pbs_q      <= rx_entry[127:120];
    end

    assign slot_channel[k]  = channel_q;
    assign slot_group[k]    = group_q;
    assign slot_vid[k]      = vid_q;
    assign slot_length[k]   = length_q;
    assign slot_error[k]    = error_q;
    assign slot_long[k]     = long_q;
    assign slot_cells[k]    = cells_q;
    assign slot_no_cells[k] = no_cells_q;
    assign slot_entry_ok[k] = entry_ok_q;
    assign slot_function[k] = function_q;
    assign slot_stream[k]   = stream_q;
    assign slot_credit[k]   = credit_q;
    assign slot_cir[k]      = cir_q;
    assign slot_pir[k]      = pir_q;
    assign slot_cbs[k]      = cbs_q;
    assign slot_pbs[k]      = pbs_q;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        slot_done[k]     <= 1'b0;
        slot_captured[k] <= 1'b0;
      end else begin
        if (admit_here) begin
          slot_done[k] <= 1'b0;
        end else if (done_here) begin
          slot_done[k] <= 1'b1;
        end
        if (admit_here) begin
          slot_captured[k] <= 1'b0;
        end else if (entry_here) begin
          slot_captured[k] <= 1'b1;
        end
      end
    end
  end

  // ====================================================================
  // Channel table lookup
  // ====================================================================

  logic [SLOT_BITS-1:0] lookup_ptr;
  logic [SLOT_BITS:0]   lookup_count;
  logic                 lookup_take;

  assign rx_lookup_valid   = (lookup_count != '0);
  assign rx_lookup_channel = slot_channel[lookup_ptr];
  assign lookup_take       = rx_lookup_valid & rx_lookup_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_ptr   <= '0;
      lookup_count <= '0;
      entry_ptr    <= '0;
    end else begin
      if (lookup_take) begin
        lookup_ptr <= next_slot(lookup_ptr);
      end
      lookup_count <= lookup_count + (SLOT_BITS + 1)'(admit) - (SLOT_BITS + 1)'(lookup_take);
      if (rx_entry_valid) begin
        entry_ptr <= next_slot(entry_ptr);
      end
    end
  end

  // ====================================================================
  // Issue into the decision pipeline
  // ====================================================================

  logic [SLOT_BITS-1:0] decide_ptr;
  logic [SLOT_BITS:0]   decide_count;
  logic [2:0]           recent;
  logic                 head_ready;
  logic [2:0]           head_kind;
  logic                 head_counts;
  logic                 issue;

  assign head_ready = (decide_count != '0) & slot_done[decide_ptr] & slot_captured[decide_ptr];

  always_comb begin
    if (!slot_entry_ok[decide_ptr]) begin
      head_kind = KIND_UNKNOWN;
    end else if (slot_error[decide_ptr]) begin
      head_kind = KIND_MAC;
    end else if (slot_long[decide_ptr]) begin
      head_kind = KIND_LONG;
    end else if (slot_no_cells[decide_ptr]) begin
      head_kind = KIND_CELLS;
    end else begin
      head_kind = KIND_POLICE;
    end
  end

  // Policer requests and counter updates keep four cycles apart. Every
  // frame that makes either leaves the pipeline after the same delay, so
  // spacing the issues spaces both.
  assign head_counts = (head_kind != KIND_UNKNOWN);
  assign issue       = head_ready & (~head_counts | (recent == '0));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decide_ptr   <= '0;
      decide_count <= '0;
      recent       <= '0;
    end else begin
      if (issue) begin
        decide_ptr <= next_slot(decide_ptr);
      end
      decide_count <= decide_count + (SLOT_BITS + 1)'(admit) - (SLOT_BITS + 1)'(issue);
      recent       <= {recent[1:0], issue & head_counts};
    end
  end

  // Policer request, parameters held until the next request
  logic police;
  logic frame_clk;

  assign police = issue & (head_kind == KIND_POLICE);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_valid <= 1'b0;
    end else begin
      frame_valid <= police;
    end
  end

  pe_clock_gate u_frame_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (police),
    .scan_en   (scan_en),
    .gated_clk (frame_clk)
  );

  always_ff @(posedge frame_clk) begin
    frame_channel <= slot_channel[decide_ptr];
    frame_length  <= slot_length[decide_ptr];
    frame_cir     <= slot_cir[decide_ptr];
    frame_pir     <= slot_pir[decide_ptr];
    frame_cbs     <= slot_cbs[decide_ptr];
    frame_pbs     <= slot_pbs[decide_ptr];
  end

  // ====================================================================
  // Decision pipeline
  // ====================================================================

  // A frame reaches the last stage six cycles after its policer request
  // was sampled, the longest result latency, so the result is either
  // held in its stage or arrives in that cycle.
  logic [DEPTH-1:0]     pipe_valid;
  logic [SLOT_BITS-1:0] pipe_slot  [DEPTH];
  logic [2:0]           pipe_kind  [DEPTH];
  logic [DEPTH-1:0]     pipe_wait;
  logic [1:0]           pipe_color [DEPTH];
  logic [DEPTH-1:0]     capture;

  // Results come in order, so the oldest waiting frame takes each one
  always_comb begin
    logic found;
    found   = 1'b0;
    capture = '0;
    for (int k = DEPTH - 1; k >= 0; k--) begin
      if (!found && pipe_valid[k] && pipe_wait[k]) begin
        found      = 1'b1;
        capture[k] = result_valid;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pipe_valid <= '0;
      pipe_wait  <= '0;
    end else begin
      pipe_valid <= {pipe_valid[DEPTH-2:0], issue};
      pipe_wait  <= {pipe_wait[DEPTH-2:0] & ~capture[DEPTH-2:0], police};
    end
  end

  always_ff @(posedge clk) begin
    pipe_slot[0]  <= decide_ptr;
    pipe_kind[0]  <= head_kind;
    pipe_color[0] <= 2'd0;
    for (int k = 1; k < DEPTH; k++) begin
      pipe_slot[k]  <= pipe_slot[k-1];
      pipe_kind[k]  <= pipe_kind[k-1];
      pipe_color[k] <= capture[k-1] ? result_color : pipe_color[k-1];
    end
  end

  // ====================================================================
  // Final decision
  // ====================================================================

  logic [SLOT_BITS-1:0] final_slot;
  logic [2:0]           final_kind;
  logic [1:0]           final_color;
  logic                 final_red;
  logic                 final_over;
  logic                 final_commit;
  logic                 final_drop;
  logic                 final_counts;

  assign query_channel = slot_channel[pipe_slot[DEPTH-2]];

  // Queue of the frame in the last stage, for the buffer manager's early read
  always_ff @(posedge clk) begin
    upcoming_queue <= {slot_channel[pipe_slot[DEPTH-2]], slot_group[pipe_slot[DEPTH-2]]};
  end

  assign final_valid  = pipe_valid[DEPTH-1];
  assign final_slot   = pipe_slot[DEPTH-1];
  assign final_kind   = pipe_kind[DEPTH-1];
  assign final_color  = pipe_wait[DEPTH-1] ? result_color : pipe_color[DEPTH-1];
  assign final_red    = final_color[1];
  assign final_over   = (query_cells + 10'(slot_cells[final_slot])) > 10'(slot_credit[final_slot]);
  assign final_commit = final_valid & (final_kind == KIND_POLICE) & ~final_red & ~final_over;
  assign final_drop   = final_valid & ~final_commit;
  assign final_counts = final_valid & (final_kind != KIND_UNKNOWN);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      commit_valid <= 1'b0;
      drop_valid   <= 1'b0;
      count_valid  <= 1'b0;
    end else begin
      commit_valid <= final_commit;
      drop_valid   <= final_drop;
      count_valid  <= final_counts;
    end
  end

  logic decide_clk;

  pe_clock_gate u_decide_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (final_valid),
    .scan_en   (scan_en),
    .gated_clk (decide_clk)
  );

  always_ff @(posedge decide_clk) begin
    decide_slot     <= final_slot;
    commit_channel  <= slot_channel[final_slot];
    commit_group    <= slot_group[final_slot];
    commit_function <= slot_function[final_slot];
    commit_yellow   <= (final_color == 2'd1);
    commit_stream   <= slot_stream[final_slot];
    count_channel   <= slot_channel[final_slot];
    count_frame     <= final_commit;
    count_bytes     <= slot_length[final_slot];
    count_drop      <= ~final_commit;
  end

  // ====================================================================
  // Slice counters
  // ====================================================================

  // An unknown S-VID is found at the header or, after a table write, at
  // the entry check. Both may come in one cycle, so one pulse is owed.
  logic       header_unknown;
  logic       final_unknown;
  logic [2:0] owed;
  logic [2:0] unknown_total;

  assign header_unknown = first_beat & unknown;
  assign final_unknown  = final_valid & (final_kind == KIND_UNKNOWN);
  assign unknown_total  = owed + 3'(header_unknown) + 3'(final_unknown);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_rx_no_tag       <= 1'b0;
      count_rx_unknown_svid <= 1'b0;
      count_rx_mac_err      <= 1'b0;
      count_rx_no_cells     <= 1'b0;
      count_rx_overrun      <= 1'b0;
      owed                  <= '0;
    end else begin
      count_rx_no_tag       <= first_beat & no_tag;
      count_rx_unknown_svid <= (unknown_total != '0);
      count_rx_mac_err      <= final_valid & (final_kind == KIND_MAC);
      count_rx_no_cells     <= final_valid & (final_kind == KIND_CELLS);
      count_rx_overrun      <= overrun;
      owed                  <= (unknown_total != '0) ? unknown_total - 3'd1 : 3'd0;
    end
  end

endmodule
