// Gain control of one tributary with block measurement, stages 7 and 8.
module trib_agc
  import rxfe_pkg::*;
(
  input  logic                          clk,
  input  logic                          reset,
  input  logic                          scan_en,
  input  logic                          in_valid,
  input  logic                          in_start,
  input  logic [3:0][FIR_BITS-1:0]      in_data,
  input  logic                          agc_enable,
  input  logic [11:0]                   agc_target,
  input  logic [3:0]                    agc_shift,
  input  logic [15:0]                   agc_gain,
  output logic                          out_valid,
  output logic                          out_start,
  output logic [3:0][TRIB_OUT_BITS-1:0] out_data,
  output logic [15:0]                   gain_now
);

  localparam int SUM_BITS = FIR_BITS + 17;
  localparam int ROUNDED_BITS = SUM_BITS - 16;
  localparam int MAGNITUDE_BITS = TRIB_OUT_BITS + 2;
  localparam int MEASURE_BITS = 22;

  function automatic logic [TRIB_OUT_BITS-1:0] saturate(input logic signed [ROUNDED_BITS-1:0] value);
    if (value > ROUNDED_BITS'(2 ** (TRIB_OUT_BITS - 1) - 1))
      return {1'b0, {(TRIB_OUT_BITS - 1){1'b1}}};
    else if (value < -ROUNDED_BITS'(2 ** (TRIB_OUT_BITS - 1)))
      return {1'b1, {(TRIB_OUT_BITS - 1){1'b0}}};
    else
      return value[TRIB_OUT_BITS-1:0];
  endfunction

  // GAIN
  // The gain for the next block start is kept ready in a register, so the
  // multiplier sees flops through one mux. That register takes in the
  // measurement latched at a block start four cycles after the start word
  // entered stage 7, which every block of four words or more allows.
  logic        block_entry;
  logic [15:0] gain;
  logic [15:0] gain_next;
  logic [15:0] gain_used;
  logic        latched_valid;
  logic [11:0] latched_level;    // Mlat >> 10
  logic        level_latch;
  logic        block_clock;

  assign block_entry = in_valid & in_start;
  assign level_latch = out_valid & out_start;
  assign gain_now = gain;
  assign gain_used = block_entry ? gain_next : gain;

  rxfe_clock_gate u_block_gate (
    .clk         (clk),
    .enable      (block_entry | level_latch | reset),
    .test_enable (scan_en),
    .gated_clk   (block_clock)
  );

  always_ff @(posedge block_clock) begin
    if (reset)
      gain <= UNITY_GAIN;
    else if (block_entry)
      gain <= gain_next;
  end

  logic signed [12:0] level_error;
  logic signed [16:0] gain_step;
  logic signed [18:0] gain_sum;

  assign level_error = $signed({1'b0, agc_target}) - $signed({1'b0, latched_level});
  assign gain_step = (17'($signed(level_error)) <<< 4) >>> agc_shift;
  assign gain_sum = $signed({3'b0, gain}) + 19'(gain_step);

  always_ff @(posedge clk) begin
    if (!agc_enable)
      gain_next <= agc_gain;
    else if (!latched_valid)
      gain_next <= gain;
    else if (gain_sum < 0)
      gain_next <= '0;
    else if (gain_sum > 19'sd65535)
      gain_next <= 16'hffff;
    else
      gain_next <= gain_sum[15:0];
  end

  // STAGE 7 PRODUCTS
  // dc_out * G + 32768 in carry-save form, added in stage 8
  logic [3:0][SUM_BITS-1:0] product_sum;
  logic [3:0][SUM_BITS-1:0] product_carry;
  logic                product_valid;
  logic                product_start;

  for (genvar s = 0; s < 4; s++) begin : g_sample
    logic [SUM_BITS-1:0] sum;
    logic [SUM_BITS-1:0] carry;

    trib_dot_product #(
      .TERMS  (1),
      .A_BITS (17),
      .B_BITS (FIR_BITS),
      .WIDTH  (SUM_BITS),
      .OFFSET (SUM_BITS'(32768))
    ) u_product (
      .a     ({1'b0, gain_used}),
      .b     (in_data[s]),
      .sum   (sum),
      .carry (carry)
    );

    always_ff @(posedge clk) begin
      product_sum[s] <= sum;
      product_carry[s] <= carry;
    end
  end

  // STAGE 8 ADD, ROUND AND SATURATE
  logic [3:0][SUM_BITS-1:0] total;

  always_comb begin
    for (int s = 0; s < 4; s++)
      total[s] = product_sum[s] + product_carry[s];
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 4; s++)
      out_data[s] <= saturate(total[s][SUM_BITS-1:16]);
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      product_valid <= 1'b0;
      product_start <= 1'b0;
      out_valid <= 1'b0;
      out_start <= 1'b0;
    end else begin
      product_valid <= in_valid;
      product_start <= in_valid & in_start;
      out_valid <= product_valid;
      out_start <= product_start;
    end
  end

  // BLOCK MEASUREMENT
  // runs beside the partition output register on the stage 8 word
  logic [3:0][TRIB_OUT_BITS-1:0] magnitude;
  logic [MAGNITUDE_BITS-1:0]     word_magnitude;
  logic [MEASURE_BITS-1:0]       block_sum;
  logic [8:0]                    word_count;
  logic                          block_open;

  for (genvar s = 0; s < 4; s++) begin : g_magnitude
    assign magnitude[s] = out_data[s][TRIB_OUT_BITS-1] ? TRIB_OUT_BITS'(~out_data[s] + 1'b1) : out_data[s];
  end

  always_comb begin
    word_magnitude = '0;
    for (int s = 0; s < 4; s++)
      word_magnitude = word_magnitude + MAGNITUDE_BITS'(magnitude[s]);
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      block_sum <= '0;
      word_count <= '0;
      block_open <= 1'b0;
    end else if (out_valid) begin
      if (out_start) begin
        block_sum <= MEASURE_BITS'(word_magnitude);
        word_count <= 9'd1;
        block_open <= 1'b1;
      end else begin
        block_sum <= block_sum + MEASURE_BITS'(word_magnitude);
        if (word_count != 9'd257)
          word_count <= word_count + 9'd1;
      end
    end
  end

  always_ff @(posedge block_clock) begin
    if (reset) begin
      latched_level <= '0;
      latched_valid <= 1'b0;
    end else if (out_valid) begin
      if (out_start) begin
        latched_level <= block_sum[MEASURE_BITS-1:10];
        latched_valid <= block_open && word_count == 9'd256;
      end
    end
  end

endmodule
