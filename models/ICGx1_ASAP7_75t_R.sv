// ----------------------------------------------------------------------
// ICGx1_ASAP7_75t_R.sv  Behavioral clock gate for own simulations
// ----------------------------------------------------------------------

// The sign-off command brings its own model of this kit cell. This one
// serves the project's simulations outside it.
module ICGx1_ASAP7_75t_R (
  output logic GCLK,
  input  logic CLK,
  input  logic ENA,
  input  logic SE
);

  logic enable_latched;

  always_latch begin
    if (!CLK) begin
      enable_latched = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule
