// Sign-error LMS pass over one captured block, adapting the side taps.
module trib_lms
  import rxfe_pkg::*;
(
  input  logic                          clk,
  input  logic                          reset,
  input  logic                          scan_en,
  input  logic                          pass_start,
  input  logic                          pass_buffer,
  input  logic [TAPS-1:0][TAP_BITS-1:0] working_taps,
  input  logic [TAPS-1:0][TAP_BITS-1:0] external_taps,
  input  logic                          adapt_enable,
  input  logic                          freeze,
  input  logic [4:0]                    mu_shift,
  input  logic [TAPS-1:0][TAP_BITS-1:0] targets,
  output logic                          read_enable,
  output logic [7:0]                    read_address,
  input  logic [4*IN_BITS-1:0]          read_data,
  output logic                          busy,
  output logic                          buffer,
  output logic                          tap_write,
  output logic [$clog2(TAPS)-1:0]       tap_index,
  output logic [TAP_BITS-1:0]           tap_value,
  output logic                          stats_valid,
  output logic [15:0]                   level,
  output logic [9:0]                    mean,
  output logic [15:0]                   pass_count,
  output logic [TAPS-1:0][19:0]         sums
);

  localparam int INDEX_BITS = $clog2(TAPS);
  localparam int TAP_SUM_BITS = TAP_BITS + $clog2(TAPS);
  localparam int CORRECTION_BITS = TAP_SUM_BITS + 10;
  localparam int PRODUCT_BITS = TAP_BITS + IN_BITS + $clog2(TAPS);
  localparam int Y_BITS = TAP_BITS + IN_BITS + 7;
  localparam int RAW_SUM_BITS = 16;
  localparam int SUM_BITS = 20;
  localparam int ABS_BITS = 23;
  localparam int SX_BITS = 18;
  localparam int TARGET_BITS = TAP_BITS + 17;
  localparam int DIFFERENCE_BITS = TARGET_BITS - 5;
  localparam int DELTA_BITS = TAP_BITS + 2;
  localparam logic [7:0] LAST_ADDRESS = 8'(LMS_LAST_WORD);

  // With xc = 4x - mq, the pass works on the raw samples and applies mq once:
  //   y    = 4 * sum(B[k] * x[n-k]) - mq * sum(B[k])
  //   S[k] = 4 * sum(sgn * x[n-k]) - mq * sum(sgn)

  // CLOCK GATE
  logic engine_clock;

  rxfe_clock_gate u_engine_gate (
    .clk         (clk),
    .enable      (busy | pass_start | reset),
    .test_enable (scan_en),
    .gated_clk   (engine_clock)
  );

  // READ SEQUENCE
  logic                          reading;
  logic [2:0]                    fetch;          // read data due, per cycle of latency
  logic [7:0]                    word_index;
  logic [1:0]                    position;
  logic [TAPS-1:0][TAP_BITS-1:0] pass_taps;      // B

  assign read_enable = reading;

  always_ff @(posedge engine_clock) begin
    if (reset) begin
      reading <= 1'b0;
      fetch <= '0;
    end else begin
      fetch <= {fetch[1:0], reading};
      if (pass_start)
        reading <= 1'b1;
      else if (read_address == LAST_ADDRESS)
        reading <= 1'b0;
    end
  end

  always_ff @(posedge engine_clock) begin
    if (pass_start) begin
      read_address <= '0;
      buffer <= pass_buffer;
      position <= pass_count[1:0];
      pass_taps <= working_taps;
    end else if (reading) begin
      read_address <= read_address + 8'd1;
    end
  end

  // STAGE 0 FETCHED WORD
  // the buffers sit at the far end of the partition, so their data is registered here first
  logic [4*IN_BITS-1:0] fetched;

  always_ff @(posedge engine_clock) begin
    if (fetch[1])
      fetched <= read_data;
  end

  // STAGE 1 SAMPLE WINDOW
  // window[i] holds x[4w+3-i] for the words w, w-1 and w-2
  logic [11:0][IN_BITS-1:0] window;
  logic [IN_BITS+1:0]       raw_sum;
  logic [IN_BITS+1:0]       word_raw_sum;
  logic                     raw_valid;
  logic                     window_valid;
  logic                     window_last;

  always_comb begin
    raw_sum = '0;
    for (int s = 0; s < 4; s++)
      raw_sum = raw_sum + (IN_BITS + 2)'($signed(fetched[IN_BITS*s +: IN_BITS]));
  end

  always_ff @(posedge engine_clock) begin
    if (fetch[2]) begin
      for (int i = 0; i < 4; i++)
        window[i] <= fetched[IN_BITS*(3-i) +: IN_BITS];
      for (int i = 4; i < 12; i++)
        window[i] <= window[i-4];
      word_raw_sum <= raw_sum;
    end
  end

  always_ff @(posedge engine_clock) begin
    if (reset) begin
      window_valid <= 1'b0;
      window_last <= 1'b0;
      raw_valid <= 1'b0;
    end else begin
      window_valid <= fetch[2] && word_index >= 8'(LMS_FIRST_WORD);
      window_last <= fetch[2] && word_index == LAST_ADDRESS;
      raw_valid <= fetch[2] && word_index >= 8'(LMS_FIRST_WORD);
    end
  end

  // STAGE 2 CHOSEN SAMPLES
  // the output position is fixed for the pass, so this mux is static
  logic [TAPS-1:0][IN_BITS-1:0] chosen;
  logic                         chosen_valid;
  logic                         chosen_last;

  always_ff @(posedge engine_clock) begin
    for (int k = 0; k < TAPS; k++)
      chosen[k] <= window[3 + k - int'(position)];
  end

  // STAGE 3 PRODUCT SUM
  logic [PRODUCT_BITS-1:0]      dot_sum;
  logic [PRODUCT_BITS-1:0]      dot_carry;
  logic [PRODUCT_BITS-1:0]      product_sum;
  logic [PRODUCT_BITS-1:0]      product_carry;
  logic [TAPS-1:0][IN_BITS-1:0] product_sample;
  logic                         product_valid;
  logic                         product_last;

  trib_dot_product #(
    .TERMS  (TAPS),
    .A_BITS (TAP_BITS),
    .B_BITS (IN_BITS),
    .WIDTH  (PRODUCT_BITS)
  ) u_products (
    .a     (pass_taps),
    .b     (chosen),
    .sum   (dot_sum),
    .carry (dot_carry)
  );

  always_ff @(posedge engine_clock) begin
    product_sum <= dot_sum;
    product_carry <= dot_carry;
    product_sample <= chosen;
  end

  // STAGE 4 RECOMPUTED OUTPUT
  logic signed [CORRECTION_BITS-1:0]   correction;     // mq * sum(B), then mq * sum(sgn)
  logic signed [PRODUCT_BITS-1:0]      product_total;
  logic signed [Y_BITS-1:0]            y;
  logic signed [15:0]                  output_now;     // ys
  logic        [TAPS-1:0][IN_BITS-1:0] output_sample;
  logic                                output_valid;
  logic                                output_last;

  assign product_total = product_sum + product_carry;
  assign y = (Y_BITS'(product_total) <<< 2) - Y_BITS'(correction);

  always_ff @(posedge engine_clock) begin
    output_now <= 16'(y >>> 14);
    output_sample <= product_sample;
  end

  // STAGE 5 ERROR SIGN
  logic [15:0]                  magnitude;
  logic                         error_positive;
  logic [15:0]                  sign_magnitude;
  logic                         sign_positive;
  logic [TAPS-1:0][IN_BITS-1:0] sign_sample;
  logic                         sign_valid;
  logic                         sign_last;

  assign magnitude = output_now[15] ? 16'(-output_now) : output_now;

  // e = ys - level for ys >= 0, else ys + level, and only its sign is used
  assign error_positive = output_now[15] ? (magnitude <= level) : ({1'b0, output_now[14:0]} >= level);

  always_ff @(posedge engine_clock) begin
    sign_magnitude <= magnitude;
    sign_positive <= error_positive;
    sign_sample <= output_sample;
  end

  // STAGE 6 SUMS
  logic [TAPS-1:0][RAW_SUM_BITS-1:0] raw_tap_sum;    // sum(sgn * x[n-k])
  logic signed [8:0]              sign_count;           // sum(sgn)
  logic        [ABS_BITS-1:0]     abs_sum;              // Sabs
  logic signed [SX_BITS-1:0]      raw_total;            // Sx

  always_ff @(posedge engine_clock) begin
    if (pass_start) begin
      for (int k = 0; k < TAPS; k++)
        raw_tap_sum[k] <= '0;
      sign_count <= '0;
      abs_sum <= '0;
      raw_total <= '0;
    end else begin
      if (sign_valid) begin
        for (int k = 0; k < TAPS; k++) begin
          if (sign_positive)
            raw_tap_sum[k] <= raw_tap_sum[k] + RAW_SUM_BITS'($signed(sign_sample[k]));
          else
            raw_tap_sum[k] <= raw_tap_sum[k] - RAW_SUM_BITS'($signed(sign_sample[k]));
        end
        sign_count <= sign_positive ? sign_count + 9'sd1 : sign_count - 9'sd1;
        abs_sum <= abs_sum + ABS_BITS'(sign_magnitude);
      end
      if (raw_valid)
        raw_total <= raw_total + SX_BITS'($signed(word_raw_sum));
    end
  end

  // MEAN CORRECTION
  // One product of mq, shared: mq * sum(B) after the pass start, then
  // mq * sum(sgn) once the last word is in.
  logic                              correction_end;
  logic signed [TAP_SUM_BITS-1:0]    tap_total;
  logic signed [TAP_SUM_BITS-1:0]    correction_factor;
  logic [CORRECTION_BITS-1:0]        correction_sum;
  logic [CORRECTION_BITS-1:0]        correction_carry;
  logic [CORRECTION_BITS-1:0]        saved_correction_sum;
  logic [CORRECTION_BITS-1:0]        saved_correction_carry;

  always_comb begin
    tap_total = '0;
    for (int k = 0; k < TAPS; k++)
      tap_total = tap_total + TAP_SUM_BITS'($signed(pass_taps[k]));
  end

  always_ff @(posedge engine_clock) begin
    correction_factor <= correction_end ? TAP_SUM_BITS'(sign_count) : tap_total;
  end

  trib_dot_product #(
    .TERMS  (1),
    .A_BITS (TAP_SUM_BITS),
    .B_BITS (10),
    .WIDTH  (CORRECTION_BITS)
  ) u_correction (
    .a     (correction_factor),
    .b     (mean),
    .sum   (correction_sum),
    .carry (correction_carry)
  );

  always_ff @(posedge engine_clock) begin
    saved_correction_sum <= correction_sum;
    saved_correction_carry <= correction_carry;
    correction <= saved_correction_sum + saved_correction_carry;
  end

  // PASS END
  // Side taps are updated one per cycle through one shared TARGET * level
  // product, then the level, mean and sums of this pass are published.
  logic                              finishing;
  logic [INDEX_BITS:0]               issue_index;
  logic signed [TAP_BITS-1:0]        target_selected;
  logic [INDEX_BITS-1:0]             selected_index;
  logic                              selected_valid;
  logic [TARGET_BITS-1:0]            target_sum;
  logic [TARGET_BITS-1:0]            target_carry;
  logic [TARGET_BITS-1:0]            saved_sum;
  logic [TARGET_BITS-1:0]            saved_carry;
  logic [INDEX_BITS-1:0]             saved_index;
  logic                              saved_valid;
  logic signed [TARGET_BITS-1:0]     target_product;
  logic [INDEX_BITS-1:0]             target_index;
  logic                              target_valid;
  logic signed [SUM_BITS-1:0]        tap_sum;
  logic signed [SUM_BITS-1:0]        sum_now;              // S[k]
  logic signed [TARGET_BITS-7:0]     scaled_target;        // (TARGET[k] * level) >>> 6
  logic [INDEX_BITS-1:0]             sum_index;
  logic                              sum_valid;
  logic signed [TAP_BITS-1:0]        base_tap;             // W[k] when it is updated
  logic signed [DIFFERENCE_BITS-1:0] difference;
  logic signed [DIFFERENCE_BITS-1:0] step;
  logic signed [DELTA_BITS-1:0]      delta;
  logic [INDEX_BITS-1:0]             delta_index;
  logic                              delta_valid;
  logic                              delta_last;
  logic signed [DELTA_BITS:0]        updated;
  logic                              update_enable;
  logic signed [SX_BITS:0]           mean_rounded;

  always_ff @(posedge engine_clock) begin
    target_selected <= targets[issue_index[INDEX_BITS-1:0]];
    selected_index <= issue_index[INDEX_BITS-1:0];
  end

  trib_dot_product #(
    .TERMS  (1),
    .A_BITS (17),
    .B_BITS (TAP_BITS),
    .WIDTH  (TARGET_BITS)
  ) u_target_product (
    .a     ({1'b0, level}),
    .b     (target_selected),
    .sum   (target_sum),
    .carry (target_carry)
  );

  always_ff @(posedge engine_clock) begin
    saved_sum <= target_sum;
    saved_carry <= target_carry;
    saved_index <= selected_index;
  end

  always_ff @(posedge engine_clock) begin
    target_product <= saved_sum + saved_carry;
    target_index <= saved_index;
  end

  assign tap_sum = SUM_BITS'((SUM_BITS'($signed(raw_tap_sum[target_index])) <<< 2) - SUM_BITS'(correction));

  // The LMS writes one tap per cycle, so W[k] at the update edge is the
  // value the other writers leave in it at this edge.
  always_ff @(posedge engine_clock) begin
    sum_now <= tap_sum;
    scaled_target <= (TARGET_BITS - 6)'(target_product >>> 6);
    sum_index <= target_index;
  end

  always_ff @(posedge engine_clock) begin
    base_tap <= external_taps[sum_index];
  end

  assign difference = DIFFERENCE_BITS'(sum_now) - DIFFERENCE_BITS'(scaled_target);
  assign step = difference >>> mu_shift;

  // Any step beyond 18 bits saturates the tap either way, so it is clamped
  // here and the update of the next cycle needs only a short subtraction.
  always_ff @(posedge engine_clock) begin
    if (step > DIFFERENCE_BITS'(2 ** (DELTA_BITS - 1) - 1))
      delta <= DELTA_BITS'(2 ** (DELTA_BITS - 1) - 1);
    else if (step < -DIFFERENCE_BITS'(2 ** (DELTA_BITS - 1)))
      delta <= DELTA_BITS'(-(2 ** (DELTA_BITS - 1)));
    else
      delta <= step[DELTA_BITS-1:0];
    delta_index <= sum_index;
  end

  always_ff @(posedge engine_clock) begin
    if (reset)
      sums <= '0;
    else if (target_valid)
      sums[target_index] <= tap_sum;
  end

  assign update_enable = stats_valid & ~freeze & adapt_enable;
  assign updated = (DELTA_BITS + 1)'(base_tap) - (DELTA_BITS + 1)'(delta);
  assign tap_write = delta_valid && update_enable && delta_index != INDEX_BITS'(CENTRE);
  assign tap_index = delta_index;

  always_comb begin
    if (updated > (DELTA_BITS + 1)'(32767))
      tap_value = 16'h7fff;
    else if (updated < -(DELTA_BITS + 1)'(32768))
      tap_value = 16'h8000;
    else
      tap_value = updated[15:0];
  end

  assign mean_rounded = (SX_BITS + 1)'(raw_total) + (SX_BITS + 1)'(64);

  // CONTROL
  logic [7:0] pass_cycles;

  always_ff @(posedge engine_clock) begin
    if (reset) begin
      busy <= 1'b0;
      word_index <= '0;
      chosen_valid <= 1'b0;
      chosen_last <= 1'b0;
      product_valid <= 1'b0;
      product_last <= 1'b0;
      output_valid <= 1'b0;
      output_last <= 1'b0;
      sign_valid <= 1'b0;
      sign_last <= 1'b0;
      finishing <= 1'b0;
      issue_index <= '0;
      selected_valid <= 1'b0;
      saved_valid <= 1'b0;
      target_valid <= 1'b0;
      sum_valid <= 1'b0;
      delta_valid <= 1'b0;
      delta_last <= 1'b0;
      stats_valid <= 1'b0;
      level <= '0;
      mean <= '0;
      pass_count <= '0;
      pass_cycles <= '0;
      correction_end <= 1'b0;
    end else begin
      chosen_valid <= window_valid;
      chosen_last <= window_last;
      product_valid <= chosen_valid;
      product_last <= chosen_last;
      output_valid <= product_valid;
      output_last <= product_last;
      sign_valid <= output_valid;
      sign_last <= output_last;
      selected_valid <= finishing;
      saved_valid <= selected_valid;
      target_valid <= saved_valid;
      sum_valid <= target_valid;
      delta_valid <= sum_valid;
      delta_last <= sum_valid && sum_index == INDEX_BITS'(TAPS - 1);

      if (pass_start) begin
        busy <= 1'b1;
        word_index <= '0;
        pass_cycles <= '0;
        correction_end <= 1'b0;
      end else begin
        if (fetch[2])
          word_index <= word_index + 8'd1;
        if (busy)
          pass_cycles <= pass_cycles + 8'd1;
      end

      if (sign_valid && sign_last) begin
        finishing <= 1'b1;
        correction_end <= 1'b1;
        issue_index <= '0;
      end else if (finishing) begin
        issue_index <= issue_index + 1'b1;
        if (issue_index == (INDEX_BITS + 1)'(TAPS - 1))
          finishing <= 1'b0;
      end

      if (delta_last) begin
        level <= abs_sum[ABS_BITS-1:7];
        mean <= 10'(mean_rounded >>> 7);
        stats_valid <= 1'b1;
        pass_count <= pass_count + 16'd1;
        busy <= 1'b0;
      end
    end
  end

  // CHECKS
  // The checks wait for the first reset, because the state before it is arbitrary.
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (reset)
      checks_armed <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (checks_armed && !reset) begin
      assert (!(busy && pass_cycles >= 8'd200));
      assert (!(pass_start && busy));
    end
  end

endmodule
