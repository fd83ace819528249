// =============================================================================
// divider_miter.sv: divider against its mutant at each arrival
// =============================================================================

module divider_miter #(
  parameter bit SOLVER_RESET = 0,
  parameter bit CONTROL      = 0,
  parameter bit LEMMAS       = 1
) (
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        scan_en,
  input  logic        valid,
  input  logic        free_valid,
  input  logic [73:0] dividend,
  input  logic [43:0] divisor,
  input  logic [1:0]  tag
);

  // ---------------------------------------------------------------------------
  // Reset
  // ---------------------------------------------------------------------------

  // Both copies start from zeros and see the core reset on the first edge.
  // Later resets may come at any time and for any length.
  logic started;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started)
      assume (!core_rst_n);
  end

  // ---------------------------------------------------------------------------
  // Valid of each copy
  // ---------------------------------------------------------------------------

  // With SOLVER_RESET the mutant copy is the unchanged divider, and the
  // mutation is the lost reset of divide_valid in the solver. That register
  // is low in every cycle after a reset edge, and the mutant's copy can differ
  // from it only in those cycles, where it takes a free value here. The
  // control frees it in every cycle.
  logic reset_n_before;
  logic mutant_valid;

  always_ff @(posedge clk) begin
    reset_n_before <= core_rst_n;
  end

  always_comb begin
    if (SOLVER_RESET && !reset_n_before)
      assume (!valid);
  end

  assign mutant_valid = (SOLVER_RESET && (CONTROL || !reset_n_before)) ? free_valid : valid;

  // ---------------------------------------------------------------------------
  // Copies
  // ---------------------------------------------------------------------------

  logic [15:0] original_quotient;
  logic        original_overflow;
  logic [1:0]  original_tag_out;
  logic [15:0] mutant_quotient;
  logic        mutant_overflow;
  logic [1:0]  mutant_tag_out;

  tcpr_divider u_original (
    .clk        (clk),
    .core_rst_n (core_rst_n),
    .scan_en    (scan_en),
    .valid      (valid),
    .dividend   (dividend),
    .divisor    (divisor),
    .tag        (tag),
    .quotient   (original_quotient),
    .overflow   (original_overflow),
    .tag_out    (original_tag_out)
  );

  tcpr_divider_mutant u_mutant (
    .clk        (clk),
    .core_rst_n (core_rst_n),
    .scan_en    (scan_en),
    .valid      (mutant_valid),
    .dividend   (dividend),
    .divisor    (divisor),
    .tag        (tag),
    .quotient   (mutant_quotient),
    .overflow   (mutant_overflow),
    .tag_out    (mutant_tag_out)
  );

  // ---------------------------------------------------------------------------
  // Arrivals
  // ---------------------------------------------------------------------------

  // A division reaches stage 16 seventeen cycles after its valid, unless a
  // reset edge comes between. The solver reads the outputs only then (tokens
  // 25, 30 and 32 for valids at tokens 8, 13 and 15), and in other cycles
  // the mutant's outputs can differ.
  logic [16:0] arrival_pipe;

  always_ff @(posedge clk) begin
    if (!core_rst_n)
      arrival_pipe <= '0;
    else
      arrival_pipe <= {arrival_pipe[15:0], valid};
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  // Outputs at an arrival
  always_comb begin
    if (arrival_pipe[16]) begin
      assert (original_quotient == mutant_quotient);
      assert (original_overflow == mutant_overflow);
      assert (original_tag_out == mutant_tag_out);
    end
  end

  // Stage lemmas. They make the output check inductive at depth one: the
  // original's valid_pipe follows the arrivals, the mutant's gates are open
  // wherever the original's are, and a tracked division holds the same
  // registers in both copies. The controls leave them out, so that they must
  // fail on the outputs.
  if (LEMMAS) begin : g_lemmas
    always_comb begin
      assert (u_original.valid_pipe == arrival_pipe[15:0]);
      assert ((arrival_pipe[15:0] & ~u_mutant.valid_pipe) == '0);
      if (arrival_pipe[0]) begin
        assert (u_original.check_remainder == u_mutant.check_remainder);
        assert (u_original.check_divisor == u_mutant.check_divisor);
        assert (u_original.check_overflow == u_mutant.check_overflow);
        assert (u_original.check_tag == u_mutant.check_tag);
      end
    end

    for (genvar step = 1; step <= 16; step++) begin : g_stage
      always_comb begin
        if (arrival_pipe[step]) begin
          assert (u_original.g_step[step].step_remainder == u_mutant.g_step[step].step_remainder);
          assert (u_original.g_step[step].step_divisor == u_mutant.g_step[step].step_divisor);
          assert (u_original.g_step[step].step_quotient == u_mutant.g_step[step].step_quotient);
          assert (u_original.g_step[step].step_overflow == u_mutant.g_step[step].step_overflow);
          assert (u_original.g_step[step].step_tag == u_mutant.g_step[step].step_tag);
        end
      end
    end
  end

endmodule
