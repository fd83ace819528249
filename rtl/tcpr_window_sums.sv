// =============================================================================
// tcpr_window_sums.sv: seven running window sums
// =============================================================================

module tcpr_window_sums
  import tcpr_pkg::*;
(
  input  logic             clk,
  input  logic             core_rst_n,

  input  logic             net_live,
  input  logic             net_blk_start,
  input  logic [SUM_W-1:0] net_s0,
  input  logic [SUM_W-1:0] net_s1,
  input  logic [SUM_W-1:0] net_s2,
  input  logic [SUM_W-1:0] net_s3,
  input  logic [SUM_W-1:0] net_s4,
  input  logic [SUM_W-1:0] net_np,
  input  logic [SUM_W-1:0] net_sa,

  input  logic [SUM_W-1:0] fix_value,
  input  logic             fix_s3,
  input  logic             fix_s4,

  output logic             snap_take,
  output logic [SUM_W-1:0] sum_s0,
  output logic [SUM_W-1:0] sum_s1,
  output logic [SUM_W-1:0] sum_s2,
  output logic [SUM_W-1:0] sum_s3,
  output logic [SUM_W-1:0] sum_s4,
  output logic [SUM_W-1:0] sum_np,
  output logic [SUM_W-1:0] sum_sa
);

  // ---------------------------------------------------------------------------
  // Frame correction join
  // ---------------------------------------------------------------------------

  // The correction products of a block come back from the solver within
  // seven cycles of its first add, before the next snapshot, and join the
  // net change here so that the running add keeps two inputs.
  logic [SUM_W-1:0] total_s0;
  logic [SUM_W-1:0] total_s1;
  logic [SUM_W-1:0] total_s2;
  logic [SUM_W-1:0] total_s3;
  logic [SUM_W-1:0] total_s4;
  logic [SUM_W-1:0] total_np;
  logic [SUM_W-1:0] total_sa;
  logic             total_live;
  logic             total_blk_start;

  always_ff @(posedge clk) begin
    total_s0 <= net_s0;
    total_s1 <= net_s1;
    total_s2 <= net_s2;
    total_s3 <= net_s3 + (fix_s3 ? fix_value : '0);
    total_s4 <= net_s4 + (fix_s4 ? fix_value : '0);
    total_np <= net_np;
    total_sa <= net_sa;
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      total_live      <= 1'b0;
      total_blk_start <= 1'b0;
    end else begin
      total_live      <= net_live;
      total_blk_start <= net_blk_start;
    end
  end

  // ---------------------------------------------------------------------------
  // Running sums
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      sum_s0 <= '0;
      sum_s1 <= '0;
      sum_s2 <= '0;
      sum_s3 <= '0;
      sum_s4 <= '0;
      sum_np <= '0;
      sum_sa <= '0;
    end else begin
      sum_s0 <= sum_s0 + total_s0;
      sum_s1 <= sum_s1 + total_s1;
      sum_s2 <= sum_s2 + total_s2;
      sum_s3 <= sum_s3 + total_s3;
      sum_s4 <= sum_s4 + total_s4;
      sum_np <= sum_np + total_np;
      sum_sa <= sum_sa + total_sa;
    end
  end

  // ---------------------------------------------------------------------------
  // Snapshot strobe
  // ---------------------------------------------------------------------------

  // While a block's first beat is being added, the sums hold the snapshot of
  // the block before. The strobe of block 0 is dropped because no fit -1
  // exists.
  logic first_block_done;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      first_block_done <= 1'b0;
    end else if (total_live && total_blk_start) begin
      first_block_done <= 1'b1;
    end
  end

  assign snap_take = total_live && total_blk_start && first_block_done;

endmodule
