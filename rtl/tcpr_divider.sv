// =============================================================================
// tcpr_divider.sv: pipelined restoring divider, 16 quotient bits
// =============================================================================

module tcpr_divider
  import tcpr_pkg::*;
(
  input  logic        clk,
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
  // Stage 0: overflow check
  // ---------------------------------------------------------------------------

  logic [REMAINDER_W-1:0] remainder [STEPS+1];
  logic [DIVISOR_W-1:0]   divisor_pipe [STEPS+1];
  logic [STEPS-1:0]       quotient_pipe [STEPS+1];
  logic                   overflow_pipe [STEPS+1];
  logic [1:0]             tag_pipe [STEPS+1];

  always_ff @(posedge clk) begin
    remainder[0]     <= dividend[REMAINDER_W-1:0];
    divisor_pipe[0]  <= divisor;
    quotient_pipe[0] <= '0;
    overflow_pipe[0] <= (|dividend[73:REMAINDER_W]) || (dividend[REMAINDER_W-1:16] >= divisor);
    tag_pipe[0]      <= tag;
  end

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

    always_comb begin
      difference     = {1'b0, remainder[step-1][BIT +: DIVISOR_W+1]} - {2'b00, divisor_pipe[step-1]};
      fits           = !difference[DIVISOR_W+1];
      remainder_next = remainder[step-1] & REMAINDER_W'((64'd1 << (DIVISOR_W + BIT)) - 1);
      if (fits) begin
        remainder_next[BIT +: DIVISOR_W] = difference[DIVISOR_W-1:0];
      end
    end

    always_ff @(posedge clk) begin
      remainder[step]     <= remainder_next;
      divisor_pipe[step]  <= divisor_pipe[step-1];
      quotient_pipe[step] <= {quotient_pipe[step-1][STEPS-2:0], fits};
      overflow_pipe[step] <= overflow_pipe[step-1];
      tag_pipe[step]      <= tag_pipe[step-1];
    end
  end

  assign quotient = quotient_pipe[STEPS];
  assign overflow = overflow_pipe[STEPS];
  assign tag_out  = tag_pipe[STEPS];

endmodule
