// =============================================================================
// final_valid_miter.sv: final derotator fed the two window_valid streams
// =============================================================================

module final_valid_miter
  import tcpr_pkg::*;
#(
  parameter bit CONTROL = 0
) (
  input  logic                      clk,
  input  logic                      core_rst_n,
  input  logic                      scan_en,
  input  logic                      window_live,
  input  logic                      window_valid,
  input  logic                      free_valid,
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
  // Window stream of each copy
  // ---------------------------------------------------------------------------

  // The mutant's valid takes a free value wherever the energy window task
  // allows a difference. The control task frees it in every beat that is
  // not live, including those after the first live beat.
  logic seen_live;
  logic region;
  logic mutant_window_valid;

  valid_difference #(.BEFORE_LIVE (!CONTROL)) u_difference (
    .clk        (clk),
    .core_rst_n (core_rst_n),
    .live       (window_live),
    .seen_live  (seen_live),
    .region     (region)
  );

  assign mutant_window_valid = region ? free_valid : window_valid;

  // ---------------------------------------------------------------------------
  // Original
  // ---------------------------------------------------------------------------

  logic                  original_sym_ram0_wen;
  logic [6:0]            original_sym_ram0_waddr;
  logic [63:0]           original_sym_ram0_wdata;
  logic                  original_sym_ram0_ren;
  logic [6:0]            original_sym_ram0_raddr;
  logic                  original_sym_ram1_wen;
  logic [6:0]            original_sym_ram1_waddr;
  logic [63:0]           original_sym_ram1_wdata;
  logic                  original_sym_ram1_ren;
  logic [6:0]            original_sym_ram1_raddr;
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
    .sym_ram0_wen   (original_sym_ram0_wen),
    .sym_ram0_waddr (original_sym_ram0_waddr),
    .sym_ram0_wdata (original_sym_ram0_wdata),
    .sym_ram0_ren   (original_sym_ram0_ren),
    .sym_ram0_raddr (original_sym_ram0_raddr),
    .sym_ram0_rdata (sym_ram0_rdata),
    .sym_ram1_wen   (original_sym_ram1_wen),
    .sym_ram1_waddr (original_sym_ram1_waddr),
    .sym_ram1_wdata (original_sym_ram1_wdata),
    .sym_ram1_ren   (original_sym_ram1_ren),
    .sym_ram1_raddr (original_sym_ram1_raddr),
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

  // Both copies read the same free memory data, which holds for the real
  // memories because every write and read pin is checked equal below.
  logic                  mutant_sym_ram0_wen;
  logic [6:0]            mutant_sym_ram0_waddr;
  logic [63:0]           mutant_sym_ram0_wdata;
  logic                  mutant_sym_ram0_ren;
  logic [6:0]            mutant_sym_ram0_raddr;
  logic                  mutant_sym_ram1_wen;
  logic [6:0]            mutant_sym_ram1_waddr;
  logic [63:0]           mutant_sym_ram1_wdata;
  logic                  mutant_sym_ram1_ren;
  logic [6:0]            mutant_sym_ram1_raddr;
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
    .window_valid   (mutant_window_valid),
    .window_data    (window_data),
    .fin_energy     (fin_energy),
    .fin_pilot      (fin_pilot),
    .coef_theta     (coef_theta),
    .coef_kappa     (coef_kappa),
    .coef_gain      (coef_gain),
    .coef_index     (coef_index),
    .sym_ram0_wen   (mutant_sym_ram0_wen),
    .sym_ram0_waddr (mutant_sym_ram0_waddr),
    .sym_ram0_wdata (mutant_sym_ram0_wdata),
    .sym_ram0_ren   (mutant_sym_ram0_ren),
    .sym_ram0_raddr (mutant_sym_ram0_raddr),
    .sym_ram0_rdata (sym_ram0_rdata),
    .sym_ram1_wen   (mutant_sym_ram1_wen),
    .sym_ram1_waddr (mutant_sym_ram1_waddr),
    .sym_ram1_wdata (mutant_sym_ram1_wdata),
    .sym_ram1_ren   (mutant_sym_ram1_ren),
    .sym_ram1_raddr (mutant_sym_ram1_raddr),
    .sym_ram1_rdata (sym_ram1_rdata),
    .out_valid      (mutant_out_valid),
    .out_data       (mutant_out_data),
    .out_pilot      (mutant_out_pilot),
    .out_block      (mutant_out_block),
    .out_gain       (mutant_out_gain)
  );

  // ---------------------------------------------------------------------------
  // Stale valid bits
  // ---------------------------------------------------------------------------

  // The final derotator delays window_valid by ARRIVAL_LAG cycles without a
  // reset and counts live beats to decide when a beat arrives, so a beat
  // that comes before the first live beat leaves the delay line before the
  // count gets there. The registers below repeat the delay lines, the count
  // and the live pipeline from the miter's signals, so that ABC can merge
  // them with the copies' own registers. The invariant is checked with the
  // other assertions and hands the solver the terms that it would otherwise
  // have to find itself.
  localparam int ARRIVAL_LAG = 14 + FIN_LAG;
  localparam int DEPTH       = 9;

  logic [ARRIVAL_LAG-1:0] original_valid_delay;
  logic [ARRIVAL_LAG-1:0] mutant_valid_delay;
  logic [DEPTH-1:0]       original_valid_pipe;
  logic [DEPTH-1:0]       mutant_valid_pipe;
  logic [DEPTH-1:0]       live_pipe;
  logic [7:0]             write_address;
  logic                   filled;
  logic                   arrival_live;
  logic                   stale_invariant;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      write_address <= '0;
      filled        <= 1'b0;
      arrival_live  <= 1'b0;
      live_pipe     <= '0;
    end else begin
      if (window_live)
        write_address <= write_address + 8'd1;
      if (window_live && write_address == 8'(ARRIVAL_LAG - 2))
        filled <= 1'b1;
      arrival_live <= window_live && filled;
      live_pipe    <= {live_pipe[DEPTH-2:0], arrival_live};
    end
    original_valid_delay <= {original_valid_delay[ARRIVAL_LAG-2:0], window_valid};
    mutant_valid_delay   <= {mutant_valid_delay[ARRIVAL_LAG-2:0], mutant_window_valid};
    original_valid_pipe  <= {original_valid_pipe[DEPTH-2:0], original_valid_delay[ARRIVAL_LAG-1]};
    mutant_valid_pipe    <= {mutant_valid_pipe[DEPTH-2:0], mutant_valid_delay[ARRIVAL_LAG-1]};
  end

  always_comb begin
    stale_invariant = 1'b1;
    if (!seen_live)
      stale_invariant &= write_address == '0 && !filled && !arrival_live;
    for (int stage = 0; stage < ARRIVAL_LAG; stage++) begin
      if (original_valid_delay[stage] != mutant_valid_delay[stage])
        stale_invariant &= write_address <= 8'(stage)
                           && (!filled || (stage == ARRIVAL_LAG - 1 && write_address == 8'(ARRIVAL_LAG - 1)))
                           && (stage != ARRIVAL_LAG - 1 || !arrival_live);
    end
    for (int stage = 0; stage < DEPTH; stage++) begin
      if (original_valid_pipe[stage] != mutant_valid_pipe[stage])
        stale_invariant &= !live_pipe[stage];
    end
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  always_comb begin
    assert (stale_invariant);
    assert (original_sym_ram0_wen == mutant_sym_ram0_wen);
    assert (original_sym_ram0_waddr == mutant_sym_ram0_waddr);
    assert (original_sym_ram0_wdata == mutant_sym_ram0_wdata);
    assert (original_sym_ram0_ren == mutant_sym_ram0_ren);
    assert (original_sym_ram0_raddr == mutant_sym_ram0_raddr);
    assert (original_sym_ram1_wen == mutant_sym_ram1_wen);
    assert (original_sym_ram1_waddr == mutant_sym_ram1_waddr);
    assert (original_sym_ram1_wdata == mutant_sym_ram1_wdata);
    assert (original_sym_ram1_ren == mutant_sym_ram1_ren);
    assert (original_sym_ram1_raddr == mutant_sym_ram1_raddr);
    assert (original_out_valid == mutant_out_valid);
    assert (original_out_data == mutant_out_data);
    assert (original_out_pilot == mutant_out_pilot);
    assert (original_out_block == mutant_out_block);
    assert (original_out_gain == mutant_out_gain);
  end

endmodule
