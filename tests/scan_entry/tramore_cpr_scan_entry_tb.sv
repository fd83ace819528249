// =============================================================================
// tramore_cpr_scan_entry_tb.sv: workload after a random scan load
// =============================================================================

`timescale 1ns / 1ps

module tramore_cpr_scan_entry_tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        pclk = 1'b0;
  logic        presetn = 1'b1;
  logic        in_valid = 1'b0;
  logic [63:0] in_data = '0;
  logic [3:0]  in_pilot = '0;
  logic        out_valid, out_block;
  logic [63:0] out_data;
  logic [3:0]  out_pilot;
  logic [15:0] out_gain;
  logic [11:0] apb_paddr = '0;
  logic        apb_psel = 1'b0, apb_penable = 1'b0, apb_pwrite = 1'b0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready, apb_pslverr;
  logic        test_mode = 1'b1;
  logic        scan_en = 1'b1;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  tramore_cpr dut (.*);

  // ===========================================================================
  // Case files
  // ===========================================================================

  logic [31:0]  run_words   [16];
  logic [31:0]  epoch_words [16384];
  logic [31:0]  candidate   [16384];
  logic [31:0]  set_words   [16384];
  logic [69:0]  stimulus    [65536];
  logic [87:0]  expected    [131072];
  logic [47:0]  fits        [32768];
  logic [127:0] script      [4096];

  localparam logic [31:0] KEY_ANY  = 32'hFFFF_FFFE;
  localparam logic [31:0] KEY_NONE = 32'hFFFF_FFFF;

  string folder;
  int    total_cycles;
  int    reset_end;
  int    c0;
  int    keep;

  localparam int ERRORS_SHOWN = 10;

  int errors   = 0;
  int compared = 0;
  int wrong    = 0;

  task automatic fault(input string message);
    errors++;
    if (errors <= ERRORS_SHOWN)
      $display("ERROR %0.3f ns: %s", $realtime, message);
  endtask

  task automatic verdict();
    if (errors == 0)
      $display("SCAN ENTRY PASS");
    else
      $display("SCAN ENTRY FAIL: %0d errors, %0d of %0d beats wrong", errors, wrong, compared);
    $finish;
  endtask

  // The bench covers one epoch with a single expected set and no procedural
  // stretch. A case that needs more is refused rather than half checked.
  task automatic read_case();
    $readmemh({folder, "/run.memh"}, run_words);
    $readmemh({folder, "/epochs.memh"}, epoch_words);
    $readmemh({folder, "/candidates.memh"}, candidate);
    $readmemh({folder, "/sets.memh"}, set_words);
    $readmemh({folder, "/stimulus.memh"}, stimulus);
    $readmemh({folder, "/expect.memh"}, expected);
    $readmemh({folder, "/fits.memh"}, fits);
    $readmemh({folder, "/script.memh"}, script);
    if ($isunknown(run_words[0]) || $isunknown(script[0]))
      $fatal(1, "no case files in %s", folder);
    if (run_words[2] != 1 || run_words[5] != 0 || epoch_words[6] != 1 || epoch_words[8] != epoch_words[9])
      $fatal(1, "%s has more than one epoch or a procedural stretch", folder);
    if (candidate[0] != KEY_ANY || candidate[1] != KEY_ANY || set_words[6] != KEY_NONE)
      $fatal(1, "%s has outputs that depend on when the configuration loads", folder);

    total_cycles = run_words[0];
    c0           = epoch_words[0];
    keep         = epoch_words[3];
    reset_end    = 0;
    while (reset_end < total_cycles && !stimulus[reset_end][69])
      reset_end++;
    if (c0 != reset_end + 2)
      $fatal(1, "beat 0 at cycle %0d, %0d cycles after the reset", c0, c0 - reset_end);
  endtask

  // ===========================================================================
  // Scan load
  // ===========================================================================

  localparam real SHIFT_PERIOD = 10.0;

  logic [63:0] random_state;

  function automatic logic [15:0] random_bits();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[15:0];
  endfunction

  // scan_in changes a quarter period before both clocks rise together
  task automatic scan_load(input int cycles);
    for (int n = 0; n < cycles; n++) begin
      #(SHIFT_PERIOD / 4);
      scan_in = random_bits();
      #(SHIFT_PERIOD / 4);
      {clk, pclk} = 2'b11;
      #(SHIFT_PERIOD / 2);
      {clk, pclk} = 2'b00;
    end
    #(SHIFT_PERIOD / 4);
  endtask

  // ===========================================================================
  // Core side
  // ===========================================================================

  localparam real CORE_PERIOD = 0.941;
  localparam real CORE_HIGH   = 0.471;
  localparam int  LATENCY     = 209;

  int cycle;
  int latency = -1;

  // Before the case's own reset ends, rst_n is low and the other inputs are
  // taken from the case. After its last word the input stays idle.
  task automatic drive(input int c);
    logic [69:0] word;
    word = c < 0 ? 70'd0 : c < total_cycles ? stimulus[c] : {1'b1, 69'd0};
    {rst_n, in_valid, in_pilot, in_data} = word;
  endtask

  task automatic observe(input int p);
    logic [86:0] seen;
    logic [87:0] want;
    int          n;
    seen = {out_valid, out_block, 1'b0, out_pilot, out_gain, out_data};

    if (latency < 0) begin
      if (p >= c0 && out_block === 1'b1) begin
        latency = p - c0;
        $display("first output block %0d cycles after beat 0", latency);
        if (latency != LATENCY)
          fault($sformatf("latency %0d cycles, expected %0d", latency, LATENCY));
      end else if (seen !== '0) begin
        fault($sformatf("cycle %0d: output %h before the first block", p, seen));
      end else if (p > c0 + run_words[14]) begin
        fault($sformatf("no output block within %0d cycles of beat 0", run_words[14]));
        verdict();
      end
    end

    n = p - c0 - latency;
    if (latency < 0 || n >= keep)
      return;
    want = expected[set_words[0] + n];
    if (n < set_words[1] || n - set_words[1] >= set_words[2] || !want[87])
      return;
    compared++;
    if (seen !== want[86:0]) begin
      wrong++;
      fault($sformatf("beat %0d: valid %b/%b block %b/%b pilot %h/%h gain %h/%h data %h/%h (got/model)", n,
                      seen[86], want[86], seen[85], want[85], seen[83:80], want[83:80],
                      seen[79:64], want[79:64], seen[63:0], want[63:0]));
    end
  endtask

  // Cycle c of the case rises at this edge. Inputs change and outputs are
  // read on the falling edge.
  task automatic core_clock(input int first, input int last);
    drive(first);
    for (cycle = first; cycle <= last; cycle++) begin
      #(CORE_PERIOD - CORE_HIGH);
      clk = 1'b1;
      #(CORE_HIGH);
      clk = 1'b0;
      observe(cycle);
      drive(cycle + 1);
    end
  endtask

  // ===========================================================================
  // APB side
  // ===========================================================================

  localparam real APB_PERIOD = 5.0;

  logic script_done = 1'b0;
  int   reads = 0;

  task automatic apb_clock(input real phase);
    #(phase);
    forever begin
      pclk = 1'b1;
      #(APB_PERIOD / 2);
      pclk = 1'b0;
      #(APB_PERIOD / 2);
    end
  endtask

  task automatic apb_reset(input int edges);
    presetn = edges == 0;
    repeat (edges)
      @(posedge pclk);
    @(negedge pclk);
    presetn = 1'b1;
  endtask

  // pready is sampled just before the rising edge
  task automatic apb_read(input logic [11:0] address, output logic [31:0] value);
    int waits;
    @(negedge pclk);
    {apb_psel, apb_penable, apb_pwrite, apb_paddr} = {3'b100, address};
    @(negedge pclk);
    apb_penable = 1'b1;
    for (waits = 0; waits <= 4; waits++) begin
      #(APB_PERIOD / 2 - 0.2);
      if (apb_pready === 1'b1)
        break;
      @(negedge pclk);
    end
    if (waits > 4 || apb_pslverr !== 1'b0)
      fault($sformatf("read of %h: pready %b pslverr %b after %0d waits", address, apb_pready, apb_pslverr,
                      waits));
    value = apb_prdata;
    @(negedge pclk);
    {apb_psel, apb_penable} = 2'b00;
  endtask

  localparam logic [11:0] THETA_ADDRESS = 12'h100;
  localparam logic [11:0] KAPPA_ADDRESS = 12'h104;

  // A coefficient register holds the fit that its upper half names. That fit
  // must be recent and match the model's, and the field must lie within the
  // case's tolerance of the true value.
  task automatic coefficient(input logic [11:0] address, input bit signed_field,
                             input logic [31:0] truth, input logic [31:0] tolerance);
    logic [31:0] value;
    logic [47:0] fit;
    logic [15:0] want;
    int          index;
    int          block;
    int          field;
    apb_read(address, value);
    reads++;
    index = value[31:16];
    block = (cycle - c0) / 8;
    fit = '0;
    if (index != 16'hFFFF) begin
      if (index > block || index + 64 < block || index < set_words[4] || index - set_words[4] >= set_words[5])
        fault($sformatf("register %h holds fit %0d at block %0d", address, index, block));
      else
        fit = fits[set_words[3] + index - set_words[4]];
    end
    want = address == THETA_ADDRESS ? fit[47:32] : address == KAPPA_ADDRESS ? fit[31:16] : fit[15:0];
    if (value[15:0] !== want)
      fault($sformatf("register %h holds %h for fit %0d, model %h", address, value[15:0], index, want));
    field = signed_field ? int'($signed(value[15:0])) : int'(value[15:0]);
    if (tolerance != KEY_NONE && (field > $signed(truth) + int'(tolerance) || field < $signed(truth) - int'(tolerance)))
      fault($sformatf("register %h holds %0d, true value %0d +- %0d", address, field, truth, tolerance));
  endtask

  // Script operations that the workload uses
  localparam int OP_WAIT_CYCLE = 1;
  localparam int OP_READ       = 4;
  localparam int OP_COEF       = 7;
  localparam int OP_END        = 9;

  task automatic run_script();
    logic [31:0] value;
    for (int line = 0; line < 4096; line++) begin
      logic [7:0]  op;
      logic [11:0] address;
      logic [31:0] parameter_word;
      logic [31:0] data;
      logic [31:0] mask;
      {op, address, parameter_word, data, mask} = {script[line][127:120], script[line][107:0]};
      if (op == OP_END)
        break;
      case (op)
        OP_WAIT_CYCLE:
          wait (cycle >= parameter_word);
        OP_COEF:
          coefficient(address, script[line][112], data, mask);
        OP_READ: begin
          apb_read(address, value);
          reads++;
          if ((value & mask) !== (data & mask))
            fault($sformatf("read of %h: %h, expected %h under mask %h", address, value, data, mask));
        end
        default:
          $fatal(1, "script line %0d uses operation %0d", line, op);
      endcase
    end
    script_done = 1'b1;
  endtask

  // ===========================================================================
  // Reset lengths as applied
  // ===========================================================================

  int core_held = 0;
  int apb_held = 0;

  always @(posedge clk)
    if (!test_mode && !rst_n)
      core_held++;

  always @(posedge pclk)
    if (!test_mode && !presetn)
      apb_held++;

  // ===========================================================================
  // Run
  // ===========================================================================

  int  seed;
  int  shift_cycles;
  int  core_cycles;
  int  apb_cycles;
  int  first;
  real start;
  real phase;

  initial begin
    if (!$value$plusargs("case=%s", folder))
      folder = "tests/cases/workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;

    // Minimum reset lengths
    if (!$value$plusargs("core_reset=%d", core_cycles))
      core_cycles = 32;
    if (!$value$plusargs("apb_reset=%d", apb_cycles))
      apb_cycles = 8;

    if (!$value$plusargs("shift_cycles=%d", shift_cycles) || shift_cycles <= 0)
      $fatal(1, "no shift length given (+shift_cycles=N)");
    read_case();
    random_state = {32'h9E37_79B9, 32'(seed)} | 64'd1;
    $display("seed %0d, %0d shift cycles, core reset %0d cycles, APB reset %0d cycles, case %s",
             seed, shift_cycles, core_cycles, apb_cycles, folder);

    // Shift with both resets inactive
    scan_load(shift_cycles);

    // Functional mode with both resets asserted at once
    {scan_en, test_mode} = 2'b00;
    first = reset_end - core_cycles;

    // The APB clock keeps the case's phase to the core cycles.
    start = $realtime;
    phase = real'(run_words[1]) / 1000.0 - CORE_PERIOD * first;
    phase = phase - APB_PERIOD * $floor(phase / APB_PERIOD);
    fork
      apb_clock(phase);
      apb_reset(apb_cycles);
      run_script();
      begin
        #(CORE_PERIOD * (c0 + run_words[14] + keep - first) + 1000.0);
        fault("watchdog");
        verdict();
      end
    join_none
    core_clock(first, c0 + LATENCY + keep);

    if (!script_done)
      fault("script not finished at the end of the run");
    if (core_held != core_cycles || apb_held != apb_cycles)
      fault($sformatf("resets held for %0d clk and %0d pclk edges", core_held, apb_held));
    if (compared < keep)
      fault($sformatf("%0d beats compared, %0d expected", compared, keep));
    $display("%0d beats compared, %0d register reads, %0.0f ns after the shift", compared, reads, $realtime - start);
    verdict();
  end

endmodule
