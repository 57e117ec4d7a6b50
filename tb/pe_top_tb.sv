// ----------------------------------------------------------------------
// pe_top_tb.sv  Self-checking testbench of the port extender top
// ----------------------------------------------------------------------

`timescale 1ns / 1ps

module pe_top_tb;

  import pe_pkg::*;
  import pe_model_pkg::*;

  // ====================================================================
  // Clocks and resets
  // ====================================================================

  real    clk_period  = 0.709;
  real    mgmt_period = 4.0;
  logic   clk         = 1'b0;
  logic   mgmt_clk    = 1'b0;
  logic   rst_n       = 1'b0;
  logic   mgmt_rst_n  = 1'b0;
  longint cycle       = 0;
  longint mgmt_cycle  = 0;

  initial begin
    real high, low;
    if (!$value$plusargs("period_ns=%f", clk_period)) begin
      clk_period = 0.709;
    end
    high = $floor(clk_period * 500.0) / 1000.0;
    low  = clk_period - high;
    forever begin
      #(low)  clk = 1'b1;
      #(high) clk = 1'b0;
    end
  end

  // The management clock starts off the core clock's edges
  initial begin
    #(0.3);
    forever begin
      #(mgmt_period / 2.0) mgmt_clk = 1'b1;
      #(mgmt_period / 2.0) mgmt_clk = 1'b0;
    end
  end

  // ====================================================================
  // Pins
  // ====================================================================

  logic [127:0] mac_tx_tdata  [PORTS];
  logic [15:0]  mac_tx_tkeep  [PORTS];
  logic         mac_tx_tlast  [PORTS];
  logic         mac_tx_tuser  [PORTS];
  logic         mac_tx_tvalid [PORTS];
  logic         mac_tx_tready [PORTS];

  logic [127:0] mac_rx_tdata  [PORTS];
  logic [15:0]  mac_rx_tkeep  [PORTS];
  logic         mac_rx_tlast  [PORTS];
  logic         mac_rx_tuser  [PORTS];
  logic         mac_rx_tvalid [PORTS];
  logic         mac_rx_tready [PORTS];

  logic [127:0] host_tx_tdata  [STREAMS];
  logic [15:0]  host_tx_tkeep  [STREAMS];
  logic         host_tx_tlast  [STREAMS];
  logic [23:0]  host_tx_tuser  [STREAMS];
  logic         host_tx_tvalid [STREAMS];
  logic         host_tx_tready [STREAMS];

  logic [127:0] host_rx_tdata  [STREAMS];
  logic [15:0]  host_rx_tkeep  [STREAMS];
  logic         host_rx_tlast  [STREAMS];
  logic [20:0]  host_rx_tuser  [STREAMS];
  logic         host_rx_tvalid [STREAMS];
  logic         host_rx_tready [STREAMS];

  logic         reg_req   = 1'b0;
  logic         reg_we    = 1'b0;
  logic [15:0]  reg_addr  = '0;
  logic [31:0]  reg_wdata = '0;
  logic         reg_ack;
  logic         reg_err;
  logic [31:0]  reg_rdata;

  logic [SCAN_CHAINS-1:0] scan_out;

  // ====================================================================
  // Design
  // ====================================================================

`define PE_MAC_PINS(p) \
    .mac``p``_tx_tdata  (mac_tx_tdata[p]),  \
    .mac``p``_tx_tkeep  (mac_tx_tkeep[p]),  \
    .mac``p``_tx_tlast  (mac_tx_tlast[p]),  \
    .mac``p``_tx_tuser  (mac_tx_tuser[p]),  \
    .mac``p``_tx_tvalid (mac_tx_tvalid[p]), \
    .mac``p``_tx_tready (mac_tx_tready[p]), \
    .mac``p``_rx_tdata  (mac_rx_tdata[p]),  \
    .mac``p``_rx_tkeep  (mac_rx_tkeep[p]),  \
    .mac``p``_rx_tlast  (mac_rx_tlast[p]),  \
    .mac``p``_rx_tuser  (mac_rx_tuser[p]),  \
    .mac``p``_rx_tvalid (mac_rx_tvalid[p]), \
    .mac``p``_rx_tready (mac_rx_tready[p]),

`define PE_HOST_PINS(s) \
    .host``s``_tx_tdata  (host_tx_tdata[s]),  \
    .host``s``_tx_tkeep  (host_tx_tkeep[s]),  \
    .host``s``_tx_tlast  (host_tx_tlast[s]),  \
    .host``s``_tx_tuser  (host_tx_tuser[s]),  \
    .host``s``_tx_tvalid (host_tx_tvalid[s]), \
    .host``s``_tx_tready (host_tx_tready[s]), \
    .host``s``_rx_tdata  (host_rx_tdata[s]),  \
    .host``s``_rx_tkeep  (host_rx_tkeep[s]),  \
    .host``s``_rx_tlast  (host_rx_tlast[s]),  \
    .host``s``_rx_tuser  (host_rx_tuser[s]),  \
    .host``s``_rx_tvalid (host_rx_tvalid[s]), \
    .host``s``_rx_tready (host_rx_tready[s]),

  pe_top dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .mgmt_clk   (mgmt_clk),
    .mgmt_rst_n (mgmt_rst_n),
    `PE_MAC_PINS(0)
    `PE_MAC_PINS(1)
    `PE_MAC_PINS(2)
    `PE_MAC_PINS(3)
    `PE_MAC_PINS(4)
    `PE_MAC_PINS(5)
    `PE_MAC_PINS(6)
    `PE_MAC_PINS(7)
    `PE_HOST_PINS(0)
    `PE_HOST_PINS(1)
    `PE_HOST_PINS(2)
    `PE_HOST_PINS(3)
    `PE_HOST_PINS(4)
    `PE_HOST_PINS(5)
    `PE_HOST_PINS(6)
    `PE_HOST_PINS(7)
    .reg_req    (reg_req),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_err    (reg_err),
    .reg_rdata  (reg_rdata),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    ({SCAN_CHAINS{1'b0}}),
    .scan_out   (scan_out)
  );

`undef PE_MAC_PINS
`undef PE_HOST_PINS

  // ====================================================================
  // Model and bench state
  // ====================================================================

  pe_top_model  model = new();
  pe_scoreboard board = new(model);

  string  test_name;
  int     seed;
  int     scale;
  int     spread;
  int     reset_sweep;
  int     mgmt_sweep;
  int     order_trials;
  int     warmup;
  int     window;

  // Host transmit drivers
  pe_tx_frame host_tx_queue  [STREAMS][$];
  pe_tx_frame host_tx_frame  [STREAMS];
  int         host_tx_beat   [STREAMS];
  bit         host_tx_taken  [STREAMS];
  int         host_tx_gap    [STREAMS];
  bit         host_tx_hold   [STREAMS];

  // MAC receive drivers
  pe_rx_frame mac_rx_queue   [PORTS][$];
  pe_rx_frame mac_rx_frame   [PORTS];
  int         mac_rx_beat    [PORTS];
  bit         mac_rx_taken   [PORTS];
  int         mac_rx_gap     [PORTS];
  bit         mac_rx_hold    [PORTS];

  // Output monitors
  int         mac_tx_ready   [PORTS];
  bytes_t     mac_tx_bytes   [PORTS];
  longint     mac_tx_first   [PORTS];
  bit         mac_tx_waiting [PORTS];
  logic [162:0] mac_tx_held  [PORTS];
  int         host_rx_ready  [STREAMS];
  bytes_t     host_rx_bytes  [STREAMS];
  longint     host_rx_first  [STREAMS];
  logic [20:0] host_rx_user  [STREAMS];
  bit         host_rx_waiting[STREAMS];
  logic [165:0] host_rx_held [STREAMS];
  longint     host_rx_beats  [STREAMS];

  // Checks of the reset table and of a never stalled MAC
  bit         watching;
  bit         expect_quiet;
  bit         expect_mac_ready;
  int         reset_settle;
  longint     last_activity;

  // ====================================================================
  // Drivers and monitors
  // ====================================================================

  function automatic bit chance(int percent);
    return percent >= 100 || (percent > 0 && $urandom_range(99) < percent);
  endfunction

  function automatic void drive_host_tx(int s);
    pe_tx_frame frame;
    if (host_tx_tvalid[s] && !host_tx_taken[s]) begin
      return;
    end
    if (host_tx_taken[s]) begin
      host_tx_taken[s] = 0;
      host_tx_beat[s]++;
      if (16 * host_tx_beat[s] >= host_tx_frame[s].data.size()) begin
        host_tx_frame[s] = null;
      end
    end
    if (host_tx_frame[s] == null) begin
      if (host_tx_queue[s].size() != 0 && !host_tx_hold[s]) begin
        host_tx_frame[s] = host_tx_queue[s].pop_front();
        host_tx_beat[s]  = 0;
      end
    end
    frame = host_tx_frame[s];
    if (frame == null) begin
      host_tx_tvalid[s] = 1'b0;
      return;
    end
    if (host_tx_beat[s] > 0 && chance(host_tx_gap[s])) begin
      host_tx_tvalid[s] = 1'b0;
      return;
    end
    beat_of(frame.data, host_tx_beat[s], host_tx_tdata[s], host_tx_tkeep[s], host_tx_tlast[s]);
    host_tx_tuser[s]  = {7'(frame.channel), 3'(frame.port), 14'(frame.declared)};
    host_tx_tvalid[s] = 1'b1;
  endfunction

  function automatic void drive_mac_rx(int p);
    pe_rx_frame frame;
    if (mac_rx_tvalid[p] && !mac_rx_taken[p]) begin
      return;
    end
    if (mac_rx_taken[p]) begin
      mac_rx_taken[p] = 0;
      mac_rx_beat[p]++;
      if (16 * mac_rx_beat[p] >= mac_rx_frame[p].data.size()) begin
        mac_rx_frame[p] = null;
      end
    end
    if (mac_rx_frame[p] == null) begin
      if (mac_rx_queue[p].size() != 0 && !mac_rx_hold[p]) begin
        mac_rx_frame[p] = mac_rx_queue[p].pop_front();
        mac_rx_beat[p]  = 0;
      end
    end
    frame = mac_rx_frame[p];
    if (frame == null) begin
      mac_rx_tvalid[p] = 1'b0;
      return;
    end
    if (mac_rx_beat[p] > 0 && chance(mac_rx_gap[p])) begin
      mac_rx_tvalid[p] = 1'b0;
      return;
    end
    beat_of(frame.data, mac_rx_beat[p], mac_rx_tdata[p], mac_rx_tkeep[p], mac_rx_tlast[p]);
    mac_rx_tuser[p]  = mac_rx_tlast[p] & frame.mac_error;
    mac_rx_tvalid[p] = 1'b1;
  endfunction

  function automatic void drive_core();
    for (int s = 0; s < STREAMS; s++) begin
      drive_host_tx(s);
      host_rx_tready[s] = chance(host_rx_ready[s]);
    end
    for (int p = 0; p < PORTS; p++) begin
      drive_mac_rx(p);
      mac_tx_tready[p] = chance(mac_tx_ready[p]);
    end
  endfunction

  function automatic bit keep_ok(logic [15:0] keep, logic last);
    if (!last) begin
      return keep == 16'hFFFF;
    end
    return keep != 0 && ((keep & (keep + 16'd1)) == 0);
  endfunction

  function automatic void sample_mac_tx(int p, longint tick);
    pe_seen_frame seen;
    logic [162:0] now;
    now = {mac_tx_tdata[p], mac_tx_tkeep[p], mac_tx_tlast[p], mac_tx_tuser[p], 1'b1};
    if (mac_tx_waiting[p] && (mac_tx_tvalid[p] !== 1'b1 || now !== mac_tx_held[p])) begin
      pe_log::error($sformatf("mac%0d_tx changed a beat that was not taken", p));
    end
    mac_tx_waiting[p] = 0;
    if (mac_tx_tvalid[p] !== 1'b1) begin
      return;
    end
    last_activity = tick;
    if (mac_tx_tready[p] !== 1'b1) begin
      mac_tx_waiting[p] = 1;
      mac_tx_held[p]    = now;
      return;
    end
    if (!keep_ok(mac_tx_tkeep[p], mac_tx_tlast[p])) begin
      pe_log::error($sformatf("mac%0d_tx tkeep %h with tlast %0d", p, mac_tx_tkeep[p], mac_tx_tlast[p]));
    end
    if (mac_tx_bytes[p].size() == 0) begin
      mac_tx_first[p] = tick;
    end
    for (int i = 0; i < 16; i++) begin
      if (mac_tx_tkeep[p][i]) begin
        mac_tx_bytes[p].push_back(mac_tx_tdata[p][8*i +: 8]);
      end
    end
    if (mac_tx_tlast[p]) begin
      seen            = new();
      seen.data       = mac_tx_bytes[p];
      seen.abort      = mac_tx_tuser[p];
      seen.first_beat = mac_tx_first[p];
      seen.last_beat  = tick;
      board.mac_seen[p].push_back(seen);
      mac_tx_bytes[p].delete();
    end
  endfunction

  function automatic void sample_host_rx(int s, longint tick);
    pe_seen_frame seen;
    logic [165:0] now;
    now = {host_rx_tdata[s], host_rx_tkeep[s], host_rx_tlast[s], host_rx_tuser[s]};
    if (host_rx_waiting[s] && (host_rx_tvalid[s] !== 1'b1 || now !== host_rx_held[s])) begin
      pe_log::error($sformatf("host%0d_rx changed a beat that was not taken", s));
    end
    host_rx_waiting[s] = 0;
    if (host_rx_tvalid[s] !== 1'b1) begin
      return;
    end
    last_activity = tick;
    if (host_rx_tready[s] !== 1'b1) begin
      host_rx_waiting[s] = 1;
      host_rx_held[s]    = now;
      return;
    end
    host_rx_beats[s]++;
    if (!keep_ok(host_rx_tkeep[s], host_rx_tlast[s])) begin
      pe_log::error($sformatf("host%0d_rx tkeep %h with tlast %0d", s, host_rx_tkeep[s], host_rx_tlast[s]));
    end
    if (host_rx_bytes[s].size() == 0) begin
      host_rx_first[s] = tick;
      host_rx_user[s]  = host_rx_tuser[s];
    end else if (host_rx_tuser[s] !== host_rx_user[s]) begin
      pe_log::error($sformatf("host%0d_rx tuser changed inside a frame, %h to %h", s, host_rx_user[s], host_rx_tuser[s]));
    end
    for (int i = 0; i < 16; i++) begin
      if (host_rx_tkeep[s][i]) begin
        host_rx_bytes[s].push_back(host_rx_tdata[s][8*i +: 8]);
      end
    end
    if (host_rx_tlast[s]) begin
      seen            = new();
      seen.data       = host_rx_bytes[s];
      seen.user       = host_rx_user[s];
      seen.first_beat = host_rx_first[s];
      seen.last_beat  = tick;
      board.host_seen[s].push_back(seen);
      host_rx_bytes[s].delete();
    end
  endfunction

  function automatic void sample_core();
    longint tick;
    tick = cycle + 1;
    // Outputs mean nothing until the first reset has acted
    if (!watching) begin
      return;
    end
    for (int s = 0; s < STREAMS; s++) begin
      host_tx_taken[s] = (host_tx_tvalid[s] === 1'b1) && (host_tx_tready[s] === 1'b1);
      if (host_tx_taken[s]) begin
        last_activity = tick;
        if (host_tx_beat[s] == 0) begin
          host_tx_frame[s].accepted = tick;
        end
      end
      sample_host_rx(s, tick);
    end
    for (int p = 0; p < PORTS; p++) begin
      mac_rx_taken[p] = (mac_rx_tvalid[p] === 1'b1) && (mac_rx_tready[p] === 1'b1);
      if (mac_rx_taken[p]) begin
        last_activity = tick;
        if (mac_rx_beat[p] == 0) begin
          mac_rx_frame[p].first_beat = tick;
        end
        if (mac_rx_tlast[p]) begin
          mac_rx_frame[p].last_beat = tick;
        end
      end
      sample_mac_tx(p, tick);
    end
    // The quiet time ends when the cleared core raises a tready
    if (expect_quiet && rst_n === 1'b1) begin
      for (int i = 0; i < PORTS; i++) begin
        if (host_tx_tready[i] === 1'b1 || mac_rx_tready[i] === 1'b1) begin
          expect_quiet = 0;
        end
      end
    end
    if (expect_quiet) begin
      for (int i = 0; i < PORTS; i++) begin
        if (host_tx_tready[i] !== 1'b0 || mac_rx_tready[i] !== 1'b0 || mac_tx_tvalid[i] !== 1'b0 || host_rx_tvalid[i] !== 1'b0) begin
          pe_log::error($sformatf("port or stream %0d active in core reset: host_tx_tready %b mac_rx_tready %b mac_tx_tvalid %b host_rx_tvalid %b",
                                  i, host_tx_tready[i], mac_rx_tready[i], mac_tx_tvalid[i], host_rx_tvalid[i]));
          expect_quiet = 0;
        end
      end
    end
    if (expect_mac_ready) begin
      for (int p = 0; p < PORTS; p++) begin
        if (mac_rx_tready[p] !== 1'b1) begin
          pe_log::error($sformatf("mac%0d_rx_tready is %b out of reset", p, mac_rx_tready[p]));
          expect_mac_ready = 0;
        end
      end
    end
  endfunction

  // Drop frames in progress, as a core reset cuts them
  function automatic void cut_frames();
    for (int i = 0; i < PORTS; i++) begin
      host_tx_queue[i].delete();
      host_tx_frame[i]   = null;
      host_tx_taken[i]   = 0;
      host_tx_tvalid[i]  = 1'b0;
      mac_rx_queue[i].delete();
      mac_rx_frame[i]    = null;
      mac_rx_taken[i]    = 0;
      mac_rx_tvalid[i]   = 1'b0;
      mac_tx_bytes[i].delete();
      mac_tx_waiting[i]  = 0;
      host_rx_bytes[i].delete();
      host_rx_waiting[i] = 0;
    end
    board.forget();
  endfunction

  initial begin
    for (int i = 0; i < PORTS; i++) begin
      host_tx_tvalid[i] = 1'b0;
      host_tx_tdata[i]  = '0;
      host_tx_tkeep[i]  = '0;
      host_tx_tlast[i]  = 1'b0;
      host_tx_tuser[i]  = '0;
      host_tx_frame[i]  = null;
      host_tx_taken[i]  = 0;
      host_tx_gap[i]    = 0;
      host_tx_hold[i]   = 0;
      mac_rx_tvalid[i]  = 1'b0;
      mac_rx_tdata[i]   = '0;
      mac_rx_tkeep[i]   = '0;
      mac_rx_tlast[i]   = 1'b0;
      mac_rx_tuser[i]   = 1'b0;
      mac_rx_frame[i]   = null;
      mac_rx_taken[i]   = 0;
      mac_rx_gap[i]     = 0;
      mac_rx_hold[i]    = 0;
      mac_tx_ready[i]   = 100;
      mac_tx_tready[i]  = 1'b1;
      mac_tx_waiting[i] = 0;
      host_rx_ready[i]  = 100;
      host_rx_tready[i] = 1'b1;
      host_rx_waiting[i] = 0;
      host_rx_beats[i]  = 0;
    end
    watching         = 0;
    expect_quiet     = 0;
    expect_mac_ready = 0;
    reset_settle     = 0;
    last_activity    = 0;
    forever begin
      @(negedge clk);
      cycle++;
      pe_log::cycle = cycle;
      drive_core();
      #(clk_period / 4.0);
      sample_core();
    end
  end

  task automatic cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  function automatic bit drivers_busy();
    for (int i = 0; i < PORTS; i++) begin
      if (host_tx_frame[i] != null) return 1;
      if (mac_rx_frame[i] != null) return 1;
      if (host_tx_queue[i].size() != 0 || mac_rx_queue[i].size() != 0) return 1;
    end
    return 0;
  endfunction

  // Wait until every driver is done and the outputs have been idle a while
  task automatic drain(int quiet = 60, int limit = 20000);
    longint start;
    start = cycle;
    forever begin
      @(posedge clk);
      if (!drivers_busy() && cycle - last_activity > quiet) begin
        break;
      end
      if (cycle - start > limit) begin
        pe_log::error($sformatf("traffic did not drain within %0d cycles (busy %0d, last activity %0d)", limit, drivers_busy(), last_activity));
        break;
      end
    end
  endtask

  function automatic void hold_all(bit value);
    for (int i = 0; i < PORTS; i++) begin
      host_tx_hold[i] = value;
      mac_rx_hold[i]  = value;
    end
  endfunction

  function automatic pe_tx_frame send_tx(int stream, int port, int channel, int length, int declared);
    pe_tx_frame frame;
    frame = board.add_tx(stream, port, channel, length, declared);
    host_tx_queue[stream].push_back(frame);
    return frame;
  endfunction

  function automatic pe_rx_frame send_rx(int port, int length, bit [11:0] vid, bit group, bit mac_error);
    pe_rx_frame frame;
    frame = board.make_rx(port, length, vid, group, mac_error);
    mac_rx_queue[port].push_back(frame);
    return frame;
  endfunction

  // ====================================================================
  // Register port
  // ====================================================================

  bit         reg_issue_now;
  bit         reg_issue_we;
  bit [15:0]  reg_issue_addr;
  bit [31:0]  reg_issue_data;
  bit         reg_outstanding;
  bit         reg_reading;
  longint     reg_issued_at;
  bit         reg_answered;
  bit         reg_answer_err;
  bit [31:0]  reg_answer_data;
  longint     reg_answer_latency;
  bit         reg_issue_sampled;
  bit         reg_issue_in_reset;
  int         reg_low_edges;
  bit         reg_extra_request;
  bit         reg_release_reset;
  bit         reg_start_reset;
  bit         reg_stray_now;
  bit         reg_stray_we;
  bit [15:0]  reg_stray_addr;
  bit [31:0]  reg_stray_data;
  longint     reg_count;
  longint     reg_latency;
  longint     reg_orphans;

  initial begin
    reg_issue_now      = 0;
    reg_outstanding    = 0;
    reg_answered       = 0;
    reg_issue_sampled  = 1;
    reg_issue_in_reset = 0;
    reg_low_edges      = 0;
    reg_extra_request  = 0;
    reg_release_reset  = 0;
    reg_start_reset    = 0;
    reg_stray_now      = 0;
    reg_count          = 0;
    reg_latency        = 0;
    reg_orphans        = 0;
    forever begin
      @(negedge mgmt_clk);
      mgmt_cycle++;
      reg_req = 1'b0;
      // The reset ends in the cycle that drives the first request
      if (reg_release_reset) begin
        mgmt_rst_n        = 1'b1;
        reg_release_reset = 0;
        reg_outstanding   = 0;
      end
      if (reg_start_reset) begin
        mgmt_rst_n      = 1'b0;
        reg_start_reset = 0;
      end
      if (reg_issue_now) begin
        reg_req           = 1'b1;
        reg_we            = reg_issue_we;
        reg_addr          = reg_issue_addr;
        reg_wdata         = reg_issue_data;
        reg_issue_now     = 0;
        reg_outstanding   = 1;
        reg_reading       = !reg_issue_we;
        reg_issued_at     = mgmt_cycle;
        reg_issue_sampled = 0;
      end else if (reg_stray_now) begin
        // A pulse that is never outstanding, so any answer to it is an error
        reg_req       = 1'b1;
        reg_we        = reg_stray_we;
        reg_addr      = reg_stray_addr;
        reg_wdata     = reg_stray_data;
        reg_stray_now = 0;
      end else if (reg_extra_request && reg_outstanding) begin
        // A second request while one is outstanding must be ignored
        reg_req           = 1'b1;
        reg_we            = 1'b1;
        reg_addr          = 16'h0002;
        reg_wdata         = 32'hDEAD_0001;
        reg_extra_request = 0;
      end
      #(mgmt_period / 4.0);
      sample_register_port();
    end
  end

  // Edges are counted as in the interface specification: edge 1 is the
  // first rising edge that samples mgmt_rst_n low. The bench moves the
  // pin at falling edges only.
  always @(posedge mgmt_clk) begin
    reg_low_edges = (mgmt_rst_n === 1'b0) ? reg_low_edges + 1 : 0;
    if (!reg_issue_sampled) begin
      reg_issue_sampled  = 1;
      reg_issue_in_reset = (mgmt_rst_n === 1'b0);
    end
  end

  function automatic void sample_register_port();
    bit answer;
    if (!watching) begin
      return;
    end
    answer = (reg_ack === 1'b1) || (reg_err === 1'b1);
    if (reg_ack === 1'b1 && reg_err === 1'b1) begin
      pe_log::error("reg_ack and reg_err together");
    end
    if (reg_rdata !== 32'd0 && !(reg_ack === 1'b1 && reg_outstanding && reg_reading)) begin
      pe_log::error($sformatf("reg_rdata is %h outside a read's reg_ack", reg_rdata));
    end
    // In a management reset only a request sampled before edge 1 may be
    // answered, and only from edge 1 or 2
    if (answer && reg_low_edges > 0 && !(reg_low_edges <= 2 && reg_outstanding && !reg_issue_in_reset)) begin
      pe_log::error($sformatf("register answer (ack %b err %b) at edge %0d of the management reset, %s",
                              reg_ack, reg_err, reg_low_edges,
                              reg_outstanding ? $sformatf("to a request sampled at edge %0d", reg_low_edges - (mgmt_cycle - reg_issued_at) + 1)
                                              : "with no request outstanding"));
      return;
    end
    if (answer) begin
      if (!reg_outstanding) begin
        pe_log::error($sformatf("register answer (ack %b err %b data %h) with no request outstanding", reg_ack, reg_err, reg_rdata));
        reg_orphans++;
        return;
      end
      reg_outstanding   = 0;
      reg_answered      = 1;
      reg_answer_err    = (reg_err === 1'b1);
      reg_answer_data   = reg_rdata;
      reg_count++;
      reg_latency += mgmt_cycle - reg_issued_at;
      reg_answer_latency = mgmt_cycle - reg_issued_at;
      if (mgmt_cycle - reg_issued_at > 200) begin
        pe_log::error($sformatf("register answer after %0d mgmt_clk cycles", mgmt_cycle - reg_issued_at));
      end
    end else if (reg_outstanding && mgmt_cycle - reg_issued_at > 200) begin
      pe_log::error($sformatf("no answer to the register request at %h within 200 mgmt_clk cycles", reg_issue_addr));
      reg_outstanding = 0;
      reg_answered    = 1;
      reg_answer_err  = 1;
      reg_answer_data = 0;
    end
  endfunction

  // The request goes out at the next falling edge of mgmt_clk
  task automatic reg_start(bit write, bit [15:0] address, bit [31:0] data);
    reg_answered   = 0;
    reg_issue_we   = write;
    reg_issue_addr = address;
    reg_issue_data = data;
    reg_issue_now  = 1;
  endtask

  task automatic reg_finish(output bit err, output bit [31:0] read_data);
    while (!reg_answered) begin
      @(posedge mgmt_clk);
    end
    err       = reg_answer_err;
    read_data = reg_answer_data;
  endtask

  task automatic reg_access(bit write, bit [15:0] address, bit [31:0] data, output bit err, output bit [31:0] read_data);
    reg_start(write, address, data);
    reg_finish(err, read_data);
  endtask

  // An access whose answer the model predicts
  task automatic reg_expect(bit write, bit [15:0] address, bit [31:0] data, output bit [31:0] read_data);
    bit        err, expected_err;
    bit [31:0] expected;
    expected_err = model.access(write, address, data, expected);
    reg_access(write, address, data, err, read_data);
    if (err != expected_err) begin
      pe_log::error($sformatf("register %s at %h answered %s, expected %s", write ? "write" : "read", address,
                              err ? "reg_err" : "reg_ack", expected_err ? "reg_err" : "reg_ack"));
    end else if (!err && !write && read_data != expected) begin
      pe_log::error($sformatf("register read at %h gave %h, expected %h", address, read_data, expected));
    end
  endtask

  task automatic reg_write(bit [15:0] address, bit [31:0] data);
    bit [31:0] unused;
    reg_expect(1, address, data, unused);
  endtask

  task automatic reg_check(bit [15:0] address);
    bit [31:0] unused;
    reg_expect(0, address, 0, unused);
  endtask

  function automatic bit [15:0] slice_address(int port, int region, int channel, int word);
    return {1'b1, 3'(port), 2'(region), 7'(channel), 3'(word)};
  endfunction

  function automatic bit [15:0] entry_address(int port, int region, int direction, int channel, int word);
    if (region == REGION_TABLE) begin
      return slice_address(port, region, channel, word);
    end
    return {1'b1, 3'(port), 2'(region), 7'(channel), 1'(direction), 2'(word)};
  endfunction

  // ====================================================================
  // Entries
  // ====================================================================

  localparam int POLICE_OFF      = 0;
  localparam int POLICE_GENEROUS = 1;
  localparam int POLICE_TIGHT    = 2;

  function automatic entry_t make_entry(int svid, int owner_stream, int owner_function,
                                        int group_stream, int group_function, int credit);
    entry_t entry;
    entry                = '0;
    entry.valid          = 1;
    entry.svid           = 12'(svid);
    entry.owner_stream   = 3'(owner_stream);
    entry.owner_function = 10'(owner_function);
    entry.group_stream   = 3'(group_stream);
    entry.group_function = 10'(group_function);
    entry.credit         = 9'(credit);
    return entry;
  endfunction

  function automatic entry_t police(entry_t entry, input int direction, input int mode);
    bit [7:0]  cbs, pbs;
    bit [11:0] cir, pir;
    case (mode)
      POLICE_OFF: begin
        cbs = 8'($urandom);
        pbs = 0;
        cir = 12'($urandom);
        pir = 12'($urandom);
      end
      POLICE_GENEROUS: begin
        cbs = 255;
        pbs = 255;
        cir = 4095;
        pir = 4095;
      end
      default: begin
        cbs = 8'($urandom_range(2, 1));
        pbs = cbs + 8'($urandom_range(3, 0));
        cir = 12'($urandom_range(12, 0));
        pir = cir + 12'($urandom_range(24, 1));
      end
    endcase
    if (direction == DIR_TX) begin
      entry.tx_cbs = cbs;
      entry.tx_pbs = pbs;
      entry.tx_cir = cir;
      entry.tx_pir = pir;
    end else begin
      entry.rx_cbs = cbs;
      entry.rx_pbs = pbs;
      entry.rx_cir = cir;
      entry.rx_pir = pir;
    end
    return entry;
  endfunction

  // Words 1 and 2 are left out when the write holding register has them
  task automatic write_entry(int port, int channel, entry_t entry);
    bit [127:0] value;
    bit [127:0] held;
    value = entry;
    held  = model.slices[port].write_hold;
    reg_write(slice_address(port, REGION_TABLE, channel, 0), value[31:0]);
    if (held[63:32] != value[63:32]) begin
      reg_write(slice_address(port, REGION_TABLE, channel, 1), value[63:32]);
    end
    if (held[95:64] != value[95:64]) begin
      reg_write(slice_address(port, REGION_TABLE, channel, 2), value[95:64]);
    end
    reg_write(slice_address(port, REGION_TABLE, channel, 3), value[127:96]);
  endtask

  task automatic read_entry(int port, int region, int direction, int channel, output bit [127:0] value);
    bit        err;
    bit [31:0] word;
    int        words;
    words = (region == REGION_POLICER) ? 2 : 4;
    value = '0;
    for (int k = 0; k < words; k++) begin
      reg_access(0, entry_address(port, region, direction, channel, k), 0, err, word);
      if (err) begin
        pe_log::error($sformatf("read of port %0d region %0d channel %0d word %0d answered reg_err", port, region, channel, k));
      end
      value[32*k +: 32] = word;
    end
    model.slices[port].read_hold = value;
  endtask

  task automatic write_policer(int port, int direction, int channel, policer_t value);
    reg_write(entry_address(port, REGION_POLICER, direction, channel, 0), value[31:0]);
    reg_write(entry_address(port, REGION_POLICER, direction, channel, 1), value[63:32]);
  endtask

  // Core time of the design at this cycle, from the calibration
  function automatic longint core_time(int port, int direction);
    pe_slice_model slice;
    slice = model.slices[port];
    if (direction == DIR_TX) begin
      return cycle + (slice.tx_accept_offset + slice.tx_out_offset) / 2;
    end
    return cycle + (slice.rx_low_offset + slice.rx_high_offset) / 2;
  endfunction

  function automatic bit timed(int port, int direction);
    return direction == DIR_TX ? model.slices[port].tx_timed : model.slices[port].rx_timed;
  endfunction

  task automatic check_policer(int port, int direction, int channel);
    bit [127:0] value;
    string      text;
    read_entry(port, REGION_POLICER, direction, channel, value);
    if (!model.slices[port].policers[direction][channel].check(value[63:0], timed(port, direction),
                                                               core_time(port, direction), cycle, text)) begin
      pe_log::error($sformatf("port %0d channel %0d %s policer: %s", port, channel,
                              direction == DIR_TX ? "transmit" : "receive", text));
    end
    model.slices[port].policers[direction][channel].adopt(value[63:0], timed(port, direction), core_time(port, direction));
  endtask

  // Counters of the channels the traffic touched, at most a few a port,
  // then the slice counters of the ports in the mask. Register requests
  // are slow at the top, so the slice bench reads every counter.
  task automatic check_counters(int most = 128, bit [PORTS-1:0] ports = '1);
    bit [127:0] value;
    bit [31:0]  word;
    for (int p = 0; p < PORTS; p++) begin
      int done;
      done = 0;
      if (!ports[p]) begin
        board.leave_open(p);
        continue;
      end
      for (int c = 0; c < CHANNELS; c++) begin
        for (int d = 0; d < 2; d++) begin
          if (board.touched[p][d][c] && (done < most || board.open_drops[p][c] != 0)) begin
            read_entry(p, REGION_COUNTER, d, c, value);
            board.check_counter(p, d, c, value);
            done++;
          end
        end
      end
      for (int k = 1; k < SLICE_COUNTERS; k++) begin
        bit err;
        reg_access(0, slice_address(p, REGION_SLICE, 0, 0) | 16'(k), 0, err, word);
        if (err) begin
          pe_log::error($sformatf("read of slice %0d counter %0d answered reg_err", p, k));
        end
        board.check_slice_counter(p, k, word);
      end
    end
    for (int p = 0; p < PORTS; p++) begin
      for (int c = 0; c < 128; c++) begin
        board.touched[p][DIR_TX][c] = 0;
        board.touched[p][DIR_RX][c] = 0;
      end
    end
  endtask

  task automatic check_free_cells();
    for (int p = 0; p < PORTS; p++) begin
      model.slices[p].free_cells = CELLS;
      reg_check(slice_address(p, REGION_SLICE, 0, 0));
    end
  endtask

  // ====================================================================
  // Resets
  // ====================================================================

  task automatic wait_core_ready(int limit_mgmt = 400);
    bit        err;
    bit [31:0] data;
    int        tries;
    tries = 0;
    forever begin
      reg_access(0, 16'h0001, 0, err, data);
      if (!err && data[0]) begin
        break;
      end
      if (!err) begin
        pe_log::error($sformatf("STATUS read %h before the core was ready", data));
      end
      tries++;
      if (mgmt_cycle > 0 && tries > limit_mgmt) begin
        pe_log::error("core never became ready");
        break;
      end
    end
    if (data != {16'b0, 8'(CHANNELS), 8'h01}) begin
      pe_log::error($sformatf("STATUS is %h, expected %h", data, {16'b0, 8'(CHANNELS), 8'h01}));
    end
    @(posedge clk);
    model.set_ready(1);
    expect_mac_ready = 1;
  endtask

  task automatic power_up();
    rst_n      = 1'b0;
    mgmt_rst_n = 1'b0;
    fork
      begin
        repeat (40) @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        repeat (10) @(negedge mgmt_clk);
        watching   = 1;
        mgmt_rst_n = 1'b1;
      end
    join
    model.core_reset(cycle);
    model.scratch = 0;
    wait_core_ready();
  endtask

  // ====================================================================
  // Calibration of the policer cycle
  // ====================================================================

  localparam int CAL_CHANNEL = CHANNELS - 1;
  localparam int CAL_SVID    = 4000;

  // One lone frame a direction on a policed channel; its stamp gives the
  // core time of the lookup against the bench's cycles
  task automatic calibrate(int port);
    entry_t     entry;
    pe_tx_frame tx;
    pe_rx_frame rx;
    bit [127:0] value;
    pe_slice_model slice;
    slice = model.slices[port];
    entry = make_entry(CAL_SVID, port, 1, port, 2, 511);
    entry = police(entry, DIR_TX, POLICE_GENEROUS);
    entry = police(entry, DIR_RX, POLICE_GENEROUS);
    write_entry(port, CAL_CHANNEL, entry);
    drain(20);
    tx = send_tx(port, port, CAL_CHANNEL, 60, 60);
    rx = send_rx(port, 64, CAL_SVID, 0, 0);
    drain();
    board.check_tx(cycle);
    board.check_rx();
    read_entry(port, REGION_POLICER, DIR_TX, CAL_CHANNEL, value);
    slice.tx_timed         = tx.seen;
    slice.tx_accept_offset = longint'(value[63:40]) - tx.accepted;
    slice.tx_out_offset    = longint'(value[63:40]) - tx.out_first;
    slice.policers[DIR_TX][CAL_CHANNEL].adopt(value[63:0], 1, cycle + slice.tx_out_offset);
    read_entry(port, REGION_POLICER, DIR_RX, CAL_CHANNEL, value);
    slice.rx_timed         = rx.seen;
    // A receive lookup may wait for its slot
    slice.rx_low_offset    = longint'(value[63:40]) - rx.last_beat - 4;
    slice.rx_high_offset   = longint'(value[63:40]) - rx.last_beat + 12;
    slice.policers[DIR_RX][CAL_CHANNEL].adopt(value[63:0], 1, cycle + slice.rx_low_offset + 4);
    board.forget();
    board.touched[port][DIR_TX][CAL_CHANNEL] = 0;
    board.touched[port][DIR_RX][CAL_CHANNEL] = 0;
  endtask

  // ====================================================================
  // Workload
  // ====================================================================

  // Mean cycles between frames, leaving out a few at each end
  function automatic real spacing(pe_seen_frame frames[$], int skip);
    int count;
    count = frames.size();
    if (count < 2 * skip + 2) begin
      skip = 0;
    end
    if (count < 2) begin
      return 1.0e9;
    end
    return real'(frames[count - 1 - skip].first_beat - frames[skip].first_beat) / real'(count - 1 - 2 * skip);
  endfunction

  task automatic configure_workload(int first, int channels);
    entry_t entry;
    for (int p = 0; p < PORTS; p++) begin
      for (int c = first; c < channels; c++) begin
        entry = make_entry(100 + c, p, 16 * p + c % 16, p, c % 64, 511);
        entry = police(entry, DIR_TX, POLICE_GENEROUS);
        entry = police(entry, DIR_RX, POLICE_GENEROUS);
        write_entry(p, c, entry);
      end
    end
  endtask

  // Entry reads of slice 0 while its counters and policers update at
  // full rate. Every read must be answered.
  bit busy_traffic;

  task automatic reads_under_traffic();
    bit        err;
    bit [31:0] data;
    int        unit;
    unit = 0;
    while (busy_traffic) begin
      case (unit % 4)
        0: reg_access(0, entry_address(0, REGION_COUNTER, DIR_TX, 0, 0), 0, err, data);
        1: reg_access(0, entry_address(0, REGION_COUNTER, DIR_RX, 0, 0), 0, err, data);
        2: reg_access(0, entry_address(0, REGION_POLICER, DIR_TX, 0, 0), 0, err, data);
        default: reg_access(0, entry_address(0, REGION_POLICER, DIR_RX, 0, 0), 0, err, data);
      endcase
      if (err) begin
        pe_log::error($sformatf("entry read %0d of slice 0 under traffic answered reg_err", unit));
      end
      unit++;
    end
  endtask

  // Every port both ways at once, stream s with port s only
  task automatic rate_phase(int mac_length, int channels, int frames, output real tx_worst, output real rx_worst);
    int beats;
    real value;
    beats = (mac_length + 15) / 16;
    hold_all(1);
    for (int p = 0; p < PORTS; p++) begin
      for (int i = 0; i < frames; i++) begin
        void'(send_tx(p, p, i % channels, mac_length - TAG_BYTES, mac_length - TAG_BYTES));
        void'(send_rx(p, mac_length, 100 + i % channels, 0, 0));
      end
    end
    @(posedge clk);
    hold_all(0);
    busy_traffic = 1;
    fork
      begin
        drain();
        busy_traffic = 0;
      end
      reads_under_traffic();
    join
    tx_worst = 0;
    rx_worst = 0;
    for (int p = 0; p < PORTS; p++) begin
      value = spacing(board.mac_seen[p], 4);
      if (value > tx_worst) tx_worst = value;
      value = spacing(board.host_seen[p], 4);
      if (value > rx_worst) rx_worst = value;
    end
    board.check_tx(cycle);
    board.check_rx();
    if (board.tx_dropped != 0 || board.rx_dropped != 0) begin
      pe_log::error($sformatf("%0d-byte frames: %0d transmit and %0d receive frames dropped", mac_length, board.tx_dropped, board.rx_dropped));
    end
    pe_log::info($sformatf("%0d-byte frames on %0d channels: %.3f cycles a frame on transmit, %.3f on receive (%0d beats)",
                           mac_length, channels, tx_worst, rx_worst, beats));
    board.forget();
  endtask

  task automatic test_workload();
    longint worst_latency;
    real    tx_worst, rx_worst, tx_value, rx_value;
    int     frames;
    frames = 8 * scale;
    configure_workload(0, 1);

    // Latency of every stream and port pair, at eight arrival phases
    worst_latency = 0;
    for (int round = 0; round < 64; round++) begin
      drain(16);
      while ((cycle + 2) % 8 != round % 8) begin
        @(posedge clk);
      end
      for (int s = 0; s < STREAMS; s++) begin
        void'(send_tx(s, (s + round / 8) % PORTS, 0, 60, 60));
      end
    end
    drain(16);
    board.check_tx(cycle);
    foreach (board.tx_frames[i]) begin
      pe_tx_frame frame;
      frame = board.tx_frames[i];
      if (frame.seen && frame.out_first - frame.accepted > worst_latency) begin
        worst_latency = frame.out_first - frame.accepted;
      end
    end
    if (board.tx_dropped != 0) begin
      pe_log::error($sformatf("%0d frames of the latency phase were dropped", board.tx_dropped));
    end
    board.forget();
    $display("FIGURE tx_latency_cycles %0d", worst_latency);

    // 64-byte frames on one channel a port, then spread over several
    rate_phase(64, 1, frames, tx_worst, rx_worst);
    configure_workload(1, spread);
    rate_phase(64, spread, frames, tx_value, rx_value);
    if (tx_value > tx_worst) tx_worst = tx_value;
    if (rx_value > rx_worst) rx_worst = rx_value;
    $display("FIGURE rx_frame_cycles %.3f", rx_worst);
    $display("FIGURE tx_frame_cycles %.3f", tx_worst);

    // One beat a cycle for longer frames
    for (int i = 0; i < 3; i++) begin
      int length, beats;
      length = (i == 0) ? 65 : (i == 1) ? 69 : 127;
      beats  = (length + 15) / 16;
      rate_phase(length, spread, frames, tx_value, rx_value);
      if (tx_value > beats + 0.05 || rx_value > beats + 0.05) begin
        pe_log::error($sformatf("%0d-byte frames took %.3f cycles a frame on transmit and %.3f on receive, against %0d beats",
                                length, tx_value, rx_value, beats));
      end
    end
    check_counters(1, 8'h01);
  endtask

  // ====================================================================
  // Random traffic
  // ====================================================================

  int random_channels[PORTS][$];
  int random_sender  [PORTS][128];
  int random_mode    [PORTS][128];

  // The channels of a port share words 1 and 2 of their entries, so
  // that each costs two register writes after the first
  task automatic configure_random(int per_port);
    entry_t    entry, shared;
    int        channel, tx_mode;
    bit [7:0]  rx_cir_low;
    for (int p = 0; p < PORTS; p++) begin
      random_channels[p].delete();
      while (random_channels[p].size() < per_port + 1) begin
        channel = $urandom_range(CHANNELS - 2);
        if (!(channel inside {random_channels[p]})) begin
          random_channels[p].push_back(channel);
        end
      end
      tx_mode    = model.slices[p].tx_timed ? POLICE_TIGHT : $urandom_range(1);
      rx_cir_low = 8'($urandom_range(12));
      shared     = make_entry(0, 0, 0, $urandom_range(7), 0, 511);
      shared = police(shared, DIR_TX, tx_mode);
      foreach (random_channels[p][i]) begin
        int rx_mode;
        channel = random_channels[p][i];
        entry   = shared;
        entry.svid           = 12'(200 + 7 * channel);
        entry.owner_stream   = 3'($urandom_range(7));
        entry.owner_function = 10'($urandom_range(1023));
        entry.group_function = 10'($urandom_range(63));
        entry.valid          = (i != 0);
        // A policed transmit channel has one sender, so the order of its lookups is known
        random_sender[p][channel] = $urandom_range(7);
        random_mode[p][channel]   = tx_mode;
        rx_mode = model.slices[p].rx_timed ? $urandom_range(2) : $urandom_range(1);
        entry = police(entry, DIR_RX, rx_mode);
        entry.rx_cir[7:0] = rx_cir_low;
        write_entry(p, channel, entry);
      end
    end
  endtask

  function automatic int random_length(int low, int high);
    int pick;
    pick = $urandom_range(99);
    if (pick < 8) return $urandom_range(1518, 1000);
    if (pick < 30) return $urandom_range(low + 20, low);
    return $urandom_range(high, low);
  endfunction

  task automatic random_traffic(int frames);
    for (int i = 0; i < frames; i++) begin
      for (int s = 0; s < STREAMS; s++) begin
        int port, channel, length, declared, pick, own;
        port    = $urandom_range(PORTS - 1);
        channel = random_channels[port][$urandom_range(random_channels[port].size() - 1)];
        // Streams send to a tightly policed channel only where they are its sender
        if (random_mode[port][channel] == POLICE_TIGHT && random_sender[port][channel] != s) begin
          own = -1;
          foreach (random_channels[port][k]) begin
            if (random_sender[port][random_channels[port][k]] == s) own = random_channels[port][k];
          end
          if (own >= 0) begin
            channel = own;
          end else begin
            port    = (port + 1) % PORTS;
            channel = random_channels[port][$urandom_range(random_channels[port].size() - 1)];
            if (random_mode[port][channel] == POLICE_TIGHT) begin
              port    = (port + 1) % PORTS;
              channel = random_channels[port][0];
            end
          end
        end
        length   = random_length(14, 300);
        declared = length;
        pick     = $urandom_range(99);
        if (pick < 3) begin
          declared = length + $urandom_range(40, 1);
        end else if (pick < 6 && length > 20) begin
          declared = length - $urandom_range(length - 14, 1);
        end else if (pick < 8) begin
          channel = $urandom_range(127, CHANNELS);
        end
        void'(send_tx(s, port, channel, length, declared));
      end
      for (int p = 0; p < PORTS; p++) begin
        int channel, pick;
        bit [11:0] vid;
        channel = random_channels[p][$urandom_range(random_channels[p].size() - 1)];
        vid     = 200 + 7 * channel;
        pick    = $urandom_range(99);
        if (pick < 3) begin
          vid = 12'd3999;
        end
        void'(send_rx(p, random_length(64, 300), vid, chance(30), pick >= 97));
      end
    end
  endtask

  task automatic test_random();
    calibrate(0);
    calibrate(5);
    configure_random(3);
    for (int i = 0; i < PORTS; i++) begin
      host_tx_gap[i]   = $urandom_range(30);
      mac_rx_gap[i]    = $urandom_range(10);
      host_rx_ready[i] = $urandom_range(100, 60);
      mac_tx_ready[i]  = $urandom_range(100, 70);
    end
    random_traffic(3 * scale);
    drain();
    board.check_tx(cycle);
    board.check_rx();
    pe_log::info($sformatf("random: %0d sent and %0d dropped on transmit, %0d delivered and %0d dropped on receive",
                           board.tx_sent, board.tx_dropped, board.rx_delivered, board.rx_dropped));
    board.forget();
    foreach (random_channels[0][i]) begin
      // Channels with several senders have no known order of lookups
      if (random_mode[0][random_channels[0][i]] == POLICE_TIGHT) begin
        check_policer(0, DIR_TX, random_channels[0][i]);
      end
      check_policer(0, DIR_RX, random_channels[0][i]);
    end
    check_counters(2, 8'h21);
  endtask

  // ====================================================================
  // Contention on one port
  // ====================================================================

  task automatic test_contention();
    entry_t     entry;
    int         order[$];
    int         count[STREAMS];
    int         frames;
    pe_tx_frame first, second, holder;
    frames = 2 * scale;
    for (int c = 0; c < 3; c++) begin
      entry = make_entry(300 + c, c, c, 0, 0, 511);
      write_entry(3, c, entry);
      write_entry(4, c, entry);
    end

    // Every stream to port 3 at once
    hold_all(1);
    for (int i = 0; i < frames; i++) begin
      for (int s = 0; s < STREAMS; s++) begin
        void'(send_tx(s, 3, s % 3, random_length(60, 200), 0));
        board.tx_frames[$].declared = board.tx_frames[$].data.size();
      end
    end
    @(posedge clk);
    hold_all(0);
    drain();

    // Round-robin: between two frames of one stream, while every stream
    // still has frames waiting, no other stream sends more than two
    foreach (count[s]) count[s] = 0;
    begin
      int since[STREAMS][STREAMS];
      foreach (since[a, b]) since[a][b] = 0;
      foreach (board.mac_seen[3][i]) begin
        int stream;
        stream = board.mac_seen[3][i].data[7];
        if (stream >= STREAMS) continue;
        if (count[stream] != 0) begin
          foreach (since[stream][other]) begin
            if (other != stream && since[stream][other] > 2) begin
              pe_log::error($sformatf("port 3 sent %0d frames of stream %0d between two of stream %0d", since[stream][other], other, stream));
            end
          end
        end
        foreach (since[stream][other]) since[stream][other] = 0;
        foreach (since[a]) since[a][stream]++;
        count[stream]++;
        if (count[stream] == frames) break;
      end
    end
    board.check_tx(cycle);
    if (board.tx_dropped != 0) begin
      pe_log::error($sformatf("%0d frames lost under contention", board.tx_dropped));
    end
    board.forget();

    // A frame that loses its column must not be passed by the next one
    for (int variant = 0; variant < 4; variant++) begin
      holder = send_tx(1, 3, 1, 1500, 1500);
      while (holder.accepted < 0) @(posedge clk);
      cycles(2 + variant);
      first  = send_tx(0, 3, 0, (variant % 2) ? 400 : 60, 0);
      first.declared = first.data.size();
      second = send_tx(0, 3, 0, 60, 60);
      if (variant >= 2) begin
        void'(send_tx(0, 4, 0, 60, 60));
        void'(send_tx(2, 3, 2, 200, 200));
      end
      drain();
      board.check_tx(cycle);
      if (!first.seen || !second.seen || first.out_first > second.out_first) begin
        pe_log::error($sformatf("case %0d: F1 seen %0d at %0d, F2 seen %0d at %0d", variant, first.seen, first.out_first,
                                second.seen, second.out_first));
      end
      board.forget();
    end
    check_counters(2, 8'h08);
  endtask

  // ====================================================================
  // All ports to all streams
  // ====================================================================

  task automatic test_fan_in();
    entry_t entry;
    longint released, total, target, done_at, delivered;
    real    rate;
    int     frames;
    frames = 2 * scale;
    for (int p = 0; p < PORTS; p++) begin
      for (int c = 0; c < STREAMS / 2; c++) begin
        entry = make_entry(400 + c, c, 8 * p + c, c + STREAMS / 2, 8 * p + c + STREAMS / 2, 511);
        write_entry(p, c, entry);
      end
    end

    // Fill every slice with frames for every stream
    for (int s = 0; s < STREAMS; s++) begin
      host_rx_ready[s] = 0;
    end
    for (int i = 0; i < frames; i++) begin
      for (int s = 0; s < STREAMS; s++) begin
        for (int p = 0; p < PORTS; p++) begin
          int stream;
          stream = (s + p + i) % STREAMS;
          void'(send_rx(p, 64, 400 + stream % (STREAMS / 2), stream >= STREAMS / 2, 0));
        end
      end
    end
    while (drivers_busy()) @(posedge clk);
    cycles(200);

    // Release every stream and measure the total beat rate
    for (int s = 0; s < STREAMS; s++) begin
      host_rx_beats[s] = 0;
      host_rx_ready[s] = 100;
    end
    @(posedge clk);
    released = cycle;
    total    = longint'(frames) * PORTS * STREAMS * 4;
    target   = total * 9 / 10;
    done_at  = -1;
    while (cycle - released < 100000) begin
      @(posedge clk);
      delivered = 0;
      foreach (host_rx_beats[s]) delivered += host_rx_beats[s];
      if (delivered >= target) begin
        done_at = cycle;
        break;
      end
    end
    rate = (done_at > released) ? real'(target) / real'(done_at - released) : 0.0;
    pe_log::info($sformatf("all ports to all streams: %.2f beats a cycle; beats of streams 0 to 7: %0d %0d %0d %0d %0d %0d %0d %0d",
                           rate, host_rx_beats[0], host_rx_beats[1], host_rx_beats[2], host_rx_beats[3],
                           host_rx_beats[4], host_rx_beats[5], host_rx_beats[6], host_rx_beats[7]));
    if (rate < 3.4) begin
      pe_log::error($sformatf("all ports to all streams gave %.2f beats a cycle, below 3.4", rate));
    end
    drain();
    board.check_rx();
    if (board.rx_dropped != 0) begin
      pe_log::error($sformatf("%0d frames dropped", board.rx_dropped));
    end
    board.forget();
    check_counters(1, 8'h80);
  endtask

  // ====================================================================
  // Stalled stream
  // ====================================================================

  localparam int STALL_PORTS = 4;

  task automatic test_stall();
    entry_t entry;
    int     frames, missing;
    frames = 12 * scale;
    // Streams 0 to 5 share channels 0 to 2 in pairs, one as the unicast
    // and one as the group stream. Streams 6 and 7 have channels 3 and 7.
    for (int p = 0; p < STALL_PORTS; p++) begin
      for (int c = 0; c < 4; c++) begin
        entry = make_entry(500 + c, 2 * c, 8 * p + 2 * c, (c == 3) ? 0 : 2 * c + 1, 8 * p + 2 * c + 1, 511);
        write_entry(p, c, entry);
      end
      entry = make_entry(507, 7, 8 * p + 7, 7, 8 * p + 7, 8);
      write_entry(p, 7, entry);
    end

    // Stream 7 holds tready low while the others run at rate; every other
    // frame of each port is for stream 7, far beyond its credit
    host_rx_ready[7] = 0;
    for (int p = 0; p < STALL_PORTS; p++) begin
      board.may_lose[p][7] = 1;
    end
    for (int i = 0; i < frames; i++) begin
      for (int p = 0; p < STALL_PORTS; p++) begin
        int stream;
        stream = (i % 2 == 0) ? 7 : (i / 2 + p) % 7;
        void'(send_rx(p, 64, (stream == 7) ? 507 : 500 + stream / 2, stream % 2 == 1 && stream != 7, 0));
      end
    end
    while (drivers_busy()) @(posedge clk);
    cycles(300);
    missing = 0;
    foreach (board.rx_frames[i]) begin
      if (board.rx_frames[i].data[15] != 8'(500 + 7)) begin
        missing++;
      end
    end
    for (int s = 0; s < 7; s++) begin
      missing -= board.host_seen[s].size();
    end
    if (missing != 0) begin
      pe_log::error($sformatf("%0d frames for running streams not delivered 300 cycles after the traffic, stream 7 stalled", missing));
    end
    host_rx_ready[7] = 100;
    drain();
    board.check_rx();
    if (board.rx_dropped == 0) begin
      pe_log::error("stream 7 lost no frame beyond its credit of 8 cells");
    end
    board.forget();
    check_counters(2, 8'h01);
    for (int p = 0; p < STALL_PORTS; p++) begin
      board.may_lose[p][7] = 0;
    end

    // A group frame for a stalled stream must not hold back unicast frames
    entry = make_entry(600, 0, 5, 6, 9, 511);
    write_entry(2, 10, entry);
    host_rx_ready[6] = 0;
    host_rx_ready[7] = 0;
    void'(send_rx(2, 100, 600, 1, 0));
    for (int i = 0; i < 10; i++) begin
      void'(send_rx(2, 80, 600, 0, 0));
    end
    while (drivers_busy()) @(posedge clk);
    cycles(300);
    if (board.host_seen[0].size() != 10) begin
      pe_log::error($sformatf("stream 0 got %0d of 10 unicast frames behind a group frame for stalled stream 6",
                              board.host_seen[0].size()));
    end
    host_rx_ready[6] = 100;
    host_rx_ready[7] = 100;
    drain();
    if (board.host_seen[6].size() != 1) begin
      pe_log::error("the group frame did not reach stream 6");
    end
    board.check_rx();
    board.forget();
    check_counters(1, 8'h04);
  endtask

  // ====================================================================
  // Queues and entry units of every slice
  // ====================================================================

  localparam int QUEUE_CHANNEL = 19;
  localparam int QUEUE_SVID    = 1900;

  // After a lone frame or frames far apart on a generous channel, both
  // deficits hold exactly the need of the last frame. Word 0 holds the
  // committed deficit and the low bits of the peak deficit.
  task automatic check_last_need(int port, int direction, int length);
    bit        err;
    bit [31:0] word, again;
    reg_access(0, entry_address(port, REGION_POLICER, direction, QUEUE_CHANNEL, 0), 0, err, word);
    if (err || word != {12'(16 * length), 20'(16 * length)}) begin
      pe_log::error($sformatf("port %0d channel %0d %s policer word 0 is %h (err %0d) after a %0d-byte frame, expected %h",
                              port, QUEUE_CHANNEL, direction == DIR_TX ? "transmit" : "receive", word, err, length,
                              {12'(16 * length), 20'(16 * length)}));
    end
    // A read leaves the entry unchanged
    if (direction == DIR_RX) begin
      reg_access(0, entry_address(port, REGION_POLICER, direction, QUEUE_CHANNEL, 0), 0, err, again);
      if (err || again != word) begin
        pe_log::error($sformatf("port %0d receive policer read again gave %h (err %0d), first %h", port, again, err, word));
      end
    end
  endtask

  bit queue_read_back [PORTS];

  // Queue corner cases on ports 0, 5 and 2, while the register port
  // reads every slice back
  task automatic queue_traffic();
    int frames;

    // Port 0: a stalled stream holds about 90 cells of two queues,
    // unicast frames first so that one queue is picked twice before its
    // head is known
    frames = 12;
    host_rx_ready[0] = 0;
    for (int i = 0; i < 2 * frames; i++) begin
      void'(send_rx(0, (i % 3 == 2) ? 180 : 250, 1500, i >= frames, 0));
    end
    while (drivers_busy()) @(posedge clk);
    cycles(40);
    host_rx_ready[0] = 100;

    // Port 5: after a pick of its last queue, the scheduler wraps round
    // to a lower queue of an odd stream
    wait (queue_read_back[5]);
    void'(send_rx(5, 200, 2300, 1, 0));
    void'(send_rx(5, 200, 2300, 0, 0));
    void'(send_rx(5, 100, QUEUE_SVID, 0, 0));
    void'(send_rx(5, 200, 2300, 0, 0));

    // Port 2: transmit decisions pile up behind a slow MAC, with dropped
    // frames among them
    wait (queue_read_back[2]);
    mac_tx_ready[2] = 25;
    for (int i = 0; i < 38; i++) begin
      void'(send_tx(2, 2, (i % 2) ? CHANNELS + 6 : QUEUE_CHANNEL, 60 + i, 60 + i));
    end
    drain();
    mac_tx_ready[2] = 100;
  endtask

  // Frames seen at every host stream
  function automatic int delivered_count();
    int count;
    count = 0;
    foreach (board.host_seen[s]) count += board.host_seen[s].size();
    return count;
  endfunction

  // Port 5: one lone frame on each channel queue in falling order, so
  // that every pick wraps round the pointer to the only ready queue. The
  // last queue goes first twice, to move the pointer past it. No queue
  // uses stream 0.
  task automatic wrap_picks();
    entry_t entry;
    for (int c = 0; c < CHANNELS; c++) begin
      entry = make_entry(3000 + c, 1 + c % 7, 40 + c, 7, 41, 511);
      write_entry(5, c, entry);
    end
    drain(20);
    for (int q = 2 * CHANNELS; q >= 0; q--) begin
      int queue;
      queue = (q == 2 * CHANNELS) ? q - 1 : q;
      void'(send_rx(5, 64, 3000 + queue / 2, queue % 2, 0));
      for (int wait_cycles = 0; wait_cycles < 200 && delivered_count() <= 2 * CHANNELS - q; wait_cycles++) begin
        @(posedge clk);
      end
    end
    drain(8);
    board.check_rx();
    if (board.rx_delivered != 2 * CHANNELS + 1) begin
      pe_log::error($sformatf("%0d of %0d lone frames of port 5 were delivered", board.rx_delivered, 2 * CHANNELS + 1));
    end
    board.forget();
    wrap_moved_picks();
  endtask

  // Port 5: channels 0 to 6 still use streams 1 to 7, now all stalled,
  // and each leaves frames in its queue. Each channel then moves to stream 0, so
  // that the waiting frames go to the moved list of the old stream. The
  // streams run again one at a time from stream 7 down, and every moved
  // list after the first is picked alone with the pointer past it.
  task automatic wrap_moved_picks();
    entry_t entry;
    int     expected;
    for (int s = 1; s < STREAMS; s++) begin
      host_rx_ready[s] = 0;
    end
    for (int c = 0; c < STREAMS - 1; c++) begin
      for (int i = 0; i < 6; i++) begin
        void'(send_rx(5, 260, 3000 + c, 0, 0));
      end
    end
    while (drivers_busy()) @(posedge clk);
    cycles(50);

    model.slices[5].keep_earlier();
    for (int c = 0; c < STREAMS - 1; c++) begin
      entry = make_entry(3000 + c, 0, 60 + c, 7, 41, 511);
      write_entry(5, c, entry);
      void'(send_rx(5, 64, 3000 + c, 0, 0));
    end
    while (drivers_busy()) @(posedge clk);
    cycles(50);

    expected = STREAMS - 1;
    for (int s = STREAMS - 1; s > 0; s--) begin
      host_rx_ready[s] = 100;
      expected += 6;
      for (int wait_cycles = 0; wait_cycles < 400 && delivered_count() < expected; wait_cycles++) begin
        @(posedge clk);
      end
    end
    drain();
    foreach (board.rx_frames[i]) begin
      board.rx_frames[i].either_table = 1;
    end
    board.check_rx();
    if (board.rx_delivered != 7 * (STREAMS - 1)) begin
      pe_log::error($sformatf("%0d of %0d frames moved to stream 0 on port 5 were delivered", board.rx_delivered, 7 * (STREAMS - 1)));
    end
    board.forget();
    model.slices[5].earlier_valid = 0;
  endtask

  task automatic test_queues();
    entry_t     entry;
    int         rx_length[PORTS];
    int         order[PORTS] = '{5, 2, 0, 1, 3, 4, 6, 7};

    // One policed channel on every port. Ports 2 and 3 also take its
    // group frames, and port 5 sends its unicast frames to an odd stream.
    for (int p = 0; p < PORTS; p++) begin
      entry = make_entry(QUEUE_SVID, (p == 5) ? 1 : p, 32 * p + 1, 2, 32 * p + 2, 511);
      entry = police(entry, DIR_TX, POLICE_GENEROUS);
      entry = police(entry, DIR_RX, POLICE_GENEROUS);
      write_entry(p, QUEUE_CHANNEL, entry);
      queue_read_back[p] = 0;
    end
    entry = make_entry(1500, 0, 7, 0, 8, 511);
    write_entry(0, 15, entry);
    entry = make_entry(2300, 0, 9, 0, 10, 511);
    write_entry(5, CHANNELS - 1, entry);

    // Every slice: a multi-cell frame, a frame dropped for its MAC error
    // after its cells were written, and a transmit frame
    for (int p = 0; p < PORTS; p++) begin
      rx_length[p] = 150 + 8 * p;
      void'(send_rx(p, 130, QUEUE_SVID, 0, 1));
      if (p == 2 || p == 3) begin
        void'(send_rx(p, 90, QUEUE_SVID, 1, 0));
      end
      void'(send_rx(p, rx_length[p], QUEUE_SVID, 0, 0));
      void'(send_tx(p, p, QUEUE_CHANNEL, 100 + p, 100 + p));
    end
    drain();
    board.check_tx(cycle);
    board.check_rx();
    if (board.tx_dropped != 0 || board.rx_dropped != PORTS) begin
      pe_log::error($sformatf("%0d transmit and %0d receive frames dropped, expected 0 and %0d",
                              board.tx_dropped, board.rx_dropped, PORTS));
    end
    board.forget();

    // Policer state and counters of every slice, beside the queue cases
    fork
      queue_traffic();
      foreach (order[k]) begin
        int p;
        p = order[k];
        check_last_need(p, DIR_RX, rx_length[p] - TAG_BYTES);
        check_last_need(p, DIR_TX, 100 + p);
        reg_check(entry_address(p, REGION_COUNTER, DIR_TX, QUEUE_CHANNEL, 0));
        reg_check(entry_address(p, REGION_COUNTER, DIR_RX, QUEUE_CHANNEL, 0));
        queue_read_back[p] = 1;
      end
    join
    drain();
    board.check_tx(cycle);
    board.check_rx();
    if (board.rx_dropped != 0) begin
      pe_log::error($sformatf("%0d receive frames of the queue cases were dropped", board.rx_dropped));
    end
    board.forget();
    check_free_cells();
    wrap_picks();
  endtask

  // ====================================================================
  // Length and channel errors
  // ====================================================================

  task automatic test_errors();
    entry_t     entry;
    int         frames, lost;
    pe_rx_frame full_frame;
    int         fill_ports[4] = '{3, 4, 5, 6};
    int         fill_drop[4]  = '{20, -1, 5, 14};
    calibrate(2);
    entry = make_entry(700, 1, 11, 2, 12, 511);
    write_entry(1, 0, entry);
    write_entry(5, 0, entry);
    entry.valid = 0;
    write_entry(1, 5, entry);

    // Transmit: long, short, declared under 14, bad channel, invalid entry
    void'(send_tx(1, 1, 0, 200, 60));
    void'(send_tx(1, 1, 0, 60, 60));
    void'(send_tx(1, 1, 0, 9000, 60));
    void'(send_tx(1, 1, 0, 60, 60));
    void'(send_tx(1, 1, 0, 100, 200));
    void'(send_tx(1, 1, 0, 20, 64));
    void'(send_tx(1, 1, 0, 13, 13));
    void'(send_tx(1, 1, 0, 60, 0));
    void'(send_tx(1, 1, 0, 60, 13));
    void'(send_tx(1, 1, CHANNELS, 60, 60));
    void'(send_tx(1, 1, 127, 60, 60));
    void'(send_tx(1, 1, 5, 60, 60));
    void'(send_tx(1, 1, 0, 61, 61));
    void'(send_tx(2, 5, 0, 77, 76));
    void'(send_tx(2, 5, 0, 16, 16));
    void'(send_tx(2, 5, 0, 32, 33));
    void'(send_tx(2, 5, 0, 60, 60));

    // Receive: no tag, unknown S-VID, MAC error, no credit, red; the slice
    // bench sends the frames over 16,383 bytes
    entry = make_entry(710, 3, 21, 3, 22, 511);
    write_entry(2, 1, entry);
    entry = make_entry(711, 3, 23, 3, 24, 0);
    write_entry(2, 2, entry);
    entry = make_entry(712, 3, 25, 3, 26, 511);
    entry.rx_cbs = 1;
    entry.rx_pbs = 1;
    write_entry(2, 3, entry);
    void'(send_rx(2, 17, 710, 0, 0));
    void'(send_rx(2, 12, 710, 0, 0));
    void'(send_rx(2, 64, 710, 0, 0));
    mac_rx_queue[2][$].data[13] = 8'h00;
    void'(send_rx(2, 64, 710, 0, 0));
    void'(send_rx(2, 64, 799, 0, 0));
    void'(send_rx(2, 64, 710, 0, 1));
    void'(send_rx(2, 18, 710, 0, 0));
    void'(send_rx(2, 64, 711, 0, 0));
    void'(send_rx(2, 64, 711, 1, 0));
    void'(send_rx(2, 300, 712, 0, 0));
    void'(send_rx(2, 104, 712, 0, 0));
    void'(send_rx(2, 104, 712, 0, 0));
    void'(send_rx(2, 104, 712, 0, 0));
    void'(send_rx(2, 64, 710, 1, 0));
    drain();
    board.check_tx(cycle);
    board.check_rx();
    board.forget();
    check_counters(8, 8'h26);
    check_policer(2, DIR_RX, 3);

    // No free cells: a stalled stream on each of ports 3 to 6 while the
    // port fills its buffer on two channels, each with credit for more
    // than half of it, first with 1,024-byte frames and then with
    // single-cell frames. A frame dropped for its MAC error, at a
    // different depth on ports 3, 5 and 6, must give back all its cells,
    // so that these ports take as many frames as port 4.
    frames = 36;
    foreach (fill_ports[k]) begin
      int p;
      p = fill_ports[k];
      entry = make_entry(720, p + 1, 30, p + 1, 31, 300);
      write_entry(p, 0, entry);
      entry = make_entry(721, p + 1, 32, p + 1, 33, 300);
      write_entry(p, 1, entry);
      host_rx_ready[p + 1] = 0;
      board.may_lose[p][0] = 1;
      board.may_lose[p][1] = 1;
    end

    // Port 7 fills its buffer exactly, with every frame held on stalled
    // stream 0, and its last stored frame is on channel 17. The frames
    // that follow find no cell and are on channel 0, so their channels
    // differ in bit 4, which the buffer keeps apart from the link word.
    // The sizes are chosen so that the last frame, as the design now
    // allocates, starts at a cell whose index is 2 modulo 8.
    entry = make_entry(730, 0, 34, 0, 35, 300);
    write_entry(7, 0, entry);
    entry = make_entry(731, 0, 36, 0, 37, 300);
    write_entry(7, 17, entry);
    host_rx_ready[0] = 0;
    board.may_lose[7][0]  = 1;
    board.may_lose[7][17] = 1;
    void'(send_rx(7, 64, 730, 0, 0));
    void'(send_rx(7, 64, 730, 0, 0));
    for (int i = 0; i < 30; i++) begin
      void'(send_rx(7, 1028, 730 + i % 2, 0, 0));
    end
    void'(send_rx(7, 1796, 730, 0, 0));
    full_frame = send_rx(7, 324, 731, 0, 0);
    for (int i = 0; i < 6; i++) begin
      void'(send_rx(7, 64, 730, 0, 0));
    end

    for (int i = 0; i < frames + 24; i++) begin
      foreach (fill_ports[k]) begin
        if (i == fill_drop[k]) begin
          void'(send_rx(fill_ports[k], 1028, 720, 0, 1));
        end
        void'(send_rx(fill_ports[k], (i < frames) ? 1028 : 64, 720 + i % 2, 0, 0));
      end
    end
    while (drivers_busy()) @(posedge clk);
    cycles(50);
    foreach (fill_ports[k]) begin
      host_rx_ready[fill_ports[k] + 1] = 100;
    end
    host_rx_ready[0] = 100;
    drain();
    board.check_rx();
    if (!full_frame.seen) begin
      pe_log::error($sformatf("frame %0d of port 7, which fills its buffer exactly, was not delivered", full_frame.id));
    end
    begin
      int taken[PORTS];
      lost = 0;
      foreach (taken[p]) taken[p] = 0;
      foreach (board.rx_frames[i]) begin
        if (board.rx_frames[i].seen) begin
          taken[board.rx_frames[i].port]++;
        end else if (board.rx_frames[i].port == 3 && !board.rx_frames[i].mac_error) begin
          lost++;
        end
      end
      if (lost == 0) begin
        pe_log::error("no frame was dropped with the buffer of port 3 full");
      end
      foreach (fill_ports[k]) begin
        if (taken[fill_ports[k]] != taken[4]) begin
          pe_log::error($sformatf("port %0d took %0d frames into a full buffer, port 4 took %0d",
                                  fill_ports[k], taken[fill_ports[k]], taken[4]));
        end
      end
    end
    board.forget();
    board.allow_cells = 1;
    check_counters(2, 8'h08);
    if (model.slices[3].slice_counter[REG_RX_NO_CELLS] != lost) begin
      pe_log::error($sformatf("RX_NO_CELLS of port 3 is %0d with %0d frames lost to a full buffer",
                              model.slices[3].slice_counter[REG_RX_NO_CELLS], lost));
    end
    foreach (fill_ports[k]) begin
      board.may_lose[fill_ports[k]][0] = 0;
      board.may_lose[fill_ports[k]][1] = 0;
    end
    board.may_lose[7][0]  = 0;
    board.may_lose[7][17] = 0;
    board.clear_allowances();
  endtask

  // ====================================================================
  // Registers
  // ====================================================================

  task automatic test_registers();
    bit [31:0]  data, unused;
    bit [127:0] value;
    entry_t     entry;
    policer_t   state;

    // Top registers
    reg_check(16'h0000);
    reg_check(16'h0001);
    reg_check(16'h0002);
    reg_write(16'h0002, 32'hA5C3_0F96);
    reg_check(16'h0002);
    reg_write(16'h0000, 32'h1);
    reg_write(16'h0001, 32'h1);
    reg_check(16'h0000);
    reg_check(16'h0003);
    reg_check(16'h0010);
    reg_check(16'h7FFF);
    reg_check(16'h4002);
    reg_write(16'h0003, 32'h1);

    // Slice registers, table, policer and counter regions of one slice,
    // and a status read and a refused read of every other slice
    for (int p = 0; p < PORTS; p++) begin
      if (p != 3) begin
        reg_check(slice_address(p, REGION_SLICE, 0, 0));
        reg_check(slice_address(p, REGION_TABLE, CHANNELS, 0));
        continue;
      end
      for (int k = 0; k < 10; k++) begin
        reg_check(slice_address(p, REGION_SLICE, 0, 0) | 16'(k));
      end
      reg_check(slice_address(p, REGION_SLICE, 0, 0) | 16'h3FF);
      reg_write(slice_address(p, REGION_SLICE, 0, 0), 32'h1);
      reg_write(slice_address(p, REGION_SLICE, 0, 0) | 16'h1, 32'h1);

      // Written invalid, so that no frame matches the random S-VID
      value = {$urandom, $urandom, $urandom, $urandom};
      value[0] = 1'b0;
      for (int k = 0; k < 4; k++) begin
        reg_write(slice_address(p, REGION_TABLE, p == 0 ? 0 : CHANNELS - 1, k), value[32*k +: 32]);
      end
      for (int k = 0; k < 4; k++) begin
        reg_check(slice_address(p, REGION_TABLE, p == 0 ? 0 : CHANNELS - 1, k));
      end
      reg_check(slice_address(p, REGION_TABLE, CHANNELS, 0));
      reg_check(slice_address(p, REGION_TABLE, 127, 0));
      reg_write(slice_address(p, REGION_TABLE, CHANNELS, 3), 32'h1);
      reg_check(slice_address(p, REGION_TABLE, 3, 4));
      reg_check(slice_address(p, REGION_TABLE, 3, 7));
      reg_write(slice_address(p, REGION_TABLE, 3, 5), 32'h1);

      for (int d = 0; d < 2; d++) begin
        state = {24'($urandom), 20'($urandom), 20'($urandom)};
        reg_write(entry_address(p, REGION_POLICER, d, 7 + d, 0), state[31:0]);
        reg_write(entry_address(p, REGION_POLICER, d, 7 + d, 1), state[63:32]);
        read_entry(p, REGION_POLICER, d, 7 + d, value);
        if (value[63:0] != state && !(value[39:0] == 0)) begin
          pe_log::error($sformatf("policer entry read %h after writing %h", value[63:0], state));
        end
        model.slices[p].policers[d][7 + d].write(value[63:0], 0, 0);
        reg_check(entry_address(p, REGION_POLICER, d, 7 + d, 2));
        reg_check(entry_address(p, REGION_POLICER, d, 7 + d, 3));
        reg_check(entry_address(p, REGION_POLICER, d, CHANNELS, 0));

        value = {$urandom, $urandom, $urandom, $urandom};
        for (int k = 0; k < 4; k++) begin
          reg_write(entry_address(p, REGION_COUNTER, d, 9 + d, k), value[32*k +: 32]);
        end
        for (int k = 0; k < 4; k++) begin
          reg_check(entry_address(p, REGION_COUNTER, d, 9 + d, k));
        end
        reg_check(entry_address(p, REGION_COUNTER, d, 127, 0));
      end
    end

    // Holding registers: reads take the captured entry, writes commit on the last word
    reg_check(slice_address(2, REGION_TABLE, CHANNELS - 1, 0));
    reg_check(slice_address(2, REGION_TABLE, 4, 2));
    reg_check(entry_address(2, REGION_COUNTER, DIR_RX, 12, 3));
    reg_check(entry_address(2, REGION_COUNTER, DIR_TX, 9, 0));
    reg_check(slice_address(2, REGION_TABLE, 6, 1));
    value = {$urandom, $urandom, $urandom, $urandom};
    value[0] = 1'b0;
    reg_write(slice_address(2, REGION_TABLE, 20, 0), value[31:0]);
    reg_write(slice_address(2, REGION_TABLE, 21, 1), value[63:32]);
    reg_write(slice_address(2, REGION_TABLE, CHANNELS, 2), 32'hFFFF_FFFF);
    reg_write(slice_address(2, REGION_TABLE, 22, 2), value[95:64]);
    reg_write(slice_address(2, REGION_TABLE, 23, 3), value[127:96]);
    for (int c = 20; c < 24; c++) begin
      for (int k = 0; k < 4; k++) begin
        reg_check(slice_address(2, REGION_TABLE, c, k));
      end
    end
    reg_write(entry_address(2, REGION_POLICER, DIR_RX, 10, 0), 32'h0001_2345);
    reg_write(entry_address(2, REGION_POLICER, DIR_TX, 11, 1), 32'h0000_0000);
    read_entry(2, REGION_POLICER, DIR_TX, 11, value);
    if (value[63:0] != 64'h0000_0000_0001_2345 && value[39:0] != 0) begin
      pe_log::error($sformatf("policer write from the holding register gave %h", value[63:0]));
    end
    model.slices[2].policers[DIR_TX][11].write(value[63:0], 0, 0);
    reg_write(entry_address(2, REGION_COUNTER, DIR_TX, 12, 0), 32'h1111_1111);
    reg_write(entry_address(2, REGION_COUNTER, DIR_RX, 13, 1), 32'h2222_2222);
    reg_write(slice_address(2, REGION_TABLE, 14, 2), 32'h3333_3333);
    reg_write(entry_address(2, REGION_COUNTER, DIR_RX, 15, 3), 32'h4444_4444);
    for (int k = 0; k < 4; k++) begin
      reg_check(entry_address(2, REGION_COUNTER, DIR_RX, 15, k));
      reg_check(entry_address(2, REGION_COUNTER, DIR_TX, 12, k));
    end

    // Every bit of a receive counter entry, set and read back
    for (int k = 0; k < 4; k++) begin
      reg_write(entry_address(2, REGION_COUNTER, DIR_RX, 16, k), 32'hFFFF_FFFF);
    end
    for (int k = 0; k < 4; k++) begin
      reg_check(entry_address(2, REGION_COUNTER, DIR_RX, 16, k));
    end

    // A request while one is outstanding is ignored
    reg_extra_request = 1;
    reg_check(16'h0002);
    reg_check(16'h0002);

    test_register_traffic();
  endtask

  // Counter reads and writes, and a policer write, under back-to-back traffic
  task automatic test_register_traffic();
    entry_t     entry;
    bit [127:0] value;
    counter_t   counter, written;
    policer_t   state;
    longint     write_start, write_end, previous;
    int         frames, after_low, after_high, greens, yellows, reds;
    bit         order_ok;
    bit [39:0]  frames_after;
    bit [47:0]  bytes_after;
    frames = 16 * scale;
    calibrate(0);
    entry = make_entry(800, 0, 1, 0, 2, 511);
    write_entry(0, 3, entry);
    entry = make_entry(801, 0, 1, 0, 2, 511);
    entry.tx_cbs = 16;
    entry.tx_pbs = 16;
    write_entry(0, 4, entry);

    // Counter reads under traffic never tear
    for (int i = 0; i < frames; i++) begin
      void'(send_tx(0, 0, 3, 60, 60));
      void'(send_rx(0, 64, 800, 0, 0));
    end
    previous = 0;
    for (int i = 0; i < 3; i++) begin
      read_entry(0, REGION_COUNTER, DIR_TX, 3, value);
      counter = value;
      if (counter.bytes != counter.frames * 64 || counter.drops != 0 || counter.frames < previous) begin
        pe_log::error($sformatf("transmit counter read under traffic: frames %0d bytes %0d drops %0d", counter.frames, counter.bytes, counter.drops));
      end
      previous = counter.frames;
      read_entry(0, REGION_COUNTER, DIR_RX, 3, value);
      counter = value;
      if (counter.bytes != counter.frames * 60 || counter.drops != 0) begin
        pe_log::error($sformatf("receive counter read under traffic: frames %0d bytes %0d drops %0d", counter.frames, counter.bytes, counter.drops));
      end
    end

    // Counter write under traffic, near the wrap of each field
    written.drops  = 40'h12_3456_789A;
    written.frames = 40'hFF_FFFF_FFF0;
    written.bytes  = 48'hFFFF_FFFF_F000;
    reg_write(entry_address(0, REGION_COUNTER, DIR_TX, 3, 0), written[31:0]);
    reg_write(entry_address(0, REGION_COUNTER, DIR_TX, 3, 1), written[63:32]);
    reg_write(entry_address(0, REGION_COUNTER, DIR_TX, 3, 2), written[95:64]);
    write_start = cycle;
    reg_write(entry_address(0, REGION_COUNTER, DIR_TX, 3, 3), written[127:96]);
    write_end = cycle;
    drain();
    after_low  = 0;
    after_high = 0;
    foreach (board.mac_seen[0][i]) begin
      if (board.mac_seen[0][i].first_beat > write_end + 8) after_low++;
      if (board.mac_seen[0][i].first_beat > write_start - 16) after_high++;
    end
    read_entry(0, REGION_COUNTER, DIR_TX, 3, value);
    counter = value;
    frames_after = counter.frames - written.frames;
    bytes_after  = counter.bytes - written.bytes;
    if (counter.drops != written.drops || bytes_after != 48'(frames_after) * 64 ||
        frames_after < after_low || frames_after > after_high) begin
      pe_log::error($sformatf("counter written under traffic: frames %h bytes %h drops %h after writing %h %h %h; %0d to %0d frames after the write",
                              counter.frames, counter.bytes, counter.drops, written.frames, written.bytes, written.drops, after_low, after_high));
    end
    board.check_tx(cycle);
    board.check_rx();
    board.forget();
    model.slices[0].counters[DIR_TX][3] = counter;

    // Policer write under traffic: empty committed bucket from then on
    for (int i = 0; i < 2 * frames; i++) begin
      void'(send_tx(0, 0, 4, 60, 60));
    end
    cycles(4 * frames / 2);
    state.committed_deficit = 16 * 4096;
    state.peak_deficit      = 0;
    state.stamp             = 24'(core_time(0, DIR_TX) - 300);
    reg_write(entry_address(0, REGION_POLICER, DIR_TX, 4, 0), state[31:0]);
    write_start = cycle;
    reg_write(entry_address(0, REGION_POLICER, DIR_TX, 4, 1), state[63:32]);
    write_end = cycle;
    drain();
    greens   = 0;
    yellows  = 0;
    reds     = 0;
    order_ok = 1;
    foreach (board.mac_seen[0][i]) begin
      bit dei;
      // Later frames may be green again once the committed bucket refills
      if (board.mac_seen[0][i].first_beat > write_end + 600) break;
      dei = board.mac_seen[0][i].data[14][4];
      if (!dei) begin
        if (yellows != 0) order_ok = 0;
        greens++;
        if (board.mac_seen[0][i].first_beat > write_end + 8) order_ok = 0;
      end else begin
        yellows++;
        if (board.mac_seen[0][i].first_beat < write_start - 16) order_ok = 0;
      end
    end
    reds = 2 * frames - greens - yellows;
    if (!order_ok || yellows == 0) begin
      pe_log::error($sformatf("policer written under traffic: %0d green, %0d yellow, %0d red, in order %0d", greens, yellows, reds, order_ok));
    end
    read_entry(0, REGION_POLICER, DIR_TX, 4, value);
    begin
      policer_t final_state;
      longint   elapsed;
      final_state = value[63:0];
      elapsed     = (longint'(final_state.stamp) - longint'(state.stamp)) % STAMP_RANGE;
      if (elapsed < 0) elapsed += STAMP_RANGE;
      if (longint'(final_state.committed_deficit) != 16 * 4096 - elapsed ||
          final_state.peak_deficit > 960 * yellows || final_state.peak_deficit + 4 * 2 * frames + 64 < 960 * yellows) begin
        pe_log::error($sformatf("policer after the write: committed %0d peak %0d, %0d cycles after the written stamp, %0d yellow frames",
                                final_state.committed_deficit, final_state.peak_deficit, elapsed, yellows));
      end
    end
    board.forget();
  endtask

  // ====================================================================
  // Core reset
  // ====================================================================

  // Traffic on every port and stream, one channel a port
  task automatic background_traffic(int frames);
    entry_t entry;
    for (int p = 0; p < PORTS; p++) begin
      entry = make_entry(900 + p, p, p, (p + 1) % STREAMS, p, 511);
      entry = police(entry, DIR_TX, POLICE_GENEROUS);
      write_entry(p, p, entry);
    end
    for (int i = 0; i < frames; i++) begin
      for (int p = 0; p < PORTS; p++) begin
        void'(send_tx(p, (p + i) % PORTS, (p + i) % PORTS, random_length(40, 200), 0));
        board.tx_frames[$].declared = board.tx_frames[$].data.size();
        void'(send_rx(p, random_length(64, 200), 900 + p, chance(20), 0));
      end
    end
  endtask

  function automatic bit all_quiet();
    for (int i = 0; i < PORTS; i++) begin
      if (host_tx_tready[i] !== 1'b0 || mac_rx_tready[i] !== 1'b0 || mac_tx_tvalid[i] !== 1'b0 || host_rx_tvalid[i] !== 1'b0) begin
        return 0;
      end
    end
    return 1;
  endfunction

  // Core reset of the given length from now. The reset acts once it has
  // passed its synchronizer and pipeline, and every port must then be quiet.
  task automatic core_reset(int length);
    int settle;
    rst_n = 1'b0;
    model.set_ready(0);
    expect_mac_ready = 0;
    settle = 0;
    while (settle < length - 1) begin
      @(posedge clk);
      settle++;
      if (all_quiet()) break;
    end
    if (!all_quiet()) begin
      pe_log::error($sformatf("ports still active %0d cycles into the core reset", settle));
    end
    if (settle > reset_settle) reset_settle = settle;
    expect_quiet = 1;
    cycles(length - settle);
    @(negedge clk);
    rst_n = 1'b1;
  endtask

  // Quiet ports until the core is up again
  task automatic await_core_up();
    longint rise;
    rise = cycle;
    while (host_tx_tready[0] !== 1'b1) begin
      @(posedge clk);
      if (cycle - rise > 1000) begin
        pe_log::error("host0_tx_tready did not rise within 1000 cycles of the core reset");
        break;
      end
    end
    expect_quiet = 0;
  endtask

  task automatic after_core_reset(bit check_state);
    bit        err;
    bit [31:0] data;
    longint    rise;
    pe_tx_frame tx[PORTS];
    pe_rx_frame rx[PORTS];
    rise = cycle;
    cut_frames();
    model.core_reset(cycle);
    for (int p = 0; p < PORTS; p++) begin
      tx[p] = send_tx(p, p, p, 60, 60);
      rx[p] = send_rx(p, 64, 900 + p, 0, 0);
    end
    reg_access(0, 16'h0000, 0, err, data);
    if (!err) begin
      pe_log::error("a request just after the core reset was answered with reg_ack");
    end
    await_core_up();
    wait_core_ready();
    cycles(10);
    for (int p = 0; p < PORTS; p++) begin
      if (tx[p].accepted < 0 || rx[p].last_beat < 0) begin
        pe_log::error($sformatf("first frames after the core reset not taken on port %0d", p));
      end
    end
    drain();
    board.check_tx(cycle);
    board.check_rx();
    board.forget();
    reg_check(16'h0002);
    if (check_state) begin
      bit [127:0] value;
      for (int p = 0; p < PORTS; p += 7) begin
        int channel;
        channel = (p == 0) ? 0 : CHANNELS - 1;
        read_entry(p, REGION_TABLE, 0, channel, value);
        if (value != 0) pe_log::error($sformatf("table entry %0d of port %0d is %h after reset", channel, p, value));
        for (int d = 0; d < 2; d++) begin
          read_entry(p, REGION_POLICER, d, channel, value);
          if (value[63:0] != 0) pe_log::error($sformatf("policer %0d of port %0d is %h after reset", channel, p, value[63:0]));
          read_entry(p, REGION_COUNTER, d, channel, value);
          if (value != 0) pe_log::error($sformatf("counter %0d of port %0d is %h after reset", channel, p, value));
        end
      end
      check_counters(1, 8'h80);
      model.slices[0].free_cells = CELLS;
      reg_check(slice_address(0, REGION_SLICE, 0, 0));
    end
  endtask

  task automatic test_core_reset();
    bit        err;
    bit [31:0] data;
    reg_write(16'h0002, 32'h0BAD_F00D);

    // Mid-traffic, with a register transfer in flight
    background_traffic(4 * scale);
    cycles(150);
    reg_start(0, slice_address(3, REGION_SLICE, 0, 0), 0);
    cycles(3);
    core_reset(32);
    reg_finish(err, data);
    if (!err && data[0] !== 1'b1) begin
      pe_log::error($sformatf("request cut by the core reset answered reg_ack with %h", data));
    end
    after_core_reset(1);

    // Requests during reset get reg_err
    background_traffic(2 * scale);
    cycles(100);
    fork
      core_reset(32);
      begin
        cycles(12);
        reg_access(0, 16'h0000, 0, err, data);
        if (!err) pe_log::error("a request during the core reset was answered with reg_ack");
      end
    join
    after_core_reset(0);

    // Core reset in each cycle of a register transfer
    for (int offset = 0; offset < reset_sweep; offset += 8) begin
      reg_start(0, 16'h0002, 0);
      cycles(offset);
      core_reset(32);
      reg_finish(err, data);
      if (!err && data != 32'h0BAD_F00D) begin
        pe_log::error($sformatf("SCRATCH read cut by a core reset at %0d gave %h", offset, data));
      end
      cut_frames();
      model.core_reset(cycle);
      await_core_up();
      wait_core_ready();
      reg_check(16'h0002);
    end

    // Both resets at their minimum length, in each order, with a transfer
    // in flight
    for (int order = 0; order < 3; order++) begin
      reg_start(0, slice_address(1, REGION_SLICE, 0, 0), 0);
      fork
        begin
          if (order == 1) cycles(30);
          core_reset(32);
        end
        begin
          if (order == 0) cycles(20);
          @(negedge mgmt_clk);
          mgmt_rst_n = 1'b0;
          repeat (8) @(negedge mgmt_clk);
          mgmt_rst_n = 1'b1;
          reg_outstanding = 0;
          reg_answered    = 1;
          reg_answer_err  = 1;
        end
      join
      model.scratch = 0;
      after_core_reset(0);
    end
  endtask

  // ====================================================================
  // Management reset
  // ====================================================================

  task automatic mgmt_reset(int length);
    @(negedge mgmt_clk);
    mgmt_rst_n = 1'b0;
    repeat (length) @(negedge mgmt_clk);
    mgmt_rst_n = 1'b1;
    reg_outstanding = 0;
    reg_answered    = 0;
  endtask

  // Reset, then a request in the first cycle after it ends
  task automatic mgmt_reset_then(int length, bit write, bit [15:0] address, bit [31:0] data);
    @(negedge mgmt_clk);
    mgmt_rst_n = 1'b0;
    repeat (length - 1) @(negedge mgmt_clk);
    @(posedge mgmt_clk);
    reg_answered      = 0;
    reg_issue_we      = write;
    reg_issue_addr    = address;
    reg_issue_data    = data;
    reg_issue_now     = 1;
    reg_release_reset = 1;
  endtask

  task automatic test_mgmt_reset();
    bit         err, expected_err;
    bit [31:0]  data, expected;
    bit [15:0]  first;
    entry_t     entry;
    bit [127:0] value;
    entry = make_entry(3003, 1, 2, 3, 4, 5);
    write_entry(6, 17, entry);
    reg_write(16'h0002, 32'h5A5A_0001);

    // Management reset in each cycle of a transfer, then a request at
    // once. Transfers to the top's registers end within four cycles.
    for (int offset = 0; offset < mgmt_sweep; offset++) begin
      for (int kind = 0; kind < ((offset < 4) ? 3 : 1); kind++) begin
        case (kind)
          0: reg_start(0, slice_address(6, REGION_TABLE, 17, 0), 0);
          1: reg_start(1, 16'h0002, 32'h1234_0000 + offset);
          default: reg_start(0, 16'h0002, 0);
        endcase
        repeat (offset) @(posedge mgmt_clk);
        // The first request after the reset reads a top, slice or table register
        first = (kind == 0) ? 16'h0000 : (kind == 1) ? slice_address(6, REGION_SLICE, 0, 0) : slice_address(6, REGION_TABLE, 17, 0);
        model.scratch = 0;
        expected_err = model.access(0, first, 0, expected);
        mgmt_reset_then(8, 0, first, 0);
        reg_finish(err, data);
        if (err != expected_err || data != expected) begin
          pe_log::error($sformatf("first request after a management reset at offset %0d (%h) answered err %0d data %h, expected %h",
                                  offset, first, err, data, expected));
        end
        reg_check(16'h0002);
        if (kind == 0) begin
          reg_check(slice_address(6, REGION_TABLE, 17, 0));
        end
      end
    end

    // Mid-traffic management resets leave traffic alone
    board.forget();
    background_traffic(2 * scale);
    fork
      begin
        for (int i = 0; i < 6; i++) begin
          reg_start(0, slice_address(i, REGION_SLICE, 0, 0) | 16'h1, 0);
          repeat (i + 1) @(posedge mgmt_clk);
          mgmt_reset(8 + i);
          model.scratch = 0;
          reg_check(16'h0002);
          reg_check(16'h0000);
        end
      end
      drain();
    join
    drain();
    board.check_tx(cycle);
    board.check_rx();
    board.forget();
    check_counters(1, 8'h01);
  endtask

  // ====================================================================
  // Policer write between frames of its channel
  // ====================================================================

  localparam int ORDER_PORT    = 1;
  localparam int ORDER_CHANNEL = 9;
  localparam int ORDER_SVID    = 1700;
  localparam int ORDER_FRAMES  = 12;

  int order_slack;

  // Mostly four-beat frames, so that lookups come four cycles apart.
  // Transmit lengths are those whose tag adds no beat at the MAC.
  function automatic int order_length(int direction);
    bit short_frame;
    short_frame = $urandom_range(9) < 7;
    if (direction == DIR_RX) begin
      return short_frame ? 64 : $urandom_range(128, 65);
    end
    return short_frame ? $urandom_range(60, 49) : 16 * $urandom_range(7, 4) + $urandom_range(12, 1);
  endfunction

  pe_rx_frame order_rx[$];
  pe_tx_frame order_tx[$];

  // Frames go out back to back, but for a short gap before a few
  task automatic order_send(int direction, int lengths[$], int gaps[$], int count);
    for (int k = 0; k < count; k++) begin
      if (gaps[k] > 0) begin
        if (direction == DIR_RX) begin
          while (mac_rx_frame[ORDER_PORT] != null || mac_rx_queue[ORDER_PORT].size() != 0) @(posedge clk);
        end else begin
          while (host_tx_frame[ORDER_PORT] != null || host_tx_queue[ORDER_PORT].size() != 0) @(posedge clk);
        end
        cycles(gaps[k]);
      end
      if (direction == DIR_RX) begin
        order_rx.push_back(send_rx(ORDER_PORT, lengths[k], ORDER_SVID, 0, 0));
      end else begin
        order_tx.push_back(send_tx(ORDER_PORT, ORDER_PORT, ORDER_CHANNEL, lengths[k], lengths[k]));
      end
    end
  endtask

  function automatic string color_letters(color_t colors[$]);
    string text;
    text = "";
    foreach (colors[k]) begin
      text = {text, (colors[k] == GREEN) ? "G" : (colors[k] == YELLOW) ? "Y" : "R"};
    end
    return text;
  endfunction

  // One run of frames on a nearly empty policer, with a write of the
  // state issued delay cycles after the first frame, and one frame well
  // after the write. The colors must be those of the frames in order with
  // the write at one place among them.
  task automatic policer_write_trial(int direction, int trial, int delay);
    policer_t      opening, written, final_state;
    bit [127:0]    value;
    int            lengths[$], gaps[$], policed[$];
    longint        low[$], high[$];
    color_t        colors[$];
    longint        launch, issue, answered, probe_time, lookup, estimate;
    bit [7:0]      cbs, pbs;
    bit [11:0]     cir, pir;
    int            best, best_place, best_allowed;
    bit            fits;
    pe_policer     start_state;
    string         name;
    name = (direction == DIR_TX) ? "transmit" : "receive";

    if (direction == DIR_TX) begin
      cbs = model.slices[ORDER_PORT].entries[ORDER_CHANNEL].tx_cbs;
      pbs = model.slices[ORDER_PORT].entries[ORDER_CHANNEL].tx_pbs;
      cir = model.slices[ORDER_PORT].entries[ORDER_CHANNEL].tx_cir;
      pir = model.slices[ORDER_PORT].entries[ORDER_CHANNEL].tx_pir;
    end else begin
      cbs = model.slices[ORDER_PORT].entries[ORDER_CHANNEL].rx_cbs;
      pbs = model.slices[ORDER_PORT].entries[ORDER_CHANNEL].rx_pbs;
      cir = model.slices[ORDER_PORT].entries[ORDER_CHANNEL].rx_cir;
      pir = model.slices[ORDER_PORT].entries[ORDER_CHANNEL].rx_pir;
    end

    // Deficits beyond the bucket sizes, so that the buckets are about empty
    // at the first frame, some 100 cycles after the stamp
    opening.committed_deficit = 20'(4096 + cir * $urandom_range(140, 100));
    opening.peak_deficit      = 20'(8192 + pir * $urandom_range(140, 100));
    opening.stamp             = 24'(core_time(ORDER_PORT, direction));
    write_policer(ORDER_PORT, direction, ORDER_CHANNEL, opening);
    start_state = new();
    start_state.adopt(opening, 1, core_time(ORDER_PORT, direction));

    for (int k = 0; k < ORDER_FRAMES; k++) begin
      lengths.push_back(order_length(direction));
      gaps.push_back((k > 0 && $urandom_range(4) == 0) ? $urandom_range(6, 1) : 0);
    end
    lengths.push_back(order_length(direction));
    gaps.push_back(0);
    written.committed_deficit = 20'($urandom_range(4095));
    written.peak_deficit      = 20'($urandom_range(8191));

    // Word 0 waits in the holding register; word 1 is swept over the frames
    reg_write(entry_address(ORDER_PORT, REGION_POLICER, direction, ORDER_CHANNEL, 0), {written.peak_deficit[11:0], written.committed_deficit});
    launch = cycle + ((delay < 0) ? -delay : 0);
    order_rx.delete();
    order_tx.delete();
    fork
      begin
        while (cycle < launch) @(posedge clk);
        order_send(direction, lengths, gaps, ORDER_FRAMES);
      end
      begin
        while (cycle < launch + delay) @(posedge clk);
        issue         = cycle;
        written.stamp = 24'(core_time(ORDER_PORT, direction) - $urandom_range(30, 12));
        reg_write(entry_address(ORDER_PORT, REGION_POLICER, direction, ORDER_CHANNEL, 1), written[63:32]);
        answered = cycle;
      end
    join
    while (drivers_busy()) @(posedge clk);
    cycles(40);
    if (direction == DIR_RX) begin
      order_rx.push_back(send_rx(ORDER_PORT, lengths[ORDER_FRAMES], ORDER_SVID, 0, 0));
    end else begin
      order_tx.push_back(send_tx(ORDER_PORT, ORDER_PORT, ORDER_CHANNEL, lengths[ORDER_FRAMES], lengths[ORDER_FRAMES]));
    end
    drain(30);
    read_entry(ORDER_PORT, REGION_POLICER, direction, ORDER_CHANNEL, value);
    final_state = value[63:0];
    estimate    = core_time(ORDER_PORT, direction);

    // Colors, and the lookup times pinned by the last frame's stamp
    for (int k = 0; k <= ORDER_FRAMES; k++) begin
      color_t color;
      color = RED;
      if (direction == DIR_RX) begin
        for (int s = 0; s < STREAMS; s++) begin
          foreach (board.host_seen[s][i]) begin
            if (get_identity(board.host_seen[s][i].data) == order_rx[k].id) begin
              color = board.host_seen[s][i].user[20] ? YELLOW : GREEN;
            end
          end
        end
        policed.push_back(lengths[k] - TAG_BYTES);
      end else begin
        foreach (board.mac_seen[ORDER_PORT][i]) begin
          if (get_identity(board.mac_seen[ORDER_PORT][i].data) == order_tx[k].id) begin
            color = board.mac_seen[ORDER_PORT][i].data[14][4] ? YELLOW : GREEN;
          end
        end
        policed.push_back(lengths[k]);
      end
      colors.push_back(color);
    end
    lookup     = pe_policer::unwrap(final_state.stamp, estimate);
    probe_time = (direction == DIR_RX) ? order_rx[ORDER_FRAMES].last_beat : order_tx[ORDER_FRAMES].accepted;
    for (int k = 0; k <= ORDER_FRAMES; k++) begin
      longint arrival;
      arrival = (direction == DIR_RX) ? order_rx[k].last_beat : order_tx[k].accepted;
      low.push_back(lookup - probe_time + arrival - ((k < ORDER_FRAMES) ? order_slack : 0));
      high.push_back(lookup - probe_time + arrival + ((k < ORDER_FRAMES) ? order_slack : 0));
    end

    // Some place of the write among the frames must give every color
    fits       = 0;
    best       = -1;
    best_place = 0;
    for (int place = 0; place <= ORDER_FRAMES && !fits; place++) begin
      int result, allowed;
      result = policer_order(start_state, cbs, pbs, cir, pir, policed, low, high, colors, place, written,
                             estimate, final_state, estimate, cycle, allowed);
      if (result == ORDER_FRAMES + 1) begin
        fits = 1;
      end
      if (result > best) begin
        best         = result;
        best_place   = place;
        best_allowed = allowed;
      end
    end
    if (!fits) begin
      if (best <= ORDER_FRAMES) begin
        pe_log::error($sformatf("%s policer write %0d (issued %0d cycles after the first frame, answered after %0d): colors %s fit no place of the write; with it before frame %0d, frame %0d (%0d bytes) was %s where the order allows %b (red, yellow, green)",
                                name, trial, issue - launch, answered - launch, color_letters(colors), best_place, best,
                                policed[best], color_name(colors[best]), 3'(best_allowed)));
      end else begin
        pe_log::error($sformatf("%s policer write %0d (issued %0d cycles after the first frame): colors %s fit the write before frame %0d, but the state read after, %h, does not",
                                name, trial, issue - launch, color_letters(colors), best_place, final_state));
      end
    end

    // Counters, and the state for later checks
    for (int k = 0; k <= ORDER_FRAMES; k++) begin
      if (colors[k] == RED) begin
        model.slices[ORDER_PORT].count_drop(direction, ORDER_CHANNEL);
      end else begin
        model.slices[ORDER_PORT].count_frame(direction, ORDER_CHANNEL, (direction == DIR_RX) ? policed[k] : policed[k] + TAG_BYTES);
      end
    end
    board.touched[ORDER_PORT][direction][ORDER_CHANNEL] = 1;
    model.slices[ORDER_PORT].policers[direction][ORDER_CHANNEL].adopt(final_state, 1, estimate);
    board.forget();
  endtask

  task automatic test_policer_write();
    entry_t entry;
    int     trials;
    trials = order_trials;
    if (!$value$plusargs("order_slack=%d", order_slack)) order_slack = 1;
    calibrate(ORDER_PORT);
    for (int direction = DIR_RX; direction >= DIR_TX; direction--) begin
      // The write's answer lands from before the first frame to after the last
      for (int trial = 0; trial < trials; trial++) begin
        // New rates every few runs: CBS 1, PBS 2 and rates of a few bytes a cycle
        if (trial % 4 == 0) begin
          entry = make_entry(ORDER_SVID, 2, 21, 2, 22, 511);
          entry = police(entry, direction, POLICE_OFF);
          entry = police(entry, 1 - direction, POLICE_OFF);
          if (direction == DIR_TX) begin
            entry.tx_cbs = 1;
            entry.tx_pbs = 2;
            entry.tx_cir = 12'($urandom_range(120, 40));
            entry.tx_pir = 12'($urandom_range(200, 80));
          end else begin
            entry.rx_cbs = 1;
            entry.rx_pbs = 2;
            entry.rx_cir = 12'($urandom_range(120, 40));
            entry.rx_pir = 12'($urandom_range(200, 80));
          end
          write_entry(ORDER_PORT, ORDER_CHANNEL, entry);
        end
        policer_write_trial(direction, trial, -20 + (trial * 70) / trials);
      end
    end
    check_counters(2, 8'(1 << ORDER_PORT));
  endtask

  // ====================================================================
  // Table write that moves a channel to another stream
  // ====================================================================

  localparam int MOVE_ROUNDS = 6;
  localparam int MOVE_FRAMES = 16;

  // Frames that arrived before the write's answer may follow either entry
  // whole, and later ones the new entry
  task automatic check_moved(int round, int port, entry_t old_entry, entry_t new_entry,
                             longint write_start, longint answered);
    int last_id[STREAMS][2];
    foreach (last_id[s, k]) last_id[s][k] = 0;
    for (int s = 0; s < STREAMS; s++) begin
      foreach (board.host_seen[s][i]) begin
        pe_seen_frame seen;
        pe_rx_frame   frame;
        int           id;
        bit           group, as_old, as_new;
        bit [9:0]     old_function, new_function;
        seen = board.host_seen[s][i];
        id   = get_identity(seen.data);
        if (!board.rx_by_id.exists(id)) continue;
        frame = board.rx_by_id[id];
        group = frame.data[0][0];
        old_function = group ? old_entry.group_function : old_entry.owner_function;
        new_function = group ? new_entry.group_function : new_entry.owner_function;
        as_old = s == (group ? old_entry.group_stream : old_entry.owner_stream) && seen.user[9:0] == old_function;
        as_new = s == (group ? new_entry.group_stream : new_entry.owner_stream) && seen.user[9:0] == new_function;
        if (!as_old && !as_new) begin
          pe_log::error($sformatf("round %0d: %s frame %0d of port %0d, arrived at %0d with the write answered at %0d, left on stream %0d with function %0d; the old entry gives stream %0d function %0d, the new one stream %0d function %0d",
                                  round, group ? "group" : "unicast", id, port, frame.first_beat, answered, s, seen.user[9:0],
                                  group ? old_entry.group_stream : old_entry.owner_stream, old_function,
                                  group ? new_entry.group_stream : new_entry.owner_stream, new_function));
        end else if (!as_new && frame.first_beat > answered + 2) begin
          pe_log::error($sformatf("round %0d: frame %0d of port %0d arrived at %0d, after the write's answer at %0d, and followed the old entry",
                                  round, id, port, frame.first_beat, answered));
        end
        if (id < last_id[s][group]) begin
          pe_log::error($sformatf("round %0d: stream %0d took frame %0d after frame %0d of the same queue, which arrived later",
                                  round, s, id, last_id[s][group]));
        end
        last_id[s][group] = id;
      end
    end

    // A frame is dropped within 16 cycles of its last beat, so one queued
    // well before the write must be delivered
    foreach (board.rx_frames[i]) begin
      pe_rx_frame frame;
      frame = board.rx_frames[i];
      frame.either_table = frame.first_beat <= answered + 2;
      if (frame.last_beat >= 0 && frame.last_beat < write_start - 64 && !frame.seen) begin
        bit found;
        found = 0;
        for (int s = 0; s < STREAMS; s++) begin
          foreach (board.host_seen[s][k]) begin
            if (get_identity(board.host_seen[s][k].data) == frame.id) found = 1;
          end
        end
        if (!found) begin
          pe_log::error($sformatf("round %0d: frame %0d of port %0d, queued at %0d before the table write at %0d, was never delivered",
                                  round, frame.id, port, frame.last_beat, write_start));
        end
      end
    end
  endtask

  // Frames looked up under the new entry must reach the new stream while
  // the old stream still holds tready low
  function automatic void check_not_held(int round, int port, int old_stream, entry_t new_entry,
                                         pe_rx_frame frames[$], longint answered);
    foreach (frames[i]) begin
      pe_rx_frame frame;
      bit         group, found;
      int         stream;
      frame = frames[i];
      if (frame.first_beat <= answered + 2 || {frame.data[14][3:0], frame.data[15]} != new_entry.svid) continue;
      group  = frame.data[0][0];
      stream = group ? new_entry.group_stream : new_entry.owner_stream;
      found  = 0;
      foreach (board.host_seen[stream][k]) begin
        if (get_identity(board.host_seen[stream][k].data) == frame.id) found = 1;
      end
      if (!found) begin
        pe_log::error($sformatf("round %0d: %s frame %0d of port %0d, arrived at %0d after the write's answer at %0d, was not delivered on new stream %0d while old stream %0d stayed stalled",
                                round, group ? "group" : "unicast", frame.id, port, frame.first_beat, answered, stream, old_stream));
      end
    end
  endfunction

  // A delay below zero writes 50 cycles after the frames are queued. With
  // held set the old stream stays stalled until every frame under the new
  // entry has had time to arrive.
  task automatic table_move_round(int round, int port, int channel, int old_stream, int new_stream,
                                  bit stalled, bit held, bit same_svid, int delay);
    entry_t     old_entry, new_entry;
    bit [127:0] value;
    longint     launch, write_start, answered;
    pe_rx_frame frames[$];
    old_entry = make_entry(1400 + 2 * round, old_stream, 100, old_stream, 200, 200);
    new_entry = make_entry(same_svid ? 1400 + 2 * round : 1401 + 2 * round, new_stream, 300, new_stream, 400, 200);
    write_entry(port, channel, old_entry);
    drain(20);

    // Frames under the old entry, alternately unicast and group
    value = new_entry;
    if (delay >= 0) begin
      for (int k = 0; k < 3; k++) begin
        reg_write(slice_address(port, REGION_TABLE, channel, k), value[32*k +: 32]);
      end
    end
    if (stalled) begin
      host_rx_ready[old_stream] = 0;
    end
    launch = cycle;
    for (int i = 0; i < MOVE_FRAMES; i++) begin
      frames.push_back(send_rx(port, 100, old_entry.svid, i % 2, 0));
    end
    if (delay < 0) begin
      while (drivers_busy()) @(posedge clk);
      cycles(50);
      for (int k = 0; k < 3; k++) begin
        reg_write(slice_address(port, REGION_TABLE, channel, k), value[32*k +: 32]);
      end
    end else begin
      while (cycle < launch + delay) @(posedge clk);
    end

    // Last word of the new entry
    model.slices[port].keep_earlier();
    write_start = cycle;
    reg_write(slice_address(port, REGION_TABLE, channel, 3), value[127:96]);
    answered = cycle;
    for (int i = 0; i < (held ? 8 : 4); i++) begin
      frames.push_back(send_rx(port, 100, new_entry.svid, i % 2, 0));
    end
    while (drivers_busy()) @(posedge clk);
    if (held) begin
      cycles(300);
      check_not_held(round, port, old_stream, new_entry, frames, answered);
    end else begin
      cycles(200);
    end
    host_rx_ready[old_stream] = 100;
    drain();

    check_moved(round, port, old_entry, new_entry, write_start, answered);
    board.check_rx();
    pe_log::info($sformatf("table move round %0d: port %0d channel %0d streams %0d to %0d%s, write %0d cycles after the frames began, %0d delivered %0d dropped",
                           round, port, channel, old_stream, new_stream, held ? " with the old one stalled for good" : "",
                           write_start - launch, board.rx_delivered, board.rx_dropped));
    board.forget();
    model.slices[port].earlier_valid = 0;
  endtask

  // Port 0: frames of channel 13 are moved off stalled stream 7 while two
  // large frames of channel 12 fill that stream's context, so they wait in
  // the moved list of stream 7 with a known head. Channel 14 then moves
  // off stream 3, which takes a beat in about ten cycles, so the head
  // of its waiting frames is still to be walked. Stream 3 runs at full
  // rate before stream 7 runs again.
  task automatic table_move_pair();
    entry_t     filler, first_old, first_new, second_old, second_new;
    longint     answered;
    pe_rx_frame frames[$];
    filler     = make_entry(1450, 7, 110, 7, 111, 200);
    first_old  = make_entry(1451, 7, 120, 7, 121, 200);
    first_new  = make_entry(1451, 5, 130, 5, 131, 200);
    second_old = make_entry(1452, 3, 140, 3, 141, 200);
    second_new = make_entry(1452, 4, 150, 4, 151, 200);
    write_entry(0, 12, filler);
    write_entry(0, 13, first_old);
    write_entry(0, 14, second_old);
    drain(20);

    // Frames under the old entries
    host_rx_ready[7] = 0;
    host_rx_ready[3] = 10;
    for (int i = 0; i < 2; i++) begin
      frames.push_back(send_rx(0, 1028, 1450, 0, 0));
    end
    for (int i = 0; i < 4; i++) begin
      frames.push_back(send_rx(0, 100, 1451, 0, 0));
    end
    for (int i = 0; i < 12; i++) begin
      frames.push_back(send_rx(0, 260, 1452, 0, 0));
    end
    while (drivers_busy()) @(posedge clk);
    cycles(50);

    // Each move takes effect at the next frame of its channel
    model.slices[0].keep_earlier();
    write_entry(0, 13, first_new);
    frames.push_back(send_rx(0, 100, 1451, 0, 0));
    while (drivers_busy()) @(posedge clk);
    cycles(50);
    write_entry(0, 14, second_new);
    answered = cycle;
    frames.push_back(send_rx(0, 100, 1452, 0, 0));
    while (drivers_busy()) @(posedge clk);
    cycles(50);

    host_rx_ready[3] = 100;
    cycles(200);
    host_rx_ready[7] = 100;
    drain();
    foreach (frames[i]) begin
      frames[i].either_table = 1;
    end
    board.check_rx();
    if (board.rx_delivered != frames.size()) begin
      pe_log::error($sformatf("%0d of %0d frames of the two moves on port 0 were delivered", board.rx_delivered, frames.size()));
    end
    board.forget();
    model.slices[0].earlier_valid = 0;
  endtask

  // Rounds 0 to 5 sweep the write across the arrivals; the last two keep
  // the old stream stalled
  task automatic test_table_move();
    for (int round = 0; round < MOVE_ROUNDS + 2; round++) begin
      int old_stream, new_stream;
      bit held;
      held       = round >= MOVE_ROUNDS;
      old_stream = (round + 2) % STREAMS;
      new_stream = (old_stream + 1 + round % 7) % STREAMS;
      table_move_round(round, round % PORTS, (5 + 3 * round) % (CHANNELS - 1), old_stream, new_stream,
                       held || round % 3 != 2, held, round % 2 == 1,
                       held ? 48 * (round - MOVE_ROUNDS) - 1 : (round == 0) ? -1 : 24 * (round - 1));
    end

    // Frames moved off stream 2 on port 4
    table_move_round(MOVE_ROUNDS + 2, 4, 9, 2, 6, 1, 0, 0, -1);
    table_move_pair();
    check_counters(2);
  endtask

  // ====================================================================
  // Request pulsed in a management reset
  // ====================================================================

  localparam int PULSE_RESET_LENGTH = 9;
  localparam int PULSE_PORT         = 3;
  localparam int PULSE_CHANNEL      = 21;

  // Falling edges take the flags set at the rising edge before them. The
  // write to a slice goes to the last word of a counter entry, so that
  // carrying it out would change the entry.
  function automatic void stray_request(int kind, int pulse_edge);
    case (kind)
      0:       reg_stray_addr = 16'h0002;
      1:       reg_stray_addr = slice_address(PULSE_PORT, REGION_SLICE, 0, 0);
      default: reg_stray_addr = entry_address(PULSE_PORT, REGION_COUNTER, DIR_TX, PULSE_CHANNEL, 3);
    endcase
    reg_stray_we   = kind != 1;
    reg_stray_data = 32'hA5A5_0000 + 32'(pulse_edge);
    reg_stray_now  = 1;
  endfunction

  function automatic string pulse_name(int kind);
    case (kind)
      0:       return "SCRATCH write";
      1:       return "slice read";
      default: return "counter write";
    endcase
  endfunction

  // Edge e counts the rising edges of mgmt_clk with mgmt_rst_n low, from
  // 1 to the length. The pulse is sampled at edge pulse_edge and must be
  // ignored. The read of SCRATCH is sampled at edge read_edge + 1 after
  // the rise, and its answer must come two edges later.
  task automatic pulse_in_mgmt_reset(int pulse_edge, int read_edge, int kind);
    bit        err;
    bit [31:0] data;
    @(posedge mgmt_clk);
    reg_start_reset = 1;
    if (pulse_edge == 1) begin
      stray_request(kind, pulse_edge);
    end
    for (int e = 1; e <= PULSE_RESET_LENGTH + read_edge; e++) begin
      @(posedge mgmt_clk);
      if (e + 1 == pulse_edge) begin
        stray_request(kind, pulse_edge);
      end
      if (e == PULSE_RESET_LENGTH) begin
        reg_release_reset = 1;
      end
      if (e == PULSE_RESET_LENGTH + read_edge) begin
        reg_start(0, 16'h0002, 0);
      end
    end
    reg_finish(err, data);
    model.scratch = 0;
    if (err || data != 0) begin
      pe_log::error($sformatf("SCRATCH read at edge %0d after a management reset answered err %0d data %h, after a %s pulsed at edge %0d of %0d of the reset",
                              read_edge + 1, err, data, pulse_name(kind), pulse_edge, PULSE_RESET_LENGTH));
    end
    if (reg_answer_latency != 3) begin
      pe_log::error($sformatf("SCRATCH read sampled at edge %0d after a management reset answered at edge %0d, expected %0d, after a %s pulsed at edge %0d of %0d of the reset",
                              read_edge + 1, read_edge + reg_answer_latency, read_edge + 3, pulse_name(kind), pulse_edge, PULSE_RESET_LENGTH));
    end

    // The pulse must not be carried out later either
    repeat (6) @(posedge mgmt_clk);
    reg_access(0, 16'h0002, 0, err, data);
    if (err || data != 0) begin
      pe_log::error($sformatf("SCRATCH read again answered err %0d data %h, after a %s pulsed at edge %0d of %0d of the management reset",
                              err, data, pulse_name(kind), pulse_edge, PULSE_RESET_LENGTH));
    end
    if (kind == 2) begin
      reg_check(entry_address(PULSE_PORT, REGION_COUNTER, DIR_TX, PULSE_CHANNEL, 0));
      reg_check(entry_address(PULSE_PORT, REGION_COUNTER, DIR_TX, PULSE_CHANNEL, 3));
    end
  endtask

  // The read after the rise is swept over three edges where the pulse
  // comes last in the reset
  task automatic test_mgmt_pulse();
    for (int pulse_edge = 1; pulse_edge <= PULSE_RESET_LENGTH; pulse_edge++) begin
      for (int kind = 0; kind < 3; kind++) begin
        for (int read_edge = 0; read_edge < ((pulse_edge >= PULSE_RESET_LENGTH - 1) ? 3 : 1); read_edge++) begin
          reg_write(16'h0002, 32'h5A5A_0000 + 32'(16 * read_edge + pulse_edge));
          pulse_in_mgmt_reset(pulse_edge, read_edge, kind);
        end
      end
    end
  endtask

  // ====================================================================
  // Request pulsed at the edge of an answer
  // ====================================================================

  localparam int EDGE_KINDS   = 4;
  localparam int EDGE_PORT    = 3;
  localparam int EDGE_CHANNEL = 5;

  function automatic string edge_name(int kind);
    case (kind)
      0:       return "slice counter read";
      1:       return "refused slice read";
      2:       return "SCRATCH read";
      default: return "refused ID write";
    endcase
  endfunction

  function automatic bit [15:0] edge_address(int kind);
    case (kind)
      0:       return entry_address(EDGE_PORT, REGION_COUNTER, DIR_RX, EDGE_CHANNEL, 0);
      1:       return slice_address(EDGE_PORT, REGION_TABLE, CHANNELS, 0);
      2:       return 16'h0002;
      default: return 16'h0000;
    endcase
  endfunction

  // A SCRATCH write of all ones is pulsed offset edges after the request
  // was sampled. It is left out once the answer has risen, so that it is
  // sampled at the answer's edge at the latest and the request is still
  // outstanding.
  task automatic ack_edge_trial(int kind, int offset, output bit driven, output bit on_edge);
    bit        err, expected_err;
    bit [31:0] data, expected, held;
    bit [15:0] address;
    longint    orphans;
    string     place;
    address = edge_address(kind);
    held    = 32'h5A5A_0000 + 32'(256 * kind + offset);
    reg_write(16'h0002, held);
    orphans = reg_orphans;

    expected_err = model.access(kind == 3, address, 32'h1, expected);
    reg_start(kind == 3, address, 32'h1);
    @(posedge mgmt_clk);
    while (mgmt_cycle < reg_issued_at + offset - 1) @(posedge mgmt_clk);
    #(mgmt_period / 8.0);
    driven = !reg_answered && reg_ack !== 1'b1 && reg_err !== 1'b1;
    if (driven) begin
      reg_stray_addr = 16'h0002;
      reg_stray_we   = 1;
      reg_stray_data = 32'hFFFF_FFFF;
      reg_stray_now  = 1;
    end
    reg_finish(err, data);
    on_edge = driven && offset == reg_answer_latency - 1;
    if (!driven) begin
      return;
    end

    place = on_edge ? "at the edge of the answer to"
                    : $sformatf("%0d edges before the answer to", reg_answer_latency - 1 - offset);
    if (err != expected_err || (!err && kind != 3 && data != expected)) begin
      pe_log::error($sformatf("%s at %h answered err %0d data %h, expected err %0d data %h, with a SCRATCH write pulsed %s it",
                              edge_name(kind), address, err, data, expected_err, expected, place));
    end
    cycles(300);
    if (reg_orphans != orphans) begin
      pe_log::error($sformatf("SCRATCH write pulsed %s a %s (sampled %0d edges after it) was answered",
                              place, edge_name(kind), offset));
    end
    reg_access(0, 16'h0002, 0, err, data);
    if (err || data != held) begin
      pe_log::error($sformatf("SCRATCH reads %h (err %0d), expected %h, after a write of ffffffff pulsed %s a %s",
                              data, err, held, place, edge_name(kind)));
    end
  endtask

  // Every kind meets its answer's edge first, so that a failing run
  // shows each of them before it ends, then every earlier edge
  task automatic test_ack_edge();
    int        latency[EDGE_KINDS];
    int        pulses, met_edges;
    bit        driven, on_edge, met;
    bit [31:0] unused;
    pulses    = 0;
    met_edges = 0;
    for (int kind = 0; kind < EDGE_KINDS; kind++) begin
      reg_expect(kind == 3, edge_address(kind), 32'h1, unused);
      latency[kind] = int'(reg_answer_latency);
    end

    for (int kind = 0; kind < EDGE_KINDS; kind++) begin
      int offsets[3];
      offsets = '{latency[kind] - 1, latency[kind] - 2, latency[kind]};
      met = 0;
      foreach (offsets[i]) begin
        if (met || offsets[i] < 1) continue;
        ack_edge_trial(kind, offsets[i], driven, on_edge);
        pulses += driven;
        met |= on_edge;
      end
      met_edges += met;
      if (!met) begin
        pe_log::error($sformatf("no pulse met the edge of the answer to a %s, answered after %0d mgmt_clk cycles",
                                edge_name(kind), latency[kind]));
      end
    end

    for (int kind = 0; kind < EDGE_KINDS; kind++) begin
      for (int offset = 1; offset < latency[kind] - 1; offset++) begin
        ack_edge_trial(kind, offset, driven, on_edge);
        pulses += driven;
      end
    end
    pe_log::info($sformatf("answer edge: %0d pulses while a request was outstanding, %0d of %0d kinds at the edge of the answer; answers after %0d %0d %0d %0d mgmt_clk cycles",
                           pulses, met_edges, EDGE_KINDS, latency[0], latency[1], latency[2], latency[3]));
  endtask

  // ====================================================================
  // Sustained throughput
  // ====================================================================

  localparam int THROUGHPUT_SVID     = 1300;
  localparam int THROUGHPUT_CHANNELS = 8;

  bit throughput_feeding;

  // Two frames wait at every port, so that frames arrive back to back
  task automatic feed_throughput();
    while (throughput_feeding) begin
      for (int p = 0; p < PORTS; p++) begin
        while (mac_rx_queue[p].size() < 2) begin
          void'(send_rx(p, 64, THROUGHPUT_SVID + $urandom_range(THROUGHPUT_CHANNELS - 1), chance(25), 0));
        end
      end
      @(posedge clk);
    end
  endtask

  function automatic longint host_beats_total();
    longint total;
    total = 0;
    foreach (host_rx_beats[s]) total += host_rx_beats[s];
    return total;
  endfunction

  // Channel c of port p is owned by stream p + c and grouped to stream
  // p + c + 3, so every slice holds frames for every stream. The arrivals
  // exceed what the hosts can take, so frames are lost for lack of cells
  // once the buffers fill, and only those losses are allowed.
  task automatic test_throughput();
    entry_t entry;
    longint start, window_start, window_end, beats_start, beats_end;
    real    rate;
    for (int p = 0; p < PORTS; p++) begin
      for (int c = 0; c < THROUGHPUT_CHANNELS; c++) begin
        entry = make_entry(THROUGHPUT_SVID + c, (p + c) % STREAMS, 16 * p + c,
                           (p + c + 3) % STREAMS, 16 * p + c + 8, 511);
        write_entry(p, c, entry);
      end
    end
    drain(20);

    // Back-to-back arrivals, measured after the warm-up
    board.allow_cells  = 1;
    throughput_feeding = 1;
    fork
      feed_throughput();
    join_none
    start = cycle;
    cycles(warmup);
    window_start = cycle;
    beats_start  = host_beats_total();
    cycles(window);
    window_end = cycle;
    beats_end  = host_beats_total();
    throughput_feeding = 0;
    rate = real'(beats_end - beats_start) / real'(window_end - window_start);
    pe_log::info($sformatf("throughput: hosts took %.3f beats a cycle over %0d cycles after %0d of warm-up; beats of streams 0 to 7: %0d %0d %0d %0d %0d %0d %0d %0d",
                           rate, window_end - window_start, window_start - start,
                           host_rx_beats[0], host_rx_beats[1], host_rx_beats[2], host_rx_beats[3],
                           host_rx_beats[4], host_rx_beats[5], host_rx_beats[6], host_rx_beats[7]));
    $display("FIGURE sustained_beats_per_cycle %.3f", rate);
    if (rate < 3.4) begin
      pe_log::error($sformatf("hosts took %.3f beats a cycle with back-to-back 64-byte frames at every port, below 3.4", rate));
    end

    // Every lost frame must be a channel drop for lack of cells or credit
    drain();
    board.check_rx();
    pe_log::info($sformatf("throughput: %0d frames delivered, %0d lost for lack of cells or credit", board.rx_delivered, board.rx_dropped));
    board.forget();
    check_counters(THROUGHPUT_CHANNELS);
    for (int p = 0; p < PORTS; p++) begin
      if (model.slices[p].slice_counter[REG_RX_OVERRUN] != 0) begin
        pe_log::error($sformatf("port %0d lost %0d back-to-back 64-byte frames to lookup overrun", p,
                                model.slices[p].slice_counter[REG_RX_OVERRUN]));
      end
    end
    board.clear_allowances();
  endtask

  // ====================================================================
  // Line rate with 9,000-byte frames
  // ====================================================================

  localparam int JUMBO_SVID     = 1600;
  localparam int JUMBO_CHANNELS = 8;
  localparam int JUMBO_LENGTH   = 9000;
  // Wire time of 9,020 bytes at 100 Gb/s is 1,017.5 cycles, counted here in half cycles
  localparam int JUMBO_SPACING  = 2035;

  // Arrival seeds that lost a frame for lack of cells to a read order that
  // served frames of several streams at once. Each runs 4,000 cycles or
  // more past the lost frame's arrival (9,400, 14,600, 56,000 and 54,900).
  localparam int JUMBO_LONG_SEEDS[4]  = '{22, 29, 15, 32};
  localparam int JUMBO_LONG_CYCLES[4] = '{14000, 19000, 60000, 60000};

  int              jumbo_cycles;
  int              jumbo_warmup;
  int              jumbo_seed;
  longint unsigned jumbo_state;

  // A seed other than 0 draws from the bench's own generator (SplitMix64)
  // in place of the simulator's, because simulators differ in their random
  // numbers and a seed must give the same arrivals in every one.
  function automatic int unsigned jumbo_draw(int arrival_seed, int unsigned bound);
    longint unsigned mixed;
    if (arrival_seed == 0) return $urandom_range(bound - 1);
    jumbo_state += 64'h9E37_79B9_7F4A_7C15;
    mixed = jumbo_state;
    mixed = (mixed ^ (mixed >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    mixed = (mixed ^ (mixed >> 27)) * 64'h94D0_49BB_1331_11EB;
    mixed = mixed ^ (mixed >> 31);
    return int'(mixed % 64'(bound));
  endfunction

  // Every port starts a frame every 1,017.5 cycles from its own random
  // phase, to a random one of its channels, a quarter of them group frames
  task automatic feed_jumbo(longint start, longint stop, int arrival_seed, output int sent);
    longint next_half[PORTS];
    int     channel;
    bit     group;
    jumbo_state = 64'(arrival_seed);
    sent = 0;
    foreach (next_half[p]) next_half[p] = 2 * start + jumbo_draw(arrival_seed, JUMBO_SPACING);
    while (cycle < stop) begin
      for (int p = 0; p < PORTS; p++) begin
        if (2 * cycle >= next_half[p]) begin
          channel = jumbo_draw(arrival_seed, JUMBO_CHANNELS);
          group   = jumbo_draw(arrival_seed, 100) < 25;
          void'(send_rx(p, JUMBO_LENGTH, JUMBO_SVID + channel, group, 0));
          next_half[p] += JUMBO_SPACING;
          sent++;
        end
      end
      @(posedge clk);
    end
  endtask

  // Channels are spread over the streams as in the throughput test, with
  // policing off. Every frame must be delivered.
  task automatic test_jumbo(int length, int arrival_seed, bit figure);
    entry_t    entry;
    longint    start, window_start, window_end, beats_start, beats_end, offered_beats;
    real       taken, offered;
    int        sent, delivered, no_cells;
    bit        err;
    bit [31:0] word;
    for (int p = 0; p < PORTS; p++) begin
      for (int c = 0; c < JUMBO_CHANNELS; c++) begin
        entry = make_entry(JUMBO_SVID + c, (p + c) % STREAMS, 16 * p + c,
                           (p + c + 3) % STREAMS, 16 * p + c + 8, 511);
        write_entry(p, c, entry);
      end
    end
    drain(20);

    // Host beats are counted after the warm-up, while frames arrive
    start = cycle;
    fork
      feed_jumbo(start, start + length, arrival_seed, sent);
      begin
        cycles(jumbo_warmup);
        window_start = cycle;
        beats_start  = host_beats_total();
        while (cycle < start + length) @(posedge clk);
        window_end = cycle;
        beats_end  = host_beats_total();
      end
    join
    drain(60, 40000);

    // Frames count as offered from their last beat, as they are stored whole
    offered_beats = 0;
    foreach (board.rx_frames[i]) begin
      if (board.rx_frames[i].last_beat > window_start && board.rx_frames[i].last_beat <= window_end) begin
        offered_beats += (board.rx_frames[i].data.size() - TAG_BYTES + 15) / 16;
      end
    end
    taken   = real'(beats_end - beats_start) / real'(window_end - window_start);
    offered = real'(offered_beats) / real'(window_end - window_start);
    delivered = 0;
    foreach (board.host_seen[s]) delivered += board.host_seen[s].size();
    pe_log::info($sformatf("jumbo: hosts took %.3f beats a cycle against %.3f offered over %0d cycles after %0d of warm-up; %0d of %0d frames delivered (arrival seed %0d)",
                           taken, offered, window_end - window_start, window_start - start, delivered, sent, arrival_seed));
    if (figure) $display("FIGURE jumbo_beats_per_cycle %.3f", taken);

    no_cells = 0;
    for (int p = 0; p < PORTS; p++) begin
      reg_access(0, slice_address(p, REGION_SLICE, 0, 0) | 16'(REG_RX_NO_CELLS), 0, err, word);
      if (err || word != model.slices[p].slice_counter[REG_RX_NO_CELLS]) begin
        pe_log::error($sformatf("port %0d RX_NO_CELLS is %0d (err %0d), expected %0d, with 9,000-byte frames at line rate",
                                p, word, err, model.slices[p].slice_counter[REG_RX_NO_CELLS]));
      end
      no_cells += word - model.slices[p].slice_counter[REG_RX_NO_CELLS];
      model.slices[p].slice_counter[REG_RX_NO_CELLS] = word;
    end

    board.check_rx();
    if (board.rx_delivered != sent) begin
      longint first_lost;
      first_lost = -1;
      foreach (board.rx_frames[i]) begin
        if (!board.rx_frames[i].seen && first_lost < 0) first_lost = board.rx_frames[i].first_beat - start;
      end
      pe_log::error($sformatf("%0d of %0d 9,000-byte frames delivered, %0d dropped for lack of cells, the first lost arriving %0d cycles after the start",
                              board.rx_delivered, sent, no_cells, first_lost));
    end
    board.forget();
    check_counters(2);
  endtask

  // ====================================================================
  // Main
  // ====================================================================

  typedef string names_t[$];

  // A run may name several tests, separated by commas, run in turn
  function automatic names_t split_tests(string names);
    names_t tests;
    int     start;
    start = 0;
    for (int i = 0; i <= names.len(); i++) begin
      if (i == names.len() || names[i] == ",") begin
        if (i > start) tests.push_back(names.substr(start, i - 1));
        start = i + 1;
      end
    end
    return tests;
  endfunction

  function automatic int test_cycles(string name);
    case (name)
      "throughput":    return 40000 + 4 * (warmup + window);
      "jumbo":         return 80000 + jumbo_cycles;
      "jumbo_long":    return 40000 + $size(JUMBO_LONG_SEEDS) * 40000 + JUMBO_LONG_CYCLES.sum();
      "policer_write": return 20000 + 2000 * order_trials;
      default:         return 40000;
    endcase
  endfunction

  task automatic run_test(string name);
    case (name)
      "workload":      test_workload();
      "random":        test_random();
      "contention":    test_contention();
      "fan_in":        test_fan_in();
      "stall":         test_stall();
      "queues":        test_queues();
      "errors":        test_errors();
      "registers":     test_registers();
      "core_reset":    test_core_reset();
      "mgmt_reset":    test_mgmt_reset();
      "mgmt_pulse":    test_mgmt_pulse();
      "ack_edge":      test_ack_edge();
      "table_move":    test_table_move();
      "policer_write": test_policer_write();
      "throughput":    test_throughput();
      "jumbo":         test_jumbo(jumbo_cycles, jumbo_seed, 1);
      "jumbo_long":    foreach (JUMBO_LONG_SEEDS[i]) test_jumbo(JUMBO_LONG_CYCLES[i], JUMBO_LONG_SEEDS[i], 0);
      default:         pe_log::error($sformatf("no test named %s", name));
    endcase
  endtask

  initial begin
    names_t tests;
    int     watchdog;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("scale=%d", scale)) scale = 2;
    if (!$value$plusargs("spread=%d", spread)) spread = 4;
    if (!$value$plusargs("reset_sweep=%d", reset_sweep)) reset_sweep = 32;
    if (!$value$plusargs("mgmt_sweep=%d", mgmt_sweep)) mgmt_sweep = 8;
    if (!$value$plusargs("order_trials=%d", order_trials)) order_trials = 8;
    if (!$value$plusargs("warmup=%d", warmup)) warmup = 6000;
    if (!$value$plusargs("window=%d", window)) window = 4000;
    if (!$value$plusargs("jumbo_cycles=%d", jumbo_cycles)) jumbo_cycles = 20000;
    if (!$value$plusargs("jumbo_warmup=%d", jumbo_warmup)) jumbo_warmup = 4000;
    if (!$value$plusargs("jumbo_seed=%d", jumbo_seed)) jumbo_seed = 0;
    tests = split_tests(test_name);
    if (!$value$plusargs("watchdog=%d", watchdog)) begin
      watchdog = 0;
      foreach (tests[i]) watchdog += test_cycles(tests[i]);
    end
    void'($urandom(seed));
    fork
      begin
        repeat (watchdog) @(posedge clk);
        pe_log::error($sformatf("watchdog: test %s still running after %0d cycles", test_name, watchdog));
        $display("BENCH FAIL");
        $finish;
      end
      // A failing run ends soon after its first error
      begin
        wait (pe_log::errors != 0);
        cycles(3000);
        $display("%0d errors", pe_log::errors);
        $display("BENCH FAIL");
        $finish;
      end
    join_none

    power_up();
    foreach (tests[i]) begin
      pe_log::info($sformatf("test %s", tests[i]));
      run_test(tests[i]);
    end
    cycles(20);
    pe_log::info($sformatf("%0d register requests, %.1f mgmt_clk cycles each", reg_count,
                           reg_count ? real'(reg_latency) / real'(reg_count) : 0.0));
    if (reset_settle != 0) begin
      pe_log::info($sformatf("ports quiet at most %0d cycles after rst_n fell", reset_settle));
    end
    if (pe_log::errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", pe_log::errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
