// =============================================================================
// tcpr_energy_window.sv: symbol power and weighted energy window
// =============================================================================

module tcpr_energy_window
  import tcpr_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  core_rst_n,
  input  logic                                  scan_en,

  input  logic [SCALE_W-1:0]                    cfg_scale,
  input  logic [(WINDOW_HALF+1)*WEIGHT_W-1:0]   cfg_weights,

  input  logic                                  beat_live,
  input  logic                                  beat_valid,
  input  logic                                  beat_block_start,
  input  logic                                  beat_load,
  input  logic [LANES-1:0]                      beat_pilot,
  input  logic [LANES*16-1:0]                   beat_data,

  output logic                                  window_live,
  output logic                                  window_valid,
  output logic                                  window_block_start,
  output logic                                  window_load,
  output logic [LANES-1:0]                      window_pilot,
  output logic [LANES*16-1:0]                   window_data,
  output logic [LANES*ENERGY_W-1:0]             window_energy
);

  // ---------------------------------------------------------------------------
  // Beat delay line
  // ---------------------------------------------------------------------------

  // Stages 0 to 11 are square, sum, power, two beats of look-ahead, pre-add,
  // half products, products, three adder levels and energy. The look-ahead
  // and the tree of 8 leaves hold every WINDOW_TAPS up to 15, so the latency
  // does not depend on it.
  localparam int DEPTH        = 12;
  localparam int SCALE_STAGE  = 0;
  localparam int WEIGHT_STAGE = 4;
  localparam int SPAN         = 2;
  localparam int HISTORY      = 2 * SPAN + 1;
  localparam int CENTRE       = SPAN * LANES;
  localparam int TERMS        = WINDOW_HALF + 1;
  localparam int LEAVES       = 8;

  logic [DEPTH-1:0]                    live_pipe;
  logic [DEPTH-1:0]                    valid_pipe;
  logic [DEPTH-1:0]                    start_pipe;
  logic [DEPTH-1:0]                    load_pipe;
  logic [DEPTH-1:0][LANES-1:0]         pilot_pipe;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      live_pipe  <= '0;
      valid_pipe <= '0;
      start_pipe <= '0;
      load_pipe  <= '0;
      pilot_pipe <= '0;
    end else begin
      live_pipe  <= {live_pipe[DEPTH-2:0], beat_live};
      valid_pipe <= {valid_pipe[DEPTH-2:0], beat_valid};
      start_pipe <= {start_pipe[DEPTH-2:0], beat_block_start};
      load_pipe  <= {load_pipe[DEPTH-2:0], beat_load};
      pilot_pipe <= {pilot_pipe[DEPTH-2:0], beat_pilot};
    end
  end

  assign window_live        = live_pipe[DEPTH-1];
  assign window_valid       = valid_pipe[DEPTH-1];
  assign window_block_start = start_pipe[DEPTH-1];
  assign window_load        = load_pipe[DEPTH-1];
  assign window_pilot       = pilot_pipe[DEPTH-1];

  // ---------------------------------------------------------------------------
  // Beat data banks
  // ---------------------------------------------------------------------------

  // The DEPTH stages of the data are banks written in turn and an output
  // register, so that only two registers are clocked per cycle. The output
  // register reads the bank that is overwritten on the same edge. Every bank
  // loads while core_rst_n is low. A reset of the minimum length holds the
  // input at zero for longer than DEPTH cycles, so after it the output is
  // exactly that of a shift register.
  localparam int BANKS = DEPTH - 1;

  logic [BANKS-1:0]                    data_select;
  logic [BANKS-1:0]                    data_enable;
  logic [BANKS-1:0]                    data_clock;
  logic [BANKS-1:0][LANES*16-1:0]      data_bank;
  logic [LANES*16-1:0]                 data_oldest;

  always_ff @(posedge clk) begin
    if (!core_rst_n)
      data_select <= BANKS'(1);
    else
      data_select <= {data_select[BANKS-2:0], data_select[BANKS-1]};
  end

  assign data_enable = data_select | {BANKS{~core_rst_n}};

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_data_bank
    tcpr_clock_gate u_gate (
      .clk     (clk),
      .enable  (data_enable[bank]),
      .scan_en (scan_en),
      .gclk    (data_clock[bank])
    );

    always_ff @(posedge data_clock[bank]) begin
      data_bank[bank] <= beat_data;
    end
  end

  // AND-OR read on the one-hot select
  always_comb begin
    data_oldest = '0;
    for (int bank = 0; bank < BANKS; bank++)
      data_oldest |= data_bank[bank] & {(LANES*16){data_select[bank]}};
  end

  always_ff @(posedge clk) begin
    window_data <= data_oldest;
  end

  // ---------------------------------------------------------------------------
  // Configuration copies
  // ---------------------------------------------------------------------------

  // Each copy loads as the beat that carries cfg_load enters the stage that
  // uses it. During reset the copies take the default configuration.
  logic                                 scale_enable;
  logic                                 scale_clock;
  logic [SCALE_W-1:0]                   scale_copy;
  logic                                 weight_enable;
  logic                                 weight_clock;
  logic [TERMS-1:0][WEIGHT_W-1:0]       weight_copy;

  assign scale_enable  = load_pipe[SCALE_STAGE] | ~core_rst_n;
  assign weight_enable = load_pipe[WEIGHT_STAGE] | ~core_rst_n;

  tcpr_clock_gate u_scale_gate (
    .clk     (clk),
    .enable  (scale_enable),
    .scan_en (scan_en),
    .gclk    (scale_clock)
  );

  tcpr_clock_gate u_weight_gate (
    .clk     (clk),
    .enable  (weight_enable),
    .scan_en (scan_en),
    .gclk    (weight_clock)
  );

  always_ff @(posedge scale_clock) begin
    scale_copy <= cfg_scale;
  end

  always_ff @(posedge weight_clock) begin
    weight_copy <= cfg_weights;
  end

  // ---------------------------------------------------------------------------
  // Symbol power
  // ---------------------------------------------------------------------------

  logic [LANES-1:0][POWER_W-1:0]       power_next;
  logic [HISTORY-1:0][LANES-1:0][POWER_W-1:0] power_beat;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_power
    logic signed [7:0]  sample_i;
    logic signed [7:0]  sample_q;
    logic signed [15:0] product_i;
    logic signed [15:0] product_q;
    logic        [14:0] square_i;
    logic        [14:0] square_q;
    logic        [15:0] square_sum;
    logic        [16:0] shifted;

    assign sample_i  = beat_data[16*lane +: 8];
    assign sample_q  = beat_data[16*lane+8 +: 8];
    assign product_i = sample_i * sample_i;
    assign product_q = sample_q * sample_q;

    always_ff @(posedge clk) begin
      square_i   <= product_i[14:0];
      square_q   <= product_q[14:0];
      square_sum <= {1'b0, square_i} + {1'b0, square_q};
    end

    // Bit 0 of the shifted value is the last bit shifted out, which is the
    // round-half-up increment.
    assign shifted = {square_sum, 1'b0} >> scale_copy;

    always_comb begin
      if (shifted[16:1] >= 16'd127)
        power_next[lane] = 7'd127;
      else
        power_next[lane] = shifted[7:1] + 7'(shifted[0]);
    end
  end

  // ---------------------------------------------------------------------------
  // Power history
  // ---------------------------------------------------------------------------

  // power_beat[0] holds beat n + 2 while beat n is at WEIGHT_STAGE. Symbols
  // before beat 0 must read as zero, so the history is reset.
  always_ff @(posedge clk) begin
    if (!core_rst_n)
      power_beat <= '0;
    else
      power_beat <= {power_beat[HISTORY-2:0], power_next};
  end

  logic [HISTORY*LANES-1:0][POWER_W-1:0] window_power;

  for (genvar beat = 0; beat < HISTORY; beat++) begin : g_order
    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
      assign window_power[(HISTORY-1-beat)*LANES+lane] = power_beat[beat][lane];
    end
  end

  // ---------------------------------------------------------------------------
  // Weighted window
  // ---------------------------------------------------------------------------

  for (genvar lane = 0; lane < LANES; lane++) begin : g_window
    logic [TERMS-1:0][POWER_W:0]            pair_sum;
    logic [TERMS-1:0][10:0]                 upper_product;
    logic [TERMS-1:0][10:0]                 lower_product;
    logic [TERMS-1:0][13:0]                 product;
    logic [LEAVES-1:0][13:0]                leaf_value;
    logic [LEAVES/2-1:0][14:0]              level_1;
    logic [LEAVES/4-1:0][15:0]              level_2;
    logic [16:0]                            total;
    logic [ENERGY_W-1:0]                    energy;

    // Symmetric pre-add, then weight products from two 3 x 8 halves
    always_ff @(posedge clk) begin
      pair_sum[0] <= {1'b0, window_power[CENTRE+lane]};
    end

    for (genvar tap = 1; tap < TERMS; tap++) begin : g_pair
      always_ff @(posedge clk) begin
        pair_sum[tap] <= {1'b0, window_power[CENTRE+lane+tap]} + {1'b0, window_power[CENTRE+lane-tap]};
      end
    end

    for (genvar tap = 0; tap < LEAVES; tap++) begin : g_product
      if (tap < TERMS) begin : g_used
        always_ff @(posedge clk) begin
          upper_product[tap] <= weight_copy[tap][5:3] * pair_sum[tap];
          lower_product[tap] <= weight_copy[tap][2:0] * pair_sum[tap];
          product[tap]       <= {upper_product[tap], 3'b0} + {3'b0, lower_product[tap]};
        end

        assign leaf_value[tap] = product[tap];
      end else begin : g_unused
        assign leaf_value[tap] = '0;
      end
    end

    // Adder tree of fixed depth
    always_ff @(posedge clk) begin
      for (int leaf = 0; leaf < LEAVES / 2; leaf++)
        level_1[leaf] <= {1'b0, leaf_value[2*leaf]} + {1'b0, leaf_value[2*leaf+1]};
      for (int leaf = 0; leaf < LEAVES / 4; leaf++)
        level_2[leaf] <= {1'b0, level_1[2*leaf]} + {1'b0, level_1[2*leaf+1]};
      total <= {1'b0, level_2[0]} + {1'b0, level_2[1]};
    end

    // Round half up by 6 bits and narrow to 7 bits. Values up to 126 cannot
    // overflow when the rounding increment is added.
    always_ff @(posedge clk) begin
      if (total[16:6] >= 11'd127)
        energy <= 7'd127;
      else
        energy <= total[12:6] + 7'(total[5]);
    end

    assign window_energy[ENERGY_W*lane +: ENERGY_W] = energy;
  end

endmodule
