// ============================================================================
// ore_clock_gate.sv    Integrated clock gate wrapper
// ============================================================================

module ore_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic reset,
  input  logic scan_en,
  output logic gated_clk
);

  // Held open in reset so that gated registers take their reset values
  logic gate_enable;

  assign gate_enable = enable | reset;

  ICGx1_ASAP7_75t_R u_icg (
    .CLK  (clk),
    .ENA  (gate_enable),
    .SE   (scan_en),
    .GCLK (gated_clk)
  );

endmodule
