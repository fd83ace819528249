// =============================================================================
// tcpr_final_derotator.sv: symbol delay, final derotation and outputs
// =============================================================================

module tcpr_final_derotator
  import tcpr_pkg::*;
(
  input  logic                          clk,
  input  logic                          core_rst_n,
  input  logic                          scan_en,

  input  logic                          window_live,
  input  logic                          window_valid,
  input  logic [LANES*16-1:0]           window_data,

  input  logic [LANES*ENERGY_W-1:0]     fin_energy,
  input  logic [LANES-1:0]              fin_pilot,

  input  logic [COEF_W-1:0]             coef_theta,
  input  logic [COEF_W-1:0]             coef_kappa,
  input  logic [COEF_W-1:0]             coef_gain,
  input  logic [COEF_W-1:0]             coef_index,

  output logic                          sym_ram0_wen,
  output logic [6:0]                    sym_ram0_waddr,
  output logic [63:0]                   sym_ram0_wdata,
  output logic                          sym_ram0_ren,
  output logic [6:0]                    sym_ram0_raddr,
  input  logic [63:0]                   sym_ram0_rdata,

  output logic                          sym_ram1_wen,
  output logic [6:0]                    sym_ram1_waddr,
  output logic [63:0]                   sym_ram1_wdata,
  output logic                          sym_ram1_ren,
  output logic [6:0]                    sym_ram1_raddr,
  input  logic [63:0]                   sym_ram1_rdata,

  output logic                          out_valid,
  output logic [LANES*16-1:0]           out_data,
  output logic [LANES-1:0]              out_pilot,
  output logic                          out_block,
  output logic [COEF_W-1:0]             out_gain
);

  // ---------------------------------------------------------------------------
  // Delays
  // ---------------------------------------------------------------------------

  // Beat n is on the window stream in cycle n + 14 and on the slicer stream
  // in cycle n + 28, and fin_energy brings its energy in cycle n + 200. Its
  // symbol is written in cycle n + 15 and read in cycle n + 202, so that the
  // samples reach the derotator's multipliers with no further delay. The
  // outputs of beat n are in the output registers in cycle n + 210.
  // SLICER_LAG must match the depth of tcpr_slicer.
  localparam int SLICER_LAG    = 14;
  localparam int ARRIVAL_LAG   = SLICER_LAG + FIN_LAG;
  localparam int ROTATE_DEPTH  = 8;
  localparam int DEPTH         = ROTATE_DEPTH + 1;
  localparam logic [COEF_W-1:0] FIRST_FIT = 16'd15;

  // ---------------------------------------------------------------------------
  // Symbol write
  // ---------------------------------------------------------------------------

  logic [7:0]             write_address;
  logic [6:0]             write_word;
  logic [LANES*16-1:0]    write_data;

  always_ff @(posedge clk) begin
    if (!core_rst_n)
      write_address <= '0;
    else if (window_live)
      write_address <= write_address + 8'd1;
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      sym_ram0_wen <= 1'b0;
      sym_ram1_wen <= 1'b0;
    end else begin
      sym_ram0_wen <= window_live & ~write_address[0];
      sym_ram1_wen <= window_live & write_address[0];
    end
  end

  always_ff @(posedge clk) begin
    write_word <= write_address[7:1];
    write_data <= window_data;
  end

  assign sym_ram0_waddr = write_word;
  assign sym_ram1_waddr = write_word;
  assign sym_ram0_wdata = write_data;
  assign sym_ram1_wdata = write_data;

  // ---------------------------------------------------------------------------
  // Arrival of fin_energy
  // ---------------------------------------------------------------------------

  // The arrival flags describe the beat whose energy is on fin_energy. Beat 0
  // arrives once ARRIVAL_LAG beats have passed the window stream.
  logic           filled;
  logic           arrival_live;
  logic           arrival_start;
  logic [7:0]     arrival_address;

  always_ff @(posedge clk) begin
    if (!core_rst_n)
      filled <= 1'b0;
    else if (window_live & (write_address == 8'(ARRIVAL_LAG - 2)))
      filled <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      arrival_live  <= 1'b0;
      arrival_start <= 1'b0;
    end else begin
      arrival_live  <= window_live & filled;
      arrival_start <= window_live & filled & (write_address[2:0] == 3'(ARRIVAL_LAG - 1));
    end
  end

  always_ff @(posedge clk) begin
    arrival_address <= write_address - 8'(ARRIVAL_LAG - 1);
  end

  // ---------------------------------------------------------------------------
  // Valid delay
  // ---------------------------------------------------------------------------

  // No reset is needed, because every output is forced to 0 until beat 0
  // reaches it.
  logic [ARRIVAL_LAG-1:0] valid_delay;

  always_ff @(posedge clk) begin
    valid_delay <= {valid_delay[ARRIVAL_LAG-2:0], window_valid};
  end

  // ---------------------------------------------------------------------------
  // Fit C(b + 15)
  // ---------------------------------------------------------------------------

  logic                 fit_select;
  logic [COEF_W-1:0]    fit_wanted;
  logic [COEF_W-1:0]    theta_bias;
  logic [COEF_W-1:0]    kappa;
  logic [COEF_W-1:0]    gain;

  assign fit_select = arrival_live & arrival_start;

  always_ff @(posedge clk) begin
    if (!core_rst_n)
      fit_wanted <= FIRST_FIT;
    else if (fit_select)
      fit_wanted <= fit_wanted + 16'd1;
  end

  tcpr_coef_select u_fit (
    .clk          (clk),
    .core_rst_n   (core_rst_n),
    .scan_en      (scan_en),
    .coef_theta   (coef_theta),
    .coef_kappa   (coef_kappa),
    .coef_gain    (coef_gain),
    .coef_index   (coef_index),
    .select       (fit_select),
    .select_index (fit_wanted),
    .theta_bias   (theta_bias),
    .kappa        (kappa),
    .gain         (gain)
  );

  // ---------------------------------------------------------------------------
  // Beat flags
  // ---------------------------------------------------------------------------

  logic [LANES*ENERGY_W-1:0]      stage_energy;
  logic [7:0]                     stage_address;
  logic [DEPTH-1:0]               live_pipe;
  logic [DEPTH-1:0]               start_pipe;
  logic [DEPTH-1:0]               valid_pipe;
  logic [DEPTH-1:0][LANES-1:0]    pilot_pipe;

  always_ff @(posedge clk) begin
    stage_energy  <= fin_energy;
    stage_address <= arrival_address;
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      live_pipe  <= '0;
      start_pipe <= '0;
    end else begin
      live_pipe  <= {live_pipe[DEPTH-2:0], arrival_live};
      start_pipe <= {start_pipe[DEPTH-2:0], arrival_start};
    end
  end

  always_ff @(posedge clk) begin
    valid_pipe <= {valid_pipe[DEPTH-2:0], valid_delay[ARRIVAL_LAG-1]};
    pilot_pipe <= {pilot_pipe[DEPTH-2:0], fin_pilot};
  end

  // ---------------------------------------------------------------------------
  // Symbol read
  // ---------------------------------------------------------------------------

  logic [6:0]             read_word;
  logic                   read_bank;
  logic                   data_bank;
  logic [LANES*16-1:0]    sample_data;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      sym_ram0_ren <= 1'b0;
      sym_ram1_ren <= 1'b0;
    end else begin
      sym_ram0_ren <= live_pipe[0] & ~stage_address[0];
      sym_ram1_ren <= live_pipe[0] & stage_address[0];
    end
  end

  always_ff @(posedge clk) begin
    read_word   <= stage_address[7:1];
    read_bank   <= stage_address[0];
    data_bank   <= read_bank;
    sample_data <= data_bank ? sym_ram1_rdata : sym_ram0_rdata;
  end

  assign sym_ram0_raddr = read_word;
  assign sym_ram1_raddr = read_word;

  // ---------------------------------------------------------------------------
  // Derotation
  // ---------------------------------------------------------------------------

  logic [LANES*16-1:0]            rotated;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    tcpr_derotator u_derotator (
      .clk        (clk),
      .theta_bias (theta_bias),
      .kappa      (kappa),
      .energy     (stage_energy[ENERGY_W*lane +: ENERGY_W]),
      .sample_i   (sample_data[16*lane +: 8]),
      .sample_q   (sample_data[16*lane+8 +: 8]),
      .rotated_i  (rotated[16*lane +: 8]),
      .rotated_q  (rotated[16*lane+8 +: 8]),
      .phase      ()
    );
  end

  // ---------------------------------------------------------------------------
  // Output registers
  // ---------------------------------------------------------------------------

  // The derotator is deeper than a block, so the gain is taken from the
  // selected fit halfway down and held there until its block leaves.
  localparam int GAIN_STAGE = ROTATE_DEPTH / 2;

  logic                 output_live;
  logic                 hold_enable;
  logic                 hold_clock;
  logic [COEF_W-1:0]    held_gain;
  logic                 gain_enable;
  logic                 gain_clock;

  assign output_live = live_pipe[DEPTH-1];
  assign hold_enable = (live_pipe[GAIN_STAGE] & start_pipe[GAIN_STAGE]) | ~core_rst_n;
  assign gain_enable = (output_live & start_pipe[DEPTH-1]) | ~core_rst_n;

  tcpr_clock_gate u_hold_gate (
    .clk     (clk),
    .enable  (hold_enable),
    .scan_en (scan_en),
    .gclk    (hold_clock)
  );

  always_ff @(posedge hold_clock) begin
    if (!core_rst_n)
      held_gain <= '0;
    else
      held_gain <= gain;
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      out_valid <= 1'b0;
      out_data  <= '0;
      out_pilot <= '0;
      out_block <= 1'b0;
    end else begin
      out_valid <= output_live & valid_pipe[DEPTH-1];
      out_data  <= output_live ? rotated : '0;
      out_pilot <= output_live ? pilot_pipe[DEPTH-1] : '0;
      out_block <= output_live & start_pipe[DEPTH-1];
    end
  end

  tcpr_clock_gate u_gain_gate (
    .clk     (clk),
    .enable  (gain_enable),
    .scan_en (scan_en),
    .gclk    (gain_clock)
  );

  always_ff @(posedge gain_clock) begin
    if (!core_rst_n)
      out_gain <= '0;
    else
      out_gain <= held_gain;
  end

endmodule
