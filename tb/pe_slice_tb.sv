// ----------------------------------------------------------------------
// pe_slice_tb.sv  Self-checking testbench of one slice
// ----------------------------------------------------------------------

`timescale 1ns / 1ps

module pe_slice_tb;

  import pe_pkg::*;
  import pe_model_pkg::*;

  // ====================================================================
  // Clock and reset
  // ====================================================================

  real    clk_period = 0.709;
  logic   clk        = 1'b0;
  logic   rst_n      = 1'b0;
  longint cycle      = 0;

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

  // ====================================================================
  // Pins
  // ====================================================================

  logic [127:0] mac_tx_tdata;
  logic [15:0]  mac_tx_tkeep;
  logic         mac_tx_tlast;
  logic         mac_tx_tuser;
  logic         mac_tx_tvalid;
  logic         mac_tx_tready = 1'b1;

  logic [127:0] mac_rx_tdata  = '0;
  logic [15:0]  mac_rx_tkeep  = '0;
  logic         mac_rx_tlast  = 1'b0;
  logic         mac_rx_tuser  = 1'b0;
  logic         mac_rx_tvalid = 1'b0;
  logic         mac_rx_tready;

  logic [127:0] xbar_tx_tdata  = '0;
  logic [15:0]  xbar_tx_tkeep  = '0;
  logic         xbar_tx_tlast  = 1'b0;
  logic [20:0]  xbar_tx_tuser  = '0;
  logic         xbar_tx_tvalid = 1'b0;
  logic         xbar_tx_stop;

  logic [127:0] xbar_rx_tdata;
  logic [15:0]  xbar_rx_tkeep;
  logic         xbar_rx_tlast;
  logic [17:0]  xbar_rx_tuser;
  logic [2:0]   xbar_rx_tdest;
  logic         xbar_rx_tvalid;
  logic [7:0]   xbar_rx_req;
  logic [7:0]   xbar_rx_release;
  logic [7:0]   xbar_rx_grant  = '0;
  logic [7:0]   xbar_rx_yield  = '0;
  logic [7:0]   xbar_rx_credit = '0;

  logic         cfg_req_valid = 1'b0;
  logic         cfg_req_we    = 1'b0;
  logic [11:0]  cfg_req_addr  = '0;
  logic [31:0]  cfg_req_wdata = '0;
  logic         cfg_rsp_valid;
  logic         cfg_rsp_err;
  logic [31:0]  cfg_rsp_rdata;
  logic         cfg_ready;

  logic [SLICE_SCAN_CHAINS-1:0] scan_out;

  // ====================================================================
  // Design
  // ====================================================================

  pe_slice dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .scan_in         ({SLICE_SCAN_CHAINS{1'b0}}),
    .scan_out        (scan_out),
    .mac_tx_tdata    (mac_tx_tdata),
    .mac_tx_tkeep    (mac_tx_tkeep),
    .mac_tx_tlast    (mac_tx_tlast),
    .mac_tx_tuser    (mac_tx_tuser),
    .mac_tx_tvalid   (mac_tx_tvalid),
    .mac_tx_tready   (mac_tx_tready),
    .mac_rx_tdata    (mac_rx_tdata),
    .mac_rx_tkeep    (mac_rx_tkeep),
    .mac_rx_tlast    (mac_rx_tlast),
    .mac_rx_tuser    (mac_rx_tuser),
    .mac_rx_tvalid   (mac_rx_tvalid),
    .mac_rx_tready   (mac_rx_tready),
    .xbar_tx_tdata   (xbar_tx_tdata),
    .xbar_tx_tkeep   (xbar_tx_tkeep),
    .xbar_tx_tlast   (xbar_tx_tlast),
    .xbar_tx_tuser   (xbar_tx_tuser),
    .xbar_tx_tvalid  (xbar_tx_tvalid),
    .xbar_tx_stop    (xbar_tx_stop),
    .xbar_rx_tdata   (xbar_rx_tdata),
    .xbar_rx_tkeep   (xbar_rx_tkeep),
    .xbar_rx_tlast   (xbar_rx_tlast),
    .xbar_rx_tuser   (xbar_rx_tuser),
    .xbar_rx_tdest   (xbar_rx_tdest),
    .xbar_rx_tvalid  (xbar_rx_tvalid),
    .xbar_rx_req     (xbar_rx_req),
    .xbar_rx_release (xbar_rx_release),
    .xbar_rx_grant   (xbar_rx_grant),
    .xbar_rx_yield   (xbar_rx_yield),
    .xbar_rx_credit  (xbar_rx_credit),
    .cfg_req_valid   (cfg_req_valid),
    .cfg_req_we      (cfg_req_we),
    .cfg_req_addr    (cfg_req_addr),
    .cfg_req_wdata   (cfg_req_wdata),
    .cfg_rsp_valid   (cfg_rsp_valid),
    .cfg_rsp_err     (cfg_rsp_err),
    .cfg_rsp_rdata   (cfg_rsp_rdata),
    .cfg_ready       (cfg_ready)
  );

  // ====================================================================
  // Model and bench state
  // ====================================================================

  pe_top_model   model = new();
  pe_scoreboard  board = new(model);
  pe_slice_model slice;

  string  test_name;
  int     seed;
  int     scale;
  int     idle_cycles;
  int     move_offsets;
  int     trace_stream;

  // Transmit crossbar: granted frames, paced by a delayed copy of stop
  pe_tx_frame tx_queue[$];
  pe_tx_frame tx_frame;
  int         tx_beat;
  int         tx_gap;
  bit         tx_hold;
  int         stop_delay;
  bit         stop_seen[16];
  longint     stop_rose;
  int         beats_after_stop;
  int         most_after_stop;

  // MAC receive driver
  pe_rx_frame rx_queue[$];
  pe_rx_frame rx_frame;
  int         rx_beat;
  bit         rx_taken;
  int         rx_gap;
  bit         rx_hold;

  // MAC transmit monitor
  int         mac_ready;
  bytes_t     mac_bytes;
  longint     mac_first;
  bit         mac_waiting;
  logic [145:0] mac_held;

  // Receive crossbar: one arbiter, credit pool and output FIFO a stream
  bit         tenure     [STREAMS];
  bit         grant_now  [STREAMS];
  int         pool       [STREAMS];
  int         given      [STREAMS];
  int         sent       [STREAMS];
  int         fifo       [STREAMS];
  int         credit_rate[STREAMS];
  int         drain_rate [STREAMS];
  bit         grant_hold [STREAMS];
  int         yield_rate [STREAMS];
  bit         yield_force[STREAMS];
  longint     yield_since[STREAMS];
  bit         declined   [STREAMS];
  int         tenure_frames[STREAMS];
  longint     tenure_start[STREAMS];
  longint     idle_since [STREAMS];
  bytes_t     stream_bytes[STREAMS];
  longint     stream_first[STREAMS];
  logic [17:0] stream_user[STREAMS];
  longint     stream_last_end[STREAMS];
  longint     last_beat_of[STREAMS];
  bit         yield_at_grant[STREAMS];
  int         drain_extra[STREAMS];
  int         declines;
  int         pool_depth;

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

  function automatic bit keep_ok(logic [15:0] keep, logic last);
    if (!last) begin
      return keep == 16'hFFFF;
    end
    return keep != 0 && ((keep & (keep + 16'd1)) == 0);
  endfunction

  function automatic void drive_xbar_tx();
    bit stopped;
    stopped = stop_seen[stop_delay];
    xbar_tx_tvalid = 1'b0;
    if (tx_frame == null) begin
      if (tx_queue.size() != 0 && !tx_hold && !stopped) begin
        tx_frame = tx_queue.pop_front();
        tx_beat  = 0;
      end
    end
    if (tx_frame == null) begin
      return;
    end
    if (stopped || (tx_beat > 0 && chance(tx_gap))) begin
      return;
    end
    beat_of(tx_frame.data, tx_beat, xbar_tx_tdata, xbar_tx_tkeep, xbar_tx_tlast);
    xbar_tx_tuser  = {7'(tx_frame.channel), 14'(tx_frame.declared)};
    xbar_tx_tvalid = 1'b1;
  endfunction

  function automatic void drive_mac_rx();
    if (mac_rx_tvalid && !rx_taken) begin
      return;
    end
    if (rx_taken) begin
      rx_taken = 0;
      rx_beat++;
      if (16 * rx_beat >= rx_frame.data.size()) begin
        rx_frame = null;
      end
    end
    if (rx_frame == null) begin
      if (rx_queue.size() != 0 && !rx_hold) begin
        rx_frame = rx_queue.pop_front();
        rx_beat  = 0;
      end
    end
    if (rx_frame == null) begin
      mac_rx_tvalid = 1'b0;
      return;
    end
    if (rx_beat > 0 && chance(rx_gap)) begin
      mac_rx_tvalid = 1'b0;
      return;
    end
    beat_of(rx_frame.data, rx_beat, mac_rx_tdata, mac_rx_tkeep, mac_rx_tlast);
    mac_rx_tuser  = mac_rx_tlast & rx_frame.mac_error;
    mac_rx_tvalid = 1'b1;
  endfunction

  function automatic void drive_xbar_rx();
    for (int s = 0; s < STREAMS; s++) begin
      xbar_rx_grant[s]  = 1'b0;
      xbar_rx_credit[s] = 1'b0;
      if (yield_force[s]) begin
        xbar_rx_yield[s] = 1'b1;
      end else if (chance(yield_rate[s]) != xbar_rx_yield[s] && $urandom_range(7) == 0) begin
        xbar_rx_yield[s] = !xbar_rx_yield[s];
      end
      if (xbar_rx_yield[s] !== 1'b1) begin
        yield_since[s] = -1;
      end else if (yield_since[s] < 0) begin
        yield_since[s] = cycle + 1;
      end

      // Host side of the output FIFO returns credit as it drains
      if (fifo[s] > 0 && chance(drain_rate[s])) begin
        fifo[s]--;
        pool[s]++;
      end else if (fifo[s] > 0 && drain_extra[s] > 0) begin
        drain_extra[s]--;
        fifo[s]--;
        pool[s]++;
      end

      if (tenure[s]) begin
        if (!grant_now[s] && pool[s] > 0 && chance(credit_rate[s])) begin
          // Unused credit is timed from when the slice first holds some
          if (given[s] == sent[s]) idle_since[s] = cycle + 1;
          xbar_rx_credit[s] = 1'b1;
          pool[s]--;
          given[s]++;
        end
        grant_now[s] = 0;
      end else if (xbar_rx_req[s] === 1'b1 && !grant_hold[s] && rst_n && cfg_ready === 1'b1) begin
        // The top's arbiters are reset with the slice, so no grant goes to
        // a slice that is still in reset or clearing.
        xbar_rx_grant[s]   = 1'b1;
        tenure[s]          = 1;
        grant_now[s]       = 1;
        given[s]           = 0;
        sent[s]            = 0;
        tenure_frames[s]   = 0;
        tenure_start[s]    = cycle + 1;
        idle_since[s]      = cycle + 1;
        yield_at_grant[s]  = (xbar_rx_yield[s] === 1'b1);
      end
    end
  endfunction

  function automatic void drive_core();
    for (int i = 15; i > 0; i--) begin
      stop_seen[i] = stop_seen[i - 1];
    end
    drive_xbar_tx();
    drive_mac_rx();
    drive_xbar_rx();
    mac_tx_tready = chance(mac_ready);
  endfunction

  function automatic void sample_mac_tx(longint tick);
    pe_seen_frame seen;
    logic [145:0] now;
    now = {mac_tx_tdata, mac_tx_tkeep, mac_tx_tlast, mac_tx_tuser};
    if (mac_waiting && (mac_tx_tvalid !== 1'b1 || now !== mac_held)) begin
      pe_log::error("mac_tx changed a beat that was not taken");
    end
    mac_waiting = 0;
    if (mac_tx_tvalid !== 1'b1) begin
      return;
    end
    last_activity = tick;
    if (mac_tx_tready !== 1'b1) begin
      mac_waiting = 1;
      mac_held    = now;
      return;
    end
    if (!keep_ok(mac_tx_tkeep, mac_tx_tlast)) begin
      pe_log::error($sformatf("mac_tx tkeep %h with tlast %0d", mac_tx_tkeep, mac_tx_tlast));
    end
    if (mac_bytes.size() == 0) begin
      mac_first = tick;
    end
    for (int i = 0; i < 16; i++) begin
      if (mac_tx_tkeep[i]) begin
        mac_bytes.push_back(mac_tx_tdata[8*i +: 8]);
      end
    end
    if (mac_tx_tlast) begin
      seen            = new();
      seen.data       = mac_bytes;
      seen.abort      = mac_tx_tuser;
      seen.first_beat = mac_first;
      seen.last_beat  = tick;
      board.mac_seen[0].push_back(seen);
      mac_bytes.delete();
    end
  endfunction

  // One beat of stream s into its output FIFO
  function automatic void take_rx_beat(int s, longint tick);
    pe_seen_frame seen;
    if (!tenure[s]) begin
      pe_log::error($sformatf("beat for stream %0d outside its tenure", s));
    end
    sent[s]++;
    if (sent[s] > given[s]) begin
      pe_log::error($sformatf("stream %0d: beat %0d of the tenure with %0d credits given", s, sent[s], given[s]));
    end
    fifo[s]++;
    last_activity = tick;
    idle_since[s] = tick;
    last_beat_of[s] = tick;
    if (!keep_ok(xbar_rx_tkeep, xbar_rx_tlast)) begin
      pe_log::error($sformatf("xbar_rx tkeep %h with tlast %0d", xbar_rx_tkeep, xbar_rx_tlast));
    end
    if (stream_bytes[s].size() == 0) begin
      stream_first[s] = tick;
      stream_user[s]  = xbar_rx_tuser;
      // A new frame in a tenure that should have ended after the last one
      if (tenure_frames[s] != 0 && yield_since[s] >= 0 && yield_since[s] + 4 < stream_last_end[s]) begin
        pe_log::error($sformatf("stream %0d started another frame in its tenure with yield high since cycle %0d", s, yield_since[s]));
      end
    end else if (xbar_rx_tuser !== stream_user[s]) begin
      pe_log::error($sformatf("stream %0d tuser changed inside a frame", s));
    end
    for (int i = 0; i < 16; i++) begin
      if (xbar_rx_tkeep[i]) begin
        stream_bytes[s].push_back(xbar_rx_tdata[8*i +: 8]);
      end
    end
    if (xbar_rx_tlast) begin
      seen            = new();
      seen.data       = stream_bytes[s];
      seen.user       = {stream_user[s][17], stream_user[s][16:10], 3'b000, stream_user[s][9:0]};
      seen.first_beat = stream_first[s];
      seen.last_beat  = tick;
      board.host_seen[s].push_back(seen);
      stream_bytes[s].delete();
      stream_last_end[s] = tick;
      tenure_frames[s]++;
    end
  endfunction

  function automatic void sample_xbar_rx(longint tick);
    if (trace_stream >= 0) begin
      int t;
      t = trace_stream;
      if (xbar_rx_req[t] === 1'b1 || xbar_rx_grant[t] || xbar_rx_release[t] === 1'b1 || xbar_rx_credit[t] || tenure[t] ||
          (xbar_rx_tvalid === 1'b1 && xbar_rx_tdest == t)) begin
        $display("TRACE %0d stream %0d: req %b grant %b release %b credit %b yield %b beat %b last %b tenure %0d pool %0d given %0d sent %0d",
                 tick, t, xbar_rx_req[t], xbar_rx_grant[t], xbar_rx_release[t], xbar_rx_credit[t], xbar_rx_yield[t],
                 xbar_rx_tvalid === 1'b1 && xbar_rx_tdest == t, xbar_rx_tlast, tenure[t], pool[t], given[t], sent[t]);
      end
    end
    if (xbar_rx_tvalid === 1'b1) begin
      take_rx_beat(xbar_rx_tdest, tick);
    end
    for (int s = 0; s < STREAMS; s++) begin
      if (xbar_rx_release[s] === 1'b1) begin
        if (!tenure[s]) begin
          pe_log::error($sformatf("release of stream %0d outside a tenure", s));
          continue;
        end
        if (stream_bytes[s].size() != 0) begin
          pe_log::error($sformatf("stream %0d released in the middle of a frame", s));
        end
        if (sent[s] == 0 && xbar_rx_req[s] === 1'b1) begin
          bit other_busy;
          declines++;
          if (declined[s]) begin
            pe_log::error($sformatf("stream %0d: grant declined twice in a row", s));
          end
          // Another stream's frame in progress: a tenure holding one, or a
          // beat within two cycles of the grant
          other_busy = 0;
          for (int other = 0; other < STREAMS; other++) begin
            if (other != s && (tenure[other] || stream_bytes[other].size() != 0 || last_beat_of[other] >= tenure_start[s] - 2)) begin
              other_busy = 1;
            end
          end
          if (!yield_at_grant[s] || !other_busy) begin
            pe_log::error($sformatf("stream %0d: grant declined with yield %0d at the grant and other frames in progress %0d",
                                    s, yield_at_grant[s], other_busy));
          end
          declined[s] = 1;
        end else begin
          declined[s] = 0;
        end
        tenure[s] = 0;
        pool[s]  += given[s] - sent[s];
      end else if (tenure[s] && given[s] > sent[s] && tick - idle_since[s] > 200) begin
        pe_log::error($sformatf("stream %0d held %0d unused credits for 200 cycles without a beat", s, given[s] - sent[s]));
        idle_since[s] = tick;
      end
    end
  endfunction

  function automatic void sample_core();
    longint tick;
    tick = cycle + 1;
    // Outputs mean nothing until the first reset has acted
    if (!watching) begin
      stop_seen[0] = 1;
      return;
    end
    stop_seen[0] = (xbar_tx_stop === 1'b1);
    // Stop is registered, so it rose at the edge before this sample
    if (!stop_seen[0]) begin
      stop_rose = -1;
    end else if (stop_rose < 0) begin
      stop_rose        = tick - 1;
      beats_after_stop = 0;
    end
    if (xbar_tx_tvalid === 1'b1) begin
      last_activity = tick;
      if (tx_beat == 0) begin
        tx_frame.accepted = tick;
      end
      if (stop_rose >= 0 && tick > stop_rose) begin
        beats_after_stop++;
        if (beats_after_stop > most_after_stop) most_after_stop = beats_after_stop;
        if (beats_after_stop > 12) begin
          pe_log::error($sformatf("bench sent %0d beats after xbar_tx_stop rose", beats_after_stop));
        end
      end
      tx_beat++;
      if (16 * tx_beat >= tx_frame.data.size()) begin
        tx_frame = null;
      end
    end
    rx_taken = (mac_rx_tvalid === 1'b1) && (mac_rx_tready === 1'b1);
    if (rx_taken) begin
      last_activity = tick;
      if (rx_beat == 0) rx_frame.first_beat = tick;
      if (mac_rx_tlast) rx_frame.last_beat = tick;
    end
    sample_mac_tx(tick);
    sample_xbar_rx(tick);
    if (expect_quiet && rst_n === 1'b1 && cfg_ready === 1'b1) begin
      expect_quiet = 0;
    end
    if (expect_quiet) begin
      if (mac_tx_tvalid !== 1'b0 || xbar_rx_tvalid !== 1'b0 || mac_rx_tready !== 1'b0 || xbar_tx_stop !== 1'b1 ||
          cfg_ready !== 1'b0 || xbar_rx_req !== 8'h00) begin
        pe_log::error($sformatf("slice active in reset: mac_tx_tvalid %b xbar_rx_tvalid %b mac_rx_tready %b xbar_tx_stop %b cfg_ready %b xbar_rx_req %b",
                                mac_tx_tvalid, xbar_rx_tvalid, mac_rx_tready, xbar_tx_stop, cfg_ready, xbar_rx_req));
        expect_quiet = 0;
      end
    end
    if (expect_mac_ready && mac_rx_tready !== 1'b1) begin
      pe_log::error($sformatf("mac_rx_tready is %b out of reset", mac_rx_tready));
      expect_mac_ready = 0;
    end
  endfunction

  function automatic void reset_crossbar();
    for (int s = 0; s < STREAMS; s++) begin
      tenure[s]        = 0;
      grant_now[s]     = 0;
      pool[s]          = pool_depth;
      given[s]         = 0;
      sent[s]          = 0;
      fifo[s]          = 0;
      declined[s]      = 0;
      yield_since[s]   = -1;
      stream_bytes[s].delete();
      stream_last_end[s] = 0;
      tenure_frames[s] = 0;
      last_beat_of[s]  = -100;
    end
  endfunction

  function automatic void cut_frames();
    tx_queue.delete();
    tx_frame = null;
    rx_queue.delete();
    rx_frame = null;
    rx_taken = 0;
    mac_rx_tvalid  = 1'b0;
    xbar_tx_tvalid = 1'b0;
    mac_bytes.delete();
    mac_waiting = 0;
    reset_crossbar();
    board.forget();
  endfunction

  initial begin
    tx_frame    = null;
    tx_gap      = 0;
    tx_hold     = 0;
    stop_delay  = 4;
    stop_rose   = -1;
    most_after_stop = 0;
    foreach (stop_seen[i]) stop_seen[i] = 1;
    rx_frame    = null;
    rx_taken    = 0;
    rx_gap      = 0;
    rx_hold     = 0;
    mac_ready   = 100;
    mac_waiting = 0;
    pool_depth  = 8;
    declines    = 0;
    for (int s = 0; s < STREAMS; s++) begin
      credit_rate[s] = 100;
      drain_rate[s]  = 100;
      grant_hold[s]  = 0;
      yield_rate[s]  = 0;
      yield_force[s] = 0;
      drain_extra[s] = 0;
    end
    reset_crossbar();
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
    if (tx_frame != null) return 1;
    if (rx_frame != null) return 1;
    return tx_queue.size() != 0 || rx_queue.size() != 0;
  endfunction

  task automatic drain(int quiet = 100, int limit = 200000);
    longint start;
    start = cycle;
    forever begin
      @(posedge clk);
      if (!drivers_busy() && cycle - last_activity > quiet) begin
        break;
      end
      if (cycle - start > limit) begin
        pe_log::error($sformatf("traffic did not drain within %0d cycles", limit));
        break;
      end
    end
  endtask

  function automatic pe_tx_frame send_tx(int channel, int length, int declared);
    pe_tx_frame frame;
    frame = board.add_tx(0, 0, channel, length, declared);
    tx_queue.push_back(frame);
    return frame;
  endfunction

  function automatic pe_rx_frame send_rx(int length, bit [11:0] vid, bit group, bit mac_error);
    pe_rx_frame frame;
    frame = board.make_rx(0, length, vid, group, mac_error);
    rx_queue.push_back(frame);
    return frame;
  endfunction

  // One frame, then a gap long enough for its lookup and decision
  task automatic send_rx_alone(int length, bit [11:0] vid);
    void'(send_rx(length, vid, 0, 0));
    while (drivers_busy()) @(posedge clk);
    cycles(12);
  endtask

  function automatic void stall_streams(int rate);
    for (int s = 0; s < STREAMS; s++) begin
      drain_rate[s] = rate;
    end
  endfunction

  // ====================================================================
  // Configuration bus
  // ====================================================================

  task automatic cfg_access(bit write, bit [11:0] address, bit [31:0] data, output bit err, output bit [31:0] read_data);
    int waited;
    @(negedge clk);
    cfg_req_valid = 1'b1;
    cfg_req_we    = write;
    cfg_req_addr  = address;
    cfg_req_wdata = data;
    @(negedge clk);
    cfg_req_valid = 1'b0;
    waited = 0;
    forever begin
      #(clk_period / 4.0);
      if (cfg_rsp_valid === 1'b1) begin
        break;
      end
      if (cfg_rsp_rdata !== 32'd0) begin
        pe_log::error($sformatf("cfg_rsp_rdata is %h outside an answer", cfg_rsp_rdata));
      end
      waited++;
      if (waited > 64) begin
        pe_log::error($sformatf("no answer to the request at %h within 64 cycles", address));
        err       = 1;
        read_data = 0;
        return;
      end
      @(negedge clk);
    end
    err       = (cfg_rsp_err === 1'b1);
    read_data = cfg_rsp_rdata;
    if ((err || write) && read_data !== 32'd0) begin
      pe_log::error($sformatf("cfg_rsp_rdata is %h in the answer to a %s", read_data, err ? "refused request" : "write"));
    end
    @(negedge clk);
    #(clk_period / 4.0);
    if (cfg_rsp_valid !== 1'b0) begin
      pe_log::error("cfg_rsp_valid longer than one cycle");
    end
  endtask

  task automatic cfg_expect(bit write, bit [11:0] address, bit [31:0] data, output bit [31:0] read_data);
    bit        err, expected_err;
    bit [31:0] expected;
    expected_err = slice.access(write, address, data, expected);
    cfg_access(write, address, data, err, read_data);
    if (err != expected_err) begin
      pe_log::error($sformatf("cfg %s at %h answered %s, expected %s", write ? "write" : "read", address,
                              err ? "an error" : "done", expected_err ? "an error" : "done"));
    end else if (!err && !write && read_data != expected) begin
      pe_log::error($sformatf("cfg read at %h gave %h, expected %h", address, read_data, expected));
    end
  endtask

  task automatic cfg_write(bit [11:0] address, bit [31:0] data);
    bit [31:0] unused;
    cfg_expect(1, address, data, unused);
  endtask

  task automatic cfg_check(bit [11:0] address);
    bit [31:0] unused;
    cfg_expect(0, address, 0, unused);
  endtask

  function automatic bit [11:0] table_address(int channel, int word);
    return {2'(REGION_TABLE), 7'(channel), 3'(word)};
  endfunction

  function automatic bit [11:0] entry_address(int region, int direction, int channel, int word);
    if (region == REGION_TABLE) begin
      return table_address(channel, word);
    end
    return {2'(region), 7'(channel), 1'(direction), 2'(word)};
  endfunction

  // ====================================================================
  // Entries
  // ====================================================================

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

  function automatic entry_t police(entry_t entry, input int direction, input int cbs, input int pbs,
                                 input int cir, input int pir);
    if (direction == DIR_TX) begin
      entry.tx_cbs = 8'(cbs);
      entry.tx_pbs = 8'(pbs);
      entry.tx_cir = 12'(cir);
      entry.tx_pir = 12'(pir);
    end else begin
      entry.rx_cbs = 8'(cbs);
      entry.rx_pbs = 8'(pbs);
      entry.rx_cir = 12'(cir);
      entry.rx_pir = 12'(pir);
    end
    return entry;
  endfunction

  task automatic write_entry(int channel, entry_t entry);
    bit [127:0] value;
    value = entry;
    for (int k = 0; k < 4; k++) begin
      cfg_write(table_address(channel, k), value[32*k +: 32]);
    end
  endtask

  task automatic read_entry(int region, int direction, int channel, output bit [127:0] value);
    bit        err;
    bit [31:0] word;
    int        words;
    words = (region == REGION_POLICER) ? 2 : 4;
    value = '0;
    for (int k = 0; k < words; k++) begin
      cfg_access(0, entry_address(region, direction, channel, k), 0, err, word);
      if (err) begin
        pe_log::error($sformatf("read of region %0d channel %0d word %0d refused", region, channel, k));
      end
      value[32*k +: 32] = word;
    end
    slice.read_hold = value;
  endtask

  task automatic write_policer(int direction, int channel, policer_t value);
    slice.access_timed = slice.tx_timed;
    slice.access_time  = core_time(direction);
    cfg_write(entry_address(REGION_POLICER, direction, channel, 0), value[31:0]);
    cfg_write(entry_address(REGION_POLICER, direction, channel, 1), value[63:32]);
    slice.access_timed = 0;
  endtask

  function automatic longint core_time(int direction);
    if (direction == DIR_TX) begin
      return cycle + slice.tx_out_offset + 6;
    end
    return cycle + slice.rx_low_offset + 4;
  endfunction

  function automatic bit timed(int direction);
    return direction == DIR_TX ? slice.tx_timed : slice.rx_timed;
  endfunction

  task automatic read_policer(int direction, int channel, output policer_t state);
    bit [127:0] value;
    read_entry(REGION_POLICER, direction, channel, value);
    state = value[63:0];
  endtask

  task automatic check_policer(int direction, int channel);
    policer_t state;
    string    text;
    read_policer(direction, channel, state);
    if (!slice.policers[direction][channel].check(state, timed(direction), core_time(direction), cycle, text)) begin
      pe_log::error($sformatf("channel %0d %s policer: %s", channel, direction == DIR_TX ? "transmit" : "receive", text));
    end
    slice.policers[direction][channel].adopt(state, timed(direction), core_time(direction));
  endtask

  task automatic check_counters();
    bit [127:0] value;
    bit [31:0]  word;
    bit         err;
    for (int c = 0; c < CHANNELS; c++) begin
      for (int d = 0; d < 2; d++) begin
        if (board.touched[0][d][c]) begin
          read_entry(REGION_COUNTER, d, c, value);
          board.check_counter(0, d, c, value);
          board.touched[0][d][c] = 0;
        end
      end
    end
    for (int k = 1; k < SLICE_COUNTERS; k++) begin
      cfg_access(0, 12'(k), 0, err, word);
      if (err) begin
        pe_log::error($sformatf("read of slice counter %0d refused", k));
      end
      board.check_slice_counter(0, k, word);
    end
    for (int c = 0; c < 128; c++) begin
      board.touched[0][DIR_TX][c] = 0;
      board.touched[0][DIR_RX][c] = 0;
    end
  endtask

  task automatic check_status(int free);
    slice.free_cells = free;
    cfg_check(12'h000);
  endtask

  // ====================================================================
  // Reset and calibration
  // ====================================================================

  function automatic bit slice_quiet();
    return mac_tx_tvalid === 1'b0 && xbar_rx_tvalid === 1'b0 && mac_rx_tready === 1'b0 && xbar_tx_stop === 1'b1 &&
           cfg_ready === 1'b0 && xbar_rx_req === 8'h00;
  endfunction

  // Synchronous reset of the given length; the outputs must go quiet
  // within its pipeline and stay so until the memories are cleared
  task automatic reset_slice(int length);
    int settle;
    @(negedge clk);
    rst_n = 1'b0;
    slice.ready      = 0;
    expect_mac_ready = 0;
    settle = 0;
    while (settle < length - 1) begin
      @(posedge clk);
      settle++;
      if (slice_quiet()) break;
    end
    if (!slice_quiet()) begin
      pe_log::error($sformatf("slice still active %0d cycles into its reset", settle));
    end
    if (settle > reset_settle) reset_settle = settle;
    expect_quiet = 1;
    cycles(length - settle);
    @(negedge clk);
    rst_n = 1'b1;
    cut_frames();
    slice.reset(cycle);
  endtask

  task automatic wait_ready();
    longint start;
    start = cycle;
    while (cfg_ready !== 1'b1) begin
      @(posedge clk);
      if (cycle - start > 2000) begin
        pe_log::error("cfg_ready did not rise within 2000 cycles of reset");
        break;
      end
    end
    expect_quiet = 0;
    slice.ready  = 1;
    cycles(2);
    expect_mac_ready = 1;
  endtask

  localparam int CAL_CHANNEL = CHANNELS - 1;
  localparam int CAL_SVID    = 4000;

  // A lone frame a direction on a policed channel; the stamp gives the
  // lookup's core time against the bench's cycles
  task automatic calibrate();
    entry_t     entry;
    pe_tx_frame tx;
    pe_rx_frame rx;
    policer_t   state;
    entry = make_entry(CAL_SVID, 0, 1, 0, 2, 511);
    entry = police(entry, DIR_TX, 255, 255, 4095, 4095);
    entry = police(entry, DIR_RX, 255, 255, 4095, 4095);
    write_entry(CAL_CHANNEL, entry);
    drain(20);
    tx = send_tx(CAL_CHANNEL, 60, 60);
    rx = send_rx(64, CAL_SVID, 0, 0);
    drain();
    board.check_tx(cycle);
    board.check_rx();
    read_policer(DIR_TX, CAL_CHANNEL, state);
    slice.tx_timed         = tx.seen;
    slice.tx_accept_offset = longint'(state.stamp) - tx.accepted;
    slice.tx_out_offset    = longint'(state.stamp) - tx.out_first;
    slice.policers[DIR_TX][CAL_CHANNEL].adopt(state, 1, cycle + slice.tx_out_offset);
    read_policer(DIR_RX, CAL_CHANNEL, state);
    slice.rx_timed       = rx.seen;
    slice.rx_low_offset  = longint'(state.stamp) - rx.last_beat - 4;
    slice.rx_high_offset = longint'(state.stamp) - rx.last_beat + 12;
    slice.policers[DIR_RX][CAL_CHANNEL].adopt(state, 1, cycle + slice.rx_low_offset + 4);
    board.forget();
    board.touched[0][DIR_TX][CAL_CHANNEL] = 1;
    board.touched[0][DIR_RX][CAL_CHANNEL] = 1;
  endtask

  // A burst of equal frames at a steady rate keeps one lookup phase, so
  // the last frame's stamp gives the cycle of every receive lookup
  task automatic time_rx_burst(int channel);
    policer_t state;
    longint   lookup, last;
    read_policer(DIR_RX, channel, state);
    lookup = pe_policer::unwrap(state.stamp, core_time(DIR_RX));
    last   = -1;
    foreach (board.rx_frames[i]) begin
      bit [11:0] vid;
      vid = {board.rx_frames[i].data[14][3:0], board.rx_frames[i].data[15]};
      if (vid == slice.entries[channel].svid) last = board.rx_frames[i].last_beat;
    end
    slice.rx_timed       = 1;
    slice.rx_low_offset  = lookup - last;
    slice.rx_high_offset = lookup - last;
  endtask

  // ====================================================================
  // Rates and latency
  // ====================================================================

  function automatic real spacing(pe_seen_frame frames[$], int skip);
    int count;
    count = frames.size();
    if (count < 2 * skip + 2) skip = 0;
    if (count < 2) return 1.0e9;
    return real'(frames[count - 1 - skip].first_beat - frames[skip].first_beat) / real'(count - 1 - 2 * skip);
  endfunction

  task automatic test_rate();
    entry_t entry;
    int     frames;
    frames = 12 * scale;
    for (int s = 0; s < STREAMS; s++) begin
      entry = make_entry(100 + s, s, 10 + s, s, 20 + s, 511);
      entry = police(entry, DIR_TX, 255, 255, 4095, 4095);
      entry = police(entry, DIR_RX, 255, 255, 4095, 4095);
      write_entry(s, entry);
    end

    // Lone frames at every phase: first beat at t leaves at t + 6
    for (int phase = 0; phase < 16; phase++) begin
      pe_tx_frame frame;
      drain(12);
      while ((cycle + 2) % 16 != phase) @(posedge clk);
      frame = send_tx(phase % STREAMS, 60 + phase, 60 + phase);
      drain(12);
      if (board.mac_seen[0].size() == 0 || board.mac_seen[0][$].first_beat - frame.accepted != 6) begin
        pe_log::error($sformatf("lone frame accepted at %0d left at %0d, expected %0d", frame.accepted,
                                board.mac_seen[0].size() ? board.mac_seen[0][$].first_beat : -1, frame.accepted + 6));
      end
    end
    board.check_tx(cycle);
    board.forget();

    // 64 bytes and then 65 to 127 bytes, both directions at once
    for (int size = 0; size < 4; size++) begin
      int  length, beats;
      real tx_spacing, rx_spacing;
      length = (size == 0) ? 64 : (size == 1) ? 65 : (size == 2) ? 69 : 127;
      beats  = (length + 15) / 16;
      tx_hold = 1;
      rx_hold = 1;
      for (int i = 0; i < frames; i++) begin
        void'(send_tx(i % STREAMS, length - TAG_BYTES, length - TAG_BYTES));
        void'(send_rx(length, 100 + (size == 0 ? 0 : i % STREAMS), 0, 0));
      end
      @(posedge clk);
      tx_hold = 0;
      rx_hold = 0;
      drain();
      tx_spacing = spacing(board.mac_seen[0], 2);
      rx_spacing = 1.0e9;
      if (size == 0) begin
        rx_spacing = spacing(board.host_seen[0], 2);
      end else begin
        // Frames of all streams leave in one merged sequence
        pe_seen_frame merged[$];
        for (int s = 0; s < STREAMS; s++) merged = {merged, board.host_seen[s]};
        merged.sort(f) with (f.first_beat);
        rx_spacing = spacing(merged, 2);
      end
      pe_log::info($sformatf("%0d-byte frames: %.3f cycles a frame at mac_tx, %.3f at xbar_rx", length, tx_spacing, rx_spacing));
      if (tx_spacing > beats + 0.05 || rx_spacing > beats + 0.05) begin
        pe_log::error($sformatf("%0d-byte frames: %.3f cycles a frame at mac_tx and %.3f at xbar_rx, against %0d beats",
                                length, tx_spacing, rx_spacing, beats));
      end
      board.check_tx(cycle);
      board.check_rx();
      if (board.tx_dropped != 0 || board.rx_dropped != 0) begin
        pe_log::error($sformatf("%0d-byte frames: %0d transmit and %0d receive drops", length, board.tx_dropped, board.rx_dropped));
      end
      board.forget();
    end
    check_counters();
    check_status(CELLS);
  endtask

  // ====================================================================
  // Policer arithmetic
  // ====================================================================

  // One frame, then its state read back; the stamp read gives the exact
  // cycle of the lookup, so every color and deficit is exact
  task automatic police_one(int direction, int channel, int length, output color_t color);
    policer_t state;
    string    text;
    longint   lookup;
    bit       enabled;
    if (direction == DIR_TX) begin
      void'(send_tx(channel, length, length));
      enabled = slice.entries[channel].tx_pbs != 0;
    end else begin
      void'(send_rx(length + TAG_BYTES, slice.entries[channel].svid, 0, 0));
      enabled = slice.entries[channel].rx_pbs != 0;
    end
    drain(30);
    read_policer(direction, channel, state);
    lookup = pe_policer::unwrap(state.stamp, core_time(direction));
    if (direction == DIR_TX) begin
      if (enabled) begin
        slice.tx_timed         = 1;
        slice.tx_accept_offset = lookup - board.tx_frames[0].accepted;
        slice.tx_out_offset    = lookup - (board.mac_seen[0].size() != 0 ? board.mac_seen[0][0].first_beat
                                                                           : board.tx_frames[0].accepted + 6);
      end
      board.check_tx(board.tx_frames[0].accepted + 6);
      color = !board.tx_frames[0].seen ? RED : board.tx_frames[0].out[14][4] ? YELLOW : GREEN;
    end else begin
      if (enabled) begin
        slice.rx_timed       = 1;
        slice.rx_low_offset  = lookup - board.rx_frames[0].last_beat;
        slice.rx_high_offset = slice.rx_low_offset;
      end
      board.check_rx();
      color = !board.rx_frames[0].seen ? RED : board.rx_frames[0].out_user[20] ? YELLOW : GREEN;
    end
    if (!slice.policers[direction][channel].check(state, 1, core_time(direction), cycle, text)) begin
      pe_log::error($sformatf("channel %0d %s policer after a %0d-byte frame: %s", channel,
                              direction == DIR_TX ? "transmit" : "receive", length, text));
    end
    slice.policers[direction][channel].adopt(state, 1, core_time(direction));
    board.forget();
  endtask

  task automatic test_policer();
    entry_t entry;
    color_t color;
    int     greens, yellows, reds;
    calibrate();
    for (int d = 0; d < 2; d++) begin
      // Rate fields of 0 count as 1; small buckets reach every color
      entry = make_entry(1000, 0, 1, 0, 2, 511);
      entry = police(entry, d, 1, 2, 0, 0);
      write_entry(0, entry);
      entry = make_entry(1001, 0, 1, 0, 2, 511);
      entry = police(entry, d, 0, 1, 7, 3000);
      write_entry(1, entry);
      entry = make_entry(1002, 0, 1, 0, 2, 511);
      entry = police(entry, d, 3, 0, 0, 0);
      write_entry(2, entry);
      entry = make_entry(1003, 0, 1, 0, 2, 511);
      entry = police(entry, d, 2, 3, 100, 50);
      write_entry(3, entry);
      entry = make_entry(1004, 0, 1, 0, 2, 511);
      entry = police(entry, d, 1, 2, 24, 48);
      write_entry(4, entry);

      // Exactly one bucket: 256 bytes fill a committed bucket of one unit
      police_one(d, 0, 256, color);
      if (color != GREEN) pe_log::error($sformatf("direction %0d: a frame of exactly the committed bucket was %s", d, color_name(color)));
      for (int i = 0; i < 8; i++) begin
        police_one(d, 0, 100 + 37 * i, color);
      end
      police_one(d, 0, 600, color);
      if (color != RED) pe_log::error($sformatf("direction %0d: a frame over the peak bucket was %s", d, color_name(color)));

      // Faster refill: yellow over the committed bucket, then green, then red over the peak bucket
      greens  = 0;
      yellows = 0;
      reds    = 0;
      for (int i = 0; i < 7; i++) begin
        int length;
        length = (i == 0) ? 300 : (i == 1) ? 100 : (i == 2) ? 520 : (i == 3) ? 200 : (i == 4) ? 64 : (i == 5) ? 256 : 90;
        police_one(d, 4, length, color);
        case (color)
          GREEN:   greens++;
          YELLOW:  yellows++;
          default: reds++;
        endcase
      end
      if (yellows == 0 || reds == 0 || greens == 0) begin
        pe_log::error($sformatf("direction %0d: %0d green %0d yellow %0d red; the sequence reaches each color", d, greens, yellows, reds));
      end
      for (int i = 0; i < 6; i++) begin
        police_one(d, 1, 50 + 90 * i, color);
        if (color == GREEN) pe_log::error($sformatf("direction %0d: green with no committed bucket", d));
        police_one(d, 2, 1000 + 500 * i, color);
        if (color != GREEN) pe_log::error($sformatf("direction %0d: a frame was %s with policing off", d, color_name(color)));
        police_one(d, 3, 64 + 200 * i, color);
      end

      // Written deficits over the bucket are limited to it
      begin
        policer_t state;
        state.committed_deficit = 20'hFFFFF;
        state.peak_deficit      = 20'hFFFFF;
        state.stamp             = 24'(core_time(d) - 10);
        write_policer(d, 3, state);
        slice.policers[d][3].write(state, 1, core_time(d));
        police_one(d, 3, 100, color);
        if (color != RED) pe_log::error($sformatf("direction %0d: a frame with empty buckets was %s", d, color_name(color)));
        // A stamp ahead of now wraps to a large elapsed time and full buckets
        state.stamp = 24'(core_time(d) + 5000);
        write_policer(d, 3, state);
        slice.policers[d][3].write(state, 1, core_time(d));
        police_one(d, 3, 100, color);
        if (color != GREEN) pe_log::error($sformatf("direction %0d: a frame after a far stamp was %s", d, color_name(color)));
      end
    end
    check_counters();
  endtask

  // ====================================================================
  // Idle buckets and the stamp
  // ====================================================================

  task automatic test_idle();
    entry_t   entry;
    color_t   color;
    policer_t state;
    longint   start;
    int       scrubbed;

    // The first frames after reset see full buckets
    entry = make_entry(1100, 0, 1, 0, 2, 511);
    entry = police(entry, DIR_TX, 1, 1, 0, 0);
    entry = police(entry, DIR_RX, 1, 1, 0, 0);
    write_entry(0, entry);
    police_one(DIR_TX, 0, 256, color);
    if (color != GREEN) pe_log::error($sformatf("first transmit frame after reset was %s", color_name(color)));
    police_one(DIR_RX, 0, 256, color);
    if (color != GREEN) pe_log::error($sformatf("first receive frame after reset was %s", color_name(color)));

    // Drain both buckets of channel 0
    police_one(DIR_TX, 0, 200, color);
    police_one(DIR_RX, 0, 200, color);
    if (color != RED) pe_log::error($sformatf("receive frame on drained buckets was %s", color_name(color)));

    // Stale stamps on every other channel, for the scrub to clear
    for (int c = 1; c < CHANNELS; c++) begin
      state.committed_deficit = 20'd4096;
      state.peak_deficit      = 20'd4096;
      state.stamp             = 24'(core_time(DIR_TX) - (64'd1 << 20) - 100);
      write_policer(DIR_TX, c, state);
    end

    // Idle for over 2^20 cycles, or for a few scrub visits with the idle
    // time of channel 0 written into its stamps
    start = cycle;
    if (idle_cycles > (1 << 20)) begin
      cycles(idle_cycles);
    end else begin
      for (int d = 0; d < 2; d++) begin
        state.committed_deficit = 20'd4096;
        state.peak_deficit      = 20'd4096;
        state.stamp             = 24'(core_time(d) - (64'd1 << 20) - 64);
        write_policer(d, 0, state);
        slice.policers[d][0].write(state, 1, core_time(d));
      end
      cycles(idle_cycles);
    end
    police_one(DIR_TX, 0, 256, color);
    if (color != GREEN) pe_log::error($sformatf("transmit frame on buckets idle for 2^20 cycles was %s", color_name(color)));
    police_one(DIR_RX, 0, 256, color);
    if (color != GREEN) pe_log::error($sformatf("receive frame on buckets idle for 2^20 cycles was %s", color_name(color)));

    // The scrub visits one channel every 16,384 cycles
    scrubbed = 0;
    for (int c = 1; c < CHANNELS; c++) begin
      read_policer(DIR_TX, c, state);
      if (state.committed_deficit == 0 && state.peak_deficit == 0) begin
        scrubbed++;
      end else if (state.committed_deficit != 4096 || state.peak_deficit != 4096) begin
        pe_log::error($sformatf("channel %0d policer reads %h", c, state));
      end
    end
    pe_log::info($sformatf("%0d of %0d stale channels scrubbed in %0d cycles", scrubbed, CHANNELS - 1, cycle - start));
    if (scrubbed == 0 || scrubbed > (cycle - start) / 16384 + 2 ||
        scrubbed < (cycle - start) / 16384 - (128 - CHANNELS) - 2) begin
      pe_log::error($sformatf("%0d stale channels scrubbed in %0d cycles", scrubbed, cycle - start));
    end
  endtask

  // ====================================================================
  // Same-channel bypass
  // ====================================================================

  task automatic test_bypass();
    entry_t entry;
    int     frames;
    frames = 16 * scale;
    calibrate();
    entry = make_entry(1200, 2, 5, 3, 6, 511);
    entry = police(entry, DIR_TX, 2, 4, 60, 200);
    entry = police(entry, DIR_RX, 2, 4, 60, 200);
    write_entry(5, entry);
    entry = make_entry(1201, 2, 5, 3, 6, 511);
    write_entry(6, entry);

    // Back-to-back frames on one channel, then alternating with another
    for (int round = 0; round < 2; round++) begin
      tx_hold = 1;
      rx_hold = 1;
      for (int i = 0; i < frames; i++) begin
        int channel;
        channel = (round == 1 && i % 2 == 1) ? 6 : 5;
        void'(send_tx(channel, 60, 60));
        void'(send_rx(64, 1200 + channel - 5, i % 3 == 0, 0));
      end
      @(posedge clk);
      tx_hold = 0;
      rx_hold = 0;
      drain();
      time_rx_burst(5);
      board.check_tx(cycle);
      board.check_rx();
      pe_log::info($sformatf("bypass round %0d: %0d sent %0d dropped on transmit, %0d delivered %0d dropped on receive",
                             round, board.tx_sent, board.tx_dropped, board.rx_delivered, board.rx_dropped));
      board.forget();
      check_policer(DIR_TX, 5);
      check_policer(DIR_RX, 5);
      cycles(3000);
    end
    check_counters();
  endtask

  // ====================================================================
  // Registers
  // ====================================================================

  task automatic test_registers();
    bit [127:0] value;
    bit [31:0]  data;
    entry_t     entry;
    counter_t   counter, written;
    policer_t   state;
    longint     write_start, write_end, previous;
    int         frames, after_low, after_high;
    bit [39:0]  frames_after;
    bit [47:0]  bytes_after;

    // Region 0 and errors
    for (int k = 0; k < 12; k++) begin
      cfg_check(12'(k));
    end
    cfg_check(12'h3FF);
    cfg_write(12'h000, 32'h1);
    cfg_write(12'h003, 32'h1);
    cfg_check(table_address(CHANNELS, 0));
    cfg_check(table_address(127, 3));
    cfg_check(table_address(5, 4));
    cfg_check(table_address(5, 7));
    cfg_write(table_address(CHANNELS, 3), 32'h1);
    cfg_check(entry_address(REGION_POLICER, DIR_RX, 5, 2));
    cfg_check(entry_address(REGION_POLICER, DIR_TX, CHANNELS, 0));
    cfg_check(entry_address(REGION_COUNTER, DIR_RX, 127, 1));

    // Every entry of every region, written and read back
    for (int c = 0; c < CHANNELS; c += 13) begin
      value = {$urandom, $urandom, $urandom, $urandom};
      for (int k = 0; k < 4; k++) cfg_write(table_address(c, k), value[32*k +: 32]);
      for (int k = 0; k < 4; k++) cfg_check(table_address(c, k));
      for (int d = 0; d < 2; d++) begin
        value = {$urandom, $urandom, $urandom, $urandom};
        for (int k = 0; k < 4; k++) cfg_write(entry_address(REGION_COUNTER, d, c, k), value[32*k +: 32]);
        for (int k = 0; k < 4; k++) cfg_check(entry_address(REGION_COUNTER, d, c, k));
        state = {24'($urandom), 20'($urandom), 20'($urandom)};
        cfg_write(entry_address(REGION_POLICER, d, c, 0), state[31:0]);
        cfg_write(entry_address(REGION_POLICER, d, c, 1), state[63:32]);
        read_entry(REGION_POLICER, d, c, value);
        if (value[63:0] != state && value[39:0] != 0) begin
          pe_log::error($sformatf("policer entry %0d read %h after writing %h", c, value[63:0], state));
        end
        slice.policers[d][c].write(value[63:0], 0, 0);
      end
    end

    // Holding registers shared by the regions
    cfg_check(table_address(13, 0));
    cfg_check(table_address(0, 2));
    cfg_check(entry_address(REGION_COUNTER, DIR_RX, 13, 3));
    cfg_check(entry_address(REGION_COUNTER, DIR_TX, 0, 0));
    cfg_check(table_address(13, 1));
    cfg_write(table_address(20, 0), 32'h0000_2001);
    cfg_write(table_address(21, 1), 32'h1111_1111);
    cfg_write(table_address(CHANNELS, 2), 32'hFFFF_FFFF);
    cfg_write(entry_address(REGION_COUNTER, DIR_TX, 22, 2), 32'h2222_2222);
    cfg_write(table_address(23, 3), 32'h3333_3333);
    for (int c = 20; c < 24; c++) begin
      for (int k = 0; k < 4; k++) cfg_check(table_address(c, k));
    end
    cfg_write(entry_address(REGION_POLICER, DIR_RX, 14, 0), 32'h0001_2345);
    cfg_write(entry_address(REGION_POLICER, DIR_TX, 15, 1), 32'h0000_0000);
    read_entry(REGION_POLICER, DIR_TX, 15, value);
    if (value[63:0] != 64'h0000_0000_0001_2345 && value[39:0] != 0) begin
      pe_log::error($sformatf("policer write from the holding register gave %h", value[63:0]));
    end
    slice.policers[DIR_TX][15].write(value[63:0], 0, 0);

    // Counter reads and writes under back-to-back traffic
    slice.reset(cycle);
    slice.ready = 1;
    frames = 40 * scale;
    entry = make_entry(1300, 1, 3, 1, 4, 511);
    write_entry(3, entry);
    for (int i = 0; i < frames; i++) begin
      void'(send_tx(3, 60, 60));
      void'(send_rx(64, 1300, 0, 0));
    end
    previous = 0;
    for (int i = 0; i < 8; i++) begin
      read_entry(REGION_COUNTER, DIR_TX, 3, value);
      counter = value;
      if (counter.bytes != counter.frames * 64 || counter.drops != 0 || counter.frames < previous) begin
        pe_log::error($sformatf("transmit counter read under traffic: frames %0d bytes %0d drops %0d", counter.frames, counter.bytes, counter.drops));
      end
      previous = counter.frames;
      read_entry(REGION_COUNTER, DIR_RX, 3, value);
      counter = value;
      if (counter.bytes != counter.frames * 60 || counter.drops != 0) begin
        pe_log::error($sformatf("receive counter read under traffic: frames %0d bytes %0d drops %0d", counter.frames, counter.bytes, counter.drops));
      end
    end
    for (int d = 0; d < 2; d++) begin
      written.drops  = 40'h12_3456_789A;
      written.frames = 40'hFF_FFFF_FFF8;
      written.bytes  = 48'hFFFF_FFFF_FF00;
      for (int k = 0; k < 3; k++) cfg_write(entry_address(REGION_COUNTER, d, 3, k), written[32*k +: 32]);
      write_start = cycle;
      cfg_write(entry_address(REGION_COUNTER, d, 3, 3), written[127:96]);
      write_end = cycle;
      cycles(100);
      read_entry(REGION_COUNTER, d, 3, value);
      counter = value;
      frames_after = counter.frames - written.frames;
      bytes_after  = counter.bytes - written.bytes;
      if (counter.drops != written.drops || bytes_after != 48'(frames_after) * (d == DIR_TX ? 64 : 60)) begin
        pe_log::error($sformatf("%s counter written under traffic: frames %h bytes %h drops %h after writing %h %h %h",
                                d == DIR_TX ? "transmit" : "receive", counter.frames, counter.bytes, counter.drops,
                                written.frames, written.bytes, written.drops));
      end
    end
    drain();
    after_low  = 0;
    after_high = 0;
    foreach (board.mac_seen[0][i]) begin
      if (board.mac_seen[0][i].first_beat > write_end + 6) after_low++;
      if (board.mac_seen[0][i].first_beat > write_start - 8) after_high++;
    end
    read_entry(REGION_COUNTER, DIR_TX, 3, value);
    counter = value;
    board.check_tx(cycle);
    board.check_rx();
    board.forget();
    slice.counters[DIR_TX][3] = counter;
    read_entry(REGION_COUNTER, DIR_RX, 3, value);
    slice.counters[DIR_RX][3] = value;
    board.touched[0][DIR_TX][3] = 0;
    board.touched[0][DIR_RX][3] = 0;
    check_counters();

    // Policer write under traffic: committed bucket emptied from then on
    calibrate();
    entry = make_entry(1301, 1, 3, 1, 4, 511);
    entry = police(entry, DIR_TX, 16, 16, 0, 0);
    write_entry(4, entry);
    for (int i = 0; i < 2 * frames; i++) begin
      void'(send_tx(4, 60, 60));
    end
    cycles(2 * frames);
    state.committed_deficit = 16 * 4096;
    state.peak_deficit      = 0;
    state.stamp             = 24'(core_time(DIR_TX) - 200);
    cfg_write(entry_address(REGION_POLICER, DIR_TX, 4, 0), state[31:0]);
    write_start = cycle;
    cfg_write(entry_address(REGION_POLICER, DIR_TX, 4, 1), state[63:32]);
    write_end = cycle;
    drain();
    begin
      int greens, yellows;
      bit in_order;
      greens   = 0;
      yellows  = 0;
      in_order = 1;
      foreach (board.mac_seen[0][i]) begin
        // Later frames may be green again once the committed bucket refills
        if (board.mac_seen[0][i].first_beat > write_end + 600) break;
        if (!board.mac_seen[0][i].data[14][4]) begin
          if (yellows != 0 || board.mac_seen[0][i].first_beat > write_end + 8) in_order = 0;
          greens++;
        end else begin
          if (board.mac_seen[0][i].first_beat < write_start - 2) in_order = 0;
          yellows++;
        end
      end
      if (!in_order || yellows == 0 || greens == 0) begin
        pe_log::error($sformatf("policer written under traffic: %0d green then %0d yellow, in order %0d; write from %0d to %0d",
                                greens, yellows, in_order, write_start, write_end));
        foreach (board.mac_seen[0][i]) begin
          if (i < 3 || (i > greens - 3 && i < greens + 3) || i > greens + yellows - 3) begin
            pe_log::info($sformatf("frame %0d at %0d dei %0d", i, board.mac_seen[0][i].first_beat, board.mac_seen[0][i].data[14][4]));
          end
        end
      end
    end
    board.forget();
  endtask

  // ====================================================================
  // Buffer and credit
  // ====================================================================

  task automatic test_buffer();
    entry_t entry;
    int     used_cells;

    // Credit: nothing leaves, so queued cells are exact
    for (int c = 0; c < 4; c++) begin
      entry = make_entry(1400 + c, c, c, 4 + c, c, (c == 0) ? 0 : 3 * c + 1);
      write_entry(c, entry);
    end
    entry = make_entry(1404, 0, 0, 0, 0, 511);
    write_entry(4, entry);
    for (int s = 0; s < STREAMS; s++) grant_hold[s] = 1;
    board.start_exact_buffer();
    for (int i = 0; i < 12; i++) begin
      for (int c = 0; c < 4; c++) begin
        void'(send_rx(64 + 70 * (i % 3), 1400 + c, i % 2, 0));
      end
    end
    while (drivers_busy()) @(posedge clk);
    cycles(50);
    begin
      int queued[4], used, cells;
      used = 0;
      foreach (queued[c]) queued[c] = 0;
      for (int i = 0; i < 12; i++) begin
        for (int c = 0; c < 4; c++) begin
          cells = cells_of(60 + 70 * (i % 3));
          if (queued[c] + cells <= slice.entries[c].credit) queued[c] += cells;
        end
      end
      foreach (queued[c]) used += queued[c];
      check_status(CELLS - used);
      used_cells = used;
    end

    // Fill the buffer on channel 4: 32 cells a frame
    for (int i = 0; i < 18; i++) begin
      void'(send_rx(2048 + TAG_BYTES, 1404, 0, 0));
    end
    // The cells of the frames dropped last must return before the next
    // frames are offered; the time they take is measured
    while (drivers_busy()) @(posedge clk);
    begin
      bit        err;
      bit [31:0] status;
      longint    start;
      start = cycle;
      forever begin
        cfg_access(0, 12'h000, 0, err, status);
        if (status[25:16] == CELLS - used_cells - 15 * 32 || cycle - start > 256) break;
      end
      pe_log::info($sformatf("%0d free cells %0d cycles after the last frame dropped for lack of cells", status[25:16], cycle - start));
      check_status(CELLS - used_cells - 15 * 32);
    end
    void'(send_rx(64 * 5 + TAG_BYTES, 1404, 0, 0));
    void'(send_rx(64 * 6 + TAG_BYTES, 1404, 0, 0));
    void'(send_rx(64 + TAG_BYTES, 1404, 0, 0));
    while (drivers_busy()) @(posedge clk);
    cycles(50);
    for (int s = 0; s < STREAMS; s++) grant_hold[s] = 0;
    drain();
    board.check_rx();
    board.clear_allowances();
    board.forget();
    check_counters();
    check_status(CELLS);

    // Frames under 64 bytes back to back: each is delivered or an overrun
    entry = make_entry(1405, 5, 5, 5, 5, 511);
    write_entry(5, entry);
    board.allow_overrun = 1;
    for (int i = 0; i < 40; i++) begin
      void'(send_rx(18 + (i % 3) * 15, 1405, 0, 0));
    end
    drain();
    board.check_rx();
    pe_log::info($sformatf("short frames back to back: %0d delivered, %0d lost", board.rx_delivered, board.rx_dropped));
    board.forget();
    check_counters();
    board.clear_allowances();

    // Dropped frames return every cell. Before each half of the buffer is
    // filled, a frame of the longest size, dropped for its MAC error,
    // takes all the cells of that half, and the last frame fills the
    // buffer.
    entry = make_entry(1406, 6, 6, 6, 6, 511);
    write_entry(6, entry);
    entry = make_entry(1407, 7, 7, 7, 7, 511);
    write_entry(7, entry);
    for (int s = 0; s < STREAMS; s++) grant_hold[s] = 1;
    board.start_exact_buffer();
    for (int half = 0; half < 2; half++) begin
      void'(send_rx(MAX_RX_FRAME, 1406, 0, 1));
      while (drivers_busy()) @(posedge clk);
      cycles(40);
      for (int i = 0; i < CELLS / 64; i++) begin
        void'(send_rx(32 * CELL_BYTES + TAG_BYTES, 1406 + half, 0, 0));
      end
    end
    while (drivers_busy()) @(posedge clk);
    cycles(50);
    check_status(0);
    for (int s = 0; s < STREAMS; s++) grant_hold[s] = 0;
    drain();
    board.check_rx();
    board.forget();
    check_counters();
    check_status(CELLS);

    // Next frame of a queue picked as the walk of the one before it ends.
    // Stream 0 is held with its walked cells and picks full on channel 8
    // and two frames of channel 9 waiting, then granted.
    entry = make_entry(1408, 0, 8, 0, 18, 511);
    write_entry(8, entry);
    entry = make_entry(1409, 0, 9, 0, 19, 511);
    write_entry(9, entry);
    for (int cells = 1; cells <= 4; cells++) begin
      grant_hold[0] = 1;
      board.start_exact_buffer();
      for (int i = 0; i < 4; i++) begin
        send_rx_alone(16 + TAG_BYTES, 1408);
      end
      send_rx_alone(CELL_BYTES * (cells - 1) + 16 + TAG_BYTES, 1408);
      send_rx_alone(16 + TAG_BYTES, 1409);
      send_rx_alone(16 + TAG_BYTES, 1409);
      cycles(20);
      grant_hold[0] = 0;
      drain(40);
      board.check_rx();
      if (board.rx_dropped != 0 || board.host_seen[0].size() != 7) begin
        pe_log::error($sformatf("queued behind a held stream: %0d of 7 frames delivered, %0d dropped",
                                board.host_seen[0].size(), board.rx_dropped));
      end
      board.forget();
    end
    board.clear_allowances();
    check_counters();

    // Credit returns as frames leave: on every channel, twice, the frames
    // that fill its credit are queued and the next one is dropped
    for (int c = 0; c < CHANNELS; c++) begin
      entry = make_entry(2100 + c, c % STREAMS, c, (c + 3) % STREAMS, 100 + c, 3);
      write_entry(c, entry);
      for (int pass = 0; pass < 2; pass++) begin
        for (int s = 0; s < STREAMS; s++) grant_hold[s] = 1;
        board.start_exact_buffer();
        for (int i = 0; i < 4; i++) begin
          void'(send_rx(64, 2100 + c, i % 2, 0));
        end
        while (drivers_busy()) @(posedge clk);
        cycles(30);
        for (int s = 0; s < STREAMS; s++) grant_hold[s] = 0;
        drain(40);
        board.check_rx();
        board.forget();
      end
    end
    board.clear_allowances();
    check_counters();
    check_status(CELLS);
  endtask

  // ====================================================================
  // Table writes during lookups
  // ====================================================================

  task automatic test_table();
    entry_t old_entry, new_entry;
    int     frames;
    frames = 30 * scale;
    for (int round = 0; round < 4; round++) begin
      longint written, write_start;
      pe_tx_frame tx[$];
      pe_rx_frame rx[$];
      old_entry = make_entry(1500 + round, 1, 100 + round, 2, 200 + round, 511);
      new_entry = make_entry((round == 1) ? 1500 + round : 1600 + round, 3, 300 + round, 4, 400 + round, 511);
      if (round == 3) new_entry.valid = 0;
      write_entry(7, old_entry);
      drain(20);
      for (int i = 0; i < frames; i++) begin
        tx.push_back(send_tx(7, 60, 60));
        rx.push_back(send_rx(64, 1500 + round, i % 4 == 0, 0));
        if (i % 5 == 0) rx.push_back(send_rx(64, 1600 + round, 0, 0));
      end
      cycles(frames * 2);
      for (int k = 0; k < 3; k++) begin
        cfg_write(table_address(7, k), new_entry[32*k +: 32]);
      end
      write_start = cycle;
      cfg_write(table_address(7, 3), new_entry[127:96]);
      written = cycle;
      drain();

      // Match each frame with its output
      foreach (tx[i]) begin
        tx[i].seen = 0;
        foreach (board.mac_seen[0][k]) begin
          if (get_identity(board.mac_seen[0][k].data) == tx[i].id) begin
            tx[i].seen      = 1;
            tx[i].out       = board.mac_seen[0][k].data;
            tx[i].out_first = board.mac_seen[0][k].first_beat;
          end
        end
      end
      for (int st = 0; st < STREAMS; st++) begin
        foreach (board.host_seen[st][k]) begin
          foreach (rx[i]) begin
            if (get_identity(board.host_seen[st][k].data) == rx[i].id) begin
              rx[i].seen       = 1;
              rx[i].out_stream = st;
            end
          end
        end
      end

      // Each lookup saw one entry whole: the old one, then the new one
      begin
        bit saw_new;
        saw_new = 0;
        foreach (board.mac_seen[0][i]) begin
          bit [11:0] vid;
          vid = {board.mac_seen[0][i].data[14][3:0], board.mac_seen[0][i].data[15]};
          if (vid == new_entry.svid && new_entry.valid) saw_new = 1;
          else if (vid != old_entry.svid || saw_new) begin
            pe_log::error($sformatf("round %0d: transmit frame %0d tagged %0d after the table write", round, i, vid));
          end
        end
        for (int s = 0; s < STREAMS; s++) begin
          foreach (board.host_seen[s][i]) begin
            pe_seen_frame seen;
            bit [9:0] fn;
            seen = board.host_seen[s][i];
            fn   = seen.user[9:0];
            if (!((s == 1 && fn == 100 + round) || (s == 2 && fn == 200 + round) ||
                  (new_entry.valid && ((s == 3 && fn == 300 + round) || (s == 4 && fn == 400 + round))))) begin
              pe_log::error($sformatf("round %0d: receive frame at stream %0d with function %0d mixes entries", round, s, fn));
            end
          end
        end
        foreach (rx[i]) begin
          if (rx[i].first_beat > written + 2 && rx[i].seen && (rx[i].out_stream == 1 || rx[i].out_stream == 2)) begin
            pe_log::error($sformatf("round %0d: receive frame %0d arriving after the write used the old entry", round, rx[i].id));
          end
          if (rx[i].last_beat < write_start - 20 && rx[i].data[15] == 8'(old_entry.svid) &&
              !(rx[i].seen && (rx[i].out_stream == 1 || rx[i].out_stream == 2))) begin
            pe_log::error($sformatf("round %0d: receive frame %0d before the write did not use the old entry", round, rx[i].id));
          end
        end
        foreach (tx[i]) begin
          if (tx[i].accepted > written + 2 && tx[i].seen && {tx[i].out[14][3:0], tx[i].out[15]} != new_entry.svid) begin
            pe_log::error($sformatf("round %0d: transmit frame %0d after the write used the old entry", round, tx[i].id));
          end
          if (tx[i].accepted > written + 2 && tx[i].seen && !new_entry.valid) begin
            pe_log::error($sformatf("round %0d: transmit frame %0d after the write to an invalid entry was sent", round, tx[i].id));
          end
          if (tx[i].accepted < write_start - 2 && !(tx[i].seen && {tx[i].out[14][3:0], tx[i].out[15]} == old_entry.svid)) begin
            pe_log::error($sformatf("round %0d: transmit frame %0d before the write did not use the old entry", round, tx[i].id));
          end
        end
      end
      board.forget();
    end
  endtask

  // ====================================================================
  // Tenure and stop protocols
  // ====================================================================

  task automatic test_tenure();
    entry_t entry;
    int     frames;
    frames = 6 * scale;
    for (int s = 0; s < STREAMS; s++) begin
      entry = make_entry(1700 + s, s, s, (s + 4) % STREAMS, 16 + s, 511);
      write_entry(s, entry);
    end

    // A long frame for stream 2 at a slow credit rate; stream 5 is granted
    // in its middle with yield high and must decline once, not twice
    credit_rate[2] = 25;
    grant_hold[5]  = 1;
    void'(send_rx(1500, 1702, 0, 0));
    void'(send_rx(64, 1705, 0, 0));
    void'(send_rx(64, 1705, 0, 0));
    while (drivers_busy()) @(posedge clk);
    cycles(20);
    yield_force[5] = 1;
    declines = 0;
    grant_hold[5] = 0;
    cycles(60);
    credit_rate[2] = 100;
    drain();
    if (declines == 0) begin
      pe_log::error("stream 5 was granted in the middle of another stream's frame with yield high and never declined");
    end
    if (board.host_seen[5].size() != 2) begin
      pe_log::error($sformatf("stream 5 got %0d of 2 frames", board.host_seen[5].size()));
    end
    yield_force[5] = 0;
    board.check_rx();
    board.forget();

    // Random yields, credit rates and FIFO drains on every stream
    for (int s = 0; s < STREAMS; s++) begin
      yield_rate[s]  = $urandom_range(60);
      credit_rate[s] = $urandom_range(100, 30);
      drain_rate[s]  = $urandom_range(100, 20);
    end
    for (int i = 0; i < frames * STREAMS; i++) begin
      void'(send_rx(random_length(64, 200), 1700 + $urandom_range(7), chance(25), 0));
    end
    drain();
    board.check_rx();
    if (board.rx_dropped != 0) begin
      pe_log::error($sformatf("%0d receive frames dropped in the tenure test", board.rx_dropped));
    end
    board.forget();

    // Stop seen eleven cycles late, with gaps in the granted beats
    stop_delay = 11;
    tx_gap     = 20;
    mac_ready  = 30;
    for (int i = 0; i < frames * 8; i++) begin
      void'(send_tx(i % STREAMS, random_length(14, 300), 0));
      board.tx_frames[$].declared = board.tx_frames[$].data.size();
    end
    drain();
    board.check_tx(cycle);
    if (board.tx_dropped != 0) begin
      pe_log::error($sformatf("%0d transmit frames lost with stop seen late", board.tx_dropped));
    end
    board.forget();
    stop_delay = 4;
    tx_gap     = 0;
    mac_ready  = 100;
    for (int s = 0; s < STREAMS; s++) begin
      yield_rate[s]  = 0;
      credit_rate[s] = 100;
      drain_rate[s]  = 100;
    end
    check_counters();
  endtask

  function automatic int random_length(int low, int high);
    int pick;
    pick = $urandom_range(99);
    if (pick < 8) return $urandom_range(1518, 1000);
    if (pick < 30) return $urandom_range(low + 20, low);
    return $urandom_range(high, low);
  endfunction

  // ====================================================================
  // Reset
  // ====================================================================

  task automatic test_reset();
    entry_t     entry;
    bit [127:0] value;
    bit         err;
    bit [31:0]  data;
    for (int round = 0; round < 3; round++) begin
      for (int c = 0; c < 4; c++) begin
        entry = make_entry(1800 + c, c, c, c + 4, c, 511);
        entry = police(entry, DIR_TX, 4, 8, 100, 200);
        entry = police(entry, DIR_RX, 4, 8, 100, 200);
        write_entry(c, entry);
      end
      for (int i = 0; i < 20 * scale; i++) begin
        void'(send_tx(i % 4, random_length(14, 200), 0));
        board.tx_frames[$].declared = board.tx_frames[$].data.size();
        void'(send_rx(random_length(18, 200), 1800 + i % 4, chance(30), 0));
      end
      if (round == 1) stall_streams(0);
      cycles(100 + 37 * round);

      // Minimum length from the middle of traffic
      reset_slice(32);
      stall_streams(100);

      // Requests while the memories are cleared are refused
      cfg_access(0, 12'h000, 0, err, data);
      if (!err) pe_log::error("request during clearing was answered");

      // First beats offered at once: dropped for the cleared table
      void'(send_tx(0, 60, 60));
      void'(send_rx(64, 1800, 0, 0));
      wait_ready();
      drain();
      board.check_tx(cycle);
      board.check_rx();
      board.forget();
      for (int c = 0; c < 4; c++) begin
        read_entry(REGION_TABLE, 0, c, value);
        if (value != 0) pe_log::error($sformatf("table entry %0d is %h after reset", c, value));
        for (int d = 0; d < 2; d++) begin
          read_entry(REGION_POLICER, d, c, value);
          if (value[63:0] != 0) pe_log::error($sformatf("policer entry %0d is %h after reset", c, value[63:0]));
          read_entry(REGION_COUNTER, d, c, value);
          if (value != 0) pe_log::error($sformatf("counter entry %0d is %h after reset", c, value));
        end
      end
      check_counters();
      check_status(CELLS);
    end
  endtask

  // ====================================================================
  // Errors and random traffic
  // ====================================================================

  task automatic test_errors();
    entry_t entry;
    entry = make_entry(1900, 1, 11, 2, 12, 511);
    write_entry(0, entry);
    entry.valid = 0;
    entry.svid  = 1905;
    write_entry(5, entry);

    void'(send_tx(0, 200, 60));
    void'(send_tx(0, 60, 60));
    void'(send_tx(0, 9000, 60));
    void'(send_tx(0, 60, 60));
    void'(send_tx(0, 100, 200));
    void'(send_tx(0, 20, 64));
    void'(send_tx(0, 13, 13));
    void'(send_tx(0, 60, 0));
    void'(send_tx(0, 60, 13));
    void'(send_tx(CHANNELS, 60, 60));
    void'(send_tx(127, 60, 60));
    void'(send_tx(5, 60, 60));
    void'(send_tx(0, 61, 61));
    void'(send_tx(0, 14, 14));
    void'(send_tx(0, 16383, 16383));
    void'(send_tx(0, 77, 76));
    void'(send_tx(0, 12, 60));
    void'(send_tx(0, 16, 30));

    void'(send_rx(17, 1900, 0, 0));
    void'(send_rx(12, 1900, 0, 0));
    void'(send_rx(64, 1900, 0, 0));
    rx_queue[$].data[12] = 8'h81;
    void'(send_rx(64, 1900, 0, 0));
    void'(send_rx(64, 1905, 0, 0));
    void'(send_rx(64, 3999, 0, 0));
    void'(send_rx(64, 1900, 0, 1));
    void'(send_rx(18, 1900, 0, 0));
    void'(send_rx(16384, 1900, 0, 0));
    void'(send_rx(16383, 1900, 1, 0));
    void'(send_rx(16400, 1900, 0, 0));
    // Past 32,767 bytes, where a 15-bit length would wrap
    void'(send_rx(33000, 1900, 1, 0));
    void'(send_rx(64, 1900, 1, 1));
    void'(send_rx(65, 1900, 0, 0));
    drain();
    board.check_tx(cycle);
    board.check_rx();
    board.forget();
    check_counters();
    check_status(CELLS);
  endtask

  task automatic test_random();
    entry_t entry;
    int     channels[$];
    calibrate();
    for (int i = 0; i < 10; i++) begin
      int c;
      c = (3 * i + 1) % (CHANNELS - 1);
      channels.push_back(c);
      entry = make_entry(2000 + c, $urandom_range(7), $urandom_range(1023), $urandom_range(7), $urandom_range(1023), 511);
      case ($urandom_range(2))
        0: entry = police(entry, DIR_TX, $urandom_range(255), 0, $urandom_range(4095), $urandom_range(4095));
        1: entry = police(entry, DIR_TX, 255, 255, 4095, 4095);
        default: entry = police(entry, DIR_TX, $urandom_range(3, 1), $urandom_range(6, 3), $urandom_range(40), $urandom_range(120, 40));
      endcase
      case ($urandom_range(2))
        0: entry = police(entry, DIR_RX, $urandom_range(255), 0, $urandom_range(4095), $urandom_range(4095));
        1: entry = police(entry, DIR_RX, 255, 255, 4095, 4095);
        default: entry = police(entry, DIR_RX, $urandom_range(3, 1), $urandom_range(6, 3), $urandom_range(40), $urandom_range(120, 40));
      endcase
      write_entry(c, entry);
    end
    tx_gap    = $urandom_range(30);
    rx_gap    = $urandom_range(20);
    mac_ready = $urandom_range(100, 60);
    for (int s = 0; s < STREAMS; s++) begin
      yield_rate[s]  = $urandom_range(40);
      credit_rate[s] = $urandom_range(100, 50);
      drain_rate[s]  = $urandom_range(100, 50);
    end
    for (int i = 0; i < 40 * scale; i++) begin
      int c, length, declared, pick;
      c        = channels[$urandom_range(channels.size() - 1)];
      length   = random_length(14, 300);
      declared = length;
      pick     = $urandom_range(99);
      if (pick < 4) declared = length + $urandom_range(30, 1);
      else if (pick < 8 && length > 20) declared = length - $urandom_range(length - 14, 1);
      else if (pick < 10) c = $urandom_range(127, CHANNELS);
      void'(send_tx(c, length, declared));
      c = channels[$urandom_range(channels.size() - 1)];
      pick = $urandom_range(99);
      void'(send_rx(random_length(64, 300), pick < 3 ? 12'd3999 : 12'(2000 + c), chance(30), pick >= 97));
    end
    drain();
    board.check_tx(cycle);
    board.check_rx();
    pe_log::info($sformatf("random: %0d sent and %0d dropped on transmit, %0d delivered and %0d dropped on receive",
                           board.tx_sent, board.tx_dropped, board.rx_delivered, board.rx_dropped));
    board.forget();
    foreach (channels[i]) begin
      check_policer(DIR_TX, channels[i]);
      check_policer(DIR_RX, channels[i]);
    end
    check_counters();
    check_status(CELLS);
  endtask

  // ====================================================================
  // Frames on every queue
  // ====================================================================

  // Frames of one queue reach each stream in the order they arrived
  function automatic void check_queue_order();
    int last_id[STREAMS][CHANNELS][2];
    foreach (last_id[s, c, g]) last_id[s][c][g] = 0;
    for (int s = 0; s < STREAMS; s++) begin
      foreach (board.host_seen[s][k]) begin
        pe_rx_frame frame;
        int         id, channel;
        bit         group;
        id = get_identity(board.host_seen[s][k].data);
        if (!board.rx_by_id.exists(id)) continue;
        frame   = board.rx_by_id[id];
        channel = slice.match_svid({frame.data[14][3:0], frame.data[15]});
        group   = frame.data[0][0];
        if (channel < 0) continue;
        if (id < last_id[s][channel][group]) begin
          pe_log::error($sformatf("stream %0d took frame %0d of channel %0d %s after frame %0d of the same queue, which arrived later",
                                  s, id, channel, group ? "group" : "unicast", last_id[s][channel][group]));
        end
        last_id[s][channel][group] = id;
      end
    end
  endfunction

  // Three frames of one to four cells on each unicast and group queue,
  // queued behind held streams and then let out
  task automatic test_queues();
    entry_t entry;
    for (int c = 0; c < CHANNELS; c++) begin
      entry = make_entry(2400 + c, c % STREAMS, 500 + c, (c + 3) % STREAMS, 700 + c, 511);
      write_entry(c, entry);
    end
    for (int s = 0; s < STREAMS; s++) grant_hold[s] = 1;
    for (int k = 0; k < 3; k++) begin
      for (int c = 0; c < CHANNELS; c++) begin
        for (int group = 0; group < 2; group++) begin
          void'(send_rx(64 + 70 * ((c + k + group) % 3), 2400 + c, group, 0));
        end
      end
    end
    while (drivers_busy()) @(posedge clk);
    cycles(50);
    for (int s = 0; s < STREAMS; s++) grant_hold[s] = 0;
    drain();
    check_queue_order();
    board.check_rx();
    if (board.rx_dropped != 0) begin
      pe_log::error($sformatf("%0d of %0d frames on the queues were dropped", board.rx_dropped, board.rx_frames.size()));
    end
    board.forget();
    check_counters();
    check_status(CELLS);
  endtask

  // ====================================================================
  // Channels moved between streams
  // ====================================================================

  // Every entry written, with the cycles at which its last word was sent
  // and answered. One flat log, added to whole once the write is answered.
  typedef struct {
    int     channel;
    entry_t entry;
    longint start;
    longint answer;
  } move_t;

  move_t moves[$];
  int    move_serial = 0;

  task automatic move_channel(int channel, int svid, int owner_stream, int group_stream);
    move_t      move;
    bit [127:0] value;
    move_serial++;
    move.channel = channel;
    move.entry   = make_entry(svid, owner_stream, 2 * move_serial, group_stream, 2 * move_serial + 1, 511);
    value = move.entry;
    for (int k = 0; k < 3; k++) begin
      cfg_write(table_address(channel, k), value[32*k +: 32]);
    end
    move.start = cycle;
    cfg_write(table_address(channel, 3), value[127:96]);
    move.answer = cycle;
    moves.push_back(move);
  endtask

  function automatic int moved_channel(bit [11:0] vid);
    for (int i = moves.size() - 1; i >= 0; i--) begin
      if (moves[i].entry.svid == vid) return moves[i].channel;
    end
    return -1;
  endfunction

  // Each frame is delivered once, whole, as directs an entry of its
  // channel in force between its first beat and its lookup: the entry
  // answered last before the first beat, or a later one whose write had
  // begun within 24 cycles of the last beat
  function automatic void check_moves(string label);
    pe_seen_frame seen_of  [int];
    int           stream_of[int];
    for (int s = 0; s < STREAMS; s++) begin
      foreach (board.host_seen[s][k]) begin
        int id;
        id = get_identity(board.host_seen[s][k].data);
        if (!board.rx_by_id.exists(id)) begin
          pe_log::error($sformatf("%s: stream %0d received a frame that was not sent (identity %0d)", label, s, id));
        end else if (seen_of.exists(id)) begin
          pe_log::error($sformatf("%s: frame %0d delivered on streams %0d and %0d", label, id, stream_of[id], s));
        end else begin
          seen_of[id]   = board.host_seen[s][k];
          stream_of[id] = s;
        end
      end
    end
    check_queue_order();

    foreach (board.rx_frames[i]) begin
      pe_rx_frame   frame;
      pe_seen_frame seen;
      bytes_t       expected, output_data;
      string        difference, allowed;
      int           channel, stream, stored;
      bit           group, matched;
      frame   = board.rx_frames[i];
      channel = moved_channel({frame.data[14][3:0], frame.data[15]});
      group   = frame.data[0][0];
      if (channel < 0) continue;
      if (!seen_of.exists(frame.id)) begin
        pe_log::error($sformatf("%s: %s frame %0d of channel %0d, beats %0d to %0d, was never delivered",
                                label, group ? "group" : "unicast", frame.id, channel, frame.first_beat, frame.last_beat));
        continue;
      end
      seen    = seen_of[frame.id];
      stream  = stream_of[frame.id];
      matched = 0;
      allowed = "";
      for (int v = 0; v < moves.size(); v++) begin
        entry_t entry;
        bit     superseded;
        if (moves[v].channel != channel || moves[v].start > frame.last_beat + 24) continue;
        superseded = 0;
        for (int later = v + 1; later < moves.size(); later++) begin
          if (moves[later].channel == channel && moves[later].answer + 2 < frame.first_beat) superseded = 1;
        end
        if (superseded) continue;
        entry   = moves[v].entry;
        allowed = {allowed, $sformatf(" stream %0d function %0d", group ? entry.group_stream : entry.owner_stream,
                                      group ? entry.group_function : entry.owner_function)};
        if (entry.valid && stream == (group ? entry.group_stream : entry.owner_stream) &&
            seen.user[19:0] == {7'(channel), 3'b000, group ? entry.group_function : entry.owner_function}) begin
          matched = 1;
        end
      end
      if (!matched) begin
        pe_log::error($sformatf("%s: %s frame %0d of channel %0d, beats %0d to %0d, left on stream %0d with function %0d; its entries allow%s",
                                label, group ? "group" : "unicast", frame.id, channel, frame.first_beat, frame.last_beat,
                                stream, seen.user[9:0], allowed));
      end
      if (seen.user[20]) begin
        pe_log::error($sformatf("%s: frame %0d marked yellow with policing off", label, frame.id));
      end
      expected    = strip_tag(frame.data);
      output_data = seen.data;
      difference  = first_difference(output_data, expected);
      if (difference != "") begin
        pe_log::error($sformatf("%s: frame %0d at stream %0d: %s", label, frame.id, stream, difference));
      end
      stored = frame.data.size() - TAG_BYTES;
      slice.count_frame(DIR_RX, channel, stored);
      board.touched[0][DIR_RX][channel] = 1;
    end
    board.forget();
  endfunction

  function automatic bit delivered_on(pe_rx_frame frame, int stream);
    foreach (board.host_seen[stream][k]) begin
      if (get_identity(board.host_seen[stream][k].data) == frame.id) return 1;
    end
    return 0;
  endfunction

  task automatic unstall(int stream);
    drain_rate[stream] = 100;
    last_activity      = cycle;
  endtask

  task automatic wait_sent(int quiet);
    while (drivers_busy()) @(posedge clk);
    cycles(quiet);
  endtask

  // Stream a is stalled with a long frame of channel w in its walk. The
  // walk then moves on to long frames of channels y and z, which are held
  // in it with more frames of their queues behind, and three frames of
  // channel x wait with their head known. The table moves x, y and z off
  // a, so that the frames of y and z join the moved frames of x before
  // the walk has found their heads. Channel x goes on from b to c and back
  // to a, where its new frame must wait behind its moved ones. Frames
  // looked up under the new entries must meanwhile reach b, c and d.
  task automatic move_stalled(int a, int w, int y, int z, int x, int svid);
    int         b, c, d;
    pe_rx_frame first_w[$], fresh[$];
    int         fresh_stream[$];
    b = (a + 1) % STREAMS;
    c = (a + 2) % STREAMS;
    d = (a + 3) % STREAMS;
    move_channel(w, svid, a, (a + 4) % STREAMS);
    move_channel(y, svid + 1, a, (a + 4) % STREAMS);
    move_channel(z, svid + 2, a, (a + 4) % STREAMS);
    move_channel(x, svid + 3, a, (a + 4) % STREAMS);
    drain(20);

    drain_rate[a] = 0;
    first_w.push_back(send_rx(644, svid, 0, 0));
    first_w.push_back(send_rx(64, svid, 0, 0));
    wait_sent(40);
    void'(send_rx(644, svid + 1, 0, 0));
    void'(send_rx(644, svid + 2, 0, 0));
    for (int i = 0; i < 2; i++) begin
      void'(send_rx(64, svid + 1, 0, 0));
      void'(send_rx(64, svid + 2, 0, 0));
    end
    for (int i = 0; i < 3; i++) begin
      void'(send_rx(64, svid + 3, 0, 0));
    end
    wait_sent(40);

    // Beats of the two frames of w alone
    drain_extra[a] = 36;
    cycles(150);
    foreach (first_w[i]) begin
      if (!delivered_on(first_w[i], a)) begin
        pe_log::error($sformatf("stream %0d: frame %0d of channel %0d not delivered with its credit given", a, first_w[i].id, w));
      end
    end

    move_channel(x, svid + 3, b, (a + 4) % STREAMS);
    fresh.push_back(send_rx(64, svid + 3, 0, 0));
    fresh_stream.push_back(b);
    wait_sent(30);
    move_channel(y, svid + 1, c, (a + 4) % STREAMS);
    fresh.push_back(send_rx(64, svid + 1, 0, 0));
    fresh_stream.push_back(c);
    wait_sent(30);
    move_channel(z, svid + 2, d, (a + 4) % STREAMS);
    fresh.push_back(send_rx(64, svid + 2, 0, 0));
    fresh_stream.push_back(d);
    wait_sent(30);
    move_channel(x, svid + 3, c, (a + 4) % STREAMS);
    fresh.push_back(send_rx(64, svid + 3, 0, 0));
    fresh_stream.push_back(c);
    wait_sent(30);
    move_channel(x, svid + 3, a, (a + 4) % STREAMS);
    void'(send_rx(64, svid + 3, 0, 0));
    wait_sent(200);
    foreach (fresh[i]) begin
      if (!delivered_on(fresh[i], fresh_stream[i])) begin
        pe_log::error($sformatf("frame %0d under a new entry was not delivered on stream %0d while stream %0d stayed stalled",
                                fresh[i].id, fresh_stream[i], a));
      end
    end

    unstall(a);
    drain();
    check_moves($sformatf("stalled stream %0d", a));
  endtask

  // A queue of stalled stream a holds three frames while a long frame of
  // another channel fills the walk of a. The table moves the queue to
  // stream b, and the walk is let on by one cell at an offset from the
  // frame that turns the queue, so that a pick slot of a frees around
  // the turn.
  task automatic move_at_pick(int a, int offset, int svid);
    int     b, p, q;
    longint push;
    b = (a + 3) % STREAMS;
    p = 3;
    q = 16 + a;
    move_channel(p, svid, a, b);
    move_channel(q, svid + 1, a, b);
    drain(20);
    drain_rate[a] = 0;
    void'(send_rx(388, svid, 0, 0));
    void'(send_rx(64, svid, 0, 0));
    wait_sent(40);
    for (int i = 0; i < 3; i++) begin
      void'(send_rx(64, svid + 1, 0, 0));
    end
    wait_sent(30);
    move_channel(q, svid + 1, b, a);
    push = cycle;
    void'(send_rx(64, svid + 1, 0, 0));
    while (cycle < push + offset) @(posedge clk);
    drain_extra[a] = 4;
    cycles(100);
    unstall(a);
    drain(40);
  endtask

  // Counters as they stand, after a test that does not follow them
  task automatic adopt_counters();
    bit         err;
    bit [31:0]  word;
    bit [127:0] value;
    for (int c = 0; c < CHANNELS; c++) begin
      read_entry(REGION_COUNTER, DIR_RX, c, value);
      slice.counters[DIR_RX][c] = value;
    end
    for (int k = 1; k < SLICE_COUNTERS; k++) begin
      cfg_access(0, 12'(k), 0, err, word);
      if (err) begin
        pe_log::error($sformatf("read of slice counter %0d refused", k));
      end
      slice.slice_counter[k] = word;
    end
  endtask

  task automatic test_move();
    adopt_counters();
    for (int a = 0; a < STREAMS; a++) begin
      move_stalled(a, a, a + 5, a + 13, 21 + a % 3, 2700 + 4 * a);
    end
    for (int offset = 0; offset < move_offsets; offset++) begin
      move_at_pick(offset % STREAMS, offset, 2620 + 2 * offset);
      check_moves($sformatf("turn at offset %0d", offset));
    end
    check_counters();
    check_status(CELLS);
  endtask

  // ====================================================================
  // Refresh visits under traffic
  // ====================================================================

  localparam int VISIT_CYCLES = 16384;
  localparam int VISIT_LENGTH = 100;

  // Receive state of every channel: 0 stale, 1 refreshed, 2 in use
  task automatic read_visits(output int kind[CHANNELS], output bit [23:0] stamp[CHANNELS]);
    policer_t state;
    for (int c = 0; c < CHANNELS; c++) begin
      read_policer(DIR_RX, c, state);
      stamp[c] = state.stamp;
      if (state.committed_deficit == 0 && state.peak_deficit == 0) begin
        kind[c] = 1;
      end else if (state.committed_deficit == 4096 && state.peak_deficit == 4096) begin
        kind[c] = 0;
      end else begin
        kind[c] = 2;
      end
    end
  endtask

  // Every receive state is made stale. A visit found on an idle port
  // gives the cycle at which the next one would write on an idle port,
  // and there back-to-back frames of 7 beats place a lookup, so that the
  // visit falls on a busy cycle. It must still refresh its channel, at
  // most 16 cycles after its turn.
  task automatic test_sweep();
    entry_t     entry;
    policer_t   state;
    pe_rx_frame frame;
    pe_rx_frame burst[$];
    longint     push, lead, offset, aim, now_offset;
    bit [23:0]  stamp[CHANNELS], last_stamp, first_stamp;
    int         kind[CHANNELS], was_kind[CHANNELS];
    int         visited, traffic, fresh, late;

    for (int c = 0; c < CHANNELS; c++) begin
      entry = make_entry(2800 + c, c % STREAMS, 40 + c, (c + 4) % STREAMS, 80 + c, 511);
      entry = police(entry, DIR_RX, 255, 255, 4095, 4095);
      write_entry(c, entry);
    end

    // Stamp of a lone frame against its last beat
    drain(20);
    push  = cycle;
    frame = send_rx(VISIT_LENGTH, 2800, 0, 0);
    drain(30);
    lead = frame.last_beat - push;
    read_policer(DIR_RX, 0, state);
    offset     = longint'(24'(state.stamp - 24'(frame.last_beat)));
    now_offset = offset - 7;
    board.check_rx();
    board.forget();

    for (int c = 0; c < CHANNELS; c++) begin
      state.committed_deficit = 20'd4096;
      state.peak_deficit      = 20'd4096;
      state.stamp             = 24'(cycle + now_offset + (64'd1 << 23));
      write_policer(DIR_RX, c, state);
    end

    // One visit on an idle port
    cycles(VISIT_CYCLES + 64);
    read_visits(kind, stamp);
    visited = -1;
    for (int c = 0; c < CHANNELS; c++) begin
      if (kind[c] == 2) begin
        pe_log::error($sformatf("channel %0d receive state reads %h with no frame", c, {stamp[c], 40'd0}));
      end
      if (kind[c] == 1 && (visited < 0 || 24'(stamp[c] - last_stamp) < 24'h80_0000)) begin
        visited    = c;
        last_stamp = stamp[c];
      end
      was_kind[c] = kind[c];
    end
    if (visited < 0) begin
      pe_log::error($sformatf("no stale channel refreshed in %0d idle cycles", VISIT_CYCLES + 64));
      return;
    end
    first_stamp = last_stamp;

    // The lookup of the middle frame lands where the next visit would
    // begin on an idle port, six cycles before its write
    traffic = (visited + CHANNELS / 2) % CHANNELS;
    aim  = cycle + longint'(24'(first_stamp + 24'(VISIT_CYCLES - 4) - 24'(cycle + offset)));
    push = aim - lead - 7 * 16;
    if (push <= cycle) begin
      pe_log::error($sformatf("visit at stamp %h too close to place the frames", first_stamp));
      return;
    end
    while (cycle < push) @(posedge clk);
    for (int i = 0; i < 32; i++) begin
      burst.push_back(send_rx(VISIT_LENGTH, 2800 + traffic, 0, 0));
    end
    drain();
    if (burst[16].last_beat != aim) begin
      pe_log::error($sformatf("middle frame ended at %0d, placed for %0d", burst[16].last_beat, aim));
    end
    board.check_rx();
    board.forget();

    read_visits(kind, stamp);
    fresh = 0;
    for (int c = 0; c < CHANNELS; c++) begin
      if (c == traffic) continue;
      if (kind[c] == 2) begin
        pe_log::error($sformatf("channel %0d receive state reads %h", c, {stamp[c], 40'd0}));
      end else if (kind[c] == 1 && was_kind[c] == 0) begin
        fresh++;
        late = int'(24'(stamp[c] - first_stamp - 24'(VISIT_CYCLES)));
        if (late >= (1 << 23)) late = late - (1 << 24);
        pe_log::info($sformatf("channel %0d refreshed %0d cycles after the idle visit's place", c, late));
        if (late > 16) begin
          pe_log::error($sformatf("channel %0d refreshed at stamp %h, over 16 cycles after the turn before %h",
                                  c, stamp[c], 24'(first_stamp + VISIT_CYCLES)));
        end
      end else if (kind[c] == 0 && was_kind[c] == 1) begin
        pe_log::error($sformatf("channel %0d went stale again", c));
      end
    end
    if (fresh != 1) begin
      pe_log::error($sformatf("%0d stale channels refreshed by the visit due in back-to-back frames, expected 1", fresh));
    end
    check_counters();
  endtask

  // ====================================================================
  // Main
  // ====================================================================

  typedef string names_t[$];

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

  task automatic run_test(string name);
    case (name)
      "rate":      test_rate();
      "policer":   test_policer();
      "idle":      test_idle();
      "bypass":    test_bypass();
      "registers": test_registers();
      "buffer":    test_buffer();
      "table":     test_table();
      "tenure":    test_tenure();
      "reset":     test_reset();
      "errors":    test_errors();
      "random":    test_random();
      "queues":    test_queues();
      "move":      test_move();
      "sweep":     test_sweep();
      default:     pe_log::error($sformatf("no test named %s", name));
    endcase
  endtask

  initial begin
    names_t tests;
    int     watchdog;
    slice = model.slices[0];
    if (!$value$plusargs("test=%s", test_name)) test_name = "rate";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("scale=%d", scale)) scale = 8;
    if (!$value$plusargs("idle_cycles=%d", idle_cycles)) idle_cycles = 2 * 16384 + 1000;
    if (!$value$plusargs("move_offsets=%d", move_offsets)) move_offsets = 24;
    if (!$value$plusargs("trace_stream=%d", trace_stream)) trace_stream = -1;
    tests = split_tests(test_name);
    if (!$value$plusargs("watchdog=%d", watchdog)) begin
      watchdog = idle_cycles;
      foreach (tests[i]) watchdog += (tests[i] == "sweep") ? 3 * VISIT_CYCLES + 20000 : 200000;
    end
    void'($urandom(seed));
    fork
      begin
        repeat (watchdog) @(posedge clk);
        pe_log::error($sformatf("watchdog: test %s still running after %0d cycles", test_name, watchdog));
        $display("BENCH FAIL");
        $finish;
      end
    join_none

    rst_n = 1'b0;
    expect_quiet = 0;
    cycles(40);
    watching     = 1;
    expect_quiet = 1;
    @(negedge clk);
    rst_n = 1'b1;
    slice.reset(cycle);
    wait_ready();
    foreach (tests[i]) begin
      if (tests.size() > 1) pe_log::info($sformatf("test %s", tests[i]));
      run_test(tests[i]);
    end
    cycles(20);
    pe_log::info($sformatf("at most %0d beats sent after xbar_tx_stop rose", most_after_stop));
    if (reset_settle != 0) begin
      pe_log::info($sformatf("outputs quiet at most %0d cycles after rst_n fell", reset_settle));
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
