// =============================================================================
// tcpr_solver.sv: time-shared normal-equation solver
// =============================================================================

module tcpr_solver
  import tcpr_pkg::*;
(
  input  logic               clk,
  input  logic               core_rst_n,
  input  logic               scan_en,

  input  logic               snap_take,
  input  logic [SUM_W-1:0]   sum_s0,
  input  logic [SUM_W-1:0]   sum_s1,
  input  logic [SUM_W-1:0]   sum_s2,
  input  logic [SUM_W-1:0]   sum_s3,
  input  logic [SUM_W-1:0]   sum_s4,
  input  logic [SUM_W-1:0]   sum_np,
  input  logic [SUM_W-1:0]   sum_sa,
  input  logic [PHASE_W-1:0] frame_delta,
  input  logic [PHASE_W-1:0] frame_prior,

  output logic [SUM_W-1:0]   fix_value,
  output logic               fix_s3,
  output logic               fix_s4,

  output logic [COEF_W-1:0]  coef_theta,
  output logic [COEF_W-1:0]  coef_kappa,
  output logic [COEF_W-1:0]  coef_gain,
  output logic [COEF_W-1:0]  coef_index,
  output logic               coef_write
);

  // ---------------------------------------------------------------------------
  // Schedule
  // ---------------------------------------------------------------------------

  // token[k] is set k cycles after a snapshot. Every step of a fit is tied to
  // one token, and the coefficient register is written at token 32.
  localparam int FIX_S3_TOKEN    = 5;
  localparam int FIX_S4_TOKEN    = 6;
  localparam int GAIN_IN_TOKEN   = 7;
  localparam int DET_TOKEN       = 9;
  localparam int NUMERATOR_TOKEN = 10;
  localparam int THETA_MAG_TOKEN = 11;
  localparam int THETA_IN_TOKEN  = 12;
  localparam int KAPPA_MAG_TOKEN = 13;
  localparam int KAPPA_IN_TOKEN  = 14;
  localparam int GAIN_OUT_TOKEN  = 25;
  localparam int THETA_OUT_TOKEN = 30;
  localparam int THETA_ADD_TOKEN = 31;
  localparam int WRITE_TOKEN     = 32;

  logic [WRITE_TOKEN:0] token;
  logic [2:0]           phase;

  assign token[0] = snap_take;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      token[WRITE_TOKEN:1] <= '0;
      phase                <= '0;
    end else begin
      token[WRITE_TOKEN:1] <= token[WRITE_TOKEN-1:0];
      phase                <= snap_take ? 3'd1 : phase + 3'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Snapshot
  // ---------------------------------------------------------------------------

  logic [SUM_W-1:0]   snap_s0;
  logic [SUM_W-1:0]   snap_s1;
  logic [SUM_W-1:0]   snap_s2;
  logic [SUM_W-1:0]   snap_s3;
  logic [SUM_W-1:0]   snap_s4;
  logic [SUM_W-1:0]   snap_np;
  logic [SUM_W-1:0]   snap_sa;
  logic [PHASE_W-1:0] snap_delta;
  logic [PHASE_W-1:0] snap_frame;
  logic signed [16:0] snap_kappa_negated;
  logic               gclk_snap;

  tcpr_clock_gate u_gate_snap (
    .clk     (clk),
    .enable  (snap_take),
    .scan_en (scan_en),
    .gclk    (gclk_snap)
  );

  // kh is the kappa in the register while the snapshot is taken, kept negated
  // for the det = 0 numerator.
  always_ff @(posedge gclk_snap) begin
    snap_s0            <= sum_s0;
    snap_s1            <= sum_s1;
    snap_s2            <= sum_s2;
    snap_s3            <= sum_s3;
    snap_s4            <= sum_s4;
    snap_np            <= sum_np;
    snap_sa            <= sum_sa;
    snap_delta         <= frame_delta;
    snap_frame         <= frame_prior;
    snap_kappa_negated <= -17'($signed(coef_kappa));
  end

  // ---------------------------------------------------------------------------
  // Shared multiplier
  // ---------------------------------------------------------------------------

  // Slots 0 and 1 take the frame correction. Slot 0 reads S0 live, in the
  // cycle the snapshot is taken, to meet the next snapshot.
  logic [31:0] operand_a;
  logic [31:0] operand_b;
  logic        operand_subtract;
  logic [31:0] product_low;
  logic [63:0] product;

  always_comb begin
    operand_a        = '0;
    operand_b        = '0;
    operand_subtract = 1'b0;
    if (snap_take) begin
      operand_a = -32'($signed(frame_delta));
      operand_b = sum_s0;
    end else begin
      case (phase)
        3'd1: begin
          operand_a = -32'($signed(snap_delta));
          operand_b = snap_s1;
        end
        3'd2: begin
          operand_a = snap_s1;
          operand_b = snap_s1;
        end
        3'd3: begin
          operand_a        = snap_s0;
          operand_b        = snap_s2;
          operand_subtract = 1'b1;
        end
        3'd4: begin
          operand_a = snap_s1;
          operand_b = snap_s4;
        end
        3'd5: begin
          operand_a        = snap_s2;
          operand_b        = snap_s3;
          operand_subtract = 1'b1;
        end
        3'd6: begin
          operand_a = snap_s1;
          operand_b = snap_s3;
        end
        3'd7: begin
          operand_a        = snap_s0;
          operand_b        = snap_s4;
          operand_subtract = 1'b1;
        end
        default: begin
          operand_a = '0;
          operand_b = '0;
        end
      endcase
    end
  end

  tcpr_multiplier u_multiplier (
    .clk               (clk),
    .operand_a         (operand_a),
    .operand_b         (operand_b),
    .subtract_previous (operand_subtract),
    .product_low       (product_low),
    .product           (product)
  );

  assign fix_value = product_low;
  assign fix_s3    = token[FIX_S3_TOKEN];
  assign fix_s4    = token[FIX_S4_TOKEN];

  // ---------------------------------------------------------------------------
  // Numerator for det = 0: S3 * 2^10 - kh * S1
  // ---------------------------------------------------------------------------

  // One nibble of S1 a cycle, most significant first, over the eight cycles
  // of a block, with the partial sum kept in carry-save form. Only left
  // shifts occur, so the arithmetic modulo 2^48 stays exact. The top nibble
  // is signed, and S3 * 2^10 joins with the last nibble.
  localparam int SERIAL_W = 48;

  logic [SERIAL_W-1:0] serial_sum;
  logic [SERIAL_W-1:0] serial_carry;
  logic [SERIAL_W-1:0] serial_multiple;
  logic [3:0]          serial_digit;
  logic [3:0]          serial_digit_next;
  logic                serial_signed;
  logic [SERIAL_W-1:0] serial_row [7];
  logic [SERIAL_W-1:0] serial_level_1 [5];
  logic [SERIAL_W-1:0] serial_level_2 [4];
  logic [SERIAL_W-1:0] serial_level_3 [3];
  logic [SERIAL_W-1:0] serial_sum_next;
  logic [SERIAL_W-1:0] serial_carry_next;

  function automatic logic [SERIAL_W-1:0] serial_csa_sum(input logic [SERIAL_W-1:0] x,
                                                        input logic [SERIAL_W-1:0] y,
                                                        input logic [SERIAL_W-1:0] z);
    serial_csa_sum = x ^ y ^ z;
  endfunction

  function automatic logic [SERIAL_W-1:0] serial_csa_carry(input logic [SERIAL_W-1:0] x,
                                                          input logic [SERIAL_W-1:0] y,
                                                          input logic [SERIAL_W-1:0] z);
    serial_csa_carry = ((x & y) | (x & z) | (y & z)) << 1;
  endfunction

  assign serial_multiple = SERIAL_W'(snap_kappa_negated);
  assign serial_signed   = token[1];

  // Digits are picked a cycle ahead, the first one from the live S1.
  always_comb begin
    serial_digit_next = sum_s1[31:28];
    for (int step = 1; step < 8; step++) begin
      if (token[step]) begin
        serial_digit_next = snap_s1[28 - 4*step +: 4];
      end
    end
  end

  always_ff @(posedge clk) begin
    serial_digit <= serial_digit_next;
  end

  always_comb begin

    for (int k = 0; k < 3; k++) begin
      serial_row[k] = serial_digit[k] ? serial_multiple << k : '0;
    end
    if (serial_digit[3]) begin
      serial_row[3] = serial_signed ? ~(serial_multiple << 3) : serial_multiple << 3;
    end else begin
      serial_row[3] = '0;
    end
    serial_row[4] = token[1] ? '0 : serial_sum << 4;
    serial_row[5] = token[1] ? '0 : serial_carry << 4;
    serial_row[6] = token[8] ? SERIAL_W'($signed({snap_s3, 10'b0000000000})) : '0;

    serial_level_1[0] = serial_csa_sum(serial_row[0], serial_row[1], serial_row[2]);
    serial_level_1[1] = serial_csa_carry(serial_row[0], serial_row[1], serial_row[2]);
    serial_level_1[2] = serial_csa_sum(serial_row[3], serial_row[4], serial_row[5]);
    serial_level_1[3] = serial_csa_carry(serial_row[3], serial_row[4], serial_row[5]);
    serial_level_1[4] = serial_row[6];

    serial_level_2[0] = serial_csa_sum(serial_level_1[0], serial_level_1[1], serial_level_1[2]);
    serial_level_2[1] = serial_csa_carry(serial_level_1[0], serial_level_1[1], serial_level_1[2]);
    serial_level_2[2] = serial_level_1[3];
    serial_level_2[3] = serial_level_1[4];

    serial_level_3[0] = serial_csa_sum(serial_level_2[0], serial_level_2[1], serial_level_2[2]);
    serial_level_3[1] = serial_csa_carry(serial_level_2[0], serial_level_2[1], serial_level_2[2]);
    serial_level_3[2] = serial_level_2[3];

    // The carry row never uses bit 0, which takes the +1 of the negated row.
    serial_sum_next   = serial_csa_sum(serial_level_3[0], serial_level_3[1], serial_level_3[2]);
    serial_carry_next = serial_csa_carry(serial_level_3[0], serial_level_3[1], serial_level_3[2]);
    serial_carry_next[0] = serial_signed && serial_digit[3];
  end

  always_ff @(posedge clk) begin
    serial_sum   <= serial_sum_next;
    serial_carry <= serial_carry_next;
  end

  // ---------------------------------------------------------------------------
  // Held values of the fit
  // ---------------------------------------------------------------------------

  logic [SUM_W-1:0]          hold_s0;
  logic                      hold_s0_zero;
  logic [PHASE_W-1:0]        hold_frame;
  logic [43:0]               det;
  logic                      det_zero;
  logic [SERIAL_W/2-1:0]     numerator_low;
  logic                      numerator_low_carry;
  logic [SERIAL_W/2-1:0]     numerator_sum_high;
  logic [SERIAL_W/2-1:0]     numerator_carry_high;
  logic [SERIAL_W-1:0]       alternate_numerator;
  logic                      gclk_hold;
  logic                      gclk_det;
  logic                      gclk_numerator;

  tcpr_clock_gate u_gate_hold (
    .clk     (clk),
    .enable  (token[GAIN_IN_TOKEN]),
    .scan_en (scan_en),
    .gclk    (gclk_hold)
  );

  always_ff @(posedge gclk_hold) begin
    hold_s0      <= snap_s0;
    hold_s0_zero <= (snap_s0 == '0);
    hold_frame   <= snap_frame;
  end

  // det is below 2^44 because S0 and S2 are bounded by the field widths, so
  // the divisor keeps 44 bits. The zero test looks at all 64.
  tcpr_clock_gate u_gate_det (
    .clk     (clk),
    .enable  (token[DET_TOKEN]),
    .scan_en (scan_en),
    .gclk    (gclk_det)
  );

  always_ff @(posedge gclk_det) begin
    det                                        <= product[43:0];
    det_zero                                   <= (product == '0);
    {numerator_low_carry, numerator_low}       <= {1'b0, serial_sum[SERIAL_W/2-1:0]} + {1'b0, serial_carry[SERIAL_W/2-1:0]};
    numerator_sum_high                         <= serial_sum[SERIAL_W-1:SERIAL_W/2];
    numerator_carry_high                       <= serial_carry[SERIAL_W-1:SERIAL_W/2];
  end

  tcpr_clock_gate u_gate_numerator (
    .clk     (clk),
    .enable  (token[NUMERATOR_TOKEN]),
    .scan_en (scan_en),
    .gclk    (gclk_numerator)
  );

  always_ff @(posedge gclk_numerator) begin
    alternate_numerator <= {numerator_sum_high + numerator_carry_high + (SERIAL_W/2)'(numerator_low_carry), numerator_low};
  end

  // ---------------------------------------------------------------------------
  // Shared divider
  // ---------------------------------------------------------------------------

  // Magnitudes are taken a cycle ahead of the divider input to keep the wide
  // negations apart from the operand selection.
  logic [63:0]         product_magnitude;
  logic                product_negative;
  logic [SERIAL_W-1:0] alternate_magnitude;
  logic                alternate_negative;
  logic                gclk_magnitude;
  logic                gclk_alternate;

  tcpr_clock_gate u_gate_magnitude (
    .clk     (clk),
    .enable  (token[THETA_MAG_TOKEN] || token[KAPPA_MAG_TOKEN]),
    .scan_en (scan_en),
    .gclk    (gclk_magnitude)
  );

  always_ff @(posedge gclk_magnitude) begin
    product_magnitude <= product[63] ? -product : product;
    product_negative  <= product[63];
  end

  tcpr_clock_gate u_gate_alternate (
    .clk     (clk),
    .enable  (token[THETA_MAG_TOKEN]),
    .scan_en (scan_en),
    .gclk    (gclk_alternate)
  );

  always_ff @(posedge gclk_alternate) begin
    alternate_magnitude <= alternate_numerator[SERIAL_W-1] ? -alternate_numerator : alternate_numerator;
    alternate_negative  <= alternate_numerator[SERIAL_W-1];
  end

  // The tag carries the sign of the quotient and whether the field is kept.
  logic               divide_load;
  logic               divide_valid;
  logic [73:0]        dividend;
  logic [43:0]        divisor;
  logic [1:0]         divide_tag;
  logic [73:0]        dividend_next;
  logic [43:0]        divisor_next;
  logic [1:0]         divide_tag_next;
  logic [15:0]        quotient;
  logic               overflow;
  logic [1:0]         quotient_tag;
  logic               gclk_divide;

  assign divide_load = token[GAIN_IN_TOKEN] || token[THETA_IN_TOKEN] || token[KAPPA_IN_TOKEN];

  always_comb begin
    if (token[THETA_IN_TOKEN]) begin
      if (det_zero) begin
        dividend_next   = 74'(alternate_magnitude);
        divisor_next    = 44'({hold_s0, 4'b0000});
        divide_tag_next = {alternate_negative, hold_s0_zero};
      end else begin
        dividend_next   = 74'({product_magnitude, 6'b000000});
        divisor_next    = det;
        divide_tag_next = {product_negative, hold_s0_zero};
      end
    end else if (token[KAPPA_IN_TOKEN]) begin
      dividend_next   = {product_magnitude, 10'b0000000000};
      divisor_next    = det;
      divide_tag_next = {product_negative, det_zero};
    end else begin
      dividend_next   = 74'({snap_sa, 8'b00000000});
      divisor_next    = 44'(snap_np);
      divide_tag_next = {1'b0, snap_np == '0};
    end
  end

  tcpr_clock_gate u_gate_divide (
    .clk     (clk),
    .enable  (divide_load),
    .scan_en (scan_en),
    .gclk    (gclk_divide)
  );

  always_ff @(posedge gclk_divide) begin
    dividend   <= dividend_next;
    divisor    <= divisor_next;
    divide_tag <= divide_tag_next;
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      divide_valid <= 1'b0;
    end else begin
      divide_valid <= divide_load;
    end
  end

  tcpr_divider u_divider (
    .clk        (clk),
    .core_rst_n (core_rst_n),
    .scan_en    (scan_en),
    .valid      (divide_valid),
    .dividend   (dividend),
    .divisor    (divisor),
    .tag        (divide_tag),
    .quotient   (quotient),
    .overflow   (overflow),
    .tag_out    (quotient_tag)
  );

  // ---------------------------------------------------------------------------
  // Snapshot frame until the theta quotient
  // ---------------------------------------------------------------------------

  localparam int FRAME_MID_TOKEN  = 15;
  localparam int FRAME_LATE_TOKEN = 23;

  logic [PHASE_W-1:0] frame_middle;
  logic [PHASE_W-1:0] frame_late;
  logic               gclk_frame_middle;
  logic               gclk_frame_late;

  tcpr_clock_gate u_gate_frame_middle (
    .clk     (clk),
    .enable  (token[FRAME_MID_TOKEN]),
    .scan_en (scan_en),
    .gclk    (gclk_frame_middle)
  );

  always_ff @(posedge gclk_frame_middle) begin
    frame_middle <= hold_frame;
  end

  tcpr_clock_gate u_gate_frame_late (
    .clk     (clk),
    .enable  (token[FRAME_LATE_TOKEN]),
    .scan_en (scan_en),
    .gclk    (gclk_frame_late)
  );

  always_ff @(posedge gclk_frame_late) begin
    frame_late <= frame_middle;
  end

  // ---------------------------------------------------------------------------
  // Results
  // ---------------------------------------------------------------------------

  function automatic logic [15:0] saturate_signed(input logic [15:0] magnitude,
                                                  input logic        too_large,
                                                  input logic        negative);
    if (negative) begin
      if (too_large || magnitude > 16'h8000) begin
        saturate_signed = 16'h8000;
      end else begin
        saturate_signed = -magnitude;
      end
    end else begin
      if (too_large || magnitude > 16'h7FFF) begin
        saturate_signed = 16'h7FFF;
      end else begin
        saturate_signed = magnitude;
      end
    end
  endfunction

  logic [15:0]        gain_value;
  logic               gain_keep;
  logic [15:0]        theta_offset;
  logic [PHASE_W-1:0] theta_frame;
  logic               theta_keep;
  logic [15:0]        theta_value;
  logic               gclk_gain;
  logic               gclk_offset;
  logic               gclk_theta;

  tcpr_clock_gate u_gate_gain (
    .clk     (clk),
    .enable  (token[GAIN_OUT_TOKEN]),
    .scan_en (scan_en),
    .gclk    (gclk_gain)
  );

  always_ff @(posedge gclk_gain) begin
    gain_value <= overflow ? 16'hFFFF : quotient;
    gain_keep  <= quotient_tag[0];
  end

  tcpr_clock_gate u_gate_offset (
    .clk     (clk),
    .enable  (token[THETA_OUT_TOKEN]),
    .scan_en (scan_en),
    .gclk    (gclk_offset)
  );

  always_ff @(posedge gclk_offset) begin
    theta_offset <= saturate_signed(quotient, overflow, quotient_tag[1]);
    theta_keep   <= quotient_tag[0];
    theta_frame  <= frame_late;
  end

  tcpr_clock_gate u_gate_theta (
    .clk     (clk),
    .enable  (token[THETA_ADD_TOKEN]),
    .scan_en (scan_en),
    .gclk    (gclk_theta)
  );

  always_ff @(posedge gclk_theta) begin
    theta_value <= {theta_frame, 6'b000000} + theta_offset;
  end

  // ---------------------------------------------------------------------------
  // Coefficient register
  // ---------------------------------------------------------------------------

  // The kappa quotient leaves the divider in the cycle of the write and is
  // saturated on its way into the register.
  logic gclk_coef_theta;
  logic gclk_coef_kappa;
  logic gclk_coef_gain;
  logic gclk_coef_index;
  logic kappa_keep;

  assign coef_write = token[WRITE_TOKEN];
  assign kappa_keep = quotient_tag[0];

  tcpr_clock_gate u_gate_coef_theta (
    .clk     (clk),
    .enable  ((coef_write && !theta_keep) || !core_rst_n),
    .scan_en (scan_en),
    .gclk    (gclk_coef_theta)
  );

  tcpr_clock_gate u_gate_coef_kappa (
    .clk     (clk),
    .enable  ((coef_write && !kappa_keep) || !core_rst_n),
    .scan_en (scan_en),
    .gclk    (gclk_coef_kappa)
  );

  tcpr_clock_gate u_gate_coef_gain (
    .clk     (clk),
    .enable  ((coef_write && !gain_keep) || !core_rst_n),
    .scan_en (scan_en),
    .gclk    (gclk_coef_gain)
  );

  tcpr_clock_gate u_gate_coef_index (
    .clk     (clk),
    .enable  (coef_write || !core_rst_n),
    .scan_en (scan_en),
    .gclk    (gclk_coef_index)
  );

  always_ff @(posedge gclk_coef_theta) begin
    if (!core_rst_n) begin
      coef_theta <= '0;
    end else begin
      coef_theta <= theta_value;
    end
  end

  always_ff @(posedge gclk_coef_kappa) begin
    if (!core_rst_n) begin
      coef_kappa <= '0;
    end else begin
      coef_kappa <= saturate_signed(quotient, overflow, quotient_tag[1]);
    end
  end

  always_ff @(posedge gclk_coef_gain) begin
    if (!core_rst_n) begin
      coef_gain <= '0;
    end else begin
      coef_gain <= gain_value;
    end
  end

  always_ff @(posedge gclk_coef_index) begin
    if (!core_rst_n) begin
      coef_index <= '1;
    end else begin
      coef_index <= coef_index + 1'b1;
    end
  end

endmodule
