// Gram-Schmidt coefficient estimator, shared by both polarizations.
module rxfe_isqrt_div (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_enable,
  input  logic             start,
  input  logic [5:0][23:0] average,
  input  logic [9:0]       gs_scale,
  input  logic [23:0]      power_floor,
  output logic             busy,
  output logic             load_x,
  output logic             load_y,
  output logic [15:0]      coef_gi,
  output logic [15:0]      coef_gq,
  output logic [15:0]      coef_h,
  output logic             floor_x,
  output logic             floor_y
);

  typedef enum logic [3:0] {
    IDLE,
    SQUARE,
    CHECK_I,
    DIVIDE_K,
    SIGN_K,
    PRODUCT_KR,
    REMAINDER_Q,
    CHECK_Q,
    SETUP_G,
    DIVIDE_G,
    ROOT_G,
    PRODUCT_H,
    COMMIT
  } state_t;

  state_t state;

  assign busy = state != IDLE;

  // CLOCK GATE
  logic gated_clk;

  rxfe_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (start | busy | ~rst_n),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  // LATCHED INPUTS
  logic [5:0][23:0] level;
  logic [23:0]      floor_level;
  logic [9:0]       scale;
  logic             pol;
  logic [23:0]      power_i;
  logic [23:0]      power_q;
  logic [23:0]      correlation;
  logic [23:0]      magnitude;

  always_ff @(posedge gated_clk) begin
    if (state == IDLE && start) begin
      level <= average;
      floor_level <= (power_floor == '0) ? 24'd1 : power_floor;
      scale <= gs_scale;
    end
  end

  assign power_i = pol ? level[3] : level[0];
  assign power_q = pol ? level[4] : level[1];
  assign correlation = pol ? level[5] : level[2];
  assign magnitude = correlation[23] ? 24'(-correlation) : correlation;

  // WORKING REGISTERS
  logic [3:0]         count;
  logic [31:0]        shift;
  logic [23:0]        remainder;
  logic [23:0]        divisor;
  logic [25:0]        divisor_3;
  logic [15:0]        root;
  logic signed [40:0] accumulate;
  logic [19:0]        scale_square;
  logic signed [15:0] k;
  logic signed [25:0] power_q_out;
  logic [15:0]        gi;
  logic [15:0]        gq;
  logic               g_phase;

  // MULTIPLY, TWO BITS A CYCLE
  // Radix-4 Booth digits of the multiplier leave the top of the shift register,
  // most significant first, into the accumulator.
  logic signed [24:0] multiplicand;
  logic signed [40:0] multiple;
  logic               digit_negative;
  logic               digit_one;
  logic               digit_two;
  logic signed [40:0] accumulate_next;

  always_comb begin
    case (state)
      SQUARE:     multiplicand = 25'(scale);
      PRODUCT_KR: multiplicand = 25'($signed(correlation));
      default:    multiplicand = 25'(gq);
    endcase
  end

  assign digit_negative = shift[31];
  assign digit_one = shift[30] ^ shift[29];
  assign digit_two = (shift[31:29] == 3'b100) || (shift[31:29] == 3'b011);
  assign multiple = digit_two ? 41'(multiplicand) <<< 1 : digit_one ? 41'(multiplicand) : '0;
  assign accumulate_next = (accumulate <<< 2) + (digit_negative ? ~multiple : multiple) + 41'(digit_negative);

  // RESTORING DIVISION AND SQUARE ROOT, TWO BITS A CYCLE
  // Both take a radix-4 digit from three trial subtractions side by side. A
  // divide step subtracts D, 2D and 3D from the remainder with two dividend bits
  // appended. A root step appends four radicand bits and subtracts 8r+1, 16r+4
  // and 24r+9, where r is the root so far and 3r+1 is kept beside it.
  logic        root_mode;
  logic [25:0] partial;
  logic [25:0] trial_1;
  logic [25:0] trial_2;
  logic [25:0] trial_3;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [26:0] difference_1;
  logic [26:0] difference_2;
  logic [26:0] difference_3;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [1:0]  digit;
  logic [23:0] remainder_next;
  logic [17:0] root_triple;
  logic [17:0] root_triple_next;

  assign partial = root_mode ? {5'b0, remainder[16:0], shift[31:28]} : {remainder, shift[31:30]};
  assign trial_1 = root_mode ? {7'b0, root, 3'b001} : {2'b0, divisor};
  assign trial_2 = root_mode ? {6'b0, root, 4'b0100} : {1'b0, divisor, 1'b0};
  assign trial_3 = root_mode ? {5'b0, root_triple, 3'b001} : divisor_3;
  assign difference_1 = {1'b0, partial} - {1'b0, trial_1};
  assign difference_2 = {1'b0, partial} - {1'b0, trial_2};
  assign difference_3 = {1'b0, partial} - {1'b0, trial_3};

  always_comb begin
    if (!difference_3[26]) begin
      digit = 2'd3;
      remainder_next = difference_3[23:0];
      root_triple_next = 18'({root_triple + 18'd1, 2'b10});
    end else if (!difference_2[26]) begin
      digit = 2'd2;
      remainder_next = difference_2[23:0];
      root_triple_next = 18'({root_triple, 2'b11});
    end else if (!difference_1[26]) begin
      digit = 2'd1;
      remainder_next = difference_1[23:0];
      root_triple_next = 18'({root_triple, 2'b00});
    end else begin
      digit = 2'd0;
      remainder_next = partial[23:0];
      root_triple_next = 18'({root_triple - 18'd1, 2'b01});
    end
  end

  // CHECKS
  logic [23:0] g_divisor;
  logic        low_i;
  logic        low_q;
  logic        k_clamp;
  logic        g_overflow;
  logic [15:0] k_next;

  assign low_i = power_i < floor_level;
  assign low_q = power_q_out < $signed({2'b0, floor_level});
  assign k_clamp = {1'b0, magnitude} >= {power_i, 1'b0};
  assign g_divisor = g_phase ? power_q_out[23:0] : power_i;
  assign g_overflow = 24'(scale_square[19:4]) >= g_divisor;
  assign k_next = correlation[23] ? -shift[15:0] : shift[15:0];

  // SEQUENCE
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      state <= IDLE;
      pol <= 1'b0;
      root_mode <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          pol <= 1'b0;
          accumulate <= '0;
          shift <= {6'b0, gs_scale, 16'b0};
          count <= 4'd7;
          if (start)
            state <= SQUARE;
        end

        SQUARE: begin
          accumulate <= accumulate_next;
          shift <= {shift[29:0], 2'b00};
          count <= count - 4'd1;
          if (count == '0)
            state <= CHECK_I;
        end

        CHECK_I: begin
          if (!pol)
            scale_square <= accumulate[19:0];
          divisor <= power_i;
          divisor_3 <= 26'(power_i) + {1'b0, power_i, 1'b0};
          if (low_i) begin
            pol <= 1'b1;
            state <= pol ? IDLE : CHECK_I;
          end else if (k_clamp) begin
            shift <= 32'd32767;
            state <= SIGN_K;
          end else begin
            remainder <= {2'b0, magnitude[23:2]};
            shift <= {magnitude[1:0], 30'b0};
            count <= 4'd7;
            state <= DIVIDE_K;
          end
        end

        DIVIDE_K: begin
          remainder <= remainder_next;
          shift <= {shift[29:0], digit};
          count <= count - 4'd1;
          if (count == '0)
            state <= SIGN_K;
        end

        SIGN_K: begin
          k <= k_next;
          shift <= {k_next, 16'b0};
          accumulate <= '0;
          count <= 4'd7;
          state <= PRODUCT_KR;
        end

        PRODUCT_KR: begin
          accumulate <= accumulate_next;
          shift <= {shift[29:0], 2'b00};
          count <= count - 4'd1;
          if (count == '0)
            state <= REMAINDER_Q;
        end

        REMAINDER_Q: begin
          power_q_out <= $signed({2'b0, power_q}) - accumulate[39:14];
          state <= CHECK_Q;
        end

        CHECK_Q: begin
          g_phase <= 1'b0;
          if (low_q) begin
            pol <= 1'b1;
            state <= pol ? IDLE : CHECK_I;
          end else begin
            state <= SETUP_G;
          end
        end

        SETUP_G: begin
          divisor <= g_divisor;
          divisor_3 <= 26'(g_divisor) + {1'b0, g_divisor, 1'b0};
          remainder <= 24'(scale_square[19:4]);
          shift <= {scale_square[3:0], 28'b0};
          count <= 4'd15;
          if (!g_overflow) begin
            state <= DIVIDE_G;
          end else if (!g_phase) begin
            gi <= 16'hffff;
            g_phase <= 1'b1;
          end else begin
            gq <= 16'hffff;
            shift <= {k, 16'b0};
            accumulate <= '0;
            count <= 4'd7;
            state <= PRODUCT_H;
          end
        end

        DIVIDE_G: begin
          shift <= {shift[29:0], digit};
          count <= count - 4'd1;
          if (count == '0) begin
            remainder <= '0;
            root <= '0;
            root_triple <= 18'd1;
            root_mode <= 1'b1;
            count <= 4'd7;
            state <= ROOT_G;
          end else begin
            remainder <= remainder_next;
          end
        end

        ROOT_G: begin
          remainder <= remainder_next;
          root <= {root[13:0], digit};
          root_triple <= root_triple_next;
          shift <= {shift[27:0], 4'b0};
          count <= count - 4'd1;
          if (count == '0) begin
            root_mode <= 1'b0;
            if (!g_phase) begin
              gi <= {root[13:0], digit};
              g_phase <= 1'b1;
              state <= SETUP_G;
            end else begin
              gq <= {root[13:0], digit};
              shift <= {k, 16'b0};
              accumulate <= '0;
              count <= 4'd7;
              state <= PRODUCT_H;
            end
          end
        end

        PRODUCT_H: begin
          accumulate <= accumulate_next;
          shift <= {shift[29:0], 2'b00};
          count <= count - 4'd1;
          if (count == '0)
            state <= COMMIT;
        end

        COMMIT: begin
          pol <= 1'b1;
          state <= pol ? IDLE : CHECK_I;
        end

        default:
          state <= IDLE;
      endcase
    end
  end

  // RESULTS
  // The results leave through registers on the free clock because the load
  // strobes fan out to every pending coefficient.
  logic signed [26:0] h_wide;
  logic               low;

  assign h_wide = accumulate[40:14];
  assign low = (state == CHECK_I && low_i) || (state == CHECK_Q && low_q);
  assign coef_gi = gi;
  assign coef_gq = gq;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_x <= 1'b0;
      load_y <= 1'b0;
      floor_x <= 1'b0;
      floor_y <= 1'b0;
    end else begin
      load_x <= state == COMMIT && !pol;
      load_y <= state == COMMIT && pol;
      floor_x <= low && !pol;
      floor_y <= low && pol;
    end
  end

  always_ff @(posedge clk) begin
    if (state == COMMIT)
      coef_h <= (h_wide > 27'sd32767) ? 16'h7fff : (h_wide < -27'sd32768) ? 16'h8000 : h_wide[15:0];
  end

endmodule
