// ----------------------------------------------------------------------
// pe_reset_sync.sv  Reset synchronizer and distribution pipeline
// ----------------------------------------------------------------------

module pe_reset_sync #(
  parameter int                    COPIES    = 1,
  parameter int                    BRANCHES  = 0,
  parameter logic [COPIES-1:0][7:0] BRANCH_OF = '0
) (
  input  logic              clk,
  input  logic              test_mode,
  input  logic              reset_pin_n,
  output logic              pin_synced_n,
  output logic [COPIES-1:0] reset_n
);

  // Synchronizer with test bypass
  logic synced_n;
  logic selected_n;

  pe_sync #(
    .WIDTH (1)
  ) u_sync (
    .clk      (clk),
    .data_in  (reset_pin_n),
    .data_out (synced_n)
  );

  assign selected_n   = test_mode ? reset_pin_n : synced_n;
  assign pin_synced_n = selected_n;

  // Distribution pipeline
  logic root_n;

  always_ff @(posedge clk) begin
    root_n <= selected_n;
  end

  // A wide distribution takes one more stage, a register for each part
  // of the row, which feeds the copies that its part holds.
  if (BRANCHES == 0) begin : g_direct

    always_ff @(posedge clk) begin
      reset_n <= {COPIES{root_n}};
    end

  end else begin : g_branched

    logic [BRANCHES-1:0] branch_n;

    always_ff @(posedge clk) begin
      branch_n <= {BRANCHES{root_n}};
    end

    for (genvar k = 0; k < COPIES; k++) begin : g_copy
      always_ff @(posedge clk) begin
        reset_n[k] <= branch_n[BRANCH_OF[k]];
      end
    end

  end

endmodule
