// =============================================================================
// tcpr_divider.sv: pipelined restoring divider, 16 quotient bits
// =============================================================================

module tcpr_divider
  import tcpr_pkg::*;
(
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        scan_en,
  input  logic        valid,
  input  logic [73:0] dividend,
  input  logic [43:0] divisor,
  input  logic [1:0]  tag,
  output logic [15:0] quotient,
  output logic        overflow,
  output logic [1:0]  tag_out
);

  // ---------------------------------------------------------------------------
  // Sizes
  // ---------------------------------------------------------------------------

  // A quotient below 2^16 leaves a remainder below divisor * 2^16, so 60 bits
  // hold every remainder once the overflow check has passed.
  localparam int DIVISOR_W   = 44;
  localparam int REMAINDER_W = DIVISOR_W + 16;
  localparam int STEPS       = 16;

  // ---------------------------------------------------------------------------
  // Valid pipeline
  // ---------------------------------------------------------------------------

  // valid_pipe[k] marks a division in stage k and opens the gate of stage
  // k + 1. A stage keeps its division until the next one passes.
  logic [STEPS-1:0] valid_pipe;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      valid_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[STEPS-2:0], valid};
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 0: overflow check
  // ---------------------------------------------------------------------------

  // Each stage keeps its registers in variables of its own and drives the
  // arrays by assignment. Yosys reads an unpacked array written in always_ff
  // as a memory, and it cannot map one written under several gated clocks.
  logic [REMAINDER_W-1:0] remainder [STEPS+1];
  logic [DIVISOR_W-1:0]   divisor_pipe [STEPS+1];
  logic [STEPS-1:0]       quotient_pipe [STEPS+1];
  logic                   overflow_pipe [STEPS+1];
  logic [1:0]             tag_pipe [STEPS+1];

  logic [REMAINDER_W-1:0] check_remainder;
  logic [DIVISOR_W-1:0]   check_divisor;
  logic                   check_overflow;
  logic [1:0]             check_tag;
  logic                   gclk_check;

  tcpr_clock_gate u_gate_check (
    .clk     (clk),
    .enable  (valid),
    .scan_en (scan_en),
    .gclk    (gclk_check)
  );

  always_ff @(posedge gclk_check) begin
    check_remainder <= dividend[REMAINDER_W-1:0];
    check_divisor   <= divisor;
    check_overflow  <= (|dividend[73:REMAINDER_W]) || (dividend[REMAINDER_W-1:16] >= divisor);
    check_tag       <= tag;
  end

  assign remainder[0]     = check_remainder;
  assign divisor_pipe[0]  = check_divisor;
  assign quotient_pipe[0] = '0;
  assign overflow_pipe[0] = check_overflow;
  assign tag_pipe[0]      = check_tag;

  // ---------------------------------------------------------------------------
  // Stages 1 to 16: one quotient bit each, most significant first
  // ---------------------------------------------------------------------------

  // After the step for quotient bit BIT the remainder is below divisor * 2^BIT,
  // so the bits above are cleared to let synthesis drop their flip-flops.

  for (genvar step = 1; step <= STEPS; step++) begin : g_step
    localparam int BIT = STEPS - step;

    logic [DIVISOR_W+1:0]   difference;
    logic                   fits;
    logic [REMAINDER_W-1:0] remainder_next;
    logic [REMAINDER_W-1:0] step_remainder;
    logic [DIVISOR_W-1:0]   step_divisor;
    logic [STEPS-1:0]       step_quotient;
    logic                   step_overflow;
    logic [1:0]             step_tag;
    logic                   gclk_step;

    always_comb begin
      difference     = {1'b0, remainder[step-1][BIT +: DIVISOR_W+1]} - {2'b00, divisor_pipe[step-1]};
      fits           = !difference[DIVISOR_W+1];
      remainder_next = remainder[step-1] & REMAINDER_W'((64'd1 << (DIVISOR_W + BIT)) - 1);
      if (fits) begin
        remainder_next[BIT +: DIVISOR_W] = difference[DIVISOR_W-1:0];
      end
    end

    tcpr_clock_gate u_gate_step (
      .clk     (clk),
      .enable  (valid_pipe[step-1]),
      .scan_en (scan_en),
      .gclk    (gclk_step)
    );

    always_ff @(posedge gclk_step) begin
      step_remainder <= remainder_next;
      step_divisor   <= divisor_pipe[step-1];
      step_quotient  <= {quotient_pipe[step-1][STEPS-2:0], fits};
      step_overflow  <= overflow_pipe[step-1];
      step_tag       <= tag_pipe[step-1];
    end

    assign remainder[step]     = step_remainder;
    assign divisor_pipe[step]  = step_divisor;
    assign quotient_pipe[step] = step_quotient;
    assign overflow_pipe[step] = step_overflow;
    assign tag_pipe[step]      = step_tag;
  end

  assign quotient = quotient_pipe[STEPS];
  assign overflow = overflow_pipe[STEPS];
  assign tag_out  = tag_pipe[STEPS];

endmodule
