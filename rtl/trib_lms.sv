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
  localparam int XC_BITS = IN_BITS + 3;
  localparam int PRODUCT_BITS = TAP_BITS + XC_BITS;
  localparam int Y_BITS = PRODUCT_BITS + 4;
  localparam int SUM_BITS = 20;
  localparam int ABS_BITS = 23;
  localparam int SX_BITS = 18;
  localparam int TARGET_BITS = TAP_BITS + 17;
  localparam int DIFFERENCE_BITS = TARGET_BITS - 5;
  localparam logic [7:0] LAST_ADDRESS = 8'(LMS_LAST_WORD);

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
  logic [1:0]                    fetch;          // read data due, per cycle of latency
  logic [7:0]                    word_index;
  logic [1:0]                    position;
  logic [TAPS-1:0][TAP_BITS-1:0] pass_taps;      // B

  assign read_enable = reading;

  always_ff @(posedge engine_clock) begin
    if (reset) begin
      reading <= 1'b0;
      fetch <= '0;
    end else begin
      fetch <= {fetch[0], reading};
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

  // STAGE 1 CENTRED WINDOW
  // window[i] holds xc[4w+3-i] for the words w, w-1 and w-2
  logic [3:0][XC_BITS-1:0]  centred;
  logic [11:0][XC_BITS-1:0] window;
  logic [IN_BITS+1:0]       raw_sum;
  logic                     window_valid;
  logic                     window_last;

  always_comb begin
    raw_sum = '0;
    for (int s = 0; s < 4; s++) begin
      centred[s] = XC_BITS'($signed({read_data[IN_BITS*s +: IN_BITS], 2'b00})) - XC_BITS'($signed(mean));
      raw_sum = raw_sum + (IN_BITS + 2)'($signed(read_data[IN_BITS*s +: IN_BITS]));
    end
  end

  always_ff @(posedge engine_clock) begin
    if (fetch[1]) begin
      for (int i = 0; i < 4; i++)
        window[i] <= centred[3-i];
      for (int i = 4; i < 12; i++)
        window[i] <= window[i-4];
    end
  end

  always_ff @(posedge engine_clock) begin
    if (reset) begin
      window_valid <= 1'b0;
      window_last <= 1'b0;
    end else begin
      window_valid <= fetch[1] && word_index >= 8'(LMS_FIRST_WORD);
      window_last <= fetch[1] && word_index == LAST_ADDRESS;
    end
  end

  // STAGE 2 CHOSEN SAMPLES
  // the output position is fixed for the pass, so this mux is static
  logic [TAPS-1:0][XC_BITS-1:0] chosen;
  logic                         chosen_valid;
  logic                         chosen_last;

  always_ff @(posedge engine_clock) begin
    for (int k = 0; k < TAPS; k++)
      chosen[k] <= window[3 + k - int'(position)];
  end

  // STAGE 3 PRODUCTS
  logic signed [PRODUCT_BITS-1:0]      product [TAPS];
  logic        [TAPS-1:0][XC_BITS-1:0] product_sample;
  logic                                product_valid;
  logic                                product_last;

  always_ff @(posedge engine_clock) begin
    for (int k = 0; k < TAPS; k++)
      product[k] <= PRODUCT_BITS'($signed(pass_taps[k])) * PRODUCT_BITS'($signed(chosen[k]));
    product_sample <= chosen;
  end

  // STAGE 4 RECOMPUTED OUTPUT
  logic signed [Y_BITS-1:0]            y;
  logic signed [15:0]                  output_now;     // ys
  logic        [TAPS-1:0][XC_BITS-1:0] output_sample;
  logic                                output_valid;
  logic                                output_last;

  always_comb begin
    y = '0;
    for (int k = 0; k < TAPS; k++)
      y = y + Y_BITS'(product[k]);
  end

  always_ff @(posedge engine_clock) begin
    output_now <= 16'(y >>> 14);
    output_sample <= product_sample;
  end

  // STAGE 5 SUMS
  logic [15:0]                          magnitude;
  logic                                 error_positive;
  logic signed [SUM_BITS-1:0]           tap_sum [TAPS];   // S
  logic        [ABS_BITS-1:0]           abs_sum;          // Sabs
  logic signed [SX_BITS-1:0]            raw_total;        // Sx

  assign magnitude = output_now[15] ? 16'(-output_now) : output_now;

  // e = ys - level for ys >= 0, else ys + level, and only its sign is used
  assign error_positive = output_now[15] ? (magnitude <= level) : ({1'b0, output_now[14:0]} >= level);

  always_ff @(posedge engine_clock) begin
    if (pass_start) begin
      for (int k = 0; k < TAPS; k++)
        tap_sum[k] <= '0;
      abs_sum <= '0;
      raw_total <= '0;
    end else begin
      if (output_valid) begin
        for (int k = 0; k < TAPS; k++) begin
          if (error_positive)
            tap_sum[k] <= tap_sum[k] + SUM_BITS'($signed(output_sample[k]));
          else
            tap_sum[k] <= tap_sum[k] - SUM_BITS'($signed(output_sample[k]));
        end
        abs_sum <= abs_sum + ABS_BITS'(magnitude);
      end
      if (fetch[1] && word_index >= 8'(LMS_FIRST_WORD))
        raw_total <= raw_total + SX_BITS'($signed(raw_sum));
    end
  end

  // PASS END
  // Side taps are updated one per cycle through one shared TARGET * level
  // product, then the level, mean and sums of this pass are published.
  logic                              finishing;
  logic [INDEX_BITS:0]               issue_index;
  logic signed [TAP_BITS-1:0]        target_selected;
  logic [INDEX_BITS-1:0]             selected_index;
  logic                              selected_valid;
  logic signed [TAP_BITS+8:0]        target_high;
  logic signed [TAP_BITS+8:0]        target_low;
  logic [INDEX_BITS-1:0]             target_index;
  logic                              target_valid;
  logic signed [TARGET_BITS-1:0]     target_product;
  logic signed [DIFFERENCE_BITS-1:0] difference;
  logic signed [DIFFERENCE_BITS-1:0] delta;
  logic [INDEX_BITS-1:0]             delta_index;
  logic                              delta_valid;
  logic                              delta_last;
  logic signed [DIFFERENCE_BITS:0]   updated;
  logic                              update_enable;
  logic signed [SX_BITS:0]           mean_rounded;

  always_ff @(posedge engine_clock) begin
    target_selected <= targets[issue_index[INDEX_BITS-1:0]];
    selected_index <= issue_index[INDEX_BITS-1:0];
  end

  // TARGET * level as two products on the level bytes
  always_ff @(posedge engine_clock) begin
    target_high <= (TAP_BITS + 9)'(target_selected) * (TAP_BITS + 9)'($signed({1'b0, level[15:8]}));
    target_low <= (TAP_BITS + 9)'(target_selected) * (TAP_BITS + 9)'($signed({1'b0, level[7:0]}));
    target_index <= selected_index;
  end

  assign target_product = (TARGET_BITS'(target_high) <<< 8) + TARGET_BITS'(target_low);
  assign difference = DIFFERENCE_BITS'(tap_sum[target_index]) - DIFFERENCE_BITS'(target_product >>> 6);

  always_ff @(posedge engine_clock) begin
    delta <= difference >>> mu_shift;
    delta_index <= target_index;
  end

  assign update_enable = stats_valid & ~freeze & adapt_enable;
  assign updated = (DIFFERENCE_BITS + 1)'($signed(working_taps[delta_index])) - (DIFFERENCE_BITS + 1)'(delta);
  assign tap_write = delta_valid && update_enable && delta_index != INDEX_BITS'(CENTRE);
  assign tap_index = delta_index;

  always_comb begin
    if (updated > (DIFFERENCE_BITS + 1)'(32767))
      tap_value = 16'h7fff;
    else if (updated < -(DIFFERENCE_BITS + 1)'(32768))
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
      finishing <= 1'b0;
      issue_index <= '0;
      selected_valid <= 1'b0;
      target_valid <= 1'b0;
      delta_valid <= 1'b0;
      delta_last <= 1'b0;
      stats_valid <= 1'b0;
      level <= '0;
      mean <= '0;
      pass_count <= '0;
      sums <= '0;
      pass_cycles <= '0;
    end else begin
      chosen_valid <= window_valid;
      chosen_last <= window_last;
      product_valid <= chosen_valid;
      product_last <= chosen_last;
      output_valid <= product_valid;
      output_last <= product_last;
      selected_valid <= finishing;
      target_valid <= selected_valid;
      delta_valid <= target_valid;
      delta_last <= target_valid && target_index == INDEX_BITS'(TAPS - 1);

      if (pass_start) begin
        busy <= 1'b1;
        word_index <= '0;
        pass_cycles <= '0;
      end else begin
        if (fetch[1])
          word_index <= word_index + 8'd1;
        if (busy)
          pass_cycles <= pass_cycles + 8'd1;
      end

      if (output_valid && output_last) begin
        finishing <= 1'b1;
        issue_index <= '0;
      end else if (finishing) begin
        issue_index <= issue_index + 1'b1;
        if (issue_index == (INDEX_BITS + 1)'(TAPS - 1))
          finishing <= 1'b0;
      end

      if (delta_last) begin
        for (int k = 0; k < TAPS; k++)
          sums[k] <= tap_sum[k];
        level <= abs_sum[ABS_BITS-1:7];
        mean <= 10'(mean_rounded >>> 7);
        stats_valid <= 1'b1;
        pass_count <= pass_count + 16'd1;
        busy <= 1'b0;
      end
    end
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(busy && pass_cycles >= 8'd200));
      assert (!(pass_start && busy));
    end
  end

endmodule
