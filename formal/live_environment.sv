// =============================================================================
// live_environment.sv: live flag of the slicer stream after reset
// =============================================================================

module live_environment
  import tcpr_pkg::*;
(
  input  logic                                clk,
  input  logic                                core_rst_n,
  input  logic                                scan_en,
  input  logic                                in_valid,
  input  logic [LANES*16-1:0]                 in_data,
  input  logic [LANES-1:0]                    in_pilot,
  input  logic                                cfg_load,
  input  logic [SCALE_W-1:0]                  cfg_scale,
  input  logic [(WINDOW_HALF+1)*WEIGHT_W-1:0] cfg_weights,
  input  logic [TABLE_SIZE*SOFT_W-1:0]        cfg_table,
  input  logic [COEF_W-1:0]                   coef_theta,
  input  logic [COEF_W-1:0]                   coef_kappa,
  input  logic [COEF_W-1:0]                   coef_index
);

  // ---------------------------------------------------------------------------
  // Input stage, energy window and slicer
  // ---------------------------------------------------------------------------

  logic                      beat_live;
  logic                      beat_valid;
  logic                      beat_block_start;
  logic                      beat_load;
  logic [LANES-1:0]          beat_pilot;
  logic [LANES*16-1:0]       beat_data;
  logic                      window_live;
  logic                      window_valid;
  logic                      window_block_start;
  logic                      window_load;
  logic [LANES-1:0]          window_pilot;
  logic [LANES*16-1:0]       window_data;
  logic [LANES*ENERGY_W-1:0] window_energy;
  logic                      sl_live;

  tcpr_input_stage u_input_stage (
    .clk              (clk),
    .core_rst_n       (core_rst_n),
    .in_valid         (in_valid),
    .in_data          (in_data),
    .in_pilot         (in_pilot),
    .cfg_load         (cfg_load),
    .in_blk_next      (),
    .in_block         (),
    .beat_live        (beat_live),
    .beat_valid       (beat_valid),
    .beat_block_start (beat_block_start),
    .beat_load        (beat_load),
    .beat_pilot       (beat_pilot),
    .beat_data        (beat_data)
  );

  tcpr_energy_window u_energy_window (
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
    .window_live        (window_live),
    .window_valid       (window_valid),
    .window_block_start (window_block_start),
    .window_load        (window_load),
    .window_pilot       (window_pilot),
    .window_data        (window_data),
    .window_energy      (window_energy)
  );

  tcpr_slicer u_slicer (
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
    .sl_live            (sl_live),
    .sl_valid           (),
    .sl_blk_start       (),
    .sl_pilot           (),
    .sl_energy          (),
    .sl_amp             (),
    .sl_phase           (),
    .sl_weight          ()
  );

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  // The two rules that the terms miter assumes of sl_live, the energy
  // window miter of beat_live and the slicer bank miter of window_live
  logic beat_live_before;
  logic window_live_before;
  logic sl_live_before;
  logic reset_n_before;

  always_ff @(posedge clk) begin
    beat_live_before   <= beat_live;
    window_live_before <= window_live;
    sl_live_before     <= sl_live;
    reset_n_before     <= core_rst_n;
  end

  always_comb begin
    if (!reset_n_before) begin
      assert (!beat_live);
      assert (!window_live);
      assert (!sl_live);
    end
    if (beat_live_before && reset_n_before)
      assert (beat_live);
    if (window_live_before && reset_n_before)
      assert (window_live);
    if (sl_live_before && reset_n_before)
      assert (sl_live);
  end

endmodule
