// ----------------------------------------------------------------------
// pe_tag_strip.sv  S-tag removal and 4-byte realignment
// ----------------------------------------------------------------------

module pe_tag_strip
  import pe_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  input  logic                   beat_valid,
  input  logic                   beat_first,
  input  logic                   beat_last,
  input  logic                   beat_error,
  input  logic [DATA_BITS-1:0]   beat_data,
  input  logic [KEEP_BITS-1:0]   beat_keep,

  output logic                   stored_valid,
  output logic                   stored_first,
  output logic                   stored_last,
  output logic [DATA_BITS-1:0]   stored_data,
  output logic [3:0]             stored_bytes,
  output logic [LENGTH_BITS-1:0] stored_length,
  output logic                   stored_long,
  output logic                   stored_error
);

  // ====================================================================
  // Beat length
  // ====================================================================

  // tkeep holds contiguous ones from bit 0, so the highest one gives the
  // byte count less one.
  logic [3:0] beat_bytes;

  always_comb begin
    beat_bytes = '0;
    for (int i = 1; i < KEEP_BITS; i++) begin
      if (beat_keep[i]) begin
        beat_bytes = 4'(i);
      end
    end
  end

  // MAC length, held at 16,384 once a frame passes 16,383 bytes
  logic [14:0] mac_length;
  logic [14:0] length_base;
  logic [14:0] length_sum;
  logic [14:0] length_next;
  logic        long_next;

  assign length_base = beat_first ? 15'd0 : mac_length;
  assign length_sum  = length_base + 15'(beat_bytes) + 15'd1;
  assign length_next = length_base[14] ? length_base : length_sum;
  assign long_next   = length_next[14];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mac_length <= '0;
    end else if (beat_valid) begin
      mac_length <= length_next;
    end
  end

  // ====================================================================
  // Realignment
  // ====================================================================

  // Bytes 0 to 11 of the first beat, or bytes 4 to 15 of a later beat,
  // wait for the first four bytes of the next beat. A last beat of more
  // than four bytes leaves a remainder that is sent in the next cycle.
  logic                   out_valid;
  logic                   out_last;
  logic [3:0]             out_bytes;
  logic [LENGTH_BITS-1:0] out_length;
  logic                   out_long;
  logic                   out_error;
  logic [31:0]            out_top;
  logic [95:0]            holdover;
  logic                   started;
  logic                   flush;
  logic [3:0]             flush_bytes;
  logic [LENGTH_BITS-1:0] flush_length;
  logic                   flush_long;
  logic                   flush_error;
  logic                   short_last;
  logic                   remainder;
  logic                   holdover_load;
  logic                   holdover_clk;

  assign short_last    = beat_last & (beat_bytes < 4'd4);
  assign remainder     = beat_valid & beat_last & (beat_first | ~short_last);
  assign holdover_load = beat_valid & (beat_first | ~short_last);

  pe_clock_gate u_holdover_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (holdover_load),
    .scan_en   (scan_en),
    .gated_clk (holdover_clk)
  );

  always_ff @(posedge holdover_clk) begin
    if (beat_first) begin
      holdover <= beat_data[95:0];
    end else begin
      holdover <= beat_data[127:32];
    end
  end

  logic flush_clk;

  pe_clock_gate u_flush_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (remainder),
    .scan_en   (scan_en),
    .gated_clk (flush_clk)
  );

  // A first beat that is also last has no tag, so its remainder is only
  // sent to end the frame.
  always_ff @(posedge flush_clk) begin
    if (beat_first) begin
      flush_bytes <= (beat_bytes > 4'd11) ? 4'd11 : beat_bytes;
    end else begin
      flush_bytes <= beat_bytes - 4'd4;
    end
    flush_length <= LENGTH_BITS'(length_next - 15'd4);
    flush_long   <= long_next;
    flush_error  <= beat_error;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush   <= 1'b0;
      started <= 1'b0;
    end else begin
      flush <= remainder;
      if (beat_valid & beat_first) begin
        started <= 1'b0;
      end else if (out_valid) begin
        started <= 1'b1;
      end
    end
  end

  // ====================================================================
  // Stored beat
  // ====================================================================

  // The next frame's first beat may arrive in a remainder cycle, and it
  // produces no stored beat, so the two never meet.
  always_comb begin
    if (flush) begin
      out_valid  = 1'b1;
      out_last   = 1'b1;
      out_bytes  = flush_bytes;
      out_length = flush_length;
      out_long   = flush_long;
      out_error  = flush_error;
      out_top    = '0;
    end else begin
      out_valid  = beat_valid & ~beat_first;
      out_last   = beat_last & short_last;
      out_bytes  = short_last ? (beat_bytes + 4'd12) : 4'd15;
      out_length = LENGTH_BITS'(length_next - 15'd4);
      out_long   = long_next;
      out_error  = beat_error;
      out_top    = beat_data[31:0];
    end
  end

  logic stored_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stored_valid <= 1'b0;
    end else begin
      stored_valid <= out_valid;
    end
  end

  pe_clock_gate u_stored_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (out_valid),
    .scan_en   (scan_en),
    .gated_clk (stored_clk)
  );

  always_ff @(posedge stored_clk) begin
    stored_first  <= ~started;
    stored_last   <= out_last;
    stored_data   <= {out_top, holdover};
    stored_bytes  <= out_bytes;
    stored_length <= out_length;
    stored_long   <= out_long;
    stored_error  <= out_error;
  end

endmodule
