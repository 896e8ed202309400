// Gram-Schmidt correction of one polarization, stages 11 to 13.
module rxfe_gs
  import rxfe_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          test_enable,
  input  logic                          in_valid,
  input  logic                          in_block_start,
  input  logic [3:0][TRIB_OUT_BITS-1:0] in_i,
  input  logic [3:0][TRIB_OUT_BITS-1:0] in_q,
  input  logic                          coef_load,
  input  logic [15:0]                   coef_gi,
  input  logic [15:0]                   coef_gq,
  input  logic [15:0]                   coef_h,
  output logic                          out_valid,
  output logic [3:0][OUT_BITS-1:0]      out_i,
  output logic [3:0][OUT_BITS-1:0]      out_q,
  output logic [15:0]                   applied_gi,
  output logic [15:0]                   applied_gq,
  output logic [15:0]                   applied_h
);

  localparam int DIGITS = TRIB_OUT_BITS / 2;
  localparam int ROW_BITS = 18;
  localparam int WIDTH = 29;
  localparam int HIGH_BITS = WIDTH - 14;

  // Each Booth row is kept as its low bits with the sign bit inverted, and the
  // sign extension of every row is folded into one constant with the rounding.
  function automatic logic [WIDTH-1:0] sign_offset();
    logic [WIDTH-1:0] value;
    value = '0;
    for (int j = 0; j < DIGITS; j++)
      value = value + (WIDTH'(1) << (ROW_BITS - 1 + 2 * j));
    return value;
  endfunction

  localparam logic [WIDTH-1:0] I_CONSTANT = WIDTH'(8192) - sign_offset();
  localparam logic [WIDTH-1:0] Q_CONSTANT = WIDTH'(8192) - 2 * sign_offset();

  typedef struct packed {
    logic negative;
    logic one;
    logic two;
  } digit_t;

  function automatic logic [DIGITS-1:0][2:0] booth_digits(input logic [TRIB_OUT_BITS-1:0] sample);
    logic [TRIB_OUT_BITS:0] bits;
    logic [2:0]             group;
    digit_t                 digit;
    bits = {sample, 1'b0};
    for (int j = 0; j < DIGITS; j++) begin
      group = bits[2*j +: 3];
      digit.negative = group[2];
      digit.one = group[1] ^ group[0];
      digit.two = (group == 3'b100) || (group == 3'b011);
      booth_digits[j] = digit;
    end
  endfunction

  function automatic logic [DIGITS-1:0][WIDTH-1:0] booth_rows(input logic [DIGITS-1:0][2:0] digits, input logic [16:0] multiplicand);
    digit_t                digit;
    logic [ROW_BITS-1:0]   magnitude;
    for (int j = 0; j < DIGITS; j++) begin
      digit = digits[j];
      magnitude = ({ROW_BITS{digit.one}} & {multiplicand[16], multiplicand})
                | ({ROW_BITS{digit.two}} & {multiplicand, 1'b0});
      magnitude = magnitude ^ {ROW_BITS{digit.negative}};
      booth_rows[j] = WIDTH'({~magnitude[ROW_BITS-1], magnitude[ROW_BITS-2:0]}) << (2 * j);
    end
  endfunction

  // the negative digits complete their two's complement at the row's low bit
  function automatic logic [WIDTH-1:0] negative_bits(input logic [DIGITS-1:0][2:0] digits);
    negative_bits = '0;
    for (int j = 0; j < DIGITS; j++)
      negative_bits[2*j] = digits[j][2];
  endfunction

  function automatic logic [1:0][WIDTH-1:0] compress(input logic [WIDTH-1:0] a, input logic [WIDTH-1:0] b, input logic [WIDTH-1:0] c);
    compress[0] = a ^ b ^ c;
    compress[1] = {(a[WIDTH-2:0] & b[WIDTH-2:0]) | (a[WIDTH-2:0] & c[WIDTH-2:0]) | (b[WIDTH-2:0] & c[WIDTH-2:0]), 1'b0};
  endfunction

  function automatic logic [OUT_BITS-1:0] saturate(input logic [HIGH_BITS-1:0] value);
    if ($signed(value) > $signed(HIGH_BITS'(2 ** (OUT_BITS - 1) - 1)))
      return {1'b0, {(OUT_BITS - 1){1'b1}}};
    else if ($signed(value) < -$signed(HIGH_BITS'(2 ** (OUT_BITS - 1))))
      return {1'b1, {(OUT_BITS - 1){1'b0}}};
    else
      return value[OUT_BITS-1:0];
  endfunction

  // STAGE 11: SAMPLES AND COEFFICIENTS
  // A pending set is applied as the block start word enters this stage, and
  // the multiplies read the applied registers directly.
  logic                                valid_11;
  logic [3:0][TRIB_OUT_BITS-1:0]       i_11;
  logic [3:0][TRIB_OUT_BITS-1:0]       q_11;
  logic                                pending;
  logic [15:0]                         pending_gi;
  logic [15:0]                         pending_gq;
  logic [15:0]                         pending_h;
  logic [16:0]                         pending_minus_h;
  logic [16:0]                         applied_minus_h;
  logic                                take_pending;
  logic                                coefficient_clock;

  assign take_pending = in_valid & in_block_start & pending;

  rxfe_clock_gate u_coefficient_gate (
    .clk         (clk),
    .enable      (~rst_n | coef_load | take_pending),
    .test_enable (test_enable),
    .gated_clk   (coefficient_clock)
  );

  always_ff @(posedge clk) begin
    i_11 <= in_i;
    q_11 <= in_q;
  end

  // coefficients, with h also negated for the tree
  always_ff @(posedge coefficient_clock) begin
    if (!rst_n) begin
      pending <= 1'b0;
      applied_gi <= UNITY_GAIN;
      applied_gq <= UNITY_GAIN;
      applied_h <= '0;
      applied_minus_h <= '0;
    end else begin
      if (take_pending) begin
        applied_gi <= pending_gi;
        applied_gq <= pending_gq;
        applied_h <= pending_h;
        applied_minus_h <= pending_minus_h;
      end
      if (coef_load)
        pending <= 1'b1;
      else if (take_pending)
        pending <= 1'b0;
    end
  end

  always_ff @(posedge coefficient_clock) begin
    if (coef_load) begin
      pending_gi <= coef_gi;
      pending_gq <= coef_gq;
      pending_h <= coef_h;
      pending_minus_h <= -17'($signed(coef_h));
    end
  end

  // STAGE 12: PARTIAL PRODUCT TREES
  // I carries gI * I, Q carries gQ * Q - h * I. Both trees end in carry-save
  // form, and only the carry out of the 14 rounded-away bits is kept.
  function automatic logic [1:0][WIDTH-1:0] i_tree(input logic [DIGITS-1:0][2:0] i_digits, input logic [16:0] gain);
    logic [DIGITS-1:0][WIDTH-1:0] rows;
    logic [4:0][1:0][WIDTH-1:0]   level;
    rows = booth_rows(i_digits, gain);
    level[0] = compress(rows[0], rows[1], rows[2]);
    level[1] = compress(rows[3], rows[4], rows[5]);
    level[2] = compress(level[0][0], level[0][1], level[1][0]);
    level[3] = compress(level[2][0], level[2][1], level[1][1]);
    level[4] = compress(level[3][0], level[3][1], I_CONSTANT | negative_bits(i_digits));
    return level[4];
  endfunction

  function automatic logic [1:0][WIDTH-1:0] q_tree(input logic [DIGITS-1:0][2:0] q_digits, input logic [DIGITS-1:0][2:0] i_digits,
                                                   input logic [16:0] gain, input logic [16:0] minus_cross);
    logic [DIGITS-1:0][WIDTH-1:0] q_rows;
    logic [DIGITS-1:0][WIDTH-1:0] i_rows;
    logic [11:0][1:0][WIDTH-1:0]  level;
    q_rows = booth_rows(q_digits, gain);
    i_rows = booth_rows(i_digits, minus_cross);
    level[0] = compress(q_rows[0], q_rows[1], q_rows[2]);
    level[1] = compress(q_rows[3], q_rows[4], q_rows[5]);
    level[2] = compress(i_rows[0], i_rows[1], i_rows[2]);
    level[3] = compress(i_rows[3], i_rows[4], i_rows[5]);
    level[4] = compress(level[0][0], level[0][1], level[1][0]);
    level[5] = compress(level[1][1], level[2][0], level[2][1]);
    level[6] = compress(level[3][0], level[3][1], Q_CONSTANT | negative_bits(q_digits));
    level[7] = compress(level[4][0], level[4][1], level[5][0]);
    level[8] = compress(level[5][1], level[6][0], level[6][1]);
    level[9] = compress(level[7][0], level[7][1], level[8][0]);
    level[10] = compress(level[9][0], level[9][1], level[8][1]);
    level[11] = compress(level[10][0], level[10][1], negative_bits(i_digits));
    return level[11];
  endfunction

  logic [3:0][DIGITS-1:0][2:0] i_digits;
  logic [3:0][DIGITS-1:0][2:0] q_digits;
  logic [3:0][1:0][WIDTH-1:0]  i_terms;
  logic [3:0][1:0][WIDTH-1:0]  q_terms;
  logic [3:0][14:0]            i_low;
  logic [3:0][14:0]            q_low;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      i_digits[s] = booth_digits(i_11[s]);
      q_digits[s] = booth_digits(q_11[s]);
      i_terms[s] = i_tree(i_digits[s], {1'b0, applied_gi});
      q_terms[s] = q_tree(q_digits[s], i_digits[s], {1'b0, applied_gq}, applied_minus_h);
      i_low[s] = {1'b0, i_terms[s][0][13:0]} + {1'b0, i_terms[s][1][13:0]};
      q_low[s] = {1'b0, q_terms[s][0][13:0]} + {1'b0, q_terms[s][1][13:0]};
    end
  end

  logic                      valid_12;
  logic [3:0][HIGH_BITS-1:0] i_sum_12;
  logic [3:0][HIGH_BITS-1:0] i_carry_12;
  logic [3:0]                i_round_12;
  logic [3:0][HIGH_BITS-1:0] q_sum_12;
  logic [3:0][HIGH_BITS-1:0] q_carry_12;
  logic [3:0]                q_round_12;

  always_ff @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      i_sum_12[s] <= i_terms[s][0][WIDTH-1:14];
      i_carry_12[s] <= i_terms[s][1][WIDTH-1:14];
      i_round_12[s] <= i_low[s][14];
      q_sum_12[s] <= q_terms[s][0][WIDTH-1:14];
      q_carry_12[s] <= q_terms[s][1][WIDTH-1:14];
      q_round_12[s] <= q_low[s][14];
    end
  end

  // STAGE 13: ADD, ROUND, SATURATE
  always_ff @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      out_i[s] <= saturate(i_sum_12[s] + i_carry_12[s] + HIGH_BITS'(i_round_12[s]));
      out_q[s] <= saturate(q_sum_12[s] + q_carry_12[s] + HIGH_BITS'(q_round_12[s]));
    end
  end

  // VALID
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_11 <= 1'b0;
      valid_12 <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      valid_11 <= in_valid;
      valid_12 <= valid_11;
      out_valid <= valid_12;
    end
  end

endmodule
