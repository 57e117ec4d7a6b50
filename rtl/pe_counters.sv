// ----------------------------------------------------------------------
// pe_counters.sv  Frame, byte and drop counters with bypass
// ----------------------------------------------------------------------

module pe_counters
  import pe_pkg::*;
#(
  // Bytes added to every counted frame (the S-tag on transmit)
  parameter int EXTRA_BYTES = 0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Frame updates
  input  logic         count_valid,
  input  logic [6:0]   count_channel,
  input  logic         count_frame,
  input  logic [13:0]  count_bytes,
  input  logic         count_drop,

  // Register operations
  input  logic         reg_req_valid,
  input  logic         reg_req_write,
  input  logic [6:0]   reg_req_channel,
  input  logic [127:0] reg_req_data,
  output logic         reg_req_ready,
  output logic         reg_rsp_valid,
  output logic [127:0] reg_rsp_data,

  output logic         clear_done
);

  // ====================================================================
  // Memory clear
  // ====================================================================

  logic [6:0] clear_address;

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
  // Port arbitration
  // ====================================================================

  logic         wbuf_valid;
  logic         wbuf_fresh;
  logic [6:0]   wbuf_channel;
  logic [127:0] wbuf_entry;

  logic         read_valid;
  logic [1:0]   read_age;
  logic [6:0]   read_channel;
  logic [127:0] read_entry;

  logic         drain;
  logic         write_issue;
  logic         read_issue;
  logic         write_done;

  // Updates always win. The write buffer drains in the next free cycle.
  assign drain         = clear_done & wbuf_valid & ~count_valid;
  assign reg_req_ready = clear_done & ~count_valid & ~wbuf_valid & ~read_valid;
  assign write_issue   = reg_req_valid & reg_req_ready & reg_req_write;
  assign read_issue    = reg_req_valid & reg_req_ready & ~reg_req_write;

  logic         memory_enable;
  logic         memory_write;
  logic [6:0]   memory_address;
  logic [127:0] memory_write_data;
  logic [127:0] memory_read_data;

  always_comb begin
    memory_enable     = 1'b1;
    memory_write      = 1'b0;
    memory_address    = count_channel;
    memory_write_data = '0;
    if (!clear_done) begin
      memory_write   = 1'b1;
      memory_address = clear_address;
    end else if (count_valid) begin
      memory_address = count_channel;
    end else if (drain) begin
      memory_write      = 1'b1;
      memory_address    = wbuf_channel;
      memory_write_data = wbuf_entry;
    end else if (write_issue) begin
      memory_write      = 1'b1;
      memory_address    = reg_req_channel;
      memory_write_data = reg_req_data;
    end else if (read_issue) begin
      memory_address = reg_req_channel;
    end else begin
      memory_enable = 1'b0;
    end
  end

  // Entry bits [63:0] and [127:64]
  pe_sram_128x64 u_counters_low (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (memory_enable),
    .write      (memory_write),
    .address    (memory_address),
    .write_data (memory_write_data[63:0]),
    .read_data  (memory_read_data[63:0])
  );

  pe_sram_128x64 u_counters_high (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (memory_enable),
    .write      (memory_write),
    .address    (memory_address),
    .write_data (memory_write_data[127:64]),
    .read_data  (memory_read_data[127:64])
  );

  function automatic logic killed_by_write(input logic [6:0] channel);
    return write_issue & (channel == reg_req_channel);
  endfunction

  // ====================================================================
  // Update pipeline
  // ====================================================================

  logic         issue_valid;
  logic [6:0]   issue_channel;
  logic         issue_frame;
  logic [13:0]  issue_bytes;
  logic         issue_drop;
  logic         issue_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
    end else begin
      issue_valid <= count_valid & clear_done;
    end
  end

  pe_clock_gate u_gate_issue (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (count_valid),
    .scan_en   (scan_en),
    .gated_clk (issue_clk)
  );

  always_ff @(posedge issue_clk) begin
    issue_channel <= count_channel;
    issue_frame   <= count_frame;
    issue_bytes   <= count_bytes;
    issue_drop    <= count_drop;
  end

  // Memory data with the write buffer bypass
  logic         bypass_hit;
  logic [127:0] bypass_entry;

  assign bypass_hit   = wbuf_valid & (wbuf_channel == (issue_valid ? issue_channel : read_channel));
  assign bypass_entry = bypass_hit ? wbuf_entry : memory_read_data;

  logic         data_valid;
  logic         data_kill;
  logic [6:0]   data_channel;
  logic         data_frame;
  logic [13:0]  data_bytes;
  logic         data_drop;
  logic [127:0] data_entry;
  logic         data_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_valid <= 1'b0;
      data_kill  <= 1'b0;
    end else begin
      data_valid <= issue_valid;
      data_kill  <= killed_by_write(issue_channel);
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
    data_frame   <= issue_frame;
    data_bytes   <= issue_bytes;
    data_drop    <= issue_drop;
    data_entry   <= bypass_entry;
  end

  // Sum: bytes [47:0], frames [87:48], drops [127:88]
  logic [47:0]  sum_bytes;
  logic [39:0]  sum_frames;
  logic [39:0]  sum_drops;
  logic [47:0]  added_bytes;

  assign added_bytes = data_frame ? 48'(data_bytes) + 48'(EXTRA_BYTES) : 48'd0;
  assign sum_bytes   = data_entry[47:0] + added_bytes;
  assign sum_frames  = data_entry[87:48] + 40'(data_frame);
  assign sum_drops   = data_entry[127:88] + 40'(data_drop);

  // ====================================================================
  // Write buffer
  // ====================================================================

  logic result_load;
  logic wbuf_kill;
  logic wbuf_clk;

  assign result_load = data_valid & ~data_kill & ~killed_by_write(data_channel);
  assign wbuf_kill   = wbuf_valid & killed_by_write(wbuf_channel);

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
    .enable    (result_load),
    .scan_en   (scan_en),
    .gated_clk (wbuf_clk)
  );

  always_ff @(posedge wbuf_clk) begin
    wbuf_channel <= data_channel;
    wbuf_entry   <= {sum_drops, sum_frames, sum_bytes};
  end

  // ====================================================================
  // Register operations
  // ====================================================================

  // A read takes the entry at issue and follows older updates through
  // the write buffer for two cycles. A write goes straight to memory and
  // cancels the pending write-back of older updates on its channel.
  logic read_first;
  logic read_snoop;
  logic read_final;
  logic read_clk;

  assign read_first = read_valid & (read_age == 2'd0);
  assign read_snoop = read_valid & wbuf_fresh & wbuf_valid & (wbuf_channel == read_channel);
  assign read_final = read_valid & (read_age == 2'd2);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_age   <= '0;
    end else if (read_issue) begin
      read_valid <= 1'b1;
      read_age   <= '0;
    end else if (read_final) begin
      read_valid <= 1'b0;
    end else if (read_valid) begin
      read_age <= read_age + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (read_issue) begin
      read_channel <= reg_req_channel;
    end
  end

  pe_clock_gate u_gate_read (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (read_first | read_snoop),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_entry <= read_first ? bypass_entry : wbuf_entry;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_done <= 1'b0;
    end else begin
      write_done <= write_issue;
    end
  end

  assign reg_rsp_valid = write_done | read_final;
  assign reg_rsp_data  = read_entry;

endmodule
