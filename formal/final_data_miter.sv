// =============================================================================
// final_data_miter.sv: final derotator fed the two window_data streams
// =============================================================================

module final_data_miter
  import tcpr_pkg::*;
#(
  parameter bit CONTROL = 0
) (
  input  logic                      clk,
  input  logic                      core_rst_n,
  input  logic                      scan_en,
  input  logic                      window_live,
  input  logic                      window_valid,
  input  logic [LANES*16-1:0]       window_data,
  input  logic [LANES*16-1:0]       free_data,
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
  // Window data of each copy
  // ---------------------------------------------------------------------------

  // The mutant's window_data takes a free value in every beat that is not
  // live, which the window task allows. The control task frees it in every
  // beat.
  logic [LANES*16-1:0] mutant_window_data;

  assign mutant_window_data = (!window_live || CONTROL) ? free_data : window_data;

  // ---------------------------------------------------------------------------
  // Memory pins, in the order sym_ram0, sym_ram1
  // ---------------------------------------------------------------------------

  logic [1:0]       original_wen;
  logic [1:0][6:0]  original_waddr;
  logic [1:0][63:0] original_wdata;
  logic [1:0]       original_ren;
  logic [1:0][6:0]  original_raddr;
  logic [1:0]       mutant_wen;
  logic [1:0][6:0]  mutant_waddr;
  logic [1:0][63:0] mutant_wdata;
  logic [1:0]       mutant_ren;
  logic [1:0][6:0]  mutant_raddr;

  // ---------------------------------------------------------------------------
  // Original
  // ---------------------------------------------------------------------------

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
    .sym_ram0_wen   (original_wen[0]),
    .sym_ram0_waddr (original_waddr[0]),
    .sym_ram0_wdata (original_wdata[0]),
    .sym_ram0_ren   (original_ren[0]),
    .sym_ram0_raddr (original_raddr[0]),
    .sym_ram0_rdata (sym_ram0_rdata),
    .sym_ram1_wen   (original_wen[1]),
    .sym_ram1_waddr (original_waddr[1]),
    .sym_ram1_wdata (original_wdata[1]),
    .sym_ram1_ren   (original_ren[1]),
    .sym_ram1_raddr (original_raddr[1]),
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
  // memories because the enables and addresses are checked equal below, and
  // the write data wherever a write is enabled.
  logic                  mutant_out_valid;
  logic [LANES*16-1:0]   mutant_out_data;
  logic [LANES-1:0]      mutant_out_pilot;
  logic                  mutant_out_block;
  logic [COEF_W-1:0]     mutant_out_gain;

  tcpr_final_derotator u_mutant (
    .clk            (clk),
    .core_rst_n     (core_rst_n),
    .scan_en        (scan_en),
    .window_live    (window_live),
    .window_valid   (window_valid),
    .window_data    (mutant_window_data),
    .fin_energy     (fin_energy),
    .fin_pilot      (fin_pilot),
    .coef_theta     (coef_theta),
    .coef_kappa     (coef_kappa),
    .coef_gain      (coef_gain),
    .coef_index     (coef_index),
    .sym_ram0_wen   (mutant_wen[0]),
    .sym_ram0_waddr (mutant_waddr[0]),
    .sym_ram0_wdata (mutant_wdata[0]),
    .sym_ram0_ren   (mutant_ren[0]),
    .sym_ram0_raddr (mutant_raddr[0]),
    .sym_ram0_rdata (sym_ram0_rdata),
    .sym_ram1_wen   (mutant_wen[1]),
    .sym_ram1_waddr (mutant_waddr[1]),
    .sym_ram1_wdata (mutant_wdata[1]),
    .sym_ram1_ren   (mutant_ren[1]),
    .sym_ram1_raddr (mutant_raddr[1]),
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

  always_comb begin
    assert (original_out_valid == mutant_out_valid);
    assert (original_out_data == mutant_out_data);
    assert (original_out_pilot == mutant_out_pilot);
    assert (original_out_block == mutant_out_block);
    assert (original_out_gain == mutant_out_gain);
    for (int ram = 0; ram < 2; ram++) begin
      assert (original_wen[ram] == mutant_wen[ram]);
      assert (original_waddr[ram] == mutant_waddr[ram]);
      assert (original_wdata[ram] == mutant_wdata[ram] || !original_wen[ram]);
      assert (original_ren[ram] == mutant_ren[ram]);
      assert (original_raddr[ram] == mutant_raddr[ram]);
    end
  end

endmodule
