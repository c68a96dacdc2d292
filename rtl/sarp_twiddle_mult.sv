module sarp_twiddle_mult (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_en,
  input  logic        valid,
  input  logic [15:0] data_i,
  input  logic [15:0] data_q,
  input  logic [11:0] coeff_i,
  input  logic [11:0] coeff_q,
  input  logic        negate_i,
  input  logic        negate_q,
  output logic [18:0] product_i,
  output logic [18:0] product_q
);

  import sarp_pkg::*;

  // Each row of partial products carries the sign-extension constant of Jones, "Lecture 14 notes", section 4,
  // summed once here for twelve rows, plus 512 to round the result half up at bit 10.
  localparam logic [28:0] ROW_CONSTANT = 29'(-(1365 * 131072) + 512);

  logic        stage_valid;
  logic        gclk;

  logic [5:0]  coeff_i_one;
  logic [5:0]  coeff_i_two;
  logic [5:0]  coeff_q_one;
  logic [5:0]  coeff_q_two;

  logic [12:0][28:0] rows_i;
  logic [12:0][28:0] rows_q;
  logic [28:0] sum_i;
  logic [28:0] carry_i;
  logic [28:0] sum_q;
  logic [28:0] carry_q;

  logic [28:0] sum_i_reg;
  logic [28:0] carry_i_reg;
  logic [28:0] sum_q_reg;
  logic [28:0] carry_q_reg;
  logic [31:0] total_i;
  logic [31:0] total_q;
  logic [12:0] unused_total_i;
  logic [12:0] unused_total_q;

  // radix-4 recoding digit of c at 2k: -2*c[2k+1] + c[2k] + c[2k-1]
  function automatic logic [1:0] digit_select(input logic [11:0] c, input int k);
    logic high;
    logic middle;
    logic low;
    high = c[2 * k + 1];
    middle = c[2 * k];
    low = (k == 0) ? 1'b0 : c[2 * k - 1];
    return {(high & ~middle & ~low) | (~high & middle & low), middle ^ low};
  endfunction

  // one row: {inverted sign, 16 bits} of digit times a, ones' complement when negative
  function automatic logic [16:0] partial_row(input logic [15:0] a, input logic one, input logic two,
                                              input logic negative);
    logic [16:0] extended;
    logic [16:0] shifted;
    logic [16:0] magnitude;
    extended = {a[15], a};
    shifted = {a, 1'b0};
    magnitude = ({17{one}} & extended) | ({17{two}} & shifted);
    magnitude = magnitude ^ {17{negative}};
    return {~magnitude[16], magnitude[15:0]};
  endfunction

  // one full adder per bit: {carry, sum}
  function automatic logic [57:0] compress(input logic [28:0] a, input logic [28:0] b, input logic [28:0] c);
    logic [28:0] sum;
    logic [28:0] carry;
    sum = a ^ b ^ c;
    carry = ((a & b) | (a & c) | (b & c)) << 1;
    return {carry, sum};
  endfunction

  // rows 13, 9, 6, 4, 3, then 2
  function automatic logic [57:0] reduce(input logic [12:0][28:0] rows);
    logic [8:0][28:0] level_1;
    logic [5:0][28:0] level_2;
    logic [3:0][28:0] level_3;
    logic [2:0][28:0] level_4;
    for (int t = 0; t < 4; t++) begin
      {level_1[2 * t + 1], level_1[2 * t]} = compress(rows[3 * t], rows[3 * t + 1], rows[3 * t + 2]);
    end
    level_1[8] = rows[12];
    for (int t = 0; t < 3; t++) begin
      {level_2[2 * t + 1], level_2[2 * t]} = compress(level_1[3 * t], level_1[3 * t + 1], level_1[3 * t + 2]);
    end
    for (int t = 0; t < 2; t++) begin
      {level_3[2 * t + 1], level_3[2 * t]} = compress(level_2[3 * t], level_2[3 * t + 1], level_2[3 * t + 2]);
    end
    {level_4[1], level_4[0]} = compress(level_3[0], level_3[1], level_3[2]);
    level_4[2] = level_3[3];
    return compress(level_4[0], level_4[1], level_4[2]);
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= valid;
    end
  end

  sarp_clock_gate u_clock_gate (
    .clk     (clk),
    .enable  (valid | stage_valid),
    .test_en (test_en),
    .gclk    (gclk)
  );

  // coefficient recoding
  always_comb begin
    for (int k = 0; k < 6; k++) begin
      {coeff_i_two[k], coeff_i_one[k]} = digit_select(coeff_i, k);
      {coeff_q_two[k], coeff_q_one[k]} = digit_select(coeff_q, k);
    end
  end

  // Partial product rows. Rows 0-5 take a times the digits of c or d, rows 6-11 take b. The negation bit of row k
  // goes into the free low bits of row k+1, and the last two into the constant row. A negated factor part, and the
  // b*d term of the real part, flip the sign of every digit, which is exact even for -2048.
  always_comb begin
    logic [5:0] negate_c;
    logic [5:0] negate_d;
    logic [5:0] negate_minus_d;
    for (int k = 0; k < 6; k++) begin
      negate_c[k] = coeff_i[2 * k + 1] ^ negate_i;
      negate_d[k] = coeff_q[2 * k + 1] ^ negate_q;
      negate_minus_d[k] = ~negate_d[k];
    end

    for (int k = 0; k < 6; k++) begin
      rows_i[k] = 29'(partial_row(data_i, coeff_i_one[k], coeff_i_two[k], negate_c[k])) << (2 * k);
      rows_i[k + 6] = 29'(partial_row(data_q, coeff_q_one[k], coeff_q_two[k], negate_minus_d[k])) << (2 * k);
      rows_q[k] = 29'(partial_row(data_i, coeff_q_one[k], coeff_q_two[k], negate_d[k])) << (2 * k);
      rows_q[k + 6] = 29'(partial_row(data_q, coeff_i_one[k], coeff_i_two[k], negate_c[k])) << (2 * k);
    end

    for (int k = 0; k < 5; k++) begin
      rows_i[k + 1] = rows_i[k + 1] | (29'(negate_c[k]) << (2 * k));
      rows_i[k + 7] = rows_i[k + 7] | (29'(negate_minus_d[k]) << (2 * k));
      rows_q[k + 1] = rows_q[k + 1] | (29'(negate_d[k]) << (2 * k));
      rows_q[k + 7] = rows_q[k + 7] | (29'(negate_c[k]) << (2 * k));
    end

    rows_i[12] = ROW_CONSTANT;
    rows_i[12][11:10] = {negate_c[5] & negate_minus_d[5], negate_c[5] ^ negate_minus_d[5]};
    rows_q[12] = ROW_CONSTANT;
    rows_q[12][11:10] = {negate_d[5] & negate_c[5], negate_d[5] ^ negate_c[5]};
  end

  // carry-save reduction, 13 rows to 2 in five levels of full adders
  assign {carry_i, sum_i} = reduce(rows_i);
  assign {carry_q, sum_q} = reduce(rows_q);

  // stage 1: carry-save form
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      sum_i_reg <= '0;
      carry_i_reg <= '0;
      sum_q_reg <= '0;
      carry_q_reg <= '0;
    end else begin
      sum_i_reg <= sum_i;
      carry_i_reg <= carry_i;
      sum_q_reg <= sum_q;
      carry_q_reg <= carry_q;
    end
  end

  // stage 2: carry-lookahead sum, bits 28 to 10 kept
  assign total_i = prefix_sum({3'b000, sum_i_reg}, {3'b000, carry_i_reg}, 1'b0);
  assign total_q = prefix_sum({3'b000, sum_q_reg}, {3'b000, carry_q_reg}, 1'b0);

  assign unused_total_i = {total_i[31:29], total_i[9:0]};
  assign unused_total_q = {total_q[31:29], total_q[9:0]};

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      product_i <= '0;
      product_q <= '0;
    end else begin
      product_i <= total_i[28:10];
      product_q <= total_q[28:10];
    end
  end

endmodule
