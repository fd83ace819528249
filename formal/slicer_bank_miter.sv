// =============================================================================
// slicer_bank_miter.sv: slicer against a bank mutant
// =============================================================================

module slicer_bank_miter
  import tcpr_pkg::*;
#(
  parameter bit FREE_DATA = 0,
  parameter bit LIVE_ONLY = 1,
  parameter bit CONTROL   = 0,
  parameter bit LEMMAS    = 0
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
  input  logic                          window_block_start,
  input  logic                          window_load,
  input  logic [LANES-1:0]              window_pilot,
  input  logic [LANES*16-1:0]           window_data,
  input  logic [LANES*16-1:0]           free_data,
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
  // Stream of live beats
  // ---------------------------------------------------------------------------

  // With FREE_DATA, window_live falls only after a reset edge and, once high,
  // stays high until the next one. The environment proof shows this of the
  // energy window. Without it a scan_en pulse in a beat that is not live
  // would copy the free data into banks that hold live beats, which the
  // energy window's own mutant cannot do.
  logic live_before;
  logic reset_n_before;

  always_ff @(posedge clk) begin
    live_before    <= window_live;
    reset_n_before <= core_rst_n;
  end

  always_comb begin
    if (FREE_DATA && !reset_n_before)
      assume (!window_live);
    if (FREE_DATA && live_before && reset_n_before)
      assume (window_live);
  end

  // ---------------------------------------------------------------------------
  // Window data of each copy
  // ---------------------------------------------------------------------------

  // With FREE_DATA the mutant's window_data takes a free value in every beat
  // that is not live, which the window task allows. The control task frees
  // it in every beat.
  logic [LANES*16-1:0] mutant_window_data;

  assign mutant_window_data = (FREE_DATA && (!window_live || CONTROL)) ? free_data : window_data;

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

  tcpr_slicer_mutant u_mutant (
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
    .window_data        (mutant_window_data),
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
  // Checks
  // ---------------------------------------------------------------------------

  // With LIVE_ONLY the data fields may differ in a beat that is not live.
  // The terms task shows that such fields reach no output, since the terms
  // unit is their only reader.
  logic compared;

  assign compared = original_sl_live || !LIVE_ONLY;

  always_comb begin
    assert (original_sl_live == mutant_sl_live);
    assert (original_sl_valid == mutant_sl_valid);
    assert (original_sl_blk_start == mutant_sl_blk_start);
    assert (original_sl_pilot == mutant_sl_pilot);
    assert (original_sl_energy == mutant_sl_energy || !compared);
    assert (original_sl_amp == mutant_sl_amp || !compared);
    assert (original_sl_phase == mutant_sl_phase || !compared);
    assert (original_sl_weight == mutant_sl_weight || !compared);
  end

  // Lemmas for k-induction. Every register outside the sample path is equal
  // in the two copies, and a register of the sample path (banks, sample
  // register, derotator and lane stages) may differ only while the beat
  // that it holds is not live. With them the output checks are inductive
  // at a small depth.
  if (LEMMAS) begin : g_lemmas
    localparam int SAMPLE_BANKS = 3;

    logic [SAMPLE_BANKS-1:0] bank_live;

    for (genvar bank = 0; bank < SAMPLE_BANKS; bank++) begin : g_bank
      always_comb begin
        bank_live[bank] = 1'b0;
        if (u_original.sample_select[bank])
          bank_live[bank] = u_original.live_pipe[2];
        if (u_original.sample_select[(bank+1)%SAMPLE_BANKS])
          bank_live[bank] = u_original.live_pipe[0];
        if (u_original.sample_select[(bank+2)%SAMPLE_BANKS])
          bank_live[bank] = u_original.live_pipe[1];
      end

      always_comb begin
        assert (u_original.sample_bank[bank] == u_mutant.sample_bank[bank] || !bank_live[bank]);
      end
    end

    always_comb begin
      if (started)
        assert (u_original.sample_select == 3'b001 || u_original.sample_select == 3'b010
                || u_original.sample_select == 3'b100);
      assert (u_original.sample_select == u_mutant.sample_select);
      assert (u_original.sample_data == u_mutant.sample_data || !u_original.live_pipe[3]);
      assert (u_original.live_pipe == u_mutant.live_pipe);
      assert (u_original.valid_pipe == u_mutant.valid_pipe);
      assert (u_original.start_pipe == u_mutant.start_pipe);
      assert (u_original.load_pipe == u_mutant.load_pipe);
      assert (u_original.pilot_pipe == u_mutant.pilot_pipe);
      assert (u_original.energy_input == u_mutant.energy_input);
      assert (u_original.energy_select == u_mutant.energy_select);
      assert (u_original.energy_bank == u_mutant.energy_bank);
      assert (u_original.energy_delayed == u_mutant.energy_delayed);
      assert (u_original.fit_wanted == u_mutant.fit_wanted);
      assert (u_original.table_copy == u_mutant.table_copy);
      assert (u_original.u_fit.history_bias == u_mutant.u_fit.history_bias);
      assert (u_original.u_fit.history_kappa == u_mutant.u_fit.history_kappa);
      assert (u_original.u_fit.history_gain == u_mutant.u_fit.history_gain);
      assert (u_original.u_fit.history_index == u_mutant.u_fit.history_index);
      assert (u_original.theta_bias == u_mutant.theta_bias);
      assert (u_original.kappa == u_mutant.kappa);
    end

    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
      always_comb begin
        assert (u_original.g_lane[lane].u_derotator.low_product == u_mutant.g_lane[lane].u_derotator.low_product);
        assert (u_original.g_lane[lane].u_derotator.high_product == u_mutant.g_lane[lane].u_derotator.high_product);
        assert (u_original.g_lane[lane].u_derotator.theta_product == u_mutant.g_lane[lane].u_derotator.theta_product);
        assert (u_original.g_lane[lane].u_derotator.nonlinear == u_mutant.g_lane[lane].u_derotator.nonlinear);
        assert (u_original.g_lane[lane].u_derotator.theta_nonlinear == u_mutant.g_lane[lane].u_derotator.theta_nonlinear);
        assert (u_original.g_lane[lane].u_derotator.phase_step == u_mutant.g_lane[lane].u_derotator.phase_step);
        assert (u_original.g_lane[lane].u_derotator.lookup_sine == u_mutant.g_lane[lane].u_derotator.lookup_sine);
        assert (u_original.g_lane[lane].u_derotator.lookup_cosine == u_mutant.g_lane[lane].u_derotator.lookup_cosine);
        assert (u_original.g_lane[lane].u_derotator.quadrant == u_mutant.g_lane[lane].u_derotator.quadrant);
        assert (u_original.g_lane[lane].u_derotator.phase_lookup == u_mutant.g_lane[lane].u_derotator.phase_lookup);
        assert (u_original.g_lane[lane].u_derotator.sine_magnitude == u_mutant.g_lane[lane].u_derotator.sine_magnitude);
        assert (u_original.g_lane[lane].u_derotator.cosine_magnitude == u_mutant.g_lane[lane].u_derotator.cosine_magnitude);
        assert (u_original.g_lane[lane].u_derotator.phase_quadrant == u_mutant.g_lane[lane].u_derotator.phase_quadrant);
        assert (u_original.g_lane[lane].u_derotator.phase_multiply == u_mutant.g_lane[lane].u_derotator.phase_multiply);
        assert (u_original.g_lane[lane].u_derotator.phase_add == u_mutant.g_lane[lane].u_derotator.phase_add);
        assert (u_original.g_lane[lane].phase_rotated == u_mutant.g_lane[lane].phase_rotated);
        assert (u_original.g_lane[lane].phase_decision == u_mutant.g_lane[lane].phase_decision);
        assert (u_original.g_lane[lane].phase_combined == u_mutant.g_lane[lane].phase_combined);
        assert (u_original.g_lane[lane].phase_gain == u_mutant.g_lane[lane].phase_gain);
        assert (u_original.g_lane[lane].phase_product == u_mutant.g_lane[lane].phase_product);
      end

      // Sample path, stage by stage
      always_comb begin
        if (u_original.live_pipe[4]) begin
          assert (u_original.g_lane[lane].u_derotator.plus_i == u_mutant.g_lane[lane].u_derotator.plus_i);
          assert (u_original.g_lane[lane].u_derotator.plus_q == u_mutant.g_lane[lane].u_derotator.plus_q);
          assert (u_original.g_lane[lane].u_derotator.minus_i == u_mutant.g_lane[lane].u_derotator.minus_i);
          assert (u_original.g_lane[lane].u_derotator.minus_q == u_mutant.g_lane[lane].u_derotator.minus_q);
        end
        if (u_original.live_pipe[5]) begin
          assert (u_original.g_lane[lane].u_derotator.i_for_cosine == u_mutant.g_lane[lane].u_derotator.i_for_cosine);
          assert (u_original.g_lane[lane].u_derotator.q_for_sine == u_mutant.g_lane[lane].u_derotator.q_for_sine);
          assert (u_original.g_lane[lane].u_derotator.q_for_cosine == u_mutant.g_lane[lane].u_derotator.q_for_cosine);
          assert (u_original.g_lane[lane].u_derotator.i_for_sine == u_mutant.g_lane[lane].u_derotator.i_for_sine);
        end
        if (u_original.live_pipe[6]) begin
          assert (u_original.g_lane[lane].u_derotator.i_cosine == u_mutant.g_lane[lane].u_derotator.i_cosine);
          assert (u_original.g_lane[lane].u_derotator.q_sine == u_mutant.g_lane[lane].u_derotator.q_sine);
          assert (u_original.g_lane[lane].u_derotator.q_cosine == u_mutant.g_lane[lane].u_derotator.q_cosine);
          assert (u_original.g_lane[lane].u_derotator.i_sine == u_mutant.g_lane[lane].u_derotator.i_sine);
        end
        if (u_original.live_pipe[7]) begin
          assert (u_original.g_lane[lane].u_derotator.sum_i == u_mutant.g_lane[lane].u_derotator.sum_i);
          assert (u_original.g_lane[lane].u_derotator.sum_q == u_mutant.g_lane[lane].u_derotator.sum_q);
        end
        if (u_original.live_pipe[8]) begin
          assert (u_original.g_lane[lane].rotated_i == u_mutant.g_lane[lane].rotated_i);
          assert (u_original.g_lane[lane].rotated_q == u_mutant.g_lane[lane].rotated_q);
        end
        if (u_original.live_pipe[9]) begin
          assert (u_original.g_lane[lane].sign_i == u_mutant.g_lane[lane].sign_i);
          assert (u_original.g_lane[lane].sign_q == u_mutant.g_lane[lane].sign_q);
          assert (u_original.g_lane[lane].outer_count == u_mutant.g_lane[lane].outer_count);
          assert (u_original.g_lane[lane].scaled_i == u_mutant.g_lane[lane].scaled_i);
          assert (u_original.g_lane[lane].scaled_q == u_mutant.g_lane[lane].scaled_q);
          assert (u_original.g_lane[lane].error_i == u_mutant.g_lane[lane].error_i);
          assert (u_original.g_lane[lane].error_q == u_mutant.g_lane[lane].error_q);
          assert (u_original.g_lane[lane].magnitude_i == u_mutant.g_lane[lane].magnitude_i);
          assert (u_original.g_lane[lane].magnitude_q == u_mutant.g_lane[lane].magnitude_q);
        end
        if (u_original.live_pipe[10]) begin
          assert (u_original.g_lane[lane].combined == u_mutant.g_lane[lane].combined);
          assert (u_original.g_lane[lane].negate == u_mutant.g_lane[lane].negate);
          assert (u_original.g_lane[lane].outer_combined == u_mutant.g_lane[lane].outer_combined);
          assert (u_original.g_lane[lane].error_size_i == u_mutant.g_lane[lane].error_size_i);
          assert (u_original.g_lane[lane].error_size_q == u_mutant.g_lane[lane].error_size_q);
          assert (u_original.g_lane[lane].magnitude_sum == u_mutant.g_lane[lane].magnitude_sum);
        end
        if (u_original.live_pipe[11]) begin
          assert (u_original.g_lane[lane].gain_high == u_mutant.g_lane[lane].gain_high);
          assert (u_original.g_lane[lane].gain_low == u_mutant.g_lane[lane].gain_low);
          assert (u_original.g_lane[lane].negate_gain == u_mutant.g_lane[lane].negate_gain);
          assert (u_original.g_lane[lane].error_sum == u_mutant.g_lane[lane].error_sum);
          assert (u_original.g_lane[lane].amplitude_5 == u_mutant.g_lane[lane].amplitude_5);
          assert (u_original.g_lane[lane].amplitude_48 == u_mutant.g_lane[lane].amplitude_48);
          assert (u_original.g_lane[lane].amplitude_next == u_mutant.g_lane[lane].amplitude_next);
        end
        if (u_original.live_pipe[12]) begin
          assert (u_original.g_lane[lane].product == u_mutant.g_lane[lane].product);
          assert (u_original.g_lane[lane].negate_product == u_mutant.g_lane[lane].negate_product);
          assert (u_original.g_lane[lane].error_index == u_mutant.g_lane[lane].error_index);
          assert (u_original.g_lane[lane].amplitude_53 == u_mutant.g_lane[lane].amplitude_53);
          assert (u_original.g_lane[lane].amplitude_round == u_mutant.g_lane[lane].amplitude_round);
        end
      end
    end
  end

endmodule
