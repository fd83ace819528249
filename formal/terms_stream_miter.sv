// =============================================================================
// terms_stream_miter.sv: terms unit fed the two slicer data streams
// =============================================================================

module terms_stream_miter
  import tcpr_pkg::*;
#(
  parameter bit CONTROL = 0
) (
  input  logic                      clk,
  input  logic                      core_rst_n,
  input  logic                      scan_en,
  input  logic                      sl_live,
  input  logic                      sl_blk_start,
  input  logic [LANES-1:0]          sl_pilot,
  input  logic [LANES*ENERGY_W-1:0] sl_energy,
  input  logic [LANES*AMP_W-1:0]    sl_amp,
  input  logic [LANES*PHASE_W-1:0]  sl_phase,
  input  logic [LANES*SOFT_W-1:0]   sl_weight,
  input  logic [LANES*ENERGY_W-1:0] free_energy,
  input  logic [LANES*AMP_W-1:0]    free_amp,
  input  logic [LANES*PHASE_W-1:0]  free_phase,
  input  logic [LANES*SOFT_W-1:0]   free_weight,
  input  logic [COEF_W-1:0]         coef_theta,
  input  logic [COEF_W-1:0]         coef_index,
  input  logic                      coef_write,
  input  logic [3:0][63:0]          rdata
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
  // Data fields of each copy
  // ---------------------------------------------------------------------------

  // The mutant's energy, amplitude, phase and weight take free values in
  // every beat that is not live, which the slicer tasks allow. The control
  // task frees them in every beat.
  logic                      keep;
  logic [LANES*ENERGY_W-1:0] mutant_sl_energy;
  logic [LANES*AMP_W-1:0]    mutant_sl_amp;
  logic [LANES*PHASE_W-1:0]  mutant_sl_phase;
  logic [LANES*SOFT_W-1:0]   mutant_sl_weight;

  assign keep             = sl_live && !CONTROL;
  assign mutant_sl_energy = keep ? sl_energy : free_energy;
  assign mutant_sl_amp    = keep ? sl_amp : free_amp;
  assign mutant_sl_phase  = keep ? sl_phase : free_phase;
  assign mutant_sl_weight = keep ? sl_weight : free_weight;

  // ---------------------------------------------------------------------------
  // Memory pins, in the order err_ram0, err_ram1, nrg_ram0, nrg_ram1
  // ---------------------------------------------------------------------------

  logic [3:0]       original_wen;
  logic [3:0][6:0]  original_waddr;
  logic [3:0][63:0] original_wdata;
  logic [3:0]       original_ren;
  logic [3:0][6:0]  original_raddr;
  logic [3:0]       mutant_wen;
  logic [3:0][6:0]  mutant_waddr;
  logic [3:0][63:0] mutant_wdata;
  logic [3:0]       mutant_ren;
  logic [3:0][6:0]  mutant_raddr;

  // ---------------------------------------------------------------------------
  // Original
  // ---------------------------------------------------------------------------

  logic [LANES*ENERGY_W-1:0]   original_fin_energy;
  logic [LANES-1:0]            original_fin_pilot;
  logic                        original_net_live;
  logic                        original_net_blk_start;
  logic [SUM_W-1:0]            original_net_s0;
  logic [SUM_W-1:0]            original_net_s1;
  logic [SUM_W-1:0]            original_net_s2;
  logic [SUM_W-1:0]            original_net_s3;
  logic [SUM_W-1:0]            original_net_s4;
  logic [SUM_W-1:0]            original_net_np;
  logic [SUM_W-1:0]            original_net_sa;
  logic [PHASE_W-1:0]          original_frame_delta;
  logic [PHASE_W-1:0]          original_frame_prior;

  tcpr_terms u_original (
    .clk            (clk),
    .core_rst_n     (core_rst_n),
    .scan_en        (scan_en),
    .sl_live        (sl_live),
    .sl_blk_start   (sl_blk_start),
    .sl_pilot       (sl_pilot),
    .sl_energy      (sl_energy),
    .sl_amp         (sl_amp),
    .sl_phase       (sl_phase),
    .sl_weight      (sl_weight),
    .coef_theta     (coef_theta),
    .coef_index     (coef_index),
    .coef_write     (coef_write),
    .err_ram0_wen   (original_wen[0]),
    .err_ram0_waddr (original_waddr[0]),
    .err_ram0_wdata (original_wdata[0]),
    .err_ram0_ren   (original_ren[0]),
    .err_ram0_raddr (original_raddr[0]),
    .err_ram0_rdata (rdata[0]),
    .err_ram1_wen   (original_wen[1]),
    .err_ram1_waddr (original_waddr[1]),
    .err_ram1_wdata (original_wdata[1]),
    .err_ram1_ren   (original_ren[1]),
    .err_ram1_raddr (original_raddr[1]),
    .err_ram1_rdata (rdata[1]),
    .nrg_ram0_wen   (original_wen[2]),
    .nrg_ram0_waddr (original_waddr[2]),
    .nrg_ram0_wdata (original_wdata[2]),
    .nrg_ram0_ren   (original_ren[2]),
    .nrg_ram0_raddr (original_raddr[2]),
    .nrg_ram0_rdata (rdata[2]),
    .nrg_ram1_wen   (original_wen[3]),
    .nrg_ram1_waddr (original_waddr[3]),
    .nrg_ram1_wdata (original_wdata[3]),
    .nrg_ram1_ren   (original_ren[3]),
    .nrg_ram1_raddr (original_raddr[3]),
    .nrg_ram1_rdata (rdata[3]),
    .fin_energy     (original_fin_energy),
    .fin_pilot      (original_fin_pilot),
    .net_live       (original_net_live),
    .net_blk_start  (original_net_blk_start),
    .net_s0         (original_net_s0),
    .net_s1         (original_net_s1),
    .net_s2         (original_net_s2),
    .net_s3         (original_net_s3),
    .net_s4         (original_net_s4),
    .net_np         (original_net_np),
    .net_sa         (original_net_sa),
    .frame_delta    (original_frame_delta),
    .frame_prior    (original_frame_prior)
  );

  // ---------------------------------------------------------------------------
  // Mutant
  // ---------------------------------------------------------------------------

  // Both copies read the same free memory data, which holds for the real
  // memories because every write and read pin is checked equal below.
  logic [LANES*ENERGY_W-1:0]   mutant_fin_energy;
  logic [LANES-1:0]            mutant_fin_pilot;
  logic                        mutant_net_live;
  logic                        mutant_net_blk_start;
  logic [SUM_W-1:0]            mutant_net_s0;
  logic [SUM_W-1:0]            mutant_net_s1;
  logic [SUM_W-1:0]            mutant_net_s2;
  logic [SUM_W-1:0]            mutant_net_s3;
  logic [SUM_W-1:0]            mutant_net_s4;
  logic [SUM_W-1:0]            mutant_net_np;
  logic [SUM_W-1:0]            mutant_net_sa;
  logic [PHASE_W-1:0]          mutant_frame_delta;
  logic [PHASE_W-1:0]          mutant_frame_prior;

  tcpr_terms u_mutant (
    .clk            (clk),
    .core_rst_n     (core_rst_n),
    .scan_en        (scan_en),
    .sl_live        (sl_live),
    .sl_blk_start   (sl_blk_start),
    .sl_pilot       (sl_pilot),
    .sl_energy      (mutant_sl_energy),
    .sl_amp         (mutant_sl_amp),
    .sl_phase       (mutant_sl_phase),
    .sl_weight      (mutant_sl_weight),
    .coef_theta     (coef_theta),
    .coef_index     (coef_index),
    .coef_write     (coef_write),
    .err_ram0_wen   (mutant_wen[0]),
    .err_ram0_waddr (mutant_waddr[0]),
    .err_ram0_wdata (mutant_wdata[0]),
    .err_ram0_ren   (mutant_ren[0]),
    .err_ram0_raddr (mutant_raddr[0]),
    .err_ram0_rdata (rdata[0]),
    .err_ram1_wen   (mutant_wen[1]),
    .err_ram1_waddr (mutant_waddr[1]),
    .err_ram1_wdata (mutant_wdata[1]),
    .err_ram1_ren   (mutant_ren[1]),
    .err_ram1_raddr (mutant_raddr[1]),
    .err_ram1_rdata (rdata[1]),
    .nrg_ram0_wen   (mutant_wen[2]),
    .nrg_ram0_waddr (mutant_waddr[2]),
    .nrg_ram0_wdata (mutant_wdata[2]),
    .nrg_ram0_ren   (mutant_ren[2]),
    .nrg_ram0_raddr (mutant_raddr[2]),
    .nrg_ram0_rdata (rdata[2]),
    .nrg_ram1_wen   (mutant_wen[3]),
    .nrg_ram1_waddr (mutant_waddr[3]),
    .nrg_ram1_wdata (mutant_wdata[3]),
    .nrg_ram1_ren   (mutant_ren[3]),
    .nrg_ram1_raddr (mutant_raddr[3]),
    .nrg_ram1_rdata (rdata[3]),
    .fin_energy     (mutant_fin_energy),
    .fin_pilot      (mutant_fin_pilot),
    .net_live       (mutant_net_live),
    .net_blk_start  (mutant_net_blk_start),
    .net_s0         (mutant_net_s0),
    .net_s1         (mutant_net_s1),
    .net_s2         (mutant_net_s2),
    .net_s3         (mutant_net_s3),
    .net_s4         (mutant_net_s4),
    .net_np         (mutant_net_np),
    .net_sa         (mutant_net_sa),
    .frame_delta    (mutant_frame_delta),
    .frame_prior    (mutant_frame_prior)
  );

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  always_comb begin
    assert (original_fin_energy == mutant_fin_energy);
    assert (original_fin_pilot == mutant_fin_pilot);
    assert (original_net_live == mutant_net_live);
    assert (original_net_blk_start == mutant_net_blk_start);
    assert (original_net_s0 == mutant_net_s0);
    assert (original_net_s1 == mutant_net_s1);
    assert (original_net_s2 == mutant_net_s2);
    assert (original_net_s3 == mutant_net_s3);
    assert (original_net_s4 == mutant_net_s4);
    assert (original_net_np == mutant_net_np);
    assert (original_net_sa == mutant_net_sa);
    assert (original_frame_delta == mutant_frame_delta);
    assert (original_frame_prior == mutant_frame_prior);
    for (int ram = 0; ram < 4; ram++) begin
      assert (original_wen[ram] == mutant_wen[ram]);
      assert (original_waddr[ram] == mutant_waddr[ram]);
      assert (original_wdata[ram] == mutant_wdata[ram]);
      assert (original_ren[ram] == mutant_ren[ram]);
      assert (original_raddr[ram] == mutant_raddr[ram]);
    end
  end

endmodule
