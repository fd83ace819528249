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

  // kappa * c is split at bit 8 into two 8 x 7 products
  logic signed [6:0]        centred;
  logic signed [15:0]       low_product;
  logic signed [15:0]       high_product;
  logic [COEF_W-1:0]        theta_product;

  assign centred = {~energy[6], energy[5:0]};

  always_ff @(posedge clk) begin
    low_product   <= $signed({1'b0, kappa[7:0]}) * centred;
    high_product  <= $signed(kappa[15:8]) * centred;
    theta_product <= theta_bias;
  end

  // ---------------------------------------------------------------------------
  // Derotation phase m
  // ---------------------------------------------------------------------------

  // Rounding half up by 4 bits is the shifted value plus the last bit
  // shifted out, which enters the add as its carry.
  logic [15:0]          nonlinear;
  logic [COEF_W-1:0]    theta_nonlinear;
  logic [15:0]          phase_full;
  logic [PHASE_W-1:0]   phase_step;

  always_ff @(posedge clk) begin
    nonlinear       <= {high_product[11:0], 4'b0} + {{4{low_product[15]}}, low_product[15:4]} + 16'(low_product[3]);
    theta_nonlinear <= theta_product;
  end

  assign phase_full = theta_nonlinear + nonlinear;

  always_ff @(posedge clk) begin
    phase_step <= phase_full[15:6];
  end

  // ---------------------------------------------------------------------------
  // Sine and cosine
  // ---------------------------------------------------------------------------

  // The table outputs are registered with nothing in between, so that
  // synthesis keeps this register after the table.
  logic [8:0]                 table_sine;
  logic [8:0]                 table_cosine;
  logic [8:0]                 lookup_sine;
  logic [8:0]                 lookup_cosine;
  logic [1:0]                 quadrant;
  logic [PHASE_W-1:0]         phase_lookup;

  tcpr_sine_table u_table (
    .index  (phase_step[7:0]),
    .sine   (table_sine),
    .cosine (table_cosine)
  );

  always_ff @(posedge clk) begin
    lookup_sine   <= table_sine;
    lookup_cosine <= table_cosine;
    quadrant      <= phase_step[9:8];
    phase_lookup  <= phase_step;
  end

  // ---------------------------------------------------------------------------
  // Quadrant
  // ---------------------------------------------------------------------------

  // The signs of SIN and COS are moved onto the samples, and the magnitudes
  // are swapped in odd quadrants.
  logic signed [IQ_W:0]     plus_i;
  logic signed [IQ_W:0]     plus_q;
  logic signed [IQ_W:0]     minus_i;
  logic signed [IQ_W:0]     minus_q;
  logic                     sine_negative;
  logic                     cosine_negative;
  logic [8:0]               sine_magnitude;
  logic [8:0]               cosine_magnitude;
  logic signed [IQ_W:0]     i_for_cosine;
  logic signed [IQ_W:0]     q_for_sine;
  logic signed [IQ_W:0]     q_for_cosine;
  logic signed [IQ_W:0]     i_for_sine;
  logic [PHASE_W-1:0]       phase_quadrant;

  // The samples arrive three cycles after the energy
  always_ff @(posedge clk) begin
    plus_i  <= sample_i;
    plus_q  <= sample_q;
    minus_i <= -sample_i;
    minus_q <= -sample_q;
  end

  assign sine_negative   = quadrant[1];
  assign cosine_negative = quadrant[1] ^ quadrant[0];

  always_ff @(posedge clk) begin
    sine_magnitude   <= quadrant[0] ? lookup_cosine : lookup_sine;
    cosine_magnitude <= quadrant[0] ? lookup_sine : lookup_cosine;
    i_for_cosine     <= cosine_negative ? minus_i : plus_i;
    q_for_sine       <= sine_negative ? minus_q : plus_q;
    q_for_cosine     <= cosine_negative ? minus_q : plus_q;
    i_for_sine       <= sine_negative ? minus_i : plus_i;
    phase_quadrant   <= phase_lookup;
  end

  // ---------------------------------------------------------------------------
  // Complex multiply
  // ---------------------------------------------------------------------------

  // A magnitude of 256 has bit 8 alone set, so its product is a shift and
  // the multipliers stay 9 x 8.
  logic signed [17:0]       i_cosine;
  logic signed [17:0]       q_sine;
  logic signed [17:0]       q_cosine;
  logic signed [17:0]       i_sine;
  logic signed [18:0]       sum_i;
  logic signed [18:0]       sum_q;
  logic [PHASE_W-1:0]       phase_multiply;
  logic [PHASE_W-1:0]       phase_add;

  always_ff @(posedge clk) begin
    i_cosine       <= cosine_magnitude[8] ? $signed({i_for_cosine, 8'b0}) : i_for_cosine * $signed({1'b0, cosine_magnitude[7:0]});
    q_sine         <= sine_magnitude[8] ? $signed({q_for_sine, 8'b0}) : q_for_sine * $signed({1'b0, sine_magnitude[7:0]});
    q_cosine       <= cosine_magnitude[8] ? $signed({q_for_cosine, 8'b0}) : q_for_cosine * $signed({1'b0, cosine_magnitude[7:0]});
    i_sine         <= sine_magnitude[8] ? $signed({i_for_sine, 8'b0}) : i_for_sine * $signed({1'b0, sine_magnitude[7:0]});
    phase_multiply <= phase_quadrant;
  end

  always_ff @(posedge clk) begin
    sum_i     <= i_cosine + q_sine;
    sum_q     <= q_cosine - i_sine;
    phase_add <= phase_multiply;
  end

  // ---------------------------------------------------------------------------
  // Round and narrow to 8 bits
  // ---------------------------------------------------------------------------

  // Values from -128 to 126 cannot overflow when bit 7 is added as the
  // rounding increment, and 127 or more saturates with or without it.
  logic signed [10:0] shifted_i;
  logic signed [10:0] shifted_q;

  assign shifted_i = sum_i[18:8];
  assign shifted_q = sum_q[18:8];

  always_ff @(posedge clk) begin
    if (shifted_i >= 11'sd127)
      rotated_i <= 8'sd127;
    else if (shifted_i < -11'sd128)
      rotated_i <= -8'sd128;
    else
      rotated_i <= shifted_i[7:0] + 8'(sum_i[7]);

    if (shifted_q >= 11'sd127)
      rotated_q <= 8'sd127;
    else if (shifted_q < -11'sd128)
      rotated_q <= -8'sd128;
    else
      rotated_q <= shifted_q[7:0] + 8'(sum_q[7]);

    phase <= phase_add;
  end

endmodule
