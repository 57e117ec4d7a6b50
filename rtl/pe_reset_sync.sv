// ----------------------------------------------------------------------
// pe_reset_sync.sv  Reset synchronizer and distribution pipeline
// ----------------------------------------------------------------------

module pe_reset_sync #(
  parameter int COPIES = 1
) (
  input  logic              clk,
  input  logic              test_mode,
  input  logic              reset_pin_n,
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

  assign selected_n = test_mode ? reset_pin_n : synced_n;

  // Distribution pipeline
  logic root_n;

  always_ff @(posedge clk) begin
    root_n <= selected_n;
  end

  always_ff @(posedge clk) begin
    reset_n <= {COPIES{root_n}};
  end

endmodule
