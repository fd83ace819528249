// =============================================================================
// tcpr_terms.sv: frame, stored fields and net change of the sums
// =============================================================================

module tcpr_terms
  import tcpr_pkg::*;
(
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

  input  logic [COEF_W-1:0]         coef_theta,
  input  logic [COEF_W-1:0]         coef_index,
  input  logic                      coef_write,

  output logic                      err_ram0_wen,
  output logic [6:0]                err_ram0_waddr,
  output logic [63:0]               err_ram0_wdata,
  output logic                      err_ram0_ren,
  output logic [6:0]                err_ram0_raddr,
  input  logic [63:0]               err_ram0_rdata,
  output logic                      err_ram1_wen,
  output logic [6:0]                err_ram1_waddr,
  output logic [63:0]               err_ram1_wdata,
  output logic                      err_ram1_ren,
  output logic [6:0]                err_ram1_raddr,
  input  logic [63:0]               err_ram1_rdata,
  output logic                      nrg_ram0_wen,
  output logic [6:0]                nrg_ram0_waddr,
  output logic [63:0]               nrg_ram0_wdata,
  output logic                      nrg_ram0_ren,
  output logic [6:0]                nrg_ram0_raddr,
  input  logic [63:0]               nrg_ram0_rdata,
  output logic                      nrg_ram1_wen,
  output logic [6:0]                nrg_ram1_waddr,
  output logic [63:0]               nrg_ram1_wdata,
  output logic                      nrg_ram1_ren,
  output logic [6:0]                nrg_ram1_raddr,
  input  logic [63:0]               nrg_ram1_rdata,

  output logic [LANES*ENERGY_W-1:0] fin_energy,
  output logic [LANES-1:0]          fin_pilot,

  output logic                      net_live,
  output logic                      net_blk_start,
  output logic [SUM_W-1:0]          net_s0,
  output logic [SUM_W-1:0]          net_s1,
  output logic [SUM_W-1:0]          net_s2,
  output logic [SUM_W-1:0]          net_s3,
  output logic [SUM_W-1:0]          net_s4,
  output logic [SUM_W-1:0]          net_np,
  output logic [SUM_W-1:0]          net_sa,
  output logic [PHASE_W-1:0]        frame_delta,
  output logic [PHASE_W-1:0]        frame_prior
);

  // ---------------------------------------------------------------------------
  // Constants
  // ---------------------------------------------------------------------------

  // The final energy is read this many beats behind the departing read and
  // then passes the read cycle and two registers. The delay must be odd so
  // that the two reads of the energy pair always fall in different macros.
  localparam int         FIN_READ_DELAY = FIN_LAG - 3;
  localparam logic [7:0] FIN_ADDR_RESET = 8'(WINDOW_BEATS - FIN_READ_DELAY);
  localparam int         HISTORY_DEPTH  = 32;

  // ---------------------------------------------------------------------------
  // Stage 0: frame of the block
  // ---------------------------------------------------------------------------

  logic                 block_start_0;
  logic [COEF_W-1:0]    block_next;
  logic [COEF_W-1:0]    frame_target;
  logic [COEF_W-1:0]    frame_theta;
  logic [COEF_W-1:0]    prior_theta;
  logic [COEF_W-1:0]    prior_index;
  logic [PHASE_W-1:0]   frame_next;
  logic [PHASE_W-1:0]   frame_current;
  logic [PHASE_W-1:0]   frame_last;
  logic [PHASE_W-1:0]   frame_used;
  logic [PHASE_W-1:0]   block_delta;
  logic                 gclk_block;
  logic                 gclk_prior;

  assign block_start_0 = sl_live && sl_blk_start;
  assign frame_used    = sl_blk_start ? frame_next : frame_current;

  // The coefficient register already holds fit b - 7 when block b starts, so
  // the fit before it is kept beside it and both are matched by fit index.
  // The match is registered in three steps. That is safe because the block
  // number changes once in eight cycles and fit b - 8 stays in one of the two
  // registers from 14 cycles before block b until after its start.
  always_ff @(posedge clk) begin
    frame_target <= block_next - COEF_W'(BLOCK_BEATS);
    if (coef_index == frame_target) begin
      frame_theta <= coef_theta;
    end else if (prior_index == frame_target) begin
      frame_theta <= prior_theta;
    end else begin
      frame_theta <= '0;
    end
    frame_next <= frame_theta[COEF_W-1:6] + PHASE_W'(frame_theta[5]);
  end

  tcpr_clock_gate u_gate_prior (
    .clk     (clk),
    .enable  (coef_write || !core_rst_n),
    .scan_en (scan_en),
    .gclk    (gclk_prior)
  );

  always_ff @(posedge gclk_prior) begin
    if (!core_rst_n) begin
      prior_theta <= '0;
      prior_index <= '1;
    end else begin
      prior_theta <= coef_theta;
      prior_index <= coef_index;
    end
  end

  tcpr_clock_gate u_gate_block (
    .clk     (clk),
    .enable  (block_start_0 || !core_rst_n),
    .scan_en (scan_en),
    .gclk    (gclk_block)
  );

  always_ff @(posedge gclk_block) begin
    if (!core_rst_n) begin
      block_next    <= '0;
      frame_current <= '0;
      frame_last    <= '0;
      block_delta   <= '0;
    end else begin
      block_next    <= block_next + 1'b1;
      frame_current <= frame_next;
      frame_last    <= frame_current;
      block_delta   <= frame_next - frame_current;
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 0: arriving error and quarter-turn gate
  // ---------------------------------------------------------------------------

  logic [LANES-1:0][PHASE_W-1:0]  arrive_error_0;
  logic [LANES-1:0][SOFT_W-1:0]   arrive_weight_0;
  logic [LANES-1:0]               outside_quarter;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      arrive_error_0[lane]  = sl_phase[PHASE_W*lane +: PHASE_W] - frame_used;
      outside_quarter[lane] = (arrive_error_0[lane][9:8] == 2'b10)
                           || (arrive_error_0[lane][9:8] == 2'b01 && |arrive_error_0[lane][7:0]);
      arrive_weight_0[lane] = outside_quarter[lane] ? '0 : sl_weight[SOFT_W*lane +: SOFT_W];
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 0: ring addresses
  // ---------------------------------------------------------------------------

  logic [7:0] ring_addr;
  logic [7:0] fin_addr;
  logic       ring_full;
  logic       stream_started;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      ring_addr      <= '0;
      fin_addr       <= FIN_ADDR_RESET;
      ring_full      <= 1'b0;
      stream_started <= 1'b0;
    end else if (sl_live) begin
      ring_addr      <= ring_addr + 1'b1;
      fin_addr       <= fin_addr + 1'b1;
      ring_full      <= ring_full || (ring_addr == 8'hFF);
      stream_started <= 1'b1;
    end
  end

  // Departing reads, in the cycle before the address is written again
  assign err_ram0_ren   = ring_full && !ring_addr[0];
  assign err_ram1_ren   = ring_full && ring_addr[0];
  assign err_ram0_raddr = ring_addr[7:1];
  assign err_ram1_raddr = ring_addr[7:1];

  // Departing and final reads of the energy pair
  assign nrg_ram0_ren   = ring_addr[0] ? stream_started : ring_full;
  assign nrg_ram1_ren   = ring_addr[0] ? ring_full : stream_started;
  assign nrg_ram0_raddr = ring_addr[0] ? fin_addr[7:1] : ring_addr[7:1];
  assign nrg_ram1_raddr = ring_addr[0] ? ring_addr[7:1] : fin_addr[7:1];

  // ---------------------------------------------------------------------------
  // Stage 1: memory writes
  // ---------------------------------------------------------------------------

  logic                           live_1;
  logic                           block_start_1;
  logic [7:0]                     addr_1;
  logic                           depart_valid_1;
  logic [LANES-1:0][PHASE_W-1:0]  arrive_error_1;
  logic [LANES-1:0][SOFT_W-1:0]   arrive_weight_1;
  logic [LANES-1:0][ENERGY_W-1:0] arrive_energy_1;
  logic [LANES-1:0]               arrive_pilot_1;
  logic [LANES-1:0][AMP_W-1:0]    arrive_amp_1;
  logic [63:0]                    err_word;
  logic [63:0]                    nrg_word;

  // Fields of a beat that is not live are cleared so that no unknown value
  // reaches the running sums.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      live_1         <= 1'b0;
      block_start_1  <= 1'b0;
      depart_valid_1 <= 1'b0;
    end else begin
      live_1         <= sl_live;
      block_start_1  <= block_start_0;
      depart_valid_1 <= ring_full;
    end
  end

  always_ff @(posedge clk) begin
    addr_1 <= ring_addr;
    for (int lane = 0; lane < LANES; lane++) begin
      arrive_error_1[lane]  <= sl_live ? arrive_error_0[lane] : '0;
      arrive_weight_1[lane] <= sl_live ? arrive_weight_0[lane] : '0;
      arrive_energy_1[lane] <= sl_live ? sl_energy[ENERGY_W*lane +: ENERGY_W] : '0;
      arrive_pilot_1[lane]  <= sl_live && sl_pilot[lane];
      arrive_amp_1[lane]    <= sl_live ? sl_amp[AMP_W*lane +: AMP_W] : '0;
    end
  end

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      err_word[16*lane +: 16] = {arrive_weight_1[lane], arrive_error_1[lane]};
      nrg_word[16*lane +: 16] = {arrive_amp_1[lane], arrive_pilot_1[lane], arrive_energy_1[lane]};
    end
  end

  assign err_ram0_wen   = live_1 && !addr_1[0];
  assign err_ram1_wen   = live_1 && addr_1[0];
  assign err_ram0_waddr = addr_1[7:1];
  assign err_ram1_waddr = addr_1[7:1];
  assign err_ram0_wdata = err_word;
  assign err_ram1_wdata = err_word;
  assign nrg_ram0_wen   = live_1 && !addr_1[0];
  assign nrg_ram1_wen   = live_1 && addr_1[0];
  assign nrg_ram0_waddr = addr_1[7:1];
  assign nrg_ram1_waddr = addr_1[7:1];
  assign nrg_ram0_wdata = nrg_word;
  assign nrg_ram1_wdata = nrg_word;

  // ---------------------------------------------------------------------------
  // Stage 1: departing words and final energy
  // ---------------------------------------------------------------------------

  logic [63:0] depart_err_word;
  logic [63:0] depart_nrg_word;
  logic [63:0] fin_word;

  assign depart_err_word = addr_1[0] ? err_ram1_rdata : err_ram0_rdata;
  assign depart_nrg_word = addr_1[0] ? nrg_ram1_rdata : nrg_ram0_rdata;
  assign fin_word        = addr_1[0] ? nrg_ram0_rdata : nrg_ram1_rdata;

  logic [LANES*ENERGY_W-1:0] fin_energy_2;
  logic [LANES-1:0]          fin_pilot_2;

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      fin_energy_2[ENERGY_W*lane +: ENERGY_W] <= fin_word[16*lane +: ENERGY_W];
      fin_pilot_2[lane]                       <= fin_word[16*lane + 7];
    end
    fin_energy <= fin_energy_2;
    fin_pilot  <= fin_pilot_2;
  end

  // ---------------------------------------------------------------------------
  // Stage 2: fields into the lane products
  // ---------------------------------------------------------------------------

  logic                           live_2;
  logic                           block_start_2;
  logic [LANES-1:0][PHASE_W-1:0]  arrive_error_2;
  logic [LANES-1:0][SOFT_W-1:0]   arrive_weight_2;
  logic [LANES-1:0][ENERGY_W-1:0] arrive_energy_2;
  logic [LANES-1:0]               arrive_pilot_2;
  logic [LANES-1:0][AMP_W-1:0]    arrive_amp_2;
  logic [LANES-1:0][PHASE_W-1:0]  depart_error_2;
  logic [LANES-1:0][SOFT_W-1:0]   depart_weight_2;
  logic [LANES-1:0][ENERGY_W-1:0] depart_energy_2;
  logic [LANES-1:0]               depart_pilot_2;
  logic [LANES-1:0][AMP_W-1:0]    depart_amp_2;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      live_2        <= 1'b0;
      block_start_2 <= 1'b0;
    end else begin
      live_2        <= live_1;
      block_start_2 <= block_start_1;
    end
  end

  // Departing words are cleared for the first 256 beats, while the rings
  // hold nothing valid.
  always_ff @(posedge clk) begin
    arrive_error_2  <= arrive_error_1;
    arrive_weight_2 <= arrive_weight_1;
    arrive_energy_2 <= arrive_energy_1;
    arrive_pilot_2  <= arrive_pilot_1;
    arrive_amp_2    <= arrive_amp_1;
    for (int lane = 0; lane < LANES; lane++) begin
      depart_error_2[lane]  <= depart_valid_1 ? depart_err_word[16*lane +: PHASE_W] : '0;
      depart_weight_2[lane] <= depart_valid_1 ? depart_err_word[16*lane + PHASE_W +: SOFT_W] : '0;
      depart_energy_2[lane] <= depart_valid_1 ? depart_nrg_word[16*lane +: ENERGY_W] : '0;
      depart_pilot_2[lane]  <= depart_valid_1 && depart_nrg_word[16*lane + 7];
      depart_amp_2[lane]    <= depart_valid_1 ? depart_nrg_word[16*lane + 8 +: AMP_W] : '0;
    end
  end

  // ---------------------------------------------------------------------------
  // Frame offsets since arrival
  // ---------------------------------------------------------------------------

  // corr(b) = H(b) - H(b - 32) is kept as the running sum of the last 32 frame
  // moves. It equals the wrapped difference of the cumulative offsets and
  // needs 10 bits an entry instead of 16.
  logic [HISTORY_DEPTH-1:0][PHASE_W-1:0] delta_history;
  logic signed [15:0]                    correction;
  logic signed [15:0]                    correction_4;
  logic                                  gclk_history;

  tcpr_clock_gate u_gate_history (
    .clk     (clk),
    .enable  (block_start_2 || !core_rst_n),
    .scan_en (scan_en),
    .gclk    (gclk_history)
  );

  always_ff @(posedge gclk_history) begin
    if (!core_rst_n) begin
      delta_history <= '0;
      correction    <= '0;
    end else begin
      delta_history <= {delta_history[HISTORY_DEPTH-2:0], block_delta};
      correction    <= correction
                     + 16'($signed(block_delta))
                     - 16'($signed(delta_history[HISTORY_DEPTH-1]));
    end
  end

  always_ff @(posedge clk) begin
    correction_4 <= correction;
  end

  // ---------------------------------------------------------------------------
  // Stages 2 and 3: lane products
  // ---------------------------------------------------------------------------

  logic [LANES-1:0][5:0]  arrive_s;
  logic [LANES-1:0][12:0] arrive_sc;
  logic [LANES-1:0][15:0] arrive_se;
  logic [LANES-1:0][17:0] arrive_scc;
  logic [LANES-1:0][21:0] arrive_sce;
  logic [LANES-1:0][5:0]  depart_s;
  logic [LANES-1:0][12:0] depart_sc;
  logic [LANES-1:0][15:0] depart_se;
  logic [LANES-1:0][17:0] depart_scc;
  logic [LANES-1:0][21:0] depart_sce;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    tcpr_lane_terms u_arrive (
      .clk      (clk),
      .weight   (arrive_weight_2[lane]),
      .energy   (arrive_energy_2[lane]),
      .error    ($signed(arrive_error_2[lane])),
      .s_term   (arrive_s[lane]),
      .sc_term  (arrive_sc[lane]),
      .se_term  (arrive_se[lane]),
      .scc_term (arrive_scc[lane]),
      .sce_term (arrive_sce[lane])
    );

    tcpr_lane_terms u_depart (
      .clk      (clk),
      .weight   (depart_weight_2[lane]),
      .energy   (depart_energy_2[lane]),
      .error    ($signed(depart_error_2[lane])),
      .s_term   (depart_s[lane]),
      .sc_term  (depart_sc[lane]),
      .se_term  (depart_se[lane]),
      .scc_term (depart_scc[lane]),
      .sce_term (depart_sce[lane])
    );
  end

  // Pilot terms
  logic [LANES-1:0]            arrive_np;
  logic [LANES-1:0]            depart_np;
  logic [LANES-1:0][AMP_W-1:0] arrive_sa;
  logic [LANES-1:0][AMP_W-1:0] depart_sa;

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      arrive_sa[lane] <= arrive_pilot_2[lane] ? arrive_amp_2[lane] : '0;
      depart_sa[lane] <= depart_pilot_2[lane] ? depart_amp_2[lane] : '0;
    end
    arrive_np <= arrive_pilot_2;
    depart_np <= depart_pilot_2;
  end

  // ---------------------------------------------------------------------------
  // Departing frame correction terms
  // ---------------------------------------------------------------------------

  // A departing e is e_stored - corr, so the departing terms of S3 and S4
  // carry corr times the sums of s and s * c over the beat's four lanes.
  logic signed [14:0] depart_sc_total;
  logic        [7:0]  depart_s_total;
  logic signed [23:0] correction_low;
  logic signed [22:0] correction_high;
  logic signed [23:0] correction_s3;
  logic signed [30:0] correction_s4;

  always_ff @(posedge clk) begin
    depart_sc_total <= 15'($signed(depart_sc[0]))
                     + 15'($signed(depart_sc[1]))
                     + 15'($signed(depart_sc[2]))
                     + 15'($signed(depart_sc[3]));
    depart_s_total  <= 8'(depart_s[0]) + 8'(depart_s[1]) + 8'(depart_s[2]) + 8'(depart_s[3]);
    correction_low  <= correction_4 * $signed({1'b0, depart_sc_total[7:0]});
    correction_high <= correction_4 * $signed(depart_sc_total[14:8]);
    correction_s3   <= correction_4 * $signed({1'b0, depart_s_total});
    correction_s4   <= 31'(correction_low) + (31'(correction_high) <<< 8);
  end

  // ---------------------------------------------------------------------------
  // Stages 3 to 7: net change of S0, S1, S3, NP and SA
  // ---------------------------------------------------------------------------

  // Pairs of lanes
  logic        [6:0]  s0_arrive_pair [2];
  logic        [6:0]  s0_depart_pair [2];
  logic signed [13:0] s1_arrive_pair [2];
  logic signed [13:0] s1_depart_pair [2];
  logic signed [16:0] s3_arrive_pair [2];
  logic signed [16:0] s3_depart_pair [2];
  logic        [1:0]  np_arrive_pair [2];
  logic        [1:0]  np_depart_pair [2];
  logic        [8:0]  sa_arrive_pair [2];
  logic        [8:0]  sa_depart_pair [2];

  always_ff @(posedge clk) begin
    for (int pair = 0; pair < 2; pair++) begin
      s0_arrive_pair[pair] <= 7'(arrive_s[2*pair]) + 7'(arrive_s[2*pair+1]);
      s0_depart_pair[pair] <= 7'(depart_s[2*pair]) + 7'(depart_s[2*pair+1]);
      s1_arrive_pair[pair] <= 14'($signed(arrive_sc[2*pair])) + 14'($signed(arrive_sc[2*pair+1]));
      s1_depart_pair[pair] <= 14'($signed(depart_sc[2*pair])) + 14'($signed(depart_sc[2*pair+1]));
      s3_arrive_pair[pair] <= 17'($signed(arrive_se[2*pair])) + 17'($signed(arrive_se[2*pair+1]));
      s3_depart_pair[pair] <= 17'($signed(depart_se[2*pair])) + 17'($signed(depart_se[2*pair+1]));
      np_arrive_pair[pair] <= 2'(arrive_np[2*pair]) + 2'(arrive_np[2*pair+1]);
      np_depart_pair[pair] <= 2'(depart_np[2*pair]) + 2'(depart_np[2*pair+1]);
      sa_arrive_pair[pair] <= 9'(arrive_sa[2*pair]) + 9'(arrive_sa[2*pair+1]);
      sa_depart_pair[pair] <= 9'(depart_sa[2*pair]) + 9'(depart_sa[2*pair+1]);
    end
  end

  // Four lanes
  logic        [7:0]  s0_arrive;
  logic        [7:0]  s0_depart;
  logic signed [14:0] s1_arrive;
  logic signed [14:0] s1_depart;
  logic signed [17:0] s3_arrive;
  logic signed [17:0] s3_depart;
  logic        [2:0]  np_arrive;
  logic        [2:0]  np_depart;
  logic        [9:0]  sa_arrive;
  logic        [9:0]  sa_depart;

  always_ff @(posedge clk) begin
    s0_arrive <= 8'(s0_arrive_pair[0]) + 8'(s0_arrive_pair[1]);
    s0_depart <= 8'(s0_depart_pair[0]) + 8'(s0_depart_pair[1]);
    s1_arrive <= 15'(s1_arrive_pair[0]) + 15'(s1_arrive_pair[1]);
    s1_depart <= 15'(s1_depart_pair[0]) + 15'(s1_depart_pair[1]);
    s3_arrive <= 18'(s3_arrive_pair[0]) + 18'(s3_arrive_pair[1]);
    s3_depart <= 18'(s3_depart_pair[0]) + 18'(s3_depart_pair[1]);
    np_arrive <= 3'(np_arrive_pair[0]) + 3'(np_arrive_pair[1]);
    np_depart <= 3'(np_depart_pair[0]) + 3'(np_depart_pair[1]);
    sa_arrive <= 10'(sa_arrive_pair[0]) + 10'(sa_arrive_pair[1]);
    sa_depart <= 10'(sa_depart_pair[0]) + 10'(sa_depart_pair[1]);
  end

  // Arriving side with the departing correction
  logic        [7:0]  s0_joined;
  logic        [7:0]  s0_leaving;
  logic signed [14:0] s1_joined;
  logic signed [14:0] s1_leaving;
  logic signed [24:0] s3_joined;
  logic signed [17:0] s3_leaving;
  logic        [2:0]  np_joined;
  logic        [2:0]  np_leaving;
  logic        [9:0]  sa_joined;
  logic        [9:0]  sa_leaving;

  always_ff @(posedge clk) begin
    s0_joined  <= s0_arrive;
    s0_leaving <= s0_depart;
    s1_joined  <= s1_arrive;
    s1_leaving <= s1_depart;
    s3_joined  <= 25'(s3_arrive) + 25'(correction_s3);
    s3_leaving <= s3_depart;
    np_joined  <= np_arrive;
    np_leaving <= np_depart;
    sa_joined  <= sa_arrive;
    sa_leaving <= sa_depart;
  end

  // Net change, held one cycle to meet S2 and S4
  logic signed [8:0]  s0_net;
  logic signed [15:0] s1_net;
  logic signed [25:0] s3_net;
  logic signed [3:0]  np_net;
  logic signed [10:0] sa_net;
  logic signed [8:0]  s0_net_held;
  logic signed [15:0] s1_net_held;
  logic signed [25:0] s3_net_held;
  logic signed [3:0]  np_net_held;
  logic signed [10:0] sa_net_held;

  always_ff @(posedge clk) begin
    s0_net      <= $signed({1'b0, s0_joined}) - $signed({1'b0, s0_leaving});
    s1_net      <= 16'(s1_joined) - 16'(s1_leaving);
    s3_net      <= 26'(s3_joined) - 26'(s3_leaving);
    np_net      <= $signed({1'b0, np_joined}) - $signed({1'b0, np_leaving});
    sa_net      <= $signed({1'b0, sa_joined}) - $signed({1'b0, sa_leaving});
    s0_net_held <= s0_net;
    s1_net_held <= s1_net;
    s3_net_held <= s3_net;
    np_net_held <= np_net;
    sa_net_held <= sa_net;
  end

  // ---------------------------------------------------------------------------
  // Stages 4 to 7: net change of S2 and S4
  // ---------------------------------------------------------------------------

  logic        [18:0] s2_arrive_pair [2];
  logic        [18:0] s2_depart_pair [2];
  logic signed [22:0] s4_arrive_pair [2];
  logic signed [22:0] s4_depart_pair [2];
  logic        [19:0] s2_arrive;
  logic        [19:0] s2_depart;
  logic signed [23:0] s4_arrive;
  logic signed [23:0] s4_depart;
  logic        [19:0] s2_joined;
  logic        [19:0] s2_leaving;
  logic signed [31:0] s4_joined;
  logic signed [23:0] s4_leaving;
  logic signed [20:0] s2_net;
  logic signed [31:0] s4_net;

  always_ff @(posedge clk) begin
    for (int pair = 0; pair < 2; pair++) begin
      s2_arrive_pair[pair] <= 19'(arrive_scc[2*pair]) + 19'(arrive_scc[2*pair+1]);
      s2_depart_pair[pair] <= 19'(depart_scc[2*pair]) + 19'(depart_scc[2*pair+1]);
      s4_arrive_pair[pair] <= 23'($signed(arrive_sce[2*pair])) + 23'($signed(arrive_sce[2*pair+1]));
      s4_depart_pair[pair] <= 23'($signed(depart_sce[2*pair])) + 23'($signed(depart_sce[2*pair+1]));
    end
    s2_arrive  <= 20'(s2_arrive_pair[0]) + 20'(s2_arrive_pair[1]);
    s2_depart  <= 20'(s2_depart_pair[0]) + 20'(s2_depart_pair[1]);
    s4_arrive  <= 24'(s4_arrive_pair[0]) + 24'(s4_arrive_pair[1]);
    s4_depart  <= 24'(s4_depart_pair[0]) + 24'(s4_depart_pair[1]);
    s2_joined  <= s2_arrive;
    s2_leaving <= s2_depart;
    s4_joined  <= 32'(s4_arrive) + 32'(correction_s4);
    s4_leaving <= s4_depart;
    s2_net     <= $signed({1'b0, s2_joined}) - $signed({1'b0, s2_leaving});
    s4_net     <= s4_joined - 32'(s4_leaving);
  end

  assign net_s0 = SUM_W'(s0_net_held);
  assign net_s1 = SUM_W'(s1_net_held);
  assign net_s2 = SUM_W'(s2_net);
  assign net_s3 = SUM_W'(s3_net_held);
  assign net_s4 = SUM_W'(s4_net);
  assign net_np = SUM_W'(np_net_held);
  assign net_sa = SUM_W'(sa_net_held);

  // ---------------------------------------------------------------------------
  // Stage flags
  // ---------------------------------------------------------------------------

  logic [7:3] live_pipe;
  logic [7:3] block_start_pipe;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      live_pipe        <= '0;
      block_start_pipe <= '0;
      net_live         <= 1'b0;
      net_blk_start    <= 1'b0;
    end else begin
      live_pipe        <= {live_pipe[6:3], live_2};
      block_start_pipe <= {block_start_pipe[6:3], block_start_2};
      net_live         <= live_pipe[7];
      net_blk_start    <= block_start_pipe[7];
    end
  end

  // ---------------------------------------------------------------------------
  // Frame move for the sums
  // ---------------------------------------------------------------------------

  // Taken when the block's first net change leaves for the sums, and held
  // while the solver forms the correction.
  logic gclk_move;

  tcpr_clock_gate u_gate_move (
    .clk     (clk),
    .enable  (net_blk_start || !core_rst_n),
    .scan_en (scan_en),
    .gclk    (gclk_move)
  );

  always_ff @(posedge gclk_move) begin
    if (!core_rst_n) begin
      frame_delta <= '0;
      frame_prior <= '0;
    end else begin
      frame_delta <= block_delta;
      frame_prior <= frame_last;
    end
  end

endmodule
