// =============================================================================
// tcpr_cfg_cross.sv: configuration transfer from pclk to the core
// =============================================================================

module tcpr_cfg_cross
  import tcpr_pkg::*;
(
  input  logic                                pclk,
  input  logic                                apb_rst_n,
  input  logic                                cfg_send,
  output logic                                cfg_busy,
  output logic                                cfg_wanted,
  input  logic [SCALE_W-1:0]                  applied_scale,
  input  logic [SPACING_W-1:0]                applied_spacing,
  input  logic [(WINDOW_HALF+1)*WEIGHT_W-1:0] applied_weights,
  input  logic [TABLE_SIZE*SOFT_W-1:0]        applied_table,

  input  logic                                clk,
  input  logic                                core_rst_n,
  input  logic                                scan_en,
  input  logic                                in_blk_next,
  input  logic [23:0]                         in_block,
  output logic                                cfg_load,
  output logic [SCALE_W-1:0]                  cfg_scale,
  output logic [SPACING_W-1:0]                cfg_spacing,
  output logic [(WINDOW_HALF+1)*WEIGHT_W-1:0] cfg_weights,
  output logic [TABLE_SIZE*SOFT_W-1:0]        cfg_table,
  output logic [23:0]                         load_block,
  output logic [7:0]                          load_count
);

  // ===========================================================================
  // Default configuration
  // ===========================================================================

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
  // APB side
  // ===========================================================================

  logic request;
  logic acknowledge;
  logic want;
  logic ack_seen;

  tcpr_sync u_ack_sync (
    .clk   (pclk),
    .rst_n (apb_rst_n),
    .d     (acknowledge),
    .q     (ack_seen)
  );

  tcpr_sync u_want_sync (
    .clk   (pclk),
    .rst_n (apb_rst_n),
    .d     (want),
    .q     (cfg_wanted)
  );

  // Four-phase request
  always_ff @(posedge pclk) begin
    if (!apb_rst_n) begin
      request <= 1'b0;
    end else if (cfg_send) begin
      request <= 1'b1;
    end else if (ack_seen) begin
      request <= 1'b0;
    end
  end

  // The applied copy stays frozen until the acknowledge has come and gone.
  assign cfg_busy = request | ack_seen;

  // ===========================================================================
  // Core side
  // ===========================================================================

  logic request_seen;
  logic take;

  tcpr_sync u_request_sync (
    .clk   (clk),
    .rst_n (core_rst_n),
    .d     (request),
    .q     (request_seen)
  );

  // A request that falls before the block boundary is dropped unloaded.
  assign take = core_rst_n & request_seen & ~acknowledge & in_blk_next;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      acknowledge <= 1'b0;
    end else if (take) begin
      acknowledge <= 1'b1;
    end else if (!request_seen) begin
      acknowledge <= 1'b0;
    end
  end

  // After its reset the core asks for the applied copy until it has one.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      want     <= 1'b1;
      cfg_load <= 1'b0;
    end else begin
      want     <= want & ~take;
      cfg_load <= take;
    end
  end

  // Core copy and load record
  logic core_enable;
  logic core_clock;

  assign core_enable = take | ~core_rst_n;

  tcpr_clock_gate u_core_gate (
    .clk     (clk),
    .enable  (core_enable),
    .scan_en (scan_en),
    .gclk    (core_clock)
  );

  always_ff @(posedge core_clock) begin
    if (!core_rst_n) begin
      cfg_scale   <= SCALE_RESET;
      cfg_spacing <= SPACING_RESET;
      for (int i = 0; i <= WINDOW_HALF; i++) begin
        cfg_weights[WEIGHT_W*i +: WEIGHT_W] <= weight_reset(i);
      end
      for (int i = 0; i < TABLE_SIZE; i++) begin
        cfg_table[SOFT_W*i +: SOFT_W] <= table_reset(i);
      end
      load_block <= '0;
      load_count <= '0;
    end else begin
      cfg_scale   <= applied_scale;
      cfg_spacing <= applied_spacing;
      cfg_weights <= applied_weights;
      cfg_table   <= applied_table;
      load_block  <= in_block;
      load_count  <= load_count + 8'd1;
    end
  end

endmodule
