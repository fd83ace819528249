// =============================================================================
// formal_sources.v: free constant address for the tracked memories
// =============================================================================

// Read with read_verilog -formal, which turns the anyconst attribute into a
// free constant.
module formal_address (
  output wire [6:0] value
);

  (* anyconst *) reg [6:0] chosen;

  assign value = chosen;

endmodule
