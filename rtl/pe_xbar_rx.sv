// ----------------------------------------------------------------------
// pe_xbar_rx.sv  Receive crossbar, slice columns to host streams
// ----------------------------------------------------------------------

module pe_xbar_rx
  import pe_pkg::*;
(
  input  logic                                        clk,
  input  logic                                        scan_en,
  input  logic [STREAMS-1:0]                          stream_rst_n,
  input  logic [STREAMS-1:0]                          back_rst_n,
  input  logic [1:0]                                  back_half_rst_n,
  input  logic [PORTS-1:0]                            column_rst_n,
  input  logic [PORTS-1:0]                            midspan_rst_n,
  input  logic [1:0]                                  half_rst_n,

  // Slice columns
  input  logic [PORTS-1:0][DATA_BITS-1:0]             slice_tdata,
  input  logic [PORTS-1:0][KEEP_BITS-1:0]             slice_tkeep,
  input  logic [PORTS-1:0]                            slice_tlast,
  input  logic [PORTS-1:0][XBAR_RX_USER_BITS-1:0]     slice_tuser,
  input  logic [PORTS-1:0][$clog2(STREAMS)-1:0]       slice_tdest,
  input  logic [PORTS-1:0]                            slice_tvalid,
  input  logic [PORTS-1:0][STREAMS-1:0]               slice_request,
  input  logic [PORTS-1:0][STREAMS-1:0]               slice_release,
  output logic [PORTS-1:0][STREAMS-1:0]               slice_grant,
  output logic [PORTS-1:0][STREAMS-1:0]               slice_yield,
  output logic [PORTS-1:0][STREAMS-1:0]               slice_credit,

  // Host streams
  output logic [STREAMS-1:0][DATA_BITS-1:0]           host_tdata,
  output logic [STREAMS-1:0][KEEP_BITS-1:0]           host_tkeep,
  output logic [STREAMS-1:0]                          host_tlast,
  output logic [STREAMS-1:0][HOST_RX_USER_BITS-1:0]   host_tuser,
  output logic [STREAMS-1:0]                          host_tvalid,
  input  logic [STREAMS-1:0]                          host_tready
);

  // ----------------------------------------------------------------------
  // Sizes
  // ----------------------------------------------------------------------

  localparam int PORT_BITS    = $clog2(PORTS);
  localparam int COUNT_BITS   = $clog2(KEEP_BITS);
  localparam int HALF_STREAMS = STREAMS / 2;
  localparam int HALF_PORTS   = PORTS / 2;

  // Credit round trip: credit register, back mid-span, back copy, column
  // back register, slice input register, four slice edges to its output
  // register, column register, two mid-spans, FIFO write, and one edge
  // each for the read into the output register and the next credit.
  localparam int SLICE_CREDIT_EDGES = 4;
  localparam int FIFO_DEPTH   = 10 + SLICE_CREDIT_EDGES;

  // Credits a tenant receives before it is asked to yield. A handover
  // leaves the FIFO 13 cycles without a write, and a declined grant costs
  // 10 more. With every slice contending for every stream, a share of 16
  // gives 3.3 beats a cycle over all streams and 32 gives 4.3.
  localparam int SHARE_CREDITS = 32;
  localparam int SHARE_BITS    = $clog2(SHARE_CREDITS + 1);

  // ----------------------------------------------------------------------
  // Beat formats
  // ----------------------------------------------------------------------

  typedef struct packed {
    logic [DATA_BITS-1:0]         data;
    logic [COUNT_BITS-1:0]        count;
    logic                         last;
    logic [XBAR_RX_USER_BITS-1:0] user;
  } bus_beat_t;

  typedef struct packed {
    logic [DATA_BITS-1:0]         data;
    logic [COUNT_BITS-1:0]        count;
    logic                         last;
    logic [XBAR_RX_USER_BITS-1:0] user;
    logic [PORT_BITS-1:0]         port;
  } fifo_beat_t;

  typedef struct packed {
    logic [HALF_STREAMS-1:0] beat;
    logic [HALF_STREAMS-1:0] request;
    logic [HALF_STREAMS-1:0] release_;
    logic                    crowded;
  } half_control_t;

  typedef struct packed {
    logic [HALF_PORTS-1:0] grant;
    logic [HALF_PORTS-1:0] yield_;
    logic [HALF_PORTS-1:0] credit;
  } back_half_t;

  typedef struct packed {
    logic [PORTS-1:0] grant;
    logic [PORTS-1:0] yield_;
    logic [PORTS-1:0] credit;
  } back_full_t;

  function automatic logic [COUNT_BITS-1:0] keep_to_count(input logic [KEEP_BITS-1:0] keep);
    logic [COUNT_BITS-1:0] count;
    count[3] = keep[8];
    count[2] = keep[12] | (keep[4] & ~keep[8]);
    count[1] = keep[14] | (keep[10] & ~keep[12]) | (keep[6] & ~keep[8]) | (keep[2] & ~keep[4]);
    count[0] = keep[15] | (keep[13] & ~keep[14]) | (keep[11] & ~keep[12]) | (keep[9] & ~keep[10])
             | (keep[7] & ~keep[8]) | (keep[5] & ~keep[6]) | (keep[3] & ~keep[4]) | (keep[1] & ~keep[2]);
    return count;
  endfunction

  function automatic logic [KEEP_BITS-1:0] count_to_keep(input logic [COUNT_BITS-1:0] count);
    logic [KEEP_BITS-1:0] keep;
    for (int i = 0; i < KEEP_BITS; i++) begin
      keep[i] = (i <= int'(count));
    end
    return keep;
  endfunction

  // First request at or after the start, where from[k] is set for every
  // k at or above the start
  function automatic logic [PORTS-1:0] pick_first(
    input logic [PORTS-1:0] request,
    input logic [PORTS-1:0] from
  );
    logic [PORTS-1:0] pick;
    logic [PORTS-1:0] ahead;
    for (int p = 0; p < PORTS; p++) begin
      for (int k = 0; k < PORTS; k++) begin
        if (k < p) begin
          ahead[k] = from[k] | ~from[p];
        end else if (k > p) begin
          ahead[k] = from[k] & ~from[p];
        end else begin
          ahead[k] = 1'b0;
        end
      end
      pick[p] = request[p] & ~(|(request & ahead));
    end
    return pick;
  endfunction

  // Start mask after a tenure: every column above the tenant
  function automatic logic [PORTS-1:0] after_tenant(input logic [PORTS-1:0] tenant);
    logic [PORTS-1:0] from;
    from[0] = 1'b0;
    for (int k = 1; k < PORTS; k++) begin
      from[k] = from[k-1] | tenant[k-1];
    end
    return from;
  endfunction

  // ----------------------------------------------------------------------
  // Buses between the column and stream groups
  // ----------------------------------------------------------------------

  // Mid-span 2, one copy for each half of the streams
  half_control_t west_control [PORTS];
  bus_beat_t     west_beat    [PORTS];
  half_control_t east_control [PORTS];
  bus_beat_t     east_beat    [PORTS];

  // Back mid-span, then one copy for each half of the columns
  back_full_t    back_midspan [STREAMS];
  back_half_t    back_west    [STREAMS];
  back_half_t    back_east    [STREAMS];

  // ----------------------------------------------------------------------
  // Slice columns
  // ----------------------------------------------------------------------

  for (genvar p = 0; p < PORTS; p++) begin : g_column

    // Reset copies of the column band, its mid-span 1 and the west and
    // east copies blocks
    logic rst_n;
    logic midspan_reset_n;
    logic west_reset_n;
    logic east_reset_n;

    assign rst_n           = column_rst_n[p];
    assign midspan_reset_n = midspan_rst_n[p];
    assign west_reset_n    = half_rst_n[0];
    assign east_reset_n    = half_rst_n[1];

    // Column register. Between beats the slice's tlast tells whether it
    // is short of cells, and the flag holds while beats pass.
    logic [STREAMS-1:0] column_beat_valid;
    logic [STREAMS-1:0] column_request;
    logic [STREAMS-1:0] column_release;
    logic               column_crowded;
    bus_beat_t          column_beat;
    logic [STREAMS-1:0] slice_beat_valid;
    logic               column_clk;

    always_comb begin
      slice_beat_valid = '0;
      slice_beat_valid[slice_tdest[p]] = slice_tvalid[p];
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        column_beat_valid <= '0;
        column_request    <= '0;
        column_release    <= '0;
        column_crowded    <= 1'b0;
      end else begin
        column_beat_valid <= slice_beat_valid;
        column_request    <= slice_request[p];
        column_release    <= slice_release[p];
        if (!slice_tvalid[p]) begin
          column_crowded <= slice_tlast[p];
        end
      end
    end

    pe_clock_gate u_gate_column (
      .clk       (clk),
      .rst_n     (rst_n),
      .enable    (slice_tvalid[p]),
      .scan_en   (scan_en),
      .gated_clk (column_clk)
    );

    always_ff @(posedge column_clk) begin
      column_beat.data  <= slice_tdata[p];
      column_beat.count <= keep_to_count(slice_tkeep[p]);
      column_beat.last  <= slice_tlast[p];
      column_beat.user  <= slice_tuser[p];
    end

    // Mid-span 1. The beat register has no enable, as its source only
    // changes with a beat, and the copies' gates take their enables from
    // registers of this level.
    logic [STREAMS-1:0] midspan1_beat_valid;
    logic               midspan1_west;
    logic               midspan1_east;
    logic [STREAMS-1:0] midspan1_request;
    logic [STREAMS-1:0] midspan1_release;
    logic               midspan1_crowded;
    bus_beat_t          midspan1_beat;

    always_ff @(posedge clk) begin
      if (!midspan_reset_n) begin
        midspan1_beat_valid <= '0;
        midspan1_west       <= 1'b0;
        midspan1_east       <= 1'b0;
        midspan1_request    <= '0;
        midspan1_release    <= '0;
        midspan1_crowded    <= 1'b0;
      end else begin
        midspan1_beat_valid <= column_beat_valid;
        midspan1_west       <= |column_beat_valid[HALF_STREAMS-1:0];
        midspan1_east       <= |column_beat_valid[STREAMS-1:HALF_STREAMS];
        midspan1_request    <= column_request;
        midspan1_release    <= column_release;
        midspan1_crowded    <= column_crowded;
      end
    end

    always_ff @(posedge clk) begin
      midspan1_beat <= column_beat;
    end

    // Mid-span 2, west and east copies
    logic      west_clk;
    logic      east_clk;
    bus_beat_t west_stored;
    bus_beat_t east_stored;

    always_ff @(posedge clk) begin
      if (!west_reset_n) begin
        west_control[p] <= '0;
      end else begin
        west_control[p] <= '{beat:     midspan1_beat_valid[HALF_STREAMS-1:0],
                             request:  midspan1_request[HALF_STREAMS-1:0],
                             release_: midspan1_release[HALF_STREAMS-1:0],
                             crowded:  midspan1_crowded};
      end
    end

    always_ff @(posedge clk) begin
      if (!east_reset_n) begin
        east_control[p] <= '0;
      end else begin
        east_control[p] <= '{beat:     midspan1_beat_valid[STREAMS-1:HALF_STREAMS],
                             request:  midspan1_request[STREAMS-1:HALF_STREAMS],
                             release_: midspan1_release[STREAMS-1:HALF_STREAMS],
                             crowded:  midspan1_crowded};
      end
    end

    pe_clock_gate u_gate_west (
      .clk       (clk),
      .rst_n     (west_reset_n),
      .enable    (midspan1_west),
      .scan_en   (scan_en),
      .gated_clk (west_clk)
    );

    pe_clock_gate u_gate_east (
      .clk       (clk),
      .rst_n     (east_reset_n),
      .enable    (midspan1_east),
      .scan_en   (scan_en),
      .gated_clk (east_clk)
    );

    always_ff @(posedge west_clk) begin
      west_stored <= midspan1_beat;
    end

    always_ff @(posedge east_clk) begin
      east_stored <= midspan1_beat;
    end

    assign west_beat[p] = west_stored;
    assign east_beat[p] = east_stored;

    // Column back register
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        slice_grant[p]  <= '0;
        slice_yield[p]  <= '0;
        slice_credit[p] <= '0;
      end else begin
        for (int s = 0; s < STREAMS; s++) begin
          if (p < HALF_PORTS) begin
            slice_grant[p][s]  <= back_west[s].grant[p % HALF_PORTS];
            slice_yield[p][s]  <= back_west[s].yield_[p % HALF_PORTS];
            slice_credit[p][s] <= back_west[s].credit[p % HALF_PORTS];
          end else begin
            slice_grant[p][s]  <= back_east[s].grant[p % HALF_PORTS];
            slice_yield[p][s]  <= back_east[s].yield_[p % HALF_PORTS];
            slice_credit[p][s] <= back_east[s].credit[p % HALF_PORTS];
          end
        end
      end
    end

  end

  // ----------------------------------------------------------------------
  // Host streams
  // ----------------------------------------------------------------------

  for (genvar s = 0; s < STREAMS; s++) begin : g_stream

    logic rst_n;

    assign rst_n = stream_rst_n[s];

    // Arrivals from the columns
    logic [PORTS-1:0] beat_seen;
    logic [PORTS-1:0] request_seen;
    logic [PORTS-1:0] release_seen;
    logic [PORTS-1:0] crowded_seen;
    bus_beat_t        arrival_beat [PORTS];

    for (genvar p = 0; p < PORTS; p++) begin : g_arrival
      if (s < HALF_STREAMS) begin : g_west
        assign beat_seen[p]    = west_control[p].beat[s % HALF_STREAMS];
        assign request_seen[p] = west_control[p].request[s % HALF_STREAMS];
        assign release_seen[p] = west_control[p].release_[s % HALF_STREAMS];
        assign crowded_seen[p] = west_control[p].crowded;
        assign arrival_beat[p] = west_beat[p];
      end else begin : g_east
        assign beat_seen[p]    = east_control[p].beat[s % HALF_STREAMS];
        assign request_seen[p] = east_control[p].request[s % HALF_STREAMS];
        assign release_seen[p] = east_control[p].release_[s % HALF_STREAMS];
        assign crowded_seen[p] = east_control[p].crowded;
        assign arrival_beat[p] = east_beat[p];
      end
    end

    // Tenure arbiter
    localparam int               FIRST_INDEX = s % PORTS;
    localparam logic [PORTS-1:0] FIRST_START = (FIRST_INDEX == 0) ? '0 : ~((PORTS'(1) << FIRST_INDEX) - PORTS'(1));

    logic                  tenure;
    logic [PORT_BITS-1:0]  tenant;
    logic [PORTS-1:0]      tenant_select;
    logic [PORTS-1:0]      tenant_data;
    logic [PORTS-1:1]      start_above;
    logic [PORTS-1:0]      start_from;
    logic [PORTS-1:0]      start_after;
    logic [FIFO_DEPTH-1:0] level;
    logic [FIFO_DEPTH-1:0] level_next;
    logic [FIFO_DEPTH-1:0] promised;
    logic [FIFO_DEPTH-1:0] promised_next;
    logic [PORTS-1:0]      grant_pick;
    logic [PORTS-1:0]      urgent_seen;
    logic [PORTS-1:0]      urgent_pick;
    logic [PORTS-1:0]      plain_pick;
    logic                  write_beat;
    logic                  release_now;
    logic                  credit_room;
    logic                  issue_credit;
    logic                  read_beat;
    logic [PORTS-1:0]      yield_next;
    logic [SHARE_BITS-1:0] share_left;
    logic                  share_spent;

    // The tenant is held one-hot and is zero outside a tenure, so the
    // write side selects with registered bits alone. A second copy steers
    // the beat multiplexer, which loads it 150 times over.
    assign start_from  = {start_above, 1'b0};
    assign start_after = after_tenant(tenant_select);
    assign write_beat  = |(beat_seen & tenant_select);
    assign release_now = |(release_seen & tenant_select);

    // A crowded slice is granted ahead of the other requesters, because a
    // round of 9,000-byte frames from the others can outlast its free
    // cells. Both picks are formed side by side, so the grant gains a
    // single multiplexer.
    assign urgent_seen = request_seen & crowded_seen;
    assign urgent_pick = pick_first(urgent_seen, start_from);
    assign plain_pick  = pick_first(request_seen, start_from);
    assign grant_pick  = (|urgent_seen) ? urgent_pick : plain_pick;

    // Credits go out while a slot is neither full nor promised. The
    // promised count is the FIFO level plus the credits not yet used. Both
    // counts are thermometer codes that step by one at most, so the late
    // write, read and release only pick each bit from its neighbours.
    logic level_up;
    logic level_down;
    logic promised_up;
    logic promised_down;

    assign credit_room  = ~promised[FIFO_DEPTH-1];
    assign issue_credit = tenure & ~release_now & credit_room;

    assign level_up      = write_beat & ~read_beat;
    assign level_down    = read_beat & ~write_beat;
    assign promised_up   = tenure & credit_room & ~read_beat;
    assign promised_down = read_beat & ~(tenure & credit_room);

    logic [FIFO_DEPTH-1:0] level_above;
    logic [FIFO_DEPTH-1:0] level_below;
    logic [FIFO_DEPTH-1:0] promised_above;
    logic [FIFO_DEPTH-1:0] promised_below;
    logic                  level_hold;
    logic                  promised_hold;

    assign level_above    = {level[FIFO_DEPTH-2:0], 1'b1};
    assign level_below    = {1'b0, level[FIFO_DEPTH-1:1]};
    assign promised_above = {promised[FIFO_DEPTH-2:0], 1'b1};
    assign promised_below = {1'b0, promised[FIFO_DEPTH-1:1]};
    assign level_hold     = ~level_up & ~level_down;
    assign promised_hold  = ~promised_up & ~promised_down;

    assign level_next    = (level_above & {FIFO_DEPTH{level_up}})
                         | (level_below & {FIFO_DEPTH{level_down}})
                         | (level & {FIFO_DEPTH{level_hold}});

    // Credits not used at release are taken back.
    assign promised_next = (level_next & {FIFO_DEPTH{release_now}})
                         | (promised_above & {FIFO_DEPTH{~release_now & promised_up}})
                         | (promised_below & {FIFO_DEPTH{~release_now & promised_down}})
                         | (promised & {FIFO_DEPTH{~release_now & promised_hold}});

    // The tenant sees yield only once its share is spent. Other slices
    // see it whenever another column requests, for the decline at a grant.
    always_comb begin
      for (int p = 0; p < PORTS; p++) begin
        yield_next[p] = |(request_seen & ~(PORTS'(1) << p)) & (~tenant_select[p] | share_spent);
      end
    end

    logic [PORTS-1:0] grant_out;
    logic [PORTS-1:0] credit_out;
    logic [PORTS-1:0] yield_out;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        tenure        <= 1'b0;
        tenant        <= '0;
        tenant_select <= '0;
        tenant_data   <= '0;
        start_above   <= FIRST_START[PORTS-1:1];
        promised      <= '0;
        share_left    <= '0;
        share_spent   <= 1'b0;
        grant_out     <= '0;
        credit_out    <= '0;
        yield_out     <= '0;
      end else begin
        grant_out  <= '0;
        credit_out <= tenant_select & {PORTS{~release_now & credit_room}};
        yield_out  <= yield_next;
        if (!tenure) begin
          if (|request_seen) begin
            tenure        <= 1'b1;
            grant_out     <= grant_pick;
            tenant_select <= grant_pick;
            tenant_data   <= grant_pick;
            share_left    <= SHARE_BITS'(SHARE_CREDITS);
            share_spent   <= 1'b0;
            for (int p = 0; p < PORTS; p++) begin
              if (grant_pick[p]) begin
                tenant <= PORT_BITS'(p);
              end
            end
          end
        end else if (release_now) begin
          tenure        <= 1'b0;
          tenant_select <= '0;
          tenant_data   <= '0;
          start_above   <= start_after[PORTS-1:1];
        end else if (issue_credit && !share_spent) begin
          share_left    <= share_left - 1'b1;
          share_spent   <= (share_left == SHARE_BITS'(1));
        end
        promised   <= promised_next;
      end
    end

    // Back mid-span and its copies at the half centres, each on the
    // reset copy of its own row
    always_ff @(posedge clk) begin
      if (!back_rst_n[s]) begin
        back_midspan[s] <= '0;
      end else begin
        back_midspan[s] <= '{grant: grant_out, yield_: yield_out, credit: credit_out};
      end
    end

    always_ff @(posedge clk) begin
      if (!back_half_rst_n[0]) begin
        back_west[s] <= '0;
      end else begin
        back_west[s] <= '{grant:  back_midspan[s].grant[HALF_PORTS-1:0],
                          yield_: back_midspan[s].yield_[HALF_PORTS-1:0],
                          credit: back_midspan[s].credit[HALF_PORTS-1:0]};
      end
    end

    always_ff @(posedge clk) begin
      if (!back_half_rst_n[1]) begin
        back_east[s] <= '0;
      end else begin
        back_east[s] <= '{grant:  back_midspan[s].grant[PORTS-1:HALF_PORTS],
                          yield_: back_midspan[s].yield_[PORTS-1:HALF_PORTS],
                          credit: back_midspan[s].credit[PORTS-1:HALF_PORTS]};
      end
    end

    // Stream output FIFO, with one-hot write and read slots
    logic [FIFO_DEPTH-1:0] write_slot;
    logic [FIFO_DEPTH-1:0] read_slot;
    fifo_beat_t            beat_in;
    fifo_beat_t            entry [FIFO_DEPTH];
    bus_beat_t             tenant_beat;

    always_comb begin
      tenant_beat = '0;
      for (int p = 0; p < PORTS; p++) begin
        tenant_beat = tenant_beat | (arrival_beat[p] & {$bits(bus_beat_t){tenant_data[p]}});
      end
    end

    assign beat_in.data  = tenant_beat.data;
    assign beat_in.count = tenant_beat.count;
    assign beat_in.last  = tenant_beat.last;
    assign beat_in.user  = tenant_beat.user;
    assign beat_in.port  = tenant;

    for (genvar e = 0; e < FIFO_DEPTH; e++) begin : g_entry
      logic       gated_clk;
      fifo_beat_t stored;

      pe_clock_gate u_gate (
        .clk       (clk),
        .rst_n     (rst_n),
        .enable    (write_beat & write_slot[e]),
        .scan_en   (scan_en),
        .gated_clk (gated_clk)
      );

      always_ff @(posedge gated_clk) begin
        stored <= beat_in;
      end

      assign entry[e] = stored;
    end

    // Host output register. host_tready only steers the load of this
    // register and the read pointer, whose next values are ready early.
    logic                         output_valid;
    logic [DATA_BITS-1:0]         output_data;
    logic [KEEP_BITS-1:0]         output_keep;
    logic                         output_last;
    logic [XBAR_RX_USER_BITS-1:0] output_user;
    logic [PORT_BITS-1:0]         output_port;
    fifo_beat_t                   head_beat;
    logic                         output_clk;
    logic                         fifo_filled;

    assign fifo_filled = level[0];
    assign read_beat   = fifo_filled & (~output_valid | host_tready[s]);

    always_comb begin
      head_beat = '0;
      for (int e = 0; e < FIFO_DEPTH; e++) begin
        head_beat = head_beat | (entry[e] & {$bits(fifo_beat_t){read_slot[e]}});
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_slot   <= FIFO_DEPTH'(1);
        read_slot    <= FIFO_DEPTH'(1);
        level        <= '0;
        output_valid <= 1'b0;
      end else begin
        if (write_beat) begin
          write_slot <= {write_slot[FIFO_DEPTH-2:0], write_slot[FIFO_DEPTH-1]};
        end
        if (read_beat) begin
          read_slot <= {read_slot[FIFO_DEPTH-2:0], read_slot[FIFO_DEPTH-1]};
        end
        level        <= level_next;
        output_valid <= fifo_filled | (output_valid & ~host_tready[s]);
      end
    end

    // The gate opens on a filled FIFO, and host_tready selects the load
    // inside it, so that the pin reaches registers only and no clock gate.
    logic output_load;

    assign output_load = ~output_valid | host_tready[s];

    pe_clock_gate u_gate_output (
      .clk       (clk),
      .rst_n     (rst_n),
      .enable    (fifo_filled),
      .scan_en   (scan_en),
      .gated_clk (output_clk)
    );

    // Byte enables are expanded before the register, as the host pins
    // leave no time after it.
    always_ff @(posedge output_clk) begin
      if (output_load) begin
        output_data <= head_beat.data;
        output_keep <= count_to_keep(head_beat.count);
        output_last <= head_beat.last;
        output_user <= head_beat.user;
        output_port <= head_beat.port;
      end
    end

    // Host tuser is {yellow, channel, port, function}.
    assign host_tdata[s]  = output_data;
    assign host_tkeep[s]  = output_keep;
    assign host_tlast[s]  = output_last;
    assign host_tuser[s]  = {output_user[XBAR_RX_USER_BITS-1 -: CHANNEL_BITS + 1],
                             output_port,
                             output_user[FUNCTION_BITS-1:0]};
    assign host_tvalid[s] = output_valid;

  end

endmodule
