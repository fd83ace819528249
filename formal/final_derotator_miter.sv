// =============================================================================
// final_derotator_miter.sv: final derotator against its mutant copy
// =============================================================================

module final_derotator_miter
  import tcpr_pkg::*;
(
  input  logic                      clk,
  input  logic                      core_rst_n,
  input  logic                      scan_en,
  input  logic                      window_live,
  input  logic                      window_valid,
  input  logic [LANES*16-1:0]       window_data,
  input  logic [LANES*ENERGY_W-1:0] fin_energy,
  input  logic [LANES-1:0]          fin_pilot,
  input  logic [COEF_W-1:0]         coef_theta,
  input  logic [COEF_W-1:0]         coef_kappa,
  input  logic [COEF_W-1:0]         coef_gain,
  input  logic [COEF_W-1:0]         coef_index,
  input  logic [63:0]               sym_ram0_rdata,
  input  logic [63:0]               sym_ram1_rdata
);

  // ---------------------------------------------------------------------------
  // Reset
  // ---------------------------------------------------------------------------

  // Both copies start from zeros and see the core reset on the first edge.
  // Later resets may come at any time and for any length.
  logic started;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started)
      assume (!core_rst_n);
  end

  // ---------------------------------------------------------------------------
  // Original
  // ---------------------------------------------------------------------------

  logic                  original_ram0_wen;
  logic [6:0]            original_ram0_waddr;
  logic [63:0]           original_ram0_wdata;
  logic                  original_ram0_ren;
  logic [6:0]            original_ram0_raddr;
  logic                  original_ram1_wen;
  logic [6:0]            original_ram1_waddr;
  logic [63:0]           original_ram1_wdata;
  logic                  original_ram1_ren;
  logic [6:0]            original_ram1_raddr;
  logic                  original_out_valid;
  logic [LANES*16-1:0]   original_out_data;
  logic [LANES-1:0]      original_out_pilot;
  logic                  original_out_block;
  logic [COEF_W-1:0]     original_out_gain;

  tcpr_final_derotator u_original (
    .clk            (clk),
    .core_rst_n     (core_rst_n),
    .scan_en        (scan_en),
    .window_live    (window_live),
    .window_valid   (window_valid),
    .window_data    (window_data),
    .fin_energy     (fin_energy),
    .fin_pilot      (fin_pilot),
    .coef_theta     (coef_theta),
    .coef_kappa     (coef_kappa),
    .coef_gain      (coef_gain),
    .coef_index     (coef_index),
    .sym_ram0_wen   (original_ram0_wen),
    .sym_ram0_waddr (original_ram0_waddr),
    .sym_ram0_wdata (original_ram0_wdata),
    .sym_ram0_ren   (original_ram0_ren),
    .sym_ram0_raddr (original_ram0_raddr),
    .sym_ram0_rdata (sym_ram0_rdata),
    .sym_ram1_wen   (original_ram1_wen),
    .sym_ram1_waddr (original_ram1_waddr),
    .sym_ram1_wdata (original_ram1_wdata),
    .sym_ram1_ren   (original_ram1_ren),
    .sym_ram1_raddr (original_ram1_raddr),
    .sym_ram1_rdata (sym_ram1_rdata),
    .out_valid      (original_out_valid),
    .out_data       (original_out_data),
    .out_pilot      (original_out_pilot),
    .out_block      (original_out_block),
    .out_gain       (original_out_gain)
  );

  // ---------------------------------------------------------------------------
  // Mutant
  // ---------------------------------------------------------------------------

  // Both copies read the same free memory data. This holds for the real
  // memories as long as every write and read pin agrees, which is checked
  // below, except for the mutated write enable, which ram_difference covers.
  logic                  mutant_ram0_wen;
  logic [6:0]            mutant_ram0_waddr;
  logic [63:0]           mutant_ram0_wdata;
  logic                  mutant_ram0_ren;
  logic [6:0]            mutant_ram0_raddr;
  logic                  mutant_ram1_wen;
  logic [6:0]            mutant_ram1_waddr;
  logic [63:0]           mutant_ram1_wdata;
  logic                  mutant_ram1_ren;
  logic [6:0]            mutant_ram1_raddr;
  logic                  mutant_out_valid;
  logic [LANES*16-1:0]   mutant_out_data;
  logic [LANES-1:0]      mutant_out_pilot;
  logic                  mutant_out_block;
  logic [COEF_W-1:0]     mutant_out_gain;

  tcpr_final_derotator_mutant u_mutant (
    .clk            (clk),
    .core_rst_n     (core_rst_n),
    .scan_en        (scan_en),
    .window_live    (window_live),
    .window_valid   (window_valid),
    .window_data    (window_data),
    .fin_energy     (fin_energy),
    .fin_pilot      (fin_pilot),
    .coef_theta     (coef_theta),
    .coef_kappa     (coef_kappa),
    .coef_gain      (coef_gain),
    .coef_index     (coef_index),
    .sym_ram0_wen   (mutant_ram0_wen),
    .sym_ram0_waddr (mutant_ram0_waddr),
    .sym_ram0_wdata (mutant_ram0_wdata),
    .sym_ram0_ren   (mutant_ram0_ren),
    .sym_ram0_raddr (mutant_ram0_raddr),
    .sym_ram0_rdata (sym_ram0_rdata),
    .sym_ram1_wen   (mutant_ram1_wen),
    .sym_ram1_waddr (mutant_ram1_waddr),
    .sym_ram1_wdata (mutant_ram1_wdata),
    .sym_ram1_ren   (mutant_ram1_ren),
    .sym_ram1_raddr (mutant_ram1_raddr),
    .sym_ram1_rdata (sym_ram1_rdata),
    .out_valid      (mutant_out_valid),
    .out_data       (mutant_out_data),
    .out_pilot      (mutant_out_pilot),
    .out_block      (mutant_out_block),
    .out_gain       (mutant_out_gain)
  );

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  logic [6:0] tracked_address;
  logic       mismatch;

  formal_address u_address (.value (tracked_address));

  ram_difference u_ram1_difference (
    .clk             (clk),
    .tracked_address (tracked_address),
    .original_wen    (original_ram1_wen),
    .original_waddr  (original_ram1_waddr),
    .original_wdata  (original_ram1_wdata),
    .mutant_wen      (mutant_ram1_wen),
    .mutant_waddr    (mutant_ram1_waddr),
    .mutant_wdata    (mutant_ram1_wdata),
    .ren             (original_ram1_ren),
    .raddr           (original_ram1_raddr),
    .mismatch        (mismatch)
  );

  // Every output and memory pin, except the mutated write enable of ram1
  always_comb begin
    assert (!mismatch);
    assert (original_out_valid  == mutant_out_valid);
    assert (original_out_data   == mutant_out_data);
    assert (original_out_pilot  == mutant_out_pilot);
    assert (original_out_block  == mutant_out_block);
    assert (original_out_gain   == mutant_out_gain);
    assert (original_ram0_wen   == mutant_ram0_wen);
    assert (original_ram0_waddr == mutant_ram0_waddr);
    assert (original_ram0_wdata == mutant_ram0_wdata);
    assert (original_ram0_ren   == mutant_ram0_ren);
    assert (original_ram0_raddr == mutant_ram0_raddr);
    assert (original_ram1_waddr == mutant_ram1_waddr);
    assert (original_ram1_wdata == mutant_ram1_wdata);
    assert (original_ram1_ren   == mutant_ram1_ren);
    assert (original_ram1_raddr == mutant_ram1_raddr);
  end

endmodule
