// =============================================================================
// tcpr_coef_select.sv: coefficient history and selection by fit index
// =============================================================================

module tcpr_coef_select
  import tcpr_pkg::*;
(
  input  logic                 clk,
  input  logic                 core_rst_n,
  input  logic                 scan_en,

  input  logic [COEF_W-1:0]    coef_theta,
  input  logic [COEF_W-1:0]    coef_kappa,
  input  logic [COEF_W-1:0]    coef_gain,
  input  logic [COEF_W-1:0]    coef_index,

  input  logic                 select,
  input  logic [COEF_W-1:0]    select_index,

  output logic [COEF_W-1:0]    theta_bias,
  output logic [COEF_W-1:0]    kappa,
  output logic [COEF_W-1:0]    gain
);

  // Three older fits are kept, so the live register and the history cover
  // C(j) to C(j - 2) in every cycle, including the one in which C(j) arrives.
  localparam int HISTORY = 3;
  localparam logic [COEF_W-1:0] NO_FIT = '1;

  // ---------------------------------------------------------------------------
  // History
  // ---------------------------------------------------------------------------

  // theta is kept with half a step of m added, for the rounding of m. The
  // add comes before the selection to keep it off the compare path.
  logic [COEF_W-1:0]              live_bias;
  logic [HISTORY-1:0][COEF_W-1:0] history_bias;
  logic [HISTORY-1:0][COEF_W-1:0] history_kappa;
  logic [HISTORY-1:0][COEF_W-1:0] history_gain;
  logic [HISTORY-1:0][COEF_W-1:0] history_index;
  logic                           history_enable;
  logic                           history_clock;

  assign live_bias      = coef_theta + 16'd32;
  assign history_enable = (coef_index != history_index[0]) | ~core_rst_n;

  tcpr_clock_gate u_history_gate (
    .clk     (clk),
    .enable  (history_enable),
    .scan_en (scan_en),
    .gclk    (history_clock)
  );

  always_ff @(posedge history_clock) begin
    if (!core_rst_n) begin
      history_bias  <= {HISTORY{16'd32}};
      history_kappa <= '0;
      history_gain  <= '0;
      history_index <= {HISTORY{NO_FIT}};
    end else begin
      history_bias  <= {history_bias[HISTORY-2:0], live_bias};
      history_kappa <= {history_kappa[HISTORY-2:0], coef_kappa};
      history_gain  <= {history_gain[HISTORY-2:0], coef_gain};
      history_index <= {history_index[HISTORY-2:0], coef_index};
    end
  end

  // ---------------------------------------------------------------------------
  // Match
  // ---------------------------------------------------------------------------

  // A fit index that is not held yet, or no longer, selects the reset
  // value C(-1), which is what blocks before fit 0 use.
  logic [COEF_W-1:0] match_bias;
  logic [COEF_W-1:0] match_kappa;
  logic [COEF_W-1:0] match_gain;

  always_comb begin
    match_bias  = 16'd32;
    match_kappa = '0;
    match_gain  = '0;
    for (int entry = HISTORY - 1; entry >= 0; entry--) begin
      if (history_index[entry] == select_index) begin
        match_bias  = history_bias[entry];
        match_kappa = history_kappa[entry];
        match_gain  = history_gain[entry];
      end
    end
    if (coef_index == select_index) begin
      match_bias  = live_bias;
      match_kappa = coef_kappa;
      match_gain  = coef_gain;
    end
  end

  // ---------------------------------------------------------------------------
  // Selected fit
  // ---------------------------------------------------------------------------

  logic select_enable;
  logic select_clock;

  assign select_enable = select | ~core_rst_n;

  tcpr_clock_gate u_select_gate (
    .clk     (clk),
    .enable  (select_enable),
    .scan_en (scan_en),
    .gclk    (select_clock)
  );

  always_ff @(posedge select_clock) begin
    if (!core_rst_n) begin
      theta_bias <= 16'd32;
      kappa      <= '0;
      gain       <= '0;
    end else begin
      theta_bias <= match_bias;
      kappa      <= match_kappa;
      gain       <= match_gain;
    end
  end

endmodule
