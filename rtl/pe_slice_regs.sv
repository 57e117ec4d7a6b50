// ----------------------------------------------------------------------
// pe_slice_regs.sv  Slice registers, holding registers and errors
// ----------------------------------------------------------------------

module pe_slice_regs
  import pe_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,

  // Configuration bus
  input  logic                       cfg_req_valid,
  input  logic                       cfg_req_we,
  input  logic [SLICE_ADDR_BITS-1:0] cfg_req_addr,
  input  logic [31:0]                cfg_req_wdata,
  output logic                       cfg_rsp_valid,
  output logic                       cfg_rsp_err,
  output logic [31:0]                cfg_rsp_rdata,

  // Readiness: table, transmit and receive policers, transmit and
  // receive counters
  input  logic [4:0]                 unit_clear_done,
  output logic                       slice_ready,

  // Error pulses and status
  input  logic                       tx_bad_channel,
  input  logic                       tx_length_drop,
  input  logic                       tx_length_abort,
  input  logic                       count_rx_no_tag,
  input  logic                       count_rx_unknown_svid,
  input  logic                       count_rx_mac_err,
  input  logic                       count_rx_no_cells,
  input  logic                       count_rx_overrun,
  input  logic [CELL_BITS:0]         free_cells,

  // Entry operations, one at a time
  output logic                       unit_req_write,
  output logic [6:0]                 unit_req_channel,
  output logic [127:0]               unit_req_data,

  output logic                       table_req_valid,
  input  logic                       table_req_ready,
  input  logic                       table_rsp_valid,
  input  logic [127:0]               table_rsp_data,

  output logic                       policer_tx_req_valid,
  input  logic                       policer_tx_req_ready,
  input  logic                       policer_tx_rsp_valid,
  input  logic [63:0]                policer_tx_rsp_data,

  output logic                       policer_rx_req_valid,
  input  logic                       policer_rx_req_ready,
  input  logic                       policer_rx_rsp_valid,
  input  logic [63:0]                policer_rx_rsp_data,

  output logic                       counters_tx_req_valid,
  input  logic                       counters_tx_req_ready,
  input  logic                       counters_tx_rsp_valid,
  input  logic [127:0]               counters_tx_rsp_data,

  output logic                       counters_rx_req_valid,
  input  logic                       counters_rx_req_ready,
  input  logic                       counters_rx_rsp_valid,
  input  logic [127:0]               counters_rx_rsp_data
);

  localparam logic [1:0] REGION_SLICE   = 2'd0;
  localparam logic [1:0] REGION_TABLE   = 2'd1;
  localparam logic [1:0] REGION_POLICER = 2'd2;

  // Entry units
  localparam int UNIT_TABLE       = 0;
  localparam int UNIT_POLICER_TX  = 1;
  localparam int UNIT_POLICER_RX  = 2;
  localparam int UNIT_COUNTERS_TX = 3;
  localparam int UNIT_COUNTERS_RX = 4;

  // Slice register indices
  localparam int ERROR_COUNTERS = 7;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_ready <= 1'b0;
    end else begin
      slice_ready <= &unit_clear_done;
    end
  end

  // ====================================================================
  // Error counters
  // ====================================================================

  // TX_LENGTH_ERR, TX_BAD_CHANNEL, RX_NO_TAG, RX_UNKNOWN_SVID,
  // RX_MAC_ERR, RX_NO_CELLS, RX_OVERRUN
  logic [31:0] error_count     [ERROR_COUNTERS];
  logic [1:0]  error_increment [ERROR_COUNTERS];

  assign error_increment[0] = 2'(tx_length_drop) + 2'(tx_length_abort);
  assign error_increment[1] = 2'(tx_bad_channel);
  assign error_increment[2] = 2'(count_rx_no_tag);
  assign error_increment[3] = 2'(count_rx_unknown_svid);
  assign error_increment[4] = 2'(count_rx_mac_err);
  assign error_increment[5] = 2'(count_rx_no_cells);
  assign error_increment[6] = 2'(count_rx_overrun);

  for (genvar i = 0; i < ERROR_COUNTERS; i++) begin : g_error
    logic        counter_clk;
    logic [31:0] counter_value;

    pe_clock_gate u_gate (
      .clk       (clk),
      .rst_n     (rst_n),
      .enable    (error_increment[i] != 2'd0),
      .scan_en   (scan_en),
      .gated_clk (counter_clk)
    );

    always_ff @(posedge counter_clk) begin
      if (!rst_n) begin
        counter_value <= '0;
      end else begin
        counter_value <= counter_value + 32'(error_increment[i]);
      end
    end

    assign error_count[i] = counter_value;
  end

  // ====================================================================
  // Request register
  // ====================================================================

  logic                       request_valid;
  logic                       request_we;
  logic [SLICE_ADDR_BITS-1:0] request_addr;
  logic [31:0]                request_wdata;
  logic                       request_clk;
  logic                       busy;
  logic                       unit_pending;

  assign busy = request_valid | unit_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= cfg_req_valid & ~busy;
    end
  end

  pe_clock_gate u_gate_request (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (cfg_req_valid & ~busy),
    .scan_en   (scan_en),
    .gated_clk (request_clk)
  );

  always_ff @(posedge request_clk) begin
    request_we    <= cfg_req_we;
    request_addr  <= cfg_req_addr;
    request_wdata <= cfg_req_wdata;
  end

  // ====================================================================
  // Decode
  // ====================================================================

  logic [1:0]  region;
  logic [6:0]  channel;
  logic [1:0]  word;
  logic        direction;
  logic        word_bad;
  logic        channel_bad;
  logic        slice_bad;
  logic        refused;
  logic        last_word;
  logic        entry_read;
  logic        entry_write;
  logic [4:0]  target;

  assign region    = request_addr[11:10];
  assign channel   = request_addr[9:3];
  assign word      = request_addr[1:0];
  assign direction = request_addr[2];

  always_comb begin
    word_bad    = 1'b0;
    channel_bad = (region != REGION_SLICE) & (channel >= 7'(CHANNELS));
    slice_bad   = (region == REGION_SLICE) & (request_we | (request_addr[9:0] > 10'(ERROR_COUNTERS)));
    last_word   = word == 2'd3;
    target      = '0;
    case (region)
      REGION_SLICE: begin
      end
      REGION_TABLE: begin
        word_bad                = request_addr[2];
        target[UNIT_TABLE]      = 1'b1;
      end
      REGION_POLICER: begin
        word_bad                = word[1];
        last_word               = word == 2'd1;
        target[UNIT_POLICER_TX] = ~direction;
        target[UNIT_POLICER_RX] = direction;
      end
      default: begin
        target[UNIT_COUNTERS_TX] = ~direction;
        target[UNIT_COUNTERS_RX] = direction;
      end
    endcase
  end

  assign refused     = ~slice_ready | slice_bad | channel_bad | word_bad;
  assign entry_read  = (region != REGION_SLICE) & ~request_we & (word == 2'd0);
  assign entry_write = (region != REGION_SLICE) & request_we & last_word;

  // ====================================================================
  // Holding registers
  // ====================================================================

  logic [127:0] read_hold;
  logic [31:0]  write_hold [3];
  logic         read_hold_clk;
  logic         hold_write;

  assign hold_write = request_valid & ~refused & request_we & ~last_word & (region != REGION_SLICE);

  for (genvar i = 0; i < 3; i++) begin : g_write_hold
    logic        word_clk;
    logic [31:0] word_value;

    pe_clock_gate u_gate (
      .clk       (clk),
      .rst_n     (rst_n),
      .enable    (hold_write & (word == 2'(i))),
      .scan_en   (scan_en),
      .gated_clk (word_clk)
    );

    always_ff @(posedge word_clk) begin
      word_value <= request_wdata;
    end

    assign write_hold[i] = word_value;
  end

  // ====================================================================
  // Entry operation
  // ====================================================================

  logic [4:0]   unit_target;
  logic         unit_accepted;
  logic         unit_start;
  logic [4:0]   unit_ready;
  logic [4:0]   unit_rsp;
  logic [4:0]   unit_request;
  logic         unit_done;
  logic [127:0] unit_rsp_data;

  assign unit_start = request_valid & ~refused & (entry_read | entry_write);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      unit_pending  <= 1'b0;
      unit_accepted <= 1'b0;
      unit_target   <= '0;
    end else if (unit_start) begin
      unit_pending  <= 1'b1;
      unit_accepted <= 1'b0;
      unit_target   <= target;
    end else if (unit_done) begin
      unit_pending <= 1'b0;
    end else if (|(unit_request & unit_ready)) begin
      unit_accepted <= 1'b1;
    end
  end

  assign unit_ready = {counters_rx_req_ready, counters_tx_req_ready, policer_rx_req_ready,
                       policer_tx_req_ready, table_req_ready};
  assign unit_rsp   = {counters_rx_rsp_valid, counters_tx_rsp_valid, policer_rx_rsp_valid,
                       policer_tx_rsp_valid, table_rsp_valid};

  assign unit_request          = (unit_pending & ~unit_accepted) ? unit_target : 5'd0;
  assign table_req_valid       = unit_request[UNIT_TABLE];
  assign policer_tx_req_valid  = unit_request[UNIT_POLICER_TX];
  assign policer_rx_req_valid  = unit_request[UNIT_POLICER_RX];
  assign counters_tx_req_valid = unit_request[UNIT_COUNTERS_TX];
  assign counters_rx_req_valid = unit_request[UNIT_COUNTERS_RX];
  assign unit_done             = unit_pending & unit_accepted & |(unit_rsp & unit_target);

  always_comb begin
    case (1'b1)
      unit_target[UNIT_POLICER_TX]:  unit_rsp_data = {64'd0, policer_tx_rsp_data};
      unit_target[UNIT_POLICER_RX]:  unit_rsp_data = {64'd0, policer_rx_rsp_data};
      unit_target[UNIT_COUNTERS_TX]: unit_rsp_data = counters_tx_rsp_data;
      unit_target[UNIT_COUNTERS_RX]: unit_rsp_data = counters_rx_rsp_data;
      default:                       unit_rsp_data = table_rsp_data;
    endcase
  end

  // The whole entry is written from the holding register and this word.
  assign unit_req_write   = request_we;
  assign unit_req_channel = channel;
  assign unit_req_data    = (region == REGION_POLICER) ? {64'd0, request_wdata, write_hold[0]}
                                                       : {request_wdata, write_hold[2], write_hold[1], write_hold[0]};

  pe_clock_gate u_gate_read_hold (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (unit_done & ~request_we),
    .scan_en   (scan_en),
    .gated_clk (read_hold_clk)
  );

  always_ff @(posedge read_hold_clk) begin
    read_hold <= unit_rsp_data;
  end

  // ====================================================================
  // Response
  // ====================================================================

  logic [31:0] slice_data;
  logic [31:0] status;
  logic [31:0] immediate_data;

  assign status = {6'd0, free_cells, 8'(CHANNELS), 7'd0, slice_ready};

  always_comb begin
    slice_data = status;
    for (int i = 0; i < ERROR_COUNTERS; i++) begin
      if (request_addr[2:0] == 3'(i + 1)) begin
        slice_data = error_count[i];
      end
    end
  end

  always_comb begin
    immediate_data = '0;
    if (!request_we) begin
      if (region == REGION_SLICE) begin
        immediate_data = slice_data;
      end else begin
        immediate_data = read_hold[32*word +: 32];
      end
    end
  end

  logic immediate_done;

  assign immediate_done = request_valid & (refused | ~(entry_read | entry_write));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_rsp_valid <= 1'b0;
      cfg_rsp_err   <= 1'b0;
      cfg_rsp_rdata <= '0;
    end else begin
      cfg_rsp_valid <= immediate_done | unit_done;
      cfg_rsp_err   <= immediate_done & refused;
      if (immediate_done) begin
        cfg_rsp_rdata <= refused ? 32'd0 : immediate_data;
      end else if (unit_done & ~request_we) begin
        cfg_rsp_rdata <= unit_rsp_data[31:0];
      end else begin
        cfg_rsp_rdata <= '0;
      end
    end
  end

endmodule
