// =============================================================================
// tcpr_clock_gate_sim.sv: four-state model of the clock gate
// =============================================================================

`timescale 1ns / 1ps

module tcpr_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic scan_en,
  output logic gclk
);

  logic latched;

  // ---------------------------------------------------------------------------
  // Enable latch, open while the clock is low
  // ---------------------------------------------------------------------------

  always @(clk or enable or scan_en)
    if (clk === 1'b0)
      latched = enable | scan_en;

  // ---------------------------------------------------------------------------
  // Gated clock
  // ---------------------------------------------------------------------------

  // The gated clock starts unknown and leaves X only by a fall, once the latch
  // holds a known enable. A change from 0 to X or X to 1 is a rising edge in
  // Verilog and would reset the gated registers behind an enable that was
  // never known. From then on the gate acts as the kit cell does.
  logic settled = 1'b0;

  always @(clk or latched)
    if (settled)
      gclk = clk & latched;
    else if (clk === 1'b0 && !$isunknown(latched)) begin
      settled = 1'b1;
      gclk    = 1'b0;
    end

endmodule
