// ----------------------------------------------------------------------
// pe_tx_input.sv  Transmit input FIFO with stop headroom
// ----------------------------------------------------------------------

module pe_tx_input
  import pe_pkg::*;
#(
  // Stop thresholds and the beats that may still arrive once stop rises
  parameter int STOP_BEATS  = 17,
  parameter int STOP_FRAMES = 6,
  parameter int LATE_BEATS  = 13
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,
  input  logic                         slice_ready,

  // Crossbar side
  input  logic [DATA_BITS-1:0]         xbar_tx_tdata,
  input  logic [KEEP_BITS-1:0]         xbar_tx_tkeep,
  input  logic                         xbar_tx_tlast,
  input  logic [XBAR_TX_USER_BITS-1:0] xbar_tx_tuser,
  input  logic                         xbar_tx_tvalid,
  output logic                         xbar_tx_stop,

  // First beat of a frame, in the cycle after it arrives
  output logic                         first_valid,
  output logic [6:0]                   first_channel,
  output logic [LENGTH_BITS-1:0]       first_length,

  // Head of the FIFO
  output logic                         head_valid,
  output logic [DATA_BITS-1:0]         head_data,
  output logic                         head_last,
  output logic [3:0]                   head_count,
  input  logic                         head_pop,

  // Frames recorded downstream and not yet started
  input  logic [4:0]                   frame_count
);

  // The head register and the ring hold every beat that can be in the
  // slice once stop has risen.
  localparam int RING_DEPTH = STOP_BEATS + LATE_BEATS - 1;
  localparam int ENTRY_BITS = DATA_BITS + 5;

  typedef logic [ENTRY_BITS-1:0] entry_t;

  // ====================================================================
  // Input register
  // ====================================================================

  logic                         input_valid;
  logic                         input_first;
  logic [DATA_BITS-1:0]         input_data;
  logic [3:0]                   input_count;
  logic                         input_last;
  logic [XBAR_TX_USER_BITS-1:0] input_user;
  logic                         in_frame;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
      input_first <= 1'b0;
      in_frame    <= 1'b0;
    end else begin
      input_valid <= xbar_tx_tvalid;
      input_first <= xbar_tx_tvalid & ~in_frame;
      if (xbar_tx_tvalid) begin
        in_frame <= ~xbar_tx_tlast;
      end
    end
  end

  // Byte count less one of a last beat, decoded before the register.
  // Kept bytes are contiguous from byte 0, so the count comes from the
  // edges of the keep field.
  logic [KEEP_BITS-1:0] keep;
  logic [3:0]           keep_count;

  assign keep          = xbar_tx_tkeep;
  assign keep_count[3] = keep[8];
  assign keep_count[2] = (keep[4] & ~keep[8]) | keep[12];
  assign keep_count[1] = (keep[2] & ~keep[4]) | (keep[6] & ~keep[8]) | (keep[10] & ~keep[12]) | keep[14];
  assign keep_count[0] = (keep[1] & ~keep[2]) | (keep[3] & ~keep[4]) | (keep[5] & ~keep[6]) |
                         (keep[7] & ~keep[8]) | (keep[9] & ~keep[10]) | (keep[11] & ~keep[12]) |
                         (keep[13] & ~keep[14]) | keep[15];

  always_ff @(posedge clk) begin
    input_data  <= xbar_tx_tdata;
    input_count <= xbar_tx_tlast ? keep_count : 4'd15;
    input_last  <= xbar_tx_tlast;
    input_user  <= xbar_tx_tuser;
  end

  assign first_valid   = input_valid & input_first;
  assign first_channel = input_user[20:14];
  assign first_length  = input_user[13:0];

  entry_t input_entry;

  assign input_entry = {input_last, input_count, input_data};

  // ====================================================================
  // Ring and head register
  // ====================================================================

  logic [RING_DEPTH-1:0] write_select;
  logic [RING_DEPTH-1:0] read_select;
  logic [4:0]            ring_count;
  logic       ring_empty;
  logic       ring_single;
  logic       head_free;
  logic       head_from_ring;
  logic       head_from_input;
  logic       ring_write;

  assign ring_single     = ring_count == 5'd1;
  assign head_free       = ~head_valid | head_pop;
  assign head_from_ring  = head_free & ~ring_empty;
  assign head_from_input = head_free & ring_empty & input_valid;
  assign ring_write      = input_valid & ~head_from_input;

  // Pointers are one-hot, so that the entry gates and the read select
  // need no decoder.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_select <= RING_DEPTH'(1);
      read_select  <= RING_DEPTH'(1);
      ring_count   <= '0;
      ring_empty   <= 1'b1;
    end else begin
      ring_empty <= ~ring_write & (ring_empty | (ring_single & head_from_ring));
      if (ring_write) begin
        write_select <= {write_select[RING_DEPTH-2:0], write_select[RING_DEPTH-1]};
      end
      if (head_from_ring) begin
        read_select <= {read_select[RING_DEPTH-2:0], read_select[RING_DEPTH-1]};
      end
      ring_count <= ring_count + 5'(ring_write) - 5'(head_from_ring);
    end
  end

  // One clock gate per entry
  entry_t ring [RING_DEPTH];

  for (genvar i = 0; i < RING_DEPTH; i++) begin : g_ring
    logic   entry_clk;
    entry_t entry_value;

    pe_clock_gate u_gate (
      .clk       (clk),
      .rst_n     (rst_n),
      .enable    (ring_write & write_select[i]),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_value <= input_entry;
    end

    assign ring[i] = entry_value;
  end

  entry_t head_entry;
  entry_t ring_head;
  logic   head_clk;

  always_comb begin
    ring_head = '0;
    for (int i = 0; i < RING_DEPTH; i++) begin
      ring_head |= ring[i] & {ENTRY_BITS{read_select[i]}};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
    end else begin
      head_valid <= head_from_ring | head_from_input | (head_valid & ~head_pop);
    end
  end

  pe_clock_gate u_gate_head (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (head_from_ring | head_from_input),
    .scan_en   (scan_en),
    .gated_clk (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_entry <= head_from_ring ? ring_head : input_entry;
  end

  assign head_data  = head_entry[DATA_BITS-1:0];
  assign head_count = head_entry[DATA_BITS+3:DATA_BITS];
  assign head_last  = head_entry[DATA_BITS+4];

  // ====================================================================
  // Stop
  // ====================================================================

  // Registered from registered counts. The beat that arrives in the
  // edge that raises stop is counted in LATE_BEATS.
  logic [5:0] beats_held;
  logic [5:0] frames_held;

  assign beats_held  = 6'(ring_count) + 6'(input_valid) + 6'(head_valid);
  assign frames_held = 6'(frame_count) + 6'(first_valid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      xbar_tx_stop <= 1'b1;
    end else begin
      xbar_tx_stop <= ~slice_ready | (beats_held >= 6'(STOP_BEATS)) | (frames_held >= 6'(STOP_FRAMES));
    end
  end

endmodule
