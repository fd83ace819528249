// =============================================================================
// valid_difference.sv: beats in which two valid streams may differ
// =============================================================================

// The valid bits of the two copies may differ only in a beat that is not
// live and comes before the first live beat after the last reset. The window
// miter asserts this of the energy window's output. The miters of its
// consumers build the mutant's valid from it, so every pair of streams that
// it allows is checked there.
module valid_difference #(
  parameter bit BEFORE_LIVE = 1
) (
  input  logic clk,
  input  logic core_rst_n,
  input  logic live,
  output logic seen_live,
  output logic region
);

  always_ff @(posedge clk) begin
    if (!core_rst_n)
      seen_live <= 1'b0;
    else if (live)
      seen_live <= 1'b1;
  end

  assign region = !live && (!BEFORE_LIVE || !seen_live);

endmodule
