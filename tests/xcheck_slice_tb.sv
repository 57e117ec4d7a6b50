// ----------------------------------------------------------------------
// xcheck_slice_tb.sv  Unknown control outputs of one slice after reset
// ----------------------------------------------------------------------

`timescale 1ns / 1ps

module xcheck_slice_tb;

  import pe_pkg::*;

  // The slice takes the top's pipelined reset, which lasts as long as
  // the shortest core reset at the pin (32 cycles). The watch covers the
  // memory clear (about 140 cycles) with room to spare.
  localparam int RESET_CYCLES = 32;
  localparam int WATCH_CYCLES = 400;

  // ====================================================================
  // Clock and reset
  // ====================================================================

  logic clk   = 1'b0;
  logic rst_n = 1'b0;

  always begin
    #0.354 clk = 1'b1;
    #0.355 clk = 1'b0;
  end

  // ====================================================================
  // Pins
  // ====================================================================

  // Controls are driven, data held unknown while its valid is low.
  logic [127:0] mac_tx_tdata;
  logic [15:0]  mac_tx_tkeep;
  logic         mac_tx_tlast;
  logic         mac_tx_tuser;
  logic         mac_tx_tvalid;
  logic         mac_tx_tready = 1'b1;

  logic [127:0] mac_rx_tdata  = 'x;
  logic [15:0]  mac_rx_tkeep  = 'x;
  logic         mac_rx_tlast  = 1'bx;
  logic         mac_rx_tuser  = 1'bx;
  logic         mac_rx_tvalid = 1'b0;
  logic         mac_rx_tready;

  logic [127:0] xbar_tx_tdata  = 'x;
  logic [15:0]  xbar_tx_tkeep  = 'x;
  logic         xbar_tx_tlast  = 1'bx;
  logic [20:0]  xbar_tx_tuser  = 'x;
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
  logic         cfg_req_we    = 1'bx;
  logic [11:0]  cfg_req_addr  = 'x;
  logic [31:0]  cfg_req_wdata = 'x;
  logic         cfg_rsp_valid;
  logic         cfg_rsp_err;
  logic [31:0]  cfg_rsp_rdata;
  logic         cfg_ready;

  // Scan inputs are free in functional mode.
  logic                         scan_en   = 1'b0;
  logic                         test_mode = 1'b0;
  logic [SLICE_SCAN_CHAINS-1:0] scan_in   = 'x;
  logic [SLICE_SCAN_CHAINS-1:0] scan_out;

  // ====================================================================
  // Design
  // ====================================================================

  pe_slice dut (.*);

  // ====================================================================
  // Watch
  // ====================================================================

  int unknown_at [string];
  int watched;
  int ready_at;

  task automatic watch(input string name, input logic [63:0] value, input int cycle);
    watched++;
    if ($isunknown(value) && !unknown_at.exists(name)) begin
      unknown_at[name] = cycle;
    end
  endtask

  // Control outputs, and read data that the interface specification
  // gives as 0 outside the answer to a read
  task automatic watch_outputs(input int cycle);
    watch("mac_tx_tvalid", mac_tx_tvalid, cycle);
    watch("mac_rx_tready", mac_rx_tready, cycle);
    watch("xbar_tx_stop", xbar_tx_stop, cycle);
    watch("xbar_rx_tvalid", xbar_rx_tvalid, cycle);
    watch("xbar_rx_req", xbar_rx_req, cycle);
    watch("xbar_rx_release", xbar_rx_release, cycle);
    watch("cfg_rsp_valid", cfg_rsp_valid, cycle);
    watch("cfg_rsp_err", cfg_rsp_err, cycle);
    watch("cfg_ready", cfg_ready, cycle);
    if (cfg_rsp_valid !== 1'b1) begin
      watch("cfg_rsp_rdata", cfg_rsp_rdata, cycle);
    end
  endtask

  // ====================================================================
  // Run
  // ====================================================================

  initial begin
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;

    for (int cycle = 1; cycle <= WATCH_CYCLES; cycle++) begin
      @(negedge clk);
      watch_outputs(cycle);
      if (ready_at == 0 && cfg_ready === 1'b1) begin
        ready_at = cycle;
      end
    end

    foreach (unknown_at[name]) begin
      $display("FAIL xcheck pe_slice: %s unknown %0d cycles after reset", name, unknown_at[name]);
    end
    // A watch that ends before the memories are cleared proves little.
    if (ready_at == 0) begin
      $display("FAIL xcheck pe_slice: cfg_ready not seen high in %0d cycles", WATCH_CYCLES);
    end
    if (unknown_at.num() == 0 && ready_at > 0 && watched > 0) begin
      $display("PASS xcheck pe_slice: control outputs known in all %0d cycles after a %0d-cycle reset, ready after %0d",
               WATCH_CYCLES, RESET_CYCLES, ready_at);
    end else begin
      $error("FAIL xcheck pe_slice: %0d control outputs unknown after reset", unknown_at.num());
    end
    $finish;
  end

endmodule
