// Response FIR of one tributary, four outputs per word over stages 3 to 5.
module trib_fir
  import rxfe_pkg::*;
(
  input  logic                          clk,
  input  logic                          reset,
  input  logic                          scan_en,
  input  logic                          in_valid,
  input  logic                          in_start,
  input  logic [4*IN_BITS-1:0]          in_data,
  input  logic [TAPS-1:0][TAP_BITS-1:0] working_taps,
  output logic                          out_valid,
  output logic                          out_start,
  output logic [3:0][FIR_BITS-1:0]      out_data,
  output logic [FIR_BITS-1:0]           out_word_mean
);

  localparam int HISTORY = TAPS - 1;
  localparam int WINDOW = HISTORY + 4;
  localparam int PRODUCT_BITS = TAP_BITS + IN_BITS;
  localparam int SUM_BITS = PRODUCT_BITS + $clog2(TAPS);
  localparam int SHIFTED_BITS = SUM_BITS - 10;

  function automatic logic [FIR_BITS-1:0] saturate(input logic signed [SHIFTED_BITS-1:0] value);
    if (value > SHIFTED_BITS'(2 ** (FIR_BITS - 1) - 1))
      return {1'b0, {(FIR_BITS - 1){1'b1}}};
    else if (value < -SHIFTED_BITS'(2 ** (FIR_BITS - 1)))
      return {1'b1, {(FIR_BITS - 1){1'b0}}};
    else
      return value[FIR_BITS-1:0];
  endfunction

  // STAGE 3 ACTIVE TAPS
  // The tap set and the sample window are both registered here, so the
  // products of stage 4 start from flops and the block start word needs no
  // bypass around the active set.
  logic                          load_taps;
  logic                          taps_clock;
  logic [TAPS-1:0][TAP_BITS-1:0] active_taps;

  assign load_taps = in_valid & in_start;

  rxfe_clock_gate u_taps_gate (
    .clk         (clk),
    .enable      (load_taps | reset),
    .test_enable (scan_en),
    .gated_clk   (taps_clock)
  );

  always_ff @(posedge taps_clock) begin
    if (reset) begin
      for (int k = 0; k < TAPS; k++)
        active_taps[k] <= (k == CENTRE) ? UNITY_TAP : '0;
    end else begin
      active_taps <= working_taps;
    end
  end

  // STAGE 3 SAMPLE WINDOW
  // window[i] holds x[4j+3-i] of the word in stage 3: the history register
  // already holds its newest HISTORY samples, and oldest keeps the other four
  logic [HISTORY-1:0][IN_BITS-1:0] history;
  logic [3:0][IN_BITS-1:0]         oldest;
  logic [WINDOW-1:0][IN_BITS-1:0]  window;
  logic                            window_valid;
  logic                            window_start;

  always_ff @(posedge clk) begin
    if (reset) begin
      history <= '0;
      oldest <= '0;
    end else if (in_valid) begin
      for (int i = 0; i < 4; i++)
        history[i] <= in_data[IN_BITS*(3-i) +: IN_BITS];
      for (int h = 4; h < HISTORY; h++)
        history[h] <= history[h-4];
      oldest <= history[HISTORY-1:HISTORY-4];
    end
  end

  assign window = {oldest, history};

  // STAGE 4 PRODUCT SUMS
  // Each output's seven products are reduced to carry-save form here, and
  // the rounding constant of the final shift rides along.
  logic [3:0][SUM_BITS-1:0] product_sum;
  logic [3:0][SUM_BITS-1:0] product_carry;
  logic                product_valid;
  logic                product_start;

  for (genvar s = 0; s < 4; s++) begin : g_output
    logic [TAPS-1:0][IN_BITS-1:0] samples;
    logic [SUM_BITS-1:0]          sum;
    logic [SUM_BITS-1:0]          carry;

    for (genvar k = 0; k < TAPS; k++) begin : g_tap
      assign samples[k] = window[3-s+k];
    end

    trib_dot_product #(
      .TERMS  (TAPS),
      .A_BITS (TAP_BITS),
      .B_BITS (IN_BITS),
      .WIDTH  (SUM_BITS),
      .OFFSET (SUM_BITS'(512))
    ) u_products (
      .a     (active_taps),
      .b     (samples),
      .sum   (sum),
      .carry (carry)
    );

    always_ff @(posedge clk) begin
      product_sum[s] <= sum;
      product_carry[s] <= carry;
    end
  end

  // STAGE 5 ADD, ROUND AND SATURATE
  // the word mean for the DC loop is formed here, out of that loop
  logic [3:0][SUM_BITS-1:0] total;
  logic [3:0][FIR_BITS-1:0] saturated;
  logic [FIR_BITS+1:0]      word_sum;

  always_comb begin
    word_sum = '0;
    for (int s = 0; s < 4; s++) begin
      total[s] = product_sum[s] + product_carry[s];
      saturated[s] = saturate(total[s][SUM_BITS-1:10]);
      word_sum = word_sum + (FIR_BITS + 2)'($signed(saturated[s]));
    end
  end

  always_ff @(posedge clk) begin
    out_data <= saturated;
    out_word_mean <= word_sum[FIR_BITS+1:2];
  end

  // VALID AND BLOCK START
  always_ff @(posedge clk) begin
    if (reset) begin
      window_valid <= 1'b0;
      window_start <= 1'b0;
      product_valid <= 1'b0;
      product_start <= 1'b0;
      out_valid <= 1'b0;
      out_start <= 1'b0;
    end else begin
      window_valid <= in_valid;
      window_start <= in_valid & in_start;
      product_valid <= window_valid;
      product_start <= window_start;
      out_valid <= product_valid;
      out_start <= product_start;
    end
  end

  // TAPS CHECK
  if (TAPS != 5 && TAPS != 7 && TAPS != 9) begin : g_taps_check
    $fatal(1, "rxfe_pkg::TAPS must be 5, 7 or 9");
  end

endmodule
