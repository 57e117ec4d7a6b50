// ----------------------------------------------------------------------
// pe_cfg_bus.sv  Pipelined configuration bus to the slices
// ----------------------------------------------------------------------

module pe_cfg_bus
  import pe_pkg::*;
(
  input  logic                                  clk,
  input  logic [PORTS:0]                        rst_n,
  input  logic                                  scan_en,

  // Bridge side
  input  logic                                  request_valid,
  input  logic                                  request_we,
  input  logic [REG_ADDR_BITS-2:0]              request_address,
  input  logic [31:0]                           request_wdata,
  output logic                                  response_valid,
  output logic                                  response_err,
  output logic [31:0]                           response_rdata,
  output logic                                  core_ready,

  // Slice side
  output logic [PORTS-1:0]                      cfg_req_valid,
  output logic [PORTS-1:0]                      cfg_req_we,
  output logic [PORTS-1:0][SLICE_ADDR_BITS-1:0] cfg_req_addr,
  output logic [PORTS-1:0][31:0]                cfg_req_wdata,
  input  logic [PORTS-1:0]                      cfg_rsp_valid,
  input  logic [PORTS-1:0]                      cfg_rsp_err,
  input  logic [PORTS-1:0][31:0]                cfg_rsp_rdata,
  input  logic [PORTS-1:0]                      cfg_ready
);

  // ----------------------------------------------------------------------
  // Hops along the slice row
  // ----------------------------------------------------------------------

  // Hop k serves slice k, so no hop drives a wire longer than one slice
  // pitch. Each hop and the bridge side have a reset copy of their own.
  localparam int HOPS = PORTS;

  typedef struct packed {
    logic                       we;
    logic [SLICE_ADDR_BITS-1:0] address;
    logic [31:0]                wdata;
  } request_t;

  typedef struct packed {
    logic        valid;
    logic        err;
    logic [31:0] rdata;
    logic        ready;
  } response_t;

  logic [PORTS-1:0] request_select  [HOPS];
  logic             request_any_hop [HOPS];
  request_t         request_hop     [HOPS];
  response_t        response_hop    [HOPS+1];
  logic [PORTS-1:0] select_in;

  always_comb begin
    select_in = '0;
    select_in[request_address[REG_ADDR_BITS-2 -: $clog2(PORTS)]] = request_valid;
  end

  // The far end of the response chain
  assign response_hop[HOPS] = '{valid: 1'b0, err: 1'b0, rdata: '0, ready: 1'b1};

  for (genvar k = 0; k < HOPS; k++) begin : g_hop

    // Request hop. Each hop also keeps the OR of its selects, which opens
    // the next hop's gate without an OR after the long wire.
    logic [PORTS-1:0] select_next;
    logic             any_next;
    logic             request_any;
    request_t         request_next;
    request_t         request_stored;
    logic             request_clk;

    if (k == 0) begin : g_root
      assign select_next  = select_in;
      assign any_next     = request_valid;
      assign request_next = '{we: request_we, address: request_address[SLICE_ADDR_BITS-1:0], wdata: request_wdata};
    end else begin : g_chain
      assign select_next  = request_select[k-1];
      assign any_next     = request_any_hop[k-1];
      assign request_next = request_hop[k-1];
    end

    always_ff @(posedge clk) begin
      if (!rst_n[k]) begin
        request_select[k] <= '0;
        request_any       <= 1'b0;
      end else begin
        request_select[k] <= select_next;
        request_any       <= any_next;
      end
    end

    assign request_any_hop[k] = request_any;

    pe_clock_gate u_gate_request (
      .clk       (clk),
      .rst_n     (rst_n[k]),
      .enable    (any_next),
      .scan_en   (scan_en),
      .gated_clk (request_clk)
    );

    always_ff @(posedge request_clk) begin
      request_stored <= request_next;
    end

    assign request_hop[k] = request_stored;

    assign cfg_req_valid[k] = request_select[k][k];
    assign cfg_req_we[k]    = request_hop[k].we;
    assign cfg_req_addr[k]  = request_hop[k].address;
    assign cfg_req_wdata[k] = request_hop[k].wdata;

    // Response hop, merged with the slices that this hop serves
    response_t   response_next;
    logic        response_valid_stored;
    logic        response_err_stored;
    logic        response_ready_stored;
    logic [31:0] response_rdata_stored;
    logic        response_clk;

    // Read data of a hop is zero between answers, as its register loads
    // once more after each answer. The next hop then needs no mask after
    // the long wire.
    always_comb begin
      response_next       = response_hop[k+1];
      response_next.valid = response_next.valid | cfg_rsp_valid[k];
      response_next.err   = response_next.err   | (cfg_rsp_valid[k] & cfg_rsp_err[k]);
      response_next.rdata = response_next.rdata | (cfg_rsp_valid[k] ? cfg_rsp_rdata[k] : 32'd0);
      response_next.ready = response_next.ready & cfg_ready[k];
    end

    always_ff @(posedge clk) begin
      if (!rst_n[k]) begin
        response_valid_stored <= 1'b0;
        response_err_stored   <= 1'b0;
        response_ready_stored <= 1'b0;
      end else begin
        response_valid_stored <= response_next.valid;
        response_err_stored   <= response_next.err;
        response_ready_stored <= response_next.ready;
      end
    end

    pe_clock_gate u_gate_response (
      .clk       (clk),
      .rst_n     (rst_n[k]),
      .enable    (response_next.valid | response_valid_stored),
      .scan_en   (scan_en),
      .gated_clk (response_clk)
    );

    always_ff @(posedge response_clk) begin
      response_rdata_stored <= response_next.rdata;
    end

    assign response_hop[k] = '{valid: response_valid_stored,
                               err:   response_err_stored,
                               rdata: response_rdata_stored,
                               ready: response_ready_stored};

  end

  // ----------------------------------------------------------------------
  // Bridge side
  // ----------------------------------------------------------------------

  // Core ready is registered once more beside the bridge.
  always_ff @(posedge clk) begin
    if (!rst_n[HOPS]) begin
      core_ready <= 1'b0;
    end else begin
      core_ready <= response_hop[0].ready;
    end
  end

  assign response_valid = response_hop[0].valid;
  assign response_err   = response_hop[0].err;
  assign response_rdata = response_hop[0].valid ? response_hop[0].rdata : 32'd0;

endmodule
