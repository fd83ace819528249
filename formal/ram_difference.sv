// =============================================================================
// ram_difference.sv: one word of a memory written unlike the original
// =============================================================================

// Both copies of a miter read the same free data, and this module tracks
// whether the word at tracked_address could hold different data in the two
// memories. The flag is set when one copy writes the word and the other does
// not, or when both write it with different data. It is cleared when both
// write the same data. A read of the word while it differs, or on the edge
// that makes it differ, raises mismatch. The two copies must read with the
// same enable and address, which the miter checks on its own.
module ram_difference (
  input  logic        clk,
  input  logic [6:0]  tracked_address,
  input  logic        original_wen,
  input  logic [6:0]  original_waddr,
  input  logic [63:0] original_wdata,
  input  logic        mutant_wen,
  input  logic [6:0]  mutant_waddr,
  input  logic [63:0] mutant_wdata,
  input  logic        ren,
  input  logic [6:0]  raddr,
  output logic        mismatch
);

  logic original_hit;
  logic mutant_hit;
  logic same_write;
  logic differs;

  assign original_hit = original_wen && original_waddr == tracked_address;
  assign mutant_hit   = mutant_wen && mutant_waddr == tracked_address;
  assign same_write   = original_hit == mutant_hit
                        && (!original_hit || original_wdata == mutant_wdata);

  always_ff @(posedge clk) begin
    if (original_hit || mutant_hit)
      differs <= !same_write;
  end

  // A read on the edge of a write returns no defined data, so it is only
  // accepted when both copies make exactly the same access.
  assign mismatch = ren && raddr == tracked_address && (differs || !same_write);

endmodule
