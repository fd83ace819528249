// =============================================================================
// tcpr_regfile.sv: APB3 register file
// =============================================================================

module tcpr_regfile
  import tcpr_pkg::*;
(
  input  logic                                pclk,
  input  logic                                apb_rst_n,
  input  logic                                scan_en,

  input  logic [APB_ADDR_W-1:0]               apb_paddr,
  input  logic                                apb_psel,
  input  logic                                apb_penable,
  input  logic                                apb_pwrite,
  input  logic [APB_DATA_W-1:0]               apb_pwdata,
  output logic [APB_DATA_W-1:0]               apb_prdata,
  output logic                                apb_pready,
  output logic                                apb_pslverr,

  output logic [SCALE_W-1:0]                  applied_scale,
  output logic [SPACING_W-1:0]                applied_spacing,
  output logic [(WINDOW_HALF+1)*WEIGHT_W-1:0] applied_weights,
  output logic [TABLE_SIZE*SOFT_W-1:0]        applied_table,
  input  logic                                cfg_busy,
  input  logic                                cfg_wanted,
  output logic                                cfg_send,

  input  logic                                status_take,
  input  logic [COEF_W-1:0]                   status_theta,
  input  logic [COEF_W-1:0]                   status_kappa,
  input  logic [COEF_W-1:0]                   status_gain,
  input  logic [COEF_W-1:0]                   status_index,
  input  logic [15:0]                         status_slips,
  input  logic [23:0]                         status_load_block,
  input  logic [7:0]                          status_load_count
);

  // ===========================================================================
  // Address map and reset values
  // ===========================================================================

  localparam logic [9:0] CTRL_WORD    = 10'd0;
  localparam logic [9:0] SCALE_WORD   = 10'd1;
  localparam logic [9:0] SPACING_WORD = 10'd2;
  localparam logic [9:0] WEIGHT_WORD  = 10'd4;
  localparam logic [9:0] WEIGHT_LAST  = 10'(4 + WINDOW_HALF);
  localparam logic [9:0] TABLE_WORD   = 10'd32;
  localparam logic [9:0] TABLE_LAST   = 10'(32 + TABLE_SIZE - 1);
  localparam logic [9:0] THETA_WORD   = 10'd64;
  localparam logic [9:0] KAPPA_WORD   = 10'd65;
  localparam logic [9:0] GAIN_WORD    = 10'd66;
  localparam logic [9:0] SLIPS_WORD   = 10'd67;
  localparam logic [9:0] LOAD_WORD    = 10'd68;

  localparam logic [SCALE_W-1:0]   SCALE_RESET   = SCALE_W'(8);
  localparam logic [SPACING_W-1:0] SPACING_RESET = SPACING_W'(32);

  function automatic logic [WEIGHT_W-1:0] weight_reset(int index);
    int centre;
    centre = 64 - 12 * WINDOW_HALF;
    if (index != 0) return WEIGHT_W'(6);
    if (centre < 0) return '0;
    if (centre > 63) return WEIGHT_W'(63);
    return WEIGHT_W'(centre);
  endfunction

  function automatic logic [SOFT_W-1:0] table_reset(int index);
    return SOFT_W'(63 - 2 * index);
  endfunction

  // ===========================================================================
  // Bus decode
  // ===========================================================================

  logic [9:0] word;
  logic       aligned;
  logic       access;
  logic       write_access;
  logic       apply_write;

  assign word    = apb_paddr[11:2];
  assign aligned = apb_paddr[1:0] == 2'b00;

  // The bus is answered only out of reset, so every access phase out of
  // reset completes at once.
  assign apb_pready = apb_rst_n;

  assign access       = apb_rst_n & apb_psel & apb_penable;
  assign write_access = access & apb_pwrite & aligned;
  assign apply_write  = write_access & (word == CTRL_WORD) & apb_pwdata[0];

  // ===========================================================================
  // Staging registers
  // ===========================================================================

  logic [SCALE_W-1:0]   scale;
  logic [SPACING_W-1:0] spacing;
  logic [WEIGHT_W-1:0]  weight [WINDOW_HALF+1];
  logic [SOFT_W-1:0]    reliability [TABLE_SIZE];

  // Energy scale
  logic scale_enable;
  logic scale_clock;

  assign scale_enable = ~apb_rst_n | (write_access & (word == SCALE_WORD));

  tcpr_clock_gate u_scale_gate (
    .clk     (pclk),
    .enable  (scale_enable),
    .scan_en (scan_en),
    .gclk    (scale_clock)
  );

  always_ff @(posedge scale_clock) begin
    if (!apb_rst_n) begin
      scale <= SCALE_RESET;
    end else begin
      scale <= apb_pwdata[SCALE_W-1:0];
    end
  end

  // Pilot spacing
  logic spacing_enable;
  logic spacing_clock;

  assign spacing_enable = ~apb_rst_n | (write_access & (word == SPACING_WORD));

  tcpr_clock_gate u_spacing_gate (
    .clk     (pclk),
    .enable  (spacing_enable),
    .scan_en (scan_en),
    .gclk    (spacing_clock)
  );

  always_ff @(posedge spacing_clock) begin
    if (!apb_rst_n) begin
      spacing <= SPACING_RESET;
    end else begin
      spacing <= apb_pwdata[SPACING_W-1:0];
    end
  end

  // Window weights
  for (genvar i = 0; i <= WINDOW_HALF; i++) begin : g_weight
    logic                enable;
    logic                gated_clock;
    logic [WEIGHT_W-1:0] value;

    assign enable    = ~apb_rst_n | (write_access & (word == WEIGHT_WORD + 10'(i)));
    assign weight[i] = value;

    tcpr_clock_gate u_gate (
      .clk     (pclk),
      .enable  (enable),
      .scan_en (scan_en),
      .gclk    (gated_clock)
    );

    always_ff @(posedge gated_clock) begin
      if (!apb_rst_n) begin
        value <= weight_reset(i);
      end else begin
        value <= apb_pwdata[WEIGHT_W-1:0];
      end
    end
  end

  // Reliability table
  for (genvar i = 0; i < TABLE_SIZE; i++) begin : g_reliability
    logic              enable;
    logic              gated_clock;
    logic [SOFT_W-1:0] value;

    assign enable         = ~apb_rst_n | (write_access & (word == TABLE_WORD + 10'(i)));
    assign reliability[i] = value;

    tcpr_clock_gate u_gate (
      .clk     (pclk),
      .enable  (enable),
      .scan_en (scan_en),
      .gclk    (gated_clock)
    );

    always_ff @(posedge gated_clock) begin
      if (!apb_rst_n) begin
        value <= table_reset(i);
      end else begin
        value <= apb_pwdata[SOFT_W-1:0];
      end
    end
  end

  // ===========================================================================
  // Apply and the applied copy
  // ===========================================================================

  logic       queued;
  logic       start_apply;
  logic       start_fetch;
  logic [2:0] reset_age;
  logic       applied_clear;

  assign start_apply = apb_rst_n & ~cfg_busy & (apply_write | queued);
  assign start_fetch = apb_rst_n & ~cfg_busy & cfg_wanted & ~start_apply;
  assign cfg_send    = start_apply | start_fetch;

  always_ff @(posedge pclk) begin
    if (!apb_rst_n) begin
      queued <= 1'b0;
    end else if (start_apply) begin
      queued <= 1'b0;
    end else if (apply_write) begin
      queued <= 1'b1;
    end
  end

  // The request falls on the first edge of an APB reset, but the core can
  // still take the applied copy for a few core cycles after that. The copy
  // is therefore cleared only on the fourth edge of the reset. The age
  // shifts in ones rather than counting, so that it is known after three
  // edges from any start value, including an unknown one at power-up.
  always_ff @(posedge pclk) begin
    if (apb_rst_n) begin
      reset_age <= '0;
    end else begin
      reset_age <= {reset_age[1:0], 1'b1};
    end
  end

  assign applied_clear = ~apb_rst_n & reset_age[2];

  logic applied_enable;
  logic applied_clock;

  assign applied_enable = start_apply | applied_clear;

  tcpr_clock_gate u_applied_gate (
    .clk     (pclk),
    .enable  (applied_enable),
    .scan_en (scan_en),
    .gclk    (applied_clock)
  );

  always_ff @(posedge applied_clock) begin
    if (applied_clear) begin
      applied_scale   <= SCALE_RESET;
      applied_spacing <= SPACING_RESET;
      for (int i = 0; i <= WINDOW_HALF; i++) begin
        applied_weights[WEIGHT_W*i +: WEIGHT_W] <= weight_reset(i);
      end
      for (int i = 0; i < TABLE_SIZE; i++) begin
        applied_table[SOFT_W*i +: SOFT_W] <= table_reset(i);
      end
    end else if (start_apply) begin
      applied_scale   <= scale;
      applied_spacing <= spacing;
      for (int i = 0; i <= WINDOW_HALF; i++) begin
        applied_weights[WEIGHT_W*i +: WEIGHT_W] <= weight[i];
      end
      for (int i = 0; i < TABLE_SIZE; i++) begin
        applied_table[SOFT_W*i +: SOFT_W] <= reliability[i];
      end
    end
  end

  // ===========================================================================
  // Status copies
  // ===========================================================================

  logic [COEF_W-1:0] theta;
  logic [COEF_W-1:0] kappa;
  logic [COEF_W-1:0] gain;
  logic [COEF_W-1:0] fit_index;
  logic [15:0]       slips;
  logic [23:0]       load_block;
  logic [7:0]        load_count;

  logic status_enable;
  logic status_clock;

  assign status_enable = ~apb_rst_n | status_take;

  tcpr_clock_gate u_status_gate (
    .clk     (pclk),
    .enable  (status_enable),
    .scan_en (scan_en),
    .gclk    (status_clock)
  );

  always_ff @(posedge status_clock) begin
    if (!apb_rst_n) begin
      theta      <= '0;
      kappa      <= '0;
      gain       <= '0;
      fit_index  <= '0;
      slips      <= '0;
      load_block <= '0;
      load_count <= '0;
    end else begin
      theta      <= status_theta;
      kappa      <= status_kappa;
      gain       <= status_gain;
      fit_index  <= status_index;
      slips      <= status_slips;
      load_block <= status_load_block;
      load_count <= status_load_count;
    end
  end

  // ===========================================================================
  // Read data and errors
  // ===========================================================================

  logic [APB_DATA_W-1:0] read_value;
  logic                  listed;
  logic                  writable;

  always_comb begin
    read_value = '0;
    listed     = 1'b1;
    writable   = 1'b0;
    if (!aligned) begin
      listed = 1'b0;
    end else if (word == CTRL_WORD) begin
      read_value[0] = cfg_busy | queued;
      writable      = 1'b1;
    end else if (word == SCALE_WORD) begin
      read_value[SCALE_W-1:0] = scale;
      writable                = 1'b1;
    end else if (word == SPACING_WORD) begin
      read_value[SPACING_W-1:0] = spacing;
      writable                  = 1'b1;
    end else if (word >= WEIGHT_WORD && word <= WEIGHT_LAST) begin
      read_value[WEIGHT_W-1:0] = weight[3'(word - WEIGHT_WORD)];
      writable                 = 1'b1;
    end else if (word >= TABLE_WORD && word <= TABLE_LAST) begin
      read_value[SOFT_W-1:0] = reliability[word[4:0]];
      writable               = 1'b1;
    end else if (word == THETA_WORD) begin
      read_value = {fit_index, theta};
    end else if (word == KAPPA_WORD) begin
      read_value = {fit_index, kappa};
    end else if (word == GAIN_WORD) begin
      read_value = {fit_index, gain};
    end else if (word == SLIPS_WORD) begin
      read_value[15:0] = slips;
    end else if (word == LOAD_WORD) begin
      read_value = {load_count, load_block};
    end else begin
      listed = 1'b0;
    end
  end

  // Read data and the error flag are taken in every cycle of a transfer
  // before its completing one, so a transfer that waits out a reset
  // returns the state after the reset.
  logic error;
  logic read_capture;
  logic read_enable;
  logic read_clock;

  assign error        = ~listed | (apb_pwrite & ~writable);
  assign read_capture = apb_psel & ~(apb_penable & apb_rst_n);
  assign read_enable  = read_capture | ~apb_rst_n;

  tcpr_clock_gate u_read_gate (
    .clk     (pclk),
    .enable  (read_enable),
    .scan_en (scan_en),
    .gclk    (read_clock)
  );

  always_ff @(posedge read_clock) begin
    if (read_capture) begin
      apb_prdata  <= (apb_pwrite | error) ? '0 : read_value;
      apb_pslverr <= error;
    end else begin
      apb_prdata  <= '0;
      apb_pslverr <= 1'b0;
    end
  end

endmodule
