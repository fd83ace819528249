// =============================================================================
// tcpr_input_stage.sv: input registers, beat and block counters
// =============================================================================

module tcpr_input_stage
  import tcpr_pkg::*;
(
  input  logic                    clk,
  input  logic                    core_rst_n,

  input  logic                    in_valid,
  input  logic [LANES*16-1:0]     in_data,
  input  logic [LANES-1:0]        in_pilot,

  input  logic                    cfg_load,
  output logic                    in_blk_next,
  output logic [23:0]             in_block,

  output logic                    beat_live,
  output logic                    beat_valid,
  output logic                    beat_block_start,
  output logic                    beat_load,
  output logic [LANES-1:0]        beat_pilot,
  output logic [LANES*16-1:0]     beat_data
);

  // ---------------------------------------------------------------------------
  // Port registers
  // ---------------------------------------------------------------------------

  // The port budget leaves no room for logic ahead of these flip-flops, so
  // invalid beats are zeroed one stage later.
  logic                 port_valid;
  logic [LANES*16-1:0]  port_data;
  logic [LANES-1:0]     port_pilot;

  always_ff @(posedge clk) begin
    port_valid <= in_valid;
    port_data  <= in_data;
    port_pilot <= in_pilot;
  end

  // ---------------------------------------------------------------------------
  // Cycle and block counters
  // ---------------------------------------------------------------------------

  // in_block moves once every 8 cycles, so its increment is formed in two
  // 12-bit halves over the two cycles before it is needed.
  logic [2:0]   cycle_phase;
  logic [12:0]  block_low;
  logic [11:0]  block_high;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      cycle_phase <= '0;
      in_blk_next <= 1'b0;
      in_block    <= 24'd1;
    end else begin
      cycle_phase <= cycle_phase + 3'd1;
      in_blk_next <= (cycle_phase == 3'd6);
      if (cycle_phase == 3'd7)
        in_block <= {block_high, block_low[11:0]};
    end
  end

  always_ff @(posedge clk) begin
    block_low  <= {1'b0, in_block[11:0]} + 13'd1;
    block_high <= in_block[23:12] + 12'(block_low[12]);
  end

  // ---------------------------------------------------------------------------
  // Beat flags
  // ---------------------------------------------------------------------------

  logic port_live;
  logic port_load;
  logic port_block_start;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      port_live        <= 1'b0;
      port_load        <= 1'b0;
      port_block_start <= 1'b0;
    end else begin
      port_live        <= 1'b1;
      port_load        <= cfg_load;
      port_block_start <= (cycle_phase == 3'd0);
    end
  end

  // ---------------------------------------------------------------------------
  // Zeroed beat
  // ---------------------------------------------------------------------------

  logic port_accept;

  assign port_accept = port_valid & port_live;

  always_ff @(posedge clk) begin
    if (port_accept)
      beat_data <= port_data;
    else
      beat_data <= '0;
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      beat_live        <= 1'b0;
      beat_valid       <= 1'b0;
      beat_block_start <= 1'b0;
      beat_load        <= 1'b0;
      beat_pilot       <= '0;
    end else begin
      beat_live        <= port_live;
      beat_valid       <= port_accept;
      beat_block_start <= port_block_start;
      beat_load        <= port_load;
      beat_pilot       <= port_accept ? port_pilot : '0;
    end
  end

endmodule
