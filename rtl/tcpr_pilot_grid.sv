// =============================================================================
// tcpr_pilot_grid.sv: pilot spacing check and slip counter
// =============================================================================

module tcpr_pilot_grid
  import tcpr_pkg::*;
(
  input  logic                    clk,
  input  logic                    core_rst_n,
  input  logic                    scan_en,

  input  logic [SPACING_W-1:0]    cfg_spacing,

  input  logic                    beat_valid,
  input  logic                    beat_load,
  input  logic [LANES-1:0]        beat_pilot,

  output logic [15:0]             pilot_slips
);

  // ---------------------------------------------------------------------------
  // Input register
  // ---------------------------------------------------------------------------

  logic                 grid_valid;
  logic                 grid_load;
  logic [LANES-1:0]     grid_pilot;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      grid_valid <= 1'b0;
      grid_load  <= 1'b0;
      grid_pilot <= '0;
    end else begin
      grid_valid <= beat_valid;
      grid_load  <= beat_load;
      grid_pilot <= beat_pilot;
    end
  end

  // ---------------------------------------------------------------------------
  // Spacing copy
  // ---------------------------------------------------------------------------

  // The copy holds the spacing S, clamped to at least 4, and S - 1 to S - 4
  // for the lane compares.
  logic                               spacing_enable;
  logic                               spacing_clock;
  logic [SPACING_W-1:0]               spacing_clamped;
  logic [LANES:0][SPACING_W-1:0]      spacing_less;

  assign spacing_enable  = beat_load | ~core_rst_n;
  assign spacing_clamped = (cfg_spacing < 8'd4) ? 8'd4 : cfg_spacing;

  tcpr_clock_gate u_spacing_gate (
    .clk     (clk),
    .enable  (spacing_enable),
    .scan_en (scan_en),
    .gclk    (spacing_clock)
  );

  always_ff @(posedge spacing_clock) begin
    for (int step = 0; step <= LANES; step++)
      spacing_less[step] <= spacing_clamped - 8'(step);
  end

  // ---------------------------------------------------------------------------
  // Grid position
  // ---------------------------------------------------------------------------

  // position is the distance of lane 0 from the last grid point, in valid
  // symbols. A load unlocks the grid from its own beat on.
  logic                   locked;
  logic [SPACING_W-1:0]   position;
  logic                   searching;
  logic [LANES-1:0]       on_grid;
  logic [LANES-1:0]       first_pilot;
  logic [LANES-1:0]       off_grid;
  logic [SPACING_W-1:0]   lock_position;
  logic [SPACING_W-1:0]   next_position;

  assign searching = ~locked | grid_load;

  always_comb begin
    on_grid[0] = (position == 8'd0);
    for (int lane = 1; lane < LANES; lane++)
      on_grid[lane] = (position == spacing_less[lane]);
  end

  // Lowest flagged lane, and the position that follows it
  assign first_pilot = grid_pilot & (~grid_pilot + 1'b1);

  always_comb begin
    lock_position = '0;
    for (int lane = LANES - 1; lane >= 0; lane--) begin
      if (grid_pilot[lane])
        lock_position = (spacing_less[0] == 8'(LANES - lane)) ? 8'd0 : 8'(LANES - lane);
    end
  end

  always_comb begin
    if (searching)
      off_grid = grid_pilot & ~first_pilot;
    else
      off_grid = grid_pilot & ~on_grid;
  end

  assign next_position = (position >= spacing_less[LANES]) ? position - spacing_less[LANES] : position + 8'(LANES);

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      locked   <= 1'b0;
      position <= '0;
    end else if (grid_valid & searching & (|grid_pilot)) begin
      locked   <= 1'b1;
      position <= lock_position;
    end else if (grid_valid & ~searching) begin
      position <= next_position;
    end else if (grid_load) begin
      locked   <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Slip counter
  // ---------------------------------------------------------------------------

  logic [2:0]   slip_next;
  logic [2:0]   slip_count;
  logic [16:0]  slip_sum;

  always_comb begin
    slip_next = '0;
    for (int lane = 0; lane < LANES; lane++)
      slip_next = slip_next + 3'(off_grid[lane]);
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n)
      slip_count <= '0;
    else
      slip_count <= slip_next;
  end

  assign slip_sum = {1'b0, pilot_slips} + 17'(slip_count);

  always_ff @(posedge clk) begin
    if (!core_rst_n)
      pilot_slips <= '0;
    else if (slip_sum[16])
      pilot_slips <= '1;
    else
      pilot_slips <= slip_sum[15:0];
  end

endmodule
