// =============================================================================
// tramore_cpr_tb.sv: Tramore-CPR self-checking top-level testbench
// =============================================================================

`timescale 1ns / 1ps

module tramore_cpr_tb;

  // ===========================================================================
  // Case memories
  // ===========================================================================

  localparam int STIMULUS_WORDS  = 65536;
  localparam int EXPECT_WORDS    = 131072;
  localparam int OBSERVED_WORDS  = 131072;
  localparam int FIT_WORDS       = 32768;
  localparam int SCRIPT_WORDS    = 4096;
  localparam int SIGNATURE_WORDS = 1024;
  localparam int ROTATION_WORDS  = 4096;
  localparam int EPOCH_WORDS     = 12;
  localparam int SET_WORDS       = 8;
  localparam int TABLE_WORDS     = 16384;
  localparam int READ_RECORDS    = 1024;
  localparam int SIGNATURE_BEATS = 256;

  localparam logic [31:0] KEY_NONE  = 32'hFFFF_FFFF;
  localparam logic [31:0] KEY_ANY   = 32'hFFFF_FFFE;
  localparam logic [31:0] KEY_UNSET = 32'hFFFF_FFFD;

  localparam logic [63:0] FNV_BASIS = 64'hCBF2_9CE4_8422_2325;
  localparam logic [63:0] FNV_PRIME = 64'h0000_0100_0000_01B3;

  logic [69:0]  stimulus   [STIMULUS_WORDS];
  logic [87:0]  expect_mem [EXPECT_WORDS];
  logic [87:0]  observed   [OBSERVED_WORDS];
  bit           seen       [OBSERVED_WORDS];
  logic [47:0]  fit_mem    [FIT_WORDS];
  logic [127:0] script     [SCRIPT_WORDS];
  logic [63:0]  signatures [SIGNATURE_WORDS];
  logic [15:0]  rotation   [ROTATION_WORDS];
  logic [31:0]  run_words  [16];
  logic [31:0]  epoch_mem  [TABLE_WORDS];
  logic [31:0]  candidate_mem [TABLE_WORDS];
  logic [31:0]  set_mem    [TABLE_WORDS];

  // ===========================================================================
  // Design
  // ===========================================================================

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
  // Run state
  // ===========================================================================

  string       test_name;
  string       folder;
  real         period_ns;
  int unsigned cycle;
  int unsigned total_cycles;
  int unsigned epoch_count;
  int unsigned script_length;
  int unsigned proc_start;
  int unsigned proc_cycles;
  logic [31:0] proc_phase;
  logic [31:0] proc_step;
  logic [31:0] proc_state;
  logic [3:0]  proc_pilot;
  int unsigned throughput_epoch;
  int unsigned throughput_first;
  int unsigned throughput_last;
  int unsigned latency_max;
  bit          started;
  bit          script_done;
  int unsigned errors;
  int unsigned apb_waits_allowed;

  // per epoch
  logic [31:0] epoch_key0 [1024];
  logic [31:0] epoch_key1 [1024];
  int          epoch_latency [1024];
  int unsigned epoch_compared [1024];

  // monitor
  int unsigned watch_epoch;
  bit          watch_running;
  int          reference_latency;
  int unsigned throughput_valid;
  int unsigned throughput_cycles;

  // coefficient reads
  int unsigned read_count;
  int unsigned read_epoch [READ_RECORDS];
  logic [11:0] read_addr  [READ_RECORDS];
  logic [31:0] read_value [READ_RECORDS];
  int unsigned read_cycle [READ_RECORDS];

  // LOAD baseline of the APB script
  logic [7:0]  load_base;

  // ===========================================================================
  // Reporting
  // ===========================================================================

  task automatic fail(input string message);
    errors++;
    if (errors <= 12)
      $display("ERROR cycle %0d: %s", cycle, message);
  endtask

  task automatic finish_run();
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  endtask

  task automatic abort(input string message);
    fail(message);
    finish_run();
  endtask

  // ===========================================================================
  // Files
  // ===========================================================================

  function automatic string case_file(input string name);
    return {folder, "/", name};
  endfunction

  task automatic load_cases();
    $readmemh(case_file("run.memh"), run_words);
    $readmemh(case_file("epochs.memh"), epoch_mem);
    $readmemh(case_file("candidates.memh"), candidate_mem);
    $readmemh(case_file("sets.memh"), set_mem);
    $readmemh(case_file("stimulus.memh"), stimulus);
    $readmemh(case_file("expect.memh"), expect_mem);
    $readmemh(case_file("fits.memh"), fit_mem);
    $readmemh(case_file("script.memh"), script);
    total_cycles     = run_words[0];
    epoch_count      = run_words[2];
    script_length    = run_words[3];
    proc_start       = run_words[4];
    proc_cycles      = run_words[5];
    proc_phase       = run_words[6];
    proc_step        = run_words[7];
    proc_state       = run_words[8];
    proc_pilot       = run_words[9][3:0];
    throughput_epoch = run_words[10];
    throughput_first = run_words[11];
    throughput_last  = run_words[12];
    latency_max      = run_words[14];
    if (proc_cycles != 0) begin
      $readmemh(case_file("rotation.memh"), rotation);
      $readmemh(case_file("signatures.memh"), signatures);
    end
  endtask

  // epoch table fields
  function automatic int unsigned epoch_field(input int unsigned e, input int unsigned f);
    return epoch_mem[e * EPOCH_WORDS + f];
  endfunction

  function automatic int unsigned c0_of(input int unsigned e);
    return epoch_field(e, 0);
  endfunction

  function automatic int unsigned end_of(input int unsigned e);
    return epoch_field(e, 1);
  endfunction

  function automatic int unsigned reset_of(input int unsigned e);
    return epoch_field(e, 2);
  endfunction

  function automatic int unsigned keep_of(input int unsigned e);
    return epoch_field(e, 3);
  endfunction

  function automatic int unsigned base_of(input int unsigned e);
    return epoch_field(e, 4);
  endfunction

  function automatic int unsigned set_field(input int unsigned s, input int unsigned f);
    return set_mem[s * SET_WORDS + f];
  endfunction

  // ===========================================================================
  // Clocks
  // ===========================================================================

  initial begin
    real high_ns;
    real low_ns;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.941;
    high_ns = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    low_ns  = $floor(period_ns * 1000.0 + 0.5) / 1000.0 - high_ns;
    clk = 1'b0;
    #(low_ns);
    forever begin
      clk = 1'b1;
      #(high_ns);
      clk = 1'b0;
      #(low_ns);
    end
  end

  initial begin
    pclk = 1'b0;
    wait (started);
    #(run_words[1] / 1000.0);
    forever begin
      pclk = 1'b1;
      #2.5;
      pclk = 1'b0;
      #2.5;
    end
  end

  always @(posedge clk)
    if (started)
      cycle <= cycle + 1;

  // ===========================================================================
  // Input stream
  // ===========================================================================

  function automatic logic [15:0] procedural_symbol(input logic [31:0] phase, input logic [1:0] quadrant);
    logic signed [7:0] i;
    logic signed [7:0] q;
    logic signed [7:0] turned_i;
    logic signed [7:0] turned_q;
    {q, i} = rotation[phase[31:20]];
    case (quadrant)
      2'd0: begin turned_i = i;  turned_q = q;  end
      2'd1: begin turned_i = -q; turned_q = i;  end
      2'd2: begin turned_i = -i; turned_q = -q; end
      default: begin turned_i = q; turned_q = -i; end
    endcase
    return {turned_q, turned_i};
  endfunction

  function automatic logic [31:0] lfsr_next(input logic [31:0] state);
    return (state >> 1) ^ (state[0] ? 32'h8020_0003 : 32'h0);
  endfunction

  task automatic drive_input(input int unsigned c);
    logic [69:0] word;
    if (c >= total_cycles) begin
      word = '0;
      word[69] = 1'b1;
    end else if (c >= proc_start && c < proc_start + proc_cycles) begin
      word = '0;
      word[69] = 1'b1;
      word[68] = 1'b1;
      word[67:64] = proc_pilot;
      for (int lane = 0; lane < 4; lane++) begin
        word[16 * lane +: 16] = procedural_symbol(proc_phase, proc_state[1:0]);
        proc_phase = proc_phase + proc_step;
        proc_state = lfsr_next(proc_state);
      end
    end else if (c >= proc_start + proc_cycles) begin
      word = stimulus[c - proc_cycles];
    end else begin
      word = stimulus[c];
    end
    rst_n    = word[69];
    in_valid = word[68];
    in_pilot = word[67:64];
    in_data  = word[63:0];
  endtask

  // ===========================================================================
  // Output monitor
  // ===========================================================================

  function automatic logic [87:0] observed_word();
    return {1'b0, out_valid, out_block, 1'b0, out_pilot, out_gain, out_data};
  endfunction

  task automatic monitor(input int unsigned p);
    int unsigned c0;
    int          n;
    int unsigned zero_start;
    while (watch_epoch < epoch_count && p >= end_of(watch_epoch)) begin
      watch_epoch++;
      watch_running = 0;
    end
    if (watch_epoch >= epoch_count)
      return;
    c0 = c0_of(watch_epoch);
    zero_start = reset_of(watch_epoch) + 2;
    if (!watch_running) begin
      if (p < zero_start)
        return;
      if (out_block === 1'b1 && p >= c0) begin
        epoch_latency[watch_epoch] = p - c0;
        watch_running = 1;
        if (reference_latency < 0) begin
          reference_latency = p - c0;
          $display("FIGURE latency_cycles %0d", reference_latency);
        end else if (p - c0 != reference_latency)
          fail($sformatf("epoch %0d: latency %0d, first epoch %0d", watch_epoch, p - c0, reference_latency));
      end else begin
        if (out_valid !== 1'b0 || out_block !== 1'b0 || out_pilot !== '0 || out_data !== '0 || out_gain !== '0)
          fail($sformatf("epoch %0d: output before beat 0: valid %b block %b pilot %h gain %h data %h",
                         watch_epoch, out_valid, out_block, out_pilot, out_gain, out_data));
        if (p > c0 + latency_max + 100)
          abort($sformatf("epoch %0d: no first output block %0d cycles after beat 0", watch_epoch, p - c0));
        return;
      end
    end
    n = p - c0 - epoch_latency[watch_epoch];
    if (n < keep_of(watch_epoch)) begin
      observed[base_of(watch_epoch) + n] = observed_word();
      seen[base_of(watch_epoch) + n] = 1;
    end
    if (watch_epoch == throughput_epoch && n >= throughput_first && n <= throughput_last) begin
      throughput_cycles++;
      if (out_valid === 1'b1)
        throughput_valid++;
    end
  endtask

  // Outputs are sampled and inputs driven on the falling edge, half a cycle
  // away from the edge that the design uses.
  always @(negedge clk) begin
    if (started) begin
      if (cycle > 0)
        monitor(cycle - 1);
      drive_input(cycle);
    end
  end

  // ===========================================================================
  // APB driver
  // ===========================================================================

  task automatic apb_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output logic error);
    int waits;
    apb_paddr   = addr;
    apb_pwrite  = write;
    apb_pwdata  = write ? wdata : 32'h0;
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    @(negedge pclk);
    apb_penable = 1'b1;
    waits = 0;
    forever begin
      #2.3;
      if (apb_pready === 1'b1)
        break;
      if (apb_pready !== 1'b0)
        fail($sformatf("APB %s %h: pready is %b", write ? "write" : "read", addr, apb_pready));
      waits++;
      if (waits > apb_waits_allowed) begin
        fail($sformatf("APB %s %h: %0d wait states", write ? "write" : "read", addr, waits));
        break;
      end
      @(negedge pclk);
    end
    rdata = apb_prdata;
    error = apb_pslverr;
    apb_waits_allowed = 0;
    @(negedge pclk);
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] addr, input logic [31:0] data, input bit expect_error);
    logic [31:0] rdata;
    logic        error;
    apb_access(1'b1, addr, data, rdata, error);
    if (error !== expect_error)
      fail($sformatf("APB write %h: pslverr %b, expected %b", addr, error, expect_error));
  endtask

  task automatic apb_read(input logic [11:0] addr, output logic [31:0] data, input bit expect_error);
    logic error;
    apb_access(1'b0, addr, 32'h0, data, error);
    if (error !== expect_error)
      fail($sformatf("APB read %h: pslverr %b, expected %b", addr, error, expect_error));
  endtask

  // An access is held on the bus during the reset. It must not be answered,
  // and the write it carries must not reach the register.
  task automatic apb_reset(input int unsigned length);
    presetn     = 1'b0;
    apb_paddr   = 12'h004;
    apb_pwrite  = 1'b1;
    apb_pwdata  = 32'h0000_000F;
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    for (int k = 0; k < length; k++) begin
      @(negedge pclk);
      apb_penable = 1'b1;
      #2.3;
      if (k > 0 && apb_pready !== 1'b0)
        fail($sformatf("APB reset: pready %b in reset cycle %0d", apb_pready, k));
    end
    @(negedge pclk);
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
    presetn     = 1'b1;
    apb_waits_allowed = 4;
  endtask

  // A write with the APB reset asserted a fixed time from its completing
  // edge. Before that edge the write must not be taken, and after it the
  // transfer that it starts is either completed or dropped as a whole.
  task automatic apb_write_reset(input logic [11:0] addr, input logic [31:0] data,
                                 input int unsigned length, input int delay_ps);
    apb_paddr   = addr;
    apb_pwrite  = 1'b1;
    apb_pwdata  = data;
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    @(negedge pclk);
    apb_penable = 1'b1;
    if (delay_ps < 0) begin
      #(2.5 + delay_ps / 1000.0);
      presetn = 1'b0;
    end else begin
      #2.3;
      if (apb_pready !== 1'b1 || apb_pslverr !== 1'b0)
        fail($sformatf("APB write %h: pready %b pslverr %b", addr, apb_pready, apb_pslverr));
      #0.3;
      apb_psel    = 1'b0;
      apb_penable = 1'b0;
      apb_pwrite  = 1'b0;
      #(delay_ps / 1000.0 - 0.1);
      presetn     = 1'b0;
    end
    for (int k = 0; k < length; k++) begin
      @(posedge pclk);
      #0.1;
      if (apb_pready !== 1'b0)
        fail($sformatf("APB reset: pready %b in reset cycle %0d", apb_pready, k));
    end
    @(negedge pclk);
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
    presetn     = 1'b1;
    apb_waits_allowed = 4;
  endtask

  // ===========================================================================
  // Script
  // ===========================================================================

  localparam int OP_WAIT_CYCLE = 1;
  localparam int OP_WAIT_PCLK  = 2;
  localparam int OP_WRITE      = 3;
  localparam int OP_READ       = 4;
  localparam int OP_POLL       = 5;
  localparam int OP_APB_RESET  = 6;
  localparam int OP_COEF       = 7;
  localparam int OP_LOAD       = 8;
  localparam int OP_END        = 9;
  localparam int OP_WRITE_RESET = 10;

  function automatic int epoch_at(input int unsigned c);
    for (int e = 0; e < epoch_count; e++)
      if (c >= c0_of(e) && c < end_of(e))
        return e;
    return -1;
  endfunction

  task automatic record_key(input int unsigned slot, input logic [31:0] value);
    int e;
    e = epoch_at(cycle);
    if (e < 0) begin
      fail("LOAD read outside an epoch");
      return;
    end
    if (slot == 0)
      epoch_key0[e] = value;
    else
      epoch_key1[e] = value;
  endtask

  task automatic run_script();
    logic [127:0] command;
    int unsigned  op;
    int unsigned  mode;
    logic [11:0]  addr;
    logic [31:0]  param;
    logic [31:0]  data;
    logic [31:0]  mask;
    logic [31:0]  value;
    bit           matched;
    int           e;
    for (int index = 0; index < script_length; index++) begin
      command = script[index];
      op    = command[127:120];
      mode  = command[119:112];
      addr  = command[107:96];
      param = command[95:64];
      data  = command[63:32];
      mask  = command[31:0];
      case (op)
        OP_WAIT_CYCLE: begin
          if (cycle > param)
            fail($sformatf("script line %0d: at cycle %0d, wanted %0d", index, cycle, param));
          wait (cycle >= param);
          @(negedge pclk);
        end
        OP_WAIT_PCLK:
          repeat (param) @(negedge pclk);
        OP_WRITE:
          apb_write(addr, data, mode[0]);
        OP_READ: begin
          apb_read(addr, value, mode[0]);
          if ((value & mask) !== (data & mask))
            fail($sformatf("APB read %h: %h, expected %h (mask %h)", addr, value, data, mask));
        end
        OP_POLL: begin
          matched = 0;
          for (int k = 0; k < param && !matched; k++) begin
            apb_read(addr, value, 1'b0);
            matched = (value & mask) === (data & mask);
            if (!matched)
              repeat (2) @(negedge pclk);
          end
          if (!matched)
            fail($sformatf("APB poll %h: %h after %0d reads, waiting for %h", addr, value, param, data));
        end
        OP_APB_RESET:
          apb_reset(param);
        OP_WRITE_RESET:
          apb_write_reset(addr, data, param, int'($signed(mask)));
        OP_COEF: begin
          apb_read(addr, value, 1'b0);
          e = epoch_at(cycle);
          if (read_count < READ_RECORDS && e >= 0) begin
            read_epoch[read_count] = e;
            read_addr[read_count]  = addr;
            read_value[read_count] = value;
            read_cycle[read_count] = cycle;
            read_count++;
          end
          if (mask != KEY_NONE) begin
            int fitted;
            int truth;
            fitted = mode[0] ? int'($signed(value[15:0])) : int'(value[15:0]);
            truth  = int'($signed(data));
            if (fitted - truth > int'(mask) || truth - fitted > int'(mask))
              fail($sformatf("register %h holds %0d for fit %0d, true value %0d +- %0d",
                             addr, fitted, value[31:16], truth, mask));
          end
        end
        OP_LOAD: begin
          apb_read(addr, value, 1'b0);
          case (mode)
            0: load_base = value[31:24];
            1: begin
              matched = value[31:24] == 8'(load_base + data);
              for (int k = 1; k < mask && !matched; k++) begin
                repeat (2) @(negedge pclk);
                apb_read(addr, value, 1'b0);
                matched = value[31:24] == 8'(load_base + data);
              end
              if (!matched)
                fail($sformatf("LOAD count %0d, expected %0d", value[31:24], 8'(load_base + data)));
              record_key(param, {8'h0, value[23:0]});
            end
            2: begin
              if (value[31:24] == load_base)
                record_key(param, KEY_NONE);
              else if (value[31:24] == 8'(load_base + 1))
                record_key(param, {8'h0, value[23:0]});
              else
                fail($sformatf("LOAD count %0d after an interrupted transfer, base %0d", value[31:24], load_base));
            end
            default:
              record_key(param, {8'h0, value[23:0]});
          endcase
        end
        OP_END:
          break;
        default:
          fail($sformatf("script line %0d: unknown operation %0d", index, op));
      endcase
    end
    script_done = 1;
  endtask

  // ===========================================================================
  // Final comparison
  // ===========================================================================

  function automatic logic [63:0] fnv(input logic [63:0] value, input logic [86:0] word);
    value = (value ^ word[63:0]) * FNV_PRIME;
    value = (value ^ {41'h0, word[86:64]}) * FNV_PRIME;
    return value;
  endfunction

  function automatic bit key_match(input logic [31:0] wanted, input logic [31:0] got);
    return wanted == KEY_ANY || wanted == got;
  endfunction

  function automatic int choose_set(input int unsigned e);
    int unsigned first;
    int unsigned count;
    first = epoch_field(e, 5);
    count = epoch_field(e, 6);
    for (int unsigned k = first; k < first + count; k++)
      if (key_match(candidate_mem[4 * k], epoch_key0[e]) && key_match(candidate_mem[4 * k + 1], epoch_key1[e]))
        return candidate_mem[4 * k + 2];
    return -1;
  endfunction

  // expected word of beat n of epoch e from set s, bit 88 set where the set does not cover it
  function automatic logic [88:0] expected_beat(input int unsigned e, input int s, input int unsigned n);
    int unsigned sig_first;
    int unsigned sig_end;
    int unsigned index;
    int          set_id;
    set_id = s;
    if (n < set_field(set_id, 1))
      set_id = set_field(set_id, 6);
    sig_first = epoch_field(e, 8);
    sig_end   = epoch_field(e, 9);
    index = n;
    if (n >= sig_end)
      index = n - (sig_end - sig_first);
    index = index - set_field(set_id, 1);
    if (index >= set_field(set_id, 2))
      return {1'b1, 88'h0};
    return {1'b0, expect_mem[set_field(set_id, 0) + index]};
  endfunction

  function automatic logic [48:0] expected_fit(input int s, input int unsigned j);
    int set_id;
    set_id = s;
    if (j < set_field(set_id, 4))
      set_id = set_field(set_id, 6);
    if (j - set_field(set_id, 4) >= set_field(set_id, 5))
      return {1'b1, 48'h0};
    return {1'b0, fit_mem[set_field(set_id, 3) + j - set_field(set_id, 4)]};
  endfunction

  task automatic compare_epoch(input int unsigned e);
    int          s;
    int unsigned keep;
    int unsigned base;
    int unsigned sig_first;
    int unsigned sig_end;
    int unsigned compared;
    int unsigned shown;
    logic [88:0] lookup;
    logic [87:0] want;
    logic [87:0] got;
    s = choose_set(e);
    if (s < 0) begin
      if (epoch_key0[e] == KEY_UNSET)
        fail($sformatf("epoch %0d: no LOAD value recorded, so no expected set applies", e));
      else if (epoch_key0[e] == KEY_NONE)
        fail($sformatf("epoch %0d: no load seen, which no candidate allows", e));
      else
        fail($sformatf("epoch %0d: LOAD block %0d outside the candidates", e, epoch_key0[e]));
      return;
    end
    keep = keep_of(e);
    base = base_of(e);
    sig_first = epoch_field(e, 8);
    sig_end   = epoch_field(e, 9);
    compared = 0;
    shown = 0;
    for (int unsigned n = 0; n < keep; n++) begin
      if (n >= sig_first && n < sig_end)
        continue;
      if (!seen[base + n])
        continue;
      lookup = expected_beat(e, s, n);
      if (lookup[88])
        continue;
      want = lookup[87:0];
      if (!want[87])
        continue;
      got = observed[base + n];
      compared++;
      if (got[86:0] !== want[86:0]) begin
        shown++;
        if (shown <= 4)
          fail($sformatf("epoch %0d beat %0d (block %0d lane data): valid %b/%b block %b/%b pilot %h/%h gain %h/%h data %h/%h (got/expected)",
                         e, n, n / 8, got[86], want[86], got[85], want[85], got[83:80], want[83:80],
                         got[79:64], want[79:64], got[63:0], want[63:0]));
        else
          errors++;
      end
    end

    // signatures over the procedural range
    for (int unsigned chunk = 0; chunk < (sig_end - sig_first) / SIGNATURE_BEATS; chunk++) begin
      logic [63:0] value;
      bit          complete;
      value = FNV_BASIS;
      complete = 1;
      for (int unsigned k = 0; k < SIGNATURE_BEATS; k++) begin
        int unsigned n;
        n = sig_first + chunk * SIGNATURE_BEATS + k;
        if (!seen[base + n])
          complete = 0;
        value = fnv(value, observed[base + n][86:0]);
      end
      if (!complete)
        fail($sformatf("epoch %0d: beats %0d to %0d not all seen", e, sig_first + chunk * SIGNATURE_BEATS,
                       sig_first + chunk * SIGNATURE_BEATS + SIGNATURE_BEATS - 1));
      else if (value !== signatures[epoch_field(e, 10) + chunk])
        fail($sformatf("epoch %0d: output signature of beats %0d to %0d differs", e,
                       sig_first + chunk * SIGNATURE_BEATS, sig_first + chunk * SIGNATURE_BEATS + SIGNATURE_BEATS - 1));
      else
        compared += SIGNATURE_BEATS;
    end

    epoch_compared[e] = compared;
    if (compared < epoch_field(e, 7))
      fail($sformatf("epoch %0d: %0d beats compared, at least %0d expected", e, compared, epoch_field(e, 7)));
    $display("epoch %0d: set %0d, latency %0d, %0d beats compared", e, s, epoch_latency[e], compared);
  endtask

  task automatic compare_reads();
    for (int unsigned r = 0; r < read_count; r++) begin
      int          s;
      int unsigned e;
      int unsigned j;
      int unsigned block_now;
      logic [48:0] fit;
      logic [15:0] want;
      e = read_epoch[r];
      s = choose_set(e);
      if (s < 0)
        continue;
      j = read_value[r][31:16];
      if (j == 16'hFFFF) begin
        fit = '0;
      end else begin
        block_now = (read_cycle[r] - c0_of(e)) / 8;
        if (j > block_now || j + 64 < block_now) begin
          fail($sformatf("register %h read at block %0d holds fit %0d", read_addr[r], block_now, j));
          continue;
        end
        fit = expected_fit(s, j);
        if (fit[48]) begin
          fail($sformatf("register %h holds fit %0d, which the model does not reach", read_addr[r], j));
          continue;
        end
      end
      case (read_addr[r])
        12'h100: want = fit[47:32];
        12'h104: want = fit[31:16];
        default: want = fit[15:0];
      endcase
      if (read_value[r][15:0] !== want)
        fail($sformatf("epoch %0d: register %h holds %h for fit %0d, expected %h", e, read_addr[r],
                       read_value[r][15:0], j, want));
    end
  endtask

  // ===========================================================================
  // Main
  // ===========================================================================

  initial begin
    real limit_ns;
    rst_n       = 1'b0;
    presetn     = 1'b0;
    in_valid    = 1'b0;
    in_data     = '0;
    in_pilot    = '0;
    apb_paddr   = '0;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
    apb_pwdata  = '0;
    test_mode   = 1'b0;
    scan_en     = 1'b0;
    scan_in     = '0;
    cycle       = 0;
    errors      = 0;
    read_count  = 0;
    watch_epoch = 0;
    watch_running = 0;
    reference_latency = -1;
    throughput_valid = 0;
    throughput_cycles = 0;
    apb_waits_allowed = 0;
    load_base   = 0;
    script_done = 0;
    for (int e = 0; e < 1024; e++) begin
      epoch_key0[e] = KEY_UNSET;
      epoch_key1[e] = KEY_UNSET;
      epoch_latency[e] = 0;
      epoch_compared[e] = 0;
    end

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    folder = {"tests/cases/", test_name};
    load_cases();
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.941;
    $display("run %s: %0d core cycles, %0d epochs, pclk phase %0d ps", test_name, total_cycles, epoch_count, run_words[1]);

    // watchdog
    limit_ns = (total_cycles + 3000) * period_ns + 2000.0;
    fork
      begin
        #(limit_ns);
        abort($sformatf("watchdog after %0.0f ns: cycle %0d, script done %b", limit_ns, cycle, script_done));
      end
    join_none

    started = 1;

    // APB reset at power-up, then the script
    repeat (10) @(negedge pclk);
    presetn = 1'b1;
    apb_waits_allowed = 4;
    run_script();

    wait (cycle >= total_cycles);
    @(negedge clk);
    if (!script_done)
      fail("script not finished at the end of the stimulus");
    for (int unsigned e = 0; e < epoch_count; e++)
      compare_epoch(e);
    compare_reads();
    if (throughput_epoch < epoch_count) begin
      if (throughput_cycles == 0)
        fail("no cycles in the throughput window");
      else
        $display("FIGURE symbols_per_cycle %0.3f", 4.0 * throughput_valid / throughput_cycles);
    end
    $display("FIGURE cycles %0d", total_cycles);
    finish_run();
  end

endmodule
