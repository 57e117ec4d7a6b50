// ----------------------------------------------------------------------
// pe_policer.sv  Two-rate three-color marker with bypass
// ----------------------------------------------------------------------

module pe_policer
  import pe_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Frame requests and results
  input  logic        frame_valid,
  input  logic [6:0]  frame_channel,
  input  logic [13:0] frame_length,
  input  logic [11:0] frame_cir,
  input  logic [11:0] frame_pir,
  input  logic [7:0]  frame_cbs,
  input  logic [7:0]  frame_pbs,
  output logic        result_valid,
  output logic [1:0]  result_color,

  // Register operations
  input  logic        reg_req_valid,
  input  logic        reg_req_write,
  input  logic [6:0]  reg_req_channel,
  input  logic [63:0] reg_req_data,
  output logic        reg_req_ready,
  output logic        reg_rsp_valid,
  output logic [63:0] reg_rsp_data,

  output logic        clear_done
);

  localparam logic [1:0] GREEN  = 2'd0;
  localparam logic [1:0] YELLOW = 2'd1;
  localparam logic [1:0] RED    = 2'd2;

  // Entry fields
  function automatic logic [19:0] committed_of(input logic [63:0] entry);
    return entry[19:0];
  endfunction

  function automatic logic [19:0] peak_of(input logic [63:0] entry);
    return entry[39:20];
  endfunction

  function automatic logic [23:0] stamp_of(input logic [63:0] entry);
    return entry[63:40];
  endfunction

  // ====================================================================
  // Cycle counter and memory clear
  // ====================================================================

  logic [23:0] now;
  logic [6:0]  clear_address;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      now <= '0;
    end else begin
      now <= now + 24'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_done    <= 1'b0;
      clear_address <= '0;
    end else if (!clear_done) begin
      clear_address <= clear_address + 7'd1;
      if (clear_address == 7'd127) begin
        clear_done <= 1'b1;
      end
    end
  end

  // ====================================================================
  // Declarations shared by the pipeline and the port
  // ====================================================================

  // Write buffer
  logic        wbuf_valid;
  logic        wbuf_fresh;
  logic [6:0]  wbuf_channel;
  logic [63:0] wbuf_state;
  logic        result_capture;
  logic        result_load;
  logic [6:0]  third_channel;

  // Register and sweep operation beside the frame pipeline
  logic        side_valid;
  logic        side_sweep;
  logic [2:0]  side_age;
  logic [6:0]  side_channel;
  logic [63:0] side_state;

  // Refresh sweep
  logic        sweep_pending;
  logic [6:0]  sweep_channel;

  // Port users
  logic        drain;
  logic        port_idle;
  logic        write_issue;
  logic        side_issue;
  logic        sweep_issue;
  logic        sweep_write;
  logic        sweep_refresh;
  logic        sweep_wait;
  logic [23:0] sweep_elapsed;
  logic        side_final;
  logic        write_done;

  logic [63:0] read_data;

  // ====================================================================
  // Port arbitration
  // ====================================================================

  // Frame reads always win. The write buffer drains in the next free
  // cycle, so it is empty again before the next frame result arrives.
  // A due sweep visit goes ahead of register requests, which cannot then
  // hold it off.
  assign drain         = clear_done & wbuf_valid & ~frame_valid;
  assign port_idle     = clear_done & ~frame_valid & ~wbuf_valid & ~side_valid;
  assign reg_req_ready = port_idle & ~sweep_pending;
  assign write_issue   = reg_req_valid & reg_req_ready & reg_req_write;
  assign sweep_issue   = sweep_pending & port_idle;
  assign side_issue    = (reg_req_valid & reg_req_ready & ~reg_req_write) | sweep_issue;

  // A stale entry found by the sweep is rewritten in the first cycle
  // from age 5 on with neither a frame read nor a full write buffer. The
  // operation waits there rather than starting over, because a restart
  // can fall on the same phase of periodic lookups every time.
  assign side_final    = side_valid & (side_age == 3'd5);
  assign sweep_write   = side_final & side_sweep & sweep_refresh & ~frame_valid & ~wbuf_valid;
  assign sweep_wait    = side_final & side_sweep & sweep_refresh & ~sweep_write;

  logic        memory_enable;
  logic        memory_write;
  logic [6:0]  memory_address;
  logic [63:0] memory_write_data;

  always_comb begin
    memory_enable  = 1'b1;
    memory_write   = 1'b0;
    memory_address = frame_channel;
    if (!clear_done) begin
      memory_write   = 1'b1;
      memory_address = clear_address;
    end else if (frame_valid) begin
      memory_address = frame_channel;
    end else if (drain) begin
      memory_write   = 1'b1;
      memory_address = wbuf_channel;
    end else if (write_issue) begin
      memory_write   = 1'b1;
      memory_address = reg_req_channel;
    end else if (side_issue) begin
      memory_address = sweep_issue ? sweep_channel : reg_req_channel;
    end else begin
      memory_enable  = sweep_write;
      memory_write   = sweep_write;
      memory_address = side_channel;
    end
  end

  // The sweep write reaches only the enables. Write data is selected by
  // registers alone. A drain needs the buffer,
  // a register write finds no buffer and no side operation, and a sweep
  // write happens only with a side operation and no buffer.
  always_comb begin
    if (wbuf_valid) begin
      memory_write_data = wbuf_state;
    end else if (side_valid) begin
      memory_write_data = {now, 40'd0};
    end else if (clear_done) begin
      memory_write_data = reg_req_data;
    end else begin
      memory_write_data = '0;
    end
  end

  pe_sram_128x64 u_state (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (memory_enable),
    .write      (memory_write),
    .address    (memory_address),
    .write_data (memory_write_data),
    .read_data  (read_data)
  );

  // A register write goes straight to memory and cancels the pending
  // write-back of every older operation on its channel.
  function automatic logic killed_by_write(input logic [6:0] channel);
    return write_issue & (channel == reg_req_channel);
  endfunction

  // ====================================================================
  // Issue stage
  // ====================================================================

  logic        issue_valid;
  logic [6:0]  issue_channel;
  logic [13:0] issue_length;
  logic        issue_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
    end else begin
      issue_valid <= frame_valid & clear_done;
    end
  end

  pe_clock_gate u_gate_issue (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (frame_valid),
    .scan_en   (scan_en),
    .gated_clk (issue_clk)
  );

  always_ff @(posedge issue_clk) begin
    issue_channel <= frame_channel;
    issue_length  <= frame_length;
  end

  // ====================================================================
  // Memory data stage
  // ====================================================================

  // The write buffer holds any result not yet in memory. A result that
  // lands in this same edge is taken from the buffer in the next cycle.
  // A result cancelled in its last stage is kept here without valid,
  // for the stage 1 bypass alone.
  logic [63:0] bypass_state;
  logic        bypass_hit;

  logic        data_valid;
  logic        data_kill;
  logic        data_hit;
  logic [6:0]  data_channel;
  logic [13:0] data_length;
  logic [63:0] data_state;
  logic        data_clk;

  logic        side_read;

  // A frame and a side operation never read in the same cycle.
  assign bypass_hit   = wbuf_valid & (wbuf_channel == (issue_valid ? issue_channel : side_channel));
  assign bypass_state = bypass_hit ? wbuf_state : read_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_valid <= 1'b0;
      data_kill  <= 1'b0;
      data_hit   <= 1'b0;
    end else begin
      data_valid <= issue_valid;
      data_kill  <= killed_by_write(issue_channel);
      data_hit   <= result_capture & (third_channel == issue_channel);
    end
  end

  pe_clock_gate u_gate_data (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (issue_valid),
    .scan_en   (scan_en),
    .gated_clk (data_clk)
  );

  always_ff @(posedge data_clk) begin
    data_channel <= issue_channel;
    data_length  <= issue_length;
    data_state   <= bypass_state;
  end

  // ====================================================================
  // Stage 1: elapsed time, rates, bucket sizes
  // ====================================================================

  // A result that reached the write buffer in the last edge is newer
  // than the memory data of this frame. This is the bypass between two
  // frames four cycles apart on one channel, and its select is compared
  // a cycle ahead.
  logic [63:0] current_state;
  logic [23:0] elapsed_full;
  logic        first_police;

  assign current_state = data_hit ? wbuf_state : data_state;
  assign elapsed_full  = now - stamp_of(current_state);
  assign first_police  = frame_pbs != 8'd0;

  logic        first_valid;
  logic        first_kill;
  logic [6:0]  first_channel;
  logic        first_enabled;
  logic [23:0] first_elapsed;
  logic [19:0] first_elapsed_peak;
  logic [11:0] first_rate_committed;
  logic [11:0] first_rate_peak;
  logic [7:0]  first_cbs;
  logic [7:0]  first_pbs;
  logic [17:0] first_need;
  logic [19:0] first_committed;
  logic [19:0] first_peak;
  logic [23:0] first_now;
  logic        first_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_valid <= 1'b0;
      first_kill  <= 1'b0;
    end else begin
      first_valid <= data_valid;
      first_kill  <= data_kill | killed_by_write(data_channel);
    end
  end

  pe_clock_gate u_gate_first (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (data_valid),
    .scan_en   (scan_en),
    .gated_clk (first_clk)
  );

  // A rate of zero counts as one. Elapsed time has a copy for each
  // bucket to halve the load on the multipliers.
  always_ff @(posedge first_clk) begin
    first_channel        <= data_channel;
    first_enabled        <= first_police;
    first_elapsed        <= elapsed_full;
    first_elapsed_peak   <= elapsed_full[19:0];
    first_rate_committed <= (frame_cir == 12'd0) ? 12'd1 : frame_cir;
    first_rate_peak      <= (frame_pir == 12'd0) ? 12'd1 : frame_pir;
    first_cbs            <= frame_cbs;
    first_pbs            <= frame_pbs;
    first_need           <= {data_length, 4'd0};
    first_committed      <= committed_of(current_state);
    first_peak           <= peak_of(current_state);
    first_now            <= now;
  end

  // ====================================================================
  // Stage 2: refill products and precomputed sums
  // ====================================================================

  // Each refill is kept as two products of six rate bits, which the
  // next stage adds inside its compares. One full product does not fit
  // in a stage at the slow corner.
  typedef struct packed {
    logic [25:0] product_low;
    logic [25:0] product_high;
    logic [19:0] bucket;
    logic [20:0] deficit;
    logic [20:0] deficit_less;
    logic [20:0] deficit_need;
    logic [21:0] over_less;
    logic [20:0] slack;
    logic [20:0] bucket_need;
    logic        need_over;
  } refill_t;

  function automatic refill_t refill_terms(
    input logic [19:0] elapsed,
    input logic [11:0] rate,
    input logic [19:0] deficit,
    input logic [7:0]  size,
    input logic [17:0] need
  );
    refill_t     terms;
    logic [19:0] bucket;
    bucket             = {size, 12'd0};
    terms.product_low  = 26'(elapsed) * 26'(rate[5:0]);
    terms.product_high = 26'(elapsed) * 26'(rate[11:6]);
    terms.bucket       = bucket;
    terms.deficit      = 21'(deficit);
    terms.deficit_less = 21'(deficit) - 21'd1;
    terms.deficit_need = 21'(deficit) + 21'(need);
    terms.over_less    = 22'(deficit) + 22'(need) - 22'(bucket) - 22'd1;
    terms.slack        = 21'(deficit) - 21'(bucket);
    terms.bucket_need  = 21'(bucket) + 21'(need);
    terms.need_over    = 20'(need) > bucket;
    return terms;
  endfunction

  logic        second_valid;
  logic        second_kill;
  logic [6:0]  second_channel;
  logic        second_enabled;
  logic        second_saturate;
  logic        second_need_zero;
  logic [17:0] second_need;
  logic [23:0] second_now;
  refill_t     second_committed;
  refill_t     second_peak;
  logic        second_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      second_valid <= 1'b0;
      second_kill  <= 1'b0;
    end else begin
      second_valid <= first_valid;
      second_kill  <= first_kill | killed_by_write(first_channel);
    end
  end

  pe_clock_gate u_gate_second (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (first_valid),
    .scan_en   (scan_en),
    .gated_clk (second_clk)
  );

  // Elapsed time is clamped at 2^20: any refill over that empties a
  // deficit, which is below 2^20.
  always_ff @(posedge second_clk) begin
    second_channel   <= first_channel;
    second_enabled   <= first_enabled;
    second_saturate  <= |first_elapsed[23:20];
    second_need_zero <= first_need == 18'd0;
    second_need      <= first_need;
    second_now       <= first_now;
    second_committed <= refill_terms(first_elapsed[19:0], first_rate_committed, first_committed,
                                     first_cbs, first_need);
    second_peak      <= refill_terms(first_elapsed_peak, first_rate_peak, first_peak,
                                     first_pbs, first_need);
  end

  // ====================================================================
  // Stage 3: color
  // ====================================================================

  // With refill P, deficit D, bucket B and need N, the frame exceeds a
  // bucket when N > 0 and either N > B or D + N - B > P. The refilled
  // deficit is 0 when P >= D and B when P <= D - B.
  typedef struct packed {
    logic        empty;
    logic        capped;
    logic        exceed;
    logic [19:0] refill;
    logic [19:0] deficit;
    logic [19:0] deficit_need;
  } check_t;

  function automatic check_t bucket_check(
    input refill_t terms,
    input logic    need_zero,
    input logic    saturate
  );
    check_t      result;
    logic [33:0] refill;
    logic [33:0] empty_test;
    logic [33:0] capped_test;
    logic [33:0] exceed_test;
    refill              = 34'(terms.product_low) + (34'(terms.product_high) << 6);
    empty_test          = {{13{terms.deficit_less[20]}}, terms.deficit_less} - 34'(terms.product_low) -
                          (34'(terms.product_high) << 6);
    capped_test         = {{13{terms.slack[20]}}, terms.slack} - 34'(terms.product_low) -
                          (34'(terms.product_high) << 6);
    exceed_test         = {{12{terms.over_less[21]}}, terms.over_less} - 34'(terms.product_low) -
                          (34'(terms.product_high) << 6);
    result.empty        = saturate | empty_test[33];
    result.capped       = ~result.empty & ~capped_test[33];
    result.exceed       = ~need_zero & (terms.need_over | (~saturate & ~exceed_test[33]));
    result.refill       = refill[19:0];
    result.deficit      = terms.deficit[19:0];
    result.deficit_need = terms.deficit_need[19:0];
    return result;
  endfunction

  check_t committed_check;
  check_t peak_check;
  logic   color_red;
  logic   color_yellow;

  assign committed_check = bucket_check(second_committed, second_need_zero, second_saturate);
  assign peak_check      = bucket_check(second_peak, second_need_zero, second_saturate);
  assign color_red       = second_enabled & peak_check.exceed;
  assign color_yellow    = second_enabled & ~peak_check.exceed & committed_check.exceed;
  assign result_valid    = second_valid;
  assign result_color    = color_red ? RED : color_yellow ? YELLOW : GREEN;

  logic        third_valid;
  logic        third_kill;
  logic        third_enabled;
  logic        third_red;
  logic        third_yellow;
  logic [17:0] third_need;
  logic [23:0] third_now;
  check_t      third_committed;
  check_t      third_peak;
  logic [19:0] third_bucket_committed;
  logic [19:0] third_bucket_peak;
  logic [19:0] third_bucket_need_committed;
  logic [19:0] third_bucket_need_peak;
  logic        third_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      third_valid <= 1'b0;
      third_kill  <= 1'b0;
    end else begin
      third_valid <= second_valid;
      third_kill  <= second_kill | killed_by_write(second_channel);
    end
  end

  pe_clock_gate u_gate_third (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (second_valid),
    .scan_en   (scan_en),
    .gated_clk (third_clk)
  );

  always_ff @(posedge third_clk) begin
    third_channel               <= second_channel;
    third_enabled               <= second_enabled;
    third_red                   <= color_red;
    third_yellow                <= color_yellow;
    third_need                  <= second_need;
    third_now                   <= second_now;
    third_committed             <= committed_check;
    third_peak                  <= peak_check;
    third_bucket_committed      <= second_committed.bucket;
    third_bucket_peak           <= second_peak.bucket;
    third_bucket_need_committed <= second_committed.bucket_need[19:0];
    third_bucket_need_peak      <= second_peak.bucket_need[19:0];
  end

  // ====================================================================
  // Stage 4: new state
  // ====================================================================

  // A green frame adds its need to both deficits, a yellow one to the
  // peak deficit alone. An admitted deficit stays below its bucket size,
  // and the refill is below the deficit where it is subtracted, so 20
  // bits suffice.
  logic [19:0] new_committed;
  logic [19:0] new_peak;
  logic [63:0] new_state;
  logic [19:0] committed_drained;
  logic [19:0] committed_drained_need;
  logic [19:0] peak_drained;
  logic [19:0] peak_drained_need;

  assign committed_drained      = third_committed.deficit - third_committed.refill;
  assign committed_drained_need = third_committed.deficit_need - third_committed.refill;
  assign peak_drained           = third_peak.deficit - third_peak.refill;
  assign peak_drained_need      = third_peak.deficit_need - third_peak.refill;

  always_comb begin
    if (third_red | third_yellow) begin
      new_committed = third_committed.empty  ? 20'd0 :
                      third_committed.capped ? third_bucket_committed :
                                               committed_drained;
    end else begin
      new_committed = third_committed.empty  ? 20'(third_need) :
                      third_committed.capped ? third_bucket_need_committed :
                                               committed_drained_need;
    end
    if (third_red) begin
      new_peak = third_peak.empty  ? 20'd0 :
                 third_peak.capped ? third_bucket_peak :
                                     peak_drained;
    end else begin
      new_peak = third_peak.empty  ? 20'(third_need) :
                 third_peak.capped ? third_bucket_need_peak :
                                     peak_drained_need;
    end
  end

  assign new_state = {third_now, new_peak, new_committed};

  // ====================================================================
  // Write buffer
  // ====================================================================

  logic wbuf_kill;
  logic wbuf_clk;

  // A write in this cycle cancels only the write-back. The frame in the
  // issue stage read the memory before the write, so it must still be
  // coloured on this result.
  assign result_capture = third_valid & third_enabled & ~third_kill;
  assign result_load    = result_capture & ~killed_by_write(third_channel);
  assign wbuf_kill      = wbuf_valid & killed_by_write(wbuf_channel);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wbuf_valid <= 1'b0;
      wbuf_fresh <= 1'b0;
    end else begin
      wbuf_valid <= result_load | (wbuf_valid & ~drain & ~wbuf_kill);
      wbuf_fresh <= result_load;
    end
  end

  pe_clock_gate u_gate_wbuf (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (result_capture),
    .scan_en   (scan_en),
    .gated_clk (wbuf_clk)
  );

  always_ff @(posedge wbuf_clk) begin
    wbuf_channel <= third_channel;
    wbuf_state   <= new_state;
  end

  // ====================================================================
  // Register reads and the refresh sweep
  // ====================================================================

  // One side operation is in flight at a time. Its entry is read at
  // issue and then follows every result that an older frame writes to
  // the buffer, up to age 5, when all older frames have finished. A
  // sweep that waits at age 5 goes on following the results of younger
  // frames, and a frame result that reaches memory after the sweep write
  // was computed from a state at least as new, so it may overwrite it.
  logic side_snoop;
  logic side_load;
  logic side_clk;

  assign side_read  = side_valid & (side_age == 3'd0);
  assign side_snoop = side_valid & wbuf_fresh & wbuf_valid & (wbuf_channel == side_channel);
  assign side_load  = side_read | side_snoop;

  // Stale test of the sweep
  // The test is registered to keep the subtraction off the port controls.
  // It is taken a cycle ahead on now + 1, and a result snooped in that
  // cycle always carries a recent stamp, so it clears the test.
  assign sweep_elapsed = now + 24'd1 - stamp_of(side_state);

  always_ff @(posedge clk) begin
    sweep_refresh <= ~side_snoop & |sweep_elapsed[23:20];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      side_valid <= 1'b0;
      side_sweep <= 1'b0;
      side_age   <= '0;
    end else if (side_issue) begin
      side_valid <= 1'b1;
      side_sweep <= sweep_issue;
      side_age   <= '0;
    end else if (side_final) begin
      side_valid <= sweep_wait;
    end else if (side_valid) begin
      side_age <= side_age + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (side_issue) begin
      side_channel <= sweep_issue ? sweep_channel : reg_req_channel;
    end
  end

  pe_clock_gate u_gate_side (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (side_load),
    .scan_en   (scan_en),
    .gated_clk (side_clk)
  );

  always_ff @(posedge side_clk) begin
    side_state <= side_read ? bypass_state : wbuf_state;
  end

  // Register responses
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_done <= 1'b0;
    end else begin
      write_done <= write_issue;
    end
  end

  assign reg_rsp_valid = write_done | (side_final & ~side_sweep);
  assign reg_rsp_data  = side_state;

  // Sweep: one channel every 16,384 cycles. The channel advances once
  // the visit has refreshed the entry or found it fresh.
  logic sweep_tick;
  logic sweep_advance;

  assign sweep_tick    = now[13:0] == 14'h3fff;
  assign sweep_advance = side_final & side_sweep & ~sweep_wait;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_pending <= 1'b0;
      sweep_channel <= '0;
    end else begin
      if (sweep_issue) begin
        sweep_pending <= 1'b0;
      end else if (sweep_tick) begin
        sweep_pending <= 1'b1;
      end
      if (sweep_advance) begin
        sweep_channel <= (sweep_channel == 7'(CHANNELS - 1)) ? 7'd0 : sweep_channel + 7'd1;
      end
    end
  end

endmodule
