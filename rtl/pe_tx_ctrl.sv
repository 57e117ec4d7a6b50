// ----------------------------------------------------------------------
// pe_tx_ctrl.sv  Transmit lookup, decision and length check
// ----------------------------------------------------------------------

module pe_tx_ctrl
  import pe_pkg::*;
#(
  // Frames that can be held, from the stop thresholds of the input
  parameter int RECORDS = 19
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   slice_ready,

  // Input FIFO
  input  logic                   first_valid,
  input  logic [6:0]             first_channel,
  input  logic [LENGTH_BITS-1:0] first_length,
  input  logic                   head_valid,
  input  logic                   head_last,
  input  logic [3:0]             head_count,
  output logic                   head_pop,
  output logic [4:0]             frame_count,

  // Table and policer lookup
  output logic                   tx_lookup_valid,
  output logic [6:0]             tx_lookup_channel,
  output logic [LENGTH_BITS-1:0] tx_lookup_length,
  input  logic [127:0]           tx_entry,
  output logic [11:0]            frame_cir,
  output logic [11:0]            frame_pir,
  output logic [7:0]             frame_cbs,
  output logic [7:0]             frame_pbs,
  input  logic                   result_valid,
  input  logic [1:0]             result_color,

  // Counter updates and error pulses
  output logic                   count_valid,
  output logic [6:0]             count_channel,
  output logic                   count_frame,
  output logic [LENGTH_BITS-1:0] count_bytes,
  output logic                   count_drop,
  output logic                   tx_bad_channel,
  output logic                   tx_length_drop,
  output logic                   tx_length_abort,

  // Tag insert
  output logic                   beat_load,
  output logic                   beat_valid,
  output logic [1:0]             beat_kind,
  output logic [3:0]             beat_count,
  output logic                   beat_last,
  output logic                   beat_abort,
  output logic [11:0]            tag_vid,
  output logic                   tag_dei,
  input  logic                   beat_space
);

  localparam logic [1:0] RED = 2'd2;
  localparam logic [1:0] YELLOW = 2'd1;

  localparam logic [1:0] KIND_FIRST  = 2'd0;
  localparam logic [1:0] KIND_NORMAL = 2'd1;
  localparam logic [1:0] KIND_EXTRA  = 2'd2;

  localparam int MIN_LENGTH = 14;

  typedef logic [4:0] index_t;

  function automatic index_t next_index(input index_t index);
    return (index == index_t'(RECORDS - 1)) ? 5'd0 : index + 5'd1;
  endfunction

  // ====================================================================
  // Frame records
  // ====================================================================

  // A record is written when its first beat arrives and completed by the
  // decision. Pointers run in the same order: tail (arrival), look
  // (lookup) and head (output).
  index_t record_tail;
  index_t record_look;
  logic [RECORDS-1:0] head_select;
  index_t record_count;
  index_t lookup_pending;
  index_t decided_count;

  logic   push;
  logic   start;
  logic   decide;
  index_t decide_index;
  logic   decide_send;
  logic   decide_dei;
  logic [11:0] decide_vid;

  logic [6:0]             record_channel [RECORDS];
  logic [LENGTH_BITS-1:0] record_length  [RECORDS];
  logic                   record_send    [RECORDS];
  logic                   record_dei     [RECORDS];
  logic [11:0]            record_vid     [RECORDS];

  assign push = first_valid;

  for (genvar i = 0; i < RECORDS; i++) begin : g_record
    logic                   header_clk;
    logic                   decision_clk;
    logic [6:0]             channel_value;
    logic [LENGTH_BITS-1:0] length_value;
    logic                   send_value;
    logic                   dei_value;
    logic [11:0]            vid_value;

    pe_clock_gate u_gate_header (
      .clk       (clk),
      .rst_n     (rst_n),
      .enable    (push & (record_tail == index_t'(i))),
      .scan_en   (scan_en),
      .gated_clk (header_clk)
    );

    pe_clock_gate u_gate_decision (
      .clk       (clk),
      .rst_n     (rst_n),
      .enable    (decide & (decide_index == index_t'(i))),
      .scan_en   (scan_en),
      .gated_clk (decision_clk)
    );

    always_ff @(posedge header_clk) begin
      channel_value <= first_channel;
      length_value  <= first_length;
    end

    always_ff @(posedge decision_clk) begin
      send_value <= decide_send;
      dei_value  <= decide_dei;
      vid_value  <= decide_vid;
    end

    assign record_channel[i] = channel_value;
    assign record_length[i]  = length_value;
    assign record_send[i]    = send_value;
    assign record_dei[i]     = dei_value;
    assign record_vid[i]     = vid_value;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_tail    <= '0;
      record_look    <= '0;
      head_select    <= RECORDS'(1);
      record_count   <= '0;
      lookup_pending <= '0;
      decided_count  <= '0;
    end else begin
      if (push) begin
        record_tail <= next_index(record_tail);
      end
      if (tx_lookup_valid) begin
        record_look <= next_index(record_look);
      end
      if (start) begin
        head_select <= {head_select[RECORDS-2:0], head_select[RECORDS-1]};
      end
      record_count   <= record_count + index_t'(push) - index_t'(start);
      lookup_pending <= lookup_pending + index_t'(push) - index_t'(tx_lookup_valid);
      decided_count  <= decided_count + index_t'(decide) - index_t'(start);
    end
  end

  assign frame_count = record_count;

  // ====================================================================
  // Lookup issue
  // ====================================================================

  // A first beat is looked up in the cycle after it arrives unless an
  // older frame still waits. Lookups are at least four cycles apart.
  logic [1:0]             lookup_wait;
  logic                   lookup_from_record;
  logic [6:0]             look_channel;
  logic [LENGTH_BITS-1:0] look_length;
  logic                   look_bypass;

  assign tx_lookup_valid   = slice_ready & (lookup_wait == 2'd0) & (lookup_from_record | first_valid);
  assign tx_lookup_channel = lookup_from_record ? look_channel : first_channel;
  assign tx_lookup_length  = lookup_from_record ? look_length : first_length;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_wait        <= '0;
      lookup_from_record <= 1'b0;
    end else begin
      if (tx_lookup_valid) begin
        lookup_wait <= 2'd3;
      end else if (lookup_wait != 2'd0) begin
        lookup_wait <= lookup_wait - 2'd1;
      end
      lookup_from_record <= lookup_pending + index_t'(push) != index_t'(tx_lookup_valid);
    end
  end

  // The record at the look pointer is read one cycle ahead, so that the
  // memory addresses see a register. A lookup moves the pointer, but the
  // next lookup is three cycles later, when the copy has caught up.
  assign look_bypass = push & (record_tail == record_look);

  always_ff @(posedge clk) begin
    look_channel <= look_bypass ? first_channel : record_channel[record_look];
    look_length  <= look_bypass ? first_length : record_length[record_look];
  end

  // ====================================================================
  // Lookup pipeline
  // ====================================================================

  // Stage 1: memory address
  logic                   address_valid;
  index_t                 address_index;
  logic [6:0]             address_channel;
  logic [LENGTH_BITS-1:0] address_length;
  logic                   address_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      address_valid <= 1'b0;
    end else begin
      address_valid <= tx_lookup_valid;
    end
  end

  pe_clock_gate u_gate_address (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (tx_lookup_valid),
    .scan_en   (scan_en),
    .gated_clk (address_clk)
  );

  always_ff @(posedge address_clk) begin
    address_index   <= record_look;
    address_channel <= tx_lookup_channel;
    address_length  <= tx_lookup_length;
  end

  // Stage 2: memory data, entry checks and policer parameters
  logic                   data_valid;
  index_t                 data_index;
  logic [6:0]             data_channel;
  logic [LENGTH_BITS-1:0] data_length;
  logic                   data_clk;
  logic                   data_bad_channel;
  logic                   data_bad_length;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_valid <= 1'b0;
    end else begin
      data_valid <= address_valid;
    end
  end

  pe_clock_gate u_gate_data (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (address_valid),
    .scan_en   (scan_en),
    .gated_clk (data_clk)
  );

  always_ff @(posedge data_clk) begin
    data_index   <= address_index;
    data_channel <= address_channel;
    data_length  <= address_length;
  end

  // Channels above the table size read a cleared entry, which is never
  // valid. A frame that is not policed gets PBS 0, which leaves the
  // policer state alone.
  assign data_bad_channel = (data_channel >= 7'(CHANNELS)) | ~tx_entry[0];
  assign data_bad_length  = data_length < LENGTH_BITS'(MIN_LENGTH);

  assign frame_cbs = tx_entry[55:48];
  assign frame_pbs = (data_bad_channel | data_bad_length) ? 8'd0 : tx_entry[63:56];
  assign frame_cir = tx_entry[75:64];
  assign frame_pir = tx_entry[87:76];

  // Stages 3 and 4: policer
  logic                   check_valid;
  index_t                 check_index;
  logic [6:0]             check_channel;
  logic [LENGTH_BITS-1:0] check_length;
  logic                   check_bad_channel;
  logic                   check_bad_length;
  logic [11:0]            check_vid;
  logic                   check_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_valid <= 1'b0;
    end else begin
      check_valid <= data_valid;
    end
  end

  pe_clock_gate u_gate_check (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (data_valid),
    .scan_en   (scan_en),
    .gated_clk (check_clk)
  );

  always_ff @(posedge check_clk) begin
    check_index       <= data_index;
    check_channel     <= data_channel;
    check_length      <= data_length;
    check_bad_channel <= data_bad_channel;
    check_bad_length  <= data_bad_length;
    check_vid         <= tx_entry[12:1];
  end

  logic                   color_valid;
  index_t                 color_index;
  logic [6:0]             color_channel;
  logic [LENGTH_BITS-1:0] color_length;
  logic                   color_bad_channel;
  logic                   color_bad_length;
  logic [11:0]            color_vid;
  logic                   color_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      color_valid <= 1'b0;
    end else begin
      color_valid <= check_valid;
    end
  end

  pe_clock_gate u_gate_color (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (check_valid),
    .scan_en   (scan_en),
    .gated_clk (color_clk)
  );

  always_ff @(posedge color_clk) begin
    color_index       <= check_index;
    color_channel     <= check_channel;
    color_length      <= check_length;
    color_bad_channel <= check_bad_channel;
    color_bad_length  <= check_bad_length;
    color_vid         <= check_vid;
  end

  // Decision, in the cycle of the policer result
  logic decide_red;

  assign decide       = color_valid;
  assign decide_index = color_index;
  assign decide_red   = ~color_bad_channel & ~color_bad_length & (result_color == RED);
  assign decide_send  = ~color_bad_channel & ~color_bad_length & ~decide_red;
  assign decide_dei   = result_color == YELLOW;
  assign decide_vid   = color_vid;

  // Stage 5: counters and error pulses
  logic                   count_clk;
  logic                   count_bad_channel;
  logic                   count_bad_length;
  logic                   count_decided;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_decided <= 1'b0;
    end else begin
      count_decided <= decide;
    end
  end

  pe_clock_gate u_gate_count (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (decide),
    .scan_en   (scan_en),
    .gated_clk (count_clk)
  );

  always_ff @(posedge count_clk) begin
    count_channel     <= color_channel;
    count_bytes       <= color_length;
    count_frame       <= decide_send;
    count_drop        <= decide_red;
    count_bad_channel <= color_bad_channel;
    count_bad_length  <= color_bad_length;
  end

  assign count_valid    = count_decided & ~count_bad_channel & ~count_bad_length;
  assign tx_bad_channel = count_decided & count_bad_channel;
  assign tx_length_drop = count_decided & ~count_bad_channel & count_bad_length;

  // ====================================================================
  // Output sequencing
  // ====================================================================

  typedef enum logic [1:0] {
    IDLE    = 2'd0,
    SEND    = 2'd1,
    DISCARD = 2'd2
  } state_t;

  state_t      state;
  state_t      state_next;
  logic [10:0] beat_index;
  logic [10:0] last_before;
  logic [3:0]  last_count;
  logic        last_beat;
  logic        extra_pending;
  logic [1:0]  extra_count;

  // The frame at the head is decided in the record, or in this cycle
  logic                   head_record_send;
  logic                   head_record_dei;
  logic [11:0]            head_record_vid;
  logic                   head_live;
  logic                   head_decided;
  logic                   head_send;
  logic [LENGTH_BITS-1:0] head_length;

  assign head_live       = decide & (decided_count == 5'd0);
  assign head_decided    = (decided_count != 5'd0) | head_live;
  assign head_send       = (decided_count != 5'd0) ? head_record_send : decide_send;
  assign tag_dei         = (decided_count != 5'd0) ? head_record_dei : decide_dei;
  assign tag_vid         = (decided_count != 5'd0) ? head_record_vid : decide_vid;

  // Head record, read through a one-hot select
  always_comb begin
    head_record_send = 1'b0;
    head_record_dei  = 1'b0;
    head_record_vid  = '0;
    head_length      = '0;
    for (int i = 0; i < RECORDS; i++) begin
      head_record_send |= record_send[i] & head_select[i];
      head_record_dei  |= record_dei[i] & head_select[i];
      head_record_vid  |= record_vid[i] & {12{head_select[i]}};
      head_length      |= record_length[i] & {LENGTH_BITS{head_select[i]}};
    end
  end

  assign start = (state == IDLE) & head_valid & head_decided & beat_space;

  // Bytes of the head beat: count less one, the tag and a fifth beat
  logic       head_short;
  logic       head_extra;
  logic [3:0] first_available;
  logic [3:0] normal_available;
  logic [3:0] extra_available;

  assign head_short       = head_last & (head_count <= 4'd11);
  assign head_extra       = head_last & (head_count >= 4'd12);
  assign first_available  = (head_last & (head_count < 4'd11)) ? head_count : 4'd15;
  assign normal_available = head_short ? head_count + 4'd4 : 4'd15;
  assign extra_available  = {2'b00, extra_count};

  logic       cut;
  logic [3:0] available;
  logic [3:0] cut_count;
  logic       cut_exact;

  assign cut       = last_beat;
  assign available = extra_pending ? extra_available : normal_available;
  assign cut_count = (available < last_count) ? available : last_count;
  assign cut_exact = available == last_count;

  logic frame_load;
  logic extra_next;
  logic abort_pulse;

  always_comb begin
    state_next  = state;
    head_pop    = 1'b0;
    beat_load   = 1'b0;
    beat_valid  = 1'b0;
    beat_kind   = KIND_NORMAL;
    beat_count  = 4'd15;
    beat_last   = 1'b0;
    beat_abort  = 1'b0;
    frame_load  = 1'b0;
    extra_next  = extra_pending;
    abort_pulse = 1'b0;

    case (state)
      IDLE: begin
        if (start) begin
          head_pop   = 1'b1;
          frame_load = 1'b1;
          beat_load  = 1'b1;
          beat_valid = head_send;
          beat_kind  = KIND_FIRST;
          beat_count = first_available;
          beat_last  = head_short;
          beat_abort = head_short;
          extra_next = head_send & head_extra;
          if (!head_send) begin
            state_next = head_last ? IDLE : DISCARD;
          end else if (!head_short) begin
            state_next = SEND;
          end
          abort_pulse = head_send & head_short;
        end
      end

      SEND: begin
        if (extra_pending) begin
          if (beat_space) begin
            beat_load   = 1'b1;
            beat_valid  = 1'b1;
            beat_kind   = KIND_EXTRA;
            beat_count  = cut ? cut_count : extra_available;
            beat_last   = 1'b1;
            beat_abort  = ~(cut & cut_exact);
            extra_next  = 1'b0;
            state_next  = IDLE;
            abort_pulse = beat_abort;
          end
        end else if (head_valid & beat_space) begin
          head_pop   = 1'b1;
          beat_load  = 1'b1;
          beat_valid = 1'b1;
          beat_kind  = KIND_NORMAL;
          extra_next = head_extra;
          if (cut) begin
            beat_count = cut_count;
            beat_last  = 1'b1;
            beat_abort = ~(head_short & cut_exact);
            extra_next = 1'b0;
            state_next = head_last ? IDLE : DISCARD;
          end else if (head_short) begin
            beat_count = normal_available;
            beat_last  = 1'b1;
            beat_abort = 1'b1;
            state_next = IDLE;
          end
          abort_pulse = beat_last & beat_abort;
        end
      end

      DISCARD: begin
        if (head_valid) begin
          head_pop = 1'b1;
          if (head_last) begin
            state_next = IDLE;
          end
        end
      end

      default: begin
        state_next = IDLE;
      end
    endcase
  end

  // Beat 0 is never the cut beat, because a sent frame has at least 14
  // declared bytes and so at least two MAC beats. The flag for the cut
  // beat is registered one beat ahead. Beat 1 is the cut beat for 13 to
  // 28 declared bytes, which is decoded from the length itself.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state         <= IDLE;
      extra_pending <= 1'b0;
      beat_index    <= '0;
      last_beat     <= 1'b0;
    end else begin
      state         <= state_next;
      extra_pending <= extra_next;
      if (frame_load) begin
        beat_index <= 11'd1;
        last_beat  <= (head_length >= LENGTH_BITS'(13)) & (head_length <= LENGTH_BITS'(28));
      end else if (beat_load) begin
        beat_index <= beat_index + 11'd1;
        last_beat  <= beat_index == last_before;
      end
    end
  end

  logic frame_clk;
  logic extra_clk;

  pe_clock_gate u_gate_frame (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (frame_load),
    .scan_en   (scan_en),
    .gated_clk (frame_clk)
  );

  // Index of the beat before the cut beat, for a frame that is sent
  always_ff @(posedge frame_clk) begin
    last_before <= 11'((head_length - LENGTH_BITS'(13)) >> 4);
    last_count  <= head_length[3:0] + 4'd3;
  end

  pe_clock_gate u_gate_extra (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (head_pop & head_extra),
    .scan_en   (scan_en),
    .gated_clk (extra_clk)
  );

  always_ff @(posedge extra_clk) begin
    extra_count <= head_count[1:0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tx_length_abort <= 1'b0;
    end else begin
      tx_length_abort <= abort_pulse;
    end
  end

endmodule
