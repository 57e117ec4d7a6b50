// ----------------------------------------------------------------------
// pe_tag_insert.sv  S-tag insertion and MAC output register
// ----------------------------------------------------------------------

module pe_tag_insert
  import pe_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // Head beat of the input FIFO
  input  logic [DATA_BITS-1:0] head_data,
  input  logic                 head_pop,

  // Beat control
  input  logic                 beat_load,
  input  logic                 beat_valid,
  input  logic [1:0]           beat_kind,
  input  logic [3:0]           beat_count,
  input  logic                 beat_last,
  input  logic                 beat_abort,
  input  logic [11:0]          tag_vid,
  input  logic                 tag_dei,
  output logic                 beat_space,

  // MAC transmit
  output logic [DATA_BITS-1:0] mac_tx_tdata,
  output logic [KEEP_BITS-1:0] mac_tx_tkeep,
  output logic                 mac_tx_tlast,
  output logic                 mac_tx_tuser,
  output logic                 mac_tx_tvalid,
  input  logic                 mac_tx_tready
);

  localparam logic [1:0] KIND_FIRST  = 2'd0;
  localparam logic [1:0] KIND_NORMAL = 2'd1;

  typedef struct packed {
    logic [DATA_BITS-1:0] data;
    logic [KEEP_BITS-1:0] keep;
    logic                 last;
    logic                 aborted;
  } beat_t;

  // ====================================================================
  // Realignment
  // ====================================================================

  // Bytes 12 to 15 of each host beat move to the next MAC beat.
  logic [31:0] carry;
  logic        carry_clk;

  pe_clock_gate u_gate_carry (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (head_pop),
    .scan_en   (scan_en),
    .gated_clk (carry_clk)
  );

  always_ff @(posedge carry_clk) begin
    carry <= head_data[127:96];
  end

  // Tag: TPID, then PCP 0, DEI and VID
  logic [31:0] tag;

  assign tag = {tag_vid[7:0], 3'b000, tag_dei, tag_vid[11:8], S_TAG_TPID[7:0], S_TAG_TPID[15:8]};

  beat_t new_beat;

  always_comb begin
    case (beat_kind)
      KIND_FIRST:  new_beat.data = {tag, head_data[95:0]};
      KIND_NORMAL: new_beat.data = {head_data[95:0], carry};
      default:     new_beat.data = {96'd0, carry};
    endcase
    for (int i = 0; i < KEEP_BITS; i++) begin
      new_beat.keep[i] = 4'(i) <= beat_count;
    end
    new_beat.last  = beat_last;
    new_beat.aborted = beat_abort;
  end

  // ====================================================================
  // Output register and skid register
  // ====================================================================

  // The skid register takes the beat produced in a cycle where the MAC
  // stalls, so mac_tx_tready only reaches the clock gate enables.
  beat_t skid_beat;
  logic  skid_valid;
  logic  output_free;
  logic  push;
  logic  output_load;
  logic  skid_load;
  logic  output_clk;
  logic  skid_clk;

  // The gate enables use beat_load, which is known early. beat_valid
  // comes from the policer color and reaches only the valid flops.
  assign push        = beat_load & beat_valid;
  assign output_free = ~mac_tx_tvalid | mac_tx_tready;
  assign output_load = output_free & (skid_valid | beat_load);
  assign skid_load   = beat_load & ~output_free;
  assign beat_space  = ~skid_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mac_tx_tvalid <= 1'b0;
      skid_valid    <= 1'b0;
    end else begin
      mac_tx_tvalid <= ~output_free | skid_valid | push;
      skid_valid    <= ~output_free & (skid_valid | push);
    end
  end

  pe_clock_gate u_gate_output (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (output_load),
    .scan_en   (scan_en),
    .gated_clk (output_clk)
  );

  beat_t next_beat;

  assign next_beat = skid_valid ? skid_beat : new_beat;

  // Control fields are reset so that no MAC output is unknown.
  logic [DATA_BITS-1:0] output_data;
  logic [KEEP_BITS-1:0] output_keep;
  logic                 output_last;
  logic                 output_abort;

  always_ff @(posedge output_clk) begin
    output_data <= next_beat.data;
  end

  always_ff @(posedge output_clk) begin
    if (!rst_n) begin
      output_keep  <= '0;
      output_last  <= 1'b0;
      output_abort <= 1'b0;
    end else begin
      output_keep  <= next_beat.keep;
      output_last  <= next_beat.last;
      output_abort <= next_beat.aborted;
    end
  end

  pe_clock_gate u_gate_skid (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (skid_load),
    .scan_en   (scan_en),
    .gated_clk (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_beat <= new_beat;
  end

  assign mac_tx_tdata = output_data;
  assign mac_tx_tkeep = output_keep;
  assign mac_tx_tlast = output_last;
  assign mac_tx_tuser = output_abort;

endmodule
