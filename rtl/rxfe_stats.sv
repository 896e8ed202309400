// Block statistics of the partition outputs and their running averages.
module rxfe_stats
  import rxfe_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_enable,
  input  logic             in_valid,
  input  logic             in_block_start,
  input  logic [7:0]       in_xi,
  input  logic [7:0]       in_xq,
  input  logic [7:0]       in_yi,
  input  logic [7:0]       in_yq,
  input  logic [3:0]       ema_shift,
  output logic             framing_error,
  output logic             block_ended,
  output logic             average_updated,
  output logic [6:0][23:0] block_sum,
  output logic             power_saturated,
  output logic [6:0][23:0] average
);

  localparam int STATS = 7;
  localparam int POWER = 6;

  // signed correlations
  function automatic logic is_signed(input int index);
    return index == 2 || index == 5;
  endfunction

  function automatic logic [24:0] extend(input logic [23:0] value, input logic sign);
    return {sign & value[23], value};
  endfunction

  // STAGE 1: PRODUCTS
  // The rows are radix-4 Booth rows with inverted sign bits. Their sign
  // extension and the carry-in of the negative digits sit in one constant.
  function automatic logic [1:0][15:0] compress(input logic [15:0] a, input logic [15:0] b, input logic [15:0] c);
    compress[0] = a ^ b ^ c;
    compress[1] = {(a[14:0] & b[14:0]) | (a[14:0] & c[14:0]) | (b[14:0] & c[14:0]), 1'b0};
  endfunction

  function automatic logic [15:0] multiply(input logic [7:0] a, input logic [7:0] b);
    logic [8:0]             bits;
    logic [2:0]             group;
    logic [8:0]             magnitude;
    logic [3:0][15:0]       rows;
    logic [15:0]            constant;
    logic [2:0][1:0][15:0]  level;
    bits = {b, 1'b0};
    constant = '0;
    for (int j = 0; j < 4; j++) begin
      group = bits[2*j +: 3];
      magnitude = ({9{group[1] ^ group[0]}} & {a[7], a})
                | ({9{group == 3'b100 || group == 3'b011}} & {a, 1'b0});
      magnitude = magnitude ^ {9{group[2]}};
      rows[j] = 16'({~magnitude[8], magnitude[7:0]}) << (2 * j);
      constant = constant - (16'd1 << (8 + 2 * j));
      constant[2*j] = group[2];
    end
    level[0] = compress(rows[0], rows[1], rows[2]);
    level[1] = compress(level[0][0], level[0][1], rows[3]);
    level[2] = compress(level[1][0], level[1][1], constant);
    return level[2][0] + level[2][1];
  endfunction

  // INPUT REGISTERS
  // The samples come from the boundary registers of all four lanes, up to 150 um away
  // across the band, so they are registered before the squares.
  logic             valid_0;
  logic             start_0;
  logic [7:0]       xi_0, xq_0, yi_0, yq_0;

  always_ff @(posedge clk) begin
    if (!rst_n)
      valid_0 <= 1'b0;
    else
      valid_0 <= in_valid;
    start_0 <= in_block_start;
    xi_0 <= in_xi;
    xq_0 <= in_xq;
    yi_0 <= in_yi;
    yq_0 <= in_yq;
  end

  logic             valid_1;
  logic             start_1;
  logic [5:0][15:0] product;

  always_ff @(posedge clk) begin
    product[0] <= multiply(xi_0, xi_0);
    product[1] <= multiply(xq_0, xq_0);
    product[2] <= multiply(xi_0, xq_0);
    product[3] <= multiply(yi_0, yi_0);
    product[4] <= multiply(yq_0, yq_0);
    product[5] <= multiply(yi_0, yq_0);
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      valid_1 <= 1'b0;
    else
      valid_1 <= valid_0;
    start_1 <= start_0;
  end

  // STAGE 2: ACCUMULATORS
  // The total power adds its four squares straight into its accumulator.
  logic [5:0][16:0]       increment;
  logic [STATS-1:0][24:0] sum;
  logic [STATS-1:0][23:0] accumulator;
  logic [STATS-1:0][23:0] accumulator_next;
  logic                   power_sticky;

  always_comb begin
    for (int i = 0; i < 6; i++) begin
      increment[i] = is_signed(i) ? 17'($signed(product[i])) : 17'(product[i]);
      if (is_signed(i)) begin
        sum[i] = 25'($signed(accumulator[i])) + 25'($signed(increment[i]));
        accumulator_next[i] = (sum[i][24] != sum[i][23]) ? {sum[i][24], {23{~sum[i][24]}}} : sum[i][23:0];
      end else begin
        sum[i] = 25'(accumulator[i]) + 25'(increment[i]);
        accumulator_next[i] = sum[i][24] ? '1 : sum[i][23:0];
      end
    end
    sum[POWER] = 25'(accumulator[POWER]) + 25'(product[0]) + 25'(product[1]) + 25'(product[3]) + 25'(product[4]);
    accumulator_next[POWER] = sum[POWER][24] ? '1 : sum[POWER][23:0];
  end

  always_ff @(posedge clk) begin
    if (valid_1) begin
      if (start_1) begin
        for (int i = 0; i < 6; i++)
          accumulator[i] <= 24'($signed(increment[i]));
        accumulator[POWER] <= 24'(product[0]) + 24'(product[1]) + 24'(product[3]) + 24'(product[4]);
        power_sticky <= 1'b0;
      end else begin
        accumulator <= accumulator_next;
        power_sticky <= power_sticky | sum[POWER][24];
      end
    end
  end

  // FRAMING
  // The word count stops one past a full block, which keeps a long block from
  // looking complete.
  logic       in_block;
  logic [8:0] word_count;
  logic       block_complete;

  assign block_complete = in_block && word_count == 9'(BLOCK_WORDS);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_block <= 1'b0;
      word_count <= '0;
      framing_error <= 1'b0;
      block_ended <= 1'b0;
    end else begin
      framing_error <= valid_1 & start_1 & in_block & ~block_complete;
      block_ended <= valid_1 & start_1 & block_complete;
      if (valid_1) begin
        if (start_1) begin
          in_block <= 1'b1;
          word_count <= 9'd1;
        end else if (word_count != 9'(BLOCK_WORDS + 1)) begin
          word_count <= word_count + 9'd1;
        end
      end
    end
  end

  // LATCHED SUMS
  logic sum_clock;

  rxfe_clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (~rst_n | (valid_1 & start_1 & in_block)),
    .test_enable (test_enable),
    .gated_clk   (sum_clock)
  );

  always_ff @(posedge sum_clock) begin
    if (!rst_n) begin
      block_sum <= '0;
      power_saturated <= 1'b0;
    end else if (valid_1 && start_1 && in_block) begin
      block_sum <= accumulator;
      power_saturated <= power_sticky;
    end
  end

  // AVERAGES
  // One statistic is updated a cycle, from a copy of the sums that a block
  // start right behind a complete block cannot disturb.
  logic [STATS-1:0][23:0] pending_sum;
  logic                   stepping;
  logic [2:0]             step_item;
  logic                   applying;
  logic [2:0]             apply_item;
  logic [24:0]            difference;
  logic                   average_clock;

  rxfe_clock_gate u_average_gate (
    .clk         (clk),
    .enable      (~rst_n | block_ended | stepping | applying),
    .test_enable (test_enable),
    .gated_clk   (average_clock)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stepping <= 1'b0;
      applying <= 1'b0;
      average_updated <= 1'b0;
    end else begin
      applying <= stepping;
      average_updated <= applying && apply_item == 3'(STATS - 1);
      if (block_ended) begin
        stepping <= 1'b1;
      end else if (stepping && step_item == 3'(STATS - 1)) begin
        stepping <= 1'b0;
      end
    end
  end

  always_ff @(posedge average_clock) begin
    if (!rst_n)
      average <= '0;
    else if (applying)
      average[apply_item] <= average[apply_item] + 24'($signed(difference) >>> ema_shift);
  end

  always_ff @(posedge average_clock) begin
    if (block_ended) begin
      pending_sum <= block_sum;
      step_item <= '0;
    end else if (stepping) begin
      pending_sum <= {24'b0, pending_sum[STATS-1:1]};
      step_item <= step_item + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    apply_item <= step_item;
    difference <= extend(pending_sum[0], is_signed(int'(step_item))) - extend(average[step_item], is_signed(int'(step_item)));
  end

endmodule
