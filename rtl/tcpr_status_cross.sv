// =============================================================================
// tcpr_status_cross.sv: status transfer from the core to pclk
// =============================================================================

module tcpr_status_cross
  import tcpr_pkg::*;
(
  input  logic              clk,
  input  logic              core_rst_n,
  input  logic              scan_en,
  input  logic [COEF_W-1:0] coef_theta,
  input  logic [COEF_W-1:0] coef_kappa,
  input  logic [COEF_W-1:0] coef_gain,
  input  logic [COEF_W-1:0] coef_index,
  input  logic [15:0]       pilot_slips,
  input  logic [23:0]       load_block,
  input  logic [7:0]        load_count,

  input  logic              pclk,
  input  logic              apb_rst_n,
  output logic              status_take,
  output logic [COEF_W-1:0] status_theta,
  output logic [COEF_W-1:0] status_kappa,
  output logic [COEF_W-1:0] status_gain,
  output logic [COEF_W-1:0] status_index,
  output logic [15:0]       status_slips,
  output logic [23:0]       status_load_block,
  output logic [7:0]        status_load_count
);

  // ===========================================================================
  // Core side
  // ===========================================================================

  logic request;
  logic acknowledge;
  logic ack_seen;
  logic snapshot_enable;
  logic snapshot_clock;

  tcpr_sync u_ack_sync (
    .clk   (clk),
    .rst_n (core_rst_n),
    .d     (acknowledge),
    .q     (ack_seen)
  );

  // A new set is sent as soon as the last one has been acknowledged.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      request <= 1'b0;
    end else begin
      request <= ~ack_seen;
    end
  end

  // The snapshot has no reset and is not loaded during a core reset, so
  // that a set still being taken on the APB side stays whole.
  assign snapshot_enable = core_rst_n & ~request & ~ack_seen;

  tcpr_clock_gate u_snapshot_gate (
    .clk     (clk),
    .enable  (snapshot_enable),
    .scan_en (scan_en),
    .gclk    (snapshot_clock)
  );

  always_ff @(posedge snapshot_clock) begin
    status_theta      <= coef_theta;
    status_kappa      <= coef_kappa;
    status_gain       <= coef_gain;
    status_index      <= coef_index;
    status_slips      <= pilot_slips;
    status_load_block <= load_block;
    status_load_count <= load_count;
  end

  // ===========================================================================
  // APB side
  // ===========================================================================

  logic request_seen;

  tcpr_sync u_request_sync (
    .clk   (pclk),
    .rst_n (apb_rst_n),
    .d     (request),
    .q     (request_seen)
  );

  assign status_take = apb_rst_n & request_seen & ~acknowledge;

  always_ff @(posedge pclk) begin
    if (!apb_rst_n) begin
      acknowledge <= 1'b0;
    end else begin
      acknowledge <= request_seen;
    end
  end

endmodule
