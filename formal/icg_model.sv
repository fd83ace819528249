// =============================================================================
// icg_model.sv: clock gate cell as a black box
// =============================================================================

// clock_enable.py replaces each instance by an enable on the registers that
// its output clocks.
(* blackbox *)
module ICGx1_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);
endmodule
