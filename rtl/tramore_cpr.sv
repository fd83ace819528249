// =============================================================================
// tramore_cpr.sv: Tramore-CPR top level
// =============================================================================

module tramore_cpr
  import tcpr_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  pclk,
  input  logic                  presetn,

  input  logic                  in_valid,
  input  logic [LANES*16-1:0]   in_data,
  input  logic [LANES-1:0]      in_pilot,

  output logic                  out_valid,
  output logic [LANES*16-1:0]   out_data,
  output logic [LANES-1:0]      out_pilot,
  output logic                  out_block,
  output logic [COEF_W-1:0]     out_gain,

  input  logic [APB_ADDR_W-1:0] apb_paddr,
  input  logic                  apb_psel,
  input  logic                  apb_penable,
  input  logic                  apb_pwrite,
  input  logic [APB_DATA_W-1:0] apb_pwdata,
  output logic [APB_DATA_W-1:0] apb_prdata,
  output logic                  apb_pready,
  output logic                  apb_pslverr,

  input  logic                  test_mode,
  input  logic                  scan_en,
  input  logic [15:0]           scan_in,
  output logic [15:0]           scan_out
);

  // ===========================================================================
  // Resets
  // ===========================================================================

  logic core_rst_n;
  logic apb_rst_n;

  tcpr_reset_sync u_core_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (core_rst_n)
  );

  tcpr_reset_sync u_apb_reset_sync (
    .clk        (pclk),
    .rst_n      (presetn),
    .test_mode  (test_mode),
    .rst_sync_n (apb_rst_n)
  );

  // Scan chains are stitched in the flow
  assign scan_out = '0;

  // ===========================================================================
  // Register file and crossings
  // ===========================================================================

  logic [SCALE_W-1:0]                  applied_scale;
  logic [SPACING_W-1:0]                applied_spacing;
  logic [(WINDOW_HALF+1)*WEIGHT_W-1:0] applied_weights;
  logic [TABLE_SIZE*SOFT_W-1:0]        applied_table;
  logic                                cfg_busy;
  logic                                cfg_wanted;
  logic                                cfg_send;

  logic                                status_take;
  logic [COEF_W-1:0]                   status_theta;
  logic [COEF_W-1:0]                   status_kappa;
  logic [COEF_W-1:0]                   status_gain;
  logic [COEF_W-1:0]                   status_index;
  logic [15:0]                         status_slips;
  logic [23:0]                         status_load_block;
  logic [7:0]                          status_load_count;

  logic                                in_blk_next;
  logic [23:0]                         in_block;
  logic                                cfg_load;
  logic [SCALE_W-1:0]                  cfg_scale;
  logic [SPACING_W-1:0]                cfg_spacing;
  logic [(WINDOW_HALF+1)*WEIGHT_W-1:0] cfg_weights;
  logic [TABLE_SIZE*SOFT_W-1:0]        cfg_table;
  logic [23:0]                         load_block;
  logic [7:0]                          load_count;

  logic [COEF_W-1:0]                   coef_theta;
  logic [COEF_W-1:0]                   coef_kappa;
  logic [COEF_W-1:0]                   coef_gain;
  logic [COEF_W-1:0]                   coef_index;
  logic                                coef_write;
  logic [15:0]                         pilot_slips;

  tcpr_regfile u_regfile (
    .pclk              (pclk),
    .apb_rst_n         (apb_rst_n),
    .scan_en           (scan_en),
    .apb_paddr         (apb_paddr),
    .apb_psel          (apb_psel),
    .apb_penable       (apb_penable),
    .apb_pwrite        (apb_pwrite),
    .apb_pwdata        (apb_pwdata),
    .apb_prdata        (apb_prdata),
    .apb_pready        (apb_pready),
    .apb_pslverr       (apb_pslverr),
    .applied_scale     (applied_scale),
    .applied_spacing   (applied_spacing),
    .applied_weights   (applied_weights),
    .applied_table     (applied_table),
    .cfg_busy          (cfg_busy),
    .cfg_wanted        (cfg_wanted),
    .cfg_send          (cfg_send),
    .status_take       (status_take),
    .status_theta      (status_theta),
    .status_kappa      (status_kappa),
    .status_gain       (status_gain),
    .status_index      (status_index),
    .status_slips      (status_slips),
    .status_load_block (status_load_block),
    .status_load_count (status_load_count)
  );

  tcpr_cfg_cross u_cfg_cross (
    .pclk            (pclk),
    .apb_rst_n       (apb_rst_n),
    .cfg_send        (cfg_send),
    .cfg_busy        (cfg_busy),
    .cfg_wanted      (cfg_wanted),
    .applied_scale   (applied_scale),
    .applied_spacing (applied_spacing),
    .applied_weights (applied_weights),
    .applied_table   (applied_table),
    .clk             (clk),
    .core_rst_n      (core_rst_n),
    .scan_en         (scan_en),
    .in_blk_next     (in_blk_next),
    .in_block        (in_block),
    .cfg_load        (cfg_load),
    .cfg_scale       (cfg_scale),
    .cfg_spacing     (cfg_spacing),
    .cfg_weights     (cfg_weights),
    .cfg_table       (cfg_table),
    .load_block      (load_block),
    .load_count      (load_count)
  );

  tcpr_status_cross u_status_cross (
    .clk               (clk),
    .core_rst_n        (core_rst_n),
    .scan_en           (scan_en),
    .coef_theta        (coef_theta),
    .coef_kappa        (coef_kappa),
    .coef_gain         (coef_gain),
    .coef_index        (coef_index),
    .pilot_slips       (pilot_slips),
    .load_block        (load_block),
    .load_count        (load_count),
    .pclk              (pclk),
    .apb_rst_n         (apb_rst_n),
    .status_take       (status_take),
    .status_theta      (status_theta),
    .status_kappa      (status_kappa),
    .status_gain       (status_gain),
    .status_index      (status_index),
    .status_slips      (status_slips),
    .status_load_block (status_load_block),
    .status_load_count (status_load_count)
  );

  // ===========================================================================
  // Input stage, energy window, slicer and pilot grid
  // ===========================================================================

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
  logic                      sl_blk_start;
  logic [LANES-1:0]          sl_pilot;
  logic [LANES*ENERGY_W-1:0] sl_energy;
  logic [LANES*AMP_W-1:0]    sl_amp;
  logic [LANES*PHASE_W-1:0]  sl_phase;
  logic [LANES*SOFT_W-1:0]   sl_weight;

  tcpr_input_stage u_input_stage (
    .clk              (clk),
    .core_rst_n       (core_rst_n),
    .in_valid         (in_valid),
    .in_data          (in_data),
    .in_pilot         (in_pilot),
    .cfg_load         (cfg_load),
    .in_blk_next      (in_blk_next),
    .in_block         (in_block),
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

  // The slicer's valid flag is not needed downstream, because an invalid
  // beat already carries a weight of 0.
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
    .sl_blk_start       (sl_blk_start),
    .sl_pilot           (sl_pilot),
    .sl_energy          (sl_energy),
    .sl_amp             (sl_amp),
    .sl_phase           (sl_phase),
    .sl_weight          (sl_weight)
  );

  tcpr_pilot_grid u_pilot_grid (
    .clk         (clk),
    .core_rst_n  (core_rst_n),
    .scan_en     (scan_en),
    .cfg_spacing (cfg_spacing),
    .beat_valid  (beat_valid),
    .beat_load   (beat_load),
    .beat_pilot  (beat_pilot),
    .pilot_slips (pilot_slips)
  );

  // ===========================================================================
  // Terms, window sums and solver
  // ===========================================================================

  // Memory ports
  logic        err_ram0_wen;
  logic [6:0]  err_ram0_waddr;
  logic [63:0] err_ram0_wdata;
  logic        err_ram0_ren;
  logic [6:0]  err_ram0_raddr;
  logic [63:0] err_ram0_rdata;
  logic        err_ram1_wen;
  logic [6:0]  err_ram1_waddr;
  logic [63:0] err_ram1_wdata;
  logic        err_ram1_ren;
  logic [6:0]  err_ram1_raddr;
  logic [63:0] err_ram1_rdata;
  logic        nrg_ram0_wen;
  logic [6:0]  nrg_ram0_waddr;
  logic [63:0] nrg_ram0_wdata;
  logic        nrg_ram0_ren;
  logic [6:0]  nrg_ram0_raddr;
  logic [63:0] nrg_ram0_rdata;
  logic        nrg_ram1_wen;
  logic [6:0]  nrg_ram1_waddr;
  logic [63:0] nrg_ram1_wdata;
  logic        nrg_ram1_ren;
  logic [6:0]  nrg_ram1_raddr;
  logic [63:0] nrg_ram1_rdata;
  logic        sym_ram0_wen;
  logic [6:0]  sym_ram0_waddr;
  logic [63:0] sym_ram0_wdata;
  logic        sym_ram0_ren;
  logic [6:0]  sym_ram0_raddr;
  logic [63:0] sym_ram0_rdata;
  logic        sym_ram1_wen;
  logic [6:0]  sym_ram1_waddr;
  logic [63:0] sym_ram1_wdata;
  logic        sym_ram1_ren;
  logic [6:0]  sym_ram1_raddr;
  logic [63:0] sym_ram1_rdata;

  logic [LANES*ENERGY_W-1:0] fin_energy;
  logic [LANES-1:0]          fin_pilot;

  logic                      net_live;
  logic                      net_blk_start;
  logic [SUM_W-1:0]          net_s0;
  logic [SUM_W-1:0]          net_s1;
  logic [SUM_W-1:0]          net_s2;
  logic [SUM_W-1:0]          net_s3;
  logic [SUM_W-1:0]          net_s4;
  logic [SUM_W-1:0]          net_np;
  logic [SUM_W-1:0]          net_sa;
  logic [PHASE_W-1:0]        frame_delta;
  logic [PHASE_W-1:0]        frame_prior;

  logic [SUM_W-1:0]          fix_value;
  logic                      fix_s3;
  logic                      fix_s4;

  logic                      snap_take;
  logic [SUM_W-1:0]          sum_s0;
  logic [SUM_W-1:0]          sum_s1;
  logic [SUM_W-1:0]          sum_s2;
  logic [SUM_W-1:0]          sum_s3;
  logic [SUM_W-1:0]          sum_s4;
  logic [SUM_W-1:0]          sum_np;
  logic [SUM_W-1:0]          sum_sa;

  tcpr_terms u_terms (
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
    .err_ram0_wen   (err_ram0_wen),
    .err_ram0_waddr (err_ram0_waddr),
    .err_ram0_wdata (err_ram0_wdata),
    .err_ram0_ren   (err_ram0_ren),
    .err_ram0_raddr (err_ram0_raddr),
    .err_ram0_rdata (err_ram0_rdata),
    .err_ram1_wen   (err_ram1_wen),
    .err_ram1_waddr (err_ram1_waddr),
    .err_ram1_wdata (err_ram1_wdata),
    .err_ram1_ren   (err_ram1_ren),
    .err_ram1_raddr (err_ram1_raddr),
    .err_ram1_rdata (err_ram1_rdata),
    .nrg_ram0_wen   (nrg_ram0_wen),
    .nrg_ram0_waddr (nrg_ram0_waddr),
    .nrg_ram0_wdata (nrg_ram0_wdata),
    .nrg_ram0_ren   (nrg_ram0_ren),
    .nrg_ram0_raddr (nrg_ram0_raddr),
    .nrg_ram0_rdata (nrg_ram0_rdata),
    .nrg_ram1_wen   (nrg_ram1_wen),
    .nrg_ram1_waddr (nrg_ram1_waddr),
    .nrg_ram1_wdata (nrg_ram1_wdata),
    .nrg_ram1_ren   (nrg_ram1_ren),
    .nrg_ram1_raddr (nrg_ram1_raddr),
    .nrg_ram1_rdata (nrg_ram1_rdata),
    .fin_energy     (fin_energy),
    .fin_pilot      (fin_pilot),
    .net_live       (net_live),
    .net_blk_start  (net_blk_start),
    .net_s0         (net_s0),
    .net_s1         (net_s1),
    .net_s2         (net_s2),
    .net_s3         (net_s3),
    .net_s4         (net_s4),
    .net_np         (net_np),
    .net_sa         (net_sa),
    .frame_delta    (frame_delta),
    .frame_prior    (frame_prior)
  );

  tcpr_window_sums u_window_sums (
    .clk           (clk),
    .core_rst_n    (core_rst_n),
    .net_live      (net_live),
    .net_blk_start (net_blk_start),
    .net_s0        (net_s0),
    .net_s1        (net_s1),
    .net_s2        (net_s2),
    .net_s3        (net_s3),
    .net_s4        (net_s4),
    .net_np        (net_np),
    .net_sa        (net_sa),
    .fix_value     (fix_value),
    .fix_s3        (fix_s3),
    .fix_s4        (fix_s4),
    .snap_take     (snap_take),
    .sum_s0        (sum_s0),
    .sum_s1        (sum_s1),
    .sum_s2        (sum_s2),
    .sum_s3        (sum_s3),
    .sum_s4        (sum_s4),
    .sum_np        (sum_np),
    .sum_sa        (sum_sa)
  );

  tcpr_solver u_solver (
    .clk         (clk),
    .core_rst_n  (core_rst_n),
    .scan_en     (scan_en),
    .snap_take   (snap_take),
    .sum_s0      (sum_s0),
    .sum_s1      (sum_s1),
    .sum_s2      (sum_s2),
    .sum_s3      (sum_s3),
    .sum_s4      (sum_s4),
    .sum_np      (sum_np),
    .sum_sa      (sum_sa),
    .frame_delta (frame_delta),
    .frame_prior (frame_prior),
    .fix_value   (fix_value),
    .fix_s3      (fix_s3),
    .fix_s4      (fix_s4),
    .coef_theta  (coef_theta),
    .coef_kappa  (coef_kappa),
    .coef_gain   (coef_gain),
    .coef_index  (coef_index),
    .coef_write  (coef_write)
  );

  // ===========================================================================
  // Final derotator and outputs
  // ===========================================================================

  tcpr_final_derotator u_final_derotator (
    .clk          (clk),
    .core_rst_n   (core_rst_n),
    .scan_en      (scan_en),
    .window_live  (window_live),
    .window_valid (window_valid),
    .window_data  (window_data),
    .fin_energy   (fin_energy),
    .fin_pilot    (fin_pilot),
    .coef_theta   (coef_theta),
    .coef_kappa   (coef_kappa),
    .coef_gain    (coef_gain),
    .coef_index   (coef_index),
    .sym_ram0_wen   (sym_ram0_wen),
    .sym_ram0_waddr (sym_ram0_waddr),
    .sym_ram0_wdata (sym_ram0_wdata),
    .sym_ram0_ren   (sym_ram0_ren),
    .sym_ram0_raddr (sym_ram0_raddr),
    .sym_ram0_rdata (sym_ram0_rdata),
    .sym_ram1_wen   (sym_ram1_wen),
    .sym_ram1_waddr (sym_ram1_waddr),
    .sym_ram1_wdata (sym_ram1_wdata),
    .sym_ram1_ren   (sym_ram1_ren),
    .sym_ram1_raddr (sym_ram1_raddr),
    .sym_ram1_rdata (sym_ram1_rdata),
    .out_valid    (out_valid),
    .out_data     (out_data),
    .out_pilot    (out_pilot),
    .out_block    (out_block),
    .out_gain     (out_gain)
  );

  // ===========================================================================
  // Memories
  // ===========================================================================

  tcpr_sram_2p u_sym_ram0 (
    .clk   (clk),
    .wen   (sym_ram0_wen),
    .waddr (sym_ram0_waddr),
    .wdata (sym_ram0_wdata),
    .ren   (sym_ram0_ren),
    .raddr (sym_ram0_raddr),
    .rdata (sym_ram0_rdata)
  );

  tcpr_sram_2p u_sym_ram1 (
    .clk   (clk),
    .wen   (sym_ram1_wen),
    .waddr (sym_ram1_waddr),
    .wdata (sym_ram1_wdata),
    .ren   (sym_ram1_ren),
    .raddr (sym_ram1_raddr),
    .rdata (sym_ram1_rdata)
  );

  tcpr_sram_2p u_nrg_ram0 (
    .clk   (clk),
    .wen   (nrg_ram0_wen),
    .waddr (nrg_ram0_waddr),
    .wdata (nrg_ram0_wdata),
    .ren   (nrg_ram0_ren),
    .raddr (nrg_ram0_raddr),
    .rdata (nrg_ram0_rdata)
  );

  tcpr_sram_2p u_nrg_ram1 (
    .clk   (clk),
    .wen   (nrg_ram1_wen),
    .waddr (nrg_ram1_waddr),
    .wdata (nrg_ram1_wdata),
    .ren   (nrg_ram1_ren),
    .raddr (nrg_ram1_raddr),
    .rdata (nrg_ram1_rdata)
  );

  tcpr_sram_2p u_err_ram0 (
    .clk   (clk),
    .wen   (err_ram0_wen),
    .waddr (err_ram0_waddr),
    .wdata (err_ram0_wdata),
    .ren   (err_ram0_ren),
    .raddr (err_ram0_raddr),
    .rdata (err_ram0_rdata)
  );

  tcpr_sram_2p u_err_ram1 (
    .clk   (clk),
    .wen   (err_ram1_wen),
    .waddr (err_ram1_waddr),
    .wdata (err_ram1_wdata),
    .ren   (err_ram1_ren),
    .raddr (err_ram1_raddr),
    .rdata (err_ram1_rdata)
  );

endmodule
