// =============================================================================
// energy_window_miter.sv: energy window and its consumers against the mutant
// =============================================================================

module energy_window_miter
  import tcpr_pkg::*;
(
  input  logic                                clk,
  input  logic                                core_rst_n,
  input  logic                                scan_en,
  input  logic [SCALE_W-1:0]                  cfg_scale,
  input  logic [(WINDOW_HALF+1)*WEIGHT_W-1:0] cfg_weights,
  input  logic [TABLE_SIZE*SOFT_W-1:0]        cfg_table,
  input  logic                                beat_live,
  input  logic                                beat_valid,
  input  logic                                beat_block_start,
  input  logic                                beat_load,
  input  logic [LANES-1:0]                    beat_pilot,
  input  logic [LANES*16-1:0]                 beat_data,
  input  logic [LANES*ENERGY_W-1:0]           fin_energy,
  input  logic [LANES-1:0]                    fin_pilot,
  input  logic [COEF_W-1:0]                   coef_theta,
  input  logic [COEF_W-1:0]                   coef_kappa,
  input  logic [COEF_W-1:0]                   coef_gain,
  input  logic [COEF_W-1:0]                   coef_index,
  input  logic [63:0]                         sym_rdata_0,
  input  logic [63:0]                         sym_rdata_1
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

  // beat_live leaves a register with the core reset. It falls only after a
  // reset edge and, once high, stays high until the next one. The environment
  // proof shows this of the input stage.
  logic live_before;
  logic reset_n_before;

  always_ff @(posedge clk) begin
    live_before    <= beat_live;
    reset_n_before <= core_rst_n;
  end

  always_comb begin
    if (!reset_n_before)
      assume (!beat_live);
    if (live_before && reset_n_before)
      assume (beat_live);
  end

  // ---------------------------------------------------------------------------
  // Original
  // ---------------------------------------------------------------------------

  // The window stream feeds the slicer and the final derotator, and nothing
  // else. Both copies share the symbol memory data, which is sound because
  // the memory pins are checked equal in every cycle.

  logic                      original_window_live;
  logic                      original_window_valid;
  logic                      original_window_block_start;
  logic                      original_window_load;
  logic [LANES-1:0]          original_window_pilot;
  logic [LANES*16-1:0]       original_window_data;
  logic [LANES*ENERGY_W-1:0] original_window_energy;
  logic                      original_sl_live;
  logic                      original_sl_blk_start;
  logic [LANES-1:0]          original_sl_pilot;
  logic [LANES*ENERGY_W-1:0] original_sl_energy;
  logic [LANES*AMP_W-1:0]    original_sl_amp;
  logic [LANES*PHASE_W-1:0]  original_sl_phase;
  logic [LANES*SOFT_W-1:0]   original_sl_weight;
  logic                      original_ram0_wen;
  logic [6:0]                original_ram0_waddr;
  logic [63:0]               original_ram0_wdata;
  logic                      original_ram0_ren;
  logic [6:0]                original_ram0_raddr;
  logic                      original_ram1_wen;
  logic [6:0]                original_ram1_waddr;
  logic [63:0]               original_ram1_wdata;
  logic                      original_ram1_ren;
  logic [6:0]                original_ram1_raddr;
  logic                      original_out_valid;
  logic [LANES*16-1:0]       original_out_data;
  logic [LANES-1:0]          original_out_pilot;
  logic                      original_out_block;
  logic [COEF_W-1:0]         original_out_gain;

  tcpr_energy_window u_original_window (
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
    .window_live        (original_window_live),
    .window_valid       (original_window_valid),
    .window_block_start (original_window_block_start),
    .window_load        (original_window_load),
    .window_pilot       (original_window_pilot),
    .window_data        (original_window_data),
    .window_energy      (original_window_energy)
  );

  tcpr_slicer u_original_slicer (
    .clk                (clk),
    .core_rst_n         (core_rst_n),
    .scan_en            (scan_en),
    .cfg_table          (cfg_table),
    .coef_theta         (coef_theta),
    .coef_kappa         (coef_kappa),
    .coef_index         (coef_index),
    .window_live        (original_window_live),
    .window_valid       (original_window_valid),
    .window_block_start (original_window_block_start),
    .window_load        (original_window_load),
    .window_pilot       (original_window_pilot),
    .window_data        (original_window_data),
    .window_energy      (original_window_energy),
    .sl_live            (original_sl_live),
    .sl_valid           (),
    .sl_blk_start       (original_sl_blk_start),
    .sl_pilot           (original_sl_pilot),
    .sl_energy          (original_sl_energy),
    .sl_amp             (original_sl_amp),
    .sl_phase           (original_sl_phase),
    .sl_weight          (original_sl_weight)
  );

  tcpr_final_derotator u_original_final (
    .clk            (clk),
    .core_rst_n     (core_rst_n),
    .scan_en        (scan_en),
    .window_live    (original_window_live),
    .window_valid   (original_window_valid),
    .window_data    (original_window_data),
    .fin_energy     (fin_energy),
    .fin_pilot      (fin_pilot),
    .coef_theta     (coef_theta),
    .coef_kappa     (coef_kappa),
    .coef_gain      (coef_gain),
    .coef_index     (coef_index),
    .sym_ram0_wen   (original_ram0_wen),
    .sym_ram0_waddr (original_ram0_waddr),
    .sym_ram0_wdata (original_ram0_wdata),
    .sym_ram0_ren   (original_ram0_ren),
    .sym_ram0_raddr (original_ram0_raddr),
    .sym_ram0_rdata (sym_rdata_0),
    .sym_ram1_wen   (original_ram1_wen),
    .sym_ram1_waddr (original_ram1_waddr),
    .sym_ram1_wdata (original_ram1_wdata),
    .sym_ram1_ren   (original_ram1_ren),
    .sym_ram1_raddr (original_ram1_raddr),
    .sym_ram1_rdata (sym_rdata_1),
    .out_valid      (original_out_valid),
    .out_data       (original_out_data),
    .out_pilot      (original_out_pilot),
    .out_block      (original_out_block),
    .out_gain       (original_out_gain)
  );

  // ---------------------------------------------------------------------------
  // Mutant
  // ---------------------------------------------------------------------------

  logic                      mutant_window_live;
  logic                      mutant_window_valid;
  logic                      mutant_window_block_start;
  logic                      mutant_window_load;
  logic [LANES-1:0]          mutant_window_pilot;
  logic [LANES*16-1:0]       mutant_window_data;
  logic [LANES*ENERGY_W-1:0] mutant_window_energy;
  logic                      mutant_sl_live;
  logic                      mutant_sl_blk_start;
  logic [LANES-1:0]          mutant_sl_pilot;
  logic [LANES*ENERGY_W-1:0] mutant_sl_energy;
  logic [LANES*AMP_W-1:0]    mutant_sl_amp;
  logic [LANES*PHASE_W-1:0]  mutant_sl_phase;
  logic [LANES*SOFT_W-1:0]   mutant_sl_weight;
  logic                      mutant_ram0_wen;
  logic [6:0]                mutant_ram0_waddr;
  logic [63:0]               mutant_ram0_wdata;
  logic                      mutant_ram0_ren;
  logic [6:0]                mutant_ram0_raddr;
  logic                      mutant_ram1_wen;
  logic [6:0]                mutant_ram1_waddr;
  logic [63:0]               mutant_ram1_wdata;
  logic                      mutant_ram1_ren;
  logic [6:0]                mutant_ram1_raddr;
  logic                      mutant_out_valid;
  logic [LANES*16-1:0]       mutant_out_data;
  logic [LANES-1:0]          mutant_out_pilot;
  logic                      mutant_out_block;
  logic [COEF_W-1:0]         mutant_out_gain;

  tcpr_energy_window_mutant u_mutant_window (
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
    .window_live        (mutant_window_live),
    .window_valid       (mutant_window_valid),
    .window_block_start (mutant_window_block_start),
    .window_load        (mutant_window_load),
    .window_pilot       (mutant_window_pilot),
    .window_data        (mutant_window_data),
    .window_energy      (mutant_window_energy)
  );

  tcpr_slicer u_mutant_slicer (
    .clk                (clk),
    .core_rst_n         (core_rst_n),
    .scan_en            (scan_en),
    .cfg_table          (cfg_table),
    .coef_theta         (coef_theta),
    .coef_kappa         (coef_kappa),
    .coef_index         (coef_index),
    .window_live        (mutant_window_live),
    .window_valid       (mutant_window_valid),
    .window_block_start (mutant_window_block_start),
    .window_load        (mutant_window_load),
    .window_pilot       (mutant_window_pilot),
    .window_data        (mutant_window_data),
    .window_energy      (mutant_window_energy),
    .sl_live            (mutant_sl_live),
    .sl_valid           (),
    .sl_blk_start       (mutant_sl_blk_start),
    .sl_pilot           (mutant_sl_pilot),
    .sl_energy          (mutant_sl_energy),
    .sl_amp             (mutant_sl_amp),
    .sl_phase           (mutant_sl_phase),
    .sl_weight          (mutant_sl_weight)
  );

  tcpr_final_derotator u_mutant_final (
    .clk            (clk),
    .core_rst_n     (core_rst_n),
    .scan_en        (scan_en),
    .window_live    (mutant_window_live),
    .window_valid   (mutant_window_valid),
    .window_data    (mutant_window_data),
    .fin_energy     (fin_energy),
    .fin_pilot      (fin_pilot),
    .coef_theta     (coef_theta),
    .coef_kappa     (coef_kappa),
    .coef_gain      (coef_gain),
    .coef_index     (coef_index),
    .sym_ram0_wen   (mutant_ram0_wen),
    .sym_ram0_waddr (mutant_ram0_waddr),
    .sym_ram0_wdata (mutant_ram0_wdata),
    .sym_ram0_ren   (mutant_ram0_ren),
    .sym_ram0_raddr (mutant_ram0_raddr),
    .sym_ram0_rdata (sym_rdata_0),
    .sym_ram1_wen   (mutant_ram1_wen),
    .sym_ram1_waddr (mutant_ram1_waddr),
    .sym_ram1_wdata (mutant_ram1_wdata),
    .sym_ram1_ren   (mutant_ram1_ren),
    .sym_ram1_raddr (mutant_ram1_raddr),
    .sym_ram1_rdata (sym_rdata_1),
    .out_valid      (mutant_out_valid),
    .out_data       (mutant_out_data),
    .out_pilot      (mutant_out_pilot),
    .out_block      (mutant_out_block),
    .out_gain       (mutant_out_gain)
  );

  // ---------------------------------------------------------------------------
  // Stale valid bits
  // ---------------------------------------------------------------------------

  // The mutant's window_valid differs only in beats ahead of the first live
  // beat after a reset. The final derotator delays window_valid by
  // ARRIVAL_LAG cycles without a reset and counts live beats to decide when
  // a beat arrives, so such a beat leaves the delay line before the count
  // gets there. The registers below repeat the two valid pipelines, the live
  // pipeline and that count from the miter's signals, so that ABC can merge
  // them with the copies' own registers. The invariant is checked with the
  // other assertions and hands the solver the 186 terms that it would
  // otherwise have to find itself.
  localparam int WINDOW_DEPTH = 12;
  localparam int ARRIVAL_LAG  = 14 + FIN_LAG;

  logic [WINDOW_DEPTH-1:0] live_pipe;
  logic [WINDOW_DEPTH-1:0] original_valid_pipe;
  logic [WINDOW_DEPTH-1:0] mutant_valid_pipe;
  logic [ARRIVAL_LAG-1:0]  original_valid_delay;
  logic [ARRIVAL_LAG-1:0]  mutant_valid_delay;
  logic [7:0]              write_address;
  logic                    filled;
  logic                    arrival_live;
  logic                    stale_invariant;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      live_pipe           <= '0;
      original_valid_pipe <= '0;
      write_address       <= '0;
      filled              <= 1'b0;
      arrival_live        <= 1'b0;
    end else begin
      live_pipe           <= {live_pipe[WINDOW_DEPTH-2:0], beat_live};
      original_valid_pipe <= {original_valid_pipe[WINDOW_DEPTH-2:0], beat_valid};
      if (original_window_live)
        write_address <= write_address + 8'd1;
      if (original_window_live && write_address == 8'(ARRIVAL_LAG - 2))
        filled <= 1'b1;
      arrival_live <= original_window_live && filled;
    end
    mutant_valid_pipe    <= {mutant_valid_pipe[WINDOW_DEPTH-2:0], beat_valid};
    original_valid_delay <= {original_valid_delay[ARRIVAL_LAG-2:0], original_window_valid};
    mutant_valid_delay   <= {mutant_valid_delay[ARRIVAL_LAG-2:0], mutant_window_valid};
  end

  always_comb begin
    stale_invariant = 1'b1;
    for (int stage = 0; stage < WINDOW_DEPTH; stage++) begin
      if (original_valid_pipe[stage] != mutant_valid_pipe[stage])
        stale_invariant &= (live_pipe >> stage) == '0 && write_address == '0 && !filled;
    end
    for (int stage = 0; stage < ARRIVAL_LAG; stage++) begin
      if (original_valid_delay[stage] != mutant_valid_delay[stage])
        stale_invariant &= write_address <= 8'(stage)
                           && (!filled || (stage == ARRIVAL_LAG - 1 && write_address == 8'(ARRIVAL_LAG - 1)))
                           && (stage != ARRIVAL_LAG - 1 || !arrival_live);
    end
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  // The slicer's weight is checked only with sl_live, because the terms unit
  // clears the weight of every beat that is not live (arrive_weight_1).
  always_comb begin
    assert (stale_invariant);
    assert (original_sl_live == mutant_sl_live);
    assert (original_sl_blk_start == mutant_sl_blk_start);
    assert (original_sl_pilot == mutant_sl_pilot);
    assert (original_sl_energy == mutant_sl_energy);
    assert (original_sl_amp == mutant_sl_amp);
    assert (original_sl_phase == mutant_sl_phase);
    if (original_sl_live)
      assert (original_sl_weight == mutant_sl_weight);
    assert (original_ram0_wen == mutant_ram0_wen);
    assert (original_ram0_waddr == mutant_ram0_waddr);
    assert (original_ram0_wdata == mutant_ram0_wdata);
    assert (original_ram0_ren == mutant_ram0_ren);
    assert (original_ram0_raddr == mutant_ram0_raddr);
    assert (original_ram1_wen == mutant_ram1_wen);
    assert (original_ram1_waddr == mutant_ram1_waddr);
    assert (original_ram1_wdata == mutant_ram1_wdata);
    assert (original_ram1_ren == mutant_ram1_ren);
    assert (original_ram1_raddr == mutant_ram1_raddr);
    assert (original_out_valid == mutant_out_valid);
    assert (original_out_data == mutant_out_data);
    assert (original_out_pilot == mutant_out_pilot);
    assert (original_out_block == mutant_out_block);
    assert (original_out_gain == mutant_out_gain);
  end

endmodule
