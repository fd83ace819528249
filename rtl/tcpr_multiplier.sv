// =============================================================================
// tcpr_multiplier.sv: pipelined signed 32 x 32 multiplier
// =============================================================================

module tcpr_multiplier
  import tcpr_pkg::*;
(
  input  logic        clk,
  input  logic [31:0] operand_a,
  input  logic [31:0] operand_b,
  input  logic        subtract_previous,
  output logic [31:0] product_low,
  output logic [63:0] product
);

  // ---------------------------------------------------------------------------
  // Constants
  // ---------------------------------------------------------------------------

  // Each diagonal sum enters the reduction with its sign bit inverted. The
  // constant removes the bias that the inversion adds, and gets 2 more when
  // the previous product is subtracted as two inverted rows.
  localparam logic [63:0] SIGN_BIAS = 64'd0
                                    - (64'd1 << 19)
                                    - (64'd1 << 27)
                                    - (64'd1 << 35)
                                    - (64'd1 << 43)
                                    - (64'd1 << 51)
                                    - (64'd1 << 59);
  localparam logic [63:0] SUBTRACT_BIAS = SIGN_BIAS + 64'd2;

  function automatic logic [63:0] carry_save_sum(input logic [63:0] x,
                                                 input logic [63:0] y,
                                                 input logic [63:0] z);
    carry_save_sum = x ^ y ^ z;
  endfunction

  function automatic logic [63:0] carry_save_carry(input logic [63:0] x,
                                                   input logic [63:0] y,
                                                   input logic [63:0] z);
    carry_save_carry = ((x & y) | (x & z) | (y & z)) << 1;
  endfunction

  // ---------------------------------------------------------------------------
  // Operand registers
  // ---------------------------------------------------------------------------

  logic [31:0] a_reg;
  logic [31:0] b_reg;
  logic        subtract_0;

  always_ff @(posedge clk) begin
    a_reg      <= operand_a;
    b_reg      <= operand_b;
    subtract_0 <= subtract_previous;
  end

  // ---------------------------------------------------------------------------
  // Stage 1: byte products
  // ---------------------------------------------------------------------------

  logic signed [8:0]  a_byte [4];
  logic signed [8:0]  b_byte [4];
  logic signed [17:0] byte_product [4][4];
  logic               subtract_1;

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      a_byte[i] = $signed({1'b0, a_reg[8*i +: 8]});
      b_byte[i] = $signed({1'b0, b_reg[8*i +: 8]});
    end
    a_byte[3] = $signed({a_reg[31], a_reg[31:24]});
    b_byte[3] = $signed({b_reg[31], b_reg[31:24]});
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      for (int j = 0; j < 4; j++) begin
        byte_product[i][j] <= a_byte[i] * b_byte[j];
      end
    end
    subtract_1 <= subtract_0;
  end

  // ---------------------------------------------------------------------------
  // Stage 2: diagonal sums
  // ---------------------------------------------------------------------------

  logic signed [19:0] diagonal [7];
  logic signed [19:0] diagonal_next [7];
  logic               subtract_2;

  always_comb begin
    for (int k = 0; k < 7; k++) begin
      diagonal_next[k] = '0;
      for (int i = 0; i < 4; i++) begin
        if (k - i >= 0 && k - i < 4) begin
          diagonal_next[k] = diagonal_next[k] + 20'(byte_product[i][k-i]);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    diagonal   <= diagonal_next;
    subtract_2 <= subtract_1;
  end

  // ---------------------------------------------------------------------------
  // Stage 3: carry-save reduction to two rows
  // ---------------------------------------------------------------------------

  logic [63:0] row [10];
  logic [63:0] level_1 [7];
  logic [63:0] level_2 [5];
  logic [63:0] level_3 [4];
  logic [63:0] level_4 [3];
  logic [63:0] sum_row;
  logic [63:0] carry_row;
  logic [63:0] sum_row_next;
  logic [63:0] carry_row_next;

  always_comb begin
    for (int k = 0; k < 7; k++) begin
      row[k] = 64'({~diagonal[k][19], diagonal[k][18:0]}) << (8 * k);
    end
    row[7] = subtract_2 ? SUBTRACT_BIAS : SIGN_BIAS;
    row[8] = subtract_2 ? ~sum_row : '0;
    row[9] = subtract_2 ? ~carry_row : '0;

    level_1[0] = carry_save_sum(row[0], row[1], row[2]);
    level_1[1] = carry_save_carry(row[0], row[1], row[2]);
    level_1[2] = carry_save_sum(row[3], row[4], row[5]);
    level_1[3] = carry_save_carry(row[3], row[4], row[5]);
    level_1[4] = carry_save_sum(row[6], row[7], row[8]);
    level_1[5] = carry_save_carry(row[6], row[7], row[8]);
    level_1[6] = row[9];

    level_2[0] = carry_save_sum(level_1[0], level_1[1], level_1[2]);
    level_2[1] = carry_save_carry(level_1[0], level_1[1], level_1[2]);
    level_2[2] = carry_save_sum(level_1[3], level_1[4], level_1[5]);
    level_2[3] = carry_save_carry(level_1[3], level_1[4], level_1[5]);
    level_2[4] = level_1[6];

    level_3[0] = carry_save_sum(level_2[0], level_2[1], level_2[2]);
    level_3[1] = carry_save_carry(level_2[0], level_2[1], level_2[2]);
    level_3[2] = level_2[3];
    level_3[3] = level_2[4];

    level_4[0] = carry_save_sum(level_3[0], level_3[1], level_3[2]);
    level_4[1] = carry_save_carry(level_3[0], level_3[1], level_3[2]);
    level_4[2] = level_3[3];

    sum_row_next   = carry_save_sum(level_4[0], level_4[1], level_4[2]);
    carry_row_next = carry_save_carry(level_4[0], level_4[1], level_4[2]);
  end

  // The rows stay in place for one more cycle, where the next slot reads
  // them back to subtract this product.
  always_ff @(posedge clk) begin
    sum_row   <= sum_row_next;
    carry_row <= carry_row_next;
  end

  // ---------------------------------------------------------------------------
  // Stage 4: low word
  // ---------------------------------------------------------------------------

  logic [31:0] sum_high;
  logic [31:0] carry_high;
  logic        carry_32;

  always_ff @(posedge clk) begin
    {carry_32, product_low} <= {1'b0, sum_row[31:0]} + {1'b0, carry_row[31:0]};
    sum_high                <= sum_row[63:32];
    carry_high              <= carry_row[63:32];
  end

  // ---------------------------------------------------------------------------
  // Stage 5: high word
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    product[31:0]  <= product_low;
    product[63:32] <= sum_high + carry_high + 32'(carry_32);
  end

endmodule
