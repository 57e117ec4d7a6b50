// ----------------------------------------------------------------------
// pe_slice.sv  Port extender slice for one MAC port
// ----------------------------------------------------------------------

module pe_slice
  import pe_pkg::*;
(
  // Clock, reset and test
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,
  input  logic                         test_mode,
  input  logic [SLICE_SCAN_CHAINS-1:0] scan_in,
  output logic [SLICE_SCAN_CHAINS-1:0] scan_out,

  // MAC transmit
  output logic [DATA_BITS-1:0]         mac_tx_tdata,
  output logic [KEEP_BITS-1:0]         mac_tx_tkeep,
  output logic                         mac_tx_tlast,
  output logic                         mac_tx_tuser,
  output logic                         mac_tx_tvalid,
  input  logic                         mac_tx_tready,

  // MAC receive
  input  logic [DATA_BITS-1:0]         mac_rx_tdata,
  input  logic [KEEP_BITS-1:0]         mac_rx_tkeep,
  input  logic                         mac_rx_tlast,
  input  logic                         mac_rx_tuser,
  input  logic                         mac_rx_tvalid,
  output logic                         mac_rx_tready,

  // Crossbar transmit side
  input  logic [DATA_BITS-1:0]         xbar_tx_tdata,
  input  logic [KEEP_BITS-1:0]         xbar_tx_tkeep,
  input  logic                         xbar_tx_tlast,
  input  logic [XBAR_TX_USER_BITS-1:0] xbar_tx_tuser,
  input  logic                         xbar_tx_tvalid,
  output logic                         xbar_tx_stop,

  // Crossbar receive side
  output logic [DATA_BITS-1:0]         xbar_rx_tdata,
  output logic [KEEP_BITS-1:0]         xbar_rx_tkeep,
  output logic                         xbar_rx_tlast,
  output logic [XBAR_RX_USER_BITS-1:0] xbar_rx_tuser,
  output logic [2:0]                   xbar_rx_tdest,
  output logic                         xbar_rx_tvalid,
  output logic [STREAMS-1:0]           xbar_rx_req,
  output logic [STREAMS-1:0]           xbar_rx_release,
  input  logic [STREAMS-1:0]           xbar_rx_grant,
  input  logic [STREAMS-1:0]           xbar_rx_yield,
  input  logic [STREAMS-1:0]           xbar_rx_credit,

  // Configuration bus
  input  logic                         cfg_req_valid,
  input  logic                         cfg_req_we,
  input  logic [SLICE_ADDR_BITS-1:0]   cfg_req_addr,
  input  logic [31:0]                  cfg_req_wdata,
  output logic                         cfg_rsp_valid,
  output logic                         cfg_rsp_err,
  output logic [31:0]                  cfg_rsp_rdata,
  output logic                         cfg_ready
);

  // Chains are stitched in layout. test_mode has no use inside the slice,
  // whose reset comes synchronous from the top.
  assign scan_out = '0;

  // ====================================================================
  // Reset
  // ====================================================================

  // The top's reset is taken into one register a group of units here,
  // because it fans out to some 18,000 flops and needs a whole cycle.
  logic [3:0] reset_n;

  always_ff @(posedge clk) begin
    reset_n <= {4{rst_n}};
  end

  // ====================================================================
  // Nets
  // ====================================================================

  // Input FIFO to transmit control and tag insert
  logic                   first_valid;
  logic [6:0]             first_channel;
  logic [LENGTH_BITS-1:0] first_length;
  logic                   head_valid;
  logic [DATA_BITS-1:0]   head_data;
  logic                   head_last;
  logic [3:0]             head_count;
  logic                   head_pop;
  logic [4:0]             frame_count;

  // Lookup
  logic                   tx_lookup_valid;
  logic [6:0]             tx_lookup_channel;
  logic [LENGTH_BITS-1:0] tx_lookup_length;
  logic [127:0]           tx_entry;
  logic [11:0]            tx_police_cir;
  logic [11:0]            tx_police_pir;
  logic [7:0]             tx_police_cbs;
  logic [7:0]             tx_police_pbs;
  logic                   tx_police_result_valid;
  logic [1:0]             tx_police_result_color;

  // Transmit counters and errors
  logic                   tx_count_valid;
  logic [6:0]             tx_count_channel;
  logic                   tx_count_frame;
  logic [LENGTH_BITS-1:0] tx_count_bytes;
  logic                   tx_count_drop;
  logic                   tx_bad_channel;
  logic                   tx_length_drop;
  logic                   tx_length_abort;

  // Tag insert
  logic                   beat_load;
  logic                   beat_valid;
  logic [1:0]             beat_kind;
  logic [3:0]             beat_count;
  logic                   beat_last;
  logic                   beat_abort;
  logic [11:0]            tag_vid;
  logic                   tag_dei;
  logic                   beat_space;

  // Register operations
  logic                   unit_req_write;
  logic [6:0]             unit_req_channel;
  logic [127:0]           unit_req_data;
  logic                   table_req_valid;
  logic                   table_req_ready;
  logic                   table_rsp_valid;
  logic [127:0]           table_rsp_data;
  logic                   policer_tx_req_valid;
  logic                   policer_tx_req_ready;
  logic                   policer_tx_rsp_valid;
  logic [63:0]            policer_tx_rsp_data;
  logic                   policer_rx_req_valid;
  logic                   policer_rx_req_ready;
  logic                   policer_rx_rsp_valid;
  logic [63:0]            policer_rx_rsp_data;
  logic                   counters_tx_req_valid;
  logic                   counters_tx_req_ready;
  logic                   counters_tx_rsp_valid;
  logic [127:0]           counters_tx_rsp_data;
  logic                   counters_rx_req_valid;
  logic                   counters_rx_req_ready;
  logic                   counters_rx_rsp_valid;
  logic [127:0]           counters_rx_rsp_data;

  // Memory clear
  logic                   table_clear_done;
  logic                   policer_tx_clear_done;
  logic                   policer_rx_clear_done;
  logic                   counters_tx_clear_done;
  logic                   counters_rx_clear_done;

  assign cfg_ready = slice_ready;

  // ====================================================================
  // Transmit path
  // ====================================================================

  pe_tx_input u_tx_input (
    .clk            (clk),
    .rst_n          (reset_n[0]),
    .scan_en        (scan_en),
    .slice_ready    (slice_ready),
    .xbar_tx_tdata  (xbar_tx_tdata),
    .xbar_tx_tkeep  (xbar_tx_tkeep),
    .xbar_tx_tlast  (xbar_tx_tlast),
    .xbar_tx_tuser  (xbar_tx_tuser),
    .xbar_tx_tvalid (xbar_tx_tvalid),
    .xbar_tx_stop   (xbar_tx_stop),
    .first_valid    (first_valid),
    .first_channel  (first_channel),
    .first_length   (first_length),
    .head_valid     (head_valid),
    .head_data      (head_data),
    .head_last      (head_last),
    .head_count     (head_count),
    .head_pop       (head_pop),
    .frame_count    (frame_count)
  );

  pe_tx_ctrl u_tx_ctrl (
    .clk               (clk),
    .rst_n             (reset_n[0]),
    .scan_en           (scan_en),
    .slice_ready       (slice_ready),
    .first_valid       (first_valid),
    .first_channel     (first_channel),
    .first_length      (first_length),
    .head_valid        (head_valid),
    .head_last         (head_last),
    .head_count        (head_count),
    .head_pop          (head_pop),
    .frame_count       (frame_count),
    .tx_lookup_valid   (tx_lookup_valid),
    .tx_lookup_channel (tx_lookup_channel),
    .tx_lookup_length  (tx_lookup_length),
    .tx_entry          (tx_entry),
    .frame_cir         (tx_police_cir),
    .frame_pir         (tx_police_pir),
    .frame_cbs         (tx_police_cbs),
    .frame_pbs         (tx_police_pbs),
    .result_valid      (tx_police_result_valid),
    .result_color      (tx_police_result_color),
    .count_valid       (tx_count_valid),
    .count_channel     (tx_count_channel),
    .count_frame       (tx_count_frame),
    .count_bytes       (tx_count_bytes),
    .count_drop        (tx_count_drop),
    .tx_bad_channel    (tx_bad_channel),
    .tx_length_drop    (tx_length_drop),
    .tx_length_abort   (tx_length_abort),
    .beat_load         (beat_load),
    .beat_valid        (beat_valid),
    .beat_kind         (beat_kind),
    .beat_count        (beat_count),
    .beat_last         (beat_last),
    .beat_abort        (beat_abort),
    .tag_vid           (tag_vid),
    .tag_dei           (tag_dei),
    .beat_space        (beat_space)
  );

  pe_tag_insert u_tag_insert (
    .clk           (clk),
    .rst_n         (reset_n[0]),
    .scan_en       (scan_en),
    .head_data     (head_data),
    .head_pop      (head_pop),
    .beat_load     (beat_load),
    .beat_valid    (beat_valid),
    .beat_kind     (beat_kind),
    .beat_count    (beat_count),
    .beat_last     (beat_last),
    .beat_abort    (beat_abort),
    .tag_vid       (tag_vid),
    .tag_dei       (tag_dei),
    .beat_space    (beat_space),
    .mac_tx_tdata  (mac_tx_tdata),
    .mac_tx_tkeep  (mac_tx_tkeep),
    .mac_tx_tlast  (mac_tx_tlast),
    .mac_tx_tuser  (mac_tx_tuser),
    .mac_tx_tvalid (mac_tx_tvalid),
    .mac_tx_tready (mac_tx_tready)
  );

  // ====================================================================
  // Shared units
  // ====================================================================

  pe_chan_table u_chan_table (
    .clk                (clk),
    .rst_n              (reset_n[1]),
    .scan_en            (scan_en),
    .tx_lookup_valid    (tx_lookup_valid),
    .tx_lookup_channel  (tx_lookup_channel),
    .tx_entry           (tx_entry),
    .rx_lookup_valid    (rx_lookup_valid),
    .rx_lookup_channel  (rx_lookup_channel),
    .rx_lookup_ready    (rx_lookup_ready),
    .rx_entry_valid     (rx_entry_valid),
    .rx_entry           (rx_entry),
    .svid_write         (svid_write),
    .svid_write_channel (svid_write_channel),
    .svid_write_valid   (svid_write_valid),
    .svid_write_vid     (svid_write_vid),
    .reg_req_valid      (table_req_valid),
    .reg_req_write      (unit_req_write),
    .reg_req_channel    (unit_req_channel),
    .reg_req_data       (unit_req_data),
    .reg_req_ready      (table_req_ready),
    .reg_rsp_valid      (table_rsp_valid),
    .reg_rsp_data       (table_rsp_data),
    .clear_done         (table_clear_done)
  );

  pe_policer u_policer_tx (
    .clk             (clk),
    .rst_n           (reset_n[1]),
    .scan_en         (scan_en),
    .frame_valid     (tx_lookup_valid),
    .frame_channel   (tx_lookup_channel),
    .frame_length    (tx_lookup_length),
    .frame_cir       (tx_police_cir),
    .frame_pir       (tx_police_pir),
    .frame_cbs       (tx_police_cbs),
    .frame_pbs       (tx_police_pbs),
    .result_valid    (tx_police_result_valid),
    .result_color    (tx_police_result_color),
    .reg_req_valid   (policer_tx_req_valid),
    .reg_req_write   (unit_req_write),
    .reg_req_channel (unit_req_channel),
    .reg_req_data    (unit_req_data[63:0]),
    .reg_req_ready   (policer_tx_req_ready),
    .reg_rsp_valid   (policer_tx_rsp_valid),
    .reg_rsp_data    (policer_tx_rsp_data),
    .clear_done      (policer_tx_clear_done)
  );

  pe_policer u_policer_rx (
    .clk             (clk),
    .rst_n           (reset_n[1]),
    .scan_en         (scan_en),
    .frame_valid     (rx_police_valid),
    .frame_channel   (rx_police_channel),
    .frame_length    (rx_police_length),
    .frame_cir       (rx_police_cir),
    .frame_pir       (rx_police_pir),
    .frame_cbs       (rx_police_cbs),
    .frame_pbs       (rx_police_pbs),
    .result_valid    (rx_police_result_valid),
    .result_color    (rx_police_result_color),
    .reg_req_valid   (policer_rx_req_valid),
    .reg_req_write   (unit_req_write),
    .reg_req_channel (unit_req_channel),
    .reg_req_data    (unit_req_data[63:0]),
    .reg_req_ready   (policer_rx_req_ready),
    .reg_rsp_valid   (policer_rx_rsp_valid),
    .reg_rsp_data    (policer_rx_rsp_data),
    .clear_done      (policer_rx_clear_done)
  );

  // Transmit bytes include the inserted S-tag.
  pe_counters #(
    .EXTRA_BYTES (4)
  ) u_counters_tx (
    .clk             (clk),
    .rst_n           (reset_n[1]),
    .scan_en         (scan_en),
    .count_valid     (tx_count_valid),
    .count_channel   (tx_count_channel),
    .count_frame     (tx_count_frame),
    .count_bytes     (tx_count_bytes),
    .count_drop      (tx_count_drop),
    .reg_req_valid   (counters_tx_req_valid),
    .reg_req_write   (unit_req_write),
    .reg_req_channel (unit_req_channel),
    .reg_req_data    (unit_req_data),
    .reg_req_ready   (counters_tx_req_ready),
    .reg_rsp_valid   (counters_tx_rsp_valid),
    .reg_rsp_data    (counters_tx_rsp_data),
    .clear_done      (counters_tx_clear_done)
  );

  pe_counters u_counters_rx (
    .clk             (clk),
    .rst_n           (reset_n[1]),
    .scan_en         (scan_en),
    .count_valid     (rx_count_valid),
    .count_channel   (rx_count_channel),
    .count_frame     (rx_count_frame),
    .count_bytes     (rx_count_bytes),
    .count_drop      (rx_count_drop),
    .reg_req_valid   (counters_rx_req_valid),
    .reg_req_write   (unit_req_write),
    .reg_req_channel (unit_req_channel),
    .reg_req_data    (unit_req_data),
    .reg_req_ready   (counters_rx_req_ready),
    .reg_rsp_valid   (counters_rx_rsp_valid),
    .reg_rsp_data    (counters_rx_rsp_data),
    .clear_done      (counters_rx_clear_done)
  );

  pe_slice_regs u_slice_regs (
    .clk                   (clk),
    .rst_n                 (reset_n[1]),
    .scan_en               (scan_en),
    .cfg_req_valid         (cfg_req_valid),
    .cfg_req_we            (cfg_req_we),
    .cfg_req_addr          (cfg_req_addr),
    .cfg_req_wdata         (cfg_req_wdata),
    .cfg_rsp_valid         (cfg_rsp_valid),
    .cfg_rsp_err           (cfg_rsp_err),
    .cfg_rsp_rdata         (cfg_rsp_rdata),
    .unit_clear_done       ({counters_rx_clear_done, counters_tx_clear_done, policer_rx_clear_done,
                             policer_tx_clear_done, table_clear_done}),
    .slice_ready           (slice_ready),
    .tx_bad_channel        (tx_bad_channel),
    .tx_length_drop        (tx_length_drop),
    .tx_length_abort       (tx_length_abort),
    .count_rx_no_tag       (count_rx_no_tag),
    .count_rx_unknown_svid (count_rx_unknown_svid),
    .count_rx_mac_err      (count_rx_mac_err),
    .count_rx_no_cells     (count_rx_no_cells),
    .count_rx_overrun      (count_rx_overrun),
    .free_cells            (free_cells),
    .unit_req_write        (unit_req_write),
    .unit_req_channel      (unit_req_channel),
    .unit_req_data         (unit_req_data),
    .table_req_valid       (table_req_valid),
    .table_req_ready       (table_req_ready),
    .table_rsp_valid       (table_rsp_valid),
    .table_rsp_data        (table_rsp_data),
    .policer_tx_req_valid  (policer_tx_req_valid),
    .policer_tx_req_ready  (policer_tx_req_ready),
    .policer_tx_rsp_valid  (policer_tx_rsp_valid),
    .policer_tx_rsp_data   (policer_tx_rsp_data),
    .policer_rx_req_valid  (policer_rx_req_valid),
    .policer_rx_req_ready  (policer_rx_req_ready),
    .policer_rx_rsp_valid  (policer_rx_rsp_valid),
    .policer_rx_rsp_data   (policer_rx_rsp_data),
    .counters_tx_req_valid (counters_tx_req_valid),
    .counters_tx_req_ready (counters_tx_req_ready),
    .counters_tx_rsp_valid (counters_tx_rsp_valid),
    .counters_tx_rsp_data  (counters_tx_rsp_data),
    .counters_rx_req_valid (counters_rx_req_valid),
    .counters_rx_req_ready (counters_rx_req_ready),
    .counters_rx_rsp_valid (counters_rx_rsp_valid),
    .counters_rx_rsp_data  (counters_rx_rsp_data)
  );


  // Receive parser
  logic                         rx_beat_valid;
  logic                         rx_beat_first;
  logic                         rx_beat_last;
  logic                         rx_beat_error;
  logic [DATA_BITS-1:0]         rx_beat_data;
  logic [KEEP_BITS-1:0]         rx_beat_keep;
  logic                         header_tpid_ok;
  logic                         header_hit;
  logic [CHANNEL_BITS-1:0]      header_channel;
  logic                         header_group;
  logic [11:0]                  header_vid;

  // Tag strip
  logic                         stored_valid;
  logic                         stored_first;
  logic                         stored_last;
  logic [DATA_BITS-1:0]         stored_data;
  logic [3:0]                   stored_bytes;
  logic [LENGTH_BITS-1:0]       stored_length;
  logic                         stored_long;
  logic                         stored_error;

  // Buffer writes
  logic                         write_valid;
  logic                         write_store;
  logic                         write_first;
  logic                         write_last;
  logic [2:0]                   write_slot;
  logic [3:0]                   write_bytes;
  logic                         cell_write_valid;
  logic [CELL_BITS-1:0]         cell_write_cell;
  logic [1:0]                   cell_write_beat;
  logic                         frame_done;
  logic [2:0]                   frame_done_slot;
  logic [CELL_BITS-1:0]         frame_done_cells;
  logic                         frame_done_no_cells;

  // Commit or drop
  logic [CHANNEL_BITS-1:0]      query_channel;
  logic [9:0]                   query_cells;
  logic                         commit_valid;
  logic                         drop_valid;
  logic [2:0]                   decide_slot;
  logic [CHANNEL_BITS-1:0]      commit_channel;
  logic                         commit_group;
  logic [FUNCTION_BITS-1:0]     commit_function;
  logic                         commit_yellow;
  logic [2:0]                   commit_stream;
  logic [CHANNEL_BITS:0]        upcoming_queue;

  // Receive lookup and policing
  logic                         rx_lookup_valid;
  logic [CHANNEL_BITS-1:0]      rx_lookup_channel;
  logic                         rx_lookup_ready;
  logic                         rx_entry_valid;
  logic [127:0]                 rx_entry;
  logic                         svid_write;
  logic [CHANNEL_BITS-1:0]      svid_write_channel;
  logic                         svid_write_valid;
  logic [11:0]                  svid_write_vid;
  logic                         rx_police_valid;
  logic [CHANNEL_BITS-1:0]      rx_police_channel;
  logic [LENGTH_BITS-1:0]       rx_police_length;
  logic [11:0]                  rx_police_cir;
  logic [11:0]                  rx_police_pir;
  logic [7:0]                   rx_police_cbs;
  logic [7:0]                   rx_police_pbs;
  logic                         rx_police_result_valid;
  logic [1:0]                   rx_police_result_color;
  logic                         rx_count_valid;
  logic [CHANNEL_BITS-1:0]      rx_count_channel;
  logic                         rx_count_frame;
  logic [LENGTH_BITS-1:0]       rx_count_bytes;
  logic                         rx_count_drop;
  logic                         count_rx_no_tag;
  logic                         count_rx_unknown_svid;
  logic                         count_rx_mac_err;
  logic                         count_rx_no_cells;
  logic                         count_rx_overrun;
  logic [9:0]                   free_cells;
  logic                         slice_ready;

  // Queues and scheduler
  logic [2*CHANNELS+STREAMS-1:0] queue_ready;
  logic [STREAMS-1:0]           moved_hold;
  logic                         commit_turn;
  logic [2:0]                   turn_stream;
  logic                         pick_valid;
  logic [CHANNEL_BITS:0]        pick_queue;
  logic [2:0]                   pick_stream;
  logic                         pick_head_valid;
  logic [CELL_BITS-1:0]         pick_head;
  logic [STREAMS-1:0]           stream_space;
  logic [STREAMS-1:0]           stream_busy;
  logic [STREAMS-1:0]           stream_request;

  // Dequeue
  logic                         link_read_valid;
  logic [CELL_BITS-1:0]         link_read_cell;
  logic [1:0]                   link_read_ready;
  logic [31:0]                  link_read_data;
  logic [CHANNEL_BITS-1:0]      link_read_channel;
  logic                         report_valid;
  logic [CHANNEL_BITS:0]        report_queue;
  logic [CELL_BITS-1:0]         report_next;
  logic [2:0]                   report_stream;
  logic                         read_valid;
  logic [CELL_BITS-1:0]         read_cell;
  logic [1:0]                   read_beat;
  logic                         read_stall;
  logic [DATA_BITS-1:0]         read_data;
  logic                         release_valid;
  logic [CELL_BITS-1:0]         release_cell;
  logic [CHANNEL_BITS-1:0]      release_channel;

  // ====================================================================
  // Receive path
  // ====================================================================

  pe_rx_parse u_rx_parse (
    .clk                (clk),
    .rst_n              (reset_n[3]),
    .scan_en            (scan_en),
    .slice_ready        (slice_ready),
    .mac_rx_tdata       (mac_rx_tdata),
    .mac_rx_tkeep       (mac_rx_tkeep),
    .mac_rx_tlast       (mac_rx_tlast),
    .mac_rx_tuser       (mac_rx_tuser),
    .mac_rx_tvalid      (mac_rx_tvalid),
    .mac_rx_tready      (mac_rx_tready),
    .svid_write         (svid_write),
    .svid_write_channel (svid_write_channel),
    .svid_write_valid   (svid_write_valid),
    .svid_write_vid     (svid_write_vid),
    .beat_valid         (rx_beat_valid),
    .beat_first         (rx_beat_first),
    .beat_last          (rx_beat_last),
    .beat_error         (rx_beat_error),
    .beat_data          (rx_beat_data),
    .beat_keep          (rx_beat_keep),
    .header_tpid_ok     (header_tpid_ok),
    .header_hit         (header_hit),
    .header_channel     (header_channel),
    .header_group       (header_group),
    .header_vid         (header_vid)
  );

  pe_tag_strip u_tag_strip (
    .clk           (clk),
    .rst_n         (reset_n[3]),
    .scan_en       (scan_en),
    .beat_valid    (rx_beat_valid),
    .beat_first    (rx_beat_first),
    .beat_last     (rx_beat_last),
    .beat_error    (rx_beat_error),
    .beat_data     (rx_beat_data),
    .beat_keep     (rx_beat_keep),
    .stored_valid  (stored_valid),
    .stored_first  (stored_first),
    .stored_last   (stored_last),
    .stored_data   (stored_data),
    .stored_bytes  (stored_bytes),
    .stored_length (stored_length),
    .stored_long   (stored_long),
    .stored_error  (stored_error)
  );

  pe_rx_ctrl u_rx_ctrl (
    .clk                   (clk),
    .rst_n                 (reset_n[3]),
    .scan_en               (scan_en),
    .header_tpid_ok        (header_tpid_ok),
    .header_hit            (header_hit),
    .header_channel        (header_channel),
    .header_group          (header_group),
    .header_vid            (header_vid),
    .stored_valid          (stored_valid),
    .stored_first          (stored_first),
    .stored_last           (stored_last),
    .stored_bytes          (stored_bytes),
    .stored_length         (stored_length),
    .stored_long           (stored_long),
    .stored_error          (stored_error),
    .write_valid           (write_valid),
    .write_store           (write_store),
    .write_first           (write_first),
    .write_last            (write_last),
    .write_slot            (write_slot),
    .write_bytes           (write_bytes),
    .frame_done            (frame_done),
    .frame_done_slot       (frame_done_slot),
    .frame_done_cells      (frame_done_cells),
    .frame_done_no_cells   (frame_done_no_cells),
    .rx_lookup_valid       (rx_lookup_valid),
    .rx_lookup_channel     (rx_lookup_channel),
    .rx_lookup_ready       (rx_lookup_ready),
    .rx_entry_valid        (rx_entry_valid),
    .rx_entry              (rx_entry),
    .frame_valid           (rx_police_valid),
    .frame_channel         (rx_police_channel),
    .frame_length          (rx_police_length),
    .frame_cir             (rx_police_cir),
    .frame_pir             (rx_police_pir),
    .frame_cbs             (rx_police_cbs),
    .frame_pbs             (rx_police_pbs),
    .result_valid          (rx_police_result_valid),
    .result_color          (rx_police_result_color),
    .count_valid           (rx_count_valid),
    .count_channel         (rx_count_channel),
    .count_frame           (rx_count_frame),
    .count_bytes           (rx_count_bytes),
    .count_drop            (rx_count_drop),
    .count_rx_no_tag       (count_rx_no_tag),
    .count_rx_unknown_svid (count_rx_unknown_svid),
    .count_rx_mac_err      (count_rx_mac_err),
    .count_rx_no_cells     (count_rx_no_cells),
    .count_rx_overrun      (count_rx_overrun),
    .query_channel         (query_channel),
    .query_cells           (query_cells),
    .upcoming_queue        (upcoming_queue),
    .commit_valid          (commit_valid),
    .drop_valid            (drop_valid),
    .decide_slot           (decide_slot),
    .commit_channel        (commit_channel),
    .commit_group          (commit_group),
    .commit_function       (commit_function),
    .commit_yellow         (commit_yellow),
    .commit_stream         (commit_stream)
  );

  pe_buf_mgr u_buf_mgr (
    .clk                 (clk),
    .rst_n               (reset_n[2]),
    .scan_en             (scan_en),
    .write_valid         (write_valid),
    .write_store         (write_store),
    .write_first         (write_first),
    .write_last          (write_last),
    .write_slot          (write_slot),
    .write_bytes         (write_bytes),
    .cell_write_valid    (cell_write_valid),
    .cell_write_cell     (cell_write_cell),
    .cell_write_beat     (cell_write_beat),
    .frame_done          (frame_done),
    .frame_done_slot     (frame_done_slot),
    .frame_done_cells    (frame_done_cells),
    .frame_done_no_cells (frame_done_no_cells),
    .query_channel       (query_channel),
    .query_cells         (query_cells),
    .upcoming_queue      (upcoming_queue),
    .commit_valid        (commit_valid),
    .drop_valid          (drop_valid),
    .decide_slot         (decide_slot),
    .commit_channel      (commit_channel),
    .commit_group        (commit_group),
    .commit_function     (commit_function),
    .commit_yellow       (commit_yellow),
    .commit_turn         (commit_turn),
    .turn_stream         (turn_stream),
    .queue_ready         (queue_ready),
    .moved_hold          (moved_hold),
    .pick_valid          (pick_valid),
    .pick_queue          (pick_queue),
    .pick_head_valid     (pick_head_valid),
    .pick_head           (pick_head),
    .report_valid        (report_valid),
    .report_queue        (report_queue),
    .report_next         (report_next),
    .report_stream       (report_stream),
    .link_read_valid     (link_read_valid),
    .link_read_cell      (link_read_cell),
    .link_read_ready     (link_read_ready),
    .link_read_data      (link_read_data),
    .link_read_channel   (link_read_channel),
    .release_valid       (release_valid),
    .release_cell        (release_cell),
    .release_channel     (release_channel),
    .free_cells          (free_cells)
  );

  pe_cell_buf u_cell_buf (
    .clk         (clk),
    .rst_n       (reset_n[2]),
    .scan_en     (scan_en),
    .write_valid (cell_write_valid),
    .write_cell  (cell_write_cell),
    .write_beat  (cell_write_beat),
    .write_data  (stored_data),
    .read_valid  (read_valid),
    .read_cell   (read_cell),
    .read_beat   (read_beat),
    .read_stall  (read_stall),
    .read_data   (read_data)
  );

  pe_sched u_sched (
    .clk           (clk),
    .rst_n         (reset_n[3]),
    .scan_en       (scan_en),
    .queue_ready    (queue_ready),
    .moved_hold     (moved_hold),
    .stream_space   (stream_space),
    .stream_busy    (stream_busy),
    .upcoming_queue (upcoming_queue),
    .commit_valid   (commit_valid),
    .commit_queue   ({commit_channel, commit_group}),
    .commit_stream  (commit_stream),
    .commit_turn    (commit_turn),
    .turn_stream    (turn_stream),
    .pick_valid     (pick_valid),
    .pick_queue     (pick_queue),
    .pick_stream    (pick_stream),
    .xbar_rx_req    (stream_request)
  );

  pe_rx_dequeue u_rx_dequeue (
    .clk               (clk),
    .rst_n             (reset_n[3]),
    .scan_en           (scan_en),
    .pick_valid        (pick_valid),
    .pick_queue        (pick_queue),
    .pick_stream       (pick_stream),
    .pick_head_valid   (pick_head_valid),
    .pick_head         (pick_head),
    .stream_space      (stream_space),
    .stream_busy       (stream_busy),
    .stream_request    (stream_request),
    .link_read_valid   (link_read_valid),
    .link_read_cell    (link_read_cell),
    .link_read_ready   (link_read_ready),
    .link_read_data    (link_read_data),
    .link_read_channel (link_read_channel),
    .report_valid      (report_valid),
    .report_queue      (report_queue),
    .report_next       (report_next),
    .report_stream     (report_stream),
    .read_valid        (read_valid),
    .read_cell         (read_cell),
    .read_beat         (read_beat),
    .read_stall        (read_stall),
    .read_data         (read_data),
    .free_cells        (free_cells),
    .release_valid     (release_valid),
    .release_cell      (release_cell),
    .release_channel   (release_channel),
    .xbar_rx_tdata     (xbar_rx_tdata),
    .xbar_rx_tkeep     (xbar_rx_tkeep),
    .xbar_rx_tlast     (xbar_rx_tlast),
    .xbar_rx_tuser     (xbar_rx_tuser),
    .xbar_rx_tdest     (xbar_rx_tdest),
    .xbar_rx_tvalid    (xbar_rx_tvalid),
    .xbar_rx_request   (xbar_rx_req),
    .xbar_rx_release   (xbar_rx_release),
    .xbar_rx_grant     (xbar_rx_grant),
    .xbar_rx_yield     (xbar_rx_yield),
    .xbar_rx_credit    (xbar_rx_credit)
  );

endmodule
