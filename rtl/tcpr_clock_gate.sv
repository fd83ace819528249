// =============================================================================
// tcpr_clock_gate.sv: integrated clock gate
// =============================================================================

module tcpr_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic scan_en,
  output logic gclk
);

  // The kit cell is placed directly because the flow infers no clock gates
  // and would map a behavioural latch to a plain latch and an AND gate.
  ICGx1_ASAP7_75t_R u_icg (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (scan_en),
    .GCLK (gclk)
  );

endmodule
