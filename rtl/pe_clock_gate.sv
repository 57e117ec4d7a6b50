// ----------------------------------------------------------------------
// pe_clock_gate.sv  Clock gate around the kit's ICG cell
// ----------------------------------------------------------------------

module pe_clock_gate (
  input  logic clk,
  input  logic rst_n,
  input  logic enable,
  input  logic scan_en,
  output logic gated_clk
);

  // The enable is forced during reset so that gated registers see their
  // synchronous reset.
  logic enable_or_reset;

  assign enable_or_reset = enable | ~rst_n;

  ICGx1_ASAP7_75t_R u_icg (
    .CLK  (clk),
    .ENA  (enable_or_reset),
    .SE   (scan_en),
    .GCLK (gated_clk)
  );

endmodule
