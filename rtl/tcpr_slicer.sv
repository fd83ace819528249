// =============================================================================
// tcpr_slicer.sv: provisional derotator and 16QAM slicer
// =============================================================================

module tcpr_slicer
  import tcpr_pkg::*;
(
  input  logic                              clk,
  input  logic                              core_rst_n,
  input  logic                              scan_en,

  input  logic [TABLE_SIZE*SOFT_W-1:0]      cfg_table,

  input  logic [COEF_W-1:0]                 coef_theta,
  input  logic [COEF_W-1:0]                 coef_kappa,
  input  logic [COEF_W-1:0]                 coef_index,

  input  logic                              window_live,
  input  logic                              window_valid,
  input  logic                              window_block_start,
  input  logic                              window_load,
  input  logic [LANES-1:0]                  window_pilot,
  input  logic [LANES*16-1:0]               window_data,
  input  logic [LANES*ENERGY_W-1:0]         window_energy,

  output logic                              sl_live,
  output logic                              sl_valid,
  output logic                              sl_blk_start,
  output logic [LANES-1:0]                  sl_pilot,
  output logic [LANES*ENERGY_W-1:0]         sl_energy,
  output logic [LANES*AMP_W-1:0]            sl_amp,
  output logic [LANES*PHASE_W-1:0]          sl_phase,
  output logic [LANES*SOFT_W-1:0]           sl_weight
);

  // ---------------------------------------------------------------------------
  // Beat delay line
  // ---------------------------------------------------------------------------

  // Stage 0 is the input register and stages 1 to 8 are the derotator.
  // Decision, detector sign, detector gain and detector product follow as
  // stages 9 to 12, and the stream registers after them.
  localparam int DEPTH          = 13;
  localparam int SAMPLE_STAGE   = 3;
  localparam int ROTATED_STAGE  = 8;
  localparam int TABLE_STAGE    = 11;
  localparam logic [COEF_W-1:0] FIRST_FIT = -16'sd8;

  logic [DEPTH-1:0]                         live_pipe;
  logic [DEPTH-1:0]                         valid_pipe;
  logic [DEPTH-1:0]                         start_pipe;
  logic [DEPTH-1:0]                         load_pipe;
  logic [DEPTH-1:0][LANES-1:0]              pilot_pipe;
  logic [LANES*ENERGY_W-1:0]                energy_input;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      live_pipe  <= '0;
      valid_pipe <= '0;
      start_pipe <= '0;
      load_pipe  <= '0;
      pilot_pipe <= '0;
    end else begin
      live_pipe  <= {live_pipe[DEPTH-2:0], window_live};
      valid_pipe <= {valid_pipe[DEPTH-2:0], window_valid};
      start_pipe <= {start_pipe[DEPTH-2:0], window_block_start};
      load_pipe  <= {load_pipe[DEPTH-2:0], window_load};
      pilot_pipe <= {pilot_pipe[DEPTH-2:0], window_pilot};
    end
  end

  always_ff @(posedge clk) begin
    energy_input <= window_energy;
  end

  // ---------------------------------------------------------------------------
  // Energy banks
  // ---------------------------------------------------------------------------

  // Stages 1 to DEPTH - 1 of the energy are banks written in turn and an
  // output register, so that only two registers are clocked per cycle. The
  // output register reads the bank that is overwritten on the same edge.
  // Every bank loads while core_rst_n is low. A reset of the minimum length
  // holds the input at zero for longer than DEPTH cycles, so after it the
  // output is exactly that of a shift register.
  localparam int ENERGY_BANKS = DEPTH - 2;

  logic [ENERGY_BANKS-1:0]                      energy_select;
  logic [ENERGY_BANKS-1:0]                      energy_enable;
  logic [ENERGY_BANKS-1:0]                      energy_clock;
  logic [ENERGY_BANKS-1:0][LANES*ENERGY_W-1:0]  energy_bank;
  logic [LANES*ENERGY_W-1:0]                    energy_oldest;
  logic [LANES*ENERGY_W-1:0]                    energy_delayed;

  always_ff @(posedge clk) begin
    if (!core_rst_n)
      energy_select <= ENERGY_BANKS'(1);
    else
      energy_select <= {energy_select[ENERGY_BANKS-2:0], energy_select[ENERGY_BANKS-1]};
  end

  assign energy_enable = energy_select | {ENERGY_BANKS{~core_rst_n}};

  for (genvar bank = 0; bank < ENERGY_BANKS; bank++) begin : g_energy_bank
    tcpr_clock_gate u_gate (
      .clk     (clk),
      .enable  (energy_enable[bank]),
      .scan_en (scan_en),
      .gclk    (energy_clock[bank])
    );

    always_ff @(posedge energy_clock[bank]) begin
      energy_bank[bank] <= energy_input;
    end
  end

  // AND-OR read on the one-hot select
  always_comb begin
    energy_oldest = '0;
    for (int bank = 0; bank < ENERGY_BANKS; bank++)
      energy_oldest |= energy_bank[bank] & {(LANES*ENERGY_W){energy_select[bank]}};
  end

  always_ff @(posedge clk) begin
    energy_delayed <= energy_oldest;
  end

  // ---------------------------------------------------------------------------
  // Sample banks
  // ---------------------------------------------------------------------------

  // Stages 0 to SAMPLE_STAGE of the data, built as the energy banks are
  localparam int SAMPLE_BANKS = SAMPLE_STAGE;

  logic [SAMPLE_BANKS-1:0]                      sample_select;
  logic [SAMPLE_BANKS-1:0]                      sample_enable;
  logic [SAMPLE_BANKS-1:0]                      sample_clock;
  logic [SAMPLE_BANKS-1:0][LANES*16-1:0]        sample_bank;
  logic [LANES*16-1:0]                          sample_oldest;
  logic [LANES*16-1:0]                          sample_data;

  always_ff @(posedge clk) begin
    if (!core_rst_n)
      sample_select <= SAMPLE_BANKS'(1);
    else
      sample_select <= {sample_select[SAMPLE_BANKS-2:0], sample_select[SAMPLE_BANKS-1]};
  end

  assign sample_enable = sample_select | {SAMPLE_BANKS{~core_rst_n}};

  for (genvar bank = 0; bank < SAMPLE_BANKS; bank++) begin : g_sample_bank
    tcpr_clock_gate u_gate (
      .clk     (clk),
      .enable  (sample_enable[bank]),
      .scan_en (scan_en),
      .gclk    (sample_clock[bank])
    );

    always_ff @(posedge sample_clock[bank]) begin
      sample_bank[bank] <= window_data;
    end
  end

  always_comb begin
    sample_oldest = '0;
    for (int bank = 0; bank < SAMPLE_BANKS; bank++)
      sample_oldest |= sample_bank[bank] & {(LANES*16){sample_select[bank]}};
  end

  always_ff @(posedge clk) begin
    sample_data <= sample_oldest;
  end

  // ---------------------------------------------------------------------------
  // Fit C(b - 8)
  // ---------------------------------------------------------------------------

  logic                 fit_select;
  logic [COEF_W-1:0]    fit_wanted;
  logic [COEF_W-1:0]    theta_bias;
  logic [COEF_W-1:0]    kappa;

  assign fit_select = window_live & window_block_start;

  always_ff @(posedge clk) begin
    if (!core_rst_n)
      fit_wanted <= FIRST_FIT;
    else if (fit_select)
      fit_wanted <= fit_wanted + 16'd1;
  end

  // The gain is not used here
  tcpr_coef_select u_fit (
    .clk          (clk),
    .core_rst_n   (core_rst_n),
    .scan_en      (scan_en),
    .coef_theta   (coef_theta),
    .coef_kappa   (coef_kappa),
    .coef_gain    ('0),
    .coef_index   (coef_index),
    .select       (fit_select),
    .select_index (fit_wanted),
    .theta_bias   (theta_bias),
    .kappa        (kappa),
    .gain         ()
  );

  // ---------------------------------------------------------------------------
  // Reliability table copy
  // ---------------------------------------------------------------------------

  logic                               table_enable;
  logic                               table_clock;
  logic [TABLE_SIZE-1:0][SOFT_W-1:0]  table_copy;

  assign table_enable = load_pipe[TABLE_STAGE] | ~core_rst_n;

  tcpr_clock_gate u_table_gate (
    .clk     (clk),
    .enable  (table_enable),
    .scan_en (scan_en),
    .gclk    (table_clock)
  );

  always_ff @(posedge table_clock) begin
    table_copy <= cfg_table;
  end

  // ---------------------------------------------------------------------------
  // Lanes
  // ---------------------------------------------------------------------------

  localparam logic [13:0] DETECTOR_GAIN_2  = 14'd10430;
  localparam logic [13:0] DETECTOR_GAIN_10 = 14'd2086;
  localparam logic [13:0] DETECTOR_GAIN_18 = 14'd1159;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic signed [IQ_W-1:0]   rotated_i;
    logic signed [IQ_W-1:0]   rotated_q;
    logic [PHASE_W-1:0]       phase_rotated;
    logic                     pilot_rotated;

    tcpr_derotator u_derotator (
      .clk        (clk),
      .theta_bias (theta_bias),
      .kappa      (kappa),
      .energy     (energy_input[ENERGY_W*lane +: ENERGY_W]),
      .sample_i   (sample_data[16*lane +: 8]),
      .sample_q   (sample_data[16*lane+8 +: 8]),
      .rotated_i  (rotated_i),
      .rotated_q  (rotated_q),
      .phase      (phase_rotated)
    );

    assign pilot_rotated = pilot_pipe[ROTATED_STAGE][lane];

    // Decisions, scaled samples, error vector and magnitudes
    logic                     outer_i;
    logic                     outer_q;
    logic signed [8:0]        offset_i;
    logic signed [8:0]        offset_q;
    logic                     sign_i;
    logic                     sign_q;
    logic [1:0]               outer_count;
    logic signed [9:0]        scaled_q;
    logic signed [9:0]        scaled_i;
    logic signed [8:0]        error_i;
    logic signed [8:0]        error_q;
    logic [8:0]               magnitude_i;
    logic [8:0]               magnitude_q;
    logic [PHASE_W-1:0]       phase_decision;

    assign outer_i  = pilot_rotated | (rotated_i[7] ^ rotated_i[6]);
    assign outer_q  = pilot_rotated | (rotated_q[7] ^ rotated_q[6]);
    assign offset_i = rotated_i[7] ? (outer_i ? -9'sd96 : -9'sd32) : (outer_i ? 9'sd96 : 9'sd32);
    assign offset_q = rotated_q[7] ? (outer_q ? -9'sd96 : -9'sd32) : (outer_q ? 9'sd96 : 9'sd32);

    always_ff @(posedge clk) begin
      sign_i         <= rotated_i[7];
      sign_q         <= rotated_q[7];
      outer_count    <= {1'b0, outer_i} + {1'b0, outer_q};
      scaled_q       <= outer_i ? 10'sd3 * rotated_q : 10'(rotated_q);
      scaled_i       <= outer_q ? 10'sd3 * rotated_i : 10'(rotated_i);
      error_i        <= rotated_i - offset_i;
      error_q        <= rotated_q - offset_q;
      magnitude_i    <= rotated_i[7] ? 9'd0 - {rotated_i[7], rotated_i} : {1'b0, rotated_i};
      magnitude_q    <= rotated_q[7] ? 9'd0 - {rotated_q[7], rotated_q} : {1'b0, rotated_q};
      phase_decision <= phase_rotated;
    end

    // Detector up to its sign, z = sign_i ? -combined : combined, since the
    // sign of each decision is the sign of its own axis
    logic signed [10:0]       combined;
    logic                     negate;
    logic [1:0]               outer_combined;
    logic [7:0]               error_size_i;
    logic [7:0]               error_size_q;
    logic [8:0]               magnitude_sum;
    logic [PHASE_W-1:0]       phase_combined;

    always_ff @(posedge clk) begin
      combined       <= (sign_i == sign_q) ? scaled_q - scaled_i : scaled_q + scaled_i;
      negate         <= sign_i;
      outer_combined <= outer_count;
      error_size_i   <= error_i[8] ? 8'(-error_i) : error_i[7:0];
      error_size_q   <= error_q[8] ? 8'(-error_q) : error_q[7:0];
      magnitude_sum  <= magnitude_i + magnitude_q;
      phase_combined <= phase_decision;
    end

    // Detector gain, split at bit 7, and the amplitude terms 5s, 48s and s + 1
    logic [13:0]              detector_gain;
    logic signed [17:0]       gain_high;
    logic signed [17:0]       gain_low;
    logic                     negate_gain;
    logic [8:0]               error_sum;
    logic [10:0]              amplitude_5;
    logic [13:0]              amplitude_48;
    logic [8:0]               amplitude_next;
    logic [PHASE_W-1:0]       phase_gain;

    always_comb begin
      case (outer_combined)
        2'd0:    detector_gain = DETECTOR_GAIN_2;
        2'd1:    detector_gain = DETECTOR_GAIN_10;
        default: detector_gain = DETECTOR_GAIN_18;
      endcase
    end

    always_ff @(posedge clk) begin
      gain_high      <= combined * $signed({1'b0, detector_gain[13:7]});
      gain_low       <= combined * $signed({1'b0, detector_gain[6:0]});
      negate_gain    <= negate;
      error_sum      <= {1'b0, error_size_i} + {1'b0, error_size_q};
      amplitude_5    <= {2'b0, magnitude_sum} + {magnitude_sum, 2'b0};
      amplitude_48   <= {1'b0, magnitude_sum, 4'b0} + {magnitude_sum, 5'b0};
      amplitude_next <= magnitude_sum + 9'd1;
      phase_gain     <= phase_combined;
    end

    // Detector product, error index and 53s
    logic signed [21:0]       product;
    logic                     negate_product;
    logic [4:0]               error_index;
    logic [13:0]              amplitude_53;
    logic [8:0]               amplitude_round;
    logic [PHASE_W-1:0]       phase_product;
    logic [7:0]               error_rounded;

    // Rounding half up by 1 bit is the shifted value plus the bit shifted out
    assign error_rounded = error_sum[8:1] + 8'(error_sum[0]);

    always_ff @(posedge clk) begin
      product         <= $signed({gain_high, 7'b0}) + gain_low;
      negate_product  <= negate_gain;
      error_index     <= (error_rounded > 8'd31) ? 5'd31 : error_rounded[4:0];
      amplitude_53    <= {3'b0, amplitude_5} + amplitude_48;
      amplitude_round <= amplitude_next;
      phase_product   <= phase_gain;
    end

    // Residual phase, weight and stream registers.
    // abs(z * G) is at most 669,568 over all derotated values, so r never
    // reaches the clamp at -512 or 511 and none is built. For a negative z
    // the sum takes the complement of the product's upper bits, and the
    // round-half-up carry follows from the complement's lower bits.
    logic [PHASE_W-1:0]       residual;
    logic                     residual_carry;
    logic [SOFT_W-1:0]        weight;
    logic [15:0]              amplitude;

    assign residual       = negate_product ? ~product[21:12] : product[21:12];
    assign residual_carry = negate_product ? (~product[11] | (product[11:0] == 12'h800)) : product[11];

    always_comb begin
      if (!valid_pipe[DEPTH-1])
        weight = '0;
      else if (pilot_pipe[DEPTH-1][lane])
        weight = 6'd63;
      else
        weight = table_copy[error_index];
    end

    // 53s + 128 * (s + 1) is 181s + 128, at most 46,464, so the amplitude
    // needs no clamp.
    assign amplitude = {2'b0, amplitude_53} + {amplitude_round, 7'b0};

    always_ff @(posedge clk) begin
      sl_phase[PHASE_W*lane +: PHASE_W] <= phase_product + residual + 10'(residual_carry);
      sl_weight[SOFT_W*lane +: SOFT_W]  <= weight;
      sl_amp[AMP_W*lane +: AMP_W]       <= amplitude[15:8];
    end
  end

  // ---------------------------------------------------------------------------
  // Stream flags
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    sl_energy <= energy_delayed;
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      sl_live      <= 1'b0;
      sl_valid     <= 1'b0;
      sl_blk_start <= 1'b0;
      sl_pilot     <= '0;
    end else begin
      sl_live      <= live_pipe[DEPTH-1];
      sl_valid     <= valid_pipe[DEPTH-1];
      sl_blk_start <= start_pipe[DEPTH-1];
      sl_pilot     <= pilot_pipe[DEPTH-1];
    end
  end

endmodule
