// ============================================================================
// ICGx1_ASAP7_75t_L.v
// Simulation model of the integrated clock gate
// ============================================================================

module ICGx1_ASAP7_75t_L (
  input  wire CLK,
  input  wire ENA,
  input  wire SE,
  output wire GCLK
);

  reg open;

  // Enable latch, transparent while the clock is low
  always @(CLK or ENA or SE) begin
    if (!CLK) begin
      open <= ENA | SE;
    end
  end

  assign GCLK = CLK & open;

endmodule
