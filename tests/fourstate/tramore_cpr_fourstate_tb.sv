// =============================================================================
// tramore_cpr_fourstate_tb.sv: four-state check of the outputs after reset
// =============================================================================

`timescale 1ns / 1ps

module tramore_cpr_fourstate_tb;

  localparam int CORE_RESET_CYCLES = 32;
  localparam int APB_RESET_CYCLES  = 8;
  localparam int RUN_CYCLES        = 600;

  logic        clk;
  logic        rst_n;
  logic        pclk;
  logic        presetn;
  logic        in_valid;
  logic [63:0] in_data;
  logic [3:0]  in_pilot;
  logic        out_valid;
  logic [63:0] out_data;
  logic [3:0]  out_pilot;
  logic        out_block;
  logic [15:0] out_gain;
  logic [11:0] apb_paddr;
  logic        apb_psel;
  logic        apb_penable;
  logic        apb_pwrite;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        test_mode;
  logic        scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  tramore_cpr dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .pclk        (pclk),
    .presetn     (presetn),
    .in_valid    (in_valid),
    .in_data     (in_data),
    .in_pilot    (in_pilot),
    .out_valid   (out_valid),
    .out_data    (out_data),
    .out_pilot   (out_pilot),
    .out_block   (out_block),
    .out_gain    (out_gain),
    .apb_paddr   (apb_paddr),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // ===========================================================================
  // Clocks
  // ===========================================================================

  initial begin
    clk = 1'b0;
    forever begin
      #0.471 clk = 1'b1;
      #0.470 clk = 1'b0;
    end
  end

  initial begin
    pclk = 1'b0;
    #1.3;
    forever begin
      #2.5 pclk = 1'b1;
      #2.5 pclk = 1'b0;
    end
  end

  // ===========================================================================
  // Checks
  // ===========================================================================

  bit core_checked;
  bit apb_checked;
  int unsigned failures;

  task automatic unknown(input string name, input logic [63:0] value);
    failures++;
    if (failures <= 10)
      $display("ERROR %0.3f ns: %s is %h", $realtime, name, value);
  endtask

  always @(negedge clk)
    if (core_checked) begin
      if ($isunknown(out_valid))
        unknown("out_valid", out_valid);
      if ($isunknown(out_block))
        unknown("out_block", out_block);
      if ($isunknown(out_pilot))
        unknown("out_pilot", out_pilot);
      if ($isunknown(out_gain))
        unknown("out_gain", out_gain);
      if ($isunknown(scan_out))
        unknown("scan_out", scan_out);
    end

  always @(negedge pclk)
    if (apb_checked) begin
      if ($isunknown(apb_pready))
        unknown("apb_pready", apb_pready);
      if ($isunknown(apb_pslverr))
        unknown("apb_pslverr", apb_pslverr);
      if ($isunknown(apb_prdata))
        unknown("apb_prdata", apb_prdata);
    end

  // ===========================================================================
  // Stimulus
  // ===========================================================================

  // Both resets start together at time zero and last their minimum lengths.
  // Checking starts on the edge after each release, so every output must
  // already be known when its reset ends.
  initial begin
    rst_n    = 1'b0;
    in_valid = 1'b0;
    in_data  = '0;
    in_pilot = '0;
    repeat (CORE_RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    core_checked = 1'b1;
    for (int n = 0; n < RUN_CYCLES; n++) begin
      in_valid = 1'b1;
      in_data  = {4{8'(8'h60 - n), 8'(8'h20 + 3 * n)}};
      in_pilot = (n % 8 == 0) ? 4'b0001 : 4'b0000;
      @(negedge clk);
    end
    if (failures == 0)
      $display("FOURSTATE PASS");
    else
      $display("FOURSTATE FAIL (%0d unknown samples)", failures);
    $finish;
  end

  initial begin
    presetn     = 1'b0;
    apb_paddr   = '0;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
    apb_pwdata  = '0;
    test_mode   = 1'b0;
    scan_en     = 1'b0;
    scan_in     = '0;
    repeat (APB_RESET_CYCLES) @(posedge pclk);
    @(negedge pclk);
    presetn = 1'b1;
    apb_checked = 1'b1;

    // read CTRL in the first cycle after the reset
    apb_paddr = 12'h000;
    apb_psel  = 1'b1;
    @(negedge pclk);
    apb_penable = 1'b1;
    @(negedge pclk);
    while (apb_pready !== 1'b1)
      @(negedge pclk);
    apb_psel    = 1'b0;
    apb_penable = 1'b0;

    // read THETA once the core runs
    repeat (20) @(negedge pclk);
    apb_paddr = 12'h100;
    apb_psel  = 1'b1;
    @(negedge pclk);
    apb_penable = 1'b1;
    @(negedge pclk);
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
  end

endmodule
