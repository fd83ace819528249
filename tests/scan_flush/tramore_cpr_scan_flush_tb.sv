// =============================================================================
// tramore_cpr_scan_flush_tb.sv: scan shift through every chain
// =============================================================================

`timescale 1ns / 1ps

module tramore_cpr_scan_flush_tb;

  localparam int CHAINS          = 16;
  localparam int APB_CHAIN       = 15;
  localparam int PATTERN_LENGTHS = 2;

  logic        clk;
  logic        pclk;
  logic [15:0] scan_in;
  logic [15:0] scan_out;
  logic        out_valid;
  logic [63:0] out_data;
  logic [3:0]  out_pilot;
  logic        out_block;
  logic [15:0] out_gain;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;

  // Shift mode, with every data input at 0
  tramore_cpr dut (
    .clk         (clk),
    .rst_n       (1'b1),
    .pclk        (pclk),
    .presetn     (1'b1),
    .in_valid    (1'b0),
    .in_data     (64'd0),
    .in_pilot    (4'd0),
    .out_valid   (out_valid),
    .out_data    (out_data),
    .out_pilot   (out_pilot),
    .out_block   (out_block),
    .out_gain    (out_gain),
    .apb_paddr   (12'd0),
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (1'b0),
    .apb_pwdata  (32'd0),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .test_mode   (1'b1),
    .scan_en     (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // ===========================================================================
  // Shift cycle
  // ===========================================================================

  // One 10 ns cycle on the chosen clocks. scan_in is set before the rising
  // edge and scan_out is read after the falling edge.
  task automatic shift(input bit core, input bit apb);
    #2.5;
    clk  = core;
    pclk = apb;
    #5;
    clk  = 1'b0;
    pclk = 1'b0;
    #2.5;
  endtask

  // ===========================================================================
  // Chain lengths
  // ===========================================================================

  int    flop_count;
  int    length   [CHAINS];
  string clock    [CHAINS];
  logic  polarity [CHAINS];

  // The chains hold the fill when this starts and scan_in carries the
  // marker. A chain's length is the cycle on which its scan_out first leaves
  // the fill value. Pulsing one clock at a time finds each chain's clock, and
  // a chain that mixes clocks never shows the marker.
  task automatic measure(input bit core, input bit apb, input string name);
    logic [CHAINS-1:0] waiting;

    for (int c = 0; c < CHAINS; c++)
      waiting[c] = length[c] == 0;
    for (int cycle = 1; cycle <= flop_count + 1 && waiting != '0; cycle++) begin
      shift(core, apb);
      for (int c = 0; c < CHAINS; c++)
        if (waiting[c] && scan_out[c] != polarity[c]) begin
          length[c]  = cycle;
          clock[c]   = name;
          waiting[c] = 1'b0;
        end
    end
  endtask

  // ===========================================================================
  // Flush
  // ===========================================================================

  string fault [CHAINS];
  logic  pattern [CHAINS][$];
  int    compared [CHAINS];
  int    mismatches [CHAINS];
  int    first_mismatch [CHAINS];
  int    max_length;
  int    pattern_length;
  int    index;
  int    chained;
  bit    failed;
  bit [30:0] lfsr;

  initial begin
    clk     = 1'b0;
    pclk    = 1'b0;
    scan_in = '0;
    if (!$value$plusargs("flops=%d", flop_count) || flop_count <= 0)
      $fatal(1, "SCAN FLUSH FAIL: no scan flip-flop count given (+flops=N)");
    for (int c = 0; c < CHAINS; c++) begin
      length[c] = 0;
      clock[c]  = "-";
      fault[c]  = "";
    end

    // Fill, long enough for a chain holding every scan flip-flop
    repeat (flop_count + 1)
      shift(1'b1, 1'b1);
    for (int c = 0; c < CHAINS; c++)
      polarity[c] = scan_out[c];

    // Marker, one clock at a time
    scan_in = '1;
    measure(1'b1, 1'b0, "clk");
    measure(1'b0, 1'b1, "pclk");

    // Every QN output inverts, so a chain of N flip-flops inverts N times.
    for (int c = 0; c < CHAINS; c++) begin
      if (length[c] == 0)
        fault[c] = $sformatf("no length: the marker did not arrive within %0d cycles", flop_count + 1);
      else if (clock[c] != (c == APB_CHAIN ? "pclk" : "clk"))
        fault[c] = $sformatf("shifts on %s, expected %s", clock[c], c == APB_CHAIN ? "pclk" : "clk");
      else if (polarity[c] != length[c][0])
        fault[c] = $sformatf("fill reads %0d at scan_out, expected %0d for %0d inversions",
                             polarity[c], length[c][0], length[c]);
    end

    // Pseudo-random pattern of two lengths of the longest chain, one PRBS31
    // sequence per chain, shifted on both clocks at once
    max_length = 0;
    for (int c = 0; c < CHAINS; c++)
      if (length[c] > max_length)
        max_length = length[c];
    pattern_length = PATTERN_LENGTHS * max_length;
    for (int c = 0; c < CHAINS; c++) begin
      lfsr = 31'(32'h2545_F491 * (c + 1)) | 31'd1;
      for (int n = 0; n < pattern_length; n++) begin
        lfsr = {lfsr[29:0], lfsr[30] ^ lfsr[27]};
        pattern[c].push_back(lfsr[0]);
      end
      compared[c]       = 0;
      mismatches[c]     = 0;
      first_mismatch[c] = -1;
    end

    for (int cycle = 0; cycle < pattern_length + max_length; cycle++) begin
      for (int c = 0; c < CHAINS; c++)
        scan_in[c] = cycle < pattern_length ? pattern[c][cycle] : 1'b0;
      shift(1'b1, 1'b1);
      for (int c = 0; c < CHAINS; c++) begin
        if (length[c] == 0)
          continue;
        index = cycle + 1 - length[c];
        if (index < 0 || index >= pattern_length)
          continue;
        compared[c]++;
        if (scan_out[c] != (pattern[c][index] ^ length[c][0])) begin
          if (mismatches[c] == 0)
            first_mismatch[c] = index;
          mismatches[c]++;
        end
      end
    end

    for (int c = 0; c < CHAINS; c++)
      if (fault[c] == "" && mismatches[c] != 0)
        fault[c] = $sformatf("%0d of %0d pattern bits wrong, first at bit %0d",
                             mismatches[c], compared[c], first_mismatch[c]);
      else if (fault[c] == "" && compared[c] != pattern_length)
        fault[c] = $sformatf("%0d of %0d pattern bits compared", compared[c], pattern_length);

    // =========================================================================
    // Report
    // =========================================================================

    $display("chain  clock  length  result");
    chained = 0;
    failed  = 1'b0;
    for (int c = 0; c < CHAINS; c++) begin
      chained += length[c];
      failed |= fault[c] != "";
      $display("%5d  %-5s  %6d  %s", c, clock[c], length[c],
               fault[c] == "" ? "pass" : {"FAIL ", fault[c]});
    end
    $display("pattern: %0d bits a chain, %0d shift cycles", pattern_length,
             pattern_length + max_length);
    $display("scan flip-flops: %0d in the netlist, %0d on the chains", flop_count, chained);
    if (chained != flop_count) begin
      $display("FAIL the chain lengths add up to %0d, not %0d", chained, flop_count);
      failed = 1'b1;
    end

    if (failed)
      $fatal(1, "SCAN FLUSH FAIL");
    $display("SCAN FLUSH PASS");
    $finish;
  end

endmodule
