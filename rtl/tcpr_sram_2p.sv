// =============================================================================
// tcpr_sram_2p.sv: two-port 128x64 SRAM wrapper
// =============================================================================

module tcpr_sram_2p (
  input  logic        clk,
  input  logic        wen,
  input  logic [6:0]  waddr,
  input  logic [63:0] wdata,
  input  logic        ren,
  input  logic [6:0]  raddr,
  output logic [63:0] rdata
);

  fakeregfile_128x64 u_mem (
    .rclk      (clk),
    .wclk      (clk),
    .raddr_in  (raddr),
    .waddr_in  (waddr),
    .wdata_in  (wdata),
    .wmask_in  ({64{1'b1}}),
    .ren_in    (ren),
    .wen_in    (wen),
    .rdata_out (rdata)
  );

endmodule
