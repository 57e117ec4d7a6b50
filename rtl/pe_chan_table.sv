// ----------------------------------------------------------------------
// pe_chan_table.sv  Channel table with transmit lookup priority
// ----------------------------------------------------------------------

module pe_chan_table
  import pe_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Transmit lookup
  input  logic         tx_lookup_valid,
  input  logic [6:0]   tx_lookup_channel,
  output logic [127:0] tx_entry,

  // Receive lookup
  input  logic         rx_lookup_valid,
  input  logic [6:0]   rx_lookup_channel,
  output logic         rx_lookup_ready,
  output logic         rx_entry_valid,
  output logic [127:0] rx_entry,

  // S-VID match updates
  output logic         svid_write,
  output logic [6:0]   svid_write_channel,
  output logic         svid_write_valid,
  output logic [11:0]  svid_write_vid,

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

  // Transmit lookups take the port in the cycle after their first beat.
  // A register operation comes next and waits at most one cycle, because
  // transmit lookups are four cycles apart. Receive lookups take the
  // remaining cycles.
  logic reg_issue;
  logic rx_issue;
  logic table_write;

  assign reg_req_ready   = clear_done & ~tx_lookup_valid;
  assign reg_issue       = reg_req_valid & reg_req_ready;
  assign rx_lookup_ready = clear_done & ~tx_lookup_valid & ~reg_req_valid;
  assign rx_issue        = rx_lookup_valid & rx_lookup_ready;
  assign table_write     = ~clear_done | (reg_issue & reg_req_write);

  logic         memory_enable;
  logic [6:0]   memory_address;
  logic [127:0] memory_write_data;
  logic [127:0] memory_read_data;

  always_comb begin
    memory_enable     = 1'b1;
    memory_address    = tx_lookup_channel;
    memory_write_data = '0;
    if (!clear_done) begin
      memory_address = clear_address;
    end else if (tx_lookup_valid) begin
      memory_address = tx_lookup_channel;
    end else if (reg_issue) begin
      memory_address    = reg_req_channel;
      memory_write_data = reg_req_data;
    end else if (rx_issue) begin
      memory_address = rx_lookup_channel;
    end else begin
      memory_enable = 1'b0;
    end
  end

  // Entry bits [63:0] and [127:64], always written together
  pe_sram_128x64 u_table_low (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (memory_enable),
    .write      (table_write),
    .address    (memory_address),
    .write_data (memory_write_data[63:0]),
    .read_data  (memory_read_data[63:0])
  );

  pe_sram_128x64 u_table_high (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (memory_enable),
    .write      (table_write),
    .address    (memory_address),
    .write_data (memory_write_data[127:64]),
    .read_data  (memory_read_data[127:64])
  );

  // The receive parser updates its S-VID match in the write cycle.
  assign svid_write         = table_write;
  assign svid_write_channel = clear_done ? reg_req_channel : clear_address;
  assign svid_write_valid   = clear_done & reg_req_data[0];
  assign svid_write_vid     = clear_done ? reg_req_data[12:1] : 12'd0;

  // ====================================================================
  // Memory data register
  // ====================================================================

  logic         read_done;
  logic         read_pending;
  logic         rx_read;
  logic         reg_read;
  logic         reg_write_done;
  logic [127:0] entry;
  logic         entry_clk;

  assign read_done = clear_done & (tx_lookup_valid | (reg_issue & ~reg_req_write) | rx_issue);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending   <= 1'b0;
      rx_read        <= 1'b0;
      reg_read       <= 1'b0;
      reg_write_done <= 1'b0;
    end else begin
      read_pending   <= read_done;
      rx_read        <= rx_issue;
      reg_read       <= reg_issue & ~reg_req_write;
      reg_write_done <= reg_issue & reg_req_write;
    end
  end

  // The macro output is sampled once, in the cycle after each read, and
  // every reader takes the entry from here.
  pe_clock_gate u_gate_entry (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (read_pending),
    .scan_en   (scan_en),
    .gated_clk (entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    entry <= memory_read_data;
  end

  // ====================================================================
  // Outputs
  // ====================================================================

  logic rx_entry_ready;
  logic reg_entry_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rx_entry_ready  <= 1'b0;
      reg_entry_ready <= 1'b0;
    end else begin
      rx_entry_ready  <= rx_read;
      reg_entry_ready <= reg_read;
    end
  end

  assign tx_entry       = entry;
  assign rx_entry       = entry;
  assign rx_entry_valid = rx_entry_ready;
  assign reg_rsp_valid  = reg_write_done | reg_entry_ready;
  assign reg_rsp_data   = entry;

endmodule
