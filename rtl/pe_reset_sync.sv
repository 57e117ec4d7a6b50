// ----------------------------------------------------------------------
// pe_reset_sync.sv  Reset synchronizer and distribution pipeline
// ----------------------------------------------------------------------

module pe_reset_sync #(
  parameter int                    COPIES    = 1,
  parameter int                    BRANCHES  = 0,
  parameter logic [COPIES-1:0][7:0] BRANCH_OF = '0,
  parameter bit                    PIPELINE  = 1'b1
) (
  input  logic              clk,
  input  logic              test_mode,
  input  logic              reset_pin_n,
  output logic [COPIES-1:0] reset_n
);

  // Synchronizer
  logic synced_n;

  pe_sync #(
    .WIDTH (1)
  ) u_sync (
    .clk      (clk),
    .data_in  (reset_pin_n),
    .data_out (synced_n)
  );

  // Distribution pipeline
  logic [COPIES-1:0] pipeline_n;

  if (!PIPELINE) begin : g_unpipelined

    assign pipeline_n = {COPIES{synced_n}};

  end else begin : g_pipelined

    logic root_n;

    always_ff @(posedge clk) begin
      root_n <= synced_n;
    end

    // A wide distribution takes one more stage, a register for each part
    // of the row, which feeds the copies that its part holds.
    if (BRANCHES == 0) begin : g_direct

      always_ff @(posedge clk) begin
        pipeline_n <= {COPIES{root_n}};
      end

    end else begin : g_branched

      logic [BRANCHES-1:0] branch_n;

      always_ff @(posedge clk) begin
        branch_n <= {BRANCHES{root_n}};
      end

      for (genvar k = 0; k < COPIES; k++) begin : g_copy
        always_ff @(posedge clk) begin
          pipeline_n[k] <= branch_n[BRANCH_OF[k]];
        end
      end

    end

  end

  // Test control
  // In test mode a low pin asserts every copy at once, and the release
  // follows the pin through the synchronizer and pipeline. The pin is
  // gated after the last register, and by an AND rather than a mux, so
  // that with test_mode low no register but the synchronizer's first
  // stage has the pin in its input cone.
  logic test_hold_n;

  assign test_hold_n = reset_pin_n | ~test_mode;
  assign reset_n     = pipeline_n & {COPIES{test_hold_n}};

endmodule
