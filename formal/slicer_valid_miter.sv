// =============================================================================
// slicer_valid_miter.sv: slicer fed the two window_valid streams
// =============================================================================

module slicer_valid_miter
  import tcpr_pkg::*;
#(
  parameter bit CONTROL = 0
) (
  input  logic                          clk,
  input  logic                          core_rst_n,
  input  logic                          scan_en,
  input  logic [TABLE_SIZE*SOFT_W-1:0]  cfg_table,
  input  logic [COEF_W-1:0]             coef_theta,
  input  logic [COEF_W-1:0]             coef_kappa,
  input  logic [COEF_W-1:0]             coef_index,
  input  logic                          window_live,
  input  logic                          window_valid,
  input  logic                          free_valid,
  input  logic                          window_block_start,
  input  logic                          window_load,
  input  logic [LANES-1:0]              window_pilot,
  input  logic [LANES*16-1:0]           window_data,
  input  logic [LANES*ENERGY_W-1:0]     window_energy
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
  // Window stream of each copy
  // ---------------------------------------------------------------------------

  // The mutant's valid takes a free value wherever the energy window task
  // allows a difference. The control task frees it in every beat.
  logic seen_live;
  logic region;
  logic mutant_window_valid;

  valid_difference u_difference (
    .clk        (clk),
    .core_rst_n (core_rst_n),
    .live       (window_live),
    .seen_live  (seen_live),
    .region     (region)
  );

  assign mutant_window_valid = (region || CONTROL) ? free_valid : window_valid;

  // ---------------------------------------------------------------------------
  // Copies
  // ---------------------------------------------------------------------------

  logic                      original_sl_live;
  logic                      original_sl_valid;
  logic                      original_sl_blk_start;
  logic [LANES-1:0]          original_sl_pilot;
  logic [LANES*ENERGY_W-1:0] original_sl_energy;
  logic [LANES*AMP_W-1:0]    original_sl_amp;
  logic [LANES*PHASE_W-1:0]  original_sl_phase;
  logic [LANES*SOFT_W-1:0]   original_sl_weight;
  logic                      mutant_sl_live;
  logic                      mutant_sl_valid;
  logic                      mutant_sl_blk_start;
  logic [LANES-1:0]          mutant_sl_pilot;
  logic [LANES*ENERGY_W-1:0] mutant_sl_energy;
  logic [LANES*AMP_W-1:0]    mutant_sl_amp;
  logic [LANES*PHASE_W-1:0]  mutant_sl_phase;
  logic [LANES*SOFT_W-1:0]   mutant_sl_weight;

  tcpr_slicer u_original (
    .clk                (clk),
    .core_rst_n         (core_rst_n),
    .scan_en            (scan_en),
    .cfg_table          (cfg_table),
    .coef_theta         (coef_theta),
    .coef_kappa         (coef_kappa),
    .coef_index         (coef_index),
    .window_live        (window_live),
    .window_valid       (window_valid),
    .window_block_start (window_block_start),
    .window_load        (window_load),
    .window_pilot       (window_pilot),
    .window_data        (window_data),
    .window_energy      (window_energy),
    .sl_live            (original_sl_live),
    .sl_valid           (original_sl_valid),
    .sl_blk_start       (original_sl_blk_start),
    .sl_pilot           (original_sl_pilot),
    .sl_energy          (original_sl_energy),
    .sl_amp             (original_sl_amp),
    .sl_phase           (original_sl_phase),
    .sl_weight          (original_sl_weight)
  );

  tcpr_slicer u_mutant (
    .clk                (clk),
    .core_rst_n         (core_rst_n),
    .scan_en            (scan_en),
    .cfg_table          (cfg_table),
    .coef_theta         (coef_theta),
    .coef_kappa         (coef_kappa),
    .coef_index         (coef_index),
    .window_live        (window_live),
    .window_valid       (mutant_window_valid),
    .window_block_start (window_block_start),
    .window_load        (window_load),
    .window_pilot       (window_pilot),
    .window_data        (window_data),
    .window_energy      (window_energy),
    .sl_live            (mutant_sl_live),
    .sl_valid           (mutant_sl_valid),
    .sl_blk_start       (mutant_sl_blk_start),
    .sl_pilot           (mutant_sl_pilot),
    .sl_energy          (mutant_sl_energy),
    .sl_amp             (mutant_sl_amp),
    .sl_phase           (mutant_sl_phase),
    .sl_weight          (mutant_sl_weight)
  );

  // ---------------------------------------------------------------------------
  // Stale valid bits
  // ---------------------------------------------------------------------------

  // These registers repeat the slicer's live and valid pipelines from the
  // miter's signals, so that ABC can merge them with the copies' own
  // registers. A valid bit may differ only in a stage that is not live.
  localparam int DEPTH = 13;

  logic [DEPTH-1:0] live_pipe;
  logic [DEPTH-1:0] original_valid_pipe;
  logic [DEPTH-1:0] mutant_valid_pipe;
  logic             stale_invariant;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      live_pipe           <= '0;
      original_valid_pipe <= '0;
      mutant_valid_pipe   <= '0;
    end else begin
      live_pipe           <= {live_pipe[DEPTH-2:0], window_live};
      original_valid_pipe <= {original_valid_pipe[DEPTH-2:0], window_valid};
      mutant_valid_pipe   <= {mutant_valid_pipe[DEPTH-2:0], mutant_window_valid};
    end
  end

  always_comb begin
    stale_invariant = 1'b1;
    for (int stage = 0; stage < DEPTH; stage++) begin
      if (original_valid_pipe[stage] != mutant_valid_pipe[stage])
        stale_invariant &= !live_pipe[stage];
    end
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  // sl_weight and sl_valid may differ only in a beat that is not live. The
  // terms task shows that such a weight reaches no output, and sl_valid is
  // left open at the top level. The control task leaves out the invariant,
  // so that it must fail on an output.
  always_comb begin
    if (!CONTROL)
      assert (stale_invariant);
    assert (original_sl_live == mutant_sl_live);
    assert (original_sl_blk_start == mutant_sl_blk_start);
    assert (original_sl_pilot == mutant_sl_pilot);
    assert (original_sl_energy == mutant_sl_energy);
    assert (original_sl_amp == mutant_sl_amp);
    assert (original_sl_phase == mutant_sl_phase);
    assert (original_sl_weight == mutant_sl_weight || !original_sl_live);
    assert (original_sl_valid == mutant_sl_valid || !original_sl_live);
  end

endmodule
