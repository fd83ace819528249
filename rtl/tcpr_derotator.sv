// =============================================================================
// tcpr_derotator.sv: one-lane derotation by theta + kappa * (E - 64)
// =============================================================================

module tcpr_derotator
  import tcpr_pkg::*;
(
  input  logic                        clk,

  input  logic [COEF_W-1:0]           theta_bias,
  input  logic [COEF_W-1:0]           kappa,
  input  logic [ENERGY_W-1:0]         energy,
  input  logic signed [IQ_W-1:0]      sample_i,
  input  logic signed [IQ_W-1:0]      sample_q,

  output logic signed [IQ_W-1:0]      rotated_i,
  output logic signed [IQ_W-1:0]      rotated_q,
  output logic [PHASE_W-1:0]          phase
);

  // ---------------------------------------------------------------------------
  // Nonlinear phase products
  // ---------------------------------------------------------------------------

  // kappa * c is split at bit 8 into two 8 x 7 products. The rounding
  // constant of the 4-bit shift is added to the low product.
  logic signed [6:0]        centred;
  logic signed [15:0]       low_next;
  logic signed [15:0]       high_next;
  logic signed [15:0]       low_product;
  logic signed [15:0]       high_product;
  logic [COEF_W-1:0]        theta_product;

  assign centred   = {~energy[6], energy[5:0]};
  assign low_next  = $signed({1'b0, kappa[7:0]}) * centred + 16'sd8;
  assign high_next = $signed(kappa[15:8]) * centred;

  always_ff @(posedge clk) begin
    low_product   <= low_next;
    high_product  <= high_next;
    theta_product <= theta_bias;
  end

  // ---------------------------------------------------------------------------
  // Derotation phase m
  // ---------------------------------------------------------------------------

  logic [15:0]          phase_full;
  logic [PHASE_W-1:0]   phase_step;

  assign phase_full = theta_product + {high_product[11:0], 4'b0} + {{4{low_product[15]}}, low_product[15:4]};

  always_ff @(posedge clk) begin
    phase_step <= phase_full[15:6];
  end

  // ---------------------------------------------------------------------------
  // Sine and cosine
  // ---------------------------------------------------------------------------

  logic [1:0]                 quadrant;
  logic [8:0]                 table_sine;
  logic [8:0]                 table_cosine;
  logic [8:0]                 sine_magnitude;
  logic [8:0]                 cosine_magnitude;
  logic signed [9:0]          sine;
  logic signed [9:0]          cosine;
  logic [PHASE_W-1:0]         phase_lookup;

  assign quadrant = phase_step[9:8];

  tcpr_sine_table u_table (
    .index  (phase_step[7:0]),
    .sine   (table_sine),
    .cosine (table_cosine)
  );

  assign sine_magnitude   = quadrant[0] ? table_cosine : table_sine;
  assign cosine_magnitude = quadrant[0] ? table_sine : table_cosine;

  always_ff @(posedge clk) begin
    sine         <= quadrant[1] ? -$signed({1'b0, sine_magnitude}) : $signed({1'b0, sine_magnitude});
    cosine       <= (quadrant[1] ^ quadrant[0]) ? -$signed({1'b0, cosine_magnitude}) : $signed({1'b0, cosine_magnitude});
    phase_lookup <= phase_step;
  end

  // ---------------------------------------------------------------------------
  // Complex multiply
  // ---------------------------------------------------------------------------

  // The samples are taken here, three cycles after the energy, so that the
  // callers need not delay them.

  logic signed [17:0]       i_cosine;
  logic signed [17:0]       q_sine;
  logic signed [17:0]       q_cosine;
  logic signed [17:0]       i_sine;
  logic signed [18:0]       sum_i;
  logic signed [18:0]       sum_q;
  logic [PHASE_W-1:0]       phase_multiply;
  logic [PHASE_W-1:0]       phase_add;

  always_ff @(posedge clk) begin
    i_cosine       <= sample_i * cosine;
    q_sine         <= sample_q * sine;
    q_cosine       <= sample_q * cosine;
    i_sine         <= sample_i * sine;
    phase_multiply <= phase_lookup;
  end

  always_ff @(posedge clk) begin
    sum_i     <= i_cosine + q_sine + 19'sd128;
    sum_q     <= q_cosine - i_sine + 19'sd128;
    phase_add <= phase_multiply;
  end

  // ---------------------------------------------------------------------------
  // Narrow to 8 bits
  // ---------------------------------------------------------------------------

  logic signed [10:0] shifted_i;
  logic signed [10:0] shifted_q;

  assign shifted_i = sum_i[18:8];
  assign shifted_q = sum_q[18:8];

  always_ff @(posedge clk) begin
    if (shifted_i > 11'sd127)
      rotated_i <= 8'sd127;
    else if (shifted_i < -11'sd128)
      rotated_i <= -8'sd128;
    else
      rotated_i <= shifted_i[7:0];

    if (shifted_q > 11'sd127)
      rotated_q <= 8'sd127;
    else if (shifted_q < -11'sd128)
      rotated_q <= -8'sd128;
    else
      rotated_q <= shifted_q[7:0];

    phase <= phase_add;
  end

endmodule
