// ----------------------------------------------------------------------
// pe_model_pkg.sv  Reference model and scoreboard of the port extender
// ----------------------------------------------------------------------

package pe_model_pkg;

  import pe_pkg::*;

  // ====================================================================
  // Constants and types
  // ====================================================================

  localparam longint STAMP_RANGE   = 64'd1 << 24;
  localparam longint ELAPSED_LIMIT = 64'd1 << 20;
  localparam int     MIN_TX_LENGTH = 14;
  localparam int     MIN_RX_FRAME  = 18;
  localparam int     MAX_RX_FRAME  = 16383;
  localparam int     CELL_BYTES    = 64;
  localparam int     TAG_BYTES     = 4;

  // Slice registers of region 0
  localparam int REG_SLICE_STATUS    = 0;
  localparam int REG_TX_LENGTH_ERR   = 1;
  localparam int REG_TX_BAD_CHANNEL  = 2;
  localparam int REG_RX_NO_TAG       = 3;
  localparam int REG_RX_UNKNOWN_SVID = 4;
  localparam int REG_RX_MAC_ERR      = 5;
  localparam int REG_RX_NO_CELLS     = 6;
  localparam int REG_RX_OVERRUN      = 7;
  localparam int SLICE_COUNTERS      = 8;

  // Regions of a slice's local address
  localparam int REGION_SLICE   = 0;
  localparam int REGION_TABLE   = 1;
  localparam int REGION_POLICER = 2;
  localparam int REGION_COUNTER = 3;

  localparam int DIR_TX = 0;
  localparam int DIR_RX = 1;

  typedef byte unsigned bytes_t[$];

  typedef enum int {GREEN = 0, YELLOW = 1, RED = 2} color_t;

  // Colors a policer may give, one bit each
  localparam int MAY_GREEN  = 1;
  localparam int MAY_YELLOW = 2;
  localparam int MAY_RED    = 4;

  typedef enum int {
    TX_BAD_CHANNEL,
    TX_SHORT_DECLARED,
    TX_POLICED
  } tx_kind_t;

  typedef enum int {
    RX_NO_TAG,
    RX_UNKNOWN_SVID,
    RX_MAC_ERROR,
    RX_TOO_LONG,
    RX_POLICED
  } rx_kind_t;

  typedef struct packed {
    bit [7:0]  rx_pbs;
    bit [7:0]  rx_cbs;
    bit [11:0] rx_pir;
    bit [11:0] rx_cir;
    bit [11:0] tx_pir;
    bit [11:0] tx_cir;
    bit [7:0]  tx_pbs;
    bit [7:0]  tx_cbs;
    bit [8:0]  credit;
    bit [2:0]  group_stream;
    bit [9:0]  group_function;
    bit [2:0]  owner_stream;
    bit [9:0]  owner_function;
    bit [11:0] svid;
    bit        valid;
  } entry_t;

  typedef struct packed {
    bit [23:0] stamp;
    bit [19:0] peak_deficit;
    bit [19:0] committed_deficit;
  } policer_t;

  typedef struct packed {
    bit [39:0] drops;
    bit [39:0] frames;
    bit [47:0] bytes;
  } counter_t;

  // ====================================================================
  // Messages
  // ====================================================================

  class pe_log;
    static int     errors = 0;
    static int     shown  = 12;
    static longint cycle  = 0;

    static function void error(string text);
      errors++;
      if (errors <= shown) begin
        $display("ERROR at cycle %0d: %s", cycle, text);
      end
    endfunction

    static function void info(string text);
      $display("INFO  cycle %0d: %s", cycle, text);
    endfunction
  endclass

  // ====================================================================
  // Frame helpers
  // ====================================================================

  function automatic byte unsigned random_byte();
    return 8'($urandom);
  endfunction

  // Bytes 6 to 10 (source address) carry the frame's identity
  function automatic void put_identity(ref bytes_t data, input int source, input int id);
    data[6]  = 8'h02;
    data[7]  = 8'(source);
    data[8]  = 8'(id >> 16);
    data[9]  = 8'(id >> 8);
    data[10] = 8'(id);
  endfunction

  function automatic int get_identity(const ref bytes_t data);
    if (data.size() < 11) begin
      return -1;
    end
    return {8'h00, data[8], data[9], data[10]};
  endfunction

  function automatic bytes_t host_frame(int id, int stream, int length);
    bytes_t data;
    for (int i = 0; i < length; i++) begin
      data.push_back(random_byte());
    end
    if (length >= 11) begin
      put_identity(data, stream, id);
    end
    return data;
  endfunction

  function automatic bytes_t mac_frame(int id, int port, int length, bit [11:0] vid, bit group);
    bytes_t data;
    for (int i = 0; i < length; i++) begin
      data.push_back(random_byte());
    end
    if (length >= 1) begin
      data[0] = group ? (data[0] | 8'h01) : (data[0] & 8'hFE);
    end
    if (length >= 11) begin
      put_identity(data, port, id);
    end
    if (length >= 14) begin
      data[12] = 8'h88;
      data[13] = 8'hA8;
    end
    if (length >= 16) begin
      // PCP and DEI are random since receive is color-blind
      data[14] = {data[14][7:4], vid[11:8]};
      data[15] = vid[7:0];
    end
    return data;
  endfunction

  function automatic bytes_t insert_tag(const ref bytes_t host, input int keep, input bit [11:0] vid, input bit dei);
    bytes_t data;
    for (int i = 0; i <= keep; i++) begin
      if (i == 12) begin
        data.push_back(8'h88);
        data.push_back(8'hA8);
        data.push_back({3'b000, dei, vid[11:8]});
        data.push_back(vid[7:0]);
      end
      if (i < keep) begin
        data.push_back(host[i]);
      end
    end
    return data;
  endfunction

  function automatic bytes_t strip_tag(const ref bytes_t mac);
    bytes_t data;
    for (int i = 0; i < mac.size(); i++) begin
      if (i < 12 || i >= 16) begin
        data.push_back(mac[i]);
      end
    end
    return data;
  endfunction

  function automatic string first_difference(const ref bytes_t seen, const ref bytes_t expected);
    if (seen.size() != expected.size()) begin
      return $sformatf("length %0d, expected %0d", seen.size(), expected.size());
    end
    foreach (seen[i]) begin
      if (seen[i] != expected[i]) begin
        return $sformatf("byte %0d is %02h, expected %02h", i, seen[i], expected[i]);
      end
    end
    return "";
  endfunction

  // One beat of a frame: bytes, byte enables and last flag
  function automatic void beat_of(const ref bytes_t data, input int beat, output logic [127:0] tdata,
                                  output logic [15:0] tkeep, output logic tlast);
    tdata = '0;
    tkeep = '0;
    for (int i = 0; i < 16; i++) begin
      if (16 * beat + i < data.size()) begin
        tdata[8*i +: 8] = data[16 * beat + i];
        tkeep[i]        = 1'b1;
      end
    end
    tlast = (16 * (beat + 1) >= data.size());
  endfunction

  function automatic int cells_of(int stored_length);
    return (stored_length + CELL_BYTES - 1) / CELL_BYTES;
  endfunction

  function automatic string color_name(color_t color);
    case (color)
      GREEN:   return "green";
      YELLOW:  return "yellow";
      default: return "red";
    endcase
  endfunction

  // ====================================================================
  // Policer
  // ====================================================================

  // Each deficit is held as a range, so that a lookup whose cycle is
  // known only within a window still gives every color that the design
  // may choose. With exact cycles the ranges stay single values.
  class pe_policer;
    longint committed_low, committed_high;
    longint peak_low, peak_high;
    bit     stamp_known;
    longint stamp_low, stamp_high;
    bit     fresh;
    longint fresh_since;
    bit [23:0] written_stamp;

    // Bucket and timing of the update in progress
    longint committed_size, peak_size;
    longint committed_rate, peak_rate;
    longint need;
    bit     enabled;
    bit     now_known;
    longint now_low, now_high;
    longint refilled_committed_low, refilled_committed_high;
    longint refilled_peak_low, refilled_peak_high;

    function new();
      clear(0);
    endfunction

    function void clear(longint since);
      committed_low  = 0;
      committed_high = 0;
      peak_low       = 0;
      peak_high      = 0;
      stamp_known    = 0;
      stamp_low      = 0;
      stamp_high     = 0;
      fresh          = 1;
      fresh_since    = since;
    endfunction

    static function longint refill(longint deficit, longint elapsed, longint rate, longint size);
      longint value;
      value = deficit - elapsed * rate;
      if (value < 0) value = 0;
      if (value > size) value = size;
      return value;
    endfunction

    // Arguments are the channel's fields for this direction
    function void start(bit [7:0] cbs, bit [7:0] pbs, bit [11:0] cir, bit [11:0] pir, int length,
                        bit known, longint low, longint high);
      longint elapsed_low, elapsed_high, span_low, span_high;
      committed_size = longint'(cbs) * 4096;
      peak_size      = longint'(pbs) * 4096;
      committed_rate = (cir == 0) ? 1 : longint'(cir);
      peak_rate      = (pir == 0) ? 1 : longint'(pir);
      need           = 16 * longint'(length);
      enabled        = (pbs != 0);
      now_known      = known;
      now_low        = low;
      now_high       = high;

      // Elapsed cycles, modulo 2^24 and at most 2^20
      if (!known || !stamp_known) begin
        elapsed_low  = 0;
        elapsed_high = ELAPSED_LIMIT;
      end else begin
        span_low  = now_low - stamp_high;
        span_high = now_high - stamp_low;
        if (span_low < 0) span_low = 0;
        // Lookups out of the assumed order leave the time open
        if (span_high < 0 || span_high >= STAMP_RANGE) begin
          elapsed_low  = 0;
          elapsed_high = ELAPSED_LIMIT;
        end else begin
          elapsed_low  = (span_low > ELAPSED_LIMIT) ? ELAPSED_LIMIT : span_low;
          elapsed_high = (span_high > ELAPSED_LIMIT) ? ELAPSED_LIMIT : span_high;
        end
      end

      refilled_committed_low  = refill(committed_low, elapsed_high, committed_rate, committed_size);
      refilled_committed_high = refill(committed_high, elapsed_low, committed_rate, committed_size);
      refilled_peak_low       = refill(peak_low, elapsed_high, peak_rate, peak_size);
      refilled_peak_high      = refill(peak_high, elapsed_low, peak_rate, peak_size);
    endfunction

    function int possible();
      int colors;
      if (!enabled) begin
        return MAY_GREEN;
      end
      colors = 0;
      if (refilled_peak_high + need > peak_size) colors |= MAY_RED;
      if (refilled_peak_low + need <= peak_size) begin
        if (refilled_committed_high + need > committed_size) colors |= MAY_YELLOW;
        if (refilled_committed_low + need <= committed_size) colors |= MAY_GREEN;
      end
      return colors;
    endfunction

    // Apply the color that the design chose, narrowing the ranges to it
    function void finish(color_t color);
      longint limit;
      if (!enabled) begin
        return;
      end
      fresh = 0;
      case (color)
        RED: begin
          limit = peak_size - need + 1;
          if (refilled_peak_low < limit) refilled_peak_low = limit;
        end
        YELLOW: begin
          limit = peak_size - need;
          if (refilled_peak_high > limit) refilled_peak_high = limit;
          limit = committed_size - need + 1;
          if (refilled_committed_low < limit) refilled_committed_low = limit;
          refilled_peak_low  += need;
          refilled_peak_high += need;
        end
        default: begin
          limit = peak_size - need;
          if (refilled_peak_high > limit) refilled_peak_high = limit;
          limit = committed_size - need;
          if (refilled_committed_high > limit) refilled_committed_high = limit;
          refilled_peak_low       += need;
          refilled_peak_high      += need;
          refilled_committed_low  += need;
          refilled_committed_high += need;
        end
      endcase
      if (refilled_committed_low > refilled_committed_high) refilled_committed_low = refilled_committed_high;
      if (refilled_peak_low > refilled_peak_high) refilled_peak_low = refilled_peak_high;
      committed_low  = refilled_committed_low;
      committed_high = refilled_committed_high;
      peak_low       = refilled_peak_low;
      peak_high      = refilled_peak_high;
      stamp_known    = now_known;
      stamp_low      = now_low;
      stamp_high     = now_high;
    endfunction

    // Stamp of 24 bits as core time near the estimate
    static function longint unwrap(bit [23:0] stamp, longint estimate);
      longint behind;
      behind = (estimate - longint'(stamp)) % STAMP_RANGE;
      if (behind < 0) behind += STAMP_RANGE;
      if (behind > STAMP_RANGE / 2) behind -= STAMP_RANGE;
      return estimate - behind;
    endfunction

    // A register write sets the state exactly
    function void write(policer_t value, bit known, longint estimate);
      committed_low  = value.committed_deficit;
      committed_high = value.committed_deficit;
      peak_low       = value.peak_deficit;
      peak_high      = value.peak_deficit;
      fresh          = 0;
      stamp_known    = known;
      written_stamp  = value.stamp;
      if (known) begin
        // A written stamp counts back from the write, as the design's
        // modulo arithmetic does
        longint behind;
        behind = (estimate - longint'(value.stamp)) % STAMP_RANGE;
        if (behind < 0) behind += STAMP_RANGE;
        stamp_low  = estimate - behind;
        stamp_high = stamp_low;
      end
    endfunction

    // A read with no update in flight; true when the value fits the model.
    // The scrub may have reset an entry idle for 2^20 cycles or more.
    function bit check(policer_t value, bit known, longint estimate, longint cycle, output string text);
      bit stamp_fits, scrubbed, may_scrub;
      scrubbed  = (value.committed_deficit == 0 && value.peak_deficit == 0);
      if (fresh) begin
        may_scrub = (cycle - fresh_since) >= ELAPSED_LIMIT - 64;
        text = $sformatf("read %h, expected 0 since reset", value);
        return value == 0 || (may_scrub && scrubbed);
      end
      may_scrub = !stamp_known || !known || (estimate - stamp_low) >= ELAPSED_LIMIT - 64;
      if (!stamp_known || !known) begin
        stamp_fits = 1;
      end else begin
        longint offset;
        offset = (longint'(value.stamp) - stamp_low) % STAMP_RANGE;
        if (offset < 0) offset += STAMP_RANGE;
        stamp_fits = offset <= stamp_high - stamp_low;
      end
      text = $sformatf("read committed %0d peak %0d stamp %0d, expected committed %0d..%0d peak %0d..%0d stamp %0d..%0d",
                       value.committed_deficit, value.peak_deficit, value.stamp,
                       committed_low, committed_high, peak_low, peak_high,
                       stamp_low % STAMP_RANGE, stamp_high % STAMP_RANGE);
      if (may_scrub && scrubbed) begin
        return 1;
      end
      return value.committed_deficit >= committed_low && value.committed_deficit <= committed_high &&
             value.peak_deficit >= peak_low && value.peak_deficit <= peak_high && stamp_fits;
    endfunction

    // Take the read state as exact, when nothing was in flight
    function void adopt(policer_t value, bit known, longint estimate);
      write(value, known, estimate);
      if (known) begin
        stamp_low  = unwrap(value.stamp, estimate);
        stamp_high = stamp_low;
      end
    endfunction

    // Best single value, for the holding register
    function policer_t value();
      policer_t state;
      state.committed_deficit = 20'(committed_low);
      state.peak_deficit      = 20'(peak_low);
      state.stamp             = fresh ? 24'd0 : stamp_known ? 24'(stamp_low) : written_stamp;
      return state;
    endfunction
  endclass

  // Frames of one policer judged in order, with a register write of the
  // state landing before frame place, or after them all when place is the
  // count. Returns the index of the first frame whose color the order does
  // not allow, the count when every color fits and the state read at the
  // end does too, and the count + 1 when only that state does not fit.
  function automatic int policer_order(pe_policer state, bit [7:0] cbs, bit [7:0] pbs, bit [11:0] cir, bit [11:0] pir,
                                       const ref int lengths[$], const ref longint low[$], const ref longint high[$],
                                       const ref color_t colors[$], input int place, input policer_t written,
                                       input longint write_estimate, input policer_t final_value,
                                       input longint final_estimate, input longint cycle, output int allowed);
    pe_policer run;
    string     text;
    run     = new state;
    allowed = 0;
    foreach (lengths[k]) begin
      if (k == place) begin
        run.adopt(written, 1, write_estimate);
      end
      run.start(cbs, pbs, cir, pir, lengths[k], 1, low[k], high[k]);
      allowed = run.possible();
      if ((allowed & (1 << colors[k])) == 0) begin
        return k;
      end
      run.finish(colors[k]);
    end
    if (place >= lengths.size()) begin
      run.adopt(written, 1, write_estimate);
    end
    if (!run.check(final_value, 1, final_estimate, cycle, text)) begin
      return lengths.size() + 1;
    end
    return lengths.size();
  endfunction

  // ====================================================================
  // Slice
  // ====================================================================

  class pe_slice_model;
    int          port;
    entry_t      entries      [128];
    pe_policer   policers     [2][128];
    counter_t    counters     [2][128];
    bit [31:0]   slice_counter[SLICE_COUNTERS];
    bit [127:0]  read_hold;
    bit [127:0]  write_hold;
    bit          ready;
    int          free_cells;
    // Core time of register writes, where the caller knows it
    bit          access_timed;
    longint      access_time;
    // Table before the last write, for receive frames that may have seen it
    bit          earlier_valid;
    entry_t      earlier      [128];

    // Offsets from the bench's cycles to the core time of a lookup
    bit          tx_timed;
    longint      tx_accept_offset;
    longint      tx_out_offset;
    bit          rx_timed;
    longint      rx_low_offset;
    longint      rx_high_offset;

    function new(int index);
      port = index;
      for (int d = 0; d < 2; d++) begin
        for (int c = 0; c < 128; c++) begin
          policers[d][c] = new();
        end
      end
      reset(0);
    endfunction

    function void reset(longint cycle);
      for (int c = 0; c < 128; c++) begin
        entries[c] = '0;
        for (int d = 0; d < 2; d++) begin
          policers[d][c].clear(cycle);
          counters[d][c] = '0;
        end
      end
      foreach (slice_counter[i]) begin
        slice_counter[i] = 0;
      end
      read_hold  = '0;
      write_hold = '0;
      free_cells = CELLS;
      tx_timed   = 0;
      rx_timed   = 0;
      access_timed = 0;
      earlier_valid = 0;
    endfunction

    function void keep_earlier();
      earlier       = entries;
      earlier_valid = 1;
    endfunction

    function int match_svid(bit [11:0] vid);
      for (int c = 0; c < CHANNELS; c++) begin
        if (entries[c].valid && entries[c].svid == vid) begin
          return c;
        end
      end
      return -1;
    endfunction

    function tx_kind_t tx_kind(int channel, int declared);
      if (channel >= CHANNELS || !entries[channel].valid) begin
        return TX_BAD_CHANNEL;
      end
      if (declared < MIN_TX_LENGTH) begin
        return TX_SHORT_DECLARED;
      end
      return TX_POLICED;
    endfunction

    function rx_kind_t rx_kind(const ref bytes_t data, input bit mac_error, output int channel, output bit group);
      bit [11:0] vid;
      channel = -1;
      group   = 0;
      if (data.size() < MIN_RX_FRAME || data[12] != 8'h88 || data[13] != 8'hA8) begin
        return RX_NO_TAG;
      end
      vid     = {data[14][3:0], data[15]};
      channel = match_svid(vid);
      if (channel < 0) begin
        return RX_UNKNOWN_SVID;
      end
      group = data[0][0];
      if (mac_error) begin
        return RX_MAC_ERROR;
      end
      if (data.size() > MAX_RX_FRAME) begin
        return RX_TOO_LONG;
      end
      return RX_POLICED;
    endfunction

    // A frame looked up across a table write saw the earlier entry when it
    // was delivered as that entry directs
    function bit saw_earlier(const ref bytes_t data, input bit seen, input int stream, input bit [20:0] user);
      bit [11:0] vid;
      bit        group;
      int        channel;
      entry_t    entry;
      if (!earlier_valid || !seen || data.size() < MIN_RX_FRAME || data[12] != 8'h88 || data[13] != 8'hA8) begin
        return 0;
      end
      vid     = {data[14][3:0], data[15]};
      group   = data[0][0];
      channel = -1;
      for (int c = CHANNELS - 1; c >= 0; c--) begin
        if (earlier[c].valid && earlier[c].svid == vid) channel = c;
      end
      if (channel < 0) begin
        return 0;
      end
      entry = earlier[channel];
      return stream == (group ? entry.group_stream : entry.owner_stream) &&
             user[19:0] == {7'(channel), 3'(port), group ? entry.group_function : entry.owner_function};
    endfunction

    function void start_policer(int direction, int channel, int length, bit known, longint low, longint high);
      entry_t entry;
      entry = entries[channel];
      if (direction == DIR_TX) begin
        policers[DIR_TX][channel].start(entry.tx_cbs, entry.tx_pbs, entry.tx_cir, entry.tx_pir, length, known, low, high);
      end else begin
        policers[DIR_RX][channel].start(entry.rx_cbs, entry.rx_pbs, entry.rx_cir, entry.rx_pir, length, known, low, high);
      end
    endfunction

    function void count_frame(int direction, int channel, int bytes);
      counters[direction][channel].frames = counters[direction][channel].frames + 1;
      counters[direction][channel].bytes  = counters[direction][channel].bytes + 48'(bytes);
    endfunction

    function void count_drop(int direction, int channel);
      counters[direction][channel].drops = counters[direction][channel].drops + 1;
    endfunction

    function void count_slice(int index);
      slice_counter[index] = slice_counter[index] + 1;
    endfunction

    function bit [31:0] status();
      return {6'b0, 10'(free_cells), 8'(CHANNELS), 7'b0, ready};
    endfunction

    // Register access at a local address; returns 1 for an error answer
    function bit access(bit write, bit [11:0] address, bit [31:0] data, output bit [31:0] read_data);
      int region, channel, direction, word;
      bit [127:0] entry;
      read_data = 0;
      if (!ready) begin
        return 1;
      end
      region    = address[11:10];
      channel   = address[9:3];
      direction = address[2];
      case (region)
        REGION_SLICE: begin
          if (write || address[9:0] >= SLICE_COUNTERS) begin
            return 1;
          end
          read_data = (address[9:0] == REG_SLICE_STATUS) ? status() : slice_counter[address[9:0]];
          return 0;
        end
        REGION_TABLE: begin
          word = address[2:0];
          if (channel >= CHANNELS || word > 3) begin
            return 1;
          end
          entry = entries[channel];
        end
        REGION_POLICER: begin
          word = address[1:0];
          if (channel >= CHANNELS || word > 1) begin
            return 1;
          end
          entry = {64'b0, policers[direction][channel].value()};
        end
        default: begin
          word = address[1:0];
          if (channel >= CHANNELS) begin
            return 1;
          end
          entry = counters[direction][channel];
        end
      endcase

      if (!write) begin
        if (word == 0) begin
          read_hold = entry;
        end
        read_data = read_hold[32*word +: 32];
        return 0;
      end

      if (word < ((region == REGION_POLICER) ? 1 : 3)) begin
        write_hold[32*word +: 32] = data;
        return 0;
      end
      entry = write_hold;
      entry[32*word +: 32] = data;
      case (region)
        REGION_TABLE:   entries[channel] = entry;
        REGION_POLICER: policers[direction][channel].write(entry[63:0], access_timed, access_time);
        default:        counters[direction][channel] = entry;
      endcase
      return 0;
    endfunction
  endclass

  // ====================================================================
  // Top
  // ====================================================================

  class pe_top_model;
    pe_slice_model slices[PORTS];
    bit [31:0]     scratch;
    bit            core_ready;

    function new();
      for (int p = 0; p < PORTS; p++) begin
        slices[p] = new(p);
      end
      scratch    = 0;
      core_ready = 0;
    endfunction

    function void core_reset(longint cycle);
      foreach (slices[p]) begin
        slices[p].reset(cycle);
        slices[p].ready = 0;
      end
      core_ready = 0;
    endfunction

    function void set_ready(bit value);
      core_ready = value;
      foreach (slices[p]) begin
        slices[p].ready = value;
      end
    endfunction

    function bit [31:0] status();
      return {16'b0, 8'(CHANNELS), 7'b0, core_ready};
    endfunction

    function bit access(bit write, bit [15:0] address, bit [31:0] data, output bit [31:0] read_data);
      read_data = 0;
      if (!core_ready) begin
        return 1;
      end
      if (address[15]) begin
        return slices[address[14:12]].access(write, address[11:0], data, read_data);
      end
      case (address)
        16'h0000: begin
          if (write) return 1;
          read_data = PE_ID;
        end
        16'h0001: begin
          if (write) return 1;
          read_data = status();
        end
        16'h0002: begin
          if (write) scratch = data;
          else read_data = scratch;
        end
        default: return 1;
      endcase
      return 0;
    endfunction
  endclass

  // ====================================================================
  // Frame records
  // ====================================================================

  class pe_tx_frame;
    int     id;
    int     stream;
    int     port;
    int     channel;
    int     declared;
    bytes_t data;
    longint accepted;
    bit     seen;
    bytes_t out;
    bit     out_abort;
    longint out_first;
  endclass

  class pe_rx_frame;
    int     id;
    int     port;
    bytes_t data;
    bit     mac_error;
    longint first_beat;
    longint last_beat;
    bit     either_table;
    bit     seen;
    int     out_stream;
    bytes_t out;
    bit [20:0] out_user;
    longint out_first;
  endclass

  // A frame seen at an output of the design
  class pe_seen_frame;
    bytes_t data;
    bit     abort;
    bit [20:0] user;
    longint first_beat;
    longint last_beat;
  endclass

  // ====================================================================
  // Scoreboard
  // ====================================================================

  // Frames are recorded as they are driven and seen, and judged at the
  // end of each phase, once the design has drained.
  class pe_scoreboard;
    pe_top_model  model;
    int           next_id;
    pe_tx_frame   tx_frames[$];
    pe_tx_frame   tx_by_id [int];
    pe_rx_frame   rx_frames[$];
    pe_rx_frame   rx_by_id [int];
    pe_seen_frame mac_seen [PORTS][$];
    pe_seen_frame host_seen[STREAMS][$];

    // Receive drops the phase allows besides red
    bit allow_cells;
    bit allow_overrun;
    // No frame leaves the buffer in this phase, so cells and credit are exact
    bit exact_buffer;
    int queued_cells[PORTS][128];
    int buffer_free [PORTS];

    // Channels that may lose frames to credit, cells or overrun
    bit may_lose  [PORTS][128];
    // Frames a channel lost in ways the model leaves open
    int open_drops[PORTS][128];
    // Receive drop counts not read back since frames were lost openly
    bit stale     [PORTS][128];
    bit touched   [PORTS][2][128];

    // Figures of the last check
    int tx_sent, tx_dropped, rx_delivered, rx_dropped;

    function new(pe_top_model top);
      model   = top;
      next_id = 1;
      clear_allowances();
      foreach (open_drops[p, c]) begin
        open_drops[p][c] = 0;
        may_lose[p][c]   = 0;
        stale[p][c]      = 0;
      end
      foreach (touched[p, d, c]) begin
        touched[p][d][c] = 0;
      end
    endfunction

    function void clear_allowances();
      allow_cells   = 0;
      allow_overrun = 0;
      exact_buffer  = 0;
    endfunction

    function int new_id();
      int id;
      id      = next_id;
      next_id = (next_id == 24'hFFFFFF) ? 1 : next_id + 1;
      return id;
    endfunction

    function pe_tx_frame add_tx(int stream, int port, int channel, int length, int declared);
      pe_tx_frame frame;
      frame          = new();
      frame.id       = new_id();
      frame.stream   = stream;
      frame.port     = port;
      frame.channel  = channel;
      frame.declared = declared;
      frame.data     = host_frame(frame.id, stream, length);
      frame.accepted = -1;
      tx_frames.push_back(frame);
      tx_by_id[frame.id] = frame;
      return frame;
    endfunction

    function pe_rx_frame add_rx(int port, bytes_t data, bit mac_error);
      pe_rx_frame frame;
      frame           = new();
      frame.id        = get_identity(data);
      frame.port      = port;
      frame.data      = data;
      frame.mac_error = mac_error;
      frame.first_beat = -1;
      frame.last_beat  = -1;
      rx_frames.push_back(frame);
      if (frame.id >= 0) begin
        rx_by_id[frame.id] = frame;
      end
      return frame;
    endfunction

    function pe_rx_frame make_rx(int port, int length, bit [11:0] vid, bit group, bit mac_error);
      int id;
      id = new_id();
      return add_rx(port, mac_frame(id, port, length, vid, group), mac_error);
    endfunction

    function void forget();
      tx_frames.delete();
      tx_by_id.delete();
      rx_frames.delete();
      rx_by_id.delete();
      foreach (mac_seen[p]) mac_seen[p].delete();
      foreach (host_seen[s]) host_seen[s].delete();
    endfunction

    // ------------------------------------------------------------------
    // Transmit
    // ------------------------------------------------------------------

    function void check_tx(longint end_cycle);
      int last_id[STREAMS][PORTS];
      longint bound[int];
      longint next_seen[STREAMS][PORTS];
      pe_tx_frame frame;
      pe_slice_model slice;
      tx_sent    = 0;
      tx_dropped = 0;
      foreach (last_id[s, p]) begin
        last_id[s][p]   = 0;
        next_seen[s][p] = end_cycle;
      end

      // Outputs against the frames sent
      foreach (mac_seen[p]) begin
        foreach (mac_seen[p][i]) begin
          pe_seen_frame seen;
          int id;
          seen = mac_seen[p][i];
          id   = get_identity(seen.data);
          if (!tx_by_id.exists(id)) begin
            pe_log::error($sformatf("mac%0d_tx sent a frame that no host sent (%0d bytes, identity %0d)", p, seen.data.size(), id));
            continue;
          end
          frame = tx_by_id[id];
          if (frame.port != p) begin
            pe_log::error($sformatf("frame %0d for port %0d left at port %0d", id, frame.port, p));
            continue;
          end
          if (frame.seen) begin
            pe_log::error($sformatf("frame %0d of stream %0d left port %0d twice", id, frame.stream, p));
            continue;
          end
          if (id < last_id[frame.stream][p]) begin
            pe_log::error($sformatf("frame %0d of stream %0d left port %0d after frame %0d, which the stream sent later",
                                    id, frame.stream, p, last_id[frame.stream][p]));
          end
          last_id[frame.stream][p] = id;
          frame.seen      = 1;
          frame.out       = seen.data;
          frame.out_abort = seen.abort;
          frame.out_first = seen.first_beat;
        end
      end

      // Latest cycle of each dropped frame's lookup
      for (int i = tx_frames.size() - 1; i >= 0; i--) begin
        frame = tx_frames[i];
        if (frame.seen) begin
          next_seen[frame.stream][frame.port] = frame.out_first;
        end
        bound[frame.id] = next_seen[frame.stream][frame.port];
      end

      // Outcome of every frame, in the order sent
      foreach (tx_frames[i]) begin
        frame = tx_frames[i];
        slice = model.slices[frame.port];
        touched[frame.port][DIR_TX][frame.channel % 128] = 1;
        if (frame.accepted < 0) begin
          pe_log::error($sformatf("frame %0d of stream %0d was never accepted", frame.id, frame.stream));
          continue;
        end
        case (slice.tx_kind(frame.channel, frame.declared))
          TX_BAD_CHANNEL: begin
            if (frame.seen) begin
              pe_log::error($sformatf("frame %0d to port %0d channel %0d (bad channel) was sent", frame.id, frame.port, frame.channel));
            end
            slice.count_slice(REG_TX_BAD_CHANNEL);
            tx_dropped++;
          end
          TX_SHORT_DECLARED: begin
            if (frame.seen) begin
              pe_log::error($sformatf("frame %0d declared %0d bytes and was sent", frame.id, frame.declared));
            end
            slice.count_slice(REG_TX_LENGTH_ERR);
            tx_dropped++;
          end
          default: begin
            judge_tx(frame, slice, bound[frame.id]);
          end
        endcase
      end
    endfunction

    function void judge_tx(pe_tx_frame frame, pe_slice_model slice, longint bound);
      entry_t entry;
      color_t color;
      int     colors;
      int     keep;
      bit     dei;
      bytes_t expected;
      string  difference;
      longint low, high;
      entry = slice.entries[frame.channel];
      low   = frame.accepted + slice.tx_accept_offset;
      high  = (frame.seen ? frame.out_first : bound) + slice.tx_out_offset;
      if (high < low) begin
        longint swap;
        swap = low;
        low  = high;
        high = swap;
      end
      slice.start_policer(DIR_TX, frame.channel, frame.declared, slice.tx_timed, low, high);
      colors = slice.policers[DIR_TX][frame.channel].possible();
      if (!frame.seen) begin
        color = RED;
      end else begin
        dei   = (frame.out.size() > 14) ? frame.out[14][4] : 0;
        color = dei ? YELLOW : GREEN;
      end
      if ((colors & (1 << color)) == 0) begin
        pe_log::error($sformatf("frame %0d of stream %0d to port %0d channel %0d (%0d bytes) was %s, model allows %b (green, yellow, red from bit 0)",
                                frame.id, frame.stream, frame.port, frame.channel, frame.declared, color_name(color), colors));
      end
      slice.policers[DIR_TX][frame.channel].finish(color);
      if (color == RED) begin
        slice.count_drop(DIR_TX, frame.channel);
        tx_dropped++;
        return;
      end

      tx_sent++;
      keep     = (frame.data.size() < frame.declared) ? frame.data.size() : frame.declared;
      expected = insert_tag(frame.data, keep, entry.svid, dei);
      difference = first_difference(frame.out, expected);
      if (difference != "") begin
        pe_log::error($sformatf("frame %0d of stream %0d at mac%0d_tx: %s", frame.id, frame.stream, frame.port, difference));
      end
      if (frame.out_abort != (frame.data.size() != frame.declared)) begin
        pe_log::error($sformatf("frame %0d at mac%0d_tx has abort %0d, sent %0d bytes declared %0d",
                                frame.id, frame.port, frame.out_abort, frame.data.size(), frame.declared));
      end
      if (frame.data.size() != frame.declared) begin
        slice.count_slice(REG_TX_LENGTH_ERR);
      end
      slice.count_frame(DIR_TX, frame.channel, frame.declared + TAG_BYTES);
    endfunction

    // ------------------------------------------------------------------
    // Receive
    // ------------------------------------------------------------------

    function void start_exact_buffer();
      exact_buffer = 1;
      foreach (queued_cells[p, c]) begin
        queued_cells[p][c] = 0;
      end
      foreach (buffer_free[p]) begin
        buffer_free[p] = CELLS;
      end
    endfunction

    function void check_rx();
      int last_id[PORTS][128][2];
      pe_rx_frame frame;
      rx_delivered = 0;
      rx_dropped   = 0;
      foreach (last_id[p, c, k]) begin
        last_id[p][c][k] = 0;
      end

      foreach (host_seen[s]) begin
        foreach (host_seen[s][i]) begin
          pe_seen_frame seen;
          int id;
          seen = host_seen[s][i];
          id   = get_identity(seen.data);
          if (!rx_by_id.exists(id)) begin
            pe_log::error($sformatf("host%0d_rx received a frame that no port sent (%0d bytes, identity %0d)", s, seen.data.size(), id));
            continue;
          end
          frame = rx_by_id[id];
          if (frame.seen) begin
            pe_log::error($sformatf("frame %0d from port %0d was delivered twice", id, frame.port));
            continue;
          end
          frame.seen       = 1;
          frame.out_stream = s;
          frame.out        = seen.data;
          frame.out_user   = seen.user;
          frame.out_first  = seen.first_beat;
        end
      end

      foreach (rx_frames[i]) begin
        pe_slice_model slice;
        int channel;
        bit group;
        bit earlier;
        entry_t current[128];
        frame = rx_frames[i];
        slice = model.slices[frame.port];
        if (frame.last_beat < 0) begin
          pe_log::error($sformatf("frame %0d of port %0d was never taken by the design", frame.id, frame.port));
          continue;
        end
        earlier = frame.either_table && slice.saw_earlier(frame.data, frame.seen, frame.out_stream, frame.out_user);
        if (earlier) begin
          current       = slice.entries;
          slice.entries = slice.earlier;
        end
        case (slice.rx_kind(frame.data, frame.mac_error, channel, group))
          RX_NO_TAG: begin
            expect_drop(frame, "no S-tag");
            slice.count_slice(REG_RX_NO_TAG);
          end
          RX_UNKNOWN_SVID: begin
            expect_drop(frame, "unknown S-VID");
            slice.count_slice(REG_RX_UNKNOWN_SVID);
          end
          RX_MAC_ERROR: begin
            expect_drop(frame, "MAC error");
            touched[frame.port][DIR_RX][channel] = 1;
            slice.count_slice(REG_RX_MAC_ERR);
            slice.count_drop(DIR_RX, channel);
          end
          RX_TOO_LONG: begin
            expect_drop(frame, "longer than 16383 bytes");
            touched[frame.port][DIR_RX][channel] = 1;
            slice.count_drop(DIR_RX, channel);
          end
          default: begin
            touched[frame.port][DIR_RX][channel] = 1;
            if (frame.seen) begin
              if (frame.id < last_id[frame.port][channel][group]) begin
                pe_log::error($sformatf("frame %0d of port %0d channel %0d was delivered after frame %0d, which arrived later",
                                        frame.id, frame.port, channel, last_id[frame.port][channel][group]));
              end
              last_id[frame.port][channel][group] = frame.id;
            end
            judge_rx(frame, slice, channel, group);
          end
        endcase
        if (earlier) begin
          slice.entries = current;
        end
      end
    endfunction

    function void expect_drop(pe_rx_frame frame, string reason);
      rx_dropped++;
      if (frame.seen) begin
        pe_log::error($sformatf("frame %0d of port %0d (%s) reached host%0d_rx", frame.id, frame.port, reason, frame.out_stream));
      end
    endfunction

    function void judge_rx(pe_rx_frame frame, pe_slice_model slice, int channel, bit group);
      entry_t entry;
      int     stored, cells, colors, stream, function_number;
      color_t color;
      bytes_t expected;
      string  difference;
      bit     policed;
      entry  = slice.entries[channel];
      stored = frame.data.size() - TAG_BYTES;
      cells  = cells_of(stored);
      stream          = group ? entry.group_stream : entry.owner_stream;
      function_number = group ? entry.group_function : entry.owner_function;

      // Buffer full: decided before the policer
      if (exact_buffer && cells > buffer_free[frame.port]) begin
        if (frame.seen) begin
          pe_log::error($sformatf("frame %0d of port %0d needs %0d cells with %0d free and was delivered",
                                  frame.id, frame.port, cells, buffer_free[frame.port]));
        end
        slice.count_drop(DIR_RX, channel);
        slice.count_slice(REG_RX_NO_CELLS);
        rx_dropped++;
        return;
      end

      slice.start_policer(DIR_RX, channel, stored, slice.rx_timed,
                          frame.last_beat + slice.rx_low_offset, frame.last_beat + slice.rx_high_offset);
      colors = slice.policers[DIR_RX][channel].possible();

      if (frame.seen) begin
        color = frame.out_user[20] ? YELLOW : GREEN;
        if ((colors & (1 << color)) == 0) begin
          pe_log::error($sformatf("frame %0d of port %0d channel %0d (%0d bytes stored) was %s, model allows %b (green, yellow, red from bit 0)",
                                  frame.id, frame.port, channel, stored, color_name(color), colors));
        end
        slice.policers[DIR_RX][channel].finish(color);
        if (exact_buffer) begin
          if (queued_cells[frame.port][channel] + cells > entry.credit) begin
            pe_log::error($sformatf("frame %0d of port %0d channel %0d was delivered with %0d cells queued, %0d more, credit %0d",
                                    frame.id, frame.port, channel, queued_cells[frame.port][channel], cells, entry.credit));
          end
          queued_cells[frame.port][channel] += cells;
          buffer_free[frame.port] -= cells;
        end
        if (frame.out_stream != stream) begin
          pe_log::error($sformatf("frame %0d of port %0d channel %0d went to stream %0d, expected %0d",
                                  frame.id, frame.port, channel, frame.out_stream, stream));
        end
        if (frame.out_user[19:0] != {7'(channel), 3'(frame.port), 10'(function_number)}) begin
          pe_log::error($sformatf("frame %0d of port %0d channel %0d has tuser %h, expected function %0d port %0d channel %0d",
                                  frame.id, frame.port, channel, frame.out_user, function_number, frame.port, channel));
        end
        expected   = strip_tag(frame.data);
        difference = first_difference(frame.out, expected);
        if (difference != "") begin
          pe_log::error($sformatf("frame %0d of port %0d at host%0d_rx: %s", frame.id, frame.port, frame.out_stream, difference));
        end
        slice.count_frame(DIR_RX, channel, stored);
        rx_delivered++;
        return;
      end

      // Missing frame
      rx_dropped++;
      policed = 0;
      if (exact_buffer) begin
        if ((colors & MAY_RED) != 0 && (colors & (MAY_GREEN | MAY_YELLOW)) == 0) begin
          slice.policers[DIR_RX][channel].finish(RED);
          slice.count_drop(DIR_RX, channel);
          return;
        end
        if (queued_cells[frame.port][channel] + cells > entry.credit) begin
          color = ((colors & MAY_GREEN) != 0) ? GREEN : YELLOW;
          slice.policers[DIR_RX][channel].finish(color);
          slice.count_drop(DIR_RX, channel);
          return;
        end
        pe_log::error($sformatf("frame %0d of port %0d channel %0d (%0d bytes) was lost with %0d cells free and %0d of credit %0d queued",
                                frame.id, frame.port, channel, frame.data.size(), buffer_free[frame.port],
                                queued_cells[frame.port][channel], entry.credit));
        return;
      end
      if (cells > entry.credit) begin
        // The frame alone is over its channel's credit
        if ((colors & MAY_RED) != 0 && colors != MAY_RED) begin
          slice.policers[DIR_RX][channel].clear(0);
          slice.policers[DIR_RX][channel].fresh = 0;
          slice.policers[DIR_RX][channel].committed_high = longint'(entry.rx_cbs) * 4096;
          slice.policers[DIR_RX][channel].peak_high      = longint'(entry.rx_pbs) * 4096;
        end else begin
          slice.policers[DIR_RX][channel].finish((colors & MAY_GREEN) ? GREEN : (colors & MAY_YELLOW) ? YELLOW : RED);
        end
        slice.count_drop(DIR_RX, channel);
        return;
      end
      if (!allow_cells && !allow_overrun && !may_lose[frame.port][channel]) begin
        if ((colors & MAY_RED) == 0) begin
          pe_log::error($sformatf("frame %0d of port %0d channel %0d (%0d bytes) was lost; the model allows only %b",
                                  frame.id, frame.port, channel, frame.data.size(), colors));
        end
        slice.policers[DIR_RX][channel].finish(RED);
        slice.count_drop(DIR_RX, channel);
        return;
      end
      // Open drop: the counters of the design decide between the reasons
      open_drops[frame.port][channel]++;
      slice.policers[DIR_RX][channel].clear(0);
      slice.policers[DIR_RX][channel].fresh = 0;
      slice.policers[DIR_RX][channel].committed_high = longint'(entry.rx_cbs) * 4096;
      slice.policers[DIR_RX][channel].peak_high      = longint'(entry.rx_pbs) * 4096;
    endfunction

    // ------------------------------------------------------------------
    // Counters
    // ------------------------------------------------------------------

    // Compare one counter entry read from the design; open drops of the
    // channel may stand in the design's drop count
    function void check_counter(int port, int direction, int channel, counter_t value);
      counter_t expected;
      bit [39:0] extra;
      expected = model.slices[port].counters[direction][channel];
      if (direction == DIR_RX && stale[port][channel]) begin
        expected.drops = value.drops;
        model.slices[port].counters[direction][channel].drops = value.drops;
        stale[port][channel] = 0;
      end
      extra    = value.drops - expected.drops;
      if (value.frames != expected.frames || value.bytes != expected.bytes ||
          (direction == DIR_RX ? extra > open_drops[port][channel] : extra != 0)) begin
        pe_log::error($sformatf("port %0d channel %0d %s counters: frames %0d bytes %0d drops %0d, expected frames %0d bytes %0d drops %0d%s",
                                port, channel, direction == DIR_TX ? "transmit" : "receive",
                                value.frames, value.bytes, value.drops, expected.frames, expected.bytes, expected.drops,
                                open_drops[port][channel] != 0 ? $sformatf(" plus up to %0d", open_drops[port][channel]) : ""));
      end
      if (direction == DIR_RX && open_drops[port][channel] != 0) begin
        open_drops[port][channel] -= int'(extra);
        model.slices[port].counters[direction][channel].drops = value.drops;
      end
    endfunction

    // Open drops of a port whose counters were not read
    function void leave_open(int port);
      for (int c = 0; c < 128; c++) begin
        if (open_drops[port][c] != 0) begin
          stale[port][c]      = 1;
          open_drops[port][c] = 0;
        end
      end
    endfunction

    // Slice counters, after every open channel's counters were read
    function void check_slice_counter(int port, int index, bit [31:0] value);
      bit [31:0] expected;
      int open;
      expected = model.slices[port].slice_counter[index];
      open = 0;
      for (int c = 0; c < 128; c++) begin
        open += open_drops[port][c];
      end
      if (index == REG_RX_OVERRUN && (allow_overrun || open != 0)) begin
        // Drops left open after the channel counters are overruns
        if (value - expected != open) begin
          pe_log::error($sformatf("port %0d RX_OVERRUN is %0d, expected %0d (%0d frames lost outside the channel counters)",
                                  port, value, expected + open, open));
        end
        model.slices[port].slice_counter[index] = value;
        for (int c = 0; c < 128; c++) begin
          open_drops[port][c] = 0;
        end
        return;
      end
      if (index == REG_RX_NO_CELLS && allow_cells) begin
        model.slices[port].slice_counter[index] = value;
        return;
      end
      if (value != expected) begin
        pe_log::error($sformatf("port %0d slice counter %0d is %0d, expected %0d", port, index, value, expected));
        model.slices[port].slice_counter[index] = value;
      end
    endfunction
  endclass

endpackage
