// =============================================================================
// window_bank_miter.sv: energy window against a bank mutant
// =============================================================================

module window_bank_miter
  import tcpr_pkg::*;
(
  input  logic                                clk,
  input  logic                                core_rst_n,
  input  logic                                scan_en,
  input  logic [SCALE_W-1:0]                  cfg_scale,
  input  logic [(WINDOW_HALF+1)*WEIGHT_W-1:0] cfg_weights,
  input  logic                                beat_live,
  input  logic                                beat_valid,
  input  logic                                beat_block_start,
  input  logic                                beat_load,
  input  logic [LANES-1:0]                    beat_pilot,
  input  logic [LANES*16-1:0]                 beat_data
);

  // ---------------------------------------------------------------------------
  // Reset
  // ---------------------------------------------------------------------------

  // Both copies start from zeros and see the core reset on the first edge.
  // Later resets may come at any time and for any length, and beat_live is
  // left free.
  logic started;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started)
      assume (!core_rst_n);
  end

  // ---------------------------------------------------------------------------
  // Copies
  // ---------------------------------------------------------------------------

  logic                      original_live;
  logic                      original_valid;
  logic                      original_block_start;
  logic                      original_load;
  logic [LANES-1:0]          original_pilot;
  logic [LANES*16-1:0]       original_data;
  logic [LANES*ENERGY_W-1:0] original_energy;
  logic                      mutant_live;
  logic                      mutant_valid;
  logic                      mutant_block_start;
  logic                      mutant_load;
  logic [LANES-1:0]          mutant_pilot;
  logic [LANES*16-1:0]       mutant_data;
  logic [LANES*ENERGY_W-1:0] mutant_energy;

  tcpr_energy_window u_original (
    .clk                (clk),
    .core_rst_n         (core_rst_n),
    .scan_en            (scan_en),
    .cfg_scale          (cfg_scale),
    .cfg_weights        (cfg_weights),
    .beat_live          (beat_live),
    .beat_valid         (beat_valid),
    .beat_block_start   (beat_block_start),
    .beat_load          (beat_load),
    .beat_pilot         (beat_pilot),
    .beat_data          (beat_data),
    .window_live        (original_live),
    .window_valid       (original_valid),
    .window_block_start (original_block_start),
    .window_load        (original_load),
    .window_pilot       (original_pilot),
    .window_data        (original_data),
    .window_energy      (original_energy)
  );

  tcpr_energy_window_mutant u_mutant (
    .clk                (clk),
    .core_rst_n         (core_rst_n),
    .scan_en            (scan_en),
    .cfg_scale          (cfg_scale),
    .cfg_weights        (cfg_weights),
    .beat_live          (beat_live),
    .beat_valid         (beat_valid),
    .beat_block_start   (beat_block_start),
    .beat_load          (beat_load),
    .beat_pilot         (beat_pilot),
    .beat_data          (beat_data),
    .window_live        (mutant_live),
    .window_valid       (mutant_valid),
    .window_block_start (mutant_block_start),
    .window_load        (mutant_load),
    .window_pilot       (mutant_pilot),
    .window_data        (mutant_data),
    .window_energy      (mutant_energy)
  );

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  // window_data may differ only in a beat that is not live. The slicer and
  // final tasks show that such data reaches no output of theirs.
  always_comb begin
    assert (original_live == mutant_live);
    assert (original_valid == mutant_valid);
    assert (original_block_start == mutant_block_start);
    assert (original_load == mutant_load);
    assert (original_pilot == mutant_pilot);
    assert (original_data == mutant_data || !original_live);
    assert (original_energy == mutant_energy);
  end

endmodule
