// ----------------------------------------------------------------------
// xcheck_top_tb.sv  Unknown control outputs of the top after reset
// ----------------------------------------------------------------------

`timescale 1ns / 1ps

module xcheck_top_tb;

  import pe_pkg::*;

  // Shortest resets of the interface specification, and a watch that
  // covers the memory clear (about 140 cycles) with room to spare
  localparam int RESET_CYCLES      = 32;
  localparam int MGMT_RESET_CYCLES = 8;
  localparam int QUIET_CYCLES      = 8;
  localparam int WATCH_CYCLES      = 400;

  // ====================================================================
  // Clocks and resets
  // ====================================================================

  logic clk        = 1'b0;
  logic mgmt_clk   = 1'b0;
  logic rst_n      = 1'b0;
  logic mgmt_rst_n = 1'b0;

  always begin
    #0.354 clk = 1'b1;
    #0.355 clk = 1'b0;
  end

  // The management clock starts off the core clock's edges.
  initial begin
    #0.13;
    forever begin
      #2.0 mgmt_clk = 1'b1;
      #2.0 mgmt_clk = 1'b0;
    end
  end

  // ====================================================================
  // Pins
  // ====================================================================

  // Controls are driven, data held unknown while its valid is low.
  `define MAC_PINS(p) \
    logic [127:0] mac``p``_tx_tdata; \
    logic [15:0]  mac``p``_tx_tkeep; \
    logic         mac``p``_tx_tlast; \
    logic         mac``p``_tx_tuser; \
    logic         mac``p``_tx_tvalid; \
    logic         mac``p``_tx_tready = 1'b1; \
    logic [127:0] mac``p``_rx_tdata  = 'x; \
    logic [15:0]  mac``p``_rx_tkeep  = 'x; \
    logic         mac``p``_rx_tlast  = 1'bx; \
    logic         mac``p``_rx_tuser  = 1'bx; \
    logic         mac``p``_rx_tvalid = 1'b0; \
    logic         mac``p``_rx_tready;

  `define HOST_PINS(s) \
    logic [127:0] host``s``_tx_tdata  = 'x; \
    logic [15:0]  host``s``_tx_tkeep  = 'x; \
    logic         host``s``_tx_tlast  = 1'bx; \
    logic [23:0]  host``s``_tx_tuser  = 'x; \
    logic         host``s``_tx_tvalid = 1'b0; \
    logic         host``s``_tx_tready; \
    logic [127:0] host``s``_rx_tdata; \
    logic [15:0]  host``s``_rx_tkeep; \
    logic         host``s``_rx_tlast; \
    logic [20:0]  host``s``_rx_tuser; \
    logic         host``s``_rx_tvalid; \
    logic         host``s``_rx_tready = 1'b1;

  `MAC_PINS(0)
  `MAC_PINS(1)
  `MAC_PINS(2)
  `MAC_PINS(3)
  `MAC_PINS(4)
  `MAC_PINS(5)
  `MAC_PINS(6)
  `MAC_PINS(7)

  `HOST_PINS(0)
  `HOST_PINS(1)
  `HOST_PINS(2)
  `HOST_PINS(3)
  `HOST_PINS(4)
  `HOST_PINS(5)
  `HOST_PINS(6)
  `HOST_PINS(7)

  logic        reg_req   = 1'b0;
  logic        reg_we    = 1'bx;
  logic [15:0] reg_addr  = 'x;
  logic [31:0] reg_wdata = 'x;
  logic        reg_ack;
  logic        reg_err;
  logic [31:0] reg_rdata;

  // Scan inputs are free in functional mode.
  logic                   scan_en   = 1'b0;
  logic                   test_mode = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in   = 'x;
  logic [SCAN_CHAINS-1:0] scan_out;

  // ====================================================================
  // Design
  // ====================================================================

  pe_top dut (.*);

  // ====================================================================
  // Watch
  // ====================================================================

  int unknown_at [string];
  int loud_at [string];
  int watched;

  task automatic watch(input string name, input logic [63:0] value, input int cycle);
    watched++;
    if ($isunknown(value) && !unknown_at.exists(name)) begin
      unknown_at[name] = cycle;
    end
  endtask

  // During reset the outputs of section 7.1 must be 0, not only known.
  task automatic watch_quiet(input string name, input logic value, input int cycle);
    watched++;
    if (value !== 1'b0 && !loud_at.exists(name)) begin
      loud_at[name] = cycle;
    end
  endtask

  `define WATCH_PORT(p, cycle) \
    watch($sformatf("mac%0d_tx_tvalid", p), mac``p``_tx_tvalid, cycle); \
    watch($sformatf("mac%0d_rx_tready", p), mac``p``_rx_tready, cycle); \
    watch($sformatf("host%0d_tx_tready", p), host``p``_tx_tready, cycle); \
    watch($sformatf("host%0d_rx_tvalid", p), host``p``_rx_tvalid, cycle);

  `define QUIET_PORT(p, cycle) \
    watch_quiet($sformatf("mac%0d_tx_tvalid", p), mac``p``_tx_tvalid, cycle); \
    watch_quiet($sformatf("mac%0d_rx_tready", p), mac``p``_rx_tready, cycle); \
    watch_quiet($sformatf("host%0d_tx_tready", p), host``p``_tx_tready, cycle); \
    watch_quiet($sformatf("host%0d_rx_tvalid", p), host``p``_rx_tvalid, cycle);

  // Control outputs, and read data that the interface specification
  // gives as 0 outside a read's acknowledge
  task automatic watch_outputs(input int cycle);
    `WATCH_PORT(0, cycle)
    `WATCH_PORT(1, cycle)
    `WATCH_PORT(2, cycle)
    `WATCH_PORT(3, cycle)
    `WATCH_PORT(4, cycle)
    `WATCH_PORT(5, cycle)
    `WATCH_PORT(6, cycle)
    `WATCH_PORT(7, cycle)
    watch("reg_ack", reg_ack, cycle);
    watch("reg_err", reg_err, cycle);
    if (reg_ack !== 1'b1) begin
      watch("reg_rdata", reg_rdata, cycle);
    end
  endtask

  task automatic watch_reset(input int cycle);
    `QUIET_PORT(0, cycle)
    `QUIET_PORT(1, cycle)
    `QUIET_PORT(2, cycle)
    `QUIET_PORT(3, cycle)
    `QUIET_PORT(4, cycle)
    `QUIET_PORT(5, cycle)
    `QUIET_PORT(6, cycle)
    `QUIET_PORT(7, cycle)
  endtask

  function automatic logic all_ready();
    return &{mac0_rx_tready, mac1_rx_tready, mac2_rx_tready, mac3_rx_tready,
             mac4_rx_tready, mac5_rx_tready, mac6_rx_tready, mac7_rx_tready} === 1'b1;
  endfunction

  // ====================================================================
  // Run
  // ====================================================================

  initial begin
    repeat (MGMT_RESET_CYCLES) @(posedge mgmt_clk);
    @(negedge mgmt_clk);
    mgmt_rst_n = 1'b1;
  end

  int ready_at;

  initial begin
    for (int cycle = 1; cycle <= RESET_CYCLES; cycle++) begin
      @(negedge clk);
      if (cycle > QUIET_CYCLES) begin
        watch_reset(cycle);
      end
    end
    rst_n = 1'b1;
    wait (mgmt_rst_n === 1'b1);

    for (int cycle = 1; cycle <= WATCH_CYCLES; cycle++) begin
      @(negedge clk);
      watch_outputs(cycle);
      if (ready_at == 0 && all_ready()) begin
        ready_at = cycle;
      end
    end

    foreach (loud_at[name]) begin
      $display("FAIL xcheck pe_top: %s not 0 in reset cycle %0d", name, loud_at[name]);
    end
    foreach (unknown_at[name]) begin
      $display("FAIL xcheck pe_top: %s unknown %0d cycles after reset", name, unknown_at[name]);
    end

    // A watch that ends before the memories are cleared proves little.
    if (ready_at == 0) begin
      $display("FAIL xcheck pe_top: mac_rx_tready not seen high on every port in %0d cycles", WATCH_CYCLES);
    end
    if (unknown_at.num() == 0 && loud_at.num() == 0 && ready_at > 0 && watched > 0) begin
      $display("PASS xcheck pe_top: ports quiet from reset cycle %0d, control outputs known in all %0d cycles after %0d- and %0d-cycle resets, ready after %0d",
               QUIET_CYCLES + 1, WATCH_CYCLES, RESET_CYCLES, MGMT_RESET_CYCLES, ready_at);
    end else begin
      $error("FAIL xcheck pe_top: %0d outputs unknown after reset, %0d not quiet in reset",
             unknown_at.num(), loud_at.num());
    end
    $finish;
  end

endmodule
