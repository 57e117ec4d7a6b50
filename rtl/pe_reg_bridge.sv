// ----------------------------------------------------------------------
// pe_reg_bridge.sv  Register port to the core configuration bus
// ----------------------------------------------------------------------

module pe_reg_bridge
  import pe_pkg::*;
(
  input  logic                     scan_en,

  // Management side
  input  logic                     mgmt_clk,
  input  logic                     mgmt_rst_n,
  input  logic                     reg_req,
  input  logic                     reg_we,
  input  logic [REG_ADDR_BITS-1:0] reg_addr,
  input  logic [31:0]              reg_wdata,
  output logic                     reg_ack,
  output logic                     reg_err,
  output logic [31:0]              reg_rdata,

  // Core side
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     core_ready,
  output logic                     cfg_valid,
  output logic                     cfg_we,
  output logic [REG_ADDR_BITS-2:0] cfg_address,
  output logic [31:0]              cfg_wdata,
  input  logic                     cfg_response_valid,
  input  logic                     cfg_response_err,
  input  logic [31:0]              cfg_response_rdata
);

  // ----------------------------------------------------------------------
  // Top registers
  // ----------------------------------------------------------------------

  localparam logic [REG_ADDR_BITS-1:0] ADDRESS_ID      = 16'h0000;
  localparam logic [REG_ADDR_BITS-1:0] ADDRESS_STATUS  = 16'h0001;
  localparam logic [REG_ADDR_BITS-1:0] ADDRESS_SCRATCH = 16'h0002;

  // ----------------------------------------------------------------------
  // Crossings
  // ----------------------------------------------------------------------

  logic        request_level;
  logic        answer_level;
  logic        mgmt_up;
  logic        answer_err;
  logic [31:0] answer_rdata;
  logic        core_ready_held;
  logic        request_core;
  logic        answer_mgmt;
  logic        ready_mgmt;
  logic        mgmt_up_core;

  pe_sync #(
    .WIDTH (1)
  ) u_sync_request (
    .clk      (clk),
    .data_in  (request_level),
    .data_out (request_core)
  );

  pe_sync #(
    .WIDTH (1)
  ) u_sync_answer (
    .clk      (mgmt_clk),
    .data_in  (answer_level),
    .data_out (answer_mgmt)
  );

  pe_sync #(
    .WIDTH (1)
  ) u_sync_ready (
    .clk      (mgmt_clk),
    .data_in  (core_ready_held),
    .data_out (ready_mgmt)
  );

  pe_sync #(
    .WIDTH (1)
  ) u_sync_mgmt_reset (
    .clk      (clk),
    .data_in  (mgmt_up),
    .data_out (mgmt_up_core)
  );

  // ----------------------------------------------------------------------
  // Management side
  // ----------------------------------------------------------------------

  typedef enum logic [1:0] {
    MGMT_IDLE,
    MGMT_WAIT,
    MGMT_CLOSE
  } mgmt_state_t;

  mgmt_state_t                mgmt_state;
  logic                       staged;
  logic                       queued;
  logic                       held_we;
  logic [REG_ADDR_BITS-1:0]   held_address;
  logic [31:0]                held_wdata;
  logic [31:0]                scratch;
  logic                       take;
  logic                       request_clk;

  // Sampled request
  // Each request is sampled at the edge at which the reset synchronizer's
  // first stage samples the pin, and reaches the sequencer two edges later
  // together with that sample as mgmt_rst_n. A request sampled while the
  // pin was low therefore meets the reset, and one sampled after the rise
  // meets the running sequencer.
  logic                       sample_req;
  logic                       sample_idle;
  logic                       sample_we;
  logic [REG_ADDR_BITS-1:0]   sample_address;
  logic [31:0]                sample_wdata;
  logic                       sample_clk;

  // The sequencer's state is sampled together with each request, since an
  // answer raised at that edge has cleared it by the time the request is
  // taken. A staged request that meets the reset does not count, and one
  // taken at the edge before is caught by take itself.
  always_ff @(posedge mgmt_clk) begin
    sample_req  <= reg_req;
    sample_idle <= ~((staged & mgmt_rst_n) | queued | (mgmt_state == MGMT_WAIT));
  end

  pe_clock_gate u_gate_sample (
    .clk       (mgmt_clk),
    .rst_n     (1'b1),
    .enable    (reg_req),
    .scan_en   (scan_en),
    .gated_clk (sample_clk)
  );

  always_ff @(posedge sample_clk) begin
    sample_we      <= reg_we;
    sample_address <= reg_addr;
    sample_wdata   <= reg_wdata;
  end

  // Held request, stable while request_level is high. A staged request
  // that meets the reset is dropped, so the next one may replace it at
  // the same edge. The gate is not forced open in reset, so that a reset
  // never changes the request under a capture on the other side.
  assign take = sample_req & sample_idle & ~(staged & mgmt_rst_n);

  pe_clock_gate u_gate_request (
    .clk       (mgmt_clk),
    .rst_n     (1'b1),
    .enable    (take),
    .scan_en   (scan_en),
    .gated_clk (request_clk)
  );

  always_ff @(posedge request_clk) begin
    held_we      <= sample_we;
    held_address <= sample_address;
    held_wdata   <= sample_wdata;
  end

  // Local answer of the top registers
  logic        local_err;
  logic [31:0] local_rdata;
  logic        scratch_write;

  always_comb begin
    local_err     = 1'b0;
    local_rdata   = '0;
    scratch_write = 1'b0;
    case (held_address)
      ADDRESS_ID: begin
        local_err   = held_we;
        local_rdata = PE_ID;
      end
      ADDRESS_STATUS: begin
        local_err   = held_we;
        local_rdata = {16'd0, 8'(CHANNELS), 7'd0, ready_mgmt};
      end
      ADDRESS_SCRATCH: begin
        scratch_write = held_we;
        local_rdata   = scratch;
      end
      default: begin
        local_err = 1'b1;
      end
    endcase
  end

  // Request sequencing and answer
  logic slice_request;

  assign slice_request = held_address[REG_ADDR_BITS-1];

  always_ff @(posedge mgmt_clk) begin
    staged <= take;
    if (!mgmt_rst_n) begin
      mgmt_up       <= 1'b0;
      mgmt_state    <= MGMT_IDLE;
      queued        <= 1'b0;
      request_level <= 1'b0;
      reg_ack       <= 1'b0;
      reg_err       <= 1'b0;
      reg_rdata     <= '0;
      scratch       <= '0;
    end else begin
      mgmt_up   <= 1'b1;
      reg_ack   <= 1'b0;
      reg_err   <= 1'b0;
      reg_rdata <= '0;
      if (staged) begin
        queued <= 1'b1;
      end
      case (mgmt_state)
        MGMT_IDLE: begin
          if (queued || staged) begin
            queued <= 1'b0;
            if (!ready_mgmt) begin
              reg_err <= 1'b1;
            end else if (slice_request) begin
              request_level <= 1'b1;
              mgmt_state    <= MGMT_WAIT;
            end else begin
              reg_ack   <= ~local_err;
              reg_err   <= local_err;
              reg_rdata <= (local_err || held_we) ? 32'd0 : local_rdata;
              if (scratch_write) begin
                scratch <= held_wdata;
              end
            end
          end
        end
        MGMT_WAIT: begin
          if (answer_mgmt) begin
            reg_ack       <= ~answer_err;
            reg_err       <= answer_err;
            reg_rdata     <= (answer_err || held_we) ? 32'd0 : answer_rdata;
            request_level <= 1'b0;
            mgmt_state    <= MGMT_CLOSE;
          end else if (!ready_mgmt) begin
            reg_err       <= 1'b1;
            request_level <= 1'b0;
            mgmt_state    <= MGMT_CLOSE;
          end
        end
        default: begin
          if (!answer_mgmt) begin
            mgmt_state <= MGMT_IDLE;
          end
        end
      endcase
    end
  end

  // ----------------------------------------------------------------------
  // Core side
  // ----------------------------------------------------------------------

  // The answer level is a state register of its own, since it enters
  // the synchronizer of mgmt_clk directly.
  logic core_access;
  logic core_idle;
  logic core_side_rst_n;
  logic cfg_busy;
  logic issue;
  logic refuse;
  logic answer_clk;

  // A management reset alone also clears this side, and the answer of
  // the access in flight is dropped when it arrives.
  assign core_side_rst_n = rst_n & mgmt_up_core;
  assign core_idle       = ~core_access & ~answer_level;
  assign issue           = core_side_rst_n & core_idle & request_core & ~cfg_busy & core_ready;
  assign refuse          = core_side_rst_n & core_idle & request_core & ~cfg_busy & ~core_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_ready_held <= 1'b0;
      cfg_busy        <= 1'b0;
    end else begin
      core_ready_held <= core_ready;
      if (issue) begin
        cfg_busy <= 1'b1;
      end else if (cfg_response_valid) begin
        cfg_busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!core_side_rst_n) begin
      core_access  <= 1'b0;
      answer_level <= 1'b0;
      cfg_valid    <= 1'b0;
    end else begin
      cfg_valid <= issue;
      if (issue) begin
        core_access <= 1'b1;
      end else if (refuse) begin
        answer_level <= 1'b1;
      end else if (core_access && cfg_response_valid) begin
        core_access  <= 1'b0;
        answer_level <= 1'b1;
      end else if (answer_level && !request_core) begin
        answer_level <= 1'b0;
      end
    end
  end

  // The held request is stable here, since request_level rose after it.
  logic cfg_clk;

  pe_clock_gate u_gate_cfg (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (issue),
    .scan_en   (scan_en),
    .gated_clk (cfg_clk)
  );

  always_ff @(posedge cfg_clk) begin
    cfg_we      <= held_we;
    cfg_address <= held_address[REG_ADDR_BITS-2:0];
    cfg_wdata   <= held_wdata;
  end

  // Answer, stable while answer_level is high and through a reset
  pe_clock_gate u_gate_answer (
    .clk       (clk),
    .rst_n     (1'b1),
    .enable    (refuse | (core_side_rst_n & core_access & cfg_response_valid)),
    .scan_en   (scan_en),
    .gated_clk (answer_clk)
  );

  always_ff @(posedge answer_clk) begin
    answer_err   <= refuse | cfg_response_err;
    answer_rdata <= refuse ? 32'd0 : cfg_response_rdata;
  end

endmodule
