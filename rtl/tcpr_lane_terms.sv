// =============================================================================
// tcpr_lane_terms.sv: product terms of one symbol
// =============================================================================

module tcpr_lane_terms
  import tcpr_pkg::*;
(
  input  logic                       clk,
  input  logic        [SOFT_W-1:0]   weight,
  input  logic        [ENERGY_W-1:0] energy,
  input  logic signed [PHASE_W-1:0]  error,
  output logic        [SOFT_W-1:0]   s_term,
  output logic signed [12:0]         sc_term,
  output logic signed [15:0]         se_term,
  output logic        [17:0]         scc_term,
  output logic signed [21:0]         sce_term
);

  // ---------------------------------------------------------------------------
  // First products
  // ---------------------------------------------------------------------------

  // c = E - 64 needs no adder: the inverted top bit of E is the sign of c.
  logic signed [6:0]  centered;
  logic signed [6:0]  weight_signed;
  logic        [5:0]  s_a;
  logic signed [6:0]  c_a;
  logic signed [12:0] sc_a;
  logic        [12:0] cc_a;
  logic signed [15:0] se_a;
  logic signed [13:0] cc_full;

  assign centered      = $signed({~energy[ENERGY_W-1], energy[ENERGY_W-2:0]});
  assign weight_signed = $signed({1'b0, weight});
  assign cc_full       = centered * centered;

  always_ff @(posedge clk) begin
    s_a  <= weight;
    c_a  <= centered;
    sc_a <= weight_signed * centered;
    cc_a <= cc_full[12:0];
    se_a <= weight_signed * error;
  end

  assign s_term  = s_a;
  assign sc_term = sc_a;
  assign se_term = se_a;

  // ---------------------------------------------------------------------------
  // Second products, one cycle after the first
  // ---------------------------------------------------------------------------

  logic signed [21:0] sce_full;

  assign sce_full = c_a * se_a;

  always_ff @(posedge clk) begin
    scc_term <= s_a * cc_a;
    sce_term <= sce_full;
  end

endmodule
